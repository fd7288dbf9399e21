Fifth sign-off of the final revision, run final-signoff-5 (and the stopped run final-signoff-4)
===============================================================================================

Run final-signoff-4
-------------------

``make signoff-revision REVISION=final RECORD=1 CORES=8`` in a fresh clone with an empty build
folder (``/var/cache``, the locked limits beside it), started on 2026-12-21 at 23:07 UTC at commit
c394e0d. It rebuilt the final revision from its RTL patch to the detailed routing; the clone moved
to commits a6d141d, 26849c4 and 4e6a59a while it ran, and the make was started again from the clock
ECO at each of the last two, since each changed that stage (the stages before it kept their
stamps). At 4e6a59a the first ECO round started from -84.0 ps of setup at SS: a leaf of the
register port's counters, hung on a memory clock tree net that feeds clock gates, came 77 ps before
the mean. The second round started from -27.5 ps and repaired to +9.3 ps, and the run was stopped
in its detailed routing, since the working checkout had a better start by then (commit 3f2a830).
It reached no sign-off.

Run final-signoff-5
-------------------

``make final REVISION=final`` and then ``make signoff-revision REVISION=final CORES=6`` in the
working checkout at commit 3f2a830, on 2026-12-22, from the detailed routing ``6_2_route.odb`` of the
clean run final-signoff-1 (the stage stamps up to it equal). The clock ECO moved 158 branches and
delayed 106, repaired slew and capacitance with a 10% margin, and was followed by three ECO rounds
with a setup margin of 20 ps and fill. Sign-off ended SIGNOFF FAIL on electrical (slew) and record
(28 checks passed). The own checks did not run: their make would have rebuilt the design for commit
0a58ee6, and was stopped.

=================  ==========  ==========
Mode and corner    Setup       Hold
=================  ==========  ==========
func, SS           +11.5 ps    +4.7 ps
func, TT           +150.2 ps   +3.8 ps
func, FF           +211.8 ps   +2.1 ps
shift, SS          +5.47 ns    +4.7 ps
shift, TT          +5.62 ns    +3.8 ps
shift, FF          +5.70 ns    +2.1 ps
=================  ==========  ==========

TNS is 0 in every mode and corner. The ECO rounds' own figures at SS: the first round repaired
setup from -49.1 ps to +20.0 ps; the second started from -27.8 ps (its detailed routing had taken
48 ps, mostly at a gate clone of repair_timing, ``clone17946``, whose new net carried no extracted
wire when it was sized) and repaired to +20.0 ps; the third started from +10.6 ps and repaired to
+20.1 ps. The flow's own extraction of the final routing read +11.5 ps, as sign-off did.

The other figures: port skew 33.8 ps at SS (limit 41.7 ps, 0 of 2,279 port registers over, the
worst ``axi_wdata[314]`` at 375.3 ps against a mean of 409.2 ps), clock skew 95.4 ps, power 87.9 mW
at SS (59.6 mW in the SRAMs), IR drop 2.13% (sign-off's worst rail with the committed feed points),
70,052 placed cells, capacitance at most 11.1 fF, frozen comparison with the base 4 of 4, DRC, LVS,
routing, equivalence, bench, coverage and mutants pass.

Slew misses at 9 pins at SS (worst ``link_out_data[261]/D`` 338.8 ps), 8 at TT and 16 at FF (worst
``_89915_/B`` 339.9 ps): the same two nets as in run final-signoff-3, the BUFx10 ``place13128``
with 60 loads and the 84 um net from ``place10122`` into ``link_out_data[261]``. The clock ECO's
``repair_design`` with a 10% margin did not take them, since it judges slew on its own wire
estimate. Record fails because ``runs/signoff.csv`` holds the setup of run final-signoff-1.

Commit 0a58ee6 adds ``flow/eco_slew.tcl`` after the third round: on this design it splits those two
nets (4 nets changed), whose detailed routing then runs as in an ECO round. Its log prints setup and
hold figures read with the SS and FF libraries loaded together (SS setup -70.6 ps, hold -93.7 ps on
the design that sign-off passes), which are the artefact of two corners in one session that the
flow's notes describe, not figures of the design.
