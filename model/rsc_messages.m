-- ============================================================================
-- rsc_messages.m: message model of line fetch, release and credits
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  STREAMS         : 2;
  SLICES          : 2;
  LINES           : 2;    -- buffer lines per slice
  REQUESTS        : 3;
  MAX_LENGTH      : 2;    -- lines per request
  MPS_LINES       : 2;
  SLOTS           : 1;    -- fabric request queue slots per slice
  FABRIC_CREDITS  : 1;  -- request credits of the mesh stop per slice
  TABLE           : 4;    -- request table entries
  ENTRY_LIMIT     : 3;    -- table-entry limit of every stream
  RESERVE_INIT    : 1;    -- reserved lines per slice after reset
  RESERVE_MAX     : 2;
  WRITES          : 1;    -- reservation writes in one run
  RESETS          : 1;    -- core resets in one run
  COMBINER_LINES  : 2;  -- combiner input queue
  COMMANDS        : 3;    -- SLOTS + COMBINER_LINES

type
  stream_t  : 0..STREAMS-1;
  slice_t   : 0..SLICES-1;
  tag_t     : 0..LINES-1;
  request_t : 0..REQUESTS-1;
  index_t   : 0..MAX_LENGTH-1;
  length_t  : 1..MAX_LENGTH;
  progress_t: 0..MAX_LENGTH;
  half_t    : 0..1;
  count_t   : 0..LINES;
  reserve_t : 0..RESERVE_MAX;

  request_state_t : enum { REQ_WAITING, REQ_ACTIVE, REQ_DONE, REQ_DROPPED };

  request_rec : record
    state    : request_state_t;
    length   : length_t;
    start    : slice_t;
    cut      : progress_t;
    released : progress_t;
    completed: progress_t;
  end;

  buffer_line : record
    owned  : boolean;
    stream : stream_t;
    request: request_t;
    index  : index_t;
    half   : array [half_t] of boolean;
    sent   : boolean;
  end;

  command_kind : enum { CMD_FETCH, CMD_RELEASE };

  command : record
    kind    : command_kind;
    stream  : stream_t;
    request : request_t;
    index   : index_t;
  end;

  line_word : record
    stream  : stream_t;
    request : request_t;
    index   : index_t;
  end;

  expected_line : record
    slice   : slice_t;
    stream  : stream_t;
    request : request_t;
    index   : index_t;
    first   : index_t;
    last    : boolean;
  end;

  stream_list : record
    tags      : array [0..LINES-1] of tag_t;
    count     : count_t;
    announced : count_t;
  end;

  slice_rec : record
    active    : boolean;
    credits   : 0..FABRIC_CREDITS;
    buffer    : array [tag_t] of buffer_line;
    lists     : array [stream_t] of stream_list;
    fetch_queue : array [0..SLOTS-1] of tag_t;
    fetch_count : 0..SLOTS;
    commands  : array [0..COMMANDS-1] of command;
    command_count : 0..COMMANDS;
    line_bus  : array [0..COMBINER_LINES-1] of line_word;
    line_count: 0..COMBINER_LINES;
  end;

  mesh_rec : record
    pending : array [tag_t] of array [half_t] of boolean;
    stale   : array [tag_t] of array [half_t] of boolean;
    owed    : 0..FABRIC_CREDITS;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  requests   : array [request_t] of request_rec;
  issued     : 0..REQUESTS;
  reserve    : array [stream_t] of reserve_t;
  free_lines : array [slice_t] of count_t;
  held       : array [stream_t] of array [slice_t] of count_t;
  slots      : array [slice_t] of 0..SLOTS;
  ready      : array [stream_t] of array [slice_t] of count_t;
  outstanding: array [stream_t] of array [slice_t] of count_t;
  combiner_credits : 0..COMBINER_LINES;

  run_active : boolean;
  run_stream : stream_t;
  run_request: request_t;
  run_first  : index_t;
  run_left   : progress_t;

  expected   : array [0..COMBINER_LINES-1] of expected_line;
  expected_count : 0..COMBINER_LINES;

  slices     : array [slice_t] of slice_rec;
  mesh       : array [slice_t] of mesh_rec;

  writes_done: 0..WRITES;
  resets_done: 0..RESETS;

