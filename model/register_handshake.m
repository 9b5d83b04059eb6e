-- =============================================================================
-- register_handshake.m
-- Register crossing handshake with fabric and core resets
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and design choices
-- -----------------------------------------------------------------------------

const
  -- Minimum low times of the resets, counted in clock edges
  CORE_RESET_HCLK  : 4;
  CORE_RESET_CORE  : 4;
  FABRIC_RESET     : 3;

  -- core_clk edges between two hclk edges (1.1 GHz against 400 MHz)
  CORE_EDGES_MIN   : 2;
  CORE_EDGES_MAX   : 3;

  ARMED_RULE       : true;  -- core serves a request only after seeing it low
  -- The slave raises a request only while it sees the acknowledge low, also
  -- for the first request after its own reset
  WAIT_ACK_LOW     : true;

  IDS              : 3;

type
  id_t     : 0..IDS-1;
  status_t : enum { FREE, LIVE, DROPPED, CLOSED };
  hcount_t : 0..CORE_RESET_HCLK;
  ccount_t : 0..CORE_RESET_CORE;
  fcount_t : 0..FABRIC_RESET;

  sync_t : record
    first  : boolean;
    second : boolean;
    fresh  : boolean;     -- input changed since the last receiving edge
  end;

  payload_t : record
    id    : id_t;
    write : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- fabric side
  req           : boolean;
  busy          : boolean;
  after_reset   : boolean;
  current       : payload_t;
  payload       : payload_t;
  ack_sync      : sync_t;
  reset_sync    : sync_t;

  -- core side
  ack           : boolean;
  armed         : boolean;
  read_data     : id_t;
  req_sync      : sync_t;
  core_reset    : boolean;      -- synchronized core reset
  reset_stage   : boolean;      -- first flop of the reset synchronizer

  -- resets and clocks
  core_rst_low  : boolean;
  core_low_hclk : hcount_t;
  core_low_core : ccount_t;
  hresetn_low   : boolean;
  fabric_low    : fcount_t;
  core_edges    : 0..CORE_EDGES_MAX;
  quiet         : boolean;

  -- transfer records
  next_id       : id_t;
  status        : array [id_t] of status_t;
  performed     : array [id_t] of boolean;
  effective     : array [id_t] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

-- Two-flop synchronizer. A first flop that samples a changing input may
-- resolve to either value.
procedure sample(var s : sync_t; input : boolean; resolve_new : boolean);
begin
  s.second := s.first;
  if !s.fresh | resolve_new then
    s.first := input;
  end;
  s.fresh := false;
end;

procedure drive(var s : sync_t; old_value : boolean; new_value : boolean);
begin
  if old_value != new_value then
    s.fresh := true;
  end;
end;

procedure close_transfer(id : id_t);
begin
  status[id] := CLOSED;
  undefine performed[id];
  undefine effective[id];
end;

procedure set_req(level : boolean);
begin
  drive(req_sync, req, level);
  req := level;
end;

-- -----------------------------------------------------------------------------
-- hclk edge
-- -----------------------------------------------------------------------------

procedure hclk_edge(start : boolean; write : boolean;
                    ack_new : boolean; reset_new : boolean);
var
  ack_seen   : boolean;
  core_seen  : boolean;
  id         : id_t;
begin
  ack_seen  := ack_sync.second;
  core_seen := reset_sync.second;

  if core_rst_low & core_low_hclk < CORE_RESET_HCLK then
    core_low_hclk := core_low_hclk + 1;
  end;
  core_edges := 0;

  -- Fabric reset
  if hresetn_low then
    if fabric_low < FABRIC_RESET then
      fabric_low := fabric_low + 1;
    end;
    if busy then
      if req then
        status[current.id] := DROPPED;
      else
        close_transfer(current.id);
      end;
    end;
    set_req(false);
    busy := false;
    undefine current;
    after_reset := !WAIT_ACK_LOW;

  -- Transfer in progress
  elsif busy then
    if core_seen then
      assert !effective[current.id] "ERROR for an access that took effect";
      close_transfer(current.id);
      set_req(false);
      busy := false;
      undefine current;
    elsif req & ack_seen then
      assert performed[current.id] "OKAY without the access";
      if !current.write then
        assert read_data = current.id "read returns data of another transfer";
      end;
      close_transfer(current.id);
      set_req(false);
      busy := false;
      undefine current;
    elsif !req & (!ack_seen | after_reset) then
      assert !(armed & !ack & !core_reset & (req_sync.first | req_sync.second))
        "payload changed while the core may sample it";
      if !isundefined(payload.id) then
        if payload.id != current.id & status[payload.id] = DROPPED then
          close_transfer(payload.id);
        end;
      end;
      payload := current;
      set_req(true);
      after_reset := false;
    end;

  -- New transfer from the master
  elsif start then
    id := next_id;
    next_id := (next_id + 1) % IDS;
    assert status[id] != LIVE & status[id] != DROPPED "too few transfer ids";
    status[id]    := LIVE;
    performed[id] := false;
    effective[id] := false;
    busy          := true;
    current.id    := id;
    current.write := write;
  end;

  sample(ack_sync, ack, ack_new);
  sample(reset_sync, core_reset, reset_new);
