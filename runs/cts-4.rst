Placement and clock tree with port buffers and leaf-ordered chains, run cts-4
=============================================================================

Runs cts-3 and eco-1 inserted 7,139 hold cells (728.6 um2), against the 418 um2 that the design
plan sets aside. ``make targets`` sorts them by the path that they delay: 5,391 on scan links,
1,438 on input ports and 312 between registers. Two causes:

- The chains were stitched by place before the tree existed, so only 23% of the links joined two
  flops on the same clock leaf. A link between leaves sees up to the tree's skew, and the shift
  paths have no logic to absorb it.
- The input budgets count from the mean clock arrival, and the port registers on the west edge are
  clocked up to 33 ps after it. Hold repair put a chain of HB4 cells in front of each such register.

Run cts-4 placed the RTL of commit f7e2b83 afresh with the flow of commits eb74407 to 2252910, on
2026-12-21 with 8 threads, with three changes:

- Every input port meets a buffer of its own from placement on (``buffer_ports``, with
  ``insert_buffer`` for any port that it skips), which closes the port buffer check at its cause.
- The tree stage stitches the chains again once the tree is built: the flops are sorted by leaf,
  the leaves by their centres, each chain runs up the west half of its strip and down the east
  half, and within a leaf the nearest flop comes next. Each ``scan_out`` gets a buffer at its pin.
- Before hold repair, each input port buffer is swapped for the shortest HB cell that covers its
  port's hold miss, as long as the setup margin holds.

A first version sorted each leaf's flops by row. On the tree of cts-3 it gave 63% more chain wire
than stitching by place, and the links loaded functional nets enough to cost 24 ps of setup (-36.5 ps
against -12.7 ps after the tree). Taking the nearest flop of the leaf next gave 25% more wire and
-11.9 ps, and is what ran.

====================================  ===================  ===================
Figure                                cts-3                cts-4
====================================  ===================  ===================
utilization of the L after placement  49.9%                50.2%
chain links within one leaf           3,265 of 14,106      12,047 of 14,106
setup after the tree, SS              -12.7 ps             -28.4 ps
hold endpoints, SS pass               3,567                474
hold buffers, SS pass                 3,655                474
port buffers swapped, SS / FF pass    none                 591 / 746
hold buffers, FF pass                 3,074                744
setup and hold after repair, SS       +10.3 ps, +7.7 ps    +14.4 ps, +8.4 ps
setup and hold on global routes, SS   +10.2 ps, +2.6 ps    +10.1 ps, +4.3 ps
====================================  ===================  ===================

The mean ``clk`` arrival at the registers was 373.7 ps at SS with wires estimated from placement
(382.8 ps in cts-3). The tree itself was not changed, so its insertion delay and the memory clock
leads stand as before. After the FF pass, 113 input ports still missed hold with an HB4 cell at the
pin, and hold repair added buffers at their registers.

Detailed routing of this placement took 2,561 s and ended with no violations. Its log was cut short
at 06:36, when ``make targets`` without ``CHECK_ODB`` started a second routing of the same database
into the same log. That second run was stopped within a minute, and the routed database is the
first run's.
