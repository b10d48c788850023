// ============================================================================
// scan_shift_tb.sv: scan shift of a netlist, ports logged
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic        clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int          cycles;
  int          log_file;
  int          seed = 1;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Functional inputs stay open, since every scan flop takes SI while
  // scan_en is high. Both clocks come from one source, as on the tester.
  `DESIGN dut (
    .clk       (clk),
`ifdef REGISTER_CLOCK
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One line a cycle: the bits that the rising edge takes in, and the scan
  // outputs just before that edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is missing");
    end
    log_file = $fopen("scan_shift.log", "w");
    scan_in  = $urandom(seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD_NS / 2 - 1.0);
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
      @(posedge clk);
      #1.0;
      scan_in = $urandom;
    end
    $fclose(log_file);
    $finish;
  end

endmodule
