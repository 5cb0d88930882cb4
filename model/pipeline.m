-- Slice pipeline, cycle by cycle

const
  PORTS: 2;
  PORT_DEPTH: 2;
  BANKS: 3;
  BANK_DEPTH: 2;
  CREDIT_EXCESS: 0;
  SLICE_CREDITS: BANK_DEPTH + BANKS - 1 + CREDIT_EXCESS;
  MAX_LANDING: BANKS - 1;
  ORDER_DEPTH: SLICE_CREDITS;
  L2_CREDITS: 2;
  HOLD_CYCLES: 4;
  MARKS: 2;

  -- Checks that run in separate constant sets to keep each run short
  NUMBERED: false;
  OTHER_SLICES: false;
  DRAIN_CHECK: true;

  -- Cycles for the slice to empty once the inputs stop
  DRAIN_LIMIT: 24;

  -- A wake that only pulses with the incoming flit, to show its failure
  WAKE_LEVEL: true;

  -- Cluster choices per cycle
  IDLE: 0;
  SEND_HERE: 1;
  SEND_ELSEWHERE: 2;

type
  Port: 0..PORTS-1;
  Bank: 0..BANKS-1;
  PortCount: 0..PORT_DEPTH;
  SliceCount: 0..SLICE_CREDITS;
  L2Count: 0..L2_CREDITS;
  Choice: IDLE..SEND_ELSEWHERE;

  -- Plain flits are 0, and two consecutive flits of the watched lane are 1 and 2
  Mark: 0..MARKS;

var
  watched: Port;
  marks_sent: Mark;
  marks_delivered: Mark;

  -- Ingress queues, each entry true when it holds a flit for another slice
  queue: array [Port] of array [0..PORT_DEPTH-1] of boolean;
  queue_count: array [Port] of PortCount;
  wake: array [Port] of boolean;

  -- Ingress arbiter and broadcast register (A+1)
  grant_pointer: Port;
  slice_credits: SliceCount;
  broadcast_valid: array [Port] of boolean;

  -- Broadcast and credit stations (A+2, D+2)
  station_valid: array [Port] of boolean;
  station_wake: boolean;
  credit_station: boolean;

  -- Root clock gate
  wake_q: boolean;
  hold: 0..HOLD_CYCLES;

  -- Landing registers (A+3)
  landing_valid: array [Port] of boolean;
  landing_mark: array [Port] of Mark;

  -- Banks and order queue
  lane_pointer: Port;
  bank_pointer: Bank;
  bank: array [Bank] of array [0..BANK_DEPTH-1] of Mark;
  fill: array [Bank] of 0..BANK_DEPTH;
  order: array [0..ORDER_DEPTH-1] of Bank;
  order_count: 0..ORDER_DEPTH;

  -- Read data (A+5), drain register (A+6) and credit register (D+1)
  read_valid: boolean;
  drain_valid: boolean;
  credit_return: boolean;

  -- L2 link
  l2_capture: boolean;
  l2_counter: L2Count;
  l2_held: L2Count;

  -- Drain check, with the clusters idle and the L2 returning every credit
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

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

function lanes(valid: array [Port] of boolean): 0..PORTS;
var
  total: 0..PORTS;
begin
  total := 0;
  for p: Port do
    if valid[p] then
      total := total + 1;
    end;
  end;
  return total;
end;

function holds_here(p: Port): boolean;
begin
  return exists i: 0..PORT_DEPTH-1 do
    i < queue_count[p] & !queue[p][i]
  endexists;
end;

function busy(): boolean;
begin
  return lanes(landing_valid) > 0
    | order_count > 0
    | drain_valid
    | credit_return
    | l2_capture;
end;

function gate_open(): boolean;
begin
  return wake_q | busy() | hold > 0;
end;

function drained(): boolean;
begin
  return (forall p: Port do
      queue_count[p] = 0 & !broadcast_valid[p] & !station_valid[p] & !landing_valid[p]
    endforall)
    & order_count = 0
    & !read_valid
    & !drain_valid;
end;

ruleset w: Port do
  startstate "reset"
  begin
    -- Watch lane 0 alone when nothing is numbered, so the two starts merge
    watched := NUMBERED ? w : 0;
    marks_sent := 0;
    marks_delivered := 0;
    undefine queue;
    for p: Port do
      queue_count[p] := 0;
      wake[p] := false;
      broadcast_valid[p] := false;
      station_valid[p] := false;
      landing_valid[p] := false;
    end;
    grant_pointer := 0;
    slice_credits := SLICE_CREDITS;
    station_wake := false;
    credit_station := false;
    wake_q := false;
    hold := 0;
    undefine landing_mark;
    lane_pointer := 0;
    bank_pointer := 0;
    undefine bank;
    for b: Bank do
      fill[b] := 0;
    end;
    undefine order;
    order_count := 0;
    read_valid := false;
    drain_valid := false;
    credit_return := false;
    l2_capture := false;
    l2_counter := 0;

    -- Hold the L2's initial credits until it returns them
    l2_held := L2_CREDITS;

    draining := false;
    undefine drain_cycles;
  end;
