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

  output logic         write_valid,
  output logic [6:0]   write_line,
  output logic         write_half,
  output logic [255:0] write_data,
  output logic         write_poisoned,
  output logic [4:0]   write_stream,
  input  logic         write_done,

  output logic         write_pressure,
  output logic [1:0]   corrected_words
);

  // Every received half-line waits here until its bank write. One that meets
  // no bank read is written in the cycle after it enters and does not count
  // as waiting. Write pressure is on the event bus in the first cycle t with
  // the waiting count at the threshold. The top captures it at the end of t
  // and decides in t+1, and its release command is captured here at the end
  // of t+2, so the bank read in t+3 is the first to respect it. The reads in
  // t, t+1 and t+2 can each hold back one more write: at most 2 + 3 = 5
  // half-lines wait, and the one that enters behind them makes 6 entries.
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

  // Entry pointers are one-hot, so the head multiplexers need no decoding
  function automatic logic [STAGING_DEPTH-1:0] following(input logic [STAGING_DEPTH-1:0] pointer);
    return {pointer[STAGING_DEPTH-2:0], pointer[STAGING_DEPTH-1]};
  endfunction

  logic [6:0]               entry_line     [STAGING_DEPTH];
  logic                     entry_half     [STAGING_DEPTH];
  logic [255:0]             entry_data     [STAGING_DEPTH];
  logic                     entry_poisoned [STAGING_DEPTH];
  logic [4:0]               entry_stream   [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] entry_load;
  logic [STAGING_DEPTH-1:0] entry_new;
  logic [STAGING_DEPTH-1:0] write_pointer;
  logic [STAGING_DEPTH-1:0] read_pointer;
  logic [2:0]               queue_count;
  logic [2:0]               waiting_count;

  assign entry_load = write_pointer & {STAGING_DEPTH{response_valid}};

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

  // Queue head
  // Line and half of the head have a register of their own, because the
  // tracker's lookups and the bank select hang on them
  logic [STAGING_DEPTH-1:0] read_pointer_following;
  logic [7:0]               head_stay;
  logic [7:0]               head_advance;
  logic [7:0]               stored_stay;
  logic [7:0]               stored_advance;
  logic                     head_new;
  logic                     stored_poisoned;
  logic [4:0]               stored_stream;

  assign read_pointer_following = following(read_pointer);

  always_comb begin
    stored_stay     = '0;
    stored_advance  = '0;
    write_data      = '0;
    stored_poisoned = 1'b0;
    stored_stream   = '0;
    for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
      stored_stay     = stored_stay | ({8{read_pointer[entry]}} & {entry_half[entry], entry_line[entry]});
      stored_advance  = stored_advance
                      | ({8{read_pointer_following[entry]}} & {entry_half[entry], entry_line[entry]});
      write_data      = write_data | ({256{read_pointer[entry]}} & entry_data[entry]);
      stored_poisoned = stored_poisoned | (read_pointer[entry] & entry_poisoned[entry]);
      stored_stream   = stored_stream | ({5{read_pointer[entry]}} & entry_stream[entry]);
    end
  end

  assign head_stay    = (|(entry_load & read_pointer)) ? {response_half, response_line}
                                                       : stored_stay;
  assign head_advance = (|(entry_load & read_pointer_following)) ? {response_half, response_line}
                                                                 : stored_advance;

  always_ff @(posedge clk) begin
    {write_half, write_line} <= write_done ? head_advance : head_stay;
  end

  assign head_new       = |(entry_new & read_pointer);
  assign write_valid    = queue_count != 3'd0;
  assign write_poisoned = head_new ? arrival_poisoned : stored_poisoned;
  assign write_stream   = head_new ? lookup_stream : stored_stream;

  // Queue count and write pressure
  assign waiting_count = queue_count - 3'(write_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count    <= '0;
      write_pointer  <= STAGING_DEPTH'(1);
      read_pointer   <= STAGING_DEPTH'(1);
      entry_new      <= '0;
      write_pressure <= 1'b0;
    end else begin
      queue_count    <= waiting_count + 3'(response_valid);
      entry_new      <= entry_load;
      write_pressure <= waiting_count >= 3'(PRESSURE_THRESHOLD);
      if (response_valid) begin
        write_pointer <= following(write_pointer);
      end
      if (write_done) begin
        read_pointer <= read_pointer_following;
      end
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
      assert (!(response_valid & !write_done & (queue_count == 3'(STAGING_DEPTH))));
    end
  end

endmodule
