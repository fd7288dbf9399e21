Darbuka-NI design review
========================

Before any design work the plan was given an independent review that used only the requirements
and the plan. Each finding below comes with a concrete case that fails under the plan as it stood,
and the plan was then corrected. A later review of the corrected plan added DR-13 and DR-14, and
DR-15 was found while the dispatcher was written. In the last columns, a bench run is a run of the
top-level testbench, and the Murphi models are those described in "Protocol models". The status is
that of the RTL in its delivered configuration of 14 sources. "Passes" means that every run named
in the row was made and passed, and "not yet run" that a run the row rests on has not been made.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - With every port registered at the pin, ``axi_wready`` is seen one cycle late. A W beat taken
       in one cycle is presented again in the next and pairs with the following AW. A repeated AR
       brings a second R beat into a reorder entry that is already reused, and ``csr_bready`` or
       ``csr_rready`` seen late answers a register access twice.
     - high
     - Fixed. The ready inputs drive the load enables of their output registers directly, which
       leaves 508 ps for the enable tree, and each AXI request channel has a two-entry skid buffer.
     - Bench run ``stalls``, with random ready stalls on all AXI and AXI4-Lite channels.
     - passes
   * - DR-2
     - At full rate with an even mix, responses alone fill the outbound link. A source that sends a
       request every 24 cycles, with reads taking 110 cycles, reaches 4 owed credits before its head
       completes. Credit packets then take about 4% of the outbound slots and hold requests near
       0.96 flits per cycle.
     - medium
     - Fixed. A credit packet takes only a slot that no complete head claims, except for a source
       that holds no credit, whose credit packet goes first.
     - Bench run ``workload`` with reads near 120 cycles (both flit figures at least 0.99). Bench
       run ``credits`` with a source that runs out of credits and recovers.
     - passes
   * - DR-3
     - Source 5 writes line A with ID 40 and then reads it with ID 41. AXI orders nothing between
       IDs, so the controller may serve the read first, and the source gets its write
       acknowledgement followed by stale data. Two writes to one line can also land in reverse.
     - medium
     - Fixed. A head is held while a dispatched, uncompleted request of the same source to the
       same line exists and either of them is a write. Order between sources is free and is
       stated as such.
     - Bench run ``ordering``, with write then read and write then write to one line under a
       memory model that reorders across IDs.
     - passes
   * - DR-4
     - Core reset alone. The register file is in reset, but the register port, reset only by
       ``csr_rst_n``, still accepts a write that is lost yet answered OKAY, and can leave a read
       unanswered.
     - high
     - Fixed. The core reset also holds the port's ready outputs low and answers an access that
       was already accepted with SLVERR.
     - Bench run ``core_reset``, with register traffic and a register access in the first cycle
       after the reset.
     - passes
   * - DR-5
     - Core reset alone while source 3 has three requests in the block and a response header
       returning 4 credits is two routers away. After the reset source 3 counts 12 credits, four
       requests are dropped and six tags are never answered.
     - high
     - Fixed. The routers, the sources' credit state and outstanding requests and the memory
       controller's AXI port are reset with the block, and requests inside the block are discarded
       without a response. DR-14 widens the reset to the whole NoC.
     - Bench run ``core_reset``, which checks that no flit from before the reset arrives after it
       and that the credits balance afterwards.
     - passes
   * - DR-6
     - Threshold 1 and one slow source: ``owed`` = 1 is read at selection but lowered two stages
       later, so the source is chosen three cycles running. Its three credit packets carry either
       1, 0 and 0 (two wasted slots) or 1, 1 and 1 (10 credits for an 8-slot region).
     - high
     - Fixed. The return count is subtracted and the head advanced in the selection cycle, and the
       count is carried to the header stage.
     - The pipeline model, in which this bug was seeded and found. Bench run ``credits`` at
       threshold 1 with one slow source.
     - passes
   * - DR-7
     - A write header dropped for lack of credit leaves its data flit unclaimed, and the flit could
       be written into another source's slot. A write header followed by another header loses its
       credit for good.
     - medium
     - Fixed. The receiver keeps a packet state (idle, waiting for data, discarding to the last
       flit). Orphan flits are dropped and counted, and a write without its data frees its slot
       and owes its credit back.
     - Bench run ``errors``, covering each framing case and checking the error counters.
     - passes
   * - DR-8
     - Final revision. A source lent 4 pool credits goes idle and the block lowers ``held`` at the
       timeout. The source still sends 8 requests before it learns of this, and the last 4 are
       dropped without a response.
     - medium
     - Fixed in the packet formats. The release opcode and the pool fields of the response header
       are reserved in the base, and lent credits are reclaimed by handshake only, model-checked
       with the final revision.
     - The pool message model, which fails on a copy that lowers ``held`` at the release request,
       the pool pipeline model (see "Protocol models", sections "Pool model" and "Pool pipeline
       model"), and the final revision's bench runs.
     - models pass, bench not yet run (no pool RTL)
   * - DR-9
     - A hard halo over each pin channel leaves no site for the hold buffers and capture flops
       planned there. Five facing pairs are wider than the 90 um quadrant, so the banks stack two
       high and the far macro's pins sit 34 to 67 um from a legal site. About 7,200 hold buffers
       are missing from the cell estimate.
     - medium
     - Fixed. Each pin side gets a 1 um hard keep-out, and the channel beyond it a partial
       placement blockage that leaves 60% of its area to cells. The write masks are tied high, the
       banks stand two macros high and the hold buffers are counted. The memory clocks run
       slightly early to reduce them.
     - Placement at 16 sources for the channel use, and the clock tree run cts-3 with the
       hold-cell count in its run record.
     - run, over budget: 6,729 hold cells of 686.8 um2 after the tree (cts-3) and 7,139 of
       728.6 um2 after the ECO (eco-1), against 418 um2, mostly on input ports and scan links
   * - DR-10
     - Sign-off adds 3 mW per macro to the memory view's own power (1.345 pJ per clock edge on two
       clocks, about 6.5 mW at full clock activity), so each SRAM counts about 9.5 mW. The M6
       straps planned over the macros also ran parallel to their M4 supply pins.
     - medium
     - Fixed. M5 straps cross the macros. Each SRAM counts 3 mW through a run-time copy of the view
       without the placeholder power, stated in the run record, or else the larger figure is
       reported as conservative. Memory clocks are gated when idle.
     - Sign-off power and IR-drop figures, with the SRAM share shown in the run record.
     - run, IR drop open: 81.3 mW at SS with 56.5 mW in the 18 SRAMs, VDD drop 2.15% passes and
       VSS drop 3.53% fails (runs power-1 and signoff-2)
   * - DR-11
     - The sign-off cell ceiling of 96,000, twice the estimate, lets a synthesized netlist of up to
       1.5 times that pass, three times the 48,000 cells planned.
     - medium
     - Not changed. The ceiling only stops a runaway synthesis, and synthesis settings alone move
       the count by half. The placed count against 48,000 is the project's own figure and is set
       by ``N_SOURCES``.
     - Cell counts after synthesis at 12, 14 and 16 sources and after placement at 16 sources, in
       the runs table and in the Darbuka-NI design plan, section "Cell count".
     - run, 14 sources chosen
   * - DR-12
     - ``csr_clk`` declared in both modes becomes a 20 ns clock in shift mode. That breaks the
       10 ns shift limit and is false, since the gate is held open there.
     - medium
     - Fixed. ``csr_clk`` exists only in functional mode, and shift mode holds ``scan_mode`` at 1
       by case analysis.
     - ``signoff run --early`` on the placed design, which passes, and the full sign-off run, in
       both modes.
     - passes: signoff-1 and signoff-2 timed ``func`` with ``csr_clk`` and ``shift`` without
       it, and their SDC, clocks and exceptions checks passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-13
     - ``clk_csr_en`` registered at the pin reaches the register clock gate one cycle late, so
       ``csr_clk`` rises on the other phase from the rest of the register network. Transfers
       between the block and the register network then get one ``clk`` cycle instead of two.
       Static timing cannot see it, because the SDC declares the generated clock with fixed edges.
     - high
     - Fixed. ``clk_csr_en`` drives the gate directly, with no flop.
     - Bench run ``registers``, which checks at each ``clk`` edge that the ``csr_*`` outputs change
       only at the edges of the bench's own register clock. A copy of the RTL with the enable
       registered at the pin fails every bench run.
     - passes
   * - DR-14
     - A core reset of one channel that also resets the mesh routers on its path loses the packets
       of other channels passing through those routers.
     - high
     - Fixed. The core reset is common to the whole NoC, as an integration rule in the Darbuka-NI
       interface, section "Resets".
     - Bench run ``core_reset``, which resets its source, router and memory models with the block.
       The rule itself is for chip integration.
     - passes

