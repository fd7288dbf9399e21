-- Darbuka-NI credit pool pipeline

const
  SOURCES: 2;
  ALLOT: 1;
  POOL: 2;
  CAP_MAX: 2;
  ENTRIES: 1;
  CREDITS: 2;
  RETURN_MAX: 2;
  PLACES: 2;
  PENDING: 8;
  SHARE: ALLOT + CAP_MAX;
  EMPTY_ASKS_MAX: SOURCES;
  BUFFER: SOURCES * ALLOT + POOL;
  SEEDED_BUG: 0;

type
  source_t: scalarset(SOURCES);
  id_t: 0 .. PENDING - 1;
  credit_t: 0 .. SHARE;
  lent_t: 0 .. CAP_MAX;
  pool_t: 0 .. SOURCES * CAP_MAX;
  slot_t: scalarset(BUFFER);
  entry_t: 0 .. ENTRIES - 1;
  place_t: 0 .. PLACES;
  rank_t: 0 .. BUFFER + 1;
  sum_t: -2 * SHARE .. 4 * SHARE;

  flit_kind_t: enum { NO_FLIT, READ_HEADER, RELEASE };
  packet_kind_t: enum { READ_DATA, CREDIT };
  selection_t: enum { NO_SELECTION, STARVED_CREDIT, RESPONSE, CREDIT_PACKET };
  event_t: enum { QUIET, SEND_READ, SEND_RELEASE, ANSWER, READ_FULL, EXPIRE, CAP };

  -- The id is defined only in a read header, the count only in a release
  -- packet.
  flit_t: record
    kind: flit_kind_t;
    source: source_t;
    id: id_t;
    count: lent_t;
  end;

  rob_entry_t: record
    id: id_t;
    complete: boolean;
  end;

  -- With the release request set, the lent field carries the count asked
  -- for, kept here in a field of its own.
  packet_t: record
    dest: source_t;
    kind: packet_kind_t;
    id: id_t;
    credits: credit_t;
    lent: lent_t;
    release: boolean;
    ask: lent_t;
  end;

var
  -- sources
  source_held: array [source_t] of credit_t;
  source_lent: array [source_t] of lent_t;
  source_asked: array [source_t] of boolean;
  source_answer: array [source_t] of lent_t;
  pending_count: array [source_t] of 0 .. PENDING;

  -- link receiver: pin register and enqueue register
  pin: flit_t;
  enqueue_valid: boolean;
  enqueue_source: source_t;
  enqueue_slot: slot_t;

  -- credit counters and the freed register
  held: array [source_t] of credit_t;
  owed: array [source_t] of credit_t;
  freed_valid: boolean;
  freed_source: source_t;

  -- pool registers
  lent: array [source_t] of lent_t;
  pool_lent: pool_t;
  asked: array [source_t] of boolean;
  idle: array [source_t] of boolean;
  cap: array [source_t] of lent_t;

  -- Set by a release request selected while the source is idle, and cleared
  -- with the idle flag. It is also cleared once the loan is back, because an
  -- idle source is lent nothing and the mark then no longer matters.
  spent: array [source_t] of boolean;

  -- Release requests that return nothing, selected while a head is complete,
  -- since the last cycle that moved a request or a credit
  empty_asks: 0 .. EMPTY_ASKS_MAX + 1;

  -- Loan, reclaim flag and count asked, prepared in the cycle before the
  -- selection from the state that the next cycle starts with. The count is
  -- undefined while no reclaim is due.
  loan_ready: array [source_t] of lent_t;
  reclaim_ready: array [source_t] of boolean;
  ask_ready: array [source_t] of lent_t;

  -- Set when the cycle that has just ended decoded a release packet and left
  -- counters that allow a loan. It is not a register of the RTL and serves
  -- only the check on the loans. Tying it to a possible loan keeps it from
  -- splitting states in which the lending rule gives 0 anyway.
  release_pause: boolean;

  -- Request buffer slots, taken from the whole buffer. Each source keeps its
  -- queue as a list through the slots, with its head and next head in
  -- registers. A link is written from the link register at the edge after
  -- the request behind it joins. The next head is read from the table into
  -- the read register in the cycle after an issue (lookup), and taken from
  -- that register in the cycle after that (fetched). The next head register
  -- stays undefined from the issue until the end of the fetched cycle.
  occupied: array [source_t] of 0 .. SHARE;
  slot_used: array [slot_t] of boolean;
  slot_owner: array [slot_t] of source_t;
  slot_id: array [slot_t] of id_t;
  slot_next: array [slot_t] of slot_t;
  head: array [source_t] of slot_t;
  next_head: array [source_t] of slot_t;
  tail: array [source_t] of slot_t;
  lookup: array [source_t] of boolean;
  fetched: array [source_t] of boolean;
  fetch_value: array [source_t] of slot_t;
  link_valid: boolean;
  link_slot: slot_t;
  link_value: slot_t;
  late_link_valid: boolean;
  late_link_slot: slot_t;
  late_link_value: slot_t;
  queue_count: array [source_t] of 0 .. SHARE;
  arrival: array [0 .. BUFFER - 1] of source_t;
  arrival_count: 0 .. BUFFER;
  select_valid: boolean;
  select_source: source_t;
  select_slot: slot_t;

  -- Dispatcher registers, loaded for the heads of the next cycle. The age
  -- order stays undefined for a source without a head and for the source
  -- that issued.
  rested: array [source_t] of boolean;
  ahead: array [source_t] of array [source_t] of boolean;

  -- reorder buffer, its registered flags and the R pin register
  rob: array [source_t] of array [entry_t] of rob_entry_t;
  rob_count: array [source_t] of 0 .. ENTRIES;
  rob_space: array [source_t] of boolean;
  head_complete: array [source_t] of boolean;
  response_valid: boolean;
  response_source: source_t;
  response_entry: entry_t;

  -- packetizer header stage, pending data flit, transmitter queue
  header_valid: boolean;
  header: packet_t;
  data_pending: boolean;
  tx_queue: array [0 .. PLACES - 1] of packet_t;
  tx_count: 0 .. PLACES;

  -- selection classes as the packetizer sees them in this cycle
  candidate: array [source_t] of selection_t;
  winning: selection_t;

