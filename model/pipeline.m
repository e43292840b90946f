-- Wels-RTE scoreboard, lookup and ring-write pipeline

const
  RING: 8;
  GROUP: 4;
  SEQ_SPAN: 32;
  HALF_SPAN: 16;
  HOLES: 2;
  BLOCKS: 2;
  RUNS: 3;
  LATENCY_BOUND: 10;
  FRAME_LENGTH: 2;
  OUTSTANDING: 3;

type
  seq_t: 0..SEQ_SPAN - 1;
  length_t: 1..FRAME_LENGTH;
  position_t: 0..RING - 1;
  frame_t: 0..2 * RING - 1;
  count_t: 0..RING;
  bank_t: 0..1;
  row_t: 0..1;
  half_t: 0..1;
  group_t: 0..RING / GROUP - 1;
  hole_t: 0..HOLES - 1;
  block_t: 0..BLOCKS - 1;
  stage_t: 0..10;

  entry_record: record
    seq: seq_t;
    length: length_t;
  end;

  hole_record: record
    valid: boolean;
    first: seq_t;
    last: seq_t;
    walk: seq_t;
  end;

  block_record: record
    left: seq_t;
    right: seq_t;
  end;

  ack_record: record
    cum: seq_t;
    count: 0..BLOCKS;
    blocks: array [block_t] of block_record;
    rto: boolean;
  end;

  gs_state_t: enum { gs_idle, gs_read, gs_write };

var
  -- ring as ingest and the credit walk see it
  oldest: frame_t;
  live: count_t;
  sent: count_t;
  next_seq: seq_t;
  frame_seq: array [position_t] of seq_t;
  frame_length: array [position_t] of length_t;

  -- frame index banks, even-entry register and stalled word write
  bank: array [bank_t] of array [row_t] of array [half_t] of entry_record;
  even_valid: boolean;
  even_position: position_t;
  even_entry: entry_record;
  word_valid: boolean;
  word_position: position_t;
  word: array [half_t] of entry_record;

  -- group-start word, its fill flops, summary and displaced summary entry
  gs_sram: array [group_t] of seq_t;
  gs_flops: array [group_t] of seq_t;
  gs_state: gs_state_t;
  summary: seq_t;
  displaced_valid: boolean;
  displaced: seq_t;

  -- scoreboard
  snd_una: seq_t;
  snd_nxt: seq_t;
  highest: seq_t;
  holes: array [hole_t] of hole_record;
  sb_busy: boolean;
  sb_step: 0..3;
  sb_ack: ack_record;

  -- ACK input stages 1 to 3
  ack_stage: 0..3;
  ack: ack_record;
  early_valid: boolean;
  early_byte: seq_t;

  -- lookup stages 4 to 10
  lookup_stage: stage_t;
  lookup_byte: seq_t;
  lookup_group: group_t;
  lookup_found: boolean;
  lookup_position: position_t;
  lookup_entry: entry_record;

  -- receiver and checks
  missing: array [seq_t] of boolean;
  receiver_cum: seq_t;
  revealed: seq_t;
  timer_on: boolean;
  timer: 0..LATENCY_BOUND + 1;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQ_SPAN - a) % SEQ_SPAN;
end;

function le(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) < HALF_SPAN;
end;

function lt(a: seq_t; b: seq_t): boolean;
begin
  return a != b & distance(a, b) < HALF_SPAN;
end;

function later(a: seq_t; b: seq_t): seq_t;
begin
  if le(a, b) then return b; else return a; end;
end;

function earlier(a: seq_t; b: seq_t): seq_t;
begin
  if le(a, b) then return a; else return b; end;
end;

function wrap(value: 0..2 * SEQ_SPAN): seq_t;
begin
  return value % SEQ_SPAN;
end;

function rank(position: position_t): position_t;
begin
  return (position + RING - oldest % RING) % RING;
end;

function is_live(position: position_t): boolean;
begin
  return rank(position) < live;
end;

function bank_of(position: position_t): bank_t;
begin
  return (position / 2) % 2;
end;

function row_of(position: position_t): row_t;
begin
  return position / GROUP;
end;

function holds(position: position_t; byte: seq_t): boolean;
begin
  return is_live(position) & le(frame_seq[position], byte)
    & lt(byte, wrap(frame_seq[position] + frame_length[position]));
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

