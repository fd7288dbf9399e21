Release 1.1 of Darbuka-NI: output ports with drivers of their own
=================================================================

Release 1.1 is commit 475213b of both revisions. It changes the layout of both against release 1.0
(commit 93b2287), not their RTL: each output port that shared its net with another port or with
loads inside the block gets a buffer of its own at placement, and the base's final database gets the
name check of the nets on its ports, as the final revision's had. Run release-2 built both from a
fresh clone of that commit with an empty build folder, signed both off and ran every own check of
both, in one ``make signoff RECORD=1``.

Why the layout changed
----------------------

``make views-check`` on the builds of run release-1 failed because the Liberty views gave
``link_out_lane_en[1]`` to ``[15]``, ``axi_bready`` and ``axi_rready`` the clock-to-output of a lone
driver, up to 78 ps earlier than the flat timing: in the routed design each group was one net with
several ports. A timing model gives each output one driver and one load, so each such port needs a
driver of its own. Commit b390273 inserts, after the input port buffers, a ``BUFx2`` beside the pin
of each output port whose net also has another port or a load inside the block (55 ports of the base:
the 17 shared ports, and 38 whose net also feeds logic inside the block, such as the valid outputs and
``csr_rdata``), and keeps those buffers from removal and sizing once the placement's repair is done.
Placement then stops with an error if any output port still shares its net.

Run outbuf-1, a fresh clone of commit b390273 (``make signoff RECORD=1``, 21:15 UTC), showed two
faults of the change's first form:

* The base failed sign-off's structure check (``scan_out[7]`` and ``scan_out[9]``: drivers that can
  fight) and its equivalence check (4 of 14,128 registers). The ECO's hold buffer at those scan
  outputs had left the nets named after the ports on the driver side, where the last flop of the
  chain also feeds logic inside the block, and the written netlist joined each such net to its port
  by name. The final revision's flow already renamed such nets (``flow/port_net_names.tcl``); commit
  475213b runs that step on the base too. With it, the same base build ended SIGNOFF PASS (28
  checks, lock not compared in the clone) and every own check passed: setup at SS +6.7 ps, hold at
  FF +2.0 ps, 56,158 placed cells.
* The final revision's layout stopped in the third ECO round, in the setup repair at SS, with
  RSZ-0074 (the resizer found the global route of net ``_23680_``, three pins within 0.5 um, reaching
  one pin of two). The error repeated when the pass ran again. The ECO script now catches that one
  error and repairs setup again without buffering (commit 1fc30e9); on that build the pass then
  ended at +20.3 ps at SS, and the build's sign-off failed on one item, setup at SS: -2.5 ps on one
  clock gate enable (``_97273_/ENA``); the power, IR, routing, equivalence and LVS checks, which had
  ended by then, passed, and the run was stopped.

The views of outbuf-1's base, built by ``make views`` and compared by ``make views-check`` in that
clone, no longer miss on the shared nets: at SS 5 outputs are off by more than 5 ps in max (worst
-5.6 ps, ``link_out_data[117]``) and none in min; at FF 1 in max and 2 in min (worst -6.3 ps,
``axi_wdata[175]``). Before the change (run release-1) the base missed on 17 and 17 ports at SS and
19 and 20 at FF, by up to 77.9 ps.

Repeatability
-------------

Run repeat-1 rebuilt the base of commit 578ea08 (the design and flow of release 1.0) in the working
checkout from an empty build folder and signed it off (SIGNOFF PASS). Its figures differ from
release-1's: setup at SS +11.3 ps against +10.7 ps, 55,894 placed cells against 55,874, 485,613 um
of wire against 485,591 um. The synthesized netlist and the power grid's database were the same
byte for byte in runs repeat-1 and outbuf-1, and placement run twice from repeat-1's grid database
wrote the same DEF. The scan swap step, run four times on that placed database at 4 threads (once in
repeat-1 and three times alone), wrote three different DEFs: two of its 53,862 cells,
``u_link_tx.queue_data[2][184]`` (S or FS) and ``u_reorder_buffer.bank_data[1]`` (N or FN), were
mirrored in some runs and not in others, in the same places. The step's mirroring pass
(``optimize_mirroring``, after the scan flops are legalized) does not repeat. Every
later stage then starts from a different database. This is the cause of the differences between
runs with the same stage inputs, such as signoff-6 and release-1; it was not removed.

