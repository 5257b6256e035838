-- Frame store and ROI read protocol at message level: frame writer, ROI
-- resolution at the queue head, per-read validity and the record back end.
-- Two rings, two rows of two words, frame numbers modulo 4, one ROI in flight,
-- and at most one frame start during a walk.

const
  ROWS: 2;
  WORDS: 2;
  FRAMES: 4;
  AHEAD: 1;
  WALK_STARTS: 1;

type
  frame_t: 0..FRAMES-1;
  ring_t: 0..1;
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  word_t: 0..WORDS-1;
  tag_t: enum { tag_current, tag_previous, tag_older };
  starts_t: 0..WALK_STARTS;

  ring_state: record
    holds: boolean;
    frame: frame_t;
    count: count_t;
  end;

  roi_phase: enum { roi_idle, roi_head, roi_waiting, roi_walking };
  record_kind: enum { record_data, record_expired, record_error };

var
  -- frame writer and ring table
  rings: array [ring_t] of ring_state;
  writing: boolean;
  write_ring: ring_t;
  write_row: row_t;
  write_word: word_t;
  previous: ring_state;
  next_frame: frame_t;
  aligned: boolean;

  -- store contents per word: written by the ring's current frame, by the one
  -- before it, or by anything older
  store: array [ring_t] of array [row_t] of array [word_t] of tag_t;

  -- extractor
  phase: roi_phase;
  roi_frame: frame_t;
  roi_first: row_t;
  roi_last: row_t;
  roi_word_first: word_t;
  roi_word_last: word_t;
  cursor_row: row_t;
  cursor_word: word_t;
  frame_event: boolean;

  -- extractor to framer: record command
  command_full: boolean;
  command_kind: record_kind;
  command_wait_limit: boolean;

  -- extractor to hazard unit: read request
  request_full: boolean;
  request_frame: frame_t;
  request_row: row_t;
  request_word: word_t;

  -- hazard unit to column packer: read result
  result_full: boolean;
  result_lost: boolean;
  result_foreign: boolean;
  result_row: row_t;
  result_word: word_t;

  -- column packer and framer
  record_open: boolean;
  record_frame: frame_t;
  record_last: row_t;
  record_word_first: word_t;
  record_word_last: word_t;
  expect_row: row_t;
  expect_word: word_t;
  stage_lost: boolean;
  stage_foreign: boolean;

  -- checker state
  invalid_seen: array [row_t] of boolean;
  walk_starts: starts_t;
  stream_stopped: boolean;

function ahead(f: frame_t): 0..FRAMES-1;
begin
  return (f + FRAMES - next_frame) % FRAMES;
end;

function read_valid(f: frame_t; r: row_t): boolean;
var x: ring_t;
begin
  x := f % 2;
  if writing & write_ring = x then
    return previous.holds & previous.frame = f & r < previous.count
           & (write_row < r | (write_row = r & write_word = 0));
  else
    return rings[x].holds & rings[x].frame = f & r < rings[x].count;
  endif;
end;

function frame_held(f: frame_t): boolean;
var x: ring_t;
begin
  x := f % 2;
  if writing & write_ring = x then
    return previous.holds & previous.frame = f;
  else
    return rings[x].holds & rings[x].frame = f;
  endif;
end;

function number_held(n: frame_t): boolean;
begin
  return rings[n % 2].holds & rings[n % 2].frame = n;
end;

function frame_pending(f: frame_t): boolean;
begin
  return (writing & rings[write_ring].frame = f) | ahead(f) < AHEAD;
end;

-- Renumbering every frame by one and swapping the rings gives an equivalent
-- state, so states are stored with next_frame at 0.
procedure shift_frames();
var held: ring_state;
var words: array [row_t] of array [word_t] of tag_t;
begin
  while next_frame != 0 do
    next_frame := next_frame - 1;

    held := rings[0];
    rings[0] := rings[1];
    rings[1] := held;
    words := store[0];
    store[0] := store[1];
    store[1] := words;
    for x: ring_t do
      if rings[x].holds then
        rings[x].frame := (rings[x].frame + FRAMES - 1) % FRAMES;
      endif;
    end;

    if writing then
      write_ring := 1 - write_ring;
      if previous.holds then
        previous.frame := (previous.frame + FRAMES - 1) % FRAMES;
      endif;
    endif;
    if phase != roi_idle then
      roi_frame := (roi_frame + FRAMES - 1) % FRAMES;
    endif;
    if request_full then
      request_frame := (request_frame + FRAMES - 1) % FRAMES;
    endif;
    if record_open then
      record_frame := (record_frame + FRAMES - 1) % FRAMES;
    endif;
  end;
end;

procedure age_ring(x: ring_t);
begin
  for r: row_t do
    for k: word_t do
      if store[x][r][k] = tag_current then
        store[x][r][k] := tag_previous;
      else
        store[x][r][k] := tag_older;
      endif;
    end;
  end;
