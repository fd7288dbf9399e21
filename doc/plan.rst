Darbuka-NI design plan
======================

Darbuka-NI is the target network interface of one HBM3E channel. The accelerator carries 64 of
them, one for each channel of its four HBM3E stacks at 9.6 Gb/s. The block runs at 1.2 GHz in
ASAP7, which is the HBM3E data rate over 8, and moves one 512-bit flit per cycle in each direction.
That is 76.8 GB/s, the rate of the channel.

Requests from the source tiles arrive on the request network of the west link. Each request takes a
slot in its source's region of a 128-slot request buffer, paid for with an end-to-end credit, so
nothing waits in the mesh. The dispatcher sends the oldest request that is free to go to the
memory controller as a single-beat AXI4 transfer, frees its slot and owes the credit back to the
source. Read data and write responses return in any order across IDs, land in a 128-entry reorder
buffer at the entry named by their ID, and leave in request order for each source as response
packets on the response network. Response headers carry the freed credits back, and a one-flit
credit packet does so when a source would otherwise wait too long. The ports, packets and registers
are specified in the Darbuka-NI interface.

::

    west edge                                                        notch edges

    link_in  ---> link receiver ---> request buffer ---> dispatcher ---> AW, W, AR
                        |             (10 macros)            |
                        v                                    v
                  credit counters <--- packetizer <--- reorder buffer <--- R, B
                                           |            (8 macros)
    link_out <--- link transmitter <-------+

The number of sources, ``N_SOURCES``, moves the cell count more than anything else, because each
source has its own counters, queue and reorder list. The RTL works for any value from 12 to 24.
Each source gets ``CREDITS = 128 / N_SOURCES`` credits, rounded down, which is 10 to 5 and not
always a power of two. The plan was made for 16 sources. The delivered configuration has 14, with
9 credits each, so 126 of the 128 slots and reorder entries are used. Of the sizes tried, 14 comes
nearest the 48,000 placed cells planned for the block (see "Cell count" below).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - link receiver
     - ``ni_link_rx``
     - Captures the inbound flit at the pins and returns its link credit. Checks the header, keeps
       the packet state, draws down ``held`` and allocates the lowest free slot of the source's
       region. Writes the header and data words and hands the request to the dispatcher.
   * - request buffer
     - ``ni_request_buffer``
     - 128 slots in ten macros, eight for the data flit (64 bits each), one for the header word and
       one for the write strobes. Keeps the occupancy of each source's region.
   * - credit counters
     - ``ni_credit_counters``
     - ``held``, ``owed`` and the allotment of each source, the return count and the credit-due
       test. The possible next values of ``owed`` are summed ahead of the late events, which
       only select one of them.
   * - dispatcher
     - ``ni_dispatcher``
     - Queues each source's requests in arrival order, in a ring of ``CREDITS`` entries with
       one-hot head and tail pointers, and sends the oldest eligible head to AXI. Holds the AXI
       output registers and the queues behind them.
   * - reorder buffer
     - ``ni_reorder_buffer``
     - 128 entries, ``CREDITS`` for each source in a circular list. Read data goes to eight macros
       at the entry named by the ID, and completion, status and tag are kept in flops. Provides the
       registered same-line hold, space flag and next ID of each source to the dispatcher, and the
       registered head flags to the packetizer.
   * - packetizer
     - ``ni_packetizer``
     - Selects one response or credit packet per cycle, with one grant line for each source,
       returns the owed credits and builds the header.
   * - link transmitter
     - ``ni_link_tx``
     - A four-flit queue, the pin register and the outbound link credit counter.
   * - register port
     - ``ni_csr_port``
     - AXI4-Lite slave on ``csr_clk``.
   * - register file
     - ``ni_csr_registers``
     - Allotments, threshold, error status and counters on ``clk``.
   * - wrappers
     - ``ni_sram_2p``, ``ni_clock_gate``
     - The two-port memory with its bit masks tied high, and the clock gate cell.

The header macro holds one 64-bit word per slot, with the opcode in bits 1:0, the tag in 9:2, the
line address (address bits 31:6) in 35:10 and the QoS in 39:36. The remaining bits are zero.

Pipeline
--------

All link, AXI and register ports are registered at the pin, with no logic in front of an input flop
or behind an output flop, because the port budgets leave about 400 ps at the link and 500 ps at AXI.
The ready inputs are the exception. ``axi_awready``, ``axi_wready``, ``axi_arready``, ``csr_bready``
and ``csr_rready`` drive the load enables of their channel's output register directly, since AXI
allows a transfer to be neither repeated nor withdrawn. The dispatcher reserves room in a queue at
dispatch, and the room is given back in the cycle after the output register's handshake. The AR
queue has four places (the output register and three behind it), and the AW and W queues have three
each (the output register and a two-entry skid buffer). A write is dispatched only when both AW and
W have room.

The dispatch decision reads only registers, because a compare or a search in front of it does not
fit in the cycle with the choice and the queue update behind it. The packetizer's selection does the
same for the reorder state. These are registered:

* the same-line hold of each head and its write flag,
* the age order of every pair of heads,
* the room flags of the AR queue and of the AW and W queues,
* the reorder buffer's space flag and next ID for each source,
* the reorder buffer's head-complete and head-read flags for each source.

Each is computed in the cycle before, for the heads and queues of the next cycle. A source that
dispatches cannot have its next head ready in time, so it sits out the following cycle and one
source's requests leave at most every other cycle. This costs no throughput, because a source has at
most ``CREDITS`` requests outstanding against about 120 cycles of memory latency. Each source's
queue is a ring with one-hot head and tail pointers, so a dispatch only moves a pointer and fans out
to a few flops.

The tables count cycles from the cycle in which the last flit of the request is on ``link_in_*``,
and from the cycle of the R handshake.

