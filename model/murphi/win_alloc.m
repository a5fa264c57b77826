-- Window allocator, AXI read master and frame memory of Narita-PSW at the smallest colliding size

const
  SLICES      : 2;
  FRAME_WORDS : 2;
  FRAME_ROWS  : 3;
  WIN_WORDS   : 2;
  WIN_ROWS    : 2;
  BANK_WORDS  : 2;
  BANK_ROWS   : 2;
  WINDOWS_PER_BLOCK : 2;
  BLOCKS_PER_FRAME  : 2;
  MAX_BURSTS  : 2;
  FIFO_DEPTH  : 2;

  -- Plane at word address 1 with a pitch of 3 words and a page of 4 words, so row 2
  -- (words 7 and 8) crosses a page boundary and the gap words 3 and 6 lie outside the plane.
  PLANE_BASE  : 1;
  PITCH       : 3;
  PAGE        : 4;
  ADDR_LAST   : 12;

  -- Ordering rules of the design. The checker run turns each one off in turn and expects an error.
  SOF_WAITS_CORE_IDLE : true;
  SOF_WAITS_AXI_IDLE  : true;
  SOF_INVALIDATES     : true;
  BIST_WAITS_AXI_IDLE : true;
  RESET_DROPS_READS   : true;
  SPLIT_AT_PAGE       : true;

type
  slice_t  : scalarset(SLICES);
  col_t    : 0..FRAME_WORDS-1;
  line_t   : 0..FRAME_ROWS-1;
  origin_x : 1-WIN_WORDS..FRAME_WORDS-1;
  origin_y : 1-WIN_ROWS..FRAME_ROWS-1;
  addr_t   : 0..ADDR_LAST;
  words_t  : 0..WIN_WORDS;

  pixel_t : record
    col  : col_t;
    line : line_t;
  end;

  rect_t : record
    valid : boolean;
    x0, x1 : col_t;
    y0, y1 : line_t;
  end;

  slice_state_t : enum { S_IDLE, S_REQ, S_WAIT, S_SEARCH };

  slice_rec : record
    st   : slice_state_t;
    ox   : origin_x;
    oy   : origin_y;
    left : 0..WINDOWS_PER_BLOCK;
    bank : array [0..BANK_ROWS-1] of array [0..BANK_WORDS-1] of pixel_t;
  end;

  segment_t : record
    line  : line_t;
    col   : col_t;
    words : words_t;
  end;

  fill_rec : record
    held   : rect_t;
    segs   : array [0..FIFO_DEPTH-1] of segment_t;
    count  : 0..FIFO_DEPTH;
    issued : boolean;
    orphan : boolean;
  end;

  engine_rec : record
    busy  : boolean;
    slice : slice_t;
    win   : rect_t;
    line  : line_t;
  end;

  burst_t : record
    addr  : addr_t;
    beats : words_t;
  end;

  read_queue : record
    count  : 0..MAX_BURSTS;
    bursts : array [0..MAX_BURSTS-1] of burst_t;
  end;

var
  slices   : array [slice_t] of slice_rec;
  fills    : array [slice_t] of fill_rec;
  engine   : engine_rec;

  -- master: one window request being split, one band request, the outstanding count
  win_slot : record
    full  : boolean;
    id    : slice_t;
    addr  : addr_t;
    words : words_t;
  end;
  band_slot   : boolean;
  outstanding : 0..MAX_BURSTS;

  -- memory side: bursts in flight per ID, in order within an ID
  reads    : array [slice_t] of read_queue;
  band_out : boolean;

  -- band fill
  band_busy   : boolean;
  band_orphan : boolean;

  -- source, BIST and reset
  blocks_left  : 0..BLOCKS_PER_FRAME;
  bist_pending : boolean;
  bist_run     : boolean;
  resets_left  : 0..1;

function core_idle(): boolean;
begin
  return forall s : slice_t do slices[s].st = S_IDLE end;
end;

function axi_idle(): boolean;
begin
  return !win_slot.full & !band_slot & outstanding = 0;
end;

