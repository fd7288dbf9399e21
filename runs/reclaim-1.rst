Run release-8: the final revision with the mended reclaim rule
===============================================================

Run release-8 lays out the final revision from commit 7b7e2f0, whose RTL patch mends the reclaim
rule of DR-35. Its layout ran from 21:03 UTC on 2026-12-24 to the routing of the third timing ECO
round, was stopped in that routing, and was taken up from its saved databases at 02:29 on
2026-12-25. It ended SIGNOFF PASS at 06:27, and every own check passed. Its design is the final
revision of release 1.4 (the Darbuka-NI release 1.4 record).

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
cores, with the base's placement for the frozen check beside it (done at 21:14). CI runs of both
revisions ran beside it from about 21:25 to 22:18 and from 23:51 to 00:17, and a clean run of the
base from 23:28 to 00:49. The run was stopped in the third round's routing, which had started at
01:13, and its time was not recorded. The build folder was kept, and at 02:29 the clone was moved to commit 3cfc637 and ``make REVISION=final gds`` was run
again. Every stage stamp hashed to its earlier value, so make took up the run at the third round's
routing, which started over from that round's last pass (``6_eco_3_6.odb``). The clone was moved
to commit fea1900 (a change of the interface alone) during that routing, and the sign-off and
release checks ran there. Between 7b7e2f0 and fea1900 the flow gained only the hold buffer recovery
of commit cfd752c, which is off by default and did not run. A CI run of commit fea1900 ran beside
the routing from 02:32 to 02:57.

=====================================  ==============  ===============================================
Stage                                  Ended           Figures
=====================================  ==============  ===============================================
synthesis                              21:07           57,800 cells, 13,133 flops, 337 clock gates
placement and scan swap                21:18           54.4% of the L, setup -0.2 ps at SS
clock tree and repair                  21:35           setup 0.0 ps, hold +3.1 ps (flow estimate, SS)
global route and repair                21:45           setup -83.4 ps before repair, +8.5 ps after
detailed route                         22:36           51 min, 0 antenna violations
clock ECO, routed                      23:08           changed nets routed in 27 min
timing ECO round 1, passes             23:22           setup +20.2 ps, hold +7.4 ps (flow, SS)
timing ECO round 1, routed             00:17           first attempt stopped on DRT-1231 after 25 min,
                                                       second attempt 29 min
timing ECO round 2, passes             00:31           setup +20.1 ps, hold +7.3 ps (flow, SS)
timing ECO round 2, routed             01:02           first attempt
timing ECO round 3, passes             01:12           setup +15.9 ps, hold +7.3 ps (flow, SS), after
                                                       RSZ-0074 stopped its setup repair once
timing ECO round 3, routed             02:57 (25th)    28 min from the resume, first attempt
pin buffers, routed                    03:28           580 buffers, each within 14.5 um of its pin
slew ECO, routed                       03:57           1 net split (300.8 ps)
closing round 1, passes                04:11           hold at FF +6.0 ps in both modes, no input
                                                       pin under 6.5 ps, swaps -4.9 to +20.2 ps at SS
closing round 1, routed                04:43           32 min
closing round 2, passes                04:55           swaps +0.6 to +20.0 ps at SS (7 kept)
closing round 2, routed                05:24           28 min
fill and GDS                           05:25           98.5 MB, 240 cells read back
sign-off and own checks                06:27           SIGNOFF PASS, every own check passed
=====================================  ==============  ===============================================

The flow's figures are its own at SS with the parasitics that each round extracts. Each ECO round
routes its changed nets and the 1,136 or 1,137 input port nets again, and those routings took 26 to
32 minutes each after the resume, with one other layout beside them from 03:59 on. In the closing
rounds' input hold passes, which load SS and FF together, hold read -117.9 ps at FF and setup
-24.2 ps at SS. Those figures are not sign-off's. With several corners in one session a divided
clock takes the slow corner's latency up to its divider (sign-off's notes on closing), which here
is the register port's ``csr_clk`` gate, and the passes repair only the input ports' paths, none
of which was under their margin. The passes of the same rounds with one corner loaded read the
sign-off figures within 0.1 ps (+6.0 ps of hold at FF, +20.0 ps of setup at SS).

Sign-off
--------

``make signoff-revision REVISION=final RECORD=1 CORES=8`` ran from 05:25 to 06:27 UTC and ended
SIGNOFF PASS: 28 checks (lock, antenna, rebuilt, levels, faults and record not applicable), the
frozen comparison with the base's placed design among them (ports, pins, pin order and outline, 0
changes). The clone has no lock to compare. Every own check passed: the scan shift simulation (16
chains of 820 and 821 flops, 105,064 probes, 0 mismatches), the four-state simulations of the RTL
and of the netlist, the floorplan check, ``make targets`` and ``make clock-report``. The figures
are in the release 1.4 record.

The recovery variant
--------------------

Before the run reached its slew ECO, the recovery was tried three times on copies of its databases,
each time in a session of its own:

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
before the timing ECO rounds, which add most of the final revision's hold buffers.

The hold buffer recovery of commit cfd752c (``ECO_HOLD_RECOVERY = 1``) ran in a second clone of
commit fea1900 (``/var/cache/rel9c``) on a copy of this run's routed slew ECO design, from 03:59,
followed by the two closing rounds. It read 83,661 endpoint paths in functional mode and 86,059 in
shift mode at SS, TT and FF, and removed 55 of its 60 candidates (5.6 um2), whose nets were routed
in 29 minutes. Its closing rounds kept 9 and 6 swaps, ending at +20.2 ps and +19.5 ps at SS by the
flow's figures, and its layout ended at 06:05.

=================================  ==================================  ==================================
``make targets``                   This run                            Recovery variant
=================================  ==================================  ==================================
hold cells (budget 418 um2)        3,997, 392.5 um2                    3,943, 387.0 um2
  scan links                       1,160                               1,108
  input ports                      2,138                               2,138
  register to register             699                                 697
placed cells                       69,629                              69,575
=================================  ==================================  ==================================

The variant was not signed off, because this run's hold cells already came under the budget with
25.5 um2 to spare. ``ECO_HOLD_RECOVERY`` stays off by default.

What was not done
-----------------

The layout is that of one clone, taken up after a stop from its saved databases; no uninterrupted
run of commit fea1900 or later has laid out the final revision. The base was not laid out again in
this run (its layout stays that of run release-6). A clean ``make signoff RECORD=1`` of both
revisions, from commit be996ce, started at 06:08 UTC on 2026-12-25 and had not finished when this
record was written.