-- Counts

function requests_in_flight(s: source_t): 0 .. 1;
begin
  if pin.kind = READ_HEADER then
    if pin.source = s then
      return 1;
    end;
  end;
  return 0;
end;

function releases_in_flight(s: source_t): 0 .. 1;
begin
  if pin.kind = RELEASE then
    if pin.source = s then
      return 1;
    end;
  end;
  return 0;
end;

function released_in_flight(s: source_t): lent_t;
begin
  if pin.kind = RELEASE then
    if pin.source = s then
      return pin.count;
    end;
  end;
  return 0;
end;

function enqueued_in_flight(s: source_t): 0 .. 1;
begin
  if enqueue_valid then
    if enqueue_source = s then
      return 1;
    end;
  end;
  return 0;
end;

function responses_in_flight(s: source_t): 0 .. PLACES + 1;
var count: 0 .. PLACES + 1;
begin
  count := 0;
  if header_valid then
    if header.dest = s & header.kind = READ_DATA then
      count := 1;
    end;
  end;
  for i: 0 .. PLACES - 1 do
    if i < tx_count then
      if tx_queue[i].dest = s & tx_queue[i].kind = READ_DATA then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function freed_in_flight(s: source_t): 0 .. 1;
begin
  if freed_valid then
    if freed_source = s then
      return 1;
    end;
  end;
  return 0;
end;

function packet_credits(packet: packet_t; s: source_t): sum_t;
begin
  if packet.dest = s then
    return packet.credits + packet.lent;
  end;
  return 0;
end;

function packet_lent(packet: packet_t; s: source_t): sum_t;
begin
  if packet.dest = s then
    return packet.lent;
  end;
  return 0;
end;

function packet_asks(packet: packet_t; s: source_t): 0 .. 1;
begin
  if packet.dest = s & packet.release then
    return 1;
  end;
  return 0;
end;

function returns_in_flight(s: source_t): sum_t;
var count: sum_t;
begin
  count := 0;
  if header_valid then
    count := packet_credits(header, s);
  end;
  for i: 0 .. PLACES - 1 do
    if i < tx_count then
      count := count + packet_credits(tx_queue[i], s);
    end;
  end;
  return count;
end;

function lends_in_flight(s: source_t): sum_t;
var count: sum_t;
begin
  count := 0;
  if header_valid then
    count := packet_lent(header, s);
  end;
  for i: 0 .. PLACES - 1 do
    if i < tx_count then
      count := count + packet_lent(tx_queue[i], s);
    end;
  end;
  return count;
end;

function asks_in_flight(s: source_t): 0 .. PLACES + 1;
var count: 0 .. PLACES + 1;
begin
  count := 0;
  if header_valid then
    count := packet_asks(header, s);
  end;
  for i: 0 .. PLACES - 1 do
    if i < tx_count then
      count := count + packet_asks(tx_queue[i], s);
    end;
  end;
  return count;
end;

function total_lent(): sum_t;
var count: sum_t;
begin
  count := 0;
  for s: source_t do
    count := count + lent[s];
  end;
  return count;
end;

function total_occupied(): sum_t;
var count: sum_t;
begin
  count := 0;
  for s: source_t do
    count := count + occupied[s];
  end;
  return count;
end;

function packet_flits(kind: packet_kind_t): 1 .. 2;
begin
  if kind = READ_DATA then
    return 2;
  end;
  return 1;
end;

function free_places(): place_t;
var used: 0 .. 2 * (PLACES + 1);
begin
  used := 0;
  if header_valid then
    used := packet_flits(header.kind);
  end;
  for i: 0 .. PLACES - 1 do
    if i < tx_count then
      used := used + packet_flits(tx_queue[i].kind);
    end;
  end;
  if used >= PLACES then
    return 0;
  end;
  return PLACES - used;
end;

-- The oldest queued packet leaves once its data flit, if any, is queued too
function deliverable(): boolean;
begin
  return tx_count > 0 & !(data_pending & tx_count = 1);
end;

-- Credit and pool rules, from registered state

-- At an allotment of 1, min(threshold, allotment) is 1 for every threshold.
-- While a release request is open the returns of the source are held back.
function credit_due(s: source_t): boolean;
begin
  return owed[s] > 0 & !asked[s];
end;

function return_count(s: source_t): credit_t;
begin
  if owed[s] <= 0 | asked[s] then
    return 0;
  end;
  if owed[s] > RETURN_MAX then
    return RETURN_MAX;
  end;
  return owed[s];
end;

function reclaim_due(s: source_t): boolean;
begin
  return lent[s] > 0 & !asked[s] & (idle[s] | lent[s] > cap[s]);
end;

function ask_amount(s: source_t): lent_t;
begin
  if idle[s] then
    return lent[s];
  end;
  return lent[s] - cap[s];
end;

-- The loan by the registers as they stand, against a given POOL_LENT
function lend_amount(s: source_t; pool_value: sum_t): lent_t;
var amount: lent_t;
begin
  if idle[s] | asked[s] | cap[s] <= lent[s] | pool_value >= POOL then
    return 0;
  end;
  amount := cap[s] - lent[s];
  if POOL - pool_value < amount then
    amount := POOL - pool_value;
  end;
  return amount;
