// ============================================================================
// four_state_tb.sv: control outputs known after reset
// ============================================================================
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS     = 1.0;
  localparam real REG_CLK_PERIOD_NS = 5.0;
  localparam int  RST_CYCLES        = 32;
  localparam int  REG_RST_CYCLES    = 4;
  localparam int  CHECK_CYCLES      = 300;
  localparam int  CREDITS           = 8;
  localparam int  CONTROLS          = 13;

  // Clocks
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // The register clock starts off the core clock's edges, since the two
  // are asynchronous
  initial begin
    #0.37;
    forever #(REG_CLK_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // Resets and idle inputs
  logic         rst_n;
  logic         reg_rst_n;
  logic [3:0]   credit = '0;

  logic         rp_req_ready;
  logic         rp_cpl_valid;
  logic         rp_cpl_sop;
  logic         rp_cpl_eop;
  logic [127:0] rp_cpl_hdr;
  logic [511:0] rp_cpl_data;
  logic [3:0]   fab_req_valid;
  logic [3:0]   fab_active;
  logic [57:0]  fab_req_addr [4];
  logic [6:0]   fab_req_tag [4];
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  rsc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),

    .rp_req_valid    (1'b0),
    .rp_req_ready    (rp_req_ready),
    .rp_req_hdr      (128'h0),

    .rp_cpl_valid    (rp_cpl_valid),
    .rp_cpl_ready    (1'b1),
    .rp_cpl_sop      (rp_cpl_sop),
    .rp_cpl_eop      (rp_cpl_eop),
    .rp_cpl_hdr      (rp_cpl_hdr),
    .rp_cpl_data     (rp_cpl_data),

    .fab0_req_valid  (fab_req_valid[0]),
    .fab0_req_addr   (fab_req_addr[0]),
    .fab0_req_tag    (fab_req_tag[0]),
    .fab0_req_credit (credit[0]),
    .fab0_active     (fab_active[0]),
    .fab0_rsp_valid  (1'b0),
    .fab0_rsp_tag    (7'h00),
    .fab0_rsp_half   (1'b0),
    .fab0_rsp_data   (288'h0),

    .fab1_req_valid  (fab_req_valid[1]),
    .fab1_req_addr   (fab_req_addr[1]),
    .fab1_req_tag    (fab_req_tag[1]),
    .fab1_req_credit (credit[1]),
    .fab1_active     (fab_active[1]),
    .fab1_rsp_valid  (1'b0),
    .fab1_rsp_tag    (7'h00),
    .fab1_rsp_half   (1'b0),
    .fab1_rsp_data   (288'h0),

    .fab2_req_valid  (fab_req_valid[2]),
    .fab2_req_addr   (fab_req_addr[2]),
    .fab2_req_tag    (fab_req_tag[2]),
    .fab2_req_credit (credit[2]),
    .fab2_active     (fab_active[2]),
    .fab2_rsp_valid  (1'b0),
    .fab2_rsp_tag    (7'h00),
    .fab2_rsp_half   (1'b0),
    .fab2_rsp_data   (288'h0),

    .fab3_req_valid  (fab_req_valid[3]),
    .fab3_req_addr   (fab_req_addr[3]),
    .fab3_req_tag    (fab_req_tag[3]),
    .fab3_req_credit (credit[3]),
    .fab3_active     (fab_active[3]),
    .fab3_rsp_valid  (1'b0),
    .fab3_rsp_tag    (7'h00),
    .fab3_rsp_half   (1'b0),
    .fab3_rsp_data   (288'h0),

    .csr_req         (1'b0),
    .csr_ack         (csr_ack),
    .csr_write       (1'b0),
    .csr_addr        (8'h00),
    .csr_wdata       (32'h0),
    .csr_rdata       (csr_rdata)
  );

  // Control outputs
  wire [CONTROLS-1:0] controls = {csr_ack, fab_active, fab_req_valid, rp_cpl_eop, rp_cpl_sop,
                                  rp_cpl_valid, rp_req_ready};

  string names [CONTROLS] = '{"rp_req_ready", "rp_cpl_valid", "rp_cpl_sop", "rp_cpl_eop",
                              "fab0_req_valid", "fab1_req_valid", "fab2_req_valid", "fab3_req_valid",
                              "fab0_active", "fab1_active", "fab2_active", "fab3_active",
                              "csr_ack"};

  // Mesh stop credits
  // Each mesh stop returns its credits one a cycle once its slice is
  // active, as the interface allows, so the credit counters leave reset
  // and count.
  for (genvar slice = 0; slice < 4; slice++) begin : g_mesh_stop
    int returned = 0;

    always @(posedge clk) begin
      if (fab_active[slice] === 1'b1 && returned < CREDITS) begin
        credit[slice] <= 1'b1;
        returned      <= returned + 1;
      end else begin
        credit[slice] <= 1'b0;
      end
    end
  end

  // Unknown bits of an output
  function automatic int unknown_bits(input logic [511:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sequence
  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];
  int failed = 0;

  initial begin
    foreach (first_unknown[index]) begin
      first_unknown[index]  = -1;
      unknown_cycles[index] = 0;
    end

    // Power-up with both resets high for a few cycles, every flop still X
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Both resets asserted between edges, each for exactly its minimum
    // length. The register port reset is released first, because it is
    // shorter.
    #0.3;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(REG_RST_CYCLES * REG_CLK_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
      begin
        #(RST_CYCLES * CLK_PERIOD_NS);
        rst_n = 1'b1;
      end
    join
    $display("four_state: rst_n low for %0d clk cycles, reg_rst_n low for %0d reg_clk cycles, released at %0t",
             RST_CYCLES, REG_RST_CYCLES, $time);

    // Sampled just before each rising clk edge from the first edge after
    // release
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD_NS - 0.1);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end

    // Results
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        failed++;
        $display("FAIL  %-15s unknown in %0d of %0d cycles, first in cycle %0d after release, now %b",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index], controls[index]);
      end else begin
        $display("PASS  %-15s known in all %0d cycles, now %b", names[index], CHECK_CYCLES, controls[index]);
      end
    end

    // Data outputs may stay unknown while their valid is low
    $display("data  rp_cpl_hdr      %0d of 128 bits unknown", unknown_bits(rp_cpl_hdr, 128));
    $display("data  rp_cpl_data     %0d of 512 bits unknown", unknown_bits(rp_cpl_data, 512));
    for (int slice = 0; slice < 4; slice++) begin
      $display("data  fab%0d_req_addr   %0d of 58 bits unknown, tag %0d of 7", slice,
               unknown_bits(fab_req_addr[slice], 58), unknown_bits(fab_req_tag[slice], 7));
    end
    $display("data  csr_rdata       %0d of 32 bits unknown", unknown_bits(csr_rdata, 32));

    $display("four_state: %0d passed, %0d failed; %0d cycles checked", CONTROLS - failed, failed, CHECK_CYCLES);
    $finish;
  end

endmodule
