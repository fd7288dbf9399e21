Clean sign-off run signoff-6 of the base revision
=================================================

``make signoff-revision REVISION=base RECORD=1 CORES=8`` in the fresh clone of run final-signoff-4
(``/var/cache``, empty build folder, the locked limits beside it), started on 2026-12-21 at 23:52
UTC at commit a6d141d, beside the final revision's build in the same clone and a build in the
working checkout on the same 15 cores. The clone moved to later commits while the run went on;
none of them changes a stage input of the base (``make stamps``), and the base's make read the
same scripts at every stage.

It rebuilt the base from the RTL to the GDS in 75 minutes and started the sign-off command. Its
make was then stopped by mistake (a ``pkill`` meant for the working checkout's own-check target
matched the recipe's shell); the sign-off command, already running, went on to its end on its own
at 01:26 UTC, and ``make own-checks REVISION=base`` was run afterwards on the same build.

==============================  ===========================================
Item                            Value
==============================  ===========================================
wall time                       1 h 35 min from the start to the end of the
                                sign-off command (1 h 17 min of it measured
                                by ``/usr/bin/time`` up to the stop); the own
                                checks took about 12 minutes more
peak memory                     13.2 GB (up to the stop)
verdict                         SIGNOFF PASS, 28 checks passed
not applicable                  frozen, antenna, rebuilt, levels, faults,
                                record (written with ``--record``)
own checks                      all pass
==============================  ===========================================

=====================  ==========  ==========
Mode and corner        Setup       Hold
=====================  ==========  ==========
func, SS               +10.1 ps    +12.8 ps
func, TT               +145.3 ps   +5.4 ps
func, FF               +194.5 ps   +1.1 ps
shift, SS              +5.53 ns    +12.3 ps
shift, TT              +5.66 ns    +5.4 ps
shift, FF              +5.74 ns    +2.1 ps
=====================  ==========  ==========

TNS is 0 in every mode and corner. The other figures: slew at most 290 ps (limit 320),
capacitance at most 14.5 fF, port skew 23.5 ps at SS (limit 41.7), clock skew 63.4 ps, power 81.1
mW at SS (56.5 mW in the SRAMs), IR drop 2.08% (sign-off's worst rail, with the committed feed
points), 55,917 placed cells. The own checks: scan shift through 16 chains of 882 and 883 flops
with 0 mismatches, both four-state simulations, the floorplan check (50.2% of the L placed, 18
macros), ``make targets`` (SLVT 5.6%, 55,917 placed cells against the plan's 56,000: synthesized
44,549, tie 1,218, port buffers 1,178, tree 4,249, repair 3,278, hold 1,445; 55.4% of the L
routed; 2,484 hold buffers, 241.1 um2 of 418: scan links 869, input ports 1,284, register to
register 331) and ``make clock-report`` (clk at SS from 336.0 to 399.3 ps, mean 367.1 ps).

The figures differ from those of run signoff-5 by a few ps, with the same stage inputs: setup at
SS +10.1 ps against +8.2 ps, hold at FF +1.1 ps against +2.1 ps; where the two builds first
differ was not looked into. ``runs/signoff.csv`` holds the
figures of this run for the base.
