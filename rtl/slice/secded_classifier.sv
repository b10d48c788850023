// ============================================================================
// secded_classifier.sv: Hsiao (72,64) syndrome classification
// ============================================================================

module secded_classifier (
  input  logic [7:0] syndrome,
  output logic       corrected,
  output logic       uncorrectable
);

  // Every weight-3 value is a data column, and so are the first eight
  // weight-5 values in ascending order
  function automatic logic [63:0] weight_five_columns();
    logic [63:0] columns;
    int          weight;
    int          count;

    columns = '0;
    count   = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + ((value >> position) & 1);
      end
      if (weight == 5 && count < 8) begin
        columns[8*count +: 8] = 8'(value);
        count                 = count + 1;
      end
    end
    return columns;
  endfunction

  localparam logic [63:0] WEIGHT_FIVE = weight_five_columns();

  // ==========================================================================
  // Syndrome weight
  // ==========================================================================

  logic [3:0] weight;
  logic       weight_five_column;

  always_comb begin
    weight = '0;
    for (int position = 0; position < 8; position++) begin
      weight = weight + 4'(syndrome[position]);
    end
  end

  always_comb begin
    weight_five_column = 1'b0;
    for (int column = 0; column < 8; column++) begin
      weight_five_column = weight_five_column | (syndrome == WEIGHT_FIVE[8*column +: 8]);
    end
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  // Weight one is a check bit error, and the data is good
  assign corrected     = (weight == 4'd1) | (weight == 4'd3) | weight_five_column;
  assign uncorrectable = (weight != 4'd0) & !corrected;

endmodule
