-- sdram ring: writer, double buffer, controller and capture reader

const
  SLOTS: 3;
  ROWS: 3;
  NUMBERS: 32;         -- 2^41
  DISTANCE_WRAP: 4;    -- 2^14
  OFFSET_WRAP: 8;      -- 2^15
  START: 28;
  BLOCKS: 8;
  CAPTURE_MAX: 3;
  RESETS: 1;
  JUMPS: 1;

type
  number_t: 0..NUMBERS-1;
  ordinal_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  slot_t: 0..SLOTS-1;
  span_t: 0..SLOTS;
  row_t: 0..ROWS-1;
  linear_t: 0..SLOTS*ROWS-1;
  burst_t: 0..CAPTURE_MAX*ROWS;
  distance_t: 0..DISTANCE_WRAP-1;
  offset_t: 0..OFFSET_WRAP-1;
  pointer_t: 0..3;
  entry_t: 0..1;
  length_t: 1..CAPTURE_MAX;
  index_t: 0..CAPTURE_MAX-1;
  reset_t: 0..RESETS;
  jump_t: 0..JUMPS;

  descriptor_t: record
    number: number_t;
    slot: slot_t;
    ordinal: ordinal_t;
  end;

var
  -- clk_dsp side
  writer_started: count_t;
  writer_next: number_t;
  writer_known: boolean;
  writer_slot: slot_t;
  writer_filling: boolean;
  writer_block: number_t;
  write_pointer: pointer_t;
  read_pointer_seen: pointer_t;
  jumps: jump_t;

  -- double buffer
  buffer: array [entry_t] of descriptor_t;

  -- clk_sdram side
  sdram_reset: boolean;
  resets: reset_t;
  read_pointer: pointer_t;
  write_pointer_seen: pointer_t;
  block_active: boolean;
  block: descriptor_t;
  write_row: row_t;
  memory: array [linear_t] of ordinal_t;
  expected: number_t;
  expected_slot: slot_t;
  last_slot: slot_t;
  first: number_t;
  written_end: number_t;
  span: span_t;

  -- capture reader
  capture_running: boolean;
  read_row: linear_t;
  row_in_block: row_t;
  block_offset: offset_t;
  ring_intact: boolean;
  bursts_left: burst_t;

  -- ghost: the write kept for each readable block, and those the capture was accepted for
  released: array [number_t] of ordinal_t;
  capture_index: index_t;
  capture_writes: array [index_t] of ordinal_t;

-- helpers

function distance(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + 4 - b) % 4;
end;

function pending(): boolean;
begin
  return read_pointer != write_pointer_seen;
end;

function difference(a: number_t; b: number_t; wrap: 0..NUMBERS): 0..NUMBERS-1;
begin
  return (a % wrap + wrap - b % wrap) % wrap;
end;

function continues(n: number_t; s: slot_t): boolean;
begin
  return !isundefined(expected) & n = expected & s = expected_slot;
end;

function readable(): boolean;
begin
  return ring_intact & block_offset < OFFSET_WRAP / 2;
end;

procedure end_capture();
begin
  capture_running := false;
  undefine read_row;
  undefine row_in_block;
  undefine block_offset;
  undefine ring_intact;
  undefine bursts_left;
  undefine capture_index;
  undefine capture_writes;
end;

procedure end_block();
begin
  block_active := false;
  undefine block;
  write_row := 0;
end;

procedure clear_ring();
begin
  undefine expected;
  undefine expected_slot;
  undefine last_slot;
  undefine released;
end;

startstate
begin
  writer_started := 0;
  writer_next := START;
  writer_known := false;
  undefine writer_slot;
  writer_filling := false;
  undefine writer_block;
  write_pointer := 0;
  read_pointer_seen := 0;
  jumps := 0;
  undefine buffer;

  sdram_reset := false;
  resets := 0;
  read_pointer := 0;
  write_pointer_seen := 0;
  end_block();
  undefine memory;
  clear_ring();
  first := 0;
  written_end := 0;
  span := 0;

  end_capture();
end;

-- ring writer in clk_dsp

rule "writer starts a block"
  writer_started < BLOCKS & !writer_filling
==>
begin
  -- A block that does not follow the previous one takes its slot from its number by division.
  -- Past the wrap of the numbers this differs from the counted slot.
  if writer_known then
    writer_slot := (writer_slot + 1) % SLOTS;
  else
    writer_slot := writer_next % SLOTS;
  endif;
  writer_known := true;

  if !sdram_reset & distance(write_pointer, read_pointer_seen) < 2 then
    writer_filling := true;
    writer_block := writer_next;
  endif;
  writer_next := (writer_next + 1) % NUMBERS;
  writer_started := writer_started + 1;
end;

rule "writer commits a block"
  writer_filling
==>
begin
  assert isundefined(buffer[write_pointer % 2].number) "writer overwrites an entry the controller still owns";
  buffer[write_pointer % 2].number := writer_block;
  buffer[write_pointer % 2].slot := writer_slot;
  buffer[write_pointer % 2].ordinal := writer_started - 1;
  write_pointer := (write_pointer + 1) % 4;
  writer_filling := false;
  undefine writer_block;
end;

