-- Lane-to-sequencer step protocol

const
  LANES: 2;
  DEPTH: 2;            -- FIFO entries (32)
  POINTERS: 4;         -- pointer range, twice the depth (64)
  ROWS: 4;             -- rows of a plane (256)
  LOOKAHEAD: 4;        -- entries whose flags a report carries
  REPORT_SLOTS: 2;     -- step slots from a lane's state to the sequencer's view of it (3)
  SKEW: 1;             -- rows that one lane's sensor may lead the other's
  RESET_SLOTS: 4;      -- shortest reset in step slots (13 for 20 ns)
  TAINT_SLOTS: 4;      -- steps issued in the last 8 cycles leave with cleared flags
  PROGRESS_SLOTS: 4;   -- longest wait for a pop while every lane holds a row

  -- Event classes; make model checks the protocol in several runs
  LINK_LOSS: true;
  SENSOR_RESETS: true;
  CORE_RESETS: true;
  CONTROL_WRITES: true;

type
  lane_t: 0..LANES-1;
  entry_t: 0..DEPTH-1;
  pointer_t: 0..POINTERS-1;
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  tag_t: 0..1;                      -- plane tag mod 2 (ghost)
  report_index_t: 1..REPORT_SLOTS;
  reset_age_t: 0..RESET_SLOTS;
  taint_age_t: 0..TAINT_SLOTS + 1;
  lead_t: -SKEW..SKEW;
  arrival_t: 0..2;
  state_t: enum { IDLE, ALIGN, RUN };
  command_t: enum { NONE, STEP, DROP };

  entry_rec: record
    live: boolean;                  -- ghost: pushed and not yet popped
    start: boolean;
    lost: boolean;
    plane: tag_t;                   -- ghost: plane and row as the sensor sent them
    row: row_t;
    shifted: boolean;               -- ghost: an earlier row of this plane was lost on the link
  end;

  report_rec: record
    rows: pointer_t;
    rd: pointer_t;
    flush: boolean;
    start: array [entry_t] of boolean;
    lost: array [entry_t] of boolean;
  end;

  lane_rec: record
    -- sensor (ghost)
    sensor_plane: tag_t;
    sensor_row: row_t;
    sensor_shifted: boolean;
    -- resets
    srx_in_reset: boolean;
    srx_reset_age: reset_age_t;
    -- SRX side
    dropping: boolean;
    lost_pending: boolean;
    rows_in_plane: rows_t;
    wr: pointer_t;
    rd_sync: pointer_t;
    -- core side
    rd: pointer_t;
    wr_sync: pointer_t;
    fifo: array [entry_t] of entry_rec;
    command: command_t;
    report: array [report_index_t] of report_rec;
    -- sequencer
    popped: pointer_t;
    flush_seen: boolean;
  end;

var
  lanes: array [lane_t] of lane_rec;
  lead: lead_t;                     -- rows sent by lane 0 less rows sent by lane 1
  core_in_reset: boolean;
  core_reset_age: reset_age_t;

  -- sequencer
  state: state_t;
  run_written: boolean;
  roi_written: array [lane_t] of boolean;
  run_taken: boolean;
  roi_taken: array [lane_t] of boolean;
  row: row_t;

  -- ghost
  restart_plane: boolean;           -- the plane being stepped restarted the windows
  dirty: boolean;                   -- rows stepped out of line since the last restart
  taint_age: taint_age_t;           -- step slots since the oldest step that met a flushed lane issued
  popping: boolean;                 -- a step or drop issued in this slot
  stall: 0..PROGRESS_SLOTS;         -- slots without a pop while every lane holds a row


function flushing(k: lane_t): boolean;
begin
  return lanes[k].srx_in_reset | core_in_reset;
end;

function distance(high: pointer_t; low: pointer_t): pointer_t;
begin
  return (high + POINTERS - low) % POINTERS;
end;

function active(k: lane_t): boolean;
begin
  return run_taken & roi_taken[k];
end;

function change_pending(): boolean;
begin
  return run_written != run_taken | exists k: lane_t do roi_written[k] != roi_taken[k] endexists;
end;

procedure take_control();
begin
  run_taken := run_written;
  for k: lane_t do roi_taken[k] := roi_written[k]; endfor;
  if run_taken & exists k: lane_t do roi_taken[k] endexists then
    state := ALIGN;
  else
    state := IDLE;
  endif;
end;

