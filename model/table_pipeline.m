-- =============================================================================
-- table_pipeline.m
-- Depth-bound table read, compare and write-back pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and design choices
-- -----------------------------------------------------------------------------

const
  BANKS           : 2;
  WORDS           : 2;
  QUADS           : 4;      -- BANKS * WORDS
  DEPTH_MAX       : 3;
  CLEAR_VALUE     : 3;

  -- Only quads below TRACKED carry depth values. Control never depends on the
  -- values, and any quad maps to quad 0 by renaming banks and words.
  TRACKED         : 2;

  -- A read waits while a write holds its bank. The older groups in T2 and T3
  -- can both write the bank, so the wait reaches two cycles.
  READ_WAIT_LIMIT : 2;

  NEWEST_FIRST    : true;   -- T3 update register before the last-written update
  FORWARD_WRITTEN : true;   -- last-written update register present
  ALWAYS_WRITE    : true;   -- T3 writes even when the bounds are unchanged

type
  bank_t   : 0..BANKS-1;
  quad_t   : 0..QUADS-1;
  depth_t  : 0..DEPTH_MAX;
  seq_t    : 0..3;
  wait_t   : 0..READ_WAIT_LIMIT;

  bounds_t : record
    zmin : depth_t;
    zmax : depth_t;
  end;

  stage1_t : record
    valid   : boolean;
    quad    : quad_t;
    seq     : seq_t;
    waited  : wait_t;
    follows : boolean;
  end;

  stage2_t : record
    valid   : boolean;
    quad    : quad_t;
    seq     : seq_t;
    forward : boolean;
    follows : boolean;
  end;

  stage3_t : record
    valid   : boolean;
    quad    : quad_t;
    update  : bounds_t;
    write   : boolean;
  end;

  written_t : record
    valid  : boolean;
    quad   : quad_t;
    update : bounds_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  t1        : stage1_t;
  t2        : stage2_t;
  t3        : stage3_t;
  written   : written_t;
  rd_valid  : array [bank_t] of boolean;
  rd_out    : array [bank_t] of bounds_t;
  table     : array [quad_t] of bounds_t;
  reference : array [quad_t] of bounds_t;
  next_seq  : seq_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function bank_of(q : quad_t) : bank_t;
begin
  return q / WORDS;
end;

function tracked(q : quad_t) : boolean;
begin
  return q < TRACKED;
end;

function t1_stalls() : boolean;
begin
  if !t1.valid then
    return false;
  end;
  if t2.valid & t2.quad = t1.quad then
    return false;
  end;
  if t3.valid & t3.quad = t1.quad then
    return false;
  end;
  return t3.valid & t3.write & bank_of(t3.quad) = bank_of(t1.quad);
end;

function pipeline_empty() : boolean;
begin
  return !t1.valid & !t2.valid & !t3.valid;
end;

procedure clear_t1();
begin
  undefine t1;
  t1.valid := false;
end;

procedure clear_t2();
begin
  undefine t2;
  t2.valid := false;
end;

procedure clear_t3();
begin
  undefine t3;
  t3.valid := false;
end;

procedure clear_written();
begin
  undefine written;
  written.valid := false;
end;

-- Depth test and update of one tile
function merge(old : bounds_t; tzmin : depth_t; tzmax : depth_t;
               covered : boolean) : bounds_t;
var
  result : bounds_t;
begin
  result := old;
  if tzmin <= old.zmax then
    if tzmin < old.zmin then
      result.zmin := tzmin;
    end;
    if covered & tzmax < old.zmax then
      result.zmax := tzmax;
    end;
  end;
  return result;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
-- -----------------------------------------------------------------------------

-- The arriving group's quad is "arrive" (QUADS for no group). The depth range
-- of the group in T2 is chosen here, because it is used only in T2.
procedure cycle(arrive : 0..QUADS; tzmin : depth_t; tzmax : depth_t;
                covered : boolean);
var
  old        : bounds_t;
  updated    : bounds_t;
  in_flight  : boolean;
  advance    : boolean;
  read_bank  : bank_t;
  read_issue : boolean;
  read_data  : bounds_t;
  next_t1    : stage1_t;
  next_t2    : stage2_t;
  next_t3    : stage3_t;
  next_wr    : written_t;
  b          : bank_t;
