-- Grant, stall and mark pipeline of the frame store, one rule per core cycle.
-- Two rings of two banks, four rows of two words (row r in bank r mod 2),
-- frame numbers modulo 6, one ROI walk at a time and at most two frame starts
-- during a walk. Stages: address register, grant (macro enable and validity),
-- read in flight (SRAM, capture, bank mux and column select as one delay),
-- column packer with row staging and commit.

const
  ROWS: 4;
  WORDS: 2;
  BANKS: 2;
  FRAMES: 6;
  WALK_STARTS: 2;

type
  frame_t: 0..FRAMES-1;
  ring_t: 0..1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  word_t: 0..WORDS-1;
  starts_t: 0..WALK_STARTS;
  stall_t: 0..WORDS+1;

  tag_t: enum { tag_current, tag_previous, tag_older };

  ring_state: record
    holds: boolean;
    frame: frame_t;
    count: count_t;
  end;

  writer_action: enum { action_none, action_word, action_frame_start, action_abort };

var
  -- frame writer registers and ring table
  rings: array [ring_t] of ring_state;
  writing: boolean;
  write_ring: ring_t;
  write_row: row_t;
  write_word: word_t;
  previous: ring_state;
  next_frame: frame_t;

  -- store contents per word: written by the ring's current frame, by the one
  -- before it, or by anything older
  store: array [ring_t] of array [row_t] of array [word_t] of tag_t;

  -- ROI being walked
  walking: boolean;
  roi_frame: frame_t;
  roi_first: row_t;
  roi_last: row_t;
  roi_word_first: word_t;
  roi_word_last: word_t;

  -- address register
  address_valid: boolean;
  address_row: row_t;
  address_word: word_t;

  -- read in flight after the grant
  flight_valid: boolean;
  flight_lost: boolean;
  flight_foreign: boolean;
  flight_row: row_t;
  flight_word: word_t;

  -- column packer row staging
  record_open: boolean;
  expect_row: row_t;
  expect_word: word_t;
  stage_lost: boolean;
  stage_foreign: boolean;

  -- checker state
  invalid_seen: array [row_t] of boolean;
  stall_cycles: stall_t;
  walk_starts: starts_t;

function bank_of(r: row_t): bank_t;
begin
  return r % BANKS;
end;

function number_held(n: frame_t): boolean;
begin
  return rings[n % 2].holds & rings[n % 2].frame = n;
end;

-- validity from the registered ring table, in the grant cycle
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
    if walking | record_open then
      roi_frame := (roi_frame + FRAMES - 1) % FRAMES;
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

procedure stop_writing(rows: count_t);
begin
  rings[write_ring].count := rows;
  forget_previous(write_ring);
  writing := false;
  undefine write_ring;
  undefine write_row;
  undefine write_word;
  undefine previous;
end;

procedure clear_flight();
begin
  flight_valid := false;
  undefine flight_lost;
  undefine flight_foreign;
  undefine flight_row;
  undefine flight_word;
end;

procedure clear_address();
begin
  address_valid := false;
  undefine address_row;
  undefine address_word;
end;

procedure close_record();
begin
  record_open := false;
  undefine roi_frame;
  undefine roi_first;
  undefine roi_last;
  undefine roi_word_first;
  undefine roi_word_last;
  undefine expect_row;
  undefine expect_word;
  undefine stage_lost;
  undefine stage_foreign;
  for r: row_t do
    invalid_seen[r] := false;
  end;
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
  walking := false;
  clear_address();
  clear_flight();
  close_record();
  stall_cycles := 0;
  walk_starts := 0;
end;

