Run release-8: the final revision with the mended reclaim rule
===============================================================

Run release-8 lays out the final revision from commit 7b7e2f0, whose RTL patch mends the reclaim
rule of DR-35, for a sign-off and release of it. It had not finished when this record was written:
its layout had reached the routing of the third timing ECO round, and nothing of it is signed off. Release 1.3
(commit 4e0e623, run release-6) stays the signed-off hand-off, with the fault of DR-35 in its final
revision.

The change
----------

In release 1.3 a source with a reclaim due took a class 1 place whenever it was idle. An idle source
that holds no credit and is owed none can only answer 0, its answer clears the release flag, and
the reclaim is due again at once. With every source in that state, for example after about 2,100
cycles of reads held by the memory controller at the reset IDLE_TIMEOUT of 1024, class 1 never
empties, no complete head is selected and no response leaves. Commit 7b7e2f0 adds a flop for each
source that a release request sent while the source is idle sets, and that clears with the idle
flag. A source with a reclaim due is now called for a release while ``owed`` is above 0, or while it
is idle and holds a credit or has no mark. The first request of an idle period keeps its class 1
place, so the bound of IDLE_TIMEOUT + 34 cycles holds.

==================================================  ================================  ==========================
Check                                               Release 1.3's RTL patch           Mended RTL patch
==================================================  ================================  ==========================
bench, ``pool_idle_borrowers`` alone (Verilator)    fails: 238 requests unanswered    passes, every request
                                                    5,000 cycles after the memory     answered 2,449 and 2,337
                                                    answered, 5,860 release requests  cycles after the memory
bench, run ``aging,...,pool_idle_borrowers``        fails, 102 checks, the model's    passes
                                                    repeated request first
pool model, empty release requests                  fails (seeded bug 8), 174,685     passes, 3,625,724 states
                                                    states
pool pipeline model, empty release requests         fails (seeded bug 15), 896,767    passes, 2,937,555 states
                                                    states
==================================================  ================================  ==========================

Commit 7b7e2f0 gave the test a bench run of its own, the thirteenth, which sign-off's design check
refuses (at most 12 runs); the CI of commit d48dcf9 found it, and that commit moves the test to the
end of the ``aging`` run. The run's clone was moved to d48dcf9 during its layout. The layout stages
hash their inputs, and none of theirs changed, so the layout is that of both commits.

The run
-------

A fresh clone of commit 7b7e2f0 (``/var/cache/rel9a/darbuka``, its ``build`` a link to an empty
folder) ran ``make REVISION=final gds`` from 21:03:44 UTC on 2026-12-24, on the chip machine's 15
cores, with the base's placement for the frozen check beside it (done at 21:14). Its sign-off and
release checks were to follow. CI runs of both revisions ran beside it from about 21:25 to 22:18
and from 23:51 to 00:17.

=====================================  =========  ===============================================
Stage                                  Ended      Figures
=====================================  =========  ===============================================
synthesis                              21:07      57,800 cells, 13,133 flops, 337 clock gates
placement and scan swap                21:18      54.4% of the L, setup -0.2 ps at SS
clock tree and repair                  21:35      setup 0.0 ps, hold +3.1 ps (flow estimate, SS)
global route and repair                21:45      setup -83.4 ps before repair, +8.5 ps after
detailed route                         22:36      51 min, 0 antenna violations
clock ECO, routed                      23:08      changed nets routed in 27 min
timing ECO round 1, passes             23:22      setup +20.2 ps, hold +7.4 ps (flow, SS)
timing ECO round 1, routed             00:17      first attempt stopped on DRT-1231 after 25 min,
                                                  second attempt 29 min
timing ECO round 2, passes             00:31      setup +20.1 ps, hold +7.3 ps (flow, SS)
timing ECO round 2, routed             01:02      first attempt
timing ECO round 3, passes             01:12      setup +15.9 ps, hold +7.3 ps (flow, SS), after
                                                  RSZ-0074 stopped its setup repair once
timing ECO round 3, routed             running
=====================================  =========  ===============================================

Each ECO round routes its changed nets and the 1,083 to 1,137 input port nets again, and the three
such routings took 27, 55 and 30 minutes here, against 14 to 21 minutes for each of the last four
stages of run release-7. At that pace the layout would have needed until about 03:00 UTC and its
sign-off about 40 minutes more, later than the time set for this run, so it was left going and is
not recorded further here.

Variants prepared
-----------------

The final revision's hold cells came to 418.3 um2 against the 418 um2 budget in run release-7, so two
variants of the closing rounds were set to start from this run's slew ECO design once it exists:
one without the input hold passes (``ECO_INPUT_HOLD = 0``, the closing rounds of release 1.3) and
one with the hold buffer recovery of commit cfd752c (``ECO_HOLD_RECOVERY = 1``). Neither had
started when this record was written. A clean run of the base from commit c0a3409 started at 23:28
and was stopped at 00:49 in its detailed routing, because it could not finish in the time left and
the machine was oversubscribed.

The recovery was tried twice on copies of this run's databases, each time in a session of its own:

=================================================  ==============  ==========  ==================
Database                                           Parasitics      Removed     Area
=================================================  ==============  ==========  ==================
clock tree stage (``5_cts``)                       placement       18 of 18    1.8 um2
clock ECO, routed (``6_eco_0_route``)              extracted       57 of 63    5.8 um2
ECO round 1, routed (``6_eco_1_route``)            extracted       57 of 63    5.8 um2
=================================================  ==============  ==========  ==================

On the first, the 18 endpoints, timed again at FF in functional mode, kept 14.0 to 29.8 ps of hold
after the removal. On the second, the worst hold slack at SS, TT and FF in shift mode was the same
before and after. The third was taken through the stage's detailed routing (``flow/eco_route.tcl``,
first attempt, 30 minutes, 0 antenna violations) and extracted again, and each corner of each mode
was then timed in a session of its own:

=======  ===================================  ==================================  ==========
Corner   Worst hold, before and after         57 endpoints, lowest after          Under 10 ps
=======  ===================================  ==================================  ==========
SS       +7.34 ps, +7.34 ps                   +22.94 ps                           0
TT       +4.44 ps, +4.44 ps                   +14.62 ps                           0
FF       -8.93 ps, -8.91 ps                   +7.73 ps                            3
=======  ===================================  ==================================  ==========

Functional and shift mode gave the same figures at these endpoints. The design's worst hold, which
the later ECO rounds repair, did not move. At FF three endpoints ended up to 2.3 ps under the 10 ps
that the stage keeps before routing, and none under the closing rounds' 6 ps. All three reads ran
before the timing ECO rounds, which add most of the final revision's hold buffers, so the figure at
the closing rounds is not known.

What was not done
-----------------

No sign-off, own check, release run, view or bump offset of the mended final revision exists. The
closing rounds' variants and the base's clean run did not finish. The CI of commit af6d4d5 passed
in 1,577 s beside this run and the base's, over the 20-minute aim.
