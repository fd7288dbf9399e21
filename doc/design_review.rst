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
       model"), and the final revision's bench runs ``ordering,pool_reclaim`` and
       ``credits,pool_idle_saturated``, in which idle borrowers give their loans back by release
       packets and every request is answered.
     - models pass, bench passes on the patches of commit fbccfbc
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
"Final revision".

The final revision's bench keeps the 12 runs that sign-off takes. Each run except ``workload``
follows its base test with a pool test after a core reset, ``latency`` with two and ``aging`` with
three, and a run is named by its tests (``ordering,pool_burst``). In every run the bench's reference model checks each loan
against its bounds, including the pause after a lending packet, each release request and its count,
the credits returned with a release request to an active source, and the pool registers at the
end. A row therefore names the runs that provoke its case. The status is that of the final
revision's RTL and bench patches as they stand, with which all 12 runs pass. "Partly covered"
means that the named runs pass but part of the case is never provoked, and "not written" that the
test does not exist.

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
       the slots with its head and next head in registers, the next head behind them read in two
       steps from the cycle in which the source sits out, and each link written a cycle after its
       request joins (run final-route-1). Limiting ALLOT + POOL_CAP to CREDITS was rejected,
       since the pool would then do nothing. The reorder buffer stays at CREDITS entries per
       source, so the pool raises the requests that one source can have in the block (18 to 76)
       and not its throughput. The added logic is re-estimated at about 8,700 cells, 18% of the
       base, for 53.6% of the L.
     - Pool pipeline model, invariants "every request kept once" and "queue list in request
       order", with seeded bug 4 (a queue of CREDITS entries) caught by the first, and the link
       timing with seeded bugs 13 (a link written two cycles late, caught by "link written before
       its lookup") and 14 (the stale next head taken in the fetched cycle). Pool model, with
       the same bug caught by "credits conserved", since the lost read takes its credit with it.
       Bench run ``ordering,pool_burst``. One source at cap 63 sends 80 reads with the others
       idle, every read is answered once and in order, and its requests inside the block reach 18
       with the pool off and 76 with it on. The failing case follows, with ALLOT 4 and POOL_CAP 6
       under a reordering memory.
     - passes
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
       Bench run ``registers,pool_switch``. The allotments are lowered and the pool is switched on
       with one source silent throughout and another that has repaid part of its surplus. Both
       surpluses come back, ALLOT writes get SLVERR while the pool is on, and the pool is switched
       off under traffic once the caps are 0.
     - passes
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
       and 5 (returns while a release is open) caught. Bench run ``aging,pool_cap_busy``. A busy
       source with ALLOT 4, a loan of 4 and no credit held has its cap written 0, and it sends 0
       requests before its loan is back, against a limit of 8. ENABLE = 0 gets SLVERR while
       credits are lent, and the pool is then switched off under traffic.
     - passes
   * - DR-19
     - 13 sources send only reads, so every selection finds a complete head. Source 13 is idle
       with ``lent`` = 4 and no request in the block. Its credit packet that only asks for a
       release was in class 3 and is never selected while the reads last, so the loan never comes
       back and the pool cannot be switched off.
     - medium
     - Fixed. An idle source with a reclaim due is a class 1 candidate for the first release
       request of its idle period, with or without requests in the block, at the cost of one
       outbound flit per reclaim. That request is on ``link_out_*`` by cycle t + IDLE_TIMEOUT + 34
       after the source's last header in cycle t.
     - Pool pipeline model, cover "release request ahead of a complete head". Bench run
       ``credits,pool_idle_saturated``. With 13 sources reading at 1.000 flits per cycle, the idle
       borrower's release request leaves 1,029 cycles after its last header, within the bound of
       1,058 at IDLE_TIMEOUT 1,024. Bench run ``ordering,pool_reclaim`` checks the same bound for
       every borrower, with a header at the timer's edge among them.
     - passes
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
       clears ``owed``) caught by "credits conserved" in each. Bench run
       ``latency,pool_framing,pool_release``. A borrower lent 20 and then 40 sends read headers
       with ``last`` 0 while the outbound link is blocked. Its ``owed`` of 16 comes back as 15 and
       then 1 at THRESHOLD 1, its ``owed`` of 40 as 15, 15 and 10, and its credits balance
       afterwards.
     - passes

