// ============================================================================
// credit_pool.sv: buffer credits, queue slots and table-entry limits
// ============================================================================

module credit_pool
  import rsc_pkg::*;
#(
  parameter int STREAMS  = 16,
  parameter int STREAM_W = $clog2(STREAMS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      checks_enable,

  // Register file
  input  logic [STREAMS*8-1:0]      entry_limit,
  input  logic                      config_write,
  input  logic [STREAM_W-1:0]       config_stream,
  input  logic [6:0]                config_reserve,
  output logic                      config_done,
  output logic                      hold_valid,
  output logic [STREAM_W-1:0]       hold_stream,
  input  logic                      hold_busy,

  // Cuts, from the fetch command register
  input  logic [SLICES-1:0]         fetch_valid,
  input  logic [STREAM_W-1:0]       fetch_stream,
  input  logic [STREAMS-1:0]        fetch_stream_hot,

  // Table entries
  input  logic                      admit,
  input  logic                      admit_address,
  input  logic [STREAM_W-1:0]       admit_stream,
  input  logic                      parked_free,
  input  logic [STREAM_W-1:0]       parked_free_stream,
  input  logic                      primary_free,
  input  logic [STREAM_W-1:0]       primary_stream,

  // Releases, from the release command register
  input  logic                      release_even,
  input  logic                      release_even_slice,
  input  logic [STREAM_W-1:0]       release_even_stream,
  input  logic                      release_odd,
  input  logic                      release_odd_slice,
  input  logic [STREAM_W-1:0]       release_odd_stream,

  input  logic [EVENT_W-1:0]        event_bus,

  output logic [STREAMS*SLICES-1:0] line_allow,
  output logic [SLICES-1:0]         slot_allow,
  output logic [STREAMS-1:0]        limit_allow,
  output logic [STREAMS-1:0]        limit_allow_two,
  output logic                      limit_allow_all
);

  localparam logic [6:0] RESERVE_RESET = 7'd2;
  localparam int         SPARE_W     = 13;

  // A released line's credit is counted back this many cycles after its
  // release command is on the command bus. The slice frees the line's
  // index one cycle after that, so a cut allowed by the credit reaches the
  // slice's allocation after the free.
  localparam int RETURN_STAGES = 2;

  // ==========================================================================
  // Events of the cycle
  // ==========================================================================

  // Allocations of the cut registered in the previous cycle
  logic [STREAM_W-1:0] cut_stream;
  logic [STREAMS-1:0]  cut_stream_hot;
  logic [SLICES-1:0]   cut;

  assign cut_stream     = fetch_stream;
  assign cut_stream_hot = fetch_stream_hot;
  assign cut            = fetch_valid;

  // Returns: the release command delayed, one line per slice at most
  logic [SLICES-1:0]   return_line [RETURN_STAGES];
  logic [STREAM_W-1:0] return_stream_of [RETURN_STAGES][SLICES];
  logic [SLICES-1:0]   release_line;
  logic [STREAM_W-1:0] release_stream_of [SLICES];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice[0]) begin
        release_line[slice]      = release_odd & (release_odd_slice == slice[1]);
        release_stream_of[slice] = release_odd_stream;
      end else begin
        release_line[slice]      = release_even & (release_even_slice == slice[1]);
        release_stream_of[slice] = release_even_stream;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RETURN_STAGES; stage++) begin
        return_line[stage] <= '0;
      end
    end else begin
      return_line[0] <= release_line;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        return_line[stage] <= return_line[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_stream_of[0] <= release_stream_of;
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      return_stream_of[stage] <= return_stream_of[stage-1];
    end
  end

  logic [SLICES-1:0]   returned;
  logic [STREAM_W-1:0] returned_stream [SLICES];

  assign returned        = return_line[RETURN_STAGES-1];
  assign returned_stream = return_stream_of[RETURN_STAGES-1];

  // ==========================================================================
  // Reservations and held lines
  // ==========================================================================

  // Per stream and slice the pool keeps the headroom R - held rather than
  // the held count, so the reservation tests are sign checks. It keeps its
  // own copy of each reservation, changed only while the stream is held
  // quiet (see the reservation change below). With R up to 127 and held up
  // to 128 the headroom fits in 8 signed bits. Its sign tests are registered
  // from the next headroom, so a line grant needs no comparator.
  localparam int HEADROOM_W = 8;

  logic [6:0]                   reserve   [STREAMS];
  logic signed [HEADROOM_W-1:0] headroom      [STREAMS][SLICES];
  logic signed [HEADROOM_W-1:0] headroom_next [STREAMS][SLICES];
  logic [STREAMS-1:0]           below     [SLICES];
  logic [STREAMS-1:0]           below_two [SLICES];
  logic [STREAMS-1:0]           at_share  [SLICES];
  logic [STREAMS-1:0]           allocates [SLICES];
  logic [STREAMS-1:0]           returns   [SLICES];
  logic [STREAMS-1:0]           step_up;
  logic [STREAMS-1:0]           step_down;
  logic                         config_raise;
  logic                         config_lower;
  logic                         config_apply;
  logic [STREAM_W-1:0]          config_target;
  logic [6:0]                   reserve_new;
  logic [6:0]                   reserve_now;
  logic                         shared_open_next;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        allocates[slice][stream] = cut[slice] & cut_stream_hot[stream];
        returns[slice][stream]   = returned[slice] & (returned_stream[slice] == STREAM_W'(stream));
      end
      step_up[stream]   = config_raise & (config_target == STREAM_W'(stream));
      step_down[stream] = config_lower & (config_target == STREAM_W'(stream));
    end
  end

  // A reservation step moves the quiet stream's headroom by one, like a
  // return or an allocation, so one adder serves all three
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        headroom_next[stream][slice] = headroom[stream][slice];
        if ((allocates[slice][stream] | step_down[stream]) ^ (returns[slice][stream] | step_up[stream])) begin
          headroom_next[stream][slice] = headroom[stream][slice]
                                       + {{(HEADROOM_W-1){allocates[slice][stream] | step_down[stream]}}, 1'b1};
        end
      end
    end
  end

  // held < R, held + 1 < R and held <= R
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!rst_n) begin
          headroom[stream][slice]  <= signed'(HEADROOM_W'(RESERVE_RESET));
          below[slice][stream]     <= RESERVE_RESET > 7'd0;
          below_two[slice][stream] <= RESERVE_RESET > 7'd1;
          at_share[slice][stream]  <= 1'b1;
        end else begin
          headroom[stream][slice]  <= headroom_next[stream][slice];
          below[slice][stream]     <= headroom_next[stream][slice] > signed'(HEADROOM_W'(0));
          below_two[slice][stream] <= headroom_next[stream][slice] > signed'(HEADROOM_W'(1));
          at_share[slice][stream]  <= headroom_next[stream][slice] >= signed'(HEADROOM_W'(0));
        end
      end
    end
  end

  // ==========================================================================
  // Free and spare lines
  // ==========================================================================

  // spare[k] = free[k] - U[k], with U[k] the sum over every stream of
  // max(0, R - held) in slice k. A stream at or above its reservation has no
  // unused share of its own, so the shared-pool test free[k] > U over the
  // other streams reduces to spare[k] > 0.
  logic [7:0]                 free       [SLICES];
  logic [7:0]                 free_next  [SLICES];
  logic signed [SPARE_W-1:0]  spare      [SLICES];
  logic signed [SPARE_W-1:0]  spare_next [SLICES];
  logic [SLICES-1:0]          free_one;
  logic [SLICES-1:0]          free_two;
  logic [SLICES-1:0]          spare_one;
  logic [SLICES-1:0]          shared_one;
  logic [SLICES-1:0]          shared_two;
  logic [SLICES-1:0]          reserved_cut;
  logic [SLICES-1:0]          restoring_return;
  logic [SLICES-1:0]          same_stream;
  logic [SLICES-1:0]          unused_gained;
  logic [SLICES-1:0]          unused_lost;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      same_stream[slice]      = cut[slice] & returned[slice] & (cut_stream == returned_stream[slice]);
      reserved_cut[slice]     = (below[slice] & cut_stream_hot) != '0;
      // A return meeting an allocation of its own stream counts after it
      restoring_return[slice] = same_stream[slice] ? below[slice][cut_stream]
                                                   : at_share[slice][returned_stream[slice]];
      // A step of R changes U by one while the headroom is at least 0
      // before a raise, or above 0 before a lowering
      unused_gained[slice]    = config_raise & at_share[slice][config_target];
      unused_lost[slice]      = config_lower & below[slice][config_target];
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      free_next[slice]  = free[slice] - 8'(cut[slice]) + 8'(returned[slice]);
      spare_next[slice] = spare[slice]
                        - SPARE_W'(cut[slice] & !reserved_cut[slice])
                        + SPARE_W'(returned[slice] & !restoring_return[slice])
                        - SPARE_W'(unused_gained[slice])
                        + SPARE_W'(unused_lost[slice]);
    end
  end

  // Free and spare tests registered from the next counts, as the headroom's.
  // The shared-pool tests are closed during a reservation change's steps
  // and while a raise is owed (see the reservation change below).
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        free[slice]       <= 8'(SLICE_LINES);
        spare[slice]      <= signed'(SPARE_W'(SLICE_LINES - STREAMS * int'(RESERVE_RESET)));
        free_one[slice]   <= SLICE_LINES > 0;
        free_two[slice]   <= SLICE_LINES > 1;
        spare_one[slice]  <= SLICE_LINES - STREAMS * int'(RESERVE_RESET) > 0;
        shared_one[slice] <= SLICE_LINES - STREAMS * int'(RESERVE_RESET) > 0;
        shared_two[slice] <= SLICE_LINES - STREAMS * int'(RESERVE_RESET) > 1;
      end else begin
        free[slice]       <= free_next[slice];
        spare[slice]      <= spare_next[slice];
        free_one[slice]   <= free_next[slice] != 8'd0;
        free_two[slice]   <= free_next[slice] > 8'd1;
        spare_one[slice]  <= spare_next[slice] > signed'(SPARE_W'(0));
        shared_one[slice] <= (spare_next[slice] > signed'(SPARE_W'(0))) & shared_open_next;
        shared_two[slice] <= (spare_next[slice] > signed'(SPARE_W'(1))) & shared_open_next;
      end
    end
  end

  // ==========================================================================
  // Line grants
  // ==========================================================================

  // The cut registered last cycle is not yet in the counts, so the grant is
  // taken as if it were: one line less in its slice, one more held line of
  // its stream, and one unit of spare less if it came from the shared
  // pool. Returns not yet counted only make the grant stricter.
  logic [SLICES-1:0] free_ok;
  logic [SLICES-1:0] shared_ok;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      free_ok[slice]   = cut[slice] ? free_two[slice] : free_one[slice];
      shared_ok[slice] = (cut[slice] & !reserved_cut[slice]) ? shared_two[slice] : shared_one[slice];
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        line_allow[SLICES*stream + slice] = free_ok[slice]
                                          & (((cut[slice] & cut_stream_hot[stream]) ? below_two[slice][stream]
                                                                                   : below[slice][stream])
                                             | shared_ok[slice])
                                          & !(hold_valid & (hold_stream == STREAM_W'(stream)));
      end
    end
  end

  // ==========================================================================
  // Fabric request queue slots
  // ==========================================================================

  logic [3:0]        slots [SLICES];
  logic [SLICES-1:0] slot_freed;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slot_freed[slice] = event_bus[EVENT_FIELD_W*slice + EV_SLOT_FREED];
      slot_allow[slice] = cut[slice] ? (slots[slice] > 4'd1) : (slots[slice] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        slots[slice] <= 4'(FABRIC_SLOTS);
      end else begin
        slots[slice] <= slots[slice] - 4'(cut[slice]) + 4'(slot_freed[slice]);
      end
    end
  end

  // ==========================================================================
  // Table-entry limits
  // ==========================================================================

  // The flags are registered from the next count, so rp_req_ready needs
  // only a mux of registers. A request in the port register is not yet in
  // the count, and may take two entries, so a request of its stream needs
  // room for three.
  logic [8:0]        used      [STREAMS];
  logic [8:0]        used_next [STREAMS];
  logic signed [9:0] room      [STREAMS];
  logic              all_two;

  always_comb begin
    all_two = 1'b1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [8:0] limit;
      limit             = (entry_limit[8*stream +: 8] == 8'd0) ? 9'd1 : {1'b0, entry_limit[8*stream +: 8]};
      used_next[stream] = used[stream]
                        + ((admit & (admit_stream == STREAM_W'(stream))) ? 9'(2'd1 + 2'(admit_address)) : 9'd0)
                        - 9'(parked_free & (parked_free_stream == STREAM_W'(stream)))
                        - 9'(primary_free & (primary_stream == STREAM_W'(stream)));
      room[stream]      = signed'({1'b0, limit}) - signed'({1'b0, used_next[stream]});
      all_two           = all_two & (room[stream] > 10'sd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!rst_n) begin
        used[stream]            <= '0;
        limit_allow[stream]     <= 1'b0;
        limit_allow_two[stream] <= 1'b0;
      end else begin
        used[stream]            <= used_next[stream];
        limit_allow[stream]     <= room[stream] > 10'sd0;
        limit_allow_two[stream] <= room[stream] > 10'sd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_allow_all <= 1'b0;
    end else begin
      limit_allow_all <= all_two;
    end
  end

  // ==========================================================================
  // Reservation change
  // ==========================================================================

  // A new reservation changes every slice's spare by the change of the
  // stream's unused share, which depends on its held lines. The stream is
  // held quiet while R moves one step a cycle towards its new value: no cut
  // (its grants are withheld), no new run in the scoreboard, and no return
  // once its last run has been released and the return stages have
  // drained.
  //
  // A raise step uses up a spare line in every slice where the stream's
  // unused share grows, so it is taken only while each of those slices has
  // one, and spare never falls below zero. A write is acknowledged when its
  // steps stop, and the rest of a raise is owed. A fill then takes the owed
  // stream through the same hold and steps whenever its next step is
  // backed. Shared lines are not granted while a raise is owed, nor from
  // the second drain cycle to the end of a change, so that no grant counts
  // on a spare line that a step takes.
  typedef enum logic [2:0] {
    CONFIG_IDLE,
    CONFIG_HOLD,
    CONFIG_DRAIN,
    CONFIG_STEP,
    CONFIG_APPLY
  } config_state_t;

  config_state_t       config_state;
  logic [2:0]          drain_count;
  logic                config_stepping;
  logic                write_round;
  logic                write_waiting;
  logic                write_start;
  logic [STREAM_W-1:0] write_stream;
  logic [6:0]          write_reserve;
  logic [STREAM_W-1:0] start_stream;
  logic [6:0]          start_reserve;
  logic [6:0]          goal [STREAMS];
  logic [STREAMS-1:0]  owed;
  logic [STREAMS-1:0]  owed_next;
  logic [STREAMS-1:0]  fill_ready;
  logic                fill_found;
  logic [STREAM_W-1:0] fill_stream;
  logic [SLICES-1:0]   step_backed;

  // No shared cut lands in a step cycle, because the shared tests close in
  // the second drain cycle, so the registered spare test needs no cut term
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      step_backed[slice] = spare_one[slice] | !at_share[slice][config_target];
    end
  end

  assign config_stepping = config_state == CONFIG_STEP;
  assign config_raise    = config_stepping & (reserve_now < reserve_new) & (&step_backed);
  assign config_lower    = config_stepping & (reserve_now > reserve_new);
  assign config_apply    = config_state == CONFIG_APPLY;

  // Owed raises, and the lowest stream whose next step is backed
  always_comb begin
    fill_found  = 1'b0;
    fill_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      owed_next[stream]  = (config_apply & (config_target == STREAM_W'(stream))) ? (reserve_now != reserve_new)
                                                                              : owed[stream];
      fill_ready[stream] = owed[stream];
      for (int slice = 0; slice < SLICES; slice++) begin
        fill_ready[stream] = fill_ready[stream] & (spare_one[slice] | !at_share[slice][stream]);
      end
      if (fill_ready[stream]) begin
        fill_found  = 1'b1;
        fill_stream = STREAM_W'(stream);
      end
    end
  end

  assign shared_open_next = !((config_state == CONFIG_DRAIN) | config_stepping) & !(|owed_next);

  // A write performed during a fill waits for it
  assign write_start   = config_write | write_waiting;
  assign start_stream  = write_waiting ? write_stream : config_stream;
  assign start_reserve = write_waiting ? write_reserve : config_reserve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else if (config_write & (config_state != CONFIG_IDLE)) begin
      write_waiting <= 1'b1;
    end else if (config_state == CONFIG_IDLE) begin
      write_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      write_stream  <= config_stream;
      write_reserve <= config_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_state <= CONFIG_IDLE;
      config_done  <= 1'b0;
      drain_count  <= '0;
      write_round  <= 1'b0;
    end else begin
      config_done <= 1'b0;
      case (config_state)
        CONFIG_IDLE: begin
          if (write_start | fill_found) begin
            config_state <= CONFIG_HOLD;
            write_round  <= write_start;
          end
        end
        CONFIG_HOLD: begin
          drain_count <= 3'(RETURN_STAGES + 1);
          if (!hold_busy) begin
            config_state <= CONFIG_DRAIN;
          end
        end
        CONFIG_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            config_state <= CONFIG_STEP;
          end
        end
        CONFIG_STEP: begin
          if (!config_raise & !config_lower) begin
            config_state <= CONFIG_APPLY;
          end
        end
        CONFIG_APPLY: begin
          config_state <= CONFIG_IDLE;
          config_done  <= write_round;
        end
        default: begin
          config_state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((config_state == CONFIG_IDLE) & (write_start | fill_found)) begin
      config_target <= write_start ? start_stream : fill_stream;
      reserve_new   <= write_start ? start_reserve : goal[fill_stream];
    end
  end

  always_ff @(posedge clk) begin
    if (config_state == CONFIG_DRAIN) begin
      reserve_now <= reserve[config_target];
    end else if (config_raise) begin
      reserve_now <= reserve_now + 7'd1;
    end else if (config_lower) begin
      reserve_now <= reserve_now - 7'd1;
    end
  end

  // R as the headroom counts it, and the written R that an owed raise moves to
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!rst_n) begin
        reserve[stream] <= RESERVE_RESET;
        goal[stream]    <= RESERVE_RESET;
        owed[stream]    <= 1'b0;
      end else begin
        owed[stream] <= owed_next[stream];
        if (config_apply & (config_target == STREAM_W'(stream))) begin
          reserve[stream] <= reserve_now;
          goal[stream]    <= reserve_new;
        end
      end
    end
  end

  assign hold_valid  = config_state != CONFIG_IDLE;
  assign hold_stream = config_target;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The reservation that the headroom counts from, which moves in steps
  // during a change, and the spare count from its definition
  logic [6:0]                reserve_counted [STREAMS];
  logic signed [SPARE_W-1:0] spare_defined   [SLICES];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      spare_defined[slice] = signed'(SPARE_W'(free[slice]));
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (headroom[stream][slice] > signed'(HEADROOM_W'(0))) begin
          spare_defined[slice] = spare_defined[slice] - SPARE_W'(headroom[stream][slice]);
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      reserve_counted[stream] = ((config_stepping | config_apply) & (config_target == STREAM_W'(stream))) ? reserve_now
                                                                                                      : reserve[stream];
    end
  end

  always @(posedge clk) begin
    if (checks_enable) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        // allocation from an empty free list, or more free lines than exist
        assert (!(cut[slice] & (free[slice] == 8'd0) & !returned[slice]));
        assert (free[slice] <= 8'(SLICE_LINES));
        // the decoded stream of a cut agrees with its number
        assert (!cut[slice] | (cut_stream_hot == (STREAMS'(1) << cut_stream)));
        // spare lines follow free - U
        assert (spare[slice] == spare_defined[slice]);
        // free lines cover every unused reservation
        assert (spare[slice] >= signed'(SPARE_W'(0)));
        // no shared cut in a step cycle
        assert (!config_stepping | !(cut[slice] & !reserved_cut[slice]));
        // registered tests follow their counts
        assert (free_one[slice] == (free[slice] != 8'd0));
        assert (free_two[slice] == (free[slice] > 8'd1));
        assert (spare_one[slice] == (spare[slice] > signed'(SPARE_W'(0))));
        assert (!shared_one[slice] | spare_one[slice]);
        assert (shared_two[slice] == (shared_one[slice] & (spare[slice] > signed'(SPARE_W'(1)))));
        // slot count under- and overflow
        assert (!(cut[slice] & (slots[slice] == 4'd0) & !slot_freed[slice]));
        assert (slots[slice] <= 4'(FABRIC_SLOTS));
        for (int stream = 0; stream < STREAMS; stream++) begin
          // held count under- and overflow: 0 <= R - headroom <= 128
          assert (!(returns[slice][stream] & !allocates[slice][stream]
                    & (headroom[stream][slice] == signed'(HEADROOM_W'(reserve_counted[stream])))));
          assert ((signed'(10'(reserve_counted[stream])) - 10'(headroom[stream][slice])) <= 10'sd128);
          assert (below[slice][stream] == (headroom[stream][slice] > signed'(HEADROOM_W'(0))));
          assert (below_two[slice][stream] == (headroom[stream][slice] > signed'(HEADROOM_W'(1))));
          assert (at_share[slice][stream] == (headroom[stream][slice] >= signed'(HEADROOM_W'(0))));
        end
        // a quiet stream has no cut or return while its reservation changes
        assert (!(config_stepping | config_apply)
                | !((cut[slice] & (cut_stream == config_target)) | (returned[slice] & (returned_stream[slice] == config_target))));
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        // table entries of a stream under- and overflow
        assert (used[stream] <= 9'(TABLE_ENTRIES));
      end
    end
  end

endmodule
