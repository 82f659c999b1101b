-- Banked accumulator read-modify-write pipeline at a pass boundary

const
  LANES  : 2;
  ROWS   : 3;
  COLS   : 2;
  BANKS  : 2;
  SEGS   : 2;
  PASSES : 2;
  SKID   : 2;
  SCAN   : 2;   -- source number of the scan, after the lanes

  -- 0 is the design, and every other value breaks one rule (make model-mutants)
  MUTANT : 0;

type
  lane_t   : 0..LANES-1;
  source_t : 0..SCAN;
  row_t    : 0..ROWS-1;
  col_t    : 0..COLS-1;
  bank_t   : 0..BANKS-1;
  seg_t    : 0..SEGS-1;
  pass_t   : 0..PASSES-1;
  passes_t : 0..PASSES;
  rows_t   : 0..ROWS;
  depth_t  : 0..SKID;
  entry_t  : 0..SKID-1;
  choice_t : 0..ROWS*COLS;
  value_t  : 0..7;
  ghost_t  : 0..SEGS;

  update_t : record
    row  : row_t;
    col  : col_t;
    pass : pass_t;
    last : boolean;
  end;

  -- one bank stage: read data in the add stage, sum in the write stage
  stage_t : record
    valid  : boolean;
    source : source_t;
    row    : row_t;
    col    : col_t;
    pass   : pass_t;
    last   : boolean;
    data   : value_t;
  end;

  track_t : record
    pass  : passes_t;   -- PASSES once the lane has finished
    seg   : seg_t;
    step  : rows_t;     -- rows sent in this segment
    start : row_t;
    col   : col_t;
  end;

var
  -- banks
  mem        : array [row_t] of array [col_t] of value_t;
  add_stage  : array [bank_t] of stage_t;
  write_stage: array [bank_t] of stage_t;

  -- clear after job start
  clearing   : boolean;
  clear_row  : rows_t;

  -- lanes and their input buffers
  track      : array [lane_t] of track_t;
  lane0_col  : array [pass_t] of array [seg_t] of col_t;
  skid       : array [lane_t] of array [entry_t] of update_t;
  skid_count : array [lane_t] of depth_t;

  -- scan and interlock
  scan_pass  : passes_t;
  scan_active: boolean;
  scan_first : row_t;
  scan_done  : rows_t;
  scan_col   : col_t;
  begun      : array [lane_t] of boolean;
  last_start : array [lane_t] of row_t;
  rows_written : array [lane_t] of rows_t;
  row_cleared: array [row_t] of boolean;

  -- ghost state
  expected   : array [row_t] of array [col_t] of array [pass_t] of ghost_t;
  epoch      : array [row_t] of array [col_t] of passes_t;

function bank_of(row : row_t; col : col_t) : bank_t;
begin
  return (row + col) % BANKS;
end;

function lane_finished(lane : lane_t) : boolean;
begin
  return track[lane].pass = PASSES;
end;

-- the lane is past segment (pass, seg), so its entry in lane0_col is no longer needed
function lane_past(lane : lane_t; pass : pass_t; seg : seg_t) : boolean;
begin
  return track[lane].pass > pass
       | (track[lane].pass = pass & track[lane].seg > seg);
end;

-- every update of the lane to this row in the given pass has been produced
function lane_done_row(lane : lane_t; pass : pass_t; row : row_t) : boolean;
begin
  if track[lane].pass > pass then return true; endif;
  if track[lane].pass < pass | track[lane].seg < SEGS - 1 | track[lane].step = 0 then
    return false;
  endif;
  return (row + ROWS - track[lane].start) % ROWS < track[lane].step;
end;

function in_skid(row : row_t; col : col_t; pass : pass_t) : boolean;
begin
  for lane : lane_t do
    for i : entry_t do
      if i < skid_count[lane] then
        if skid[lane][i].row = row & skid[lane][i].col = col & skid[lane][i].pass = pass then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- the later of the two start rows in the circular sense
function later_row(a : row_t; b : row_t) : row_t;
begin
  if b = (a + 1) % ROWS then return b; endif;
  return a;
