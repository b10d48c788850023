-- ============================================================================
-- rsc_pipeline.m: cycle model of parking, release, credits and pressure
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLICES          : 2;    -- slice 0 on the even bus, slice 1 on the odd bus
  LINES           : 2;    -- buffer lines per slice
  MPS_LINES       : 3;
  BUS_LINES       : 2;    -- combiner queue of each line bus
  RUN_RECORDS     : 2;
  STAGING_DEPTH   : 6;
  THRESHOLD       : 2;    -- write pressure from this count of waiting half-lines
  RETURN_STAGES   : 2;    -- release command to buffer credit return
  DRAIN_CYCLES    : 3;    -- reservation change: cycles counted after the hold
  RESERVE_INIT    : 1;
  RESERVE_MAX     : 2;
  KINDS           : 2;    -- requests of the tracked stream, in turn
  PARKED          : 5;    -- splitter mode: requests of the tracked stream

  -- Stream 0 is tracked line by line through the scoreboard and the
  -- combiner, and its reservation is written. Stream 1 holds lines of
  -- slice 0 in the credit pool and releases them at any time, and foreign
  -- reads stand for the other streams' releases from slice 0.
  TRACKED         : 0;
  OTHER           : 1;

type
  stream_t   : 0..1;
  slice_t    : 0..SLICES-1;
  count_t    : 0..LINES;
  record_t   : 0..RUN_RECORDS-1;
  position_t : 0..MPS_LINES-1;
  run_t      : 0..MPS_LINES;
  reserve_t  : 0..RESERVE_MAX;
  spare_t    : -2*RESERVE_MAX..LINES;
  depth_t    : 0..STAGING_DEPTH;

  source_t   : enum { TRACKED_LINE, OTHER_LINE, FOREIGN_LINE };

  -- a released line on its way to the combiner
  line_stage : record
    valid    : boolean;
    source   : source_t;
    slot     : record_t;
    position : position_t;
  end;

  queue_entry : record
    slot     : record_t;
    position : position_t;
  end;

  run_record : record
    used     : boolean;
    bus      : slice_t;       -- bus of the run's first line
    lines    : 1..MPS_LINES;
    beats    : 1..MPS_LINES;
    shifted  : boolean;       -- a beat takes the tail of one line and the head of the next
  end;

  tagged : record
    valid    : boolean;
    stream   : stream_t;
  end;

  config_state_t : enum { CONFIG_IDLE, CONFIG_HOLD, CONFIG_DRAIN, CONFIG_STEP, CONFIG_APPLY };

  mode_t     : enum { TRACKED_MODE, STAGING_MODE, SPLITTER_MODE };
  request_t  : 0..PARKED-1;
  link_t     : -1..PARKED-1;

-- ============================================================================
-- State
-- ============================================================================

var
  -- The model starts in one of three modes. The staging mode checks slice
  -- 0's staging queue against reads of slice 0 in every cycle that write
  -- pressure allows, the most that any traffic can make. The splitter mode
  -- checks the parking registers and table reads of one stream. The tracked
  -- mode checks everything else, with the pressure seen by the top as an
  -- input of each cycle.
  mode          : mode_t;

  -- credit pool
  cut_valid     : array [slice_t] of boolean;   -- cut registered last cycle
  cut_stream    : stream_t;
  free_lines    : array [slice_t] of count_t;
  held          : array [stream_t] of array [slice_t] of count_t;
  spare         : array [slice_t] of spare_t;
  reserve       : array [stream_t] of reserve_t;
  returns       : array [0..RETURN_STAGES-1] of array [slice_t] of tagged;
  config_state  : config_state_t;
  config_value  : reserve_t;
  drain_count   : 0..DRAIN_CYCLES;
  config_write  : boolean;                      -- the change is a write, not a fill
  write_waiting : boolean;                      -- write performed during a fill
  write_value   : reserve_t;
  owed          : boolean;                      -- part of a raise is owed
  goal          : reserve_t;                    -- the written value, while owed
  shared_open   : boolean;                      -- shared lines may be granted

  -- splitter: the tracked stream's lines alternate between the slices
  cut_slice     : slice_t;

  -- slices
  fetch_command : array [slice_t] of tagged;    -- command captured in the slice
  slice_free    : array [slice_t] of count_t;
  freed         : array [slice_t] of boolean;   -- read line joins the free list
  waiting       : array [slice_t] of count_t;   -- tracked, allocated, not arrived
  announced     : array [slice_t] of count_t;   -- tracked, ready event sent, not read
  other_lines   : array [slice_t] of count_t;   -- stream 1, allocated, not released
  event         : array [slice_t] of boolean;
  staged        : array [0..1] of depth_t;      -- slice 0, waiting half-lines of each half
  slice_pressure: boolean;

  -- scoreboard, tracked stream
  ready         : array [slice_t] of count_t;
  hit           : array [slice_t] of boolean;   -- ready events captured in the top
  pressure      : boolean;                      -- slice 0, captured in the top
  head_slice    : slice_t;
  head_left     : 1..MPS_LINES;
  head_first    : boolean;
  head_shifted  : boolean;
  kind          : 0..KINDS-1;
  run_valid     : boolean;
  run_slice     : slice_t;
  run_left      : run_t;
  run_started   : boolean;
  run_slot      : record_t;
  run_position  : run_t;
  bus_credit    : array [slice_t] of 0..BUS_LINES;
  record_credit : 0..RUN_RECORDS;
  push_pointer  : record_t;
  release_command : array [slice_t] of line_stage;

  -- slice read path, one stage per bus
  captured      : array [slice_t] of line_stage;
  memory_out    : array [slice_t] of line_stage;
  line_out      : array [slice_t] of line_stage;

  -- combiner
  queue         : array [slice_t] of array [0..BUS_LINES-1] of queue_entry;
  queue_count   : array [slice_t] of 0..BUS_LINES;
  records       : array [record_t] of run_record;
  run_pointer   : record_t;
  beat          : position_t;
  cpl_valid     : boolean;

  -- splitter: parked requests of the tracked stream
  entered       : 0..PARKED;
  parked_count  : 0..PARKED;
  head_ready    : boolean;
  head_id       : request_t;
  next_known    : boolean;
  next_ready    : boolean;
  next_id       : request_t;
  after_known   : boolean;
  after_id      : request_t;
  pick_valid    : boolean;
  pick_tracked  : boolean;
  resume_losses : 0..1;

  -- splitter: table read register, return register, and whether the
  -- tracked stream parked a request in the cycle before
  request_valid : boolean;
  request_id    : request_t;
  return_valid  : boolean;
  return_linked : boolean;
  parked_last   : boolean;
  return_link   : link_t;
  return_id     : request_t;

  -- request table: entries and links written in the cycle after entry
  append_valid  : boolean;
  append_id     : request_t;
  append_parked : boolean;
  tail          : link_t;
  links         : array [request_t] of link_t;
  address_written : array [request_t] of boolean;

  -- the stream's parked requests as they are, oldest first
  oldest        : request_t;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_line(var x : line_stage);
