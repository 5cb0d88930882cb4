-- Crossbar link messages

const
  PORTS: 2;
  PORT_DEPTH: 2;
  BANKS: 3;
  BANK_DEPTH: 2;
  SLICE_CREDITS: BANK_DEPTH + BANKS - 1;
  MAX_LANDING: BANKS - 1;
  ORDER_DEPTH: SLICE_CREDITS;
  L2_CREDITS: 2;
  MARKS: 2;

type
  Port: 0..PORTS-1;
  Bank: 0..BANKS-1;
  PortCount: 0..PORT_DEPTH;
  SliceCount: 0..SLICE_CREDITS;
  L2Count: 0..L2_CREDITS;

  -- Plain flits are 0, and the watched port numbers two consecutive flits 1 and 2
  Mark: 0..MARKS;

  -- One grant cycle of the ingress arbiter, at most one flit per lane
  Batch: record
    valid: array [Port] of boolean;
    mark: array [Port] of Mark;
  end;

var
  watched: Port;

  -- Clusters
  cluster_credits: array [Port] of PortCount;
  marks_sent: Mark;
  port_credit_wire: array [Port] of PortCount;

  -- Ingress
  queue: array [Port] of array [0..PORT_DEPTH-1] of Mark;
  queue_count: array [Port] of PortCount;
  slice_credits: SliceCount;
  grant_pointer: Port;

  -- Broadcast
  broadcast: array [0..SLICE_CREDITS-1] of Batch;
  broadcast_count: SliceCount;

  -- Slice
  bank: array [Bank] of array [0..BANK_DEPTH-1] of Mark;
  fill: array [Bank] of 0..BANK_DEPTH;
  bank_pointer: Bank;
  lane_pointer: Port;
  order: array [0..ORDER_DEPTH-1] of Bank;
  order_count: 0..ORDER_DEPTH;
  reading: boolean;
  slice_credit_wire: SliceCount;
  l2_counter: L2Count;

  -- L2
  l2_held: L2Count;
  l2_credit_wire: L2Count;
  marks_delivered: Mark;

function stored(): SliceCount;
var
  total: SliceCount;
begin
  total := 0;
  for b: Bank do
    total := total + fill[b];
  end;
  return total;
end;

function broadcast_flits(): SliceCount;
var
  total: SliceCount;
begin
  total := 0;
  for i := 0 to SLICE_CREDITS - 1 do
    if i < broadcast_count then
      for p: Port do
        if broadcast[i].valid[p] then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function queued_for(target: Bank): SliceCount;
var
  total: SliceCount;
begin
  total := 0;
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order_count then
      if order[i] = target then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function drained(): boolean;
begin
  return (forall p: Port do queue_count[p] = 0 endforall)
    & broadcast_count = 0
    & order_count = 0
    & !reading;
end;

ruleset w: Port do
  startstate "reset"
  begin
    watched := w;
    for p: Port do
      cluster_credits[p] := 0;
      queue_count[p] := 0;

      -- Start with the initial credits on their way to the cluster
      port_credit_wire[p] := PORT_DEPTH;
    end;
    marks_sent := 0;
    marks_delivered := 0;
    undefine queue;
    slice_credits := SLICE_CREDITS;
    grant_pointer := 0;
    undefine broadcast;
    broadcast_count := 0;
    undefine bank;
    for b: Bank do
      fill[b] := 0;
    end;
    bank_pointer := 0;
    lane_pointer := 0;
    undefine order;
    order_count := 0;
    reading := false;
    slice_credit_wire := 0;
    l2_counter := 0;

    -- Hold the L2's initial credits until it returns them
    l2_held := L2_CREDITS;
    l2_credit_wire := 0;
  end;
end;

