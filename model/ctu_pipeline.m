-- ===========================================================================
-- ctu_pipeline.m -- per-port ordering pipeline, cycle by cycle
-- ===========================================================================

-- Rule "clk" is one clk edge. A request carries a relative sequence number
-- (its distance from the next result due on its port), so that the state
-- count does not grow with the number of requests taken.

const
  PORTS:        2;
  DBANKS:       2;
  PBANKS:       2;
  DEPTH:        2;
  LATENCY:      8;

  -- check mutants, all false in the model as specified
  READY_FROM_CURRENT:  false;
  LOOK_PAST_HEAD:      false;
  FAULT_SHORT_PATH:    false;
  FAULT_NEEDS_GRANT:   false;

type
  port_t:       0..PORTS-1;
  dbank_t:      0..DBANKS-1;
  pbank_t:      0..PBANKS-1;
  seq_t:        0..DEPTH-1;
  fill_t:       0..DEPTH;
  entry_t:      0..DEPTH-1;
  age_t:        0..LATENCY;

  -- request choice, 0 none, else descriptor bank + 1
  take_t:       0..DBANKS;
  -- check outcome, PBANKS means faulted
  outcome_t:    0..PBANKS;
  -- maintenance write, 0 none, then descriptor banks, then page banks
  maint_t:      0..DBANKS+PBANKS;
  choice_t:     0..(DBANKS+1)*2*(PBANKS+1)-1;

  item_t: record
    seq:        seq_t;
    age:        age_t;
    dbank:      dbank_t;
    faulted:    boolean;
    pbank:      pbank_t;
  end;

  reg_t: record
    valid:      boolean;
    item:       item_t;
  end;

  queue_t: record
    fill:       fill_t;
    entry:      array [entry_t] of item_t;
  end;

  bank_reg_t: record
    valid:      boolean;
    port:       port_t;
    seq:        seq_t;
  end;

  port_state_t: record
    ready:      boolean;
    slots:      fill_t;
    returned:   boolean;
    ingress:    reg_t;
    request:    queue_t;
    issued:     reg_t;
    check:      reg_t;
    stage2:     queue_t;
    qstatus:    reg_t;
    pstatus:    reg_t;
    order:      queue_t;
    output:     reg_t;
  end;

  dbank_state_t: record
    read:       bank_reg_t;
    last:       port_t;
  end;

  pbank_state_t: record
    tag:        bank_reg_t;
    result:     bank_reg_t;
    last:       port_t;
  end;

var
  port:         array [port_t] of port_state_t;
  dbank:        array [dbank_t] of dbank_state_t;
  pbank:        array [pbank_t] of pbank_state_t;
  quiet:        boolean;
  maint_pending: maint_t;

-- ---------------------------------------------------------------------------
-- Queues
-- ---------------------------------------------------------------------------

procedure push(var q: queue_t; it: item_t);
begin
  assert q.fill < DEPTH "queue overflow";
  q.entry[q.fill] := it;
  q.fill := q.fill + 1;
end;

procedure pop(var q: queue_t);
begin
  assert q.fill > 0 "pop from empty queue";
  for i: entry_t do
    if i < q.fill - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.fill := q.fill - 1;
  undefine q.entry[q.fill];
end;

procedure clear_queue(var q: queue_t);
begin
  q.fill := 0;
  undefine q.entry;
end;

procedure clear_reg(var r: reg_t);
begin
  r.valid := false;
  undefine r.item;
end;

procedure clear_bank_reg(var r: bank_reg_t);
begin
  r.valid := false;
  undefine r.port;
  undefine r.seq;
end;

procedure load(var r: reg_t; it: item_t);
begin
  r.valid := true;
  r.item := it;
end;

-- ---------------------------------------------------------------------------
-- Requests in flight
-- ---------------------------------------------------------------------------

