Release 1.2 of Darbuka-NI: output pin buffers
=============================================

Release 1.2 is commit f943b07 of both revisions. It changes the layout of both against release 1.1
(commit 3047b6e), not their RTL:

* after the last timing ECO round, each output port whose driver stands 10 um or more from its pin
  gets a BUFx4 beside the pin, which drives the port alone (``flow/eco_port_buffers.tcl``, commit
  46f2a12); the buffers are legalized and routed globally 100 ports at a time, then routed in
  detail with the other wires kept;
* the slew ECO follows the pin buffers in both revisions (commit 3a33644), and the final revision's
  closing rounds come after both (commit f943b07).

Later commits change documents and the breakdown that ``make targets`` prints (commit b6b9ec7),
nothing that make builds.

Run release-4 built both revisions from a fresh clone of commit f943b07 with an empty build folder,
signed both off (SIGNOFF PASS for both) and ran every own check of both, in one ``make signoff
RECORD=1``; ``signoff run --release`` then passed on each revision's build, and ``make
views-check`` passed on both, which it had not done in any earlier release.

Why the layout changed
----------------------

On release 1.1's builds (run release-3), ``make views-check`` failed on both revisions by at most
8.0 ps, on outputs only. The model writer takes the wire between an output's driver and its pin as
a lumped capacitance on the port and loses the wire's resistive delay; on release-3's builds the
outputs whose driver stood within 10 um of the pin missed the flat timing by at most 1.7 ps, those
further away by up to 8.0 ps (INVx1 and INVx2 drivers up to 107 um from their pins). Trial ports-1
(the record of trial ports-1) put the pin buffers into copies of release-3's builds: every output
then lay within 2.1 ps of the flat timing on both revisions. The same trial showed that the
buffers' detailed routing, which routes the input port nets again as every ECO round does, moves
other wires: the base read 321.6 ps of slew on a scan input against the 320 ps limit, and the final
revision -0.5 ps of hold at FF in shift mode from ``csr_awvalid``. The slew ECO therefore follows
the pin buffers in both revisions, and the final revision's closing rounds, whose hold passes repair
such misses, follow the slew ECO.

The clean run release-4
-----------------------

``make signoff RECORD=1`` in a fresh clone of commit f943b07 (``/var/cache/darbuka-rel5/darbuka``,
its ``build`` a link to an empty folder) on 2026-12-23, on the chip machine's 15 cores. It ended
with exit status 0 after 3 h 24 min (10:24:20 to 13:48:27 UTC; 86,253 s of user time, 7.5 cores
busy on average; peak resident memory 13.3 GiB):

* the base's layout from the RTL to GDS ended at 11:46 (1 h 22 min): its second ECO round at 11:25,
  the pin buffers' routing at 11:35 and the slew ECO's routing at 11:46; its sign-off ended at 12:10
  (SIGNOFF PASS) and its own checks at about 12:13, all passing;
* the final revision's layout, from applying the patches in ``eco/`` to the GDS, ended at 13:13
  (2 h 50 min): its third ECO round at 12:14, the pin buffers' routing at 12:34, the slew ECO's
  routing at 12:46 and the closing rounds at 13:00 and 13:13;
* the final revision's sign-off ended at 13:46 (SIGNOFF PASS) and its own checks at 13:48, all
  passing.

Two earlier starts of this run, from commits 46f2a12 and 3a33644, were stopped after 23 minutes and
after one minute, each when the trial showed a fault that the next commit mends (the record of trial
ports-1). From
12:36 on, the base's release run, views and bump offsets below ran beside the final revision's
layout. ``runs/signoff.csv`` holds the figures that the two sign-off runs recorded with
``--record``, and ``runs/release-4-excerpts.txt`` the verdict lines of this run's logs: both
sign-off runs and both release runs, the own checks, ``make views-check`` and ``make ir-offsets``.

Sign-off figures
----------------

