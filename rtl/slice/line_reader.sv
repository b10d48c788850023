// ============================================================================
// line_reader.sv: release command, bank read and line output
// ============================================================================

module line_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        slice_id,

  input  logic              cmd_even_valid,
  input  logic              cmd_even_slice,
  input  logic [4:0]        cmd_even_stream,
  input  logic              cmd_odd_valid,
  input  logic              cmd_odd_slice,
  input  logic [4:0]        cmd_odd_stream,

  output logic              release_valid,
  output logic [4:0]        release_stream,
  input  logic [6:0]        release_line,
  output logic [6:0]        poison_line,
  input  logic              poison_flag,

  output logic              read_valid,
  output logic [6:0]        read_line,
  input  logic [1:0][511:0] bank_data,

  output logic [513:0]      line_out
);

  // ==========================================================================
  // Release command
  // ==========================================================================

  logic       even_valid_q;
  logic       even_slice_q;
  logic [4:0] even_stream_q;
  logic       odd_valid_q;
  logic       odd_slice_q;
  logic [4:0] odd_stream_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid_q <= 1'b0;
      odd_valid_q  <= 1'b0;
    end else begin
      even_valid_q <= cmd_even_valid;
      odd_valid_q  <= cmd_odd_valid;
    end
  end

  always_ff @(posedge clk) begin
    even_slice_q  <= cmd_even_slice;
    even_stream_q <= cmd_even_stream;
    odd_slice_q   <= cmd_odd_slice;
    odd_stream_q  <= cmd_odd_stream;
  end

  // Slice bit 0 picks the bus, and the command's slice bit names slice bit 1
  logic even_selects;
  logic odd_selects;

  assign even_selects   = even_valid_q & (even_slice_q == slice_id[1]);
  assign odd_selects    = odd_valid_q & (odd_slice_q == slice_id[1]);
  assign release_valid  = slice_id[0] ? odd_selects : even_selects;
  assign release_stream = slice_id[0] ? odd_stream_q : even_stream_q;

  // ==========================================================================
  // Bank read
  // ==========================================================================

  logic       read_pending;
  logic [6:0] read_line_q;

  assign read_valid = release_valid;
  assign read_line  = release_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  // The poisoned flag is looked up in the cycle after the read
  always_ff @(posedge clk) begin
    read_line_q <= read_line;
  end

  assign poison_line = read_line_q;

  // ==========================================================================
  // Line output register
  // ==========================================================================

  logic         line_valid;
  logic         line_poisoned;
  logic [511:0] line_data;
  logic [511:0] bank_select;
  logic         line_load;
  logic         line_clock;

  // Loads for a returning read and once more to return to zero. It also
  // loads throughout reset, so the bus starts at zero without a reset on the data.
  assign line_load   = read_pending | line_valid | !rst_n;
  assign bank_select = {512{read_line_q[0]}};

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= {512{read_pending}} & ((bank_data[1] & bank_select) | (bank_data[0] & ~bank_select));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid    <= 1'b0;
      line_poisoned <= 1'b0;
    end else begin
      line_valid    <= read_pending;
      line_poisoned <= read_pending & poison_flag;
    end
  end

  assign line_out = {line_poisoned, line_valid, line_data};

endmodule