end;

procedure forget_previous(x: ring_t);
begin
  for r: row_t do
    for k: word_t do
      if store[x][r][k] = tag_previous then
        store[x][r][k] := tag_older;
      endif;
    end;
  end;
end;

-- checker: the word at (f, r, k) was not written by frame f
function foreign(f: frame_t; r: row_t; k: word_t): boolean;
var x: ring_t;
begin
  x := f % 2;
  if rings[x].holds & rings[x].frame = f then
    return store[x][r][k] != tag_current;
  elsif writing & write_ring = x & previous.holds & previous.frame = f then
    return store[x][r][k] != tag_previous;
  else
    return true;
  endif;
end;

procedure clear_roi();
begin
  phase := roi_idle;
  undefine roi_frame;
  undefine roi_first;
  undefine roi_last;
  undefine roi_word_first;
  undefine roi_word_last;
  undefine cursor_row;
  undefine cursor_word;
  frame_event := false;
end;

procedure send_command(kind: record_kind; wait_limit: boolean);
begin
  if command_full then
    error "record command while the previous one is pending";
  endif;
  command_full := true;
  command_kind := kind;
  command_wait_limit := wait_limit;
end;

procedure start_walk(wait_limit: boolean);
begin
  send_command(record_data, wait_limit);
  phase := roi_walking;
  cursor_row := roi_first;
  cursor_word := roi_word_first;
  frame_event := false;
  walk_starts := 0;
end;

procedure resolve();
begin
  if !aligned then
    send_command(record_expired, false);
    clear_roi();
  elsif roi_first > roi_last then
    send_command(record_error, false);
    clear_roi();
  elsif frame_pending(roi_frame) then
    phase := roi_waiting;
    frame_event := false;
  elsif frame_held(roi_frame) then
    start_walk(false);
  else
    send_command(record_expired, false);
    clear_roi();
  endif;
end;

procedure signal_frame_event();
begin
  if phase = roi_waiting then
    frame_event := true;
  endif;
end;

procedure end_frame_early();
begin
  rings[write_ring].count := write_row;
  forget_previous(write_ring);
  writing := false;
  undefine write_ring;
  undefine write_row;
  undefine write_word;
  undefine previous;
end;

procedure reset_core();
begin
  for x: ring_t do
    rings[x].holds := false;
    undefine rings[x].frame;
    undefine rings[x].count;
    for r: row_t do
      for k: word_t do
        store[x][r][k] := tag_older;
      end;
    end;
  end;
  writing := false;
  undefine write_ring;
  undefine write_row;
  undefine write_word;
  undefine previous;
  next_frame := 0;
  aligned := false;
  clear_roi();
  command_full := false;
  undefine command_kind;
  undefine command_wait_limit;
  request_full := false;
  undefine request_frame;
  undefine request_row;
  undefine request_word;
  result_full := false;
  undefine result_lost;
  undefine result_foreign;
  undefine result_row;
  undefine result_word;
  record_open := false;
  undefine record_frame;
  undefine record_last;
  undefine record_word_first;
  undefine record_word_last;
  undefine expect_row;
  undefine expect_word;
  undefine stage_lost;
  undefine stage_foreign;
  for r: row_t do
    invalid_seen[r] := false;
  end;
  walk_starts := 0;
end;

startstate "reset"
begin
  reset_core();
  aligned := true;
  stream_stopped := false;
end;

-- pixel side

-- A next frame number equal to one that its ring still holds takes 256 frames
-- in the chip, so the writer is kept from reaching it here.
rule "frame start"
  !stream_stopped & !(phase = roi_walking & walk_starts = WALK_STARTS)
  & !number_held((next_frame + 1) % FRAMES)
==>
var x: ring_t;
begin
  if writing then
    end_frame_early();
    signal_frame_event();
  endif;

  x := next_frame % 2;
  previous := rings[x];
  if !previous.holds then
    undefine previous.frame;
    undefine previous.count;
  endif;
  rings[x].holds := true;
  rings[x].frame := next_frame;
  rings[x].count := 0;

  age_ring(x);

  writing := true;
  write_ring := x;
  write_row := 0;
  write_word := 0;
  next_frame := (next_frame + 1) % FRAMES;
  if phase = roi_walking then
    walk_starts := walk_starts + 1;
  endif;
  shift_frames();
end;

rule "row word write"
  !stream_stopped & writing
==>
begin
  store[write_ring][write_row][write_word] := tag_current;
  if write_word < WORDS - 1 then
    write_word := write_word + 1;
  elsif write_row < ROWS - 1 then
    rings[write_ring].count := write_row + 1;
    write_row := write_row + 1;
    write_word := 0;
  else
    rings[write_ring].count := ROWS;
    forget_previous(write_ring);
    writing := false;
    undefine write_ring;
    undefine write_row;
    undefine write_word;
    undefine previous;
    signal_frame_event();
  endif;
