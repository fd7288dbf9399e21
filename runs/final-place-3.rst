Third placement of the final revision, run final-place-3
========================================================

``make place REVISION=final`` on commit d5bec9f, on 2026-12-21 with 8 threads, beside the clean
run of the base. Runs final-route-1 to -3 had missed the clock by 141 to 509 ps at global route at
the dispatcher's link table, held in 3,072 registers with 128 clock gates and a 128-to-1 read port.
This run holds the table in a register file macro of its own, ``u_dispatcher.u_link_table``, which
``flow/floorplan_link_table.tcl`` places below the request bank's second column from the notch,
pins facing east (floorplan log)::

    floorplan: link table u_dispatcher.u_link_table.u_macro at (64.48, 74.16), pins facing east (5 s)
    floorplan: link table legal (5 s)

=================================  ==================  ==================
Figure                             final-place-2       final-place-3
=================================  ==================  ==================
synthesized cells                  62,712              57,622
flops                              16,145              13,119
clock gates                        not kept            337
macros                             18                  19
synthesized area with the macros   14,193.1 um2        13,277.3 um2
cells after the scan swap          70,435              66,838
utilization of the L               58.5%               54.7%
setup WNS at SS, ideal clocks      -16.3 ps            -82.5 ps
setup TNS at SS                    -77 ps              -4,684 ps
hold WNS at SS                     +18.3 ps            +18.4 ps
=================================  ==================  ==================

The utilization target of the final revision, derived from this synthesis (50% times 13,277.3 um2
over the base's 12,223.2 um2), is 54%, the requirements' figure, and ``make check-floorplan
REVISION=final`` passes every item on this placement, with 19 macros::

    check: utilization ok, 54.7% against 54% (cells 9481 um2, macros 5337 um2, L core 27098 um2)

The worst paths before the clock tree now run from the reorder buffer's complete flags through the
response header merge into ``owed_count`` and the packetizer's release flag, 15 levels of mostly
x1 cells, which the repair passes after the tree size up::

    Startpoint: u_reorder_buffer.g_source[2].complete_flag_head$_SDFF_PN0_
    Endpoint: owed_count[16]$_SDFFE_PN0P_
                             -82.5   slack (VIOLATED)

The scan swap's progress line still says "18 macros", a fixed word of the base's script, whose
change would rebuild the base; the count of this run is 19.