A second review of the pool, made from the requirements, the interface and the plan only, worked
the cases below through them. The rows are its faults and what was done with each. The review also
recomputed the field widths, the slot bound at every legal ``N_SOURCES``, the register values, the
release handshake on in-order links, the switch-on accounting, the release request bound and the
estimate arithmetic, and found them to hold. Against the RTL patch of 08:45 the same bench fails 9
of its 12 runs, on the checks added for DR-21, DR-23, DR-24 and DR-32.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-21
     - The plan formed each loan, count asked and reclaim flag from the registers of the cycle
       before the selection. POOL_LENT 0, caps 63 for sources 2 and 3. Cycle u - 1 lends 63 to
       source 2, and cycle u lends 63 to source 3 on the value formed from POOL_LENT 0, so 56 own
       credits and 126 lent promise 182 credits for 128 slots. An idle source selected with a
       release request in cycle v is asked again in v + 1, its second answer fails R1, and the
       credits it gave up stay counted in ``held`` and ``lent``.
     - high
     - Fixed. The loan, the reclaim flag and the count asked are registers prepared in the cycle
       before the selection from the state that the next cycle starts with, as candidates that the
       late events select, like the credit-due flags. A packet selected in the cycle after a loan
       lends nothing, so the free count needs no term for the loan of its own cycle. After a
       switch-on the rules act from cycle e + 3. Forming the values in the selection cycle was
       rejected, because that path has -157 ps of slack with LVT cells.
     - Pool pipeline model, invariants "pool lends no more than its size" and "one release answer
       for each release request", with seeded bugs 8 (the loan from the cycle before), 9 (the
       reclaim flag from the cycle before) and 10 (no pause after a loan), and cover "loan held
       back in the cycle after a loan". Bench run ``ordering,pool_burst`` makes loans due to two
       sources in consecutive cycles four times, and the second packet lends nothing in all four.
       The reclaim flag and the count asked are checked at every release request, which
       ``ordering,pool_reclaim`` makes to idle sources on a quiet link. The switch-on timing from
       cycle e + 3 is in the bench model but never provoked, so an RTL that lends in cycle e + 2
       would pass.
     - partly covered, switch-on timing not provoked
   * - DR-22
     - The slot register holds 5 while slots 0 to 4 are in use. In one cycle a header takes slot 5
       and the select register frees slot 2. The accept chose the second-lowest free slot, which
       is 5 again, so the next header overwrites the first request and links slot 5 into two lists.
     - high
     - Fixed. The second encoder searches the occupancy with the register's own slot marked in
       use, and the late accept still only chooses between the two encoders.
     - Bench run ``ordering,pool_burst``, in which four borrowers read and write few lines under a
       reordering memory and every request must be answered once with its own data. No test aims
       a header at the cycle in which a lower slot is freed, and the ports cannot show when that
       happens, so the case is likely in this traffic but not certain. The models take any free
       slot, so they do not see the encoders.
     - partly covered, coincidence not provoked
   * - DR-23
     - A write of 1 to ENABLE while the pool is on ran the switch-on again. POOL_LENT became 0 while
       64 credits stayed lent, the block lent 64 more, and every idle timer restarted.
     - high
     - Fixed. A write that would not change ENABLE gets OKAY and changes nothing.
     - Pool model, invariant "POOL_LENT is the sum of the loans", with seeded bug 6 (the switch-on
       repeated). Bench run ``registers,pool_switch`` writes ENABLE = 1 again with credits lent
       and the silent source idle, and checks POOL_LENT, POOL_CTRL and that source's idle flag in
       POOL_STATE. The RTL patch of 08:45 fails it by clearing the idle flag.
     - passes
   * - DR-24
     - Switching off checked only POOL_LENT. With POOL_LENT 0 and caps of 4, a packet selected in
       the cycle of the ENABLE write of 0 lends 4, and the pool is off with a loan that is never
       asked back. Raising the allotments to 9 then promises 130 credits for 128 slots.
     - medium
     - Fixed. The write of 0 gets SLVERR unless POOL_LENT and every POOL_CAP[s] are 0 at the start
       of its cycle, so no packet of that cycle can lend.
     - Pool model, invariant "no loan while the pool is off", with rules for a write that meets a
       selection and seeded bug 7 (POOL_LENT checked alone). Bench run ``registers,pool_switch``
       writes ENABLE = 0 with POOL_LENT 0 and POOL_CAP[0] = 4 at 12 offsets, 0 to 33 cycles after
       a read of source 0 that brings it a loan. Every write must get SLVERR and the loan must
       still arrive. The RTL patch of 08:45 answers OKAY and switches the pool off. Whether a loan
       falls in the cycle of the write cannot be seen at the ports.
     - passes
   * - DR-25
     - A release packet dropped by R2, R3 or FRAMING leaves the release flag set. Every later packet
       then returns no credit, the source stops once its credits are spent, and POOL_LENT never
       falls to 0, so the pool cannot be switched off.
     - medium
     - Not changed, stated in the interface. Only a faulty source or a corrupted flit can drop a
       release, and the source has already given up its count, so the block cannot learn what
       the source holds. Taking the drop as an answer of 0 would leave those credits in ``held``
       and ``lent``, and each later release request would take credits of the source's own
       allotment until it held none, while the block kept asking. The NoC-wide core reset
       recovers, and the POOL bit and POOL_STATE show the case.
     - Bench run ``errors,pool_release_errors``. Answers that ask back more than the source's
       loan (R2) or more than it holds (R3) set the POOL bit and leave the release flag set in
       POOL_STATE, and the model checks that the source gets no credit until its valid answer
       arrives. The models leave faulty sources out.
     - passes
   * - DR-26
     - A write dropped for missing data, a read header with ``last`` 0 in its place and a dispatch
       of the same source fall in one cycle. Each adds one to ``owed``, and the plan prepared only
       plus one and plus two.
     - medium
     - No change to the counters. The receiver lets one refund leave per cycle, and parks the
       write's refund with its slot for the first later cycle without a header refund, so
       ``owed`` rises by at most two. The interface and the plan state this for both revisions.
     - A directed simulation of the base RTL with this sequence at 12 dispatch offsets, with and
       without a second bad header, kept ``held + owed + occupied`` exact and never raised
       ``owed`` by more than two, and a copy that lets both refunds leave together lost a credit
       in every case. No bench run takes the sequence, since test ``pool_framing`` provokes
       header refunds alone.
     - partly covered, base RTL only and in no bench run
   * - DR-27
     - The estimate put the final revision at 53.6% of the L, above the 53% that the floorplan
       check accepts at placement, and "Outline and utilization" still gave an older figure of
       52.6% at 16 sources.
     - medium
     - Fixed in the plan. The final revision is held to 54% with 3 points of margin, 51% to 57% at
       placement, because the outline is that of the base and the requirements give about 54% for
       the final drop. The floorplan check takes this window for the final revision. The older
       figure is replaced by the estimate under "Final revision".
     - Run final-place-1, ``make REVISION=final check-floorplan``: 59.4% of the L.
     - fails, 2.4 points above the window
   * - DR-28
     - The registers row counted 60 flops, but the caps, IDLE_TIMEOUT and ENABLE take 101, and the
       counters left out the prepared loans, counts and reclaim flags, the wider refill registers
       and the POOL_LENT loan register, about 290 flops in all.
     - low
     - Fixed. The flops are counted again, with the candidate logic of DR-21: 10,485 added cells
       and 14,791 um2, 54.6% of the L before the tree, until the first synthesis replaces it.
     - First synthesis of the final revision (run final-place-1): 2,023 flops and 16,468 cells
       added, 14,315.4 um2 with the macros.
     - flops as counted, cells 57% above the estimate
   * - DR-29
     - A request joins a list of one at the edge that dispatches that list's request. Read
       literally, the plan made it the next head, so the list had no head and the request and its
       credit were stuck.
     - medium
     - Fixed. The list is counted after the dispatch of the same edge, so the request becomes the
       head.
     - Pool pipeline model, invariant "queue list in request order", with seeded bug 11 (the list
       counted before the dispatch) and cover "request joins a list emptied by an issue at the
       same edge". Bench run ``ordering,pool_burst`` holds 1 to 3 reads of one source behind a
       stalled AXI port, sends one more, and releases the port 0 to 8 cycles later. Every read of
       the 27 cases must be answered in order. The ports cannot show whether a read joined its
       list at the edge of the head's dispatch, so the sweep makes the case likely but not certain.
     - passes
   * - DR-30
     - IDLE_TIMEOUT 300 and memory answering in 400 cycles. A busy source whose credits are all in
       the block sends nothing while it waits, goes idle, and is asked for its whole loan. Each
       later credit goes to a release until the loan is back.
     - low
     - Stated as a rule in the interface: IDLE_TIMEOUT must exceed the longest wait for a response
       plus the credit round trip. A shorter timeout loses nothing but costs a flit each way per
       reclaim. Counting a source with requests in the block as active was rejected, because it
       moves the release request bound of DR-19.
     - Test ``pool_idle_latency``, at IDLE_TIMEOUT 300 with 400-cycle reads and every request
       answered, is not written and is in no bench run.
     - not written
   * - DR-31
     - POOL_CTRL is RW with read-only fields in bits 23:8. The rules did not say whether a write of
       0x0000_0001 is answered OKAY or SLVERR.
     - low
     - Fixed. Writes ignore bits 23:8, which play no part in the response.
     - Bench run ``registers,pool_switch``, which takes the POOL_CTRL checks of the final revision.
       ENABLE = 1 with bits 23:8 set is written at switch-on and while the pool is on, and
       ENABLE = 0 with them set at switch-off. Each write must get OKAY and act on ENABLE alone.
     - passes
   * - DR-32
     - Every cap written 0 under saturating reads (tests ``pool_idle_saturated`` and
       ``pool_cap_busy``). Thirteen busy sources hold no credit, answer each release request with
       0, and are asked again at once in class 1. Class 1 then takes every outbound flit, no
       response leaves, no request is dispatched, ``owed`` stays 0 and every answer stays 0.
       POOL_LENT still read 34 about 3,000 cycles later, and the pool could not be switched off.
     - high
     - Fixed. A source with a reclaim due is a class 1 candidate only while ``owed`` is above 0,
       or while it is idle and either holds a credit or has not been asked since it became idle
       (the Darbuka-NI interface, section "Reclaim"). A source that holds no credit is then asked
       again only with returned credits, which its answer gives back, or once when it becomes
       idle, and the responses that free credits keep their turns.
     - Bench runs ``credits,pool_idle_saturated`` and ``aging,pool_cap_busy``, which write every
       cap 0 and switch the pool off within 3,000 cycles under read traffic. The model checks that
       a release request to an active source comes with returned credits, and the RTL patch of
       08:45 fails ``aging,pool_cap_busy`` on that check.
     - passes

