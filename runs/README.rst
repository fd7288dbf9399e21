Runs
====

Each row is one run of the flow. WNS, TNS and hold are at SS (0.63 V, 100 C) with 5% derates and
25 ps (setup) or 8 ps (hold) uncertainty; before the clock tree the clocks are ideal, up to routing
the wires are estimated, and the sign-off rows give the worst of all modes and corners on extracted
wires. Area is the standard cells, taps and macros over the L-shaped core. Overflow is that of the
global router, DRC the detailed router's markers.

===============  ==========  =======  =========  ==========  =========  ==========  ========  =====  ==========================  ===============
Run              Date        Sources  Stage      Setup WNS   Setup TNS  Hold WNS    Overflow  DRC    Area                        Record
===============  ==========  =======  =========  ==========  =========  ==========  ========  =====  ==========================  ===============
place-1          2026-12-20  16       placement  -199.1 ps   not kept   not kept    none      none   10,736 um2 of cells         place-1-dispatcher
place-2          2026-12-20  16       placement  -11.7 ps    -60.1 ps   -6.7 ps     none      none   not kept                    place-1-dispatcher
place-3          2026-12-20  16       placement  -19.6 ps    -70.8 ps   -6.7 ps     none      none   not kept                    place-1-dispatcher
place-4          2026-12-20  16       placement  +17.0 ps    0 ps       -6.6 ps     none      none   13,574 um2, 50.1% of the L  sources
place-5          2026-12-20  14       placement  -5.5 ps     -5.5 ps    -6.7 ps     none      none   13,326 um2, 49.2% of the L  place-5
scan-1           2026-12-20  14       scan       -10.7 ps    not kept   not kept    none      none   place-5 and 21 buffers      scan-1
cts-1            2026-12-20  14       tree       -154.6 ps   -2855 ps   -193.9 ps   none      none   stopped in hold repair      cts
cts-2            2026-12-20  14       repair     +11.5 ps    0 ps       +14.3 ps    none      none   18,187 hold cells           cts
cts-3            2026-12-20  14       repair     +10.3 ps    0 ps       +7.7 ps     none      none   56.9% of the L              cts
route-1          2026-12-21  14       route      +10.2 ps    0 ps       +2.6 ps     0         0      56.9% of the L              route-1
signoff-1        2026-12-21  14       sign-off   +13.6 ps    0 ps       -53.8 ps    0         0      10,237 um2 of cells         signoff-1
eco-1            2026-12-21  14       ECO        +12.2 ps    0 ps       +2.0 ps     0         0      57.1% of the L              eco-1
signoff-2        2026-12-21  14       sign-off   +11.6 ps    0 ps       -8.6 ps     0         0      10,277 um2 of cells         signoff-2
ir-1             2026-12-21  14       IR drop    not run     not run    not run     none      none   design of signoff-2         ir-1
cts-4            2026-12-21  14       repair     +14.4 ps    0 ps       +8.4 ps     none      none   50.2% of the L placed       cts-4
route-2          2026-12-21  14       route      +10.1 ps    0 ps       +4.3 ps     0         0      placement of cts-4          cts-4
eco-2            2026-12-21  14       ECO        +12.7 ps    0 ps       +2.0 ps     0         0      55.4% of the L              eco-2
signoff-3        2026-12-21  14       sign-off   +12.8 ps    0 ps       -0.9 ps     0         0      9,803 um2 of cells          signoff-3
final-place-1    2026-12-21  14       placement  -88.1 ps    -10842 ps  +18.5 ps    none      none   16,091 um2, 59.4% of the L  final-place-1
cts-5            2026-12-21  14       repair     +14.4 ps    0 ps       +8.4 ps     none      none   50.2% of the L placed       eco-3
route-3          2026-12-21  14       route      +10.2 ps    0 ps       +3.3 ps     0         0      placement of cts-4          eco-3
eco-3            2026-12-21  14       ECO        +11.1 ps    0 ps       +2.0 ps     0         0      55,915 cells                eco-3
signoff-4        2026-12-21  14       sign-off   +11.1 ps    0 ps       +2.1 ps     0         0      9,802 um2 of cells          signoff-4
final-place-2    2026-12-21  14       placement  -16.3 ps    -77 ps     +18.3 ps    none      none   58.5% of the L              final-place-2
final-route-1    2026-12-21  14       route      -141.1 ps   -12359 ps  +3.1 ps     0         none   58.5% of the L placed       final-route-1
final-route-2    2026-12-21  14       route      -390.0 ps   -40531 ps  -339.3 ps   0         none   59.3% of the L placed       final-route-2
final-route-3    2026-12-21  14       route      -508.8 ps   -105.6 ns  -187.2 ps   0         none   59.3% of the L placed       final-route-3
final-place-3    2026-12-21  14       placement  -82.5 ps    -4684 ps   +18.4 ps    none      none   54.7% of the L, 19 macros   final-place-3
final-route-4    2026-12-21  14       route      +1.0 ps     0 ps       +2.0 ps     0         none   54.7% of the L placed       final-route-4
signoff-5        2026-12-21  14       sign-off   +8.2 ps     0 ps       +2.1 ps     0         0      55,898 cells, clean clone   signoff-5
ir-2             2026-12-21  14       IR drop    not run     not run    not run     none      none   design of signoff-5         ir-2
final-signoff-1  2026-12-21  14       sign-off   -60.3 ps    -1106 ps   +1.9 ps     0         0      69,863 cells, clean clone   final-signoff-1
final-signoff-2  2026-12-21  14       sign-off   -60.3 ps    -1106 ps   +1.9 ps     0         0      69,863 cells, names fixed   final-signoff-2
final-eco-1      2026-12-21  14       clock ECO  -77.8 ps    not kept   not kept    not kept  n.k.   192 branches moved          final-eco-1
final-eco-2      2026-12-21  14       clock ECO  -29.1 ps    not kept   not kept    not kept  n.k.   168 branches moved          final-eco-1
signoff-6        2026-12-21  14       sign-off   +10.1 ps    0 ps       +1.1 ps     0         0      55,917 cells, clean clone   signoff-6
final-signoff-3  2026-12-22  14       sign-off   -18.5 ps    -29 ps     +1.6 ps     0         0      69,931 cells                final-signoff-3
final-signoff-4  2026-12-21  14       ECO        -27.5 ps    -365 ps    +2.7 ps     not kept  n.k.   stopped in ECO round 2      final-signoff-5
final-signoff-5  2026-12-22  14       sign-off   +11.5 ps    0 ps       +2.1 ps     0         0      70,052 cells                final-signoff-5
final-signoff-6  2026-12-22  14       sign-off   +11.5 ps    0 ps       +2.1 ps     0         0      70,054 cells, slew ECO      final-signoff-6
release-1        2026-12-22  14       sign-off   +10.7 ps    0 ps       +2.0 ps     0         0      base, 55,874 cells          release-1.0
release-1        2026-12-22  14       sign-off   +9.0 ps     0 ps       +1.2 ps     0         0      final, 70,084 cells         release-1.0
repeat-1         2026-12-22  14       sign-off   +11.3 ps    0 ps       +2.0 ps     0         0      base, 55,894 cells          release-1.1
outbuf-1         2026-12-22  14       sign-off   +6.7 ps     0 ps       +2.0 ps     0         0      base, 56,158 cells          release-1.1
outbuf-1         2026-12-22  14       sign-off   -2.5 ps     -2.5 ps    not read    0         0      final, stopped after slack  release-1.1
release-2        2026-12-23  14       sign-off   +9.0 ps     0 ps       +2.0 ps     0         0      base, 56,138 cells          release-1.1
release-2        2026-12-23  14       sign-off   -22.8 ps    -80.1 ps   -5.2 ps     0         0      final, resumed at ECO 3     release-1.1
close-1          2026-12-23  14       sign-off   -49.3 ps    not kept   not kept    not kept  n.k.   final, release-2 + 1 round  final-close-1
close-2          2026-12-23  14       sign-off   -9.4 ps     not kept   not kept    not kept  n.k.   final, release-2 + 1 round  final-close-1
close-3          2026-12-23  14       sign-off   -22.4 ps    not kept   not kept    not kept  n.k.   final, close-2 + 1 round    final-close-1
close-4          2026-12-23  14       ECO        +19.2 ps    0 ps       not kept    not kept  n.k.   final, not routed           final-close-1
release-3        2026-12-23  14       sign-off   +8.0 ps     0 ps       +2.0 ps     0         0      base, 56,145 cells          release-1.1
release-3        2026-12-23  14       sign-off   +19.4 ps    0 ps       +2.1 ps     0         0      final, 70,513 cells         release-1.1
ports-1          2026-12-23  14       sign-off   +7.9 ps     0 ps       +1.9 ps     0         0      base, 56,759 cells          ports-1
ports-1          2026-12-23  14       sign-off   +19.3 ps    0 ps       -0.5 ps     0         0      final, 71,095 cells         ports-1
ports-1          2026-12-23  14       sign-off   +7.9 ps     0 ps       +1.5 ps     0         0      base, slew ECO added         ports-1
release-4        2026-12-23  14       sign-off   +9.8 ps     0 ps       +1.2 ps     0         0      base, 56,751 cells          release-1.2
release-4        2026-12-23  14       sign-off   +14.0 ps    0 ps       +2.0 ps     0         0      final, 71,035 cells         release-1.2
hold-1           2026-12-23  14       sign-off   +14.4 ps    0 ps       +6.0 ps     0         0      final, 71,227 cells         hold-1
release-5        2026-12-23  14       sign-off   -72.6 ps    -72.6 ps   +6.0 ps     0         0      base, FAIL, final stopped   hold-1
hold-2           2026-12-23  14       sign-off   +5.2 ps     0 ps       +0.8 ps     0         0      base, 57,058 cells          hold-1
hold-2           2026-12-23  14       sign-off   +7.4 ps     0 ps       +2.8 ps     0         0      final, 71,213 cells         hold-1
release-6        2026-12-23  14       sign-off   +6.4 ps     0 ps       +0.8 ps     0         0      base, 57,087 cells          release-1.3
release-6        2026-12-23  14       sign-off   +14.0 ps    0 ps       +2.2 ps     0         0      final, 71,251 cells         release-1.3
release-7        2026-12-24  14       sign-off   +9.7 ps     0 ps       +6.0 ps     0         0      base, 57,179 cells          input-hold-1
release-7        2026-12-24  14       sign-off   +14.5 ps    0 ps       +6.0 ps     0         0      final, 71,336 cells         input-hold-1
release-8        2026-12-24  14       route      +8.5 ps     0 ps       +3.0 ps     0         none   final, mended reclaim rule  reclaim-1
release-8        2026-12-24  14       ECO        +20.2 ps    0 ps       +7.4 ps     not kept  n.k.   final, ECO round 1 of 3     reclaim-1
release-8        2026-12-25  14       sign-off   +20.0 ps    0 ps       +6.0 ps     0         0      final, 69,629 cells         release-1.4
recovery-1       2026-12-25  14       ECO        +19.5 ps    0 ps       +6.0 ps     not kept  n.k.   final, 69,575 cells         reclaim-1
===============  ==========  =======  =========  ==========  =========  ==========  ========  =====  ==========================  ===============