end;

-- A source with a reclaim due is called for a release, with a class 1 place,
-- while it is owed credits, or while it is idle and either holds a credit or
-- has not been asked since it became idle. As in the RTL, the flag is
-- prepared with the mark registered at the start of the cycle, which differs
-- from the new mark only after an ask, when no reclaim is due. Seeded bug 15
-- calls every idle source, the rule before DR-35.
function reclaim_called(s: source_t; marked: boolean): boolean;
begin
  if SEEDED_BUG = 15 then
    return reclaim_due(s) & (idle[s] | owed[s] > 0);
  end;
  return reclaim_due(s) & (owed[s] > 0 | (idle[s] & (held[s] > 0 | !marked)));
end;

-- A release request goes in a credit packet of the first class
function selection_class(s: source_t): selection_t;
begin
  if reclaim_ready[s] then
    return STARVED_CREDIT;
  elsif head_complete[s] then
    return RESPONSE;
  elsif credit_due(s) & held[s] = 0 then
    return STARVED_CREDIT;
  elsif credit_due(s) then
    return CREDIT_PACKET;
  end;
  return NO_SELECTION;
end;

-- The loan as the source will see it once its release packet arrives
function loan_above_cap(s: source_t): boolean;
begin
  return lent[s] - released_in_flight(s) > cap[s];
end;

function selected_flits(s: source_t): 1 .. 2;
begin
  if candidate[s] = RESPONSE then
    return 2;
  end;
  return 1;
end;

-- Dispatcher conditions

function first_arrival(s: source_t): 0 .. BUFFER;
begin
  for i: 0 .. BUFFER - 1 do
    if i < arrival_count then
      if arrival[i] = s then
        return i;
      end;
    end;
  end;
  return BUFFER;
end;

function eligible(s: source_t; read_room: boolean): boolean;
begin
  return queue_count[s] > 0 & rested[s] & rob_space[s] & read_room;
end;

function issue_winner(s: source_t; read_room: boolean): boolean;
begin
  return eligible(s, read_room) & forall t: source_t do
    t = s | !eligible(t, read_room) | ahead[s][t]
  end;
end;

-- Age of the head that source s offers for the next cycle: its queue head,
-- else the request entering its empty queue, which is the newest
function next_rank(s: source_t): rank_t;
begin
  if queue_count[s] > 0 then
    return first_arrival(s);
  end;
  if enqueue_valid then
    if enqueue_source = s then
      return BUFFER;
    end;
  end;
  return BUFFER + 1;
end;

-- A full read channel is offered only where it changes the issue decision
function room_matters(): boolean;
begin
  return exists s: source_t do eligible(s, true) end;
end;

-- The memory may answer an entry once its request has left the select register
function answerable(s: source_t; e: entry_t): boolean;
begin
  if e >= rob_count[s] then
    return false;
  end;
  if rob[s][e].complete then
    return false;
  end;
  if response_valid then
    if response_source = s & response_entry = e then
      return false;
    end;
  end;
  if select_valid then
    if select_source = s & e = rob_count[s] - 1 then
      return false;
    end;
  end;
  return true;
end;

-- Something can move without a new request, a cap write or a full AXI
-- channel. Without requests the idle timer of a source runs out, so its
-- expiry counts as a step while the source holds a loan.
function progress_possible(): boolean;
begin
  if pin.kind != NO_FLIT | enqueue_valid | select_valid | freed_valid | response_valid
     | header_valid | data_pending | deliverable() then
    return true;
  end;
  for s: source_t do
    if eligible(s, true) | source_asked[s] | (!idle[s] & lent[s] > 0) then
      return true;
    end;
    if candidate[s] = winning & winning != NO_SELECTION & selected_flits(s) <= free_places() then
      return true;
    end;
    for e: entry_t do
      if answerable(s, e) then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  return forall s: source_t do
    pending_count[s] = 0 & source_held[s] > 0 & lent[s] = 0 & !asked[s]
  end;
end;

-- List updates

-- Take the head off the list. The next head moves up, and the one behind it
-- is looked up in the next cycle, in which the source sits out.
procedure pop_queue(s: source_t);
var found: boolean;
begin
  queue_count[s] := queue_count[s] - 1;
  if queue_count[s] = 0 then
    undefine head[s];
    undefine tail[s];
  else
    head[s] := next_head[s];
  end;

  -- seeded bug 14: the next head register keeps the head that has just
  -- moved up, and the fetched cycle takes it instead of the value read
  if SEEDED_BUG != 14 then
    undefine next_head[s];
  end;
  lookup[s] := queue_count[s] >= 2;

  found := false;
  for i: 0 .. BUFFER - 1 do
    if i < arrival_count then
      if arrival[i] = s then
        found := true;
      end;
      if found & i + 1 < arrival_count then
        arrival[i] := arrival[i + 1];
      end;
    end;
  end;
  arrival_count := arrival_count - 1;
  undefine arrival[arrival_count];
end;

-- Link a slot behind the tail
procedure push_queue(s: source_t; slot: slot_t);
begin
  -- seeded bug 4: a queue of CREDITS entries, which loses a request beyond them
  if SEEDED_BUG = 4 & queue_count[s] = CREDITS then
    return;
  end;
  assert queue_count[s] < SHARE "request queue overflows";
  if queue_count[s] = 0 then
    head[s] := slot;
  else
    link_valid := true;
    link_slot := tail[s];
    link_value := slot;
  end;
  if queue_count[s] = 1 then
    next_head[s] := slot;
  end;
  tail[s] := slot;
  queue_count[s] := queue_count[s] + 1;
  if queue_count[s] > CREDITS then
    cover "requests beyond the base share queued" true;
  end;
  arrival[arrival_count] := s;
  arrival_count := arrival_count + 1;