-- ============================================================================
-- Workload and functions
-- ============================================================================

function stream_of(r : request_t) : stream_t;
begin
  if r = 1 then
    return 1;
  else
    return 0;
  endif;
end;

-- Requests 0 and 1 meet in both slices in opposite order, request 2
-- follows request 0 in its stream
function length_of(r : request_t) : length_t;
begin
  if r = 2 then
    return 1;
  else
    return MAX_LENGTH;
  endif;
end;

function start_of(r : request_t) : slice_t;
begin
  if r = 0 then
    return 0;
  else
    return 1;
  endif;
end;

function slice_of(r : request_t; i : index_t) : slice_t;
begin
  return (requests[r].start + i) % SLICES;
end;

function entries_of(s : stream_t) : 0..2*REQUESTS;
var n : 0..2*REQUESTS;
begin
  n := 0;
  for r : request_t do
    if stream_of(r) = s & requests[r].state = REQ_ACTIVE then
      n := n + 1;
      if requests[r].cut < requests[r].length then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function entries_used() : 0..2*REQUESTS;
var n : 0..2*REQUESTS;
begin
  n := 0;
  for s : stream_t do
    n := n + entries_of(s);
  endfor;
  return n;
end;

-- First active request of a stream not yet fully cut, else -1
function cut_head(s : stream_t) : -1..REQUESTS-1;
begin
  for r : request_t do
    if stream_of(r) = s & requests[r].state = REQ_ACTIVE then
      if requests[r].cut < requests[r].length then
        return r;
      endif;
    endif;
  endfor;
  return -1;
end;

-- First active request of a stream not yet fully released, else -1
function release_head(s : stream_t) : -1..REQUESTS-1;
begin
  for r : request_t do
    if stream_of(r) = s & requests[r].state = REQ_ACTIVE then
      if requests[r].released < requests[r].length then
        return r;
      endif;
    endif;
  endfor;
  return -1;
end;

-- First active request of a stream not yet fully completed, else -1
function completion_head(s : stream_t) : -1..REQUESTS-1;
begin
  for r : request_t do
    if stream_of(r) = s & requests[r].state = REQ_ACTIVE then
      if requests[r].completed < requests[r].length then
        return r;
      endif;
    endif;
  endfor;
  return -1;
end;

-- Unused reserved lines of every stream but s in slice k
function unused_others(s : stream_t; k : slice_t) : 0..STREAMS*RESERVE_MAX;
var n : 0..STREAMS*RESERVE_MAX;
begin
  n := 0;
  for t : stream_t do
    if t != s & held[t][k] < reserve[t] then
      n := n + reserve[t] - held[t][k];
    endif;
  endfor;
  return n;
end;

-- Credit rule
function credit_ok(s : stream_t; k : slice_t) : boolean;
begin
  return free_lines[k] > 0
       & (held[s][k] < reserve[s] | free_lines[k] > unused_others(s, k));
end;

-- Lines of a run that the top sees as ready, from line i on
function ready_run(s : stream_t; r : request_t; i : index_t) : progress_t;
var n    : progress_t;
    need : array [slice_t] of count_t;
    k    : slice_t;
    stop : boolean;
begin
  n := 0;
  stop := false;
  for k2 : slice_t do
    need[k2] := 0;
  endfor;
  for j : index_t do
    if !stop & j >= i & j < requests[r].length & n < MPS_LINES then
      k := slice_of(r, j);
      if ready[s][k] > need[k] then
        need[k] := need[k] + 1;
        n := n + 1;
      else
        stop := true;
      endif;
    endif;
  endfor;
  return n;
end;

function all_done() : boolean;
begin
  if issued < REQUESTS then
    return false;
  endif;
  for r : request_t do
    if requests[r].state = REQ_ACTIVE | requests[r].state = REQ_WAITING then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_slice(k : slice_t);