place-1 ran the RTL of commit 15c492f with the first synthesis script. place-2 to place-4 ran the
working tree between commits 15c492f and 5995c03 while the dispatcher was restructured, so their
exact RTL is not kept. place-5 ran commit 5995c03. Hold before the clock tree is shown for completeness and means little.

cts-1 to cts-3, route-1 and signoff-1 ran commits f7e2b83 (RTL) with the flow of commits 1ca7f77 to
0601010, as their records say. The route-1 row gives the slack on the global routes after repair,
and the signoff-1 row the worst hold, which was in shift mode at SS. The eco-1 row gives the ECO
passes' own figures on the wires of route-1, before its placement was routed afresh, and the
signoff-2 row the worst hold of all modes and corners, at FF. ir-1 ran only sign-off's power and
ir checks on the design of signoff-2, with the bump array moved four ways.

cts-4, route-2, eco-2 and signoff-3 ran the RTL of f7e2b83 with the flow of commits eb74407 to
f941f70, as their records say: cts-4 gives the slack after the tree's repair passes, route-2 on the
global routes after repair, eco-2 the passes' own figures on the second round's input wires, and
signoff-3 the worst of all modes and corners. final-place-1 is the final revision's first placement,
run final-place-1, with ideal clocks.

cts-5, route-3, eco-3 and signoff-4 ran the placement of cts-4 again from the scan stage, with the
scan_in buffers of commit 3d1dbd2 and the ECO flow of commits cac8999 to 2666b67: cts-5 and route-3
equal cts-4 and route-2, eco-3 gives the passes' own figures on its second round's input wires, and
signoff-4 the worst of all modes and corners (SIGNOFF PASS). final-place-2 and final-route-1 ran
the final revision's RTL patch of commit fe0e088, and final-route-2 that of ba1c8c1: final-route-1
gives the slack after repair on the global routes, final-route-2 and final-route-3 (with the link
table padded for legalization) the slack before that repair, at which point they were stopped.

