-- Message bus of the PE array: lanes, outboxes, receive buffers, stall and SEND issue

-- One firing of the rule "cycle" is one clock cycle. An empty register or
-- outbox is left undefined, so idle fields add no states. A message carries
-- no payload or slot, the drain is a free choice of pops, and only SEND
-- instructions are issued. The constants below give the four-node
-- configuration, and the Makefile derives the others from it.

const
  NODES: 4;
  BUFFER_DEPTH: 5;
  STALL_LEVEL: 2;
  SEND_STAGES: 2;
  POP_CHOICES: 16;

  -- A SEND loads its outboxes in X, SEND_STAGES cycles after issue, and the
  -- issuing side holds the next SEND while one is in D, X or X+1. The busy
  -- register shows a load only two cycles after the load cycle, so the hold
  -- must reach one cycle past the load.
  ISSUE_HOLD: 3;

  -- Issue a SEND only while pending is low, as after a SYNC
  ISSUE_ON_IDLE_BUS: false;

  -- Pop either no buffer or every buffer that holds an entry in a cycle
  DRAIN_TOGETHER: false;

  -- Send only to an end node or to the own node
  END_TARGETS_ONLY: false;

  -- 0 no order check, 1 a later SEND written before an earlier one in an
  -- earlier cycle, 2 also ahead of it in the same cycle
  SEND_ORDER_CHECK: 1;
  CHECK_LIVENESS: false;
  CHECK_PENDING_FLAG: true;

type
  node_t: 0 .. NODES - 1;
  parity_t: 0 .. 1;
  count_t: 0 .. BUFFER_DEPTH;
  age_t: 0 .. ISSUE_HOLD;
  choice_t: 0 .. NODES;

  -- The source and the parity of its SEND give every message in flight a
  -- unique identity for the delivery checks.
  message_t: record
    source: node_t;
    target: node_t;
    parity: parity_t;
  end;

var
  east: array [node_t] of message_t;
  west: array [node_t] of message_t;
  outbox: array [node_t] of message_t;
  buffer_count: array [node_t] of count_t;

  -- Registers in the hub. Each takes the OR over the nodes of the state at
  -- the end of the previous cycle. For the stall this is the registered flag
  -- of every PE, which is taken from its next-state count.
  stall_register: boolean;
  busy_register: boolean;
  pending_register: boolean;

  -- Cycles since the last SEND left the issue stage, 0 when none is tracked.
  -- The outboxes are loaded at the end of the cycle with age SEND_STAGES.
  send_age: age_t;
  send_parity: parity_t;

  -- Targets of the SEND being loaded, chosen one node at a time before the
  -- load cycle. The value NODES leaves the outbox empty (condition false).
  send_target: array [node_t] of choice_t;

  -- Target of each message from outbox load to buffer write, by source and
  -- parity, and undefined when there is no such message.
  in_flight: array [node_t] of array [parity_t] of node_t;

function pending(): boolean;
begin
  if send_age >= 1 & send_age <= SEND_STAGES then
    return true;
  end;
  return exists n: node_t do
    !isundefined(east[n].target) | !isundefined(west[n].target)
    | !isundefined(outbox[n].target) | buffer_count[n] > 0
  end;
end;

-- At most two SENDs are in flight, and the older one has the parity that
-- the next load will use.
function older_send_waiting(n: node_t): boolean;
begin
  return exists s: node_t do
    isundefined(in_flight[s][send_parity]) ? false : in_flight[s][send_parity] = n
  end;
end;

-- Distance of the bus from idle: one per buffer entry, one per hop left plus
-- one for the write for a lane message, and one more for an outbox message.
-- A SEND in the pipeline weighs more than all the messages it can load.
function potential(): 0 .. 1000;
var
  total: 0 .. 1000;
begin
  total := 0;
  if send_age >= 1 & send_age <= SEND_STAGES then
    total := (SEND_STAGES + 1 - send_age) * (NODES * (NODES + 1) + 1);
  end;
  for n: node_t do
    total := total + buffer_count[n];
    if !isundefined(east[n].target) then
      total := total + 1 + east[n].target - n;
    end;
    if !isundefined(west[n].target) then
      total := total + 1 + n - west[n].target;
    end;
    if !isundefined(outbox[n].target) then
      total := total + 2 + (outbox[n].target > n ? outbox[n].target - n : n - outbox[n].target);
    end;
  end;
  return total;
