-- Collector tracker and store pipeline, cycle model

const
  ENGINES : 2;
  PICTURES : 3;
  CTUS : 33;
  MAX_WIDTH : 4;
  MAX_HEIGHT : 3;
  LEFT_SLOTS : 2;
  WINDOW_ROWS : 2;
  QUEUE_CTUS : 1;

  -- beats of a CTU: HEAD, record, two bottom-row beats, two right-column beats
  BEATS : 6;
  BEAT_RECORD : 1;
  BEAT_BOTTOM : 2;
  BEAT_RIGHT : 4;

  -- 0 keeps the rules, other values break one of them
  VARIANT : 0;
  -- sum of: 1 an engine idle for a picture, 4 a missing supplier hidden by the window
  SCENARIO : 5;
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
  head_seq_t : 0..CTUS+MAX_HEIGHT*MAX_WIDTH+MAX_WIDTH;
  beat_t : 0..BEATS-1;
  macro_t : 0..1;
  choice_t : -1..ENGINES-1;

  -- engine assignments of a picture, see Protocol models, Size
  layout_t : enum { COLUMNS, UNEVEN, ROWS, CROSS, SINGLE, GAP_FIRST, GAP_LAST };

  -- stream side of an engine: the CTU that it sends and the next beat
  source_t : record
    cursor : cursor_t;
    next_beat : 0..BEATS;
  end;

  -- engine_ingress registers
  ingress_t : record
    port_valid : boolean;
    port_beat : beat_t;
    parity : parity_t;
    row : row_t;
    col : col_t;
    truth : cursor_t;
    granted : boolean;
    dropped : boolean;
    seq : seq_t;
    last_row : boolean;
    last_col : boolean;
    queue_slot : queue_slot_t;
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

  -- dependency_tracker registers
  tracker_t : record
    pointer : seq_t;
    cells : array [cell_row_t] of array [cell_col_t] of cell_t;
    last_seq : array [engine_t] of cursor_t;
    read_count : seq_t;
    set_picture : array [parity_t] of picture_t;
    grant : array [engine_t] of boolean;
    drop : array [engine_t] of boolean;
    grant_seq : array [engine_t] of seq_t;
    grant_last_row : array [engine_t] of boolean;
    grant_last_col : array [engine_t] of boolean;
    bottom_allowed : array [engine_t] of boolean;
    right_allowed : array [engine_t] of boolean;
    release_valid : boolean;
    release_seq : seq_t;
    release_engine : engine_t;
    release_slot : queue_slot_t;
    order_error : array [engine_t] of boolean;
    no_supplier : boolean;
  end;

  -- ctu_readout registers
  readout_t : record
    second : boolean;
    seq : seq_t;
    engine : engine_t;
    queue_slot : queue_slot_t;
    expected : seq_t;
  end;

var
  sources : array [engine_t] of source_t;
  ingress : array [engine_t] of ingress_t;
  tracker : tracker_t;
  readout : readout_t;

  -- SRAM contents, each entry tagged with the S of its writer, undefined once read
  queue : array [engine_t] of array [queue_slot_t] of array [macro_t] of seq_t;
  line_store : array [parity_t] of array [cell_col_t] of array [macro_t] of seq_t;
  left_store : array [left_slot_t] of array [macro_t] of seq_t;

  -- environment
  layouts : array [picture_t] of layout_t;
  next_layout : 0..PICTURES;
  next_commit : 0..PICTURES;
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

function picture_of_pointer() : 0..PICTURES;
begin
  if tracker.pointer = CTUS then
    return PICTURES;
  endif;
  return picture_of(tracker.pointer);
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

function next_pick(e : engine_t) : cursor_t;
var s : cursor_t;
    p : picture_t;
begin
  s := sources[e].cursor + 1;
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

-- Tracker functions of the registered state

function window_limit() : global_row_t;
var g : global_row_t;
begin
  g := global_row(tracker.pointer);
  if VARIANT = 2 then
    return g + WINDOW_ROWS - 1;
  endif;
  return g + WINDOW_ROWS - 2;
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

