Timing ECO with the unchanged wires kept, run eco-3
===================================================

Run eco-2 ended each of its two rounds by routing the whole design again in detail along the kept
global routes. That moved a few paths by up to 16 ps, so the second round's repairs did not hold at
sign-off (one hold miss of -0.9 ps in signoff-3). Run eco-3 is the ECO stage of the base rebuilt from
the scan stage (run cts-5, the scan_in buffers of commit 3d1dbd2; the tree, repair and global
routing figures equal those of cts-4 and route-2), with the ECO flow of commit 2666b67, on
2026-12-21 with 8 threads. Each round now routes in
detail only the nets that its passes changed, every input port net, and the nets on which an earlier
attempt stopped, with every other wire kept.

Routing only the changed nets
-----------------------------

On eco-2's round 2 database (104 changed nets) the first attempt stopped in its first iteration on
a kept pin without an access point, and the second, with that pin's net unrouted too, converged to
0 markers and then stopped in its connectivity check on a kept input port net::

    [ERROR DRT-1231] Pin u_dispatcher.g_queue\[1\].entry\[27\]$_DFF_P_/D does not have access point
    Error: checkConnectivity break, net axi_rdata[80]

The third attempt, with both nets unrouted, routed clean in 1,738 s. The make rule now repeats an
attempt in a new session with the nets named by either message unrouted, up to five times. The first
attempt of eco-3's round 1 stopped after 40 minutes on the same kind of break at ``axi_rdata[16]``.
Every input meets a buffer at its pin, so the round now unroutes all input port nets before it
routes. Both rounds then routed at the first attempt:

=====  =============  ================  ==========  ==========
Round  Changed nets   Input port nets   Markers     Time
=====  =============  ================  ==========  ==========
1      510            979               0           1,250 s
2      12             1,123             0           1,414 s
=====  =============  ================  ==========  ==========

Rounds
------

Hold before and after each pass on the round's extracted wires, with the buffers inserted:

=====  =====  ======  ======================  ======================
Pass   Mode   Corner  Round 1                 Round 2
=====  =====  ======  ======================  ======================
1      shift  SS      -28.0 to +3.4, 38 and   +11.7, 0
                      37 port buffers
2      shift  TT      -4.4 to +2.2, 14        +6.5, 0
3      shift  FF      -7.1 to +2.0, 166       -0.3 to +2.0, 6
4      func   FF      +2.1, 0                 +2.1, 0
5      func   TT      +6.5, 0                 +6.2, 0
6      func   SS      +11.7, setup +11.1      +10.6, setup +11.1
=====  =====  ======  ======================  ======================

What round 2 found on round 1's new wires is the movement that the kept wiring leaves: setup at SS
and hold at FF in functional mode did not move, hold at TT moved by 0.3 ps, and the worst shift
hold at FF moved by 2.3 ps on a net that round 1 had changed. In eco-2 the same comparison showed
-15.2 ps of setup and -12.2 ps of hold. The hold margin of the ECO stays at 2 ps.
