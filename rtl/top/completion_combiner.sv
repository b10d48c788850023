// ============================================================================
// completion_combiner.sv: line queue, realignment and completion output
// ============================================================================

module completion_combiner
  import rsc_pkg::*;
#(
  parameter int STREAMS  = 16,
  parameter int STREAM_W = $clog2(STREAMS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  checks_enable,
  input  logic                  scan_en,

  // Line buses from slice 0
  input  logic [LINE_BUS_W-1:0] line_even,
  input  logic [LINE_BUS_W-1:0] line_odd,

  // Release record, one cycle after the decision
  input  logic                  release_valid,
  input  logic                  release_two,
  input  logic                  release_first_odd,
  input  logic [STREAM_W-1:0]   release_stream,

  // Run start, one cycle after the decision
  input  logic                  run_start,
  input  logic [ENTRY_W-1:0]    run_entry,
  input  logic [STREAM_W-1:0]   run_stream,
  input  logic                  run_first,
  input  logic [5:0]            run_line,

  // Run length, two cycles after the decision
  input  logic [3:0]            run_lines,
  input  logic                  run_last,

  // Request table read
  output logic                  table_read,
  output logic [ENTRY_W-1:0]    table_entry,
  input  logic                  table_grant,
  input  logic                  table_valid,
  input  logic [63:0]           table_data,

  input  logic [15:0]           completer_id,

  // Root port completion
  output logic                  rp_cpl_valid,
  input  logic                  rp_cpl_ready,
  output logic                  rp_cpl_sop,
  output logic                  rp_cpl_eop,
  output logic [HDR_W-1:0]      rp_cpl_hdr,
  output logic [LINE_BITS-1:0]  rp_cpl_data,

  // Returns to the scoreboard and the request table
  output logic [1:0]            queue_credit,
  output logic                  record_free,
  output logic [1:0]            poisoned_lines,
  output logic [STREAM_W-1:0]   poisoned_stream,
  output logic                  primary_free,
  output logic [ENTRY_W-1:0]    primary_entry,
  output logic [STREAM_W-1:0]   primary_stream
);

  localparam int RUNS  = RUN_RECORDS;
  localparam int DEPTH = BUS_QUEUE_LINES;

  // ==========================================================================
  // Landing schedule
  // ==========================================================================

  // A released line is on its bus LINE_RETURN_CYCLES after the release
  // record. The landing flags are registered, so the bus reaches the queue
  // entries with no logic in front of them.
  logic [1:0]          schedule_bus    [LINE_RETURN_CYCLES];
  logic [STREAM_W-1:0] schedule_stream [LINE_RETURN_CYCLES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LINE_RETURN_CYCLES; stage++) begin
        schedule_bus[stage] <= '0;
      end
    end else begin
      schedule_bus[0] <= {release_valid & (release_first_odd | release_two),
                          release_valid & (!release_first_odd | release_two)};
      for (int stage = 1; stage < LINE_RETURN_CYCLES; stage++) begin
        schedule_bus[stage] <= schedule_bus[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    schedule_stream[0] <= release_stream;
    for (int stage = 1; stage < LINE_RETURN_CYCLES; stage++) begin
      schedule_stream[stage] <= schedule_stream[stage-1];
    end
  end

  logic [1:0]          land_bus;
  logic [STREAM_W-1:0] land_stream;

  assign land_bus    = schedule_bus[LINE_RETURN_CYCLES-1];
  assign land_stream = schedule_stream[LINE_RETURN_CYCLES-1];

  // ==========================================================================
  // Line queues
  // ==========================================================================

  // Queue 0 takes the even bus and queue 1 the odd bus. Each is a ring of
  // DEPTH entries with one-hot pointers, and releases and landings on a bus
  // keep their order, so a queue's head is its bus's oldest line.
  logic [LINE_BUS_W-1:0] bus_line  [2];
  logic [1:0]            line_free;
  logic [DEPTH-1:0]      write_slot [2];
  logic [DEPTH-1:0]      read_slot  [2];
  logic [DEPTH-1:0]      slot_valid [2];
  logic [LINE_BITS-1:0]  head_data  [2];
  logic [1:0]            head_poisoned;
  logic [1:0]            head_valid;

  assign bus_line[0] = line_even;
  assign bus_line[1] = line_odd;

  for (genvar bus = 0; bus < 2; bus++) begin : g_bus
    logic [LINE_BITS-1:0] slot_data     [DEPTH];
    logic [DEPTH-1:0]     slot_poisoned;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic                 slot_clock;
      logic [LINE_BITS-1:0] data_q;
      logic                 poisoned_q;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (land_bus[bus] & write_slot[bus][slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        data_q     <= bus_line[bus][LINE_BITS-1:0];
        poisoned_q <= bus_line[bus][LB_POISONED];
      end

      assign slot_data[slot]     = data_q;
      assign slot_poisoned[slot] = poisoned_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot[bus] <= DEPTH'(1);
        read_slot[bus]  <= DEPTH'(1);
        slot_valid[bus] <= '0;
      end else begin
        if (land_bus[bus]) begin
          write_slot[bus] <= {write_slot[bus][DEPTH-2:0], write_slot[bus][DEPTH-1]};
        end
        if (line_free[bus]) begin
          read_slot[bus] <= {read_slot[bus][DEPTH-2:0], read_slot[bus][DEPTH-1]};
        end
        slot_valid[bus] <= (slot_valid[bus] & ~({DEPTH{line_free[bus]}} & read_slot[bus]))
                         | ({DEPTH{land_bus[bus]}} & write_slot[bus]);
      end
    end

    always_comb begin
      head_data[bus] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        head_data[bus] = head_data[bus] | ({LINE_BITS{read_slot[bus][slot]}} & slot_data[slot]);
      end
    end

    assign head_poisoned[bus] = (slot_poisoned & read_slot[bus]) != '0;
    assign head_valid[bus]    = (slot_valid[bus] & read_slot[bus]) != '0;
  end

  // Poisoned lines reported to the scoreboard as they land
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poisoned_lines <= '0;
    end else begin
      poisoned_lines <= 2'(land_bus[0] & line_even[LB_POISONED]) + 2'(land_bus[1] & line_odd[LB_POISONED]);
    end
  end

  always_ff @(posedge clk) begin
    poisoned_stream <= land_stream;
  end

  // ==========================================================================
  // Run fields
  // ==========================================================================

  // Read stage: the table read is issued with the run start
  logic [QUEUE_INDEX_W-1:0] run_push_pointer;
  logic                     read_stage_valid;
  logic [QUEUE_INDEX_W-1:0] read_stage_index;
  logic [ENTRY_W-1:0]       read_stage_entry;
  logic [STREAM_W-1:0]      read_stage_stream;
  logic                     read_stage_first;
  logic [5:0]               read_stage_line;

  assign table_read  = run_start;
  assign table_entry = run_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_push_pointer <= '0;
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= run_start;
      if (run_start) begin
        run_push_pointer <= run_push_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      read_stage_index  <= run_push_pointer;
      read_stage_entry  <= run_entry;
      read_stage_stream <= run_stream;
      read_stage_first  <= run_first;
      read_stage_line   <= run_line;
    end
  end

  // Compute stage: table data and run length registered
  logic                     compute_valid;
  logic [QUEUE_INDEX_W-1:0] compute_index;
  logic [ENTRY_W-1:0]       compute_entry;
  logic [STREAM_W-1:0]      compute_stream;
  logic                     compute_first;
  logic [5:0]               compute_line;
  logic [3:0]               compute_lines;
  logic                     compute_last;
  logic [63:0]              compute_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_valid) begin
      compute_index  <= read_stage_index;
      compute_entry  <= read_stage_entry;
      compute_stream <= read_stage_stream;
      compute_first  <= read_stage_first;
      compute_line   <= read_stage_line;
      compute_lines  <= run_lines;
      compute_last   <= run_last;
      compute_fields <= table_data;
    end
  end

  // Completion fields
  logic [9:0]  length;
  logic [10:0] length_dws;
  logic [3:0]  offset;
  logic [1:0]  first_trim;
  logic [1:0]  last_trim;
  logic        zero_length;
  logic [10:0] remaining_dws;
  logic [7:0]  payload;
  logic [11:0] byte_count;
  logic [6:0]  lower_address;
  logic [3:0]  rotation;
  logic        first_odd;
  logic        first_needs_next;

  assign length      = compute_fields[HDR_LENGTH_LSB +: HDR_LENGTH_W];
  assign length_dws  = (length == '0) ? 11'd1024 : {1'b0, length};
  assign offset      = compute_fields[PRIMARY_ADDRESS_LSB +: 4];
  assign first_trim  = compute_fields[PRIMARY_FIRST_TRIM_LSB +: 2];
  assign last_trim   = compute_fields[PRIMARY_LAST_TRIM_LSB +: 2];
  assign zero_length = (length == 10'd1) & (first_trim == 2'd3) & (last_trim == 2'd3);
  assign rotation    = compute_first ? offset : 4'd0;

  // Address bit 6 of the run's first line picks its bus
  assign first_odd   = compute_fields[PRIMARY_ADDRESS_LSB + 4] ^ compute_line[0];

  // DWs from the completion's first DW to the request's end
  assign remaining_dws = compute_first ? length_dws
                                       : 11'(offset) + length_dws - {1'b0, compute_line, 4'd0};
  assign payload       = compute_last ? remaining_dws[7:0]
                                      : {compute_lines, 4'd0} - 8'(rotation);
  // 4096 bytes wraps to 0, as the header codes it
  assign byte_count    = zero_length ? 12'd1
                                     : 12'({remaining_dws, 2'd0} - 13'(compute_first ? first_trim : 2'd0) - 13'(last_trim));
  assign lower_address = compute_first ? {compute_fields[PRIMARY_ADDRESS_LSB +: 5], zero_length ? 2'd0 : first_trim}
                                       : {first_odd, 6'd0};

  // Whether the run's first beat takes data from the next line
  assign first_needs_next = (rotation != 4'd0) & ({1'b0, payload} > (9'd16 - 9'(rotation)));

  // ==========================================================================
  // Run queue
  // ==========================================================================

  localparam int IDENTITY_W = HDR_IDENTITY_W - HDR_LENGTH_W;

  logic [IDENTITY_W-1:0]  run_identity      [RUNS];
  logic [7:0]             run_payload       [RUNS];
  logic [3:0]             run_rotation      [RUNS];
  logic [11:0]            run_byte_count    [RUNS];
  logic [6:0]             run_lower_address [RUNS];
  logic [ENTRY_W-1:0]     run_free_entry    [RUNS];
  logic [STREAM_W-1:0]    run_free_stream   [RUNS];
  logic [RUNS-1:0]        run_frees;
  logic [RUNS-1:0]        run_odd;
  logic [RUNS-1:0]        run_needs_next;
  logic [RUNS-1:0]        run_ready;
  logic [RUNS-1:0]        run_done;

  for (genvar run = 0; run < RUNS; run++) begin : g_run
    logic run_clock;

    clock_gate u_run_gate (
      .clk         (clk),
      .enable      (compute_valid & (compute_index == 3'(run))),
      .test_enable (scan_en),
      .gated_clk   (run_clock)
    );

    logic [IDENTITY_W-1:0] identity_q;
    logic [7:0]            payload_q;
    logic [3:0]            rotation_q;
    logic [11:0]           byte_count_q;
    logic [6:0]            lower_address_q;
    logic [ENTRY_W-1:0]    entry_q;
    logic [STREAM_W-1:0]   stream_q;
    logic                  frees_q;
    logic                  odd_q;
    logic                  needs_next_q;

    always_ff @(posedge run_clock) begin
      identity_q      <= compute_fields[HDR_LENGTH_W +: IDENTITY_W];
      payload_q       <= payload;
      rotation_q      <= rotation;
      byte_count_q    <= byte_count;
      lower_address_q <= lower_address;
      entry_q         <= compute_entry;
      stream_q        <= compute_stream;
      frees_q         <= compute_last;
      odd_q           <= first_odd;
      needs_next_q    <= first_needs_next;
    end

    assign run_identity[run]      = identity_q;
    assign run_payload[run]       = payload_q;
    assign run_rotation[run]      = rotation_q;
    assign run_byte_count[run]    = byte_count_q;
    assign run_lower_address[run] = lower_address_q;
    assign run_free_entry[run]    = entry_q;
    assign run_free_stream[run]   = stream_q;
    assign run_frees[run]         = frees_q;
    assign run_odd[run]           = odd_q;
    assign run_needs_next[run]    = needs_next_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_ready <= '0;
    end else begin
      for (int run = 0; run < RUNS; run++) begin
        if (compute_valid & (compute_index == 3'(run))) begin
          run_ready[run] <= 1'b1;
        end else if (run_done[run]) begin
          run_ready[run] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Beat engine
  // ==========================================================================

  // The beat's current line is the head of its bus's queue. The run's next
  // line lies on the other bus, and every older line there has left, so it
  // is the head of the other queue.
  logic [QUEUE_INDEX_W-1:0] run_pointer;
  logic [RUNS-1:0]          run_select;
  logic                     started;
  logic                     needs_next_q;
  logic [7:0]               left_after;
  logic                     current_odd_q;
  logic                     current_odd;
  logic [7:0]               left_q;
  logic [7:0]               left;
  logic [3:0]               beat_rotation;
  logic                     needs_next;
  logic                     lines_present;
  logic                     beat_ready;
  logic                     last_beat;
  logic                     output_free;
  logic                     load;
  logic                     beat_poisoned;
  logic                     free_next;

  // The output gates' enable reads the run records through a one-hot copy
  // of the pointer, and a beat's need of the next line is registered,
  // because the gates are clocked about 200 ps ahead of the output registers.
  assign left          = started ? left_q : run_payload[run_pointer];
  assign current_odd   = started ? current_odd_q : ((run_odd & run_select) != '0);
  assign beat_rotation = run_rotation[run_pointer];
  assign needs_next    = started ? needs_next_q : ((run_needs_next & run_select) != '0);
  assign lines_present = head_valid[current_odd] & (!needs_next | head_valid[!current_odd]);
  assign beat_ready    = ((run_ready & run_select) != '0) & lines_present;
  assign last_beat     = left <= 8'd16;
  assign output_free   = !rp_cpl_valid | rp_cpl_ready;
  assign load          = beat_ready & output_free;
  assign beat_poisoned = head_poisoned[current_odd] | (needs_next & head_poisoned[!current_odd]);

  // A beat frees its current line, and the last beat of a run also the next
  // line when it takes data from it
  assign free_next = load & last_beat & needs_next;

  assign line_free[0] = (load & !current_odd) | free_next;
  assign line_free[1] = (load & current_odd) | free_next;

  always_comb begin
    run_done = '0;
    for (int run = 0; run < RUNS; run++) begin
      if (load & last_beat & (run_pointer == 3'(run))) begin
        run_done[run] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_pointer <= '0;
      run_select  <= RUNS'(1);
      started     <= 1'b0;
    end else if (load) begin
      if (last_beat) begin
        run_pointer <= run_pointer + 3'd1;
        run_select  <= {run_select[RUNS-2:0], run_select[RUNS-1]};
        started     <= 1'b0;
      end else begin
        started     <= 1'b1;
      end
    end
  end

  assign left_after = left - 8'd16;

  always_ff @(posedge clk) begin
    if (load) begin
      left_q        <= left_after;
      current_odd_q <= !current_odd;
      needs_next_q  <= (beat_rotation != 4'd0) & ({1'b0, left_after} > (9'd16 - 9'(beat_rotation)));
    end
  end

  // Freed lines go back to the scoreboard in the same cycle, one credit per
  // bus, which keeps the credit loop at six cycles
  assign queue_credit = line_free;
  assign record_free  = load & last_beat;

  // ==========================================================================
  // Realignment
  // ==========================================================================

  // DW p of the beat's source comes from the current line at and above the
  // rotation and from the next line below it. Rotating that by the DW
  // offset packs the payload from DW 0.
  logic [LINE_BITS-1:0] source;
  logic [LINE_BITS-1:0] beat_data;

  always_comb begin
    for (int dw = 0; dw < LINE_DWS; dw++) begin
      if (current_odd ^ (dw < 32'(beat_rotation))) begin
        source[32*dw +: 32] = head_data[1][32*dw +: 32];
      end else begin
        source[32*dw +: 32] = head_data[0][32*dw +: 32];
      end
    end
  end

  logic [LINE_BITS-1:0] rotated_1;
  logic [LINE_BITS-1:0] rotated_2;
  logic [LINE_BITS-1:0] rotated_4;

  assign rotated_1 = beat_rotation[0] ? {source[31:0], source[LINE_BITS-1:32]} : source;
  assign rotated_2 = beat_rotation[1] ? {rotated_1[63:0], rotated_1[LINE_BITS-1:64]} : rotated_1;
  assign rotated_4 = beat_rotation[2] ? {rotated_2[127:0], rotated_2[LINE_BITS-1:128]} : rotated_2;
  assign beat_data = beat_rotation[3] ? {rotated_4[255:0], rotated_4[LINE_BITS-1:256]} : rotated_4;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [CPL_USED_W-1:0] header;
  logic [CPL_USED_W-1:0] header_q;
  logic [LINE_BITS-1:0]  data_q;
  logic                  data_clock;
  logic                  header_clock;

  always_comb begin
    header = '0;
    header[CPL_LENGTH_LSB +: HDR_LENGTH_W]               = 10'(run_payload[run_pointer]);
    header[HDR_LENGTH_W +: IDENTITY_W]                   = run_identity[run_pointer];
    header[CPL_POISONED]                                 = beat_poisoned;
    header[CPL_STATUS_LSB +: 3]                          = 3'b000;
    header[CPL_BYTE_COUNT_LSB +: CPL_BYTE_COUNT_W]       = run_byte_count[run_pointer];
    header[CPL_LOWER_ADDRESS_LSB +: CPL_LOWER_ADDRESS_W] = run_lower_address[run_pointer];
    header[CPL_COMPLETER_LSB +: 16]                      = completer_id;
  end

  // The gates open on a ready beat, not on a load: rp_cpl_ready arrives late
  // in the cycle (its 400 ps input budget) and a gate over 600 registers is
  // clocked ahead of them by its own subtree, which left the enable path no
  // time. The port's ready selects the registers' hold path instead, as the
  // data input of an ordinary register. The registers load in the same
  // cycles as before: load = beat_ready & output_free.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (beat_ready & !started),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge data_clock) begin
    if (output_free) begin
      data_q <= beat_data;
    end
  end

  always_ff @(posedge header_clock) begin
    if (output_free) begin
      header_q <= header;
    end
  end

  // The primary entry is freed when the last beat of its request is accepted
  logic               free_pending;
  logic [ENTRY_W-1:0] free_entry_q;
  logic [STREAM_W-1:0] free_stream_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_cpl_valid <= 1'b0;
      rp_cpl_sop   <= 1'b0;
      rp_cpl_eop   <= 1'b0;
      free_pending <= 1'b0;
    end else if (output_free) begin
      rp_cpl_valid <= beat_ready;
      rp_cpl_sop   <= beat_ready & !started;
      rp_cpl_eop   <= beat_ready & last_beat;
      free_pending <= beat_ready & last_beat & run_frees[run_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (load & last_beat) begin
      free_entry_q  <= run_free_entry[run_pointer];
      free_stream_q <= run_free_stream[run_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primary_free <= 1'b0;
    end else begin
      primary_free <= rp_cpl_valid & rp_cpl_ready & free_pending;
    end
  end

  always_ff @(posedge clk) begin
    primary_entry  <= free_entry_q;
    primary_stream <= free_stream_q;
  end

  assign rp_cpl_hdr  = {{(HDR_W-CPL_USED_W){1'b0}}, header_q};
  assign rp_cpl_data = data_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [1:0] bus_valid;

  assign bus_valid = {line_odd[LB_VALID], line_even[LB_VALID]};

  always @(posedge clk) begin
    if (checks_enable) begin
      // every released line returns on its own bus, and no other line does
      assert (bus_valid == land_bus);
      // queue overflow: a line lands in an occupied entry
      for (int bus = 0; bus < 2; bus++) begin
        assert (!(land_bus[bus] & ((slot_valid[bus] & write_slot[bus]) != '0)));
        assert (!(line_free[bus] & !head_valid[bus]));
      end
      // run queue overflow
      assert (!(compute_valid & run_ready[compute_index] & !run_done[compute_index]));
      // the run's table read is never refused
      assert (!(table_read & !table_grant));
      assert (table_valid == read_stage_valid);
      // a poisoned line outside the first beat of its completion
      assert (!(load & started & beat_poisoned));
      // the one-hot pointer and the registered line test follow their sources
      assert (run_select == (RUNS'(1) << run_pointer));
      assert (!run_ready[run_pointer]
              | (needs_next == ((beat_rotation != 4'd0) & ({1'b0, left} > (9'd16 - 9'(beat_rotation))))));
    end
  end

endmodule
