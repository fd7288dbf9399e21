Release 1.0 of Darbuka-NI: the base and final revisions from one clean run
==========================================================================

Release 1.0 is commit 93b2287 of both revisions. Run release-1 built both from a fresh clone of that
commit with an empty build folder, signed both off, and ran every own check of both, in one
``make signoff RECORD=1``; ``signoff run --release`` then ran on each revision's build.

The clean run
-------------

``make signoff RECORD=1`` in a fresh clone of commit 93b2287 (``/var/cache/darbuka-rel/darbuka``,
its ``build`` a link to an empty folder) on 2026-12-22, on the chip machine's 15 cores, with nothing
else running. The target builds the final revision's layout in the background beside the base's
layout and sign-off, then signs the final revision off. It ended with exit status 0 after 2 h 34 min
32 s (10:30:57 to 13:05:30 UTC; 1,084 min of user time, 7.4 cores on average, peak resident memory 13.2 GiB):

* the base's layout from the RTL to GDS ended at 11:30 (59 min), its sign-off at 11:56 and its own
  checks at 11:59;
* the final revision's layout, from applying the patches in ``eco/`` to the GDS, ended at 12:32
  (2 h 2 min);
* the final revision's sign-off then ended at 13:02 and its own checks at 13:05.

Both sign-off runs ended SIGNOFF PASS, and every own check of both passed. ``runs/signoff.csv`` holds
the figures that the two runs recorded with ``--record``.

An earlier clean run at commit 1b5990b, on a machine since replaced, showed a fault of the target
itself: the make of the base exported the base's values of the settings that differ by revision
(utilization 50%, 18 macros, 56,000 planned cells, ECO setup margin 5 ps) to the final revision's
sub-makes, which kept them, so the final revision's layout ran its ECO rounds at a 5 ps setup margin
instead of 20 ps and its floorplan check failed against 50% and 18 macros. Both revisions ended
SIGNOFF PASS in that run, but the make failed and its records were lost with the machine. Commit
93b2287 gives each such setting the value of the revision being built; the base's stage inputs are
unchanged by it. In this run the final revision's ECO repaired setup to its 20 ps margin, and its
floorplan check read 54.7% against 54% and 19 macros.

Sign-off figures
----------------

Every check passed in both modes at SS, TT and FF: the base 28 checks (frozen, antenna, rebuilt,
levels, faults and record not applicable), the final revision 29 (the frozen comparison with the
base's placed design among them: ports, pins, pin order and outline). TNS is 0 everywhere.

=================  =====================  =====================
Mode and corner    Base, setup / hold     Final, setup / hold
=================  =====================  =====================
func, SS           +10.7 ps / +11.2 ps    +9.0 ps / +7.2 ps
func, TT           +145.3 ps / +6.6 ps    +144.6 ps / +5.9 ps
func, FF           +194.1 ps / +2.0 ps    +207.6 ps / +2.0 ps
shift, SS          +5.54 ns / +11.2 ps    +5.48 ns / +3.9 ps
shift, TT          +5.67 ns / +6.6 ps     +5.62 ns / +5.9 ps
shift, FF          +5.74 ns / +2.0 ps     +5.70 ns / +1.2 ps
=================  =====================  =====================

=======================================  ==============================  ==============================
Figure                                   Base                            Final
=======================================  ==============================  ==============================
slew, worst pin (limit 320 ps)           289.1 ps at SS                  310.6 ps at SS, 294.7 ps at FF
capacitance, worst pin                   15.9 fF (limit 23.0)            12.0 fF (limit 23.0)
clk port skew at SS (limit 41.7 ps)      24.3 ps, 0 of 2,275 over        33.9 ps, 0 of 2,279 over
csr_clk port skew at SS (limit 83.3 ps)  4.0 ps                          4.1 ps
mean clk arrival at SS, TT, FF           367.6, 268.4, 214.5 ps          409.6, 300.0, 240.7 ps
power at SS, workload                    81.1 mW, 56.5 mW in the SRAMs   88.0 mW, 59.6 mW in the SRAMs
static IR drop, VDD / VSS                2.07% / 2.08%                   2.08% / 2.13%
placed cells                             55,874                          70,084
wire length                              485,591 um                      596,545 um
DRC, LVS, router violations              pass, pass, 0                   pass, pass, 0
bench                                    12 runs pass                    12 runs pass (the pool's runs
                                                                         among them)
coverage, lines / branches               99.06% / 98.73%                 99.25% / 99.02%
mutants caught, all / control            100% / 100%                     100% / 100%
=======================================  ==============================  ==============================

The IR drop is sign-off's, with the committed feed points (the bump array moved half a pitch both
ways, the worst of the four offsets in runs ir-2 and final-signoff-6); ``make ir-offsets`` was not
run on this build. The bench figures are those of the specification's runs: 1.0 request and 0.9994
response flits per cycle, 6 cycles of latency each way, in both revisions with the pool off; with
the pool on, the final revision's runs ``pool_workload`` and ``pool_latency`` check at least 0.99
flits per cycle and at most 7 cycles; one source holds 18 requests in the block with the pool off
and 76 with it on.

