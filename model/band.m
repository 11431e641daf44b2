const
  ROWS: 2;
  TILE_ROWS: 5;
  HEIGHT: 10;
  PARENT_HEIGHT: 5;
  REQUEST_ROWS: 6;
  PORTS: 2;
  HOLD_PORT: 0;
  FRAME_IDS: 2;

  -- rules that the model found missing, false gives the counterexample
  ERROR_COUNTS_AS_LAST: true;
  CUT_FRAME_ERROR: true;
  HOLD_AFTER_LAST: true;

  -- rules of the interface, false must fail
  WAIT_FOR_READERS: true;
  START_WAITS_FOR_WINDOWS: true;

type
  port_t: 0..PORTS-1;
  octave_t: 0..1;
  half_t: 0..1;
  index_t: 0..ROWS-1;
  tile_t: 0..REQUEST_ROWS-1;
  row_t: -ROWS..ROWS*REQUEST_ROWS;
  count_t: 0..HEIGHT;
  frame_t: 0..FRAME_IDS-1;

  request_t: record
    valid: boolean;
    row: tile_t;
    last: boolean;
    after_last: boolean;
  end;

  window_t: record
    active: boolean;
    row: tile_t;
    index: index_t;
    frame: frame_t;
    failed: boolean;
  end;

var
  frame_open: boolean;
  frame: frame_t;
  lines_taken: count_t;
  stored: array [octave_t] of count_t;
  retired: array [octave_t] of 0..TILE_ROWS;
  start_waiting: boolean;
  last_admitted: boolean;
  last_sent: boolean;
  request: array [port_t] of request_t;
  window: array [port_t] of window_t;
  resets_left: 0..1;

-- geometry

function octave_height(o: octave_t): count_t;
begin
  if o = 0 then
    return HEIGHT;
  else
    return PARENT_HEIGHT;
  endif;
end;

function window_row(o: octave_t; r: tile_t; i: index_t): row_t;
begin
  if o = 0 then
    return ROWS * r + i;
  else
    return (ROWS / 2) * (r - 1) + i;
  endif;
end;

function in_frame(o: octave_t; y: row_t): boolean;
begin
  return y >= 0 & y < octave_height(o);
end;

function half_of(y: row_t): half_t;
begin
  return (y / ROWS) % 2;
end;

-- band state seen by the generators

function row_written(o: octave_t; y: row_t): boolean;
begin
  return !in_frame(o, y) | y < stored[o];
end;

function row_retired(o: octave_t; y: row_t): boolean;
begin
  return in_frame(o, y) & y / ROWS < retired[o];
end;

function reads_retired(r: tile_t): boolean;
begin
  return exists o: octave_t do exists i: index_t do row_retired(o, window_row(o, r, i)) end end;
end;

function reads_written(r: tile_t): boolean;
begin
  return forall o: octave_t do forall i: index_t do row_written(o, window_row(o, r, i)) end end;
end;

function half_busy(o: octave_t; h: half_t): boolean;
begin
  return exists p: port_t do
    window[p].active & !window[p].failed &
    exists i: index_t do
      i >= window[p].index & in_frame(o, window_row(o, window[p].row, i)) & half_of(window_row(o, window[p].row, i)) = h
    end
  end;
end;

-- tiler

function still_read(o: octave_t; y: row_t): boolean;
begin
  return exists p: port_t do
    window[p].active & !window[p].failed &
    exists i: index_t do
      i >= window[p].index & in_frame(o, window_row(o, window[p].row, i)) &
      half_of(window_row(o, window[p].row, i)) = half_of(y) &
      window_row(o, window[p].row, i) % ROWS = y % ROWS
    end
  end;
end;

function next_octave(): 0..2;
begin
  if stored[1] < PARENT_HEIGHT & stored[0] >= 2 * stored[1] + 2 then
    return 1;
  elsif stored[0] < lines_taken then
    return 0;
  else
    return 2;
  endif;
end;

function starts_tile_row(o: octave_t): boolean;
begin
  return stored[o] % ROWS = 0 & stored[o] / ROWS >= 2;
end;

function must_retire(o: octave_t): boolean;
begin
  return starts_tile_row(o) & retired[o] < stored[o] / ROWS - 1;
end;

function writer_waiting(): boolean;
var o: 0..2;
begin
  o := next_octave();
  if o = 2 then
    return false;
  endif;
  return starts_tile_row(o) & !must_retire(o) & half_busy(o, half_of(stored[o]));
end;

-- generators

function checked(p: port_t): boolean;
begin
  return !(HOLD_AFTER_LAST & p = HOLD_PORT & last_admitted);
end;

function may_admit(p: port_t): boolean;
begin
  if p = HOLD_PORT & last_admitted then
    return false;
  elsif start_waiting then
    return p = HOLD_PORT;
  else
    return true;
  endif;
end;

