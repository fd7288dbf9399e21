Fourth clock tree and global routing of the final revision, run final-route-4
=============================================================================

``make route REVISION=final`` on the placement of run final-place-3 (commit d5bec9f, the link table
in a register file macro of its own), on 2026-12-21 with 8 threads, beside the clean run of the
base. The figures are the flow's own, at SS, from the stage logs.

=========================================  ===============================  ===============================
Step                                       final-route-3 (flop table)       final-route-4 (macro table)
=========================================  ===============================  ===============================
placed, setup WNS / TNS at SS              -43.2 ps / -715 ps               -82.5 ps / -4,684 ps
tree built                                 -137.8 ps / -35.2 ns             -225.5 ps / -39.2 ns
after the three repair passes              +10.1 ps, hold +7.8 ps           +10.0 ps, hold +10.7 ps
global routing time                        1,093 s                          143 s
global route, before repair                -508.8 ps / -105.6 ns,           -213.4 ps / -53.9 ns,
                                           hold -187.2 ps                   hold -34.7 ps
global route, after repair                 not run (stopped)                +1.0 ps, hold +2.0 ps
overflow                                   0                                0
wire length                                834,911 um                       733,761 um
=========================================  ===============================  ===============================

Global routing uses 31.3% of the resources of M2 to M7 (M2 46.8%, M3 42.7%, M4 35.9%, M5 18.9%,
M6 35.6%, M7 3.8%) with no overflow on any layer, against 25.4% for the base (run route-1); it took
143 s instead of 1,093 s. The congestion map of this database is
``doc/figures/final_congestion_route4.png``.

Before repair the worst endpoints were the link output registers ``link_out_data[297..375]``
(-213.4 ps), fed from the reorder bank across the south arm, and the worst hold endpoints scan and
data inputs of the reorder buffer's read registers (-34.7 ps). Repair on the global routes found
1,076 setup endpoints, inserted 181 buffers, resized 968 cells (771 of them by threshold voltage)
and inserted 91 hold buffers, which left +1.0 ps of setup and +2.0 ps of hold at SS. With timing
met and no overflow, the run went on to detailed routing, the ECO rounds and fill.

Run final-route-1 had missed by 141.1 ps after the same repair at the flop table; the register file
moved the table out of the routing, as planned after run final-route-3.