end;

-- scan may read this row once both lanes have written it in the last segment
function scan_row_ready(row : row_t) : boolean;
begin
  for lane : lane_t do
    if MUTANT = 3 then
      if rows_written[lane] <= scan_done then return false; endif;
    else
      if (row + ROWS - last_start[lane]) % ROWS >= rows_written[lane] then return false; endif;
    endif;
  endfor;
  return true;
end;

-- next-pass update held at its own lane input until the scan cleared its row
function held(update : update_t) : boolean;
begin
  if MUTANT = 2 | update.pass = 0 then return false; endif;
  if scan_pass >= update.pass then return false; endif;
  return !(scan_pass = update.pass - 1 & scan_active & row_cleared[update.row]);
end;

function job_done() : boolean;
begin
  return !clearing & lane_finished(0) & lane_finished(1)
       & skid_count[0] = 0 & skid_count[1] = 0
       & !add_stage[0].valid & !add_stage[1].valid
       & !write_stage[0].valid & !write_stage[1].valid
       & scan_pass = PASSES;
end;

-- a choice is 0 for a bubble, else 1 + start * COLS + col at a segment start
function choice_ok(lane : lane_t; choice : choice_t) : boolean;
var col : col_t;
begin
  if choice = 0 then return true; endif;
  if lane_finished(lane) | skid_count[lane] >= SKID then return false; endif;
  if track[lane].step != 0 then return choice = 1; endif;
  col := (choice - 1) % COLS;
  if isundefined(lane0_col[track[lane].pass][track[lane].seg]) then return true; endif;
  if lane = 0 then
    return col = lane0_col[track[lane].pass][track[lane].seg];
  else
    return col != lane0_col[track[lane].pass][track[lane].seg];
  endif;
end;

-- two lanes opening the same segment in one cycle take different columns
function split_ok(choice0 : choice_t; choice1 : choice_t) : boolean;
begin
  if choice0 = 0 | choice1 = 0 | track[0].step != 0 | track[1].step != 0 then
    return true;
  endif;
  if track[0].pass != track[1].pass | track[0].seg != track[1].seg then
    return true;
  endif;
  return (choice0 - 1) % COLS != (choice1 - 1) % COLS;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure reset_scan();
begin
  scan_active := false;
  undefine scan_first;
  undefine scan_col;
  scan_done := 0;
  for lane : lane_t do
    begun[lane] := false;
    undefine last_start[lane];
    rows_written[lane] := 0;
  endfor;
  for row : row_t do row_cleared[row] := false; endfor;
end;

procedure job_start();
begin
  for bank : bank_t do
    clear_stage(add_stage[bank]);
    clear_stage(write_stage[bank]);
  endfor;
  clearing := true;
  clear_row := 0;
  for lane : lane_t do
    undefine track[lane];
    track[lane].pass := 0;
    track[lane].seg := 0;
    track[lane].step := 0;
    undefine skid[lane];
    skid_count[lane] := 0;
  endfor;
  undefine lane0_col;
  scan_pass := 0;
  reset_scan();
  for row : row_t do
    for col : col_t do
      for pass : pass_t do expected[row][col][pass] := 0; endfor;
      undefine epoch[row][col];
    endfor;
  endfor;
end;

-- lane produces its next update
procedure produce(lane : lane_t; choice : choice_t);
var update : update_t;
    pass : pass_t;
    seg : seg_t;