final-place-3 and final-route-4 ran the final revision's RTL patch of commit d5bec9f, with the link
table in a register file, in the working checkout. signoff-5 is the base rebuilt by one ``make
signoff-revision`` in a fresh clone of commit 2815152, and final-signoff-1 the final revision rebuilt
the same way in a fresh clone of commit 4fba468: their rows give the worst of all modes and corners
at sign-off, and ir-2 ran the bump array's four offsets on the design of signoff-5.
final-signoff-2 is the design of final-signoff-1 with its port net names fixed (commit a58281c).
final-eco-1 and final-eco-2 hang the clock tree's branches again on the detailed routing of
final-signoff-1 (commits c394e0d and a6d141d); their rows give the worst setup at SS on the
extraction of that routing before the timing ECO rounds (n.k.: the router's markers of the clock ECO's
routing were not kept). final-signoff-3 is sign-off of the design
of final-eco-2 after its ECO rounds and fill, in the working checkout. signoff-6 is the base rebuilt
by one ``make signoff-revision`` in the fresh clone of commit a6d141d.
final-signoff-4 is the final revision's build in that clone, stopped in its second ECO round; its
row gives that round's own figures before repair. final-signoff-5 is sign-off of the build of
commit 3f2a830 in the working checkout, from the detailed routing of final-signoff-1.
final-signoff-6 adds the slew ECO of commit 0a58ee6 to the build of final-signoff-5 (SIGNOFF PASS).
release-1 is one ``make signoff RECORD=1`` of both revisions in a fresh clone of commit 93b2287,
release 1.0 (SIGNOFF PASS for both; its first row is the base, its second the final revision).
repeat-1 is the base of commit 578ea08 (release 1.0's design and flow) rebuilt in the working
checkout, to see whether a run repeats (it did not; the release 1.1 record gives the cause).
outbuf-1 is one ``make signoff RECORD=1`` in a fresh clone of commit b390273, the first form of the
output port buffers: its base row is the sign-off after the name fix of commit 475213b, its final
row the sign-off of the final revision with the first ECO fallback (commit 1fc30e9), which was
stopped after the slack check had failed. release-2 is one ``make signoff
RECORD=1`` in a fresh clone of commit 475213b, the first form of release 1.1: its base passed, and its final
revision's layout stopped in the third ECO round; its second row is that build resumed from the
stopped pass with the fallback of commit 91f5d40, which failed sign-off on slack (see the release
1.1 record). close-1 to close-4 are closing ECO rounds tried on a copy of that resumed build (the
record of the closing ECO rounds): their rows give sign-off's worst setup at SS of each result, and
for close-4, whose build was lost while it was being routed, the pass's own figure. release-3 is one
``make signoff RECORD=1`` in a fresh clone of commit 3047b6e, release 1.1 (SIGNOFF PASS for both;
its first row is the base, its second the final revision). ports-1 is the trial of the output pin
buffers on copies of release-3's builds (the record of trial ports-1): its rows are ``signoff run``
with ``--only logic,layout,decks,timing`` on the base and on the final revision with the buffers
after their last round, and ``--only timing,routing`` on the base with the slew ECO after them. release-4
is one ``make signoff RECORD=1`` in a fresh clone of commit f943b07, release 1.2 (SIGNOFF PASS for
both; its first row is the base, its second the final revision). hold-1 is the trial of the closing rounds
with a 6 ps hold margin on a copy of release-4's final revision (the record of trial hold-1): its
row is ``signoff run`` of every check on that build. release-5 is one ``make signoff RECORD=1`` in a fresh clone of
commit b53140f, the first form of those rounds: its base failed sign-off on one path's setup at SS,
and its final revision's layout was stopped in the second ECO round. hold-2 is the trial of commit
6755a51's closing rounds on copies of release-5's base and of release-4's final revision (both
SIGNOFF PASS; the hold column is the worst of all paths, which is on an input port path, while the
paths from registers end at +6.0 ps at FF). release-6 is one ``make signoff RECORD=1`` in a fresh clone of commit
4e0e623, release 1.3, whose flow is that of commit 6755a51 (SIGNOFF PASS for both; its first row is
the base, its second the final revision; the hold column is again on input port paths, and the
paths from registers end at +6.0 ps at FF on both). release-7 is one ``make signoff RECORD=1`` in a
fresh clone of commit 2a2c37e, whose closing rounds also repair hold on the input ports' paths
(the record of run release-7): both revisions ended SIGNOFF PASS, the base passed every own check,
and the final revision's hold cells failed ``make targets`` (418.3 um2 against 418 um2), so no
release was made; its rows give the worst of all modes and corners. release-8 lays out the final revision of commit 7b7e2f0,
whose RTL patch mends the reclaim rule (DR-35): its first rows are the flow's own figures at SS
after the repair on the global routes and after the first timing ECO round, and its third the worst
of all modes and corners at sign-off (SIGNOFF PASS), after the run had been stopped in its third
timing ECO round and taken up from its saved databases; its final revision is that of release 1.4.
recovery-1 is the hold buffer recovery (``ECO_HOLD_RECOVERY = 1``) and the closing rounds on a copy of
release-8's routed slew ECO design; its row gives the closing rounds' own figures (setup at SS,
hold at FF), and it was not signed off.