-- A reset of clk_dsp restarts the tick count and flushes the crossing. The block being filled is
-- lost, and a block whose rows are under way is not released. The new count lands up to three
-- blocks behind the next one, which gives every remainder of the slot division and the number
-- that the ring expects.
ruleset step: 0..SLOTS do
  rule "clk_dsp reset, tick count restarts"
    jumps < JUMPS
  ==>
  begin
    jumps := jumps + 1;
    writer_next := (writer_next + NUMBERS - SLOTS + step) % NUMBERS;
    writer_known := false;
    undefine writer_slot;
    writer_filling := false;
    undefine writer_block;

    write_pointer := 0;
    read_pointer_seen := 0;
    read_pointer := 0;
    write_pointer_seen := 0;
    undefine buffer;
    if block_active then
      undefine memory[block.slot * ROWS + write_row];
      end_block();
      undefine expected;
      undefine expected_slot;
    endif;
  end;
endruleset;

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

-- block start, continuity rules

rule "controller starts a block"
  !sdram_reset & !block_active & pending()
==>
begin
  block := buffer[read_pointer % 2];
  block_active := true;
  write_row := 0;

  if !continues(block.number, block.slot) then
    first := block.number;
    written_end := block.number;
    span := 0;
    clear_ring();
    if capture_running then
      ring_intact := false;
    endif;
  elsif span = SLOTS then
    undefine released[first];
    first := (first + 1) % NUMBERS;
    span := SLOTS - 1;
    -- A negative distance clears ring_intact for good, so a held capture never reads again
    -- after its distance wraps. The RTL clears it a cycle later, long before first moves again.
    if capture_running then
      block_offset := (block_offset + OFFSET_WRAP - 1) % OFFSET_WRAP;
      if block_offset >= OFFSET_WRAP / 2 then
        ring_intact := false;
      endif;
    endif;
  endif;
end;

-- block write, one row a step

rule "controller writes a row"
  !sdram_reset & block_active
==>
begin
  memory[block.slot * ROWS + write_row] := block.ordinal;

  if write_row = ROWS - 1 then
    written_end := (block.number + 1) % NUMBERS;
    span := span + 1;
    expected := (block.number + 1) % NUMBERS;
    expected_slot := (block.slot + 1) % SLOTS;
    last_slot := block.slot;
    released[block.number] := block.ordinal;
    undefine buffer[read_pointer % 2];
    read_pointer := (read_pointer + 1) % 4;
    end_block();
  else
    write_row := write_row + 1;
  endif;
end;

-- capture reader

ruleset start: number_t; length: length_t do
  rule "capture request"
    !sdram_reset & !capture_running
  ==>
  var offset: number_t;
  var far: boolean;
  var ring_span: offset_t;
  var gap: distance_t;
  begin
    -- range check on differences, as wide as the reader's registers
    offset := difference(start, first, NUMBERS);
    far := offset % (NUMBERS / 2) >= OFFSET_WRAP;
    ring_span := difference(written_end, first, OFFSET_WRAP);

    if offset < NUMBERS / 2 & !far & offset % OFFSET_WRAP + length <= ring_span then
      -- slot of the first block, counted back from the newest
      gap := difference(written_end, (start + 1) % NUMBERS, DISTANCE_WRAP);
      if last_slot >= gap then
        read_row := (last_slot - gap) * ROWS;
      else
        read_row := ((last_slot + SLOTS - gap) % DISTANCE_WRAP) * ROWS;
      endif;

      capture_running := true;
      row_in_block := 0;
      block_offset := difference(start, first, OFFSET_WRAP);
      ring_intact := true;
      bursts_left := length * ROWS;
      capture_index := 0;
      for i: index_t do
        if i < length then
          assert !isundefined(released[(start + i) % NUMBERS]) "capture accepted beyond the ring";
          capture_writes[i] := released[(start + i) % NUMBERS];
        endif;
      endfor;
    endif;
  end;
endruleset;

rule "controller reads a burst"
  !sdram_reset & !block_active & capture_running
==>
var data: ordinal_t;
begin
  if readable() then
    assert !isundefined(memory[read_row]) "capture returns memory never written";
    data := memory[read_row];
    assert data = capture_writes[capture_index] "capture returns data of another lap or a dropped block";

    read_row := (read_row + 1) % (SLOTS * ROWS);
    bursts_left := bursts_left - 1;
    if row_in_block = ROWS - 1 then
      row_in_block := 0;
      block_offset := (block_offset + 1) % OFFSET_WRAP;
      if bursts_left != 0 then
        capture_index := capture_index + 1;
      endif;
    else
      row_in_block := row_in_block + 1;
    endif;

    if bursts_left = 0 then
      end_capture();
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
  if block_active then
    undefine memory[block.slot * ROWS + write_row];
  endif;
  end_block();
  clear_ring();
  first := 0;
  written_end := 0;
  span := 0;
  end_capture();

  write_pointer := 0;
  read_pointer_seen := 0;
  undefine buffer;
  if writer_filling then
    writer_filling := false;
    undefine writer_block;
  endif;
end;

rule "sdram domain reset released"
  sdram_reset
==>
begin
  sdram_reset := false;
end;

rule "ring drained"
  writer_started = BLOCKS & !writer_filling & !pending() & !block_active & !capture_running
==>
begin
end;

liveness "ring always able to drain"
  writer_started = BLOCKS & !writer_filling & !pending() & !block_active & !capture_running;
