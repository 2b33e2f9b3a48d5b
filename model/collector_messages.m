-- Collector ordering protocol, message model

const
  ENGINES : 2;
  PICTURES : 3;
  CTUS : 33;
  MAX_WIDTH : 4;
  MAX_HEIGHT : 3;
  LEFT_SLOTS : 2;
  WINDOW_ROWS : 2;
  QUEUE_CTUS : 1;

  -- 0 keeps the rules, other values break one of them
  VARIANT : 0;
  -- sum of: 1 an engine idle for a picture, 2 engine faults, 4 a missing supplier hidden by the window
  SCENARIO : 7;
  -- 1 also checks the liveness property, which takes far longer
  CHECK_PROGRESS : 0;
  -- 0 compares S and G as plain numbers, a power of two as the tracker's
  -- signed difference modulo that range
  SEQ_RANGE : 0;
  ROW_RANGE : 0;

type
  engine_t : 0..ENGINES-1;
  picture_t : 0..PICTURES-1;
  seq_t : 0..CTUS;
  cursor_t : -1..CTUS;
  row_t : 0..MAX_HEIGHT;
  col_t : 0..MAX_WIDTH;
  global_row_t : 0..PICTURES*MAX_HEIGHT;
  cell_row_t : 0..WINDOW_ROWS-1;
  cell_col_t : 0..MAX_WIDTH-1;
  left_slot_t : 0..LEFT_SLOTS-1;
  queue_slot_t : 0..QUEUE_CTUS-1;
  queue_count_t : 0..QUEUE_CTUS;
  parity_t : 0..1;
  number_t : -2*CTUS..2*CTUS;
  -- S of a HEAD in a given picture, also outside it
  head_seq_t : 0..CTUS+MAX_HEIGHT*MAX_WIDTH+MAX_WIDTH;

  -- engine assignments of a picture, see Protocol models, Size
  layout_t : enum { COLUMNS, UNEVEN, ROWS, CROSS, SINGLE, GAP_FIRST, GAP_LAST };

  phase_t : enum { PICK, ADMIT, RECORDING, RECORD_WAIT, BOTTOM, BOTTOM_WAIT,
                   RIGHT, RIGHT_WAIT, FINISHED };

  kind_t : enum { HEAD, GRANT, DROP, WRITE_RECORD, WRITE_BOTTOM, WRITE_RIGHT,
                  WRITTEN, ARRIVAL_RECORD, ARRIVAL_BOTTOM, ARRIVAL_RIGHT,
                  RELEASE, READ_OUT, QUEUE_FREE };

  message_t : record
    kind : kind_t;
    parity : parity_t;
    row : row_t;
    col : col_t;
    seq : seq_t;
    truth : cursor_t;
    last_row : boolean;
    last_col : boolean;
    global_row : global_row_t;
    queue_slot : queue_slot_t;
    engine : engine_t;
  end;

  engine_state_t : record
    phase : phase_t;
    cursor : cursor_t;
    seq : seq_t;
    parity : parity_t;
    row : row_t;
    col : col_t;
    last_row : boolean;
    last_col : boolean;
    queue_used : queue_count_t;
    queue_next : queue_slot_t;
  end;

  cell_t : record
    record_in : boolean;
    bottom_in : boolean;
    right_in : boolean;
    claim : engine_t;
    queue_slot : queue_slot_t;
  end;

  tracker_t : record
    pointer : seq_t;
    cells : array [cell_row_t] of array [cell_col_t] of cell_t;
    last_seq : array [engine_t] of cursor_t;
    read_count : seq_t;
    set_picture : array [parity_t] of picture_t;
    order_error : array [engine_t] of boolean;
    no_supplier : boolean;
  end;

  readout_t : record
    busy : boolean;
    seq : seq_t;
    engine : engine_t;
    queue_slot : queue_slot_t;
    left_done : boolean;
    top_done : boolean;
    queue_done : boolean;
    read_out_sent : boolean;
    expected : seq_t;
  end;

var
  engines : array [engine_t] of engine_state_t;
  tracker : tracker_t;
  readout : readout_t;

  -- store contents, each entry tagged with the S of its writer, undefined once read
  queue : array [engine_t] of array [queue_slot_t] of seq_t;
  line_store : array [parity_t] of array [cell_col_t] of seq_t;
  left_store : array [left_slot_t] of seq_t;

  -- channels, one message each, undefined when empty
  head_channel : array [engine_t] of message_t;
  arrival_channel : array [engine_t] of message_t;
  tracker_reply : array [engine_t] of message_t;
  store_request : array [engine_t] of message_t;
  store_reply : array [engine_t] of message_t;
  readout_reply : array [engine_t] of message_t;
  release_channel : message_t;
  read_out_channel : message_t;

  -- environment: tile layouts of the stream, fixed when an engine first needs them
  layouts : array [picture_t] of layout_t;
  next_layout : 0..PICTURES;
  next_commit : 0..PICTURES;
  fault_used : boolean;
  gap_seen : boolean;