begin
  slices[k].active := false;
  slices[k].credits := 0;
  for t : tag_t do
    slices[k].buffer[t].owned := false;
    undefine slices[k].buffer[t].stream;
    undefine slices[k].buffer[t].request;
    undefine slices[k].buffer[t].index;
    undefine slices[k].buffer[t].half;
    undefine slices[k].buffer[t].sent;
  endfor;
  for s : stream_t do
    undefine slices[k].lists[s].tags;
    slices[k].lists[s].count := 0;
    slices[k].lists[s].announced := 0;
  endfor;
  undefine slices[k].fetch_queue;
  slices[k].fetch_count := 0;
  undefine slices[k].commands;
  slices[k].command_count := 0;
  undefine slices[k].line_bus;
  slices[k].line_count := 0;
end;

-- Core reset: every part of the core and the mesh stop's ports. Responses
-- that were in flight become stale and may still reach the slice while
-- fab_active is low.
procedure core_reset(keep_stale : boolean);
begin
  for r : request_t do
    if requests[r].state = REQ_ACTIVE then
      requests[r].state := REQ_DROPPED;
      undefine requests[r].length;
      undefine requests[r].start;
      undefine requests[r].cut;
      undefine requests[r].released;
      undefine requests[r].completed;
    endif;
  endfor;
  for s : stream_t do
    reserve[s] := RESERVE_INIT;
    for k : slice_t do
      held[s][k] := 0;
      ready[s][k] := 0;
      outstanding[s][k] := 0;
    endfor;
  endfor;
  for k : slice_t do
    free_lines[k] := LINES;
    slots[k] := SLOTS;
    clear_slice(k);
    for t : tag_t do
      for h : half_t do
        mesh[k].stale[t][h] := keep_stale & (mesh[k].pending[t][h] | mesh[k].stale[t][h]);
        mesh[k].pending[t][h] := false;
      endfor;
    endfor;
    mesh[k].owed := 0;
  endfor;
  combiner_credits := COMBINER_LINES;
  run_active := false;
  undefine run_stream;
  undefine run_request;
  undefine run_first;
  undefine run_left;
  undefine expected;
  expected_count := 0;
end;

procedure initialize();
begin
  for r : request_t do
    requests[r].state := REQ_WAITING;
    undefine requests[r].length;
    undefine requests[r].start;
    undefine requests[r].cut;
    undefine requests[r].released;
    undefine requests[r].completed;
  endfor;
  issued := 0;
  for k : slice_t do
    for t : tag_t do
      for h : half_t do
        mesh[k].pending[t][h] := false;
        mesh[k].stale[t][h] := false;
      endfor;
    endfor;
  endfor;
  core_reset(false);
  writes_done := 0;
  resets_done := 0;
end;

-- ============================================================================
-- Root port and splitter
-- ============================================================================

startstate "power on"
  initialize();
endstartstate;

rule "rp_req accepted"
    issued < REQUESTS
    & TABLE - entries_used() >= 2
    & entries_of(stream_of(issued)) < ENTRY_LIMIT
    & slices[0].active & slices[SLICES-1].active
  ==>
  begin
    requests[issued].state := REQ_ACTIVE;
    requests[issued].length := length_of(issued);
    requests[issued].start := start_of(issued);
    requests[issued].cut := 0;
    requests[issued].released := 0;
    requests[issued].completed := 0;
    issued := issued + 1;
  end;

-- One line of the stream's oldest uncut request, in request order
ruleset s : stream_t do
  rule "cut line"
    cut_head(s) != -1
    & slots[slice_of(cut_head(s), requests[cut_head(s)].cut)] > 0
    & credit_ok(s, slice_of(cut_head(s), requests[cut_head(s)].cut))
  ==>
  var r : request_t;
      k : slice_t;
      n : 0..COMMANDS;
  begin
    r := cut_head(s);
    k := slice_of(r, requests[r].cut);
    if free_lines[k] = 0 then
      error "line granted with no free line in the slice";
    endif;
    free_lines[k] := free_lines[k] - 1;
    held[s][k] := held[s][k] + 1;
    outstanding[s][k] := outstanding[s][k] + 1;
    slots[k] := slots[k] - 1;
    n := slices[k].command_count;
    if n = COMMANDS then
      error "command bus overflow";
    endif;
    slices[k].commands[n].kind := CMD_FETCH;
    slices[k].commands[n].stream := s;
    slices[k].commands[n].request := r;
    slices[k].commands[n].index := requests[r].cut;
    slices[k].command_count := n + 1;
    requests[r].cut := requests[r].cut + 1;
  end;
