Second sign-off of the final revision, run final-signoff-2
==========================================================

``make signoff-revision REVISION=final CORES=8`` in the clone of run final-signoff-1, moved to commit
a58281c, on 2026-12-21. The fill stage was the only stage whose inputs had changed, and it ran again
with ``flow/port_net_names.tcl`` after it, which renamed the two nets of run final-signoff-1 that
carried a port's name::

    route: net scan_out[5] is not on its port, renamed scan_out_5_internal (1 s)
    route: net scan_out[9] is not on its port, renamed scan_out_9_internal (1 s)

The layout is that of run final-signoff-1. The bench is that of commit bdd7699, with run
``pool_cap_refund``. The whole target took 31 min, and the run ended SIGNOFF FAIL on slack, clocks
and electrical, as before, and on record, because ``runs/signoff.csv`` had no row of the final
revision yet. The figures of run final-signoff-1, which this run repeats, are now committed there.

=================  ====================  ====================
Check              final-signoff-1       final-signoff-2
=================  ====================  ====================
structure          fail, 2 nets          pass
equiv, rtl         fail, 3 registers     pass
slack              setup -60.3 ps at SS  setup -60.3 ps at SS
clocks             port skew 66.3 ps     port skew 66.3 ps
electrical         slew, 13 pins at SS   slew, 13 pins at SS
mutants, control   19 of 20              20 of 20
record             not compared          no row
every other check  pass                  pass
=================  ====================  ====================

Own checks, which all pass on this database:

=================================  ===============================================
Own check                          Figure
=================================  ===============================================
scan shift simulation              16 chains of 819 and 820 flops, 104,952 flop
                                   probes, 0 mismatches
four-state simulations             RTL and synthesized netlist pass
floorplan check                    54.7% of the L at placement against 54%, 19 macros
placed cells                       69,863, -0.1% from the plan's 69,900: 53,867
                                   synthesized, 1,322 tie cells, 1,191 port buffers,
                                   4,105 tree cells, 6,946 setup and slew repair,
                                   2,432 hold buffers
hold cells                         3,502, 356.3 um2 against 418 um2: scan links
                                   928, input ports 1,954, register to register 620
SLVT share                         7.1%
utilization after routing          60.2% of the L
clk insertion at SS                351.8 to 473.4 ps, mean 406.0 ps, spread 121.6 ps
clk insertion at FF                205.0 to 299.1 ps, mean 239.4 ps
memory clock lead                  SS 51.0 to 108.2 ps, FF 24.4 to 80.2 ps
=================================  ===============================================

The clock tree spreads 121.6 ps at SS where the base's spreads 62.8 ps, which is behind both the
setup miss and the port skew (see run final-signoff-1). ``make clock-report`` shows the spread
opening high in the tree, at level 5 (outputs from 190.2 to 339.1 ps at SS, against 177.6 to
289.2 ps in the base), and a serial string of single cells from level 15 to level 30 that the
base's tree does not have::

    clock: SS tree level 5, 55 cells, mean fanout 1.1, input wire 644 um, output arrival 190.2 to 339.1 ps
    clock: SS tree level 9, 693 cells, mean fanout 6.7, input wire 4130 um, output arrival 303.6 to 469.3 ps
    clock: SS tree level 16, 1 cells, mean fanout 1.0, input wire 5 um, output arrival 445.9 to 445.9 ps
    clock: SS tree level 30, 1 cells, mean fanout 0.0, input wire 1 um, no driven outputs

The string is the tree builder's balancing chain ``delaybuf_5_clk``, ``delaybuf_6_clk`` and on, 16
buffers of 19 ps each on ``delaynet_4_clk``, whose last buffer drives nothing. Why the builder
balanced a branch that late, and why the upper levels spread, was not looked into in this run. The views of this database were built with
``make views REVISION=final`` and compared by ``make views-check REVISION=final``: the input arcs
equal the flat timing and the clock-to-output arcs fail, as for the base.

``make ir-offsets REVISION=final CORES=8`` on this database (commit a366058) ran the bump array's
four offsets. All pass, and the array moved half a pitch both ways is the worst case on both rails
(VDD 2.08%, VSS 2.13%), as sign-off read it. The feed points that it generated from the final
revision's DEF equal the committed ones, since both revisions have the same grid. The other offsets
read 1.88% and 1.51% (nominal), 2.07% and 1.64% (half a pitch in x) and 1.88% and 1.71% (half a
pitch in y).