-- Picture geometry

function width(p : picture_t) : col_t;
begin
  if p = 1 then
    return 3;
  endif;
  return 4;
end;

function height(p : picture_t) : row_t;
begin
  return 3;
end;

function first_seq(p : 0..PICTURES) : seq_t;
begin
  switch p
  case 0: return 0;
  case 1: return 12;
  case 2: return 21;
  endswitch;
  return CTUS;
end;

function first_row(p : 0..PICTURES) : global_row_t;
begin
  return 3 * p;
end;

function picture_of(s : seq_t) : picture_t;
begin
  if s < 12 then
    return 0;
  elsif s < 21 then
    return 1;
  endif;
  return 2;
end;

function row_of(s : seq_t) : row_t;
begin
  return (s - first_seq(picture_of(s))) / width(picture_of(s));
end;

function column_of(s : seq_t) : col_t;
begin
  return (s - first_seq(picture_of(s))) % width(picture_of(s));
end;

function global_row(s : seq_t) : global_row_t;
begin
  if s = CTUS then
    return first_row(PICTURES);
  endif;
  return first_row(picture_of(s)) + row_of(s);
end;

-- Tile layouts

function scenario(flag : 1..4) : boolean;
begin
  return (SCENARIO / flag) % 2 = 1;
end;

function layout_allowed(l : layout_t; p : picture_t) : boolean;
begin
  switch l
  case COLUMNS, UNEVEN, ROWS, CROSS:
    return true;
  case SINGLE:
    return scenario(1);
  case GAP_FIRST:
    return width(p) = 3;
  case GAP_LAST:
    return width(p) = 3 & scenario(4);
  endswitch;
  return false;
end;

-- In a CROSS layout engine 0 takes the top left and bottom right tiles.
function assigned(l : layout_t; p : picture_t; e : engine_t; r : row_t; c : col_t) : boolean;
var w : col_t;
begin
  w := width(p);
  switch l
  case SINGLE:
    return e = 0;
  case COLUMNS:
    return (c < w - 2) = (e = 0);
  case UNEVEN:
    return (c < w - 1) = (e = 0);
  case ROWS:
    if w = 4 then
      return (r < 1) = (e = 1);
    endif;
    return (r < 2) = (e = 1);
  case CROSS:
    if w = 4 then
      return ((r >= 1) = (c >= 2)) = (e = 0);
    endif;
    return ((r >= 2) = (c >= 1)) = (e = 0);
  case GAP_FIRST:
    return c = e + 1;
  case GAP_LAST:
    return c = e;
  endswitch;
  return false;
end;

function holds_ctu(f : engine_t) : boolean;
begin
  switch engines[f].phase
  case RECORDING, RECORD_WAIT, BOTTOM, BOTTOM_WAIT, RIGHT, RIGHT_WAIT:
    return true;
  endswitch;
  return false;
end;

-- Next CTU that an engine delivers: -1 while it cannot know yet, CTUS when it has none
function next_pick(e : engine_t) : cursor_t;
var s : cursor_t;
    p : picture_t;
begin
  s := engines[e].cursor + 1;
  while s < CTUS do
    p := picture_of(s);
    if !isundefined(layouts[p]) then
      if assigned(layouts[p], p, e, row_of(s), column_of(s)) then
        return s;
      endif;
    elsif s >= tracker.pointer then
      return -1;
    endif;
    s := s + 1;
  endwhile;
  return CTUS;
end;

-- S and G as the tracker compares them: plain numbers when the range is 0,
-- otherwise by the sign of their difference modulo the range
function before(a : number_t; b : number_t; range : 0..64) : boolean;
var difference : number_t;
begin
  if range = 0 then
    return a < b;
  endif;
  difference := a - b;
  while difference < 0 do
    difference := difference + range;
  endwhile;
  while difference >= range do
    difference := difference - range;
  endwhile;
  return difference >= range / 2;
end;

-- Tracker decisions

function picture_of_pointer() : 0..PICTURES;
begin
  if tracker.pointer = CTUS then
    return PICTURES;
  endif;
  return picture_of(tracker.pointer);
end;

function window_limit() : global_row_t;
var g : global_row_t;
begin
  g := global_row(tracker.pointer);
  if VARIANT = 2 then
    return g + WINDOW_ROWS - 1;
  endif;
  return g + WINDOW_ROWS - 2;
end;

-- Engine history that the parity rule reads

