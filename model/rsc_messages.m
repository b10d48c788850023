-- ============================================================================
-- rsc_messages.m: message model of line fetch, release and credits
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  STREAMS         : 2;
  SLICES          : 2;    -- line n in slice n mod 2, as the even and odd buses
  LINES           : 1;    -- buffer lines per slice
  REQUESTS        : 5;
  MAX_LENGTH      : 2;    -- lines per request
  MPS_LINES       : 2;
  SLOTS           : 1;    -- fabric request queue slots per slice
  FABRIC_CREDITS  : 1;    -- request credits of the mesh stop per slice
  TABLE           : 10;   -- request table entries
  ENTRY_LIMIT     : 7;    -- table-entry limit of every stream
  RESERVE_INIT    : 0;    -- reserved lines per slice after reset
  RESERVE_MAX     : 1;
  WRITES          : 2;    -- reservation writes in one run
  RESETS          : 1;    -- core resets in one run
  TARGET          : 0;    -- the stream whose reservation is written
  BUS_LINES       : 1;    -- combiner queue of each line bus
  RUN_RECORDS     : 2;
  COMMANDS        : 3;    -- SLOTS + BUS_LINES + 1

type
  stream_t  : 0..STREAMS-1;
  slice_t   : 0..SLICES-1;
  tag_t     : 0..LINES-1;
  request_t : 0..REQUESTS-1;
  link_t    : -1..REQUESTS-1;
  index_t   : 0..MAX_LENGTH-1;
  length_t  : 1..MAX_LENGTH;
  progress_t: 0..MAX_LENGTH;
  count_t   : 0..LINES;
  reserve_t : 0..RESERVE_MAX;
  parked_t  : 0..REQUESTS;
  spare_t   : -STREAMS*RESERVE_MAX..LINES;

  request_state_t : enum { REQ_WAITING, REQ_ACTIVE, REQ_DONE, REQ_DROPPED };

  -- decided: lines taken by run decisions, released: lines sent to a slice
  request_rec : record
    state    : request_state_t;
    addressed: boolean;          -- parked behind another: an address entry
    cut      : progress_t;
    decided  : progress_t;
    released : progress_t;
    completed: progress_t;
  end;

  next_state_t : enum { NEXT_KNOWN, NEXT_READY };

  -- Parked requests of a stream: the head and the next in registers, the
  -- request behind the next by its entries, the rest in the table
  splitter_rec : record
    parked      : parked_t;
    head        : link_t;
    next        : link_t;
    next_state  : next_state_t;
    after       : link_t;
    reading     : boolean;     -- read of the next granted
    read_linked : boolean;     -- a request stood behind the next at the grant
    read_link   : link_t;      -- link read at the grant
  end;

  buffer_line : record
    owned  : boolean;
    stream : stream_t;
    request: request_t;
    index  : index_t;
    arrived: boolean;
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

  run_rec : record
    stream  : stream_t;
    request : request_t;
    first   : index_t;
    lines   : 1..MPS_LINES;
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
  end;

  -- requests and responses in flight in the mesh stop
  mesh_rec : record
    pending : array [tag_t] of boolean;
    stale   : array [tag_t] of boolean;
    owed    : 0..FABRIC_CREDITS;
  end;


  config_state_t : enum { CONFIG_IDLE, CONFIG_HOLD, CONFIG_STEP };

-- ============================================================================
-- State
-- ============================================================================

