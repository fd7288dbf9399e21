Darbuka-NI integration notes
============================

Darbuka-NI is the target network interface of one HBM3E channel, and the accelerator carries 64 of
them. Each block takes 512-bit request flits from the NoC link on its west edge, issues them to the
memory controller's scheduler in the notch over a 512-bit AXI4 master port, and returns responses on
the same link. It runs on one 1.2 GHz clock in ASAP7, with a 600 MHz AXI4-Lite register port gated
from that clock. What the block does at its ports and registers is specified in the Darbuka-NI
interface. These notes give what you need to place it in the chip.

Revisions and status
--------------------

The block comes in two revisions with the same outline, pins and pin order. The base revision
(REVISION 0 in INFO) gives each source a fixed share of the request buffer. The final revision
(REVISION 1) can turn half of that buffer into a pool of credits lent to active sources, and it is
the one that tapes out. With its pool off, the final revision behaves as the base does.

Both revisions are signed off as release 1.0 (commit 93b2287). Run release-1 built both from the
RTL in a fresh clone with one ``make signoff RECORD=1``, and both ended SIGNOFF PASS in both modes at
SS, TT and FF; the project's own checks pass on the same designs, and ``signoff run --release``
passed on each build. The final revision's checks include the frozen comparison with the base's
placed design, so it keeps the base's outline, pins and pin order. The figures of that run are in
the Darbuka-NI release 1.0 record.

Release 1.1 (commit 3047b6e) gives each output port that shared its net with another port or with
logic inside the block a buffer of its own, so that the Liberty views follow the flat timing at
those ports, and ends the final revision's layout with two closing ECO rounds; the RTL, outline and
pins are those of release 1.0. Run release-3 built both revisions from the RTL in a fresh clone with
one ``make signoff RECORD=1``; both ended SIGNOFF PASS in both modes at SS, TT and FF, the own checks
passed, and ``signoff run --release`` passed on each build (the Darbuka-NI release 1.1 record).
Release 1.2 (commit f943b07) gives each output port whose driver stands 10 um or more from its pin
a BUFx4 beside the pin, after the last timing ECO round, and runs the slew ECO after those buffers in
both revisions, before the final revision's closing rounds; the RTL, outline and pins are those of
release 1.0. Run release-4 built both revisions from the RTL in a fresh clone with one ``make
signoff RECORD=1``; both ended SIGNOFF PASS in both modes at SS, TT and FF, the own checks passed,
``signoff run --release`` passed on each build, and ``make views-check`` passed on both (the
Darbuka-NI release 1.2 record). Release 1.3 (commit 4e0e623) ends both revisions' layout with two
closing ECO rounds, which repair hold at FF in both modes to a margin of 6 ps on the paths from
registers, keep the port nets and the input ports' paths, and then swap cells for setup at SS; the
RTL, outline and pins are those of release 1.0. Run release-6 built both revisions from the RTL in a
fresh clone with one ``make signoff RECORD=1``; both ended SIGNOFF PASS in both modes at SS, TT and
FF, the own checks passed, ``signoff run --release`` passed on each build, and ``make views-check``
passed on both (the Darbuka-NI release 1.3 record).
Release 1.4 (commit fea1900) hands off the final revision with the mended reclaim rule (DR-35
in "Darbuka-NI design review", and `Open items`_) and keeps release 1.3's base. Run release-8 laid
the final revision out, with closing rounds that also repair hold on the input ports' paths; it
ended SIGNOFF PASS in both modes at SS, TT and FF, the own checks passed, ``signoff run --release``
passed on its build, and ``make views-check`` passed (the Darbuka-NI release 1.4 record). The
final revision keeps the outline, pins and pin order of the base. Release 1.4 is the hand-off: use
the views of run release-8 for the final revision and those of release 1.3 (run release-6) for the
base.
Run release-7 (commit 2a2c37e), whose closing rounds also repair hold on the input ports' paths,
ended SIGNOFF PASS on both revisions but is no release, because the final revision's hold cells
came to 418.3 um2 against their 418 um2 budget (the record of run release-7). The
section "Checking the views" gives the comparison of the views of all four releases with the flat
timing.

The final revision's RTL and testbench changes are patches on the frozen base, which make applies to
a copy of the sources when you set ``REVISION=final``. Its dispatcher holds the request lists in a
nineteenth register file, the link table, placed below the request bank. Its flow adds a clock ECO
on the routed design, which hangs the clock tree's branches again so that the port registers lie
near the mean clock arrival and a third ECO round; the pin buffers, the slew ECO and the two closing
rounds follow in both revisions.

Some figures below come from earlier runs and are marked with their run: signoff-5 and signoff-6
for the base, final-signoff-6 for the final revision (a build in the working checkout from the
detailed routing of the clean run final-signoff-1). Those runs had release 1.0's design; their
slack figures differ from those of run release-1 by up to 6 ps, and from those of release 1.1 (run
release-3) by up to 8 ps at SS; the clock figures differ from release-3's by up to 25 ps (release-3's are
given beside them).

Hand-off views
--------------

``make views`` writes the hand-off views of a routed revision into ``build/darbuka_ni/views/``, or
into ``build/darbuka_ni_final/views/`` when you add ``REVISION=final``. It reads the routed database
``6_final.odb``, its GDS and the parasitics that sign-off extracted at each corner, so you must run it
after ``make signoff``. When any of these files is missing, the target stops with ``views: missing``
and leaves the previous views in place. It never starts the flow or sign-off itself. On 4 threads it
takes about 10 minutes, most of it in the three timing models.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Source
   * - GDS
     - ``darbuka_ni.gds``
     - Copy of ``6_final.gds``. The register files (18 in the base, 19 in the final revision) are
       empty cells.
   * - LEF abstract
     - ``darbuka_ni.lef``
     - ``write_abstract_lef``, with the obstructions of each layer cut to the L.
   * - netlist
     - ``darbuka_ni.v``
     - The routed netlist without its 87,071 taps, fillers and decaps.
   * - Liberty, late
     - ``darbuka_ni_SS.lib``, ``darbuka_ni_TT.lib``, ``darbuka_ni_FF.lib``
     - ``write_timing_model`` in functional mode, one OpenROAD session for each corner.
   * - Liberty, early
     - ``darbuka_ni_SS_early.lib``, ``darbuka_ni_TT_early.lib``, ``darbuka_ni_FF_early.lib``
     - The late view of the corner with each clock-to-output table moved to the earliest arrival of
       the flat routed design, generated by ``flow/early_liberty.py`` (see `Liberty views`_).
   * - SPEF
     - ``darbuka_ni_SS.spef``, ``darbuka_ni_TT.spef``, ``darbuka_ni_FF.spef``
     - Copies of the parasitics that sign-off extracted.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - The committed constraints of each mode, as sign-off reads them.
   * - SDC of the Liberty views
     - ``func_without_driver.sdc``
     - ``func.sdc`` without its ``set_driving_cell`` line, generated by ``flow/views.mk``.

