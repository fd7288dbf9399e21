-- Darbuka-NI pooled credits

const
  SOURCES: 2;
  CREDITS: 2;
  POOL_ALLOT: 1;
  POOL: 2;
  CAP_MAX: 2;
  ENTRIES: 1;
  RETURN_MAX: 1;
  LINK_IN_DEPTH: 1;
  LINK_OUT_DEPTH: 2;
  PENDING: 8;
  MAX_CREDITS: POOL_ALLOT + CAP_MAX;
  EMPTY_ASKS_MAX: SOURCES;
  BUFFER: SOURCES * CREDITS;
  SEEDED_BUG: 0;

type
  source_t: scalarset(SOURCES);
  id_t: 0 .. PENDING - 1;
  credit_t: 0 .. MAX_CREDITS;
  owed_t: POOL_ALLOT - CREDITS .. MAX_CREDITS;
  allot_t: 1 .. CREDITS;
  lent_t: 0 .. CAP_MAX;
  slot_index_t: 0 .. MAX_CREDITS - 1;
  entry_t: 0 .. ENTRIES - 1;

  flit_kind_t: enum { READ_HEADER, RELEASE };
  packet_kind_t: enum { READ_DATA, CREDIT };

  -- The id is defined only in a read header, the count only in a release
  -- packet.
  flit_t: record
    source: source_t;
    kind: flit_kind_t;
    id: id_t;
    count: lent_t;
  end;

  slot_t: record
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
  -- sources; source_lent counts the loan for the block-view check only
  source_held: array [source_t] of credit_t;
  source_lent: array [source_t] of lent_t;
  source_asked: array [source_t] of boolean;
  source_answer: array [source_t] of lent_t;
  pending_count: array [source_t] of 0 .. PENDING;
  silent: array [source_t] of boolean;

  -- requests sent while the loan is above the cap, for the bounded property
  over_requests: array [source_t] of 0 .. MAX_CREDITS + 1;

  -- request network into the block
  link_in: array [0 .. LINK_IN_DEPTH - 1] of flit_t;
  link_in_count: 0 .. LINK_IN_DEPTH;
  link_in_credits: 0 .. LINK_IN_DEPTH;

  -- credit counters and pool state, with POOL_LENT as a register of its own
  pool_on: boolean;
  pool_lent: 0 .. SOURCES * CAP_MAX;
  allot: array [source_t] of allot_t;
  held: array [source_t] of credit_t;
  owed: array [source_t] of owed_t;
  lent: array [source_t] of lent_t;
  cap: array [source_t] of lent_t;
  asked: array [source_t] of boolean;
  idle: array [source_t] of boolean;

  -- release request sent while idle, cleared with the idle flag
  spent: array [source_t] of boolean;

  -- Release requests that return nothing, selected while a head is complete,
  -- since the last step that moved a request or a credit
  empty_asks: 0 .. EMPTY_ASKS_MAX + 1;

  -- request buffer, one queue per source, and the arrival order of the heads
  queue: array [source_t] of array [slot_index_t] of slot_t;
  queue_count: array [source_t] of 0 .. MAX_CREDITS;
  arrival: array [0 .. BUFFER - 1] of source_t;
  arrival_count: 0 .. BUFFER;

  -- reorder buffer
  rob: array [source_t] of array [entry_t] of slot_t;
  rob_count: array [source_t] of 0 .. ENTRIES;

  -- response network out of the block
  link_out: array [0 .. LINK_OUT_DEPTH - 1] of packet_t;
  link_out_count: 0 .. LINK_OUT_DEPTH;
  link_out_credits: 0 .. LINK_OUT_DEPTH;

-- Counts

function total_occupied(): 0 .. SOURCES * MAX_CREDITS;
var count: 0 .. SOURCES * MAX_CREDITS;
begin
  count := 0;
  for s: source_t do
    count := count + queue_count[s];
  end;
  return count;
end;

function total_lent(): 0 .. SOURCES * CAP_MAX;
var count: 0 .. SOURCES * CAP_MAX;
begin
  count := 0;
  for s: source_t do
    count := count + lent[s];
  end;
  return count;
