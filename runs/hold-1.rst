Hold margin for flat timing at the top, trial hold-1
=====================================================

Release 1.2 (run release-4) ended hold at FF at +1.2 ps on the base and +2.0 ps on the final
revision, above the 8 ps hold uncertainty of the constraints. The sign-off command's notes on
closing (section "asap7, at 20,000 cells and more") found hold inside a block 4 to 6 ps worse in
flat timing at a top than in the block alone, and advise leaving that margin in the block. Trial
hold-1 ran on 2026-12-23 on a copy of release-4's builds, in a checkout and build folder of its own,
and led to commit b53140f: closing rounds in both revisions that repair hold at FF and TT to 6 ps.
The clean run release-5 of that commit then failed on the base (section "The base in run
release-5"), and commits a180ec9 and 6755a51 followed, the latter tried as trial hold-2.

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

The base in run release-5
-------------------------

Run release-5 was ``make signoff RECORD=1`` in a fresh clone of commit b53140f
(``/var/cache/darbuka-rel6/darbuka``, its ``build`` a link to an empty folder), started on
2026-12-23 at 15:35:02 UTC beside the final revision of this trial.

* The base's layout and sign-off ended with SIGNOFF FAIL: the slack check failed on one endpoint,
  setup at SS -72.6 ps in functional mode from ``scan_in[3]`` to the scan input of
  ``link_out_data[470]``. Every other check passed (26), and so did the own checks (hold cells
  288.1 um2). Setup at SS was otherwise at least +5.3 ps, at TT +99.3 ps and at FF +178.2 ps; hold
  at FF +6.0 ps in both modes, at TT +8.9 ps and at SS +11.9 ps.
* The path: functional mode gives ``scan_in`` the 400 ps input budget of the other inputs, and the
  scan flops' setup check at SI holds whatever scan_en is. The closing round's shift pass at FF
  put two HB1xp67 behind ``scan_in_buffer_3``, and its functional pass at FF, which read -6.9 ps of
  hold at that scan input on nets that the shift pass had added and that carry no extracted
  parasitics, a third. At SS the three buffers take 321 ps (105.5, 115.6 and 100.1 ps, read by the
  flow's timing on the round's extracted wires), and no pass at SS followed in the base.
* The final revision's layout was stopped in its second timing ECO round at 17:59, 2 h 24 min into
  the run, so that the machine could run the corrected closing rounds; it is not recorded.

A functional pass at SS and FF together
---------------------------------------

Commit a180ec9 loaded SS and FF together in the functional hold pass, so that the hold repair would
see the setup at SS. On copies of release-5's base and release-4's final revision, that pass read
hold at -87.5 ps (SS) and -121.0 ps (FF) on the base and -91.7 ps and -121.2 ps on the final
revision before repairing, misses that sign-off, which loads one corner at a time, does not see
(sign-off of release-5's base read +6.0 ps at FF), and added 305 and 617 buffers; the final
revision's setup at SS fell to -45.8 ps. The sign-off command's notes on closing describe this: with
several corners in one session, a generated clock's latency mixes them. Both trials were stopped
after that pass, and commit 6755a51 went back to FF alone.

Trial hold-2
------------

Commit 6755a51 keeps the paths from input ports out of the closing rounds' hold repair (the nets
that the input ports' buffers drive are kept, as the port nets were), since a path from an input
port is bound in setup by the port's budget, which a pass at FF does not see, and ends both
revisions' closing rounds with the setup swaps at SS. The closing rounds' margin then serves the
paths inside the block, which the notes on closing concern; paths from input ports keep the hold
that the timing ECO rounds left them.

Both trials ran ``make signoff-revision`` in checkouts of commit 6755a51 from the slew ECO's routed
database, with the earlier stages kept: the base on a copy of run release-5's base build
(``/var/cache/darbuka-trial2``), the final revision on the copy of release-4's final build of trial
hold-1 (``/var/cache/darbuka-trial``). They ran side by side from 18:28 UTC.

* Base: round 5 kept 2,441 port nets and 1,127 nets of input port buffers; the shift pass added 302
  HB1xp67 (internal hold at FF from +1.5 ps to +6.0 ps), the functional pass found nothing inside
  the block to repair, and the swaps found setup at SS at +5.1 ps, at the revision's 5 ps margin,
  and changed nothing. Round 6 added 3 buffers.
* Final revision: round 5's shift pass added 179 HB1xp67, and the swaps took setup at SS from
  -18.3 ps to +14.8 ps (45 swaps); round 6 added 3 buffers and kept 3 swaps (+15.7 ps on the
  estimate).

Sign-off (``signoff run`` of every check) and the own checks:

=======================  ==========================  ==========================
Figure                   Base (release-5's copy)     Final (release-4's copy)
=======================  ==========================  ==========================
Verdict                  SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
Setup SS / TT / FF       +5.2 / +115.4 / +176.2 ps   +7.4 / +139.5 / +195.0 ps
Hold SS / TT / FF        +11.1 / +5.0 / +0.8 ps      +8.6 / +7.7 / +2.8 ps
Hold FF, from registers  +6.0 ps                     +6.0 ps
Hold cells               282.9 um2 of 418 um2        412.4 um2 of 418 um2
Placed cells             57,058 (+1.9%)              71,213 (+1.9%)
=======================  ==========================  ==========================

The worst hold at FF of each revision is on a path from an input port, in shift mode:
``axi_rdata[118]`` to ``u_reorder_buffer.r_data[118]`` (base, +0.8 ps) and ``axi_rdata[486]``
(final, +2.8 ps), which the closing rounds now leave alone. The worst setup at SS is
``u_reorder_buffer.r_matched`` on the base (+5.2 ps, +5.3 ps in run release-5 before any change)
and the register file's credit packet counter on the final revision (+7.4 ps; the swaps' estimate
was +15.7 ps). Power 81.5 mW (base) and 87.8 mW (final), IR drop 2.09% and 2.10%, 0 router and
DRC violations on both; every own check of both passed (the scan shift simulation, the four-state
simulations, the floorplan check, the targets and the memory clock lead).

What this trial does not show: the commit has not been run from a clean checkout; each revision was
tried on one earlier run's build up to its slew ECO (the base on release-5's, the final revision on
release-4's).
