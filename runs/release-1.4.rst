Release 1.4 of Darbuka-NI: the mended reclaim rule of the final revision
=========================================================================

Release 1.4 is commit fea1900, at which run release-8's final revision was signed off and checked
for release. The commits after it add this record and change documents, ``runs/excerpts.py`` and
the file names of ``make pictures REVISION=final``; none changes a stage of the layout or of
sign-off. It hands off the final
revision with the reclaim rule of commit 7b7e2f0 (DR-35 in the Darbuka-NI design review), laid out
by run release-8 (the record of run release-8), and keeps the base of release 1.3. In release 1.3 an idle borrower that held no credit and was owed none took a
class 1 place for its reclaim whenever it was idle, answered 0, and was asked again at once, so
that with every source in that state no response left the block. The mended rule asks such a
source once while it stays idle, and again only with a credit returned to it.

* The final revision's RTL is that of commit 7b7e2f0. Its layout inputs are those of commit
  fea1900, whose stage stamps equal those of 7b7e2f0, and its flow is that of release 1.3 with the
  input hold passes of commit 2a2c37e and the pin order of commit 040e9a1: each closing round also
  repairs hold at FF on the paths from input ports on ``clk`` to the 6 ps margin.
* The base's RTL is unchanged. Its layout stays that of run release-6 (release 1.3, commit
  4e0e623), and its figures, views and bump offsets are in the release 1.3 record. At this commit
  ``make signoff`` builds the base with the flow above, which run release-7 signed off before commit
  040e9a1 and no run has signed off since.

Run release-8's final revision ended SIGNOFF PASS in both modes at SS, TT and FF, every own check
passed, ``signoff run --release`` passed on its build, and ``make views-check`` passed.

Sign-off figures
----------------

Every check passed in both modes at SS, TT and FF: 28 checks (lock, antenna, rebuilt, levels,
faults and record not applicable), the frozen comparison with the base's placed design among them
(ports, pins, pin order and outline, 0 changes). The clone has no lock to compare, and the record is
written, not compared, by ``--record``. TNS is 0 everywhere.

=================  ======================  ======================
Mode and corner    Final, setup / hold     Release 1.3's final
=================  ======================  ======================
func, SS           +20.0 ps / +11.7 ps     +14.0 ps / +13.5 ps
func, TT           +144.8 ps / +10.2 ps    +136.1 ps / +9.0 ps
func, FF           +210.5 ps / +6.0 ps     +191.3 ps / +2.4 ps
shift, SS          +5.41 ns / +11.7 ps     +5.43 ns / +13.5 ps
shift, TT          +5.57 ns / +10.2 ps     +5.59 ns / +9.0 ps
shift, FF          +5.65 ns / +6.0 ps      +5.68 ns / +2.2 ps
=================  ======================  ======================

The worst hold at FF is on ``u_reorder_buffer.entry_hash[798]`` from ``entry_hash[817]`` (a scan
link) in both modes, and at SS and TT on ``u_link_tx.queue_data[0][124]`` from
``u_reorder_buffer.g_source[11].g_entry[3].complete_flag``. No path from an input port is below
+6.0 ps at FF, since the input hold passes take them to the closing rounds' margin. The worst setup
at SS is on the enable of clock gate ``_97587_`` from ``u_reorder_buffer.g_source[1].space``.

