-- ===========================================================================
-- ctu_commit.m -- commit handshake between hclk and clk
-- ===========================================================================

-- Time is kept by ordering the edges of the two clocks. Between two hclk
-- edges there are two or three clk edges (2.5 ns against 943 ps), and a
-- synchronizer's first flop may miss a change made since its last edge.

const
  SETTLE:       8;
  INIT_ROWS:    256;
  BUSY_LIMIT:   11;
  CLK_MIN:      2;
  CLK_MAX:      3;

  -- core reset straight from the rst_n pin, as with test_mode high, and the
  -- fewest clk edges, 1 or 2, that a pin reset then covers
  PIN_RESET:        false;
  PIN_RESET_EDGES:  1;

  -- check mutants, all false in the model as specified
  BUSY_WITHOUT_DATA_PHASE:  false;
  COMMIT_DURING_INIT:       false;
  EDGE_TRIGGERED:           false;
  LEVEL_RISES_AT_ONCE:      false;
  WRITE_DROPPED_BY_RESET:   false;
  ACK_KEPT_IN_RESET:        false;

type
  settle_t:       0..SETTLE;
  init_t:         0..INIT_ROWS;
  busy_time_t:    0..BUSY_LIMIT;
  clk_count_t:    0..CLK_MAX;
  reset_count_t:  0..2;
  phase_t:        enum { NO_TRANSFER, STAGE_WRITE, COMMIT_WRITE };
  -- software transfer in an address phase
  access_t:       enum { NO_ACCESS, STAGE_ACCESS, COMMIT_ACCESS };

var
  -- hclk side
  phase:        phase_t;
  request:      boolean;
  ack_meta:     boolean;
  ack_sync:     boolean;
  ready_meta:   boolean;
  ready_sync:   boolean;
  settle:       settle_t;

  -- clk side
  rst_pin:      boolean;
  rst_meta:     boolean;
  rst_sync:     boolean;
  core_reset:   boolean;
  reset_edges:  reset_count_t;
  request_meta: boolean;
  request_sync: boolean;
  request_seen: boolean;
  ack:          boolean;
  writing:      boolean;
  init_level:   boolean;
  init_rows:    init_t;

  -- clock ordering and synchronizer inputs changed since the last edge
  clk_count:      clk_count_t;
  request_moved:  boolean;
  ack_moved:      boolean;
  ready_moved:    boolean;

  -- commit identity carried with the levels
  request_id:       boolean;
  request_meta_id:  boolean;
  request_sync_id:  boolean;
  ack_id:           boolean;
  ack_meta_id:      boolean;
  ack_sync_id:      boolean;
  writing_id:       boolean;

  -- observer of the latest accepted commit
  commit_id:        boolean;
  commit_live:      boolean;
  commit_acked:     boolean;
  commit_in_epoch:  boolean;
  commit_cancelled: boolean;
  staging_changed:  boolean;
  busy_time:        busy_time_t;

-- ---------------------------------------------------------------------------
-- Derived levels
-- ---------------------------------------------------------------------------

function busy(): boolean;
begin
  return request | ack_sync | settle > 0
         | (phase = COMMIT_WRITE & !BUSY_WITHOUT_DATA_PHASE);
end;

function core_ready(): boolean;
begin
  return !init_level & !rst_pin;
end;

-- reset level that the core flops sample
function core_in_reset(): boolean;
begin
  if PIN_RESET then
    return rst_pin;
  else
    return core_reset;
  end;
end;

function idle(): boolean;
begin
  return !busy() & phase = NO_TRANSFER & !ack_meta & !ack & !writing
         & !request_meta & !request_sync;
end;

-- A commit identity is defined only while its level is high.
procedure copy_id(level: boolean; source: boolean; var target: boolean);
begin
  if level then
    target := source;
  else
    undefine target;
  end;
end;

-- ---------------------------------------------------------------------------
-- hclk edge
-- ---------------------------------------------------------------------------

procedure hclk_edge(reset_low: boolean; access: access_t; data_ok: boolean;
                    keep_ack: boolean; keep_ready: boolean);
var
  was_busy:     boolean;
  old_request:  boolean;
  old_ack_sync: boolean;
  old_settle:   settle_t;
  old_phase:    phase_t;
  old_ready:    boolean;