.. list-table:: Request pipeline
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Stage
     - Work
   * - 0
     - link
     - The last flit is on ``link_in_*`` and is captured by the pin register.
   * - 1
     - decode
     - The receiver checks the flit, draws down ``held`` and allocates the slot.
   * - 2
     - write and enqueue
     - The macros are written at the slot and the request joins its source's queue. Its hold flag
       and its age order against the other heads are registered.
   * - 3
     - selection
     - The dispatcher picks the oldest eligible head. The reorder buffer allocates the entry that
       gives the AXI ID.
   * - 4
     - macro read
     - The select register drives the read address of the macros. The slot is freed.
   * - 5
     - AXI register
     - The macro outputs go straight into the AXI output register.
   * - 6
     - AXI
     - AR, or AW and W, is valid at the pins.

.. list-table:: Response pipeline
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Stage
     - Work
   * - 0
     - AXI
     - The R beat is taken at the pins and captured by the pin register.
   * - 1
     - completion
     - The entry is marked complete and the beat is loaded into the bank's hold register.
   * - 2
     - selection
     - The packetizer picks the source. Its head advances and its return count is taken from
       ``owed``. The reorder macros are written at the ID from the hold register.
   * - 3
     - header
     - The header is built and queued in the transmitter. The reorder macros are read.
   * - 4
     - data
     - The macro output enters the transmitter queue. The header moves to the pin register.
   * - 5
     - header out
     - The header is on ``link_out_*``. The data flit moves to the pin register.
   * - 6
     - data out
     - The data flit is on ``link_out_*``.

Both paths take 6 cycles against the limit of 7 set in the Darbuka-NI interface, section
"Latency and throughput", and the latency run of the testbench measures 6 cycles for each. The
spare response cycle can take a pipeline register on the read data path from the reorder bank to
the west edge, if placement needs one.

A request held for its line (see "Ordering") leaves later than this. The R or B it waits for is
taken in cycle 0, marks its entry complete at the end of cycle 1 and clears the registered hold at
the end of cycle 2. The held request is selected in cycle 3 and is valid at the AXI pins in cycle 6.

The link transmitter updates its credit counter, tests it for zero and gates the move of a flit into
the pin register in one cycle. This keeps the block's part of the link credit round trip at three
cycles, as the Darbuka-NI interface states in section "Link protocol". The packetizer keeps its own
count of free places in the transmitter queue, reserved at selection and given back when a flit
moves to the pin register.

Credit protocol
---------------

The rules as seen from the ports are in the Darbuka-NI interface, section "End-to-end credits".
This section describes how the block keeps them.

The credit counters hold ``held`` and ``owed`` for each source, and each counter is updated once per
cycle. The draw-down from the receiver (decode cycle) and the refill from the packetizer
(selection cycle) reach ``held`` in the same cycle, and one source can get both. The counters are
read and written by the receiver at the west edge and by the packetizer beside the reorder buffer,
so they are placed between the two, near the inner corner.

The receiver's draw-down and the packetizer's grant arrive late in the cycle, so the counters do no
arithmetic after them. ``owed`` plus a pending allotment change is summed ahead, together with that
sum plus one and plus two, and the freed credit and the refund only select among the sums. A return
always takes all of ``owed``, because ``owed`` never exceeds the allotment (at most 10) and a header
carries up to 15, so a return selects the allotment change alone. The refill of ``held`` is loaded
into a register of its own, and ``held`` is read as the sum of the two registers, so it includes the
refill from the end of the selection cycle. The draw-down selects between that sum and the sum less
one. The credit-due and no-credit flags are found the same way, by comparing every candidate sum,
and are registered.

Freed credits from the dispatcher reach ``owed`` one cycle after dispatch, through a register. This
keeps the dispatcher's selection path apart from the adders. The packetizer subtracts the return
count from ``owed`` and advances the head in its selection cycle and carries the count to the
header stage. A source therefore cannot be picked twice for one head or one credit (review finding
DR-6 in the Darbuka-NI design review).

A credit packet costs an outbound flit slot. At full rate the responses alone fill the outbound
link, so a credit packet takes only a slot that no complete head claims. The exception is a source
that holds no credit at all, whose credit packet goes first because that source would otherwise
stop (DR-2). A source becomes due at ``min(threshold, allotment)`` owed credits rather than at the
threshold alone, so a source whose allotment is below the threshold still gets its credits back.

Software may change an allotment at any time. The change is a one-cycle pulse from the register file
in the cycle after the one in which it serves the write. The counters take the new allotment at the
end of the pulse and register the difference, which reaches ``owed`` one cycle later, still before
the register port sends the write response. The credit-due test takes the new allotment in the same
cycle as ``owed``. A lowering can make ``owed`` negative, and credits freed later repay it before
any is returned.

The message protocol and the counter pipeline, with the stalls and bypasses described above, are
model-checked in Murphi at two sources with two credits each. The models, what they leave out and
their results are described in "Protocol models".

Ordering
--------

The dispatcher keeps one queue per source in arrival order. Each entry holds the slot, a write flag,
the line hash and an 8-bit arrival sequence number from a counter that advances with each enqueue.
Head a is older than head b when ``(b - a) mod 256`` is below 128, and of two heads with equal
numbers the one of the lower source counts as older. In each cycle the oldest head that is eligible
is selected, and it is dispatched in the next cycle. A head is eligible when its source has a free
reorder entry, the AXI queues it needs have room, it is not held for its line, and its source did
not dispatch in the previous cycle.

The comparison modulo 256 is exact only while all heads lie within 128 numbers of each other. At
most 128 requests are queued, but a head that waits can see many more pass it, and past 128 the
order turns circular, so that no head is oldest and dispatch stops for good (DR-15 in the Darbuka-NI
design review). The dispatcher therefore stops the counter while any head is 120 or more numbers
behind it. A request takes the counter's value in its enqueue cycle, two cycles after its last flit
is on ``link_in_*``, and the counter advances at the end of that cycle unless it is stopped. The
test and the stop are each registered, so the stop in a cycle comes from the heads of two cycles
before, and a head can fall at most 122 numbers behind. Requests enqueued while the counter stands
share one number and are ordered by source, the lower source first, each source keeping its own
order. The counter runs again once no head is 120 or more numbers behind it.

