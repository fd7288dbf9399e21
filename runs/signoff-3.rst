Sign-off run signoff-3, after the two ECO rounds
================================================

``make signoff-revision REVISION=base RECORD=1 CORES=12`` on commit f941f70 (RTL of f7e2b83), on
2026-12-21, on the design of runs cts-4 and eco-2, which ``make`` on that commit finds up to date,
with the bump array moved by half a pitch both ways (run ir-1). The figures recorded in ``runs/signoff.csv`` come from this run.

=====================  ==========  ==========  ==============
Mode and corner        Setup       Hold        Hold misses
=====================  ==========  ==========  ==============
func, SS               +12.8 ps    +12.8 ps    0
func, TT               +131.9 ps   +6.2 ps     0
func, FF               +181.5 ps   -0.9 ps     1
shift, SS              +5.55 ns    +11.1 ps    0
shift, TT              +5.68 ns    +6.2 ps     0
shift, FF              +5.75 ns    -0.9 ps     1
=====================  ==========  ==========  ==============

Against signoff-2, the hold misses fell from 38 endpoints (worst -8.6 ps) to 1 (-0.9 ps at FF in
both modes, ``link_in_data[150]`` to ``u_link_rx.pin_data[150]``), the slew misses from 3 pins to
none and the ports without a buffer from 7 to 2 (``scan_in[2]`` and ``scan_in[6]``). The VSS drop
passes, as run ir-1 showed it would with the bump array over the edges.

=================================  ==============  ==============
Item                               signoff-2       signoff-3
=================================  ==============  ==============
hold misses, worst                 38, -8.6 ps     1, -0.9 ps
slew pins over 320 ps              3               0
input ports without a buffer       7               2
IR drop, VDD / VSS                 2.15% / 3.53%   2.06% / 2.08%
power at SS                        81.3 mW         81.0 mW
placed cells                       60,365          55,928
hold cells                         7,139, 728.6    2,511, 243.8
                                   um2             um2
utilization of the L, final        57.1%           55.4%
=================================  ==============  ==============

Open
----

- The one hold miss is an input port path whose wires the second round's detailed routing moved:
  the round's own passes had left every corner at +2.0 ps or better on the first round's wires.
  Routing the whole design again, even along the same global routes, moves a few paths by up to
  about 16 ps (run eco-2).
- The two ports: scan stitching links the first flop of a chain to the ``scan_in`` port's own net,
  not to its port buffer's output, the tree stage then removes the buffer as it drives nothing,
  and the ECO's port step passes over nets with a single pin.

Both stand in ``signoff/pending``.

Also passing: DRC, with the kit's deck run on 80 of the die's 400 windows as sign-off draws them
(118,057 markers of 16 rules that stock blocks also break are not judged), LVS by tracing the GDS's
metal and vias to the cells' pins, routing, equivalence, gate-level simulation, bench, coverage,
mutants, crossings, clocks (port registers within 21.6 ps of the mean clock arrival at SS, clock
skew 73 ps) and the constraint checks. The run took 49 minutes on 12 processes.

Worst paths
-----------

Setup, functional mode at SS, from ``timing/func/SS/setup.rpt`` (lines kept: ends, arrival and
required times)::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: link_out_data[508]$_DFF_P_
      1.0842 ^ link_out_data[508]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      1.1532 ^ link_out_data[508]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0250    1.1282   clock uncertainty
     -0.0312    1.0970   library setup time
                0.0128   slack (MET)

Hold, functional mode at FF, from ``timing/func/FF/hold.rpt``. The port's buffer was swapped for an
HB2 cell in the tree stage's FF pass, which covered the miss on the wires estimated then::

    Startpoint: link_in_data[150] (input port clocked by clk)
    Endpoint: u_link_rx.pin_data[150]$_DFF_P_
      0.1952 v input external delay
      0.2494 v input2275/Y (HB2xp67_ASAP7_75t_R)
      0.2507 v u_link_rx.pin_data[150]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.2406 ^ u_link_rx.pin_data[150]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2486   clock uncertainty
      0.0030    0.2516   library hold time
               -0.0009   slack (VIOLATED)
