Protocol models
===============

The end-to-end credits and the per-source response order are the main job of Darbuka-NI, so they
are model-checked in Murphi at the smallest size at which requests collide: two sources with two
credits each. There are two models. The message model, ``protocol/credit_messages.m``, follows
requests, responses and credits as messages between the sources, the links and the units of the
block. The pipeline model, ``protocol/credit_pipeline.m``, follows the credit counters and the
units around them cycle by cycle, with the registers, stalls and bypasses of the RTL as described
in "Darbuka-NI interface", sections "End-to-end credits", "Responses" and "AXI4 master". Both
check the same properties. The pooled credits of the final revision have two models of their own,
one of the messages and one of the pipeline, described under `Pool model`_ and
`Pool pipeline model`_.

Running the models
------------------

You need the checker Rumur, from the Debian package ``rumur``. Run the models with::

   make model

For each model, make generates the checker in ``build/protocol/``, compiles it with
``-O2 -mcx16`` for any x86-64 host, and runs it with four threads and a limit of 300 s. The log of
a run that passes is kept as ``build/protocol/<model>.log``. A run fails when the checker reports
an error, when a cover statement is never reached, or when it does not finish in time, and its log
is then left as ``<model>.log.partial``. The models run one after the other, also under
``make -j``. They are not part of CI.

``make model-bugs`` runs the seeded bugs of the pool models, described under `Seeded bugs in the
pool models`_, and fails if any of them is not caught.

Properties
----------

Both models check the following properties. The second column gives how each is checked.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Credits conserved
     - For each source, credits held by the source, plus request headers on the link, plus
       request-buffer slots in use, plus ``owed``, plus credits in response headers and credit
       packets not yet delivered, equal the allotment. The pipeline model adds the freed-credit
       register and an allotment change that has not yet reached ``owed``. A second invariant
       checks that ``held`` equals what the source holds plus the requests and returns in flight.
   * - Allotment
     - A return never lifts the credits of a source (held, in flight and in use) above the
       allotment in force when the return is selected. Only a lowering by software can leave a
       source above its allotment, and then only with credits it already had. A request never finds
       the request-buffer region of its source full.
   * - Data
     - When the memory performs a request (its R or B), every earlier request of the same source to
       the same line, where either of the two is a write, has been performed. The memory serves
       requests in the order it performs them, so a read then returns the latest earlier write of
       its source, or a later write of another source.
   * - Response order
     - Each source keeps its outstanding requests in sending order. A response must answer the
       oldest one and be of the matching kind (read data or write acknowledgement).
   * - No deadlock
     - In the message model, from every reachable state a state can be reached in which no request
       is outstanding and every source holds a credit (a Rumur liveness property). In the pipeline
       model, see "Pipeline model" below.
   * - Unexpected messages
     - A header while the receiver waits for write data, write data without its header, a request
       from a source without credit, a response to a source with nothing outstanding, and a credit
       packet that returns no credit are errors.

Each model also has cover statements for the cases that matter most: ``owed`` below zero, a head
held by the same-line rule, a credit packet for a source without credit, a credit packet behind an
incomplete head, and completion out of order. The pipeline model adds a selection waiting for a
data flit, a selection waiting for transmitter room, a cycle in which one source's counters take
a draw-down, a return and a freed credit at once, a hold that outlives the completion it waited
for, a head that sits out the cycle after its source issued, a younger head that issues while an
older one has no AXI room, and a return while an allotment change is on its way to ``owed``. A
cover that is never reached fails the run.

Message model
-------------

Each source sends reads and writes at any time while it holds a credit. Its flits cross a
request-network link of two flit places under link-level credits, and the data flit of a write
follows its header before any other flit. The receiver draws down ``held`` and takes a slot in the
region of the source when a header arrives, and queues the request with its last flit. The
dispatcher issues the oldest queued head that has a free reorder entry and is not held by an issued,
incomplete request of its source to the same line where either is a write. Issue frees the slot and
adds the credit to ``owed``. The memory completes issued requests in any order. The packetizer
releases the reorder entries of each source in order and selects credit packets by the credit-due
rule and the three priority classes. Each packet takes the return count from ``owed`` and adds it to
``held`` when it is selected. Packets cross a response-network link of two flit places, and the
source adds the returned credits when the packet arrives. Software may raise or lower either
allotment at any time.

The message model has no clock, so the registers of the pipeline do not change it. A delay between
two of its steps is only one more interleaving of the same steps.

Pipeline model
--------------

One rule is one clock cycle. Every value is read from the registers of the previous edge, and all
registers load together. The parameters of the rule are the one event that the environment adds in
the cycle (a flit from a source, an R or B from the memory, an allotment write, or AXI channels
without room) and the source that wins a tie in the packetizer. The model contains these registers
and tables:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or table
     - Timing in the model
   * - Link pin register
     - Captures the flit. The next cycle decodes it: ``held - 1`` and a slot for a header.
   * - Enqueue register
     - Loaded at decode. Its entry joins the queue at the end of the next cycle, behind that
       cycle's issue decision, and is selectable one cycle later.
   * - Dispatcher queues and arrival order
     - The issued head leaves the queue and its reorder entry is allocated at the same edge.
   * - Head registers (same-line hold, write flag, age order)
     - Loaded at every edge for the head that each source offers to the next cycle: its queue
       head, or the request entering its empty queue. The hold compares that head with the
       entries of its source as they are in the cycle, without the completion set at the same
       edge, so a completion releases the hold one cycle later.
   * - Sit-out flag
     - A source that issues is not eligible in the next cycle. Its head registers were loaded for
       the head it issued and are not used.
   * - AXI room flags
     - One for the read channel and one for the write channels. The model leaves out the AXI
       queues, so the environment may clear either flag, or both, in any cycle.
   * - Select register
     - Holds the issued request for one cycle, then frees its slot and loads the freed register.
   * - Freed register
     - Adds its credit to ``owed`` one cycle later.
   * - Credit counters
     - ``held``, ``owed`` and the allotment of each source, updated once per cycle by the sum of the
       draw-down, the return, the freed credit and the allotment change.
   * - Allotment change register
     - An allotment write sets the allotment at once and registers the difference, which reaches
       ``owed`` at the end of the next cycle. Until then the credit-due level and the allotment
       check use the old allotment. The register port cannot write the counters in two cycles
       running.
   * - R/B pin register and completion flags
     - An R or B is registered, and the next edge marks its entry complete.
   * - Reorder flags (space, head complete, head is a read)
     - Loaded at every edge for the next cycle, with the issue, the release and the completion of
       that edge, so they never lag the entries.
   * - Reorder entries
     - Released in order. The selection cycle advances the head and subtracts the return count
       from ``owed``, as fixed by DR-6 in "Darbuka-NI design review".
   * - Header register and transmitter queue
     - The header of the selected packet is queued one cycle after selection and a read's data flit
       one cycle later. The transmitter queue has two flit places, reserved at selection and given
       back when the packet leaves.