var
  requests   : array [request_t] of request_rec;
  issued     : 0..REQUESTS;

  -- splitter and request table links
  splitter   : array [stream_t] of splitter_rec;
  links      : array [request_t] of link_t;

  -- credit pool
  reserve    : array [stream_t] of reserve_t;
  free_lines : array [slice_t] of count_t;
  held       : array [stream_t] of array [slice_t] of count_t;
  spare      : array [slice_t] of spare_t;
  returning  : array [stream_t] of array [slice_t] of count_t;
  slots      : array [slice_t] of 0..SLOTS;

  -- reservation change
  config_state  : config_state_t;
  config_stream : stream_t;
  config_value  : reserve_t;
  raise_owed    : boolean;       -- part of a raise of TARGET is owed
  raise_goal    : reserve_t;     -- its written value, while owed

  -- scoreboard
  ready      : array [stream_t] of array [slice_t] of count_t;
  outstanding: array [stream_t] of array [slice_t] of count_t;
  run_left   : 0..MPS_LINES;       -- lines of the decided run still to release
  run_started: boolean;
  bus_credits: array [slice_t] of 0..BUS_LINES;
  records    : 0..RUN_RECORDS;

  -- combiner
  runs       : array [0..RUN_RECORDS-1] of run_rec;
  run_count  : 0..RUN_RECORDS;
  taken      : 0..MPS_LINES;       -- lines of the oldest run already taken
  queues     : array [slice_t] of array [0..BUS_LINES-1] of line_word;
  queue_count: array [slice_t] of 0..BUS_LINES;

  slices     : array [slice_t] of slice_rec;
  mesh       : array [slice_t] of mesh_rec;

  writes_done: 0..WRITES;
  resets_done: 0..RESETS;

-- ============================================================================
-- Workload
-- ============================================================================

-- Stream 0 takes one-line requests 0, 2, 3 and 4, so that it can hold a
-- head, a next, the request behind the next and one in the table only.
-- Request 1 of stream 1 meets them in both slices.
function stream_of(r : request_t) : stream_t;
begin
  if r = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function length_of(r : request_t) : length_t;
begin
  if r = 1 then
    return MAX_LENGTH;
  else
    return 1;
  endif;
end;

function start_of(r : request_t) : slice_t;
begin
  if r = 0 | r = 3 then
    return 0;
  else
    return 1;
  endif;
end;

function slice_of(r : request_t; i : index_t) : slice_t;
begin
  return (start_of(r) + i) % SLICES;
end;

-- ============================================================================
-- Functions
-- ============================================================================

function is_active(r : request_t) : boolean;
begin
  return requests[r].state = REQ_ACTIVE;
end;

function uncut(r : request_t) : boolean;
begin
  return is_active(r) & requests[r].cut < length_of(r);
end;

function entries_of(s : stream_t) : 0..2*REQUESTS;
var n : 0..2*REQUESTS;
begin
  n := 0;
  for r : request_t do
    if stream_of(r) = s & is_active(r) then
      n := n + 1;
      if uncut(r) & requests[r].addressed then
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

-- Position p (from 0) among the stream's parked requests, else -1
function parked_at(s : stream_t; p : 0..REQUESTS) : link_t;
var n : 0..REQUESTS;
begin
  n := 0;
  for r : request_t do
    if stream_of(r) = s & uncut(r) then
      if n = p then
        return r;
      endif;
      n := n + 1;
    endif;
  endfor;
  return -1;
end;

function parked_total(s : stream_t) : parked_t;
var n : parked_t;
begin
  n := 0;
  for r : request_t do
    if stream_of(r) = s & uncut(r) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- First active request of a stream with lines not yet decided, else -1
function release_head(s : stream_t) : link_t;
begin
  for r : request_t do
    if stream_of(r) = s & is_active(r) then
      if requests[r].decided < length_of(r) then
        return r;
      endif;
    endif;
  endfor;
  return -1;
end;

-- First active request of a stream not yet fully completed, else -1
function completion_head(s : stream_t) : link_t;
begin
  for r : request_t do
    if stream_of(r) = s & is_active(r) then
      if requests[r].completed < length_of(r) then
        return r;
      endif;
    endif;
  endfor;
  return -1;
end;

-- Newest admitted request of a stream still known to the scoreboard, else -1
function stream_tail(s : stream_t) : link_t;
var t : link_t;
begin
  t := -1;
  for r : request_t do
    if stream_of(r) = s & is_active(r) & r < issued then
      if requests[r].decided < length_of(r) then
        t := r;
      endif;
    endif;
  endfor;
  return t;
end;

function quiet(s : stream_t) : boolean;
begin
  return config_state != CONFIG_IDLE & config_stream = s;
end;

-- Unused reserved lines of every stream in slice k
function unused_all(k : slice_t) : 0..STREAMS*RESERVE_MAX;
var n : 0..STREAMS*RESERVE_MAX;
begin
  n := 0;
  for t : stream_t do
    if held[t][k] < reserve[t] then
      n := n + reserve[t] - held[t][k];
    endif;
  endfor;
  return n;