end;

-- -----------------------------------------------------------------------------
-- core_clk edge
-- -----------------------------------------------------------------------------

procedure core_edge(req_new : boolean);
var
  i        : id_t;
  req_seen : boolean;
  old_ack  : boolean;
  old_rst  : boolean;
begin
  req_seen := req_sync.second;
  old_ack  := ack;
  old_rst  := core_reset;
  core_edges := core_edges + 1;

  if core_rst_low & core_low_core < CORE_RESET_CORE then
    core_low_core := core_low_core + 1;
  end;

  -- Core logic, synchronous reset
  if core_reset then
    ack   := false;
    armed := false;
    for i : id_t do
      if status[i] = LIVE | status[i] = DROPPED then
        effective[i] := false;
      end;
    end;
  elsif !armed then
    if !req_seen | !ARMED_RULE then
      armed := true;
    end;
  elsif !ack & req_seen then
    assert status[payload.id] = LIVE | status[payload.id] = DROPPED
      "access for a finished transfer";
    if payload.write then
      assert !performed[payload.id] "write performed twice";
    end;
    performed[payload.id] := true;
    effective[payload.id] := true;
    read_data := payload.id;
    ack := true;
  elsif ack & !req_seen then
    ack := false;
  end;

  -- Reset synchronizer, asserted asynchronously
  core_reset  := reset_stage | core_rst_low;
  reset_stage := core_rst_low;

  sample(req_sync, req, req_new);
  drive(ack_sync, old_ack, ack);

  -- A dropped transfer can no longer be served once both flops hold its
  -- request low
  if !req & !req_sync.first & !req_sync.second & !isundefined(payload.id) then
    if status[payload.id] = DROPPED then
      close_transfer(payload.id);
    end;
  end;
  drive(reset_sync, old_rst, core_reset);
end;

-- -----------------------------------------------------------------------------
-- Start with both sides idle
-- -----------------------------------------------------------------------------

startstate "idle"
var
  i : id_t;
begin
  req        := false;
  busy       := false;
  after_reset := false;
  undefine current;
  undefine payload;
  ack_sync.first   := false;
  ack_sync.second  := false;
  ack_sync.fresh   := false;
  reset_sync.first  := false;
  reset_sync.second := false;
  reset_sync.fresh  := false;

  ack        := false;
  armed      := true;
  undefine read_data;
  req_sync.first  := false;
  req_sync.second := false;
  req_sync.fresh  := false;
  core_reset  := false;
  reset_stage := false;

  core_rst_low := false;
  undefine core_low_hclk;
  undefine core_low_core;
  hresetn_low  := false;
  undefine fabric_low;
  core_edges   := CORE_EDGES_MIN;
  quiet        := false;

  next_id := 0;
  for i : id_t do
    status[i] := FREE;
    undefine performed[i];
    undefine effective[i];
  end;
end;

-- -----------------------------------------------------------------------------
-- Clocks
-- -----------------------------------------------------------------------------

ruleset start : boolean; write : boolean; ack_new : boolean;
        reset_new : boolean do
  rule "hclk edge"
    core_edges >= CORE_EDGES_MIN &
    (start | !write) &
    (start -> !busy & !hresetn_low) &
    (ack_sync.fresh | !ack_new) &
    (reset_sync.fresh | !reset_new)
  ==>
  begin
    hclk_edge(start, write, ack_new, reset_new);
  end;
endruleset;

ruleset req_new : boolean do
  rule "core_clk edge"
    core_edges < CORE_EDGES_MAX &
    (req_sync.fresh | !req_new)
  ==>
  begin
    core_edge(req_new);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "core_rst_n asserted"
  !core_rst_low & !quiet
==>
begin
  core_rst_low  := true;
  core_low_hclk := 0;
  core_low_core := 0;
  drive(reset_sync, core_reset, true);
  core_reset  := true;
  reset_stage := true;
end;

rule "core_rst_n released"
  core_rst_low &
  core_low_hclk >= CORE_RESET_HCLK & core_low_core >= CORE_RESET_CORE
==>
begin
  core_rst_low := false;
  undefine core_low_hclk;
  undefine core_low_core;
end;

rule "hresetn asserted"
  !hresetn_low & !quiet
==>
begin
  hresetn_low := true;
  fabric_low  := 0;
end;

rule "hresetn released"
  hresetn_low & fabric_low >= FABRIC_RESET
==>
begin
  hresetn_low := false;
  undefine fabric_low;
end;

rule "no more resets"
  !quiet
==>
begin
  quiet := true;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

liveness "transfers complete once resets stop"
  quiet & !busy & !req & !ack & !core_rst_low & !hresetn_low;
