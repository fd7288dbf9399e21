Darbuka-NI interface
====================

Darbuka-NI is the target network interface of one HBM3E channel. It takes cache-line reads and
writes from the source tiles on the request network of the NoC, passes each one to the memory
controller as a single-beat AXI4 transfer, and returns read data and write acknowledgements on the
response network. Each source gets its responses in the order in which it sent its requests. Each
source holds end-to-end credits for its part of the request buffer, so the block accepts any
request that enters the link and no request waits in the mesh. Software sets the credit
allotments and the credit-packet threshold, and reads the counters, through a 32-bit AXI4-Lite
port.

The link follows the network interface described in "Embedded computing systems design:
architectural and application perspectives", section 2.2.3. Both virtual networks share each
direction of the link under link-level credits.

Parameters
----------

The values below are those of the delivered configuration. Where a value elsewhere in this
document depends on N_SOURCES, it is given as a formula with its delivered value. Source ``s`` owns
request-buffer slots and reorder entries ``s * CREDITS`` to ``s * CREDITS + CREDITS - 1``. The
sources use slots and entries 0 to ``N_SOURCES * CREDITS - 1`` (0 to 125), and the rest are never
used.

============  =====  ========================================================================
Parameter     Value  Meaning
============  =====  ========================================================================
N_SOURCES     14     Source tiles served. Any value from 12 to 24 is legal.
CREDITS       9      128 / N_SOURCES, rounded down. End-to-end credits, request-buffer slots and reorder entries of one source.
LINK_CREDITS  8      Response-network buffer places of the downstream router.
REVISION      0      Base revision. Pooled credits belong to the final revision only.
============  =====  ========================================================================

Ports
-----

The link, AXI4 and AXI4-Lite inputs and both resets are captured by a flop at the pin. The ready
inputs ``axi_awready``, ``axi_wready``, ``axi_arready``, ``csr_bready`` and ``csr_rready`` are the
exception and act in the cycle in which they arrive. ``rst_n`` also resets the link and AXI4 valid,
ready and credit outputs directly, as described under `Resets`_. All outputs except the constant
AXI4 fields and ``scan_out`` come straight from a flop.

====================  ===  =====  =======  ==================================================================
Port                  Dir  Width  Clock    Meaning
====================  ===  =====  =======  ==================================================================
clk                   in   1               Core clock, 1.2 GHz. Scan shift clock at 100 MHz.
rst_n                 in   1      clk      Core reset, active low, synchronous.
clk_csr_en            in   1      clk      Enable of the register clock gate, high in every other cycle.
csr_rst_n             in   1      csr_clk  Register-port reset, active low, synchronous.
scan_en               in   1      clk      Scan shift enable. Low in functional mode.
scan_mode             in   1      clk      Scan mode. Opens every clock gate. Low in functional mode.
scan_in               in   16     clk      Scan chain inputs.
scan_out              out  16     clk      Scan chain outputs.
link_in_valid         in   1      clk      A flit is on ``link_in_*`` in this cycle.
link_in_vn            in   1      clk      Virtual network of the flit (0 request, 1 response).
link_in_first         in   1      clk      First flit of a packet.
link_in_last          in   1      clk      Last flit of a packet.
link_in_lane_en       in   16     clk      One enable for each 32-bit lane of ``link_in_data``.
link_in_data          in   512    clk      Flit payload.
link_in_credit        out  2      clk      Link credit pulses to the upstream router, bit v for network v.
link_out_valid        out  1      clk      A flit is on ``link_out_*`` in this cycle.
link_out_vn           out  1      clk      Virtual network of the flit. Always 1 (response).
link_out_first        out  1      clk      First flit of a packet.
link_out_last         out  1      clk      Last flit of a packet.
link_out_lane_en      out  16     clk      One enable for each 32-bit lane of ``link_out_data``.
link_out_data         out  512    clk      Flit payload.
link_out_credit       in   2      clk      Link credit pulses from the downstream router. Bit 0 is ignored.
axi_awid              out  7      clk      Write ID, the reorder entry of the request.
axi_awaddr            out  32     clk      Line address, bits 5:0 zero.
axi_awlen             out  8      clk      Constant 0 (one beat).
axi_awsize            out  3      clk      Constant 6 (64 bytes).
axi_awburst           out  2      clk      Constant 1 (INCR).
axi_awqos             out  4      clk      QoS field of the request.
axi_awvalid           out  1      clk      Write address valid.
axi_awready           in   1      clk      Write address ready.
axi_wdata             out  512    clk      Write data, the data flit of the request.
axi_wstrb             out  64     clk      Byte strobes, four for each lane enable of the data flit.
axi_wlast             out  1      clk      Constant 1.
axi_wvalid            out  1      clk      Write data valid.
axi_wready            in   1      clk      Write data ready.
axi_bid               in   7      clk      Write response ID.
axi_bresp             in   2      clk      Write response status.
axi_bvalid            in   1      clk      Write response valid.
axi_bready            out  1      clk      High whenever the core is out of reset.
axi_arid              out  7      clk      Read ID, the reorder entry of the request.
axi_araddr            out  32     clk      Line address, bits 5:0 zero.
axi_arlen             out  8      clk      Constant 0 (one beat).
axi_arsize            out  3      clk      Constant 6 (64 bytes).
axi_arburst           out  2      clk      Constant 1 (INCR).
axi_arqos             out  4      clk      QoS field of the request.
axi_arvalid           out  1      clk      Read address valid.
axi_arready           in   1      clk      Read address ready.
axi_rid               in   7      clk      Read data ID.
axi_rdata             in   512    clk      Read data.
axi_rresp             in   2      clk      Read response status.
axi_rlast             in   1      clk      Last beat. Expected high, since all reads are single beats.
axi_rvalid            in   1      clk      Read data valid.
axi_rready            out  1      clk      High whenever the core is out of reset.
csr_awaddr            in   12     csr_clk  Register write address (byte address).
csr_awvalid           in   1      csr_clk  Write address valid.
csr_awready           out  1      csr_clk  Write address ready.
csr_wdata             in   32     csr_clk  Register write data.
csr_wstrb             in   4      csr_clk  Byte strobes of the write data.
csr_wvalid            in   1      csr_clk  Write data valid.
csr_wready            out  1      csr_clk  Write data ready.
csr_bresp             out  2      csr_clk  Write response, OKAY (0) or SLVERR (2).
csr_bvalid            out  1      csr_clk  Write response valid.
csr_bready            in   1      csr_clk  Write response ready.
csr_araddr            in   12     csr_clk  Register read address (byte address).
csr_arvalid           in   1      csr_clk  Read address valid.
csr_arready           out  1      csr_clk  Read address ready.
csr_rdata             out  32     csr_clk  Register read data.
csr_rresp             out  2      csr_clk  Read response, OKAY (0) or SLVERR (2).
csr_rvalid            out  1      csr_clk  Read data valid.
csr_rready            in   1      csr_clk  Read data ready.
====================  ===  =====  =======  ==================================================================

The RTL does not read ``scan_en`` or ``scan_in`` and ties ``scan_out`` low. The scan chains are
stitched into the netlist after placement, so these ports have no effect in RTL simulation.

Clocking
--------

All ports except ``csr_*`` are timed by ``clk``. The register port runs on ``csr_clk``, which is
``clk`` passed through a clock gate with ``clk_csr_en`` as its enable. The enable drives the gate
directly, without a flop. The latch in the gate is open while ``clk`` is low and holds the enable
while ``clk`` is high, so ``csr_clk`` rises at each ``clk`` rising edge that ends a cycle in which
``clk_csr_en`` is high, and stays low through the other edges. The enable is timed like the other
core-clock inputs, against that rising edge. With the enable high in every other cycle, ``csr_clk``
runs at 600 MHz and is high for the first half of every second ``clk`` cycle.