begin

  -- T2 compare
  if t2.valid then
    assert t2.seq = 0 "group compared out of order";

    undefine old;
    undefine updated;
    if t2.forward then
      if NEWEST_FIRST & t3.valid & t3.quad = t2.quad then
        old := t3.update;
      elsif written.valid & written.quad = t2.quad then
        old := written.update;
      elsif t3.valid & t3.quad = t2.quad then
        old := t3.update;
      else
        error "read skipped and no update to forward";
      end;
    else
      assert rd_valid[bank_of(t2.quad)] "compare uses rd_out without a read";
      old := rd_out[bank_of(t2.quad)];
    end;

    if tracked(t2.quad) then
      assert old = reference[t2.quad] "compare sees stale bounds";
      updated := merge(old, tzmin, tzmax, covered);
      reference[t2.quad] := updated;
    end;

    if t2.follows then
      assert t3.valid & t3.quad = t2.quad
        "back-to-back group not compared in the following cycle";
    end;

    -- Sequence numbers count from the next group to compare
    if t1.valid then
      t1.seq := t1.seq - 1;
    end;
    next_seq := next_seq - 1;
  end;

  -- T1 hazard check and read
  advance    := false;
  read_issue := false;
  undefine read_bank;
  undefine read_data;
  if t1.valid then
    in_flight := (t2.valid & t2.quad = t1.quad) |
                 (t3.valid & t3.quad = t1.quad);
    if in_flight then
      advance := true;
    elsif t3.valid & t3.write & bank_of(t3.quad) = bank_of(t1.quad) then
      assert t1.waited < READ_WAIT_LIMIT "read waited too long";
    else
      advance    := true;
      read_issue := true;
      read_bank  := bank_of(t1.quad);
      if tracked(t1.quad) then
        read_data := table[t1.quad];
      end;
    end;
  end;

  -- T3 write-back
  undefine next_wr;
  next_wr.valid := false;
  if t3.valid & t3.write then
    assert !(read_issue & read_bank = bank_of(t3.quad))
      "read and write on one bank";
    if tracked(t3.quad) then
      table[t3.quad] := t3.update;
    end;
    if FORWARD_WRITTEN then
      next_wr.valid  := true;
      next_wr.quad   := t3.quad;
      next_wr.update := t3.update;
    end;
  end;
  written := next_wr;

  -- SRAM output
  for b : bank_t do
    rd_valid[b] := false;
    undefine rd_out[b];
  end;
  if read_issue then
    rd_valid[read_bank] := true;
    rd_out[read_bank]   := read_data;
  end;

  -- Shift T2 to T3
  undefine next_t3;
  next_t3.valid := false;
  if t2.valid then
    next_t3.valid  := true;
    next_t3.quad   := t2.quad;
    next_t3.update := updated;
    next_t3.write  := ALWAYS_WRITE;
    if !ALWAYS_WRITE & tracked(t2.quad) then
      next_t3.write := updated != old;
    end;
  end;

  -- Shift T1 to T2
  undefine next_t2;
  next_t2.valid := false;
  if advance then
    next_t2.valid   := true;
    next_t2.quad    := t1.quad;
    next_t2.seq     := t1.seq;
    next_t2.forward := !read_issue;
    next_t2.follows := t1.follows;
  end;

  -- Load T1
  if t1.valid & !advance then
    next_t1        := t1;
    next_t1.waited := t1.waited + 1;
  else
    undefine next_t1;
    next_t1.valid := false;
    if arrive < QUADS then
      next_t1.valid   := true;
      next_t1.quad    := arrive;
      next_t1.seq     := next_seq;
      next_t1.waited  := 0;
      next_t1.follows := false;
      if advance then
        next_t1.follows := t1.quad = arrive;
      end;
      next_seq        := next_seq + 1;
    end;
  end;

  t1 := next_t1;
  t2 := next_t2;
  t3 := next_t3;
end;

-- -----------------------------------------------------------------------------
-- Start from a cleared table
-- -----------------------------------------------------------------------------

startstate "cleared"
var
  q : quad_t;
  b : bank_t;
begin
  for q : quad_t do
    undefine table[q];
    undefine reference[q];
    if tracked(q) then
      table[q].zmin     := CLEAR_VALUE;
      table[q].zmax     := CLEAR_VALUE;
      reference[q].zmin := CLEAR_VALUE;
      reference[q].zmax := CLEAR_VALUE;
    end;
  end;
  for b : bank_t do
    rd_valid[b] := false;
    undefine rd_out[b];
  end;
  clear_t1();
  clear_t2();
  clear_t3();
  clear_written();
  next_seq := 0;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- A stalled T1 holds the source, so only an empty slot can arrive then. The
-- depth range is left at one value while T2 is empty to avoid repeating
-- identical steps.
ruleset arrive : 0..QUADS; tzmin : depth_t; tzmax : depth_t;
        covered : boolean do
  rule "cycle"
    tzmin <= tzmax &
    ((t2.valid & tracked(t2.quad)) | (tzmin = 0 & tzmax = 0 & !covered)) &
    (!covered -> tzmax = tzmin) &
    (t1_stalls() -> arrive = QUADS)
  ==>
  begin
    cycle(arrive, tzmin, tzmax, covered);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "drained table matches sequential order"
  pipeline_empty() ->
    forall q : quad_t do tracked(q) -> table[q] = reference[q] endforall;

invariant "bounds stay ordered"
  forall q : quad_t do tracked(q) -> table[q].zmin <= table[q].zmax endforall;

liveness "pipeline drains"
  pipeline_empty();
