Clean sign-off run signoff-5 of the base revision
=================================================

``make signoff-revision REVISION=base RECORD=1 CORES=8`` in a fresh clone of commit 2815152 with an
empty build folder, on 2026-12-21, beside runs of the final revision. It rebuilt the base from the
RTL through synthesis, floorplan, power grid, placement, scan, the clock tree and its three repair
passes, global and detailed routing, two ECO rounds, fill and the GDS, then ran the sign-off command
and every own check. It ended SIGNOFF PASS, and every own check passed. The figures recorded in
``runs/signoff.csv`` for the base come from this run.

==============================  ===========================================
Item                            Value
==============================  ===========================================
wall time                       2 h 14 min 16 s (``/usr/bin/time``), exit 0
CPU time                        38,890 s user, 1,782 s system
peak memory                     12.8 GB
verdict                         SIGNOFF PASS, 27 checks passed
not applicable                  lock, frozen, antenna, rebuilt, levels,
                                faults, record
==============================  ===========================================

The clone had no locked limits beside it, so the lock check had nothing to compare in this run.
``signoff run signoff/darbuka_ni.toml --only lock`` on the same checkout with the locked limits
beside it passed afterwards (2 of 2 items). The later commits up to bdd7699 change only the final
revision's patches and step, own checks and documents: ``make stamps`` on the clone at bdd7699
reports no changed stage input for the base.

=====================  ==========  ==========  ==============
Mode and corner        Setup       Hold        Hold misses
=====================  ==========  ==========  ==============
func, SS               +8.2 ps     +11.5 ps    0
func, TT               +146.6 ps   +6.5 ps     0
func, FF               +195.2 ps   +2.1 ps     0
shift, SS              +5.53 ns    +9.4 ps     0
shift, TT              +5.66 ns    +5.2 ps     0
shift, FF              +5.74 ns    +2.1 ps     0
=====================  ==========  ==========  ==============

TNS is 0 in every mode and corner.

=================================  ==============  ==============
Item                               signoff-4       signoff-5
=================================  ==============  ==============
setup at SS                        +11.1 ps        +8.2 ps
hold, worst (FF)                   +2.1 ps         +2.1 ps
slew, worst against 320 ps         290 ps          291 ps
capacitance, worst against 23 fF   15.6 fF         16.1 fF
input ports without a buffer       0               0
IR drop, VDD / VSS                 2.07% / 2.08%   2.07% / 2.08%
power at SS                        81.1 mW         81.1 mW
placed cells (sign-off's count)    55,915          55,898
clock skew, port registers (SS)    65 ps, 24.1 ps  62.8 ps, 24.3 ps
router violations, DRC, LVS        0, pass, pass   0, pass, pass
=================================  ==============  ==============

The stages up to the clock tree repeat exactly (cts-5 and this run both end the repair passes at
+14.4 ps of setup and +8.4 ps of hold). Detailed routing and the ECO rounds differ by a few
picoseconds from runs route-3 and eco-3.

Own checks on the same design: the scan shift simulation through all 16 chains of the final netlist
(882 and 883 flops, 112,976 flop probes, 0 mismatches), the four-state simulations of the RTL and of
the synthesized netlist, the floorplan check (50.2% of the L at placement), ``make targets`` and
``make clock-report``:

=================================  ===============================================
Own check                          Figure
=================================  ===============================================
placed cells                       55,898, -0.2% from the plan's 56,000: 44,549
                                   synthesized, 1,218 tie cells, 1,178 port buffers,
                                   4,249 tree cells, 3,278 setup and slew repair,
                                   1,426 hold buffers
hold cells                         2,465, 239.2 um2 against 418 um2: scan links
                                   872, input ports 1,264, register to register 329
SLVT share                         5.6% (LVT 39.3%, RVT 55.1%)
utilization after routing          55.4% of the L
clk insertion at SS                336.4 to 399.2 ps, mean 367.0 ps, 14 levels
clk insertion at FF                195.5 to 231.7 ps, mean 214.2 ps
memory clock lead                  SS 55.1 to 99.5 ps, FF 35.0 to 74.4 ps
=================================  ===============================================

Worst paths
-----------

Setup, functional mode at SS, from ``timing/func/SS/setup.rpt``::

    Startpoint: csr_request_addr[2]$_DFF_P_
    Endpoint: csr_ack_rdata[10]$_SDFF_PP0_
      0.4155 ^ csr_request_addr[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.1246   data arrival time
      1.1574 ^ csr_ack_rdata[10]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      1.1328   data required time
      0.0082   slack (MET)

Hold, functional mode at FF, from ``timing/func/FF/hold.rpt``::

    Startpoint: u_reorder_buffer.r_data[455]$_DFF_P_
    Endpoint: u_reorder_buffer.bank_data[455]$_DFF_P_
      0.1997 ^ u_reorder_buffer.r_data[455]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2360   data arrival time
      0.2339   data required time
      0.0021   slack (MET)

The DRC deck ran on sign-off's sample of windows, and 118,180 markers of the rules that stock
blocks also break were not judged. LVS traced the GDS's metal and vias to the cells' pins, since
the kit has no LVS deck. Timing through the register files rests on their typical-only views, so
those paths are estimates. The final revision was not part of this run.