You must drive ``clk_csr_en`` high in every other ``clk`` cycle, in the same cycles in which the
chip's clock controller drives it for the other blocks on the register network, and with no extra
flop between the controller and the pin. A flop in that path delays the enable by one cycle and
moves ``csr_clk`` to the opposite phase from the rest of the register network. Static timing cannot
show that fault, because the generated clock is declared with fixed edges. The enable must keep
running during both resets, since ``csr_rst_n`` is sampled by ``csr_clk``.

The register port samples its inputs at the rising edges of ``csr_clk`` and its outputs change only
just after them. In a testbench, keep a register-clock model that rises at the same ``clk`` edges
and change the ``csr_*`` inputs only after its edges.

The block has two modes.

==========  =======  =========  ===========================================================
Mode        scan_en  scan_mode  Clocks
==========  =======  =========  ===========================================================
functional  0        0          ``clk`` at 1.2 GHz, ``csr_clk`` at 600 MHz
shift       1        1          ``clk`` at 100 MHz reaches every flop, all clock gates open
==========  =======  =========  ===========================================================

Link protocol
-------------

A flit is the set of ``valid``, ``vn``, ``first``, ``last``, ``lane_en`` and ``data`` signals of
one direction. A flit moves in each cycle in which ``valid`` is high, and the other signals carry
no meaning while ``valid`` is low. Network 0 is the request network and network 1 the response
network. Requests arrive on ``link_in_*`` and responses leave on ``link_out_*``. The block sends
nothing on the request network.

Each direction uses link-level credits. Bit v of a credit vector is a one-cycle pulse that gives
back one buffer place of network v, and a sender sends a flit on network v only while it holds a
credit for that network. The starting counts are these.

==========  ========  ===============  ================  ==================================================
Direction   Network   Sender           Starting credits  Credit return
==========  ========  ===============  ================  ==================================================
inbound     request   upstream router  8                 ``link_in_credit[0]``, two cycles after each flit
inbound     response  upstream router  0                 ``link_in_credit[1]``, two cycles after each flit
outbound    response  Darbuka-NI       8                 ``link_out_credit[1]``, from the downstream router
outbound    request   Darbuka-NI       none              ``link_out_credit[0]`` is ignored
==========  ========  ===============  ================  ==================================================

The block takes an inbound flit in any cycle. For a flit on network v in cycle t it pulses
``link_in_credit[v]`` in cycle t + 2. A response-network flit is dropped as a protocol error, but
its credit is still returned.

The downstream router must have 8 free response-network places after reset and must pulse
``link_out_credit[1]`` once for each place that it frees. The number of flits sent by the block
minus the pulses received is at most 8 at any time. A pulse in cycle t lets the block send another
flit on ``link_out_*`` in cycle t + 3 at the latest. The outbound link therefore carries one flit
per cycle when the router returns each credit no later than 5 cycles after its flit.

Request packets
---------------

A read is one flit (``first`` 1, ``last`` 1). A write is two flits, the header (``first`` 1,
``last`` 0) and then the data flit (``first`` 0, ``last`` 1), which is the next request-network
flit. The header fields start at bit 0 of ``link_in_data``. Its lane enables are ignored.

=======  =========  ================================================================
Bits     Field      Meaning
=======  =========  ================================================================
1:0      opcode     0 read, 1 write. 2 (release) is for the final revision. 3 is reserved.
6:2      source     Sending source, 0 to N_SOURCES - 1 (0 to 13).
14:7     tag        Returned unchanged in the response.
46:15    address    Byte address. Bits 5:0 of it are ignored, and bits 31:6 select the 64-byte line.
50:47    qos        Copied to ``axi_awqos`` or ``axi_arqos``.
511:51   reserved   Sent as zero and ignored.
=======  =========  ================================================================

The data flit carries the line in ``link_in_data``, which becomes ``axi_wdata`` unchanged.
``link_in_lane_en[i]`` is the write enable of lane i (bytes 4i to 4i + 3), so
``axi_wstrb[4i+3:4i]`` is four copies of it. A data flit with no lane enabled is passed on as a
write with no strobes.

Response packets
----------------

All response flits have ``link_out_vn`` = 1. The header fields start at bit 0 of ``link_out_data``,
and the header has ``link_out_lane_en`` = 0x0001.

=======  =========  ================================================================
Bits     Field      Meaning
=======  =========  ================================================================
1:0      opcode     0 read data, 1 write acknowledgement, 2 credit. 3 is not sent.
6:2      source     Destination source.
14:7     tag        Tag of the request. Not defined in a credit packet.
16:15    status     ``axi_rresp`` or ``axi_bresp`` of the transfer. 0 in a credit packet.
20:17    credits    Credits returned to the source, 0 to 15.
31:21    reserved   Zero. The final revision uses these bits for pooled credits.
511:32   zero       Zero.
=======  =========  ================================================================

A read response is the header (``first`` 1, ``last`` 0) followed by the data flit (``first`` 0,
``last`` 1, ``lane_en`` 0xFFFF, data from ``axi_rdata``). No other flit comes between them on the
link. A write acknowledgement and a credit packet are one flit each (``first`` 1, ``last`` 1).

End-to-end credits
------------------

Each source has an allotment, set in its ALLOT register. After reset a source holds CREDITS
credits (9). It spends one with each request and gets credits back in the ``credits`` field of its
response headers and credit packets. A request needs one credit for as long as it occupies a
request-buffer slot. The slot is freed when the request is sent to AXI, not when it is answered.

The block follows each source ``s`` with two counters, which you can read in CREDIT_STATE.

* ``held[s]`` is the number of credits the source holds as the block sees them. Its reset value is
  CREDITS (9).
* ``owed[s]`` is the number of freed credits not yet returned. It is signed and resets to 0.

Each event below takes effect at the end of the cycle named, and all events of one cycle on one
counter add up.

==================================================  ==============================
Event                                               Effect
==================================================  ==============================
header accepted, or dropped for framing             ``held - 1``
request dispatched to AXI                           ``owed + 1`` one cycle later
header dropped for framing, or write without data   ``owed + 1``
allotment changed from a to b                       ``owed + (b - a)`` one cycle later
packet for ``s`` selected with return count r       ``held + r`` and ``owed - r``
==================================================  ==============================

The link receiver passes at most one refund a cycle to the counters. When a header dropped for
framing and a write without data would refund in the same cycle, the write's refund, and the
freeing of its slot, wait for the first later cycle without a header refund. ``owed`` therefore
rises by at most 2 in one cycle, one for a refund and one for a dispatch.

The return count is ``r = min(owed[s], 15)`` when ``owed[s]`` is positive, and 0 otherwise. Each
response header carries the return count of its source at selection. Apart from the cycle after an
allotment changes and the cycles in which a write's refund waits, ``held + owed + occupied =
allotment`` holds for each source, where ``occupied`` is the number of its request-buffer slots in
use. A dispatched request's slot counts in ``occupied`` (and in OCCUPIED) until the end of the
cycle after the dispatch, when its ``owed + 1`` takes effect.

A source is credit due when ``owed > 0`` and either ``owed >= min(THRESHOLD, allotment)`` or
``held = 0``. The test uses the allotment that ``owed`` reflects, so an allotment change acts on it
one cycle after the ALLOT field changes, together with ``owed + (b - a)``. A credit-due source whose
oldest outstanding request is not yet complete, or which has none, can be sent a credit packet. A
source whose oldest request is complete gets its credits in that response instead. The exception is
a source of the final revision that is called for a release under `Reclaim`_, which gets its credits
in the credit packet that carries the release request, ahead of its response.

