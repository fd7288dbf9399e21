Release 1.1 of Darbuka-NI: output ports with drivers of their own, and closing ECO rounds
=========================================================================================

Release 1.1 is commit 3047b6e of both revisions. It changes the layout of both against release 1.0
(commit 93b2287), not their RTL:

* each output port that shared its net with another port or with loads inside the block gets a
  buffer of its own at placement (commit b390273), and the base's final database gets the name check
  of the nets on its ports, as the final revision's had (commit 475213b);
* the ECO rounds' setup repair falls back to placement estimates when the resizer stops with
  RSZ-0074 (commits 1fc30e9 and 91f5d40);
* the final revision gets two closing ECO rounds after its slew ECO, which repair hold at FF with the
  port nets kept and then setup at SS by cell swaps timed on the extracted wires (commits 452dcda,
  de8a897 and 3047b6e).

Run release-3 built both revisions from a fresh clone of commit 3047b6e with an empty build folder,
signed both off (SIGNOFF PASS for both) and ran every own check of both, in one ``make signoff
RECORD=1``; ``signoff run --release`` then passed on each revision's build. The earlier clean run
of this release, release-2 (commit 475213b), signed the base off and not the final revision; it is
kept below with the trials that followed it.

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

The final revision's closing rounds
-----------------------------------

