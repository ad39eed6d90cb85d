-- Tile receive pipeline and counted hold

const
  LATENCY: 4;
  FIFO_DEPTH: 2;
  DOWN_STAGES: 1;
  UP_STAGES: 1;
  NEAR_FULL_AT: 2;
  STALL_MAX: 3;
  READ_LATENCY: 4;
  DRAIN_BOUND: 25;

  -- Require the backlog to clear within DRAIN_BOUND ready cycles. This
  -- needs a FIFO at least as deep as the read latency, so it is off at the
  -- depth of 2 and switched on by the runs at a depth of 5.
  DRAIN_CHECK: false;

  -- 0 is the design, 1 lets a refill read share the store with an arrival,
  -- 2 leaves the two spare entries out of the hold margin
  DEFECT: 0;

  -- Keep the near-full threshold small so that the model reaches it. The
  -- store is that threshold plus the hold margin L + K + 2.
  LOOP_DELAY: DOWN_STAGES + UP_STAGES;
  IN_FLIGHT: LATENCY + LOOP_DELAY;
  SPARE: (DEFECT = 2 ? 0 : 2);
  HOLD_MARGIN: IN_FLIGHT + SPARE;
  STORE_SIZE: NEAR_FULL_AT + HOLD_MARGIN;
  PIPE_STAGES: DOWN_STAGES + LATENCY;
  TILE_STAGE: DOWN_STAGES;
  WINDOW: LOOP_DELAY;
  MAX_BACKLOG: FIFO_DEPTH + STORE_SIZE;
  NEAR_FULL: MAX_BACKLOG + 1;
  MAX_SEQ: PIPE_STAGES + 1 + MAX_BACKLOG;

type
  address_t: 0..STORE_SIZE - 1;
  store_count_t: 0..STORE_SIZE;
  fifo_count_t: 0..FIFO_DEPTH;
  seq_t: 0..MAX_SEQ;
  request_t: 0..NEAR_FULL;
  stall_t: 0..STALL_MAX;
  run_t: 0..DRAIN_BOUND;

  -- NO_STEP is a hold cycle; EMPTY_STEP is a step that brings this tile
  -- nothing, which the tile learns only from the captured valid bit
  kind_t: enum { NO_STEP, EMPTY_STEP, WORD_STEP };

  slot_t: record
    kind: kind_t;
    seq: seq_t;
  end;

  word_t: record
    valid: boolean;
    seq: seq_t;
  end;

  entry_t: record
    filled: boolean;
    seq: seq_t;
  end;

var
  -- sequencer
  hold_path: array [0..UP_STAGES - 1] of request_t;
  recent_holds: array [0..WINDOW - 1] of boolean;
  next_seq: seq_t;

  -- steps from the decision register to the receive register
  pipe: array [0..PIPE_STAGES - 1] of slot_t;

  -- tile receive path
  port: word_t;
  fifo: array [0..FIFO_DEPTH - 1] of entry_t;
  fifo_count: fifo_count_t;
  store: array [address_t] of seq_t;
  write_pointer: address_t;
  read_pointer: address_t;
  store_count: store_count_t;
  read_pipe: array [0..READ_LATENCY - 1] of word_t;
  ready_last: boolean;

  -- cluster
  stall: stall_t;
  ready_run: run_t;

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

