-- -----------------------------------------------------------------------------
-- rct_pipeline.m : bank read-modify-write pipeline and drain gap
-- -----------------------------------------------------------------------------

-- One rule firing is one clk_core cycle of the ingress launch register. The
-- bank under test holds an item in its station one cycle after launch. An
-- accumulate beat and a drain command for one bank pass the same number of
-- stations, so every bank sees the timing of this one.

const
  LANES        : 4;
  DRAIN_GAP    : 5;
  GAP_PER_BEAT : false;        -- false: counted from the completing packet's last launch

  BANK         : 0;
  CONTEXTS     : 2;
  RANKS        : 2;            -- N of every chunk, P = 1
  BEATS        : 8;
  ROWS         : 2;

  GROUPS       : 16 / LANES;
  LAUNCH_PACE  : 4 / LANES;    -- cycles between launches
  DRAIN_PACE   : 4 / LANES;    -- cycles between drain commands
  SELECT       : 1;            -- read to operand select
  WRITE        : 5;            -- read to SRAM write
  LOAD         : GROUPS + 1;   -- station to return register load
  DEPTH        : GROUPS + WRITE;

type
  ctx_t     : 0..CONTEXTS-1;
  row_t     : 0..ROWS-1;
  beat_t    : 0..BEATS-1;
  group_t   : 0..GROUPS-1;
  age_t     : 0..DEPTH-1;
  sum_t     : 0..RANKS;        -- contributions held by one SRAM word
  gap_t     : 0..DRAIN_GAP;
  kind_t    : enum { EMPTY, ACCUMULATE, DRAIN };
  phase_t   : enum { OPEN, COMPLETE, DRAINING, DRAINED };

  item_t : record
    kind    : kind_t;
    ctx     : ctx_t;
    row     : row_t;
    first   : boolean;
    rdata   : sum_t;                      -- SRAM output of last cycle's read
    operand : array [group_t] of sum_t;   -- selected value, per group
  end;

  rounded_t : record
    ctx     : ctx_t;
    row     : row_t;
    value   : sum_t;
  end;

var
  -- contexts
  phase       : array [ctx_t] of phase_t;
  started     : array [ctx_t] of 0..RANKS;
  counted     : array [ctx_t] of 0..RANKS;
  since       : array [ctx_t] of gap_t;
  beat_age    : array [ctx_t] of array [beat_t] of gap_t;

  -- launch stage
  open        : boolean;
  open_ctx    : ctx_t;
  open_beat   : beat_t;
  open_first  : boolean;
  launch_hold : 0..LAUNCH_PACE-1;

  -- drain issuer
  drain_busy  : boolean;
  drain_ctx   : ctx_t;
  drain_beat  : beat_t;
  drain_hold  : 0..DRAIN_PACE-1;

  -- bank pipeline by age in cycles since the station, SRAMs, drain row
  pipe        : array [age_t] of item_t;
  sram        : array [ctx_t] of array [row_t] of array [group_t] of sum_t;
  assembly    : array [group_t] of rounded_t;

  -- reference, contributions launched into each row of this bank
  launched    : array [ctx_t] of array [row_t] of sum_t;
  bypass_seen : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure clear_item(var item : item_t);
begin
  item.kind := EMPTY;
  undefine item.ctx;
  undefine item.row;
  undefine item.first;
  undefine item.rdata;
  undefine item.operand;
end;

-- Arming leaves the old sums in the SRAM. They are undefined here, so any
-- read of them that is not replaced by +0.0 stops the run.
procedure arm(c : ctx_t);
begin
  phase[c] := OPEN;
  started[c] := 0;
  counted[c] := 0;
  undefine since[c];
  undefine beat_age[c];
  for r : row_t do
    launched[c][r] := 0;
    undefine sram[c][r];
  end;
end;

function drain_ready(c : ctx_t) : boolean;
begin
  if phase[c] != COMPLETE then
    return false;
  end;
  if GAP_PER_BEAT then
    return true;
  end;
  return since[c] = DRAIN_GAP;
end;

function any_drain_ready() : boolean;
begin
  return exists c : ctx_t do drain_ready(c) end;
end;

function in_bank(c : ctx_t) : boolean;
begin
  return exists a : age_t do pipe[a].kind != EMPTY & pipe[a].ctx = c end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for c : ctx_t do
    arm(c);
  end;
  open := false;
  undefine open_ctx;
  undefine open_beat;
  undefine open_first;
  launch_hold := 0;
  drain_busy := false;
  undefine drain_ctx;
  undefine drain_beat;
  drain_hold := 0;
  for a : age_t do
    clear_item(pipe[a]);
  end;
  undefine assembly;
  bypass_seen := false;