end;

-- Lane inputs and outboxes as seen by node n

function arrives_eastbound(n: node_t): boolean;
begin
  if n = 0 then
    return false;
  end;
  if isundefined(east[n - 1].target) then
    return false;
  end;
  return east[n - 1].target = n;
end;

function arrives_westbound(n: node_t): boolean;
begin
  if n = NODES - 1 then
    return false;
  end;
  if isundefined(west[n + 1].target) then
    return false;
  end;
  return west[n + 1].target = n;
end;

function waits_for_own_node(n: node_t): boolean;
begin
  if isundefined(outbox[n].target) then
    return false;
  end;
  return outbox[n].target = n;
end;

function outbox_passed(n: node_t): boolean;
begin
  if isundefined(outbox[n].target) then
    return false;
  end;
  if outbox[n].target > n & n > 0 then
    if !isundefined(east[n - 1].target) then
      return east[n - 1].target > n;
    end;
  end;
  if outbox[n].target < n & n < NODES - 1 then
    if !isundefined(west[n + 1].target) then
      return west[n + 1].target < n;
    end;
  end;
  return false;
end;

-- Every message in flight is held in exactly one lane register or outbox,
-- and every message held there is in flight.
function accounted(): boolean;
var
  held: array [node_t] of array [parity_t] of 0 .. 3 * NODES;
  slot: message_t;
begin
  for s: node_t do
    for p: parity_t do
      held[s][p] := 0;
    end;
  end;

  for n: node_t do
    for k := 0 to 2 do
      if k = 0 then
        slot := east[n];
      elsif k = 1 then
        slot := west[n];
      else
        slot := outbox[n];
      end;
      if !isundefined(slot.target) then
        if isundefined(in_flight[slot.source][slot.parity]) then
          return false;
        end;
        if in_flight[slot.source][slot.parity] != slot.target then
          return false;
        end;
        held[slot.source][slot.parity] := held[slot.source][slot.parity] + 1;
      end;
    end;
  end;

  return forall s: node_t do
    forall p: parity_t do
      isundefined(in_flight[s][p]) ? held[s][p] = 0 : held[s][p] = 1
    end
  end;
end;

-- Buffer write with delivery checks
procedure write_buffer(n: node_t; var message: message_t);
begin
  assert "message written to a node it is not addressed to" message.target = n;
  assert "message written twice" !isundefined(in_flight[message.source][message.parity]);
  assert "message target changed in flight" in_flight[message.source][message.parity] = n;

  undefine in_flight[message.source][message.parity];
end;

procedure clock(pop_mask: 0 .. POP_CHOICES - 1; issue: boolean);
var
  next_east: array [node_t] of message_t;
  next_west: array [node_t] of message_t;
  next_outbox: array [node_t] of message_t;
  east_port: array [node_t] of message_t;
  west_port: array [node_t] of message_t;
  writes: 0 .. 2;
  next_stall: boolean;
  next_busy: boolean;
  next_pending: boolean;
  loaded: boolean;