function ahead(e : engine_t) : boolean;
begin
  if tracker.last_seq[e] < 0 then
    return false;
  endif;
  return picture_of(tracker.last_seq[e]) = picture_of_pointer() + 1;
end;

function recent(e : engine_t) : boolean;
begin
  if tracker.last_seq[e] < 0 then
    return false;
  endif;
  return picture_of(tracker.last_seq[e]) >= picture_of_pointer();
end;

function seq_in(p : picture_t; r : row_t; c : col_t) : head_seq_t;
begin
  return first_seq(p) + r * width(p) + c;
end;

-- The engine's last CTU lies in the last row of the pointer's picture, at or after the HEAD
function finished_before(e : engine_t; r : row_t; c : col_t) : boolean;
var last : seq_t;
    q : picture_t;
begin
  if !recent(e) | ahead(e) then
    return false;
  endif;
  last := tracker.last_seq[e];
  q := picture_of(last);
  return row_of(last) = height(q) - 1 & !before(last, seq_in(q, r, c), SEQ_RANGE);
end;

-- A HEAD with the pointer's parity that belongs to the picture after next
function waits_for_pointer(e : engine_t) : boolean;
var m : message_t;
    q : 0..PICTURES;
begin
  m := head_channel[e];
  q := picture_of_pointer();
  if q = PICTURES | m.parity != q % 2 | isundefined(tracker.set_picture[m.parity]) then
    return false;
  endif;
  return ahead(e) | finished_before(e, m.row, m.col);
end;

-- Picture that the HEAD of an engine selects, -1 while it waits for a set or
-- for the pointer to leave the current picture
function head_picture(e : engine_t) : -1..PICTURES;
var m : message_t;
    q : 0..PICTURES;
begin
  m := head_channel[e];
  q := picture_of_pointer();
  if q = PICTURES then
    return -1;
  endif;
  if m.parity != q % 2 then
    if isundefined(tracker.set_picture[0]) | isundefined(tracker.set_picture[1]) then
      return -1;
    endif;
    return q + 1;
  endif;
  if isundefined(tracker.set_picture[m.parity]) | waits_for_pointer(e) then
    return -1;
  endif;
  return q;
end;

function head_row(e : engine_t) : global_row_t;
begin
  return first_row(head_picture(e)) + head_channel[e].row;
end;

function head_seq(e : engine_t) : head_seq_t;
begin
  return seq_in(head_picture(e), head_channel[e].row, head_channel[e].col);
end;

function head_inside(e : engine_t) : boolean;
var p : picture_t;
begin
  p := head_picture(e);
  return head_channel[e].row < height(p) & head_channel[e].col < width(p);
end;

-- VARIANT 9 holds a HEAD outside the picture at the window like any other
function admissible(e : engine_t) : boolean;
begin
  if head_picture(e) = -1 | engines[e].queue_used >= QUEUE_CTUS then
    return false;
  endif;
  if !head_inside(e) & VARIANT != 9 then
    return true;
  endif;
  return !before(window_limit(), head_row(e), ROW_RANGE);
end;

function bottom_allowed(e : engine_t) : boolean;
var s : seq_t;
    p : picture_t;
begin
  s := engines[e].seq;
  p := picture_of(s);
  if VARIANT = 1 then
    return true;
  endif;
  if row_of(s) > 0 then
    return before(s - width(p), tracker.read_count, SEQ_RANGE);
  endif;
  return !before(tracker.read_count, first_seq(p), SEQ_RANGE);
end;

function right_allowed(e : engine_t) : boolean;
var s : seq_t;
begin
  s := engines[e].seq;
  if VARIANT = 1 then
    return true;
  endif;
  if VARIANT = 4 then
    return before(s, tracker.read_count + LEFT_SLOTS, SEQ_RANGE);
  endif;
  return before(s, tracker.read_count + LEFT_SLOTS - 1, SEQ_RANGE);
end;

-- An engine is past the pointer once it has admitted a later CTU, or while
-- its HEAD waits at the window or for the pointer to leave the picture. A HEAD
-- that waits for a queue slot or a set does not count. VARIANT 8 counts only
-- admitted CTUs.
function engine_past(e : engine_t) : boolean;
begin
  if recent(e) & before(tracker.pointer, tracker.last_seq[e], SEQ_RANGE) then
    return true;
  endif;
  if VARIANT = 8 | isundefined(head_channel[e].kind) | engines[e].queue_used >= QUEUE_CTUS then
    return false;
  endif;
  if waits_for_pointer(e) then
    return true;
  endif;
  if head_picture(e) = -1 then
    return false;
  endif;
  return (head_inside(e) | VARIANT = 9) & before(window_limit(), head_row(e), ROW_RANGE);
end;

function flagged() : boolean;
begin
  return tracker.no_supplier | exists e : engine_t do tracker.order_error[e] endexists;