-- adm_req of engine_ingress: a HEAD without a decision, and a free queue slot
function admission_request(e : engine_t) : boolean;
begin
  return ingress[e].port_valid & ingress[e].port_beat = 0
       & !ingress[e].granted & !ingress[e].dropped
       & ingress[e].queue_used < QUEUE_CTUS;
end;

-- A HEAD with the pointer's parity that belongs to the picture after next:
-- the engine's last CTU lies in the next picture, or in the last row of this
-- one at or after the HEAD
function waits_for_pointer(e : engine_t) : boolean;
var q : 0..PICTURES;
    last : seq_t;
begin
  q := picture_of_pointer();
  if q = PICTURES | ingress[e].parity != q % 2
     | isundefined(tracker.set_picture[ingress[e].parity]) then
    return false;
  endif;
  if ahead(e) then
    return true;
  endif;
  if !recent(e) then
    return false;
  endif;
  last := tracker.last_seq[e];
  return row_of(last) = height(q) - 1 & !before(last, seq_in(q, ingress[e].row, ingress[e].col), SEQ_RANGE);
end;

-- Picture that the HEAD in an engine's port selects, -1 while it waits
function head_picture(e : engine_t) : -1..PICTURES;
var q : 0..PICTURES;
begin
  q := picture_of_pointer();
  if q = PICTURES then
    return -1;
  endif;
  if ingress[e].parity != q % 2 then
    if isundefined(tracker.set_picture[0]) | isundefined(tracker.set_picture[1]) then
      return -1;
    endif;
    return q + 1;
  endif;
  if isundefined(tracker.set_picture[q % 2]) | waits_for_pointer(e) then
    return -1;
  endif;
  return q;
end;

function head_inside(e : engine_t) : boolean;
var p : picture_t;
begin
  p := head_picture(e);
  return ingress[e].row < height(p) & ingress[e].col < width(p);
end;

function head_seq(e : engine_t) : head_seq_t;
begin
  return seq_in(head_picture(e), ingress[e].row, ingress[e].col);
end;

function head_row(e : engine_t) : global_row_t;
begin
  return first_row(head_picture(e)) + ingress[e].row;
end;

function admissible(e : engine_t) : boolean;
begin
  if !admission_request(e) then
    return false;
  endif;
  -- ignore the request in the cycle that shows the decision, because the port still holds the HEAD
  if VARIANT != 6 & (tracker.grant[e] | tracker.drop[e]) then
    return false;
  endif;
  if head_picture(e) = -1 then
    return false;
  endif;
  return !head_inside(e) | !before(window_limit(), head_row(e), ROW_RANGE);
end;

-- An engine is past the pointer once it has admitted a later CTU, or while
-- its HEAD waits at the window or for the pointer to leave the picture.
-- VARIANT 8 counts only admitted CTUs.
function engine_past(e : engine_t) : boolean;
begin
  if recent(e) & before(tracker.pointer, tracker.last_seq[e], SEQ_RANGE) then
    return true;
  endif;
  if VARIANT = 8 | !admission_request(e) then
    return false;
  endif;
  if waits_for_pointer(e) then
    return true;
  endif;
  if head_picture(e) = -1 then
    return false;
  endif;
  return head_inside(e) & before(window_limit(), head_row(e), ROW_RANGE);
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

function no_supplier_now() : boolean;
var s : seq_t;
begin
  s := tracker.pointer;
  if tracker.no_supplier | s = CTUS then
    return false;
  endif;
  if isundefined(tracker.set_picture[picture_of(s) % 2]) then
    return false;
  endif;
  if !isundefined(tracker.cells[global_row(s) % WINDOW_ROWS][column_of(s)].claim) then
    return false;
  endif;
  return forall e : engine_t do engine_past(e) endforall;
end;

-- An engine may send a HEAD of picture N + 2 before the pointer leaves N only
-- after a CTU of N + 1, or from the last row of N with the HEAD not after its
-- last CTU. VARIANT 7 forbids it only after nothing in N and N + 1.
function may_send(e : engine_t; s : seq_t) : boolean;
var q : 0..PICTURES;
    last : cursor_t;