function in_flight(p: port_t): 0..DEPTH*4;
var n: 0..DEPTH*4;
begin
  n := port[p].request.fill + port[p].stage2.fill + port[p].order.fill;
  if port[p].ingress.valid then n := n + 1; end;
  if port[p].issued.valid  then n := n + 1; end;
  if port[p].check.valid   then n := n + 1; end;
  if port[p].qstatus.valid then n := n + 1; end;
  if port[p].pstatus.valid then n := n + 1; end;
  if port[p].output.valid  then n := n + 1; end;
  return n;
end;

-- Oldest first: output, ordering buffer, status pipe, stage-2 queue, check,
-- descriptor read, request queue, ingress.
function in_order(p: port_t): boolean;
var next: 0..DEPTH*4;
begin
  next := 0;
  if port[p].output.valid then
    if port[p].output.item.seq != next then return false; end;
    next := next + 1;
  end;
  for i: entry_t do
    if i < port[p].order.fill then
      if port[p].order.entry[i].seq != next then return false; end;
      next := next + 1;
    end;
  end;
  if port[p].pstatus.valid then
    if port[p].pstatus.item.seq != next then return false; end;
    next := next + 1;
  end;
  if port[p].qstatus.valid then
    if port[p].qstatus.item.seq != next then return false; end;
    next := next + 1;
  end;
  for i: entry_t do
    if i < port[p].stage2.fill then
      if port[p].stage2.entry[i].seq != next then return false; end;
      next := next + 1;
    end;
  end;
  if port[p].check.valid then
    if port[p].check.item.seq != next then return false; end;
    next := next + 1;
  end;
  if port[p].issued.valid then
    if port[p].issued.item.seq != next then return false; end;
    next := next + 1;
  end;
  for i: entry_t do
    if i < port[p].request.fill then
      if port[p].request.entry[i].seq != next then return false; end;
      next := next + 1;
    end;
  end;
  if port[p].ingress.valid then
    if port[p].ingress.item.seq != next then return false; end;
    next := next + 1;
  end;
  return true;
end;

-- A delivery moves every remaining request of the port one place closer.
procedure renumber(var it: item_t);
begin
  assert it.seq > 0 "request older than the delivered result";
  it.seq := it.seq - 1;
end;

procedure renumber_port(p: port_t);
begin
  if port[p].output.valid  then renumber(port[p].output.item);  end;
  if port[p].pstatus.valid then renumber(port[p].pstatus.item); end;
  if port[p].qstatus.valid then renumber(port[p].qstatus.item); end;
  if port[p].check.valid   then renumber(port[p].check.item);   end;
  if port[p].issued.valid  then renumber(port[p].issued.item);  end;
  if port[p].ingress.valid then renumber(port[p].ingress.item); end;
  for i: entry_t do
    if i < port[p].order.fill   then renumber(port[p].order.entry[i]);   end;
    if i < port[p].stage2.fill  then renumber(port[p].stage2.entry[i]);  end;
    if i < port[p].request.fill then renumber(port[p].request.entry[i]); end;
  end;
  for b: dbank_t do
    if dbank[b].read.valid & dbank[b].read.port = p then
      assert dbank[b].read.seq > 0 "row older than the delivered result";
      dbank[b].read.seq := dbank[b].read.seq - 1;
    end;
  end;
  for b: pbank_t do
    if pbank[b].tag.valid & pbank[b].tag.port = p then
      assert pbank[b].tag.seq > 0 "page read older than the delivered result";
      pbank[b].tag.seq := pbank[b].tag.seq - 1;
    end;
    if pbank[b].result.valid & pbank[b].result.port = p then
      assert pbank[b].result.seq > 0 "page result older than the delivered result";
      pbank[b].result.seq := pbank[b].result.seq - 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Latency probe
-- ---------------------------------------------------------------------------

procedure age_item(var it: item_t);
begin
  if quiet then
    it.age := it.age + 1;
  else
    undefine it.age;
  end;
end;