end;

-- A raise step takes a spare line in every slice where the stream's held
-- lines leave it an unused share
function raise_backed(s : stream_t) : boolean;
begin
  return forall k : slice_t do
           held[s][k] > reserve[s] | spare[k] > 0
         end;
end;

-- Credit rule. The shared-pool test free > U over the other streams is
-- spare > 0 for a stream at or above its reservation. No shared line is
-- granted while a raise steps or is owed.
function credit_ok(s : stream_t; k : slice_t) : boolean;
begin
  return free_lines[k] > 0
       & !quiet(s)
       & (held[s][k] < reserve[s]
          | (spare[k] > 0 & !raise_owed & config_state != CONFIG_STEP));
end;

function line_ok(s : stream_t; k : slice_t) : boolean;
begin
  return slots[k] > 0 & credit_ok(s, k);
end;

-- Lines of a cut of request r from line i, its first uncut line
function cut_size(r : request_t; i : progress_t) : progress_t;
var n    : progress_t;
    stop : boolean;
begin
  n := 0;
  stop := false;
  for j : index_t do
    if !stop & j >= i & j < length_of(r) then
      if line_ok(stream_of(r), slice_of(r, j)) then
        n := n + 1;
      else
        stop := true;
      endif;
    endif;
  endfor;
  return n;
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
    if !stop & j >= i & j < length_of(r) & n < MPS_LINES then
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

function run_stream_busy(s : stream_t) : boolean;
begin
  return run_left > 0 & runs[run_count-1].stream = s;
end;

function all_done() : boolean;
begin
  if issued < REQUESTS | config_state != CONFIG_IDLE then
    return false;
  endif;
  for r : request_t do
    if requests[r].state = REQ_ACTIVE | requests[r].state = REQ_WAITING then
      return false;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Credit pool updates
-- ============================================================================

procedure allocate(s : stream_t; k : slice_t);
begin
  if free_lines[k] = 0 then
    error "line granted with no free line in the slice";
  endif;
  if quiet(s) then
    error "line granted to a stream held for a reservation change";
  endif;
  if held[s][k] >= reserve[s] then
    spare[k] := spare[k] - 1;
  endif;
  free_lines[k] := free_lines[k] - 1;
  held[s][k] := held[s][k] + 1;
end;

procedure give_back(s : stream_t; k : slice_t);
begin
  if held[s][k] > reserve[s] then
    spare[k] := spare[k] + 1;
  endif;
  held[s][k] := held[s][k] - 1;
  free_lines[k] := free_lines[k] + 1;
end;

-- ============================================================================
-- Splitter
-- ============================================================================

-- The next request moves into the head registers, and the request behind
-- it becomes the next, still to be located
procedure hand_over(s : stream_t);
begin
  splitter[s].head := splitter[s].next;
  splitter[s].next := splitter[s].after;
  if splitter[s].after = -1 then
    undefine splitter[s].next_state;
  else
    splitter[s].next_state := NEXT_KNOWN;
  endif;
  splitter[s].after := -1;
end;

-- Lines of request r from its first uncut line, one per slice, up to the
-- first line without a credit or a slot
procedure cut_lines(r : request_t; n : progress_t);
var s : stream_t;
    k : slice_t;
    c : 0..COMMANDS;
begin
  s := stream_of(r);
  if parked_at(s, 0) != r & parked_total(s) > 0 then
    error "request cut out of acceptance order";
  endif;
  for p : progress_t do
    if p < n then
      k := slice_of(r, requests[r].cut);
      if slots[k] = 0 then
        error "line cut with no fabric request queue slot";
      endif;
      allocate(s, k);
      outstanding[s][k] := outstanding[s][k] + 1;
      slots[k] := slots[k] - 1;
      c := slices[k].command_count;
      if c = COMMANDS then
        error "command bus overflow";
      endif;
      slices[k].commands[c].kind := CMD_FETCH;
      slices[k].commands[c].stream := s;
      slices[k].commands[c].request := r;
      slices[k].commands[c].index := requests[r].cut;
      slices[k].command_count := c + 1;
      requests[r].cut := requests[r].cut + 1;
    endif;
  endfor;