end;

-- Stop the inputs and time the drain
rule "stop inputs"
  DRAIN_CHECK & !draining & !drained()
==>
begin
  draining := true;
  drain_cycles := 0;
end;

-- One rising edge of clk. The inputs are the clusters' flits, the grants
-- of the other slices' arbiters, the L2's credit and whether the watched
-- lane's landing flit is numbered.
ruleset send_0: Choice; send_1: Choice; pop_0: boolean; pop_1: boolean;
        l2_return: boolean; numbered: boolean do
  rule "clock"
    (send_0 = IDLE | queue_count[0] < PORT_DEPTH)
    & (send_1 = IDLE | queue_count[1] < PORT_DEPTH)
    & (send_0 != SEND_ELSEWHERE | (OTHER_SLICES & queue_count[0] = 0))
    & (send_1 != SEND_ELSEWHERE | (OTHER_SLICES & queue_count[1] = 0))
    & (!pop_0 | (queue_count[0] > 0 & queue[0][0]))
    & (!pop_1 | (queue_count[1] > 0 & queue[1][0]))
    & (!l2_return | l2_held > 0)
    & (numbered -> (NUMBERED & station_valid[watched] & marks_sent < MARKS))
    & ((NUMBERED & station_valid[watched] & marks_sent = 1) -> numbered)
    & (draining -> (send_0 = IDLE & send_1 = IDLE & l2_return = (l2_held > 0)
      & pop_0 = (queue_count[0] > 0 & queue[0][0])
      & pop_1 = (queue_count[1] > 0 & queue[1][0])))
  ==>
  var
    send: array [Port] of Choice;
    elsewhere_pop: array [Port] of boolean;
    open: boolean;
    was_busy: boolean;
    read_fire: boolean;
    read_bank: Bank;
    granted: array [Port] of boolean;
    grants: 0..PORTS;
    limit: SliceCount;
    last_grant: Port;
    last_lane: Port;
    chosen: array [Bank] of boolean;
    written: array [Port] of boolean;
    best: Bank;
    found: boolean;
    distance: 0..BANKS-1;
    best_distance: 0..BANKS-1;
    lane: Port;
    pop: boolean;
    p: Port;
    l2_next: 0..L2_CREDITS+1;
    credits_next: 0..SLICE_CREDITS+1;
  begin
    send[0] := send_0;
    send[1] := send_1;
    elsewhere_pop[0] := pop_0;
    elsewhere_pop[1] := pop_1;

    -- Decide the gate, the read and the grants from registered state
    open := gate_open();
    was_busy := busy();
    read_fire := order_count > 0 & l2_counter > 0;
    if read_fire then
      read_bank := order[0];
    end;

    for q: Port do
      granted[q] := false;
    end;
    grants := 0;
    limit := slice_credits;
    if limit > MAX_LANDING then
      limit := MAX_LANDING;
    end;
    last_grant := grant_pointer;
    for offset := 0 to PORTS - 1 do
      p := (grant_pointer + offset) % PORTS;
      if queue_count[p] > 0 & grants < limit then
        if !queue[p][0] then
          granted[p] := true;
          grants := grants + 1;
          last_grant := p;
        end;
      end;
    end;

    -- Deliver the drain register to the L2
    if drain_valid then
      assert l2_held < L2_CREDITS "flit without a credit at the L2";
      l2_held := l2_held + 1;
    end;

    -- Count L2 credits, spending and returning in the same cycle
    l2_next := l2_counter - (read_fire ? 1 : 0) + (l2_capture ? 1 : 0);
    assert l2_next <= L2_CREDITS "credit beyond the initial count at the slice";
    l2_counter := l2_next;
    l2_capture := l2_return;
    if l2_return then
      l2_held := l2_held - 1;
    end;

    -- Return the slice credit through the station
    credits_next := slice_credits - grants + (credit_station ? 1 : 0);
    assert credits_next <= SLICE_CREDITS "credit beyond the initial count at the ingress";
    slice_credits := credits_next;
    credit_station := credit_return;
    credit_return := read_valid;

    -- Load the drain register from the read data
    drain_valid := read_valid;
    if read_valid then
      assert open "drain register loads on a stopped clock";
    end;

    -- Read the head bank and check the numbered flits
    read_valid := read_fire;
    if read_fire then
      assert open "SRAM read on a stopped clock";
      assert fill[read_bank] > 0 "read of an empty bank";
      if bank[read_bank][0] != 0 then
        assert bank[read_bank][0] = marks_delivered + 1 "flit lost, duplicated or out of order";
        marks_delivered := bank[read_bank][0];
      end;
      for i := 1 to BANK_DEPTH - 1 do
        if i < fill[read_bank] then
          bank[read_bank][i - 1] := bank[read_bank][i];
        end;
      end;
      fill[read_bank] := fill[read_bank] - 1;
      undefine bank[read_bank][fill[read_bank]];
      for i := 1 to ORDER_DEPTH - 1 do
        if i < order_count then
          order[i - 1] := order[i];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
    end;

    -- Write the landed lanes into distinct banks that are not being read
    assert lanes(landing_valid) <= MAX_LANDING "more landings than banks can take";
    for b: Bank do
      chosen[b] := false;
    end;
    for q: Port do
      written[q] := false;
    end;
    last_lane := lane_pointer;
    for offset := 0 to PORTS - 1 do
      lane := (lane_pointer + offset) % PORTS;
      if landing_valid[lane] then
        found := false;
        for b: Bank do
          distance := (b + BANKS - bank_pointer) % BANKS;
          if !chosen[b] & !(read_fire & b = read_bank) then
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
        assert open "SRAM write on a stopped clock";

        chosen[best] := true;
        written[lane] := true;
        bank[best][fill[best]] := landing_mark[lane];
        fill[best] := fill[best] + 1;
        assert order_count < ORDER_DEPTH "order queue overflow";
        order[order_count] := best;
        order_count := order_count + 1;
        bank_pointer := (best + 1) % BANKS;
        last_lane := lane;
      end;
    end;
    if lanes(landing_valid) > 0 then
      lane_pointer := (last_lane + 1) % PORTS;
    end;

    -- Land the station lanes
    for q: Port do
      assert !(landing_valid[q] & !written[q] & station_valid[q]) "landing register overwritten";
      landing_valid[q] := station_valid[q];
      if station_valid[q] then
        assert open "landing while the slice clock is stopped";
        if numbered & q = watched then
          marks_sent := marks_sent + 1;
          landing_mark[q] := marks_sent;
        else
          landing_mark[q] := 0;
        end;
      else
        undefine landing_mark[q];
      end;
    end;

    -- Step the wake and the gate hold
    wake_q := station_wake;
    station_wake := exists q: Port do wake[q] endexists;
    if was_busy then
      hold := HOLD_CYCLES;
    elsif hold > 0 then
      hold := hold - 1;
    end;

    -- Move the broadcast register into the station, then load the grants
    for q: Port do
      station_valid[q] := broadcast_valid[q];
      broadcast_valid[q] := granted[q];
    end;
    if grants > 0 then
      grant_pointer := (last_grant + 1) % PORTS;
    end;

    -- Step each ingress queue: pop the head, then take the new flit
    for q: Port do
      pop := granted[q] | elsewhere_pop[q];
      if pop then
        for i := 1 to PORT_DEPTH - 1 do
          if i < queue_count[q] then
            queue[q][i - 1] := queue[q][i];
          end;
        end;
        queue_count[q] := queue_count[q] - 1;
        undefine queue[q][queue_count[q]];
      end;
      if send[q] != IDLE then
        queue[q][queue_count[q]] := send[q] = SEND_ELSEWHERE;
        queue_count[q] := queue_count[q] + 1;
      end;
      if WAKE_LEVEL then
        wake[q] := holds_here(q);
      else
        wake[q] := send[q] = SEND_HERE;
      end;
    end;

    -- Time the drain
    if draining then
      if drained() then
        draining := false;
        undefine drain_cycles;
      else
        assert drain_cycles + 1 < DRAIN_LIMIT "slice still holds flits after the drain limit";
        drain_cycles := drain_cycles + 1;
      end;
    end;
  end;