begin
  -- Hub registers, from the state this cycle starts with
  next_stall := exists n: node_t do buffer_count[n] >= STALL_LEVEL end;
  next_busy := exists n: node_t do !isundefined(outbox[n].target) end;
  next_pending := exists n: node_t do
    !isundefined(east[n].target) | !isundefined(west[n].target)
    | !isundefined(outbox[n].target) | buffer_count[n] > 0
  end;

  undefine east_port;
  undefine west_port;
  next_outbox := outbox;

  -- Lanes and injection
  if stall_register then
    next_east := east;
    next_west := west;
  else
    undefine next_east;
    undefine next_west;

    for n: node_t do
      if n > 0 then
        if !isundefined(east[n - 1].target) then
          if east[n - 1].target = n then
            east_port[n] := east[n - 1];
          else
            next_east[n] := east[n - 1];
          end;
        end;
      end;

      if n < NODES - 1 then
        if !isundefined(west[n + 1].target) then
          if west[n + 1].target = n then
            west_port[n] := west[n + 1];
          else
            next_west[n] := west[n + 1];
          end;
        end;
      end;

      -- Passing traffic wins. A message to the own node uses the eastbound
      -- buffer port, so it waits while the eastbound lane delivers here.
      if !isundefined(outbox[n].target) then
        if outbox[n].target > n then
          if isundefined(next_east[n].target) then
            next_east[n] := outbox[n];
            undefine next_outbox[n];
          end;
        elsif outbox[n].target < n then
          if isundefined(next_west[n].target) then
            next_west[n] := outbox[n];
            undefine next_outbox[n];
          end;
        else
          if isundefined(east_port[n].target) then
            east_port[n] := outbox[n];
            undefine next_outbox[n];
          end;
        end;
      end;
    end;
  end;

  -- Receive buffers, eastbound port first
  for n: node_t do
    writes := 0;
    if !isundefined(east_port[n].target) then
      write_buffer(n, east_port[n]);
      writes := writes + 1;
      if SEND_ORDER_CHECK = 2 & east_port[n].parity != send_parity then
        assert "later SEND written ahead of an earlier one" !older_send_waiting(n);
      end;
    end;
    if !isundefined(west_port[n].target) then
      write_buffer(n, west_port[n]);
      writes := writes + 1;
      if !isundefined(east_port[n].target) then
        cover "two buffer writes in one cycle" true;
        if east_port[n].parity = west_port[n].parity then
          assert "westbound message written ahead of an eastbound one of its SEND"
            east_port[n].source <= n & west_port[n].source > n;
        end;
      end;
    end;

    if SEND_ORDER_CHECK >= 1 then
      if (!isundefined(east_port[n].target) & east_port[n].parity != send_parity)
         | (!isundefined(west_port[n].target) & west_port[n].parity != send_parity) then
        assert "later SEND written in an earlier cycle than an earlier one" !older_send_waiting(n);
      end;
    end;

    -- The writes never take the slot of an entry popped in the same cycle.
    assert "receive buffer overflow" buffer_count[n] + writes <= BUFFER_DEPTH;
    buffer_count[n] := buffer_count[n] + writes - ((pop_mask >> n) & 1);
  end;

  -- Outbox load
  if send_age = SEND_STAGES then
    loaded := exists n: node_t do send_target[n] < NODES end;
    if loaded then
      assert "a third SEND loaded while the first is in flight"
        forall s: node_t do isundefined(in_flight[s][send_parity]) end;
    end;

    for n: node_t do
      if send_target[n] < NODES then
        assert "outbox loaded while it still holds a message" isundefined(outbox[n].target);
        next_outbox[n].source := n;
        next_outbox[n].target := send_target[n];
        next_outbox[n].parity := send_parity;
        in_flight[n][send_parity] := send_target[n];
      end;
    end;

    if loaded then
      send_parity := 1 - send_parity;
    end;
    undefine send_target;
  end;

  stall_register := next_stall;
  busy_register := next_busy;
  pending_register := next_pending;
  east := next_east;
  west := next_west;
  outbox := next_outbox;

  -- SEND pipeline
  if issue then
    send_age := 1;
  elsif send_age = ISSUE_HOLD then
    send_age := 0;
  elsif send_age > 0 then
    send_age := send_age + 1;
  end;
end;

startstate "reset"
begin
  undefine east;
  undefine west;
  undefine outbox;
  undefine send_target;
  undefine in_flight;
  for n: node_t do
    buffer_count[n] := 0;
  end;
  stall_register := false;
  busy_register := false;
  pending_register := false;
  send_age := 0;
  send_parity := 0;
end;