function fetch_live(s : slice_t): boolean;
begin
  if engine.busy then
    if engine.slice = s then
      return true;
    end;
  end;
  return fills[s].count > 0;
end;

procedure invalidate_all();
begin
  for s : slice_t do
    if fetch_live(s) then
      fills[s].orphan := true;
    end;
    undefine fills[s].held;
    fills[s].held.valid := false;
  end;
  if band_busy then
    band_orphan := true;
  end;
end;

-- clipped window of a slice's current origin
function window_of(s : slice_t): rect_t;
var
  w : rect_t;
begin
  w.valid := true;
  if slices[s].ox < 0 then
    w.x0 := 0;
  else
    w.x0 := slices[s].ox;
  end;
  if slices[s].ox + WIN_WORDS - 1 > FRAME_WORDS - 1 then
    w.x1 := FRAME_WORDS - 1;
  else
    w.x1 := slices[s].ox + WIN_WORDS - 1;
  end;
  if slices[s].oy < 0 then
    w.y0 := 0;
  else
    w.y0 := slices[s].oy;
  end;
  if slices[s].oy + WIN_ROWS - 1 > FRAME_ROWS - 1 then
    w.y1 := FRAME_ROWS - 1;
  else
    w.y1 := slices[s].oy + WIN_ROWS - 1;
  end;
  return w;
end;

-- words of row y of window w that the held rectangle h lacks; words = 0 when none
function row_segment(w : rect_t; h : rect_t; y : line_t): segment_t;
var
  seg : segment_t;
  covers : boolean;
begin
  seg.line := y;
  seg.col := w.x0;
  seg.words := w.x1 - w.x0 + 1;
  covers := false;
  if h.valid then
    covers := h.y0 <= y & y <= h.y1 & h.x0 <= w.x1 & w.x0 <= h.x1;
  end;
  if covers then
    assert !(w.x0 < h.x0 & w.x1 > h.x1) "two segments on one row";
    if w.x0 < h.x0 then
      seg.words := h.x0 - w.x0;
    elsif w.x1 > h.x1 then
      seg.col := h.x1 + 1;
      seg.words := w.x1 - h.x1;
    else
      undefine seg;
      seg.words := 0;
    end;
  end;
  return seg;
end;

procedure check_window(s : slice_t);
var
  w : rect_t;
  cell : pixel_t;
begin
  w := window_of(s);
  for y := w.y0 to w.y1 do
    for x := w.x0 to w.x1 do
      cell := slices[s].bank[y % BANK_ROWS][x % BANK_WORDS];
      assert !isundefined(cell.line) "searched word was never fetched";
      assert cell.line = y & cell.col = x "searched word holds another position";
    end;
  end;
end;

procedure memory_accept(s : slice_t; addr : addr_t; beats : words_t);
var
  q : read_queue;
begin
  assert (addr % PAGE) + beats <= PAGE "burst crosses a 4 KB boundary";
  for k := 0 to beats - 1 do
    assert addr + k >= PLANE_BASE "read below the plane";
    assert (addr + k - PLANE_BASE) / PITCH < FRAME_ROWS "read below the last row";
    assert (addr + k - PLANE_BASE) % PITCH < FRAME_WORDS "read past the end of a row";
  end;
  q := reads[s];
  q.bursts[q.count].addr := addr;
  q.bursts[q.count].beats := beats;
  q.count := q.count + 1;
  reads[s] := q;
end;

procedure core_reset();
begin
  for s : slice_t do
    slices[s].st := S_IDLE;
    undefine slices[s].ox;
    undefine slices[s].oy;
    undefine slices[s].left;
    undefine fills[s];
    fills[s].held.valid := false;
    fills[s].count := 0;
    fills[s].issued := false;
    fills[s].orphan := false;
    if RESET_DROPS_READS then
      undefine reads[s];
      reads[s].count := 0;
    end;
  end;
  undefine engine;
  engine.busy := false;
  undefine win_slot;
  win_slot.full := false;
  band_slot := false;
  outstanding := 0;
  if RESET_DROPS_READS then
    band_out := false;
  end;
  band_busy := false;
  band_orphan := false;
  blocks_left := 0;
  bist_run := false;
