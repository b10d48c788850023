// ============================================================================
// order_scoreboard.sv: per-stream line release decision
// ============================================================================

module order_scoreboard
  import rsc_pkg::*;
#(
  parameter int STREAMS  = 16,
  parameter int STREAM_W = $clog2(STREAMS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      checks_enable,

  // New request from the splitter
  input  logic                      append_valid,
  input  logic [STREAM_W-1:0]       append_stream,
  input  logic [ENTRY_W-1:0]        append_entry,
  input  logic [1:0]                append_slice,
  input  logic [6:0]                append_lines,

  // Event bus as it leaves slice 0, captured here after decoding
  input  logic [EVENT_W-1:0]        event_west,
  input  logic [1:0]                payload_code,

  // Combiner
  input  logic [1:0]                queue_credit,
  input  logic                      record_free,
  input  logic [1:0]                poisoned_lines,
  input  logic [STREAM_W-1:0]       poisoned_stream,

  // Credit pool
  input  logic                      hold_valid,
  input  logic [STREAM_W-1:0]       hold_stream,
  output logic                      hold_busy,

  // Request table
  output logic                      read_request,
  output logic [ENTRY_W-1:0]        read_entry,
  input  logic                      read_grant,
  input  logic                      read_valid,
  input  logic [ENTRY_W-1:0]        read_link,
  input  logic [7:0]                read_fields,
  output logic                      link_write,
  output logic [ENTRY_W-1:0]        link_entry,
  output logic [ENTRY_W-1:0]        link_value,
  output logic [7:0]                link_fields,

  // Release command register
  output logic                      release_even,
  output logic                      release_even_slice,
  output logic [STREAM_FIELD_W-1:0] release_even_stream,
  output logic                      release_odd,
  output logic                      release_odd_slice,
  output logic [STREAM_FIELD_W-1:0] release_odd_stream,

  // Release record and runs for the combiner
  output logic                      release_valid,
  output logic                      release_two,
  output logic                      release_first_odd,
  output logic [STREAM_W-1:0]       release_stream,
  output logic                      run_start,
  output logic [ENTRY_W-1:0]        run_entry,
  output logic [STREAM_W-1:0]       run_stream,
  output logic                      run_first,
  output logic [5:0]                run_line,
  output logic [3:0]                run_lines,
  output logic                      run_last
);

  localparam int DEPTH = 3;

  // ==========================================================================
  // Events
  // ==========================================================================

  // Ready events are decoded to one bit per stream and slice before the
  // capture register, so the decision starts from registered bits
  logic [SLICES-1:0]         pressure;
  logic [SLICES-1:0]         ready_poisoned;
  logic [STREAMS-1:0]        ready_hit [SLICES];
  logic [STREAMS-1:0]        poison_hit;
  logic [2:0]                poison_events [STREAMS];
  logic [SLICES-1:0]         event_ready;
  logic [STREAM_FIELD_W-1:0] event_stream [SLICES];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      event_ready[slice]  = event_west[EVENT_FIELD_W*slice + EV_READY];
      event_stream[slice] = event_west[EVENT_FIELD_W*slice + EV_STREAM_LSB +: STREAM_FIELD_W];
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        ready_hit[slice]      <= '0;
        ready_poisoned[slice] <= 1'b0;
        pressure[slice]       <= 1'b0;
      end else begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          ready_hit[slice][stream] <= event_ready[slice] & (event_stream[slice] == STREAM_FIELD_W'(stream));
        end
        ready_poisoned[slice] <= event_ready[slice] & event_west[EVENT_FIELD_W*slice + EV_POISONED];
        pressure[slice]       <= event_west[EVENT_FIELD_W*slice + EV_PRESSURE];
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      poison_events[stream] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        poison_events[stream] = poison_events[stream] + 3'(ready_hit[slice][stream] & ready_poisoned[slice]);
      end
      poison_hit[stream] = poison_events[stream] != 3'd0;
    end
  end

  // ==========================================================================
  // Per-stream request queue
  // ==========================================================================

  // Up to three requests per stream are held here, the oldest being the
  // head. Later requests wait in the table, linked in order, and are read in
  // as room appears. The head's next undecided line is described by its
  // slice, the lines left to decide, its index and whether the next
  // completion is the request's first.
  logic [1:0]          queue_count  [STREAMS];
  logic [ENTRY_W-1:0]  queue_entry  [STREAMS][DEPTH];
  logic [1:0]          queue_slice  [STREAMS][DEPTH];
  logic [6:0]          queue_lines  [STREAMS][DEPTH];
  logic [1:0]          head_slice   [STREAMS];
  logic [6:0]          head_left    [STREAMS];
  logic [5:0]          head_line    [STREAMS];
  logic [STREAMS-1:0]  head_first;
  logic [STREAMS-1:0]  head_valid;
  logic [7:0]          chain_count  [STREAMS];
  logic [ENTRY_W-1:0]  fetch_entry  [STREAMS];
  logic [7:0]          fetch_fields [STREAMS];
  logic [ENTRY_W-1:0]  tail_entry   [STREAMS];
  logic [7:0]          ready_count  [STREAMS][SLICES];
  logic [SLICES-1:0]   count_one    [STREAMS];
  logic [SLICES-1:0]   count_two    [STREAMS];
  logic [8:0]          poison_count [STREAMS];

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      head_valid[stream] = queue_count[stream] != 2'd0;
    end
  end

  // ==========================================================================
  // Run length of each stream's head
  // ==========================================================================

  // Line p of the head is in slice (head slice + p) mod 4 and is ready when
  // the stream's ready count there covers it, counting this cycle's event.
  // A run takes the consecutive ready lines up to the Max Payload Size and
  // the request's end, or one line while a poisoned line is ready.
  logic [3:0]          payload_lines;
  logic [STREAMS-1:0]  poisoned_mode;
  logic [7:0]          run_mask     [STREAMS];
  logic [3:0]          head_run     [STREAMS];
  logic [1:0]          slice_take   [STREAMS][SLICES];
  logic [STREAMS-1:0]  first_ready;
  logic [STREAMS-1:0]  eligible;

  assign payload_lines = (payload_code == 2'd0) ? 4'd2 : ((payload_code == 2'd1) ? 4'd4 : 4'd8);

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [SLICES-1:0] ready_one;
      logic [SLICES-1:0] ready_two;
      logic [7:0]        ready_at;
      logic [7:0]        covered;
      logic [3:0]        cap;
      for (int slice = 0; slice < SLICES; slice++) begin
        ready_one[slice] = count_one[stream][slice] | ready_hit[slice][stream];
        ready_two[slice] = count_two[stream][slice] | (count_one[stream][slice] & ready_hit[slice][stream]);
      end
      poisoned_mode[stream] = (poison_count[stream] != 9'd0) | poison_hit[stream];
      cap = poisoned_mode[stream] ? 4'd1
          : ((head_left[stream] < 7'(payload_lines)) ? head_left[stream][3:0] : payload_lines);
      covered = '1;
      for (int position = 0; position < 8; position++) begin
        logic [1:0] slice;
        slice              = head_slice[stream] + 2'(position);
        ready_at[position] = (position < 4) ? ready_one[slice] : ready_two[slice];
        if (position > 0) begin
          covered[position] = covered[position-1];
        end
        covered[position]  = covered[position] & ready_at[position] & (4'(position) < cap);
      end
      run_mask[stream]    = covered & {8{head_valid[stream]}};

      head_run[stream]    = 4'(run_mask[stream][0]) + 4'(run_mask[stream][1]) + 4'(run_mask[stream][2])
                          + 4'(run_mask[stream][3]) + 4'(run_mask[stream][4]) + 4'(run_mask[stream][5])
                          + 4'(run_mask[stream][6]) + 4'(run_mask[stream][7]);
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [1:0] position;
        position                  = 2'(slice) - head_slice[stream];
        slice_take[stream][slice] = 2'(run_mask[stream][3'(position)]) + 2'(run_mask[stream][3'(position) + 3'd4]);
      end
      first_ready[stream] = run_mask[stream][0];
      // The first release of a run of two or more lines takes two lines, so
      // both of their slices must be free of write pressure
      eligible[stream]    = first_ready[stream]
                          & !pressure[head_slice[stream]]
                          & !(run_mask[stream][1] & pressure[head_slice[stream] + 2'd1])
                          & !(hold_valid & (hold_stream == STREAM_W'(stream)));
    end
  end

  // ==========================================================================
  // Run register and release
  // ==========================================================================

  // A decided run waits here until its lines are released: two lines in its
  // first cycle when it has two or more, then one line per cycle. The next
  // run is decided in the cycle of the current run's last release, or in any
  // cycle without a run, when its first lines leave in the same cycle.
  logic                run_valid;
  logic [STREAM_W-1:0] run_stream_q;
  logic [1:0]          run_slice;
  logic [3:0]          run_left;
  logic                run_started;
  logic [3:0]          record_credit;
  logic [2:0]          bus_credit [2];
  logic                even_ok;
  logic                odd_ok;
  logic                run_bus_ok;

  logic [1:0]          run_lines_now;
  logic                run_releases;
  logic                run_ends;
  logic                decide;

  // Each line also needs a place in its own bus's queue
  assign even_ok    = bus_credit[0] != 3'd0;
  assign odd_ok     = bus_credit[1] != 3'd0;
  assign run_bus_ok = (run_lines_now == 2'd2) ? (even_ok & odd_ok) : (run_slice[0] ? odd_ok : even_ok);

  assign run_lines_now = (!run_started & (run_left > 4'd1)) ? 2'd2 : 2'd1;
  assign run_releases  = run_valid
                       & run_bus_ok
                       & !pressure[run_slice]
                       & !((run_lines_now == 2'd2) & pressure[run_slice + 2'd1]);
  assign run_ends      = run_releases & (run_left == 4'(run_lines_now));
  // Each decision takes one of the combiner's run records
  assign decide        = (!run_valid | run_ends) & (record_credit != 4'd0);

  // Round robin from the last winner
  logic [STREAM_W-1:0] last_winner;
  logic                stay_q;
  logic [STREAMS-1:0]  eligible_above;
  logic [STREAMS-1:0]  pick_mask;
  logic [STREAMS-1:0]  winner_one_hot;
  logic [STREAM_W-1:0] winner;
  logic                winner_valid;

  always_comb begin
    logic [STREAMS-1:0] covered;
    for (int stream = 0; stream < STREAMS; stream++) begin
      eligible_above[stream] = eligible[stream]
                             & ((STREAM_W'(stream) > last_winner) | (stay_q & (STREAM_W'(stream) == last_winner)));
    end
    pick_mask = (eligible_above != '0) ? eligible_above : eligible;
    covered   = pick_mask;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    winner_one_hot = pick_mask & ~(covered << 1);
    winner         = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      winner = winner | ({STREAM_W{winner_one_hot[stream]}} & STREAM_W'(stream));
    end
    winner_valid = eligible != '0;
  end

  // Winner's run. The values that follow a decision are formed for every
  // stream ahead of the arbiter, which then only selects.
  logic                decided;
  logic [1:0]          winner_slice;
  logic [3:0]          winner_run;
  logic                winner_two;
  logic [1:0]          winner_first_lines;
  logic [1:0]          winner_slice_after;
  logic [3:0]          winner_run_after;
  logic                winner_ends;
  logic                issue_now;
  logic [STREAMS-1:0]  decided_stream;

  always_comb begin
    winner_slice       = '0;
    winner_run         = '0;
    winner_two         = 1'b0;
    winner_slice_after = '0;
    winner_run_after   = '0;
    winner_ends        = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (winner_one_hot[stream]) begin
        winner_ends        = winner_ends | (head_left[stream] == 7'(head_run[stream]));
        winner_slice       = winner_slice | head_slice[stream];
        winner_run         = winner_run | head_run[stream];
        winner_two         = winner_two | run_mask[stream][1];
        winner_slice_after = winner_slice_after | (head_slice[stream] + (run_mask[stream][1] ? 2'd2 : 2'd1));
        winner_run_after   = winner_run_after | (head_run[stream] - (run_mask[stream][1] ? 4'd2 : 4'd1));
      end
    end
  end

  assign winner_first_lines = winner_two ? 2'd2 : 2'd1;
  assign issue_now          = decided & !run_valid
                            & (winner_two ? (even_ok & odd_ok) : (winner_slice[0] ? odd_ok : even_ok));
  assign decided            = decide & winner_valid;
  assign decided_stream     = winner_one_hot & {STREAMS{decided}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= '0;
      stay_q      <= 1'b0;
    end else if (decided) begin
      last_winner <= winner;
      stay_q      <= !winner_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (decided) begin
      run_valid <= !issue_now | (winner_run_after != 4'd0);
    end else if (run_ends) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      run_stream_q <= winner;
      run_slice    <= issue_now ? winner_slice_after : winner_slice;
      run_left     <= issue_now ? winner_run_after : winner_run;
      run_started  <= issue_now;
    end else if (run_releases) begin
      run_slice    <= run_slice + run_lines_now;
      run_left     <= run_left - 4'(run_lines_now);
      run_started  <= 1'b1;
    end
  end

  // This cycle's release
  logic                release_now;
  logic [STREAM_W-1:0] release_stream_now;
  logic [1:0]          release_slice_now;
  logic [1:0]          release_lines_now;
  logic                second_high;
  logic [1:0]          bus_taken;

  assign release_now        = run_releases | issue_now;
  assign release_stream_now = run_releases ? run_stream_q : winner;
  assign release_slice_now  = run_releases ? run_slice : winner_slice;
  assign release_lines_now  = run_releases ? run_lines_now : winner_first_lines;
  assign second_high        = release_slice_now[1] ^ release_slice_now[0];
  assign bus_taken          = {release_now & (release_slice_now[0] | (release_lines_now == 2'd2)),
                               release_now & (!release_slice_now[0] | (release_lines_now == 2'd2))};

  // Slice bit 0 picks the bus, bit 1 the slice on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_even  <= 1'b0;
      release_odd   <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_even  <= bus_taken[0];
      release_odd   <= bus_taken[1];
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    release_even_slice  <= release_slice_now[0] ? second_high : release_slice_now[1];
    release_odd_slice   <= release_slice_now[0] ? release_slice_now[1] : second_high;
    release_even_stream <= STREAM_FIELD_W'(release_stream_now);
    release_odd_stream  <= STREAM_FIELD_W'(release_stream_now);
    release_two         <= release_lines_now == 2'd2;
    release_first_odd   <= release_slice_now[0];
    release_stream      <= release_stream_now;
  end

  // Combiner queue credits: taken at release, returned as lines leave, one
  // count for each bus's queue. Run records are counted apart, from the
  // decision to the run's last beat.
  always_ff @(posedge clk) begin
    for (int bus = 0; bus < 2; bus++) begin
      if (!rst_n) begin
        bus_credit[bus] <= 3'(BUS_QUEUE_LINES);
      end else begin
        bus_credit[bus] <= bus_credit[bus] + 3'(queue_credit[bus]) - 3'(bus_taken[bus]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_credit <= 4'(RUN_RECORDS);
    end else begin
      record_credit <= record_credit + 4'(record_free) - 4'(decided);
    end
  end

  // Run records
  logic [3:0] decided_run;
  logic       decided_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
    end else begin
      run_start <= decided;
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      run_entry    <= queue_entry[winner][0];
      run_stream   <= winner;
      run_first    <= head_first[winner];
      run_line     <= head_line[winner];
      decided_run  <= winner_run;
      decided_last <= winner_ends;
    end
    run_lines <= decided_run;
    run_last  <= decided_last;
  end

  assign hold_busy = run_valid & (run_stream_q == hold_stream);

  // ==========================================================================
  // Ready and poison counts
  // ==========================================================================

  // A decided run takes all of its lines from the ready counts at once, so a
  // decision in the next cycle sees the stream as it will be. The counts
  // less the run's lines are formed ahead, and the decision only selects.
  // A run takes at most two lines of a slice, so the flags of the new count
  // follow from whether the count with this cycle's event exceeds 0 to 3.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [7:0] counted;
        logic [7:0] taken;
        logic [3:0] above;
        logic [3:0] counted_above;
        logic       hit;
        logic       one_taken;
        logic       two_taken;
        hit      = ready_hit[slice][stream];
        counted  = ready_count[stream][slice] + 8'(hit);
        taken    = counted - 8'(slice_take[stream][slice]);
        above[0] = count_one[stream][slice];
        above[1] = count_two[stream][slice];
        above[2] = (ready_count[stream][slice][7:2] != '0) | (ready_count[stream][slice][1:0] == 2'd3);
        above[3] = ready_count[stream][slice][7:2] != '0;
        counted_above = above | ({above[2:0], 1'b1} & {4{hit}});
        one_taken = slice_take[stream][slice][1] ? counted_above[2]
                  : (slice_take[stream][slice][0] ? counted_above[1] : counted_above[0]);
        two_taken = slice_take[stream][slice][1] ? counted_above[3]
                  : (slice_take[stream][slice][0] ? counted_above[2] : counted_above[1]);
        if (!rst_n) begin
          ready_count[stream][slice] <= '0;
          count_one[stream][slice]   <= 1'b0;
          count_two[stream][slice]   <= 1'b0;
        end else if (decided_stream[stream]) begin
          ready_count[stream][slice] <= taken;
          count_one[stream][slice]   <= one_taken;
          count_two[stream][slice]   <= two_taken;
        end else begin
          ready_count[stream][slice] <= counted;
          count_one[stream][slice]   <= counted_above[0];
          count_two[stream][slice]   <= counted_above[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!rst_n) begin
        poison_count[stream] <= '0;
      end else begin
        poison_count[stream] <= poison_count[stream]
                              + 9'(poison_events[stream])
                              - ((poisoned_stream == STREAM_W'(stream)) ? 9'(poisoned_lines) : 9'd0);
      end
    end
  end

  // ==========================================================================
  // Request fetch from the table
  // ==========================================================================

  // One link read at a time per stream. The read returns the link to the
  // request behind, and a read for the same stream may follow at once,
  // addressed by that link.
  logic                inflight_valid;
  logic [STREAM_W-1:0] inflight_stream;
  logic [ENTRY_W-1:0]  inflight_entry;
  logic [7:0]          inflight_fields;
  logic                inflight_more;
  logic [STREAMS-1:0]  inflight_of;
  logic [STREAMS-1:0]  needs_fetch;
  logic [STREAMS-1:0]  fetch_above;
  logic [STREAMS-1:0]  fetch_mask;
  logic [STREAMS-1:0]  fetch_one_hot;
  logic [STREAM_W-1:0] fetch_pick;
  logic [STREAM_W-1:0] last_fetch;
  logic                fetch_follows;

  always_comb begin
    logic [STREAMS-1:0] covered;
    for (int stream = 0; stream < STREAMS; stream++) begin
      inflight_of[stream] = inflight_valid & (inflight_stream == STREAM_W'(stream));
      needs_fetch[stream] = (chain_count[stream] != 8'd0)
                          & ((3'(queue_count[stream]) + 3'(inflight_of[stream])) < 3'(DEPTH));
      fetch_above[stream] = needs_fetch[stream] & (STREAM_W'(stream) > last_fetch);
    end
    fetch_mask = (fetch_above != '0) ? fetch_above : needs_fetch;
    covered    = fetch_mask;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    fetch_one_hot = fetch_mask & ~(covered << 1);
    fetch_pick    = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      fetch_pick = fetch_pick | ({STREAM_W{fetch_one_hot[stream]}} & STREAM_W'(stream));
    end
  end

  // The stream to read is picked a cycle ahead and checked again in its
  // own cycle, so the read address starts from registers. chain_count
  // through the round robin and the link read into read_link missed setup
  // by up to 92.8 ps in runs R34 and R35. After a grant the pick stays on
  // a stream with more requests in the table, which its link addresses,
  // while the stream's queue leaves room for one more read or no other
  // stream needs one. A stay that fills the queue would leave the next
  // cycle without a read, and the reads must keep pace with one-line runs.
  logic                fetch_armed;
  logic [STREAM_W-1:0] fetch_pick_q;
  logic                fetch_more;
  logic                fetch_room;
  logic                fetch_stays;
  logic [STREAMS-1:0]  needs_other;
  logic [STREAMS-1:0]  other_above;
  logic [STREAMS-1:0]  other_mask;
  logic [STREAMS-1:0]  other_one_hot;
  logic [STREAM_W-1:0] fetch_other;

  always_comb begin
    logic [STREAMS-1:0] covered;
    needs_other = needs_fetch & ~(STREAMS'(1) << fetch_pick_q);
    for (int stream = 0; stream < STREAMS; stream++) begin
      other_above[stream] = needs_other[stream] & (STREAM_W'(stream) > last_fetch);
    end
    other_mask = (other_above != '0) ? other_above : needs_other;
    covered    = other_mask;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    other_one_hot = other_mask & ~(covered << 1);
    fetch_other   = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      fetch_other = fetch_other | ({STREAM_W{other_one_hot[stream]}} & STREAM_W'(stream));
    end
  end

  assign fetch_more  = chain_count[fetch_pick_q] > 8'd1;
  assign fetch_room  = (3'(queue_count[fetch_pick_q]) + 3'(inflight_of[fetch_pick_q])) < 3'(DEPTH - 1);
  assign fetch_stays = fetch_more & (fetch_room | (needs_other == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_armed  <= 1'b0;
      fetch_pick_q <= '0;
    end else if (read_grant) begin
      fetch_armed  <= fetch_stays | (needs_other != '0);
      fetch_pick_q <= fetch_stays ? fetch_pick_q : fetch_other;
    end else begin
      fetch_armed  <= needs_fetch != '0;
      fetch_pick_q <= fetch_pick;
    end
  end

  assign fetch_follows = inflight_of[fetch_pick_q] & inflight_more;
  assign read_request  = fetch_armed & needs_fetch[fetch_pick_q];
  assign read_entry    = fetch_follows ? read_link : fetch_entry[fetch_pick_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
      last_fetch     <= '0;
    end else begin
      inflight_valid <= read_grant;
      if (read_grant) begin
        last_fetch <= fetch_pick_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      inflight_stream <= fetch_pick_q;
      inflight_entry  <= read_entry;
      inflight_fields <= fetch_follows ? read_fields : fetch_fields[fetch_pick_q];
      inflight_more   <= fetch_more;
    end
  end

  // Lines of the request whose link read returns. Each request's first
  // slice and line count less one travel with the link that points to it,
  // or wait in fetch_fields while it heads its stream's chain, so a request
  // that waits in the table is loaded by its link read alone and the
  // table's macros are left to the combiner's header reads, one per run.
  logic [6:0] fetched_lines;
  logic [1:0] fetched_slice;

  assign fetched_lines = 7'(inflight_fields[5:0]) + 7'd1;
  assign fetched_slice = inflight_fields[7:6];

  // ==========================================================================
  // Queue and chain updates
  // ==========================================================================

  logic                append_direct;
  logic                append_chains;
  logic [STREAMS-1:0]  stream_append;
  logic [STREAMS-1:0]  stream_nonempty;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_append[stream]   = append_valid & (append_stream == STREAM_W'(stream));
      stream_nonempty[stream] = head_valid[stream] | (chain_count[stream] != 8'd0) | inflight_of[stream];
    end
  end

  // A request goes straight into the queue when nothing of its stream waits
  // in the table or in flight and the queue has room
  assign append_direct = append_valid
                       & (chain_count[append_stream] == 8'd0)
                       & !inflight_of[append_stream]
                       & (queue_count[append_stream] != 2'(DEPTH));
  assign append_chains = append_valid & !append_direct;

  assign link_write = append_valid & stream_nonempty[append_stream];
  assign link_entry = tail_entry[append_stream];
  assign link_value  = append_entry;
  assign link_fields = {append_slice, 6'(append_lines - 7'd1)};

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic              pop;
      logic              insert;
      logic [ENTRY_W-1:0] insert_entry;
      logic [1:0]        insert_slice;
      logic [6:0]        insert_lines;
      logic [1:0]        kept;
      logic              load;
      logic [1:0]        load_slice;
      logic [6:0]        load_lines;
      logic              granted;

      pop     = decided_stream[stream] & (head_left[stream] == 7'(head_run[stream]));
      granted = read_grant & (fetch_pick_q == STREAM_W'(stream));
      if (stream_append[stream] & append_direct) begin
        insert       = 1'b1;
        insert_entry = append_entry;
        insert_slice = append_slice;
        insert_lines = append_lines;
      end else begin
        insert       = inflight_of[stream] & read_valid;
        insert_entry = inflight_entry;
        insert_slice = fetched_slice;
        insert_lines = fetched_lines;
      end
      kept = queue_count[stream] - 2'(pop);

      if (!rst_n) begin
        queue_count[stream] <= '0;
        chain_count[stream] <= '0;
      end else begin
        queue_count[stream] <= kept + 2'(insert);
        chain_count[stream] <= chain_count[stream]
                             + 8'(stream_append[stream] & append_chains)
                             - 8'(granted);
      end

      // Queue entries shift on a pop, and an insert goes behind the kept ones
      if (pop) begin
        for (int slot = 0; slot < DEPTH - 1; slot++) begin
          queue_entry[stream][slot] <= queue_entry[stream][slot+1];
          queue_slice[stream][slot] <= queue_slice[stream][slot+1];
          queue_lines[stream][slot] <= queue_lines[stream][slot+1];
        end
      end
      if (insert) begin
        queue_entry[stream][kept] <= insert_entry;
        queue_slice[stream][kept] <= insert_slice;
        queue_lines[stream][kept] <= insert_lines;
      end

      // Head state: advanced by a decided run, or loaded for a new head
      load       = (pop & ((queue_count[stream] > 2'd1) | insert)) | ((queue_count[stream] == 2'd0) & insert);
      load_slice = (pop & (queue_count[stream] > 2'd1)) ? queue_slice[stream][1] : insert_slice;
      load_lines = (pop & (queue_count[stream] > 2'd1)) ? queue_lines[stream][1] : insert_lines;
      if (load) begin
        head_slice[stream] <= load_slice;
        head_left[stream]  <= load_lines;
        head_line[stream]  <= '0;
        head_first[stream] <= 1'b1;
      end else if (decided_stream[stream]) begin
        head_slice[stream] <= head_slice[stream] + 2'(head_run[stream]);
        head_left[stream]  <= head_left[stream] - 7'(head_run[stream]);
        head_line[stream]  <= head_line[stream] + 6'(head_run[stream]);
        head_first[stream] <= 1'b0;
      end

      // Chain pointers
      if (stream_append[stream]) begin
        tail_entry[stream] <= append_entry;
      end
      if (stream_append[stream] & append_chains & ((chain_count[stream] - 8'(granted)) == 8'd0)) begin
        fetch_entry[stream]  <= append_entry;
        fetch_fields[stream] <= link_fields;
      end else if (inflight_of[stream] & read_valid & inflight_more) begin
        fetch_entry[stream]  <= read_link;
        fetch_fields[stream] <= read_fields;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_enable) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        // every ready event names a stream that has a count
        assert (!(event_ready[slice] & ({1'b0, event_stream[slice]} >= 6'(STREAMS))));
        // the registered flags follow their counts
        for (int stream = 0; stream < STREAMS; stream++) begin
          assert (count_one[stream][slice] == (ready_count[stream][slice] != 8'd0));
          assert (count_two[stream][slice] == (ready_count[stream][slice] > 8'd1));
        end
        for (int stream = 0; stream < STREAMS; stream++) begin
          // a decided run takes only lines that are counted
          assert (!(decided_stream[stream]
                    & ({1'b0, slice_take[stream][slice]} > 3'(ready_count[stream][slice] != 8'd0) + 3'(ready_count[stream][slice] > 8'd1)
                                                           + 3'(ready_hit[slice][stream]))));
          assert (ready_count[stream][slice] <= 8'(SLICE_LINES));
        end
      end
      // combiner queue credits and run records
      assert (record_credit <= 4'(RUN_RECORDS));
      assert (!(decided & (record_credit == 4'd0)));
      for (int bus = 0; bus < 2; bus++) begin
        assert (bus_credit[bus] <= 3'(BUS_QUEUE_LINES));
        assert (!(bus_taken[bus] & (bus_credit[bus] == 3'd0)));
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        // poisoned lines leave no more often than they became ready
        assert (!((poisoned_stream == STREAM_W'(stream)) & (9'(poisoned_lines) > poison_count[stream] + 9'(poison_events[stream]))));
      end
      // the table read returns with its grant
      assert (read_valid == inflight_valid);
      // a granted read is for a stream with a request in the table and
      // room in its queue, however long ago it was picked
      assert (!(read_grant & (chain_count[fetch_pick_q] == 8'd0)));
      assert (!(read_grant & ((3'(queue_count[fetch_pick_q]) + 3'(inflight_of[fetch_pick_q])) >= 3'(DEPTH))));
    end
  end

endmodule