function ingest_blocked(): boolean;
var position: position_t;
begin
  position := (oldest + live) % RING;
  return live = RING | position % 2 = 1 & word_valid | position % GROUP = 0 & gs_state != gs_idle;
end;

function pipeline_idle(): boolean;
begin
  return ack_stage = 0 & !sb_busy & lookup_stage = 0
    & forall h: hole_t do !holes[h].valid | holes[h].walk = holes[h].last endforall;
end;

-- Trim holes to the cumulative ack and raise the highest SACKed byte to it
procedure apply_cum(cum: seq_t);
begin
  if lt(snd_una, cum) then
    snd_una := cum;
  end;
  for h: hole_t do
    if holes[h].valid then
      if le(holes[h].last, snd_una) then
        clear_hole(h);
      elsif lt(holes[h].first, snd_una) then
        holes[h].first := snd_una;
        holes[h].walk := later(holes[h].walk, snd_una);
      end;
    end;
  end;
  if lt(highest, snd_una) then
    highest := snd_una;
  end;
end;

-- Classify one block against every hole and update, then append beyond the highest SACKed byte
procedure apply_block(left: seq_t; right: seq_t);
var spare: 0..HOLES;
var top: 0..HOLES;
var first: seq_t;
var last: seq_t;
var walk: seq_t;
begin
  for h: hole_t do
    if holes[h].valid then
      first := holes[h].first;
      last := holes[h].last;
      walk := holes[h].walk;
      if le(left, first) & le(last, right) then
        clear_hole(h);
      elsif le(left, first) & lt(first, right) then
        holes[h].first := right;
        holes[h].walk := later(walk, right);
      elsif lt(first, left) & lt(left, last) & le(last, right) then
        holes[h].last := left;
        holes[h].walk := earlier(walk, left);
      elsif lt(first, left) & lt(right, last) then
        spare := free_hole();
        if spare != HOLES then
          holes[h].last := left;
          holes[h].walk := earlier(walk, left);
          holes[spare].valid := true;
          holes[spare].first := right;
          holes[spare].last := last;
          holes[spare].walk := later(walk, right);
        end;
      end;
    end;
  end;

  if lt(highest, left) then
    spare := free_hole();
    if spare != HOLES then
      holes[spare].valid := true;
      holes[spare].first := highest;
      holes[spare].last := left;
      holes[spare].walk := highest;
    else
      top := 0;
      for h: hole_t do
        if lt(holes[top].last, holes[h].last) then
          top := h;
        end;
      end;
      holes[top].last := left;
      holes[top].walk := holes[top].first;
    end;
  end;
  if lt(highest, right) then
    highest := right;
  end;
end;

-- Forget a released frame wherever its entry still sits
procedure release_oldest();
var position: position_t;
begin
  position := oldest % RING;
  undefine bank[bank_of(position)][row_of(position)][position % 2];
  if even_valid & even_position = position then
    undefine even_entry;
  end;
  if word_valid & word_position / 2 = position / 2 then
    undefine word[position % 2];
  end;
  if position % GROUP = 0 then
    undefine gs_sram[position / GROUP];
    undefine gs_flops[position / GROUP];
  end;
  if position = RING - 1 & displaced_valid then
    displaced_valid := false;
    undefine displaced;
  end;
  undefine frame_seq[position];
  undefine frame_length[position];
  oldest := (oldest + 1) % (2 * RING);
  live := live - 1;
  sent := sent - 1;
end;

startstate "reset"
begin
  oldest := 0;
  live := 0;
  sent := 0;
  next_seq := 0;
  undefine frame_seq;
  undefine frame_length;
  undefine bank;
  even_valid := false;
  undefine even_position;
  undefine even_entry;
  word_valid := false;
  undefine word_position;
  undefine word;
  undefine gs_sram;
  undefine gs_flops;
  gs_state := gs_idle;
  undefine summary;
  displaced_valid := false;
  undefine displaced;
  snd_una := 0;
  snd_nxt := 0;
  highest := 0;
  for h: hole_t do
    clear_hole(h);
  end;
  sb_busy := false;
  sb_step := 0;
  undefine sb_ack;
  ack_stage := 0;
  undefine ack;
  early_valid := false;
  undefine early_byte;
  lookup_stage := 0;
  undefine lookup_byte;
  undefine lookup_group;
  lookup_found := false;
  undefine lookup_position;
  undefine lookup_entry;
  for u: seq_t do
    missing[u] := false;
  end;
  receiver_cum := 0;
  revealed := 0;
  timer_on := false;
  timer := 0;
