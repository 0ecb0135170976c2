-- sdram ring: writer, double buffer, controller and capture reader

const
  SLOTS: 3;
  ROWS: 3;
  BLOCKS: 8;
  CAPTURE_MAX: 3;
  RESETS: 2;

type
  block_t: 0..BLOCKS-1;
  end_t: 0..BLOCKS;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  pointer_t: 0..3;
  entry_t: 0..1;
  length_t: 1..CAPTURE_MAX;
  reset_t: 0..RESETS;

var
  -- clk_dsp side
  writer_next: end_t;
  writer_filling: boolean;
  write_pointer: pointer_t;
  read_pointer_seen: pointer_t;
  dropped: end_t;

  -- double buffer
  buffer: array [entry_t] of block_t;

  -- clk_sdram side
  sdram_reset: boolean;
  resets: reset_t;
  read_pointer: pointer_t;
  write_pointer_seen: pointer_t;
  write_row: row_t;
  refresh_due: boolean;
  memory: array [slot_t] of array [row_t] of block_t;
  expected: end_t;
  first: end_t;
  written_end: end_t;

  -- capture reader
  capture_running: boolean;
  capture_block: block_t;
  capture_row: row_t;
  capture_last: block_t;

-- helpers

function distance(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + 4 - b) % 4;
end;

function pending(): boolean;
begin
  return read_pointer != write_pointer_seen;
end;

function readable(b: block_t): boolean;
begin
  return !isundefined(first) & first <= b & b < written_end;
end;

procedure end_capture();
begin
  capture_running := false;
  undefine capture_block;
  undefine capture_row;
  undefine capture_last;
end;

startstate
begin
  writer_next := 0;
  writer_filling := false;
  write_pointer := 0;
  read_pointer_seen := 0;
  dropped := 0;
  undefine buffer;

  sdram_reset := false;
  resets := 0;
  read_pointer := 0;
  write_pointer_seen := 0;
  write_row := 0;
  refresh_due := false;
  undefine memory;
  undefine expected;
  undefine first;
  written_end := 0;

  end_capture();
end;

-- ring writer in clk_dsp

rule "writer starts a block"
  writer_next < BLOCKS & !writer_filling
==>
begin
  if !sdram_reset & distance(write_pointer, read_pointer_seen) < 2 then
    writer_filling := true;
  else
    dropped := dropped + 1;
    writer_next := writer_next + 1;
  endif;
end;

rule "writer commits a block"
  writer_filling
==>
begin
  assert isundefined(buffer[write_pointer % 2]) "writer overwrites an entry the controller still owns";
  buffer[write_pointer % 2] := writer_next;
  write_pointer := (write_pointer + 1) % 4;
  writer_next := writer_next + 1;
  writer_filling := false;
end;

-- pointer synchronizers

rule "write pointer reaches clk_sdram"
  !sdram_reset & write_pointer_seen != write_pointer
==>
begin
  write_pointer_seen := write_pointer;
end;

rule "read pointer reaches clk_dsp"
  !sdram_reset & read_pointer_seen != read_pointer
==>
begin
  read_pointer_seen := read_pointer;
end;

-- refresh

rule "refresh falls due"
  !sdram_reset & !refresh_due
==>
begin
  refresh_due := true;
end;

rule "controller refreshes"
  !sdram_reset & refresh_due
==>
begin
  refresh_due := false;
end;

-- block write, one row a step

rule "controller writes a row"
  !sdram_reset & !refresh_due & pending()
==>
var n: block_t;
begin
  n := buffer[read_pointer % 2];

  if write_row = 0 then
    if isundefined(expected) | n != expected then
      first := n;
      written_end := n;
    elsif n + 1 > SLOTS & first < n + 1 - SLOTS then
      first := n + 1 - SLOTS;
    endif;
  endif;

  memory[n % SLOTS][write_row] := n;

  if write_row = ROWS - 1 then
    write_row := 0;
    written_end := n + 1;
    expected := n + 1;
    undefine buffer[read_pointer % 2];
    read_pointer := (read_pointer + 1) % 4;
  else
    write_row := write_row + 1;
  endif;
end;

-- capture reader

ruleset start: block_t; length: length_t do
  rule "capture request"
    !sdram_reset & !capture_running & start + length <= BLOCKS
  ==>
  begin
    if readable(start) & start + length <= written_end then
      capture_running := true;
      capture_block := start;
      capture_row := 0;
      capture_last := start + length - 1;
    endif;
  end;
endruleset;

rule "controller reads a burst"
  !sdram_reset & !refresh_due & !pending() & write_row = 0 & capture_running
==>
var data: block_t;
begin
  if readable(capture_block) then
    assert !isundefined(memory[capture_block % SLOTS][capture_row]) "capture returns memory never written";
    data := memory[capture_block % SLOTS][capture_row];
    assert data = capture_block "capture returns data of another lap or a dropped block";

    if capture_row = ROWS - 1 then
      if capture_block = capture_last then
        end_capture();
      else
        capture_block := capture_block + 1;
        capture_row := 0;
      endif;
    else
      capture_row := capture_row + 1;
    endif;
  else
    -- truncated
    end_capture();
  endif;
end;

-- sdram domain reset

rule "sdram domain reset asserted"
  !sdram_reset & resets < RESETS
==>
begin
  sdram_reset := true;
  resets := resets + 1;

  read_pointer := 0;
  write_pointer_seen := 0;
  write_row := 0;
  refresh_due := false;
  undefine expected;
  undefine first;
  written_end := 0;
  end_capture();

  write_pointer := 0;
  read_pointer_seen := 0;
  undefine buffer;
  if writer_filling then
    writer_filling := false;
    dropped := dropped + 1;
    writer_next := writer_next + 1;
  endif;
end;

rule "sdram domain reset released"
  sdram_reset
==>
begin
  sdram_reset := false;
end;

rule "ring drained"
  writer_next = BLOCKS & !writer_filling & write_pointer = read_pointer & !capture_running
==>
begin
end;

liveness "ring always able to drain"
  writer_next = BLOCKS & !writer_filling & write_pointer = read_pointer & !capture_running;
