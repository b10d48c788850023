// ============================================================================
// response_port.sv: fabric response correction and write staging
// ============================================================================

module response_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_enable,
  input  logic         scan_en,
  input  logic         fab_active,

  input  logic         fab_rsp_valid,
  input  logic [6:0]   fab_rsp_tag,
  input  logic         fab_rsp_half,
  input  logic [287:0] fab_rsp_data,

  output logic         lookup_enable,
  output logic [6:0]   lookup_line,
  input  logic [4:0]   lookup_stream,

  output logic [1:0]        write_valid,
  output logic [1:0][6:0]   write_line,
  output logic [1:0][255:0] write_data,
  output logic [1:0]        write_poisoned,
  output logic [1:0][4:0]   write_stream,
  input  logic [1:0]        write_done,

  output logic         write_pressure,
  output logic [1:0]   corrected_words
);

  // Every received half-line waits here until its bank write. A cycle
  // without a bank read writes at least one waiting half-line, and a half-line
  // that meets no bank read is written in the cycle after it enters, so it
  // does not count as waiting. Write pressure is on the event bus in the
  // first cycle t with the waiting count at the threshold. The top captures
  // it at the end of t and decides in t+1, and its release command is
  // captured here at the end of t+2, so the bank read in t+3 is the first to
  // respect it. The reads in t, t+1 and t+2 can each hold back one more
  // write: at most 2 + 3 = 5 half-lines wait, and the one that enters behind
  // them makes 6 entries.
  localparam int PRESSURE_THRESHOLD = 2;
  localparam int STAGING_DEPTH      = 6;

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic         response_valid;
  logic [6:0]   response_line;
  logic         response_half;
  logic [287:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fab_rsp_valid & fab_active;
    end
  end

  // Loaded every cycle, because an enable taken from the port would eat into its input budget
  always_ff @(posedge clk) begin
    response_line <= fab_rsp_tag;
    response_half <= fab_rsp_half;
    response_data <= fab_rsp_data;
  end

  // Stream of the line from the tracker, ready one cycle later
  assign lookup_enable = response_valid;
  assign lookup_line   = response_line;

  // ==========================================================================
  // Error correction
  // ==========================================================================

  logic [255:0] corrected_data;
  logic [31:0]  syndromes;
  logic [31:0]  syndromes_q;

  for (genvar word = 0; word < 4; word++) begin : g_decoder
    secded_decoder u_decoder (
      .data           (response_data[64*word +: 64]),
      .check          (response_data[256 + 8*word +: 8]),
      .syndrome       (syndromes[8*word +: 8]),
      .corrected_data (corrected_data[64*word +: 64])
    );
  end

  // Classified one cycle later, when the half-line is already in the queue
  always_ff @(posedge clk) begin
    syndromes_q <= syndromes;
  end

  logic [3:0] word_corrected;
  logic [3:0] word_uncorrectable;
  logic [2:0] corrected_sum;
  logic       arrival_poisoned;

  for (genvar word = 0; word < 4; word++) begin : g_classifier
    secded_classifier u_classifier (
      .syndrome      (syndromes_q[8*word +: 8]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  assign corrected_sum    = 3'(word_corrected[0]) + 3'(word_corrected[1])
                          + 3'(word_corrected[2]) + 3'(word_corrected[3]);
  assign arrival_poisoned = |word_uncorrectable;

  // ==========================================================================
  // Staging queue
  // ==========================================================================

  // Entries leave out of order. In each cycle the oldest waiting half 0 goes
  // to the half-0 macros and the oldest half 1 to the half-1 macros, so the
  // queue can drain twice as fast as the fabric fills it.
  // An arrival takes the lowest free entry. In a full queue it takes the entry
  // that is written in the same cycle, which the depth bound guarantees.
  logic [6:0]               entry_line     [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] entry_half;
  logic [255:0]             entry_data     [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] entry_poisoned;
  logic [4:0]               entry_stream   [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] entry_elder    [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] entry_valid;
  logic [STAGING_DEPTH-1:0] entry_load;
  logic [STAGING_DEPTH-1:0] entry_new;
  logic [STAGING_DEPTH-1:0] free_pointer;
  logic [STAGING_DEPTH-1:0] reuse_entry;
  logic                     queue_full;
  logic [2:0]               queue_count;
  logic [2:0]               waiting_count;

  // Bit i is set when any bit below i is set
  function automatic logic [STAGING_DEPTH-1:0] any_below(input logic [STAGING_DEPTH-1:0] bits);
    logic [STAGING_DEPTH-1:0] result;

    result = bits << 1;
    for (int shift = 1; shift < STAGING_DEPTH; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // Selected entry of each half, one-hot and registered
  logic [STAGING_DEPTH-1:0] selected [2];

  assign queue_full  = free_pointer == '0;
  assign reuse_entry = (selected[0] & {STAGING_DEPTH{write_done[0]}})
                     | (selected[1] & {STAGING_DEPTH{write_done[1] & !write_done[0]}});
  assign entry_load  = {STAGING_DEPTH{response_valid}}
                     & (free_pointer | (reuse_entry & {STAGING_DEPTH{queue_full}}));

  for (genvar entry = 0; entry < STAGING_DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [6:0]   line_q;
    logic         half_q;
    logic [255:0] data_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line_q <= response_line;
      half_q <= response_half;
      data_q <= corrected_data;
    end

    assign entry_line[entry] = line_q;
    assign entry_half[entry] = half_q;
    assign entry_data[entry] = data_q;
  end

  // Stream and error flag of an entry follow one cycle after its data
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
      if (entry_new[entry]) begin
        entry_stream[entry]   <= lookup_stream;
        entry_poisoned[entry] <= arrival_poisoned;
      end
    end
  end

  // Age order
  // Bit j of entry_elder[i] is set when entry j arrived before entry i. Bits
  // of free entries are stale and are masked wherever the order is used.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
      if (entry_load[entry]) begin
        entry_elder[entry] <= ~(STAGING_DEPTH'(1) << entry);
      end else begin
        entry_elder[entry] <= entry_elder[entry] & ~entry_load;
      end
    end
  end

  // Entry valid and free pointer
  logic [STAGING_DEPTH-1:0] valid_next;
  logic [STAGING_DEPTH-1:0] free_next;

  assign valid_next = (entry_valid & ~(selected[0] & {STAGING_DEPTH{write_done[0]}})
                                   & ~(selected[1] & {STAGING_DEPTH{write_done[1]}}))
                    | entry_load;
  assign free_next  = ~valid_next & ~(any_below(~valid_next));

  // Selection of each half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [STAGING_DEPTH-1:0] members;
    logic [STAGING_DEPTH-1:0] remaining;
    logic [STAGING_DEPTH-1:0] second;
    logic [STAGING_DEPTH-1:0] arriving;
    logic [STAGING_DEPTH-1:0] stay;
    logic [STAGING_DEPTH-1:0] advance;
    logic [6:0]               stay_line;
    logic [6:0]               advance_line;
    logic [255:0]             data;
    logic                     poisoned;
    logic [4:0]               stream;
    logic                     selected_new;

    assign members   = entry_valid & (half == 1 ? entry_half : ~entry_half);
    assign remaining = members & ~selected[half];
    assign arriving  = entry_load & {STAGING_DEPTH{response_half == 1'(half)}};

    always_comb begin
      for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
        second[entry] = remaining[entry] & !(|(remaining & entry_elder[entry]));
      end
    end

    assign stay    = (|selected[half]) ? selected[half] : arriving;
    assign advance = (|remaining) ? second : arriving;

    always_comb begin
      stay_line    = '0;
      advance_line = '0;
      data         = '0;
      poisoned     = 1'b0;
      stream       = '0;
      for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
        stay_line    = stay_line | ({7{stay[entry]}} & entry_line[entry]);
        advance_line = advance_line | ({7{advance[entry]}} & entry_line[entry]);
        data         = data | ({256{selected[half][entry]}} & entry_data[entry]);
        poisoned     = poisoned | (selected[half][entry] & entry_poisoned[entry]);
        stream       = stream | ({5{selected[half][entry]}} & entry_stream[entry]);
      end
    end

    // The selected line has a register of its own, because the tracker's
    // lookups and the bank select hang on it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        selected[half] <= '0;
      end else begin
        selected[half] <= write_done[half] ? advance : stay;
      end
    end

    always_ff @(posedge clk) begin
      if (write_done[half]) begin
        write_line[half] <= (|(advance & entry_load)) ? response_line : advance_line;
      end else begin
        write_line[half] <= (|(stay & entry_load)) ? response_line : stay_line;
      end
    end

    assign selected_new         = |(entry_new & selected[half]);
    assign write_valid[half]    = |selected[half];
    assign write_data[half]     = data;
    assign write_poisoned[half] = selected_new ? arrival_poisoned : poisoned;
    assign write_stream[half]   = selected_new ? lookup_stream : stream;
  end

  // Queue count and write pressure
  assign waiting_count = queue_count - 3'(write_done[0]) - 3'(write_done[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count    <= '0;
      entry_valid    <= '0;
      free_pointer   <= STAGING_DEPTH'(1);
      entry_new      <= '0;
      write_pressure <= 1'b0;
    end else begin
      queue_count    <= waiting_count + 3'(response_valid);
      entry_valid    <= valid_next;
      free_pointer   <= free_next;
      entry_new      <= entry_load;
      write_pressure <= waiting_count >= 3'(PRESSURE_THRESHOLD);
    end
  end

  // Corrected word count of the newest half-line, capped at three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_words <= 2'd0;
    end else if (entry_new == '0) begin
      corrected_words <= 2'd0;
    end else if (corrected_sum[2]) begin
      corrected_words <= 2'd3;
    end else begin
      corrected_words <= corrected_sum[1:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_enable) begin
      // staging queue overflow
      assert (!(response_valid & queue_full & (write_done == 2'b00)));
      // count and entries disagree
      assert (queue_count == 3'($countones(entry_valid)));
    end
  end

endmodule