begin
  x.valid := false;
  undefine x.source;
  undefine x.slot;
  undefine x.position;
end;

procedure clear_tag(var x : tagged);
begin
  x.valid := false;
  undefine x.stream;
end;

function quiet(s : stream_t) : boolean;
begin
  return config_state != CONFIG_IDLE & s = TRACKED;
end;

-- A raise step of the tracked stream takes a spare line in every slice
-- where its held lines leave it an unused share
function raise_backed() : boolean;
begin
  return forall k : slice_t do
           held[TRACKED][k] > reserve[TRACKED] | spare[k] > 0
         end;
end;

-- A write is taken while no other write is under way, with a new value
function write_allowed(value : reserve_t) : boolean;
var written : reserve_t;
begin
  if owed then
    written := goal;
  else
    written := reserve[TRACKED];
  endif;
  return (config_state = CONFIG_IDLE | !config_write) & !write_waiting & value != written;
end;

function unused_all(k : slice_t) : 0..2*RESERVE_MAX;
var n : 0..2*RESERVE_MAX;
begin
  n := 0;
  for t : stream_t do
    if held[t][k] < reserve[t] then
      n := n + reserve[t] - held[t][k];
    endif;
  endfor;
  return n;
end;

-- Grant of the credit pool for a line of stream s in slice k. The cut
-- registered last cycle is not yet in the counts, so the grant is taken as
-- if it were.
function line_allow(s : stream_t; k : slice_t) : boolean;
var free_ok   : boolean;
    shared_ok : boolean;
    below     : boolean;
    reserved  : boolean;
begin
  if quiet(s) then
    return false;
  endif;
  if cut_valid[k] then
    free_ok := free_lines[k] > 1;
    reserved := held[cut_stream][k] < reserve[cut_stream];
  else
    free_ok := free_lines[k] > 0;
    reserved := true;
  endif;
  if cut_valid[k] & !reserved then
    shared_ok := shared_open & spare[k] > 1;
  else
    shared_ok := shared_open & spare[k] > 0;
  endif;
  if cut_valid[k] & cut_stream = s then
    below := held[s][k] + 1 < reserve[s];
  else
    below := held[s][k] < reserve[s];
  endif;
  return free_ok & (below | shared_ok);
end;

-- The specification's credit rule on the counts with last cycle's cut in
-- them: a free line, and the stream below its share or the free lines above
-- the other streams' unused reservations
function rule_allows(s : stream_t; k : slice_t) : boolean;
var free   : -1..LINES;
    mine   : 0..LINES+1;
    unused : 0..2*RESERVE_MAX;
    h      : 0..LINES+1;
begin
  free := free_lines[k];
  if cut_valid[k] then
    free := free - 1;
  endif;
  unused := 0;
  for t : stream_t do
    h := held[t][k];
    if cut_valid[k] & cut_stream = t then
      h := h + 1;
    endif;
    if t = s then
      mine := h;
    elsif h < reserve[t] then
      unused := unused + reserve[t] - h;
    endif;
  endfor;
  return free > 0 & (mine < reserve[s] | free > unused);
end;

-- Consecutive ready lines from the head line, up to the run's cap. The
-- line at position p lies in slice (head + p) mod 2 and needs p div 2 + 1
-- ready lines there, this cycle's captured event included.
function run_length() : run_t;
var n     : run_t;
    stop  : boolean;
    k     : slice_t;
    have  : 0..LINES+1;
begin
  n := 0;
  stop := false;
  for p : position_t do
    if !stop & p < head_left then
      k := (head_slice + p) % SLICES;
      have := ready[k];
      if hit[k] then
        have := have + 1;
      endif;
      if have > p / SLICES then
        n := n + 1;
      else
        stop := true;
      endif;
    endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Reset
-- ============================================================================