end;

procedure clear_splitter(s : stream_t);
begin
  splitter[s].parked := 0;
  splitter[s].head := -1;
  splitter[s].next := -1;
  undefine splitter[s].next_state;
  splitter[s].after := -1;
  splitter[s].reading := false;
  undefine splitter[s].read_linked;
  undefine splitter[s].read_link;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure clear_slice(k : slice_t);
begin
  slices[k].active := false;
  slices[k].credits := 0;
  for t : tag_t do
    slices[k].buffer[t].owned := false;
    undefine slices[k].buffer[t].stream;
    undefine slices[k].buffer[t].request;
    undefine slices[k].buffer[t].index;
    undefine slices[k].buffer[t].arrived;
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
end;

-- Core reset: every part of the core and the mesh stop's ports. Responses
-- that were in flight become stale and may still reach the slice while
-- fab_active is low.
procedure core_reset(keep_stale : boolean);
begin
  for r : request_t do
    if requests[r].state = REQ_ACTIVE then
      requests[r].state := REQ_DROPPED;
      undefine requests[r].cut;
      undefine requests[r].decided;
      undefine requests[r].released;
      undefine requests[r].completed;
    endif;
    links[r] := -1;
  endfor;
  for s : stream_t do
    clear_splitter(s);
    reserve[s] := RESERVE_INIT;
    for k : slice_t do
      held[s][k] := 0;
      returning[s][k] := 0;
      ready[s][k] := 0;
      outstanding[s][k] := 0;
    endfor;
  endfor;
  for k : slice_t do
    free_lines[k] := LINES;
    spare[k] := LINES - STREAMS * RESERVE_INIT;
    slots[k] := SLOTS;
    bus_credits[k] := BUS_LINES;
    undefine queues[k];
    queue_count[k] := 0;
    clear_slice(k);
    for t : tag_t do
      mesh[k].stale[t] := keep_stale & (mesh[k].pending[t] | mesh[k].stale[t]);
      mesh[k].pending[t] := false;
    endfor;
    mesh[k].owed := 0;
  endfor;
  config_state := CONFIG_IDLE;
  undefine config_stream;
  undefine config_value;
  raise_owed := false;
  undefine raise_goal;
  run_left := 0;
  run_started := false;
  records := RUN_RECORDS;
  undefine runs;
  run_count := 0;
  taken := 0;
end;

procedure initialize();
begin
  for r : request_t do
    requests[r].state := REQ_WAITING;
    requests[r].addressed := false;
    undefine requests[r].cut;
    undefine requests[r].decided;
    undefine requests[r].released;
    undefine requests[r].completed;
  endfor;
  issued := 0;
  for k : slice_t do
    for t : tag_t do
      mesh[k].pending[t] := false;
      mesh[k].stale[t] := false;
    endfor;
  endfor;
  core_reset(false);
  writes_done := 0;
  resets_done := 0;
end;

startstate "power on"
  initialize();
endstartstate;

-- ============================================================================
-- Root port and splitter
-- ============================================================================

-- A new request is cut at once only when its stream has nothing parked and
-- its first line has a credit and a slot. It may also park whole, as it
-- does when a picked head holds the cut stage.
ruleset park : boolean do
  rule "rp_req accepted"
      issued < REQUESTS
      & TABLE - entries_used() >= 2
      & entries_of(stream_of(issued)) < ENTRY_LIMIT
      & slices[0].active & slices[SLICES-1].active
      & (park | (splitter[stream_of(issued)].parked = 0 & cut_size(issued, 0) > 0))
    ==>
    var r     : request_t;
        s     : stream_t;
        tail  : link_t;
        ahead : 0..1;
    begin
      r := issued;
      s := stream_of(r);

      -- the scoreboard links the stream's newest request to this one
      tail := stream_tail(s);
      if tail != -1 then
        links[tail] := r;
      endif;

      requests[r].state := REQ_ACTIVE;
      requests[r].addressed := splitter[s].parked > 0;
      requests[r].cut := 0;
      requests[r].decided := 0;
      requests[r].released := 0;
      requests[r].completed := 0;
      issued := issued + 1;

      if !park then
        cut_lines(r, cut_size(r, requests[r].cut));
      endif;

      if requests[r].cut < length_of(r) then
        -- the head, the next, the request behind the next, or table only
        if splitter[s].head = -1 then
          ahead := 0;
        else
          ahead := 1;
        endif;
        if splitter[s].parked = 0 then
          splitter[s].head := r;
        elsif splitter[s].parked = ahead then
          splitter[s].next := r;
          splitter[s].next_state := NEXT_READY;
        elsif splitter[s].parked = ahead + 1 then
          splitter[s].after := r;
        endif;
        splitter[s].parked := splitter[s].parked + 1;
      endif;
    end;