A source becomes credit due at the end of the cycle in which an event of the table brings it to
that condition. A header on ``link_in_*`` in cycle h counts in ``held`` at the end of cycle h + 1.
A request is dispatched two cycles before its AR or AW is first valid, or earlier when the command
waits behind others on its channel, so its freed credit counts in ``owed`` at the end of the cycle
before the command is first valid at the latest. A packet selected in cycle u is on ``link_out_*``
in cycle u + 3 while the transmitter holds no earlier flit and has a link credit.

When no other source has a packet to send and the outbound link has credits, a source that becomes
credit due at the end of cycle t is selected in cycle t + 1, and its credits are on ``link_out_*``
in cycle t + 4, in a credit packet or in a response of its own. If a read response was selected in
cycle t, cycle t + 1 belongs to its data flit and the credits follow one cycle later. With traffic
from other sources, the selection order under `Responses`_ decides how long the credits wait.

Responses
---------

The block selects at most one packet per cycle. It selects none in the cycle after it selected a
read response, because that cycle's flit slot belongs to the read data, and none while the
transmitter has no room. The candidates are taken in this order:

1. a credit packet for a credit-due source that holds no credit,
2. a response for a source whose oldest outstanding request is complete,
3. a credit packet for any other credit-due source.

Within each class the sources take turns (round robin). Responses of one source always leave in the
order of its requests, and credit packets can fall anywhere between them.

AXI4 master
-----------

Each accepted request becomes one AXI4 transfer of a single 64-byte beat. A read becomes an AR
transfer. A write becomes an AW and one W beat, which enter their channels in the same cycle. W
beats follow the order of their AW transfers, as AXI4 requires. The block may present a W beat
before its AW has been accepted, and the memory controller must take either order.

The ID of a transfer is ``s * CREDITS + e``, where ``e`` is the source's reorder entry. A source's
entries are used in turn, 0 to CREDITS - 1 and round again, so no two outstanding transfers share an
ID. IDs run from 0 to ``N_SOURCES * CREDITS - 1`` (0 to 125), and 126 and 127 are never used. An
entry is in use, and counted in OUTSTANDING, from the dispatch of its request until its response is
selected, which for a read can be long after its R arrives. The address is the request's line
followed by six zero bits.

The block sends at most one request to AXI in each cycle. Of the requests that are free to go, it
sends the one whose last flit came first on ``link_in_*``. A request is free to go when it is the
oldest waiting request of its source, its source has a free reorder entry, the AXI channels it
needs have room, it is not held for its line (see `Where requests meet`_), and its source sent no
request in the previous cycle. The block therefore sends the requests of one source at most every
other cycle. With the ready inputs high they appear on the AXI pins at the same spacing, and after a
stall they can leave the pins in consecutive cycles. A request held for its line is presented no
earlier than 6 cycles after the handshake of the R or B that it waited for.

The AR channel has four places and the AW and W channels three each. A write takes a place on both.
A place is taken at dispatch and can be taken again 3 cycles after the handshake of its transfer,
so with the ready inputs high any 5 consecutive cycles dispatch at most 4 reads and at most 3
writes.

The block numbers the requests in arrival order with an 8-bit counter. A request takes the
counter's value two cycles after its last flit is on ``link_in_*``. The counter then advances,
unless two cycles earlier the oldest request of some source that was not yet selected for dispatch
stood 120 or more numbers behind it. A request is selected in the cycle before it is dispatched.
The requests that take the counter's value while it stands count as one arrival, later than every
request before them. Among them, the request of the lower source goes first, and each source keeps
its own order.

The port has no AxLOCK, AxCACHE, AxPROT, AxREGION or user signals. Tie the memory controller's
inputs for them to their AXI4 defaults.

``axi_rready`` and ``axi_bready`` are high whenever the core is out of reset, so R and B beats are
never held back. The status of each R or B is copied into the ``status`` field of its response.
A beat with ``axi_rlast`` low is taken as the whole read but sets the AXI bit of ERROR_STATUS. An R
or B for an ID with no outstanding transfer, an R for a write or a B for a read is dropped and also
sets that bit. None of these can happen with a correct memory controller.

Register port
-------------

The register port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data, without AWPROT
and ARPROT. It serves one access at a time, in the order in which the accesses are complete. A read
is complete when its AR is taken, and a write when the later of its AW and W is taken. A read and a
write complete at the same edge are served in either order. A read whose AR is taken after the AW of
a write but before its W is therefore served first and returns the value from before the write.
Besides the access that it serves, the port holds up to two waiting transfers on each of the AW, W
and AR channels. Each access is answered OKAY (0) or SLVERR (2).

The port takes a transfer at the ``csr_clk`` edge at which its valid and ready are both high. It
starts an access at the second edge after the access is complete, or at the edge after the previous
response was placed on the B or R pins if that is later. It has the answer at the edge after this
start edge. The response is placed on the pins at the edge after the answer, or, while an earlier
response on the same pins waits for its ready, at the edge at which that response is taken.

The register file serves an access in the ``clk`` cycle w that begins at its start edge. A read
samples the registers in cycle w. A write changes THRESHOLD and ERROR_STATUS at the end of cycle w
and ALLOT[s] at the end of cycle w + 1. Of the pool registers of the final revision, POOL_LENT reads
as it was in cycle w - 1, ENABLE is written in cycle e = w, POOL_CAP[s] changes at the end of cycle
w + 1, and a new IDLE_TIMEOUT reaches the idle flags at the end of cycle w + 2.

The following rules apply to all registers.

* Addresses select whole 32-bit registers. An address that is not listed below, including one whose
  two low bits are not zero, is outside the map. A read there returns 0 with SLVERR, and a write
  there gets SLVERR.
* ``csr_wstrb`` selects the bytes written. Bytes without a strobe keep their value.
* A write to a read-only register gets SLVERR and changes nothing.
* Reserved bits read as 0 and ignore writes.
* A write whose value is outside a field's range gets SLVERR and changes nothing. The range is
  checked on the field as it would be after the strobes are applied.
* A changed value takes effect before the write response is sent.

Register map
------------

=============  ====================  ======  ==========================================
Address        Register              Access  Contents
=============  ====================  ======  ==========================================
0x000          INFO                  RO      Configuration of this instance
0x004          THRESHOLD             RW      Owed credits that trigger a credit packet
0x008          ERROR_STATUS          RW1C    Sticky error flags
0x00C          ERROR_COUNT           RO      Protocol errors counted
0x010          REQ_COUNT             RO      Requests accepted
0x014          RESP_COUNT            RO      Response packets sent
0x018          CREDIT_PACKET_COUNT   RO      Credit packets sent
0x100 + 4s     ALLOT[s]              RW      Allotment of source s, s < N_SOURCES
0x200 + 4s     CREDIT_STATE[s]       RO      Credit state of source s, s < N_SOURCES
=============  ====================  ======  ==========================================

ALLOT[s] takes the addresses 0x100 to ``0x100 + 4 * (N_SOURCES - 1)`` (0x100 to 0x134), and
CREDIT_STATE[s] takes 0x200 to ``0x200 + 4 * (N_SOURCES - 1)`` (0x200 to 0x234).

All registers return to their reset values on a core reset and keep their values through a
register-port reset.

INFO (0x000)
~~~~~~~~~~~~