In run release-2 the final revision's third ECO round ended its setup repair at +20.1 ps at SS on
the resizer's estimates, and its sign-off then found -22.8 ps at SS on six clock gate enables and
-5.0 ps of hold at FF on ``rst_n`` (section "Run release-2" below). Trials close-1 to close-4 on a
copy of that build (the record "Closing ECO rounds of the final revision, trials close-1 to
close-4")
showed that the resizer's sizing and pin swaps do not hold once routed, since it estimates the nets
of every cell that it changes again below their extracted loads, and that hold buffers at an input
port's net put the port's whole path behind them. The final revision's flow now ends with two
closing rounds after the slew ECO. Each extracts the routed design and runs three passes on that
extraction: hold at FF in shift and then in functional mode, with every port net kept from change,
and then setup at SS by swapping cells' threshold voltages and sizes, each swap timed by its
endpoint's slack on the extracted wires (``flow/eco_sizing.tcl``). Only the nets of new and resized
cells are routed again; a round that changed no net is not routed.

In run release-3, the third round's setup pass met RSZ-0074 again and ended at +20.0 ps at SS on
placement estimates; the slew ECO split one net. The closing rounds then read:

======  ==========================  ============================================================
Round   Setup at SS on input wires  Passes
======  ==========================  ============================================================
5       -2.7 ps (TNS -3 ps)         hold at FF in both modes: nothing to repair (+2.1 ps); 26
                                    swaps kept of 258 tried in 15 steps, 15 cells resized, +19.1
                                    ps; 29 nets changed and routed in detail
6       +16.9 ps                    hold: nothing to repair; 1 threshold voltage swap of 7 tried,
                                    +19.4 ps; no net changed, so no routing
======  ==========================  ============================================================

Sign-off then read +19.4 ps at SS, the figure of the last pass. Round 6's input read 2.2 ps less
than round 5's pass had ended at, once the 29 nets were routed again.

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

Run release-2
-------------

``make signoff RECORD=1`` in a fresh clone of commit 475213b (``/var/cache/darbuka-rel3/darbuka``, its
``build`` a link to an empty folder) on 2026-12-22 and 23, on the chip machine's 15 cores, beside the
last stages of run outbuf-1 and of its views. It ended with exit status 2 after 1 h 59 min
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
order, outside make. The resumed pass met RSZ-0074 on ``_17638_``, repaired setup again on placement
estimates and ended at +20.1 ps at SS. The resumed build went on through the third round's routing, the slew
ECO, fill and GDS, and its sign-off (``make signoff-revision REVISION=final RECORD=1``, from about
02:05 UTC) failed on slack: setup at SS -22.8 ps on 6 endpoints (TNS -80.1 ps), all clock gate
enables fed from ``u_dispatcher.g_queue[13].kind`` (worst ``_97273_/ENA``, a gate clocked about
190 ps before that flop on outbuf-1's build), and hold at FF -5.0 ps in func and -5.2 ps in shift on
``rst_n`` to ``core_reset_n``. The other checks that had ended when this record was written passed
(placement, size, structure, grid, frozen, design, macros, LVS, parasitics, electrical, corners,
equivalence, crossings, power, IR, routing, RTL, bench). The base's figures of run release-2 are
in the runs table; release-3 below took its place as the run of release 1.1.

The clean run release-3
-----------------------

``make signoff RECORD=1`` in a fresh clone of commit 3047b6e (``/var/cache/darbuka-rel4/darbuka``,
its ``build`` a link to an empty folder) on 2026-12-23, on a new chip machine's 15 cores. The target
lays the final revision out in the background beside the base's layout and sign-off, then signs the
final revision off. It ended with exit status 0 after 3 h 35 min (04:14:19 to 07:49:24 UTC; 1,499
min of user time, 7.0 cores busy on average; peak memory was not measured):

* the base's layout from the RTL to GDS ended at 05:28 (1 h 14 min), its sign-off at 06:00
  (SIGNOFF PASS) and its own checks at about 06:05, all passing;
* the final revision's layout, from applying the patches in ``eco/`` to the GDS, ended at 07:12
  (2 h 58 min): its third ECO round at 06:26, the slew ECO's routing at 06:40 and the closing rounds
  at 06:56 and 07:11;
* the final revision's sign-off ended at 07:46 (SIGNOFF PASS) and its own checks at 07:49, all
  passing.

From 06:06 on, the base's release run, views and bump offsets below ran beside the final revision's
layout. ``runs/signoff.csv`` holds the figures that the two sign-off runs recorded with
``--record``, and ``runs/release-3-excerpts.txt`` the verdict lines of this run's logs: both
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
func, SS           +8.0 ps / +7.9 ps      +19.4 ps / +3.9 ps
func, TT           +123.4 ps / +5.2 ps    +135.5 ps / +2.5 ps
func, FF           +181.5 ps / +2.0 ps    +195.3 ps / +2.1 ps
shift, SS          +5.52 ns / +7.9 ps     +5.42 ns / +3.9 ps
shift, TT          +5.65 ns / +5.2 ps     +5.59 ns / +2.5 ps
shift, FF          +5.72 ns / +2.0 ps     +5.68 ns / +2.1 ps
=================  =====================  =====================

=======================================  ==============================  ==============================
Figure                                   Base                            Final
=======================================  ==============================  ==============================
slew, worst pin (limit 320 ps)           317.4 ps at SS, 307.4 at FF     310.9 ps at SS, 279.0 at FF
capacitance, worst pin (limit 23.0 fF)   15.7 fF at SS, 16.8 at FF       12.1 fF at SS, 13.7 at FF
clk port skew at SS (limit 41.7 ps)      31.0 ps, 0 of 2,275 over        39.2 ps, 0 of 2,273 over
csr_clk port skew at SS (limit 83.3 ps)  4.7 ps                          3.6 ps
mean clk arrival at SS, TT, FF           383.6, 280.4, 224.3 ps          423.1, 309.6, 248.0 ps
power at SS, workload                    81.4 mW, 56.5 mW in the SRAMs   87.7 mW, 59.6 mW in the SRAMs
static IR drop, VDD / VSS                2.07% / 2.07%                   2.07% / 2.09%
placed cells                             56,145                          70,513
wire length                              492,011 um                      586,155 um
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

Against release 1.0 (run release-1), the final revision gained 10.4 ps of setup at SS and 0.9 ps of
hold at FF, and 429 placed cells (70,513 against 70,084); its hold cells grew from 365.1 um2 to
406.0 um2, and its clk port skew at SS from 33.9 ps to 39.2 ps, 2.5 ps inside the limit. The base, whose flow
release-3 ran as release-2 did, read 1.0 ps less setup at SS than release-2 and 7 placed cells more:
the runs do not repeat exactly (see "Repeatability").

Own checks
----------

=================================  ===============================  ===============================
Own check                          Base                             Final
=================================  ===============================  ===============================
scan shift simulation              16 chains of 882 and 883 flops,  16 chains of 819 and 820 flops,
                                   112,976 probes, 0 mismatches     104,952 probes, 0 mismatches
four-state simulations             RTL and netlist pass             RTL and netlist pass
floorplan check                    50.3% against 50%, 18 macros     54.8% against 54%, 19 macros
SLVT share                         5.6%                             7.4%
placed cells against the plan      56,145, +0.3% from 56,000        70,513, +0.9% from 69,900
  synthesized, after repair        44,549                           53,918
  setup and slew repair            3,311                            7,053
  clock tree                       4,224                            4,104
  port buffers, tie cells          1,197, 1,218                     1,209, 1,322
  hold buffers                     1,646                            2,907
utilization after routing          55.5% of the L                   60.4% of the L
hold cells (budget 418 um2)        2,711, 266.2 um2: scan links     3,996, 406.0 um2: scan links
                                   869, input ports 1,318,          1,133, input ports 1,907,
                                   register to register 524         register to register 956
clk insertion at SS                347.6 to 423.1 ps, spread 75.5   363.4 to 465.1 ps, spread 101.7
clk insertion at FF                200.2 to 253.1 ps, spread 52.8   211.7 to 278.3 ps, spread 66.5
memory clock lead                  SS 60.8 to 98.4 ps,              SS 50.6 to 122.5 ps,
                                   FF 34.6 to 68.3 ps               FF 26.6 to 81.7 ps
=================================  ===============================  ===============================

The final revision's hold cells, 406.0 um2, lie 12 um2 inside their budget.

Release bars
------------

``signoff run signoff/darbuka_ni.toml --release -j 4 --out build/signoff/base_release`` ran in the
same clone on the base's build from 06:06 to 06:36 UTC and ended SIGNOFF PASS: 28 checks (lock,
frozen, antenna, rebuilt, levels and faults not applicable). Its record check compared every figure
with the ``runs/signoff.csv`` that the clean run had recorded and found all 19 within their bounds,
and its goals check passed 5 of 5.

``signoff run signoff/darbuka_ni_final.toml --release -j 4 --out build/signoff/final_release`` ran
in the same clone on the final revision's build from 07:49 to 08:21 UTC, beside its views and bump
offsets, and ended SIGNOFF PASS: 29 checks (lock, antenna, rebuilt, levels and faults not
applicable), the frozen comparison with the base's placed design among them. Its record check found
all 21 figures within their bounds, and its goals check passed 5 of 5.

The clone has no locked limits beside it, so neither run compared the lock. ``signoff run`` with
``--only lock`` of each configuration, in the working checkout that has them beside it, at commit
1f410bb (whose limits files are those of 3047b6e), passed for both.

IR drop at four bump offsets
----------------------------

``make ir-offsets`` ran on each revision's build in the same clone: sign-off's power and ir checks
with the bump array at its nominal place and moved by half a pitch in x, in y and in both.

=================  ===================  ===================
Offset (x, y)      Base, VDD / VSS      Final, VDD / VSS
=================  ===================  ===================
0, 0               1.85% / 1.22%        1.87% / 1.45%
0.5, 0             1.59% / 1.49%        1.84% / 1.48%
0, 0.5             1.55% / 1.48%        1.77% / 1.73%
0.5, 0.5           2.07% / 2.07%        2.07% / 2.09%
=================  ===================  ===================

The worst on both revisions is the offset of half a pitch both ways, whose feed points are the
committed ones; ``make ir-offsets`` ran on the base's build from 06:42 to 07:05 UTC and on the final
revision's from 07:49 to 08:14 UTC, and left the committed feed points unchanged.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make views-check-fault`` ran in the same clone on the
base's build (06:36 to 06:42 UTC) and on the final revision's (07:49 to 07:55 UTC). ``make
views-check`` failed for both revisions, on outputs only and by at most 8.0 ps:

=======  ======  ==========================  ==========================  ============================
Corner   Figure  Base (run release-3)        Final (run release-3)       Final, release 1.0 (release-1)
=======  ======  ==========================  ==========================  ============================
SS       setup   pass, within 0.05 ps        pass, within 0.05 ps        pass
SS       hold    pass, within 0.05 ps        pass, within 0.05 ps        pass
SS       max     5 ports, worst -6.1 ps      4 ports, worst -6.5 ps      22 ports
SS       min     pass, worst -4.7 ps         3 ports, worst -5.8 ps      19 ports
FF       setup   pass                        pass                        pass
FF       hold    pass                        pass                        pass
FF       max     1 port, worst -6.2 ps       12 ports, worst -7.7 ps     30 ports
FF       min     2 ports, worst -6.3 ps      13 ports, worst -8.0 ps     29 ports
=======  ======  ==========================  ==========================  ============================

The check names the worst port of each figure: ``link_out_data[122]`` (SS max), ``axi_wdata[175]``
(FF) in the base, and ``axi_wdata[218]`` (SS max) and ``axi_wdata[180]`` (SS min, FF) in the final
revision. Read from the check's tables, every output over 5 ps in the final revision is an
``axi_wdata`` bit between ``[142]`` and ``[284]``, and five of them (``[142]``, ``[180]``,
``[191]``, ``[218]`` and ``[266]``) are driven by INVx1 and INVx2 cells 21 to 69 um (Manhattan) from
their pins on the notch's west edge (``axi_wdata[180]``, the worst, is the farthest); in the base
they are ``link_out_data[117]``, ``[120]`` and ``[122]``, ``axi_wdata[175]``, ``[282]`` and
``[328]`` and ``link_in_credit[0]``. The other ports were not looked at one by one. In release-2's
base the worst, ``link_out_data[117]``, was driven by an INVx1 across 6.7 fF of wire (265 ps of slew
at the pin, 19.3 ps of wire delay at SS), which the view's single table of delay against the port's
load does not follow. Release 1.0's final views missed by up to 80.3 ps, on the shared output nets.
``make views-check-fault`` passed for both revisions: the FF view against the SS timing failed in
setup, hold, max and min, as it must.