ruleset start : mode_t do
startstate "reset"
begin
  mode := start;
  for k : slice_t do
    cut_valid[k] := false;
    free_lines[k] := LINES;
    spare[k] := LINES - 2 * RESERVE_INIT;
    for i : 0..RETURN_STAGES-1 do
      clear_tag(returns[i][k]);
    endfor;
    clear_tag(fetch_command[k]);
    slice_free[k] := LINES;
    freed[k] := false;
    waiting[k] := 0;
    announced[k] := 0;
    other_lines[k] := 0;
    event[k] := false;
    ready[k] := 0;
    hit[k] := false;
    bus_credit[k] := BUS_LINES;
    clear_line(release_command[k]);
    clear_line(captured[k]);
    clear_line(memory_out[k]);
    clear_line(line_out[k]);
    undefine queue[k];
    queue_count[k] := 0;
  endfor;
  undefine cut_stream;
  for s : stream_t do
    reserve[s] := RESERVE_INIT;
    for k : slice_t do
      held[s][k] := 0;
    endfor;
  endfor;
  config_state := CONFIG_IDLE;
  undefine config_value;
  drain_count := 0;
  config_write := false;
  write_waiting := false;
  undefine write_value;
  owed := false;
  undefine goal;
  shared_open := true;
  cut_slice := 0;
  staged[0] := 0;
  staged[1] := 0;
  slice_pressure := false;
  pressure := false;
  head_slice := 0;
  head_left := 1;
  head_first := true;
  head_shifted := false;
  kind := 0;
  run_valid := false;
  undefine run_slice;
  run_left := 0;
  run_started := false;
  undefine run_slot;
  undefine run_position;
  record_credit := RUN_RECORDS;
  push_pointer := 0;
  for r : record_t do
    records[r].used := false;
    undefine records[r].bus;
    undefine records[r].lines;
    undefine records[r].beats;
    undefine records[r].shifted;
  endfor;
  run_pointer := 0;
  beat := 0;
  cpl_valid := false;

  entered := 0;
  parked_count := 0;
  head_ready := false;
  undefine head_id;
  next_known := false;
  next_ready := false;
  undefine next_id;
  after_known := false;
  undefine after_id;
  pick_valid := false;
  pick_tracked := false;
  resume_losses := 0;
  request_valid := false;
  undefine request_id;
  return_valid := false;
  return_linked := false;
  parked_last := false;
  undefine return_link;
  undefine return_id;
  append_valid := false;
  undefine append_id;
  append_parked := false;
  tail := -1;
  for r : request_t do
    links[r] := -1;
    address_written[r] := false;
  endfor;
  undefine oldest;
end;
endruleset;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs of the cycle: an arrival of a tracked line with its ready event in
-- each slice, a response half-line staged in slice 0 (0 none, else half + 1),
-- a cut (0 none, 1 the tracked stream, 2 stream 1 in slice 0), other
-- traffic on bus 0 when the scoreboard leaves it free (0 none, 1 a line of
-- stream 1, 2 a foreign read), rp_cpl_ready, a reservation write of the
-- tracked stream (0 none, else value + 1), and in the tracked mode the
-- pressure of slice 0 in the top.
procedure clock(arrival0 : boolean; arrival1 : boolean; half : 0..2; cut : 0..2;
                traffic : 0..2; cpl_ready : boolean; write : 0..RESERVE_MAX+1;
                blocked : boolean);
var
  old_cut_valid   : array [slice_t] of boolean;
  old_cut_stream  : stream_t;
  old_returned    : array [slice_t] of tagged;
  old_release     : array [slice_t] of line_stage;
  old_captured    : array [slice_t] of line_stage;
  old_memory      : array [slice_t] of line_stage;
  old_line_out    : array [slice_t] of line_stage;
  old_fetch       : array [slice_t] of tagged;
  old_freed       : array [slice_t] of boolean;
  old_event       : array [slice_t] of boolean;
  old_hit         : array [slice_t] of boolean;
  old_slice_pressure : boolean;
  old_run_valid   : boolean;
  old_bus_credit  : array [slice_t] of 0..BUS_LINES;
  old_record_credit : 0..RUN_RECORDS;
  old_config      : config_state_t;
  old_queue_count : array [slice_t] of 0..BUS_LINES;
  old_held        : array [stream_t] of array [slice_t] of count_t;
  old_reserve     : array [stream_t] of reserve_t;
  arrival         : array [slice_t] of boolean;
  cut_now         : array [slice_t] of boolean;
  cut_lines       : 0..2;
  line_free       : array [slice_t] of 0..1;
  record_free     : boolean;
  current         : slice_t;
  other           : slice_t;
  needs_next      : boolean;
  present         : boolean;
  load            : boolean;
  last_beat       : boolean;
  read_active     : boolean;
  writes          : 0..2;
  waiting_total   : 0..2*STAGING_DEPTH;
  k               : slice_t;
  s               : stream_t;
  n               : run_t;
  lines_now       : 0..2;
  bus_ok          : boolean;
  releases        : boolean;
  ends            : boolean;
  decided         : boolean;
  issue_now       : boolean;
  taken           : array [slice_t] of 0..2;
  bus_taken       : array [slice_t] of boolean;
  reserved        : boolean;
  restoring       : boolean;
  raise           : boolean;
  lower           : boolean;
  fill            : boolean;
  slot            : record_t;