Clean runs and CI
=================

Each clean run is one ``make signoff RECORD=1`` in a fresh clone, on the chip machine's 15 cores.
From release-3 on, the base's release run, views and bump offsets ran beside the final revision's
layout once the base was signed off.

==========  =======  =======  ==========  ===========  ============  ==========  ===========
Run         Commit   Release  Time        Base layout  Final layout  Cores busy  Peak memory
==========  =======  =======  ==========  ===========  ============  ==========  ===========
release-1   93b2287  1.0      2 h 35 min  not kept     not kept      7.4         13.2 GiB
release-2   475213b  none     1 h 59 min  1 h 12 min   stopped       8.1         13.6 GiB
release-3   3047b6e  1.1      3 h 35 min  1 h 14 min   2 h 58 min    7.0         not kept
release-4   f943b07  1.2      3 h 24 min  1 h 22 min   2 h 50 min    7.5         13.3 GiB
release-6   4e0e623  1.3      3 h 44 min  2 h 04 min   3 h 07 min    8.6         13.6 GiB
release-7   2a2c37e  none     4 h 08 min  2 h 19 min   3 h 26 min    7.7         14.3 GiB
==========  =======  =======  ==========  ===========  ============  ==========  ===========

Run release-8, which laid out the final revision alone and was taken up after a stop, is not a
clean run and is not listed; its record gives its stage times. release-1 ran on an otherwise idle
machine, release-2 beside other runs; release-2's final revision
stopped in its third ECO round after 1 h 59 min. ``make signoff-revision RECORD=1 CORES=8`` took
2 h 14 min for the base alone (run signoff-5) and 3 h 1 min for the final revision before the clock
ECO (run final-signoff-1), each beside other runs. release-7 ended with exit status 2 on the final
revision's hold cells.