procedure cycle(action: writer_action);
var write_valid: boolean;
var target_ring: ring_t;
var target_bank: bank_t;
var granted: boolean;
var lost: boolean;
var x: ring_t;
begin
  -- write request of this cycle
  write_valid := false;
  if action = action_word then
    write_valid := true;
    target_ring := write_ring;
    target_bank := bank_of(write_row);
  elsif action = action_frame_start then
    write_valid := true;
    target_ring := next_frame % 2;
    target_bank := bank_of(0);
  endif;

  -- packer takes the read in flight
  if flight_valid then
    if !record_open then
      error "read result outside a record";
    endif;
    if flight_row != expect_row | flight_word != expect_word then
      error "read result out of order";
    endif;
    stage_lost := stage_lost | flight_lost;
    stage_foreign := stage_foreign | (!flight_lost & flight_foreign);
    if expect_word < roi_word_last then
      expect_word := expect_word + 1;
    else
      -- row commit: bytes, or fill for a lost row
      assert "no foreign row delivered as valid" !(stage_foreign & !stage_lost);
      assert "lost mark exact" stage_lost = invalid_seen[expect_row];
      if expect_row < roi_last then
        expect_row := expect_row + 1;
        expect_word := roi_word_first;
        stage_lost := false;
        stage_foreign := false;
      else
        close_record();
      endif;
    endif;
    clear_flight();
  endif;

  -- grant: the write always gets its bank, a read of the same bank waits
  granted := false;
  if address_valid then
    granted := !(write_valid & target_ring = roi_frame % 2
                 & target_bank = bank_of(address_row));
  endif;
  if granted then
    lost := !read_valid(roi_frame, address_row);
    flight_valid := true;
    flight_lost := lost;
    flight_row := address_row;
    flight_word := address_word;
    if lost then
      invalid_seen[address_row] := true;
      undefine flight_foreign;
    else
      flight_foreign := foreign(roi_frame, address_row, address_word);
    endif;

    if address_word < roi_word_last then
      address_word := address_word + 1;
    elsif address_row < roi_last then
      address_row := address_row + 1;
      address_word := roi_word_first;
    else
      clear_address();
      walking := false;
    endif;
    stall_cycles := 0;
  elsif address_valid then
    stall_cycles := stall_cycles + 1;
  endif;

  -- frame writer and ring table, registered at the end of the cycle
  switch action
  case action_word:
    store[write_ring][write_row][write_word] := tag_current;
    if write_word < WORDS - 1 then
      write_word := write_word + 1;
    elsif write_row < ROWS - 1 then
      rings[write_ring].count := write_row + 1;
      write_row := write_row + 1;
      write_word := 0;
    else
      stop_writing(ROWS);
    endif;

  case action_frame_start:
    if writing then
      stop_writing(write_row);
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
    store[x][0][0] := tag_current;
    writing := true;
    write_ring := x;
    write_row := 0;
    write_word := 1;
    next_frame := (next_frame + 1) % FRAMES;
    if walking | record_open then
      walk_starts := walk_starts + 1;
    endif;

  case action_abort:
    if writing then
      stop_writing(write_row);
    endif;

  else
  endswitch;

  if !walking & !record_open then
    walk_starts := 0;
  endif;
  shift_frames();
end;

startstate "reset"
begin
  reset_core();
end;

rule "idle cycle"
  true
==>
begin
  cycle(action_none);
end;

rule "cycle with row word write"
  writing
==>
begin
  cycle(action_word);
end;

-- A next frame number equal to one that its ring still holds takes 256 frames
-- in the chip, so the writer is kept from reaching it here.
rule "cycle with frame start"
  walk_starts < WALK_STARTS & !number_held((next_frame + 1) % FRAMES)
==>
begin
  cycle(action_frame_start);
end;

rule "cycle with pixel reset"
  true
==>
begin
  cycle(action_abort);
end;

rule "core reset or bist run"
  true
==>
begin
  reset_core();
end;

ruleset f: frame_t; first: row_t; last: row_t; word_first: word_t; word_last: word_t do
  rule "roi walk starts"
    !walking & !record_open & first <= last & word_first <= word_last
  ==>
  begin
    walking := true;
    record_open := true;
    roi_frame := f;
    roi_first := first;
    roi_last := last;
    roi_word_first := word_first;
    roi_word_last := word_last;
    address_valid := true;
    address_row := first;
    address_word := word_first;
    expect_row := first;
    expect_word := word_first;
    stage_lost := false;
    stage_foreign := false;
  end;
end;

invariant "a read waits at most one row of writes"
  stall_cycles <= WORDS;
