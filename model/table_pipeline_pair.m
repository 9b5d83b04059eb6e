-- =============================================================================
-- table_pipeline_pair.m
-- Depth-bound table pipeline with two quads a group
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and design choices
-- -----------------------------------------------------------------------------

const
  COPIES          : 2;
  BANK_PAIRS      : 2;
  WORDS           : 2;
  BANKS           : BANK_PAIRS * COPIES;
  PAIRS           : BANK_PAIRS * WORDS;
  QUADS           : BANKS * WORDS;
  DEPTH_MAX       : 3;
  CLEAR_VALUE     : 3;

  -- Only the copy 0 quads of bank 0 carry depth values. Control never depends
  -- on the values, and the copies take the same decisions on mirrored banks.
  TRACKED_BANKS   : 1;

  READ_WAIT_LIMIT : 2;

  NEWEST_FIRST    : true;   -- T3 update register before the last-written update
  FORWARD_WRITTEN : true;   -- last-written update register present
  ALWAYS_WRITE    : true;   -- T3 writes even when the bounds are unchanged

  -- Copy c takes the quad in column c of the pair, so it owns the banks whose
  -- lowest bit is c. Without it, a group may hand either quad to either copy.
  OWN_BANKS       : true;

  -- Both quads of a group have one word and one bank pair. Without it, the
  -- copy 1 quad is drawn from any pair, so the copies can decide differently.
  PAIRED_WORDS    : true;

  -- A group held in T1 repeats its in-flight test in every cycle. Without it,
  -- the test made as the group entered T1 is kept.
  RECHECK_HELD    : true;

  SECOND_PAIRS    : PAIRED_WORDS ? 1 : PAIRS;
  SWAPS           : OWN_BANKS ? 1 : 2;

  -- Depth ranges of one tile: four uncovered with tzmin = tzmax, ten covered
  RANGES          : (DEPTH_MAX + 1) + (DEPTH_MAX + 1) * (DEPTH_MAX + 2) / 2;
  SECOND_RANGES   : TRACKED_BANKS > 1 ? RANGES : 1;

type
  copy_t   : 0..COPIES-1;
  bank_t   : 0..BANKS-1;
  pair_t   : 0..PAIRS-1;
  quad_t   : 0..QUADS-1;
  depth_t  : 0..DEPTH_MAX;
  range_t  : 0..RANGES-1;
  seq_t    : 0..3;
  wait_t   : 0..READ_WAIT_LIMIT;
  source_t : enum { FROM_BANK, FROM_T3, FROM_WRITTEN };

  quads_t  : array [copy_t] of quad_t;
  flags_t  : array [copy_t] of boolean;

  bounds_t : record
    zmin : depth_t;
    zmax : depth_t;
  end;

  tile_t   : record
    tzmin   : depth_t;
    tzmax   : depth_t;
    covered : boolean;
  end;

  stage1_t : record
    valid   : boolean;
    quad    : quads_t;
    seq     : seq_t;
    waited  : wait_t;
    follows : boolean;
    in_t2   : flags_t;
    in_t3   : flags_t;
  end;

  stage2_t : record
    valid   : boolean;
    quad    : quads_t;
    seq     : seq_t;
    source  : array [copy_t] of source_t;
    follows : boolean;
  end;

  stage3_t : record
    valid   : boolean;
    quad    : quads_t;
    update  : array [copy_t] of bounds_t;
    write   : flags_t;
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
  written   : array [copy_t] of written_t;
  rd_valid  : array [bank_t] of boolean;
  rd_out    : array [bank_t] of bounds_t;
  table     : array [quad_t] of bounds_t;
  reference : array [quad_t] of bounds_t;
  next_seq  : seq_t;

-- -----------------------------------------------------------------------------
-- Address map
-- -----------------------------------------------------------------------------

function bank_of(q : quad_t) : bank_t;
begin
  return q / WORDS;
end;

function quad_of(p : pair_t; column : copy_t) : quad_t;
begin
  return ((p / WORDS) * COPIES + column) * WORDS + p % WORDS;
end;

function tracked(q : quad_t) : boolean;
begin
  return bank_of(q) < TRACKED_BANKS;
end;

function shares_quad(a : quads_t; b : quads_t) : boolean;
begin
  return exists c : copy_t do exists d : copy_t do a[c] = b[d] endexists endexists;
end;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function tile_of(r : range_t) : tile_t;
var
  result : tile_t;
  n      : 0..RANGES;
begin
  if r <= DEPTH_MAX then
    result.tzmin   := r;
    result.tzmax   := r;
    result.covered := false;
    return result;
  end;
  n := DEPTH_MAX + 1;
  for low : depth_t do
    if r >= n & r <= n + DEPTH_MAX - low then
      result.tzmin   := low;
      result.tzmax   := low + r - n;
      result.covered := true;
    end;
    n := n + DEPTH_MAX + 1 - low;
  end;
  return result;