Every check passed in both modes at SS, TT and FF: the base 27 checks (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), the final revision 28 (the frozen comparison with
the base's placed design among them: ports, pins, pin order and outline, 0 changes). The clone has
no lock to compare, and the record is written, not compared, by ``--record``. TNS is 0 everywhere.

=================  =====================  =====================
Mode and corner    Base, setup / hold     Final, setup / hold
=================  =====================  =====================
func, SS           +9.8 ps / +7.2 ps      +14.0 ps / +7.2 ps
func, TT           +128.0 ps / +4.4 ps    +139.7 ps / +4.4 ps
func, FF           +184.5 ps / +1.2 ps    +195.0 ps / +2.0 ps
shift, SS          +5.51 ns / +7.2 ps     +5.42 ns / +7.2 ps
shift, TT          +5.64 ns / +4.4 ps     +5.59 ns / +4.4 ps
shift, FF          +5.72 ns / +1.2 ps     +5.68 ns / +2.0 ps
=================  =====================  =====================

=======================================  ==============================  ==============================
Figure                                   Base                            Final
=======================================  ==============================  ==============================
slew, worst pin (limit 320 ps)           294.5 ps at SS, 265.8 at FF     298.0 ps at SS, 293.0 at FF
capacitance, worst pin (limit 23.0 fF)   16.3 fF at SS, 17.4 at FF       12.3 fF at SS, 13.6 at FF
clk port skew at SS (limit 41.7 ps)      31.5 ps, 0 of 2,275 over        39.1 ps, 0 of 2,273 over
csr_clk port skew at SS (limit 83.3 ps)  4.5 ps                          3.8 ps
mean clk arrival at SS, TT, FF           383.4, 280.1, 224.2 ps          421.4, 308.3, 247.1 ps
power at SS, workload                    81.5 mW, 56.5 mW in the SRAMs   87.8 mW, 59.6 mW in the SRAMs
static IR drop, VDD / VSS                2.07% / 2.09%                   2.07% / 2.10%
placed cells                             56,751                          71,035
wire length                              492,056 um                      585,252 um
DRC, LVS, router violations              pass, pass, 0                   pass, pass, 0
bench                                    12 runs pass                    12 runs pass (the pool's runs
                                                                         among them)
coverage, lines / branches               99.06% / 98.73%                 99.25% / 99.02%
mutants caught, all / control            100% / 100%                     100% / 100%
=======================================  ==============================  ==============================

The IR drop is sign-off's, with the committed feed points (the bump array moved half a pitch both
ways). The bench figures are those of the specification's runs: 1.0 request and 0.9994 response
flits per cycle, 6 cycles of latency each way, in both revisions with the pool off; with the pool
on, the final revision's runs ``pool_workload`` and ``pool_latency`` check at least 0.99 flits per
cycle and at most 7 cycles; one source holds 18 requests in the block with the pool off and 76 with
it on.

In the final revision, the third ECO round's setup pass ended at +20.1 ps at SS on the resizer's
estimates (RSZ-0074 did not occur in this run), the pin buffers put 582 buffers each within 14.4 um
of its pin, the slew ECO split 2 nets, and the closing rounds read -18.3 ps and +14.2 ps at SS on
their extracted input and ended their passes at +14.8 ps (45 swaps kept) and +17.3 ps (9 swaps);
sign-off read +14.0 ps. In the base, the pin buffers put 614 buffers, and the slew ECO split 6 nets.

Against release 1.1 (run release-3), the final revision lost 5.4 ps of setup at SS (+14.0 against
+19.4 ps) and kept its hold at FF (+2.0 against +2.1 ps); it has 522 more placed cells (71,035
against 70,513), 582 of them the pin buffers. The base gained 1.8 ps of setup at SS and lost 0.8 ps
of hold at FF (+1.2 against +2.0 ps); its pin buffers and slew ECO come after its last hold repair,
so nothing repairs hold after them in the base.

Own checks
----------

=================================  ===============================  ===============================
Own check                          Base                             Final
=================================  ===============================  ===============================
scan shift simulation              16 chains of 882 and 883 flops,  16 chains of 819 and 820 flops,
                                   112,976 probes, 0 mismatches     104,952 probes, 0 mismatches
four-state simulations             RTL and netlist pass             RTL and netlist pass
floorplan check                    50.3% against 50%, 18 macros     54.8% against 54%, 19 macros
SLVT share                         5.5%                             7.3%
placed cells against the plan      56,751, +1.3% from 56,000        71,035, +1.6% from 69,900
  synthesized, after repair        44,549                           53,919
  setup and slew repair            3,317                            7,030
  clock tree                       4,224                            4,104
  port buffers, tie cells          1,811, 1,218                     1,791, 1,322
  hold buffers                     1,632                            2,869
utilization after routing          55.7% of the L                   60.6% of the L
hold cells (budget 418 um2)        2,697, 264.8 um2: scan links     3,959, 402.2 um2: scan links
                                   863, input ports 1,315,          1,149, input ports 1,909,
                                   register to register 519         register to register 901
clk insertion at SS                347.0 to 422.9 ps, spread 76.0   361.7 to 465.0 ps, spread 103.4
clk insertion at FF                200.3 to 253.2 ps, spread 52.9   210.7 to 276.0 ps, spread 65.3
memory clock lead                  SS 61.4 to 96.7 ps,              SS 55.6 to 127.9 ps,
                                   FF 35.0 to 68.9 ps               FF 30.8 to 84.9 ps
