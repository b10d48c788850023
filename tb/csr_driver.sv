// ============================================================================
// csr_driver.sv: register port requester and handshake checks
// ============================================================================
`timescale 1ns / 1ps

module csr_driver
  import bench_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_sample,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        csr_req,
  input  logic        csr_ack,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  // Register port clock cycles allowed for an acknowledge; covers a core reset of
  // minimum length during the access
  localparam int ACK_TIMEOUT = 60;

  bench_random     rng;
  int unsigned     accesses;
  real             req_fall_ns;      // when the last access lowered csr_req

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng           = new(64'(seed) * 64'd131 + 64'd3);
    accesses      = 0;
    req_fall_ns   = 0.0;
    csr_req       = 1'b0;
    csr_write     = 1'b0;
    csr_addr      = '0;
    csr_wdata     = '0;
  end

  // ==========================================================================
  // Four-phase access
  // ==========================================================================

  // done is 0 when a register port reset abandoned the access
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waited;
    done  = 1'b0;
    rdata = '0;

    // request
    @(negedge reg_clk);
    if (!reg_rst_n)
      return;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = wdata;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge reg_sample);
      if (!reg_rst_n) begin
        abandon();
        return;
      end
      if (csr_ack)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        bench_error($sformatf("csr_ack timeout, %s of address 0x%02h", write ? "write" : "read", address));
        abandon();
        return;
      end
    end
    rdata = csr_rdata;

    // release
    @(negedge reg_clk);
    csr_req       = 1'b0;
    req_fall_ns   = $realtime;
    scramble();
    waited = 0;
    forever begin
      @(posedge reg_sample);
      if (!reg_rst_n || !csr_ack)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        bench_error($sformatf("csr_ack stays high after csr_req fell, address 0x%02h", address));
        break;
      end
    end
    accesses++;
    done = 1'b1;
  endtask

  // A register port reset abandons the handshake
  task automatic abandon();
    @(negedge reg_clk);
    csr_req       = 1'b0;
    req_fall_ns   = $realtime;
    scramble();
  endtask

  // Idle fields carry junk, which the block must ignore
  function automatic void scramble();
    logic [63:0] junk;
    junk      = rng.next();
    csr_write = junk[0];
    csr_addr  = junk[15:8];
    csr_wdata = junk[63:32];
  endfunction

  // ==========================================================================
  // Handshake checks
  // ==========================================================================

  int          reg_reset_samples = 0;
  int          core_reset_samples = 0;
  int          since_core_reset  = 1000;
  int          since_reg_reset   = 1000;
  logic        req_seen          = 1'b0;
  logic        ack_seen          = 1'b0;
  logic [31:0] rdata_seen        = '0;
  bit          req_in_reset      = 1'b0;

  always @(posedge reg_sample) begin

    // reset ages
    if (!reg_rst_n) begin
      reg_reset_samples++;
      since_reg_reset = 0;
    end else begin
      reg_reset_samples = 0;
      since_reg_reset++;
    end
    if (!rst_n) begin
      core_reset_samples++;
      since_core_reset = 0;
    end else begin
      core_reset_samples = 0;
      since_core_reset++;
    end

    // register port reset
    if (reg_reset_samples > 1 && csr_ack)
      bench_error("csr_ack high during register port reset");

    // an access that starts while the core is in reset is not acknowledged before it ends
    if (csr_req && !req_seen)
      req_in_reset = (core_reset_samples > 2);
    if (!csr_req)
      req_in_reset = 1'b0;
    if (csr_ack && !ack_seen && !rst_n && req_in_reset)
      bench_error("csr_ack raised for an access made during core reset");

    // four-phase order
    if (reg_rst_n && since_reg_reset > 1) begin
      if (csr_ack && !ack_seen && !csr_req)
        bench_error("csr_ack rose while csr_req is low");
      if (!csr_ack && ack_seen && csr_req && since_core_reset > 12)
        bench_error("csr_ack fell while csr_req is high");
      if (csr_ack && ack_seen && csr_rdata != rdata_seen && since_core_reset > 12)
        bench_error($sformatf("csr_rdata changed from 0x%08h to 0x%08h while csr_ack is high",
                              rdata_seen, csr_rdata));
    end

    req_seen   = csr_req;
    ack_seen   = csr_ack;
    rdata_seen = csr_rdata;
  end

endmodule