-- Cluster sends a flit, numbered when its port is watched
ruleset p: Port; numbered: boolean do
  rule "cluster sends"
    cluster_credits[p] > 0
    & (!numbered | (p = watched & marks_sent < MARKS))
    & (numbered | p != watched | marks_sent != 1)
  ==>
  begin
    cluster_credits[p] := cluster_credits[p] - 1;
    assert queue_count[p] < PORT_DEPTH "flit without a credit at an ingress port";
    if numbered then
      marks_sent := marks_sent + 1;
      queue[p][queue_count[p]] := marks_sent;
    else
      queue[p][queue_count[p]] := 0;
    end;
    queue_count[p] := queue_count[p] + 1;
  end;
end;

-- Cluster takes a returned credit
ruleset p: Port do
  rule "cluster takes credit"
    port_credit_wire[p] > 0
  ==>
  begin
    port_credit_wire[p] := port_credit_wire[p] - 1;
    assert cluster_credits[p] < PORT_DEPTH "credit beyond the initial count at a cluster";
    cluster_credits[p] := cluster_credits[p] + 1;
  end;
end;

-- Ingress grants queue heads round-robin within its slice credits
rule "ingress grants"
  slice_credits > 0 & (exists p: Port do queue_count[p] > 0 endexists)
==>
var
  batch: Batch;
  limit: SliceCount;
  granted: SliceCount;
  last: Port;
  p: Port;
begin
  limit := slice_credits;
  if limit > MAX_LANDING then
    limit := MAX_LANDING;
  end;
  granted := 0;
  last := grant_pointer;
  undefine batch;
  for offset := 0 to PORTS - 1 do
    p := (grant_pointer + offset) % PORTS;
    batch.valid[p] := false;
    if queue_count[p] > 0 & granted < limit then
      batch.valid[p] := true;
      batch.mark[p] := queue[p][0];
      granted := granted + 1;
      last := p;

      -- Pop the head and return its credit to the cluster
      for i := 1 to PORT_DEPTH - 1 do
        if i < queue_count[p] then
          queue[p][i - 1] := queue[p][i];
        end;
      end;
      queue_count[p] := queue_count[p] - 1;
      undefine queue[p][queue_count[p]];
      assert port_credit_wire[p] < PORT_DEPTH "ingress returns too many credits";
      port_credit_wire[p] := port_credit_wire[p] + 1;
    end;
  end;

  slice_credits := slice_credits - granted;
  grant_pointer := (last + 1) % PORTS;
  assert broadcast_count < SLICE_CREDITS "broadcast overflow";
  broadcast[broadcast_count] := batch;
  broadcast_count := broadcast_count + 1;
end;

-- Slice writes one landed batch into distinct banks
rule "slice writes"
  broadcast_count > 0
==>
var
  batch: Batch;
  chosen: array [Bank] of boolean;
  best: Bank;
  found: boolean;
  distance: 0..BANKS-1;
  best_distance: 0..BANKS-1;
  lane: Port;
  last_lane: Port;
begin
  batch := broadcast[0];
  for i := 1 to SLICE_CREDITS - 1 do
    if i < broadcast_count then
      broadcast[i - 1] := broadcast[i];
    end;
  end;
  broadcast_count := broadcast_count - 1;
  undefine broadcast[broadcast_count];

  for b: Bank do
    chosen[b] := false;
  end;
  last_lane := lane_pointer;
  for offset := 0 to PORTS - 1 do
    lane := (lane_pointer + offset) % PORTS;
    if batch.valid[lane] then
      -- Pick the least-full bank not being read, ties from the bank pointer
      found := false;
      for b: Bank do
        distance := (b + BANKS - bank_pointer) % BANKS;
        if !chosen[b] & !(reading & b = order[0]) then
          if !found then
            found := true;
            best := b;
            best_distance := distance;
          elsif fill[b] < fill[best] | (fill[b] = fill[best] & distance < best_distance) then
            best := b;
            best_distance := distance;
          end;
        end;
      end;
      assert found "no bank free of the read";
      assert fill[best] < BANK_DEPTH "bank select meets a full bank";

      chosen[best] := true;
      bank[best][fill[best]] := batch.mark[lane];
      fill[best] := fill[best] + 1;
      assert order_count < ORDER_DEPTH "order queue overflow";
      order[order_count] := best;
      order_count := order_count + 1;
      bank_pointer := (best + 1) % BANKS;
      last_lane := lane;
    end;
  end;
  lane_pointer := (last_lane + 1) % PORTS;
