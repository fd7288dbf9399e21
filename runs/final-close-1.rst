Closing ECO rounds of the final revision, trials close-1 to close-4
===================================================================

The final revision's build of run release-2 (commit 475213b, resumed from its third ECO round with
the fallback of commit 91f5d40) failed sign-off on slack: setup at SS -22.8 ps on 6 clock gate
enables fed from ``u_dispatcher.g_queue[13].kind`` (worst ``_97273_/ENA``), and hold at FF -5.0 ps
in func and -5.2 ps in shift on ``rst_n`` to ``core_reset_n``. The trials below ran on a copy of
that build, on 2026-12-23, in a build folder of its own, each as one more ECO round after the slew
ECO (extraction of the routed design, repair passes on that extraction, detailed routing of the
changed nets, fill, GDS) and then ``signoff run signoff/darbuka_ni_final.toml`` on the result. They
led to the closing rounds of commits 452dcda, de8a897 and 3047b6e.

Why the third round's repair did not hold
-----------------------------------------

Each ECO round repairs on the extraction of the previous round's routing and then routes only the
nets that it changed. The third round's setup pass ended at +20.1 ps at SS on its own estimates, and
the routed result read -22.8 ps. On that build, the buffering repairs of the second and third rounds
had each lost 28 to 43 ps between the resizer's estimate and the extracted design: the resizer
estimates every net that it creates or whose driver it changes from the global route or the
placement, and those estimates lay below the extracted loads. The clock gate whose enable fails is
clocked about 190 ps before the flop that launches into it, a skew that the clock ECO of this
revision does not weigh, since it bounds a gate's move by the setup slack of the gate's registers
only.

Trials
------

====================  ==============================================  ==========================================
Trial                 Round                                           Sign-off of the result
====================  ==============================================  ==========================================
close-1               setup at SS by the resizer's sizing and pin     setup at SS -49.3 ps, ``rst_n`` to
                      swaps alone (no buffering, cloning or           ``link_out_first``
                      downsizing), then hold at FF in both modes
close-2               hold at FF in both modes with the port nets     setup at SS -9.4 ps at ``_97296_/ENA``;
                      kept (``keepports``), then setup at SS as in    hold passed; every other check that
                      close-1 (24 pin swaps, 2 threshold voltage      ended passed
                      swaps; the pass's estimate +20.1 ps)
close-3               close-2's round again on close-2's routed and   setup at SS -22.4 ps at ``_97273_/ENA``
                      extracted design (estimate +20.1 ps)
close-4               close-3's design with setup at SS repaired by   not reached: the machine was shut down
                      cell swaps timed on the extracted wires         during its detailed routing, and its
                                                                      build was lost
                      (``flow/eco_sizing.tcl``): 97 swaps kept of
                      912 tried, 43 cells resized, +19.2 ps in the
                      pass
====================  ==============================================  ==========================================

In close-1, the hold repair put a hold buffer (``HB4xp67``) between the ``rst_n`` port and its input
port buffer, 105 ps at SS, on the path to ``link_out_first``; the setup pass before it could not see
that. In close-1 the resizer also met RSZ-0074 once and fell back to placement estimates. From
close-2 on, the hold passes keep every port net (``dont_touch`` on the signal nets of the ports
while they repair, cleared after), and setup is repaired last.

In close-3, the resizer's pin swap on ``_52935_`` (OA211x2), which close-2 had made, was undone,
and the enable lost 127 ps again. Read with the SPEF of close-2's routing, the pass predicted +15.6
ps and +19.8 ps, but the annotation of a swapped pin's net no longer holds (the timer's STA-1651),
so the prediction was not sound.

The swaps of close-4 keep every net and change masters only: each trial is a ``replace_cell`` timed
by the endpoint's slack on the annotated wires, and kept only if the design's worst setup slack does
not fall. On close-3's design in one session they took setup at SS from -22.4 ps to +20.1 ps (116
swaps), and reading the SPEF again gave the same +20.1 ps. Before close-4 ran, the swap pass still
considered hold buffers; commit 3047b6e leaves them out (their delay is what they are for), and only
the nets of cells whose size changed are routed again.

Result
------

Commit 3047b6e makes the final revision's closing rounds two rounds of three passes each, after the
slew ECO: hold at FF in shift mode, then in functional mode, both with the port nets kept, then setup
at SS by cell swaps on the extracted wires. No trial of this form reached sign-off; the clean run
release-3 of that commit was its first, and the final revision ended SIGNOFF PASS there, at +19.4
ps of setup at SS and +2.1 ps of hold at FF (the record of release 1.1).
