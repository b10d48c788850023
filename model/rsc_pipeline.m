-- ============================================================================
-- rsc_pipeline.m: cycle model of release decision, credits, write pressure
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLICES          : 2;    -- slice 0 on the even bus, slice 1 on the odd bus
  LINES           : 1;    -- buffer lines of stream 0 per slice
  MPS_LINES       : 2;
  MAX_LENGTH      : 2;    -- lines per request of stream 0
  COMBINER_LINES  : 8;
  THRESHOLD       : 2;    -- write pressure from this queue count
  STAGING_DEPTH   : 6;
  RETURN_DELAY    : 2;    -- release to buffer credit return, cycles

  -- stream 0 is tracked line by line, stream 1 stands for one-line
  -- requests that all fall in slice 0 and are always ready
  TRACKED         : 0;
  BACKGROUND      : 1;

type
  slice_t   : 0..SLICES-1;
  bus_t     : 0..SLICES-1;
  stream_t  : 0..1;
  count_t   : 0..LINES;
  length_t  : 1..MAX_LENGTH;
  credit_t  : 0..COMBINER_LINES;
  depth_t   : 0..STAGING_DEPTH;

  line_stage : record
    valid    : boolean;
    stream   : stream_t;
    single   : boolean;    -- the line's completion has one line
    poisoned : boolean;    -- known from the bank read on
  end;

  event_field : record
    valid    : boolean;
    poisoned : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- top: scoreboard
  ready        : array [slice_t] of count_t;
  poisoned_ready : 0..1;
  head_slice   : slice_t;
  remaining    : length_t;
  pressure     : boolean;          -- slice 0, captured in the top
  combiner_credits : credit_t;
  credit_back  : 0..2;             -- combiner credits in flight to the top

  run_valid    : boolean;
  run_stream   : stream_t;
  run_left     : 0..MPS_LINES;
  run_slice    : slice_t;
  run_first    : boolean;
  run_single   : boolean;

  -- top: credit pool and fetch
  free_lines   : array [slice_t] of count_t;
  returns      : array [slice_t] of array [0..RETURN_DELAY-1] of boolean;
  cut_slice    : slice_t;
  fetch_top    : line_stage;       -- command register in the top
  fetch_top_slice : slice_t;
  fetch_slice  : line_stage;       -- command captured in the slice
  fetch_slice_slice : slice_t;

  -- command bus and line buses, one stage record per bus
  release_cmd  : array [bus_t] of line_stage;
  captured     : array [bus_t] of line_stage;
  memory_out   : array [bus_t] of line_stage;
  line_out     : array [bus_t] of line_stage;
  combiner_in  : array [bus_t] of line_stage;
  combiner_count : 0..COMBINER_LINES;

  -- slices
  slice_free   : array [slice_t] of count_t;
  waiting      : array [slice_t] of count_t;   -- allocated, not arrived
  slice_ready  : array [slice_t] of count_t;   -- arrived, not read
  poison_at    : array [slice_t] of 0..LINES-1; -- poisoned line among the ready ones
  poison_busy  : boolean;
  event        : array [slice_t] of event_field;
  event_pressure : boolean;

  -- slice 0 staging queue
  staging_count: depth_t;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_stage(var x : line_stage);
begin
  x.valid := false;
  undefine x.stream;
  undefine x.single;
  undefine x.poisoned;
end;

function other(k : slice_t) : slice_t;
begin
  return 1 - k;
end;

startstate "reset"
begin
  for k : slice_t do
    ready[k] := 0;
    free_lines[k] := LINES;
    slice_free[k] := LINES;
    waiting[k] := 0;
    slice_ready[k] := 0;
    undefine poison_at[k];
    for i : 0..RETURN_DELAY-1 do
      returns[k][i] := false;
    endfor;
    event[k].valid := false;
    undefine event[k].poisoned;
  endfor;
  for b : bus_t do
    clear_stage(release_cmd[b]);
    clear_stage(captured[b]);
    clear_stage(memory_out[b]);
    clear_stage(line_out[b]);
    clear_stage(combiner_in[b]);
  endfor;
  poisoned_ready := 0;
  poison_busy := false;
  head_slice := 0;
  remaining := MAX_LENGTH;
  pressure := false;
  event_pressure := false;
  combiner_credits := COMBINER_LINES;
  credit_back := 0;
  combiner_count := 0;
  run_valid := false;
  undefine run_stream;
  undefine run_left;
  undefine run_slice;
  undefine run_first;
  undefine run_single;
  cut_slice := 0;
  clear_stage(fetch_top);
  undefine fetch_top_slice;
  clear_stage(fetch_slice);
  undefine fetch_slice_slice;
  staging_count := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs of the cycle: a response half-line on slice 0, arrivals of stream 0 lines in each slice, the
-- stream the arbiter picks, a new line cut, the next request length and
-- rp_cpl_ready.
ruleset beat : boolean; arrival0 : 0..2; arrival1 : 0..2;
        pick : 0..2; cut : boolean; next_length : length_t; cpl_ready : boolean do
