Darbuka-NI integration notes
============================

Darbuka-NI is the target network interface of one HBM3E channel, and the accelerator carries 64 of
them. Each block takes 512-bit request flits from the NoC link on its west edge, issues them to the
memory controller's scheduler in the notch over a 512-bit AXI4 master port, and returns responses on
the same link. It runs on one 1.2 GHz clock in ASAP7, with a 600 MHz AXI4-Lite register port gated
from that clock. What the block does at its ports and registers is specified in the Darbuka-NI
interface. These notes give what you need to place it in the chip.

Revisions and status
--------------------

The block comes in two revisions with the same outline, pins and pin order. The base revision
(REVISION 0 in INFO) gives each source a fixed share of the request buffer. The final revision
(REVISION 1) can turn half of that buffer into a pool of credits lent to active sources, and it is
the one that tapes out. With its pool off, the final revision behaves as the base does.

Neither revision is signed off. The last full sign-off run of the base, signoff-3 on the routed base
of runs cts-4 and eco-2, ended SIGNOFF FAIL on two items, each with its figure and cause in
``signoff/pending``:

* one hold endpoint at -0.9 ps at FF in both modes, the input path ``link_in_data[150]`` to
  ``u_link_rx.pin_data[150]``,
* two scan inputs, ``scan_in[2]`` and ``scan_in[6]``, that meet a scan flop without a buffer.

Every other check of signoff-3 passes, the IR drop among them, and so do the project's own checks.

The final revision's RTL and testbench changes are patches on the frozen base, which make applies to
a copy of the sources when you set ``REVISION=final``. Its bench passes, and its first placement
(run final-place-1) fills 59.4% of the L and misses setup by 88 ps before the tree, so none of its
routed timing, power or layout figures exist. Its pins keep the base's sides and order there.

Hand-off views
--------------

The hand-off views that the top needs are not built yet. A target ``make views`` is planned and does
not exist. It is to write, for each revision:

* the GDS,
* a LEF abstract with the L outline, the pins, the routing obstructions and the supply pins on M9,
* Liberty views at SS, TT and FF, each written in a session of its own from an SDC without
  ``set_driving_cell``,
* the gate-level netlist,
* a SPEF for each corner,
* an SDC for each mode.

Today make builds the views below. Add ``REVISION=final`` to build the final revision into
``build/darbuka_ni_final/`` instead of ``build/darbuka_ni/``. The stages of the recorded runs add up
to about three hours on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - View
     - Command
     - Notes
   * - GDS (``6_final.gds``)
     - ``make gds``
     - Streamed by KLayout from the final DEF. The 18 register files are empty cells named
       ``fakeregfile_128x64``, because the kit has no layout for them.
   * - netlist and DEF (``6_final.v``, ``6_final.def``)
     - ``make final``
     - Routed, after the ECO rounds and fill.
   * - scan chain order (``scan_chains_tree.txt``)
     - ``make cts``
     - Chain, position and flop of each scan link.
   * - SDC (``constraints/func.sdc``, ``constraints/shift.sdc``)
     - committed
     - Block-level constraints. They read ``/opt/signoff/sdc.tcl`` for the mean clock arrival, so
       they load only where the sign-off command is installed, and they set a driving cell on all
       inputs.

The flow extracts the routed wires at the start of each ECO round, but that SPEF is of the wiring
before the round and is not a hand-off view.

Outline and pins
----------------

The die is an L inside a 194.40 x 194.40 um square, with a 95.04 um square notch at the northeast
corner for the memory controller's scheduler. The core is the same L drawn 2.16 um inside each edge
of the die, the notch edges included, so it is a 190.08 um square less a 95.04 um notch (27,098
um2). Measured from the southwest corner of the die, the notch edges lie at x = 99.36 um and
y = 99.36 um. Nothing of the block lies over the notch, neither rows nor power grid.