The stalls are exactly these. The issue waits for a free reorder entry, for the registered
same-line hold, for room in the AXI channels that the request needs, and in the cycle after its
source issued. Among the eligible heads the oldest wins, by the registered age order. The selection
waits in the cycle after a read response and while the selected packet does not fit in the
transmitter queue, and the credit-packet priority of DR-2 decides it. The bypasses are those of the
registered flags: the reorder flags, ``held`` after a return, and the credit-due and no-credit
flags of the packetizer all include the events of the cycle in which they are loaded.

Where the RTL loads a register with a value that is never used, the model leaves it undefined: the
head registers of a source that sits out or has no head, the age order of such a source, and the
read flag of an entry allocated at that edge. Rumur stops with an error when a rule reads an
undefined value, so each run also checks that these values are never used. An invariant checks
that the reorder flags always equal what the entries give.

Deadlock is checked as an invariant. In every state in which a request is outstanding or a source
holds no credit, some step must be possible without a new request, an allotment write or a full
AXI channel: a pipeline register that moves on, an allotment change that reaches ``owed``, a hold
whose completion has arrived, an eligible head, an entry that the memory can answer, a selection
that fits, a packet that can leave, or write data that its source can send. Each of these steps
moves a request or a credit toward its source, or clears a register that nothing new can set
again, and without new requests there are finitely many such steps, so the pipeline drains.
Rumur's own liveness check is not used on this model, because its final pass runs on one thread
and took 520 s already at about half the present number of states.

Decisions
---------

"Darbuka-NI design plan" and "Darbuka-NI interface" leave the following points open. The models
settle them as below, and the RTL must agree with the first two.

* When the winner of the highest non-empty class does not fit in the transmitter queue, nothing is
  selected in that cycle. A lower class never takes the slot, and a one-flit packet does not pass a
  read response that is waiting for room.
* The same-line hold is a register loaded with the completion flags of its cycle. A head held by an
  earlier request becomes eligible in the third cycle after that request's R or B is on the pins.
* In the cycle after an allotment write, the allotment in force is the old one, because ``owed``
  has not yet taken the change. A return in that cycle carries the old ``owed``, so a lowering can
  leave a source above its new allotment with a credit returned after the ALLOT field changed.
  ``owed`` then goes negative and the source repays it. The write response follows later, so
  software cannot tell this from a return just before the write.
* Only ``min(threshold, allotment)`` enters the credit-due rule, so thresholds 1 and 2 stand for
  every threshold at two credits. The message model starts from either and keeps it. The pipeline
  model uses threshold 1, the case of DR-6.
* Within a priority class any candidate may win. This includes every round-robin order.
* The deadlock target is a state with no outstanding request in which every source holds a credit,
  not one in which every credit has come home. An idle source may keep owed credits below its
  threshold for as long as it stays idle, which the protocol allows because the source still holds
  a credit.
* The allotment property is stated for returns, because a lowering by software can leave a source
  above its new allotment with credits it already holds.
* Each request is named by its place in its source's list of outstanding requests, renumbered when
  the oldest is answered, so that states differ only where the requests do.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Left out
     - Model
     - Reason
   * - A second line address, and so hash aliasing
     - both
     - Cut for time. With two lines the message model had explored 28.5 million states after 300 s
       with 2.0 million still queued. With one line every same-source pair that contains a write is
       held, and two reads of one source can still complete out of order. A write and a later read
       of another line that overlap at the memory are not checked.
   * - Data values
     - both
     - Carrying the written values doubled the states of each source. The data property is checked
       as the order in which the memory performs requests.
   * - Protocol errors of a faulty source and their refunds (framing, write without data)
     - both
     - Sources follow the protocol. The refund path ``owed + 1`` from the receiver is not checked.
   * - Resets, the register port and the final revision's pool credits
     - both
     - Outside the credit and order protocol of the base. The pool has its own model. An allotment write reaches the counters
       as a one-cycle pulse, and a register read of the allotment in the cycle after a write is not
       modelled.
   * - The freeze of the arrival numbers
     - both
     - The heads are ordered by arrival. The freeze is reachable at two sources, because nothing
       bounds how long the memory holds a request, so one source's head can wait for a reorder
       entry while the other source sends 120 requests. Its only effect is that requests which
       share a number go in source order, which changes the order between sources and never within
       one. A run of the pipeline model in which any eligible head may issue, whatever its age,
       found no error (6,224,060 states, 402 s), so no property depends on the order between
       sources.
   * - Delay of link credits
     - message
     - A link credit returns when the flit is taken. The receiver never stalls, so a later return
       only holds the buffer place longer.
   * - AXI channel queues
     - message
     - The memory accepts every issued request and may complete it at any later time.
   * - Thresholds of 2 and more
     - pipeline
     - Cut for time. At two credits and a threshold of 2, every credit packet goes to a source
       without credit, and a run at threshold 2 (6,055,127 states, 202 s) never reached a credit
       packet behind an incomplete head. The message model covers these thresholds.
   * - Back-pressure of the response-network router, and link credits on both networks
     - pipeline
     - Cut for time. The network takes one packet in each cycle in which one is ready. Letting it
       hold packets for any time raised the model to 4.7 million states and 225 s before the AXI
       stall and the deadlock check were added. The message model covers link credits.
   * - More than one environment event per cycle, including R and B in one cycle
     - pipeline
     - Cut for time. The coincidences in the counters come from pipeline registers (decode, freed
       register, allotment change, selection) and are still reached. With independent events in
       every cycle an earlier, smaller revision of the model had 4.8 million states and took 668 s.
   * - The AXI queues between the select register and the memory
     - pipeline
     - The memory may answer from the cycle after the select register, earlier than the real path
       allows, which only adds behaviour. The room flags are free, which covers queues of any
       depth. At two sources the real queues (4 read and 3 write places) could stall an issue only
       while three writes wait in them.