The first placement of the final revision (run final-place-1) added the row below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-33
     - A release packet in the pin register and a loan prepared for the next cycle. The loan was
       prepared for an accepted release from the free count and the headroom plus the count, and
       selected by the OR of the accepted releases of every source, which waits for the checks of
       ``held`` and ``lent`` against the count. With ideal clocks the path from the count to the
       loan registers missed the clock by 88.1 ps at SS after placement.
     - high
     - Fixed. Any release packet that passed checks 1 to 4 clears every prepared loan, as a grant
       that lends does, so a packet selected in the next cycle lends nothing and released credits
       are lent one cycle later. The loan is prepared from the free count and the headroom alone.
     - Pool pipeline model, invariant "no loan in the cycle after a release packet", with seeded
       bug 12 (the loan prepared from the counts less the release, as before) and cover "loan held
       back in the cycle after a release packet". Bench run ``ordering,pool_burst`` selects a
       borrower's packet one, two and three cycles after an accepted release and after one dropped
       by R1. The packet two cycles after must lend nothing. The RTL patch before the fix fails that
       run and ``csr_reset,pool_csr_reset`` on the check.
     - passes

The first global routings of the final revision (runs final-route-1 to -3) added the row below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-34
     - The dispatcher's link table held in 3,072 registers with 128 clock gates and a 128-to-1
       read port of 24 bits. After placement at 58.5% of the L it was the most congested region
       of the block, and on the global routes its read port and the enables of its clock gates
       missed the clock by 141 ps after repair with a one-step read, and by 390 ps and 509 ps
       before repair with a two-step read.
     - high
     - Fixed. The links are held in a 128 x 64 two-port register file of their own behind
       ``ni_sram_2p``, written in the cycle after the request joins and read in the cycle after the
       dispatch, the cycles of the two-step read, so the protocol models are unchanged. It is a
       nineteenth macro, placed below the request bank by a floorplan step that only the final
       revision runs.
     - ``make bench REVISION=final`` (12 runs, coverage and mutants), the pool pipeline model, run
       final-route-4 (+1.0 ps of setup and +2.0 ps of hold after repair on the global routes, no
       overflow) and sign-off run final-signoff-1, in which no endpoint of the dispatcher misses.
       That run fails elsewhere: 49 link output registers and 3 register port answers miss setup
       at SS, which stays open under the final revision's timing.
     - passes