begin
  if mode = TRACKED_MODE then
    pressure := blocked;
  endif;

  -- ==========================================================================
  -- Decisions of the cycle, from the registers
  -- ==========================================================================

  -- Splitter cut: up to one line per slice in the stream's line order,
  -- stopping at the first line without a grant. Stream 1 cuts one line.
  for k2 : slice_t do
    cut_now[k2] := false;
  endfor;
  cut_lines := 0;
  if cut = 1 then
    for j : 0..SLICES-1 do
      k := (cut_slice + j) % SLICES;
      if cut_lines = j & line_allow(TRACKED, k) then
        if !rule_allows(TRACKED, k) then
          error "line granted against the credit rule";
        endif;
        cut_now[k] := true;
        cut_lines := cut_lines + 1;
      endif;
    endfor;
  elsif cut = 2 then
    if !rule_allows(OTHER, 0) then
      error "line granted against the credit rule";
    endif;
    cut_now[0] := true;
    cut_lines := 1;
  endif;

  -- Run register: two lines in a run's first cycle when it has two or
  -- more, then one line per cycle
  releases := false;
  ends := false;
  lines_now := 0;
  if run_valid then
    if !run_started & run_left > 1 then
      lines_now := 2;
      bus_ok := bus_credit[0] > 0 & bus_credit[1] > 0;
    else
      lines_now := 1;
      bus_ok := bus_credit[run_slice] > 0;
    endif;
    releases := bus_ok & !(pressure & (run_slice = 0 | lines_now = 2));
    ends := releases & run_left = lines_now;
  endif;

  -- Decision while a run record is free. The first release of a run of
  -- two or more lines takes both buses, so neither slice may raise
  -- pressure.
  decided := false;
  n := 0;
  if (!run_valid | ends) & record_credit > 0 & !quiet(TRACKED) then
    n := run_length();
    decided := n > 0 & !(pressure & (head_slice = 0 | n >= 2));
  endif;

  raise := config_state = CONFIG_STEP & reserve[TRACKED] < config_value & raise_backed();
  lower := config_state = CONFIG_STEP & reserve[TRACKED] > config_value;
  fill := config_state = CONFIG_IDLE & owed & raise_backed();

  -- registers as they stand at the clock edge
  old_cut_valid := cut_valid;
  if exists k2 : slice_t do cut_valid[k2] end then
    old_cut_stream := cut_stream;
  endif;
  old_returned := returns[RETURN_STAGES-1];
  old_release := release_command;
  old_captured := captured;
  old_memory := memory_out;
  old_line_out := line_out;
  old_fetch := fetch_command;
  old_freed := freed;
  old_event := event;
  old_hit := hit;
  old_slice_pressure := slice_pressure;
  old_run_valid := run_valid;
  old_bus_credit := bus_credit;
  old_record_credit := record_credit;
  old_config := config_state;
  old_queue_count := queue_count;
  old_held := held;
  old_reserve := reserve;
  arrival[0] := arrival0;
  arrival[1] := arrival1;

  -- ==========================================================================
  -- Combiner: landing, beat engine and output register
  -- ==========================================================================

  for b : slice_t do
    if old_line_out[b].valid & old_queue_count[b] = BUS_LINES then
      error "combiner queue overflow";
    endif;
  endfor;

  -- The beat's current line is the head of its bus's queue, and the run's
  -- next line, when the beat needs it, the head of the other queue
  line_free[0] := 0;
  line_free[1] := 0;
  record_free := false;
  if records[run_pointer].used then
    current := (records[run_pointer].bus + beat) % SLICES;
    other := 1 - current;
    needs_next := records[run_pointer].shifted & (beat + 1 < records[run_pointer].lines);
    present := old_queue_count[current] > 0 & (!needs_next | old_queue_count[other] > 0);
    if present then
      if queue[current][0].slot != run_pointer | queue[current][0].position != beat then
        error "line at the head of its queue is not the run's current line";
      endif;
      if needs_next then
        if queue[other][0].slot != run_pointer | queue[other][0].position != beat + 1 then
          error "line at the head of the other queue is not the run's next line";
        endif;
      endif;
    endif;
    load := present & (!cpl_valid | cpl_ready);
    last_beat := beat + 1 = records[run_pointer].beats;
    if !cpl_valid | cpl_ready then
      cpl_valid := present;
    endif;
    if load then
      line_free[current] := 1;
      if last_beat & needs_next then
        line_free[other] := 1;
      endif;
      if last_beat then
        record_free := true;
        records[run_pointer].used := false;
        undefine records[run_pointer].bus;
        undefine records[run_pointer].lines;
        undefine records[run_pointer].beats;
        undefine records[run_pointer].shifted;
        run_pointer := (run_pointer + 1) % RUN_RECORDS;
        beat := 0;
      else
        beat := beat + 1;
      endif;
    endif;
  elsif !cpl_valid | cpl_ready then
    cpl_valid := false;
  endif;

  for b : slice_t do
    if line_free[b] = 1 then
      for i : 0..BUS_LINES-1 do
        if i + 1 < queue_count[b] then
          queue[b][i] := queue[b][i+1];
        else
          undefine queue[b][i];
        endif;
      endfor;
      queue_count[b] := queue_count[b] - 1;
    endif;
    if old_line_out[b].valid then
      queue[b][queue_count[b]].slot := old_line_out[b].slot;
      queue[b][queue_count[b]].position := old_line_out[b].position;
      queue_count[b] := queue_count[b] + 1;
    endif;
  endfor;

  -- ==========================================================================
  -- Slice read path: bank read, line output register
  -- ==========================================================================

  -- Lines of stream 1 and foreign reads leave the model at the bank read
  line_out := old_memory;
  for b : slice_t do
    clear_line(memory_out[b]);
    freed[b] := false;
    if old_captured[b].valid then
      switch old_captured[b].source
        case TRACKED_LINE:
          if announced[b] = 0 then
            error "slice reads a line whose ready event has not gone out";
          endif;
          announced[b] := announced[b] - 1;
          freed[b] := true;
          memory_out[b] := old_captured[b];
        case OTHER_LINE:
          freed[b] := true;
        case FOREIGN_LINE:
      endswitch;
    endif;
  endfor;
  captured := old_release;

  -- ==========================================================================
  -- Slice 0 staging queue and write pressure
  -- ==========================================================================

  -- Every staged half-line is taken to lie in the bank being read, so a
  -- read holds back both write ports. A cycle without a read writes the
  -- oldest waiting half-line of each half.
  read_active := old_captured[0].valid;
  writes := 0;
  if !read_active then
    for h : 0..1 do
      if staged[h] > 0 then
        staged[h] := staged[h] - 1;
        writes := writes + 1;
      endif;
    endfor;
  endif;
  waiting_total := staged[0] + staged[1];
  if half > 0 then
    if waiting_total = STAGING_DEPTH then
      error "staging queue overflow";
    endif;
    staged[half-1] := staged[half-1] + 1;
  endif;
  slice_pressure := waiting_total >= THRESHOLD;
  if mode = STAGING_MODE then
    pressure := old_slice_pressure;
  else
    pressure := false;
  endif;

  -- ==========================================================================
  -- Slice fetch: allocation in the cycle after capture
  -- ==========================================================================

  for k2 : slice_t do
    if old_fetch[k2].valid then
      if slice_free[k2] = 0 then
        error "allocation from an empty free list";
      endif;
      slice_free[k2] := slice_free[k2] - 1;
      if old_fetch[k2].stream = TRACKED then
        waiting[k2] := waiting[k2] + 1;
      else
        other_lines[k2] := other_lines[k2] + 1;
      endif;
    endif;
    if old_freed[k2] then
      slice_free[k2] := slice_free[k2] + 1;
    endif;
    if old_cut_valid[k2] then
      fetch_command[k2].valid := true;
      fetch_command[k2].stream := old_cut_stream;
    else
      clear_tag(fetch_command[k2]);
    endif;
  endfor;

  -- ==========================================================================
  -- Arrivals and ready events of the tracked stream
  -- ==========================================================================

  for k2 : slice_t do
    hit[k2] := old_event[k2];
    event[k2] := arrival[k2];
    if arrival[k2] then
      waiting[k2] := waiting[k2] - 1;
      announced[k2] := announced[k2] + 1;
    endif;
  endfor;

  -- ==========================================================================
  -- Credit pool: counts, returns and reservation steps
  -- ==========================================================================

  for k2 : slice_t do
    if old_config = CONFIG_STEP | old_config = CONFIG_APPLY then
      if (old_cut_valid[k2] & old_cut_stream = TRACKED)
         | (old_returned[k2].valid & old_returned[k2].stream = TRACKED) then
        error "cut or return of a stream whose reservation is stepping";
      endif;
    endif;

    -- spare = free - U, moved as each event moves free and U
    if old_cut_valid[k2] then
      reserved := old_held[old_cut_stream][k2] < old_reserve[old_cut_stream];
      if !reserved then
        spare[k2] := spare[k2] - 1;
      endif;
    endif;
    if old_returned[k2].valid then
      s := old_returned[k2].stream;
      if old_cut_valid[k2] & old_cut_stream = s then
        restoring := old_held[s][k2] < old_reserve[s];
      else
        restoring := old_held[s][k2] <= old_reserve[s];
      endif;
      if !restoring then
        spare[k2] := spare[k2] + 1;
      endif;
    endif;
    if raise & old_held[TRACKED][k2] <= old_reserve[TRACKED] then
      spare[k2] := spare[k2] - 1;
    endif;
    if lower & old_held[TRACKED][k2] < old_reserve[TRACKED] then
      spare[k2] := spare[k2] + 1;
    endif;

    if old_returned[k2].valid then
      free_lines[k2] := free_lines[k2] + 1;
    endif;
    if old_cut_valid[k2] then
      if free_lines[k2] = 0 then
        error "line granted with no free line";
      endif;
      free_lines[k2] := free_lines[k2] - 1;
      held[old_cut_stream][k2] := held[old_cut_stream][k2] + 1;
    endif;
    if old_returned[k2].valid then
      s := old_returned[k2].stream;
      if held[s][k2] = 0 then
        error "credit returned that was not held";
      endif;
      held[s][k2] := held[s][k2] - 1;
    endif;
  endfor;

  if raise then
    reserve[TRACKED] := reserve[TRACKED] + 1;
  elsif lower then
    reserve[TRACKED] := reserve[TRACKED] - 1;
  endif;

  for i : 1..RETURN_STAGES-1 do
    returns[RETURN_STAGES-i] := returns[RETURN_STAGES-1-i];
  endfor;
  for b : slice_t do
    if old_release[b].valid & old_release[b].source != FOREIGN_LINE then
      returns[0][b].valid := true;
      if old_release[b].source = TRACKED_LINE then
        returns[0][b].stream := TRACKED;
      else
        returns[0][b].stream := OTHER;
      endif;
    else
      clear_tag(returns[0][b]);
    endif;
  endfor;

  -- Reservation change: hold the stream, wait for its run, count out its
  -- returns in flight, then move R one line per cycle while each raise step
  -- is backed. A fill does the same for an owed raise, and a write made
  -- during a fill waits for it.
  if write > 0 & old_config != CONFIG_IDLE then
    write_waiting := true;
    write_value := write - 1;
  endif;
  switch old_config
    case CONFIG_IDLE:
      if write > 0 | write_waiting then
        config_state := CONFIG_HOLD;
        config_write := true;
        if write_waiting then
          config_value := write_value;
        else
          config_value := write - 1;
        endif;
        write_waiting := false;
        undefine write_value;
      elsif fill then
        config_state := CONFIG_HOLD;
        config_write := false;
        config_value := goal;
      endif;
    case CONFIG_HOLD:
      drain_count := DRAIN_CYCLES;
      if !old_run_valid then
        config_state := CONFIG_DRAIN;
      endif;
    case CONFIG_DRAIN:
      if drain_count = 0 then
        config_state := CONFIG_STEP;
      else
        drain_count := drain_count - 1;
      endif;
    case CONFIG_STEP:
      if !raise & !lower then
        config_state := CONFIG_APPLY;
      endif;
    case CONFIG_APPLY:
      config_state := CONFIG_IDLE;
      owed := reserve[TRACKED] != config_value;
      if owed then
        goal := config_value;
      else
        undefine goal;
      endif;
      undefine config_value;
      config_write := false;
      drain_count := 0;
  endswitch;
  shared_open := !(old_config = CONFIG_DRAIN | old_config = CONFIG_STEP) & !owed;

  -- ==========================================================================
  -- Splitter cut register
  -- ==========================================================================

  cut_valid := cut_now;
  undefine cut_stream;
  if cut = 1 & cut_lines > 0 then
    cut_stream := TRACKED;
    cut_slice := (cut_slice + cut_lines) % SLICES;
  elsif cut = 2 then
    cut_stream := OTHER;
  endif;

  -- ==========================================================================
  -- Scoreboard: release, decision and other traffic
  -- ==========================================================================

  for b : slice_t do
    bus_taken[b] := false;
    clear_line(release_command[b]);
  endfor;

  if releases then
    for j : 0..1 do
      if j < lines_now then
        k := run_slice;
        bus_taken[k] := true;
        release_command[k].valid := true;
        release_command[k].source := TRACKED_LINE;
        release_command[k].slot := run_slot;
        release_command[k].position := run_position;
        run_slice := 1 - run_slice;
        run_position := run_position + 1;
      endif;
    endfor;
    run_left := run_left - lines_now;
    run_started := true;
    if ends then
      run_valid := false;
      undefine run_slice;
      run_started := false;
      undefine run_slot;
      undefine run_position;
    endif;
  endif;

  if decided then
    -- every line of the run leaves the ready counts at the decision
    taken[0] := 0;
    taken[1] := 0;
    for j : position_t do
      if j < n then
        k := (head_slice + j) % SLICES;
        taken[k] := taken[k] + 1;
      endif;
    endfor;
    for k2 : slice_t do
      if old_hit[k2] then
        if ready[k2] = LINES then
          error "ready count overflow";
        endif;
        ready[k2] := ready[k2] + 1;
      endif;
      if ready[k2] < taken[k2] then
        error "run takes a line that is not counted";
      endif;
      ready[k2] := ready[k2] - taken[k2];
    endfor;

    -- the run's record
    slot := push_pointer;
    if records[slot].used then
      error "run record overwritten";
    endif;
    records[slot].used := true;
    records[slot].bus := head_slice;
    records[slot].lines := n;
    records[slot].shifted := head_first & head_shifted;
    if records[slot].shifted & n = head_left & n >= 2 then
      records[slot].beats := n - 1;
    else
      records[slot].beats := n;
    endif;
    push_pointer := (push_pointer + 1) % RUN_RECORDS;

    -- the run register, or the release at once when the scoreboard was idle
    run_valid := true;
    run_slice := head_slice;
    run_left := n;
    run_started := false;
    run_slot := slot;
    run_position := 0;
    if !old_run_valid then
      if n >= 2 then
        issue_now := old_bus_credit[0] > 0 & old_bus_credit[1] > 0;
        lines_now := 2;
      else
        issue_now := old_bus_credit[run_slice] > 0;
        lines_now := 1;
      endif;
      if issue_now then
        for j : 0..1 do
          if j < lines_now then
            k := run_slice;
            bus_taken[k] := true;
            release_command[k].valid := true;
            release_command[k].source := TRACKED_LINE;
            release_command[k].slot := slot;
            release_command[k].position := run_position;
            run_slice := 1 - run_slice;
            run_position := run_position + 1;
          endif;
        endfor;
        run_left := n - lines_now;
        run_started := true;
        if run_left = 0 then
          run_valid := false;
          undefine run_slice;
          run_started := false;
          undefine run_slot;
          undefine run_position;
        endif;
      endif;
    endif;

    -- the head moves on, or the next request of the stream becomes its head
    if n = head_left then
      head_first := true;
      kind := (kind + 1) % KINDS;
      switch kind
        case 0:
          head_left := 1;
          head_shifted := false;
        case 1:
          head_left := 3;
          head_shifted := true;
      endswitch;
    else
      head_first := false;
      head_left := head_left - n;
    endif;
    head_slice := (head_slice + n) % SLICES;
  else
    for k2 : slice_t do
      if old_hit[k2] then
        if ready[k2] = LINES then
          error "ready count overflow";
        endif;
        ready[k2] := ready[k2] + 1;
      endif;
    endfor;
  endif;

  -- other traffic on bus 0 when the scoreboard leaves it free
  if traffic > 0 & !bus_taken[0] then
    release_command[0].valid := true;
    if traffic = 2 then
      release_command[0].source := FOREIGN_LINE;
    else
      release_command[0].source := OTHER_LINE;
      other_lines[0] := other_lines[0] - 1;
    endif;
  endif;

  -- credits: lines returned by the combiner, runs returned at their last beat
  for b : slice_t do
    bus_credit[b] := old_bus_credit[b] + line_free[b];
    if bus_taken[b] then
      if bus_credit[b] = 0 then
        error "line released with no place in its bus's queue";
      endif;
      bus_credit[b] := bus_credit[b] - 1;
    endif;
  endfor;
  record_credit := old_record_credit;
  if record_free then
    record_credit := record_credit + 1;
  endif;
  if decided then
    record_credit := record_credit - 1;
  endif;