endruleset;

-- ============================================================================
-- Register port
-- ============================================================================

ruleset s : stream_t; value : reserve_t do
  rule "reservation write"
    writes_done < WRITES & value != reserve[s]
  ==>
  begin
    reserve[s] := value;
    writes_done := writes_done + 1;
  end;
endruleset;

-- ============================================================================
-- Slice: command bus, fetch and fabric request
-- ============================================================================

ruleset k : slice_t do
  rule "slice takes command"
    slices[k].command_count > 0
  ==>
  var kind    : command_kind;
      request : request_t;
      index   : index_t;
      t : 0..LINES;
      s : stream_t;
      n : count_t;
  begin
    kind := slices[k].commands[0].kind;
    s := slices[k].commands[0].stream;
    if kind = CMD_FETCH then
      request := slices[k].commands[0].request;
      index := slices[k].commands[0].index;
    endif;
    for i : 0..COMMANDS-1 do
      undefine slices[k].commands[i];
      if i + 1 < slices[k].command_count then
        slices[k].commands[i].kind := slices[k].commands[i+1].kind;
        slices[k].commands[i].stream := slices[k].commands[i+1].stream;
        if slices[k].commands[i+1].kind = CMD_FETCH then
          slices[k].commands[i].request := slices[k].commands[i+1].request;
          slices[k].commands[i].index := slices[k].commands[i+1].index;
        endif;
      endif;
    endfor;
    slices[k].command_count := slices[k].command_count - 1;

    if kind = CMD_FETCH then
      -- allocation from the free list, lowest free index
      t := LINES;
      for i : tag_t do
        if t = LINES & !slices[k].buffer[i].owned then
          t := i;
        endif;
      endfor;
      if t = LINES then
        error "allocation from an empty free list";
      endif;
      slices[k].buffer[t].owned := true;
      slices[k].buffer[t].stream := s;
      slices[k].buffer[t].request := request;
      slices[k].buffer[t].index := index;
      slices[k].buffer[t].half[0] := false;
      slices[k].buffer[t].half[1] := false;
      slices[k].buffer[t].sent := false;
      n := slices[k].lists[s].count;
      slices[k].lists[s].tags[n] := t;
      slices[k].lists[s].count := n + 1;
      if slices[k].fetch_count = SLOTS then
        error "fabric request queue overflow";
      endif;
      slices[k].fetch_queue[slices[k].fetch_count] := t;
      slices[k].fetch_count := slices[k].fetch_count + 1;
    else
      -- release: read the oldest released line of the stream in this slice
      if slices[k].lists[s].announced = 0 then
        error "release of a line that is not ready";
      endif;
      t := slices[k].lists[s].tags[0];
      if slices[k].line_count = COMBINER_LINES then
        error "line bus overflow";
      endif;
      slices[k].line_bus[slices[k].line_count].stream := slices[k].buffer[t].stream;
      slices[k].line_bus[slices[k].line_count].request := slices[k].buffer[t].request;
      slices[k].line_bus[slices[k].line_count].index := slices[k].buffer[t].index;
      slices[k].line_count := slices[k].line_count + 1;
      for i : 0..LINES-1 do
        if i + 1 < slices[k].lists[s].count then
          slices[k].lists[s].tags[i] := slices[k].lists[s].tags[i+1];
        else
          undefine slices[k].lists[s].tags[i];
        endif;
      endfor;
      slices[k].lists[s].count := slices[k].lists[s].count - 1;
      slices[k].lists[s].announced := slices[k].lists[s].announced - 1;
      slices[k].buffer[t].owned := false;
      undefine slices[k].buffer[t].stream;
      undefine slices[k].buffer[t].request;
      undefine slices[k].buffer[t].index;
      undefine slices[k].buffer[t].half;
      undefine slices[k].buffer[t].sent;
    endif;
  end;

  rule "fab_req sent"
    slices[k].active & slices[k].fetch_count > 0 & slices[k].credits > 0
  ==>
  var t : tag_t;
  begin
    t := slices[k].fetch_queue[0];
    for i : 0..SLOTS-1 do
      if i + 1 < slices[k].fetch_count then
        slices[k].fetch_queue[i] := slices[k].fetch_queue[i+1];
      else
        undefine slices[k].fetch_queue[i];
      endif;
    endfor;
    slices[k].fetch_count := slices[k].fetch_count - 1;
    slices[k].credits := slices[k].credits - 1;
    slices[k].buffer[t].sent := true;
    if mesh[k].pending[t][0] | mesh[k].pending[t][1] then
      error "tag reused while its response is in flight";
    endif;
    mesh[k].pending[t][0] := true;
    mesh[k].pending[t][1] := true;
    if mesh[k].owed = FABRIC_CREDITS then
      error "mesh stop holds more requests than credits";
    endif;
    mesh[k].owed := mesh[k].owed + 1;

    -- slot freed event
    if slots[k] = SLOTS then
      error "slot returned that was never taken";
    endif;
    slots[k] := slots[k] + 1;
  end;