end;

function complete() : boolean;
begin
  return tracker.read_count = CTUS & !readout.busy
       & forall e : engine_t do
           engines[e].phase = FINISHED & isundefined(arrival_channel[e].kind)
           & isundefined(readout_reply[e].kind)
         endforall;
end;

-- Reset

procedure reset_all();
begin
  for e : engine_t do
    undefine engines[e];
    engines[e].phase := PICK;
    engines[e].cursor := -1;
    engines[e].queue_used := 0;
    engines[e].queue_next := 0;
    tracker.last_seq[e] := -1;
    tracker.order_error[e] := false;
    undefine queue[e];
    undefine head_channel[e];
    undefine arrival_channel[e];
    undefine tracker_reply[e];
    undefine store_request[e];
    undefine store_reply[e];
    undefine readout_reply[e];
  endfor;
  tracker.pointer := 0;
  for r : cell_row_t do
    for c : cell_col_t do
      undefine tracker.cells[r][c];
      tracker.cells[r][c].record_in := false;
      tracker.cells[r][c].bottom_in := false;
      tracker.cells[r][c].right_in := false;
    endfor;
  endfor;
  tracker.read_count := 0;
  undefine tracker.set_picture;
  tracker.no_supplier := false;
  undefine readout;
  readout.busy := false;
  readout.expected := 0;
  undefine line_store;
  undefine left_store;
  undefine release_channel;
  undefine read_out_channel;
  undefine layouts;
  next_layout := 0;
  next_commit := 0;
  fault_used := false;
  gap_seen := false;
end;

startstate "reset"
begin
  reset_all();
end;

rule "core reset after completion or an error flag"
  complete() | flagged()
==>
begin
  reset_all();
end;

-- Software and the stream

rule "software commits the configuration set of the next picture"
  next_commit < PICTURES & isundefined(tracker.set_picture[next_commit % 2])
==>
begin
  tracker.set_picture[next_commit % 2] := next_commit;
  next_commit := next_commit + 1;
end;

ruleset l : layout_t do
  rule "stream fixes the tile layout of the next picture"
    next_layout < PICTURES & layout_allowed(l, next_layout)
    & exists e : engine_t do engines[e].phase = PICK & next_pick(e) = -1 endexists
  ==>
  begin
    layouts[next_layout] := l;
    if l = GAP_FIRST | l = GAP_LAST then
      gap_seen := true;
    endif;
    next_layout := next_layout + 1;
  end;
end;

-- Engines

-- An engine may send a HEAD of picture N + 2 before the pointer leaves N only
-- after a CTU of N + 1, or from the last row of N with the HEAD not after its
-- last CTU. VARIANT 7 forbids it only after nothing in N and N + 1.
function may_send(e : engine_t; s : seq_t) : boolean;
var q : 0..PICTURES;
    last : cursor_t;
begin
  if s = CTUS then
    return true;
  endif;
  q := picture_of_pointer();
  if picture_of(s) <= q + 1 then
    return true;
  endif;
  last := engines[e].cursor;
  if last < 0 then
    return false;
  endif;
  if VARIANT = 7 then
    return picture_of(last) >= q;
  endif;
  if picture_of(last) = q + 1 then
    return true;
  endif;
  return picture_of(last) = q & row_of(last) = height(q) - 1
       & seq_in(q, row_of(s), column_of(s)) <= last;
end;

-- A fault is offered only where the collector takes the HEAD as a CTU of
-- picture 1 and checks it before the pointer can leave that picture: the
-- engine has a later CTU there, and its last CTU does not make the HEAD one
-- of the picture after next. Other faults meet the limit of one parity bit.
function fault_checked(e : engine_t; r : row_t; c : col_t) : boolean;
var next : cursor_t;
    last : cursor_t;
begin
  next := next_pick(e);
  if next < first_seq(1) | next >= first_seq(2) then
    return false;
  endif;
  last := engines[e].cursor;
  if last < first_seq(1) then
    return true;
  endif;
  return row_of(last) != height(1) - 1 | seq_in(1, r, c) > last;
end;

procedure send_head(e : engine_t; p : picture_t; r : row_t; c : col_t; truth : cursor_t);
begin
  head_channel[e].kind := HEAD;
  head_channel[e].parity := p % 2;
  head_channel[e].row := r;
  head_channel[e].col := c;
  head_channel[e].truth := truth;
  engines[e].parity := p % 2;
  engines[e].row := r;
  engines[e].col := c;
  engines[e].phase := ADMIT;
end;