procedure flush_lane(k: lane_t);
begin
  alias l: lanes[k] do
    l.wr := 0;
    l.rd_sync := 0;
    l.rd := 0;
    l.wr_sync := 0;
    undefine l.fifo;
    for e: entry_t do l.fifo[e].live := false; endfor;
  endalias;
end;

procedure mark_bad(k: lane_t);
begin
  lanes[k].dropping := true;
  lanes[k].lost_pending := true;
  undefine lanes[k].rows_in_plane;
end;


-- SRX side: number, drop and push one row from the sensor
procedure receive(k: lane_t);
var
  start: boolean;
begin
  alias l: lanes[k] do
    start := l.sensor_row = 0;
    if flushing(k) then return; endif;

    if start then
      if !l.dropping & l.rows_in_plane < ROWS then l.lost_pending := true; endif;
      l.dropping := false;
      l.rows_in_plane := 1;
    elsif l.dropping then
      return;
    elsif l.rows_in_plane = ROWS then
      mark_bad(k);
      return;
    else
      l.rows_in_plane := l.rows_in_plane + 1;
    endif;

    if distance(l.wr, l.rd_sync) >= DEPTH then
      mark_bad(k);
      return;
    endif;

    alias e: l.fifo[l.wr % DEPTH] do
      assert !e.live "row written over an entry not yet popped";
      e.live := true;
      e.start := start;
      e.lost := start & l.lost_pending;
      e.plane := l.sensor_plane;
      e.row := l.sensor_row;
      e.shifted := l.sensor_shifted;
    endalias;
    if start then l.lost_pending := false; endif;
    l.wr := (l.wr + 1) % POINTERS;
  endalias;
end;

procedure advance_sensor(k: lane_t; lost_on_link: boolean);
begin
  alias l: lanes[k] do
    l.sensor_row := (l.sensor_row + 1) % ROWS;
    if l.sensor_row = 0 then
      l.sensor_plane := 1 - l.sensor_plane;
      l.sensor_shifted := false;
    elsif lost_on_link then
      l.sensor_shifted := true;
    endif;
  endalias;
end;

-- Sensor in one slot: 0 sends nothing, 1 sends a row, 2 loses a row on the link
function next_lead(west: arrival_t; east: arrival_t): -SKEW-1..SKEW+1;
begin
  return lead + (west != 0 ? 1 : 0) - (east != 0 ? 1 : 0);
end;

function may_send(west: arrival_t; east: arrival_t): boolean;
begin
  return -SKEW <= next_lead(west, east) & next_lead(west, east) <= SKEW
    & (west != 2 | LINK_LOSS & !lanes[0].sensor_shifted)
    & (east != 2 | LINK_LOSS & !lanes[1].sensor_shifted);
end;

procedure sense(k: lane_t; arrival: arrival_t);
begin
  if arrival = 1 then receive(k); endif;
  if arrival != 0 then advance_sensor(k, arrival = 2); endif;
end;


-- Core side of every lane: apply the command issued one slot ago
procedure apply_commands();
var
  first: boolean;
  plane: tag_t;
  entry_row: row_t;
  out_of_line: boolean;
  explained: boolean;
begin
  first := true;
  out_of_line := false;
  explained := restart_plane;
  undefine plane;
  undefine entry_row;
  for k: lane_t do
    alias l: lanes[k] do
    if l.command != NONE then
      if flushing(k) then
        if l.command = STEP then
          explained := true;
          if isundefined(taint_age) then taint_age := 1; endif;
        endif;
      else
        alias e: l.fifo[l.rd % DEPTH] do
          assert e.live "pop of an empty FIFO entry";
          if l.command = STEP then
            if e.row != row then out_of_line := true; endif;
            if !first then
              if e.plane != plane | e.row != entry_row then out_of_line := true; endif;
            endif;
            if e.shifted then explained := true; endif;
            plane := e.plane;
            entry_row := e.row;
            first := false;
          endif;
          undefine e;
          e.live := false;
        endalias;
        l.rd := (l.rd + 1) % POINTERS;
      endif;
      l.command := NONE;
    endif;
    endalias;
  endfor;

  if out_of_line then
    assert explained "rows of different planes or rows stepped together";
    dirty := true;
  endif;
end;


-- Report flops: what the sequencer sees REPORT_SLOTS slots later
procedure take_reports();
var
  held: pointer_t;