end;

function requests_in_flight(s: source_t): 0 .. LINK_IN_DEPTH;
var count: 0 .. LINK_IN_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_IN_DEPTH - 1 do
    if i < link_in_count then
      if link_in[i].source = s & link_in[i].kind = READ_HEADER then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function releases_in_flight(s: source_t): 0 .. LINK_IN_DEPTH;
var count: 0 .. LINK_IN_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_IN_DEPTH - 1 do
    if i < link_in_count then
      if link_in[i].source = s & link_in[i].kind = RELEASE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function released_in_flight(s: source_t): 0 .. CAP_MAX * LINK_IN_DEPTH;
var count: 0 .. CAP_MAX * LINK_IN_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_IN_DEPTH - 1 do
    if i < link_in_count then
      if link_in[i].source = s & link_in[i].kind = RELEASE then
        count := count + link_in[i].count;
      end;
    end;
  end;
  return count;
end;

function returns_in_flight(s: source_t): 0 .. (MAX_CREDITS + CAP_MAX) * LINK_OUT_DEPTH;
var count: 0 .. (MAX_CREDITS + CAP_MAX) * LINK_OUT_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_OUT_DEPTH - 1 do
    if i < link_out_count then
      if link_out[i].dest = s then
        count := count + link_out[i].credits + link_out[i].lent;
      end;
    end;
  end;
  return count;
end;

function lends_in_flight(s: source_t): 0 .. CAP_MAX * LINK_OUT_DEPTH;
var count: 0 .. CAP_MAX * LINK_OUT_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_OUT_DEPTH - 1 do
    if i < link_out_count then
      if link_out[i].dest = s then
        count := count + link_out[i].lent;
      end;
    end;
  end;
  return count;
end;

function asks_in_flight(s: source_t): 0 .. LINK_OUT_DEPTH;
var count: 0 .. LINK_OUT_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_OUT_DEPTH - 1 do
    if i < link_out_count then
      if link_out[i].dest = s & link_out[i].release then
        count := count + 1;
      end;
    end;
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

function link_out_flits(): 0 .. 2 * LINK_OUT_DEPTH;
var count: 0 .. 2 * LINK_OUT_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_OUT_DEPTH - 1 do
    if i < link_out_count then
      count := count + packet_flits(link_out[i].kind);
    end;
  end;
  return count;
end;

-- Credit and pool rules

-- The threshold is taken as 1, so a source is due at one owed credit. While
-- a release request is open its returns are held back.
function credit_due(s: source_t): boolean;
begin
  -- seeded bug 5: returns go on while a release request is open
  if SEEDED_BUG = 5 then
    return owed[s] > 0;
  end;
  return owed[s] > 0 & !asked[s];
end;

function return_count(s: source_t): credit_t;
begin
  if owed[s] <= 0 | (asked[s] & SEEDED_BUG != 5) then
    return 0;
  end;
  if owed[s] > RETURN_MAX then
    return RETURN_MAX;
  end;
  return owed[s];
end;

function reclaim_due(s: source_t): boolean;
begin
  return pool_on & lent[s] > 0 & !asked[s] & (idle[s] | lent[s] > cap[s]);
end;

-- A source with a reclaim due is called for a release, with a class 1 place,
-- while it is owed credits, or while it is idle and either holds a credit or
-- has not been asked since it became idle. Seeded bug 8 calls every idle
-- source, the rule before DR-35, and seeded bug 9 every source with a
-- reclaim due, the rule before DR-32.
function reclaim_called(s: source_t): boolean;
begin
  if SEEDED_BUG = 8 then
    return reclaim_due(s) & (idle[s] | owed[s] > 0);
  end;
  if SEEDED_BUG = 9 then
    return reclaim_due(s);
  end;
  return reclaim_due(s) & (owed[s] > 0 | (idle[s] & (held[s] > 0 | !spent[s])));
end;

