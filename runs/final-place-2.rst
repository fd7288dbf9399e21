Second placement of the final revision, run final-place-2
=========================================================

``make REVISION=final build/darbuka_ni_final/4_place.odb`` on the RTL patch of commit fe0e088
(DR-33), on 2026-12-21 with 8 threads, beside other runs (placement took 1,175 s). Run
final-place-1 had missed the clock by 88.1 ps at the prepared loans, on the path from the release
count in the pin register through the checks of ``held`` and ``lent``, the OR of every source's
accepted release, and the loan multiplexer. The fix clears every prepared loan after a release
packet that passed checks 1 to 4, so the loan is prepared from POOL_LENT and ``cap - lent`` alone.

=================================  ==================  ==================
Figure                             final-place-1       final-place-2
=================================  ==================  ==================
synthesized cells                  63,804              62,712
flops                              16,145              16,145
synthesized area with the macros   14,315.4 um2        14,193.1 um2
cells after the scan swap          72,961              70,435
utilization of the L               59.4%               58.5%
setup WNS at SS, ideal clocks      -88.1 ps            -16.3 ps
setup TNS at SS                    -10,842 ps          -77 ps
hold WNS at SS                     +18.5 ps            +18.3 ps
=================================  ==================  ==================

The worst paths now lie in the reorder buffer and the dispatcher, which the base meets at +40.9 ps
when placed at 50.2%::

    Startpoint: u_reorder_buffer.g_source[2].complete_flag_head$_SDFF_PN0_
    Endpoint: u_reorder_buffer.g_lane[0].u_data.read_addr[3]$_DFF_P_
                             -16.3   slack (VIOLATED)

The utilization target of the final revision is derived from this synthesis (section "Final
revision" of the design plan): 58% of the L, within which 58.5% passes, against the requirements'
expected 54%.