AXI4 orders nothing between different IDs, so a read that follows a write to the same line could
overtake it (DR-3). A head is therefore held while an earlier request of the same source to the
same line is dispatched but not complete, if either of the two is a write. Requests of different
sources are not held for each other. The test compares an 8-bit hash of the line address ``a``::

    hash = a[13:6] ^ a[21:14] ^ a[29:22] ^ {6'b0, a[31:30]}

A false match only delays a request. The reorder buffer compares each head's hash with its
source's outstanding entries and returns the hold flags.

At dispatch the slot is freed and the source's next reorder entry is allocated, and its number
becomes the AXI ID. The reorder buffer releases each source's entries strictly in order from its
head, so each source's responses follow its request order whatever the memory controller does.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode
     - Period
     - Source
   * - ``clk``
     - functional
     - 833.3 ps
     - Port ``clk``, 1.2 GHz.
   * - ``csr_clk``
     - functional
     - 1,666.7 ps
     - Output of the register clock gate, declared as a generated clock with edges 1, 2 and 5 of
       ``clk``.
   * - ``clk``
     - shift
     - 10 ns
     - Port ``clk`` at 100 MHz. No ``csr_clk`` is declared, because ``scan_mode`` holds the gate
       open.

The register clock is ``clk`` through an ICG (``ni_clock_gate``) whose enable is the port
``clk_csr_en``, with no flop in between. The timing rule for that enable is given in the Darbuka-NI
interface, section "Clocking". The gate is placed beside the register port at the south edge. The
register port and the register file exchange request and acknowledge toggles, with the request
fields held stable until the toggle is seen. Both clocks come from one source and the paths between
them are timed as ordinary synchronous paths, so there is no synchronizer.

One clock tree serves the block. It is balanced through the register clock gate and the inferred
gates, because data crosses between ``csr_clk`` and ``clk`` in both directions.

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` is
captured once by a flop without reset into ``core_reset_n``, and ``csr_rst_n`` likewise into
``csr_reset_n`` on ``csr_clk``. The core reset covers everything in ``clk``, including the
configuration registers and counters. The register-port reset covers only the AXI4-Lite port logic.
The pin input registers capture in every cycle and have neither reset nor enable, and the logic
behind them ignores them while it is in reset. Output flops that carry a valid, ready or credit
reset low. On the link and AXI ports these flops also take ``rst_n`` from the pin directly, so they
are low from the cycle after the first edge that samples ``rst_n`` low, one cycle before the rest
of the core is reset. Otherwise a transfer could complete in that cycle and be lost on one side of
the port only. What each reset does at the ports, and the rule that the core reset is common to the
whole NoC, are in the Darbuka-NI interface, section "Resets".

Scan and clock gating
---------------------

The block has full scan in 16 chains. The flops are swapped to scan flops in the placed database by
a script of the flow, and the chains are stitched by location after placement. Once the clock tree
is built, the chains are stitched again leaf by leaf: the flops are sorted by the tree net that
clocks them, the leaves by their centres from west to east, and each chain runs up the west half of
its strip and down the east half, taking the nearest flop of the current leaf next. Neighbours on
one leaf see almost no skew, so the shift paths need few hold cells, and the chains keep their
lengths (882 or 883 flops) and their ``scan_in`` and ``scan_out`` pins. The memories and the clock
gates are outside the chains. In shift mode ``scan_en`` and
``scan_mode`` are both 1, ``clk`` runs at 100 MHz and reaches all flops.

Clock gates are inferred in synthesis on every register bank of four or more flops with an
enable. ``scan_mode`` drives the test enable of all gates, including the register clock gate, so
all gates are open in shift mode. The memory clocks are gated while their port is idle, which
matters for power because the memory view charges each clock edge.

Clock tree
----------

The tree of ``clk`` is built by OpenROAD's tree builder from LVT buffers (BUFx16f at the root,
BUFx4 to BUFx12f below), with clock wires estimated on M5. Its sinks are the ungated flops and
the inferred and register clock gates, each of which drives a small tree of its own. The memories
are taken off their six clock gates before the tree is built. Afterwards each gate drives one
BUFx6f placed at each of its memory clock pins, is upsized to ICGx5, and is moved to the tree net
whose arrival, plus 0.4 ps for each um of new wire within 100 um, comes nearest to 60 ps ahead of
the mean flop arrival. The register clock gate is moved in the same way, so that ``csr_clk``
reaches its registers at the mean arrival of ``clk``. Tree buffers left without loads are removed.

Setup and hold are then repaired in three passes of one corner each, because with SS and FF
loaded together OpenSTA gives ``csr_clk`` the slow latency up to its gate at FF as well. The first
pass repairs slew, setup and hold at SS, the second hold at FF, and the third setup and hold at SS
again. Every input port meets a buffer of its own from placement on, and before hold repair each
pass swaps the buffer of a port that misses hold for the shortest HB cell that covers the miss,
because the port registers on the west edge are clocked up to about 30 ps after the mean arrival
from which the input budgets count. Hold repair keeps a margin of 3 ps on top of the 8 ps of hold
uncertainty and may use the HB delay cells. Setup and hold are repaired once more on the global
routes.

After detailed routing, an ECO stage runs two rounds. Each round extracts the routed wires in a
session of its own, repairs hold, slew and setup in six passes of one mode and one corner each, as
sign-off times them, routes the nets that each pass changed again globally, and ends by routing the
design in detail along those global routes. In shift mode the passes read the constraints with
``scan_mode`` free, because OpenSTA passes no clock through a clock gate whose test enable is held
at 1. The second round repairs what the first round's new wires left.

The figures of run cts-3, with wires estimated from placement:

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
``clk`` flops, insertion delay         340 to 421 ps       199 to 247 ps
``csr_clk`` flops, insertion delay     399 to 408 ps       227 to 230 ps
port flops, furthest from the mean     32.9 ps             22.6 ps
memory clocks ahead of their flops     64 to 111 ps        36 to 73 ps
hold cells inserted                    3,655               3,074
=====================================  ==================  ==================

Memories
--------

All 18 memories are ``fakeregfile_128x64``, a two-port register file of 128 words of 64 bits with
one write and one read port, used behind the wrapper ``ni_sram_2p``. The request bank has eight
data macros, one header macro and one strobe macro. The reorder bank has eight data macros. The final
revision adds a nineteenth, the dispatcher's link table (section "Request lists"). The bit
masks are tied high, which leaves 80 driven inputs on each macro (7 write address, 64 write data,
write enable, 7 read address and read enable).

The Liberty view is typical only, so its delays are derated by 10% at all corners. The timing
figures below rest on that view and are estimates.

=================  ===========  ==========
Arc                Liberty      Derated
=================  ===========  ==========
clock to output    218 ps       240 ps
input setup        50 ps        55 ps
input hold         50 ps        55 ps
=================  ===========  ==========

A memory output goes straight into a flop. After the derated 240 ps and 25 ps of setup
uncertainty, 568 ps of the 833 ps cycle remain for the wire and the capture flop.

On the write side the data must stay stable for 55 ps plus 8 ps of hold uncertainty after the
memory's clock edge. A launching flop's clock to output is shorter than that at the fast corner,
so without help each driven input would need about five hold buffers, 7,200 in all (18 macros, 80
inputs, five each). The memory clocks are therefore placed about 60 ps ahead of the flops that
launch into them, and hold buffers cover what remains. The early clock costs the write path 60 ps,
which leaves 693 ps for the launching flop and the wire after setup and uncertainty, and it gives
the read path the same 60 ps back. A path into a memory input or into the enable of a memory's
clock gate therefore needs about 100 ps of setup slack at placement with ideal clocks.

The reorder bank is written from a hold register, one cycle after the R beat's entry is marked
complete. Whether a beat is written depends on its entry's state (allocated, a read, not yet
complete), which the pin-registered ID selects through a 128-to-1 multiplexer, and that search
leaves too little of the cycle to reach the write enables across the bank as well. The hold
register loads the ID and the data whenever a beat is taken, and the write enable is the
registered result of the search. In the response pipeline the write falls at the end of cycle 2.
The entry can be selected in cycle 2 at the earliest, and its macros are read at the end of
cycle 3, one edge after the write. A core reset clears the pending write together with the entry
it belongs to.

The view charges 1.345 pJ for each clock edge on each of its two clocks, about 6.5 mW per macro at
full clock activity. Each SRAM is to count 3 mW, and sign-off adds those 3 mW on top of the power
of the view. The power and IR-drop runs therefore use a run-time copy of the view without the
placeholder power, and the run record says so. Where that copy is not used, the larger figure is
reported as a conservative estimate.

Port timing budgets
-------------------

Budgets count from the mean clock arrival at the port registers. The internal budget is the period
less the external delay and 25 ps of setup uncertainty. All minimum external delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - Ports
     - Clock
     - External
     - Internal
     - Path inside
   * - ``link_*`` inputs
     - ``clk``
     - 400 ps
     - 408 ps
     - pin to input flop
   * - ``link_*`` outputs
     - ``clk``
     - 400 ps
     - 408 ps
     - output flop to pin
   * - ``axi_*`` except ready inputs
     - ``clk``
     - 300 ps
     - 508 ps
     - pin to flop, flop to pin
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - ``clk``
     - 300 ps
     - 508 ps
     - buffer tree to about 580 load enables (W channel)
   * - ``csr_*`` except ready inputs
     - ``csr_clk``
     - 750 ps
     - 892 ps
     - pin to flop, flop to pin
   * - ``csr_bready``, ``csr_rready``
     - ``csr_clk``
     - 750 ps
     - 892 ps
     - load enables of the B and R registers
   * - ``rst_n``, ``clk_csr_en``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 400 ps
     - 408 ps
     - pin to reset flop, or to the register clock gate
   * - all ports in shift mode
     - ``clk``
     - 4 ns
     - 5,975 ps
     - scan paths

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

The 48,000 placed cells of the plan are an estimate, and ``N_SOURCES`` sets how close the block
comes to it. The synthesis figures below come from the flow's synthesis script and count the 18
macros, as its report does. The placed figure counts standard cells without taps, end caps and
macros.

=======  ===================  ===================================
Sources  Synthesized netlist  Placed design
=======  ===================  ===================================
12       44,143               not placed
14       46,217               recorded with the runs
16       48,152               48,537 (placement of 2026-12-20)
=======  ===================  ===================================

An earlier synthesis script, which mapped the logic before it inferred the clock gates, gave 66,499
cells at 12 sources and 71,527 at 16, most of the difference in buffers. The clock tree and the hold
buffers come on top of the placed count (DR-9 in the Darbuka-NI design review). At 16 sources the
block would therefore end above 48,000 cells, and 14 sources, about 1,900 cells fewer, come nearest
to it.

The 47,336 synthesized cells at 14 sources meet the estimate of 48,000. The placed design has more,
because placement splits the tie nets and buffers every input port, and the tree and timing repair
add their own cells. The plan's figure for the placed base is therefore 56,000 cells, from the count
of run eco-2 by the stage that added each cell, and ``make targets`` fails a count more than 5% from
it.

==============================  ======  ==================================================
Stage                           Cells   Note
==============================  ======  ==================================================
synthesis, after repair         44,549  47,336 synthesized, some removed or merged by repair
tie cells                       1,218   one for each tied input
input port buffers              1,162   1,039 of them swapped for HB delay cells
clock tree                      4,249   2,782 buffers, 1,250 balancing loads, 68 delay buffers
setup and slew repair           3,278
hold buffers                    1,472   870 on scan links, 371 between registers, the rest at ports
placed design                   55,928  runs cts-4 and eco-2
==============================  ======  ==================================================

The hold cells, the hold buffers and the swapped port buffers together, are 2,511 cells of
243.8 um2, within the 418 um2 that DR-9 set aside. The final revision, with its link table in a
register file, synthesizes to 57,622 cells and places 66,838 before the tree (run final-place-3).
Its first routed database held 69,863 (run final-signoff-1): 53,867 synthesized cells left after
repair, 1,322 tie cells, 1,151 port buffers, 4,105 tree cells, 6,941 setup and slew repair buffers
and 2,113 hold buffers on the global routes, and the ECO's buffers. Its planned figure is 69,900.

Area
~~~~

The core is sized for the placed design, not for the synthesized netlist, because placement swaps
every flop for a scan flop (``SDFHx1`` is 1.35 um wide against 1.08 um for ``DFFHQNx1``) and adds
taps, tie cells and repair buffers. The placed area is the sum below. The figures are those of the
placement of 2026-12-20 at 16 sources, measured on the cell outlines.

====================  ==========  ==============================================
Item                  Area        Basis
====================  ==========  ==============================================
synthesized netlist   7,341 um2   48,134 standard cells, 13,839 of them flops
scan flop growth      1,009 um2   0.073 um2 for each flop
taps and end caps     144 um2     1,010 taps and 3,938 end caps
tie cells             54 um2      1,234, one for each tied input
repair                -30 um2     about 3,100 cells removed, 2,276 buffers added
18 macros             5,056 um2   8.36 x 33.6 um each, 280.9 um2
placed design         13,574 um2  50.1% of the L
====================  ==========  ==============================================

Divided by the starting utilization of 50%, the placed design asks for 27,148 um2 of core. The
notch is a quarter of the bounding square, so the side of the square is the square root of 4/3 of
that area, 190.3 um. The side is rounded to 190.08 um and the notch to 95.04 um, multiples of
2.16 um, the common step of the rows, the sites and the M4 tracks, so that macros stacked from the
core edges keep their pins on track.

The clock tree of run cts-3 added 6,729 hold cells (HB4xp67, 686.8 um2), more than the 418 um2
that DR-9 set aside, mostly on the input ports and the scan links. With the chains stitched again
leaf by leaf and the input port buffers swapped for delay cells (run cts-4), the routed design of
run eco-2 has 2,511 hold cells of 243.8 um2, and the cells and macros fill 55.4% of the L.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The core is a square of 190.08 um with a 95.04 um square notch at the northeast corner, where the
memory controller's scheduler sits beside the PHY. The L has 190.08 x 190.08 - 95.04 x 95.04 =
27,098 um2. Utilization is the area of cells and macros over the area of the L. A tool that
measures it against the bounding square reports three quarters of that figure. The floorplan check
of the flow holds the placed design within 3 points of the starting utilization, 47% to 53% for the
base and 51% to 57% for the final revision.

=====================================  ============  ==============
Quantity                               Area          Share of the L
=====================================  ============  ==============
L outline                              27,098 um2    100%
placed design at 16 sources            13,574 um2    50.1%
macros                                 5,056 um2     18.7%
standard cells, taps and ties          8,518 um2     31.4%
hold buffers, at most                  418 um2       1.5%
=====================================  ============  ==============

The final revision's logic, recounted in section "Final revision", was estimated at about 54.6%
of the same L after placement. Its synthesis with the link table in a register file replaced the
estimate, and the final revision is held to 54% (see there).

Pins per edge
~~~~~~~~~~~~~

Pins sit on the die edge and are spread evenly over their segment, 3 um clear of its ends. On the
west edge and on the notch's west-facing edge they alternate between M4 and M6, and on the south
edge and on the notch's south-facing edge between M5 and M7, each on the track grid of its layer
(48 nm pitch on M4 and M5, 64 nm on M6 and M7). The order within each segment is set by the flow's
pin order file (``flow/pin_order.txt``), which the final revision uses unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 10 28 8 10 24

   * - Edge
     - Length
     - Ports
     - Pins
     - Layers
     - Spacing, all pins and one layer
   * - west, upper half
     - 97.2 um
     - ``link_in_*``
     - 534
     - M4, M6
     - 171 nm, 342 nm
   * - west, lower half
     - 97.2 um
     - ``link_out_*``
     - 534
     - M4, M6
     - 171 nm, 342 nm
   * - notch, west-facing
     - 95.04 um
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 648
     - M4, M6
     - 137 nm, 275 nm
   * - notch, south-facing
     - 95.04 um
     - ``axi_ar*``, ``axi_r*``
     - 582
     - M5, M7
     - 153 nm, 306 nm
   * - south
     - 194.4 um
     - ``csr_*``, ``clk``, ``rst_n``, ``clk_csr_en``, ``scan_*``
     - 144
     - M5, M7
     - 1,308 nm, 2,617 nm

The block has 2,442 pins. The notch's west-facing edge is the tightest. There, neighbouring pins on
one layer are 275 nm apart, more than five M4 tracks and four M6 tracks.

Floorplan
---------

Coordinates are in um from the south-west corner of the core, with x to the east. The core is the
square from (0, 0) to (190.08, 190.08) without the notch from (95.04, 95.04) to (190.08, 190.08),
and the inner corner is at (95.04, 95.04). The die keeps a margin of 2.16 um around every edge of
the core, the notch edges included, so it is a 194.40 um square with the same 95.04 um notch.
OpenROAD accepts the L as a polygon die, so the rows and the power grid follow it and nothing lies
over the notch. The outline, the pin positions and the pin order stay the same for the final
revision.

Every 512-bit path runs between the west edge, a bank and a notch edge. The banks are placed so
that no 512-bit path turns the inner corner. The floorplan fixes the macros, their keep-outs and
channel blockages, and the pins. The other regions below are where placement is meant to put the
logic. The placement at 16 sources put most of it in the west half and under the request bank, and
left the strip east of the reorder bank nearly empty.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Region
     - Place
     - Contents
   * - receiver
     - upper west edge, west of the request bank and in the band y = 95 to 123
     - ``link_in`` pin registers, ``ni_link_rx``
   * - request bank
     - x = 21.24 to 95.04, y = 122.88 to 190.08, flush with the north edge and the notch's
       west-facing edge
     - 10 macros in five columns of two
   * - AXI write
     - under the request bank along the notch's west-facing edge, and in the bank's channels
     - AW and W output registers and skid buffers, B pin registers
   * - control
     - around the inner corner, between the banks
     - ``ni_credit_counters``, ``ni_dispatcher`` queues and selection, ``ni_packetizer``
   * - AXI read
     - along the notch's south-facing edge, in the reorder bank's channels and east of the bank
     - AR output register beside the inner corner, R pin registers
   * - reorder bank
     - x = 95.04 to 160.48, y = 27.84 to 95.04, flush with the notch's south-facing edge
     - 8 macros in four columns of two
   * - transmitter
     - south-west quadrant, lower west edge
     - ``ni_link_tx``, ``link_out`` pin registers
   * - register port
     - south edge
     - ``ni_csr_port``, ``ni_csr_registers``, register clock gate, clock and reset entry

Requests enter at the upper west edge, and the write data crosses the quadrant once, from the pins
to the request bank. The column against the notch holds the header and strobe macros, because their
words leave on the AXI write pins of that edge. Read data enters on the notch's south-facing edge
and is written into the reorder bank just below it. It then travels west to the transmitter on the
lower west edge.

Macros
~~~~~~

The macro has all 212 pins on one long side, on M4, and blocks M1 to M4. All macros stand
upright, R0 with its pins to the west or MY with its pins to the east. Macros stand in facing pairs
whose pin sides look into one channel, and the backs of neighbouring pairs abut. Each bank is two
macros high (67.2 um), because five facing pairs side by side would need 163.6 um against a 95 um
quadrant.

Facing macros are 16 um apart. Each pin side has a hard keep-out of 1 um, and the 14 um between
the keep-outs are a channel under a partial placement blockage of 60% density. The channel is not
made narrower, because the rows in a channel shorter than 14 um get no tap. The flops that drive the
macro inputs and their hold buffers are placed in the channel, next to the pins. A channel serves
four macros, so it takes at most 320 driven inputs. One scan flop (117 um2 in all) and five hold
buffers (93 um2) for each input fill 37% of the 564 um2 that the blockage leaves (14 x 67.2 um at
60%). The macro outputs leave the channel without a flop, because they go straight into the AXI
output registers or the transmitter queue.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Columns, west to east
     - Width
   * - request
     - R0, MY, R0, MY, R0
     - 5 x 8.36 + 2 x 16 = 73.8 um, and 15 um of channel to the west
   * - reorder
     - MY, R0, MY, R0
     - 4 x 8.36 + 2 x 16 = 65.44 um

The request bank's westernmost column has no partner. Its pins face west into a channel of its own,
with the same keep-out and blockage. The header and strobe column at the notch faces west into the
channel it shares with the next column. The banks lie flush with the core edges where they can, so
that no short rows are left without taps.

Power grid
~~~~~~~~~~

=======  ==========  ==================================================================
Layer    Direction   Use
=======  ==========  ==================================================================
M1, M2   horizontal  rails along the cell rows
M5       vertical    straps over the logic every 5.4 um, and over the macros every 2.7 um across
                     their M4 supply pins
M6       horizontal  straps every 5.4 um
M7       vertical    mesh, 0.544 um straps every 5.4 um
M8       horizontal  mesh, 1.8 um straps every 6.48 um
M9       vertical    1.8 um straps every 6.48 um, which are the supply pins of the block
=======  ==========  ==================================================================

The macros' supply pins run horizontally on M4, so the M5 straps cross them and connect with vias.
The grid follows the L, so there is none over the notch. Signals route on M2 to M7, and M7 carries
both signals and the mesh. M8 and M9 are as wide as the rules allow (under 2 um, with 1.2 um
between straps). The vias from M6 to M7 and from M8 to M9 are given wider cut pitches than the
defaults, which break the via spacing rules.

The block is fed from bumps, not over all of its M9 straps, and it requires this feed from the chip:
VDD and VSS bumps alternating on a regular array of 45.36 um pitch (seven M9 strap pairs) both
ways, each with a 16 um pad on the block's M9 straps, continued over and past the block's edges as
a chip's array is. Each bump feeds the M9 straps under the part of its pad that lies inside the
die, at points 1.8 um apart along them. Pads wholly outside the die are not counted, because the
chip's wire from them to the edge is not the block's. The array's place relative to the block is
not known before chip integration, so the drop is analysed with the array at its nominal place and
moved by half a pitch in x, in y and in both (``make ir-offsets``), and signed off at the worst of
these, the array moved both ways, which puts 6 bumps of each rail on the L. ``make power-sources``
writes the points of that case from the final DEF into the sign-off configuration. Run ir-1 gives
the drop of each case.

The static drop from the bumps to any cell or macro must stay within 3% of each rail at
the slow corner, 18.9 mV of 0.63 V, with each SRAM taken as 3 mW. The block is flat, so no part of
this budget goes to a lower level.

Final revision
--------------

The final revision turns half of the request buffer into a pool that lends credits to active sources
up to a cap for each source and reclaims them after an idle timeout. Reclaim is by handshake only.
The block asks for lent credits in the header of a credit packet, the source answers with a one-flit
release packet (opcode 2), and ``held`` is lowered when that packet arrives. The base revision
reserves the release opcode and header bits 31:21 for it. The final revision keeps the outline, pins
and pin order of the base, and its request and response paths keep the 6 cycles of the base. What it
does at the ports and registers is specified in the Darbuka-NI interface, section "Pooled credits
(final revision)", which also gives the case that the pool improves. This section describes how the
RTL keeps those rules.

Request lists
~~~~~~~~~~~~~

A source with a loan can hold up to 4 + 63 = 67 credits, far more than its CREDITS reorder entries,
so the base's ring of CREDITS entries per source and its region of CREDITS slots cannot hold its
requests (DR-16). The final revision takes slots from the whole buffer and keeps each source's
order as a linked list through the slots.

* ``ni_request_buffer`` keeps the 128-bit occupancy vector and a register with a free slot, which
  the receiver takes at decode. Two priority encoders search the occupancy as it stands after the
  select register's free. The first finds the lowest free slot. The second finds the lowest free
  slot with the register's own slot marked in use. The late accept of the decode only chooses
  between them, the second when it takes the register's slot, so no search follows it. A slot freed
  below the register's slot in the cycle of an accept is therefore never handed out twice (DR-22).
  The sources never hold more credits than there are free slots, so the register holds a free
  slot whenever a header is accepted, even after the second encoder has found none.
* ``ni_dispatcher`` keeps, for each slot, the next slot of its list (7 bits) and the head fields of
  the request in it (arrival number, line hash and write flag, 17 bits), as one 24-bit word of the
  link table. For each source it keeps the head slot, the next head slot and the tail slot, the
  count, and the head fields of the head and the next head in registers. A dispatch moves the next
  head and its fields into the head registers, so the dispatch reads only registers.
* The link table is a 128 x 64 two-port register file of its own, ``u_link_table``, the same
  ``fakeregfile_128x64`` as the buffers' behind the same wrapper, with the upper 40 bits of each
  word written as zero. The dispatch registers the address of the new head's link. The next cycle,
  in which the source sits out as in the base, reads it, and the cycle after that takes the read
  data directly as the source's next head. So the read costs no cycle, and at most one source needs
  the read port in each cycle. A clock gate on each port opens it only in a cycle with a write or a
  read.
* A request that joins a list writes the link of the tail one cycle later, from registers of the
  slot, the value and the write. A link is read no earlier than two cycles after the request behind
  it joins (the read needs a dispatch from a list of three or more whose next head is that tail), so
  the read edge always comes after the write edge of the same word.
* The first routings of the final revision held the link table in registers: 3,072 link registers,
  128 clock gates and a 128-to-1 read port of 24 bits, read in one step (run final-route-1) and
  then in two steps through eight group registers (runs final-route-2 and -3). Those registers
  formed the most congested region of the block, about 50 by 45 um west of the dispatcher, and
  after global routing the read port missed the clock by up to 194 ps at SS and the clock gate
  enables of the link registers by up to 233 ps, from the tail decode across the table; the two
  steps did not shorten the wires through it (-390 ps and -509 ps before repair). The register
  file replaces them with a nineteenth macro against the requirements' 18: a deviation that the
  final revision states, since a list through the whole buffer needs a table that the buffers'
  own macros cannot hold (their one write port writes the new request's slot in the cycle in which
  the link of the tail is due). Its read and write cycles are those of the two-step read and the
  late write, so the pool models and the bench see the same cycles.
* The link table continues the request bank's second column from the notch downwards, below a
  gap of 17.28 um, with its pins facing the same channel east towards the dispatcher's issue logic
  (``flow/floorplan_link_table.tcl``, which only the final revision runs after the base's floorplan
  script).
* A request joins its list at the tail in the enqueue cycle, as in the base. The list is counted
  after a dispatch at the same edge. A request that joins a list which is then empty becomes the
  head, and one that joins a list which then holds one request becomes the next head. So a request
  that joins a list of one while the same edge dispatches that request becomes the head (DR-29).

The reorder buffer is unchanged, with CREDITS entries and IDs for each source, because pooling it
would need every head's line hash compared with all 128 entries for the same-line hold instead of
with the 9 of its source.

Counters
~~~~~~~~

``held`` grows to 7 bits and ``owed`` to 8. The counters keep the structure of the base, in which
the late events only select among sums prepared from registers.

* ``held`` is read as the sum of its base register and the refill register, as in the base. The
  refill register now loads ``r + l``, where ``r`` comes from ``owed`` and the release flag and
  ``l`` is the source's loan register, so both are known before the grant. The draw-down selects
  the sum less one, and an accepted release the sum less its count, which the pin register holds
  from the start of the cycle.
* The candidates of ``owed`` are those of the base (``owed`` plus a pending change, plus one and
  two, and the change alone plus one and two for a return). Beside them the counters prepare
  ``owed - 15``, plus one and two. A return selects that set when ``owed`` is above 15 and the
  change-alone set otherwise (DR-20). With the pool on there is never a pending allotment change,
  so ``owed - 15`` needs no change term. A source with its release flag set returns nothing, and
  the grant then selects the sums without a return.
* ``owed`` rises by at most two in a cycle, a freed credit and one refund. The receiver of the base
  already lets only one refund leave per cycle. When a header that fails check 4 also ends a write
  without data, the header's refund leaves at once, and the write waits in the receiver's pending
  register with its slot still in use. Its refund and its slot free leave in the first later cycle
  without a header refund, and ``held + owed + occupied`` stays exact meanwhile. The final revision
  keeps this, and a release packet, which refunds nothing, never holds the pending refund back
  (DR-26).
* ``lent`` takes ``lent + l`` on a grant and ``lent - c`` on an accepted release. The two never
  meet for one source, because the release flag stops the loan.
* POOL_LENT is kept like ``held``, as a base register and a loan register that the grant loads with
  the winner's ``l`` through a one-hot multiplexer. The base register takes the sum of both, less an
  accepted release, in the next cycle, so the loan register holds a loan for one cycle only.

The loan ``l``, the reclaim flag and the count asked ``a`` of each source are registers, loaded at
the end of cycle x for the selection of cycle x + 1. They must equal the rules of the interface
applied to the state at the start of cycle x + 1. Forming them in the selection cycle itself does
not fit. The review of DR-21 mapped the path from the POOL_LENT loan register through the sum, the
free count, the minimum, ``r + l`` and the grant multiplexer to the refill register, and it had -157
ps of slack with LVT cells at SS, with an ideal clock and no wires. Forming them from the registers
of cycle x and using them in x + 1 lends twice from the same free credits and asks twice for one
release (DR-21). They are therefore prepared like the credit-due flags. Early in cycle x, from
registers only, each source forms candidates for the events that can still come, and the late events
of the cycle only select one.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Value for cycle x + 1
     - Candidates formed early in cycle x
     - Late selects in cycle x
   * - free count ``F``
     - ``POOL_SIZE - POOL_LENT``
     - none
   * - own headroom ``A``
     - ``cap - lent``, where ``cap`` is the written value when the register file's cap pulse names
       the source
     - none
   * - loan ``l``
     - ``min(A, F)``, 0 when ``A`` is at most 0, and 0 while the pool is off or a switch-on or
       switch-off pulse is in the cycle
     - any grant with ``l`` above 0 and any release packet in the pin register that passed checks
       1 to 4 (each loads 0 for every source), own grant with a release request (flag set, 0),
       release flag still set (0), idle from the next cycle (0), own header (active)
   * - reclaim flag and ``a``
     - the rule on ``lent``, ``lent + l`` and ``lent - c``, each with the flag as it would be, the
       idle flag with and without a restart, and the cap as above
     - own grant (loan or release request), own release accepted, own header
   * - idle flag
     - ``timer + 1`` compared with IDLE_TIMEOUT, which the counters take at the end of the register
       file's write pulse
     - own header (restart)

A grant that lends loads 0 into every loan register, which is the interface's rule that the packet
after a loan lends nothing. Without it, ``F`` would need the winner's loan, which is known only
after the grant, and every source would need a minimum for each possible winner. A release packet
does the same (DR-33). The first placement of the final revision prepared the loan for an accepted
release as well, from ``F + c`` and ``A + c``, and missed the clock by 88 ps at SS on the path from
the count through the checks of ``held`` and ``lent``, the OR of the accepted releases of every
source and the loan's multiplexer. Released credits are now lent one cycle later, and the release count
no longer reaches the loan. The selection of
cycle x + 1 then only multiplexes registers: ``l`` and ``a`` go through the grant into the refill,
``lent`` and POOL_LENT loan registers, and the header stage merges them from registers loaded at
selection, as before. The longest prepared path is the POOL_LENT sum, the free count and the
minimum, about four adder levels from registers, followed by the late selects, about the depth of
the credit-due flags. The first synthesis of the final revision must confirm that it fits.

The switch-on reuses the allotment change path. The ENABLE write loads each source's change register
with ``-owed`` where ``owed`` is below 0, and the next cycle adds it to ``owed`` and ``lent``
together. POOL_LENT is loaded in the same cycle with the sum of the 14 changes, which is the only
wide adder of the pool and reads registers only (DR-17). The loans, reclaim flags and counts
prepared in cycles e and e + 1 are 0, because the sum is not ready in time to prepare them from, so
the lending and reclaim rules act from cycle e + 3 as the interface states. A write of ENABLE that
would not change it loads nothing (DR-23). The check of a write of 0 reads POOL_LENT and an all-zero
flag of the cap registers at the start of the write's cycle (DR-24). The choice of this switch-on
over starting with the pool on is that the pool-off state stays that of the base at reset, as the
requirements ask, and that a silent source gives its surplus back at its first release request.

Packetizer and receiver
~~~~~~~~~~~~~~~~~~~~~~~

A source with a reclaim due joins the class of starved sources when the rule of the Darbuka-NI
interface, section "Reclaim", calls it for a release (DR-19, DR-32). Each source keeps the mark of
that rule in a flop of its own, set by its grant with a release request while its idle flag is set
and cleared with the idle flag, and the reclaim flag is prepared from it together with ``owed`` and
the no-credit flag as they will be. Only the credit packet carries the release bit, the count asked
in the ``lent`` field and the return, and the header stage merges these from registers loaded at
selection, so the header is built in the same cycle as in the base. The receiver decodes a release
packet like a header, runs checks R1 to R3 against the counters at the start of the decode cycle,
and passes the count and the accept to the counters late in the cycle, like the draw-down. The idle
timer of each source is a 16-bit counter, restarted by the draw-down pulse and compared with
IDLE_TIMEOUT into a registered idle flag.

The link credit loop in ``ni_link_tx`` is untouched, and the counter update stays in one cycle
with arrival, refill, loan and release in it.

Cell count and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are an estimate at 14 sources from the counts of the base's placement (run
place-5), not from a synthesis of the final revision, which does not exist yet. Area uses the
base's averages of 0.36 um2 for a scan flop and 0.096 um2 for any other cell. They replace the
estimate of 8% under "Outline and utilization", which was made at 16 sources before the request
lists were planned.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Part
     - Flops
     - Other cells
     - Basis
   * - Request lists, added
     - 3,940
     - 3,990
     - 128 x 24 bits of slot table, 14 x 62 bits of list registers, the shared read port, slot
       decoders, two free-slot encoders and the mask of the register's own slot
   * - Rings and regions of the base, removed
     - -2,980
     - -1,890
     - 14 rings of 9 x 21 bits, their read multiplexers, clock gates and region encoders
   * - Counters and timers
     - 660
     - 5,610
     - 14 x 29 bits (``lent``, two flags, 16-bit timer, 3 more bits of ``held`` and 2 of
       ``owed``), 14 x 13 bits of prepared loan, count asked and reclaim flag, 14 x 3 more refill
       bits, the POOL_LENT base and loan registers, and about 400 gates for each source
   * - Registers, release checks, packetizer, switch-on sum
     - 115
     - 1,040
     - 14 x 6 bits of POOL_CAP, IDLE_TIMEOUT, ENABLE, the cap write pulse and the POOL error bit,
       the read multiplexer, R1 to R3, the header merge
   * - Total added
     - 1,735
     - 8,750
     - 10,485 cells, 22% of the 46,975 placed cells of place-5

The added cells take about 1,465 um2 (1,735 x 0.36 + 8,750 x 0.096), or 18% of the 8,270 um2 of
standard cells in place-5. The placed design then fills 13,326 + 1,465 = 14,791 um2, 54.6% of the
L. The added logic is nearly three times the requirements' 8% by cell count, mostly because the
linked lists replace rings that were already paid for only in part, the idle timers alone add 224
flops, and the prepared loans add 182 flops and their candidate logic. The base's clock tree and
hold cells (run cts-3) come on top, as they do for the base, so the final revision after the tree
will stand near 62% of the L. The first synthesis of the final revision is to replace these
estimates.

The requirements expect about 54% at placement for the final drop. The first synthesis of the
final revision, with the link table in 3,072 registers, came to 14,193.1 um2 with the macros (run
final-place-2), 16.1% above the base's 12,223.2 um2, and placed at 58.5%. With the link table in
a register file (section "Request lists") it came to 13,277.3 um2, 8.6% above the base, which at
the base's density is 50% x 1.086 = 54% of the L, the requirements' figure. The placed design
stood at 54.7% (run final-place-3). The final revision is held to 54% with the same margin of 3
points that the base has around its 50%, so its placed design must lie between 51% and 57% of the
L. The floorplan check applies the window of the revision that it checks.