=======================================  ==============================  ==============================
Figure                                   Final (run release-8)           Release 1.3's final
=======================================  ==============================  ==============================
slew, worst pin (limit 320 ps)           294.3 ps at SS, 282.3 at FF     298.0 ps at SS, 297.8 at FF
capacitance, worst pin (limit 23.0 fF)   12.2 fF at SS, 12.3 at FF       12.1 fF at SS, 13.7 at FF
clk port skew at SS (limit 41.7 ps)      32.3 ps, 0 of 2,267 over        35.9 ps, 0 of 2,273 over
csr_clk port skew at SS (limit 83.3 ps)  3.3 ps                          3.5 ps
mean clk arrival at SS, TT, FF           395.7, 289.7, 232.2 ps          420.8, 307.6, 246.4 ps
power at SS, workload                    87.6 mW, 59.6 mW in the SRAMs   87.8 mW, 59.6 mW in the SRAMs
static IR drop, VDD / VSS                2.07% / 2.10%                   2.07% / 2.10%
placed cells                             69,629                          71,251
wire length                              579,371 um                      585,420 um
DRC, LVS, router violations              pass, pass, 0                   pass, pass, 0
bench                                    12 runs pass                    12 runs pass
coverage, lines / branches               99.25% / 99.02%                 99.25% / 99.02%
mutants caught, all / control            100% / 100%                     100% / 100%
=======================================  ==============================  ==============================

The IR drop is sign-off's, with the committed feed points (the bump array moved half a pitch both
ways). The bench figures of the specification's runs are those of release 1.3: 1.0 request and
0.9994 response flits per cycle and 6 cycles of latency each way with the pool off; with the pool
on, the runs ``pool_workload`` and ``pool_latency`` check at least 0.99 flits per cycle and at most
7 cycles; one source holds 18 requests in the block with the pool off and 76 with it on. The run
``aging,pool_cap_busy,pool_cap_refund,pool_idle_borrowers`` holds the case of DR-35.

Sign-off's rtl check passed with the note "not a full proof: 5 of 43811 compare points rest on
20000 random cycles (allot_write_source[4], cap_write_source[4], enqueue_source[4] and 2 more)",
and compared only with ``scan_en`` and ``scan_mode`` at 0.

Own checks
----------

=================================  ===============================  ===============================
Own check                          Final (run release-8)            Release 1.3's final
=================================  ===============================  ===============================
scan shift simulation              16 chains of 820 and 821 flops,  16 chains of 819 and 820 flops,
                                   105,064 probes, 0 mismatches     104,952 probes, 0 mismatches
four-state simulations             RTL and netlist pass             RTL and netlist pass
floorplan check                    54.4% against 54%, 19 macros     54.8% against 54%, 19 macros
SLVT share                         8.0%                             7.2%
placed cells against the plan      69,629, -0.4% from 69,900        71,251, +1.9% from 69,900
  synthesized, after repair        54,046                           53,915
  setup and slew repair            5,455                            7,056
  clock tree                       4,112                            4,104
  port buffers, tie cells          1,789, 1,322                     1,791, 1,322
  hold buffers                     2,905                            3,063
utilization after routing          60.2% of the L                   60.7% of the L
hold cells (budget 418 um2)        3,997, 392.5 um2: scan links     4,150, 413.7 um2: scan links
                                   1,160, input ports 2,138,        1,245, input ports 1,908,
                                   register to register 699         register to register 997
clk insertion at SS                340.4 to 425.5 ps, spread 85.1   361.7 to 461.7 ps, spread 100.0
clk insertion at FF                195.2 to 265.5 ps, spread 70.3   210.6 to 276.1 ps, spread 65.5
memory clock lead                  SS 44.4 to 130.2 ps,             SS 55.6 to 127.2 ps,
                                   FF 32.4 to 96.0 ps               FF 30.8 to 84.9 ps
=================================  ===============================  ===============================

The hold cells came 25.5 um2 under the budget, against 4.3 um2 in release 1.3 and 0.3 um2 over in
run release-7, with the input hold passes in. The register to register class fell by 298 cells
against release 1.3 and the input port class grew by 230. Runs with the same flow do not repeat
exactly, and this run also has new RTL, so the part of the change that the RTL made is not known.

Release bars
------------

