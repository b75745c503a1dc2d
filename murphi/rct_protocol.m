-- -----------------------------------------------------------------------------
-- rct_protocol.m : context, bitmap and completion message model
-- -----------------------------------------------------------------------------

-- One rule firing is one clk_core cycle. A packet is reduced to its header
-- and one launch event that stands for its last launch slot, and headers may
-- arrive in consecutive cycles. The header decision keeps the five cycles of
-- the specification: match, flag, bitmap read, test, bitmap write. Sums land
-- when the last slot is launched and a drain command reads its row when it is
-- issued, because the bank pipeline and the drain gap are checked by the
-- pipeline model.

const
  CONTEXTS     : 2;
  CHUNKS       : 2;
  RANKS        : 2;      -- largest N
  SLOTS        : 1;      -- largest P
  DRAIN_BEATS  : 2;      -- drain commands per slot
  LAUNCH_DEPTH : 3;      -- accepted packets whose last slot is not launched
  EGR_DEPTH    : 2;
  CPLQ_DEPTH   : 1;
  SIZES        : 4;      -- arm sizes offered by software

  FLAG_CYCLE      : 3;      -- cycle in which the bitmap-valid flag is sampled
  RECHECK_AT_TEST : true;   -- false: the test accepts for a context that left armed

type
  ctx_t     : scalarset(CONTEXTS);
  chunk_t   : scalarset(CHUNKS);
  rank_t    : 0..RANKS-1;
  slot_t    : 0..SLOTS;          -- slot SLOTS is out of range for every chunk
  row_t     : 0..SLOTS-1;
  n_t       : 1..RANKS+1;
  p_t       : 1..SLOTS+1;
  count_t   : 0..RANKS*SLOTS;
  beat_t    : 0..SLOTS*DRAIN_BEATS-1;
  size_t    : 0..SIZES-1;
  stages_t  : 0..4;
  state_t   : enum { IDLE, ARMED, DRAINING, POSTING };
  status_t  : enum { DONE, ABORTED, MALFORMED };
  event_t   : enum { NOTHING, HEADER, LAUNCH, SHORT, POP, POST, POP_POST };
  command_t : enum { NONE, ARM, ABORT };
  word_t    : array [rank_t] of boolean;

  context_t : record
    state    : state_t;
    chunk    : chunk_t;
    n        : n_t;
    p        : p_t;
    count    : count_t;
    status   : status_t;
    flag     : array [row_t] of boolean;   -- bitmap-valid flags
    bitmap   : array [row_t] of word_t;    -- bitmap SRAM words
    sums     : array [row_t] of word_t;    -- ranks summed into the slot's rows
    accepted : array [row_t] of word_t;    -- reference: ranks accepted
    streamed : 0..SLOTS*DRAIN_BEATS;       -- reference: beats accepted on eg_
  end;

  lookup_t : record
    valid : boolean;
    ctx   : ctx_t;
    rank  : rank_t;
    slot  : row_t;
    stale : boolean;                       -- reference: context armed again
    flag  : boolean;
    rdata : word_t;
  end;

  write_t : record
    valid : boolean;
    ctx   : ctx_t;
    rank  : rank_t;
    slot  : row_t;
    whole : boolean;                       -- flag was clear: whole-word write
    word  : word_t;
    live  : boolean;                       -- its context still claims it
  end;

  launch_t : record
    ctx   : ctx_t;
    rank  : rank_t;
    slot  : row_t;
    first : boolean;
    live  : boolean;
  end;

  return_t : record
    ctx    : ctx_t;
    nodata : boolean;
    beat   : beat_t;
    last   : boolean;
    status : status_t;
  end;

  cpl_t : record
    ctx    : ctx_t;
    status : status_t;
  end;

  input_t : record
    event   : event_t;
    chunk   : chunk_t;
    rank    : rank_t;
    slot    : slot_t;
    command : command_t;
    ctx     : ctx_t;
    arm     : chunk_t;
    size    : size_t;
  end;

var
  context     : array [ctx_t] of context_t;

  -- header decision after the chunk ID match (cycles 2 to 5)
  flagging    : lookup_t;
  reading     : lookup_t;
  testing     : lookup_t;
  writing     : write_t;
  written     : write_t;                   -- bitmap write of the previous cycle

  launch      : array [0..LAUNCH_DEPTH-1] of launch_t;
  launch_count: 0..LAUNCH_DEPTH;

  -- drain issuer
  drain_busy  : boolean;
  drain_ctx   : ctx_t;
  drain_beat  : beat_t;
  credits     : 0..EGR_DEPTH;

  -- egress
  fifo        : array [0..EGR_DEPTH-1] of return_t;
  fifo_count  : 0..EGR_DEPTH;
  cplq        : array [0..CPLQ_DEPTH-1] of cpl_t;
  cplq_count  : 0..CPLQ_DEPTH;
  stream_open : boolean;
  stream_ctx  : ctx_t;
  stream_next : beat_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure retire(c : ctx_t);