The reset value is ``{LINK_CREDITS, REVISION, CREDITS, N_SOURCES}``, which is 0x0800_090E in the
delivered configuration.

=====  ============  ======  =========  =====================================
Bits   Field         Access  Reset      Meaning
=====  ============  ======  =========  =====================================
7:0    N_SOURCES     RO      N_SOURCES  Sources served (14)
15:8   CREDITS       RO      CREDITS    Credits of each source (9)
23:16  REVISION      RO      0          0 for the base revision
31:24  LINK_CREDITS  RO      8          Outbound link credits after reset
=====  ============  ======  =========  =====================================

THRESHOLD (0x004)
~~~~~~~~~~~~~~~~~

=====  =========  ======  ===================  ========================================
Bits   Field      Access  Reset                Meaning
=====  =========  ======  ===================  ========================================
3:0    THRESHOLD  RW      max(1, CREDITS / 2)  Owed credits at which a source is credit due, 1 to 15
31:4   reserved   RO      0
=====  =========  ======  ===================  ========================================

The reset value is max(1, 9 / 2) = 4 in the delivered configuration, the division rounding down. A
write that would leave the field at 0 gets SLVERR.

ERROR_STATUS (0x008)
~~~~~~~~~~~~~~~~~~~~

Each bit is set by an error of its kind and cleared by writing 1 to it. When an error and a clear
of the same bit fall in one cycle, the bit stays set. A protocol error found in a flit that is on
``link_in_*`` in cycle t sets its bit, and adds to ERROR_COUNT, at the end of cycle t + 3. An R or B
beat taken in cycle t sets the AXI bit at the end of cycle t + 4.

=====  ========  ======  =====  ==============================================================
Bits   Field     Access  Reset  Set by
=====  ========  ======  =====  ==============================================================
0      VN        RW1C    0      A flit on the response network of ``link_in``
1      OPCODE    RW1C    0      A header with a reserved opcode
2      SOURCE    RW1C    0      A header with a source of N_SOURCES (14) or above
3      CREDIT    RW1C    0      A header from a source that holds no credit
4      FRAMING   RW1C    0      A header whose ``last`` flag does not fit its opcode, a write data flit with ``last`` 0, or an orphan flit
5      NODATA    RW1C    0      A write header followed by another header instead of its data
6      AXI       RW1C    0      An unexpected R or B beat, or an R beat with ``axi_rlast`` low
31:7   reserved  RO      0
=====  ========  ======  =====  ==============================================================

ERROR_COUNT (0x00C)
~~~~~~~~~~~~~~~~~~~

=====  ===========  ======  =====  ======================================================
Bits   Field        Access  Reset  Meaning
=====  ===========  ======  =====  ======================================================
15:0   ERROR_COUNT  RO      0      Errors of kinds 0 to 5, saturating at 0xFFFF
31:16  reserved     RO      0
=====  ===========  ======  =====  ======================================================

Each error counts once, so a cycle with two errors adds two. AXI errors are not counted.

REQ_COUNT, RESP_COUNT and CREDIT_PACKET_COUNT (0x010 to 0x018)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each is one 32-bit read-only field that resets to 0 and wraps.

===================  ==========================================================================
Register             Counts
===================  ==========================================================================
REQ_COUNT            Request headers accepted (reads and writes), including writes later dropped for missing data
RESP_COUNT           Response packets sent (read data and write acknowledgements)
CREDIT_PACKET_COUNT  Credit packets sent
===================  ==========================================================================

During traffic these counters can differ from what you see on the link by the packets still inside
the block. Compare them with the link when the block is idle.

ALLOT[s] (0x100 + 4s)
~~~~~~~~~~~~~~~~~~~~~

=====  ==========  ======  =======  ==============================================
Bits   Field       Access  Reset    Meaning
=====  ==========  ======  =======  ==============================================
3:0    ALLOT       RW      CREDITS  Credits of source s, 1 to CREDITS (1 to 9)
31:4   reserved    RO      0
=====  ==========  ======  =======  ==============================================

You may change an allotment at any time, including during traffic. The field takes the new value at
the end of cycle w + 1 of the write (see `Register port`_), and the difference reaches ``owed`` one
cycle later, before the write response is sent, as described under `End-to-end credits`_. Lowering
an allotment below the credits in use makes ``owed`` negative, and the credits freed afterwards
repay it before any is returned.

