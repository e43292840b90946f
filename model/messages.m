-- Wels-RTE retransmit protocol, message level

const
  FRAMES: 4;
  SLOTS: 2;
  BURSTS: 2;
  HOLES: 2;
  QUEUE_DEPTH: 2;
  BLOCKS: 2;
  WINDOW_MAX: 2;

type
  frame_t: 0..FRAMES - 1;
  edge_t: 0..FRAMES;
  data_t: 0..FRAMES;
  slot_t: 0..SLOTS - 1;
  burst_t: 0..BURSTS - 1;
  burst_count_t: 0..BURSTS;
  hole_t: 0..HOLES - 1;
  block_t: 0..BLOCKS - 1;
  block_count_t: 0..BLOCKS;
  queue_count_t: 0..QUEUE_DEPTH;

  write_state_t: enum { write_idle, write_request };
  builder_state_t: enum { builder_idle, builder_wait, builder_read, builder_ready };
  merge_state_t: enum { merge_idle, merge_new };

  hole_record: record
    valid: boolean;
    first: edge_t;
    last: edge_t;
    walk: edge_t;
  end;

  block_record: record
    left: edge_t;
    right: edge_t;
  end;

var
  -- source port and ingest
  window: 1..WINDOW_MAX;
  source_credits: 0..SLOTS;
  credit_messages: 0..SLOTS;
  ingested: edge_t;
  ingest_bursts: burst_count_t;
  oldest: edge_t;

  -- frame store slots as the block tracks them
  slot_frame: array [slot_t] of frame_t;
  slot_answered: array [slot_t] of burst_count_t;
  slot_reads: array [slot_t] of 0..1;

  -- frame store and its channels
  store: array [slot_t] of array [burst_t] of data_t;
  write_channel: array [slot_t] of array [burst_t] of write_state_t;
  read_request: boolean;
  read_slot: slot_t;
  read_next: burst_count_t;

  -- scoreboard
  snd_una: edge_t;
  snd_nxt: edge_t;
  highest: edge_t;
  holes: array [hole_t] of hole_record;

  -- resend queue, builder and merge
  queue: array [0..QUEUE_DEPTH - 1] of frame_t;
  queue_count: queue_count_t;
  builder_state: builder_state_t;
  builder_frame: frame_t;
  builder_data: array [burst_t] of data_t;
  merge_state: merge_state_t;
  merge_frame: frame_t;

  -- network, receiver and ACK descriptors
  in_flight: array [frame_t] of boolean;
  received: array [frame_t] of boolean;
  ack_valid: boolean;
  ack_cum: edge_t;
  ack_count: block_count_t;
  ack_blocks: array [block_t] of block_record;
  ack_rto: boolean;

function receiver_cum(): edge_t;
var cum: edge_t;
begin
  cum := 0;
  while cum < FRAMES & received[cum] do
    cum := cum + 1;
  end;
  return cum;
end;

function slot_of(frame: frame_t): slot_t;
begin
  return frame % SLOTS;
end;

function slot_written(slot: slot_t): boolean;
begin
  return slot_answered[slot] = BURSTS;
end;

procedure clear_hole(h: hole_t);
begin
  holes[h].valid := false;
  undefine holes[h].first;
  undefine holes[h].last;
  undefine holes[h].walk;
end;

function free_hole(): 0..HOLES;
begin
  for h: hole_t do
    if !holes[h].valid then
      return h;
    end;
  end;
  return HOLES;
end;

function min_edge(a: edge_t; b: edge_t): edge_t;
begin
  if a < b then return a; else return b; end;
end;

function max_edge(a: edge_t; b: edge_t): edge_t;
begin
  if a > b then return a; else return b; end;
end;

-- Trim every hole to the cumulative ack
procedure apply_cum(cum: edge_t);
begin
  for h: hole_t do
    if holes[h].valid then
      if holes[h].last <= cum then
        clear_hole(h);
      elsif holes[h].first < cum then
        holes[h].first := cum;
        holes[h].walk := max_edge(holes[h].walk, cum);
      end;
    end;
  end;
  if highest < cum then
    highest := cum;
  end;
end;

-- Classify one SACK block against every hole, then append beyond the highest SACKed byte
procedure apply_block(left: edge_t; right: edge_t);
var spare: 0..HOLES;
var top: 0..HOLES;
var first: edge_t;
var last: edge_t;
var walk: edge_t;
begin
  for h: hole_t do
    if holes[h].valid then
      first := holes[h].first;
      last := holes[h].last;
      walk := holes[h].walk;
      if left <= first & right >= last then
        clear_hole(h);
      elsif left <= first & right > first then
        holes[h].first := right;
        holes[h].walk := max_edge(walk, right);
      elsif left > first & left < last & right >= last then
        holes[h].last := left;
        holes[h].walk := min_edge(walk, left);
      elsif left > first & right < last then
        spare := free_hole();
        if spare != HOLES then
          holes[h].last := left;
          holes[h].walk := min_edge(walk, left);
          holes[spare].valid := true;
          holes[spare].first := right;
          holes[spare].last := last;
          holes[spare].walk := max_edge(walk, right);
        end;
      end;
    end;
  end;

  if left > highest then
    spare := free_hole();
    if spare != HOLES then
      holes[spare].valid := true;
      holes[spare].first := highest;
      holes[spare].last := left;
      holes[spare].walk := highest;
    else
      top := 0;
      for h: hole_t do
        if holes[h].last > holes[top].last then
          top := h;
        end;
      end;
      holes[top].last := left;
      holes[top].walk := holes[top].first;
    end;
  end;
  if right > highest then
    highest := right;
  end;