rule "clock"
  -- inputs that cannot matter in this cycle take one value only
  (arrival0 = 0 | waiting[0] > 0)
  & (arrival0 < 2 | !poison_busy)   -- one poisoned line at a time
  & (arrival1 < 2)
  & (arrival1 = 0 | waiting[1] > 0)
  & (pick = 0 | !run_valid | run_left <= 2)
  & (next_length = MAX_LENGTH | pick = 1)
  & (!cut | free_lines[cut_slice] > 0 | returns[cut_slice][0])
  & (!cpl_ready | combiner_count > 0)
==>
var
  old_release    : array [bus_t] of line_stage;
  old_captured   : array [bus_t] of line_stage;
  old_memory     : array [bus_t] of line_stage;
  old_line_out   : array [bus_t] of line_stage;
  old_combiner_in: array [bus_t] of line_stage;
  old_event      : array [slice_t] of event_field;
  old_event_pressure : boolean;
  old_pressure   : boolean;
  old_staging_count : depth_t;
  old_fetch_top  : line_stage;
  old_fetch_top_slice : slice_t;
  old_fetch_slice: line_stage;
  old_fetch_slice_slice : slice_t;
  old_credit_back: 0..2;
  arrival        : array [slice_t] of 0..2;
  read_active    : boolean;
  wrote          : boolean;
  pops           : 0..2;
  was_valid      : boolean;
  count          : 0..2;
  n              : 0..MPS_LINES;
  s              : stream_t;
  k              : slice_t;