procedure open_window(p: port_t; failed: boolean);
begin
  if p = HOLD_PORT & request[p].last & (!failed | ERROR_COUNTS_AS_LAST) then
    last_admitted := true;
  endif;
  window[p].active := true;
  window[p].row := request[p].row;
  window[p].index := 0;
  window[p].failed := failed;
  if failed then
    undefine window[p].frame;
  else
    window[p].frame := frame;
  endif;
  request[p].valid := false;
  undefine request[p].row;
  undefine request[p].last;
  undefine request[p].after_last;
end;

procedure reset_core();
begin
  frame_open := false;
  start_waiting := false;
  last_admitted := false;
  last_sent := false;
  frame := 0;
  lines_taken := 0;
  for o: octave_t do
    stored[o] := 0;
    retired[o] := 0;
  end;
  for p: port_t do
    request[p].valid := false;
    undefine request[p].row;
    undefine request[p].last;
    undefine request[p].after_last;
    window[p].active := false;
    undefine window[p].row;
    undefine window[p].index;
    undefine window[p].frame;
    undefine window[p].failed;
  end;
end;

startstate "reset"
begin
  reset_core();
  resets_left := 1;
end;

-- stream input and frame start

rule "first frame start"
  !frame_open
==>
begin
  frame_open := true;
end;

rule "take line"
  frame_open & !start_waiting & lines_taken < HEIGHT & lines_taken <= stored[0]
==>
begin
  lines_taken := lines_taken + 1;
end;

rule "tuser while a frame is open"
  frame_open & !start_waiting & lines_taken >= 1
==>
begin
  start_waiting := true;
end;

rule "frame restart"
  start_waiting & next_octave() = 2 & last_admitted &
  (!START_WAITS_FOR_WINDOWS | forall p: port_t do !window[p].active end)
==>
begin
  start_waiting := false;
  last_admitted := false;
  frame := (frame + 1) % FRAME_IDS;
  lines_taken := 0;
  for o: octave_t do
    stored[o] := 0;
    retired[o] := 0;
  end;
  for p: port_t do
    if request[p].valid then
      request[p].after_last := false;
    endif;
  end;
  last_sent := request[HOLD_PORT].valid & request[HOLD_PORT].last;
end;

rule "core reset"
  resets_left > 0
==>
begin
  reset_core();
  resets_left := 0;
end;

-- tiler

ruleset o: octave_t do

  rule "retire tile row"
    next_octave() = o & must_retire(o)
  ==>
  begin
    retired[o] := stored[o] / ROWS - 1;
  end;

  rule "store row"
    next_octave() = o & !must_retire(o) &
    !(WAIT_FOR_READERS & starts_tile_row(o) & half_busy(o, half_of(stored[o])))
  ==>
  var y: count_t;
  begin
    y := stored[o];
    assert !still_read(o, y) "row overwritten after admission";
    stored[o] := y + 1;
  end;

end;

-- read ports

-- the port with PORT_HOLD marks one request of each frame as its last
ruleset p: port_t; r: tile_t; last: boolean do
  rule "send request"
    !request[p].valid & (p = HOLD_PORT & !last_sent | !last)
  ==>
  begin
    if last then
      last_sent := true;
    endif;
    request[p].valid := true;
    request[p].row := r;
    request[p].last := last;
    request[p].after_last := p = HOLD_PORT & last_admitted;
  end;
end;

ruleset p: port_t do

  rule "answer retired rows with error"
    request[p].valid & !window[p].active & checked(p) & reads_retired(request[p].row)
  ==>
  begin
    assert !request[p].after_last "request for the next frame answered from the old one";
    open_window(p, true);
  end;

  rule "admit"
    request[p].valid & !window[p].active & checked(p) & may_admit(p) &
    !reads_retired(request[p].row) & reads_written(request[p].row)
  ==>
  begin
    open_window(p, false);
  end;

  -- a frame cut short by an early tuser never writes its remaining rows
  rule "answer rows of a cut frame with error"
    CUT_FRAME_ERROR & p = HOLD_PORT & start_waiting & next_octave() = 2 &
    request[p].valid & !window[p].active & checked(p) & may_admit(p) &
    !reads_retired(request[p].row) & !reads_written(request[p].row)
  ==>
  begin
    open_window(p, true);
  end;

  rule "read row"
    window[p].active
  ==>
  var y: row_t;
  begin
    if !window[p].failed then
      for o: octave_t do
        y := window_row(o, window[p].row, window[p].index);
        if in_frame(o, y) then
          assert window[p].frame != frame | y < stored[o] "read of an unwritten row";
        endif;
      end;
    endif;

    if window[p].index = ROWS - 1 then
      window[p].active := false;
      undefine window[p].row;
      undefine window[p].index;
      undefine window[p].frame;
      undefine window[p].failed;
    else
      window[p].index := window[p].index + 1;
    endif;
  end;

end;

-- properties

liveness "writer wait ends"
  !writer_waiting();

liveness "frame start completes"
  !start_waiting;

ruleset p: port_t do
  liveness "admitted window completes"
    !window[p].active;

  liveness "request leaves its register"
    !request[p].valid;
end;