function ask_amount(s: source_t): lent_t;
begin
  if idle[s] then
    return lent[s];
  end;
  return lent[s] - cap[s];
end;

function lend_amount(s: source_t): lent_t;
var amount: lent_t;
begin
  if !pool_on | idle[s] | asked[s] | cap[s] <= lent[s] | pool_lent >= POOL then
    return 0;
  end;
  amount := cap[s] - lent[s];
  if POOL - pool_lent < amount then
    amount := POOL - pool_lent;
  end;
  return amount;
end;

function head_complete(s: source_t): boolean;
begin
  return rob_count[s] > 0 & rob[s][0].complete;
end;

function starved(s: source_t): boolean;
begin
  return credit_due(s) & !head_complete(s) & held[s] = 0;
end;

-- A release request goes first, in a credit packet of its own
function first_class(s: source_t): boolean;
begin
  return starved(s) | reclaim_called(s);
end;

function complete_head_waits(): boolean;
begin
  return exists t: source_t do head_complete(t) end;
end;

-- The loan as the source will see it once its release packets arrive
function loan_above_cap(s: source_t): boolean;
begin
  return lent[s] - released_in_flight(s) > cap[s];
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

function eligible(s: source_t): boolean;
begin
  return queue_count[s] > 0 & rob_count[s] < ENTRIES;
end;

-- List updates

-- Return the link credit as the flit is taken. The receiver never stalls,
-- so a later return would only hold the buffer place longer.
procedure pop_link_in();
begin
  for i: 0 .. LINK_IN_DEPTH - 1 do
    if i + 1 < link_in_count then
      link_in[i] := link_in[i + 1];
    end;
  end;
  link_in_count := link_in_count - 1;
  undefine link_in[link_in_count];
  link_in_credits := link_in_credits + 1;
end;

procedure enqueue(s: source_t; id: id_t);
begin
  -- seeded bug 4: a queue of CREDITS entries, which loses a request beyond them
  if SEEDED_BUG = 4 & queue_count[s] = CREDITS then
    return;
  end;
  assert total_occupied() < BUFFER "request buffer overflows";
  queue[s][queue_count[s]].id := id;
  queue[s][queue_count[s]].complete := false;
  queue_count[s] := queue_count[s] + 1;
  arrival[arrival_count] := s;
  arrival_count := arrival_count + 1;
end;

procedure dequeue(s: source_t);
var found: boolean;
begin
  for e: slot_index_t do
    if e + 1 < queue_count[s] then
      queue[s][e] := queue[s][e + 1];
    end;
  end;
  queue_count[s] := queue_count[s] - 1;
  undefine queue[s][queue_count[s]];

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

procedure release_head(s: source_t);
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

  for i: 0 .. LINK_IN_DEPTH - 1 do
    if i < link_in_count then
      if link_in[i].source = s & link_in[i].kind = READ_HEADER then
        link_in[i].id := link_in[i].id - 1;
      end;
    end;
  end;

  for e: slot_index_t do
    if e < queue_count[s] then
      queue[s][e].id := queue[s][e].id - 1;
    end;
  end;
  for e: entry_t do
    if e < rob_count[s] then
      rob[s][e].id := rob[s][e].id - 1;
    end;
  end;

  for i: 0 .. LINK_OUT_DEPTH - 1 do
    if i < link_out_count then
      if link_out[i].dest = s & link_out[i].kind = READ_DATA then
        link_out[i].id := link_out[i].id - 1;
      end;
    end;
  end;
end;