function holds_in_tile(): 0..LATENCY;
var n: 0..LATENCY;
begin
  n := 0;
  for i: TILE_STAGE..PIPE_STAGES - 1 do
    if pipe[i].kind = NO_STEP then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_in_window(): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: 0..WINDOW - 1 do
    if recent_holds[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function backlog(): 0..MAX_BACKLOG;
begin
  return fifo_count + store_count;
end;

function hold_request(): request_t;
var b: 0..MAX_BACKLOG;
    h: 0..LATENCY;
begin
  b := backlog();
  h := holds_in_tile();
  if store_count + HOLD_MARGIN >= STORE_SIZE then
    return NEAR_FULL;
  end;
  if ready_last & b > h then
    return b - h;
  end;
  return 0;
end;

procedure fifo_push(s: seq_t);
begin
  if fifo_count = FIFO_DEPTH then
    error "FIFO overflow";
  end;
  fifo[fifo_count].filled := true;
  fifo[fifo_count].seq := s;
  fifo_count := fifo_count + 1;
end;

-- Reserve an entry for a read so that later arrivals queue behind it
procedure fifo_reserve();
begin
  if fifo_count = FIFO_DEPTH then
    error "FIFO overflow";
  end;
  fifo[fifo_count].filled := false;
  fifo_count := fifo_count + 1;
end;

procedure fifo_fill(s: seq_t);
var done: boolean;
begin
  done := false;
  for i: 0..FIFO_DEPTH - 1 do
    if !done & i < fifo_count then
      if !fifo[i].filled then
        fifo[i].filled := true;
        fifo[i].seq := s;
        done := true;
      end;
    end;
  end;
  if !done then
    error "read response with no FIFO entry reserved";
  end;
end;

function fifo_pop(): seq_t;
var s: seq_t;
begin
  s := fifo[0].seq;
  for i: 0..FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  return s;
end;

procedure rebase_seq(var s: seq_t);
begin
  if s = 0 then
    error "an older word is still in the tile after a take";
  end;
  s := s - 1;
end;

-- Shift every sequence number down by one after a take
procedure rebase();
begin
  for i: 0..PIPE_STAGES - 1 do
    if pipe[i].kind = WORD_STEP then
      rebase_seq(pipe[i].seq);
    end;
  end;
  if port.valid then
    rebase_seq(port.seq);
  end;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].filled then
        rebase_seq(fifo[i].seq);
      end;
    end;
  end;
  for a: address_t do
    if !isundefined(store[a]) then
      rebase_seq(store[a]);
    end;
  end;
  for i: 0..READ_LATENCY - 1 do
    if read_pipe[i].valid then
      rebase_seq(read_pipe[i].seq);
    end;
  end;
  next_seq := next_seq - 1;
end;

startstate "reset"
begin
  undefine pipe;
  undefine port;
  undefine fifo;
  undefine store;
  undefine read_pipe;
  for i: 0..UP_STAGES - 1 do
    hold_path[i] := 0;
  end;
  for i: 0..WINDOW - 1 do
    recent_holds[i] := false;
  end;
  next_seq := 0;
  for i: 0..PIPE_STAGES - 1 do
    pipe[i].kind := NO_STEP;
  end;
  port.valid := false;
  fifo_count := 0;
  write_pointer := 0;
  read_pointer := 0;
  store_count := 0;
  for i: 0..READ_LATENCY - 1 do
    read_pipe[i].valid := false;
  end;
  ready_last := true;
  stall := 0;
  ready_run := 0;
end;

-- One clock edge. The inputs are whether the sequencer's next step, if it
-- issues one, sends this tile a word, and the cluster's clu_recv_ready.
ruleset word: boolean; ready: boolean do
rule "clock"
  ready | stall < STALL_MAX
==>
var
  hold: boolean;
  arrival: slot_t;
  take: boolean;
  response: word_t;
  accesses: 0..2;
  old_port_valid: boolean;
  old_fifo_count: fifo_count_t;
  old_head_filled: boolean;
  old_store_count: store_count_t;
  old_ready_run: run_t;