end;

-- Drain starts a read of the head bank with an L2 credit
rule "drain reads"
  !reading & order_count > 0 & l2_counter > 0
==>
begin
  reading := true;
  l2_counter := l2_counter - 1;
end;

-- Drain sends the read flit to the L2 and frees its entry
rule "drain sends"
  reading
==>
var
  head: Bank;
  mark: Mark;
begin
  head := order[0];
  assert fill[head] > 0 "read of an empty bank";
  mark := bank[head][0];
  for i := 1 to BANK_DEPTH - 1 do
    if i < fill[head] then
      bank[head][i - 1] := bank[head][i];
    end;
  end;
  fill[head] := fill[head] - 1;
  undefine bank[head][fill[head]];

  for i := 1 to ORDER_DEPTH - 1 do
    if i < order_count then
      order[i - 1] := order[i];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  reading := false;

  assert slice_credit_wire < SLICE_CREDITS "slice returns too many credits";
  slice_credit_wire := slice_credit_wire + 1;

  -- Check the flit at the L2
  assert l2_held < L2_CREDITS "flit without a credit at the L2";
  l2_held := l2_held + 1;
  if mark != 0 then
    assert mark = marks_delivered + 1 "flit lost, duplicated or out of order";
    marks_delivered := mark;
  end;
end;

-- Ingress takes a credit back from the slice
rule "ingress takes credit"
  slice_credit_wire > 0
==>
begin
  slice_credit_wire := slice_credit_wire - 1;
  assert slice_credits < SLICE_CREDITS "credit beyond the initial count at the ingress";
  slice_credits := slice_credits + 1;
end;

-- L2 frees an entry and returns its credit
rule "L2 returns credit"
  l2_held > 0
==>
begin
  l2_held := l2_held - 1;
  l2_credit_wire := l2_credit_wire + 1;
end;

-- Slice takes a credit back from the L2
rule "slice takes L2 credit"
  l2_credit_wire > 0
==>
begin
  l2_credit_wire := l2_credit_wire - 1;
  assert l2_counter < L2_CREDITS "credit beyond the initial count at the slice";
  l2_counter := l2_counter + 1;
end;

-- Credit accounting on every link
invariant "cluster credits conserved"
  forall p: Port do
    cluster_credits[p] + queue_count[p] + port_credit_wire[p] = PORT_DEPTH
  endforall;

invariant "slice credits conserved"
  slice_credits + broadcast_flits() + stored() + slice_credit_wire = SLICE_CREDITS;

invariant "L2 credits conserved"
  l2_counter + (reading ? 1 : 0) + l2_held + l2_credit_wire = L2_CREDITS;

invariant "order queue matches banks"
  forall b: Bank do fill[b] = queued_for(b) endforall;

-- Same-cycle landings keep the arbiter's port order
invariant "lane pointer follows the grant pointer"
  broadcast_count = 0 -> lane_pointer = grant_pointer;

-- Nothing lost once the crossbar is empty
invariant "every numbered flit delivered"
  drained() -> marks_delivered = marks_sent;

-- Every flit in flight can still reach the L2
liveness "crossbar drains"
  drained();

-- Confirm the hard cases are reached
cover "two flits land during a read"
  reading & (exists i: 0..SLICE_CREDITS-1 do
    i < broadcast_count & broadcast[i].valid[0] & broadcast[i].valid[1] endexists);

cover "slice holds every credit"
  stored() = SLICE_CREDITS;

cover "both numbered flits delivered"
  marks_delivered = MARKS;