endruleset;

ruleset s : stream_t do

  -- A cut of the head, which checks every line's credit and slot again
  rule "head cut"
      splitter[s].head != -1
      & cut_size(splitter[s].head, requests[splitter[s].head].cut) > 0
    ==>
    var r : request_t;
    begin
      r := splitter[s].head;
      cut_lines(r, cut_size(r, requests[r].cut));
      if requests[r].cut = length_of(r) then
        splitter[s].parked := splitter[s].parked - 1;
        if splitter[s].next != -1 & splitter[s].next_state = NEXT_READY then
          hand_over(s);
        else
          splitter[s].head := -1;
        endif;
      endif;
    end;

  rule "next moves into the head"
      splitter[s].head = -1
      & splitter[s].next != -1
      & splitter[s].next_state = NEXT_READY
    ==>
    begin
      hand_over(s);
    end;

  -- Read of the next request's address entry and link: granted with the
  -- link and whether a request stood behind the next, returned later
  rule "next read granted"
      splitter[s].next != -1
      & splitter[s].next_state = NEXT_KNOWN
      & !splitter[s].reading
    ==>
    var behind : 0..1;
    begin
      if splitter[s].head = -1 then
        behind := 0;
      else
        behind := 1;
      endif;
      splitter[s].reading := true;
      splitter[s].read_linked := splitter[s].parked > behind + 1;
      splitter[s].read_link := links[splitter[s].next];
    end;

  -- The return makes the next ready
  rule "next read returns"
      splitter[s].reading
    ==>
    begin
      if splitter[s].next = -1 | splitter[s].next_state != NEXT_KNOWN then
        error "table read returns for a next that is not being located";
      endif;
      splitter[s].next_state := NEXT_READY;
      if splitter[s].read_linked & splitter[s].after = -1 then
        if splitter[s].read_link = -1 then
          error "link read before it was written";
        endif;
        splitter[s].after := splitter[s].read_link;
      endif;
      splitter[s].reading := false;
      undefine splitter[s].read_linked;
      undefine splitter[s].read_link;
    end;

endruleset;

-- ============================================================================
-- Register port: stepped reservation change
-- ============================================================================

-- The stream is held quiet: no grant and no new run. Once its run and its
-- credit returns have drained, R moves one line per step, each step
-- changing spare as a return or an allocation would. A raise step is taken
-- only while it is backed, and the rest of the raise is owed. A fill then
-- holds the stream again whenever its next step is backed. With one line
-- per slice a stream at 0 waits while the other stream's reservation is
-- unused, so the first write raises the reservation and the second lowers
-- it to 0 again. A write that would leave the value as it is, after a core
-- reset, is not made.
function write_value() : reserve_t;
begin
  if writes_done = 0 then
    return RESERVE_MAX;
  else
    return 0;
  endif;
end;

rule "reservation write"
    writes_done < WRITES & config_state = CONFIG_IDLE
    & write_value() != (raise_owed ? raise_goal : reserve[TARGET])
  ==>
  begin
    config_state := CONFIG_HOLD;
    config_stream := TARGET;
    config_value := write_value();
    writes_done := writes_done + 1;
  end;

rule "reservation fill"
    config_state = CONFIG_IDLE & raise_owed & raise_backed(TARGET)
  ==>
  begin
    config_state := CONFIG_HOLD;
    config_stream := TARGET;
    config_value := raise_goal;
  end;

rule "reservation stream drained"
    config_state = CONFIG_HOLD
    & !run_stream_busy(config_stream)
    & forall k : slice_t do returning[config_stream][k] = 0 end
  ==>
  begin
    config_state := CONFIG_STEP;
  end;