begin
  q := picture_of_pointer();
  if picture_of(s) <= q + 1 then
    return true;
  endif;
  last := sources[e].cursor;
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

-- Ownership outputs for the CTU that an engine was last granted
function bottom_rule(read_count : seq_t; s : seq_t) : boolean;
var p : picture_t;
begin
  p := picture_of(s);
  if row_of(s) > 0 then
    return before(s - width(p), read_count, SEQ_RANGE);
  endif;
  return !before(read_count, first_seq(p), SEQ_RANGE);
end;

function right_rule(read_count : seq_t; s : seq_t) : boolean;
begin
  return before(s, read_count + LEFT_SLOTS - 1, SEQ_RANGE);
end;

function flagged() : boolean;
begin
  return tracker.no_supplier | exists e : engine_t do tracker.order_error[e] endexists;
end;

function complete() : boolean;
begin
  return tracker.read_count = CTUS & !readout.second
       & forall e : engine_t do
           sources[e].cursor = CTUS & !ingress[e].port_valid
         endforall;
end;

-- Reset

procedure reset_all();
begin
  undefine sources;
  undefine ingress;
  undefine tracker;
  undefine readout;
  for e : engine_t do
    sources[e].cursor := -1;
    sources[e].next_beat := BEATS;
    ingress[e].port_valid := false;
    ingress[e].granted := false;
    ingress[e].dropped := false;
    ingress[e].queue_used := 0;
    ingress[e].queue_next := 0;
    tracker.last_seq[e] := -1;
    tracker.grant[e] := false;
    tracker.drop[e] := false;
    tracker.bottom_allowed[e] := false;
    tracker.right_allowed[e] := false;
    tracker.order_error[e] := false;
  endfor;
  tracker.pointer := 0;
  for r : cell_row_t do
    for c : cell_col_t do
      tracker.cells[r][c].record_in := false;
      tracker.cells[r][c].bottom_in := false;
      tracker.cells[r][c].right_in := false;
    endfor;
  endfor;
  tracker.read_count := 0;
  tracker.release_valid := false;
  tracker.no_supplier := false;
  readout.second := false;
  readout.expected := 0;
  undefine queue;
  undefine line_store;
  undefine left_store;
  undefine layouts;
  next_layout := 0;
  next_commit := 0;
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

-- Software and the stream, between clock edges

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
    & exists e : engine_t do sources[e].next_beat = BEATS & next_pick(e) = -1 endexists
  ==>
  begin
    layouts[next_layout] := l;
    if l = GAP_FIRST | l = GAP_LAST then
      gap_seen := true;
    endif;
    next_layout := next_layout + 1;
  end;
end;

-- One clock edge. An engine with an empty port may offer its next beat or wait.

ruleset start0 : boolean; start1 : boolean do
rule "clock"
  true
==>
var
  -- reads issued this cycle
  take : boolean;
  line_read : boolean;
  line_buffer : parity_t;
  left_read : boolean;
  queue_read : array [engine_t] of array [macro_t] of boolean;
  read_out : boolean;
  queue_free : array [engine_t] of boolean;

  -- requests, grants and arrivals
  write_kind : array [engine_t] of 0..3;
  write_macro : array [engine_t] of macro_t;
  granted_write : array [engine_t] of boolean;
  consume : array [engine_t] of boolean;
  arrival_record : array [engine_t] of boolean;
  arrival_bottom : array [engine_t] of boolean;
  arrival_right : array [engine_t] of boolean;
  blocked : boolean;

  -- tracker decisions
  chosen : choice_t;
  choose_drop : boolean;
  choose_seq : seq_t;
  choose_row : global_row_t;
  release : boolean;
  flag_no_supplier : boolean;

  -- next state of the registers with parallel updates
  old_tracker : tracker_t;
  s : seq_t;
  g : global_row_t;
  c : col_t;
  p : picture_t;
  b : beat_t;
  pick : cursor_t;
  last : boolean;
  slot : left_slot_t;
  old_port_valid : array [engine_t] of boolean;
