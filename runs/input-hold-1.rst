Run release-7: hold margin on the input ports' paths
====================================================

Run release-7 is one ``make signoff RECORD=1`` of commit 2a2c37e, whose closing ECO rounds also
repair hold on the paths from input ports. Both revisions ended SIGNOFF PASS, but the final
revision's hold cells came to 418.3 um2 against the project's budget of 418 um2, so ``make targets``
failed on it and the run ended with exit status 2. The base passed every own check. No release was
made, and release 1.3 (commit 4e0e623, run release-6) stays the hand-off.

The change
----------

Release 1.3 left the paths from input ports at the hold that the timing ECO rounds repair to (a
2 ps margin): +0.8 ps at FF on the base and +2.2 ps on the final revision, on 83 and 16 register
pins under 6 ps, while the paths from registers ended at +6.0 ps. Its closing rounds kept those
paths because a hold pass at FF alone cannot see the setup that a port's budget leaves at SS. In run
release-5 such a pass put three HB1xp67 behind ``scan_in[3]``, and sign-off read -72.6 ps of setup
at SS.

Commit 2a2c37e gives each closing round two passes more, ahead of its setup swaps
(``flow/eco_input_hold.tcl``). Each loads SS and FF together and puts one HB1xp67 at a time in
front of a register pin whose hold at FF on a path from an input port is under the margin, only
where the pin's setup at SS stays above 50 ps (``ECO_INPUT_SETUP_MARGIN``). With both corners
loaded, a generated clock's latency mixes them (sign-off's notes on closing), so the passes take
only paths on ``clk``. The functional pass runs first, because the shift pass cannot see the 400 ps
budget that functional mode gives ``scan_in``. On copies of release-6's base, the functional pass
took 102 pins to the margin, the lowest setup at SS among them 168.7 ps, and the shift pass after it
took one more (``csr_rvalid``, whose functional paths are on ``csr_clk``). The two-corner session
read hold at FF up to 0.12 ps above a session with FF alone on the same pins, so the passes aim
0.5 ps above the margin.

The run
-------

``make signoff RECORD=1`` in a fresh clone of commit 2a2c37e (``/var/cache/darbuka-rel8/darbuka``,
its ``build`` a link to an empty folder) on 2026-12-24, on the chip machine's 15 cores. It ended
with exit status 2 after 4 h 08 min (01:16:21 to 05:24:25 UTC; 114,555 s of user time, 7.7 cores
busy on average; peak resident memory 14.3 GiB):

* the base's layout from the RTL to GDS ended at 03:35 (2 h 19 min): its second ECO round at 02:31,
  the pin buffers' routing at 02:46, the slew ECO's routing at 02:58 and the closing rounds at 03:17
  and 03:35; its sign-off ended at 04:08 (SIGNOFF PASS) and its own checks at 04:12, all passing;
* the final revision's layout, from applying the patches in ``eco/`` to the GDS, ended at 04:42
  (3 h 26 min): its third ECO round at 03:33, the pin buffers' routing at 03:47, the slew ECO's
  routing at 04:01 and the closing rounds at 04:22 and 04:42;
* the final revision's sign-off ended at 05:22 (SIGNOFF PASS); of its own checks, the scan shift
  simulation, the four-state simulations and the floorplan check passed, and ``make targets``
  failed on the hold cells, which stopped the run before ``make clock-report``. That report then
  ran alone on the same build and passed.

From 04:10 on, the base's release run, views and bump offsets ran beside the final revision's
layout; a CI run of commit 040e9a1 ran beside the base's layout from 02:51 to 03:00 (it passed in
548 s). The final revision's release run, views and bump offsets ran after the run. The figures
that the two sign-off runs recorded with ``--record`` stay in the clone: ``runs/signoff.csv`` keeps
those of release-6, the hand-off's run.

Closing rounds
--------------

=====================================  ==============================  ==============================
Figure                                 Base                            Final
=====================================  ==============================  ==============================
input hold buffers, first round        96 functional, 1 shift          14 functional, 0 shift
input hold buffers, second round       5 functional, 0 shift           1 functional, 0 shift
lowest setup at SS of a buffered pin   169.1 ps                        249.3 ps
setup at SS before the swaps           +9.7 ps and +9.7 ps             -8.7 ps and +14.3 ps
swaps kept, first and second round     0 and 0                         21 (to +13.3 ps) and 0
=====================================  ==============================  ==============================

No pass refused a pin for setup, and each ended with no pin of an input port's path under 6.5 ps
at FF in its own view. The final revision's third ECO round met RSZ-0074 again and repaired on
placement estimates.