begin
  -- sample the old state
  arrival := pipe[PIPE_STAGES - 1];
  take := ready & port.valid;
  response := read_pipe[READ_LATENCY - 1];
  old_port_valid := port.valid;
  old_fifo_count := fifo_count;
  old_head_filled := fifo_count > 0 & fifo[0].filled;
  old_store_count := store_count;
  old_ready_run := ready_run;
  accesses := 0;

  -- sequencer decision from the largest request it sees
  hold := hold_path[UP_STAGES - 1] > holds_in_window();

  -- check the cluster's word
  if take & port.seq != 0 then
    error "word taken out of order";
  end;

  -- hold request register, then the path to the sequencer
  for i: 1..UP_STAGES do
    if UP_STAGES - i > 0 then
      hold_path[UP_STAGES - i] := hold_path[UP_STAGES - i - 1];
    end;
  end;
  hold_path[0] := hold_request();
  ready_last := ready;

  -- port register pop and refill
  if take then
    port.valid := false;
    undefine port.seq;
  end;
  if old_head_filled & (take | !old_port_valid) then
    port.valid := true;
    port.seq := fifo_pop();
  end;

  -- read response into the FIFO
  for i: 0..READ_LATENCY - 2 do
    read_pipe[READ_LATENCY - 1 - i] := read_pipe[READ_LATENCY - 2 - i];
  end;
  undefine read_pipe[0];
  read_pipe[0].valid := false;
  if response.valid then
    fifo_fill(response.seq);
  end;

  -- place the arriving word
  if arrival.kind = WORD_STEP then
    if old_fifo_count = 0 & old_store_count = 0 & (take | !old_port_valid) then
      port.valid := true;
      port.seq := arrival.seq;
    else
      if DRAIN_CHECK & old_ready_run = DRAIN_BOUND & ready then
        error "word after a drained backlog does not take exactly the exchange latency";
      end;
      if old_store_count = 0 & old_fifo_count < FIFO_DEPTH then
        fifo_push(arrival.seq);
      else
        if old_store_count = STORE_SIZE then
          error "spill store overflow";
        end;
        store[write_pointer] := arrival.seq;
        write_pointer := (write_pointer + 1) % STORE_SIZE;
        store_count := store_count + 1;
        accesses := accesses + 1;
      end;
    end;
  end;

  -- refill read in a cycle without an arrival
  if (arrival.kind != WORD_STEP | DEFECT = 1) & old_store_count > 0 & old_fifo_count < FIFO_DEPTH then
    fifo_reserve();
    read_pipe[0].valid := true;
    read_pipe[0].seq := store[read_pointer];
    undefine store[read_pointer];
    read_pointer := (read_pointer + 1) % STORE_SIZE;
    store_count := store_count - 1;
    accesses := accesses + 1;
  end;
  if accesses > 1 then
    error "arrival and refill read share the store in one cycle";
  end;

  -- advance the steps
  for i: 0..PIPE_STAGES - 2 do
    pipe[PIPE_STAGES - 1 - i] := pipe[PIPE_STAGES - 2 - i];
  end;
  undefine pipe[0];
  if hold then
    pipe[0].kind := NO_STEP;
  elsif word then
    pipe[0].kind := WORD_STEP;
    pipe[0].seq := next_seq;
    next_seq := next_seq + 1;
  else
    pipe[0].kind := EMPTY_STEP;
  end;
  for i: 0..WINDOW - 2 do
    recent_holds[WINDOW - 1 - i] := recent_holds[WINDOW - 2 - i];
  end;
  recent_holds[0] := hold;

  -- cluster stall and ready counters
  if ready then
    stall := 0;
    if DRAIN_CHECK & ready_run < DRAIN_BOUND then
      ready_run := ready_run + 1;
    end;
  else
    stall := stall + 1;
    ready_run := 0;
  end;

  if take then
    rebase();
  end;
end;
end;

invariant "every read in flight has a FIFO entry"
  reads_in_flight() <= fifo_count;

invariant "store pointers agree with the count"
  (read_pointer + store_count) % STORE_SIZE = write_pointer;

invariant "near full leaves two store entries spare"
  store_count + 2 <= STORE_SIZE;

invariant "backlog delivered while the cluster stays ready"
  DRAIN_CHECK & ready_run = DRAIN_BOUND -> backlog() = 0;

liveness "the backlog can always be delivered"
  backlog() = 0 & !port.valid;

liveness "the exchange resumes"
  pipe[0].kind = WORD_STEP;