The three SPEF files are identical, because the kit has one set of extraction rules. The SDC files
source ``/opt/signoff/sdc.tcl`` for the mean clock arrival, so they load only where the sign-off
command is installed.

LEF abstract
~~~~~~~~~~~~

The abstract has the bounding square of the die as its size (194.40 x 194.40 um). LEF 5.8 can give a
block a rectilinear outline only through an OVERLAP layer, and the kit's technology LEF has none, so
the L is drawn by the obstructions. Every layer from the implants up to ``Pad`` is blocked over the
two rectangles of the L, (0, 0) to (194.40, 99.36) and (0, 99.36) to (99.36, 194.40), and nothing
lies over the notch. A tool that takes the footprint from the size alone still sees the notch as
occupied, so you must allow the scheduler in the notch to overlap the block's bounding square.

The 2,442 signal pins keep their shapes and layers from the final DEF. ``VDD`` (``USE POWER``) and
``VSS`` (``USE GROUND``) are pins made of the M9 straps, 29 shapes for ``VDD`` and 30 for ``VSS``.
``make views`` refuses an abstract in which a supply pin has no M9 shape or an obstruction reaches
into the notch.

Liberty views
~~~~~~~~~~~~~

Each view is written from ``func_without_driver.sdc``, because a driving cell in the constraints
would add its own delay to every input arc and the top adds its real driver again. The views model
the functional mode only. ``scan_en`` and ``scan_mode`` have no arcs, so you must time shift mode
from the netlist and the SPEF with ``shift.sdc``.

Every arc counts from the edge at the ``clk`` pin and includes the block's clock tree. The views
also carry that tree as clock tree path arcs, 189.4 ps earliest and 360.1 ps latest at SS, and
115.2 ps and 223.2 ps at FF. You must time the top with a propagated clock, because with an ideal
clock the timer takes the tree delay off every arc of the block.

The model writer attaches arcs only to a clock defined on a port. ``csr_clk`` is therefore deleted
while the model is written, and the ``csr_*`` arcs are related to ``clk`` through the register clock
gate. Because ``csr_clk`` rises at every second ``clk`` edge, you must give the paths to and from the
``csr_*`` ports two ``clk`` cycles for setup and one for hold at the top
(``set_multicycle_path -setup 2`` and ``-hold 1``).

Note these limits of the views, which the figures in `Checking the views`_ measure:

* The views carry no on-chip variation. You must apply the 5% derates at the top, and even then the
  input arcs are optimistic, because the derate of the block's own clock tree and input paths is not
  in them.
* The model writer gives each clock-to-output arc one table for each edge, from the latest path,
  so in the late view the earliest clock-to-output equals the latest. The early view
  (``darbuka_ni_CORNER_early.lib``) moves each output's rise and fall tables by the flat design's
  earliest less latest arrival of that port and edge at the same corner, without derates (10.5 to
  29.6 ps earlier on the final revision of run release-1). The move is the same at every load,
  because the earliest and the latest path end in the same port driver; only the slew into that
  driver differs, which the move does not follow. Read the late view with ``read_liberty -max`` and
  the early view with ``read_liberty -min`` at each corner; with the late view alone, hold checks at
  the top on paths from the block's outputs are optimistic.
* In release 1.0, ``link_out_lane_en[1]`` to ``link_out_lane_en[15]`` are driven by one net, and
  ``axi_bready`` and ``axi_rready`` by another. The view gives each port a driver of its own, so
  with every port loaded their clock-to-output is too short, by up to 80 ps. From release 1.1 on,
  each output port has a driver of its own.