end;

-- -----------------------------------------------------------------------------
-- One cycle
-- -----------------------------------------------------------------------------

-- go: the launch register takes an accumulate beat, the next beat of the open
-- packet or beat 0 of a new packet of context c. credit: the drain issuer
-- holds an egress credit. pick: the context whose drain starts when the drain
-- issuer is free.

ruleset go : boolean; c : ctx_t; credit : boolean; pick : ctx_t do
rule "cycle"
  (go -> launch_hold = 0 &
         (open -> c = open_ctx) &
         (!open -> phase[c] = OPEN & started[c] < RANKS)) &
  (!go -> c = 0) &
  ((!drain_busy & any_drain_ready()) -> drain_ready(pick)) &
  ((drain_busy | !any_drain_ready()) -> pick = 0)
==>
var
  acc_valid   : boolean;
  acc_ctx     : ctx_t;
  acc_beat    : beat_t;
  acc_first   : boolean;
  drn_valid   : boolean;
  drn_ctx     : ctx_t;
  drn_beat    : beat_t;
  age         : age_t;
  write_valid : array [group_t] of boolean;
  write_ctx   : array [group_t] of ctx_t;
  write_row   : array [group_t] of row_t;
  write_value : array [group_t] of sum_t;
  station     : item_t;
begin

  -- accumulate launch
  acc_valid := go;
  if go then
    if !open then
      open := true;
      open_ctx := c;
      open_beat := 0;
      open_first := started[c] = 0;
      started[c] := started[c] + 1;
      undefine beat_age[c];
    end;
    acc_ctx := open_ctx;
    acc_beat := open_beat;
    acc_first := open_first;
  else
    undefine acc_ctx;
    undefine acc_beat;
    undefine acc_first;
  end;

  -- drain issue, beats 0 to 7 in order
  if !drain_busy & any_drain_ready() then
    drain_busy := true;
    drain_ctx := pick;
    drain_beat := 0;
    phase[pick] := DRAINING;
  end;
  drn_valid := false;
  undefine drn_ctx;
  undefine drn_beat;
  if drain_busy & drain_hold = 0 & credit then
    drn_valid := true;
    if GAP_PER_BEAT then
      drn_valid := !isundefined(beat_age[drain_ctx][drain_beat]) &
                   beat_age[drain_ctx][drain_beat] = DRAIN_GAP;
    end;
    -- skip the bank that takes the accumulate beat
    if drn_valid & acc_valid then
      if acc_beat % 4 = drain_beat % 4 then
        drn_valid := false;
        cover "drain skipped for an accumulate beat" true;
      end;
    end;
    if drn_valid then
      drn_ctx := drain_ctx;
      drn_beat := drain_beat;
    end;
  end;

  -- bank writes presented this cycle
  for g : group_t do
    age := g + WRITE;
    write_valid[g] := pipe[age].kind = ACCUMULATE;
    if write_valid[g] then
      write_ctx[g] := pipe[age].ctx;
      write_row[g] := pipe[age].row;
      write_value[g] := pipe[age].operand[g] + 1;
    else
      undefine write_ctx[g];
      undefine write_row[g];
      undefine write_value[g];
    end;
  end;

  -- The return register takes the row whose last group was selected in the
  -- previous cycle, before this cycle's selects overwrite the drain row.
  if pipe[LOAD].kind = DRAIN then
    for g : group_t do
      assert "drain row mixes two drains"
        !isundefined(assembly[g].ctx) &
        assembly[g].ctx = pipe[LOAD].ctx & assembly[g].row = pipe[LOAD].row;
      assert "drain row lost a contribution"
        assembly[g].value = RANKS;
    end;
    undefine assembly;
  end;

  -- bank operand select, SRAM data or bypass, +0.0 on first arrival
  for g : group_t do
    age := g + SELECT;
    if pipe[age].kind = ACCUMULATE then
      if pipe[age].first then
        pipe[age].operand[g] := 0;
      else
        assert "accumulate operand is unknown" !isundefined(pipe[age].rdata);
        pipe[age].operand[g] := pipe[age].rdata;
      end;
    elsif pipe[age].kind = DRAIN then
      assert "drain operand is unknown" !isundefined(pipe[age].rdata);
      assert "drain read misses a contribution"
        pipe[age].rdata = launched[pipe[age].ctx][pipe[age].row];
      assert "drain before every contribution was launched"
        launched[pipe[age].ctx][pipe[age].row] = RANKS;
      assembly[g].ctx := pipe[age].ctx;
      assembly[g].row := pipe[age].row;
      assembly[g].value := pipe[age].rdata;
    end;
    undefine pipe[age].rdata;
  end;

  -- SRAM reads. A word written in the same cycle reads as X, so the bypass
  -- takes the value being written.
  for g : group_t do
    if pipe[g].kind = DRAIN | (pipe[g].kind = ACCUMULATE & !pipe[g].first) then
      if write_valid[g] & write_ctx[g] = pipe[g].ctx & write_row[g] = pipe[g].row then
        pipe[g].rdata := write_value[g];
        bypass_seen := true;
      elsif isundefined(sram[pipe[g].ctx][pipe[g].row][g]) then
        undefine pipe[g].rdata;
      else
        pipe[g].rdata := sram[pipe[g].ctx][pipe[g].row][g];
      end;
    end;
  end;

  -- bank SRAM writes
  for g : group_t do
    if write_valid[g] then
      sram[write_ctx[g]][write_row[g]][g] := write_value[g];
      undefine pipe[g + WRITE].operand[g];
    end;
  end;

  -- bank one cycle on, then the station takes this bank's launched items
  for a := DEPTH - 1 to 1 by -1 do
    pipe[a] := pipe[a - 1];
  end;
  clear_item(station);
  if acc_valid & acc_beat % 4 = BANK then
    station.kind := ACCUMULATE;
    station.ctx := acc_ctx;
    station.row := acc_beat / 4;
    station.first := acc_first;
    launched[acc_ctx][acc_beat / 4] := launched[acc_ctx][acc_beat / 4] + 1;
  end;
  if drn_valid & drn_beat % 4 = BANK then
    assert "accumulate and drain reach the bank in one cycle" station.kind = EMPTY;
    station.kind := DRAIN;
    station.ctx := drn_ctx;
    station.row := drn_beat / 4;
    station.first := false;
  end;
  pipe[0] := station;
  if station.kind = DRAIN & pipe[1].kind = ACCUMULATE then
    cover "drain one cycle after an accumulate beat" true;
  end;
  if station.kind = ACCUMULATE & pipe[1].kind = DRAIN then
    cover "accumulate beat one cycle after a drain" true;
  end;

  -- gap counters, saturating at the gap
  for x : ctx_t do
    if !isundefined(since[x]) & since[x] < DRAIN_GAP then
      since[x] := since[x] + 1;
    end;
    for b : beat_t do
      if !isundefined(beat_age[x][b]) & beat_age[x][b] < DRAIN_GAP then
        beat_age[x][b] := beat_age[x][b] + 1;
      end;
    end;
  end;

  -- launch bookkeeping, a packet counts at its last slot
  if acc_valid then
    if GAP_PER_BEAT then
      beat_age[acc_ctx][acc_beat] := 1;
      if acc_beat = 0 & started[acc_ctx] = RANKS then
        phase[acc_ctx] := COMPLETE;
      end;
    end;
    if acc_beat = BEATS - 1 then
      open := false;
      undefine open_ctx;
      undefine open_beat;
      undefine open_first;
      counted[acc_ctx] := counted[acc_ctx] + 1;
      if !GAP_PER_BEAT & counted[acc_ctx] = RANKS then
        phase[acc_ctx] := COMPLETE;
        since[acc_ctx] := 1;
      end;
    else
      open_beat := open_beat + 1;
    end;
    launch_hold := LAUNCH_PACE - 1;
  elsif launch_hold > 0 then
    launch_hold := launch_hold - 1;
  end;

  -- drain bookkeeping
  if drn_valid then
    drain_hold := DRAIN_PACE - 1;
    if drain_beat = BEATS - 1 then
      phase[drain_ctx] := DRAINED;
      drain_busy := false;
      undefine drain_ctx;
      undefine drain_beat;
    else
      drain_beat := drain_beat + 1;
    end;
  elsif drain_hold > 0 then
    drain_hold := drain_hold - 1;
  end;

  -- a drained context is armed again once its reads have left the bank
  for x : ctx_t do
    if phase[x] = DRAINED & !in_bank(x) then
      arm(x);
    end;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "add lanes taken by two beats"
  forall a : age_t do forall b : age_t do
    (a < b & pipe[a].kind = ACCUMULATE & pipe[b].kind = ACCUMULATE) -> b - a >= GROUPS
  end end;

invariant "read to write exceeds seven cycles"
  WRITE <= 7;

invariant "bypass taken with the gap counted from the last launch"
  GAP_PER_BEAT | !bypass_seen;

cover "bypass taken"
  !GAP_PER_BEAT | bypass_seen;

liveness "every context drains"
  forall x : ctx_t do phase[x] = OPEN & started[x] = 0 end & !open & !drain_busy;