end;

startstate "reset"
begin
  window := 1;
  source_credits := SLOTS;
  credit_messages := 0;
  ingested := 0;
  ingest_bursts := BURSTS;
  oldest := 0;
  for s: slot_t do
    undefine slot_frame[s];
    slot_answered[s] := BURSTS;
    slot_reads[s] := 0;
    for b: burst_t do
      store[s][b] := FRAMES;
      write_channel[s][b] := write_idle;
    end;
  end;
  read_request := false;
  undefine read_slot;
  read_next := BURSTS;
  snd_una := 0;
  snd_nxt := 0;
  highest := 0;
  for h: hole_t do
    clear_hole(h);
  end;
  undefine queue;
  queue_count := 0;
  builder_state := builder_idle;
  undefine builder_frame;
  undefine builder_data;
  merge_state := merge_idle;
  undefine merge_frame;
  for f: frame_t do
    in_flight[f] := false;
    received[f] := false;
  end;
  ack_valid := false;
  undefine ack_cum;
  ack_count := 0;
  undefine ack_blocks;
  ack_rto := false;
end;

-- Select the engine window for the whole run
rule "widen window"
  window < WINDOW_MAX & ingested = 0
==>
begin
  window := window + 1;
end;

-- Ingest a frame into its slot
rule "ingest frame"
  ingested < FRAMES & source_credits > 0 & ingest_bursts = BURSTS
    & ingested - oldest < SLOTS
==>
var slot: slot_t;
begin
  slot := slot_of(ingested);
  source_credits := source_credits - 1;
  slot_frame[slot] := ingested;
  slot_answered[slot] := 0;
  ingest_bursts := 0;
  ingested := ingested + 1;
end;

-- Issue the next write burst of the frame being ingested
ruleset b: burst_t do
  rule "issue write burst"
    ingest_bursts = b
  ==>
  var slot: slot_t;
  begin
    slot := slot_of(ingested - 1);
    if write_channel[slot][b] != write_idle then
      error "write burst reissued before its response";
    end;
    write_channel[slot][b] := write_request;
    ingest_bursts := b + 1;
  end;
end;

-- Frame store takes a write and answers it
ruleset s: slot_t; b: burst_t do
  rule "store write"
    write_channel[s][b] = write_request
  ==>
  begin
    if slot_answered[s] >= BURSTS | slot_answered[s] >= ingest_bursts & slot_frame[s] = ingested - 1 then
      error "unexpected write response";
    end;
    store[s][b] := slot_frame[s];
    write_channel[s][b] := write_idle;
    slot_answered[s] := slot_answered[s] + 1;
  end;
end;

-- Merge starts a new frame when the engine window has room
rule "offer new frame"
  merge_state = merge_idle & builder_state != builder_ready
    & snd_nxt < ingested & snd_nxt - receiver_cum() < window
==>
begin
  merge_state := merge_new;
  merge_frame := snd_nxt;
end;

-- Merge sends a resend, which has priority at frame boundaries
rule "send resend"
  merge_state = merge_idle & builder_state = builder_ready
==>
begin
  if builder_frame >= snd_nxt then
    error "resend of a frame that was never sent";
  end;
  for b: burst_t do
    if builder_data[b] != builder_frame then
      error "resend carries another frame's data";
    end;
  end;
  in_flight[builder_frame] := true;
  builder_state := builder_idle;
  undefine builder_frame;
  undefine builder_data;
end;

-- Engine takes the offered new frame
rule "engine takes new frame"
  merge_state = merge_new & snd_nxt - receiver_cum() < window
==>
begin
  if merge_frame != snd_nxt then
    error "new frame out of order";
  end;
  snd_nxt := snd_nxt + 1;
  in_flight[merge_frame] := true;
  merge_state := merge_idle;
  undefine merge_frame;
end;

-- Network delivers or loses a segment
ruleset f: frame_t do
  rule "deliver segment"
    in_flight[f]
  ==>
  begin
    received[f] := true;
    in_flight[f] := false;
  end;

  rule "lose segment"
    in_flight[f]
  ==>
  begin
    in_flight[f] := false;
  end;
end;

-- Receiver discards data that it has SACKed
rule "receiver reneges"
  exists f: frame_t do f > receiver_cum() & received[f] endexists
==>
begin
  for f: frame_t do
    if f > receiver_cum() then
      received[f] := false;
    end;
  end;
end;