end;

-- Free slots hold nothing, so the slot taken stands for any free slot and
-- the slots can be a scalarset.
function lowest_free_slot(): slot_t;
begin
  for k: slot_t do
    if !slot_used[k] then
      return k;
    end;
  end;
  error "no free slot in the request buffer";
end;

-- The link of a slot, with the writes still in the link registers
function link_of(slot: slot_t): slot_t;
begin
  if link_valid then
    if link_slot = slot then
      return link_value;
    end;
  end;
  if late_link_valid then
    if late_link_slot = slot then
      return late_link_value;
    end;
  end;
  return slot_next[slot];
end;

-- The list of a source, walked from its head, holds its queued requests in
-- request order and ends at the tail.
function list_in_order(s: source_t): boolean;
var slot: slot_t;
var previous: id_t;
begin
  if queue_count[s] = 0 then
    return true;
  end;
  slot := head[s];
  for i: 0 .. SHARE - 1 do
    if i < queue_count[s] then
      if i > 0 then
        if i = 1 & fetched[s] then
          if fetch_value[s] != link_of(slot) then
            return false;
          end;
        end;
        if i = 1 & !lookup[s] & !fetched[s] then
          if next_head[s] != link_of(slot) then
            return false;
          end;
        end;
        slot := link_of(slot);
        if slot_id[slot] <= previous then
          return false;
        end;
      end;
      if !slot_used[slot] | slot_owner[slot] != s then
        return false;
      end;
      previous := slot_id[slot];
    end;
  end;
  return slot = tail[s];
end;

procedure pop_rob(s: source_t);
begin
  for e: entry_t do
    if e + 1 < rob_count[s] then
      rob[s][e] := rob[s][e + 1];
    end;
  end;
  rob_count[s] := rob_count[s] - 1;
  undefine rob[s][rob_count[s]];
end;

-- Number every request by its place in its source's pending list, so that
-- the oldest is always 0 and states differ only where the requests do.
procedure retire_head(s: source_t);
begin
  pending_count[s] := pending_count[s] - 1;

  if pin.kind = READ_HEADER then
    if pin.source = s then
      pin.id := pin.id - 1;
    end;
  end;
  for k: slot_t do
    if slot_used[k] then
      if slot_owner[k] = s then
        slot_id[k] := slot_id[k] - 1;
      end;
    end;
  end;
  for e: entry_t do
    if e < rob_count[s] then
      rob[s][e].id := rob[s][e].id - 1;
    end;
  end;
  if header_valid then
    if header.dest = s & header.kind = READ_DATA then
      header.id := header.id - 1;
    end;
  end;
  for i: 0 .. PLACES - 1 do
    if i < tx_count then
      if tx_queue[i].dest = s & tx_queue[i].kind = READ_DATA then
        tx_queue[i].id := tx_queue[i].id - 1;
      end;
    end;
  end;
end;

procedure classify();
begin
  winning := NO_SELECTION;
  for s: source_t do
    candidate[s] := selection_class(s);
    if candidate[s] = STARVED_CREDIT then
      winning := STARVED_CREDIT;
    end;
  end;
  for s: source_t do
    if winning = NO_SELECTION & candidate[s] = RESPONSE then
      winning := RESPONSE;
    end;
  end;
  for s: source_t do
    if winning = NO_SELECTION & candidate[s] = CREDIT_PACKET then
      winning := CREDIT_PACKET;
    end;
  end;
end;

procedure clear_pin();
begin
  undefine pin;
  pin.kind := NO_FLIT;
end;

-- Prepare the loan, the reclaim flag and the count asked for the next
-- cycle's selection from the registers just loaded. The RTL prepares the
-- loan from POOL_LENT and lent as they stand at the start of the cycle. A
-- loan or a decoded release packet changes them, so either loads 0 into
-- every loan register, and in any other cycle the counters just loaded are
-- the same.
procedure prepare_pool(loan: lent_t; released: boolean; marked: array [source_t] of boolean);
var held_back: boolean;
var release_held_back: boolean;
var cleared: boolean;
begin
  held_back := false;
  release_held_back := false;

  -- seeded bug 10: a packet in the cycle after a loan may lend
  -- seeded bug 12: the loan after a release packet is prepared from
  -- POOL_LENT and lent less the count, the rule before DR-33
  cleared := (loan > 0 & SEEDED_BUG != 10) | (released & SEEDED_BUG != 12);
  for s: source_t do
    if cleared then
      if loan > 0 & lend_amount(s, pool_lent - loan) > 0 then
        held_back := true;
      end;
      if released & loan = 0 & lend_amount(s, pool_lent) > 0 then
        release_held_back := true;
      end;
      loan_ready[s] := 0;
    else
      loan_ready[s] := lend_amount(s, pool_lent - loan);
    end;
    reclaim_ready[s] := reclaim_called(s, marked[s]);
    if reclaim_ready[s] then
      ask_ready[s] := ask_amount(s);
    else
      undefine ask_ready[s];
    end;
  end;
  if held_back then
    cover "loan held back in the cycle after a loan" true;
  end;
  if release_held_back then
    cover "loan held back in the cycle after a release packet" true;
  end;
end;