procedure age_all();
begin
  for p: port_t do
    if port[p].ingress.valid then age_item(port[p].ingress.item); end;
    if port[p].check.valid   then age_item(port[p].check.item);   end;
    if port[p].issued.valid  then age_item(port[p].issued.item);  end;
    if port[p].qstatus.valid then age_item(port[p].qstatus.item); end;
    if port[p].pstatus.valid then age_item(port[p].pstatus.item); end;
    if port[p].output.valid  then age_item(port[p].output.item);  end;
    for i: entry_t do
      if i < port[p].request.fill then age_item(port[p].request.entry[i]); end;
      if i < port[p].stage2.fill  then age_item(port[p].stage2.entry[i]);  end;
      if i < port[p].order.fill   then age_item(port[p].order.entry[i]);   end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Arbitration
-- ---------------------------------------------------------------------------

-- Round robin: the port granted last has the lowest priority.
function pick(wants: array [port_t] of boolean; last: port_t): 0..PORTS;
var q: port_t;
begin
  q := last;
  for k: port_t do
    if q = PORTS - 1 then q := 0; else q := q + 1; end;
    if wants[q] then return q; end;
  end;
  return PORTS;
end;

-- ---------------------------------------------------------------------------
-- Initial state
-- ---------------------------------------------------------------------------

procedure clear_all();
begin
  for p: port_t do
    port[p].ready := true;
    port[p].slots := 0;
    port[p].returned := false;
    clear_reg(port[p].ingress);
    clear_queue(port[p].request);
    clear_reg(port[p].issued);
    clear_reg(port[p].check);
    clear_queue(port[p].stage2);
    clear_reg(port[p].qstatus);
    clear_reg(port[p].pstatus);
    clear_queue(port[p].order);
    clear_reg(port[p].output);
  end;
  for b: dbank_t do
    clear_bank_reg(dbank[b].read);
    dbank[b].last := PORTS - 1;
  end;
  for b: pbank_t do
    clear_bank_reg(pbank[b].tag);
    clear_bank_reg(pbank[b].result);
    pbank[b].last := PORTS - 1;
  end;
  quiet := true;
  maint_pending := 0;
end;

-- ---------------------------------------------------------------------------
-- One clk edge
-- ---------------------------------------------------------------------------

procedure clock(take: array [port_t] of take_t;
                rsp_ready: array [port_t] of boolean;
                outcome: array [port_t] of outcome_t;
                maint: maint_t);
var
  old:          array [port_t] of port_state_t;
  old_d:        array [dbank_t] of dbank_state_t;
  old_p:        array [pbank_t] of pbank_state_t;
  old_quiet:    boolean;
  deliver:      array [port_t] of boolean;
  accept:       array [port_t] of boolean;
  wants:        array [port_t] of boolean;
  head:         array [port_t] of 0..DEPTH;
  grant:        0..PORTS;
  it:           item_t;
  found:        0..PBANKS;
  next_slots:   0..DEPTH+1;