begin
  old_tracker := tracker;
  for e : engine_t do
    old_port_valid[e] := ingress[e].port_valid;
  endfor;

  -- readout: take the release and issue reads
  take := tracker.release_valid & !readout.second;
  line_read := false;
  left_read := false;
  undefine line_buffer;
  read_out := false;
  for e : engine_t do
    queue_free[e] := false;
    for m : macro_t do
      queue_read[e][m] := false;
    endfor;
  endfor;
  if take then
    s := tracker.release_seq;
    if s != readout.expected then
      error "release out of raster order";
    endif;
    if row_of(s) > 0 then
      line_read := true;
      line_buffer := (row_of(s) - 1) % 2;
    endif;
    left_read := column_of(s) > 0;
    queue_read[tracker.release_engine][0] := true;
  endif;
  if readout.second then
    queue_read[readout.engine][1] := true;
    read_out := true;
    queue_free[readout.engine] := true;
  endif;

  -- ingress: write requests of the beat in each port
  for e : engine_t do
    write_kind[e] := 0;
    undefine write_macro[e];
    consume[e] := false;
    if ingress[e].port_valid then
      b := ingress[e].port_beat;
      if b = 0 then
        if tracker.drop[e] then
          consume[e] := true;
        elsif ingress[e].granted | tracker.grant[e] then
          write_kind[e] := 1;
          write_macro[e] := 0;
        endif;
      elsif ingress[e].dropped then
        consume[e] := true;
      elsif b = BEAT_RECORD then
        write_kind[e] := 1;
        write_macro[e] := 1;
      elsif b < BEAT_RIGHT then
        if ingress[e].last_row then
          consume[e] := true;
        elsif tracker.bottom_allowed[e] then
          write_kind[e] := 2;
          write_macro[e] := b - BEAT_BOTTOM;
        endif;
      else
        if ingress[e].last_col then
          consume[e] := true;
        elsif tracker.right_allowed[e] then
          write_kind[e] := 3;
          write_macro[e] := b - BEAT_RIGHT;
        endif;
      endif;
    endif;
  endfor;

  -- arbitrate each macro: a read wins, then the lowest engine
  for e : engine_t do
    granted_write[e] := false;
    switch write_kind[e]
    case 1:
      granted_write[e] := !queue_read[e][write_macro[e]];
    case 2:
      blocked := line_read & line_buffer = ingress[e].row % 2;
      if VARIANT = 1 then
        blocked := blocked
          | !isundefined(line_store[ingress[e].row % 2][ingress[e].col][write_macro[e]]);
      endif;
      cover "a read holds off a line store write" line_read & line_buffer = ingress[e].row % 2;
      for f : engine_t do
        if f < e & write_kind[f] = 2 & write_macro[f] = write_macro[e]
           & ingress[f].row % 2 = ingress[e].row % 2 then
          blocked := true;
          cover "two engines write one line store macro" true;
        endif;
      endfor;
      granted_write[e] := !blocked;
    case 3:
      blocked := left_read;
      if VARIANT = 1 then
        blocked := blocked | !isundefined(left_store[ingress[e].seq % LEFT_SLOTS][write_macro[e]]);
      endif;
      cover "a read holds off a left store write" left_read;
      for f : engine_t do
        if f < e & write_kind[f] = 3 & write_macro[f] = write_macro[e] then
          blocked := true;
          cover "two engines write one left store macro" true;
        endif;
      endfor;
      granted_write[e] := !blocked;
    endswitch;
    arrival_record[e] := false;
    arrival_bottom[e] := false;
    arrival_right[e] := false;
    if granted_write[e] then
      consume[e] := true;
      b := ingress[e].port_beat;
      arrival_record[e] := b = BEAT_RECORD;
      arrival_bottom[e] := b = BEAT_RIGHT - 1;
      arrival_right[e] := b = BEATS - 1;
    endif;
  endfor;

  -- tracker: one admission decision a cycle, lowest engine first
  chosen := -1;
  choose_drop := false;
  for e : engine_t do
    if chosen = -1 & admissible(e) then
      chosen := e;
      if !head_inside(e) then
        choose_drop := true;
      else
        choose_seq := head_seq(e);
        choose_row := head_row(e);
        choose_drop := recent(e) & !before(tracker.last_seq[e], choose_seq, SEQ_RANGE) | before(choose_seq, tracker.pointer, SEQ_RANGE)
          | !isundefined(tracker.cells[choose_row % WINDOW_ROWS][ingress[e].col].claim);
      endif;
    endif;
  endfor;

  cover "two HEADs ask for admission in one cycle"
    forall e : engine_t do admissible(e) endforall;

  -- tracker: release and no-supplier decisions
  release := !tracker.no_supplier & (!tracker.release_valid | take) & release_ready();
  flag_no_supplier := no_supplier_now();
  if flag_no_supplier then
    for e : engine_t do
      if sources[e].cursor >= 0 & sources[e].cursor < tracker.pointer then
        error "no-supplier flag while an engine can still deliver the CTU";
      endif;
    endfor;
  endif;

  -- SRAM reads
  if take then
    s := tracker.release_seq;
    if line_read then
      c := column_of(s);
      for m : macro_t do
        if isundefined(line_store[line_buffer][c][m]) then
          error "line store read before its write";
        endif;
        if line_store[line_buffer][c][m] != s - width(picture_of(s)) then
          error "line store read returned another CTU's row";
        endif;
        undefine line_store[line_buffer][c][m];
      endfor;
    endif;
    if left_read then
      for m : macro_t do
        if isundefined(left_store[(s - 1) % LEFT_SLOTS][m]) then
          error "left store read before its write";
        endif;
        if left_store[(s - 1) % LEFT_SLOTS][m] != s - 1 then
          error "left store read returned another CTU's column";
        endif;
        undefine left_store[(s - 1) % LEFT_SLOTS][m];
      endfor;
    endif;
  endif;
  for e : engine_t do
    for m : macro_t do
      if queue_read[e][m] then
        if take & m = 0 then
          s := tracker.release_seq;
          slot := tracker.release_slot;
        else
          s := readout.seq;
          slot := readout.queue_slot;
        endif;
        if isundefined(queue[e][slot][m]) then
          error "queue read before its write";
        endif;
        if queue[e][slot][m] != s then
          error "queue read returned another CTU's record";
        endif;
        undefine queue[e][slot][m];
      endif;
    endfor;
  endfor;

  -- SRAM writes
  for e : engine_t do
    if granted_write[e] then
      if ingress[e].port_beat = 0 & tracker.grant[e] then
        s := tracker.grant_seq[e];
      else
        s := ingress[e].seq;
      endif;
      switch write_kind[e]
      case 1:
        if ingress[e].port_beat = 0 & tracker.grant[e] then
          slot := ingress[e].queue_next;
        else
          slot := ingress[e].queue_slot;
        endif;
        if !isundefined(queue[e][slot][write_macro[e]]) then
          error "queue entry written before it was read out";
        endif;
        queue[e][slot][write_macro[e]] := s;
      case 2:
        if !isundefined(line_store[ingress[e].row % 2][ingress[e].col][write_macro[e]]) then
          error "line store entry written before its reader read it";
        endif;
        line_store[ingress[e].row % 2][ingress[e].col][write_macro[e]] := s;
      case 3:
        if !isundefined(left_store[s % LEFT_SLOTS][write_macro[e]]) then
          error "left store slot written before its reader read it";
        endif;
        left_store[s % LEFT_SLOTS][write_macro[e]] := s;
      endswitch;
    endif;
  endfor;

  -- tracker: scoreboard arrivals
  g := global_row(old_tracker.pointer);
  for e : engine_t do
    if arrival_record[e] | arrival_bottom[e] | arrival_right[e] then
      s := ingress[e].seq;
      if global_row(s) + 1 < g | global_row(s) + 2 > g + WINDOW_ROWS then
        error "arrival for a row outside the scoreboard window";
      endif;
      if arrival_record[e] then
        tracker.cells[global_row(s) % WINDOW_ROWS][column_of(s)].record_in := true;
      endif;
      if arrival_bottom[e] then
        tracker.cells[global_row(s) % WINDOW_ROWS][column_of(s)].bottom_in := true;
      endif;
      if arrival_right[e] then
        tracker.cells[global_row(s) % WINDOW_ROWS][column_of(s)].right_in := true;
      endif;
    endif;
  endfor;

  -- tracker: admission
  for e : engine_t do
    tracker.grant[e] := false;
    tracker.drop[e] := false;
    undefine tracker.grant_seq[e];
    undefine tracker.grant_last_row[e];
    undefine tracker.grant_last_col[e];
  endfor;
  if chosen != -1 then
    if choose_drop then
      tracker.drop[chosen] := true;
      tracker.order_error[chosen] := true;
    else
      if ingress[chosen].truth != choose_seq then
        error "HEAD admitted as a CTU that the engine did not mean";
      endif;
      p := picture_of(choose_seq);
      tracker.grant[chosen] := true;
      tracker.grant_seq[chosen] := choose_seq;
      tracker.grant_last_row[chosen] := ingress[chosen].row = height(p) - 1;
      tracker.grant_last_col[chosen] := ingress[chosen].col = width(p) - 1;
      tracker.last_seq[chosen] := choose_seq;
      tracker.cells[choose_row % WINDOW_ROWS][ingress[chosen].col].claim := chosen;
      tracker.cells[choose_row % WINDOW_ROWS][ingress[chosen].col].queue_slot := ingress[chosen].queue_next;
    endif;
  endif;

  -- tracker: release register and pointer
  if take then
    tracker.release_valid := false;
    undefine tracker.release_seq;
    undefine tracker.release_engine;
    undefine tracker.release_slot;
  endif;
  if release then
    s := old_tracker.pointer;
    g := global_row(s);
    c := column_of(s);
    p := picture_of(s);
    if isundefined(tracker.cells[g % WINDOW_ROWS][c].claim) then
      error "record arrived for a CTU that was not admitted";
    endif;
    tracker.release_valid := true;
    tracker.release_seq := s;
    tracker.release_engine := tracker.cells[g % WINDOW_ROWS][c].claim;
    tracker.release_slot := tracker.cells[g % WINDOW_ROWS][c].queue_slot;
    tracker.cells[g % WINDOW_ROWS][c].record_in := false;
    undefine tracker.cells[g % WINDOW_ROWS][c].claim;
    undefine tracker.cells[g % WINDOW_ROWS][c].queue_slot;
    if c > 0 then
      tracker.cells[g % WINDOW_ROWS][c - 1].right_in := false;
    endif;
    if row_of(s) > 0 then
      tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][c].bottom_in := false;
    endif;
    tracker.pointer := s + 1;
    if global_row(s + 1) != g then
      for k : cell_col_t do
        undefine tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k];
        tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k].record_in := false;
        tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k].bottom_in := false;
        tracker.cells[(g + WINDOW_ROWS - 1) % WINDOW_ROWS][k].right_in := false;
      endfor;
    endif;
    if s + 1 = first_seq(p + 1) then
      undefine tracker.set_picture[p % 2];
      undefine layouts[p];
    endif;
  endif;
  if flag_no_supplier then
    tracker.no_supplier := true;
  endif;

  -- tracker: read-out counter
  if read_out then
    tracker.read_count := old_tracker.read_count + 1;
  endif;

  -- tracker: ownership outputs, from the registers before this edge
  for e : engine_t do
    if isundefined(ingress[e].seq) then
      tracker.bottom_allowed[e] := false;
      tracker.right_allowed[e] := false;
    else
      tracker.bottom_allowed[e] := VARIANT = 1 | bottom_rule(old_tracker.read_count, ingress[e].seq);
      tracker.right_allowed[e] := VARIANT = 1 | right_rule(old_tracker.read_count, ingress[e].seq);
    endif;
  endfor;

  -- readout registers
  if readout.second then
    readout.second := false;
    undefine readout.seq;
    undefine readout.engine;
    undefine readout.queue_slot;
  endif;
  if take then
    readout.second := true;
    readout.seq := old_tracker.release_seq;
    readout.engine := old_tracker.release_engine;
    readout.queue_slot := old_tracker.release_slot;
    readout.expected := readout.expected + 1;
  endif;

  -- ingress registers
  for e : engine_t do
    if old_tracker.grant[e] | old_tracker.drop[e] then
      if !ingress[e].port_valid | ingress[e].port_beat != 0 | ingress[e].granted then
        error "admission decision for an engine without a waiting HEAD";
      endif;
    endif;
    if old_tracker.grant[e] then
      ingress[e].granted := true;
      ingress[e].seq := old_tracker.grant_seq[e];
      ingress[e].last_row := old_tracker.grant_last_row[e];
      ingress[e].last_col := old_tracker.grant_last_col[e];
      ingress[e].queue_slot := ingress[e].queue_next;
      ingress[e].queue_next := (ingress[e].queue_next + 1) % QUEUE_CTUS;
      ingress[e].queue_used := ingress[e].queue_used + 1;
    endif;
    if old_tracker.drop[e] then
      ingress[e].dropped := true;
    endif;
    if queue_free[e] then
      if ingress[e].queue_used = 0 then
        error "queue free with an empty queue";
      endif;
      ingress[e].queue_used := ingress[e].queue_used - 1;
    endif;

    -- release the port, and the CTU after its last beat
    if consume[e] then
      last := ingress[e].port_beat = BEATS - 1;
      ingress[e].port_valid := false;
      undefine ingress[e].port_beat;
      if last then
        ingress[e].granted := false;
        ingress[e].dropped := false;
        undefine ingress[e].seq;
        undefine ingress[e].last_row;
        undefine ingress[e].last_col;
        undefine ingress[e].queue_slot;
        undefine ingress[e].parity;
        undefine ingress[e].row;
        undefine ingress[e].col;
        undefine ingress[e].truth;
      endif;
    endif;
  endfor;

  -- engines offer a beat to a port that was empty at the start of the cycle
  for e : engine_t do
    if !old_port_valid[e] then
      if sources[e].next_beat < BEATS & ((e = 0 & start0) | (e = 1 & start1)) then
        ingress[e].port_valid := true;
        ingress[e].port_beat := sources[e].next_beat;
        sources[e].next_beat := sources[e].next_beat + 1;
      elsif sources[e].cursor < CTUS then
        pick := next_pick(e);
        if pick = CTUS then
          sources[e].cursor := CTUS;
        elsif pick >= 0 & may_send(e, pick) & ((e = 0 & start0) | (e = 1 & start1)) then
          p := picture_of(pick);
          sources[e].cursor := pick;
          sources[e].next_beat := 1;
          ingress[e].port_valid := true;
          ingress[e].port_beat := 0;
          ingress[e].parity := p % 2;
          ingress[e].row := row_of(pick);
          ingress[e].col := column_of(pick);
          ingress[e].truth := pick;
        endif;
      endif;
    endif;
  endfor;
end;
end;

-- Properties

cover "every picture completes"
  complete();

cover "an engine waits to write its right column"
  exists e : engine_t do
    ingress[e].port_valid & ingress[e].port_beat >= BEAT_RIGHT & !ingress[e].last_col
    & !ingress[e].dropped & !tracker.right_allowed[e]
  endexists;

cover "a HEAD waits for the scoreboard window"
  exists e : engine_t do
    admission_request(e) & head_picture(e) >= 0 & head_inside(e) & head_row(e) > window_limit()
  endexists;

cover "a HEAD waits for the configuration set of its picture"
  exists e : engine_t do
    admission_request(e) & head_picture(e) = -1 & !waits_for_pointer(e)
  endexists;

cover "a HEAD waits for the pointer to leave the current picture"
  exists e : engine_t do admission_request(e) & waits_for_pointer(e) endexists;

cover "the no-supplier flag is set"
  tracker.no_supplier;

invariant "error flags only for a missing supplier"
  flagged() -> gap_seen;