CREDIT_STATE[s] (0x200 + 4s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All four fields are sampled in one ``clk`` cycle.

=====  ===========  ======  =======  =====================================================
Bits   Field        Access  Reset    Meaning
=====  ===========  ======  =======  =====================================================
7:0    HELD         RO      CREDITS  ``held[s]``, 9 after reset
15:8   OWED         RO      0        ``owed[s]``, two's complement
23:16  OUTSTANDING  RO      0        Reorder entries of source s in use
31:24  OCCUPIED     RO      0        Request-buffer slots of source s in use
=====  ===========  ======  =======  =====================================================

Protocol errors
---------------

The link receiver keeps a packet state for the request network. It is idle, waiting for the data
flit of a write, or discarding flits up to the end of a bad packet. A flit on the response network
is dropped as a VN error in any state. It changes neither the packet state nor the end-to-end
credits, and its link credit is returned. Each failed check counts one error of its kind in
ERROR_STATUS and ERROR_COUNT.

A request-network flit with ``first`` = 1, in the idle or discarding state, is checked in this
order. The first failing check decides.

=====  ======================================  =======  ==============================  ==================
Check  Failing case                            Error    Credits                         Next state
=====  ======================================  =======  ==============================  ==================
1      opcode 3, or 2 in the base revision     OPCODE   no change                       discard unless last
2      source of N_SOURCES (14) or above       SOURCE   no change                       discard unless last
3      ``held[source]`` is 0                   CREDIT   no change                       discard unless last
4      read with ``last`` 0, write with        FRAMING  ``held - 1`` and ``owed + 1``   discard unless last
       ``last`` 1
5      none (accepted)                         none     ``held - 1``, a slot allocated  idle for a read, waiting for a write
=====  ======================================  =======  ==============================  ==================

An accepted read joins its source's queue. An accepted write waits for its data flit.

Other request-network flits are handled by state.

=============  ================================  ==================================================================
State          Flit                              Outcome
=============  ================================  ==================================================================
idle           ``first`` 0                       FRAMING error (orphan), dropped, discard unless last
waiting        ``first`` 0, ``last`` 1           The write's data. The write joins its queue. Idle.
waiting        ``first`` 0, ``last`` 0           The write's data, and the write stands. FRAMING error, discard.
waiting        ``first`` 1                       NODATA error. The write's slot is freed and ``owed + 1``. The flit is then checked as a first flit in the same cycle.
discarding     ``first`` 0                       Dropped without an error. Idle after a flit with ``last`` 1.
=============  ================================  ==================================================================

A dropped request gets no response, so its tag stays unanswered.

Resets
------

Both resets are synchronous and active low. Hold ``rst_n`` low for at least 4 ``clk`` cycles and
``csr_rst_n`` low for at least 2 ``csr_clk`` cycles. Each is captured by a flop at the pin, so the
block acts on a reset one cycle after it changes at the port. The link and AXI4 valid, ready and
credit outputs also take ``rst_n`` directly, so they act on it at the first edge that samples it
low.

The core reset must be common to the whole NoC. All routers, the network interfaces of all sources,
the Darbuka-NI blocks of all channels and all AXI ports of the memory controllers are reset by it,
and all of them leave reset in the same ``clk`` cycle. A reset of one channel's routers alone would
lose the packets of other channels that pass through them, and a reset of the block without its
sources would leave their credits and outstanding requests out of step with the block.

In the tables below, ``rst_n`` is low from ``clk`` cycle c to cycle d - 1 and high from cycle d,
and ``csr_rst_n`` is low from ``csr_clk`` cycle k to cycle m - 1 and high from cycle m.

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Behaviour
   * - ``link_in_*``
     - Flits in cycles c to d - 1 are ignored and get no link credit. A flit in cycle d is handled
       normally.
   * - ``link_in_credit``, ``link_out_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``
     - Low from cycle c + 1 to cycle d + 1.
   * - ``axi_rready``, ``axi_bready``
     - Low from cycle c + 1 to cycle d + 1, and high again from cycle d + 2.
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``
     - Low from cycle c + 3 at the latest to cycle d + 1 at least.
   * - ``csr_bvalid``, ``csr_rvalid``
     - Every access that the port has taken is answered. An access caught by the reset is
       answered with SLVERR, as described under `Register accesses across a core reset`_.

A transfer completed at the end of cycle c, the edge that first samples the reset, is discarded.
It is lost with everything else in flight, which is safe only because everything attached to the
block is reset with it. From cycle c + 1, while the logic behind them is in reset, the link and AXI
ports take no transfer. All requests inside the block are discarded without a response. At the end
of cycle c + 1 all registers and counters hold their reset values, and each source holds CREDITS
credits (9).

Register accesses across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port is not reset by ``rst_n``, but the register file behind it is. The port sees the
core reset at the ``csr_clk`` rising edges that end cycles c + 1 to d. An access is caught when the
port sees the reset at any edge from the one after its first transfer is taken up to the one at
which it has the register file's answer. A caught access is answered with SLVERR, a read returns 0,
and a write changes nothing. Every other access is answered normally. One answered before the reset
returns the values from before it, and one taken after the reset sees the reset values. A write
answered OKAY before the reset is undone by the reset like any other register value.

An access caught at or before its start edge (see `Register port`_) is answered at that edge, and
one caught later at its usual answer edge. For example, an access taken at edge k while the port is
idle has its answer at edge k + 3. A core reset that the port first sees at edges k + 1 to k + 3
catches it, and one first seen at edge k + 4 or later leaves it unchanged.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Behaviour
   * - ``csr_*`` inputs
     - Ignored in ``csr_clk`` cycles k to m - 1.
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``, ``csr_rvalid``
     - Low from ``csr_clk`` cycle k + 2 to cycle m + 1.
   * - all other ports
     - Unaffected. Link and AXI traffic continues.

The port abandons the access it was serving without a response. A write that had already been
passed to the register file may take effect or not. No other register changes. Reset the register
network's AXI4-Lite master with ``csr_rst_n``, because it would otherwise wait for the abandoned
response.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request on ``link_in_*`` in cycle d, the first cycle with ``rst_n`` high, is accepted, because
each source holds its full allotment after the reset. A register access presented in the first
cycle after either reset waits until the port raises its ready outputs and is then served normally.
After a core reset it returns the reset values.

Where requests meet
-------------------

The table gives the outcome wherever two requests or events can meet on one address, counter or
resource. Where it says that the order is free, a testbench must accept either order.

=============================================  ====================================================================
Case                                           Outcome
=============================================  ====================================================================
One source, one line, at least one write       The later request is held until the earlier one has its R or B. A read after a write returns the written data, and of two writes the later one stays.
One source, one line, two reads                Not held. The responses follow request order.
One source, two lines with equal line hashes   May be held as if they were one line. Only the latency changes. The hash is given in the Darbuka-NI design plan, section "Ordering".
Different sources, one line                    The order is free. A read may return the data from before or after another source's write. A request that enters the block after another source's write acknowledgement has left it sees that write, provided that the memory controller sends B only once the write is visible to later reads.
Arrival and refill of one source's ``held``    Both apply in one cycle (``held - 1 + r``). The credit check uses ``held`` from before that cycle. A correct source cannot tell, because it cannot spend credits that have not reached it.
Several events on one source's ``owed``        Dispatch, refund, return and allotment change in one cycle all apply.
Two complete heads in one cycle                One response is selected and the other follows in a later cycle. The order between sources is free (round robin), and each source keeps its own order.
Credit packet against a response               The selection order under `Responses`_ decides. For one source, a complete head is sent as a response carrying the credits, except to a source called for a release under `Reclaim`_, which gets them first in the credit packet with the release request.
Allotment change during traffic                Applied to ``owed`` one cycle after the ALLOT field changes, and before the write response. Requests in the block keep their slots.
Threshold change during traffic                The credit-due test takes the new value one cycle after the register changes (see `Register port`_), so a source that it makes credit due becomes so at the end of cycle w + 1 of the write. A packet already selected is not changed.
ERROR_STATUS clear during an error             The bit stays set.
Register read during traffic                   Returns the values of one ``clk`` cycle.
Register read and write together               The port serves one access at a time in the order in which they are complete, a read when its AR is taken and a write when the later of its AW and W is taken. A read complete before the write returns the old value. For a read and a write complete at the same edge the order is free, so a read of the register being written returns the old or the new value.
Access in the first cycle after a reset        Served normally, as under `First access after a reset`_.
R and B in one cycle                           Both are taken. If they belong to one source, both entries complete together and are still released in request order.
Protocol error in the middle of a write        A header in place of the data flit is a NODATA error, the write is dropped and its credit owed back, and the new header is checked at once. A response-network flit between header and data is dropped, and the write still waits for its data. A data flit with ``last`` 0 completes the write, and the flits after it are discarded up to ``last``.
=============================================  ====================================================================

Latency and throughput
----------------------

Uncontended latency is measured with no other request in the block, a free reorder entry for the
source, the AXI ready inputs high and outbound link credits available.

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Path
     - From
     - To
     - Limit
   * - request
     - the cycle in which the last flit of the request is on ``link_in_*``
     - the first cycle with ``axi_arvalid`` or ``axi_awvalid`` high
     - 7 cycles
   * - response
     - the cycle of the R handshake
     - the cycle in which the read's data flit is on ``link_out_*``
     - 7 cycles

The block must carry one flit per cycle in each direction, 76.8 GB/s. Under a sustained workload
with an even mix of reads and writes from every source offered at full rate, reads answered in
about 120 cycles out of order across IDs, and outbound credits returned within 5 cycles, at least
0.99 flits per cycle must pass in each direction over a steady window.

Pooled credits (final revision)
-------------------------------

In the final revision (REVISION 1) half of the request buffer can serve as a shared pool. Each
source then keeps an allotment of its own of at most POOL_ALLOT credits, and the block lends it
further credits from the pool while it is active, up to a cap that you set for each source. Credits
that a source has been lent are taken back only by handshake. The block sets the release request bit
in the header of a credit packet, the source answers with a one-flit release packet that gives
credits back, and the block lowers ``held`` when that packet arrives. This keeps a source from
spending credits that the block has already taken back, which would drop its requests (DR-8 in
"Darbuka-NI design review"). The handshake is model-checked as described in "Protocol models",
section "Pool model".

The pool is off after reset and is switched on in POOL_CTRL. While it is off, the final revision
behaves exactly as the base revision described above. The only differences you can see are the
REVISION field of INFO and the registers added below, which the base revision answers with SLVERR.
The ports, the outline and the pin order are those of the base revision.

============  =====  ==========================================================================
Parameter     Value  Meaning
============  =====  ==========================================================================
REVISION      1      Final revision.
POOL_SIZE     64     Credits of the pool, half of the 128 request-buffer slots.
POOL_ALLOT    4      Largest allotment while the pool is on. CREDITS / 2 rounded down, which equals POOL_SIZE / N_SOURCES rounded down.
============  =====  ==========================================================================

In the final revision a request takes a free slot anywhere in the buffer, with the pool on or off,
and which slot it takes is not visible at the ports. Each source's requests still go to AXI in the
order in which they arrived, however many credits the source holds. The reorder buffer is not
pooled. Each source keeps CREDITS (9) reorder entries and IDs as in `AXI4 master`_, so a source
that holds more credits than that keeps its further requests in the request buffer until an entry
is free.

Once every loan made at switch-on has come back, the own allotments take at most 14 x 4 = 56 slots
and the loans at most 64, so 120 of the 128 slots can be in use. At switch-on the sum can be higher,
up to the 126 credits that the sources held before, as described under `Switching the pool on and
off`_. Every credited request therefore finds a free slot.

What the pool improves
~~~~~~~~~~~~~~~~~~~~~~

The pool lets one busy source pass many more requests into the block while the other sources are
idle, so that its requests wait in the request buffer instead of in its own network interface. It
does not raise the throughput of one source, which its CREDITS reorder entries bound to 9 reads per
memory round trip with the pool on or off.

The case is one source sending reads back to back while the other sources send nothing and the
memory answers each read 400 cycles after its AR. The number of that source's requests inside the
block (accepted and not yet answered on ``link_out_*``) rises to these figures and stops there
until the first response leaves.

=========================================================  ==========================
Setting                                                    Requests inside the block
=========================================================  ==========================
Pool off, ALLOT 9                                          18 (9 at AXI, 9 waiting)
Pool on, ALLOT 4, POOL_CAP 63, every other loan returned   76 (9 at AXI, 67 waiting)
=========================================================  ==========================

With the pool on, the source must first be lent its cap, which takes the first packet selected for
it after its first request is sent to AXI.

Lending
~~~~~~~

The block follows each source ``s`` with two more counters and two flags, which you can read in
POOL_STATE.

* ``lent[s]`` is the number of credits lent to the source and not yet given back. It resets to 0.
* The idle timer counts ``clk`` cycles since the last request header of the source was accepted or
  dropped for framing. A release packet does not restart it. The source is idle while the timer is
  at or above IDLE_TIMEOUT, so after such a header on ``link_in_*`` in cycle h and no later one, the
  source is idle from cycle h + 2 + IDLE_TIMEOUT. The timers count only while the pool is on, stop
  at 65535, and all restart when the pool is switched on.
* The release flag is set while a release request to the source has not been answered.

The sum of all ``lent[s]`` is POOL_LENT. A source is active while it is not idle. The block lends
only in packets that it sends anyway and never selects a packet just to lend. When it selects a
response or a credit packet for source ``s`` while the pool is on, ``s`` is active, its release
flag is clear, ``lent[s]`` is below POOL_CAP[s] and POOL_LENT is below POOL_SIZE, the packet lends

``l = min(POOL_CAP[s] - lent[s], POOL_SIZE - POOL_LENT)``

credits, where POOL_LENT is taken from the start of the selection cycle. Otherwise it lends none.
A packet selected in the cycle after a packet that lent credits lends none, whatever its source.
Nor does a packet selected in the cycle after the one in which a release packet takes effect, if
that release packet passed checks 1 to 4 of `Release packet errors`_, whether or not it was accepted.
The lent credits reach the source in the ``lent`` field of the header, together with any returned
credits.

Loans go to the first active sources that receive packets. If the caps add up to more than
POOL_SIZE, an active source can be left without a loan while others hold the pool, until they go
idle or you lower their caps. The reset caps add up to 14 x 4 = 56, so every source can reach its
cap.

The credit-due rule of `End-to-end credits`_ uses the source's own allotment, not the allotment
plus its loan. While the release flag of a source is set, the source is not credit due.

Returns above 15
~~~~~~~~~~~~~~~~

With a loan, ``owed[s]`` can exceed 15, because it can reach the own allotment plus ``lent[s]``
(at most 4 + 63 = 67). A packet returns ``r = min(owed[s], 15)`` and leaves the rest in ``owed``,
where it keeps the source credit due. Owed credits of ``n`` therefore take ``ceil(n / 15)``
packets, at most 5. With the pool off ``owed`` never exceeds CREDITS, so this does not arise.

Reclaim
~~~~~~~

A reclaim is due for source ``s`` when the pool is on, ``lent[s]`` is above 0, its release flag is
clear, and the source is idle or ``lent[s]`` is above POOL_CAP[s]. The block then asks for

``a = lent[s]`` when the source is idle, and ``a = lent[s] - POOL_CAP[s]`` otherwise.

A source with a reclaim due is called for a release, and is a candidate of class 1 in
`Responses`_ ahead of complete heads, in these cases:

* ``owed[s]`` is above 0,
* the source is idle and ``held[s]`` is above 0,
* the source is idle and has not been sent a release request since it last became idle.

The block marks a release request that it selects for a source while the source is idle. The mark
clears when the source is no longer idle, that is when its timer restarts at a request header
accepted or dropped for framing or at the switch-on, or when IDLE_TIMEOUT is raised above its timer.
The mark cannot be read. Any other source with a reclaim due waits without a class 1 place until one
of the cases applies. A source that holds no credit and is owed none could only answer 0, and
release requests repeated to several such sources would keep class 1 full, so that no complete head
is selected and no credit is freed. An idle source that holds no credit and is owed none therefore
gets at most one release request while it stays idle. After it answers 0, its next release request
comes in the credit packet that returns its next freed credit, once one of its requests is
dispatched.

The candidate is sent a credit packet that carries the release request, the count ``a`` in its
``lent`` field, and the return ``r`` of `Returns above 15`_, which may be 0. The packet lends
nothing. Only a credit packet carries the release request, and a response never does, so a source
that is called for a release gets the request and its return ahead of its own response even when
its oldest request is complete. The release flag is set in the selection cycle, so that no later
packet asks again before the answer arrives. Each reclaim costs one outbound flit.

While the release flag is set, every packet selected for the source returns no credit (its
``credits`` field is 0) and lends none. The owed credits stay in ``owed`` and go out with the next
packet after the answer, which carries a new release request if a reclaim is still due. In this
way every credit that reaches the source while its loan is above its cap comes with a release
request.

The source must answer each release request with exactly one release packet, and must send no
release packet otherwise. It must send the release packet before any further request. In it the
source gives back

``c = min(h, a)``

credits, where ``h`` is the number of credits it holds when the release request arrives, including
those returned in that header, and ``a`` is the count asked. The source lowers its credits by
``c`` when it sends the packet. A count of 0 is a valid answer. Requests that the source sent
before the release request arrived reach the block before the release packet and are checked
against ``held`` as usual. A release packet needs no end-to-end credit but takes one flit of the
request network and its link credit.

These rules bound what a busy source can spend once its loan is above its cap. From the cycle in
which ``lent[s]`` first exceeds POOL_CAP[s], the source sends at most as many requests as it then
holds or has on their way to it, which is at most ALLOT[s] + ``lent[s]`` (67), before it sends the
release packet that brings ``lent[s]`` down to the cap. Every credit that reaches it later comes
with a release request and goes first to the release. A release that gives less than ``a`` leaves
the source with no credit, and the block asks again with its next packet that returns credits to the
source. If the source becomes idle first, it is also asked once in that idle period. When you lower
a cap again before that, the bound starts afresh.

The first release request of an idle period leaves promptly even when complete heads fill the
outbound link. If the last request header of a source with a loan is on ``link_in_*`` in cycle t,
and no other flit of that source follows, the credit packet with the release request is on
``link_out_*`` no later than cycle t + IDLE_TIMEOUT + 34, provided the downstream router returns
each outbound link credit within 5 cycles. A release packet on ``link_in_*`` in cycle u lowers
``lent`` and POOL_LENT at the end of cycle u + 1.

While the release flag of a source is set, exactly one of these exists: the release request on its
way to the source, the request received by the source and not yet answered, or the release packet
on its way to the block. While the flag is clear, none of them exists.

Response header fields
~~~~~~~~~~~~~~~~~~~~~~

The final revision uses bits 31:21 of every response header, including the credit packet. The other
fields are those of `Response packets`_. With the pool off, these bits are 0.

=======  =========  ================================================================
Bits     Field      Meaning
=======  =========  ================================================================
26:21    lent       With ``release`` 0, credits lent to the source by this packet, 0 to 63. With ``release`` 1, the count ``a`` asked back, 1 to 63.
27       release    1 asks the source for a release packet. The packet then lends nothing. Only a credit packet sets it.
31:28    reserved   Zero.
=======  =========  ================================================================

A credit packet returns at least one credit or carries the release request.

Release packet
~~~~~~~~~~~~~~

A release packet is one flit on the request network (``first`` 1, ``last`` 1). It must not come
between the header and the data flit of a write. Its lane enables are ignored.

=======  =========  ================================================================
Bits     Field      Meaning
=======  =========  ================================================================
1:0      opcode     2 (release).
6:2      source     Sending source, 0 to N_SOURCES - 1 (0 to 13).
20:7     reserved   Sent as zero and ignored.
26:21    count      Credits given back, 0 to 63.
511:27   reserved   Sent as zero and ignored.
=======  =========  ================================================================

The block answers a release packet with nothing.

Counter updates
~~~~~~~~~~~~~~~

With the pool on, the events of the base table all apply, except that allotments do not change,
and these are added. Events take effect at the end of the cycle named, and all events of one cycle
on one counter add up. A release packet takes effect in the cycle in which a request header in its
place would draw down ``held``.

==================================================  ====================================================================
Event                                               Effect
==================================================  ====================================================================
header accepted, or dropped for framing             the idle timer of the source restarts
packet for ``s`` selected with return r, lending l  ``held + r + l``, ``owed - r``, ``lent + l``, ``POOL_LENT + l``
packet for ``s`` selected with the release request  release flag set (the packet lends nothing)
release packet accepted with count c                ``held - c``, ``lent - c``, ``POOL_LENT - c``, release flag cleared
POOL_CAP[s] changed                                 the lending and reclaim rules use the new cap from the next cycle
IDLE_TIMEOUT written                                the idle flags follow the new value, with the timing of `Register port`_
==================================================  ====================================================================

The relations of `End-to-end credits`_ become, with the same exceptions,

``held + owed + occupied = allotment + lent``

for each source, and at all times ``POOL_LENT`` is the sum of all ``lent[s]``. A loan never lifts
POOL_LENT above POOL_SIZE, but the loans made at switch-on can (up to 112). ``lent[s]`` can stand
above POOL_CAP[s] after the cap is lowered or after switch-on, until the source gives the
difference back.

Switching the pool on and off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To switch the pool on, lower every ALLOT[s] to at most POOL_ALLOT and write ENABLE to 1. The write
gets SLVERR and changes nothing unless every allotment is at most POOL_ALLOT. You need not wait for
the sources to repay a lowered allotment. A source whose ``owed`` is below 0 holds more credits
than its new allotment, and switching on turns that surplus into a loan, which the handshake then
takes back. A silent source is idle after IDLE_TIMEOUT and gives its surplus back at the first
release request. An active source keeps a surplus up to its cap as its loan.

If ENABLE is written to 1 in cycle e while the pool is off, the pool takes effect as follows.

* Each source whose ``owed[s]`` is ``-n``, below 0, at the start of cycle e gets ``lent + n`` and
  ``owed + n`` at the end of cycle e + 1, and POOL_LENT is set to the sum of these ``n``. The
  events of cycles e and e + 1 on ``owed`` apply as usual.
* The timers restart at the end of cycle e + 1 and count from cycle e + 2. ENABLE reads 1 from
  cycle e + 2, and the write response follows.
* The lending and reclaim rules act from cycle e + 3. A packet selected in cycle e + 2 neither
  lends nor asks for a release.

A write of 1 while the pool is on, and a write of 0 while it is off, gets OKAY and changes nothing.
A repeated write of 1 therefore neither sets POOL_LENT again nor restarts the timers. These rules
apply to ENABLE as it would be after the strobes, so a write without ``csr_wstrb[0]`` also leaves
the pool as it is and gets OKAY.

While the pool is on, every write to ALLOT[s] gets SLVERR and changes nothing, because a raise
could overfill the buffer while POOL_LENT is above POOL_SIZE.

To switch it off, write every POOL_CAP[s] to 0, wait until POOL_LENT reads 0, and write ENABLE to
0. If that write reaches the pool in cycle w, it gets SLVERR and changes nothing unless POOL_LENT
is 0 and every POOL_CAP[s] is 0 at the start of cycle w. With every cap at 0 no packet selected in
cycle w can lend, and no release flag is set once POOL_LENT is 0. The pool is off from cycle
w + 1, and you may then raise the allotments up to CREDITS again. A source keeps answering release
requests with the pool on or off, but none is sent while it is off.

Pool registers
~~~~~~~~~~~~~~

These registers exist in the final revision only. They follow the rules of `Register port`_ and
return to their reset values on a core reset.

=============  ====================  ======  ==========================================
Address        Register              Access  Contents
=============  ====================  ======  ==========================================
0x01C          POOL_CTRL             RW      Pool switch and sizes
0x020          IDLE_TIMEOUT          RW      Cycles without a request before a source is idle
0x024          POOL_LENT             RO      Credits of the pool lent out
0x300 + 4s     POOL_CAP[s]           RW      Cap of the loan of source s, s < N_SOURCES
0x400 + 4s     POOL_STATE[s]         RO      Pool state of source s, s < N_SOURCES
=============  ====================  ======  ==========================================

POOL_CAP[s] takes the addresses 0x300 to 0x334 and POOL_STATE[s] 0x400 to 0x434. INFO reads
0x0801_090E in the final revision, with REVISION 1.

=================  ===========  ======  ===========  ===============================================
Register           Bits         Access  Reset        Meaning
=================  ===========  ======  ===========  ===============================================
POOL_CTRL          0            RW      0            ENABLE. 1 switches the pool on.
POOL_CTRL          15:8         RO      64           POOL_SIZE
POOL_CTRL          23:16        RO      4            POOL_ALLOT
IDLE_TIMEOUT       15:0         RW      1024         Idle timeout in ``clk`` cycles, 1 to 65535
POOL_LENT          6:0          RO      0            POOL_LENT, 0 to 112
POOL_CAP[s]        5:0          RW      4            Largest ``lent[s]`` that the block lends up to, 0 to 63
POOL_STATE[s]      5:0          RO      0            ``lent[s]``
POOL_STATE[s]      8            RO      0            Release flag of source s
POOL_STATE[s]      9            RO      0            Source s is idle
=================  ===========  ======  ===========  ===============================================

All other bits are reserved. POOL_CTRL reads 0x0004_4000 after reset. POOL_SIZE and POOL_ALLOT
are read-only fields of a writable register. A write ignores bits 23:8 whatever their value, and
they play no part in the response, which depends on ENABLE alone. A write of 0 to IDLE_TIMEOUT
gets SLVERR. The three fields of POOL_STATE[s] are sampled in one ``clk`` cycle, but not in the
same cycle as CREDIT_STATE[s], so compare the two only while the source is quiet.

Idleness counts only request headers, so IDLE_TIMEOUT must be longer than the longest wait of a
source for the response to its oldest request plus the credit round trip. A busy source whose
credits are all inside the block sends nothing while it waits. With a shorter timeout it becomes
idle during that wait and is asked for its whole loan. Such a source holds no credit, so it answers
0, and it is not asked again until one of its requests is dispatched. Every credit that reaches it
from then on comes with a release request and goes to the release until the loan is back. It is lent
again once it sends. No request is lost, but each reclaim costs one flit in each direction, and the
source runs on its own allotment in the meantime. The reset timeout of 1024 cycles (about 0.85 us)
meets the rule for the 400-cycle memory latency of `What the pool improves`_.

CREDIT_PACKET_COUNT includes the credit packets sent for a release request, and REQ_COUNT does not
count release packets.

Release packet errors
~~~~~~~~~~~~~~~~~~~~~

A first flit with opcode 2 is checked as in `Protocol errors`_. While the pool is off, it fails
check 1 as an OPCODE error. While the pool is on, check 3 does not apply to it, and a release with
``last`` 0 fails check 4 as a FRAMING error without any change to the credits. A release packet that
passes checks 1 to 4 is then checked as below, and the first failing check decides.

=====  ======================================================  =====  ===========================
Check  Failing case                                            Error  Outcome
=====  ======================================================  =====  ===========================
R1     release flag of the source clear, which includes every  POOL   dropped, nothing changes
       source with ``lent`` 0
R2     count above ``lent[s]``                                 POOL   dropped, nothing changes
R3     count above ``held[s]``                                 POOL   dropped, nothing changes
none   (accepted)                                              none   as in `Counter updates`_
=====  ======================================================  =====  ===========================

These are the error bits and counts that a release packet can set. Each counts once in ERROR_COUNT
and is set with the timing of `Protocol errors`_.

=====================================================  ======================  ===========
Release packet                                         ERROR_STATUS bit        ERROR_COUNT
=====================================================  ======================  ===========
opcode 2 while the pool is off                         1 (OPCODE)              + 1
source of N_SOURCES (14) or above                      2 (SOURCE)              + 1
``last`` 0, with the pool on                           4 (FRAMING)             + 1
in place of the data flit of a write                   5 (NODATA), for the     + 1
                                                       write, then checked
dropped by R1, R2 or R3                                7 (POOL)                + 1
=====================================================  ======================  ===========

Bit 7 of ERROR_STATUS is POOL (RW1C, reset 0). A dropped release packet leaves the release flag,
``held``, ``lent`` and POOL_LENT as they were, and the block is not told what the source gave up.
A correct source sends exactly one answer, so after a release packet that fails R2 or R3, or one
dropped for FRAMING while the flag is set, the flag stays set for good. From then on every packet
for the source returns no credit and lends none, the source stops once it has spent the credits it
holds, POOL_LENT stays above 0, and ENABLE cannot be written to 0. Only the core reset, which is
common to the whole NoC, recovers. The POOL bit of ERROR_STATUS and the release flag in
POOL_STATE[s] show the case to software. A dropped answer is not taken as an answer of 0, because
the source has already given up its count. The block would then count credits in ``held`` and
``lent`` that the source no longer has, and every later release request would take the credits of
its own allotment until it held none. The block cannot see a request sent after a release request
arrived and before its answer, so that fault of a source sets no error.

Resets and the pool
~~~~~~~~~~~~~~~~~~~

A core reset ends with the pool off and every pool register at its reset value, at the same edge as
the rest of the block under `Core reset alone`_. The sources are reset with the block, so their
loans, release requests and release packets in flight are lost together with the block's record of
them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State
     - Core reset alone
     - Register-port reset alone
   * - ``lent[s]`` and POOL_LENT
     - 0 at the end of cycle c + 1
     - Unchanged. Loans and reclaims go on.
   * - Release flags
     - Cleared at the end of cycle c + 1
     - Unchanged. Release packets are accepted as usual.
   * - Idle timers and idle flags
     - 0 and clear, and stopped, since the pool is off
     - Unchanged and counting
   * - ENABLE, IDLE_TIMEOUT, POOL_CAP[s]
     - 0, 1024 and 4
     - Unchanged. A write that the port had passed to the register file may take effect or not, as
       under `Register-port reset alone`_. An ENABLE write that takes effect does so in full.
   * - First cycle after the reset
     - A request in cycle d is accepted as in the base. A release packet in cycle d fails check 1
       (OPCODE). A register access reads the reset values: POOL_CTRL 0x0004_4000, IDLE_TIMEOUT
       0x0000_0400, POOL_LENT 0, POOL_CAP[s] 4, POOL_STATE[s] 0, INFO 0x0801_090E.
     - A register access waits for the ready outputs and then reads the values of that moment.

Where pool events meet
~~~~~~~~~~~~~~~~~~~~~~

===========================================  ====================================================================
Case                                         Outcome
===========================================  ====================================================================
Release packet and a selection, one source   Both apply (``held - c``). The selection sees the release flag still set, so it returns nothing, lends nothing and does not ask.
Release packet and a loan to another source  The loan uses POOL_LENT from before the cycle. A packet selected in the next cycle lends nothing, whatever its source, and released credits can be lent from the cycle after.
Two loans due in consecutive cycles          Only the first source selected is lent. A packet selected in the next cycle lends nothing, and its source is lent by a later packet from what is then free.
Request header as the idle timer expires     The header restarts the timer, and the source does not become idle.
Request header from an idle source           A header in cycle h makes the source active from cycle h + 2. The mark of `Reclaim`_ clears with the idle flag, so the first release request of its next idle period has a class 1 place again.
Requests before a release request arrives    They are checked against ``held`` as usual and reach the block before the release packet, whose count covers only credits that the source still held.
Cap lowered below ``lent``                   A reclaim is due from cycle w + 2 of the write, whether or not the source is idle, and the source is called for a release as under `Reclaim`_. After each answer the block asks again with returned credits, and once more if the source becomes idle first, until ``lent`` is at most the cap.
Cap raised while the release flag is set     No loan until the answer has arrived. The answer keeps the count asked before.
IDLE_TIMEOUT lowered below a running timer   The source is idle from cycle w + 3 of the write.
IDLE_TIMEOUT raised for an idle source       If the new value is above its timer, the source is active again from cycle w + 3 of the write, and its mark of `Reclaim`_ clears. The timer is not restarted.
Release packet while a write waits for data  The write is dropped as NODATA, as under `Protocol errors`_, and the release packet is then checked.
Release requests of several sources          The sources called for a release under `Reclaim`_ take turns in class 1 with the starved sources.
Idle borrowers that hold nothing             Each idle source that holds no credit and is owed none is asked once in its idle period and answers 0. It then waits outside class 1 while complete heads are selected, until one of its requests is dispatched. The credit packet that returns that credit carries the next release request.
ENABLE written while a source repays         Both apply. The surplus at the start of cycle e becomes the loan, and a credit freed in cycle e or e + 1 is owed back to the source as usual.
ENABLE written to 1 while the pool is on     OKAY. POOL_LENT, the loans and the timers are unchanged.
ENABLE written to 0 and a loan in one cycle  Cannot happen. The write needs every cap at 0 at the start of its cycle, so no packet of that cycle lends.
===========================================  ====================================================================