Found in the RTL
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-15
     - Arrival numbers are 8 bits wide and compared modulo 256, which the plan took to be exact
       because at most 128 requests are queued. A head that waits while more than 128 requests
       pass it makes the age order circular, so that no head is oldest and issue stops for good.
       A unit test of the dispatcher with a slow packetizer showed it.
     - high
     - Fixed. The arrival counter stops while any head is 120 or more numbers behind it, and the
       requests that arrive meanwhile share one number and go in source order.
     - Bench run ``aging``. Two sources each read a line behind their own write to it, about 90
       arrivals apart, while the memory model keeps both B responses back, and the other sources
       keep issuing until 160 later requests have passed the first read on AXI. The run fails if
       no AXI command is sent for 300 cycles while a request waits, or if a held read reaches AXI
       more than 16 cycles after its B, and every request must be answered in request order. A
       copy of the RTL with the freeze removed stops issuing in this run (and in ``ordering`` with
       seed 13).
     - passes

Review of the final revision's credit pool
------------------------------------------

The pooled credits of the final revision, as first specified, were reviewed against the
requirements across ordinary operation, limits and mode changes, and budgets. The slot accounting,
the field widths, the release checks, a release and a loan in one cycle, the idle timeout at its
limits, both resets in the middle of a loan, the reset caps and the link traffic at reset settings
were found to hold. The rows below are the faults found and the fixes now in "Darbuka-NI
interface", section "Pooled credits (final revision)", and in "Darbuka-NI design plan", section
"Final revision". The pool RTL and its bench runs do not exist yet, so every bench run named below
is still to be written and none has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-16
     - ALLOT[0] = 4 and POOL_CAP[0] = 6. One packet lends 6, so source 0 holds 10 credits. Nine
       reads take its 9 reorder entries, their freed credits come back long before the R beats,
       and source 0 sends 10 more. The tenth overflows the dispatcher's ring of 9 entries and the
       source's region of 9 slots, and a request, its slot, credit and tag are lost. Every cap of
       6 or more, the only settings in which the pool gives a source more than 9 credits, loses
       requests.
     - high
     - Fixed. Slots come from the whole buffer, and each source's order is a linked list through
       the slots with its head and next head in registers, the next head behind them read in the
       cycle in which the source sits out. Limiting ALLOT + POOL_CAP to CREDITS was rejected,
       since the pool would then do nothing. The reorder buffer stays at CREDITS entries per
       source, so the pool raises the requests that one source can have in the block (18 to 76)
       and not its throughput. The added logic is re-estimated at about 8,700 cells, 18% of the
       base, for 53.6% of the L.
     - Pool pipeline model, invariants "every request kept once" and "queue list in request
       order", with seeded bug 4 (a queue of CREDITS entries) caught by the first. Pool model, with
       the same bug caught by "credits conserved", since the lost read takes its credit with it. Bench run ``pool_burst`` (to be written): one source at
       cap 63 sends 80 reads with the others idle, every read answered once and in order, and
       the requests inside the block reach 18 with the pool off and 76 with it on.
     - models pass, bench not written
   * - DR-17
     - After a core reset every source holds 9. Software lowers all 14 allotments to 4, so each
       ``owed`` is -5 and rises only as that source's own requests are dispatched. Source 13
       sends nothing, so its ``owed`` stays -5 and every ENABLE = 1 write gets SLVERR. The pool
       cannot be switched on with an idle source, the case it exists for.
     - high
     - Fixed. Switch-on turns each negative ``owed`` into a loan of the same size, which the
       release handshake takes back, and ENABLE = 1 needs only every allotment at most
       POOL_ALLOT. Starting with the pool on was rejected because the reset state would no
       longer be that of the base. While the pool is on, ALLOT writes get SLVERR.
     - Pool model with switching on and off and a silent source, liveness "the pool can be
       switched on" and "the pool can be switched off", with seeded bug 1 (the old rule) caught.
       Bench run ``pool_switch`` (to be written): lower the allotments, switch on with one source
       idle throughout, check that its surplus comes back and that POOL_LENT reaches 0 after the
       caps are set to 0, then switch off.
     - model passes, bench not written
   * - DR-18
     - Source 5 has ALLOT 4, is lent 4 and sends reads as fast as its credits allow. POOL_CAP[5]
       is written 0. A response returns 1 credit with the release request, the source spends it
       on a waiting read and answers with 0. The block asks again every round, so POOL_LENT never
       reaches 0, ENABLE = 0 keeps getting SLVERR, and each round costs a request flit.
     - high
     - Fixed. The source sends its release packet before any further request, with the credits
       that it holds when the request arrives, including those returned in its header, and gives
       back ``min(h, a)`` of the count ``a`` asked. While a release is open the block returns no
       credit to the source. A source then sends at most ALLOT[s] + ``lent[s]`` requests (67)
       after its loan goes above its cap before the loan is back at the cap.
     - Pool model, invariant "loan falls to the cap within the credits of the source" (a count of
       the requests sent while the loan is above the cap), with seeded bugs 2 (the old answer)
       and 5 (returns while a release is open) caught. Bench run ``pool_cap_busy``
       (to be written): lower a busy source's cap to 0, count its requests until POOL_LENT is 0,
       then switch the pool off under traffic.
     - models pass, bench not written
   * - DR-19
     - 13 sources send only reads, so every selection finds a complete head. Source 13 is idle
       with ``lent`` = 4 and no request in the block. Its credit packet that only asks for a
       release was in class 3 and is never selected while the reads last, so the loan never comes
       back and the pool cannot be switched off.
     - medium
     - Fixed. A source with a reclaim due is a class 1 candidate, with or without requests in the
       block, at the cost of one outbound flit per reclaim. The release request is on
       ``link_out_*`` by cycle t + IDLE_TIMEOUT + 34 after the source's last header in cycle t.
     - Pool pipeline model, cover "release request ahead of a complete head". Bench run
       ``pool_idle_saturated`` (to be written): a read-saturated link and one idle borrower,
       checking that bound.
     - model passes, bench not written
   * - DR-20
     - Source 2 is lent 20, holds 24 and sends 16 reads with ``last`` 0, each refunded by the
       framing check, so ``owed`` reaches 16. The counter plan took all of ``owed`` in one return,
       since the base never exceeds 10. One credit is lost, or the 4-bit field carries 16 as 0,
       and POOL_LENT never reaches 0.
     - medium
     - Fixed. The counters prepare ``owed - 15`` beside the other candidate sums and a return
       selects it when ``owed`` is above 15. ``owed`` of n takes ``ceil(n / 15)`` returns, at most
       5.
     - Both pool models, with the return limit scaled to 1 credit in the pool model and 2 in the
       pool pipeline model, cover "owed above the return limit", and seeded bug 3 (a return
       clears ``owed``) caught by "credits conserved" in each. Bench
       run ``pool_framing`` (to be written): a borrower's framing errors, with credits balanced
       afterwards.
     - models pass, bench not written