Results
-------

Both models pass. The figures come from ``make model`` on the shared 15-core machine with four
threads. The times moved by about 10% between runs with the load of the machine, and the whole
target, with generation and compilation, took 5 min 37 s.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 14 34

   * - Model
     - States
     - Rules fired
     - Time
     - Notes
   * - Message model
     - 2,437,856
     - 14,338,193
     - 93 s
     - 220-bit states. The search took about a third of the time and the liveness pass the rest.
   * - Pipeline model
     - 6,217,133
     - 34,578,226
     - 213 s
     - 287-bit states. The allotment change register alone adds about 2.5 million states, since
       a write can follow any state. Applied to ``owed`` at once, the model had 3,761,363 states.

No run found a fault in the protocol as specified. Three observations follow from the runs:

* Credit packets are not needed for progress. Every freed credit is followed by the response of
  its own request, which returns all that is owed, so the models stay free of deadlock even with
  the credit-due rule weakened. Credit packets only shorten the time a source waits.
* A credit packet behind an incomplete head, the third priority class, needs
  ``min(threshold, allotment)`` to be below the allotment, because the source must still hold a
  credit when ``owed`` reaches the threshold. At two credits only threshold 1 with allotment 2 does
  this.
* The sit-out cycle is what makes the registered hold safe. The hold that a source loads in the
  cycle it issues belongs to the head it issued. Without the sit-out, the next head of that source
  can issue on it (see "Seeded bugs").

Counterexamples
---------------

The first run of the message model reported "return lifts source above its allotment". In the trace
a credit packet returns the freed credit of source B while its read is still at the memory. The read
then completes, software lowers the allotment of source B from 2 to 1, and the response is selected
with a return count of 0. The check had counted the credits of the source at every selection, so the
lowering alone broke it. The check now applies only to returns that carry credits. The protocol was
not changed, and no bench test follows from this trace.

One further error trace came from a slip in an earlier revision of the pipeline model (a packet
variable reused within the clock rule) and was fixed in the model.

Seeded bugs
-----------

Each model was run with deliberate bugs, in scratch copies only, to see its checks fail. The
message rows and the first pipeline rows restore the plan as it stood before DR-3 and DR-6 in
"Darbuka-NI design review". The pipeline rows come from the present revision of the model.

.. list-table::
   :header-rows: 1
   :widths: 10 28 22 40

   * - Model
     - Bug
     - Check that failed
     - Trace in short
   * - message
     - The dispatcher ignores the same-line rule (DR-3).
     - Data, after 4,759 states
     - Source B sends a read and then a write to line 0. Both are issued, and the memory completes
       the write first.
   * - pipeline
     - The return count is subtracted from ``owed`` when the header is queued, one cycle after
       selection (DR-6).
     - Credits conserved, after 213 states
     - Threshold 1. The read of source B is issued in cycle 4 and its credit reaches ``owed`` at
       the end of cycle 6. Cycle 7 selects a credit packet with it, and at the end of that cycle
       ``owed`` still holds the credit that the header carries.
   * - pipeline
     - The dispatcher ignores the same-line rule.
     - Data, after 3,095 states
     - Source B sends a read and a write to line 0 in cycles 1 to 3. The read issues in cycle 4
       and the write in cycle 6, and the memory answers the write in cycle 8.
   * - pipeline
     - A source that issued is eligible again in the next cycle, on the head registers it loaded
       for the head it issued.
     - Data, after 3,622 states
     - Source B sends a read and a write to line 0. A full read channel keeps the read in cycle 4,
       so the write reaches the queue behind it. The read issues in cycle 5, the write in cycle 6
       on a hold loaded for the read, and the memory answers the write in cycle 8.
   * - pipeline
     - The hold is loaded with the completion of its own edge.
     - Cover "hold outlives its completion", after the full search (5,499,029 states, 193 s)
     - No trace. The cover is never reached.
   * - pipeline
     - The head-complete flag is loaded without the completion of its own edge.
     - Reorder flags, after 941 states
     - The memory answers the read of source B in cycle 6. At the end of cycle 7 the entry is
       complete and the flag is not.
   * - pipeline
     - The allotment check uses the new ALLOT value in the cycle after the write.
     - Allotment, after 1,359 states
     - The read of source B is issued in cycle 4 and its credit reaches ``owed`` at the end of
       cycle 6, when software lowers the allotment of B from 2 to 1. Cycle 7 returns the credit
       under the old allotment. This is the third point under "Decisions".
   * - pipeline
     - ``owed`` takes an allotment change at the write as well as one cycle later.
     - Credits conserved, after 3 states
     - Software lowers the allotment of source B in cycle 1.
   * - pipeline
     - A freed credit is added to ``owed`` at the select register as well as through the freed
       register.
     - Credits conserved, after 101 states
     - The read of source B is issued in cycle 4. In cycle 5 ``owed`` takes its credit while the
       freed register holds it too.
   * - message
     - The packetizer does not select a complete response for a source that holds no credit.
     - No deadlock (liveness), after the liveness pass
     - 26 steps. Source A ends with no credit and requests outstanding, and from there its
       responses can never be selected.
   * - pipeline
     - The same bug.
     - No deadlock, after 108,990 states
     - A source with no credit keeps a complete head, and everything else has drained.