CI is ``.ci/run`` in a clean clone. From commit f57a99f on it ran with only ``PATH`` in its
environment, so that ``.ci/run`` falls back to the machine's flow home.

============  ==========  ========  ==============================================================
Commit        Date        Time      Beside it
============  ==========  ========  ==============================================================
7ed2629       not kept    1,434 s   a detailed routing
72c3f63       not kept    1,110 s   nothing
287d981       2026-12-21  475 s     nothing (synthesis, placement 211 s, scan swap and
                                    ``signoff --early`` in a row, the bench, coverage and mutants,
                                    104 s, beside them)
b6143d9       2026-12-22  503 s     a sign-off run and an IR run
b12e494       2026-12-22  403 s     nothing (release 1.0)
859a1a4       2026-12-23  431 s     the final revision's sign-off
f57a99f       2026-12-23  456 s     nothing
ae15782       2026-12-23  427 s     the final revision's layout of run release-4
4ae01ec       2026-12-23  346 s     nothing (release 1.2's record)
e77ecf8       2026-12-23  525 s     nothing
984e3f4       2026-12-24  459 s     nothing (release 1.3's record)
040e9a1       2026-12-24  548 s     the base's layout of run release-7
bd8d682       2026-12-24  532 s     nothing
d48dcf9       2026-12-24  1,491 s   both revisions side by side, the base's part 1,178 s, beside
                                    another run's layout of the final revision and Murphi model
                                    checks (2cfcf47 with d48dcf9's ``.ci/run`` and bench patch)
af6d4d5       2026-12-25  1,577 s   both revisions side by side, the base's part 1,226 s, beside run
                                    release-8's layout and a clean run of the base
fea1900       2026-12-25  1,484 s   both revisions side by side, the base's part 1,093 s, beside run
                                    release-8's routing
0571af3       2026-12-25  1,401 s   both revisions side by side, the base's part 1,038 s, beside the
                                    clean run of commit be996ce (release 1.4's record)
a8d571a       2026-12-26  647 s     nothing: both revisions side by side, the base's part 452 s
                                    (``PATH`` and ``FLOW_HOME``, the machine's flow home, in its
                                    environment)
============  ==========  ========  ==============================================================

RTL freeze
==========

The RTL of the base revision is frozen at commit f7e2b83, after the reports of runs place-5 and
scan-1 called for the reorder bank's hold register. From there on an RTL change needs a reason from
a report, a review or a failing test, stated in its commit.

=====================================  ==========================================================
Figure                                 Value
=====================================  ==========================================================
synthesized cells                      47,336 standard cells and 18 macros
synthesized area                       12,223.2 um2, of which 4,950 um2 are the macros by their
                                       Liberty area (5,056 um2 by their outlines)
die, bounding rectangle                194.40 x 194.40 um
core                                   an L of 190.08 um with a 95.04 um notch, 27,098 um2
utilization of the L after placement   49.9%, at the planned 50%
=====================================  ==========================================================