The clean run
-------------

``make signoff RECORD=1`` in a fresh clone of commit 475213b (``/var/cache/darbuka-rel3/darbuka``, its
``build`` a link to an empty folder) on 2026-12-22 and 23, on the chip machine's 15 cores, beside the
last stages of run outbuf-1 and of the views runs below. It ended with exit status 2 after 1 h 59 min
(23:08:54 to 01:07:58 UTC; 8.1 cores busy on average, peak resident memory 13.6 GiB):

* the base's layout ended at 00:28 (GDS), its sign-off at 00:55 (SIGNOFF PASS) and its own checks
  at about 01:01, all passing;
* the final revision's layout stopped at 01:07 in the sixth pass of its third ECO round (setup repair
  at SS), with RSZ-0074 on net ``_17638_``; the target's sign-off of the final revision then tried
  the same pass again and stopped the same way.

The final revision's build in that clone was then resumed from the stopped pass, with the ECO
script of commit 91f5d40 (whose only change to the pass is the fallback on RSZ-0074). Every earlier
pass had ended without the error, so its output stands; to keep make from running them again under
the ECO script's new stamp, the stage stamps were dated back and the stage outputs dated in their
order, by hand. The resumed pass met RSZ-0074 on ``_17638_``, repaired setup again on placement
estimates and ended at +20.1 ps at SS. The resumed build went on through the third round's routing, the slew
ECO, fill and GDS, and its sign-off (``make signoff-revision REVISION=final RECORD=1``, from about
02:05 UTC) failed on slack: setup at SS -22.8 ps on 6 endpoints (TNS -80.1 ps), all clock gate
enables fed from ``u_dispatcher.g_queue[13].kind`` (worst ``_97273_/ENA``, a gate clocked about
190 ps before that flop on outbuf-1's build), and hold at FF -5.0 ps in func and -5.2 ps in shift on
``rst_n`` to ``core_reset_n``. The other checks that had ended when this record was written passed
(placement, size, structure, grid, frozen, design, macros, LVS, parasitics, electrical, corners,
equivalence, crossings, power, IR, routing, RTL, bench). The final revision's column of the tables
below is therefore left pending: it is not signed off at release 1.1.

Sign-off figures
----------------

Every check of the base passed in both modes at SS, TT and FF: 27 checks (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable: the clone has no lock to compare, and the record
is written, not compared, by ``--record``). TNS is 0 everywhere. The final revision's column is
that of the resumed build, where it has one.

=================  =====================  =====================
Mode and corner    Base, setup / hold     Final, setup / hold
=================  =====================  =====================
func, SS           +9.0 ps / +6.5 ps      pending
func, TT           +120.4 ps / +4.0 ps    pending
func, FF           +180.5 ps / +2.0 ps    pending
shift, SS          +5.51 ns / +6.5 ps     pending
shift, TT          +5.64 ns / +4.0 ps     pending
shift, FF          +5.72 ns / +2.0 ps     pending
=================  =====================  =====================

=======================================  ==============================  ==============================
Figure                                   Base                            Final
=======================================  ==============================  ==============================
slew, worst pin (limit 320 ps)           317.3 ps at SS, 285.7 at FF     pending
capacitance, worst pin (limit 23.0 fF)   16.3 fF at SS, 17.4 at FF       pending
clk port skew at SS (limit 41.7 ps)      30.4 ps, 0 of 2,275 over        pending
csr_clk port skew at SS (limit 83.3 ps)  4.6 ps                          pending
mean clk arrival at SS, TT, FF           383.8, 280.6, 224.5 ps          pending
power at SS, workload                    81.4 mW, 56.5 mW in the SRAMs   pending
static IR drop, VDD / VSS                2.07% / 2.07%                   pending
placed cells                             56,138                          pending
wire length                              492,037 um                      pending
DRC, LVS, router violations              pass, pass, 0                   pending
bench                                    12 runs pass                    pending
coverage, lines / branches               99.06% / 98.73%                 pending
mutants caught, all / control            100% / 100%                     pending
=======================================  ==============================  ==============================

Against release 1.0 (run release-1), the base lost 1.7 ps of setup at SS and 4.7 ps of hold at SS
and gained 264 placed cells and 6,446 um of wire.

Own checks
----------

=================================  ===============================  ===============================
Own check                          Base                             Final
=================================  ===============================  ===============================
scan shift simulation              16 chains of 882 and 883 flops,  pending
                                   112,976 probes, 0 mismatches
four-state simulations             RTL and netlist pass             pending
floorplan check                    50.3% against 50%, 18 macros     pending
SLVT share                         5.6%                             pending
placed cells against the plan      56,138, +0.2% from 56,000        pending
  synthesized, after repair        44,549                           pending
  setup and slew repair            3,311                            pending
  clock tree                       4,224                            pending
  port buffers, tie cells          1,197, 1,218                     pending
  hold buffers                     1,639                            pending
utilization after routing          55.5% of the L                   pending
hold cells (budget 418 um2)        2,704, 265.5 um2: scan links     pending
                                   865, input ports 1,321,
                                   register to register 518
clk insertion at SS                348.4 to 423.7 ps, spread 75.3   pending
clk insertion at FF                200.6 to 253.8 ps, spread 53.1   pending
memory clock lead                  SS 60.5 to 98.9 ps,              pending
                                   FF 34.3 to 68.6 ps
=================================  ===============================  ===============================

``make targets`` of commit 475213b counted the 55 output port buffers among the synthesized cells
(44,604 in its output); the rows above count them among the port buffers, as ``make targets``
does from commit 5e86dfc on.

Release bars
------------

``signoff run signoff/darbuka_ni.toml --release -j 4 --out build/signoff/base_release`` ran in the
same clone on the base's build from 01:09 to 01:36 UTC and ended SIGNOFF PASS: 28 checks (lock,
frozen, antenna, rebuilt, levels and faults not applicable). Its record check compared every figure
with ``runs/signoff.csv`` and found all 19 within their bounds, and its goals check passed 5 of 5.
It has not been run on the final revision.