startstate "reset with the pool enabled"
begin
  for s: source_t do
    source_held[s] := ALLOT;
    source_lent[s] := 0;
    source_asked[s] := false;
    undefine source_answer[s];
    pending_count[s] := 0;
    held[s] := ALLOT;
    owed[s] := 0;
    lent[s] := 0;
    asked[s] := false;
    idle[s] := false;
    spent[s] := false;
    cap[s] := CAP_MAX;
    occupied[s] := 0;
    undefine head[s];
    undefine next_head[s];
    undefine tail[s];
    lookup[s] := false;
    fetched[s] := false;
    undefine fetch_value[s];
    queue_count[s] := 0;
    rested[s] := true;
    undefine rob[s];
    rob_count[s] := 0;
    rob_space[s] := true;
    head_complete[s] := false;
  end;
  pool_lent := 0;
  for k: slot_t do
    slot_used[k] := false;
  end;
  undefine slot_owner;
  undefine slot_id;
  undefine slot_next;
  link_valid := false;
  undefine link_slot;
  undefine link_value;
  late_link_valid := false;
  undefine late_link_slot;
  undefine late_link_value;
  undefine ahead;
  clear_pin();
  enqueue_valid := false;
  undefine enqueue_source;
  undefine enqueue_slot;
  freed_valid := false;
  undefine freed_source;
  undefine arrival;
  arrival_count := 0;
  select_valid := false;
  undefine select_source;
  undefine select_slot;
  response_valid := false;
  undefine response_source;
  undefine response_entry;
  header_valid := false;
  undefine header;
  data_pending := false;
  undefine tx_queue;
  tx_count := 0;
  empty_asks := 0;
  prepare_pool(0, false, spent);
  release_pause := false;
  classify();
end;

-- One clock cycle. In it at most one of the sources, the memory, the idle
-- timers and software acts (event), and pick breaks a round-robin tie in the
-- packetizer. The index is the entry that the memory answers or the new cap.
procedure clock(event: event_t; event_source: source_t; event_index: 0 .. CAP_MAX; pick: source_t);
var
  read_room: boolean;
  issued: boolean;
  issued_source: source_t;
  class: selection_t;
  count: credit_t;
  loan: lent_t;
  ask: boolean;
  next_held: array [source_t] of sum_t;
  next_owed: array [source_t] of sum_t;
  next_lent: array [source_t] of sum_t;
  next_pool: sum_t;
  next_asked: array [source_t] of boolean;
  next_idle: array [source_t] of boolean;
  marked: array [source_t] of boolean;
  next_space: array [source_t] of boolean;
  next_complete: array [source_t] of boolean;
  rank: array [source_t] of rank_t;
  position: 0 .. 1;
  released_id: id_t;
  give_back: lent_t;
  arrived: packet_t;
  delivering: boolean;
  id: id_t;
  slot: slot_t;
  ask_count: lent_t;
  emptied: boolean;
  written: boolean;
  written_slot: slot_t;
  stale_loan: array [source_t] of lent_t;
  stale_reclaim: array [source_t] of boolean;
  stale_ask: array [source_t] of lent_t;
  released: boolean;
  moved: boolean;