begin
  context[c].state := IDLE;
  undefine context[c].chunk;
  undefine context[c].n;
  undefine context[c].p;
  undefine context[c].count;
  undefine context[c].status;
  undefine context[c].flag;
  undefine context[c].bitmap;
  undefine context[c].sums;
  undefine context[c].accepted;
  undefine context[c].streamed;
end;

procedure clear_lookup(var stage : lookup_t);
begin
  stage.valid := false;
  undefine stage.ctx;
  undefine stage.rank;
  undefine stage.slot;
  undefine stage.stale;
  undefine stage.flag;
  undefine stage.rdata;
end;

procedure clear_write(var stage : write_t);
begin
  stage.valid := false;
  undefine stage.ctx;
  undefine stage.rank;
  undefine stage.slot;
  undefine stage.whole;
  undefine stage.word;
  undefine stage.live;
end;

procedure mark_stale(var stage : lookup_t; c : ctx_t);
begin
  if stage.valid then
    if stage.ctx = c then
      stage.stale := true;
    end;
  end;
end;

-- accepted at the bitmap test, still claimed by its context and not yet
-- through the last launch slot
function claimed(c : ctx_t) : boolean;
begin
  return (writing.valid & writing.ctx = c & writing.live) |
         (exists i : 0..LAUNCH_DEPTH-1 do
            i < launch_count & launch[i].ctx = c & launch[i].live end);
end;

-- A context that leaves the armed state gives up its accepted packets at
-- once. Their last launch slots then land in no context.
procedure release(c : ctx_t; var decided : write_t);
begin
  if decided.valid & decided.ctx = c then
    decided.live := false;
  end;
  for i : 0..LAUNCH_DEPTH-1 do
    if i < launch_count then
      if launch[i].ctx = c then
        launch[i].live := false;
        undefine launch[i].rank;
        undefine launch[i].slot;
        undefine launch[i].first;
      end;
    end;
  end;
end;

function returning(c : ctx_t) : boolean;
begin
  return (exists i : 0..EGR_DEPTH-1 do i < fifo_count & fifo[i].ctx = c end) |
         (exists i : 0..CPLQ_DEPTH-1 do i < cplq_count & cplq[i].ctx = c end) |
         (drain_busy & drain_ctx = c);
end;

function drain_eligible(c : ctx_t) : boolean;
begin
  return context[c].state = DRAINING &
         (context[c].status = DONE | !(writing.valid & writing.ctx = c));
end;

function in_flight() : stages_t;
var
  total : stages_t;
begin
  total := 0;
  if flagging.valid then total := total + 1; end;
  if reading.valid then total := total + 1; end;
  if testing.valid then total := total + 1; end;
  if writing.valid then total := total + 1; end;
  return total;
end;

function full_word(n : n_t) : word_t;
var
  word : word_t;
begin
  for r : rank_t do
    word[r] := r < n;
  end;
  return word;
end;

-- -----------------------------------------------------------------------------
-- One cycle
-- -----------------------------------------------------------------------------

procedure cycle(input : input_t);
var
  old      : array [ctx_t] of state_t;
  head     : launch_t;
  entry    : return_t;
  hit      : boolean;
  hit_ctx  : ctx_t;
  c        : ctx_t;
  r        : rank_t;
  s        : row_t;
  n        : n_t;
  p        : p_t;
  flag     : boolean;
  word     : word_t;
  decided  : write_t;
