-- Ring and counter read-modify-write pipeline

const
  ROWS: 3;            -- rows of a plane (256)
  SLOTS: 4;           -- ring slots (16); windows 1, 2 and 4 stand for 4, 8 and 16
  WINDOWS: 3;
  CHAIN_SHIFTS: 6;    -- output chain positions (24)
  OUT_GAP: 4;         -- step slots between output steps (13)
  ROW0_GAP: 4;        -- step slots between steps of row 0
  ISSUE_EDGE: 0;      -- steps issue on even edges

  -- Edges after the issue edge E
  RING_READ: 1;
  COUNTER_READ: 4;
  UPDATE: 6;
  RING_WRITE: 6;
  COUNTER_WRITE: 7;
  LAST_AGE: 7;

type
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  window_t: 0..WINDOWS-1;
  age_t: 1..LAST_AGE;
  bit_t: 0..1;
  count_t: 0..SLOTS;
  planes_t: 0..SLOTS;           -- planes since the restart, saturating
  phase_t: 0..SLOTS-1;          -- window offset q
  back_t: 0..SLOTS-1;           -- history index: plane p-1-k

  stage_t: record
    busy: boolean;
    row: row_t;
    slot: slot_t;
    planes: planes_t;
    out: boolean;
    bit: bit_t;
    leave: array [window_t] of bit_t;
    count: array [window_t] of count_t;
    -- ghost values from the planes as issued
    expect_leave: array [window_t] of bit_t;
    expect_before: array [window_t] of count_t;
    expect_after: array [window_t] of count_t;
  end;

var
  edge: 0..1;
  pipe: array [age_t] of stage_t;
  ring: array [slot_t] of array [row_t] of bit_t;
  counter: array [row_t] of array [window_t] of count_t;
  chain_left: 0..CHAIN_SHIFTS;

  -- sequencer
  started: boolean;
  row: row_t;
  slot: slot_t;
  planes: planes_t;
  phase: phase_t;
  out_age: 0..OUT_GAP;
  row0_age: 0..ROW0_GAP;

  -- ghost: bit of plane p-1-k of each row since the restart
  history: array [row_t] of array [back_t] of bit_t;

  -- Only the watched row carries data; the others stay 0. Every row is
  -- watched in some run, so a mix-up of any two rows or planes shows.
  watched: row_t;


function window_size(w: window_t): count_t;
begin
  if w = 0 then return 1; elsif w = 1 then return 2; else return 4; endif;
end;

function out_phase(q: phase_t): phase_t;
begin
  if q < SLOTS / 2 then return 2 * q; else return 2 * SLOTS - 1 - 2 * q; endif;
end;

function older(s: slot_t; back: count_t): slot_t;
begin
  return (s + SLOTS - (back % SLOTS)) % SLOTS;
end;

function may_issue(r: row_t; q: phase_t): boolean;
begin
  return (r != 0 | row0_age >= ROW0_GAP) & (out_phase(q) != r | out_age >= OUT_GAP);
end;

procedure copy_bit(var target: bit_t; source: bit_t);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;


-- Issue a step of row r in the current plane with pixel bit b
procedure issue(r: row_t; b: bit_t);
var
  s: stage_t;
  size: count_t;
  sum: count_t;
begin
  undefine s;
  s.busy := true;
  s.row := r;
  s.slot := slot;
  s.planes := planes;
  s.out := out_phase(phase) = r;
  s.bit := b;

  -- compute the window sums from the ghost history
  for w: window_t do
    size := window_size(w);
    sum := b;
    for k: back_t do
      if k < size - 1 & k < planes then sum := sum + history[r][k]; endif;
    endfor;
    s.expect_after[w] := sum;
    if planes >= size then
      s.expect_leave[w] := history[r][size - 1];
    else
      s.expect_leave[w] := 0;
    endif;
    s.expect_before[w] := sum - b + s.expect_leave[w];
  endfor;

  -- shift the row's history
  for k: back_t do
    if k < SLOTS - 1 then
      copy_bit(history[r][SLOTS - 1 - k], history[r][SLOTS - 2 - k]);
    endif;
  endfor;
  history[r][0] := b;

  pipe[1] := s;
  if s.out then out_age := 0; endif;
  if r = 0 then row0_age := 0; endif;
  row := r;
  started := true;
end;

procedure begin_plane(restart: boolean);
begin
  slot := (slot + 1) % SLOTS;
  if restart then
    planes := 0;
    phase := 0;
    undefine history;
  else
    if planes < SLOTS then planes := planes + 1; endif;
    phase := (phase + 1) % SLOTS;
  endif;
