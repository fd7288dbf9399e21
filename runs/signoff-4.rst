Sign-off run signoff-4, SIGNOFF PASS of the base revision
=========================================================

``make signoff-revision REVISION=base RECORD=1 CORES=10`` on commit c51fecb (RTL of f7e2b83), on
2026-12-21, on the design of runs cts-5 and eco-3. The placement is that of run cts-4 (commit
f941f70, from a ``make`` of the previous session in the same build folder); the scan stage, the
tree, routing, the ECO and fill were run again in this session with the flow of commits 3d1dbd2 and
cac8999 to 2666b67. The figures recorded in ``runs/signoff.csv`` come from this run. It ended
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. It took 36 minutes on 10 processes beside a placement of the final revision.

A first start of the same run on the same design passed hold at every corner and the port buffer
check, and failed only because the pending rows of those items had nothing left under them. The
rows were removed and the run started again.

=====================  ==========  ==========  ==============
Mode and corner        Setup       Hold        Hold misses
=====================  ==========  ==========  ==============
func, SS               +11.1 ps    +10.6 ps    0
func, TT               +145.3 ps   +6.2 ps     0
func, FF               +196.2 ps   +2.1 ps     0
shift, SS              +5.54 ns    +11.6 ps    0
shift, TT              +5.67 ns    +5.9 ps     0
shift, FF              +5.74 ns    +2.1 ps     0
=====================  ==========  ==========  ==============

TNS is 0 in every mode and corner.

=================================  ==============  ==============
Item                               signoff-3       signoff-4
=================================  ==============  ==============
hold misses, worst                 1, -0.9 ps      0, +2.1 ps
setup at SS                        +12.8 ps        +11.1 ps
slew, worst against 320 ps         295 ps          290 ps
capacitance, worst against 23 fF   15.7 fF         15.6 fF
input ports without a buffer       2               0
IR drop, VDD / VSS                 2.06% / 2.08%   2.07% / 2.08%
power at SS                        81.0 mW         81.1 mW
placed cells (sign-off's count)    55,928          55,915
clock skew, port registers         73 ps, 21.6 ps  65 ps, 24.1 ps
router violations, DRC, LVS        0, pass, pass   0, pass, pass
=================================  ==============  ==============

Also passing: equivalence, gate-level simulation (24 items), bench (request 1.0 and response 0.9994
flits per cycle, 6 and 6 cycles of latency), coverage (99.06% of lines, 98.73% of branches),
mutants (30 of 30 and 20 of 20), power, crossings, clocks, the constraint checks and the goals.
The DRC deck ran on sign-off's sample of windows, and 118,157 markers of 16 rules that stock blocks
also break were not judged. LVS traced the GDS's metal and vias to the cells' pins, since the kit
has no LVS deck. Timing through the register files rests on their typical-only views, so those
paths are estimates.

Worst paths
-----------

Setup, functional mode at SS, from ``timing/func/SS/setup.rpt`` (lines kept: ends, clock arrival,
data arrival, required time)::

    Startpoint: u_reorder_buffer.r_id[3]$_DFF_P_
    Endpoint: u_reorder_buffer.g_source[3].complete_flag_head$_SDFF_PN0_
      0.3990 ^ u_reorder_buffer.r_id[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.1375 ^ u_reorder_buffer.g_source[3].complete_flag_head$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      1.1735 ^ u_reorder_buffer.g_source[3].complete_flag_head$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0250    1.1485   clock uncertainty
     -0.0326    1.1486   library setup time
                0.0111   slack (MET)

Hold, functional mode at FF, from ``timing/func/FF/hold.rpt``::

    Startpoint: u_reorder_buffer.r_data[477]$_DFF_P_
    Endpoint: u_reorder_buffer.bank_data[477]$_DFF_P_
      0.1993 ^ u_reorder_buffer.r_data[477]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2358 v u_reorder_buffer.bank_data[477]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.2211 ^ u_reorder_buffer.bank_data[477]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2291   clock uncertainty
      0.0046    0.2337   library hold time
                0.0021   slack (MET)

Setup, functional mode at FF, from ``timing/func/FF/setup.rpt``, where the worst path starts at the
reset port's budget::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: axi_awvalid$_SDFFE_PP0P_
      0.4000    0.6301 v input external delay
      0.7905 v axi_awvalid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
      1.0219 ^ axi_awvalid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0250    0.9969   clock uncertainty
     -0.0102    0.9867   library setup time
                0.1962   slack (MET)

Hold, functional mode at SS, from ``timing/func/SS/hold.rpt``::

    Startpoint: scan_in[9] (input port clocked by clk)
    Endpoint: allotment[36]$_SDFFE_PN1P_
      0.3381 v input external delay
      0.4204 v allotment[36]$_SDFFE_PN1P_/SI (SDFHx1_ASAP7_75t_L)
      0.3986 ^ allotment[36]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4066   clock uncertainty
      0.0031    0.4098   library hold time
                0.0106   slack (MET)

Not run: ``make signoff`` from a fresh clone with an empty build folder. The figures above come
from stages run by several ``make`` invocations in one build folder.