end;

-- Credit accounting on both links
invariant "slice credits conserved"
  slice_credits + lanes(broadcast_valid) + lanes(station_valid) + lanes(landing_valid)
    + stored() + (read_valid ? 1 : 0) + (credit_return ? 1 : 0) + (credit_station ? 1 : 0)
    = SLICE_CREDITS;

invariant "L2 credits conserved"
  l2_counter + (read_valid ? 1 : 0) + (drain_valid ? 1 : 0) + l2_held + (l2_capture ? 1 : 0)
    = L2_CREDITS;

invariant "order queue matches banks"
  forall b: Bank do fill[b] = queued_for(b) endforall;

-- Same-cycle landings keep the arbiter's port order
invariant "lane pointer follows the grant pointer"
  (lanes(broadcast_valid) + lanes(station_valid) + lanes(landing_valid) = 0)
    -> lane_pointer = grant_pointer;

-- Nothing lost once the slice is empty
invariant "every numbered flit delivered"
  drained() -> marks_delivered = marks_sent;

-- Confirm the hard cases are reached
cover "two lanes land while the head bank is read"
  lanes(landing_valid) = MAX_LANDING & order_count > 0 & l2_counter > 0;

cover "slice holds every credit"
  stored() = SLICE_CREDITS;

cover "clock stopped while a flit waits behind another slice's"
  !OTHER_SLICES | !gate_open() & (exists p: Port do
    queue_count[p] = PORT_DEPTH & queue[p][0] & !queue[p][PORT_DEPTH-1] endexists);

cover "both numbered flits delivered"
  !NUMBERED | marks_delivered = MARKS;