rule "reservation step"
    config_state = CONFIG_STEP
    & (reserve[config_stream] > config_value
       | (reserve[config_stream] < config_value & raise_backed(config_stream)))
  ==>
  var s : stream_t;
  begin
    s := config_stream;
    for k : slice_t do
      if reserve[s] < config_value then
        if held[s][k] <= reserve[s] then
          spare[k] := spare[k] - 1;
        endif;
      else
        if held[s][k] < reserve[s] then
          spare[k] := spare[k] + 1;
        endif;
      endif;
    endfor;
    if reserve[s] < config_value then
      reserve[s] := reserve[s] + 1;
    else
      reserve[s] := reserve[s] - 1;
    endif;
  end;

rule "reservation change ends"
    config_state = CONFIG_STEP
    & (reserve[config_stream] = config_value
       | (reserve[config_stream] < config_value & !raise_backed(config_stream)))
  ==>
  begin
    raise_owed := reserve[config_stream] != config_value;
    if raise_owed then
      raise_goal := config_value;
    else
      undefine raise_goal;
    endif;
    config_state := CONFIG_IDLE;
    undefine config_stream;
    undefine config_value;
  end;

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
      q : 0..BUS_LINES;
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
      slices[k].buffer[t].arrived := false;
      n := slices[k].lists[s].count;
      slices[k].lists[s].tags[n] := t;
      slices[k].lists[s].count := n + 1;
      if slices[k].fetch_count = SLOTS then
        error "fabric request queue overflow";
      endif;
      slices[k].fetch_queue[slices[k].fetch_count] := t;
      slices[k].fetch_count := slices[k].fetch_count + 1;
    else
      -- release: read the oldest released line of the stream onto the
      -- slice's line bus, into the combiner queue of that bus
      if slices[k].lists[s].announced = 0 then
        error "release of a line that is not ready";
      endif;
      t := slices[k].lists[s].tags[0];
      q := queue_count[k];
      if q = BUS_LINES then
        error "combiner queue overflow";
      endif;
      queues[k][q].stream := slices[k].buffer[t].stream;
      queues[k][q].request := slices[k].buffer[t].request;
      queues[k][q].index := slices[k].buffer[t].index;
      queue_count[k] := q + 1;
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
      undefine slices[k].buffer[t].arrived;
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
    if mesh[k].pending[t] then
      error "tag reused while its response is in flight";
    endif;
    mesh[k].pending[t] := true;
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
      mesh[k].stale[t] := false;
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

  ruleset t : tag_t do
    rule "stale fab_rsp ignored"
      mesh[k].stale[t]
    ==>
    begin
      mesh[k].stale[t] := false;
      if slices[k].active then
        error "stale response after fab_active rose";
      endif;
    end;

    -- Both halves of the line, as the slice records it
    rule "fab_rsp line"
      mesh[k].pending[t]
    ==>
    var s : stream_t;
    begin
      mesh[k].pending[t] := false;
      if !slices[k].active then
        error "response while fab_active is low";
      endif;
      if !slices[k].buffer[t].owned then
        error "response for a free line";
      endif;
      if slices[k].buffer[t].arrived then
        error "response the line does not expect";
      endif;
      slices[k].buffer[t].arrived := true;

      -- arrival walk: a ready event for each arrived line of the stream
      -- from its oldest unannounced line on, taken by the top
      s := slices[k].buffer[t].stream;
      for i : 0..LINES-1 do
        if i = slices[k].lists[s].announced & i < slices[k].lists[s].count then
          if slices[k].buffer[slices[k].lists[s].tags[i]].arrived then
            slices[k].lists[s].announced := i + 1;
            if ready[s][k] >= outstanding[s][k] then
              error "ready event for a line the top did not cut";
            endif;
            ready[s][k] := ready[s][k] + 1;
          endif;
        endif;
      endfor;
    end;
  endruleset;