The DR-3 and DR-6 traces are cases for the bench: a read and then a write of one source to one
line with the memory answering the write first, and threshold 1 with one source whose only read is
issued and stays unanswered while its freed credit is returned. The sit-out trace adds a case: the
same read and write with the read held for one cycle by a full AR channel, so that the two are
queued back to back.

Pool model
----------

The pool model, ``protocol/credit_pool.m``, checks the pooled credits of the final revision as
specified in "Darbuka-NI interface", section "Pooled credits (final revision)". It is a message
model like the first one, with no clock, and ``make model`` runs it after the other two. Its size
is the smallest at which loans compete, go above the base share and can be given back in part: two
sources with CREDITS = 2 each (4 slots), POOL_ALLOT = 1, a pool of 2 credits and caps of 0 to 2, so
a source with a loan can hold 3 credits against 2 in the base. Each source has one reorder entry.
The return limit of 15 is scaled to 1 credit, so ``owed`` above the limit is reached with 2 owed
credits. The request link has one flit place and the response link two.

The model starts from reset with the pool off and both allotments at 2. Software may write either
allotment while the pool is off, switch the pool on once both allotments are 1, switch it off once
POOL_LENT and both caps are 0, and write either cap at any time. Switch-on turns a negative
``owed`` into a loan and loads POOL_LENT, which is a register of its own, with their sum. A write of
ENABLE = 1 while the pool is on is a step that changes nothing. The write of 0 may also fall in the
step of a selection, which then still sees the pool on, while the check reads the state from before
it. That is the race of DR-24, which the message model can show without a clock.
In one of the two start states one source is silent: it sends no read at all but answers release
requests. That is the case of DR-17, a source that holds its whole base allotment while software
lowers it.

Each other source sends reads while it holds a credit and has no release request open. The block
lends and asks by the rules of the specification and selects packets by the three priority classes.
A source with a reclaim due is called for a release, and placed in class 1, while ``owed`` is above
0, or while it is idle and either holds a credit or has not been asked since it became idle (DR-35).
The mark of that rule is set by a release request selected while the source is idle and clears with
the idle flag. The model also clears it when the loan of an idle source is back, because an idle
source is lent nothing and the mark then no longer matters, and this keeps such states together.
Released credits can be lent at any later step, which includes the cycle of pause that DR-33 puts
after a release packet. The idle timer is an event that may happen to any active source while the
pool is on, which stands for every value of IDLE_TIMEOUT, and an accepted request makes the source
active again. A source fixes its answer ``min(h, a)`` when the release request arrives and sends it
before any further read.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Property
     - Check
   * - Credits conserved
     - For each source, credits held by the source, plus reads on the link, plus request-buffer
       slots in use, plus ``owed``, plus credits returned or lent in packets not yet delivered, plus
       the counts of release packets on the link, equal the allotment plus ``lent``.
   * - Block view
     - ``held`` equals what the source holds plus what is on the links in either direction, and
       ``lent`` equals the loan as the source has received it (with the loan made at switch-on)
       plus loans and releases on the links.
   * - Release handshake
     - While the release flag of a source is set, exactly one of the release request, the request
       waiting at the source and the release packet exists, and none while the flag is clear. A
       second release request before the answer, a release packet without a request, a count above
       ``lent`` or above ``held``, and a loan in a packet that asks for a release are errors.
   * - Every request kept once
     - Each read that a source has sent and not had answered is in exactly one place: the link,
       the request buffer, the reorder buffer or a response on its way.
   * - Loan falls to the cap
     - A count of the reads that a source sends while its loan, less the releases on their way,
       is above its cap. It restarts at each cap write and at switch-on, and must never exceed 3,
       the most credits a source can hold (ALLOT[s] + ``lent[s]`` of the specification).
   * - Pool and buffer
     - The allotments and POOL_LENT together never exceed the 4 slots, a read never finds the
       buffer full, and no loan or open release exists while the pool is off. The POOL_LENT
       register equals the sum of the loans.
   * - Response order
     - As in the message model.
   * - No deadlock and switching
     - Three liveness properties. From every reachable state a state can be reached in which no
       read is outstanding and every source holds a credit, one in which the pool is on, and one
       in which it is off. The last implies that every loan can be reclaimed.
   * - Progress of complete heads
     - A count of the release requests that return nothing and are selected while a head is
       complete. Every step that moves a request or a credit restarts it: a response, a dispatch,
       an accepted request, a release packet with a count above 0, and a packet that returns or
       lends credits. The switch-on restarts it too, because software can repeat the switching.
       The count must never exceed 2, one for each source. A rule that asks a source again and
       again without such a step keeps complete heads from leaving for good, and the liveness
       properties cannot show this. They only ask that some order of the steps reaches the
       target, and a response can leave whenever class 1 is empty for one step. The mark is set
       only while its source is idle.

Cover statements mark a loan, a loan cut short by the pool, the whole pool lent, a release request
to an idle source and one after a lowered cap, a second release request in one idle period, an
idle source with a reclaim due that waits outside class 1, the bound of 2 release requests that
return nothing reached, a credit packet for a release request alone, a read sent while its release
request is on its way and one sent while the loan is above the cap, the bound of 3 such reads
reached, a release packet arriving, a release of part of the loan and one of no credit, ``owed``
above the return limit, ``owed`` below zero, a surplus lent at switch-on (also of a silent source),
the pool switched off, more requests of one source in the block than its base share, a read waiting
for a reorder entry, a starved source and a credit packet behind an incomplete head.

Pool pipeline model
-------------------