end;

rule "pixel reset"
  !stream_stopped
==>
begin
  if writing then
    end_frame_early();
  endif;
  aligned := false;
  signal_frame_event();
end;

rule "frame number write"
  true
==>
begin
  aligned := true;
end;

rule "frame number skip"
  !number_held((next_frame + 1) % FRAMES)
==>
begin
  aligned := true;
  next_frame := (next_frame + 1) % FRAMES;
  shift_frames();
end;

-- after this only the link and time act, so a waiting ROI must end by itself
rule "pixel stream stops"
  !stream_stopped
==>
begin
  stream_stopped := true;
end;

rule "core reset or bist run"
  !stream_stopped
==>
begin
  reset_core();
end;

-- extractor

ruleset f: frame_t; first: row_t; last: row_t; word_first: word_t; word_last: word_t do
  rule "roi arrives"
    phase = roi_idle & !command_full & !request_full & !result_full & !record_open
    & (first <= last | (first = 1 & last = 0)) & word_first <= word_last
  ==>
  begin
    phase := roi_head;
    roi_frame := f;
    roi_first := first;
    roi_last := last;
    roi_word_first := word_first;
    roi_word_last := word_last;
  end;
end;

rule "resolve at head"
  phase = roi_head
==>
begin
  resolve();
end;

rule "resolve again after frame event"
  phase = roi_waiting & frame_event
==>
begin
  frame_event := false;
  resolve();
end;

rule "wait limit"
  phase = roi_waiting
==>
begin
  start_walk(true);
end;

rule "issue read"
  phase = roi_walking & !command_full & !request_full
==>
begin
  request_full := true;
  request_frame := roi_frame;
  request_row := cursor_row;
  request_word := cursor_word;

  if cursor_word < roi_word_last then
    cursor_word := cursor_word + 1;
  elsif cursor_row < roi_last then
    cursor_row := cursor_row + 1;
    cursor_word := roi_word_first;
  else
    clear_roi();
  endif;
end;

-- hazard unit: validity is decided when the read is granted

rule "grant read"
  request_full & !result_full
==>
begin
  result_full := true;
  result_row := request_row;
  result_word := request_word;
  if read_valid(request_frame, request_row) then
    result_lost := false;
    result_foreign := foreign(request_frame, request_row, request_word);
  else
    result_lost := true;
    undefine result_foreign;
    invalid_seen[request_row] := true;
  endif;

  request_full := false;
  undefine request_frame;
  undefine request_row;
  undefine request_word;
end;

-- column packer and framer

rule "take record command"
  command_full
==>
begin
  if record_open then
    error "record command inside an open record";
  endif;
  if command_kind = record_data then
    record_open := true;
    record_frame := roi_frame;
    record_last := roi_last;
    record_word_first := roi_word_first;
    record_word_last := roi_word_last;
    expect_row := roi_first;
    expect_word := roi_word_first;
    stage_lost := false;
    stage_foreign := false;
    for r: row_t do
      invalid_seen[r] := false;
    end;
  endif;
  command_full := false;
  undefine command_kind;
  undefine command_wait_limit;
end;

rule "take read result"
  result_full
==>
begin
  if !record_open then
    error "read result outside a record";
  endif;
  if result_row != expect_row | result_word != expect_word then
    error "read result out of order";
  endif;

  stage_lost := stage_lost | result_lost;
  if !result_lost & result_foreign then
    stage_foreign := true;
  endif;

  if expect_word < record_word_last then
    expect_word := expect_word + 1;
  else
    -- row commit
    assert "no foreign row delivered as valid" !(stage_foreign & !stage_lost);
    assert "lost mark exact" stage_lost = invalid_seen[expect_row];
    if expect_row < record_last then
      expect_row := expect_row + 1;
      expect_word := record_word_first;
      stage_lost := false;
      stage_foreign := false;
    else
      record_open := false;
      undefine record_frame;
      undefine record_last;
      undefine record_word_first;
      undefine record_word_last;
      undefine expect_row;
      undefine expect_word;
      undefine stage_lost;
      undefine stage_foreign;
      for r: row_t do
        invalid_seen[r] := false;
      end;
    endif;
  endif;

  result_full := false;
  undefine result_lost;
  undefine result_foreign;
  undefine result_row;
  undefine result_word;
end;

invariant "a frame already held is not waited for"
  phase = roi_waiting & !frame_event
  -> !(rings[roi_frame % 2].holds & rings[roi_frame % 2].frame = roi_frame
       & !(writing & write_ring = roi_frame % 2));

liveness "every roi is answered"
  phase = roi_idle & !command_full & !request_full & !result_full & !record_open;