-- Engine sends an ACK descriptor, with or without a timeout
ruleset rto: boolean do
  rule "engine sends ACK"
    !ack_valid & (!rto | receiver_cum() < snd_nxt)
  ==>
  var count: block_count_t;
  var edge: edge_t;
  begin
    ack_valid := true;
    ack_cum := receiver_cum();
    ack_rto := rto;
    count := 0;
    edge := ack_cum;
    while edge < FRAMES do
      if received[edge] then
        if count = BLOCKS then
          error "more SACK runs than the descriptor carries";
        end;
        ack_blocks[count].left := edge;
        while edge < FRAMES & received[edge] do
          edge := edge + 1;
        end;
        ack_blocks[count].right := edge;
        count := count + 1;
      else
        edge := edge + 1;
      end;
    end;
    ack_count := count;
  end;
end;

-- Scoreboard applies an ACK descriptor
rule "apply ACK"
  ack_valid
==>
begin
  if ack_cum > snd_nxt then
    error "cumulative ack beyond snd_nxt";
  end;

  if ack_cum > snd_una then
    snd_una := ack_cum;
  end;
  apply_cum(snd_una);

  if ack_rto then
    for h: hole_t do
      clear_hole(h);
    end;
    if snd_una < snd_nxt then
      holes[0].valid := true;
      holes[0].first := snd_una;
      holes[0].last := snd_nxt;
      holes[0].walk := snd_una;
    end;
    highest := snd_nxt;
  else
    for k: block_t do
      if k < ack_count then
        if snd_una <= ack_blocks[k].left & ack_blocks[k].left < ack_blocks[k].right
          & ack_blocks[k].right <= snd_nxt then
          apply_block(ack_blocks[k].left, ack_blocks[k].right);
        end;
      end;
    end;
  end;

  ack_valid := false;
  undefine ack_cum;
  ack_count := 0;
  undefine ack_blocks;
  ack_rto := false;
end;

-- Lookup walks one frame of a hole into the resend queue
ruleset h: hole_t do
  rule "walk hole"
    holes[h].valid & holes[h].walk < holes[h].last & queue_count < QUEUE_DEPTH
  ==>
  var frame: frame_t;
  begin
    frame := holes[h].walk;
    if frame < oldest | frame >= ingested then
      error "lookup of a frame that is not live";
    end;
    queue[queue_count] := frame;
    queue_count := queue_count + 1;
    holes[h].walk := frame + 1;
  end;
end;

-- Builder takes a descriptor and drops it if the ack has passed the frame
rule "builder takes descriptor"
  builder_state = builder_idle & queue_count > 0
==>
begin
  if queue[0] + 1 > snd_una then
    builder_state := builder_wait;
    builder_frame := queue[0];
  end;
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- Builder drops a waiting descriptor that the ack has passed
rule "builder drops descriptor"
  builder_state = builder_wait & builder_frame < snd_una
==>
begin
  builder_state := builder_idle;
  undefine builder_frame;
end;

-- Builder issues the read once every write of the frame is answered
-- The ack is compared again at the read, since the credit walk may release the slot while the descriptor waits.
rule "builder issues read"
  builder_state = builder_wait & builder_frame >= snd_una
    & slot_written(slot_of(builder_frame))
==>
var slot: slot_t;
begin
  slot := slot_of(builder_frame);
  slot_reads[slot] := slot_reads[slot] + 1;
  read_request := true;
  read_slot := slot;
  read_next := 0;
  builder_state := builder_read;
end;

-- Frame store returns the next read burst
rule "read response"
  read_request
==>
begin
  if builder_state != builder_read then
    error "unexpected read data";
  end;
  builder_data[read_next] := store[read_slot][read_next];
  read_next := read_next + 1;
  if read_next = BURSTS then
    slot_reads[read_slot] := slot_reads[read_slot] - 1;
    read_request := false;
    undefine read_slot;
    builder_state := builder_ready;
  end;
end;

-- Credit walk releases the oldest frame
rule "release oldest frame"
  oldest < ingested & snd_una > oldest & slot_written(slot_of(oldest))
    & slot_reads[slot_of(oldest)] = 0
==>
begin
  if builder_state = builder_read & builder_frame = oldest then
    error "slot released with a resend read in flight";
  end;
  for b: burst_t do
    if write_channel[slot_of(oldest)][b] != write_idle then
      error "slot released with a write outstanding";
    end;
  end;
  oldest := oldest + 1;
  credit_messages := credit_messages + 1;
end;

-- Source port takes a returned credit
rule "credit arrives"
  credit_messages > 0
==>
begin
  if source_credits = SLOTS then
    error "credit returned twice";
  end;
  credit_messages := credit_messages - 1;
  source_credits := source_credits + 1;
end;

invariant "holes lie between snd_una and snd_nxt"
  forall h: hole_t do
    holes[h].valid -> (snd_una <= holes[h].first & holes[h].first < holes[h].last
      & holes[h].last <= snd_nxt & holes[h].first <= holes[h].walk
      & holes[h].walk <= holes[h].last)
  endforall;

invariant "credits are conserved"
  source_credits + credit_messages + (ingested - oldest) = SLOTS;

liveness "transfer completes"
  ingested = FRAMES & snd_nxt = FRAMES & snd_una = FRAMES & source_credits = SLOTS;