Each pin sits on the die edge, 0.4 um deep, on the track grid of its layer. The pins of a segment
are spread evenly over it, 3 um clear of its ends, and alternate between two layers. The north edge
and the east edge have no pins.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Layers
     - Pitch, all pins and one layer
   * - west, upper half
     - ``link_in_*`` from the northwest corner down to the middle, credit and framing first, then
       each lane enable followed by its 32 data bits
     - 534
     - M4, M6
     - 171 nm, 342 nm
   * - west, lower half
     - ``link_out_*`` from the middle down to the southwest corner, in the same order
     - 534
     - M4, M6
     - 171 nm, 342 nm
   * - notch edge at x = 99.36 um, facing east
     - from the north edge down to the inner corner, each 4 strobes followed by their 32 data bits,
       then the W controls, ``axi_aw*`` and ``axi_b*``
     - 648
     - M4, M6
     - 137 nm, 275 nm
   * - notch edge at y = 99.36 um, facing north
     - from the inner corner to the east edge, ``axi_ar*``, the R controls and ID, and
       ``axi_rdata`` last
     - 582
     - M5, M7
     - 153 nm, 306 nm
   * - south
     - from the southwest corner, the ``csr_*`` write channel, ``csr_rst_n``, ``clk_csr_en``,
       ``clk``, ``rst_n``, the ``csr_*`` read channel, ``scan_en``, ``scan_mode``, ``scan_in`` and
       ``scan_out``
     - 144
     - M5, M7
     - 1,308 nm, 2,617 nm

The block has 2,442 pins. The flow's pin order file (``flow/pin_order.txt``) gives the exact order of
all bits, and both revisions read it unchanged. The final DEF holds the exact pin shapes until the
LEF abstract exists. Signals of the block route on M2 to M7, and M8 and M9 over the L carry its power
mesh.

Clocks
------

The block has one clock input, ``clk``. The register clock ``csr_clk`` is made inside it by a clock
gate whose enable is the port ``clk_csr_en``, and the tree is balanced through that gate, so the two
clocks are synchronous and no path between them is asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode
     - Period
     - Definition
   * - ``clk``
     - functional
     - 833.3 ps
     - Port ``clk``, 1.2 GHz.
   * - ``csr_clk``
     - functional
     - 1,666.7 ps
     - Generated clock on ``u_csr_clock_gate.u_icg/GCLK`` with edges 1, 2 and 5 of ``clk``.
   * - ``clk``
     - shift
     - 10 ns
     - Port ``clk``, 100 MHz. ``scan_mode`` holds all clock gates open.

Setup uncertainty is 25 ps and hold uncertainty 8 ps on all clocks. The constraints derate cells
and nets by 5% early and late, and the register file by 10%, because it has only a typical view.

You must drive ``clk_csr_en`` high in every other ``clk`` cycle, in the same cycles in which the
chip's clock controller drives it for the other blocks on the register network, and with no flop
between the controller and the pin. The enable is timed like the other core-clock inputs and must
keep running through both resets. ``csr_clk`` then rises at every ``clk`` rising edge that ends a
cycle with ``clk_csr_en`` high, and is high for the first half of every second ``clk`` cycle. This is
the phase that the register network's AXI4-Lite master must see at the boundary. A flop in the
enable path moves ``csr_clk`` to the opposite phase, and static timing cannot show it, because the
generated clock is declared with fixed edges. The full rule is in the Darbuka-NI interface, section
"Clocking".

The port budgets below count from the mean arrival of ``clk`` at the block's registers, not from the
``clk`` pin. You must therefore treat the ``clk`` pin as a sink with the block's insertion delay, so
that the top's flops on paths to and from the block are clocked at that mean arrival. The register
clock gate is placed so that ``csr_clk`` reaches its registers at the same mean. The figures below
come from ``make clock-report`` on the routed base of run eco-2, with the parasitics that sign-off
run signoff-3 extracted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay from the ``clk`` pin
     - SS
     - FF
     - Run
   * - ``clk`` at the registers, range
     - 318.7 to 391.5 ps
     - 183.3 to 230.9 ps
     - signoff-3
   * - ``clk`` at the registers, mean
     - 361.4 ps
     - 211.3 ps
     - signoff-3
   * - ``csr_clk`` at its registers, range
     - 370.7 to 380.2 ps
     - 213.8 to 217.6 ps
     - signoff-3

The port registers lie within 21.6 ps of the mean at SS and 19.5 ps at FF (signoff-3), against the
41.7 ps (5% of the period) that sign-off allows. Each new routed database, and the final revision's
first, changes these figures, and the Liberty views are to carry them.

Resets
------

Both resets are synchronous and active low, and each is captured by a flop at its pin, so the block
acts on a reset one cycle after it changes at the port.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Reset
     - Clock
     - Hold low for
     - Resets
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - Everything on ``clk``, including the registers, counters and, in the final revision, the
       pool. The link and AXI4 ports take no transfer while the logic behind them is in reset. All
       requests in the block are lost without a response.
   * - ``csr_rst_n``
     - ``csr_clk``
     - 2 ``csr_clk`` cycles
     - The AXI4-Lite port logic alone. The register values are kept, link and AXI4 traffic goes on,
       and the access being served is abandoned without a response.