begin
  for x : ctx_t do
    old[x] := context[x].state;
  end;

  -- drain issuer, one command and one egress credit per cycle
  if drain_busy & credits > 0 then
    c := drain_ctx;
    assert "drain command for a context that is not draining" old[c] = DRAINING;
    entry.ctx := c;
    entry.status := context[c].status;
    if context[c].status = DONE then
      assert "drain starts before every packet is launched" !claimed(c);
      s := drain_beat / DRAIN_BEATS;
      assert "drain reads a row that holds no sum"
        !isundefined(context[c].sums[s][0]);
      assert "drained row differs from the accepted ranks"
        context[c].sums[s] = context[c].accepted[s] &
        context[c].sums[s] = full_word(context[c].n);
      entry.nodata := false;
      entry.beat := drain_beat;
      entry.last := drain_beat = context[c].p * DRAIN_BEATS - 1;
      if !entry.last then
        drain_beat := drain_beat + 1;
      end;
    else
      assert "completion without data before a header is written"
        !(writing.valid & writing.ctx = c);
      entry.nodata := true;
      undefine entry.beat;
      entry.last := true;
    end;
    fifo[fifo_count] := entry;
    fifo_count := fifo_count + 1;
    credits := credits - 1;
    if entry.last then
      context[c].state := POSTING;
      drain_busy := false;
      undefine drain_ctx;
      undefine drain_beat;
    end;
  end;

  -- completion accepted on cpl_, the context returns to idle
  if (input.event = POST | input.event = POP_POST) & cplq_count > 0 then
    c := cplq[0].ctx;
    assert "completion posted for a context that is not posting"
      context[c].state = POSTING;
    if cplq[0].status = DONE then
      assert "completion posted before the last data beat"
        context[c].streamed = context[c].p * DRAIN_BEATS;
    else
      assert "data streamed for a completion without data"
        context[c].streamed = 0;
    end;
    for i : 0..CPLQ_DEPTH-1 do
      if i > 0 then
        cplq[i - 1] := cplq[i];
      end;
    end;
    cplq_count := cplq_count - 1;
    undefine cplq[cplq_count];
    retire(c);
  end;

  -- egress FIFO head leaves, a completion only into a free queue entry
  if (input.event = POP | input.event = POP_POST) & fifo_count > 0 then
    if !fifo[0].last | cplq_count < CPLQ_DEPTH then
      entry := fifo[0];
      c := entry.ctx;
      if entry.nodata then
        assert "completion without data inside a chunk" !stream_open;
      else
        assert "egress beat for a context that is not streaming"
          context[c].state = DRAINING | context[c].state = POSTING;
        if stream_open then
          assert "egress beats of two chunks interleave"
            stream_ctx = c & stream_next = entry.beat;
        else
          assert "chunk does not start with beat 0" entry.beat = 0;
        end;
        context[c].streamed := context[c].streamed + 1;
        if entry.last then
          stream_open := false;
          undefine stream_ctx;
          undefine stream_next;
        else
          stream_open := true;
          stream_ctx := c;
          stream_next := entry.beat + 1;
        end;
      end;
      if entry.last then
        cplq[cplq_count].ctx := c;
        cplq[cplq_count].status := entry.status;
        cplq_count := cplq_count + 1;
      end;
      for i : 0..EGR_DEPTH-1 do
        if i > 0 then
          fifo[i - 1] := fifo[i];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
      credits := credits + 1;
    end;
  end;

  -- last launch slot of the oldest accepted packet
  if (input.event = LAUNCH | input.event = SHORT) & launch_count > 0 then
    head := launch[0];
    c := head.ctx;
    if !head.live then
      cover "packet given up by its context reaches its last launch slot" true;
      cover "packet given up by its context ends after the context is armed again"
        old[c] = ARMED;
    elsif input.event = LAUNCH then
      assert "launch for a context that has completed" old[c] = ARMED;
      s := head.slot;
      r := head.rank;
      if head.first then
        assert "first arrival restarts a row that holds sums"
          isundefined(context[c].sums[s][0]);
        for x : rank_t do
          context[c].sums[s][x] := x = r;
        end;
      else
        assert "sum added to a row without its first arrival"
          !isundefined(context[c].sums[s][0]);
        assert "packet summed twice" !context[c].sums[s][r];
        context[c].sums[s][r] := true;
      end;
      context[c].count := context[c].count + 1;
      if context[c].count = context[c].n * context[c].p then
        context[c].state := DRAINING;
        context[c].status := DONE;
      end;
    else
      -- length error, partial sums and the context aborted
      assert "launch for a context that has completed" old[c] = ARMED;
      s := head.slot;
      undefine context[c].sums[s];
      context[c].state := DRAINING;
      context[c].status := MALFORMED;
    end;
    for i : 0..LAUNCH_DEPTH-1 do
      if i > 0 then
        launch[i - 1] := launch[i];
      end;
    end;
    launch_count := launch_count - 1;
    undefine launch[launch_count];
  end;

  -- bitmap-valid flag sampled in cycle 2 or 3
  if FLAG_CYCLE = 2 & flagging.valid then
    if old[flagging.ctx] != IDLE then
      flagging.flag := context[flagging.ctx].flag[flagging.slot];
    end;
  end;
  if FLAG_CYCLE = 3 & reading.valid then
    if old[reading.ctx] != IDLE then
      reading.flag := context[reading.ctx].flag[reading.slot];
    end;
  end;

  -- Cycle 3 bitmap read, skipped while the flag is clear. The word reads as
  -- X when the write stage writes it in the same cycle.
  if reading.valid then
    c := reading.ctx;
    s := reading.slot;
    undefine reading.rdata;
    if !isundefined(reading.flag) then
      if reading.flag then
        reading.rdata := context[c].bitmap[s];
      end;
    end;
    if writing.valid then
      if writing.ctx = c & writing.slot = s then
        undefine reading.rdata;
      end;
    end;
  end;

  -- Cycle 4 test. The header is dropped if its context left the armed state
  -- since the match. A word written in this cycle or the previous one comes
  -- from the write stage or the write history, and counts as flag set.
  clear_write(decided);
  if testing.valid then
    c := testing.ctx;
    s := testing.slot;
    r := testing.rank;
    if old[c] != ARMED then
      cover "header dropped at the test, its context left armed" true;
    end;
    if old[c] = ARMED | (!RECHECK_AT_TEST & context[c].state != IDLE) then
      assert "header accepted into a later arming" !testing.stale;
      if writing.valid & writing.ctx = c & writing.slot = s then
        cover "header tested against the write of the header one cycle ahead" true;
        flag := true;
        word := writing.word;
      elsif written.valid & written.ctx = c & written.slot = s then
        cover "header tested against the write of the header two cycles ahead" true;
        flag := true;
        word := written.word;
      else
        flag := testing.flag;
        if flag then
          assert "bitmap test reads an unknown word" !isundefined(testing.rdata[0]);
          word := testing.rdata;
        else
          for x : rank_t do
            word[x] := false;
          end;
        end;
      end;
      if word[r] then
        assert "new packet dropped as a duplicate" context[c].accepted[s][r];
      else
        assert "duplicate packet accepted" !context[c].accepted[s][r];
        context[c].accepted[s][r] := true;
        word[r] := true;
        decided.valid := true;
        decided.ctx := c;
        decided.rank := r;
        decided.slot := s;
        decided.whole := !flag;
        decided.word := word;
        decided.live := true;
      end;
    end;
  end;

  -- cycle 5 bitmap write, then the decision passes to the launch stage
  if writing.valid then
    c := writing.ctx;
    s := writing.slot;
    r := writing.rank;
    if writing.whole then
      for x : rank_t do
        context[c].bitmap[s][x] := x = r;
      end;
      context[c].flag[s] := true;
    else
      context[c].bitmap[s][r] := true;
    end;
    launch[launch_count].ctx := c;
    launch[launch_count].live := writing.live;
    if writing.live then
      launch[launch_count].rank := r;
      launch[launch_count].slot := s;
      launch[launch_count].first := writing.whole;
    end;
    launch_count := launch_count + 1;
  end;

  -- chunk ID match over armed contexts, then the N and P checks
  hit := false;
  if input.event = HEADER then
    for x : ctx_t do
      if old[x] = ARMED then
        if context[x].chunk = input.chunk then
          assert "chunk ID armed in two contexts" !hit;
          hit := true;
          hit_ctx := x;
        end;
      end;
    end;
    if hit then
      hit := input.rank < context[hit_ctx].n & input.slot < context[hit_ctx].p;
    end;
  end;

  -- register command, decided on the state at the start of the cycle
  if input.command = ARM then
    c := input.ctx;
    switch input.size
      case 0: n := RANKS;     p := SLOTS;
      case 1: n := 1;         p := 1;
      case 2: n := RANKS + 1; p := 1;
      case 3: n := 1;         p := SLOTS + 1;
    end;
    if old[c] != IDLE then
      cover "arm refused in the cycle its context returns to idle"
        context[c].state = IDLE;
    elsif exists x : ctx_t do x != c & old[x] = ARMED & context[x].chunk = input.arm end then
      cover "arm refused, chunk ID in use" true;
    elsif n > RANKS | p > SLOTS then
      cover "arm refused, N or P out of range" true;
    else
      cover "chunk ID armed again while another context drains it"
        exists x : ctx_t do x != c & context[x].state != IDLE &
                            context[x].state != ARMED & context[x].chunk = input.arm end;
      assert "context armed with messages in flight"
        !claimed(c) & !(writing.valid & writing.ctx = c) & !returning(c) &
        !(written.valid & written.ctx = c);
      context[c].state := ARMED;
      context[c].chunk := input.arm;
      context[c].n := n;
      context[c].p := p;
      context[c].count := 0;
      for x : row_t do
        context[c].flag[x] := false;
        for y : rank_t do
          context[c].accepted[x][y] := false;
        end;
      end;
      context[c].streamed := 0;
      mark_stale(flagging, c);
      mark_stale(reading, c);
      mark_stale(testing, c);
    end;
  elsif input.command = ABORT then
    c := input.ctx;
    if old[c] = ARMED then
      cover "abort in the cycle of the last count"
        context[c].state = DRAINING & context[c].status = DONE;
      cover "abort with an accepted packet still to launch" claimed(c);
      context[c].state := DRAINING;
      context[c].status := ABORTED;
    end;
  end;

  -- a context that left the armed state in this cycle gives up its packets
  for x : ctx_t do
    if old[x] = ARMED & context[x].state != ARMED then
      release(x, decided);
    end;
  end;

  -- advance the header decision
  written := writing;
  writing := decided;
  testing := reading;
  reading := flagging;
  clear_lookup(flagging);
  if hit then
    flagging.valid := true;
    flagging.ctx := hit_ctx;
    flagging.rank := input.rank;
    flagging.slot := input.slot;
    flagging.stale := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for c : ctx_t do
    retire(c);
  end;
  clear_lookup(flagging);
  clear_lookup(reading);
  clear_lookup(testing);
  clear_write(writing);
  clear_write(written);
  undefine launch;
  launch_count := 0;
  drain_busy := false;
  undefine drain_ctx;
  undefine drain_beat;
  credits := EGR_DEPTH;
  undefine fifo;
  fifo_count := 0;
  undefine cplq;
  cplq_count := 0;
  stream_open := false;
  undefine stream_ctx;
  undefine stream_next;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

