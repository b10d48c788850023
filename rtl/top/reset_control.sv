// ============================================================================
// reset_control.sv: reset synchronizers and reset pipeline
// ============================================================================

module reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,

  output logic       core_rst_n,
  output logic       port_enable,
  output logic [3:0] slice_rst_n,
  output logic       register_rst_n,
  output logic       checks_enable
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_synchronized_n;

  reset_synchronizer u_core_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_synchronized_n)
  );

  reset_synchronizer u_register_synchronizer (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (register_rst_n)
  );

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  // Two stages after the synchronizer. The last stage has one register per
  // slice and one for the top, so every partition and the top leave reset in
  // the same cycle from a register placed near them.
  logic       pipeline_stage;
  logic [3:0] slice_stage;
  logic       core_stage;

  always_ff @(posedge clk) begin
    pipeline_stage <= core_synchronized_n;
    slice_stage    <= {4{pipeline_stage}};
    core_stage     <= pipeline_stage;
  end

  assign slice_rst_n = slice_stage;
  assign core_rst_n  = core_stage;

  // Port gate, low from the assertion of rst_n without a clock edge
  assign port_enable = core_synchronized_n;

  // ==========================================================================
  // Check enable
  // ==========================================================================

  // Assertions start one cycle after the pipeline leaves reset. The raw
  // rst_n clears the enable at once, so a random start state of the
  // synchronizer or the pipeline cannot arm the checks.
  logic [2:0] settled;

  always_ff @(posedge clk) begin
    if (!core_synchronized_n) begin
      settled <= '0;
    end else begin
      settled <= {settled[1:0], 1'b1};
    end
  end

  assign checks_enable = rst_n & core_synchronized_n & settled[2];

endmodule