end;


-- One clock edge: the stages of every step in flight act, then the pipeline shifts
procedure clock_edge();
var
  ring_read: array [slot_t] of boolean;
  ring_write: array [slot_t] of boolean;
  counter_read: boolean;
  counter_write: boolean;
  load: boolean;
  read_slot: slot_t;
begin
  for s: slot_t do ring_read[s] := false; ring_write[s] := false; endfor;
  counter_read := false;
  counter_write := false;
  load := false;

  for a: age_t do
    if pipe[a].busy then
      alias st: pipe[a] do

      if a = RING_READ then
        for w: window_t do
          if st.planes >= window_size(w) then
            read_slot := older(st.slot, window_size(w));
            ring_read[read_slot] := true;
            assert !isundefined(ring[read_slot][st.row]) "ring read of a slot never written";
            st.leave[w] := ring[read_slot][st.row];
            assert st.leave[w] = st.expect_leave[w] "ring slot overwritten before it was read";
          else
            st.leave[w] := 0;
          endif;
        endfor;
      endif;

      if a = COUNTER_READ then
        counter_read := true;
        for w: window_t do
          if st.planes = 0 then
            st.count[w] := 0;
          else
            assert !isundefined(counter[st.row][w]) "counter read of a row never written";
            st.count[w] := counter[st.row][w];
            assert st.count[w] = st.expect_before[w] "counter read missed the last write of its row";
          endif;
        endfor;
      endif;

      if a = RING_WRITE then
        ring_write[st.slot] := true;
        ring[st.slot][st.row] := st.bit;
      endif;

      if a = UPDATE then
        for w: window_t do
          st.count[w] := st.count[w] + st.bit - st.leave[w];
        endfor;
      endif;

      if a = COUNTER_WRITE then
        counter_write := true;
        for w: window_t do
          assert st.count[w] = st.expect_after[w] "count differs from the window sum";
          counter[st.row][w] := st.count[w];
        endfor;
        load := st.out;
      endif;

      endalias;
    endif;
  endfor;

  for s: slot_t do
    assert !(ring_read[s] & ring_write[s]) "ring macro read and written on one edge";
  endfor;
  assert !(counter_read & counter_write) "counter macro read and written on one edge";

  -- load the output chain at E+7, then shift it on each edge
  if load then
    assert chain_left = 0 "output chain loaded before its last shift";
    chain_left := CHAIN_SHIFTS;
  elsif chain_left > 0 then
    chain_left := chain_left - 1;
  endif;

  for a: age_t do
    if a < LAST_AGE then
      pipe[LAST_AGE - a + 1] := pipe[LAST_AGE - a];
    endif;
  endfor;
  undefine pipe[1];
  pipe[1].busy := false;

  -- advance the step slot ages once a slot, ahead of the next issue edge
  if edge != ISSUE_EDGE then
    if out_age < OUT_GAP then out_age := out_age + 1; endif;
    if row0_age < ROW0_GAP then row0_age := row0_age + 1; endif;
  endif;
  edge := 1 - edge;
end;


ruleset w: row_t do
startstate "reset"
begin
  watched := w;
  edge := 0;
  undefine pipe;
  for a: age_t do pipe[a].busy := false; endfor;
  undefine ring;
  undefine counter;
  chain_left := 0;
  started := false;
  row := 0;
  slot := 0;
  planes := 0;
  phase := 0;
  out_age := OUT_GAP;
  row0_age := ROW0_GAP;
  undefine history;
end;
endruleset;

rule "edge without a step"
  true
==>
begin
  clock_edge();
end;

ruleset b: bit_t do

  rule "step the next row"
    edge = ISSUE_EDGE & started & row < ROWS - 1 & may_issue(row + 1, phase)
    & (row + 1 = watched | b = 0)
  ==>
  begin
    clock_edge();
    issue(row + 1, b);
  end;

  rule "step the next plane"
    edge = ISSUE_EDGE & started & row = ROWS - 1 & may_issue(0, (phase + 1) % SLOTS)
    & (watched = 0 | b = 0)
  ==>
  begin
    clock_edge();
    begin_plane(false);
    issue(0, b);
  end;

  rule "step a restart plane"
    edge = ISSUE_EDGE & may_issue(0, 0) & (watched = 0 | b = 0)
  ==>
  begin
    clock_edge();
    begin_plane(true);
    issue(0, b);
  end;

endruleset;

liveness "steps keep issuing"
  pipe[1].busy;
