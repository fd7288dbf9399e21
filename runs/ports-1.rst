Output pin buffers, trial ports-1
=================================

On the builds of run release-3 (release 1.1, commit 3047b6e), ``make views-check`` failed on both
revisions by at most 8.0 ps, on outputs only. Trial ports-1 ran on 2026-12-23 on a copy of both
builds, in a checkout and build folder of its own, with the stage that gives far-driven output
ports a buffer beside their pin (``flow/eco_port_buffers.tcl``). It led to commits 46f2a12,
3a33644 and f943b07.

Why the views missed
--------------------

The model writer puts the wire between an output's driver and its pin into the pin's capacitance
and characterises the driver against a lumped load, so a port whose driver stands far from its pin
loses that wire's resistive delay in the view. On release-3's final revision, ``axi_wdata[218]``
is driven by an INVx1 across 13.66 fF of wire; its SS view gives the latest clock-to-output as
561.0 ps, the rise table read at 18.66 fF (13.66 fF of wire and the 5 fF load of the constraints),
and the flat design reads 567.6 ps.

The views check's differences of release-3, read against each output driver's Manhattan distance
from its pin in the routed database (the worse of max and min, and of SS and FF):

==================  =============  ==========  =============  ==========
Driver to pin       Base, ports    Base worst  Final, ports   Final worst
==================  =============  ==========  =============  ==========
under 10 um         629            1.4 ps      661            1.7 ps
10 to 20 um         411            5.2 ps      433            5.2 ps
20 to 30 um         119            4.4 ps      85             6.9 ps
30 to 60 um         80             6.1 ps      57             7.3 ps
60 um and more      4              6.3 ps      7              8.0 ps
==================  =============  ==========  =============  ==========

The drivers are INVx1 (1,168 base, 1,153 final), BUFx2 (73 and 75, among them the buffers of the
shared output nets) and INVx2 (2 and 15); 42 outputs of each revision sit on tie cells.

The stage
---------

After the last timing ECO round, every output port whose driver stands 10 um or more from its pin
gets a BUFx4 at its pin, which drives the port alone. The new cells are legalized with every other
cell locked, and the changed nets are routed again globally and then in detail with the other
wires kept, as in an ECO round. The stage stops with an error if a port is not driven by its buffer
alone, or if a buffer stands further than 20 um from its pin.

Two first forms failed:

* With the limit at 10 um, the stage stopped: the rows within about 10 um of the pins are full of
  input port buffers and flops, and the legalizer moved 459 of the base's 614 buffers 10 to 14 um
  from their pins (the largest displacement 14.0 um). The limit is 20 um.
* One incremental global route of all new nets had not finished after 18 minutes on either
  revision, in the maze routing stage. On the base, ports 0 to 199 and 200 to 499 of the list
  (each routed alone) took 13 s and 107 s in all, and ports 0 to 399 had not finished after 150 s. The stage
  now legalizes and routes 100 ports at a time, each batch about 10 s.

Results on release-3's builds
-----------------------------

The stage ran after the base's second ECO round and after the final revision's second closing
round, the last steps of release-3's flow; fill and GDS followed, then ``signoff run`` with ``--only
logic,layout,decks,timing`` (the function group was not run, since the RTL is unchanged), ``make
targets``, ``make views`` and ``make views-check``.

=========================================  ==============================  ==============================
Figure                                     Base                            Final revision
=========================================  ==============================  ==============================
ports buffered                             614                             582
farthest buffer from its pin               14.1 um (``axi_wdata[178]``)    14.4 um (``axi_wstrb[44]``)
detailed routing of the changed nets       665 s, 0 violations             709 s, 0 violations
placed cells (``make targets``)            56,759, +1.4% from 56,000       71,095, +1.7% from 69,900
utilization of the L, routed               55.7%                           60.6%
setup at SS, sign-off                      +7.9 ps                         +19.3 ps
hold, sign-off                             +1.9 ps                         -0.5 ps (fail)
sign-off checks run                        20 passed, electrical failed    21 passed, slack failed
views check, worst port, SS / FF           -1.9 / -1.7 ps (ok)             -2.1 / -1.9 ps (ok)
=========================================  ==============================  ==============================

``make views-check`` passed on both revisions at both corners: every output within 2.1 ps of the
flat timing (at most 1.9 ps on the base), against 8.0 ps before; the inputs stay within 0.05 ps.

Sign-off found two misses that the stage's routing caused:

* Base, electrical: 321.6 ps of slew at SS at the scan input of ``link_out_data[511]`` against the
  320 ps limit. Its net ``scan_in_net_0``, which had been routed again with the input port nets
  that the ECO routing script unroutes, grew from 26.6 to 29.2 fF of wire. Commit 3a33644 runs the
  slew ECO after the pin buffers in both revisions; commit f943b07 puts it in the place of the
  final revision's slew ECO, which now follows the pin buffers.
* Final revision, slack: hold at FF in shift mode -0.5 ps from ``csr_awvalid`` to
  ``u_csr_port.aw_valid_pin``, whose port net had been routed again. Commit f943b07 moves the pin
  buffers and the slew ECO ahead of the final revision's closing rounds, whose hold passes repair
  such misses.

The base's slew ECO of commit f943b07 then ran on this trial's base build: it split 6 nets with a
load above 300 ps at SS or FF (``scan_in_net_0`` at 321.6 ps among them) and routed 12 nets again
in detail. ``signoff run --only timing,routing`` on the result passed all 9 checks that it ran:
setup at SS +7.9 ps, hold +1.5 ps, worst slew 297.0 ps at SS (``_56980_/A``). The final revision's
new order was not tried on this trial's build; the clean run of commit f943b07 is its test.