begin
  -- seeded bugs 8 and 9: the loan, or the reclaim flag and count, are formed
  -- from this cycle's registers and used in the next, the plan before DR-21
  undefine stale_ask;
  for s: source_t do
    if SEEDED_BUG = 8 then
      stale_loan[s] := lend_amount(s, pool_lent);
    end;
    if SEEDED_BUG = 9 then
      stale_reclaim[s] := reclaim_called(s, spent[s]);
      if stale_reclaim[s] then
        stale_ask[s] := ask_amount(s);
      end;
    end;
  end;

  -- decide issue and selection from registered state
  read_room := event != READ_FULL;
  issued := false;
  for s: source_t do
    if issue_winner(s, read_room) then
      issued := true;
      issued_source := s;
    end;
  end;
  for s: source_t do
    if queue_count[s] > 0 & !rested[s] then
      cover "head sits out after an issue" true;
    end;
    if queue_count[s] > 0 & !rob_space[s] then
      cover "head waits for a reorder entry" true;
    end;
  end;

  class := winning;
  if header_valid & class != NO_SELECTION then
    if header.kind = READ_DATA then
      cover "selection waits for a data flit" true;
      class := NO_SELECTION;
    end;
  end;
  if class != NO_SELECTION then
    if selected_flits(pick) > free_places() then
      cover "selection waits for transmitter room" true;
      class := NO_SELECTION;
    end;
  end;

  -- take the return, then either ask for a release or lend, never both
  count := 0;
  loan := 0;
  ask := false;
  if class != NO_SELECTION then
    count := return_count(pick);
    if owed[pick] > RETURN_MAX & count > 0 then
      cover "owed above the return limit" true;
    end;
    ask := reclaim_ready[pick];
    if ask then
      ask_count := ask_ready[pick];
      if idle[pick] & lent[pick] <= cap[pick] then
        cover "release asked of an idle source" true;
      end;
      if !idle[pick] then
        cover "release asked after the cap was lowered" true;
      end;
    else
      loan := loan_ready[pick];
      if loan > 0 then
        cover "credits lent" true;
        if loan < cap[pick] - lent[pick] then
          cover "loan cut short by the pool" true;
        end;
        if event = CAP & event_source = pick then
          cover "loan under the old cap in the cycle of a cap write" true;
        end;
      end;
    end;
  end;
  if class = STARVED_CREDIT & !ask then
    cover "starved source goes first" true;
  end;
  if class = STARVED_CREDIT & !credit_due(pick) then
    cover "credit packet for a release request alone" true;
  end;
  if ask & exists t: source_t do candidate[t] = RESPONSE end then
    cover "release request ahead of a complete head" true;
  end;
  if class = CREDIT_PACKET & credit_due(pick) & held[pick] > 0 & rob_count[pick] > 0 then
    cover "credit packet behind an incomplete head" true;
  end;

  -- load the dispatcher registers for the next heads, before the queues move
  for s: source_t do
    rank[s] := next_rank(s);
  end;
  for s: source_t do
    rested[s] := !(issued & s = issued_source);
  end;
  undefine ahead;
  for s: source_t do
    for t: source_t do
      if s != t & !(issued & (s = issued_source | t = issued_source))
         & rank[s] <= BUFFER & rank[t] <= BUFFER then
        ahead[s][t] := rank[s] < rank[t];
      end;
    end;
  end;

  -- form the reorder buffer flags for the next heads, with this cycle's completion
  for s: source_t do
    next_space[s] := rob_space[s];
    if issued & s = issued_source & !(class = RESPONSE & pick = s) then
      next_space[s] := rob_count[s] + 1 < ENTRIES;
    end;
    if class = RESPONSE & pick = s & !(issued & s = issued_source) then
      next_space[s] := true;
    end;
    position := 0;
    if class = RESPONSE & pick = s then
      position := 1;
    end;
    next_complete[s] := false;
    if position < rob_count[s] then
      next_complete[s] := rob[s][position].complete;
      if response_valid then
        if response_source = s & response_entry = position then
          next_complete[s] := true;
        end;
      end;
    end;
  end;

  -- update every counter once from the events of the cycle
  for s: source_t do
    next_held[s] := held[s];
    next_owed[s] := owed[s];
    next_lent[s] := lent[s];
    next_asked[s] := asked[s];
    next_idle[s] := idle[s];
  end;
  next_pool := pool_lent;

  -- run out the idle timer, unless a header restarts it below
  if event = EXPIRE then
    next_idle[event_source] := true;
  end;

  -- decode the pin register: draw-down and slot, or the release
  released := pin.kind = RELEASE;
  switch pin.kind
  case READ_HEADER:
    assert held[pin.source] > 0 "request from a source without credit";
    assert total_occupied() < BUFFER "request buffer overflows";
    next_held[pin.source] := next_held[pin.source] - 1;
    next_idle[pin.source] := false;
    occupied[pin.source] := occupied[pin.source] + 1;
    slot := lowest_free_slot();
    slot_used[slot] := true;
    slot_owner[slot] := pin.source;
    slot_id[slot] := pin.id;
    undefine slot_next[slot];
    if event = EXPIRE & event_source = pin.source then
      cover "header restarts an expiring idle timer" true;
    end;
    if class != NO_SELECTION & pick = pin.source & count > 0 & loan > 0 then
      cover "draw-down, return and loan to one source in one cycle" true;
    end;
  case RELEASE:
    assert asked[pin.source] "release packet without a release request";
    assert pin.count <= lent[pin.source] "release of more credits than lent";
    assert pin.count <= held[pin.source] "release of more credits than held";
    cover "release packet accepted" true;
    if pin.count = 0 then
      cover "release of no credit" true;
    end;
    if pin.count > 0 & pin.count < lent[pin.source] then
      cover "release of part of the loan" true;
    end;
    if class != NO_SELECTION then
      assert !(pick = pin.source & (loan > 0 | count > 0)) "return or loan to a source whose release is accepted in the same cycle";
      if pick = pin.source then
        cover "release and a selection of one source in one cycle" true;
      end;
      if pick != pin.source & loan > 0 & pin.count > 0 then
        cover "release and loan to another source in one cycle" true;
      end;
    end;
    next_held[pin.source] := next_held[pin.source] - pin.count;
    next_lent[pin.source] := next_lent[pin.source] - pin.count;
    next_pool := next_pool - pin.count;
    next_asked[pin.source] := false;
  else
  end;

  -- apply the selection: return, loan and release request
  if class != NO_SELECTION then
    -- seeded bug 3: the return clears owed, as if it always took all of it
    if SEEDED_BUG = 3 & count > 0 then
      next_owed[pick] := 0;
    else
      next_owed[pick] := next_owed[pick] - count;
    end;
    next_held[pick] := next_held[pick] + count + loan;
    next_lent[pick] := next_lent[pick] + loan;
    next_pool := next_pool + loan;
    if ask then
      next_asked[pick] := true;
    end;
  end;

  -- add the freed credit
  if freed_valid then
    next_owed[freed_source] := next_owed[freed_source] + 1;
  end;

  -- count the release requests that return nothing
  moved := class = RESPONSE | count > 0 | loan > 0 | issued | pin.kind = READ_HEADER;
  if released then
    moved := moved | pin.count > 0;
  end;
  if moved then
    empty_asks := 0;
  elsif ask & exists s: source_t do head_complete[s] end & empty_asks <= EMPTY_ASKS_MAX then
    empty_asks := empty_asks + 1;
    if empty_asks = EMPTY_ASKS_MAX then
      cover "bound on empty release requests reached" true;
    end;
  end;

  -- mark a release request to an idle source
  marked := spent;
  for s: source_t do
    spent[s] := next_idle[s] & next_lent[s] > 0
      & (spent[s] | (ask & pick = s & idle[s]));
    if ask & pick = s & spent[s] & marked[s] then
      cover "second release request of an idle period" true;
    end;
  end;

  for s: source_t do
    held[s] := next_held[s];
    owed[s] := next_owed[s];
    lent[s] := next_lent[s];
    asked[s] := next_asked[s];
    idle[s] := next_idle[s];
  end;
  pool_lent := next_pool;
  if pool_lent = POOL then
    cover "pool fully lent" true;
  end;

  -- load the cap register, which the rules read from the next cycle
  if event = CAP then
    cap[event_source] := event_index;
  end;

  -- free the slot at the select register and load the freed register
  if select_valid then
    occupied[select_source] := occupied[select_source] - 1;
    slot_used[select_slot] := false;
    undefine slot_owner[select_slot];
    undefine slot_id[select_slot];
    undefine slot_next[select_slot];
    freed_valid := true;
    freed_source := select_source;
  else
    freed_valid := false;
    undefine freed_source;
  end;
  select_valid := issued;
  if issued then
    select_source := issued_source;
    select_slot := head[issued_source];
  else
    undefine select_source;
    undefine select_slot;
  end;

  -- set the completion flag, take the new R, release the head, allocate the tail
  if response_valid then
    rob[response_source][response_entry].complete := true;
  end;
  if event = ANSWER then
    response_valid := true;
    response_source := event_source;
    response_entry := event_index;
  else
    response_valid := false;
    undefine response_source;
    undefine response_entry;
  end;
  if class = RESPONSE then
    released_id := rob[pick][0].id;
    pop_rob(pick);
    if response_valid then
      if response_source = pick then
        response_entry := response_entry - 1;
      end;
    end;
  end;

  -- take the read register as the next head in the fetched cycle
  for s: source_t do
    if fetched[s] then
      if SEEDED_BUG != 14 then
        next_head[s] := fetch_value[s];
      end;
      fetched[s] := false;
      undefine fetch_value[s];
    end;
  end;

  -- read the link table in the lookup cycle, ahead of this edge's write
  for s: source_t do
    if lookup[s] then
      fetch_value[s] := slot_next[head[s]];
      fetched[s] := true;
      lookup[s] := false;
    end;
  end;

  -- write the link of the request that joined in the last cycle
  -- seeded bug 13: the link is written two cycles after the join
  written := link_valid;
  if written then
    written_slot := link_slot;
  end;
  if late_link_valid then
    slot_next[late_link_slot] := late_link_value;
    late_link_valid := false;
    undefine late_link_slot;
    undefine late_link_value;
  end;
  if link_valid & SEEDED_BUG = 13 then
    late_link_valid := true;
    late_link_slot := link_slot;
    late_link_value := link_value;
    written := false;
  elsif link_valid then
    assert slot_used[link_slot] "link written to a free slot";
    slot_next[link_slot] := link_value;
  end;
  link_valid := false;
  undefine link_slot;
  undefine link_value;

  emptied := false;
  if issued then
    emptied := queue_count[issued_source] = 1;
    rob[issued_source][rob_count[issued_source]].id := slot_id[head[issued_source]];
    rob[issued_source][rob_count[issued_source]].complete := false;
    rob_count[issued_source] := rob_count[issued_source] + 1;
    pop_queue(issued_source);
    if written & lookup[issued_source] then
      if written_slot = head[issued_source] then
        cover "link read in the cycle after its late write" true;
      end;
    end;
  end;
  rob_space := next_space;
  head_complete := next_complete;

  -- move the enqueue register into its queue behind the issue decision
  if enqueue_valid then
    push_queue(enqueue_source, enqueue_slot);
    if emptied & enqueue_source = issued_source then
      cover "request joins a list emptied by an issue at the same edge" true;
      -- seeded bug 11: the list is counted before the issue, so the request
      -- becomes the next head behind the head that has just left, the plan
      -- before DR-29
      if SEEDED_BUG = 11 then
        head[enqueue_source] := select_slot;
        next_head[enqueue_source] := enqueue_slot;
      end;
    end;
  end;

  -- load the enqueue register
  enqueue_valid := pin.kind = READ_HEADER;
  if enqueue_valid then
    enqueue_source := pin.source;
    enqueue_slot := slot;
  else
    undefine enqueue_source;
    undefine enqueue_slot;
  end;

  -- The count was fixed when the release request arrived
  if event = SEND_RELEASE then
    give_back := source_answer[event_source];
  end;

  -- send the oldest queued packet to its source
  delivering := deliverable();
  if delivering then
    arrived := tx_queue[0];
    for i: 0 .. PLACES - 1 do
      if i + 1 < tx_count then
        tx_queue[i] := tx_queue[i + 1];
      end;
    end;
    tx_count := tx_count - 1;
    undefine tx_queue[tx_count];
    if arrived.kind = CREDIT then
      assert arrived.credits > 0 | arrived.release "credit packet with neither credit nor release request";
    else
      assert pending_count[arrived.dest] > 0 "response to a source with nothing pending";
      assert arrived.id = 0 "response out of request order";
    end;
    if arrived.release then
      assert !source_asked[arrived.dest] "second release request before the answer";
      assert arrived.lent = 0 "credits lent with a release request";
      source_asked[arrived.dest] := true;
    end;
    source_held[arrived.dest] := source_held[arrived.dest] + arrived.credits + arrived.lent;
    source_lent[arrived.dest] := source_lent[arrived.dest] + arrived.lent;
  end;

  -- queue last cycle's header and load this cycle's
  data_pending := false;
  if header_valid then
    tx_queue[tx_count] := header;
    tx_count := tx_count + 1;
    data_pending := header.kind = READ_DATA;
  end;
  header_valid := class != NO_SELECTION;
  undefine header;
  if class != NO_SELECTION then
    header.dest := pick;
    header.credits := count;
    header.lent := loan;
    header.release := ask;
    header.ask := 0;
    if ask then
      header.ask := ask_count;
    end;
    if class = RESPONSE then
      header.kind := READ_DATA;
      header.id := released_id;
    else
      header.kind := CREDIT;
    end;
  end;

  -- capture the flit on the link in the pin register
  clear_pin();
  switch event
  case SEND_READ:
    assert pending_count[event_source] < PENDING "pending list of source overflows";
    if source_asked[event_source] then
      cover "read sent in the cycle in which a release request arrives" true;
    end;
    if loan_above_cap(event_source) then
      cover "read sent while the loan is above the cap" true;
    end;
    pin.kind := READ_HEADER;
    pin.source := event_source;
    pin.id := pending_count[event_source];
    pending_count[event_source] := pending_count[event_source] + 1;
    source_held[event_source] := source_held[event_source] - 1;
  case SEND_RELEASE:
    pin.kind := RELEASE;
    pin.source := event_source;
    pin.count := give_back;
    source_held[event_source] := source_held[event_source] - give_back;
    source_lent[event_source] := source_lent[event_source] - give_back;
    source_asked[event_source] := false;
    undefine source_answer[event_source];
  else
  end;

  -- Fix the answer to a release request that arrived in this cycle. A read
  -- sent in the same cycle left the source before the request reached it.
  if delivering then
    if arrived.release then
      source_answer[arrived.dest] := arrived.ask;
      if source_held[arrived.dest] < arrived.ask then
        source_answer[arrived.dest] := source_held[arrived.dest];
      end;
    end;
  end;

  -- retire the answered request after every register is loaded
  if delivering then
    if arrived.kind = READ_DATA then
      retire_head(arrived.dest);
    end;
  end;

  prepare_pool(loan, released, marked);
  if SEEDED_BUG = 8 then
    loan_ready := stale_loan;
  end;
  if SEEDED_BUG = 9 then
    reclaim_ready := stale_reclaim;
    ask_ready := stale_ask;
  end;

  -- mark a release packet that holds back a loan
  release_pause := released & exists s: source_t do lend_amount(s, pool_lent) > 0 end;
  classify();