begin
  old := port;
  old_d := dbank;
  old_p := pbank;
  old_quiet := quiet;

  -- delivery
  for p: port_t do
    deliver[p] := old[p].output.valid & rsp_ready[p];
    if deliver[p] then
      assert old[p].output.item.seq = 0 "result delivered out of request order";
    end;
    if old[p].output.valid & !rsp_ready[p] then
      quiet := false;
    end;
  end;

  -- stage O
  for p: port_t do
    if !old[p].output.valid | deliver[p] then
      if old[p].order.fill > 0 then
        it := old[p].order.entry[0];
        if old_quiet then
          assert it.age + 1 = LATENCY "uncontended latency is not 8";
        end;
        load(port[p].output, it);
        pop(port[p].order);
      else
        clear_reg(port[p].output);
      end;
    end;
  end;

  -- stage R
  for p: port_t do
    if old[p].pstatus.valid then
      it := old[p].pstatus.item;
      found := PBANKS;
      for b: pbank_t do
        if old_p[b].result.valid then
          if old_p[b].result.port = p then
            assert found = PBANKS "two page results for one port";
            found := b;
          end;
        end;
      end;
      if it.faulted then
        assert found = PBANKS "page result for a faulted request";
      else
        assert found < PBANKS "page result missing at merge";
        assert old_p[found].result.seq = it.seq "page result merged with wrong request";
      end;
      undefine it.faulted;
      push(port[p].order, it);
    end;
  end;

  -- stage P
  for p: port_t do
    port[p].pstatus := old[p].qstatus;
  end;
  for b: pbank_t do
    pbank[b].result := old_p[b].tag;
  end;

  -- stage Q
  for b: pbank_t do
    for p: port_t do
      wants[p] := old[p].stage2.fill > 0 & !old[p].stage2.entry[0].faulted;
      if wants[p] then
        wants[p] := old[p].stage2.entry[0].pbank = b;
      end;
    end;
    if maint = DBANKS + 1 + b then
      grant := PORTS;
    else
      grant := pick(wants, old_p[b].last);
    end;
    if grant = PORTS then
      clear_bank_reg(pbank[b].tag);
    else
      pbank[b].tag.valid := true;
      pbank[b].tag.port := grant;
      pbank[b].tag.seq := old[grant].stage2.entry[0].seq;
      pbank[b].last := grant;
    end;
  end;
  for p: port_t do
    clear_reg(port[p].qstatus);
    if old[p].stage2.fill > 0 then
      it := old[p].stage2.entry[0];
      if it.faulted & FAULT_NEEDS_GRANT then
        -- held until a grant that is never requested
      elsif it.faulted then
        if FAULT_SHORT_PATH then
          load(port[p].pstatus, it);
        else
          load(port[p].qstatus, it);
        end;
        pop(port[p].stage2);
      elsif pbank[it.pbank].tag.valid then
        if pbank[it.pbank].tag.port = p then
          undefine it.pbank;
          load(port[p].qstatus, it);
          pop(port[p].stage2);
        end;
      end;
      if port[p].stage2.fill = old[p].stage2.fill then
        quiet := false;
      end;
    end;
  end;

  -- stage C
  for p: port_t do
    if old[p].check.valid then
      it := old[p].check.item;
      if outcome[p] = PBANKS then
        it.faulted := true;
      else
        it.faulted := false;
        it.pbank := outcome[p];
      end;
      push(port[p].stage2, it);
    end;
    clear_reg(port[p].check);
  end;

  -- stage D
  for p: port_t do
    if old[p].issued.valid then
      it := old[p].issued.item;
      assert old_d[it.dbank].read.valid "row missing at check";
      assert old_d[it.dbank].read.port = p "row returned to wrong port";
      assert old_d[it.dbank].read.seq = it.seq "row returned for wrong request";
      undefine it.dbank;
      load(port[p].check, it);
    end;
  end;

  -- stage I
  for p: port_t do
    head[p] := DEPTH;
    for i: entry_t do
      if head[p] = DEPTH & i < old[p].request.fill then
        if !LOOK_PAST_HEAD | maint != 1 + old[p].request.entry[i].dbank then
          head[p] := i;
        end;
      end;
    end;
    clear_reg(port[p].issued);
  end;
  for b: dbank_t do
    for p: port_t do
      wants[p] := head[p] < DEPTH;
      if wants[p] then
        wants[p] := old[p].request.entry[head[p]].dbank = b;
      end;
    end;
    if maint = 1 + b then
      grant := PORTS;
    else
      grant := pick(wants, old_d[b].last);
    end;
    if grant = PORTS then
      clear_bank_reg(dbank[b].read);
    else
      it := old[grant].request.entry[head[grant]];
      dbank[b].last := grant;
      dbank[b].read.valid := true;
      dbank[b].read.port := grant;
      dbank[b].read.seq := it.seq;
      load(port[grant].issued, it);
    end;
  end;
  for p: port_t do
    if old[p].request.fill > 0 & !port[p].issued.valid then
      quiet := false;
    end;
    if port[p].issued.valid then
      for j: entry_t do
        if j >= head[p] & j < port[p].request.fill - 1 then
          port[p].request.entry[j] := port[p].request.entry[j + 1];
        end;
      end;
      port[p].request.fill := port[p].request.fill - 1;
      undefine port[p].request.entry[port[p].request.fill];
    end;
  end;

  -- stage A
  for p: port_t do
    if old[p].ingress.valid then
      push(port[p].request, old[p].ingress.item);
    end;
    clear_reg(port[p].ingress);
  end;

  age_all();

  -- acceptance and slot return
  for p: port_t do
    accept[p] := take[p] != 0;
    if accept[p] then
      undefine it;
      -- every request of the port still in flight is older
      it.seq := in_flight(p) + (deliver[p] ? 1 : 0);
      it.dbank := take[p] - 1;
      if quiet then
        it.age := 0;
      end;
      load(port[p].ingress, it);
    end;

    next_slots := old[p].slots;
    if accept[p] then next_slots := next_slots + 1; end;
    if old[p].returned then next_slots := next_slots - 1; end;
    assert next_slots <= DEPTH "slot counter overflow";
    port[p].slots := next_slots;
    port[p].returned := deliver[p];
    if READY_FROM_CURRENT then
      port[p].ready := old[p].slots < DEPTH;
    else
      port[p].ready := next_slots < DEPTH;
    end;
  end;

  for p: port_t do
    if deliver[p] then
      renumber_port(p);
    end;
  end;

  if forall p: port_t do in_flight(p) = 0 end then
    quiet := true;
  end;
