Clock ECO of the final revision, runs final-eco-1 and final-eco-2
=================================================================

The final revision's routed design of run final-signoff-1 spread its register clock arrivals by
121.6 ps at SS (sign-off's clock report), against 62.8 ps in the base, and missed setup at SS by
60.3 ps and port skew by 66.3 ps. This record covers the two attempts to hang the routed tree's
branches again, with ``flow/eco_clock.tcl``, before the timing ECO rounds. Both ran in the working
checkout on 2026-12-21, on the detailed routing ``6_2_route.odb`` of the final revision, whose stage
stamps equal those of run final-signoff-1, with 8 threads.

Why on the routed design
------------------------

The tree's arrivals from the placement estimate at the clock tree stage (``5_1_cts.odb``, clock
wires on M5) and those from the extraction of the routed design (sign-off's SS parasitics of run
final-signoff-1) were compared register by register, in a session of OpenRoad's timer with a script
that is not part of the repository. Their offsets from the mean correlate by 0.57 only (rms
difference 18.2 ps, worst 84.9 ps). The tree itself is the same in every database from
``5_1_cts.odb`` to ``6_final.odb`` (the estimate gives equal arrivals on each), so the difference is
the routed clock wires. Scaling the estimate's clock wire resistance (35 and 51 ohm/um instead of
19) did not raise the correlation (0.57 and 0.52). A balance at the clock tree stage, tried on a
copy of ``5_1_cts.odb`` with a script that is not part of the repository either, took the estimated spread only from 103.7 ps to 97.9 ps, so
the branches are moved on the routed and extracted design instead.

The late registers of run final-signoff-1 sat behind long routed clock wires: the reorder buffer's
read data registers at (125, 42) um, 69 ps after the mean, hang on ``clkbuf_leaf_339_clk_regs``,
whose driver stands 40 um away at (84.8, 36.6) um; and a group of reorder buffer clock gates,
70 ps late, hang on nets behind the tree builder's delay chains (``delaybuf_104`` to ``108``). The
link output registers were early (48 ps before the mean) behind their own gate ``_97394_``.

Runs
----

===============================  ============================  ============================
Figure (SS)                      final-eco-1 (commit c394e0d)  final-eco-2 (commit a6d141d)
===============================  ============================  ============================
branches over 20 ps off          479                           477
branches moved                   192                           168
output port drivers resized      8 (INVx1 to INVx2)            8 (INVx1 to INVx2)
register arrivals, extracted     376.2 to 480.6 ps,            376.9 to 474.0 ps,
                                 standard deviation 15.3 ps    standard deviation 14.2 ps
before (final-signoff-1)         380.8 to 509.8 ps,            the same
                                 standard deviation 21.6 ps
link output registers            25.1 ps before the mean       6.6 ps after the mean
reorder read data registers      at most 21.1 ps after         at most 25.1 ps after
worst setup, extracted           -77.8 ps (register port       -29.1 ps (register port
                                 counters' carry)              answer registers)
moved gates, arrival error       -6.4 ps mean, 11.0 ps sd      +3.7 ps mean, 6.0 ps sd
moved leaf buffers, error        -11.8 ps mean, 10.8 ps sd     -8.3 ps mean, 13.1 ps sd
===============================  ============================  ============================

The register arrivals, the group offsets, the worst setup before the ECO rounds and the errors
(arrival once routed and extracted less the script's expectation) come from the same unkept timer
script, on the extraction that the first ECO round made of ``6_eco_0_route.odb``; the counts come
from the stage log ``6_3_eco_0_clock.log``.

final-eco-1 moved each branch toward the mean alone, counting a new clock stub at 0.8 ps/um. The
gates moved 30 to 40 um came 18.4 ps earlier than expected, and one leaf of the register port's
counters, moved to a net of the memory clock tree, came 80 ps before the mean, which gave the
counters' carry path -77.8 ps. The first ECO round repaired setup only to -28.1 ps, and the run was
stopped in its detailed routing.

final-eco-2 bounds each move by the setup slack into the branch's registers (earlier) and out of
them (later), less 15 ps, and counts a stub at 0.2 ps/um, the value that fits both kinds of error of
final-eco-1. Its first ECO round repaired setup at SS from -29.1 ps to +5.2 ps on its own
extraction, and the build went on to the second round and fill (run final-signoff-3).
