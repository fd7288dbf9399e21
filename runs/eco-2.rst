Timing ECO in two rounds, run eco-2
===================================

Run eco-1 repaired on the wires of route-1 and then routed its placement afresh, globally and in
detail, which moved slack by a few ps and left 38 hold misses at TT and FF in signoff-2. Run eco-2
is the ECO stage of the placement of run cts-4, on the RTL of commit f7e2b83 with the flow of
commits 2252910 to 5a905c2, on 2026-12-21 with 8 threads. It runs two rounds. Each round extracts
the routed wires, runs the six passes of one mode and one corner each, routes the nets that each
pass changed again globally, and routes the design in detail at its end.

Routing only the changed nets
-----------------------------

The first attempts kept the wires of every unchanged net. On the design of signoff-2 the detailed
router met 1.9 million markers in its first pass and stopped::

    Completing 100% with 1917228 violations.
    Error: checkConnectivity break, net axi_araddr[30]

The ECO passes had extracted the wires in the session that then wrote the database, and
``extract_parasitics`` drops the detailed router's patches (the database shrank from 152.5 MB to
135.0 MB). With the extraction in a session of its own, the same repair routed with 88 markers
after the first pass, but the second pass stopped on a kept net::

    [ERROR DRT-1231] Pin u_link_rx.pin_data\[226\]$_DFF_P_/D does not have access point

On this run's first round, with the signal nets of the changed cells' neighbours (5,138 nets)
unrouted as well, the router again stopped on DRT-1231 after 19 minutes, and the repeat in the same
session, with that net unrouted, ended with DRT-0206 (a broken connectivity check) and 3,557
markers after four passes. The round now removes every signal wire and routes the design in detail
along the global routes, which the passes changed only for the nets that they touched.

Rounds
------

Hold before and after each pass, as the pass reads it on the round's extracted wires, and the hold
buffers that it inserted:

=====  =====  ======  ==================  ==================
Pass   Mode   Corner  Round 1             Round 2
=====  =====  ======  ==================  ==================
1      shift  SS      -33.6 to +4.2, 36   -12.2 to +9.5, 2
2      shift  TT      -5.8 to +2.8, 6     -1.2 to +6.3, 2
3      shift  FF      -5.6 to +2.0, 158   -0.1 to +2.1, 18
4      func   FF      +2.0, 0             +1.1 to +2.0, 30
5      func   TT      +6.2, 0             +6.3, 0
6      func   SS      +7.9, setup +12.7   +12.9, setup -15.2
                                          to +12.7
=====  =====  ======  ==================  ==================

The first pass of round 1 also buffered 37 ports whose net fed other cells. Round 1 changed 478
nets and was routed in detail in 2,637 s with no violations. On its new wires, round 2 found 2
endpoints at -12.2 ps in shift mode at SS, on paths whose wires the new routing had lengthened, and
a handful within 1.2 ps of zero at TT and FF: routing the whole design again, even along the same
global routes, moves the slack of a few paths by up to about 16 ps.

In functional mode at SS the second round found setup at -15.2 ps on the first round's wires (the
first round had left +12.7 ps), and repaired it to +12.7 ps. Round 2 changed 104 nets, and its
detailed routing took 3,062 s with no violations and no antenna repair. Fill followed.

Sign-off run signoff-3 judged the result: one hold miss of -0.9 ps at FF in both modes, on the input
path ``link_in_data[150]`` to ``u_link_rx.pin_data[150]``, which the second round had left at
+2.0 ps or better on its own wires. The flow's figure on a round's wires and sign-off's agree, as
in eco-1, so what remains is the movement that the round's own detailed routing brings. An ECO
routing that keeps the unchanged wires would remove it; the hold margin of 2 ps does not cover it.

==========================  ==================  ==================
Figure                      eco-1               eco-2
==========================  ==================  ==================
hold cells, make targets    7,139, 728.6 um2    2,511, 243.8 um2
placed cells                60,365              55,928
utilization of the L        57.1%               55.4%
sign-off hold misses        38, -8.6 ps         1, -0.9 ps
==========================  ==================  ==================

Not run: a third round, which the remaining miss would call for.