-- The drain issuer takes one eligible context at a time, in any order.
ruleset c : ctx_t do
  rule "drain issuer starts a context"
    !drain_busy & drain_eligible(c)
  ==>
  begin
    drain_busy := true;
    drain_ctx := c;
    drain_beat := 0;
  end;
end;

-- A header arrives, with nothing else in its cycle. Headers are held back
-- while the launch stage could not take them all.
ruleset k : chunk_t; r : rank_t; s : slot_t do
  rule "header"
    in_flight() + launch_count < LAUNCH_DEPTH
  ==>
  var
    input : input_t;
  begin
    undefine input;
    input.event := HEADER;
    input.chunk := k;
    input.rank := r;
    input.slot := s;
    input.command := NONE;
    cycle(input);
  end;
end;

-- A cycle with no header: a launch, an egress beat, a completion accepted,
-- or nothing.
ruleset e : event_t do
  rule "cycle"
    e != HEADER
  ==>
  var
    input : input_t;
  begin
    undefine input;
    input.event := e;
    input.command := NONE;
    cycle(input);
  end;
end;

-- A register command. It shares its cycle with nothing, a launch or a posted
-- completion, the meetings that the interface specifies.
ruleset e : event_t; c : ctx_t; k : chunk_t; size : size_t do
  rule "arm"
    e = NOTHING | e = LAUNCH | e = SHORT | e = POST
  ==>
  var
    input : input_t;
  begin
    undefine input;
    input.event := e;
    input.command := ARM;
    input.ctx := c;
    input.arm := k;
    input.size := size;
    cycle(input);
  end;
end;

ruleset e : event_t; c : ctx_t do
  rule "abort"
    e = NOTHING | e = LAUNCH | e = SHORT | e = POST
  ==>
  var
    input : input_t;
  begin
    undefine input;
    input.event := e;
    input.command := ABORT;
    input.ctx := c;
    cycle(input);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits lost or invented"
  credits + fifo_count = EGR_DEPTH;

invariant "bitmap differs from the accepted ranks"
  forall c : ctx_t do forall s : row_t do
    (context[c].state = ARMED & !(writing.valid & writing.ctx = c & writing.slot = s)) ->
      (context[c].flag[s] -> context[c].bitmap[s] = context[c].accepted[s]) &
      (!context[c].flag[s] -> forall r : rank_t do !context[c].accepted[s][r] end)
  end end;

liveness "every context can return to idle"
  forall c : ctx_t do context[c].state = IDLE end &
  launch_count = 0 & fifo_count = 0 & cplq_count = 0;