-- Take the return, then either ask for a release or lend, never both. The
-- ask is marked at selection, so that no later packet asks again.
procedure select_packet(s: source_t; kind: packet_kind_t; id: id_t);
var count: credit_t;
var loan: lent_t;
var ask: boolean;
begin
  count := return_count(s);
  if owed[s] > RETURN_MAX & count > 0 then
    cover "owed above the return limit" true;
  end;
  ask := reclaim_called(s);
  loan := 0;
  link_out[link_out_count].ask := 0;
  if ask then
    link_out[link_out_count].ask := ask_amount(s);
    asked[s] := true;
    if idle[s] then
      if spent[s] then
        cover "second release request of an idle period" true;
      end;
      spent[s] := true;
    end;
    if idle[s] & lent[s] <= cap[s] then
      cover "release asked of an idle source" true;
    end;
    if !idle[s] then
      cover "release asked after the cap was lowered" true;
    end;
  else
    loan := lend_amount(s);
    if loan > 0 then
      cover "credits lent" true;
    end;
    if loan > 0 & loan < cap[s] - lent[s] then
      cover "loan cut short by the pool" true;
    end;
  end;

  if kind = READ_DATA | count > 0 | loan > 0 then
    empty_asks := 0;
  elsif ask & complete_head_waits() & empty_asks <= EMPTY_ASKS_MAX then
    empty_asks := empty_asks + 1;
  end;

  -- seeded bug 3: the return clears owed, as if it always took all of it
  if SEEDED_BUG = 3 & count > 0 then
    owed[s] := 0;
  else
    owed[s] := owed[s] - count;
  end;
  held[s] := held[s] + count + loan;
  lent[s] := lent[s] + loan;
  pool_lent := pool_lent + loan;

  link_out[link_out_count].dest := s;
  link_out[link_out_count].kind := kind;
  if kind = READ_DATA then
    link_out[link_out_count].id := id;
  end;
  link_out[link_out_count].credits := count;
  link_out[link_out_count].lent := loan;
  link_out[link_out_count].release := ask;
  link_out_count := link_out_count + 1;
  link_out_credits := link_out_credits - packet_flits(kind);
end;

-- A silent source sends no read at all but still answers release requests.
-- Either source may be the silent one, so the choice is its flag alone.
ruleset quiet: boolean do
startstate "reset"
var chosen: boolean;
begin
  pool_on := false;
  pool_lent := 0;
  empty_asks := 0;
  chosen := false;
  for s: source_t do
    source_held[s] := CREDITS;
    source_lent[s] := 0;
    source_asked[s] := false;
    undefine source_answer[s];
    pending_count[s] := 0;
    silent[s] := quiet & !chosen;
    chosen := chosen | quiet;
    over_requests[s] := 0;
    allot[s] := CREDITS;
    held[s] := CREDITS;
    owed[s] := 0;
    lent[s] := 0;
    cap[s] := CAP_MAX;
    asked[s] := false;
    idle[s] := false;
    spent[s] := false;
    undefine queue[s];
    queue_count[s] := 0;
    undefine rob[s];
    rob_count[s] := 0;
  end;
  undefine link_in;
  link_in_count := 0;
  link_in_credits := LINK_IN_DEPTH;
  undefine arrival;
  arrival_count := 0;
  undefine link_out;
  link_out_count := 0;
  link_out_credits := LINK_OUT_DEPTH;
end;
end;

-- Sources

-- A source with a release request open sends its release packet first.
-- Seeded bug 2 lets it send reads before its answer.
ruleset s: source_t do
  rule "source sends read"
    source_held[s] > 0 & link_in_credits > 0 & !silent[s]
    & (!source_asked[s] | SEEDED_BUG = 2)
  ==>
  begin
    assert pending_count[s] < PENDING "pending list of source overflows";
    if asked[s] then
      cover "read sent while a release request is on its way" true;
    end;
    if loan_above_cap(s) then
      if over_requests[s] <= MAX_CREDITS then
        over_requests[s] := over_requests[s] + 1;
      end;
      cover "read sent while the loan is above the cap" true;
    end;
    link_in[link_in_count].source := s;
    link_in[link_in_count].kind := READ_HEADER;
    link_in[link_in_count].id := pending_count[s];
    link_in_count := link_in_count + 1;
    link_in_credits := link_in_credits - 1;
    pending_count[s] := pending_count[s] + 1;
    source_held[s] := source_held[s] - 1;
  end;

  -- The count was fixed when the release request arrived, from the credits
  -- held then, including those returned in its header.
  rule "source sends release packet"
    source_asked[s] & link_in_credits > 0
  ==>
  var count: lent_t;
  begin
    count := source_answer[s];
    -- seeded bug 2: the count is taken when the packet is sent
    if SEEDED_BUG = 2 then
      count := source_answer[s];
      if source_held[s] < count then
        count := source_held[s];
      end;
    end;
    link_in[link_in_count].source := s;
    link_in[link_in_count].kind := RELEASE;
    link_in[link_in_count].count := count;
    link_in_count := link_in_count + 1;
    link_in_credits := link_in_credits - 1;
    source_held[s] := source_held[s] - count;
    source_lent[s] := source_lent[s] - count;
    source_asked[s] := false;
    undefine source_answer[s];
    if count = 0 then
      cover "release of no credit" true;
    end;
    if !loan_above_cap(s) then
      over_requests[s] := 0;
    end;
  end;