``signoff run signoff/darbuka_ni_final.toml --release -j 4 --out build/signoff/final_release`` ran
in the same clone on the final revision's build from 06:28 to 07:38 UTC and ended SIGNOFF PASS: 29
checks (lock, antenna, rebuilt, levels and faults not applicable), the frozen comparison with the
base's placed design among them. Its record check found all 21 figures within their bounds of the
``runs/signoff.csv`` that the sign-off run had recorded, and its goals check passed 5 of 5. The
clone has no locked limits beside it, so the run did not compare the lock. ``signoff run
signoff/darbuka_ni_final.toml --only lock``, in the working checkout that has them beside it, with
the locked files as at commit fea1900, passed. ``runs/release-8-excerpts.txt`` holds the verdict
lines of the sign-off, release, views and bump offset runs (generated by ``runs/excerpts.py``).

The release run, the views and the bump offsets ran side by side, beside the clean run of commit
be996ce, which was held (SIGSTOP) from 07:17 to 07:40 so that the release run could finish.

IR drop at four bump offsets
----------------------------

``make ir-offsets REVISION=final`` ran on the final revision's build in the same clone from 06:28 to
07:20 UTC: sign-off's power and ir checks with the bump array at its nominal place and moved by half
a pitch in x, in y and in both.

=================  ===================  ===================
Offset (x, y)      Final, VDD / VSS     Release 1.3's final
=================  ===================  ===================
0, 0               1.95% / 1.72%        1.95% / 1.44%
0.5, 0             2.10% / 1.85%        1.84% / 1.50%
0, 0.5             1.88% / 1.57%        1.85% / 1.72%
0.5, 0.5           2.07% / 2.10%        2.07% / 2.10%
=================  ===================  ===================

Every case passes the 3% limit. The committed feed points are those of half a pitch both ways,
which sign-off reads and which gives the worst VSS drop (2.10%). On this build the worst VDD drop
is 2.10% (2.0992%) with the array moved half a pitch in x alone, 0.03 points above the committed
case, at a clock buffer near (119.9, 86.7) um. The feed points were left unchanged, since they
serve both revisions and the base's worst case is the committed one.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make views-check-fault`` ran in the same clone on the
final revision's build (06:28 to 06:43 UTC). ``make views-check`` passed at SS and FF: every input
arc within 0.05 ps of the flat timing, every output within 2.1 ps.

=======  ======  ===========================  ===========================
Corner   Figure  Final (run release-8)        Release 1.3's final
=======  ======  ===========================  ===========================
SS       setup   pass, within 0.05 ps         pass, within 0.05 ps
SS       hold    pass, within 0.05 ps         pass, within 0.05 ps
SS       max     pass, worst -1.9 ps          pass, worst -2.5 ps
SS       min     pass, worst -2.1 ps          pass, worst -2.4 ps
FF       setup   pass                         pass
FF       hold    pass                         pass
FF       max     pass, worst -1.8 ps          pass, worst -2.3 ps
FF       min     pass, worst -1.9 ps          pass, worst -2.3 ps
=======  ======  ===========================  ===========================

The worst port is ``axi_wdata[105]``. ``make views-check-fault`` passed: the FF view against the
SS timing failed in setup (1,122 ports), hold (1,109), max and min (every output), as it must. The
views are build outputs and are not committed; the integration notes, section "Checking the views",
give the full table. The base's views are those of release 1.3.

What stays open
---------------

* The base of release 1.4 is that of release 1.3, laid out by the flow of commit 6755a51. Its
  paths from input ports keep +0.8 ps of hold at FF and +3.8 ps at TT, and its setup at SS is
  +6.4 ps. A clean ``make signoff RECORD=1`` of both revisions from commit be996ce started at
  06:08 UTC on 2026-12-25 and had not finished when this record was written.
* The final revision's layout comes from a run that was stopped in its third timing ECO round and
  taken up from its saved databases (the record of run release-8), not from one uninterrupted run.
* The weaknesses of the flow that the README lists stand: the closing rounds' swaps weigh setup
  only, the clock ECO bounds a gate's move by its registers' slack only, the resizer's estimates
  lie below the extracted loads (RSZ-0074 struck the final revision's third round in this run),
  and runs with the same inputs do not repeat exactly.