-- Bit n of pop_mask pops one entry of buffer n. The issuing side sees only
-- its own age count and the two hub registers.
ruleset pop_mask: 0 .. POP_CHOICES - 1; issue: boolean do
  rule "cycle"
    (forall n: node_t do
       buffer_count[n] = 0 ? ((pop_mask >> n) & 1) = 0
       : !DRAIN_TOGETHER | ((pop_mask >> n) & 1) = (pop_mask = 0 ? 0 : 1)
     end)
    & (send_age != SEND_STAGES | !isundefined(send_target[NODES - 1]))
    & (!issue | (send_age = 0 & !stall_register & !busy_register & (!ISSUE_ON_IDLE_BUS | !pending())))
  ==>
  var
    before: 0 .. 1000;
    moving: boolean;
    popping: boolean;
    advancing: boolean;
  begin
    before := potential();
    moving := !stall_register & exists n: node_t do
      !isundefined(east[n].target) | !isundefined(west[n].target) | !isundefined(outbox[n].target)
    end;
    popping := pop_mask != 0;
    advancing := send_age >= 1 & send_age <= SEND_STAGES;

    clock(pop_mask, issue);

    -- Without a new SEND the distance never grows, and it shrinks in every
    -- cycle that pops an entry, runs a lane with traffic or advances a SEND
    -- in the pipeline. A stall always leaves an entry to pop, so once SENDs
    -- stop, a drain that keeps popping empties the bus.
    if !issue then
      assert "bus moved away from idle" potential() <= before;
      assert "bus made no progress" potential() < before | !(moving | popping | advancing);
    end;
  end;
end;

-- These steps take no time on the bus. Choosing the targets one node at a
-- time keeps the number of rules per state small.
ruleset n: node_t; target: choice_t do
  rule "choose SEND target"
    send_age = SEND_STAGES & isundefined(send_target[n])
    & (!END_TARGETS_ONLY | target = 0 | target >= NODES - 1 | target = n)
    & forall m: node_t do m >= n | !isundefined(send_target[m]) end
  ==>
  begin
    send_target[n] := target;
  end;
end;

-- Properties
invariant "POP_CHOICES is not 2 ** NODES" POP_CHOICES = 1 << NODES;

invariant "lane register holds a message past its target"
  forall n: node_t do
    (isundefined(east[n].target) | east[n].target > n)
    & (isundefined(west[n].target) | west[n].target < n)
  end;

invariant "message lost or duplicated" accounted();

-- SYNC and cond 11 see the pending register or a SEND in D, X or X+1.
invariant "global pending low while the bus is in use"
  !CHECK_PENDING_FLAG | pending_register | send_age != 0 | !pending();

-- An unstalled cycle starts with at most STALL_LEVEL + 1 entries in every
-- buffer, and each cycle writes at most two, so BUFFER_DEPTH 5 holds for any
-- number of nodes.
invariant "unstalled cycle starts above three entries"
  stall_register | forall n: node_t do buffer_count[n] <= STALL_LEVEL + 1 end;

invariant "bus idle with a nonzero distance" pending() = (potential() > 0);

-- The progress argument above needs an entry to pop during every stall.
invariant "stall held with every buffer empty"
  !stall_register | exists n: node_t do buffer_count[n] > 0 end;

-- Rumur proves liveness in a slow pass after the search, which takes too
-- long at four nodes. The progress assertions in the rule "cycle" give the
-- same result in every configuration.
liveness "bus drains" !CHECK_LIVENESS | !pending();

-- Reachability of the cases the checks are about. The condition in front
-- waives a case that the configuration cannot reach.
cover "stall held" stall_register;

cover "two writes from one SEND in one cycle" END_TARGETS_ONLY
  | exists n: node_t do
      !stall_register & arrives_westbound(n)
      & (arrives_eastbound(n)
         ? east[n - 1].parity = west[n + 1].parity
         : waits_for_own_node(n) & outbox[n].parity = west[n + 1].parity)
    end;

-- Five entries need five nodes.
cover "receive buffer full" NODES < 5 | END_TARGETS_ONLY
  | exists n: node_t do buffer_count[n] = BUFFER_DEPTH end;

cover "two SENDs in flight" NODES < 4 | ISSUE_ON_IDLE_BUS
  | (exists s: node_t do !isundefined(in_flight[s][0]) end
     & exists s: node_t do !isundefined(in_flight[s][1]) end);

cover "message to the own node waits for an eastbound write" NODES < 4 | ISSUE_ON_IDLE_BUS
  | exists n: node_t do !stall_register & waits_for_own_node(n) & arrives_eastbound(n) end;

-- An outbox first waits behind a message of an older SEND, which has moved
-- at least twice when the next SEND loads, so this needs five nodes.
cover "passing traffic holds an outbox" NODES < 5 | ISSUE_ON_IDLE_BUS
  | exists n: node_t do !stall_register & outbox_passed(n) end;