begin
  was_busy := busy();
  old_request := request;
  old_ack_sync := ack_sync;
  old_settle := settle;
  old_phase := phase;
  old_ready := ready_sync;

  -- core ready synchronizer, not reset by the AHB reset
  ready_sync := ready_meta;
  if !keep_ready then
    ready_meta := core_ready();
  end;

  if reset_low then
    request := false;
    undefine request_id;
    ack_meta := false;
    ack_sync := false;
    undefine ack_meta_id;
    undefine ack_sync_id;
    phase := NO_TRANSFER;
    settle := SETTLE;
    if commit_live & !commit_in_epoch then
      commit_cancelled := true;
    end;
  else
    -- data phase
    if old_phase = STAGE_WRITE then
      staging_changed := true;
    elsif old_phase = COMMIT_WRITE & data_ok then
      staging_changed := false;
      commit_id := !commit_id;
      commit_live := true;
      commit_acked := false;
      commit_in_epoch := false;
      commit_cancelled := false;
      request := true;
      request_id := commit_id;
    end;

    -- request falls once the acknowledge is seen
    if old_request & old_ack_sync then
      request := false;
      undefine request_id;
    end;

    -- acknowledge synchronizer
    ack_sync := ack_meta;
    copy_id(ack_meta, ack_meta_id, ack_sync_id);
    if !keep_ack then
      ack_meta := ack;
      copy_id(ack, ack_id, ack_meta_id);
    end;
    if ack_sync & !old_ack_sync then
      assert old_request | old_settle > 0 "acknowledge without a request";
      if old_request then
        assert ack_sync_id = request_id "acknowledge answers another commit";
      end;
    end;

    if old_settle > 0 then
      settle := old_settle - 1;
    end;

    -- address phase
    phase := NO_TRANSFER;
    if access = STAGE_ACCESS & !was_busy then
      phase := STAGE_WRITE;
    elsif access = COMMIT_ACCESS & !was_busy & old_ready then
      phase := COMMIT_WRITE;
    end;
  end;

  -- observer: busy falls
  if !busy() & commit_live then
    assert commit_cancelled | commit_in_epoch
           | (commit_acked & (reset_edges > 0 | init_level))
           "commit lost: busy cleared before the row was written";
    commit_live := false;
    commit_acked := false;
  end;

  -- progress while both sides are out of reset
  if busy() & !reset_low & core_ready() then
    assert busy_time < BUSY_LIMIT "commit busy does not clear";
    busy_time := busy_time + 1;
  else
    busy_time := 0;
  end;

  request_moved := request != old_request;
  ack_moved := false;
  ready_moved := false;
  clk_count := 0;
end;

-- ---------------------------------------------------------------------------
-- clk edge
-- ---------------------------------------------------------------------------

procedure clk_edge(keep_request: boolean);
var
  reset_edge:     boolean;
  old_ack:        boolean;
  old_ready:      boolean;
  old_level:      boolean;
  old_seen:       boolean;
  old_sync:       boolean;
  old_writing:    boolean;
  sampled:        boolean;
