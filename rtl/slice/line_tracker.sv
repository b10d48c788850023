// ============================================================================
// line_tracker.sv: line streams, arrival walk and ready events
// ============================================================================

module line_tracker #(
  parameter int SLICE_STREAMS = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       checks_enable,

  input  logic       alloc_valid,
  input  logic [4:0] alloc_stream,
  input  logic [6:0] alloc_line,

  input  logic       lookup_enable,
  input  logic [6:0] lookup_line,
  output logic [4:0] lookup_stream,

  input  logic [1:0]      write_done,
  input  logic [1:0][6:0] write_line,
  input  logic [1:0][4:0] write_stream,
  input  logic [1:0]      write_poisoned,

  output logic [6:0] walk_line,
  input  logic [6:0] walk_next_line,
  input  logic       walk_has_next,

  input  logic       release_valid,
  input  logic [4:0] release_stream,
  input  logic [6:0] release_line,
  input  logic [6:0] poison_line,
  output logic       poison_flag,

  output logic       event_ready,
  output logic [4:0] event_stream,
  output logic       event_poisoned
);

  localparam int LINES = 128;

  // One-hot line select from two predecoded fields; the enable joins the
  // smaller field to keep its fan-out low
  function automatic logic [LINES-1:0] decode_line(input logic [6:0] line, input logic enable);
    logic [7:0]       low;
    logic [15:0]      high;
    logic [LINES-1:0] result;

    for (int value = 0; value < 8; value++) begin
      low[value] = enable & (line[2:0] == 3'(value));
    end
    for (int value = 0; value < 16; value++) begin
      high[value] = line[6:3] == 4'(value);
    end
    for (int index = 0; index < LINES; index++) begin
      result[index] = high[index / 8] & low[index % 8];
    end
    return result;
  endfunction

  // One-hot stream select, built the same way
  function automatic logic [SLICE_STREAMS-1:0] decode_stream(input logic [4:0] stream, input logic enable);
    logic [3:0]               low;
    logic [7:0]               high;
    logic [SLICE_STREAMS-1:0] result;

    for (int value = 0; value < 4; value++) begin
      low[value] = enable & (stream[1:0] == 2'(value));
    end
    for (int value = 0; value < 8; value++) begin
      high[value] = stream[4:2] == 3'(value);
    end
    for (int index = 0; index < SLICE_STREAMS; index++) begin
      result[index] = high[index / 4] & low[index % 4];
    end
    return result;
  endfunction

  // Bit i is set when any bit below i is set
  function automatic logic [SLICE_STREAMS-1:0] any_below(input logic [SLICE_STREAMS-1:0] bits);
    logic [SLICE_STREAMS-1:0] result;

    result = bits << 1;
    for (int shift = 1; shift < SLICE_STREAMS; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // ==========================================================================
  // Tracker macro
  // ==========================================================================

  logic [63:0] tracker_data;
  logic [58:0] tracker_spare_unused;

  regfile_128x64 u_tracker (
    .clk           (clk),
    .read_enable   (lookup_enable),
    .read_address  (lookup_line),
    .read_data     (tracker_data),
    .write_enable  (alloc_valid),
    .write_address (alloc_line),
    .write_data    ({59'd0, alloc_stream})
  );

  assign lookup_stream        = tracker_data[4:0];
  assign tracker_spare_unused = tracker_data[63:5];

  // ==========================================================================
  // Line arrival
  // ==========================================================================

  // The per-line flags take a bank write one cycle late, from the write
  // records, which keeps the late write_done off their 128-way fan-out.
  // Lookups in that cycle add the records themselves. Each half has its own
  // write port, so both halves of a line can be written in one cycle.
  logic [LINES-1:0] half_written [2];
  logic [LINES-1:0] line_arrived;
  logic [LINES-1:0] line_poisoned;
  logic [LINES-1:0] new_line_select;
  logic [LINES-1:0] record_select [2];
  logic [1:0]       record_valid;
  logic [6:0]       record_line [2];
  logic [1:0]       record_poisoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    record_line[0]  <= write_line[0];
    record_line[1]  <= write_line[1];
    record_poisoned <= write_poisoned;
  end

  assign new_line_select  = decode_line(alloc_line, alloc_valid);
  assign record_select[0] = decode_line(record_line[0], record_valid[0]);
  assign record_select[1] = decode_line(record_line[1], record_valid[1]);

  // Each line gets exactly one write of each half, in either order
  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (new_line_select[line]) begin
        half_written[0][line] <= 1'b0;
        half_written[1][line] <= 1'b0;
        line_poisoned[line]   <= 1'b0;
      end else begin
        if (record_select[0][line]) begin
          half_written[0][line] <= 1'b1;
        end
        if (record_select[1][line]) begin
          half_written[1][line] <= 1'b1;
        end
        line_poisoned[line] <= line_poisoned[line]
                             | (record_select[0][line] & record_poisoned[0])
                             | (record_select[1][line] & record_poisoned[1]);
      end
    end
  end

  assign line_arrived = half_written[0] & half_written[1];

  // Lines written now
  // When both halves of one line are written in the same cycle, the half-0
  // port completes it.
  logic [LINES-1:0] write_line_select [2];
  logic [1:0]       write_record_hit  [2];
  logic             same_line;
  logic [1:0]       other_half;
  logic [1:0]       line_complete;
  logic [1:0]       complete_poisoned;

  assign write_line_select[0] = decode_line(write_line[0], 1'b1);
  assign write_line_select[1] = decode_line(write_line[1], 1'b1);
  assign same_line            = write_done[1] & (write_line[1] == write_line[0]);

  for (genvar half = 0; half < 2; half++) begin : g_write
    assign write_record_hit[half][0] = record_valid[0] & (record_line[0] == write_line[half]);
    assign write_record_hit[half][1] = record_valid[1] & (record_line[1] == write_line[half]);
    assign complete_poisoned[half]   = write_poisoned[half]
                                     | (|(write_line_select[half] & line_poisoned))
                                     | (write_record_hit[half][0] & record_poisoned[0])
                                     | (write_record_hit[half][1] & record_poisoned[1])
                                     | (half == 0 && same_line && write_poisoned[1]);
  end

  assign other_half[0]    = (|(write_line_select[0] & half_written[1])) | write_record_hit[0][1] | same_line;
  assign other_half[1]    = (|(write_line_select[1] & half_written[0])) | write_record_hit[1][0];
  assign line_complete[0] = write_done[0] & other_half[0];
  assign line_complete[1] = write_done[1] & other_half[1];

  // Poisoned flag of a line being read out
  assign poison_flag = |(decode_line(poison_line, 1'b1) & line_poisoned);

  // ==========================================================================
  // Arrival walk
  // ==========================================================================

  // Per stream, the walk points at the oldest line without a ready event and
  // keeps the line after it. walk_arrived marks the walk line as complete
  // with its event due.
  logic [6:0]               walk_pointer [SLICE_STREAMS];
  logic [6:0]               walk_next    [SLICE_STREAMS];
  logic [SLICE_STREAMS-1:0] walk_valid;
  logic [SLICE_STREAMS-1:0] walk_next_valid;
  logic [SLICE_STREAMS-1:0] walk_arrived;
  logic [SLICE_STREAMS-1:0] walk_poisoned;
  logic [SLICE_STREAMS-1:0] alloc_select;
  logic [SLICE_STREAMS-1:0] complete_select;
  logic [SLICE_STREAMS-1:0] complete_first;
  logic [SLICE_STREAMS-1:0] complete_second;
  logic [SLICE_STREAMS-1:0] first_stream_select;
  logic [SLICE_STREAMS-1:0] second_stream_select;

  assign alloc_select         = decode_stream(alloc_stream, alloc_valid);
  assign first_stream_select  = decode_stream(write_stream[0], line_complete[0]);
  assign second_stream_select = decode_stream(write_stream[1], line_complete[1]);

  // A walk line completes on at most one port
  always_comb begin
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      complete_first[stream]  = first_stream_select[stream] & walk_valid[stream]
                              & (walk_pointer[stream] == write_line[0]);
      complete_second[stream] = second_stream_select[stream] & walk_valid[stream]
                              & (walk_pointer[stream] == write_line[1]);
      complete_select[stream] = complete_first[stream] | complete_second[stream];
    end
  end

  // Event selection, round robin from the stream after the last one served
  logic [SLICE_STREAMS-1:0] priority_mask;
  logic [SLICE_STREAMS-1:0] masked_requests;
  logic [SLICE_STREAMS-1:0] masked_winner;
  logic [SLICE_STREAMS-1:0] first_winner;
  logic [SLICE_STREAMS-1:0] winner;
  logic                     pick;
  logic [4:0]               winner_stream;
  logic                     winner_poisoned;

  assign masked_requests = walk_arrived & priority_mask;
  assign masked_winner   = masked_requests & ~any_below(masked_requests);
  assign first_winner    = walk_arrived & ~any_below(walk_arrived);
  assign winner          = (|masked_requests) ? masked_winner : first_winner;
  assign pick            = |walk_arrived;

  always_comb begin
    winner_stream   = '0;
    winner_poisoned = 1'b0;
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      winner_stream   = winner_stream | ({5{winner[stream]}} & 5'(stream));
      winner_poisoned = winner_poisoned | (winner[stream] & walk_poisoned[stream]);
    end
  end

  // Walk advance, one cycle after the event: the walk moves to its next line.
  // In the cycle after that (the check) that line's arrival and successor are
  // looked up. A line completing in the check cycle is caught as a normal
  // completion, and a line appended in it is taken from the port.
  logic [SLICE_STREAMS-1:0] advance_select;
  logic [6:0]               successor;
  logic                     successor_valid;
  logic [SLICE_STREAMS-1:0] check_select;
  logic [6:0]               check_line;
  logic [LINES-1:0]         check_line_select;
  logic [1:0]               check_record_hit;
  logic [1:0]               check_written;
  logic                     check_arrived;
  logic                     check_poisoned;

  always_comb begin
    successor       = '0;
    successor_valid = 1'b0;
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      successor       = successor | ({7{advance_select[stream]}} & walk_next[stream]);
      successor_valid = successor_valid | (advance_select[stream] & walk_next_valid[stream]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_select <= '0;
    end else begin
      check_select <= advance_select & {SLICE_STREAMS{successor_valid}};
    end
  end

  always_ff @(posedge clk) begin
    check_line <= successor;
  end

  assign walk_line         = check_line;
  assign check_line_select = decode_line(check_line, 1'b1);
  assign check_record_hit[0] = record_valid[0] & (record_line[0] == check_line);
  assign check_record_hit[1] = record_valid[1] & (record_line[1] == check_line);
  assign check_written[0]    = (|(check_line_select & half_written[0])) | check_record_hit[0];
  assign check_written[1]    = (|(check_line_select & half_written[1])) | check_record_hit[1];
  assign check_arrived       = check_written[0] & check_written[1];
  assign check_poisoned      = (|(check_line_select & line_poisoned))
                             | (check_record_hit[0] & record_poisoned[0])
                             | (check_record_hit[1] & record_poisoned[1]);

  // A stream sees at most one of event, advance and check in a cycle, and a
  // completion only outside the advance. An append can come with any of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid      <= '0;
      walk_next_valid <= '0;
      walk_arrived    <= '0;
    end else begin
      for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
        if (check_select[stream]) begin
          walk_arrived[stream] <= check_arrived | complete_select[stream];
        end else if (complete_select[stream]) begin
          walk_arrived[stream] <= 1'b1;
        end else if (winner[stream]) begin
          walk_arrived[stream] <= 1'b0;
        end

        if (advance_select[stream] & !successor_valid & !alloc_select[stream]) begin
          walk_valid[stream] <= 1'b0;
        end else if (alloc_select[stream]) begin
          walk_valid[stream] <= 1'b1;
        end

        if (check_select[stream]) begin
          walk_next_valid[stream] <= walk_has_next | alloc_select[stream];
        end else if (advance_select[stream] & !successor_valid) begin
          walk_next_valid[stream] <= 1'b0;
        end else if (alloc_select[stream]) begin
          walk_next_valid[stream] <= walk_valid[stream];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      if (advance_select[stream] & successor_valid) begin
        walk_pointer[stream] <= successor;
      end else if (alloc_select[stream] & (!walk_valid[stream] | advance_select[stream])) begin
        walk_pointer[stream] <= alloc_line;
      end

      if (check_select[stream]) begin
        walk_next[stream] <= walk_has_next ? walk_next_line : alloc_line;
      end else if (alloc_select[stream] & !walk_next_valid[stream]) begin
        walk_next[stream] <= alloc_line;
      end

      if (check_select[stream] & !complete_select[stream]) begin
        walk_poisoned[stream] <= check_poisoned;
      end else if (complete_select[stream]) begin
        walk_poisoned[stream] <= complete_first[stream] ? complete_poisoned[0] : complete_poisoned[1];
      end
    end
  end

  // ==========================================================================
  // Ready event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask  <= '0;
      advance_select <= '0;
      event_ready    <= 1'b0;
      event_stream   <= '0;
      event_poisoned <= 1'b0;
    end else begin
      advance_select <= winner;
      event_ready    <= pick;
      event_stream   <= winner_stream;
      event_poisoned <= winner_poisoned;
      if (pick) begin
        priority_mask <= any_below(winner);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_enable) begin
      // release of a line that is not complete
      assert (!(release_valid & !line_arrived[release_line]));
      // release of a line whose ready event has not gone out
      assert (!(release_valid & walk_valid[release_stream] & !advance_select[release_stream]
                & (walk_pointer[release_stream] == release_line)));
      // second write of one half of a line
      assert (!(write_done[0] & (half_written[0][write_line[0]] | write_record_hit[0][0])));
      assert (!(write_done[1] & (half_written[1][write_line[1]] | write_record_hit[1][1])));
    end
  end

endmodule