ruleset e : engine_t do

  rule "engine offers the HEAD of its next CTU"
    engines[e].phase = PICK & next_pick(e) != -1 & may_send(e, next_pick(e))
  ==>
  var s : cursor_t;
  begin
    s := next_pick(e);
    if s = CTUS then
      engines[e].phase := FINISHED;
      engines[e].cursor := CTUS;
    else
      engines[e].cursor := s;
      send_head(e, picture_of(s), row_of(s), column_of(s), s);
    endif;
  end;

  -- Faults are offered in the middle picture only, to bound the run time.
  -- VARIANT 10 repeats a HEAD also where one parity bit cannot catch it.
  rule "engine repeats the HEAD of its last CTU"
    scenario(2) & !fault_used & engines[e].phase = PICK
    & engines[e].cursor >= first_seq(1) & engines[e].cursor < first_seq(2)
    & (VARIANT = 10
       | fault_checked(e, row_of(engines[e].cursor), column_of(engines[e].cursor)))
  ==>
  var s : seq_t;
  begin
    s := engines[e].cursor;
    fault_used := true;
    send_head(e, picture_of(s), row_of(s), column_of(s), -1);
  end;

  rule "engine sends a CTU that another engine holds"
    scenario(2) & !fault_used & engines[e].phase = PICK
    & exists f : engine_t do
        f != e & holds_ctu(f) & picture_of(engines[f].seq) = 1
        & fault_checked(e, engines[f].row, engines[f].col)
      endexists
  ==>
  begin
    fault_used := true;
    for f : engine_t do
      if f != e & holds_ctu(f) & picture_of(engines[f].seq) = 1 then
        send_head(e, 1, engines[f].row, engines[f].col, -1);
      endif;
    endfor;
  end;

  ruleset below : boolean do
    rule "engine sends a HEAD outside the picture"
      scenario(2) & !fault_used & engines[e].phase = PICK
      & (below & fault_checked(e, height(1), 0) | !below & fault_checked(e, 0, width(1)))
    ==>
    begin
      fault_used := true;
      if below then
        send_head(e, 1, height(1), 0, -1);
      else
        send_head(e, 1, 0, width(1), -1);
      endif;
    end;
  end;

  rule "engine takes the admission reply"
    !isundefined(tracker_reply[e].kind)
  ==>
  var m : message_t;
  begin
    m := tracker_reply[e];
    undefine tracker_reply[e];
    if engines[e].phase != ADMIT then
      error "admission reply to an engine that asked for none";
    endif;
    switch m.kind
    case GRANT:
      engines[e].seq := m.seq;
      engines[e].last_row := m.last_row;
      engines[e].last_col := m.last_col;
      engines[e].queue_used := engines[e].queue_used + 1;
      engines[e].phase := RECORDING;
    case DROP:
      undefine engines[e].parity;
      undefine engines[e].row;
      undefine engines[e].col;
      engines[e].phase := PICK;
    else
      error "unexpected message from the tracker";
    endswitch;
  end;

  rule "engine writes its record"
    engines[e].phase = RECORDING & isundefined(store_request[e].kind)
    & (VARIANT != 5 | isundefined(arrival_channel[e].kind))
  ==>
  begin
    store_request[e].kind := WRITE_RECORD;
    store_request[e].seq := engines[e].seq;
    store_request[e].queue_slot := engines[e].queue_next;
    engines[e].queue_next := (engines[e].queue_next + 1) % QUEUE_CTUS;
    -- VARIANT 5 reports the arrival with the request instead of after the write
    if VARIANT = 5 then
      arrival_channel[e].kind := ARRIVAL_RECORD;
      arrival_channel[e].global_row := global_row(engines[e].seq);
      arrival_channel[e].col := column_of(engines[e].seq);
    endif;
    engines[e].phase := RECORD_WAIT;
  end;

  rule "engine drops its bottom row"
    engines[e].phase = BOTTOM & engines[e].last_row & VARIANT != 3
  ==>
  begin
    engines[e].phase := RIGHT;
  end;

  rule "engine writes its bottom row"
    engines[e].phase = BOTTOM & (!engines[e].last_row | VARIANT = 3)
    & isundefined(store_request[e].kind) & bottom_allowed(e)
  ==>
  begin
    store_request[e].kind := WRITE_BOTTOM;
    store_request[e].seq := engines[e].seq;
    store_request[e].parity := engines[e].row % 2;
    store_request[e].col := engines[e].col;
    engines[e].phase := BOTTOM_WAIT;
  end;

  rule "engine drops its right column"
    engines[e].phase = RIGHT & engines[e].last_col & VARIANT != 3
  ==>
  begin
    undefine engines[e].seq;
    undefine engines[e].parity;
    undefine engines[e].row;
    undefine engines[e].col;
    undefine engines[e].last_row;
    undefine engines[e].last_col;
    engines[e].phase := PICK;
  end;

  rule "engine writes its right column"
    engines[e].phase = RIGHT & (!engines[e].last_col | VARIANT = 3)
    & isundefined(store_request[e].kind) & right_allowed(e)
  ==>
  begin
    store_request[e].kind := WRITE_RIGHT;
    store_request[e].seq := engines[e].seq;
    engines[e].phase := RIGHT_WAIT;
  end;

  rule "engine takes a write reply and reports the arrival"
    !isundefined(store_reply[e].kind) & isundefined(arrival_channel[e].kind)
  ==>
  begin
    if store_reply[e].kind != WRITTEN then
      error "unexpected message from a store";
    endif;
    undefine store_reply[e];
    arrival_channel[e].global_row := global_row(engines[e].seq);
    arrival_channel[e].col := column_of(engines[e].seq);
    switch engines[e].phase
    case RECORD_WAIT:
      arrival_channel[e].kind := ARRIVAL_RECORD;
      engines[e].phase := BOTTOM;
      if VARIANT = 5 then
        undefine arrival_channel[e];
      endif;
    case BOTTOM_WAIT:
      arrival_channel[e].kind := ARRIVAL_BOTTOM;
      engines[e].phase := RIGHT;
    case RIGHT_WAIT:
      arrival_channel[e].kind := ARRIVAL_RIGHT;
      undefine engines[e].seq;
      undefine engines[e].parity;
      undefine engines[e].row;
      undefine engines[e].col;
      undefine engines[e].last_row;
      undefine engines[e].last_col;
      engines[e].phase := PICK;
    else
      error "write reply to an engine that wrote nothing";
    endswitch;
  end;

  rule "engine takes a queue free"
    !isundefined(readout_reply[e].kind)
  ==>
  begin
    if readout_reply[e].kind != QUEUE_FREE | engines[e].queue_used = 0 then
      error "unexpected message from the readout";
    endif;
    undefine readout_reply[e];
    engines[e].queue_used := engines[e].queue_used - 1;
  end;