Release 1.3 of the final revision was found to stop sending responses in the case of the row below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-35
     - Every source borrows its cap of 4 and reads at full rate while the memory takes every AR
       and holds every R, so each source holds no credit, is owed none, and has its requests at
       AXI or in the request buffer. Once the sources are idle (after about 2,100 cycles of held
       reads at IDLE_TIMEOUT 1024, or at once with IDLE_TIMEOUT lowered to 1), each idle source
       is asked for its loan, answers 0, and is asked again at once in class 1. Class 1 never
       empties, no complete head is selected, no entry is released and nothing is dispatched, so
       ``owed`` never rises and the loop does not end.
     - high
     - Fixed. An idle source takes a class 1 place for its reclaim only while it holds a credit,
       or for the first release request of its idle period, besides any source with ``owed``
       above 0 (the Darbuka-NI interface, section "Reclaim"). The first request of an idle period
       keeps the bound of DR-19. Release 1.4's final revision (run release-8) carries the fix.
     - Bench run ``aging,pool_cap_busy,pool_cap_refund,pool_idle_borrowers``, whose last test
       takes the case in both variants, with every request answered within 5,000 cycles of the
       memory answering. The bench's reference model fails a release request that returns nothing
       to a source that holds no credit when an earlier such request found it in the same idle
       period. The RTL patch of release 1.3 fails the run on that check, 1,996 cycles after the
       test's core reset, with 102 failed checks. Pool model and pool pipeline model, invariant
       "complete head waits for a bounded number of empty release requests", which the old rule
       fails as seeded bugs 8 and 9 of the pool model and 15 of the pool pipeline model.
     - passes