end;

-- Per-copy in-flight test of the group in T1
function in_t2_now(c : copy_t) : boolean;
begin
  if !RECHECK_HELD & t1.waited > 0 then
    return t1.in_t2[c];
  end;
  return t2.valid & t2.quad[c] = t1.quad[c];
end;

function in_t3_now(c : copy_t) : boolean;
begin
  if !RECHECK_HELD & t1.waited > 0 then
    return t1.in_t3[c];
  end;
  return t3.valid & t3.quad[c] = t1.quad[c];
end;

-- A copy compares its T1 bank only with its own T3 write. A write by the other
-- copy is not seen, which is safe only while each copy owns its banks.
function conflict(c : copy_t) : boolean;
begin
  return t1.valid & !in_t2_now(c) & !in_t3_now(c) &
         t3.valid & t3.write[c] & bank_of(t3.quad[c]) = bank_of(t1.quad[c]);
end;

function t1_holds() : boolean;
begin
  return exists c : copy_t do conflict(c) endexists;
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

-- Depth test and update of one tile
function merge(old : bounds_t; tile : tile_t) : bounds_t;
var
  result : bounds_t;
begin
  result := old;
  if tile.tzmin <= old.zmax then
    if tile.tzmin < old.zmin then
      result.zmin := tile.tzmin;
    end;
    if tile.covered & tile.tzmax < old.zmax then
      result.zmax := tile.tzmax;
    end;
  end;
  return result;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
-- -----------------------------------------------------------------------------

-- The arriving group is pair "first" (PAIRS for no group). Its copy 1 quad is
-- in pair "second" when the words are not paired, and "swap" exchanges the
-- columns when the copies do not own their banks. The depth ranges of the
-- group in T2 are chosen here, because they are used only in T2.
procedure cycle(first : 0..PAIRS; second : pair_t; swap : boolean;
                range0 : range_t; range1 : range_t);
var
  old         : array [copy_t] of bounds_t;
  updated     : array [copy_t] of bounds_t;
  tile        : tile_t;
  q           : quad_t;
  in_t2       : flags_t;
  in_t3       : flags_t;
  read_issue  : flags_t;
  read_data   : array [copy_t] of bounds_t;
  advance     : boolean;
  hold        : boolean;
  bank_reads  : array [bank_t] of 0..COPIES;
  bank_writes : array [bank_t] of 0..COPIES;
  arriving    : quads_t;
  next_t1     : stage1_t;
  next_t2     : stage2_t;
  next_t3     : stage3_t;
  next_wr     : array [copy_t] of written_t;