end;

-- Each mode has a rule of its own, so that the verifier tries only the
-- inputs that the mode uses. Inputs that cannot matter in a cycle take one
-- value only.
ruleset half : 0..2; foreign : boolean do
  rule "staging mode clock"
    mode = STAGING_MODE & (!foreign | !pressure)
  ==>
  begin
    if foreign then
      clock(false, false, half, 0, 2, true, 0, false);
    else
      clock(false, false, half, 0, 0, true, 0, false);
    endif;
  end;
endruleset;

ruleset write : 0..RESERVE_MAX+1; cut : 0..2; traffic : 0..1; arrival0 : boolean;
        arrival1 : boolean; cpl_ready : boolean; blocked : boolean do
  rule "tracked mode clock"
    mode = TRACKED_MODE
    & (write = 0 | write_allowed(write - 1))
    & (cpl_ready | cpl_valid)
    & (!arrival0 | waiting[0] > 0)
    & (!arrival1 | waiting[1] > 0)
    & (traffic = 0 | (other_lines[0] > 0 & !blocked))
    & (cut = 0 | (cut = 1 & line_allow(TRACKED, cut_slice))
               | (cut = 2 & line_allow(OTHER, 0)))
  ==>
  begin
    clock(arrival0, arrival1, 0, cut, traffic, cpl_ready, write, blocked);
  end;