-- ============================================================================
-- Mesh stop
-- ============================================================================

  rule "fab_active rises"
    !slices[k].active
  ==>
  begin
    for t : tag_t do
      for h : half_t do
        mesh[k].stale[t][h] := false;
      endfor;
    endfor;
    slices[k].active := true;
    mesh[k].owed := FABRIC_CREDITS;
  end;

  rule "fab_req_credit"
    slices[k].active & mesh[k].owed > 0
  ==>
  begin
    mesh[k].owed := mesh[k].owed - 1;
    if slices[k].credits = FABRIC_CREDITS then
      error "request credit beyond the mesh stop's count";
    endif;
    slices[k].credits := slices[k].credits + 1;
  end;

  ruleset t : tag_t; h : half_t do
    rule "fab_rsp half-line"
      mesh[k].pending[t][h]
    ==>
    begin
      mesh[k].pending[t][h] := false;
      if !slices[k].active then
        error "response while fab_active is low";
      endif;
      if !slices[k].buffer[t].owned then
        error "response for a free line";
      endif;
      if !slices[k].buffer[t].sent | slices[k].buffer[t].half[h] then
        error "response the line does not expect";
      endif;
      slices[k].buffer[t].half[h] := true;
    end;

    rule "stale fab_rsp ignored"
      mesh[k].stale[t][h]
    ==>
    begin
      mesh[k].stale[t][h] := false;
      if slices[k].active then
        error "stale response after fab_active rose";
      endif;
    end;
  endruleset;

-- ============================================================================
-- Slice: arrival walk and ready events
-- ============================================================================

  ruleset s : stream_t do
    rule "ready event"
      slices[k].lists[s].announced < slices[k].lists[s].count
      & slices[k].buffer[slices[k].lists[s].tags[slices[k].lists[s].announced]].half[0]
      & slices[k].buffer[slices[k].lists[s].tags[slices[k].lists[s].announced]].half[1]
    ==>
    begin
      slices[k].lists[s].announced := slices[k].lists[s].announced + 1;

      -- event field of slice k, taken by the top
      if ready[s][k] >= outstanding[s][k] then
        error "ready event for a line the top did not cut";
      endif;
      ready[s][k] := ready[s][k] + 1;
    end;
  endruleset;
endruleset;

-- ============================================================================
-- Scoreboard
-- ============================================================================