end;

-- Events

-- Let pick be any candidate of the winning class. When nothing can be
-- selected, tie it to the event source, so that rules with a source are not
-- doubled.
function selectable(pick: source_t; event_source: source_t): boolean;
begin
  if winning = NO_SELECTION then
    return pick = event_source;
  end;
  return candidate[pick] = winning;
end;

ruleset pick: source_t do
  rule "quiet cycle"
    selectable(pick, pick)
  ==>
  begin
    clock(QUIET, pick, 0, pick);
  end;

  rule "read channel full"
    selectable(pick, pick) & room_matters()
  ==>
  begin
    clock(READ_FULL, pick, 0, pick);
  end;
end;

ruleset source: source_t; pick: source_t do
  -- A source with a release request open sends its release packet first
  rule "send read"
    selectable(pick, source) & source_held[source] > 0 & !source_asked[source]
  ==>
  begin
    clock(SEND_READ, source, 0, pick);
  end;

  rule "send release packet"
    selectable(pick, source) & source_asked[source]
  ==>
  begin
    clock(SEND_RELEASE, source, 0, pick);
  end;

  -- The timer period is free, so it may run out in any cycle. It is run out
  -- only for a source with a loan, where it starts a reclaim.
  rule "idle timer runs out"
    selectable(pick, source) & !idle[source] & lent[source] > 0
  ==>
  begin
    clock(EXPIRE, source, 0, pick);
  end;