end;

-- Link receiver

rule "receiver takes flit"
  link_in_count > 0
==>
var flit: flit_t;
begin
  flit := link_in[0];
  pop_link_in();
  switch flit.kind
  case READ_HEADER:
    assert held[flit.source] > 0 "read from a source without credit";
    held[flit.source] := held[flit.source] - 1;
    idle[flit.source] := false;
    empty_asks := 0;
    spent[flit.source] := false;
    enqueue(flit.source, flit.id);
  case RELEASE:
    assert asked[flit.source] "release packet without a release request";
    assert flit.count <= lent[flit.source] "release of more credits than lent";
    assert flit.count <= held[flit.source] "release of more credits than held";
    cover "release packet arrives" true;
    if flit.count > 0 & flit.count < lent[flit.source] then
      cover "release of part of the loan" true;
    end;
    held[flit.source] := held[flit.source] - flit.count;
    lent[flit.source] := lent[flit.source] - flit.count;
    pool_lent := pool_lent - flit.count;
    asked[flit.source] := false;

    -- An idle source is lent nothing, so the mark no longer matters once its
    -- loan is back. It is cleared here to keep such states together.
    if lent[flit.source] = 0 then
      spent[flit.source] := false;
    end;
    if flit.count > 0 then
      empty_asks := 0;
    end;
  end;
end;

-- Idle timer, free to expire at any time because its period is free. The
-- timers run only while the pool is on.
ruleset s: source_t do
  rule "idle timer expires"
    pool_on & !idle[s]
  ==>
  begin
    idle[s] := true;
  end;
end;

-- Dispatcher

ruleset s: source_t do
  rule "dispatcher issues oldest eligible head"
    eligible(s) & forall t: source_t do
      t = s | !eligible(t) | first_arrival(s) < first_arrival(t)
    end
  ==>
  begin
    rob[s][rob_count[s]] := queue[s][0];
    rob_count[s] := rob_count[s] + 1;
    dequeue(s);
    owed[s] := owed[s] + 1;
    empty_asks := 0;
  end;
end;

-- Memory

ruleset s: source_t; e: entry_t do
  rule "memory completes read"
    e < rob_count[s] & !rob[s][e].complete
  ==>
  begin
    rob[s][e].complete := true;
  end;
end;

-- Response packetizer

function response_selectable(s: source_t): boolean;
begin
  return head_complete(s)
    & !exists t: source_t do first_class(t) end
    & link_out_credits >= 2;
end;

function credit_selectable(s: source_t): boolean;
begin
  return (credit_due(s) & !head_complete(s) | reclaim_called(s)) & link_out_credits >= 1
    & (first_class(s) | !exists t: source_t do first_class(t) | head_complete(t) end);
end;

ruleset s: source_t do
  rule "packetizer sends response"
    response_selectable(s)
  ==>
  begin
    select_packet(s, READ_DATA, rob[s][0].id);
    release_head(s);
  end;

  rule "packetizer sends credit packet"
    credit_selectable(s)
  ==>
  begin
    if !credit_due(s) then
      cover "credit packet for a release request alone" true;
    end;
    if credit_due(s) & held[s] > 0 & rob_count[s] > 0 then
      cover "credit packet behind an incomplete head" true;
    end;
    select_packet(s, CREDIT, 0);
  end;