end;

-- Stores

-- VARIANT 1 grants a slot to whichever writer comes first once its last reader is done
function store_free(m : message_t) : boolean;
begin
  if VARIANT != 1 then
    return true;
  endif;
  switch m.kind
  case WRITE_BOTTOM:
    return isundefined(line_store[m.parity][m.col]);
  case WRITE_RIGHT:
    return isundefined(left_store[m.seq % LEFT_SLOTS]);
  endswitch;
  return true;
end;

ruleset e : engine_t do
  rule "store takes a write"
    !isundefined(store_request[e].kind) & isundefined(store_reply[e].kind)
    & store_free(store_request[e])
  ==>
  var m : message_t;
  begin
    m := store_request[e];
    undefine store_request[e];
    switch m.kind
    case WRITE_RECORD:
      if !isundefined(queue[e][m.queue_slot]) then
        error "queue entry written before it was read out";
      endif;
      queue[e][m.queue_slot] := m.seq;
    case WRITE_BOTTOM:
      if !isundefined(line_store[m.parity][m.col]) then
        error "line store entry written before its reader read it";
      endif;
      line_store[m.parity][m.col] := m.seq;
    case WRITE_RIGHT:
      if !isundefined(left_store[m.seq % LEFT_SLOTS]) then
        error "left store slot written before its reader read it";
      endif;
      left_store[m.seq % LEFT_SLOTS] := m.seq;
    else
      error "unexpected message at a store";
    endswitch;
    store_reply[e].kind := WRITTEN;
  end;
end;

-- Tracker

ruleset e : engine_t do

  rule "tracker admits or drops a HEAD"
    !isundefined(head_channel[e].kind) & isundefined(tracker_reply[e].kind) & admissible(e)
  ==>
  var m : message_t;
      s : head_seq_t;
      g : global_row_t;
      drop : boolean;
      p : picture_t;
  begin
    m := head_channel[e];
    if m.kind != HEAD then
      error "unexpected message at the tracker";
    endif;
    p := head_picture(e);
    drop := !head_inside(e);
    if !drop then
      s := head_seq(e);
      g := head_row(e);
      drop := recent(e) & !before(tracker.last_seq[e], s, SEQ_RANGE) | before(s, tracker.pointer, SEQ_RANGE)
            | !isundefined(tracker.cells[g % WINDOW_ROWS][m.col].claim);
    endif;
    undefine head_channel[e];
    if drop then
      tracker.order_error[e] := true;
      tracker_reply[e].kind := DROP;
    else
      if m.truth != s then
        error "HEAD admitted as a CTU that the engine did not mean";
      endif;
      tracker.last_seq[e] := s;
      tracker.cells[g % WINDOW_ROWS][m.col].claim := e;
      tracker.cells[g % WINDOW_ROWS][m.col].queue_slot := engines[e].queue_next;
      tracker_reply[e].kind := GRANT;
      tracker_reply[e].seq := s;
      tracker_reply[e].last_row := m.row = height(p) - 1;
      tracker_reply[e].last_col := m.col = width(p) - 1;
    endif;
  end;

  rule "tracker takes an arrival"
    !isundefined(arrival_channel[e].kind)
  ==>
  var m : message_t;
      g : global_row_t;
  begin
    m := arrival_channel[e];
    undefine arrival_channel[e];
    g := global_row(tracker.pointer);
    if m.global_row + 1 < g | m.global_row + 2 > g + WINDOW_ROWS then
      error "arrival for a row outside the scoreboard window";
    endif;
    switch m.kind
    case ARRIVAL_RECORD:
      tracker.cells[m.global_row % WINDOW_ROWS][m.col].record_in := true;
    case ARRIVAL_BOTTOM:
      tracker.cells[m.global_row % WINDOW_ROWS][m.col].bottom_in := true;
    case ARRIVAL_RIGHT:
      tracker.cells[m.global_row % WINDOW_ROWS][m.col].right_in := true;
    else
      error "unexpected message at the tracker";
    endswitch;
  end;