end;

ruleset r : 0..1 do
  startstate "power-up"
    undefine slices;
    core_reset();
    undefine reads;
    for s : slice_t do
      reads[s].count := 0;
    end;
    band_out := false;
    bist_pending := false;
    resets_left := r;
  end;
end;

-- source and slices

rule "src_sof accepted"
  blocks_left = 0 & !bist_pending & !bist_run
  & (!SOF_WAITS_CORE_IDLE | core_idle())
  & (!SOF_WAITS_AXI_IDLE | axi_idle())
==>
begin
  -- A new reference frame makes every word in the banks stale, which the model shows as
  -- undefined, so a search that reuses one fails.
  for s : slice_t do
    undefine slices[s].bank;
  end;
  if SOF_INVALIDATES then
    invalidate_all();
  end;
  blocks_left := BLOCKS_PER_FRAME;
end;

ruleset s : slice_t; ox : origin_x; oy : origin_y do
  rule "block dispatched"
    blocks_left > 0 & !bist_run & slices[s].st = S_IDLE
  ==>
  begin
    blocks_left := blocks_left - 1;
    slices[s].st := S_REQ;
    slices[s].left := WINDOWS_PER_BLOCK;
    slices[s].ox := ox;
    slices[s].oy := oy;
  end;

  rule "search ends, next window"
    slices[s].st = S_SEARCH & slices[s].left > 1
  ==>
  begin
    check_window(s);
    slices[s].left := slices[s].left - 1;
    slices[s].st := S_REQ;
    slices[s].ox := ox;
    slices[s].oy := oy;
  end;
end;

ruleset s : slice_t do
  rule "search ends, result out"
    slices[s].st = S_SEARCH & slices[s].left = 1
  ==>
  begin
    check_window(s);
    slices[s].st := S_IDLE;
    undefine slices[s].ox;
    undefine slices[s].oy;
    undefine slices[s].left;
  end;
end;

-- allocator

ruleset s : slice_t do
  rule "wreq accepted"
    slices[s].st = S_REQ & !engine.busy & !bist_run
  ==>
  begin
    assert fills[s].count = 0 & !fills[s].issued "request while one is outstanding";
    engine.busy := true;
    engine.slice := s;
    engine.win := window_of(s);
    engine.line := engine.win.y0;
    slices[s].st := S_WAIT;
    fills[s].orphan := false;
  end;
end;

function engine_row_words(): words_t;
var
  seg : segment_t;
begin
  if !engine.busy then
    return 0;
  end;
  seg := row_segment(engine.win, fills[engine.slice].held, engine.line);
  return seg.words;
end;

procedure engine_advance();
var
  s : slice_t;
begin
  s := engine.slice;
  if engine.line = engine.win.y1 then
    fills[s].held := engine.win;
    fills[s].issued := true;
    undefine engine;
    engine.busy := false;
  else
    engine.line := engine.line + 1;
  end;
end;

rule "row already held"
  engine.busy & engine_row_words() = 0
==>
begin
  engine_advance();
end;

rule "row segment issued"
  engine.busy & !win_slot.full & fills[engine.slice].count < FIFO_DEPTH
  & engine_row_words() > 0
==>
var
  seg : segment_t;
  s : slice_t;
begin
  s := engine.slice;
  seg := row_segment(engine.win, fills[s].held, engine.line);
  fills[s].segs[fills[s].count] := seg;
  fills[s].count := fills[s].count + 1;
  win_slot.full := true;
  win_slot.id := s;
  win_slot.addr := PLANE_BASE + seg.line * PITCH + seg.col;
  win_slot.words := seg.words;
  engine_advance();
end;

ruleset s : slice_t do
  rule "wdone"
    fills[s].issued & fills[s].count = 0
  ==>
  begin
    assert slices[s].st = S_WAIT "wdone to a slice that is not waiting";
    assert reads[s].count = 0 "wdone before the last beat";
    fills[s].issued := false;
    slices[s].st := S_SEARCH;
    check_window(s);
  end;