=================================  ===============================  ===============================

The breakdown of placed cells by stage is that of ``make targets`` at commit b6b9ec7, run from the
working checkout on this run's databases: the clean run's own ``make targets`` (commit f943b07)
counted the pin buffers and the slew ECO's buffers as synthesized (45,169 and 54,503 synthesized,
1,197 and 1,209 port buffers). Its verdicts and every other figure are the same.

Release bars
------------

``signoff run signoff/darbuka_ni.toml --release -j 4 --out build/signoff/base_release`` ran in the
same clone on the base's build from 12:36 to 13:02 UTC and ended SIGNOFF PASS: 28 checks (lock,
frozen, antenna, rebuilt, levels and faults not applicable). Its record check compared every figure
with the ``runs/signoff.csv`` that the clean run had recorded and found all 19 within their bounds,
and its goals check passed 5 of 5.

``signoff run signoff/darbuka_ni_final.toml --release -j 4 --out build/signoff/final_release`` ran
in the same clone on the final revision's build from 13:52 to 14:20 UTC and ended SIGNOFF PASS: 29
checks (lock, antenna, rebuilt, levels and faults not applicable), the frozen comparison with the
base's placed design among them. Its record check found all 21 figures within their bounds, and its
goals check passed 5 of 5.

The clone has no locked limits beside it, so neither run compared the lock. ``signoff run`` with
``--only lock`` of each configuration, in the working checkout that has them beside it, at commit
b6b9ec7 (whose limits files are those of f943b07), passed for both.

IR drop at four bump offsets
----------------------------

``make ir-offsets`` ran on each revision's build in the same clone: sign-off's power and ir checks
with the bump array at its nominal place and moved by half a pitch in x, in y and in both.

=================  ===================  ===================
Offset (x, y)      Base, VDD / VSS      Final, VDD / VSS
=================  ===================  ===================
0, 0               1.86% / 1.22%        1.95% / 1.45%
0.5, 0             1.59% / 1.50%        1.84% / 1.50%
0, 0.5             1.56% / 1.49%        1.85% / 1.73%
0.5, 0.5           2.07% / 2.09%        2.07% / 2.10%
=================  ===================  ===================

The worst on both revisions is the offset of half a pitch both ways, whose feed points are the
committed ones; ``make ir-offsets`` ran on the base's build from 12:41 to 13:01 UTC and on the final
revision's from 13:30 to 13:52 UTC, and left the committed feed points unchanged.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make views-check-fault`` ran in the same clone on the
base's build (12:36 to 12:41 UTC) and on the final revision's (13:25 to 13:30 UTC). ``make
views-check`` passed for both revisions at SS and FF: every input arc within 0.05 ps of the flat
timing, every output within 2.3 ps.

=======  ======  ===========================  ===========================  ==========================
Corner   Figure  Base (run release-4)         Final (run release-4)        Final, release 1.1
=======  ======  ===========================  ===========================  ==========================
SS       setup   pass, within 0.05 ps         pass, within 0.05 ps         pass
SS       hold    pass, within 0.05 ps         pass, within 0.05 ps         pass
SS       max     pass, worst -1.8 ps          pass, worst -2.2 ps          4 ports over 5 ps
SS       min     pass, worst -1.9 ps          pass, worst -2.3 ps          3 ports over 5 ps
FF       setup   pass                         pass                         pass
FF       hold    pass                         pass                         pass
FF       max     pass, worst -1.5 ps          pass, worst -2.0 ps          12 ports over 5 ps
FF       min     pass, worst -1.6 ps          pass, worst -1.9 ps          13 ports over 5 ps
=======  ======  ===========================  ===========================  ==========================

The worst ports are ``axi_wdata[153]`` (base) and ``axi_wdata[145]`` (final revision). ``make
views-check-fault`` passed for both revisions: the FF view against the SS timing failed in setup
(1,117 ports of the base, 1,002 of the final revision), hold (1,106 and 1,127), max and min (every
output), as it must. The views are build outputs and are not committed; the integration notes,
section "Checking the views", give the full tables.

What stays open
---------------

* The final revision's margins stay thin in two places, each inside its limit: clk port skew
  39.1 ps against 41.7 ps at SS, and hold cells 402.2 um2 against 418 um2.
* Hold at FF is +1.2 ps on the base and +2.0 ps on the final revision, above the 8 ps hold
  uncertainty of the constraints. The base's pin buffers and slew ECO come after its last hold
  repair.
* The other weaknesses of the flow that the README lists stand: the closing rounds' swaps weigh
  setup only, the clock ECO bounds a gate's move by its registers' slack only, the resizer's
  estimates lie below the extracted loads, and runs with the same inputs do not repeat exactly.