Sign-off figures
----------------

Every check passed in both modes at SS, TT and FF: the base 27 checks, the final revision 28, the
frozen comparison with the base's placed design among them (ports, pins, pin order and outline, 0
changes).
TNS is 0 everywhere.

=================  =====================  =====================
Mode and corner    Base, setup / hold     Final, setup / hold
=================  =====================  =====================
func, SS           +9.7 ps / +12.2 ps     +14.5 ps / +11.0 ps
func, TT           +124.8 ps / +9.8 ps    +137.9 ps / +7.3 ps
func, FF           +183.4 ps / +6.0 ps    +193.8 ps / +6.0 ps
shift, SS          +5.52 ns / +12.2 ps    +5.42 ns / +11.0 ps
shift, TT          +5.65 ns / +9.8 ps     +5.59 ns / +7.3 ps
shift, FF          +5.72 ns / +6.0 ps     +5.68 ns / +6.0 ps
=================  =====================  =====================

The worst hold at FF is now on paths from registers into register file inputs on both revisions:
+6.0 ps on the base (``wdata_in[7]`` of ``u_request_buffer.g_data[3]``) and +5.98 ps on the final
revision (``wdata_in[54]`` of ``u_reorder_buffer.g_lane[4]``), 0.02 ps under the closing rounds'
margin. The worst hold on a path from an input port, read from sign-off's timing tables
(``timing/MODE/CORNER/sta.tsv``), is +7.7 ps at FF on the base (``axi_rdata[303]``) and +6.3 ps on
the final revision (``axi_rdata[477]``, in shift mode), against +0.8 ps and +2.2 ps in release-6.
The final revision's worst setup at SS is on a clock gate enable (``_97273_/ENA``).

=======================================  ==============================  ==============================
Figure                                   Base                            Final
=======================================  ==============================  ==============================
slew, worst pin (limit 320 ps)           302.1 ps at SS, 261.9 at FF     298.7 ps at SS, 297.6 at FF
capacitance, worst pin (limit 23.0 fF)   16.5 fF at SS, 17.5 at FF       11.9 fF at SS, 13.5 at FF
clk port skew at SS (limit 41.7 ps)      31.3 ps, 0 of 2,275 over        34.9 ps, 0 of 2,273 over
power at SS, workload                    81.5 mW, 56.5 mW in the SRAMs   87.8 mW, 59.6 mW in the SRAMs
static IR drop, worst rail               2.09%                           2.10%
placed cells                             57,179                          71,336
wire length                              492,352 um                      585,525 um
DRC, LVS, router violations              pass, pass, 0                   pass, pass, 0
coverage, lines / branches               99.06% / 98.73%                 99.25% / 99.02%
mutants caught, all / control            100% / 100%                     100% / 100%
=======================================  ==============================  ==============================

Own checks and the hold cells
-----------------------------

=================================  ===============================  ===============================
Own check                          Base                             Final
=================================  ===============================  ===============================
scan shift simulation              112,976 probes, 0 mismatches     104,952 probes, 0 mismatches
four-state simulations             RTL and netlist pass             RTL and netlist pass
floorplan check                    pass                             pass
SLVT share                         5.5%                             7.3%
placed cells against the plan      57,179, +2.1% from 56,000        71,336, +2.1% from 69,900
utilization after routing          55.8% of the L                   60.7% of the L
hold cells (budget 418 um2)        3,124, 290.1 um2, pass           4,223, 418.3 um2, FAILED
  scan links                       1,097                            1,240
  input ports                      1,411                            1,922
  register to register             616                              1,061
memory clock lead                  SS 60.1 to 96.6 ps,              SS 51.8 to 122.6 ps,
                                   FF 34.2 to 68.1 ps               FF 27.6 to 81.8 ps
=================================  ===============================  ===============================

Against release-6, the final revision's hold cells grew by 73 cells and 4.6 um2 (4,150 cells,
413.7 um2). The input hold passes put in 15 HB1xp67 (0.9 um2), and the input port class grew by 14
cells. The register to register class grew by 64 cells: from the detailed routing on, this run's
wires differ from release-6's (see "Repeatability"), and its timing ECO rounds repaired more hold.
The budget had 4.3 um2 to spare in release 1.3, and the change left too little room for the spread
between runs. The placed-cell breakdown of the clone's own checks counted the input hold buffers as
synthesized cells (base 44,651, final 53,939); commit bf596b8 counts them as hold buffers, and that
script, run again on both builds, gave 44,549 and 53,924 synthesized cells and 2,059 and 3,134 hold
buffers.