begin
  for k: lane_t do
    alias l: lanes[k] do
      for i: report_index_t do
        if i < REPORT_SLOTS then
          l.report[REPORT_SLOTS - i + 1] := l.report[REPORT_SLOTS - i];
        endif;
      endfor;
      undefine l.report[1];
      l.report[1].flush := flushing(k);
      l.report[1].rd := l.rd;
      l.report[1].rows := l.wr_sync;
      held := distance(l.wr_sync, l.rd);
      for j: entry_t do
        if j < held then
          l.report[1].start[j] := l.fifo[(l.rd + j) % DEPTH].start;
          l.report[1].lost[j] := l.fifo[(l.rd + j) % DEPTH].lost;
        endif;
      endfor;
    endalias;
  endfor;
end;


-- Sequencer decision for one step slot
procedure issue(k: lane_t; command: command_t);
begin
  popping := true;
  lanes[k].command := command;
  lanes[k].popped := (lanes[k].popped + 1) % POINTERS;
end;

procedure step_active();
begin
  for k: lane_t do
    if active(k) then issue(k, STEP); endif;
  endfor;
end;

procedure begin_plane(restart: boolean);
begin
  if restart then
    dirty := false;
  else
    assert !dirty "windows not restarted after rows stepped out of line";
  endif;
  restart_plane := restart;
  row := 0;
end;

procedure decide();
var
  available: array [lane_t] of pointer_t;
  head_start: array [lane_t] of boolean;
  head_lost: array [lane_t] of boolean;
  full: array [lane_t] of boolean;
  offset: pointer_t;
  flush_rising: boolean;
  all_hold: boolean;
  all_start: boolean;
  any_start: boolean;
  any_lost: boolean;
begin
  -- see flushes and the rows that each lane holds
  flush_rising := false;
  for k: lane_t do
    alias l: lanes[k] do
    alias r: l.report[REPORT_SLOTS] do
      if r.flush then
        if !l.flush_seen then flush_rising := true; endif;
        l.popped := 0;
      endif;
      l.flush_seen := r.flush;

      available[k] := distance(r.rows, l.popped);
      assert available[k] <= DEPTH "report shows more rows than the FIFO holds";
      full[k] := distance(r.rows, r.rd) = DEPTH;
      undefine head_start[k];
      undefine head_lost[k];
      if available[k] > 0 then
        offset := distance(l.popped, r.rd);
        assert offset < LOOKAHEAD "head beyond the flags lookahead";
        assert offset < distance(r.rows, r.rd) "head flags not in the report";
        head_start[k] := r.start[offset];
        head_lost[k] := r.lost[offset];
      endif;
    endalias;
    endalias;
  endfor;

  if flush_rising then
    assert isundefined(taint_age) | taint_age <= TAINT_SLOTS "step that met a flush is no longer in flight";
    undefine taint_age;
    if state != IDLE then state := ALIGN; endif;
  endif;

  if state != RUN & change_pending() then take_control(); endif;

  -- drop the rows of idle and inactive lanes
  for k: lane_t do
    if !active(k) & available[k] > 0 then issue(k, DROP); endif;
  endfor;

  all_hold := forall k: lane_t do !active(k) | available[k] > 0 endforall;
  all_start := forall k: lane_t do !active(k) | available[k] > 0 & head_start[k] endforall;
  any_start := exists k: lane_t do active(k) & available[k] > 0 & head_start[k] endexists;
  any_lost := exists k: lane_t do active(k) & available[k] > 0 & head_start[k] & head_lost[k] endexists;

  if state = ALIGN then
    if all_start then
      state := RUN;
      begin_plane(true);
      step_active();
    else
      for k: lane_t do
        if active(k) & available[k] > 0 then
          if !head_start[k] | full[k] then issue(k, DROP); endif;
        endif;
      endfor;
    endif;

  elsif state = RUN & all_hold then
    if any_start & !all_start then
      state := ALIGN;
    elsif all_start then
      if change_pending() then
        take_control();
      else
        begin_plane(any_lost);
        step_active();
      endif;
    elsif row = ROWS - 1 then
      state := ALIGN;
    else
      row := row + 1;
      step_active();
    endif;
  endif;
end;


-- Pointers count mod twice the depth and only their differences matter, so
-- shift each lane's pointers by the depth to keep rd below it. This halves
-- the states without changing any FIFO index.
procedure canonical_pointers();
begin
  for k: lane_t do
    alias l: lanes[k] do
      if l.rd >= DEPTH then
        l.rd := (l.rd + DEPTH) % POINTERS;
        l.wr := (l.wr + DEPTH) % POINTERS;
        l.rd_sync := (l.rd_sync + DEPTH) % POINTERS;
        l.wr_sync := (l.wr_sync + DEPTH) % POINTERS;
        l.popped := (l.popped + DEPTH) % POINTERS;
        for i: report_index_t do
          l.report[i].rows := (l.report[i].rows + DEPTH) % POINTERS;
          l.report[i].rd := (l.report[i].rd + DEPTH) % POINTERS;
        endfor;
      endif;
    endalias;
  endfor;