endruleset;

-- ============================================================================
-- Splitter mode: parking registers and table reads, one clock cycle
-- ============================================================================

-- Inputs of the cycle: the request that enters from the port register
-- (0 none, 1 the tracked stream's next request, 2 another stream's), the
-- lines of its cut that have a credit and a slot (0 none, 1 the first, 2
-- all), the cut of the picked head (0 none, 1 some lines, 2 four lines with
-- more to come, 3 its last line), whether the tracked stream's next line
-- has a credit and a slot for the pick, whether another stream's head is
-- eligible and wins the round robin, and the table's read grant.
procedure split(enter : 0..2; lines : 0..2; cut : 0..3; allow : boolean;
                other_eligible : boolean; other_wins : boolean; grant : boolean);
var
  port_tracked   : boolean;
  port_stage     : boolean;
  resume_first   : boolean;
  resume_stage   : boolean;
  resume_loses   : boolean;
  resume_done    : boolean;
  resume_continues : boolean;
  resume_next    : boolean;
  link_missing   : boolean;
  hand_over      : boolean;
  port_parks     : boolean;
  park_head      : boolean;
  takes_over     : boolean;
  park_next      : boolean;
  park_after     : boolean;
  port_ahead     : 0..2;
  eligible       : boolean;
  other_pick     : boolean;
  pick_any       : boolean;
  busy           : boolean;
  needs_load     : boolean;
  needs_link     : boolean;
  moves_up       : boolean;
  return_next    : boolean;
  return_after   : boolean;
  lands_next     : boolean;
  lands_after    : boolean;
  drops          : boolean;
  takes_link     : boolean;
  request_load   : boolean;
  request_linked : boolean;
  chains         : boolean;
  finish_chains  : boolean;
  seen           : 0..PARKED;
  place          : 1..3;
  read_id        : request_t;
  id             : request_t;