end;

-- Router and sources on the response network

rule "source takes response packet"
  link_out_count > 0
==>
var packet: packet_t;
begin
  packet := link_out[0];
  for i: 0 .. LINK_OUT_DEPTH - 1 do
    if i + 1 < link_out_count then
      link_out[i] := link_out[i + 1];
    end;
  end;
  link_out_count := link_out_count - 1;
  undefine link_out[link_out_count];
  link_out_credits := link_out_credits + packet_flits(packet.kind);

  if packet.kind = CREDIT then
    assert packet.credits > 0 | packet.release "credit packet with neither credit nor release request";
  else
    assert pending_count[packet.dest] > 0 "response to a source with nothing pending";
    assert packet.id = 0 "response out of request order";
  end;
  source_held[packet.dest] := source_held[packet.dest] + packet.credits + packet.lent;
  source_lent[packet.dest] := source_lent[packet.dest] + packet.lent;
  if packet.release then
    assert !source_asked[packet.dest] "second release request before the answer";
    assert packet.lent = 0 "credits lent with a release request";
    source_asked[packet.dest] := true;
    source_answer[packet.dest] := packet.ask;
    if source_held[packet.dest] < packet.ask then
      source_answer[packet.dest] := source_held[packet.dest];
    end;
  end;
  if packet.kind = READ_DATA then
    retire_head(packet.dest);
  end;
end;

-- Software

ruleset s: source_t; value: lent_t do
  rule "software writes pool cap"
    value != cap[s]
  ==>
  begin
    cap[s] := value;
    over_requests[s] := 0;
  end;
end;

-- Allotments can be written only while the pool is off
ruleset s: source_t; value: allot_t do
  rule "software writes allotment"
    !pool_on & value != allot[s]
  ==>
  begin
    owed[s] := owed[s] + value - allot[s];
    allot[s] := value;
    if owed[s] < 0 then
      cover "owed below zero" true;
    end;
  end;
end;

-- Switching on turns the surplus of a lowered allotment into a loan, which
-- the release handshake then takes back. Seeded bug 1 restores the old rule,
-- which waits for every owed to be repaid and lends nothing.
rule "software switches the pool on"
  !pool_on & forall s: source_t do allot[s] <= POOL_ALLOT end
  & (SEEDED_BUG != 1 | forall s: source_t do owed[s] >= 0 end)
==>
begin
  pool_on := true;
  pool_lent := 0;
  empty_asks := 0;
  for s: source_t do
    idle[s] := false;
    spent[s] := false;
    over_requests[s] := 0;
    if owed[s] < 0 & SEEDED_BUG != 1 then
      cover "surplus of a lowered allotment lent at switch-on" true;
      if silent[s] then
        cover "surplus of a silent source lent at switch-on" true;
      end;
      lent[s] := lent[s] - owed[s];
      source_lent[s] := source_lent[s] - owed[s];
      pool_lent := pool_lent - owed[s];
      owed[s] := 0;
    end;
  end;
end;

-- A write of 1 while the pool is on changes nothing. Seeded bug 6 runs the
-- switch-on again, which loads POOL_LENT with a sum of nothing and restarts
-- the timers while the loans stay out.
rule "software writes ENABLE 1 while the pool is on"
  pool_on
==>
begin
  if SEEDED_BUG = 6 then
    pool_lent := 0;
    for s: source_t do
      idle[s] := false;
      spent[s] := false;
    end;
  end;
end;

-- Switching off needs POOL_LENT at 0 and every cap at 0, read at the start
-- of the write's cycle. Seeded bug 7 checks POOL_LENT alone.
function may_switch_off(): boolean;
begin
  return pool_on & pool_lent = 0
    & (SEEDED_BUG = 7 | forall s: source_t do cap[s] = 0 end);
end;

procedure switch_off();
begin
  pool_on := false;
  cover "pool switched off" true;
  for s: source_t do
    idle[s] := false;
    spent[s] := false;
  end;