end;

-- A maintenance write to a bank that no head asks for changes nothing.
function maint_blocks(maint: maint_t): boolean;
var last: fill_t;
begin
  for p: port_t do
    last := (LOOK_PAST_HEAD ? port[p].request.fill : 1);
    for i: entry_t do
      if i < port[p].request.fill & i < last then
        if maint = 1 + port[p].request.entry[i].dbank then return true; end;
      end;
    end;
    if port[p].stage2.fill > 0 then
      if !port[p].stage2.entry[0].faulted then
        if maint = DBANKS + 1 + port[p].stage2.entry[0].pbank then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Environment choice of one port, digits from least significant: request
-- (0 none, else bank + 1), result ready (0 high), check outcome.
function choice_take(c: choice_t): take_t;
begin
  return c % (DBANKS + 1);
end;

function choice_ready(c: choice_t): boolean;
begin
  return (c / (DBANKS + 1)) % 2 = 0;
end;

function choice_outcome(c: choice_t): outcome_t;
begin
  return c / (2 * (DBANKS + 1));
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

startstate "initialization done"
  undefine port;
  undefine dbank;
  undefine pbank;
  clear_all();
end;

-- A maintenance write is chosen ahead of the edge at which it takes its bank.
ruleset maint: 1..DBANKS+PBANKS do
  rule "maintenance write"
    maint_pending = 0 & maint_blocks(maint)
  ==>
    maint_pending := maint;
  end;
end;

ruleset choice0: choice_t; choice1: choice_t do
  rule "clk"
    (choice0 % (DBANKS + 1) = 0 | port[0].ready)
    & (choice0 / (DBANKS + 1) % 2 = 0 | port[0].output.valid)
    & (choice0 / (2 * (DBANKS + 1)) = 0 | port[0].check.valid)
    & (choice1 % (DBANKS + 1) = 0 | port[1].ready)
    & (choice1 / (DBANKS + 1) % 2 = 0 | port[1].output.valid)
    & (choice1 / (2 * (DBANKS + 1)) = 0 | port[1].check.valid)
  ==>
  var
    take:       array [port_t] of take_t;
    rsp_ready:  array [port_t] of boolean;
    outcome:    array [port_t] of outcome_t;
  begin
    take[0] := choice_take(choice0);
    take[1] := choice_take(choice1);
    rsp_ready[0] := choice_ready(choice0);
    rsp_ready[1] := choice_ready(choice1);
    outcome[0] := choice_outcome(choice0);
    outcome[1] := choice_outcome(choice1);
    clock(take, rsp_ready, outcome, maint_pending);
    maint_pending := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "slot counter matches requests in flight"
  forall p: port_t do
    port[p].slots = in_flight(p) + (port[p].returned ? 1 : 0)
  end;

invariant "requests held in request order"
  forall p: port_t do in_order(p) end;

liveness "every request is delivered"
  forall p: port_t do in_flight(p) = 0 end;

invariant "ready only with a free slot"
  forall p: port_t do port[p].ready -> port[p].slots < DEPTH end;
