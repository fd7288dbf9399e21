First placement of the final revision, run final-place-1
========================================================

``make REVISION=final build/darbuka_ni_final/4_place.odb`` on commit fbccfbc (RTL and bench patches
of 2026-12-21 08:58), on 2026-12-21 with 8 threads: the base's synthesis, floorplan, power grid,
pin order and placement scripts on the patched copy of the sources. It decides the final
revision's size and whether its logic meets the clock before the tree.

=================================  ==================  ==================
Figure                             Base (cts-4)        Final
=================================  ==================  ==================
synthesized cells                  47,336              63,804
flops                              14,122              16,145
clock gates                        417                 463
synthesized area with the macros   12,223.2 um2        14,315.4 um2
cells after the scan swap          53,862              72,961
utilization of the L               50.2%               59.4%
setup WNS at SS, ideal clocks      +40.9 ps            -88.1 ps
setup TNS at SS                    0 ps                -10,842 ps
=================================  ==================  ==================

The pool adds 16,468 cells (34.8%) against the 8% of the requirements and the plan's recounted
10,485. Most of it is in the credit counters, about 960 gates a source against the plan's 400: the
owed sums widened to 8 bits with their owed - 15 set, the 16-bit idle timers and compares, three
loan candidates, the reclaim compares and the count asked. The linked lists add about 3,800 gates
to the dispatcher. At 59.4% the placed design is 5.4 points above the specification's 54%, and
``make REVISION=final check-floorplan`` fails its utilization (51% to 57%); every other floorplan
check passes, the 2,442 pins keep their sides, and ``signoff --early`` passes (placement, sdc,
constrained, exceptions).

The worst paths all end at the prepared loans, 24 cells after the flops of the release count (wires
estimated from placement, ideal clocks)::

    Startpoint: release_count[1]$_DFF_P_
    Endpoint: u_credit_counters.g_source[4].loan[4]$_SDFF_PP0_
      57.7   57.7 v release_count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...    (five buffers, then the loan sums)
      20.5  870.5 v _081908_/Y (AO21x1_ASAP7_75t_SL)
           789.6   data required time
           -80.9   slack (VIOLATED)

The fifteen worst endpoints are all ``loan`` bits, from -70.8 to -80.9 ps. The loan must be
prepared from registers one stage earlier, or its candidates narrowed, before the final revision
goes on to the clock tree. Not run: the tree, routing and sign-off of the final revision.