end;

rule "software switches the pool off"
  may_switch_off()
==>
begin
  switch_off();
end;

-- The write and a selection in one cycle: the selection still sees the pool
-- on, and the check reads the state from before it.
ruleset s: source_t do
  rule "software switches the pool off as a response is selected"
    may_switch_off() & response_selectable(s)
  ==>
  begin
    select_packet(s, READ_DATA, rob[s][0].id);
    release_head(s);
    switch_off();
  end;

  rule "software switches the pool off as a credit packet is selected"
    may_switch_off() & credit_selectable(s)
  ==>
  begin
    select_packet(s, CREDIT, 0);
    switch_off();
  end;
end;

-- Properties

function responses_in_flight(s: source_t): 0 .. LINK_OUT_DEPTH;
var count: 0 .. LINK_OUT_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_OUT_DEPTH - 1 do
    if i < link_out_count then
      if link_out[i].dest = s & link_out[i].kind = READ_DATA then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

ruleset s: source_t do
  invariant "credits conserved"
    source_held[s] + requests_in_flight(s) + queue_count[s] + owed[s] + returns_in_flight(s)
    + released_in_flight(s) = allot[s] + lent[s];

  invariant "block view of held credits"
    held[s] = source_held[s] + requests_in_flight(s) + returns_in_flight(s) + released_in_flight(s);

  invariant "block view of lent credits"
    lent[s] = source_lent[s] + lends_in_flight(s) + released_in_flight(s);

  invariant "one release answer for each release request"
    asks_in_flight(s) + releases_in_flight(s) + (source_asked[s] ? 1 : 0) = (asked[s] ? 1 : 0);

  invariant "every request kept once"
    pending_count[s] = requests_in_flight(s) + queue_count[s] + rob_count[s] + responses_in_flight(s);

  -- A source spends only the credits that it holds or that are on their way
  -- to it when its loan goes above the cap.
  invariant "loan falls to the cap within the credits of the source"
    over_requests[s] <= MAX_CREDITS;

  invariant "no loan while the pool is off"
    pool_on | (lent[s] = 0 & !asked[s]);

  invariant "release mark only while idle"
    !spent[s] | idle[s];
end;

function total_allot(): 0 .. SOURCES * CREDITS;
var count: 0 .. SOURCES * CREDITS;
begin
  count := 0;
  for s: source_t do
    count := count + allot[s];
  end;
  return count;
end;

invariant "allotments and loans fit the request buffer"
  total_allot() + total_lent() <= BUFFER;

invariant "POOL_LENT is the sum of the loans"
  pool_lent = total_lent();

invariant "request link credits conserved"
  link_in_credits + link_in_count = LINK_IN_DEPTH;

invariant "response link credits conserved"
  link_out_credits + link_out_flits() = LINK_OUT_DEPTH;

-- Rumur's liveness asks only for some path to the target, and the free order
-- of the steps always has one, so the progress of complete heads is a bound.
-- The count restarts at switch-on, since software can repeat the switching.
invariant "complete head waits for a bounded number of empty release requests"
  empty_asks <= EMPTY_ASKS_MAX;

liveness "every request can be answered"
  forall s: source_t do pending_count[s] = 0 & source_held[s] > 0 end;

liveness "the pool can be switched on"
  pool_on;

liveness "the pool can be switched off"
  !pool_on;

cover "pool fully lent" total_lent() = POOL;
cover "bound on reads above the cap reached" exists s: source_t do over_requests[s] = MAX_CREDITS end;
cover "head waits for a reorder entry" exists s: source_t do queue_count[s] > 0 & rob_count[s] = ENTRIES end;
cover "starved source" exists s: source_t do starved(s) end;
cover "idle source waits outside class 1" exists s: source_t do reclaim_due(s) & idle[s] & !first_class(s) end;
cover "bound on empty release requests reached" empty_asks = EMPTY_ASKS_MAX;
cover "requests beyond the base share in the buffer" exists s: source_t do queue_count[s] + rob_count[s] > CREDITS end;