end;

-- One core clock cycle with its inputs
ruleset ingest: boolean; send_loss: 0..3; ack_choice: 0..8 do
  rule "clock"
    (!ingest | !ingest_blocked())
    & (send_loss = 0 | sent < live & sent < OUTSTANDING)
    & (ack_choice = 0 | ack_stage = 0 & !sb_busy)
  ==>
  var position: position_t;
  var row_read: boolean;
  var group_read: boolean;
  var best: position_t;
  var found: boolean;
  var byte: seq_t;
  var frame_end: seq_t;
  var run_count: 0..RUNS + 1;
  var run_left: array [0..RUNS - 1] of seq_t;
  var run_right: array [0..RUNS - 1] of seq_t;
  var u: seq_t;
  var pick: 0..RUNS;
  var has_new: boolean;
  var oldest_group: group_t;
  var other_group: group_t;
  var group_start: array [group_t] of seq_t;
  var first_pick: 0..RUNS;
  var second_pick: 0..RUNS;
  var release: boolean;
  begin
    release := sent > 0 & le(wrap(frame_seq[oldest % RING] + frame_length[oldest % RING]), snd_una);

    if timer_on then
      if timer = LATENCY_BOUND then
        error "first resend later than the bound";
      end;
      timer := timer + 1;
    end;

    row_read := lookup_stage = 8;
    group_read := lookup_stage = 6;

    -- Lookup stage 10: drop if the ack has passed the byte, else enqueue and write back the walk
    -- The walk moves only in a hole whose walk still points at the looked-up byte, since an extension in flight restarts it.
    if lookup_stage = 10 then
      if le(snd_una, lookup_byte) then
        if !lookup_found then
          error "lookup found no frame for a live byte";
        end;
        if !holds(lookup_position, lookup_byte) then
          error "lookup found a frame that does not hold the byte";
        end;
        frame_end := wrap(lookup_entry.seq + lookup_entry.length);
        u := lookup_entry.seq;
        while u != frame_end do
          missing[u] := false;
          u := wrap(u + 1);
        end;
        for h: hole_t do
          if holes[h].valid then
            if holes[h].walk = lookup_byte then
              holes[h].walk := earlier(frame_end, holes[h].last);
            end;
          end;
        end;
        timer_on := false;
      end;
      lookup_stage := 0;
      undefine lookup_byte;
      undefine lookup_group;
      lookup_found := false;
      undefine lookup_position;
      undefine lookup_entry;
    end;

    -- Lookup stage 8: read the row and compare the live entries, even register first
    if lookup_stage = 8 then
      found := false;
      best := 0;
      for k: 0..GROUP - 1 do
        position := lookup_group * GROUP + k;
        if is_live(position) then
          if even_valid & even_position = position then
            lookup_entry := even_entry;
          else
            lookup_entry := bank[bank_of(position)][row_of(position)][position % 2];
          end;
          if le(lookup_entry.seq, lookup_byte) then
            if !found | rank(position) > rank(best) then
              best := position;
              found := true;
            end;
          end;
        end;
      end;
      lookup_found := found;
      if found then
        lookup_position := best;
        if even_valid & even_position = best then
          lookup_entry := even_entry;
        else
          lookup_entry := bank[bank_of(best)][row_of(best)][best % 2];
        end;
      else
        undefine lookup_entry;
      end;
    end;

    -- Lookup stage 6: read the group-start word and pick the group, bounded by the live frames
    -- Group 0 comes from the summary and the word being filled from the fill flops, because the word write lags the frame's ingest by two cycles or more.
    if lookup_stage = 6 then
      for g: group_t do
        if is_live(g * GROUP) then
          if g = 0 then
            group_start[g] := summary;
          elsif gs_state != gs_idle then
            group_start[g] := gs_flops[g];
          else
            group_start[g] := gs_sram[g];
          end;
        end;
      end;
      oldest_group := (oldest % RING) / GROUP;
      other_group := 1 - oldest_group;
      lookup_group := oldest_group;
      if is_live(other_group * GROUP) then
        if le(group_start[other_group], lookup_byte) then
          lookup_group := other_group;
        end;
      end;
      if rank(oldest_group * GROUP) != 0 & is_live(oldest_group * GROUP) then
        if le(group_start[oldest_group], lookup_byte) then
          lookup_group := oldest_group;
        end;
      end;
    end;

    -- Advance the lookup
    -- Stages 4, 5, 7 and 9 only register here, because with one group-start word the summary compare always selects word 0.
    if lookup_stage >= 4 & lookup_stage < 10 then
      lookup_stage := lookup_stage + 1;
    end;

    -- Scoreboard: cum with the first block, then one block every two cycles
    if sb_busy then
      if sb_step = 1 then
        apply_cum(sb_ack.cum);
        if sb_ack.rto then
          for h: hole_t do
            clear_hole(h);
          end;
          if snd_una != snd_nxt then
            holes[0].valid := true;
            holes[0].first := snd_una;
            holes[0].last := snd_nxt;
            holes[0].walk := snd_una;
          end;
          highest := snd_nxt;
        elsif sb_ack.count > 0 then
          apply_block(sb_ack.blocks[0].left, sb_ack.blocks[0].right);
        end;
      end;
      if sb_step = 3 & !sb_ack.rto & sb_ack.count > 1 then
        apply_block(sb_ack.blocks[1].left, sb_ack.blocks[1].right);
      end;
      if sb_step = 3 | sb_step = 1 & (sb_ack.rto | sb_ack.count < 2) then
        sb_busy := false;
        sb_step := 0;
        undefine sb_ack;
      else
        sb_step := sb_step + 1;
      end;
    end;

    -- ACK stage 3: lowest new hole to the lookup, ACK to the scoreboard, holding while it is busy
    if ack_stage = 3 & !sb_busy then
      if early_valid & lookup_stage = 0 then
        lookup_stage := 4;
        lookup_byte := early_byte;
      end;
      sb_busy := true;
      sb_step := 0;
      sb_ack := ack;
      ack_stage := 0;
      undefine ack;
      early_valid := false;
      undefine early_byte;
    end;

    -- Hole selection when the lookup is idle
    if lookup_stage = 0 then
      for h: hole_t do
        if lookup_stage = 0 & holes[h].valid then
          if holes[h].walk != holes[h].last then
            lookup_stage := 4;
            lookup_byte := holes[h].walk;
          end;
        end;
      end;
    end;

    -- ACK stage 2: window check and the lowest new hole of the whole ACK
    if ack_stage = 2 then
      for k: block_t do
        if k < ack.count then
          if !(le(snd_una, ack.blocks[k].left) & le(ack.blocks[k].right, snd_nxt)) then
            error "block outside the window reached the scoreboard";
          end;
        end;
      end;
      byte := later(highest, later(snd_una, ack.cum));
      has_new := false;
      if ack.rto then
        byte := later(snd_una, ack.cum);
        has_new := byte != snd_nxt;
      else
        for k: block_t do
          if k < ack.count then
            if lt(byte, ack.blocks[k].left) then
              has_new := true;
            end;
          end;
        end;
      end;
      early_valid := has_new;
      if has_new then
        early_byte := byte;
      end;
      ack_stage := 3;
    end;

    if ack_stage = 1 then
      ack_stage := 2;
    end;

    -- Group-start word: one read on entry, then whole-word writes from the flops
    if !group_read then
      if gs_state = gs_read then
        gs_flops := gs_sram;
        gs_flops[0] := summary;
        gs_state := gs_write;
      elsif gs_state = gs_write then
        gs_sram := gs_flops;
        gs_state := gs_idle;
      end;
    end;

    -- Index word stalled by a row read
    if word_valid & !row_read then
      bank[bank_of(word_position)][row_of(word_position)] := word;
      word_valid := false;
      undefine word_position;
      undefine word;
    end;

    -- Credit walk releases the oldest frame as soon as the ack has passed it
    if release then
      release_oldest();
    end;

    -- Engine takes the next new frame, losing the units in the mask
    if send_loss != 0 then
      position := (oldest + sent) % RING;
      u := frame_seq[position];
      for k: 0..1 do
        if k < frame_length[position] then
          missing[wrap(u + k)] := ((send_loss - 1) / (k + 1)) % 2 = 1;
        end;
      end;
      snd_nxt := wrap(frame_seq[position] + frame_length[position]);
      sent := sent + 1;
    end;

    -- Ingest a frame: index entry, group-start flops and summary
    if ingest then
      position := (oldest + live) % RING;
      frame_seq[position] := next_seq;
      frame_length[position] := FRAME_LENGTH;
      if position % 2 = 0 then
        even_valid := true;
        even_position := position;
        even_entry.seq := next_seq;
        even_entry.length := FRAME_LENGTH;
      else
        word[0] := even_entry;
        word[1].seq := next_seq;
        word[1].length := FRAME_LENGTH;
        even_valid := false;
        undefine even_position;
        undefine even_entry;
        if row_read then
          word_valid := true;
          word_position := position;
        else
          bank[bank_of(position)][row_of(position)] := word;
          undefine word;
        end;
      end;
      if position = 0 then
        if !isundefined(summary) then
          displaced_valid := true;
          displaced := summary;
        end;
        summary := next_seq;
        gs_state := gs_read;
      elsif position % GROUP = 0 then
        gs_flops[position / GROUP] := next_seq;
        gs_state := gs_write;
      end;
      next_seq := wrap(next_seq + FRAME_LENGTH);
      live := live + 1;
    end;

    -- Receiver advances its cumulative ack
    while receiver_cum != snd_nxt & !missing[receiver_cum] do
      receiver_cum := wrap(receiver_cum + 1);
    end;

    -- Find the received runs above the cumulative ack
    run_count := 0;
    u := receiver_cum;
    while u != snd_nxt & run_count < RUNS do
      if missing[u] then
        u := wrap(u + 1);
      else
        run_left[run_count] := u;
        while u != snd_nxt & !missing[u] do
          u := wrap(u + 1);
        end;
        run_right[run_count] := u;
        run_count := run_count + 1;
      end;
    end;

    -- Engine sends an ACK descriptor: a timeout, or the cum with up to two of the first three runs in order
    first_pick := RUNS;
    second_pick := RUNS;
    if ack_choice >= 3 & ack_choice <= 5 then
      first_pick := ack_choice - 3;
    elsif ack_choice >= 6 then
      first_pick := (ack_choice - 6) / 2;
      second_pick := first_pick + 1 + (ack_choice - 6) % 2;
    end;
    if ack_choice = 1 & receiver_cum != snd_nxt
      | ack_choice >= 2 & (first_pick = RUNS
        | first_pick < run_count & (second_pick = RUNS | second_pick < run_count)) then
      ack.cum := receiver_cum;
      ack.rto := ack_choice = 1;
      ack.count := 0;
      if ack_choice >= 2 & first_pick < RUNS then
        ack.blocks[0].left := run_left[first_pick];
        ack.blocks[0].right := run_right[first_pick];
        ack.count := 1;
        if second_pick < RUNS then
          ack.blocks[1].left := run_left[second_pick];
          ack.blocks[1].right := run_right[second_pick];
          ack.count := 2;
        end;
      end;

      has_new := false;
      byte := later(highest, later(snd_una, receiver_cum));
      if ack.rto then
        has_new := byte != snd_nxt | later(snd_una, receiver_cum) != snd_nxt;
        revealed := snd_nxt;
      else
        revealed := later(revealed, receiver_cum);
        for k: block_t do
          if k < ack.count then
            revealed := later(revealed, ack.blocks[k].right);
            if lt(byte, ack.blocks[k].left) then
              has_new := true;
            end;
          end;
        end;
      end;
      if has_new & pipeline_idle() then
        timer_on := true;
        timer := 0;
      end;
      ack_stage := 1;
    end;
  end;
end;

invariant "holes lie between snd_una and snd_nxt"
  forall h: hole_t do
    holes[h].valid -> (le(snd_una, holes[h].first) & lt(holes[h].first, holes[h].last)
      & le(holes[h].last, snd_nxt) & le(holes[h].first, holes[h].walk)
      & le(holes[h].walk, holes[h].last))
  endforall;

invariant "every revealed lost byte is resent once the pipeline is idle"
  pipeline_idle() ->
    forall u: seq_t do
      (le(snd_una, u) & lt(u, revealed)) -> !missing[u]
    endforall;

cover "lookup in flight across a lap change in a full ring"
  live = RING & displaced_valid & lookup_stage != 0;

cover "first resend at the bound"
  timer_on & timer = LATENCY_BOUND - 1 & lookup_stage = 10;