begin
  reset_edge := core_in_reset();
  old_ack := ack;
  old_ready := core_ready();
  old_level := init_level;
  old_seen := EDGE_TRIGGERED & request_seen;
  old_sync := request_sync;
  old_writing := writing;

  -- every core reset leaves the initialization level set
  if reset_edges > 0 & !reset_edge then
    assert init_level "core reset ended without an initialization";
  end;

  -- bank write sampled at this edge, at a reset edge too
  sampled := writing & !(reset_edge & WRITE_DROPPED_BY_RESET);
  if writing then
    assert sampled "started commit write dropped by the core reset";
  end;
  if sampled then
    assert commit_live "row written without a live commit";
    assert writing_id = commit_id "row written for an older commit";
    assert !staging_changed "row written with data staged after the commit";
    assert !commit_in_epoch "commit written twice";
    assert !init_level "commit written during initialization";
    assert busy() "commit written while busy is clear";
    commit_in_epoch := true;
  end;

  if reset_edge then
    request_meta := false;
    request_sync := false;
    undefine request_meta_id;
    undefine request_sync_id;
    if EDGE_TRIGGERED then
      request_seen := false;
    end;
    if !ACK_KEPT_IN_RESET then
      ack := false;
      undefine ack_id;
    end;
    writing := false;
    undefine writing_id;

    -- The level rises at the first reset edge that samples no write enable,
    -- so that a started commit write finishes with its own data first.
    if !old_writing | LEVEL_RISES_AT_ONCE | WRITE_DROPPED_BY_RESET then
      init_level := true;
    end;
    if init_level then
      init_rows := INIT_ROWS;
    end;
    commit_in_epoch := false;
  else
    -- initialization
    if old_level then
      if init_rows > 0 then
        init_rows := init_rows - 1;
      else
        init_level := false;
        undefine init_rows;
      end;
    end;

    -- commit engine, held while the level is set
    if !old_level | COMMIT_DURING_INIT then
      if old_writing then
        ack := true;
        ack_id := writing_id;
        commit_acked := true;
        writing := false;
        undefine writing_id;
      elsif !old_ack & old_sync & (!EDGE_TRIGGERED | !old_seen) then
        writing := true;
        writing_id := request_sync_id;
      elsif old_ack & !old_sync then
        ack := false;
        undefine ack_id;
      end;
    end;
    if EDGE_TRIGGERED then
      request_seen := old_sync;
    end;

    -- request synchronizer
    request_sync := request_meta;
    copy_id(request_meta, request_meta_id, request_sync_id);
    if !keep_request then
      request_meta := request;
      copy_id(request, request_id, request_meta_id);
    end;
  end;

  -- reset synchronizer, asynchronous assertion
  if !PIN_RESET then
    core_reset := rst_sync;
    rst_sync := rst_meta;
    rst_meta := rst_pin;
  end;
  if !reset_edge then
    reset_edges := 0;
  elsif reset_edges < 2 then
    reset_edges := reset_edges + 1;
  end;

  assert !(init_level != old_level & sampled)
         "bank written at an edge where the initialization level changes";

  if ack != old_ack then
    ack_moved := true;
  end;
  if core_ready() != old_ready then
    ready_moved := true;
  end;
  request_moved := false;
  clk_count := clk_count + 1;
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

startstate "both resets released, core initialized"
  phase := NO_TRANSFER;
  request := false;
  ack_meta := false;
  ack_sync := false;
  ready_meta := true;
  ready_sync := true;
  settle := 0;

  rst_pin := false;
  rst_meta := false;
  rst_sync := false;
  core_reset := false;
  reset_edges := 0;
  request_meta := false;
  request_sync := false;
  undefine request_seen;
  if EDGE_TRIGGERED then
    request_seen := false;
  end;
  ack := false;
  writing := false;
  init_level := false;
  undefine init_rows;

  clk_count := 0;
  request_moved := false;
  ack_moved := false;
  ready_moved := false;

  undefine request_id;
  undefine request_meta_id;
  undefine request_sync_id;
  undefine ack_id;
  undefine ack_meta_id;
  undefine ack_sync_id;
  undefine writing_id;

  commit_id := false;
  commit_live := false;
  commit_acked := false;
  commit_in_epoch := false;
  commit_cancelled := false;
  staging_changed := false;
  busy_time := 0;
end;

ruleset reset_low: boolean; access: access_t; data_ok: boolean;
        keep_ack: boolean; keep_ready: boolean do
  rule "hclk"
    clk_count >= CLK_MIN
    & (!data_ok | (phase = COMMIT_WRITE & !reset_low))
    & (access = NO_ACCESS | !reset_low)
    & (!keep_ack | (ack_moved & ack != ack_meta & !reset_low))
    & (!keep_ready | (ready_moved & core_ready() != ready_meta))
  ==>
    hclk_edge(reset_low, access, data_ok, keep_ack, keep_ready);
  end;
end;

ruleset keep_request: boolean do
  rule "clk"
    clk_count < CLK_MAX
    & (!keep_request | (request_moved & request != request_meta))
  ==>
    clk_edge(keep_request);
  end;
end;

rule "rst_n asserted"
  !rst_pin
==>
  rst_pin := true;
  if !PIN_RESET then
    rst_meta := true;
    rst_sync := true;
  end;
  if !init_level then
    ready_moved := true;
  end;
end;

rule "rst_n released"
  rst_pin & (!PIN_RESET | reset_edges >= PIN_RESET_EDGES)
==>
  rst_pin := false;
  if !init_level then
    ready_moved := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no commit while initializing"
  writing -> !init_level;

liveness "handshake returns to idle"
  idle();