begin
  -- cut stage
  port_tracked := enter = 1;
  resume_first := resume_losses = 1;
  if port_tracked then
    port_stage := parked_count = 0 & lines >= 1 & !resume_first;
    id := entered;
  else
    port_stage := enter = 2 & lines >= 1 & !resume_first;
  endif;
  resume_stage := pick_valid & !port_stage;
  resume_loses := pick_valid & port_stage;
  if resume_stage & pick_tracked & !head_ready then
    error "picked head is not ready";
  endif;
  resume_done := resume_stage & pick_tracked & cut = 3;
  resume_continues := resume_stage & cut = 2;

  -- a next whose link was read too early holds its handover
  link_missing := next_known & !after_known & parked_count > 1 + (head_ready ? 1 : 0);

  -- parking of a new request behind this cycle's handover
  hand_over := next_ready & !link_missing & (resume_done | !head_ready);
  port_parks := port_tracked & !(port_stage & lines = 2);
  park_head := port_parks & parked_count = 0;
  port_ahead := 0;
  if resume_done then
    port_ahead := port_ahead + 1;
  endif;
  if hand_over | (head_ready & !resume_done) then
    port_ahead := port_ahead + 1;
  endif;
  takes_over := port_parks & resume_done & parked_count = 1;
  park_next := port_parks & !park_head & !takes_over & parked_count = port_ahead;
  park_after := port_parks & parked_count = port_ahead + 1;

  -- pick, leaving out the head picked in the cycle before; a head that
  -- ends with its next ready keeps the stage while no other is eligible
  eligible := (head_ready | (next_ready & !link_missing)) & allow & !(pick_valid & pick_tracked);
  other_pick := other_eligible & !(pick_valid & !pick_tracked) & (other_wins | !eligible);
  pick_any := eligible | (other_eligible & !(pick_valid & !pick_tracked));
  resume_next := resume_done & next_ready & !link_missing & !pick_any;

  -- reads of the next and of the requests behind it
  busy := request_valid | return_valid;
  needs_load := next_known & !next_ready & !busy;
  needs_link := link_missing & next_ready & !busy;
  moves_up := next_ready & !head_ready & after_known & !busy;
  return_next := return_valid & next_known & next_id = return_id;
  return_after := return_valid & after_known & after_id = return_id;
  lands_next := return_next & !next_ready;
  lands_after := return_after & hand_over;
  drops := return_valid & !(lands_next | lands_after | (return_next & next_ready));
  takes_link := return_linked & (lands_after | (return_next & !hand_over & !after_known));
  request_load := !request_valid | grant;
  finish_chains := resume_done & next_ready & after_known & !busy & request_load;

  -- the request behind the read one counts only if it did not park in
  -- the cycle before, since its link is seen from the second cycle
  seen := parked_count - (parked_last ? 1 : 0);
  if request_valid & next_known & next_id = request_id then
    place := 1;
  elsif request_valid & after_known & after_id = request_id then
    place := 2;
  else
    place := 3;
  endif;
  request_linked := request_valid & seen > place + (head_ready ? 1 : 0);

  -- a read starts the one behind it when its request is the next or the
  -- after, or lies behind an after whose read returns and is taken now
  chains := grant & request_linked & !drops & (place < 3 | return_valid);

  -- table read: the address entry and the link as they stand before this
  -- cycle's writes
  if grant then
    read_id := request_id;
    if !address_written[read_id] then
      error "address entry read before it is written";
    endif;
    if request_linked & links[read_id] = -1 then
      error "link read before it is written";
    endif;
  endif;

  if chains then
    request_valid := true;
    request_id := links[read_id];
  elsif finish_chains then
    request_valid := true;
    request_id := after_id;
  elsif request_load then
    request_valid := needs_load | needs_link | moves_up;
    if moves_up then
      request_id := after_id;
    elsif needs_load | needs_link then
      request_id := next_id;
    else
      undefine request_id;
    endif;
  endif;

  -- the stream's parked requests as they are
  if resume_done & pick_tracked then
    if parked_count = 0 | head_id != oldest then
      error "head cut is not the oldest parked request";
    endif;
    if parked_count > 1 then
      oldest := oldest + 1;
    else
      undefine oldest;
    endif;
  endif;
  if port_parks & (parked_count = 0 | (resume_done & parked_count = 1)) then
    oldest := id;
  endif;

  -- head, next and after, each from the others' old values
  if park_head | takes_over then
    head_ready := true;
    head_id := id;
  elsif hand_over then
    head_ready := true;
    head_id := next_id;
  elsif resume_done then
    head_ready := false;
    undefine head_id;
  endif;

  if park_next then
    next_known := true;
    next_ready := true;
    next_id := id;
  elsif hand_over then
    next_known := after_known;
    next_ready := lands_after;
    if after_known then
      next_id := after_id;
    else
      undefine next_id;
    endif;
  elsif lands_next then
    next_ready := true;
  endif;

  if park_after then
    after_known := true;
    after_id := id;
  elsif takes_link then
    if return_link = -1 then
      error "link read before it is written";
    endif;
    after_known := true;
    after_id := return_link;
  elsif hand_over then
    after_known := false;
    undefine after_id;
  endif;

  -- return register, from this cycle's read
  return_valid := grant;
  if grant then
    return_id := read_id;
    return_linked := request_linked;
    return_link := links[read_id];
  else
    return_linked := false;
    undefine return_link;
    undefine return_id;
  endif;

  parked_count := parked_count - (resume_done ? 1 : 0) + (port_parks ? 1 : 0);
  parked_last := port_parks;

  -- pick register
  if !resume_continues & !resume_next & !resume_loses then
    pick_valid := eligible | other_pick;
    pick_tracked := eligible & !other_pick;
  endif;
  if resume_stage then
    resume_losses := 0;
  elsif resume_loses then
    resume_losses := 1;
  endif;

  -- writes of the cycle after entry: the address entry of a request
  -- parked behind another, and the link from the stream's newest request
  if append_valid then
    if append_parked then
      address_written[append_id] := true;
    endif;
    if tail != -1 then
      links[tail] := append_id;
    endif;
    tail := append_id;
  endif;
  append_valid := port_tracked;
  if port_tracked then
    append_id := id;
    append_parked := port_parks & !park_head;
    entered := entered + 1;
  else
    undefine append_id;
    append_parked := false;
  endif;