Release bars
------------

``signoff run signoff/darbuka_ni.toml --release -j 4 --out build/signoff/base_release`` ran in the
same clone on the base's build from 04:10 to 04:42 UTC and ended SIGNOFF PASS: 28 checks. Its record
check compared every figure with the ``runs/signoff.csv`` that the run had recorded and found all 19
within their bounds, and its goals check passed 5 of 5.
``signoff run signoff/darbuka_ni_final.toml --release -j 4 --out build/signoff/final_release`` ran
in the same clone on the final revision's build from 05:31 to 06:12 UTC and ended SIGNOFF PASS: 29
checks, the frozen comparison among them. Its record check found all 21 figures within their
bounds, and its goals check passed 5 of 5. The sign-off command does not judge the hold cells,
which are the project's own target.

``runs/release-7-excerpts.txt`` holds the verdict lines of this run's logs: both sign-off runs and
both release runs, the own checks (with the failed hold buffer line), ``make views-check`` and
``make ir-offsets`` (generated by ``runs/excerpts.py``).

IR drop and views
-----------------

``make ir-offsets`` ran on the base's build from 04:17 to 04:42 UTC and on the final revision's from
05:38 to 06:08 UTC. On both, the worst offset was again half a pitch both ways, whose feed points
are the committed ones.

=================  ===================  ===================
Offset (x, y)      Base, VDD / VSS      Final, VDD / VSS
=================  ===================  ===================
0, 0               1.86% / 1.22%        1.95% / 1.45%
0.5, 0             1.59% / 1.50%        1.84% / 1.50%
0, 0.5             1.56% / 1.49%        1.85% / 1.73%
0.5, 0.5           2.07% / 2.09%        2.07% / 2.10%
=================  ===================  ===================

``make views``, ``make views-check`` and ``make views-check-fault`` ran on the base's build from
04:10 to 04:18 UTC and on the final revision's from 05:31 to 05:38 UTC. ``make views-check`` passed
at SS and FF on both, every input arc within 0.05 ps of the flat timing and every output within
2.0 ps on the base and 2.3 ps on the final revision (worst ``axi_wdata[131]`` and
``axi_wdata[105]``). The fault run failed in setup, hold, max and min on both, as it must.

Repeatability
-----------------

The design and flow of runs release-6 and release-7 are the same up to the closing rounds, so this
run's base would repeat release-6's up to there if the flow repeated. Written as DEF, the
synthesized netlist, the placed database and the scan swap's and scan stitch's databases were the
same in both runs. The scan swap, run nine more times on release-6's placed database at 4 and 8
threads, wrote the same DEF each time, so the mirroring pass that did not repeat in release 1.1's
runs (the release 1.1 record, "Repeatability") repeated on this machine.

From the clock tree on, the two runs differed in the order of the pins of two scan enable nets that
the clock tree stage's ``repair_design`` had buffered (``net6601`` and the net that
``load_slew6679`` drives), with the same cells, places and connections. The global routes were the
same, with the pins of each net sorted. The detailed router then routed the two databases
differently (16,700 and 16,767 violations after its first pass), while on release-7's database, run
again at 8 threads, it wrote the same DEF as in release-7. The order of a net's pins is therefore
the cause.

Commit 040e9a1, after this run, writes every database with each net's pins in name order
(``sort_net_pins`` in ``flow/load.tcl``). With it, release-6's and release-7's global routes
wrote the same DEF byte for byte, and a routed database keeps its wires when its pins are sorted.
CI passed on that commit. No clean run of it has been made, so whether a whole run now repeats is
not shown.

What follows
------------

* Release 1.3 stays the hand-off. Its input ports' paths keep +0.8 ps (base) and +2.2 ps (final)
  of hold at FF.
* The final revision's hold cells must come under the budget with the input hold passes in: the
  budget had 0.3 um2 too little in this run, and runs spread by more than that. Many hold cells
  have more slack than they need. On this run's final revision, timed in each mode at SS, TT and
  FF in sessions of their own with sign-off's parasitics, 479 of its 3,116 hold cells (48.9 um2)
  each kept more than 6 ps of hold in all six views with their own delay taken out, and 104
  (10.6 um2) more than 15 ps. Each was judged alone; cells in series on one path would add their
  delays, so a pass that removes them must time each removal again at every corner. No such pass
  has been written.
* A clean run of commit 040e9a1 or later shows whether the flow repeats.
