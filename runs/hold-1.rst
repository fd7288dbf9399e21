Hold margin for flat timing at the top, trial hold-1
=====================================================

Release 1.2 (run release-4) ended hold at FF at +1.2 ps on the base and +2.0 ps on the final
revision, above the 8 ps hold uncertainty of the constraints. The sign-off command's notes on
closing (section "asap7, at 20,000 cells and more") found hold inside a block 4 to 6 ps worse in
flat timing at a top than in the block alone, and advise leaving that margin in the block. Trial
hold-1 ran on 2026-12-23 on a copy of release-4's builds, in a checkout and build folder of its own,
and led to commit b53140f: closing rounds in both revisions that repair hold at FF and TT to 6 ps.

How many endpoints lacked the margin
------------------------------------

Read from sign-off's timing tables of release-4 (``timing/MODE/CORNER/sta.tsv``), the hold endpoints
with less than 6 ps of slack:

=========  ==========  ===========
Corner     Base        Final
=========  ==========  ===========
func, SS   0           0
func, TT   2           4
func, FF   365         187
shift, TT  3           4
shift, FF  414         194
=========  ==========  ===========

Most lie on register-to-register and scan-link paths inside the block: in the final revision at FF,
55 start at the reorder bank's data registers and 25 at the link receiver's pin registers; 15 in
shift mode and 9 in functional mode start at ``axi_rdata``.

The hold buffer
---------------

The ECO's hold passes (``flow/eco.tcl``) were run alone on release-4's routed databases before the
closing rounds (``6_eco_4_route.odb`` with the parasitics extracted from it), with a hold margin of
6 ps, in shift mode and then functional mode at FF, and then both at TT. The counts below were read
from each resulting database by a scratch script that counted the cells named ``hold*`` by master.

* With every HB cell free, as in the timing ECO rounds, ``repair_timing`` took HB4xp67 for all its
  insertions: it chooses one buffer for a whole pass, the one with the most hold delay per area. The
  final revision took 191 buffers (19.5 um2) in the first pass, which would have raised its hold
  cells from 402.2 um2 to about 421.7 um2, over the plan's budget of 418 um2. The base took 406
  (41.4 um2), although the resizer's own line read "Inserted 30 hold buffers".
* With HB1xp67 alone free, the final revision took 191 buffers (11.1 um2) and the base 413
  (24.1 um2), each endpoint then at +6.0 ps on the ECO's own timing. A margin of 6 ps needs less
  than one HB1xp67 a path, so the smaller cell does not raise the count.
* After the FF passes, the TT passes found nothing to repair: hold at TT read +7.7 ps on the final
  revision and +10.0 ps on the base.
* On the base, the functional pass at FF read -6.3 ps at ``link_out_data[470]`` (scan input) after
  the shift pass's buffers, whose new nets carry no extracted parasitics in that session; it
  repaired that with 3 buffers.

The closing rounds therefore free HB1xp67 alone (``ECO_CLOSE_HOLD_CELLS``) and repair to 6 ps
(``ECO_CLOSE_HOLD_MARGIN``), in both revisions.

Result on the final revision
----------------------------

The final revision's closing rounds were run again with the new passes on the copy of release-4's
build (``make signoff-revision REVISION=final`` from the slew ECO's routed database, with the
earlier stages kept), then fill, GDS, ``signoff run`` of every check and the own checks. The trial's
base was stopped after its first pass, when the clean run release-5 started, and the trial's final
revision then ran at the lowest priority beside that run.

* Round 5: the first pass added 191 HB1xp67 (hold at FF from +1.4 ps to +6.0 ps); the setup swaps
  took SS from -18.3 ps to +14.8 ps with 45 swaps, as in release-4. Round 6 read +5.5 ps of hold at
  FF after routing, added 5 buffers, and its swaps kept 14 and ended at +17.8 ps.
* Sign-off: SIGNOFF PASS (29 checks passed; lock, antenna, rebuilt, levels and faults not
  applicable). Setup at SS +14.4 ps, TT +140.1 ps, FF +194.1 ps; hold at SS +8.6 ps, TT +7.7 ps,
  FF +6.0 ps (functional mode; shift +6.0 ps). Power 87.8 mW, IR drop 2.10%.
* Own checks, all passing: 71,227 placed cells (+1.9% from the plan's 69,900), utilization 60.7% of
  the L routed, hold cells 4,151 of 413.2 um2 against the budget of 418 um2 (210 HB1xp67 among
  them), SLVT 7.3%, the scan shift simulation, the four-state simulations and the memory clock lead.

Against release-4's final revision, hold at FF gained 4.0 ps, setup at SS rose by 0.4 ps, and the
hold cells took 11.0 um2 more of their budget, leaving 4.8 um2.