-- ============================================================================
-- Credit pool: buffer credit returns
-- ============================================================================

  -- The top returns a released line's credit after a delay, without a
  -- message from the slice. The command bus keeps release and fetch
  -- commands in order, so the slice frees the line before a fetch that
  -- used this credit can reach it.
  ruleset s : stream_t do
    rule "buffer credit returned"
      returning[s][k] > 0
    ==>
    begin
      if config_state = CONFIG_STEP & config_stream = s then
        error "credit returned to a stream whose reservation is stepping";
      endif;
      returning[s][k] := returning[s][k] - 1;
      give_back(s, k);
    end;
  endruleset;
endruleset;

-- ============================================================================
-- Scoreboard
-- ============================================================================

-- Run decision: stream at its head line, n of the lines already ready,
-- one run record taken. The ready counts lose the run's lines at once.
ruleset s : stream_t; n : 1..MPS_LINES do
  rule "run decision"
    run_left = 0
    & records > 0
    & !quiet(s)
    & release_head(s) != -1
    & n <= ready_run(s, release_head(s), requests[release_head(s)].decided)
  ==>
  var r : request_t;
      k : slice_t;
      c : 0..RUN_RECORDS;
  begin
    r := release_head(s);
    for j : index_t do
      if j >= requests[r].decided & j < requests[r].decided + n then
        k := slice_of(r, j);
        if ready[s][k] = 0 then
          error "scoreboard decides a line it has not seen ready";
        endif;
        ready[s][k] := ready[s][k] - 1;
      endif;
    endfor;
    c := run_count;
    runs[c].stream := s;
    runs[c].request := r;
    runs[c].first := requests[r].decided;
    runs[c].lines := n;
    run_count := c + 1;
    records := records - 1;
    requests[r].decided := requests[r].decided + n;
    run_left := n;
    run_started := false;
  end;
endruleset;

-- The first release of a run of two or more lines takes one line on each
-- bus, every later one a line on the bus of its slice
function release_ok() : boolean;
var r : request_t;
begin
  if run_left = 0 then
    return false;
  endif;
  r := runs[run_count-1].request;
  if !run_started & run_left >= 2 then
    return forall k : slice_t do bus_credits[k] > 0 end;
  endif;
  return bus_credits[slice_of(r, requests[r].released)] > 0;
end;

rule "release"
  release_ok()
==>
var r : request_t;
    i : index_t;
    k : slice_t;
    s : stream_t;
    c : 0..COMMANDS;
    count : 1..2;
begin
  s := runs[run_count-1].stream;
  r := runs[run_count-1].request;
  if !run_started & run_left >= 2 then
    count := 2;
  else
    count := 1;
  endif;
  for j : 1..2 do
    if j <= count then
      i := requests[r].released;
      k := slice_of(r, i);
      if bus_credits[k] = 0 then
        error "line released with no place in its bus's queue";
      endif;
      bus_credits[k] := bus_credits[k] - 1;
      outstanding[s][k] := outstanding[s][k] - 1;
      c := slices[k].command_count;
      if c = COMMANDS then
        error "command bus overflow";
      endif;
      slices[k].commands[c].kind := CMD_RELEASE;
      slices[k].commands[c].stream := s;
      undefine slices[k].commands[c].request;
      undefine slices[k].commands[c].index;
      slices[k].command_count := c + 1;
      returning[s][k] := returning[s][k] + 1;
      requests[r].released := i + 1;
    endif;
  endfor;
  run_left := run_left - count;
  run_started := run_left > 0;
end;

-- ============================================================================
-- Combiner and root port
-- ============================================================================

-- The oldest run's next line is at the head of its bus's queue. Taking it
-- returns its queue credit, and the run's last line its run record.
rule "combiner takes line"
  run_count > 0
  & queue_count[slice_of(runs[0].request, runs[0].first + taken)] > 0
==>
var e : run_rec;
    w : line_word;
    k : slice_t;
    i : index_t;
    h : link_t;