-- Run decision: stream at its head line, n of the lines already ready
ruleset s : stream_t; n : 1..MPS_LINES do
  rule "run decision"
    !run_active
    & release_head(s) != -1
    & n <= ready_run(s, release_head(s), requests[release_head(s)].released)
  ==>
  begin
    run_active := true;
    run_stream := s;
    run_request := release_head(s);
    run_first := requests[run_request].released;
    run_left := n;
  end;
endruleset;

rule "release line"
  run_active & combiner_credits > 0
==>
var r : request_t;
    i : index_t;
    k : slice_t;
    s : stream_t;
    n : 0..COMMANDS;
begin
  s := run_stream;
  r := run_request;
  i := requests[r].released;
  k := slice_of(r, i);
  if ready[s][k] = 0 then
    error "scoreboard releases a line it has not seen ready";
  endif;
  ready[s][k] := ready[s][k] - 1;
  outstanding[s][k] := outstanding[s][k] - 1;
  combiner_credits := combiner_credits - 1;
  n := slices[k].command_count;
  if n = COMMANDS then
    error "command bus overflow";
  endif;
  slices[k].commands[n].kind := CMD_RELEASE;
  slices[k].commands[n].stream := s;
  undefine slices[k].commands[n].request;
  undefine slices[k].commands[n].index;
  slices[k].command_count := n + 1;

  expected[expected_count].slice := k;
  expected[expected_count].stream := s;
  expected[expected_count].request := r;
  expected[expected_count].index := i;
  expected[expected_count].first := run_first;
  expected[expected_count].last := run_left = 1;
  expected_count := expected_count + 1;

  requests[r].released := i + 1;

  -- Buffer credit returned by the top at the release, without a message
  -- from the slice. The command bus keeps release and fetch commands in
  -- order, so the slice frees the line before a fetch that used this
  -- credit can reach it. Returning it later only delays the credit.
  held[s][k] := held[s][k] - 1;
  free_lines[k] := free_lines[k] + 1;
  run_left := run_left - 1;
  if run_left = 0 then
    run_active := false;
    undefine run_stream;
    undefine run_request;
    undefine run_first;
    undefine run_left;
  endif;
end;

-- ============================================================================
-- Combiner and root port
-- ============================================================================

rule "combiner takes line"
  expected_count > 0 & slices[expected[0].slice].line_count > 0
==>
var e : expected_line;
    w : line_word;
    k : slice_t;
    r : request_t;
    h : -1..REQUESTS-1;
begin
  e := expected[0];
  for i : 0..COMBINER_LINES-1 do
    if i + 1 < expected_count then
      expected[i] := expected[i+1];
    else
      undefine expected[i];
    endif;
  endfor;
  expected_count := expected_count - 1;
  k := e.slice;
  w := slices[k].line_bus[0];
  for i : 0..COMBINER_LINES-1 do
    if i + 1 < slices[k].line_count then
      slices[k].line_bus[i] := slices[k].line_bus[i+1];
    else
      undefine slices[k].line_bus[i];
    endif;
  endfor;
  slices[k].line_count := slices[k].line_count - 1;
  combiner_credits := combiner_credits + 1;

  -- data
  if w.stream != e.stream | w.request != e.request | w.index != e.index then
    error "line delivered is not the line released";
  endif;

  -- order, checked when the completion leaves
  if e.last then
    r := e.request;
    h := completion_head(e.stream);
    if h != r then
      error "completion out of request order";
    endif;
    if requests[r].completed != e.first then
      error "completion out of address order";
    endif;
    if e.index + 1 - e.first > MPS_LINES then
      error "completion longer than Max Payload Size";
    endif;
    requests[r].completed := e.index + 1;
    if requests[r].completed = requests[r].length then
      requests[r].state := REQ_DONE;
      undefine requests[r].length;
      undefine requests[r].start;
      undefine requests[r].cut;
      undefine requests[r].released;
      undefine requests[r].completed;
    endif;
  endif;
end;

-- ============================================================================
-- Core reset and restart
-- ============================================================================

rule "core reset"
  resets_done < RESETS & issued > 0 & !all_done()
==>
begin
  core_reset(true);
  resets_done := resets_done + 1;
end;

