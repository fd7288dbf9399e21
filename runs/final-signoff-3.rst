Third sign-off of the final revision, run final-signoff-3
=========================================================

``make signoff-revision REVISION=final CORES=4`` in the working checkout at commit a6d141d, on
2026-12-22, on the routed design of run final-eco-2: the clock ECO of a6d141d, its detailed routing,
the two timing ECO rounds and fill, built by ``make final REVISION=final`` from the detailed routing
``6_2_route.odb``, whose stage stamps equal those of run final-signoff-1. Sign-off ran beside two
other builds on the same 15 cores, and ended SIGNOFF FAIL on slack, electrical and record (27
checks passed). The project's own checks did not run: the make of its ``own-checks`` started to
rebuild the final revision from the clock ECO again, because commit 4e6a59a had changed that
stage by then, and was stopped.

==========================  ================================  ================================
Check                       final-signoff-1 (before)          final-signoff-3
==========================  ================================  ================================
setup at SS                 -60.3 ps, 52 endpoints,           -18.5 ps, 3 endpoints,
                            link output registers             register port answers
                                                              (``csr_ack_rdata[16]``)
setup at TT / FF            +124.9 ps / +208.1 ps             +149.0 ps / +212.7 ps
hold, worst of all          +1.9 ps (FF)                      +1.6 ps (shift, FF)
port skew at SS, clk        66.3 ps, 550 of 2,279 over        34.7 ps, 0 of 2,279 over
port skew at TT / FF        61.4 ps / 57.8 ps                 29.4 ps / 27.1 ps
slew                        13 pins at SS, 8 at TT, 16 at FF  9 pins at SS, 8 at TT, 16 at FF
record                      no row                            the slack differs from the row
                                                              of final-signoff-1
every other check           pass                              pass
==========================  ================================  ================================

The clock check passes now: the port registers lie within 34.7 ps of the mean clock arrival at SS
(limit 41.7 ps), the worst being ``axi_wdata[340]`` at 372.8 ps against a mean of 407.5 ps. The
clock tree's skew figure is 92.6 ps, against 121.6 ps before.

The 3 setup misses run from the register port's address registers (``csr_clk``) to the register
port answer registers (``clk``), whose gate ``_97238_`` the clock ECO left 30.6 ps early, since no
later net lay within its reach once leaf nets were left out. An extraction of the same design
in the working checkout with the flow's own rules gave the same -18.5 ps before sign-off ran.

The slew misses are a buffer ``place13128`` that drives 60 loads (324 ps at SS, 340 ps at FF, at
``_89915_/B`` and its neighbours) and a 84 um net from ``place10122`` at (85.4, 42.2) um into
``link_out_data[261]`` at the west edge (337 ps at SS). The ECO's repair passes, without a margin,
did not see them on their own extraction. The x1 inverters on ``axi_wdata`` of run
final-signoff-1 no longer appear: the clock ECO resized 8 of them.

Commit 26849c4 lets gates hang on leaf nets, and gives the final revision's ECO a setup margin of
20 ps, for the detailed routing of each round took 18.3 ps and 23.9 ps of setup slack in this
build. Commit 4e6a59a puts a delay buffer in front of an early branch that no net improves and runs
``repair_design`` with a 10% margin in the clock ECO. Both were built in the clean clone of run
final-signoff-4.