The pool pipeline model, ``protocol/credit_pool_pipeline.m``, follows the pooled credits cycle by
cycle. It is the pipeline model of the base with the pool added, so one rule is one clock cycle,
every value is read from the registers of the previous edge, and the link pin register, the enqueue
register, the age order and sit-out flags, the select and freed registers, the R pin register, the
registered reorder flags, the header register and the transmitter queue behave as under `Pipeline
model`_. The pool adds, for each source, ``lent``, the release flag, the idle flag, the mark of
DR-35 and the cap register, and POOL_LENT as a register of its own rather than a sum. It starts
with the pool on: two sources with an own allotment of 1 credit, a pool of 2 credits, caps of 0 to
2, one reorder entry each and reads only. CREDITS is 2, the base share that a loan exceeds. The
return limit is scaled to 2 credits, so ``owed`` of 3 takes two returns. ``make model`` runs it
last.

The request buffer is modelled as it is kept in "Darbuka-NI design plan", section "Final revision".
The 4 slots form one table, with the owner, request and next slot of each. Each source has its head,
next head and tail in registers. The decode cycle takes a free slot of the whole buffer, and in the
enqueue cycle the request joins its list behind the tail. The slot is freed at the select register.
The slots are a scalarset, since a free slot holds nothing, so the slot taken stands for any
allocation order.

The dispatcher's table follows the two timing steps of the final RTL, whose link table is a
two-port register file: its write port takes the link register, and its read data output, which
holds the last word read, is the read register below.

* A request that joins behind tail x in cycle p loads the slot, the value and the write flag into
  the link register, and link[x] is written at the end of cycle p + 1. The table entry of a slot
  stays undefined from its decode until that write, so a read that comes too early is seen.
* An issue in cycle d moves the next head up. In cycle d + 1 (the lookup cycle, in which the source
  sits out) the table entry of the new head is read into the read register. In cycle d + 2 (the
  fetched cycle) the source takes the read register as its next head, and at the end of that cycle
  the next-head register is loaded from it. A request that joins a list which then holds one
  request, also at the edge of an issue, becomes the next head directly, without a lookup. The
  next-head register stays undefined from the issue until the end of the fetched cycle.

The pool events take effect as in "Darbuka-NI interface", section "Counter updates" of "Pooled
credits (final revision)". Each counter adds up all the events of its cycle once, so ``held`` takes
the draw-down or the release count, the return and the loan together, and POOL_LENT takes the
release count and the loan together.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Timing in the model
   * - Loan
     - A register of each source, loaded at every edge by the lending rule and used as it stands by
       the next cycle's selection. The RTL prepares the loan from POOL_LENT and ``lent`` at the
       start of the cycle, so every loan register is loaded with 0 at an edge that ends a cycle
       with a loan or with a decoded release packet. In any other cycle those counters do not
       change, and the model applies the rule to the values that the edge loads. The selection
       adds the loan to ``held``, ``lent`` and POOL_LENT at the edge that ends it.
   * - Release request
     - The reclaim flag, set for a source that is called for a release, and the count asked are
       registers loaded in the same way as the loan. A source whose flag is set is a class 1
       candidate. As in the RTL, the flag is loaded with the mark as it stood at the start of the
       cycle. The release flag is set at the edge that ends the selection cycle, and from then the
       source's packets return and lend nothing. The mark is set at the same edge if the source
       was idle in that cycle, and clears at the edge that clears the idle flag or brings the loan
       back to 0.
   * - Release packet
     - Captured in the pin register and decoded in the next cycle, like a request header. Checks
       R1 to R3 use the counters at the start of that cycle, and its edge lowers ``held``, ``lent``
       and POOL_LENT by the count and clears the flag. A packet selected in the cycle after the
       decode lends nothing, so the released credits can be lent from the cycle after that (DR-33).
   * - Request header
     - At decode, ``held - 1`` and a slot from the whole buffer, and the idle flag is cleared, also
       when the timer runs out in the same cycle.
   * - Idle timer
     - An event that sets the idle flag of a source with a loan at the end of any cycle, which
       stands for every value of IDLE_TIMEOUT.
   * - Cap write
     - Loads the cap register at the end of the cycle. A selection in the same cycle lends and asks
       by the old cap.

In each cycle at most one of these acts: a source sending a read or a release packet, the memory
answering, the read channel being full, an idle timer running out, or software writing a cap. A
source answers a release request with ``min(h, a)``, counting the credits it holds once that
cycle's read, if any, has left, since a read sent in the cycle in which the request arrives left
before it.

The model checks the properties of the pool model except the count of reads above the cap and the
switching, with the in-flight terms of the pipeline registers, and adds these:

* The list of each source, walked from its head register through the slot table and the link
  register, holds its queued requests in request order and ends at the tail register. In the
  fetched cycle the read register, and outside the lookup and fetched cycles the next-head
  register, holds the link of the head.