``rst_n`` is the NoC's common core reset. All routers, the network interfaces of all sources, the
Darbuka-NI blocks of all channels and all AXI ports of the memory controllers must be reset by it
and must leave reset in the same ``clk`` cycle, because a reset of one part alone loses packets in
flight or puts credits out of step. The link and AXI4 valid, ready and credit outputs also take
``rst_n`` from the pin directly, so they are low from the first edge that samples it low.

Reset the register network's AXI4-Lite master with ``csr_rst_n``, because it would otherwise wait for
the abandoned response. A register access caught by a core reset is answered with SLVERR. What each
reset does at each port, cycle by cycle, is in the Darbuka-NI interface, section "Resets".

Port budgets
------------

The external delay is the share of each path that lies outside the block. It counts from the mean
clock arrival at the block's registers, which is also the reference that the top must use. For an
input, the top's launching flop, its wire and any logic must bring the signal to the pin within the
external delay after that clock edge. For an output, the top's path from the pin to its capturing
flop, setup included, must fit in the external delay before the next edge. The minimum external
delay is 0 ps everywhere, so an input must not change before the mean clock arrival, and the top's
own paths from the outputs must cover the hold time of their capturing flops.

.. list-table::
   :header-rows: 1
   :widths: 34 12 13 13 28

   * - Ports
     - Clock
     - External
     - Internal
     - Inside the block
   * - ``link_*``
     - ``clk``
     - 400 ps
     - 408 ps
     - pin to input flop, output flop to pin
   * - ``axi_*``
     - ``clk``
     - 300 ps
     - 508 ps
     - pin to flop, flop to pin
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - ``clk``
     - 300 ps
     - 508 ps
     - buffer tree to about 580 load enables
   * - ``csr_*``
     - ``csr_clk``
     - 750 ps
     - 892 ps
     - pin to flop, flop to pin, ``csr_bready`` and ``csr_rready`` to load enables
   * - ``rst_n``, ``clk_csr_en``, ``scan_*``
     - ``clk``
     - 400 ps
     - 408 ps
     - pin to reset flop or to the register clock gate
   * - every port, shift mode
     - ``clk``
     - 4 ns
     - 5,975 ps
     - scan paths

The internal budget is the period less the external delay and the setup uncertainty. All inputs are
driven by a ``BUFx2_ASAP7_75t_R``, the ``link_*`` ports are loaded with 10 fF and the other outputs
with 5 fF. All outputs except the constant AXI4 fields and ``scan_out`` come straight from a flop,
so the block has no path from an input to an output.