end;

function release_ready() : boolean;
var s : seq_t;
    g : global_row_t;
    c : col_t;
begin
  s := tracker.pointer;
  if s = CTUS then
    return false;
  endif;
  g := global_row(s);
  c := column_of(s);
  return tracker.cells[g % WINDOW_ROWS][c].record_in
       & (c = 0 | tracker.cells[g % WINDOW_ROWS][c - 1].right_in)
       & (row_of(s) = 0 | tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][c].bottom_in);
end;

rule "tracker releases the CTU at the pointer"
  !tracker.no_supplier & isundefined(release_channel.kind) & release_ready()
==>
var s : seq_t;
    g : global_row_t;
    c : col_t;
    p : picture_t;
begin
  s := tracker.pointer;
  g := global_row(s);
  c := column_of(s);
  p := picture_of(s);
  if isundefined(tracker.cells[g % WINDOW_ROWS][c].claim) then
    error "record arrived for a CTU that was not admitted";
  endif;

  -- send the release
  release_channel.kind := RELEASE;
  release_channel.seq := s;
  release_channel.engine := tracker.cells[g % WINDOW_ROWS][c].claim;
  release_channel.queue_slot := tracker.cells[g % WINDOW_ROWS][c].queue_slot;

  -- consume its arrivals
  tracker.cells[g % WINDOW_ROWS][c].record_in := false;
  undefine tracker.cells[g % WINDOW_ROWS][c].claim;
  undefine tracker.cells[g % WINDOW_ROWS][c].queue_slot;
  if c > 0 then
    tracker.cells[g % WINDOW_ROWS][c - 1].right_in := false;
  endif;
  if row_of(s) > 0 then
    tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][c].bottom_in := false;
  endif;

  -- advance, clearing the row that leaves the window
  tracker.pointer := s + 1;
  if global_row(s + 1) != g then
    for k : cell_col_t do
      undefine tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k];
      tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k].record_in := false;
      tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k].bottom_in := false;
      tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k].right_in := false;
    endfor;
  endif;

  -- free the configuration set after the last CTU of a picture
  if s + 1 = first_seq(p + 1) then
    undefine tracker.set_picture[p % 2];
    undefine layouts[p];
  endif;
end;

rule "tracker flags a CTU that no engine can supply"
  !tracker.no_supplier & tracker.pointer < CTUS
  & !isundefined(tracker.set_picture[picture_of(tracker.pointer) % 2])
  & isundefined(tracker.cells[global_row(tracker.pointer) % WINDOW_ROWS][column_of(tracker.pointer)].claim)
  & forall e : engine_t do engine_past(e) endforall
==>
begin
  for e : engine_t do
    if engines[e].cursor >= 0 & engines[e].cursor < tracker.pointer & engines[e].phase != FINISHED then
      error "no-supplier flag while an engine can still deliver the CTU";
    endif;
  endfor;
  tracker.no_supplier := true;
end;

rule "tracker counts a read-out CTU"
  !isundefined(read_out_channel.kind)
==>
begin
  if read_out_channel.kind != READ_OUT | tracker.read_count = CTUS then
    error "unexpected message at the tracker";
  endif;
  undefine read_out_channel;
  tracker.read_count := tracker.read_count + 1;
end;

-- Readout

rule "readout takes a release"
  !isundefined(release_channel.kind) & !readout.busy