* In the lookup cycle the table entry of the head is already written ("link written before its
  lookup"). The link register never writes a free slot.
* POOL_LENT always equals the sum of ``lent``, and never exceeds the pool.
* The count of release requests that return nothing, as in the pool model, never exceeds 2. A
  cycle that selects a response, returns or lends credits, dispatches, or decodes a request header
  or a release packet with a count above 0 restarts it.
* The mark is set only while its source is idle. An idle source with a reclaim due that has not
  been asked in its idle period has its reclaim flag set, so its first release request keeps the
  class 1 place on which the bound of DR-19 rests.
* No return or loan goes to a source whose release packet is decoded in the same cycle.
* At the end of a cycle that decodes a release packet, every loan register holds 0, so a packet
  selected in the next cycle lends nothing, whatever its source. The check keeps a flag of its own
  for the next cycle, set only where the counters then allow some source a loan. In the other
  cycles the lending rule already gives 0, and a flag set there too added 11% to the states.
* At decode a request header finds a credit in ``held`` and a free slot in the buffer of 4 slots.
* The reorder flags follow the entries, as in the pipeline model.
* Deadlock is checked as an invariant, as in the pipeline model. Outside the target state (no read
  outstanding, every source holding a credit, no loan and no open release request) some step must
  be possible without a new read, a cap write or a full read channel. An idle timer that runs out
  for an active source with a loan counts as such a step, because the timer runs out by itself once
  requests stop.

Cover statements mark, besides those of the pool model that apply, more requests of one source
queued than its base share, a release request selected ahead of a complete head, a loan under the
old cap in the cycle of a cap write, a header that restarts an expiring idle timer, a draw-down,
return and loan to one source in one cycle, a release and a selection of one source in one cycle, a
release and a loan to another source in one cycle, a read sent in the cycle in which a release
request arrives, a loan held back in the cycle after a loan, a loan held back in the cycle after a
release packet, a request that joins a list emptied by an issue at the same edge, a link read in the
lookup cycle right after its late write, and the covers of the pipeline model that apply at reads
only and one reorder entry.

Pool results
------------

Both pool models pass. The figures come from one run of ``make model`` with four threads on the
shared 15-core machine while placement runs loaded it (load average 6 to 10), with the build folder
outside the checkout. All four models passed, the message and pipeline models in 81 s and 190 s,
and the whole target took 12 min 7 s. The pool pipeline model leaves 61 s of the 300 s limit, so a
more heavily loaded machine can push it over.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 12 34

   * - Model
     - States
     - Rules fired
     - Time
     - Notes
   * - Pool model
     - 3,625,724
     - 31,615,113
     - 194 s
     - 201-bit states. The search took 114 s and the liveness pass the rest. All 24 covers
       reached. With two request link places, the mark of DR-35 and the count of release
       requests that return nothing took the model from 3.39 to 5.34 million states.
   * - Pool pipeline model
     - 2,937,555
     - 24,546,753
     - 239 s
     - 328-bit states. All 31 covers reached. The prepared loans and reclaim flags follow from the
       counters and the pauses after a loan and after a release packet, so they added almost no
       state. The mark of DR-35 and the count added 29% (2,273,798 states before).

Two points were settled while the models were written, and the specification now states both. A
release packet and a return can no longer meet for one source, since returns stop while the flag is
set, so the old cover of that case is now an assertion. A read that a source sends in the cycle in
which a release request reaches it counts as sent before the request, so the answer is taken from
the credits left after it.

Seeded bugs in the pool models
------------------------------

Each pool model has a constant ``SEEDED_BUG``, 0 in the checked-in model. ``make model-bugs`` reads
``protocol/seeded_bugs.txt``, and for each line makes a copy of the model with the constant set,
builds and runs it as ``make model`` does, and fails unless the named check fails. Every bug below
was caught in the runs recorded here.

.. list-table::
   :header-rows: 1
   :widths: 8 6 36 22 28

   * - Model
     - Bug
     - What the copy does
     - Check that failed
     - Found after
   * - pool
     - 1
     - Switch-on waits until no ``owed`` is below 0 and lends nothing, the rule before DR-17.
     - Liveness "the pool can be switched on"
     - the full search and the liveness pass (3,256,116 states)
   * - pool
     - 2
     - A source may send reads while its release request is open and counts its answer when it
       sends it, the rule before DR-18.
     - "loan falls to the cap within the credits of the source"
     - about 389,000 states
   * - pool
     - 3
     - A return clears ``owed``, as if it always took all of it, the counter plan before DR-20.
     - "credits conserved"
     - about 22,000 states
   * - pool
     - 4
     - A source's queue holds CREDITS requests and loses one beyond them, the ring before DR-16.
     - "credits conserved", since the lost read takes its credit with it
     - about 224,000 states
   * - pool
     - 5
     - Returns go on while a release request is open.
     - "loan falls to the cap within the credits of the source"
     - about 392,000 states
   * - pool
     - 6
     - A write of ENABLE = 1 while the pool is on runs the switch-on again, the rule before DR-23.
     - "POOL_LENT is the sum of the loans"
     - 530 states
   * - pool
     - 7
     - The write of ENABLE = 0 checks POOL_LENT alone, the rule before DR-24.
     - "no loan while the pool is off"
     - 18,277 states
   * - pool
     - 8
     - Every idle source with a reclaim due is called for a release, the rule before DR-35.
     - "complete head waits for a bounded number of empty release requests"
     - 174,685 states
   * - pool
     - 9
     - Every source with a reclaim due is called for a release, the rule before DR-32.
     - "complete head waits for a bounded number of empty release requests"
     - 411,640 states
   * - pool pipeline
     - 3
     - As bug 3 of the pool model, at the return limit of 2.
     - "credits conserved"
     - about 1,756,000 states
   * - pool pipeline
     - 4
     - As bug 4 of the pool model, in the list of slots.
     - "every request kept once"
     - about 127,000 states
   * - pool pipeline
     - 8
     - The loans are formed from the registers of one cycle and used in the next, the plan before
       DR-21.
     - "pool lends no more than its size"
     - 1,831 states
   * - pool pipeline
     - 9
     - The reclaim flags and counts are formed the same way (DR-21).
     - "first release request of an idle period in class 1"
     - 251 states
   * - pool pipeline
     - 10
     - The loans are prepared from the next cycle's counters, but a packet in the cycle after a
       loan may lend.
     - "pool lends no more than its size"
     - 701 states
   * - pool pipeline
     - 11
     - A request that joins a list of one at the edge that issues that list's request becomes the
       next head, the plan before DR-29.
     - "queue list in request order"
     - 59,632 states
   * - pool pipeline
     - 12
     - The loan after a release packet is prepared from POOL_LENT and ``lent`` less the count,
       the rule before DR-33.
     - "no loan in the cycle after a release packet"
     - 32,944 states
   * - pool pipeline
     - 13
     - A link is written two cycles after the request behind it joins, instead of one.
     - "link written before its lookup"
     - 276,995 states
   * - pool pipeline
     - 14
     - The fetched cycle takes the next-head register, which still holds the head that has just
       moved up, instead of the read register.
     - "queue list in request order"
     - 577,619 states
   * - pool pipeline
     - 15
     - As bug 8 of the pool model.
     - "complete head waits for a bounded number of empty release requests"
     - 896,767 states

The states are those of the runs of ``make model-bugs`` recorded here, and they move by some
percent, at times by half, between runs with four threads. After DR-33 the whole target was run
once, and the lines of the pool pipeline model were run again on its final form. After the late
link write and the two-step lookup were added, the whole target was run once more (771 s) and
caught every bug. The table keeps the earlier figures of bugs 1 to 12, whose traces are described
below, because the traces of that run differ from them. Bugs 13 and 14 come from that run. The
check of bug 13 tests the table entry for an undefined value, since Rumur reports the read of one
without a check name. Bugs 8, 9 and 15, and the present check of bug 9 of the pool pipeline model,
come from the run of the whole target after the mark of DR-35 was added (12 min 21 s), which caught
every bug. The first run after DR-33
reported bug 12 as not caught and failed, as it should, because the check was then an assertion,
whose text Rumur does not quote in its log. The check is now an invariant. The first run of the
target after DR-21, before the copies left out their covers and with bug 4 of the pool model
expecting "every request kept once", likewise reported bugs 1 and 4 as not caught and failed.

Bug 12 is caught only by the check of DR-33. A copy with bug 12 and without that check and its
flag passes, with the same 2,044,434 states as the model before DR-33, because the rule before
DR-33 kept every property. It lent the released credits one cycle sooner, and DR-33 gives that up
to meet timing.

The traces are cases for the bench. Bug 1 is DR-17: with one source silent and both allotments
lowered to 1, the silent source keeps ``owed`` at -1 and the pool can never be switched on. In the
trace of bug 2 (DR-18) the surplus of source B becomes a loan of 1 at switch-on while its cap is 0.
B sends reads, sends another read after the release request has reached it, answers with 0, and
sends a fourth read before the loan is back. In the trace of bug 4 in the pool pipeline model
(DR-16), source B is lent 2 credits in a credit packet after its first read and then sends three
reads in a row, and the third, queued behind two while the reorder entry is busy, is lost.

The new bugs add these cases. In bug 7 (DR-24) both loans have come back and POOL_LENT is 0 with the
caps at 2, and the write of ENABLE = 0 falls in the step of a response that lends, so the pool goes
off with a loan out. In bugs 8 and 10 of the pool pipeline model (DR-21) both sources send one read,
and their freed credits go out in credit packets in consecutive cycles that each lend the whole
pool. In its bug 9 source B is lent 2 credits in cycle 7 and goes idle in cycle 8, and the reclaim
flag, formed from the registers of cycle 8, is still clear at its end. In bug 11 (DR-29) source B
sends two reads back to back while its earlier read waits, and the second joins the list in the
cycle in which the first is issued. In bug 12 (DR-33) source A is lent 1 credit in the cycle in
which its cap is written from 1 to 0, goes idle, is asked for the credit and gives it back. In the
cycle that decodes the release packet, software raises the cap of source B from 0 to 1, and the loan
register of B is loaded with the released credit. On the bench a packet for another source, selected
in the cycle after the release packet takes effect, must lend nothing, and the next packet for it
may lend the released credits.

Bugs 13 and 14 share one case. Source B is lent 2 credits while its first read is at the memory, and
then sends three reads back to back. The third joins behind the second in cycle 14, and the first
issues in cycle 15, after a full read channel has held it back. With bug 13 the link of the second
is still unwritten when its lookup cycle 16 begins. With bug 14 the next-head register still holds
the second, which is then the head, after the fetched cycle 17. At this size neither bug can reach a
dispatch in the fetched cycle (see `What the pool models leave out`_). On the bench the three reads
must be answered in order.

Bugs 8 and 9 of the pool model and bug 15 of the pool pipeline model are the case of DR-35. In the
pool model it takes 21 steps from the start state in which source A is silent. Source B sends three
reads, so that its complete head and two queued reads hold all its credits and it is owed none.
Software lowers both allotments to 1 and switches the pool on, which lends each source its surplus
of 1. With bug 8 both sources then go idle, and with bug 9 both caps were written 0 before the
switch-on. B is asked for its loan and answers 0, A is asked too, and B is asked again with
nothing returned while its complete head waits, which can go on without end. In the pool pipeline
model both sources are lent 1 credit, B spends its credits on two reads that wait for its reorder
entry, and both sources go idle with complete heads. B is asked in cycle 14 and A in cycle 16, and
B answers 0 in cycle 17 and is asked again in cycle 19. The bench run ``pool_idle_borrowers`` of
DR-35 takes the case at full size.

Earlier seeded bugs
~~~~~~~~~~~~~~~~~~~

The bugs below were seeded by hand into scratch copies of the earlier revision of the pool models,
before DR-16 to DR-20, and were not run again on the present revision.

In the pool model:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Bug
     - Check that failed
     - Trace in short
   * - The block takes the loan, as far as ``held`` allows, off ``held`` and ``lent`` when it
       selects the release request, not when the release packet arrives (DR-8).
     - Credits conserved, after 1,542 states
     - Source B sends a read, which is issued and answered. The response returns 1 credit and lends
       2, so B holds 3. B goes idle, and the credit packet that carries the release request takes
       ``held`` from 3 to 1 while B still holds 3 credits and may spend them.
   * - The same, with the conservation and block-view invariants removed.
     - Release of more credits than lent, after 10,468 states
     - Source A is lent 1 credit and goes idle. The block takes the credit back when it asks, and
       A then gives it back again in its release packet.
   * - The block asks again while a release request is open.
     - One release answer for each release request, after 2,518 states
     - Source B, lent 1 credit with its cap written to 1, goes idle. Two credit packets in a row
       carry a release request.

The first trace is a case for the bench: a source that holds a loan goes idle, receives the
release request while it still holds all its credits, and sends reads before it answers. No read
may be dropped, and ``held`` and ``lent`` may fall only when the release packet arrives.


In the pool pipeline model. The first two bugs need the clock, since the message model applies a
release and a selection as two steps. The second case can no longer arise, because a source
with a release open gets no return.


The first two bugs need the clock. The message model applies a release and a selection as two
steps, so it cannot lose one to the other.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Bug
     - Check that failed
     - Trace in short
   * - The loan writes POOL_LENT from its value at the start of the cycle, so a release decoded in
       the same cycle is lost.
     - POOL_LENT is the sum of the loans, after 279,190 states (10 s)
     - 16 cycles. Source B is lent 1 credit and goes idle, and its response in cycle 11 asks for a
       release. In cycle 16 the release of 1 credit is decoded while the response of source A
       lends A 1 credit. POOL_LENT ends at 2 with 1 credit lent.
   * - ``held`` takes either the release or the return of one source in a cycle, and the release
       wins.
     - Block view of held credits, after 296,110 states (12 s)
     - 16 cycles. Source B is lent 2 credits and goes idle. It sends a read before the release
       request reaches it, then gives back 2 credits. In cycle 16 that release is decoded while a
       credit packet returns the freed credit of the read, and ``held`` ends at 0 instead of 1.
   * - A release request alone does not make a credit packet.
     - No state without a step toward quiescence, after 91,560 states (2 s)
     - 13 cycles. Source B is lent 2 credits in a credit packet while its read is at the memory,
       gets its response, and goes idle with nothing in the block. Nothing can ask for the loan.
   * - The loan check above written as a cover instead.
     - Cover "release and loan to one source in one cycle" not hit, after the full search (89 s)
     - No trace.

The trace of the first bug begins::

   The following is the error trace for the error:

           invariant "POOL_LENT is the sum of the loans" failed

   Startstate "reset with the pool enabled" fired.

The first two traces are cases for the bench: a release packet decoded in the cycle in which
another source is lent from the pool, and one decoded in the cycle in which its own source is
selected with a return. In both, POOL_STATE, POOL_LENT and CREDIT_STATE must agree once the block
is quiet.


What the pool models leave out
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Left out
     - Model
     - Reason
   * - Writes, and so the same-line hold and the data property
     - both
     - Cut for time. The pool changes neither the same-line hold nor the data path, which the
       message and pipeline models check. The rule that a release packet never comes between a
       write's header and data flit is not checked.
   * - A second reorder entry per source, and completion out of order
     - both
     - Cut for time. An earlier revision of each model with two entries ran past 300 s (7.3 and
       6.47 million states).
   * - Thresholds above 1
     - both
     - ``min(threshold, allotment)`` is 1 at an allotment of 1, and the base models cover the rest.
   * - Switching the pool on and off, allotment writes and negative ``owed``
     - pipeline
     - Cut for time. The pool pipeline model starts with the pool on. The cycles of the switch-on
       (``-owed`` through the change register, POOL_LENT loaded with the sum, no loan or release
       request before cycle e + 3) and the ENABLE checks are not modelled. The pool model checks
       the ENABLE rules of DR-23 and DR-24 without a clock.
   * - The count of reads above the cap
     - pipeline
     - Cut for time. With it the model had 4,048,888 states and took 285 s, too close to the
       limit. The pool model checks it.
   * - A look-up of the next head in the cycle in which a request joins the same list
     - pipeline
     - Not reachable at this size. It needs a source with two queued requests behind an issue and
       a third entering, so 4 credits, against at most 3 here. The bench must cover it.
   * - A dispatch in the fetched cycle
     - pipeline
     - Not reachable at this size. A source must issue in cycles d and d + 2, which needs a second
       reorder entry. A copy with two entries, in which the memory answered in order, was still
       running after 300 s with 4.46 million states explored. The model checks the fetched cycle
       without a dispatch, in which the next-head register is loaded from the read register. The
       final revision's bench dispatches in the fetched cycle 4,504 times over its 12 runs (a count
       taken once with a probe in a scratch copy of the RTL, on the patch of commit ba1c8c1), and
       every run passes its order checks. Whether a request also joined a list of two at such an
       edge was not counted.
   * - Returns of more than 15 credits as such
     - both
     - The limit is scaled to 1 and 2 credits. The field width is not checked.
   * - More than one environment event per cycle
     - pipeline
     - As in the pipeline model.
   * - Sources that give back less than ``min(h, a)``, faulty sources and the drops R1 to R3
     - both
     - Sources follow the protocol, so R1 to R3 are checked as errors that never happen. The outcome
       of a dropped release (DR-25) is specified and left to the bench. So is the rule of DR-33 for
       a release packet that passes checks 1 to 4 and is then dropped, which must also hold back
       the loan of the next cycle.
   * - The candidate sums from which the RTL prepares the loan, the reclaim flag and the count
     - pipeline
     - The model loads these registers with the rule applied to the counters of the same edge. It
       checks that values prepared this way, with no loan in the cycle after a loan or after a
       release packet, keep every property, but not the RTL's list of candidates and late selects.
   * - A request link of more than one flit place
     - pool
     - Cut for time. With two places and the mark of DR-35 the search alone took about 185 s for
       5.34 million states, and the liveness pass did not finish within 300 s. The block acts only
       on the flits it has taken, in order, so a second place adds only the timing of the source.
       A read that waits on the link behind its source's release packet is not reached.
   * - A raised IDLE_TIMEOUT, which makes an idle source active and clears its mark
     - both
     - The idle timer is an event, so the models have no IDLE_TIMEOUT. A source becomes active
       again only at a request header, and in the pool model also at switch-on and switch-off.
   * - A core reset
     - both
     - Outside the protocol. The interface specifies it.
   * - Back-pressure of the response network, link credits and the AXI queues
     - pipeline
     - As in the pipeline model.
   * - The RTL's own split of the counters and the field widths
     - pipeline
     - The model follows the specification. The pool RTL does not exist yet, and its counters must
       take the same sums in the same cycles.
