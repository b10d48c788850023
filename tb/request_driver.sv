// ============================================================================
// request_driver.sv: root port request source on rp_req
// ============================================================================
`timescale 1ns / 1ps

module request_driver
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         sample,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_header
);

  bench_random     rng;
  logic [127:0]    pending_header [$];
  longint unsigned pending_time   [$];
  logic [127:0]    current;
  bit              presenting;
  bit              hold;                 // set by the test program to pause
  int unsigned     idle_permille;        // chance of an idle cycle between requests
  int unsigned     accepted;
  longint unsigned last_accept_cycle;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng               = new(64'(seed) * 64'd31 + 64'd7);
    presenting        = 1'b0;
    hold              = 1'b0;
    idle_permille     = 0;
    accepted          = 0;
    last_accept_cycle = 0;
    current           = '0;
    req_valid         = 1'b0;
    req_header        = '0;
  end

  function automatic void push(logic [127:0] header, longint unsigned not_before = 0);
    if (int'(header[75:66]) + header_length(header) > 1024)
      bench_error($sformatf("bench request crosses a 4 KB boundary: address 0x%0h, %0d DW",
                            {header[127:66], 2'b00}, header_length(header)));
    pending_header.push_back(header);
    pending_time.push_back(not_before);
  endfunction

  // Requests not yet accepted, the presented one included
  function automatic int unsigned depth();
    return pending_header.size() + (presenting ? 1 : 0);
  endfunction

  function automatic void flush();
    pending_header.delete();
    pending_time.delete();
  endfunction

  // Handshake at the coming edge
  always @(posedge sample) begin
    if (presenting && req_ready) begin
      presenting        = 1'b0;
      accepted++;
      last_accept_cycle = cycle_now;
    end
  end

  // Valid stays high, with the header stable, until the request is taken
  always @(negedge clk) begin
    if (!presenting && !hold && pending_header.size() > 0 && pending_time[0] <= cycle_now
        && !rng.chance(idle_permille)) begin
      current    = pending_header.pop_front();
      void'(pending_time.pop_front());
      presenting = 1'b1;
    end
    req_valid  = presenting;
    req_header = presenting ? current : {rng.next(), rng.next()};
  end

endmodule
