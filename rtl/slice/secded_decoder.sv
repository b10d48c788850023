// ============================================================================
// secded_decoder.sv: Hsiao (72,64) syndrome and data correction
// ============================================================================

module secded_decoder (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome,
  output logic [63:0] corrected_data
);

  // ==========================================================================
  // Check matrix
  // ==========================================================================

  // Data bit j takes the j-th weight-3 value (j < 56) or the (j-56)-th
  // weight-5 value (j >= 56), each in ascending numeric order. Column j sits
  // at bits [8j+7:8j].
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    int           weight;
    int           weight_three_count;
    int           weight_five_count;

    columns            = '0;
    weight_three_count = 0;
    weight_five_count  = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + ((value >> position) & 1);
      end
      if (weight == 3) begin
        columns[8*weight_three_count +: 8] = 8'(value);
        weight_three_count                 = weight_three_count + 1;
      end
      if (weight == 5 && weight_five_count < 8) begin
        columns[8*(56 + weight_five_count) +: 8] = 8'(value);
        weight_five_count                        = weight_five_count + 1;
      end
    end
    return columns;
  endfunction

  // Row i, at bits [64i+63:64i], marks the data bits whose column has bit i set
  function automatic logic [511:0] hsiao_rows(input logic [511:0] columns);
    logic [511:0] rows;

    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 64; column++) begin
        rows[64*row + column] = columns[8*column + row];
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();
  localparam logic [511:0] ROWS    = hsiao_rows(COLUMNS);

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  logic [63:0] flip;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = check[row] ^ (^(data & ROWS[64*row +: 64]));
    end
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  always_comb begin
    for (int column = 0; column < 64; column++) begin
      flip[column] = syndrome == COLUMNS[8*column +: 8];
    end
  end

  assign corrected_data = data ^ flip;

endmodule