The neighbours must also keep the link and AXI4 rules of the Darbuka-NI interface. The upstream
router starts with 8 request-network credits for the block, and the downstream router must have 8
free response-network places after reset and return each within 5 cycles for full rate (section
"Link protocol"). The memory controller must take a W beat before or after its AW, and its AxLOCK,
AxCACHE, AxPROT, AxREGION and user inputs must be tied to their AXI4 defaults (section "AXI4
master").

Supply feed and IR drop
-----------------------

The supply pins of the block are its vertical M9 straps, 1.8 um wide and 1.2 um apart, in VDD and VSS
pairs every 6.48 um. The block is fed from bumps and requires this feed from the chip:

* VDD and VSS bumps alternating on a regular array of 45.36 um pitch (seven M9 strap pairs) in both
  directions,
* a 16 um pad for each bump on the block's M9 straps,
* the array continued over and past the block's edges, as a chip's array is.

Each bump feeds the M9 straps under the part of its pad that lies inside the die. Pads wholly
outside the die are not counted, because the chip's wire from them to the edge is not the block's.
The array's place relative to the block is not known yet, so run ir-1 analysed it at its nominal
place and moved by half a pitch in x, in y and in both. Sign-off reads the worst case, the array
moved both ways, which puts 6 bumps of each rail on the L.

The limit is a static drop of 3% of each rail at SS (18.9 mV of 0.63 V) from the bumps to any cell
or macro, with each SRAM taken as 3 mW. The block is flat and takes the whole 3% from the pads
down, so any drop ahead of the pads adds to it and must be budgeted by the chip. Run ir-1 ran on
the routed base of run signoff-2 (81.3 mW at SS on the sustained workload). On the routed base of
run eco-2 (81.0 mW), sign-off run signoff-3 read 2.06% on VDD and 2.08% on VSS with the array moved
half a pitch both ways.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Bump array
     - Bumps
     - VDD drop
     - VSS drop
     - Worst place
   * - nominal
     - 10 + 10
     - 1.91% (12.0 mV)
     - 1.64% (10.3 mV)
     - memory clock buffer, ``csr_clk`` tree
   * - half a pitch in x
     - 8 + 8
     - 1.91% (12.0 mV)
     - 1.74% (11.0 mV)
     - ``csr_clk`` tree
   * - half a pitch in y
     - 7 + 8
     - 1.73% (10.9 mV)
     - 1.48% (9.3 mV)
     - request bank
   * - half a pitch both ways
     - 6 + 6
     - 2.06% (13.0 mV)
     - 2.07% (13.1 mV)
     - request bank
   * - without the pads over the edges (signoff-2)
     - 6 + 6
     - 2.15%
     - 3.53% (22.2 mV)
     - request bank, strobe macro

The 3.53% of signoff-2 came from an array that stopped short of the north edge. If the chip's bump
map leaves no VSS bump
near the north end of the request bank, in the west arm beside the notch, the drop there must be
analysed again. The final revision's figures come with its own sign-off run.

Scan
----

The block has full scan in 16 chains of 882 or 883 flops each. ``scan_in[i]`` feeds the first flop of
chain i and the last flop drives ``scan_out[i]`` through a buffer at the pin. The scan flops have
only an inverted output, so the data is inverted once at each flop of a chain. The memories and the
clock gates are outside the chains. The chains are stitched after the clock tree is built, so the
chain order file of the final database, not the RTL, gives the position of each flop.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 1.2 GHz, ``csr_clk`` at 600 MHz
   * - shift
     - 1
     - 1
     - ``clk`` at 100 MHz reaches all flops, all clock gates open

No other setting of ``scan_en`` and ``scan_mode`` is timed. The RTL ties ``scan_out`` low and reads
neither ``scan_en`` nor ``scan_in``, so the scan ports have no effect in RTL simulation.

Pool registers of the final revision
------------------------------------

The pool is off after a core reset. Switch it on only where every source's network interface answers
release requests, as the Darbuka-NI interface requires in section "Reclaim". The registers lie on the
AXI4-Lite port at these byte addresses, with s from 0 to 13.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - Address
     - Register
     - Reset
     - Use
   * - 0x000
     - INFO
     - 0x0801_090E
     - REVISION in bits 23:16 reads 1 in the final revision and 0 in the base.
   * - 0x01C
     - POOL_CTRL
     - 0x0004_4000
     - ENABLE in bit 0. POOL_SIZE (64) and POOL_ALLOT (4) are read-only fields.
   * - 0x020
     - IDLE_TIMEOUT
     - 1024
     - Cycles without a request header before a source is idle, 1 to 65535.
   * - 0x024
     - POOL_LENT
     - 0
     - Credits of the pool lent out.
   * - 0x100 + 4s
     - ALLOT[s]
     - 9
     - Own allotment of source s. Writes get SLVERR while the pool is on.
   * - 0x300 + 4s
     - POOL_CAP[s]
     - 4
     - Largest loan of source s, 0 to 63.
   * - 0x400 + 4s
     - POOL_STATE[s]
     - 0
     - Loan, release flag and idle flag of source s.

To switch the pool on:

#. Write every ALLOT[s] to at most 4.
#. Write 1 to ENABLE. The write gets SLVERR and changes nothing while any allotment is above 4.

To switch it off:

#. Write every POOL_CAP[s] to 0.
#. Wait until POOL_LENT reads 0.
#. Write 0 to ENABLE. The write gets SLVERR and changes nothing unless POOL_LENT is 0 and every cap
   is 0.
#. Raise the allotments again, up to 9.

IDLE_TIMEOUT must be longer than the longest wait of a source for the response to its oldest request
plus the credit round trip. The reset value meets that for a memory latency of 400 cycles. The
timing of each step is in the Darbuka-NI interface, section "Switching the pool on and off".

Open items
----------

* Sign-off of the base. The two misses of run signoff-3 listed under `Revisions and status`_ are
  open.
* The final revision is placed but not routed: it fills 59.4% of the L and misses setup by 88 ps
  at the prepared loans (run final-place-1). The comparison of its outline, pins and pin order
  with the base's placed database by sign-off's frozen check has not run, because it reads the
  final revision's routed database.
* ``make views`` does not exist, so the LEF abstract, the Liberty views, the SPEF of each corner and
  the SDC of each mode for the top are not available.
* The IR drop rests on an assumed bump array. It must be checked against the chip's bump map.
* The register file views are typical only, and the timing figures that involve them are
  estimates. The GDS holds the register files as empty cells.