The base's figures differ slightly from those of run signoff-6, whose stage inputs were the same:
setup at SS +10.7 ps against +10.1 ps, hold at TT +6.6 ps against +5.4 ps, hold at FF +2.0 ps
against +1.1 ps, wire length 485,591 um
against 485,564 um. The routing is not the same; the cause was not looked into.

Own checks
----------

=================================  ===============================  ===============================
Own check                          Base                             Final
=================================  ===============================  ===============================
scan shift simulation              16 chains of 882 and 883 flops,  16 chains of 819 and 820 flops,
                                   112,976 probes, 0 mismatches     104,952 probes, 0 mismatches
four-state simulations             RTL and netlist pass             RTL and netlist pass
floorplan check                    50.2% against 50%, 18 macros     54.7% against 54%, 19 macros
SLVT share                         5.6%                             7.2%
placed cells against the plan      55,874, -0.2% from 56,000        70,084, +0.3% from 69,900
  synthesized, after repair        44,549                           53,989
  setup and slew repair            3,278                            6,954
  clock tree                       4,249                            4,105
  port buffers, tie cells          1,178, 1,218                     1,191, 1,322
  hold buffers                     1,402                            2,523
utilization after routing          55.3% of the L                   60.3% of the L
hold cells (budget 418 um2)        2,441, 236.8 um2: scan links     3,586, 365.1 um2: scan links
                                   869, input ports 1,235,          981, input ports 1,944,
                                   register to register 337         register to register 661
clk insertion at SS                336.4 to 400.6 ps, spread 64.2   347.3 to 447.7 ps, spread 100.4
clk insertion at FF                195.2 to 231.9 ps, spread 36.7   202.4 to 270.0 ps, spread 67.6
memory clock lead                  SS 53.8 to 99.9 ps,              SS 62.9 to 118.3 ps,
                                   FF 34.6 to 74.7 ps               FF 34.7 to 79.7 ps
=================================  ===============================  ===============================

The hold buffers of the placed-cell count are the cells that the flow's hold passes added; the hold
cells of the budget are every delay and buffer cell on a hold path, the port buffers that hold
repair swapped among them.

Release bars
------------

``signoff run signoff/darbuka_ni.toml --release -j 4 --out build/signoff/base_release`` and
``signoff run signoff/darbuka_ni_final.toml --release -j 4 --out build/signoff/final_release`` ran
side by side in the same clone on its builds, after run release-1, from about 14:00 to 14:26 and
14:31 UTC. Both ended SIGNOFF PASS: the base 29 checks (frozen, antenna, rebuilt, levels and faults
not applicable), the final revision 30 (antenna, rebuilt, levels and faults not applicable). The
record check compared every figure with ``runs/signoff.csv`` and found each within its bound (19
figures of the base, 21 of the final revision), and the goals check passed 5 of 5 for each.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make views-check-fault`` ran in the same clone for the
final revision and then the base, from 14:00 to 14:11 UTC. Both builds have their GDS, LEF abstract,
Liberty late and early views at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode
in ``views/`` of their build folders (not committed). ``make views-check`` failed on both revisions,
in max and min at SS and FF, on the clock-to-output arcs of the shared output nets and a few more
outputs; the input arcs equal the flat timing. ``make views-check-fault`` passed on both (its
comparison failed, as it must). The integration notes, section "Checking the views", give the
figures.

Not run on this build: ``make ir-offsets``. CI (``.ci/run``) passed in a clean clone of commit b12e494,
which adds this record to 93b2287, in 403 s.