-- The workload starts over once every request has completed or been
-- dropped, so that a finished run is not reported as a deadlock.
rule "workload restart"
  all_done()
==>
begin
  initialize();
end;

-- ============================================================================
-- Properties
-- ============================================================================

function held_sum(k : slice_t) : 0..STREAMS*LINES;
var n : 0..STREAMS*LINES;
begin
  n := 0;
  for s : stream_t do
    n := n + held[s][k];
  endfor;
  return n;
end;

function owned_by(s : stream_t; k : slice_t) : count_t;
var n : count_t;
begin
  n := 0;
  for t : tag_t do
    if slices[k].buffer[t].owned then
      if slices[k].buffer[t].stream = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function unowned(k : slice_t) : count_t;
var n : count_t;
begin
  n := 0;
  for t : tag_t do
    if !slices[k].buffer[t].owned then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function commands_of(k : slice_t; kind : command_kind; s : stream_t) : 0..COMMANDS;
var n : 0..COMMANDS;
begin
  n := 0;
  for i : 0..COMMANDS-1 do
    if i < slices[k].command_count then
      if slices[k].commands[i].kind = kind & slices[k].commands[i].stream = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function fetches_in(k : slice_t) : 0..COMMANDS;
var n : 0..COMMANDS;
begin
  n := 0;
  for s : stream_t do
    n := n + commands_of(k, CMD_FETCH, s);
  endfor;
  return n;
end;

function releases_in(k : slice_t) : 0..COMMANDS;
var n : 0..COMMANDS;
begin
  n := 0;
  for s : stream_t do
    n := n + commands_of(k, CMD_RELEASE, s);
  endfor;
  return n;
end;

-- Every owned line sits exactly once in its stream's list
function lists_consistent(k : slice_t) : boolean;
var seen : 0..LINES;
begin
  for t : tag_t do
    seen := 0;
    for s : stream_t do
      for i : 0..LINES-1 do
        if i < slices[k].lists[s].count then
          if slices[k].lists[s].tags[i] = t then
            if !slices[k].buffer[t].owned then
              return false;
            endif;
            if slices[k].buffer[t].stream != s then
              return false;
            endif;
            seen := seen + 1;
          endif;
        endif;
      endfor;
    endfor;
    if slices[k].buffer[t].owned & seen != 1 then
      return false;
    endif;
    if !slices[k].buffer[t].owned & seen != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "credits conserved: free plus held equals lines"
  forall k : slice_t do
    free_lines[k] + held_sum(k) = LINES
  end;

-- A returned credit may run ahead of the release command that frees its
-- line, but never ahead of the command bus.
invariant "top counts no free line the slice lacks"
  forall k : slice_t do
    free_lines[k] + fetches_in(k) <= unowned(k) + releases_in(k)
  end;

invariant "held lines match owned lines and commands in flight"
  forall k : slice_t do
    forall s : stream_t do
      held[s][k] + commands_of(k, CMD_RELEASE, s)
        = owned_by(s, k) + commands_of(k, CMD_FETCH, s)
    end
  end;

invariant "a buffer line has one owner"
  forall k : slice_t do
    lists_consistent(k)
  end;

invariant "ready counts match announced lines"
  forall k : slice_t do
    forall s : stream_t do
      slices[k].lists[s].announced
        = ready[s][k] + commands_of(k, CMD_RELEASE, s)
    end
  end;

invariant "fabric request slots conserved"
  forall k : slice_t do
    slots[k] + fetches_in(k) + slices[k].fetch_count = SLOTS
  end;

invariant "fabric request credits conserved"
  forall k : slice_t do
    !slices[k].active | slices[k].credits + mesh[k].owed = FABRIC_CREDITS
  end;

-- The limit is checked before a request's two entries are taken
invariant "table entries within the table and the stream limit plus one"
  entries_used() <= TABLE
  & forall s : stream_t do
      entries_of(s) <= ENTRY_LIMIT + 1
    end;

invariant "combiner credits conserved"
  combiner_credits + expected_count = COMBINER_LINES;