end;

-- A cut is an input only while a head is picked, and another stream's
-- picked head either keeps the stage for its next cut or not
ruleset enter : 0..2; lines : 0..2; cut : 0..3; allow : boolean;
        other_eligible : boolean; other_wins : boolean; grant : boolean do
  rule "splitter mode clock"
    mode = SPLITTER_MODE
    & (enter != 1 | entered < PARKED)
    & (enter != 0 | lines = 0)
    & (enter != 2 | lines <= 1)
    & (grant -> request_valid)
    & (cut = 0 | pick_valid)
    & (pick_tracked | cut = 0 | cut = 2)
    & (other_eligible | !other_wins)
    & (allow -> (head_ready | next_ready))
  ==>
  begin
    split(enter, lines, cut, allow, other_eligible, other_wins, grant);
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "spare lines equal free lines less unused reservations"
  forall k : slice_t do
    spare[k] = free_lines[k] - unused_all(k)
  end;

invariant "free lines cover every unused reservation"
  forall k : slice_t do
    spare[k] >= 0
  end;

invariant "an owed raise lies above the reservation in effect"
  !owed | config_state != CONFIG_IDLE | goal > reserve[TRACKED];

invariant "credits conserved: free plus held equals lines"
  forall k : slice_t do
    free_lines[k] + held[0][k] + held[1][k] = LINES
  end;

-- The head, the next and the request behind it are the oldest parked
-- requests in order, and no parked request is lost to the registers
invariant "splitter registers hold the oldest parked requests"
  mode != SPLITTER_MODE
  | ((!head_ready | head_id = oldest)
     & (!next_known | next_id = oldest + (head_ready ? 1 : 0))
     & (!after_known | after_id = oldest + (head_ready ? 1 : 0) + 1));

invariant "every parked request is reachable from the registers"
  mode != SPLITTER_MODE
  | (parked_count <= (head_ready ? 1 : 0) | next_known);
