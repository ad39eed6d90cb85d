-- Spill request and response messages

const
  STORE_SIZE: 4;
  FIFO_DEPTH: 2;
  STEP_STAGES: 2;
  READ_LATENCY: 4;
  BIST_CYCLES: STORE_SIZE;

  -- 0 is the design, 1 starts BIST on a stale empty flag, 2 refills the
  -- port register only when its word is taken, 3 fills the newest FIFO
  -- entry with a read response instead of the entry that its read reserved
  DEFECT: 0;

  MAX_SEQ: 1 + FIFO_DEPTH + STORE_SIZE + STEP_STAGES;
  PATTERN: MAX_SEQ + 1;

type
  address_t: 0..STORE_SIZE - 1;
  store_count_t: 0..STORE_SIZE;
  entry_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  step_index_t: 0..STEP_STAGES - 1;
  seq_t: 0..MAX_SEQ;
  data_t: 0..PATTERN;
  bist_count_t: 0..BIST_CYCLES;

  command_t: enum { NO_COMMAND, START, STOP, BIST_START };

  word_t: record
    valid: boolean;
    seq: seq_t;
  end;

  entry_t: record
    filled: boolean;
    seq: seq_t;
  end;

  read_t: record
    valid: boolean;
    entry: entry_index_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    addr: address_t;
    data: data_t;
  end;

  response_t: record
    valid: boolean;
    data: data_t;
  end;

var
  -- sequencer and steps
  running: boolean;
  settled: boolean;
  step: array [step_index_t] of boolean;
  next_seq: seq_t;

  -- tile receive path
  port: word_t;
  fifo: array [entry_index_t] of entry_t;
  fifo_head: entry_index_t;
  fifo_count: fifo_count_t;
  write_pointer: address_t;
  read_pointer: address_t;
  store_count: store_count_t;
  read_pipe: array [0..READ_LATENCY - 1] of read_t;
  tile_request: request_t;
  empty_register: boolean;

  -- spill slice
  slice_request: request_t;
  sram: array [address_t] of data_t;
  sram_out: response_t;
  slice_response: response_t;
  bist_busy: boolean;
  bist_count: bist_count_t;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_response(var r: response_t);
begin
  undefine r;
  r.valid := false;
end;

function entry_at(offset: 0..FIFO_DEPTH): entry_index_t;
begin
  return (fifo_head + offset) % FIFO_DEPTH;
end;

-- Shift every sequence number down by one after a take
procedure rebase_data(var d: data_t);
begin
  if !isundefined(d) & d != PATTERN then
    if d = 0 then
      error "an older word is still in the tile after a take";
    end;
    d := d - 1;
  end;
end;

procedure rebase();
begin
  if port.valid then
    if port.seq = 0 then
      error "an older word is still in the port register after a take";
    end;
    port.seq := port.seq - 1;
  end;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[entry_at(i)].filled then
        if fifo[entry_at(i)].seq = 0 then
          error "an older word is still in the FIFO after a take";
        end;
        fifo[entry_at(i)].seq := fifo[entry_at(i)].seq - 1;
      end;
    end;
  end;
  for a: address_t do
    rebase_data(sram[a]);
  end;
  if tile_request.valid & tile_request.write then
    rebase_data(tile_request.data);
  end;
  if slice_request.valid & slice_request.write then
    rebase_data(slice_request.data);
  end;
  if sram_out.valid then
    rebase_data(sram_out.data);
  end;
  if slice_response.valid then
    rebase_data(slice_response.data);
  end;
  next_seq := next_seq - 1;
end;

