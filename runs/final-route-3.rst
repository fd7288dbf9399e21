Third clock tree and global routing of the final revision, run final-route-3
============================================================================

``make REVISION=final build/darbuka_ni_final/6_1_grt.odb`` with the RTL patch of commit ba1c8c1
and the placement padding of commits 4ce7151 and 9b1bb1b (10 sites on each side of the 3,072 link
registers and their 128 clock gates), on 2026-12-21 with 8 threads. It was stopped at repair on
the global routes.

The padding is the detailed placer's (``set_placement_padding``), and global placement takes none by
instance, so global placement was that of run final-route-2 (setup -43.2 ps against -43.3 ps at
placement), and the padding acted only when the legalizer moved the table's cells apart.

=========================================  ===============================  ===============================
Step                                       final-route-2                    final-route-3
=========================================  ===============================  ===============================
placed, setup WNS / TNS at SS              -43.3 ps / -732 ps               -43.2 ps / -715 ps
tree built                                 -163.1 ps / -54.1 ns             -137.8 ps / -35.2 ns
after the three repair passes              +10.1 ps, hold +7.2 ps           +10.1 ps, hold +7.8 ps
global routing time                        1,808 s                          1,093 s
global route, before repair                -390.0 ps / -40.5 ns,            -508.8 ps / -105.6 ns,
                                           hold -339.3 ps                   hold -187.2 ps
wire length                                828,221 um                       834,911 um
=========================================  ===============================  ===============================

The worst endpoints are again the group registers of the table's read (``lookup_groups``, up to
-508.8 ps) and the link registers' gated clocks (hold -187.2 ps at ``g_link[98]``). Spreading the
cells after global placement lengthened the read tree's wires instead of relieving it.

Three attempts have now failed on the same cause: the flop-based link table, with 3,072 registers
behind a 128-to-1 read port, does not route at this density within one or two cycles (runs
final-route-1, -2 and -3). The padding was taken out of the flow again. The next attempt moves the
table into a 128 x 64 register file macro of its own, whose read and write ports match the two-step
read and the late write, at the cost of a nineteenth macro against the requirements' 18.