begin
  pass := track[lane].pass;
  seg := track[lane].seg;
  if track[lane].step = 0 then
    track[lane].start := (choice - 1) / COLS;
    track[lane].col := (choice - 1) % COLS;
    if lane = 0 then
      lane0_col[pass][seg] := track[lane].col;
    else
      lane0_col[pass][seg] := COLS - 1 - track[lane].col;
    endif;
  endif;

  update.row := (track[lane].start + track[lane].step) % ROWS;
  update.col := track[lane].col;
  update.pass := pass;
  update.last := seg = SEGS - 1;
  expected[update.row][update.col][pass] := expected[update.row][update.col][pass] + 1;

  -- M5 sizes the buffer one entry short while ready stays as for two, so the
  -- update is lost and only the scan check can see it
  if skid_count[lane] < (MUTANT = 5 ? 1 : SKID) then
    skid[lane][skid_count[lane]] := update;
    skid_count[lane] := skid_count[lane] + 1;
  endif;

  track[lane].step := track[lane].step + 1;
  if track[lane].step = ROWS then
    undefine track[lane].start;
    undefine track[lane].col;
    track[lane].step := 0;
    if seg = SEGS - 1 then
      track[lane].pass := pass + 1;
      track[lane].seg := 0;
    else
      track[lane].seg := seg + 1;
    endif;
    if lane_past(1 - lane, pass, seg) then
      undefine lane0_col[pass][seg];
    endif;
  endif;
end;

procedure pop(lane : lane_t);
begin
  skid[lane][0] := skid[lane][1];
  undefine skid[lane][1];
  skid_count[lane] := skid_count[lane] - 1;
  if skid_count[lane] = 0 then undefine skid[lane][0]; endif;
end;

ruleset choice0 : choice_t; choice1 : choice_t do
rule "cycle"
  !job_done() & choice_ok(0, choice0) & choice_ok(1, choice1)
  & split_ok(choice0, choice1)
==>
var
  present   : array [lane_t] of boolean;
  eligible  : array [lane_t] of boolean;
  lane_bank : array [lane_t] of bank_t;
  grant     : array [lane_t] of boolean;
  scan_go   : boolean;
  scan_bank : bank_t;
  scan_row  : row_t;
  head      : update_t;
  bank      : bank_t;
  value     : value_t;
  next_write: array [bank_t] of stage_t;
  ready     : array [lane_t] of boolean;
  overwritten : array [bank_t] of value_t;