end;

-- One step slot of the core clock
procedure tick();
begin
  popping := false;
  if !isundefined(taint_age) then
    if taint_age <= TAINT_SLOTS then taint_age := taint_age + 1; endif;
  endif;
  apply_commands();

  for k: lane_t do
    alias l: lanes[k] do
      if flushing(k) then
        flush_lane(k);
      else
        l.wr_sync := l.wr;
        l.rd_sync := l.rd;
      endif;
      if l.srx_in_reset then
        if l.srx_reset_age = RESET_SLOTS then
          l.srx_in_reset := false;
          l.srx_reset_age := 0;
          mark_bad(k);
        else
          l.srx_reset_age := l.srx_reset_age + 1;
        endif;
      endif;
    endalias;
  endfor;
  if core_in_reset then
    if core_reset_age = RESET_SLOTS then
      core_in_reset := false;
      core_reset_age := 0;
      for k: lane_t do mark_bad(k); endfor;
      take_control();
    else
      core_reset_age := core_reset_age + 1;
    endif;
  endif;

  take_reports();
  if !core_in_reset then decide(); endif;
  canonical_pointers();

  -- check that lanes holding rows are popped within a few slots
  if popping | core_in_reset
     | exists k: lane_t do flushing(k) | !lanes[k].fifo[lanes[k].rd % DEPTH].live endexists then
    stall := 0;
  else
    stall := stall + 1;
    assert stall < PROGRESS_SLOTS "sequencer stalls although every lane holds a row";
  endif;
end;

procedure reset_sequencer();
begin
  state := IDLE;
  run_taken := false;
  for k: lane_t do
    roi_taken[k] := true;
    lanes[k].popped := 0;
    lanes[k].command := NONE;
    lanes[k].flush_seen := true;
    undefine lanes[k].report;
    for i: report_index_t do
      lanes[k].report[i].flush := true;
      lanes[k].report[i].rows := 0;
      lanes[k].report[i].rd := 0;
    endfor;
  endfor;
  row := 0;
  restart_plane := false;
  dirty := false;
  undefine taint_age;
end;


startstate "reset"
begin
  lead := 0;
  for k: lane_t do
    alias l: lanes[k] do
      l.sensor_plane := 0;
      l.sensor_row := 0;
      l.sensor_shifted := false;
      l.srx_in_reset := false;
      l.srx_reset_age := 0;
      mark_bad(k);
    endalias;
    flush_lane(k);
    roi_written[k] := true;
  endfor;
  run_written := true;
  core_in_reset := false;
  core_reset_age := 0;
  reset_sequencer();
  take_control();
  popping := false;
  stall := 0;
end;

ruleset west: arrival_t; east: arrival_t do
  rule "step slot"
    may_send(west, east)
  ==>
  begin
    lead := next_lead(west, east);
    sense(0, west);
    sense(1, east);
    tick();
  end;
endruleset;

-- srx_rst_n is one port: both lanes enter and leave the sensor reset in the
-- same slot, and their sensor lead stands for the synchronizer offsets.
rule "sensor reset asserted"
  SENSOR_RESETS & !lanes[0].srx_in_reset
==>
begin
  for k: lane_t do
    lanes[k].srx_in_reset := true;
    lanes[k].srx_reset_age := 0;
    flush_lane(k);
  endfor;
end;

rule "core reset asserted"
  CORE_RESETS & !core_in_reset
==>
begin
  core_in_reset := true;
  core_reset_age := 0;
  for k: lane_t do flush_lane(k); endfor;
  reset_sequencer();
end;

-- ROI_LANES is written as both lanes or lane 0 alone; the lanes are alike
-- and an empty ROI_LANES acts as RUN = 0.
ruleset run: boolean; both: boolean do
  rule "control write"
    CONTROL_WRITES & (run != run_written | both != roi_written[1])
  ==>
  begin
    run_written := run;
    roi_written[0] := true;
    roi_written[1] := both;
  end;
endruleset;

rule "sequencer waited 4096 cycles"
  CONTROL_WRITES & !core_in_reset & state = RUN & change_pending()
  & exists k: lane_t do active(k) & distance(lanes[k].report[REPORT_SLOTS].rows, lanes[k].popped) = 0 endexists
==>
begin
  take_control();
end;