end;

-- master

rule "window burst issued"
  win_slot.full & outstanding < MAX_BURSTS & !bist_run
==>
var
  beats : words_t;
begin
  beats := win_slot.words;
  if SPLIT_AT_PAGE & (win_slot.addr % PAGE) + beats > PAGE then
    beats := PAGE - win_slot.addr % PAGE;
  end;
  memory_accept(win_slot.id, win_slot.addr, beats);
  outstanding := outstanding + 1;
  if beats = win_slot.words then
    undefine win_slot;
    win_slot.full := false;
  else
    win_slot.addr := win_slot.addr + beats;
    win_slot.words := win_slot.words - beats;
  end;
end;

rule "band burst issued"
  band_slot & outstanding < MAX_BURSTS & !bist_run
==>
begin
  band_slot := false;
  band_out := true;
  outstanding := outstanding + 1;
end;

-- memory returns one beat of the oldest burst of any ID

ruleset s : slice_t do
  rule "window beat"
    reads[s].count > 0
  ==>
  var
    q : read_queue;
    seg : segment_t;
    addr : addr_t;
    beat : pixel_t;
  begin
    q := reads[s];
    addr := q.bursts[0].addr;
    beat.line := (addr - PLANE_BASE) / PITCH;
    beat.col := (addr - PLANE_BASE) % PITCH;

    assert fills[s].count > 0 "beat with no fetch tracked for its ID";
    assert !fills[s].orphan "beat written after its held rectangle was invalidated";
    assert slices[s].st = S_WAIT "beat written to a slice that is not waiting";
    seg := fills[s].segs[0];
    assert seg.line = beat.line & seg.col = beat.col "beat tracked to the wrong word";
    slices[s].bank[seg.line % BANK_ROWS][seg.col % BANK_WORDS] := beat;

    if seg.words = 1 then
      for i := 0 to FIFO_DEPTH - 2 do
        fills[s].segs[i] := fills[s].segs[i + 1];
      end;
      undefine fills[s].segs[FIFO_DEPTH - 1];
      fills[s].count := fills[s].count - 1;
    else
      fills[s].segs[0].col := seg.col + 1;
      fills[s].segs[0].words := seg.words - 1;
    end;

    if q.bursts[0].beats = 1 then
      for i := 0 to MAX_BURSTS - 2 do
        q.bursts[i] := q.bursts[i + 1];
      end;
      undefine q.bursts[MAX_BURSTS - 1];
      q.count := q.count - 1;
      assert outstanding > 0 "last beat of a burst that was not issued";
      outstanding := outstanding - 1;
    else
      q.bursts[0].addr := addr + 1;
      q.bursts[0].beats := q.bursts[0].beats - 1;
    end;
    reads[s] := q;
  end;
end;

rule "band beat"
  band_out
==>
begin
  assert band_busy "band beat with no band read tracked";
  assert !band_orphan "band beat written after the band was invalidated";
  band_out := false;
  band_busy := false;
  assert outstanding > 0 "last beat of a burst that was not issued";
  outstanding := outstanding - 1;
end;

-- band fill, BIST and reset

rule "band row requested"
  !band_busy & !bist_run
==>
begin
  band_busy := true;
  band_slot := true;
end;

rule "BIST command captured"
  !bist_pending & !bist_run
==>
begin
  bist_pending := true;
end;

rule "BIST starts"
  bist_pending & core_idle() & (!BIST_WAITS_AXI_IDLE | axi_idle())
==>
begin
  bist_pending := false;
  bist_run := true;
  invalidate_all();
  -- the March test leaves its last background in every bank
  for s : slice_t do
    undefine slices[s].bank;
  end;
end;

rule "BIST ends"
  bist_run
==>
begin
  bist_run := false;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

-- progress

ruleset s : slice_t do
  liveness "window request completes"
    slices[s].st = S_IDLE | slices[s].st = S_SEARCH;
end;

liveness "band read completes" !band_busy;

liveness "core and port drain" core_idle() & axi_idle();