* Up to release 1.1, a few outputs are driven by small cells across long wires to their pins, whose
  clock-to-output the view misses by 5 to 8 ps. From release 1.2 on, each output whose driver
  stands 10 um or more from its pin has a BUFx4 beside the pin, and every output lies within 2.3 ps
  (release 1.2), 2.5 ps (release 1.3) and 2.1 ps (release 1.4's final revision) of the flat timing
  (see `Checking the views`_).
* ``VDD`` and ``VSS`` are listed as inputs without arcs.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` compares every port arc of the SS and FF views with the flat routed design at
the same corner, read from ``6_final.odb`` with sign-off's SPEF and ``func_without_driver.sdc``.
``make views`` writes the flat figures (``views_check/flat_CORNER.tsv`` in the build folder) at SS,
TT and FF, since the early views are generated from them, and ``make views-check`` reads the late
view for the max analysis and the early view for the min analysis, as the top does. Its min figure
therefore tests the early view's generator and the late view's load tables, not an independent
measurement: the early view carries the late view's error at each port.
Both sides are measured from the edge at the ``clk`` pin, without clock uncertainty and without
reconvergence pessimism removal, because the top's launching flop shares no clock path with the
block. The loads are those of the functional constraints (10 fF on ``link_*``, 5 fF elsewhere).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Figure
     - Definition, for each port
   * - setup
     - Latest path from the input pin to a flop, less the earliest capture clock, plus the setup time.
   * - hold
     - Latest capture clock, less the earliest path from the input pin, plus the hold time.
   * - max, min
     - Latest and earliest arrival at the output pin after the ``clk`` edge.

The flat design is timed with the 5% derates of the constraints and again without them. The views
are written without derates, so each of their figures must lie within 5 ps of the flat figure
without derates. The FF view moves the SS figures by up to 92 ps in setup, 117 ps in hold and 265 ps
in clock-to-output, and 5 ps is below the 8 ps hold uncertainty of the constraints. ``make views-check-fault`` compares the FF view with the
SS flat timing and must fail on the setup and hold figures.

The tables give the view less the flat figure, as the range over all timed ports, from ``make views``
and ``make views-check`` on the routed builds of run release-1 (release 1.0, commit 93b2287), first
the final revision, then the base, then on both revisions of run release-3 (release 1.1, commit
3047b6e), then on both revisions of run release-4 (release 1.2, commit f943b07), then on both
revisions of run release-6 (release 1.3, commit 4e0e623), and last on the final revision of run
release-8 (release 1.4). "Fail, N ports" counts the ports more than 5 ps off without derates.

Final revision, run release-1:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -36.4 to -10.5 ps
     - pass
   * - SS
     - hold
     - 1,135
     - +0.0 to +0.0 ps
     - -30.8 to -10.8 ps
     - pass
   * - SS
     - max
     - 1,243
     - -78.4 to -0.2 ps
     - -107.9 to -22.5 ps
     - fail, 22 ports
   * - SS
     - min
     - 1,243
     - -80.3 to -0.2 ps
     - -52.3 to +29.9 ps
     - fail, 19 ports
   * - FF
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -21.3 to -6.9 ps
     - pass
   * - FF
     - hold
     - 1,135
     - +0.0 to +0.0 ps
     - -18.0 to -7.1 ps
     - pass
   * - FF
     - max
     - 1,243
     - -75.4 to -0.2 ps
     - -94.4 to -13.6 ps
     - fail, 30 ports
   * - FF
     - min
     - 1,243
     - -75.8 to -0.2 ps
     - -57.5 to +17.9 ps
     - fail, 29 ports

Base revision, run release-1:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -31.0 to -8.8 ps
     - pass
   * - SS
     - hold
     - 1,125
     - +0.0 to +0.0 ps
     - -26.3 to -9.2 ps
     - pass
   * - SS
     - max
     - 1,243
     - -77.9 to -0.2 ps
     - -104.9 to -21.1 ps
     - fail, 17 ports
   * - SS
     - min
     - 1,243
     - -64.1 to -0.2 ps
     - -39.1 to +26.9 ps
     - fail, 17 ports
   * - FF
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -16.8 to -5.7 ps
     - pass
   * - FF
     - hold
     - 1,125
     - +0.0 to +0.0 ps
     - -15.2 to -5.9 ps
     - pass
   * - FF
     - max
     - 1,243
     - -45.4 to -0.2 ps
     - -61.6 to -12.5 ps
     - fail, 19 ports
   * - FF
     - min
     - 1,243
     - -43.1 to -0.2 ps
     - -27.8 to +16.2 ps
     - fail, 20 ports

Final revision, run release-3 (release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -39.1 to -9.1 ps
     - pass
   * - SS
     - hold
     - 1,135
     - -0.0 to +0.0 ps
     - -32.0 to -9.5 ps
     - pass
   * - SS
     - max
     - 1,243
     - -6.5 to -0.2 ps
     - -37.3 to -23.4 ps
     - fail, 4 ports
   * - SS
     - min
     - 1,243
     - -5.8 to -0.2 ps
     - +18.1 to +29.8 ps
     - fail, 3 ports
   * - FF
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -22.0 to -6.1 ps
     - pass
   * - FF
     - hold
     - 1,135
     - -0.0 to +0.0 ps
     - -18.4 to -6.3 ps
     - pass
   * - FF
     - max
     - 1,243
     - -7.7 to -0.2 ps
     - -24.7 to -14.1 ps
     - fail, 12 ports
   * - FF
     - min
     - 1,243
     - -8.0 to -0.2 ps
     - +7.3 to +17.8 ps
     - fail, 13 ports

Base revision, run release-3 (release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -32.0 to -9.7 ps
     - pass
   * - SS
     - hold
     - 1,125
     - -0.0 to +0.0 ps
     - -29.8 to -10.0 ps
     - pass
   * - SS
     - max
     - 1,243
     - -6.1 to -0.2 ps
     - -32.9 to -21.6 ps
     - fail, 5 ports
   * - SS
     - min
     - 1,243
     - -4.7 to -0.2 ps
     - +17.7 to +27.9 ps
     - pass
   * - FF
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -18.2 to -6.2 ps
     - pass
   * - FF
     - hold
     - 1,125
     - -0.0 to +0.0 ps
     - -17.6 to -6.4 ps
     - pass
   * - FF
     - max
     - 1,243
     - -6.2 to -0.2 ps
     - -21.4 to -12.8 ps
     - fail, 1 port
   * - FF
     - min
     - 1,243
     - -6.3 to -0.2 ps
     - +7.3 to +16.8 ps
     - fail, 2 ports

On release-3's builds, whose output ports each have a driver of their own, the input arcs match the
flat timing within 0.05 ps, and the misses over 5 ps are outputs only: on the final revision 4 and 3
at SS in max and min (worst ``axi_wdata[218]``, -6.5 ps) and 12 and 13 at FF (worst
``axi_wdata[180]``, -8.0 ps); on the base 5 at SS in max (worst ``link_out_data[122]``, -6.1 ps) and
1 and 2 at FF in max and min (worst ``axi_wdata[175]``, -6.3 ps). The check names only the worst
port of each figure. Read from the check's tables, every output over 5 ps in the final revision is
an ``axi_wdata`` bit between ``[142]`` and ``[284]``, and five of them (``[142]``, ``[180]``,
``[191]``, ``[218]`` and ``[266]``) are driven by INVx1 and INVx2 cells 21 to 69 um (Manhattan) from
their pins on the notch's west edge; the others were not looked at one by one. On the base of the
earlier run release-2 the worst, ``link_out_data[117]``, was driven by an INVx1 across 6.7 fF of
wire to its pin (265 ps of slew at SS, 19.3 ps of wire delay), which the view's single table of
delay against the port's load does not follow. The early views moved the tables by -30.0 to -17.7 ps
at SS and -16.9 to -10.4 ps at FF on the final revision, and by -31.4 to -16.6 ps and -16.7 to -9.4
ps on the base. The fault run failed in setup (1,013 ports of the final revision, 1,118 of the
base), hold (1,129 and 1,100), max and min (every output), as it must. At these outputs, time the
paths at the top with the netlist and the SPEF, or allow 8 ps more there. Release 1.2 removes these
misses (below).

Final revision, run release-4 (release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -38.9 to -9.1 ps
     - pass
   * - SS
     - hold
     - 1,135
     - -0.0 to +0.0 ps
     - -32.6 to -9.5 ps
     - pass
   * - SS
     - max
     - 1,243
     - -2.2 to -0.2 ps
     - -34.2 to -22.9 ps
     - pass
   * - SS
     - min
     - 1,243
     - -2.3 to -0.2 ps
     - +20.7 to +30.2 ps
     - pass
   * - FF
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -21.9 to -6.0 ps
     - pass
   * - FF
     - hold
     - 1,135
     - +0.0 to +0.0 ps
     - -18.7 to -6.2 ps
     - pass
   * - FF
     - max
     - 1,243
     - -2.0 to -0.2 ps
     - -19.7 to -13.6 ps
     - pass
   * - FF
     - min
     - 1,243
     - -1.9 to -0.2 ps
     - +11.9 to +17.6 ps
     - pass

Base revision, run release-4 (release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -32.0 to -9.5 ps
     - pass
   * - SS
     - hold
     - 1,125
     - +0.0 to +0.0 ps
     - -29.7 to -9.8 ps
     - pass
   * - SS
     - max
     - 1,243
     - -1.8 to -0.2 ps
     - -33.1 to -21.6 ps
     - pass
   * - SS
     - min
     - 1,243
     - -1.9 to -0.2 ps
     - +19.2 to +29.8 ps
     - pass
   * - FF
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -18.1 to -6.1 ps
     - pass
   * - FF
     - hold
     - 1,125
     - +0.0 to +0.0 ps
     - -17.6 to -6.3 ps
     - pass
   * - FF
     - max
     - 1,243
     - -1.5 to -0.2 ps
     - -19.0 to -12.9 ps
     - pass
   * - FF
     - min
     - 1,243
     - -1.6 to -0.2 ps
     - +11.1 to +17.2 ps
     - pass

On release-4's builds, where every output port whose driver stands 10 um or more from its pin has a
BUFx4 beside the pin, ``make views-check`` passes at both corners on both revisions: every input arc
lies within 0.05 ps of the flat timing and every output within 2.3 ps (worst ``axi_wdata[145]`` on
the final revision, ``axi_wdata[153]`` on the base). The early views moved the tables by -30.8 to
-17.5 ps at SS and -16.9 to -10.4 ps at FF on the final revision, and by -31.4 to -16.5 ps and
-16.9 to -9.5 ps on the base. The fault run failed in setup (1,002 ports of the final revision,
1,117 of the base), hold (1,127 and 1,106), max and min (every output), as it must.

Final revision, run release-6 (release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -38.9 to -9.0 ps
     - pass
   * - SS
     - hold
     - 1,135
     - -0.0 to +0.0 ps
     - -32.5 to -9.4 ps
     - pass
   * - SS
     - max
     - 1,243
     - -2.5 to -0.2 ps
     - -33.9 to -23.1 ps
     - pass
   * - SS
     - min
     - 1,243
     - -2.4 to -0.2 ps
     - +20.8 to +29.9 ps
     - pass
   * - FF
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -21.9 to -6.0 ps
     - pass
   * - FF
     - hold
     - 1,135
     - +0.0 to +0.0 ps
     - -18.5 to -6.2 ps
     - pass
   * - FF
     - max
     - 1,243
     - -2.3 to -0.2 ps
     - -19.5 to -13.8 ps
     - pass
   * - FF
     - min
     - 1,243
     - -2.3 to -0.2 ps
     - +11.9 to +17.6 ps
     - pass

Base revision, run release-6 (release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -32.0 to -9.7 ps
     - pass
   * - SS
     - hold
     - 1,125
     - -0.0 to +0.0 ps
     - -29.7 to -10.0 ps
     - pass
   * - SS
     - max
     - 1,243
     - -1.8 to -0.2 ps
     - -33.2 to -21.6 ps
     - pass
   * - SS
     - min
     - 1,243
     - -1.8 to -0.2 ps
     - +19.2 to +29.8 ps
     - pass
   * - FF
     - setup
     - 1,125
     - -0.0 to +0.0 ps
     - -18.2 to -6.2 ps
     - pass
   * - FF
     - hold
     - 1,125
     - +0.0 to +0.0 ps
     - -17.7 to -6.4 ps
     - pass
   * - FF
     - max
     - 1,243
     - -1.6 to -0.2 ps
     - -18.9 to -12.8 ps
     - pass
   * - FF
     - min
     - 1,243
     - -1.7 to -0.2 ps
     - +11.1 to +17.1 ps
     - pass

On release-6's builds ``make views-check`` passes at both corners on both revisions: every input
arc lies within 0.05 ps of the flat timing and every output within 2.5 ps (worst
``axi_wdata[105]`` on the final revision, ``axi_wdata[131]`` on the base). The early views moved the
tables by -30.4 to -17.4 ps at SS and -16.5 to -10.2 ps at FF on the final revision, and by -31.2 to
-16.5 ps and -16.7 to -9.5 ps on the base. The fault run failed in setup (1,012 ports of the final
revision, 1,113 of the base), hold (1,130 and 1,104), max and min (every output), as it must.

Final revision, run release-8 (release 1.4):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Figure
     - Ports
     - Against flat, no derates
     - Against flat with derates
     - Result
   * - SS
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -40.0 to -9.1 ps
     - pass
   * - SS
     - hold
     - 1,135
     - +0.0 to +0.0 ps
     - -29.9 to -9.4 ps
     - pass
   * - SS
     - max
     - 1,243
     - -1.9 to -0.1 ps
     - -33.3 to -21.6 ps
     - pass
   * - SS
     - min
     - 1,243
     - -2.1 to -0.2 ps
     - +19.4 to +30.0 ps
     - pass
   * - FF
     - setup
     - 1,135
     - -0.0 to +0.0 ps
     - -23.4 to -5.8 ps
     - pass
   * - FF
     - hold
     - 1,135
     - -0.0 to +0.0 ps
     - -17.3 to -6.0 ps
     - pass
   * - FF
     - max
     - 1,243
     - -1.8 to -0.2 ps
     - -19.0 to -12.8 ps
     - pass
   * - FF
     - min
     - 1,243
     - -1.9 to -0.2 ps
     - +11.4 to +17.4 ps
     - pass

On release-8's final revision ``make views-check`` passes at both corners: every input arc lies
within 0.05 ps of the flat timing and every output within 2.1 ps (worst ``axi_wdata[105]``). The
early views moved the tables by -32.0 to -19.2 ps at SS and -17.1 to -10.7 ps at FF. The fault run
failed in setup (1,122 ports), hold (1,109), max and min (every output), as it must.

On release 1.0's builds, ``make views-check`` fails on both corners of both revisions. The input arcs match the flat
timing exactly. The clock-to-output arcs that miss by more than 5 ps are those of the shared output
nets listed under `Liberty views`_ (``link_out_lane_en[1]`` to ``[15]``, ``axi_bready`` and
``axi_rready``, the worst at ``link_out_lane_en``), where the view is early in max and min alike,
and a few more outputs, early by 5 to 9 ps: on the final revision 5 ``axi_wdata`` at SS, and 12
``axi_wdata`` and ``link_in_credit`` at FF; on the base 1 ``axi_wdata``, 1 ``link_out_data`` and,
in min, ``link_in_credit`` at FF. The cause of these smaller misses was not looked into. The early
views moved
the tables by -29.6 to -18.5 ps at SS and -16.8 to -10.5 ps at FF on the final revision, and by
-29.1 to -16.0 ps and -15.5 to -8.9 ps on the base. With the derates of the constraints the flat
earliest arrival lies up to 29.9 ps (SS) and 17.9 ps (FF) before the early view on the final
revision, which is what the early derate at the top must cover. You must time the paths from the
shared output nets with the netlist and the SPEF. The fault run, ``make views-check-fault``, which
compares the FF views with the SS flat timing on the same builds, failed in setup (1,118 ports of
the final revision, 1,099 of the base), hold (1,104 and 1,122), max and min (every output), as it
must.

Before the early views, the min comparison on the final revision of run final-signoff-6 found 1,241
of 1,243 outputs more than 5 ps off, since the late view's earliest clock-to-output equals its
latest.

The scan chain order of the routed design is in ``scan_chains_tree.txt`` of the build folder (chain,
position and flop of each scan link).

Outline and pins
----------------

The die is an L inside a 194.40 x 194.40 um square, with a 95.04 um square notch at the northeast
corner for the memory controller's scheduler. The core is the same L drawn 2.16 um inside each edge
of the die, the notch edges included, so it is a 190.08 um square less a 95.04 um notch (27,098
um2). Measured from the southwest corner of the die, the notch edges lie at x = 99.36 um and
y = 99.36 um. Nothing of the block lies over the notch, neither rows nor power grid.

Each pin sits on the die edge, 0.4 um deep, on the track grid of its layer. The pins of a segment
are spread evenly over it, 3 um clear of its ends, and alternate between two layers. The north edge
and the east edge have no pins.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Layers
     - Pitch, all pins and one layer
   * - west, upper half
     - ``link_in_*`` from the northwest corner down to the middle, credit and framing first, then
       each lane enable followed by its 32 data bits
     - 534
     - M4, M6
     - 171 nm, 342 nm
   * - west, lower half
     - ``link_out_*`` from the middle down to the southwest corner, in the same order
     - 534
     - M4, M6
     - 171 nm, 342 nm
   * - notch edge at x = 99.36 um, facing east
     - from the north edge down to the inner corner, each 4 strobes followed by their 32 data bits,
       then the W controls, ``axi_aw*`` and ``axi_b*``
     - 648
     - M4, M6
     - 137 nm, 275 nm
   * - notch edge at y = 99.36 um, facing north
     - from the inner corner to the east edge, ``axi_ar*``, the R controls and ID, and
       ``axi_rdata`` last
     - 582
     - M5, M7
     - 153 nm, 306 nm
   * - south
     - from the southwest corner, the ``csr_*`` write channel, ``csr_rst_n``, ``clk_csr_en``,
       ``clk``, ``rst_n``, the ``csr_*`` read channel, ``scan_en``, ``scan_mode``, ``scan_in`` and
       ``scan_out``
     - 144
     - M5, M7
     - 1,308 nm, 2,617 nm

The block has 2,442 pins. The flow's pin order file (``flow/pin_order.txt``) gives the exact order of
all bits, and both revisions read it unchanged. The LEF abstract and the final DEF hold the exact
pin shapes. Signals of the block route on M2 to M7, and M8 and M9 over the L carry its power
mesh.

Clocks
------

The block has one clock input, ``clk``. The register clock ``csr_clk`` is made inside it by a clock
gate whose enable is the port ``clk_csr_en``, and the tree is balanced through that gate, so the two
clocks are synchronous and no path between them is asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode
     - Period
     - Definition
   * - ``clk``
     - functional
     - 833.3 ps
     - Port ``clk``, 1.2 GHz.
   * - ``csr_clk``
     - functional
     - 1,666.7 ps
     - Generated clock on ``u_csr_clock_gate.u_icg/GCLK`` with edges 1, 2 and 5 of ``clk``.
   * - ``clk``
     - shift
     - 10 ns
     - Port ``clk``, 100 MHz. ``scan_mode`` holds all clock gates open.

Setup uncertainty is 25 ps and hold uncertainty 8 ps on all clocks. The constraints derate cells
and nets by 5% early and late, and the register file by 10%, because it has only a typical view.

You must drive ``clk_csr_en`` high in every other ``clk`` cycle, in the same cycles in which the
chip's clock controller drives it for the other blocks on the register network, and with no flop
between the controller and the pin. The enable is timed like the other core-clock inputs and must
keep running through both resets. ``csr_clk`` then rises at every ``clk`` rising edge that ends a
cycle with ``clk_csr_en`` high, and is high for the first half of every second ``clk`` cycle. This is
the phase that the register network's AXI4-Lite master must see at the boundary. A flop in the
enable path moves ``csr_clk`` to the opposite phase, and static timing cannot show it, because the
generated clock is declared with fixed edges. The full rule is in the Darbuka-NI interface, section
"Clocking".

The port budgets below count from the mean arrival of ``clk`` at the block's registers, not from the
``clk`` pin. You must therefore treat the ``clk`` pin as a sink with the block's insertion delay, so
that the top's flops on paths to and from the block are clocked at that mean arrival. The register
clock gate is placed so that ``csr_clk`` reaches its registers at the same mean. The figures below
come from ``make clock-report`` on the routed base of the clean run signoff-5 (release 1.0's design)
on both revisions of the clean run release-3 (release 1.1) and on both revisions of the clean run
release-4 (release 1.2) and of the clean run release-6 (release 1.3), and on the final revision of
run release-8 (release 1.4), each with the parasitics that its sign-off extracted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay from the ``clk`` pin
     - SS
     - FF
     - Run
   * - ``clk`` at the registers, range
     - 336.4 to 399.2 ps
     - 195.5 to 231.7 ps
     - signoff-5
   * - ``clk`` at the registers, mean
     - 367.0 ps
     - 214.2 ps
     - signoff-5
   * - ``csr_clk`` at its registers, range
     - 374.8 to 383.5 ps
     - 215.9 to 219.5 ps
     - signoff-5
   * - ``clk`` at the registers, range
     - 347.6 to 423.1 ps
     - 200.2 to 253.1 ps
     - release-3, base
   * - ``clk`` at the registers, mean
     - 383.6 ps
     - 224.3 ps
     - release-3, base
   * - ``csr_clk`` at its registers, range
     - 392.4 to 401.3 ps
     - 225.4 to 229.2 ps
     - release-3, base
   * - ``clk`` at the registers, range
     - 363.4 to 465.1 ps
     - 211.7 to 278.3 ps
     - release-3, final
   * - ``clk`` at the registers, mean
     - 423.1 ps
     - 248.0 ps
     - release-3, final
   * - ``csr_clk`` at its registers, range
     - 426.9 to 433.5 ps
     - 243.3 to 248.3 ps
     - release-3, final
   * - ``clk`` at the registers, range
     - 347.0 to 422.9 ps
     - 200.3 to 253.2 ps
     - release-4, base
   * - ``clk`` at the registers, mean
     - 383.4 ps
     - 224.2 ps
     - release-4, base
   * - ``csr_clk`` at its registers, range
     - 391.8 to 400.5 ps
     - 225.2 to 228.7 ps
     - release-4, base
   * - ``clk`` at the registers, range
     - 361.7 to 465.0 ps
     - 210.7 to 276.0 ps
     - release-4, final
   * - ``clk`` at the registers, mean
     - 421.4 ps
     - 247.1 ps
     - release-4, final
   * - ``csr_clk`` at its registers, range
     - 422.6 to 429.0 ps
     - 241.0 to 245.7 ps
     - release-4, final
   * - ``clk`` at the registers, range
     - 347.8 to 423.4 ps
     - 200.4 to 253.1 ps
     - release-6, base
   * - ``clk`` at the registers, mean
     - 383.5 ps
     - 224.1 ps
     - release-6, base
   * - ``csr_clk`` at its registers, range
     - 393.0 to 401.9 ps
     - 225.8 to 229.6 ps
     - release-6, base
   * - ``clk`` at the registers, range
     - 361.7 to 461.7 ps
     - 210.6 to 276.1 ps
     - release-6, final
   * - ``clk`` at the registers, mean
     - 420.8 ps
     - 246.4 ps
     - release-6, final
   * - ``csr_clk`` at its registers, range
     - 424.1 to 431.1 ps
     - 241.0 to 246.6 ps
     - release-6, final
   * - ``clk`` at the registers, range
     - 340.4 to 425.5 ps
     - 195.2 to 265.5 ps
     - release-8, final
   * - ``clk`` at the registers, mean
     - 395.7 ps
     - 232.2 ps
     - release-8, final
   * - ``csr_clk`` at its registers, range
     - 416.2 to 422.7 ps
     - 234.6 to 240.8 ps
     - release-8, final

The port registers lie within 24.3 ps of the mean at SS and 14.9 ps at FF (signoff-5). In release
1.1 (run release-3) they lie within 31.0 ps at SS and 26.7 ps at FF in the base, and within 39.2 ps
at SS and 27.8 ps at FF in the final revision (the AXI port registers in both), against the 41.7 ps
(5% of the period) that sign-off allows. In release 1.2 (run release-4) they lie within 31.5 ps at
SS and 27.0 ps at FF in the base, and within 39.1 ps at SS and 26.7 ps at FF in the final revision;
the final revision's mean arrival is 38.0 ps later than the base's at SS and 22.9 ps later at FF. In
release 1.3 (run release-6) they lie within 31.2 ps at SS and 26.6 ps at FF in the base, and within
35.9 ps at SS and 23.3 ps at FF in the final revision (the AXI port registers in both); the final
revision's mean arrival is 37.3 ps later than the base's at SS and 22.3 ps later at FF. In the final
revision of release 1.4 (run release-8) they lie within 32.3 ps at SS and 25.3 ps at FF (the AXI
port registers), and its mean arrival is 12.2 ps later than that of release 1.4's base (release
1.3's) at SS and 8.1 ps later at FF. In release 1.1 the final revision's mean arrival is 39.5 ps later than
the base's at SS and 23.7 ps later at FF, so a top that serves both revisions must balance ``clk``
to the revision it holds. Each new routed database changes these figures, and the Liberty views are to carry them.

Resets
------

Both resets are synchronous and active low, and each is captured by a flop at its pin, so the block
acts on a reset one cycle after it changes at the port.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Reset
     - Clock
     - Hold low for
     - Resets
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - Everything on ``clk``, including the registers, counters and, in the final revision, the
       pool. The link and AXI4 ports take no transfer while the logic behind them is in reset. All
       requests in the block are lost without a response.
   * - ``csr_rst_n``
     - ``csr_clk``
     - 2 ``csr_clk`` cycles
     - The AXI4-Lite port logic alone. The register values are kept, link and AXI4 traffic goes on,
       and the access being served is abandoned without a response.

``rst_n`` is the NoC's common core reset. All routers, the network interfaces of all sources, the
Darbuka-NI blocks of all channels and all AXI ports of the memory controllers must be reset by it
and must leave reset in the same ``clk`` cycle, because a reset of one part alone loses packets in
flight or puts credits out of step. The link and AXI4 valid, ready and credit outputs also take
``rst_n`` from the pin directly, so they are low from the first edge that samples it low.

Reset the register network's AXI4-Lite master with ``csr_rst_n``, because it would otherwise wait for
the abandoned response. A register access caught by a core reset is answered with SLVERR. What each
reset does at each port, cycle by cycle, is in the Darbuka-NI interface, section "Resets".

Port budgets
------------

The external delay is the share of each path that lies outside the block. It counts from the mean
clock arrival at the block's registers, which is also the reference that the top must use. For an
input, the top's launching flop, its wire and any logic must bring the signal to the pin within the
external delay after that clock edge. For an output, the top's path from the pin to its capturing
flop, setup included, must fit in the external delay before the next edge. The minimum external
delay is 0 ps everywhere, so an input must not change before the mean clock arrival, and the top's
own paths from the outputs must cover the hold time of their capturing flops.

.. list-table::
   :header-rows: 1
   :widths: 34 12 13 13 28

   * - Ports
     - Clock
     - External
     - Internal
     - Inside the block
   * - ``link_*``
     - ``clk``
     - 400 ps
     - 408 ps
     - pin to input flop, output flop to pin
   * - ``axi_*``
     - ``clk``
     - 300 ps
     - 508 ps
     - pin to flop, flop to pin
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - ``clk``
     - 300 ps
     - 508 ps
     - buffer tree to about 580 load enables
   * - ``csr_*``
     - ``csr_clk``
     - 750 ps
     - 892 ps
     - pin to flop, flop to pin, ``csr_bready`` and ``csr_rready`` to load enables
   * - ``rst_n``, ``clk_csr_en``, ``scan_*``
     - ``clk``
     - 400 ps
     - 408 ps
     - pin to reset flop or to the register clock gate
   * - every port, shift mode
     - ``clk``
     - 4 ns
     - 5,975 ps
     - scan paths

The internal budget is the period less the external delay and the setup uncertainty. All inputs are
driven by a ``BUFx2_ASAP7_75t_R``, the ``link_*`` ports are loaded with 10 fF and the other outputs
with 5 fF. All outputs except the constant AXI4 fields and ``scan_out`` come straight from a flop,
so the block has no path from an input to an output.

The neighbours must also keep the link and AXI4 rules of the Darbuka-NI interface. The upstream
router starts with 8 request-network credits for the block, and the downstream router must have 8
free response-network places after reset and return each within 5 cycles for full rate (section
"Link protocol"). The memory controller must take a W beat before or after its AW, and its AxLOCK,
AxCACHE, AxPROT, AxREGION and user inputs must be tied to their AXI4 defaults (section "AXI4
master").

Supply feed and IR drop
-----------------------

The supply pins of the block are its vertical M9 straps, 1.8 um wide and 1.2 um apart, in VDD and VSS
pairs every 6.48 um. The block is fed from bumps and requires this feed from the chip:

* VDD and VSS bumps alternating on a regular array of 45.36 um pitch (seven M9 strap pairs) in both
  directions,
* a 16 um pad for each bump on the block's M9 straps,
* the array continued over and past the block's edges, as a chip's array is.

Each bump feeds the M9 straps under the part of its pad that lies inside the die. Pads wholly
outside the die are not counted, because the chip's wire from them to the edge is not the block's.
The array's place relative to the block is not known yet, so it is analysed at its nominal place
and moved by half a pitch in x, in y and in both. Sign-off reads the worst case, the array moved
both ways, which puts 6 bumps of each rail on the L.

The limit is a static drop of 3% of each rail at SS (18.9 mV of 0.63 V) from the bumps to any cell
or macro, with each SRAM taken as 3 mW. The block is flat and takes the whole 3% from the pads
down, so any drop ahead of the pads adds to it and must be budgeted by the chip. The table gives
the base revision signed off by run signoff-5 (81.1 mW at SS on the sustained workload), from run
ir-2, which ran ``make ir-offsets`` on that design.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Bump array
     - Bumps
     - VDD drop
     - VSS drop
     - Worst place
   * - nominal
     - 10 + 10
     - 1.88% (11.9 mV)
     - 1.39% (8.7 mV)
     - memory clock buffers
   * - half a pitch in x
     - 8 + 8
     - 1.91% (12.0 mV)
     - 1.68% (10.6 mV)
     - clock buffers
   * - half a pitch in y
     - 7 + 8
     - 1.60% (10.1 mV)
     - 1.49% (9.4 mV)
     - memory clock buffers
   * - half a pitch both ways
     - 6 + 6
     - 2.07% (13.0 mV)
     - 2.08% (13.1 mV)
     - request bank, strobe macro

An earlier array that stopped short of the north edge (sign-off run signoff-2) read 3.53% on VSS
at the request bank. If the chip's bump map leaves no VSS bump near the north end of the request
bank, in the west arm beside the notch, the drop there must be analysed again.

On the final revision's signed-off database of run final-signoff-6 (87.9 mW at SS, 19 SRAMs),
``make ir-offsets REVISION=final`` read the drops below. Its feed points equal the
committed ones at every offset, because both revisions have the same grid. The array moved half a
pitch both ways is again the worst case on both rails.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Bump array, final revision
     - Bumps
     - VDD drop
     - VSS drop
     - Worst place
   * - nominal
     - 10 + 10
     - 1.88% (11.8 mV)
     - 1.51% (9.5 mV)
     - memory clock buffer, register clock tree
   * - half a pitch in x
     - 8 + 8
     - 2.09% (13.2 mV)
     - 1.64% (10.4 mV)
     - register clock tree
   * - half a pitch in y
     - 7 + 8
     - 1.90% (11.9 mV)
     - 1.80% (11.4 mV)
     - register clock tree, a repair buffer
   * - half a pitch both ways
     - 6 + 6
     - 2.08% (13.1 mV)
     - 2.13% (13.4 mV)
     - a clock load cell, memory clock buffer

On the final revision of release 1.1 (run release-3, 87.7 mW at SS), ``make ir-offsets
REVISION=final`` read 1.87% and 1.45% (VDD and VSS) at the nominal place, 1.84% and 1.48% with the
array moved half a pitch in x, 1.77% and 1.73% in y, and 2.07% and 2.09% both ways, again the worst
case on both rails. On the base of that run it read 1.85% and 1.22%, 1.59% and 1.49%, 1.55% and
1.48%, and 2.07% and 2.07%.

On the final revision of release 1.2 (run release-4, 87.8 mW at SS), ``make ir-offsets
REVISION=final`` read 1.95% and 1.45% (VDD and VSS) at the nominal place, 1.84% and 1.50% with the
array moved half a pitch in x, 1.85% and 1.73% in y, and 2.07% and 2.10% both ways, again the worst
case on both rails. On the base of that run it read 1.86% and 1.22%, 1.59% and 1.50%, 1.56% and
1.49%, and 2.07% and 2.09%.

On the final revision of release 1.3 (run release-6, 87.8 mW at SS), ``make ir-offsets
REVISION=final`` read 1.95% and 1.44% (VDD and VSS) at the nominal place, 1.84% and 1.50% with the
array moved half a pitch in x, 1.85% and 1.72% in y, and 2.07% and 2.10% both ways, again the worst
case on both rails. On the base of that run it read 1.86% and 1.22%, 1.60% and 1.49%, 1.56% and
1.49%, and 2.07% and 2.09%.

On the final revision of release 1.4 (run release-8, 87.6 mW at SS), ``make ir-offsets
REVISION=final`` read 1.95% and 1.72% (VDD and VSS) at the nominal place, 2.10% and 1.85% with the
array moved half a pitch in x, 1.88% and 1.57% in y, and 2.07% and 2.10% both ways. Half a pitch
both ways, which sign-off reads, stays the worst case for VSS, and VDD reads 0.03 points more with
the array moved in x alone. Every case is below the 3% limit. The base of release 1.4 is that of
release 1.3.

Scan
----

The block has full scan in 16 chains of 882 or 883 flops each (820 or 821 in the final revision of
release 1.4). ``scan_in[i]`` feeds the first flop of
chain i and the last flop drives ``scan_out[i]`` through a buffer at the pin. The scan flops have
only an inverted output, so the data is inverted once at each flop of a chain. The memories and the
clock gates are outside the chains. The chains are stitched after the clock tree is built, so the
chain order file of the final database, not the RTL, gives the position of each flop.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 1.2 GHz, ``csr_clk`` at 600 MHz
   * - shift
     - 1
     - 1
     - ``clk`` at 100 MHz reaches all flops, all clock gates open

No other setting of ``scan_en`` and ``scan_mode`` is timed. The RTL ties ``scan_out`` low and reads
neither ``scan_en`` nor ``scan_in``, so the scan ports have no effect in RTL simulation.

Pool registers of the final revision
------------------------------------

The pool is off after a core reset. Switch it on only where every source's network interface answers
release requests, as the Darbuka-NI interface requires in section "Reclaim". The registers lie on the
AXI4-Lite port at these byte addresses, with s from 0 to 13.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - Address
     - Register
     - Reset
     - Use
   * - 0x000
     - INFO
     - 0x0801_090E
     - REVISION in bits 23:16 reads 1 in the final revision and 0 in the base.
   * - 0x01C
     - POOL_CTRL
     - 0x0004_4000
     - ENABLE in bit 0. POOL_SIZE (64) and POOL_ALLOT (4) are read-only fields.
   * - 0x020
     - IDLE_TIMEOUT
     - 1024
     - Cycles without a request header before a source is idle, 1 to 65535.
   * - 0x024
     - POOL_LENT
     - 0
     - Credits of the pool lent out.
   * - 0x100 + 4s
     - ALLOT[s]
     - 9
     - Own allotment of source s. Writes get SLVERR while the pool is on.
   * - 0x300 + 4s
     - POOL_CAP[s]
     - 4
     - Largest loan of source s, 0 to 63.
   * - 0x400 + 4s
     - POOL_STATE[s]
     - 0
     - Loan, release flag and idle flag of source s.

To switch the pool on:

#. Write every ALLOT[s] to at most 4.
#. Write 1 to ENABLE. The write gets SLVERR and changes nothing while any allotment is above 4.

To switch it off:

#. Write every POOL_CAP[s] to 0.
#. Wait until POOL_LENT reads 0.
#. Write 0 to ENABLE. The write gets SLVERR and changes nothing unless POOL_LENT is 0 and every cap
   is 0.
#. Raise the allotments again, up to 9.

IDLE_TIMEOUT must be longer than the longest wait of a source for the response to its oldest request
plus the credit round trip. The reset value meets that for a memory latency of 400 cycles. The
timing of each step is in the Darbuka-NI interface, section "Switching the pool on and off".

Open items
----------

* The final revision of release 1.3 and earlier can stop sending responses with the pool on. When
  every source that holds a loan has all its credits inside the block and then goes idle, each is
  asked for its loan again and again, answers 0 each time, and the release requests take every
  outbound flit, so no response leaves (DR-35 in "Darbuka-NI design review"). It takes a response
  wait longer than IDLE_TIMEOUT, about 2,100 cycles at the reset value of 1024 with every source
  busy. Release 1.4's final revision is mended. If you hold an earlier final revision, keep
  IDLE_TIMEOUT above the longest time that the memory controller can hold a response plus the
  credit round trip, as the rule below asks, or leave the pool off.
* ``make views-check`` fails on release 1.0's views at the shared output nets (up to 80 ps), and on
  release 1.1's views by at most 8.0 ps on outputs only; it passes on the views of release 1.2, of
  release 1.3 and of release 1.4's final revision, every port arc within 2.3 ps, 2.5 ps and 2.1 ps
  of the flat timing, as `Checking the views`_ shows.
  With an earlier release's views, time the block's outputs at the top with the netlist and the
  SPEF.
* The sign-off command's notes on closing (section "asap7, at 20,000 cells and more") report hold
  inside a block 4 to 6 ps worse in flat timing at a top than in the block alone; this was not
  measured for Darbuka-NI. In release 1.4's final revision every path ends at +6.0 ps of hold or
  more at FF, which leaves that margin. In its base (release 1.3's) the paths from registers end at
  +6.0 ps at FF, and the paths from input ports keep the hold that the timing ECO rounds leave:
  +0.8 ps at FF and +3.8 ps at TT, on top of the 8 ps hold uncertainty of the constraints. Keep the
  8 ps hold uncertainty when you time the block flat at the top, and time the paths into the block's
  inputs with the Liberty views' hold arcs.
* The final revision's hold cells take 392.5 um2 of their 418 um2 budget in release 1.4 (413.7 um2
  in release 1.3, and 418.3 um2 in run release-7, which failed). Its clk port skew at SS is 32.3 ps
  against the 41.7 ps that sign-off allows.
* The IR drop rests on an assumed bump array. It must be checked against the chip's bump map.
* The register file views are typical only, and the timing figures that involve them are
  estimates. The GDS holds the register files as empty cells.