function steps_in_flight(): 0..STEP_STAGES;
var n: 0..STEP_STAGES;
begin
  n := 0;
  for i: step_index_t do
    if step[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function reads_in_flight(): 0..READ_LATENCY;
var n: 0..READ_LATENCY;
begin
  n := 0;
  for i: 0..READ_LATENCY - 1 do
    if read_pipe[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function reserved_entries(): fifo_count_t;
var n: fifo_count_t;
begin
  n := 0;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count then
      if !fifo[entry_at(i)].filled then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Reads in flight hold reserved entries, so the FIFO count covers them
function tile_empty(): boolean;
begin
  return steps_in_flight() = 0 & !port.valid & fifo_count = 0 & store_count = 0;
end;

procedure fifo_push(s: seq_t);
begin
  if fifo_count = FIFO_DEPTH then
    error "FIFO overflow";
  end;
  fifo[entry_at(fifo_count)].filled := true;
  fifo[entry_at(fifo_count)].seq := s;
  fifo_count := fifo_count + 1;
end;

function fifo_reserve(): entry_index_t;
var e: entry_index_t;
begin
  if fifo_count = FIFO_DEPTH then
    error "FIFO overflow";
  end;
  e := entry_at(fifo_count);
  fifo[e].filled := false;
  undefine fifo[e].seq;
  fifo_count := fifo_count + 1;
  return e;
end;

function fifo_pop(): seq_t;
var s: seq_t;
begin
  s := fifo[fifo_head].seq;
  undefine fifo[fifo_head];
  fifo_head := entry_at(1);
  fifo_count := fifo_count - 1;
  return s;
end;

startstate "reset"
begin
  undefine step;
  for i: step_index_t do
    step[i] := false;
  end;
  undefine fifo;
  undefine port;
  undefine sram;
  undefine read_pipe;
  running := false;
  settled := true;
  next_seq := 0;
  port.valid := false;
  fifo_head := 0;
  fifo_count := 0;
  write_pointer := 0;
  read_pointer := 0;
  store_count := 0;
  for i: 0..READ_LATENCY - 1 do
    read_pipe[i].valid := false;
  end;
  empty_register := true;
  clear_request(tile_request);
  clear_request(slice_request);
  clear_response(sram_out);
  clear_response(slice_response);
  bist_busy := false;
  bist_count := 0;
end;

-- One clock edge. The inputs are the step's word for this tile, the
-- cluster's clu_recv_ready and one register port command.
ruleset word: boolean; ready: boolean; command: command_t do
rule "clock"
  (!word | running & steps_in_flight() + store_count < STORE_SIZE)
==>
var
  arrival: boolean;
  arrival_seq: seq_t;
  take: boolean;
  response: response_t;
  returning: read_t;
  target: entry_index_t;
  old_request: request_t;
  old_empty: boolean;
  old_bist_busy: boolean;
  old_port_valid: boolean;
  old_head_filled: boolean;
  old_settled: boolean;
  old_fifo_count: fifo_count_t;
  old_store_count: store_count_t;
begin
  -- sample the old state
  arrival := step[STEP_STAGES - 1];
  take := ready & port.valid;
  response := slice_response;
  returning := read_pipe[READ_LATENCY - 1];
  old_request := tile_request;
  old_empty := empty_register;
  old_bist_busy := bist_busy;
  old_port_valid := port.valid;
  old_head_filled := fifo_count > 0 & fifo[fifo_head].filled;
  old_fifo_count := fifo_count;
  old_store_count := store_count;
  empty_register := tile_empty();

  -- check the cluster's word
  if take then
    if port.seq != 0 then
      error "word taken out of order";
    end;
  end;

  -- response register and SRAM
  slice_response := sram_out;
  if slice_request.valid then
    if old_bist_busy then
      error "tile access and BIST access in one cycle";
    end;
    if slice_request.write then
      sram[slice_request.addr] := slice_request.data;
      clear_response(sram_out);
    else
      if isundefined(sram[slice_request.addr]) | sram[slice_request.addr] = PATTERN then
        error "read of an address that holds no spilled word";
      end;
      sram_out.valid := true;
      sram_out.data := sram[slice_request.addr];
      undefine sram[slice_request.addr];
    end;
  else
    clear_response(sram_out);
  end;

  -- BIST writes one address a cycle
  if old_bist_busy then
    sram[bist_count % STORE_SIZE] := PATTERN;
    bist_count := bist_count + 1;
    if bist_count = BIST_CYCLES then
      bist_busy := false;
      bist_count := 0;
    end;
  end;

  -- request register of the slice
  if old_request.valid & old_bist_busy then
    error "spill request while the slice runs BIST";
  end;
  slice_request := old_request;
  clear_request(tile_request);

  -- port register pop and refill
  if take then
    port.valid := false;
    undefine port.seq;
  end;
  if old_head_filled & (take | !old_port_valid & DEFECT != 2) then
    port.valid := true;
    port.seq := fifo_pop();
  end;

  -- fill the entry that the read reserved
  for i: 0..READ_LATENCY - 2 do
    read_pipe[READ_LATENCY - 1 - i] := read_pipe[READ_LATENCY - 2 - i];
  end;
  undefine read_pipe[0];
  read_pipe[0].valid := false;
  if response.valid != returning.valid then
    error "read response out of step with the tile's read pipe";
  end;
  if response.valid then
    target := returning.entry;
    if DEFECT = 3 & fifo_count > 0 then
      target := entry_at(fifo_count - 1);
    end;
    fifo[target].filled := true;
    fifo[target].seq := response.data;
  end;

  -- place the arriving word
  if arrival then
    if old_bist_busy then
      error "word arrives while BIST runs";
    end;
    arrival_seq := next_seq;
    next_seq := next_seq + 1;
    if old_fifo_count = 0 & old_store_count = 0 & (take | !old_port_valid) then
      port.valid := true;
      port.seq := arrival_seq;
    elsif old_store_count = 0 & old_fifo_count < FIFO_DEPTH then
      fifo_push(arrival_seq);
    else
      if old_store_count = STORE_SIZE then
        error "spill store overflow";
      end;
      tile_request.valid := true;
      tile_request.write := true;
      tile_request.addr := write_pointer;
      tile_request.data := arrival_seq;
      write_pointer := (write_pointer + 1) % STORE_SIZE;
      store_count := store_count + 1;
    end;
  end;

  -- refill read in a cycle without an arrival
  if !arrival & old_store_count > 0 & old_fifo_count < FIFO_DEPTH then
    tile_request.valid := true;
    tile_request.write := false;
    tile_request.addr := read_pointer;
    read_pointer := (read_pointer + 1) % STORE_SIZE;
    store_count := store_count - 1;
    read_pipe[0].valid := true;
    read_pipe[0].entry := fifo_reserve();
  end;

  -- advance the steps
  for i: 0..STEP_STAGES - 2 do
    step[STEP_STAGES - 1 - i] := step[STEP_STAGES - 2 - i];
  end;
  step[0] := word;

  -- register port command
  old_settled := settled;
  if !running then
    settled := true;
  end;
  switch command
  case START:
    if !old_bist_busy then
      running := true;
      settled := false;
    end;
  case STOP:
    running := false;
    settled := false;
  case BIST_START:
    if !running & (old_settled | DEFECT = 1) & !old_bist_busy & old_empty then
      bist_busy := true;
      bist_count := 0;
    end;
  end;

  if take then
    rebase();
  end;
end;
end;

invariant "every read in flight holds one reserved entry"
  reserved_entries() = reads_in_flight();

invariant "store pointers agree with the count"
  (read_pointer + store_count) % STORE_SIZE = write_pointer;

invariant "no tile traffic while BIST runs"
  bist_busy -> !running & !tile_request.valid;

liveness "every word is delivered"
  !port.valid & fifo_count = 0 & store_count = 0 & steps_in_flight() = 0;