begin

  -- T2 compare, both copies
  undefine old;
  undefine updated;
  if t2.valid then
    assert t2.seq = 0 "group compared out of order";

    for c : copy_t do
      q := t2.quad[c];
      switch t2.source[c]
      case FROM_T3:
        assert t3.valid & t3.quad[c] = q "T3 forward without the quad's update";
        if tracked(q) then
          old[c] := t3.update[c];
        end;
      case FROM_WRITTEN:
        assert written[c].valid & written[c].quad = q
          "last-written forward without the quad's update";
        if tracked(q) then
          old[c] := written[c].update;
        end;
      case FROM_BANK:
        assert rd_valid[bank_of(q)] "compare uses rd_out without a read";
        if tracked(q) then
          old[c] := rd_out[bank_of(q)];
        end;
      end;

      if tracked(q) then
        if c = 0 then
          tile := tile_of(range0);
        else
          tile := tile_of(range1);
        end;
        assert old[c] = reference[q] "compare sees stale bounds";
        updated[c]   := merge(old[c], tile);
        reference[q] := updated[c];
      end;
    end;

    if t2.follows then
      assert t3.valid & shares_quad(t3.quad, t2.quad)
        "back-to-back group not compared in the following cycle";
    end;

    -- Sequence numbers count from the next group to compare
    if t1.valid then
      t1.seq := t1.seq - 1;
    end;
    next_seq := next_seq - 1;
  end;

  -- T1 hazard check and read
  hold := t1_holds();
  if hold then
    assert t1.waited < READ_WAIT_LIMIT "read waited too long";
  end;
  advance := t1.valid & !hold;

  undefine in_t2;
  undefine in_t3;
  undefine read_data;
  for c : copy_t do
    read_issue[c] := false;
    if t1.valid then
      in_t2[c] := in_t2_now(c);
      in_t3[c] := in_t3_now(c);
      if advance & !in_t2[c] & !in_t3[c] then
        read_issue[c] := true;
        if tracked(t1.quad[c]) then
          read_data[c] := table[t1.quad[c]];
        end;
      end;
    end;
  end;

  if OWN_BANKS & PAIRED_WORDS & t1.valid then
    assert in_t2[0] = in_t2[1] & in_t3[0] = in_t3[1] & conflict(0) = conflict(1)
      "copies of one group decide differently";
  end;

  -- One access per bank and cycle
  for b : bank_t do
    bank_reads[b]  := 0;
    bank_writes[b] := 0;
  end;
  for c : copy_t do
    if read_issue[c] then
      bank_reads[bank_of(t1.quad[c])] := bank_reads[bank_of(t1.quad[c])] + 1;
    end;
    if t3.valid & t3.write[c] then
      bank_writes[bank_of(t3.quad[c])] := bank_writes[bank_of(t3.quad[c])] + 1;
    end;
  end;
  for b : bank_t do
    assert bank_reads[b] <= 1 "two reads on one bank";
    assert bank_writes[b] <= 1 "two writes on one bank";
    assert bank_reads[b] + bank_writes[b] <= 1 "read and write on one bank";
  end;

  -- T3 write-back, both copies
  for c : copy_t do
    undefine next_wr[c];
    next_wr[c].valid := false;
    if t3.valid & t3.write[c] then
      if tracked(t3.quad[c]) then
        table[t3.quad[c]] := t3.update[c];
      end;
      if FORWARD_WRITTEN then
        next_wr[c].valid := true;
        next_wr[c].quad  := t3.quad[c];
        if tracked(t3.quad[c]) then
          next_wr[c].update := t3.update[c];
        end;
      end;
    end;
  end;
  written := next_wr;

  -- SRAM output
  for b : bank_t do
    rd_valid[b] := false;
    undefine rd_out[b];
  end;
  for c : copy_t do
    if read_issue[c] then
      rd_valid[bank_of(t1.quad[c])] := true;
      if tracked(t1.quad[c]) then
        rd_out[bank_of(t1.quad[c])] := read_data[c];
      end;
    end;
  end;

  -- Shift T2 to T3
  undefine next_t3;
  next_t3.valid := false;
  if t2.valid then
    next_t3.valid := true;
    next_t3.quad  := t2.quad;
    for c : copy_t do
      if tracked(t2.quad[c]) then
        next_t3.update[c] := updated[c];
      end;
      next_t3.write[c] := ALWAYS_WRITE;
      if !ALWAYS_WRITE & tracked(t2.quad[c]) then
        next_t3.write[c] := updated[c] != old[c];
      end;
    end;
  end;

  -- Shift T1 to T2
  undefine next_t2;
  next_t2.valid := false;
  if advance then
    next_t2.valid   := true;
    next_t2.quad    := t1.quad;
    next_t2.seq     := t1.seq;
    next_t2.follows := t1.follows;
    for c : copy_t do
      if in_t2[c] & (NEWEST_FIRST | !in_t3[c]) then
        next_t2.source[c] := FROM_T3;
      elsif in_t3[c] then
        next_t2.source[c] := FROM_WRITTEN;
      else
        next_t2.source[c] := FROM_BANK;
      end;
    end;
  end;

  -- Load T1
  if hold then
    next_t1        := t1;
    next_t1.waited := t1.waited + 1;
    if !RECHECK_HELD & t1.waited = 0 then
      next_t1.in_t2 := in_t2;
      next_t1.in_t3 := in_t3;
    end;
  else
    undefine next_t1;
    next_t1.valid := false;
    if first < PAIRS then
      for c : copy_t do
        if c = 0 then
          arriving[c] := quad_of(first, (swap ? 1 : 0));
        elsif PAIRED_WORDS then
          arriving[c] := quad_of(first, (swap ? 0 : 1));
        else
          arriving[c] := quad_of(second, (swap ? 0 : 1));
        end;
      end;
      next_t1.valid   := true;
      next_t1.quad    := arriving;
      next_t1.seq     := next_seq;
      next_t1.waited  := 0;
      next_t1.follows := false;
      if advance then
        next_t1.follows := shares_quad(t1.quad, arriving);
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
  for c : copy_t do
    undefine written[c];
    written[c].valid := false;
  end;
  clear_t1();
  clear_t2();
  clear_t3();
  next_seq := 0;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- A held T1 holds the source, so only an empty slot can arrive then. Range 0
-- is the only one offered for a copy whose T2 quad carries no depth value, to
-- avoid repeating identical steps.
ruleset first : 0..PAIRS; second : 0..SECOND_PAIRS-1; swap_index : 0..SWAPS-1;
        range0 : range_t; range1 : 0..SECOND_RANGES-1 do
  rule "cycle"
    (first = PAIRS -> (second = 0 & swap_index = 0)) &
    ((t2.valid & tracked(t2.quad[0])) | range0 = 0) &
    ((t2.valid & tracked(t2.quad[1])) | range1 = 0) &
    (first = PAIRS | !t1_holds())
  ==>
  begin
    cycle(first, second, swap_index = 1, range0, range1);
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