IR drop at four bump offsets
----------------------------

``make ir-offsets`` ran on the base's build in the same clone (01:02 to about 01:25 UTC): sign-off's
power and ir checks with the bump array at its nominal place and moved by half a pitch in x, in y
and in both.

=================  =========  =========
Offset (x, y)      VDD        VSS
=================  =========  =========
0, 0               1.85%      1.22%
0.5, 0             1.60%      1.49%
0, 0.5             1.55%      1.48%
0.5, 0.5           2.07%      2.07%
=================  =========  =========

The worst is the offset of half a pitch both ways, whose feed points are the committed ones, as in
run ir-2. ``make ir-offsets`` was not run on the final revision's build.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make views-check-fault`` ran in the same clone on the
base's build from 00:58 to 01:08 UTC. ``make views-check`` failed at both corners, by less than the
shared nets of release 1.0 did:

=======  ======  ============================  ============================
Corner   Figure  Release 1.1 (run release-2)   Release 1.0 (run release-1)
=======  ======  ============================  ============================
SS       setup   pass, -0.0 to +0.0 ps         pass
SS       hold    pass, -0.0 to +0.0 ps         pass
SS       max     6 ports, worst -5.6 ps        17 ports, worst -77.9 ps
SS       min     pass, worst -4.8 ps           17 ports, worst -64.1 ps
FF       setup   pass                          pass
FF       hold    pass                          pass
FF       max     1 port, worst -6.3 ps         19 ports, worst -45.4 ps
FF       min     2 ports, worst -6.5 ps        20 ports, worst -43.1 ps
=======  ======  ============================  ============================

The worst at SS, ``link_out_data[117]``, is driven by an INVx1 across 6.7 fF of wire to its pin: at
SS its slew at the pin is 265 ps and the wire adds 19.3 ps, which the view's single table of delay
against the port's load does not follow. The other ports over 5 ps were not looked at. ``make
views-check-fault`` passed: the FF view against the SS timing failed in setup (1,113 ports), hold
(1,106), max and min (every output), as it must. The final revision's views were not built.

Run outbuf-1's base, the same design as release-2's but for the two mirrored cells and what
followed from them, gave the same counts but one at SS max (5 ports) and within 0.2 ps the same
worst figures.