==>
begin
  if release_channel.kind != RELEASE then
    error "unexpected message at the readout";
  endif;
  if release_channel.seq != readout.expected then
    error "release out of raster order";
  endif;
  readout.busy := true;
  readout.seq := release_channel.seq;
  readout.engine := release_channel.engine;
  readout.queue_slot := release_channel.queue_slot;
  readout.left_done := column_of(readout.seq) = 0;
  readout.top_done := row_of(readout.seq) = 0;
  readout.queue_done := false;
  readout.read_out_sent := false;
  readout.expected := readout.expected + 1;
  undefine release_channel;
end;

rule "readout reads the left neighbour's right column"
  readout.busy & !readout.left_done
==>
var slot : left_slot_t;
begin
  slot := (readout.seq - 1) % LEFT_SLOTS;
  if isundefined(left_store[slot]) then
    error "left store read before its write";
  endif;
  if left_store[slot] != readout.seq - 1 then
    error "left store read returned another CTU's column";
  endif;
  undefine left_store[slot];
  readout.left_done := true;
end;

rule "readout reads the upper neighbour's bottom row"
  readout.busy & !readout.top_done
==>
var buffer : parity_t;
    c : col_t;
begin
  buffer := (row_of(readout.seq) - 1) % 2;
  c := column_of(readout.seq);
  if isundefined(line_store[buffer][c]) then
    error "line store read before its write";
  endif;
  if line_store[buffer][c] != readout.seq - width(picture_of(readout.seq)) then
    error "line store read returned another CTU's row";
  endif;
  undefine line_store[buffer][c];
  readout.top_done := true;
end;

rule "readout reports the store reads issued"
  readout.busy & readout.left_done & readout.top_done & !readout.read_out_sent
  & isundefined(read_out_channel.kind)
==>
begin
  read_out_channel.kind := READ_OUT;
  readout.read_out_sent := true;
end;

rule "readout reads the record from the queue"
  readout.busy & !readout.queue_done
==>
begin
  if isundefined(queue[readout.engine][readout.queue_slot]) then
    error "queue read before its write";
  endif;
  if queue[readout.engine][readout.queue_slot] != readout.seq then
    error "queue read returned another CTU's record";
  endif;
  undefine queue[readout.engine][readout.queue_slot];
  readout.queue_done := true;
end;

rule "readout frees the queue entry"
  readout.busy & readout.queue_done & readout.read_out_sent
  & isundefined(readout_reply[readout.engine].kind)
==>
begin
  readout_reply[readout.engine].kind := QUEUE_FREE;
  undefine readout.seq;
  undefine readout.engine;
  undefine readout.queue_slot;
  undefine readout.left_done;
  undefine readout.top_done;
  undefine readout.queue_done;
  undefine readout.read_out_sent;
  readout.busy := false;
end;

-- Properties

invariant "error flags only for a faulty engine or a missing supplier"
  flagged() -> (fault_used | gap_seen);

-- Off by default: every rule but the reset makes progress, so no deadlock already implies this
liveness "every picture completes or an error flag is set"
  CHECK_PROGRESS = 0 | complete() | flagged();

cover "an engine waits to write its bottom row"
  exists e : engine_t do
    engines[e].phase = BOTTOM & !engines[e].last_row & !bottom_allowed(e)
  endexists;

cover "an engine waits to write its right column"
  exists e : engine_t do
    engines[e].phase = RIGHT & !engines[e].last_col & !right_allowed(e)
  endexists;

cover "a HEAD waits for the scoreboard window"
  exists e : engine_t do
    !isundefined(head_channel[e].kind) & head_picture(e) >= 0
    & head_inside(e) & head_row(e) > window_limit()
  endexists;

cover "a HEAD waits for the configuration set of its picture"
  exists e : engine_t do
    !isundefined(head_channel[e].kind) & head_picture(e) = -1 & !waits_for_pointer(e)
  endexists;

cover "a HEAD waits for the pointer to leave the current picture"
  exists e : engine_t do
    !isundefined(head_channel[e].kind) & waits_for_pointer(e)
  endexists;

cover "an engine sends a HEAD two pictures past the pointer"
  exists e : engine_t do
    !isundefined(head_channel[e].kind) & head_channel[e].truth >= 0
    & picture_of(head_channel[e].truth) = picture_of_pointer() + 2
  endexists;

cover "a CTU of a later picture is admitted before the earlier one is read out"
  tracker.read_count < 12 & tracker.last_seq[0] >= 12
  | tracker.read_count < 12 & tracker.last_seq[1] >= 12;

cover "an engine fault sets the order flag"
  exists e : engine_t do tracker.order_error[e] endexists;

cover "the no-supplier flag is set"
  tracker.no_supplier;

cover "the no-supplier flag is set while a HEAD waits at the window"
  tracker.no_supplier
  & exists e : engine_t do
      !isundefined(head_channel[e].kind) & head_picture(e) >= 0
      & head_inside(e) & head_row(e) > window_limit()
    endexists;