begin
  -- stall seen by the lanes is the registered buffer level
  for lane : lane_t do ready[lane] := skid_count[lane] < SKID; endfor;

  -- arbitration: scan, then lane 0, then lane 1
  scan_go := !clearing & scan_active;
  if scan_go then
    scan_row := (scan_first + scan_done) % ROWS;
    scan_go := scan_row_ready(scan_row);
  endif;
  if scan_go then scan_bank := bank_of(scan_row, scan_col); endif;
  for lane : lane_t do
    present[lane] := (MUTANT = 7 | !clearing) & skid_count[lane] > 0;
    eligible[lane] := false;
    grant[lane] := false;
    if present[lane] then
      lane_bank[lane] := bank_of(skid[lane][0].row, skid[lane][0].col);
      eligible[lane] := !held(skid[lane][0]);
      grant[lane] := eligible[lane] & !(scan_go & lane_bank[lane] = scan_bank);
    endif;
  endfor;
  -- M4 lets a held lane 0 update still win its bank
  if grant[1] & MUTANT != 6 & (MUTANT = 4 ? present[0] : eligible[0]) then
    if lane_bank[0] = lane_bank[1] then grant[1] := false; endif;
  endif;

  -- add stage: forward the sum still in the write stage
  for b : bank_t do
    clear_stage(next_write[b]);
    if add_stage[b].valid then
      value := add_stage[b].data;
      if MUTANT != 1 & write_stage[b].valid then
        if write_stage[b].row = add_stage[b].row & write_stage[b].col = add_stage[b].col then
          value := write_stage[b].data;
        endif;
      endif;
      next_write[b] := add_stage[b];
      if add_stage[b].source = SCAN then
        assert value = expected[add_stage[b].row][add_stage[b].col][add_stage[b].pass]
          "scanned value differs from the updates of the pass";
        undefine expected[add_stage[b].row][add_stage[b].col][add_stage[b].pass];
        next_write[b].data := 0;
      else
        next_write[b].data := value + 1;
      endif;
    endif;
  endfor;

  -- write stage
  for b : bank_t do
    if write_stage[b].valid then
      overwritten[b] := mem[write_stage[b].row][write_stage[b].col];
      if write_stage[b].source = SCAN then
        assert epoch[write_stage[b].row][write_stage[b].col] = write_stage[b].pass
          "scan clears a cell of another pass";
        epoch[write_stage[b].row][write_stage[b].col] := write_stage[b].pass + 1;
      else
        assert !isundefined(epoch[write_stage[b].row][write_stage[b].col])
          "update written before the clear";
        assert epoch[write_stage[b].row][write_stage[b].col] = write_stage[b].pass
          "update written before its row was cleared";
        if write_stage[b].last then
          assert write_stage[b].pass = scan_pass "last-segment update of a later pass";
          rows_written[write_stage[b].source] := rows_written[write_stage[b].source] + 1;
        endif;
      endif;
      mem[write_stage[b].row][write_stage[b].col] := write_stage[b].data;
    endif;
  endfor;

  -- clear writes one index of every bank per cycle
  if clearing then
    for col : col_t do
      mem[clear_row][col] := 0;
      epoch[clear_row][col] := 0;
    endfor;
    clear_row := clear_row + 1;
    if clear_row = ROWS then clearing := false; endif;
  endif;
  -- issue: read data is taken after this cycle's write
  for b : bank_t do
    clear_stage(add_stage[b]);
  endfor;
  if scan_go then
    assert lane_done_row(0, scan_pass, scan_row) & lane_done_row(1, scan_pass, scan_row)
      & !in_skid(scan_row, scan_col, scan_pass)
      "scan reads a cell before its last update";
    add_stage[scan_bank].valid := true;
    add_stage[scan_bank].source := SCAN;
    add_stage[scan_bank].row := scan_row;
    add_stage[scan_bank].col := scan_col;
    add_stage[scan_bank].pass := scan_pass;
    add_stage[scan_bank].last := false;
    add_stage[scan_bank].data := mem[scan_row][scan_col];
  endif;
  for lane : lane_t do
    if grant[lane] then
      head := skid[lane][0];
      bank := bank_of(head.row, head.col);
      add_stage[bank].valid := true;
      add_stage[bank].source := lane;
      add_stage[bank].row := head.row;
      add_stage[bank].col := head.col;
      add_stage[bank].pass := head.pass;
      add_stage[bank].last := head.last;
      add_stage[bank].data := mem[head.row][head.col];
      if head.last & !begun[lane] then
        assert head.pass = scan_pass "last segment of a later pass";
        begun[lane] := true;
        last_start[lane] := head.row;
      endif;
      pop(lane);
    endif;
  endfor;
  -- M8 gives the macro old data on a read of the address being written
  if MUTANT = 8 then
    for b : bank_t do
      if write_stage[b].valid & add_stage[b].valid then
        if write_stage[b].row = add_stage[b].row & write_stage[b].col = add_stage[b].col then
          add_stage[b].data := overwritten[b];
        endif;
      endif;
    endfor;
  endif;
  for b : bank_t do
    write_stage[b] := next_write[b];
  endfor;

  -- scan bookkeeping
  if scan_go then
    if scan_col = COLS - 1 then
      row_cleared[scan_row] := true;
      scan_done := scan_done + 1;
      scan_col := 0;
      if scan_done = ROWS then
        scan_pass := scan_pass + 1;
        reset_scan();
      endif;
    else
      scan_col := scan_col + 1;
    endif;
  elsif !scan_active & scan_pass < PASSES & begun[0] & begun[1] then
    scan_active := true;
    scan_first := later_row(last_start[0], last_start[1]);
    scan_done := 0;
    scan_col := 0;
  endif;

  -- lanes
  if choice0 != 0 then assert ready[0]; produce(0, choice0); endif;
  if choice1 != 0 then assert ready[1]; produce(1, choice1); endif;
end;
endruleset;

rule "next job"
  job_done()
==>
begin
  job_start();
end;

-- macros power up with arbitrary contents
ruleset junk : 0..63 do
startstate "power up"
var bits : 0..63;
begin
  bits := junk;
  for row : row_t do
    for col : col_t do
      mem[row][col] := (bits % 2) * 5;
      bits := bits / 2;
    endfor;
  endfor;
  job_start();
end;
endruleset;

liveness "job always completes" job_done();