begin
  e := runs[0];
  i := e.first + taken;
  k := slice_of(e.request, i);
  w := queues[k][0];
  for j : 0..BUS_LINES-1 do
    if j + 1 < queue_count[k] then
      queues[k][j] := queues[k][j+1];
    else
      undefine queues[k][j];
    endif;
  endfor;
  queue_count[k] := queue_count[k] - 1;
  bus_credits[k] := bus_credits[k] + 1;

  -- data
  if w.stream != e.stream | w.request != e.request | w.index != i then
    error "line taken is not the run's next line";
  endif;

  if taken + 1 < e.lines then
    taken := taken + 1;
  else
    -- order, checked when the completion leaves
    taken := 0;
    h := completion_head(e.stream);
    if h != e.request then
      error "completion out of request order";
    endif;
    if requests[e.request].completed != e.first then
      error "completion out of address order";
    endif;
    if e.lines > MPS_LINES then
      error "completion longer than Max Payload Size";
    endif;
    requests[e.request].completed := i + 1;
    if requests[e.request].completed = length_of(e.request) then
      requests[e.request].state := REQ_DONE;
      undefine requests[e.request].cut;
      undefine requests[e.request].decided;
      undefine requests[e.request].released;
      undefine requests[e.request].completed;
    endif;
    for j : 0..RUN_RECORDS-1 do
      if j + 1 < run_count then
        runs[j] := runs[j+1];
      else
        undefine runs[j];
      endif;
    endfor;
    run_count := run_count - 1;
    records := records + 1;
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

-- Lines of stream s in slice k decided and not yet released
function decided_unreleased(s : stream_t; k : slice_t) : count_t;
var n : count_t;
begin
  n := 0;
  for r : request_t do
    if stream_of(r) = s & is_active(r) then
      for j : index_t do
        if j >= requests[r].released & j < requests[r].decided & slice_of(r, j) = k then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

-- Lines of slice k released and not yet taken by the combiner
function lines_on_bus(k : slice_t) : 0..BUS_LINES+COMMANDS;
begin
  return queue_count[k] + releases_in(k);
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

-- The head, the next and the request behind it are the stream's oldest
-- parked requests in order, and a located next knows the request behind it
function parked_in_order(s : stream_t) : boolean;
var p : 0..1;
begin
  if splitter[s].parked != parked_total(s) then
    return false;
  endif;
  if splitter[s].head != -1 then
    if splitter[s].head != parked_at(s, 0) then
      return false;
    endif;
    p := 1;
  else
    p := 0;
  endif;
  if splitter[s].next != parked_at(s, p) then
    return false;
  endif;
  if splitter[s].next = -1 then
    return splitter[s].after = -1;
  endif;
  if splitter[s].after != -1 & splitter[s].after != parked_at(s, p + 1) then
    return false;
  endif;
  if splitter[s].next_state != NEXT_KNOWN & splitter[s].after != parked_at(s, p + 1) then
    return false;
  endif;
  return true;
end;

invariant "credits conserved: free plus held equals lines"
  forall k : slice_t do
    free_lines[k] + held_sum(k) = LINES
  end;

invariant "spare lines equal free lines less unused reservations"
  forall k : slice_t do
    spare[k] = free_lines[k] - unused_all(k)
  end;

invariant "free lines cover every unused reservation"
  forall k : slice_t do
    spare[k] >= 0
  end;

invariant "an owed raise lies above the reservation in effect"
  !raise_owed | config_state != CONFIG_IDLE | raise_goal > reserve[TARGET];

-- A returned credit may run ahead of the release command that frees its
-- line, but never ahead of the command bus.
invariant "top counts no free line the slice lacks"
  forall k : slice_t do
    free_lines[k] + fetches_in(k) <= unowned(k) + releases_in(k)
  end;

invariant "held lines match owned lines, commands and returns in flight"
  forall k : slice_t do
    forall s : stream_t do
      held[s][k] + commands_of(k, CMD_RELEASE, s)
        = owned_by(s, k) + commands_of(k, CMD_FETCH, s) + returning[s][k]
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
        = ready[s][k] + decided_unreleased(s, k) + commands_of(k, CMD_RELEASE, s)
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

invariant "combiner queue credits conserved"
  forall k : slice_t do
    bus_credits[k] + lines_on_bus(k) = BUS_LINES
  end;

invariant "run records conserved"
  records + run_count = RUN_RECORDS;

invariant "parked requests known in order"
  forall s : stream_t do
    parked_in_order(s)
  end;

-- The limit is checked before a request's two entries are taken
invariant "table entries within the table and the stream limit plus one"
  entries_used() <= TABLE
  & forall s : stream_t do
      entries_of(s) <= ENTRY_LIMIT + 1
    end;