begin
  -- registers as they stand at the clock edge
  old_release := release_cmd;
  old_captured := captured;
  old_memory := memory_out;
  old_line_out := line_out;
  old_combiner_in := combiner_in;
  old_event := event;
  old_event_pressure := event_pressure;
  old_pressure := pressure;
  old_staging_count := staging_count;
  old_fetch_top := fetch_top;
  old_fetch_slice := fetch_slice;
  if old_fetch_top.valid then
    old_fetch_top_slice := fetch_top_slice;
  endif;
  if old_fetch_slice.valid then
    old_fetch_slice_slice := fetch_slice_slice;
  endif;
  old_credit_back := credit_back;
  arrival[0] := arrival0;
  arrival[1] := arrival1;

  -- ==========================================================================
  -- Combiner queue and output
  -- ==========================================================================

  pops := 0;
  if cpl_ready & combiner_count > 0 then
    combiner_count := combiner_count - 1;
    pops := 1;
  endif;
  for b : bus_t do
    if old_combiner_in[b].valid then
      if combiner_count = COMBINER_LINES then
        error "combiner queue overflow";
      endif;
      combiner_count := combiner_count + 1;
      if old_combiner_in[b].poisoned then
        if !old_combiner_in[b].single then
          error "poisoned line in a completion of more than one line";
        endif;
        poisoned_ready := poisoned_ready - 1;
        poison_busy := false;
      endif;
    endif;
  endfor;
  combiner_credits := combiner_credits + old_credit_back;
  credit_back := pops;

  -- line pipeline: release command, capture, bank read, line output register
  combiner_in := old_line_out;
  line_out := old_memory;
  for b : bus_t do
    memory_out[b] := old_captured[b];
    if old_captured[b].valid & old_captured[b].stream = TRACKED then
      k := b;
      if slice_ready[k] = 0 then
        error "slice reads a line that is not ready";
      endif;
      slice_ready[k] := slice_ready[k] - 1;
      if isundefined(poison_at[k]) then
        memory_out[b].poisoned := false;
      elsif poison_at[k] = 0 then
        memory_out[b].poisoned := true;
        undefine poison_at[k];
      else
        memory_out[b].poisoned := false;
        poison_at[k] := poison_at[k] - 1;
      endif;
      slice_free[k] := slice_free[k] + 1;
    elsif old_captured[b].valid then
      memory_out[b].poisoned := false;
    endif;
  endfor;
  captured := old_release;

  -- ==========================================================================
  -- Slice 0 staging queue
  -- ==========================================================================

  -- Every half-line and every read of slice 0 is taken to fall in one
  -- bank, the case that fills the queue fastest. The oldest staged
  -- half-line writes when the bank is not read, and a new half-line
  -- writes at once only into an idle bank with an empty queue.
  read_active := old_captured[0].valid;
  wrote := false;
  if staging_count > 0 & !read_active then
    staging_count := staging_count - 1;
    wrote := true;
  endif;
  if beat & (read_active | wrote | staging_count > 0) then
    if staging_count = STAGING_DEPTH then
      error "staging queue overflow";
    endif;
    staging_count := staging_count + 1;
  endif;

  -- write pressure from the registered count, then captured in the top
  event_pressure := old_staging_count >= THRESHOLD;
  pressure := old_event_pressure;

  -- ==========================================================================
  -- Arrivals and ready events of stream 0
  -- ==========================================================================

  for k2 : slice_t do
    event[k2].valid := false;
    undefine event[k2].poisoned;
    if arrival[k2] > 0 & waiting[k2] > 0 then
      waiting[k2] := waiting[k2] - 1;
      event[k2].valid := true;
      event[k2].poisoned := arrival[k2] = 2;
      if arrival[k2] = 2 then
        poison_at[k2] := slice_ready[k2];
        poison_busy := true;
      endif;
      slice_ready[k2] := slice_ready[k2] + 1;
    endif;
  endfor;

  -- ==========================================================================
  -- Buffer credits and fetch
  -- ==========================================================================

  for k2 : slice_t do
    if returns[k2][0] then
      free_lines[k2] := free_lines[k2] + 1;
    endif;
    for i : 0..RETURN_DELAY-1 do
      if i + 1 < RETURN_DELAY then
        returns[k2][i] := returns[k2][i+1];
      else
        returns[k2][i] := false;
      endif;
    endfor;
  endfor;

  -- allocation in the slice, one cycle after capture
  if old_fetch_slice.valid then
    k := old_fetch_slice_slice;
    if slice_free[k] = 0 then
      error "allocation from an empty free list";
    endif;
    slice_free[k] := slice_free[k] - 1;
    waiting[k] := waiting[k] + 1;
  endif;
  fetch_slice := old_fetch_top;
  if old_fetch_top.valid then
    fetch_slice_slice := old_fetch_top_slice;
  else
    undefine fetch_slice_slice;
  endif;

  clear_stage(fetch_top);
  undefine fetch_top_slice;
  if cut & free_lines[cut_slice] > 0 then
    free_lines[cut_slice] := free_lines[cut_slice] - 1;
    fetch_top.valid := true;
    fetch_top_slice := cut_slice;
    cut_slice := other(cut_slice);
  endif;
  -- ==========================================================================
  -- Release decision and issue
  -- ==========================================================================

  for b : bus_t do
    clear_stage(release_cmd[b]);
  endfor;
  was_valid := run_valid;

  if run_valid then
    if run_first & run_left >= 2 then
      count := 2;
    else
      count := 1;
    endif;
    if combiner_credits >= count
       & !(old_pressure & (run_slice = 0 | count = 2)) then
      for j : 0..1 do
        if j < count then
          k := run_slice;
          release_cmd[k].valid := true;
          release_cmd[k].stream := run_stream;
          release_cmd[k].single := run_single;
          undefine release_cmd[k].poisoned;
          if run_stream = TRACKED then
            returns[k][RETURN_DELAY-1] := true;
          endif;
          run_slice := other(run_slice);
        endif;
      endfor;
      combiner_credits := combiner_credits - count;
      run_left := run_left - count;
      run_first := false;
      if run_left = 0 then
        run_valid := false;
        undefine run_stream;
        undefine run_left;
        undefine run_slice;
        undefine run_first;
        undefine run_single;
      endif;
    endif;
  endif;

  -- The ready counts lose every line of a run at its decision, so a
  -- decision taken while the previous run still issues never counts
  -- that run's lines again.
  if !run_valid then
    if pick = 1 & ready[head_slice] >= 1 then
      n := 1;
      if poisoned_ready = 0 & remaining >= 2 & MPS_LINES >= 2 then
        if ready[other(head_slice)] >= 1 then
          n := 2;
        endif;
      endif;
      run_valid := true;
      run_stream := TRACKED;
      run_left := n;
      run_slice := head_slice;
      run_first := true;
      run_single := n = 1;
      ready[head_slice] := ready[head_slice] - 1;
      if n = 2 then
        ready[other(head_slice)] := ready[other(head_slice)] - 1;
      endif;
      if n = 1 then
        head_slice := other(head_slice);
      endif;
      if remaining = n then
        remaining := next_length;
      else
        remaining := remaining - n;
      endif;
    elsif pick = 2 then
      run_valid := true;
      run_stream := BACKGROUND;
      run_left := 1;
      run_slice := 0;
      run_first := true;
      run_single := true;
    endif;

    -- idle scoreboard: the decision cycle also issues
    if run_valid & !was_valid then
      if run_left >= 2 then
        count := 2;
      else
        count := 1;
      endif;
      if combiner_credits >= count
         & !(old_pressure & (run_slice = 0 | count = 2)) then
        for j : 0..1 do
          if j < count then
            k := run_slice;
            release_cmd[k].valid := true;
            release_cmd[k].stream := run_stream;
            release_cmd[k].single := run_single;
            undefine release_cmd[k].poisoned;
            if run_stream = TRACKED then
              returns[k][RETURN_DELAY-1] := true;
            endif;
            run_slice := other(run_slice);
          endif;
        endfor;
        combiner_credits := combiner_credits - count;
        run_left := run_left - count;
        run_first := false;
          if run_left = 0 then
          run_valid := false;
          undefine run_stream;
          undefine run_left;
          undefine run_slice;
          undefine run_first;
          undefine run_single;
        endif;
      endif;
    endif;
  endif;

  -- ==========================================================================
  -- Ready events into the top
  -- ==========================================================================

  for k2 : slice_t do
    if old_event[k2].valid then
      if ready[k2] = LINES then
        error "ready count overflow";
      endif;
      ready[k2] := ready[k2] + 1;
      if old_event[k2].poisoned then
        poisoned_ready := poisoned_ready + 1;
      endif;
    endif;
  endfor;

end;
endruleset;
