Sign-off run final-signoff-6 of the final revision: SIGNOFF PASS
================================================================

``make final REVISION=final`` and then ``make signoff-revision REVISION=final RECORD=1 CORES=8`` in
the working checkout, on 2026-12-22, on a copy of the build of run final-signoff-5 in a build folder
of its own (``/var/cache/darbuka-run6``, linked as ``build``), at commit 0a58ee6 (0157040 by the time
sign-off ran; that commit changes documents only). Make ran only the stages that 0a58ee6 added after
the third ECO round: the extraction of the last round's routing, the slew ECO
(``flow/eco_slew.tcl``), the detailed routing of its 4 changed nets, fill, the port net name check
and the GDS. The stages before them are those of run final-signoff-5 (the clock ECO and three ECO
rounds of commit 3f2a830 in the working checkout) on the detailed routing of the clean run
final-signoff-1. Sign-off ended SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels and faults
not applicable; record written with ``--record``, so not compared).

A first sign-off of this build, started with ``BUILD=/var/cache/darbuka-run6`` on make's command
line, read the previous build through the ``build`` link instead, since the sign-off configuration
names its files under ``build/``; it repeated run final-signoff-5's figures and was stopped.

The slew ECO split the two nets that run final-signoff-5 found over the limit::

    eco: slew: net13125 at 339.9 ps, 30 of 60 loads moved to slew_split_0
    eco: slew: net10119 at 338.8 ps, 1 of 1 loads moved to slew_split_1

=================  ==========  ==========
Mode and corner    Setup       Hold
=================  ==========  ==========
func, SS           +11.5 ps    +4.7 ps
func, TT           +150.2 ps   +3.8 ps
func, FF           +211.7 ps   +2.1 ps
shift, SS          +5.47 ns    +2.9 ps
shift, TT          +5.62 ns    +3.8 ps
shift, FF          +5.70 ns    +2.1 ps
=================  ==========  ==========

TNS is 0 in every mode and corner. Slew at most 311.4 ps at SS and 294.9 ps at FF (limit 320),
capacitance at most 11.1 fF, port skew 33.8 ps at SS (limit 41.7 ps, 0 of 2,279 port registers
over), clock skew 95.4 ps, mean clock arrival at the registers 420.9 ps at SS, power 87.9 mW at SS
(59.6 mW in the SRAMs), IR drop 2.13% (sign-off's worst rail with the committed feed points),
70,054 placed cells. The frozen comparison with the base's placed design passes (ports, pins, pin
order and outline), as do DRC, LVS, routing, equivalence, the bench (15 items), coverage and
mutants. ``runs/signoff.csv`` now holds this run's figures for the final revision.

Own checks
----------

``make own-checks`` ran after sign-off in the same target, on the same build, and every check
passed:

=================================  ===============================================
Own check                          Figure
=================================  ===============================================
scan shift simulation              16 chains of 819 and 820 flops, 104,952 flop
                                   probes, 0 mismatches
four-state simulations             RTL and synthesized netlist pass
floorplan check                    54.7% of the L at placement against 54%, 19
                                   macros, 2,442 pins on their sides
placed cells                       70,054, +0.2% from the plan's 69,900: 53,975
                                   synthesized, 1,322 tie cells, 1,191 port buffers,
                                   4,105 tree cells, 6,957 setup and slew repair,
                                   2,504 hold buffers
hold cells                         3,567, 363.2 um2 against 418 um2: input ports
                                   1,943, scan links 984, register to register 640
SLVT share                         7.2%
utilization after routing          60.2% of the L
clk insertion at SS                346.0 to 441.4 ps, mean 409.2 ps, spread 95.4 ps
                                   (link port registers within 16.2 ps of the mean,
                                   AXI port registers within 33.8 ps)
clk insertion at FF                200.7 to 267.9 ps, mean 240.5 ps
memory clock lead                  SS 63.3 to 120.1 ps, FF 35.2 to 80.1 ps
=================================  ===============================================

Release bars, views and IR offsets on the same build
----------------------------------------------------

``signoff run signoff/darbuka_ni_final.toml --release -j 6 --out build/signoff/final_release`` at
commit b6143d9, after this run's figures were committed, ended SIGNOFF PASS (30 checks; antenna,
rebuilt, levels and faults not applicable). ``make views REVISION=final`` wrote the hand-off views,
and ``make views-check REVISION=final`` compared them: the input arcs equal the flat timing at SS and
FF, and the clock-to-output arcs fail as for every earlier build (see the integration notes).
``make ir-offsets REVISION=final CORES=4`` read, per rail: nominal VDD 1.88% and VSS 1.51%, half a
pitch in x 2.09% and 1.64%, half a pitch in y 1.90% and 1.80%, half a pitch both ways 2.08% and
2.13%; the feed points it generated equal the committed ones. Release 1.0 was not made, since the
final revision was not built from a clean checkout in this run.