end;

ruleset source: source_t; entry: entry_t; pick: source_t do
  rule "memory answers"
    selectable(pick, source) & answerable(source, entry)
  ==>
  begin
    clock(ANSWER, source, entry, pick);
  end;
end;

ruleset source: source_t; value: lent_t; pick: source_t do
  rule "cap write"
    selectable(pick, source) & value != cap[source]
  ==>
  begin
    clock(CAP, source, value, pick);
  end;
end;

-- Properties

ruleset s: source_t do
  invariant "credits conserved"
    source_held[s] + requests_in_flight(s) + occupied[s] + freed_in_flight(s) + owed[s]
    + returns_in_flight(s) + released_in_flight(s) = ALLOT + lent[s];

  invariant "block view of held credits"
    held[s] = source_held[s] + requests_in_flight(s) + returns_in_flight(s) + released_in_flight(s);

  invariant "block view of lent credits"
    lent[s] = source_lent[s] + lends_in_flight(s) + released_in_flight(s);

  invariant "one release answer for each release request"
    asks_in_flight(s) + releases_in_flight(s) + (source_asked[s] ? 1 : 0) = (asked[s] ? 1 : 0);

  invariant "every request kept once"
    pending_count[s] = requests_in_flight(s) + enqueued_in_flight(s) + queue_count[s] + rob_count[s] + responses_in_flight(s);

  invariant "queue list in request order"
    list_in_order(s);

  invariant "link written before its lookup"
    !lookup[s] | !isundefined(slot_next[head[s]]);

  invariant "release mark only while idle"
    !spent[s] | idle[s];

  -- The bound on the release request of an idle source rests on this
  invariant "first release request of an idle period in class 1"
    !(reclaim_due(s) & idle[s] & !spent[s]) | reclaim_ready[s];

  invariant "reorder flags follow the entries"
    (rob_space[s] = (rob_count[s] < ENTRIES))
    & (head_complete[s] = (rob_count[s] > 0 & rob[s][0].complete));
end;

invariant "POOL_LENT is the sum of the loans"
  pool_lent = total_lent();

invariant "pool lends no more than its size"
  pool_lent <= POOL;

invariant "complete head waits for a bounded number of empty release requests"
  empty_asks <= EMPTY_ASKS_MAX;

invariant "no loan in the cycle after a release packet"
  !release_pause | forall s: source_t do loan_ready[s] = 0 end;

-- Without new requests every step moves a request or a credit toward its
-- source, or a register that no new event can hold, so a step that is always
-- possible outside quiescence means the pipeline drains.
invariant "no state without a step toward quiescence"
  quiescent() | progress_possible();
