// ============================================================================
// rsc_tb.sv: self-checking top-level testbench of rsc_top
// ============================================================================
`timescale 1ns / 1ps

module rsc_tb;
  import bench_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h04;
  localparam logic [7:0]  ADDR_STREAMS     = 8'h08;
  localparam logic [7:0]  ADDR_CORRECTED   = 8'h0C;
  localparam logic [7:0]  ADDR_UNCORRECTED = 8'h10;
  localparam logic [7:0]  ADDR_STREAM_CFG  = 8'h40;
  localparam logic [31:0] ID_VALUE         = 32'h5253_4301;
  localparam logic [31:0] CONTROL_RESET    = 32'h0000_0001;
  localparam logic [31:0] STREAM_CFG_RESET = 32'h0000_4002;

  localparam real         REG_PERIOD_NS    = 5.0;
  localparam int          CORE_RESET_MIN   = 32;     // clk cycles
  localparam int          REG_RESET_MIN    = 4;      // reg_clk cycles
  localparam int          CORE_RELEASE_MAX = 8;      // clk cycles to rp_req_ready and fabK_active
  localparam int          ACK_FALL_MAX     = 23;     // clk cycles from core reset to csr_ack low
  localparam int          BUS_QUEUE_LINES  = 6;      // combiner queue of each line bus
  localparam int          RUN_RECORDS      = 8;      // combiner run records

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  real  reg_offset_ns;
  logic clk        = 1'b0;
  logic sample     = 1'b0;
  logic reg_clk    = 1'b0;
  logic reg_sample = 1'b0;
  logic rst_n      = 1'b0;
  logic reg_rst_n  = 1'b0;

  // The sample strobe rises a quarter period before each rising edge; the bench
  // drives on falling edges and observes on the strobe, which is race-free on
  // RTL and on zero-delay netlists alike.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns * 0.5);
    forever begin
      clk    = 1'b1;
      sample = 1'b0;
      #(period_ns * 0.5) clk = 1'b0;
      #(period_ns * 0.25) sample = 1'b1;
      #(period_ns * 0.25);
    end
  end

  // reg_clk phase is offset so that its edges never meet those of clk
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reg_offset_ns = 0.11 + 0.07 * real'(seed % 5);
    #(reg_offset_ns);
    forever begin
      reg_clk    = 1'b1;
      reg_sample = 1'b0;
      #(REG_PERIOD_NS * 0.5) reg_clk = 1'b0;
      #(REG_PERIOD_NS * 0.25) reg_sample = 1'b1;
      #(REG_PERIOD_NS * 0.25);
    end
  end

  always @(posedge clk)
    cycle_now = cycle_now + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rp_req_valid;
  logic         rp_req_ready;
  logic [127:0] rp_req_hdr;
  logic         rp_cpl_valid;
  logic         rp_cpl_ready = 1'b0;
  logic         rp_cpl_sop;
  logic         rp_cpl_eop;
  logic [127:0] rp_cpl_hdr;
  logic [511:0] rp_cpl_data;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  wire          fab_req_valid  [4];
  wire  [57:0]  fab_req_addr   [4];
  wire  [6:0]   fab_req_tag    [4];
  wire          fab_req_credit [4];
  wire          fab_active     [4];
  wire          fab_rsp_valid  [4];
  wire  [6:0]   fab_rsp_tag    [4];
  wire          fab_rsp_half   [4];
  wire  [287:0] fab_rsp_data   [4];

  // The slice's bench sets BENCH_STREAMS to reach its stream fields
  // above the top's default
`ifdef BENCH_STREAMS
  rsc_top #(.STREAMS(`BENCH_STREAMS)) dut (
`else
  rsc_top dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .rp_req_valid    (rp_req_valid),
    .rp_req_ready    (rp_req_ready),
    .rp_req_hdr      (rp_req_hdr),
    .rp_cpl_valid    (rp_cpl_valid),
    .rp_cpl_ready    (rp_cpl_ready),
    .rp_cpl_sop      (rp_cpl_sop),
    .rp_cpl_eop      (rp_cpl_eop),
    .rp_cpl_hdr      (rp_cpl_hdr),
    .rp_cpl_data     (rp_cpl_data),
    .fab0_req_valid  (fab_req_valid[0]),
    .fab0_req_addr   (fab_req_addr[0]),
    .fab0_req_tag    (fab_req_tag[0]),
    .fab0_req_credit (fab_req_credit[0]),
    .fab0_active     (fab_active[0]),
    .fab0_rsp_valid  (fab_rsp_valid[0]),
    .fab0_rsp_tag    (fab_rsp_tag[0]),
    .fab0_rsp_half   (fab_rsp_half[0]),
    .fab0_rsp_data   (fab_rsp_data[0]),
    .fab1_req_valid  (fab_req_valid[1]),
    .fab1_req_addr   (fab_req_addr[1]),
    .fab1_req_tag    (fab_req_tag[1]),
    .fab1_req_credit (fab_req_credit[1]),
    .fab1_active     (fab_active[1]),
    .fab1_rsp_valid  (fab_rsp_valid[1]),
    .fab1_rsp_tag    (fab_rsp_tag[1]),
    .fab1_rsp_half   (fab_rsp_half[1]),
    .fab1_rsp_data   (fab_rsp_data[1]),
    .fab2_req_valid  (fab_req_valid[2]),
    .fab2_req_addr   (fab_req_addr[2]),
    .fab2_req_tag    (fab_req_tag[2]),
    .fab2_req_credit (fab_req_credit[2]),
    .fab2_active     (fab_active[2]),
    .fab2_rsp_valid  (fab_rsp_valid[2]),
    .fab2_rsp_tag    (fab_rsp_tag[2]),
    .fab2_rsp_half   (fab_rsp_half[2]),
    .fab2_rsp_data   (fab_rsp_data[2]),
    .fab3_req_valid  (fab_req_valid[3]),
    .fab3_req_addr   (fab_req_addr[3]),
    .fab3_req_tag    (fab_req_tag[3]),
    .fab3_req_credit (fab_req_credit[3]),
    .fab3_active     (fab_active[3]),
    .fab3_rsp_valid  (fab_rsp_valid[3]),
    .fab3_rsp_tag    (fab_rsp_tag[3]),
    .fab3_rsp_half   (fab_rsp_half[3]),
    .fab3_rsp_data   (fab_rsp_data[3]),
    .csr_req         (csr_req),
    .csr_ack         (csr_ack),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  fabric_cfg_t  fab_cfg [4];
  error_cfg_t   error_cfg;
  logic [63:0]  data_seed;

  for (genvar k = 0; k < 4; k++) begin : gen_fabric
    fabric_model #(
      .SLICE (k)
    ) u_fabric (
      .clk        (clk),
      .sample     (sample),
      .rst_n      (rst_n),
      .cfg        (fab_cfg[k]),
      .errors     (error_cfg),
      .data_seed  (data_seed),
      .req_valid  (fab_req_valid[k]),
      .req_addr   (fab_req_addr[k]),
      .req_tag    (fab_req_tag[k]),
      .req_credit (fab_req_credit[k]),
      .active     (fab_active[k]),
      .rsp_valid  (fab_rsp_valid[k]),
      .rsp_tag    (fab_rsp_tag[k]),
      .rsp_half   (fab_rsp_half[k]),
      .rsp_data   (fab_rsp_data[k])
    );
  end

  request_driver u_req (
    .clk        (clk),
    .sample     (sample),
    .req_valid  (rp_req_valid),
    .req_ready  (rp_req_ready),
    .req_header (rp_req_hdr)
  );

  csr_driver u_csr (
    .reg_clk    (reg_clk),
    .reg_sample (reg_sample),
    .reg_rst_n  (reg_rst_n),
    .rst_n      (rst_n),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata)
  );

  rsc_ref_model u_ref (
    .clk        (clk),
    .sample     (sample),
    .rst_n      (rst_n),
    .req_valid  (rp_req_valid),
    .req_ready  (rp_req_ready),
    .req_header (rp_req_hdr),
    .cpl_valid  (rp_cpl_valid),
    .cpl_ready  (rp_cpl_ready),
    .cpl_sop    (rp_cpl_sop),
    .cpl_eop    (rp_cpl_eop),
    .cpl_header (rp_cpl_hdr),
    .cpl_data   (rp_cpl_data)
  );

  // ==========================================================================
  // Fabric model access
  // ==========================================================================

  // Stall window of the directed scenarios
  localparam logic [63:0] WINDOW      = 64'hBEEF_0000_0000_0000;
  localparam logic [57:0] WINDOW_MASK = 58'hFFFF << 42;

  function automatic longint unsigned fab_fetched_at(logic [57:0] line);
    case (line[1:0])
      2'd0:    return gen_fabric[0].u_fabric.fetched_at(line);
      2'd1:    return gen_fabric[1].u_fabric.fetched_at(line);
      2'd2:    return gen_fabric[2].u_fabric.fetched_at(line);
      default: return gen_fabric[3].u_fabric.fetched_at(line);
    endcase
  endfunction

  function automatic longint unsigned fab_arrived_at(logic [57:0] line);
    case (line[1:0])
      2'd0:    return gen_fabric[0].u_fabric.arrived_at(line);
      2'd1:    return gen_fabric[1].u_fabric.arrived_at(line);
      2'd2:    return gen_fabric[2].u_fabric.arrived_at(line);
      default: return gen_fabric[3].u_fabric.arrived_at(line);
    endcase
  endfunction

  function automatic int unsigned fab_corrected();
    return gen_fabric[0].u_fabric.corrected_expected + gen_fabric[1].u_fabric.corrected_expected
         + gen_fabric[2].u_fabric.corrected_expected + gen_fabric[3].u_fabric.corrected_expected;
  endfunction

  function automatic int unsigned fab_poisoned();
    return gen_fabric[0].u_fabric.poisoned_expected + gen_fabric[1].u_fabric.poisoned_expected
         + gen_fabric[2].u_fabric.poisoned_expected + gen_fabric[3].u_fabric.poisoned_expected;
  endfunction

  function automatic int unsigned fab_fetches();
    return gen_fabric[0].u_fabric.fetches + gen_fabric[1].u_fabric.fetches
         + gen_fabric[2].u_fabric.fetches + gen_fabric[3].u_fabric.fetches;
  endfunction

  function automatic int unsigned fab_active_rises();
    return gen_fabric[0].u_fabric.active_rises + gen_fabric[1].u_fabric.active_rises
         + gen_fabric[2].u_fabric.active_rises + gen_fabric[3].u_fabric.active_rises;
  endfunction

  function automatic int unsigned fab_half0_longest();
    int unsigned longest;
    longest = gen_fabric[0].u_fabric.half0_run_longest;
    if (gen_fabric[1].u_fabric.half0_run_longest > longest)
      longest = gen_fabric[1].u_fabric.half0_run_longest;
    if (gen_fabric[2].u_fabric.half0_run_longest > longest)
      longest = gen_fabric[2].u_fabric.half0_run_longest;
    if (gen_fabric[3].u_fabric.half0_run_longest > longest)
      longest = gen_fabric[3].u_fabric.half0_run_longest;
    return longest;
  endfunction

  function automatic void fab_half0_clear();
    gen_fabric[0].u_fabric.half0_run_longest = 0;
    gen_fabric[1].u_fabric.half0_run_longest = 0;
    gen_fabric[2].u_fabric.half0_run_longest = 0;
    gen_fabric[3].u_fabric.half0_run_longest = 0;
  endfunction

  function automatic void fab_report();
    $display("  fabric in flight: %0d %0d %0d %0d, credits held: %0d %0d %0d %0d",
             gen_fabric[0].u_fabric.in_flight, gen_fabric[1].u_fabric.in_flight,
             gen_fabric[2].u_fabric.in_flight, gen_fabric[3].u_fabric.in_flight,
             gen_fabric[0].u_fabric.credits_held, gen_fabric[1].u_fabric.credits_held,
             gen_fabric[2].u_fabric.credits_held, gen_fabric[3].u_fabric.credits_held);
  endfunction

  function automatic void fab_forget();
    gen_fabric[0].u_fabric.forget_history();
    gen_fabric[1].u_fabric.forget_history();
    gen_fabric[2].u_fabric.forget_history();
    gen_fabric[3].u_fabric.forget_history();
  endfunction

  function automatic void fab_set_all(fabric_cfg_t cfg);
    for (int k = 0; k < 4; k++)
      fab_cfg[k] = cfg;
  endfunction

  function automatic void fab_stall(bit on, logic [57:0] line, logic [57:0] mask);
    for (int k = 0; k < 4; k++) begin
      fab_cfg[k].stall_active = on;
      fab_cfg[k].stall_line   = line;
      fab_cfg[k].stall_mask   = mask;
    end
  endfunction

  // ==========================================================================
  // Completion ready
  // ==========================================================================

  // 0: always high, 1: random with runs of low cycles, 2: held low
  int          ready_mode         = 0;
  int unsigned ready_low_permille = 150;
  int          ready_run          = 0;
  bench_random ready_rng;

  always @(negedge clk) begin
    case (ready_mode)
      0:       rp_cpl_ready = 1'b1;
      2:       rp_cpl_ready = 1'b0;
      default: begin
        int unsigned draw;
        draw = ready_rng.below(1000);
        if (ready_run > 0) begin
          ready_run--;
          rp_cpl_ready = 1'b0;
        end else if (draw < ready_low_permille / 8) begin
          ready_run    = ready_rng.range(3, 14);
          rp_cpl_ready = 1'b0;
        end else begin
          rp_cpl_ready = !(draw < ready_low_permille);
        end
      end
    endcase
  end

  // ==========================================================================
  // Completion beat history for the throughput figure
  // ==========================================================================

  int unsigned     beat_total = 0;
  int unsigned     ready_low_cycles = 0;
  int unsigned     beat_history [longint unsigned];
  longint unsigned held_total = 0;
  longint unsigned load_total = 0;
  longint unsigned held_history [longint unsigned];
  longint unsigned load_history [longint unsigned];

  // Also kept: cycles in which a request waits at rp_req, and the requests in flight
  always @(posedge sample) begin
    if (rst_n && rp_cpl_valid && rp_cpl_ready)
      beat_total++;
    if (!rp_cpl_ready)
      ready_low_cycles++;
    if (rp_req_valid && !rp_req_ready)
      held_total++;
    load_total += longint'(u_ref.in_flight);
    beat_history[cycle_now] = beat_total;
    held_history[cycle_now] = held_total;
    load_history[cycle_now] = load_total;
  end

  // Beats accepted per cycle after cycle `from`, up to cycle `to`
  function automatic real beat_rate(longint unsigned from, longint unsigned to);
    return real'(beat_history[to] - beat_history[from]) / real'(to - from);
  endfunction

  // Back-to-back requests from the queue given, measured from 100 cycles after
  // their first beat to the last one's acceptance, while requests still wait
  // at the port, so that the design sets the rate
  task automatic offered_rate(input string what, input logic [127:0] requests [$], input int timeout,
                              output real rate);
    int unsigned     beats;
    longint unsigned window_start;
    longint unsigned window_end;
    beats = beat_total;
    foreach (requests[i])
      u_req.push(requests[i]);
    while (beat_total == beats && cycle_now < watchdog_limit)
      @(negedge clk);
    window_start = cycle_now + 100;
    wait_port_empty(timeout);
    window_end = u_req.last_accept_cycle;
    wait_drain(timeout, what);
    rate = 0.0;
    if (window_end < window_start + 200)
      bench_error($sformatf("%s: window too short, cycles %0d to %0d", what, window_start, window_end));
    else
      rate = beat_rate(window_start, window_end);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  string           test_name;
  int              seed;
  bench_random     rng;
  longint unsigned watchdog_limit = 20000;
  bit              finishing      = 1'b0;
  bit              csr_loop_on;
  bit              verbose        = 1'b0;
  bit              csr_loop_running;

  task automatic finish_run();
    finishing = 1'b1;
    u_ref.final_check();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d requests accepted, %0d completed, %0d dropped by reset, %0d completions, %0d beats, %0d fetches, %0d errors",
             test_name, seed, cycle_now, u_ref.accepted, u_ref.completed, u_ref.dropped,
             u_ref.completions, u_ref.beats, fab_fetches(), error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  always @(posedge sample)
    if (cycle_now > watchdog_limit && !finishing) begin
      bench_error($sformatf("watchdog: run exceeded %0d cycles", watchdog_limit));
      u_ref.report_outstanding(8);
      fab_report();
      finish_run();
    end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Waits until every request has been accepted and completed
  task automatic wait_drain(int timeout, string phase);
    longint unsigned start;
    start = cycle_now;
    while (!(u_req.depth() == 0 && u_ref.idle())) begin
      @(negedge clk);
      if (cycle_now - start > longint'(timeout)) begin
        bench_error($sformatf("%s: %0d requests in flight and %0d waiting after %0d cycles",
                              phase, u_ref.in_flight, u_req.depth(), timeout));
        u_ref.report_outstanding(8);
        fab_report();
        finish_run();
      end
    end
    settle_registers();
    if (verbose)
      $display("INFO cycle %0d: %s drained", cycle_now, phase);
  endtask

  // Waits until no request of any stream but `kept` is in flight; a timeout is
  // an error only where the specification promises progress
  task automatic wait_others(int kept, int timeout, string phase, bit promised = 1'b1);
    longint unsigned start;
    start = cycle_now;
    while (u_ref.in_flight != u_ref.stream_in_flight(kept)) begin
      @(negedge clk);
      if (cycle_now - start > longint'(timeout) && !promised) begin
        $display("INFO %s: other streams keep %0d requests in flight after %0d cycles",
                 phase, u_ref.in_flight - u_ref.stream_in_flight(kept), timeout);
        return;
      end
      if (cycle_now - start > longint'(timeout)) begin
        bench_error($sformatf("%s: other streams keep %0d requests in flight after %0d cycles",
                              phase, u_ref.in_flight - u_ref.stream_in_flight(kept), timeout));
        u_ref.report_outstanding(8, kept);
        fab_report();
        return;
      end
    end
  endtask

  task automatic wait_port_empty(int timeout);
    longint unsigned start;
    start = cycle_now;
    while (u_req.depth() != 0) begin
      @(negedge clk);
      if (cycle_now - start > longint'(timeout)) begin
        bench_error($sformatf("%0d requests still wait at rp_req after %0d cycles", u_req.depth(), timeout));
        u_ref.report_outstanding(8);
        fab_report();
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  int          streams     = 16;
  int          mps_bytes   = 256;
  logic [15:0] completer   = '0;
  int          reserved    [32];
  int          entry_limit [32];

  function automatic int mps_of(logic [1:0] code);
    case (code)
      2'd0:    return 128;
      2'd1:    return 256;
      default: return 512;
    endcase
  endfunction

  // The core reset returns every register to its reset value
  function automatic void registers_reset();
    mps_bytes             = 256;
    completer             = '0;
    u_ref.mps_limit       = 256;
    u_ref.completer_id[0] = '0;
    u_ref.completer_id[1] = '0;
    for (int s = 0; s < 32; s++) begin
      reserved[s]          = 2;
      entry_limit[s]       = 64;
      u_ref.limit_high[s]  = 64;
      u_ref.limit_low[s]   = 64;
    end
  endfunction

  // Old and new values are both legal until the design is idle
  function automatic void registers_written(logic [7:0] address, logic [31:0] data);
    int stream;
    int limit;
    if (address == ADDR_CONTROL) begin
      mps_bytes             = mps_of(data[1:0]);
      if (mps_bytes > u_ref.mps_limit)
        u_ref.mps_limit     = mps_bytes;
      u_ref.completer_id[1] = u_ref.completer_id[0];
      u_ref.completer_id[0] = data[31:16];
      completer             = data[31:16];
    end else if (address >= ADDR_STREAM_CFG && address < ADDR_STREAM_CFG + 8'(4 * streams)) begin
      stream              = int'(address - ADDR_STREAM_CFG) / 4;
      limit               = (data[15:8] == 0) ? 1 : int'(data[15:8]);
      reserved[stream]    = int'(data[6:0]);
      entry_limit[stream] = limit;
      if (limit > u_ref.limit_high[stream])
        u_ref.limit_high[stream] = limit;
      if (limit < u_ref.limit_low[stream])
        u_ref.limit_low[stream]  = limit;
    end
  endfunction

  function automatic void settle_registers();
    u_ref.mps_limit       = mps_bytes;
    u_ref.completer_id[1] = completer;
    u_ref.completer_id[0] = completer;
    for (int s = 0; s < 32; s++) begin
      u_ref.limit_high[s] = entry_limit[s];
      u_ref.limit_low[s]  = entry_limit[s];
    end
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    registers_written(address, data);
    u_csr.access(1'b1, address, data, unused, done);
    if (!done)
      bench_error($sformatf("register write 0x%02h not acknowledged", address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit done;
    u_csr.access(1'b0, address, '0, data, done);
    if (!done)
      bench_error($sformatf("register read 0x%02h not acknowledged", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      bench_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_control(int mps, logic [15:0] id);
    logic [1:0] code;
    code = (mps == 128) ? 2'd0 : (mps == 256) ? 2'd1 : 2'd2;
    reg_write(ADDR_CONTROL, {id, 14'b0, code});
  endtask

  task automatic write_stream(int stream, int reserve, int limit);
    reg_write(ADDR_STREAM_CFG + 8'(4 * stream), {16'b0, 8'(limit), 1'b0, 7'(reserve)});
  endtask

  // Counter registers against the fabric's count since the last clear
  int unsigned corrected_base = 0;
  int unsigned poisoned_base  = 0;

  task automatic check_error_counters(string what);
    reg_expect(ADDR_CORRECTED, fab_corrected() - corrected_base, {what, ", CORRECTED"});
    reg_expect(ADDR_UNCORRECTED, fab_poisoned() - poisoned_base, {what, ", UNCORRECTED"});
  endtask

  task automatic clear_error_counters();
    reg_write(ADDR_CORRECTED, 32'h0);
    reg_write(ADDR_UNCORRECTED, 32'h1234);
    corrected_base = fab_corrected();
    poisoned_base  = fab_poisoned();
    reg_expect(ADDR_CORRECTED, 32'h0, "CORRECTED after clear");
    reg_expect(ADDR_UNCORRECTED, 32'h0, "UNCORRECTED after clear");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets from time zero, each released at a random point after its
  // minimum length
  task automatic power_on_reset();
    logic [31:0] value;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(period_ns * (real'(CORE_RESET_MIN) + real'(rng.below(1000)) / 1000.0));
        rst_n              = 1'b1;
        core_reset_rise_ns = $realtime;
      end
      begin
        #(REG_PERIOD_NS * (real'(REG_RESET_MIN) + real'(rng.below(1000)) / 1000.0));
        reg_rst_n = 1'b1;
      end
    join
    registers_reset();
    wait_fabric_active("power-on reset");

    // identity and reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_STREAMS, value);
    if (value[31:6] != 0 || value[5:0] < 8 || value[5:0] > 32) begin
      bench_error($sformatf("STREAMS register reads 0x%08h", value));
      streams = 16;
    end else begin
      streams = int'(value[5:0]);
    end
    u_ref.streams = streams;
    if (test_name != "reset" && test_name != "random")
      return;
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL reset value");
    reg_expect(ADDR_STREAM_CFG, STREAM_CFG_RESET, "STREAM_CFG 0 reset value");
    reg_expect(ADDR_STREAM_CFG + 8'(4 * (streams - 1)), STREAM_CFG_RESET, "STREAM_CFG last reset value");
    reg_expect(ADDR_CORRECTED, 32'h0, "CORRECTED reset value");
    reg_expect(ADDR_UNCORRECTED, 32'h0, "UNCORRECTED reset value");
    reg_expect(8'h3C, 32'h0, "unused address");
    reg_expect(ADDR_STREAM_CFG + 8'(4 * streams), 32'h0, "STREAM_CFG past STREAMS");
  endtask

  // Rising clk edges after time `from_ns`, up to now
  function automatic int edges_since(real from_ns);
    return int'($floor(($realtime - 0.5 * period_ns) / period_ns))
         - int'($floor((from_ns - 0.5 * period_ns) / period_ns));
  endfunction

  task automatic wait_fabric_active(string what);
    int waited;
    waited = 0;
    while (!(fab_active[0] && fab_active[1] && fab_active[2] && fab_active[3])) begin
      @(posedge sample);
      waited++;
      if (waited > 40) begin
        bench_error($sformatf("%s: fabK_active not high 40 cycles after reset", what));
        return;
      end
    end
  endtask

  // Core reset of `cycles` clk cycles, asserted at a random point of a cycle
  int  core_resets        = 0;
  real core_reset_fall_ns = 0.0;
  real core_reset_rise_ns = 0.0;

  // rp_req_ready and every fabK_active rise within 8 cycles of each release,
  // rp_req_ready last. A registered output seen high after edge k rose at
  // edge k.
  logic [4:0] release_pending = '0;

  always @(posedge sample) begin
    logic [4:0] seen;
    seen = {rp_req_ready, fab_active[3], fab_active[2], fab_active[1], fab_active[0]};
    if (!rst_n) begin
      release_pending = '1;
    end else if (release_pending != 0) begin

      // the core is in reset until every fabK_active has risen
      if (rp_req_ready && release_pending[3:0] != 0)
        bench_error("rp_req_ready high before every fabK_active rose");
      release_pending = release_pending & ~seen;
      if (release_pending != 0 && edges_since(core_reset_rise_ns) >= CORE_RELEASE_MAX) begin
        bench_error($sformatf("%s not high %0d cycles after rst_n rose",
                              release_pending[4] ? "rp_req_ready" : "fabK_active", CORE_RELEASE_MAX));
        release_pending = '0;
      end
    end
  end

  // csr_ack falls within 22 cycles of a core reset's assertion; the longest
  // time that it is seen high is kept for the run's report
  real ack_high_longest_ns = 0.0;

  always @(posedge sample)
    if (!rst_n && csr_ack) begin
      if ($realtime - core_reset_fall_ns > ack_high_longest_ns)
        ack_high_longest_ns = $realtime - core_reset_fall_ns;
      if ($realtime - core_reset_fall_ns > real'(ACK_FALL_MAX) * period_ns)
        bench_error($sformatf("csr_ack still high %0d cycles into a core reset",
                              edges_since(core_reset_fall_ns)));
    end

  // A reset edge in the same time step as a sample strobe races the
  // observation, so such an edge is moved 1 ps later.
  function automatic bit on_strobe(real now_ns);
    real core_phase;
    real reg_phase;
    core_phase = (now_ns - period_ns * 0.5) / period_ns;
    core_phase = core_phase - $floor(core_phase);
    reg_phase  = (now_ns - reg_offset_ns) / REG_PERIOD_NS;
    reg_phase  = reg_phase - $floor(reg_phase);
    core_phase = (core_phase - 0.75) * period_ns;
    reg_phase  = (reg_phase - 0.75) * REG_PERIOD_NS;
    return (core_phase > -0.0005 && core_phase < 0.0005) ||
           (reg_phase > -0.0005 && reg_phase < 0.0005);
  endfunction

  // A negative phase draws a random point of the cycle
  task automatic pulse_core_reset(int cycles, real phase = -1.0);
    if (phase < 0.0)
      #(period_ns * real'(rng.below(1000)) / 1000.0);
    else
      #(period_ns * phase);
    if (on_strobe($realtime))
      #0.001;
    rst_n              = 1'b0;
    core_reset_fall_ns = $realtime;
    core_resets++;
    registers_reset();
    corrected_base = fab_corrected();
    poisoned_base  = fab_poisoned();
    #(period_ns * real'(cycles));
    rst_n              = 1'b1;
    core_reset_rise_ns = $realtime;
  endtask

  task automatic pulse_reg_reset(int cycles);
    #(REG_PERIOD_NS * real'(rng.below(1000)) / 1000.0);
    if (on_strobe($realtime))
      #0.001;
    reg_rst_n = 1'b0;
    #(REG_PERIOD_NS * real'(cycles));
    reg_rst_n = 1'b1;
  endtask

  // Core reset that ends with a request waiting at rp_req. A request is
  // pushed halfway through if none waits, so the first cycle after the reset
  // always meets one.
  task automatic core_reset_with_request(int cycles);
    fork
      pulse_core_reset(cycles);
      begin
        idle(cycles / 2);
        if (u_req.depth() == 0)
          u_req.push(random_request(-1, 64, 256, 500));
      end
    join
  endtask

  // ==========================================================================
  // Request generation
  // ==========================================================================

  logic [13:0] plain_tag = '0;

  function automatic logic [15:0] requester_for(int stream);
    int half;
    int low;
    int high;
    logic [15:0] id;
    half = streams / 2;
    low  = int'(((longint'(stream - 1) << 16) + longint'(half - 2)) / longint'(half - 1));
    high = int'(((longint'(stream) << 16) + longint'(half - 2)) / longint'(half - 1)) - 1;
    id   = 16'(rng.range(low, high));
    if (stream_of(streams, 1'b0, 1'b1, '0, id) != stream)
      for (int v = 0; v < 65536; v++)
        if (stream_of(streams, 1'b0, 1'b1, '0, 16'(v)) == stream)
          return 16'(v);
    return id;
  endfunction

  function automatic logic [13:0] tag_for(int stream);
    int half;
    int count;
    int low;
    int high;
    logic [13:0] tag;
    half  = streams / 2;
    count = streams - half;
    low   = int'(((longint'(stream - half) << 14) + longint'(count - 1)) / longint'(count));
    high  = int'(((longint'(stream - half + 1) << 14) + longint'(count - 1)) / longint'(count)) - 1;
    tag   = 14'(rng.range(low, high));
    if (stream_of(streams, 1'b1, 1'b0, tag, '0) != stream)
      for (int v = 0; v < 16384; v++)
        if (stream_of(streams, 1'b1, 1'b0, 14'(v), '0) == stream)
          return 14'(v);
    return tag;
  endfunction

  // Header of a request that the stream map sends to `stream`
  function automatic logic [127:0] request_for(int stream, logic [63:0] address, int length_dw,
                                               logic [3:0] first_be, logic [3:0] last_be);
    logic [13:0] tag;
    logic [15:0] requester;
    logic        ro;
    logic        ido;
    requester = 16'(rng.below(65536));
    if (stream == 0) begin
      ro        = 1'b0;
      ido       = 1'b0;
      plain_tag = plain_tag + 14'd1;
      tag       = plain_tag;
    end else if (stream < streams / 2) begin
      ro        = 1'b0;
      ido       = 1'b1;
      requester = requester_for(stream);
      plain_tag = plain_tag + 14'd1;
      tag       = plain_tag;
    end else begin
      ro        = 1'b1;
      ido       = rng.chance(250);
      tag       = tag_for(stream);
    end
    return build_request(length_dw, address, first_be, last_be, tag, requester,
                         3'(rng.below(8)), rng.chance(300), ro, ido);
  endfunction

  // Address within one 4 KB page; bit 63 stays clear, so that a stall window
  // with bit 63 set holds only its own requests
  function automatic logic [63:0] random_address(int length_dw, bit aligned);
    logic [63:0] page;
    int          slots;
    int          offset;
    page = {1'b0, rng.next()[62:12], 12'b0};
    if (aligned) begin
      slots  = (4096 - 4 * length_dw) / 64;
      offset = 64 * rng.range(0, slots);
    end else begin
      slots  = (4096 - 4 * length_dw) / 4;
      offset = 4 * rng.range(0, slots);
      if (offset % 64 == 0 && offset + 4 * length_dw < 4096)
        offset += 4 * rng.range(1, 15);
      if (offset + 4 * length_dw > 4096)
        offset = 4096 - 4 * length_dw;
    end
    return page + 64'(offset);
  endfunction

  function automatic logic [3:0] random_first_be(int length_dw);
    logic [3:0] choices [4] = '{4'b1111, 4'b1110, 4'b1100, 4'b1000};
    if (length_dw == 1)
      return 4'(rng.below(16));
    return choices[rng.below(4)];
  endfunction

  function automatic logic [3:0] random_last_be();
    logic [3:0] choices [4] = '{4'b1111, 4'b0111, 4'b0011, 4'b0001};
    return choices[rng.below(4)];
  endfunction

  // Random request of `stream` (-1: any), length in bytes, aligned with the given chance
  function automatic logic [127:0] random_request(int stream, int bytes_min, int bytes_max,
                                                  int unsigned aligned_permille);
    int          length_dw;
    bit          aligned;
    logic [63:0] address;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    if (stream < 0)
      stream = int'(rng.below(unsigned'(streams)));
    length_dw = rng.range((bytes_min + 3) / 4, bytes_max / 4);
    if (length_dw < 1)
      length_dw = 1;
    aligned   = rng.chance(aligned_permille);
    address   = random_address(length_dw, aligned);
    if (aligned) begin
      first_be = 4'b1111;
      last_be  = 4'b1111;
    end else begin
      first_be = random_first_be(length_dw);
      last_be  = random_last_be();
    end
    return request_for(stream, address, length_dw & 1023, first_be, last_be);
  endfunction

  task automatic send_random(int count, int stream, int bytes_min, int bytes_max,
                             int unsigned aligned_permille);
    repeat (count)
      u_req.push(random_request(stream, bytes_min, bytes_max, aligned_permille));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Throughput is completion beats accepted per cycle, in percent, over a window
  // that opens 200 cycles after the first completion beat and closes at the
  // cycle in which the last request is accepted. Requests are offered back to
  // back and the table is full for the whole window, so the design sets the rate.
  // One window of 256-byte reads at DW offsets over every stream (see the
  // workload test); an error below 0.99 beats per cycle
  task automatic offset_window(int latency);
    fabric_cfg_t     cfg;
    longint unsigned first_beat;
    longint unsigned window_start;
    longint unsigned window_end;
    int unsigned     beats;
    real             rate;
    real             lowest;
    cfg                  = fabric_defaults();
    cfg.latency_min      = 16'(latency);
    cfg.latency_max      = 16'(latency);
    cfg.credits_initial  = 8'd63;
    cfg.credit_delay_max = 8'd0;
    fab_set_all(cfg);
    beats = beat_total;
    for (int i = 0; i < 2800; i++)
      u_req.push(request_for(int'(rng.below(unsigned'(streams))),
                             {1'b0, rng.next()[62:12], 12'b0} + 64'(4 * rng.range(1, 15)),
                             64, 4'b1111, 4'b1111));
    while (beat_total == beats && cycle_now < watchdog_limit)
      @(negedge clk);
    first_beat   = cycle_now;
    window_start = first_beat + 2000;
    window_end   = window_start + 8000;
    // the count of the window's last cycle is recorded at its sampling edge
    while (cycle_now <= window_end && cycle_now < watchdog_limit)
      @(negedge clk);
    rate = beat_rate(window_start, window_end);
    if (u_req.depth() == 0) begin
      bench_error($sformatf("workload, DW offsets, fabric latency %0d: the requests ran out before cycle %0d",
                            latency, window_end));
    end else begin
      // each quarter of the window as well, so that a pause is not
      // averaged away
      lowest = 1.0;
      for (int q = 0; q < 4; q++)
        if (beat_rate(window_start + 2000 * q, window_start + 2000 * (q + 1)) < lowest)
          lowest = beat_rate(window_start + 2000 * q, window_start + 2000 * (q + 1));
      $display("INFO workload: 256-byte reads at DW offsets over every stream, fabric latency %0d: %0.4f beats per cycle, cycles %0d to %0d, lowest quarter %0.4f",
               latency, rate, window_start, window_end, lowest);
      if (rate < 0.99 || rate > 1.0 || lowest < 0.99)
        bench_error($sformatf("workload: 256-byte reads at DW offsets, fabric latency %0d, reach %0.4f beats per cycle, lowest quarter %0.4f, below 0.99",
                              latency, rate, lowest));
    end
    wait_port_empty(8000);
    wait_drain(4000, "workload, DW offsets");
  endtask

  task automatic test_workload();
    int unsigned     window_start;
    int unsigned     window_end;
    real             throughput;
    fabric_cfg_t     cfg;
    logic [127:0]    requests [$];
    string           order_text;
    logic [63:0]     base;
    int              line_lengths   [2] = '{16, 1};
    int              line_latencies [2] = '{7, 60};
    int              offset_latencies [3] = '{10, 16, 20};
    watchdog_limit = 60000;
    fab_set_all(fabric_defaults());
    write_control(256, 16'hC35A);
    send_random(1100, -1, 64, 512, 500);
    wait_port_empty(8000);
    window_end = unsigned'(u_req.last_accept_cycle);
    wait_drain(4000, "workload");
    window_start = unsigned'(u_ref.first_beat_cycle) + 200;
    if (window_end < window_start + 200) begin
      bench_error($sformatf("workload window too short: cycles %0d to %0d", window_start, window_end));
    end else begin
      throughput = 100.0 * real'(beat_history[window_end] - beat_history[window_start])
                 / real'(window_end - window_start);
      $display("INFO workload window cycles %0d to %0d, %0d beats, a request waited at rp_req in %0d cycles, %0.1f requests in flight on average",
               window_start, window_end, beat_history[window_end] - beat_history[window_start],
               held_history[window_end] - held_history[window_start],
               real'(load_history[window_end] - load_history[window_start]) / real'(window_end - window_start));
      $display("FIGURE throughput_pct %0.2f", throughput);
    end

    // The same traffic after the measured window, with arrivals grouped on
    // 64-cycle boundaries, in either half order
    for (int order = 0; order < 2; order++) begin
      cfg             = fabric_defaults();
      cfg.quantum     = 64;
      cfg.half0_first = order[0];
      fab_set_all(cfg);
      requests.delete();
      fab_half0_clear();
      for (int i = 0; i < 300; i++)
        requests.push_back(random_request(-1, 64, 512, 500));
      offered_rate("workload, grouped arrivals", requests, 4000, throughput);
      order_text = order ? $sformatf("up to %0d half 0 beats in a row", fab_half0_longest()) : "halves in random order";
      $display("INFO workload: arrivals on 64-cycle boundaries, %s: %0.3f beats per cycle",
               order_text, throughput);
    end

    // One-line reads at consecutive line addresses, each in a random stream,
    // at a fixed fabric latency. Each completion is one line, and the rate
    // must reach one beat per cycle with the lines present (specification,
    // section 5.5).
    for (int p = 0; p < 2; p++) begin
      cfg             = fabric_defaults();
      cfg.latency_min = 16'(line_latencies[p]);
      cfg.latency_max = 16'(line_latencies[p]);
      fab_set_all(cfg);
      requests.delete();
      base = {1'b0, rng.next()[62:17], 17'b0};
      for (int i = 0; i < 1500; i++)
        requests.push_back(request_for(int'(rng.below(unsigned'(streams))), base + 64'(64 * i),
                                       line_lengths[p], 4'b1111, (line_lengths[p] == 1) ? 4'b0000 : 4'b1111));
      offered_rate("workload, one-line reads", requests, 4000, throughput);
      $display("INFO workload: %0d-DW reads at consecutive lines over every stream, fabric latency %0d: %0.3f beats per cycle",
               line_lengths[p], line_latencies[p], throughput);
      if (throughput < 0.99)
        bench_error($sformatf("workload: %0d-DW reads at consecutive lines reach %0.3f beats per cycle, below 0.99",
                              line_lengths[p], throughput));
    end

    // 256-byte reads at a random DW offset of 4 to 60 bytes, each on a 4 KB
    // page of its own, each in a random stream, offered in every cycle. The
    // fabric returns each credit one cycle after its request and each
    // half-line after a fixed latency. The table fills and lines wait in
    // every slice, so the output sets the rate: one beat per cycle
    // (specification, section 5.5), judged as beats in at least 99% of the
    // cycles of a window of 8,000 cycles after 2,000 cycles of warm-up.
    for (int p = 0; p < 3; p++)
      offset_window(offset_latencies[p]);
    check_error_counters("workload");
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    fabric_cfg_t     cfg;
    request_record   record;
    logic [57:0]     line;
    longint unsigned fetch;
    longint unsigned head;
    longint unsigned second;
    int              fetch_latency;
    int              head_latency;
    int              fetch_worst;
    int              head_worst;
    int              offset;
    int              length_dw;
    int              stream;
    logic [63:0]     address;
    int              lengths [8] = '{16, 32, 64, 128, 1, 17, 48, 256};

    watchdog_limit = 9000;
    cfg             = fabric_defaults();
    cfg.latency_min = 6;
    cfg.latency_max = 24;
    fab_set_all(cfg);
    write_control(512, 16'h0101);
    u_ref.keep_records = 1'b1;
    fetch_worst = 0;
    head_worst  = 0;

    for (int i = 0; i < 48; i++) begin
      length_dw = lengths[i % 8];
      offset    = (i % 3 == 0) ? 0 : 4 * rng.range(1, 15);
      stream    = int'(rng.below(unsigned'(streams)));
      address   = (random_address(16, 1'b1) & ~64'hFFF) + 64'(1024 + 64 * (i % 4) + offset);
      u_req.push(request_for(stream, address, length_dw & 1023,
                             (length_dw == 1 && i % 16 == 4) ? 4'b0000 : 4'b1111,
                             (length_dw == 1) ? 4'b0000 : 4'b1111));
      wait_drain(600, "latency");
      idle(12);
      record = u_ref.finished.pop_front();
      line   = 58'(record.first_dw >> 4);
      fetch  = fab_fetched_at(line);
      head   = fab_arrived_at(line);
      if (record.first_dw[3:0] != 0 && record.first_length > 16 - int'(record.first_dw[3:0])) begin
        second = fab_arrived_at(line + 58'd1);
        if (second > head)
          head = second;
      end
      fetch_latency = int'(fetch - record.accept_cycle);
      head_latency  = int'(record.first_beat_cycle - head);
      if (fetch_latency > fetch_worst)
        fetch_worst = fetch_latency;
      if (head_latency > head_worst)
        head_worst = head_latency;
      $display("INFO latency request %0d: %0d DW at 0x%0h, fetch %0d cycles, head to beat %0d cycles",
               i, record.length_dw, {record.first_dw, 2'b00}, fetch_latency, head_latency);
    end
    u_ref.keep_records = 1'b0;
    $display("FIGURE fetch_latency_cycles %0d", fetch_worst);
    $display("FIGURE head_to_beat_cycles %0d", head_worst);
  endtask

  // ==========================================================================
  // Test: collide
  // ==========================================================================

  // Arrivals are rounded up to multiples of 64 cycles, so lines fetched close
  // together land in all four slices in the same cycle.
  task automatic test_collide();
    fabric_cfg_t cfg;
    logic [63:0] address;
    watchdog_limit = 30000;
    cfg             = fabric_defaults();
    cfg.latency_min = 10;
    cfg.latency_max = 10;
    cfg.quantum     = 64;
    fab_set_all(cfg);
    write_control(256, 16'h2222);

    // one stream, one 256-byte read at a time
    for (int i = 0; i < 6; i++) begin
      u_req.push(request_for(3, random_address(64, 1'b1) & ~64'hFF, 64, 4'b1111, 4'b1111));
      wait_drain(400, "collide single");
    end

    // sixteen streams at once
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < streams; s++)
        u_req.push(request_for(s, random_address(64, 1'b1) & ~64'hFF, 64, 4'b1111, 4'b1111));
      wait_drain(800, "collide all streams");
    end

    // one line in each slice from four streams, and streams 3 and 4 together
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 4; k++) begin
        address = (random_address(16, 1'b1) & ~64'hFF) + 64'(64 * k);
        u_req.push(request_for((round % 2 == 0) ? k + 1 : 3 + (k % 2), address, 16, 4'b1111, 4'b1111));
      end
      wait_drain(400, "collide four slices");
    end

    // unaligned reads colliding
    for (int round = 0; round < 4; round++) begin
      send_random(24, -1, 64, 256, 0);
      wait_drain(1200, "collide unaligned");
    end

    handover_sweep();
  endtask

  // Waits until `stream` has nothing in flight. A time-out is reported as a
  // hang, and a core reset then clears the block for the next case.
  task automatic wait_stream(int stream, int timeout, string what, output bit hung);
    longint unsigned start;
    start = cycle_now;
    hung  = 1'b0;
    while (u_req.depth() != 0 || u_ref.stream_in_flight(stream) != 0) begin
      @(negedge clk);
      if (cycle_now - start > longint'(timeout)) begin
        bench_error($sformatf("%s: stream %0d keeps %0d requests after %0d cycles",
                              what, stream, u_ref.stream_in_flight(stream), timeout));
        u_ref.report_outstanding(4);
        hung = 1'b1;
        u_req.flush();
        restart(32, 1'b0);
        return;
      end
    end
  endtask

  // Request C joins its stream around the last cut of the stream's head A, a
  // 4 KB read cut four lines per cycle, with B parked behind A or with A
  // alone. Offsets count from A's last cut, taken as its last line's fetch
  // less the delay from cut to fetch of its first line, which is cut in the
  // cycle after its handshake (specification, sections 4.1 and 8).
  task automatic handover_sweep();
    fabric_cfg_t     cfg;
    logic [63:0]     page;
    longint unsigned start;
    longint unsigned a_accept;
    longint unsigned c_accept;
    longint unsigned first_fetch;
    longint unsigned last_fetch;
    int unsigned     accepted;
    int              count;
    int              stream;
    int              measured;
    int              hangs;
    bit              hung;
    string           what;
    string           outcome;
    string           behind [4] = '{"B", "A", "B", "B among other streams"};
    cfg             = fabric_defaults();
    cfg.latency_min = 8;
    cfg.latency_max = 16;
    hangs           = 0;

    // Pass 0: B behind A. Pass 1: C behind A. Pass 2: B behind A in an RO
    // stream. Pass 3: as pass 0, with reads of other streams completing during
    // the handover, so that the table's read port is contended.
    for (int pass = 0; pass < 4; pass++) begin
      stream = (pass == 2) ? streams / 2 + 1 : 0;
      count  = (pass == 1) ? 2 : 3;
      for (int offset = -2; offset <= 8; offset++) begin
        fab_set_all(cfg);
        fab_forget();
        page  = random_address(1024, 1'b1) & ~64'hFFF;
        start = cycle_now + 2;
        if (pass == 3) begin
          for (int i = 0; i < 16; i++)
            u_req.push(request_for(1 + i % (streams - 1), random_address(16, 1'b1) & ~64'h3F, 16, 4'b1111, 4'b1111),
                       start + longint'(i));
          start = start + 20;
        end
        accepted = u_req.accepted + ((pass == 3) ? 16 : 0);
        a_accept = 0;
        u_req.push(request_for(stream, page, 1024, 4'b1111, 4'b1111), start);
        if (pass != 1)
          u_req.push(request_for(stream, random_address(32, 1'b1) & ~64'h3F, 32, 4'b1111, 4'b1111), start + 1);
        u_req.push(request_for(stream, random_address(16, 1'b1) & ~64'h3F, 16, 4'b1111, 4'b1111),
                   start + 17 + longint'(offset));
        while (u_req.accepted < accepted + count && cycle_now < start + 200) begin
          @(negedge clk);
          if (u_req.accepted > accepted && a_accept == 0)
            a_accept = u_req.last_accept_cycle;
        end
        c_accept    = u_req.last_accept_cycle;
        what        = $sformatf("handover, stream %0d, C behind %s, offset %0d planned", stream,
                                behind[pass], offset);
        wait_stream(stream, 600, what, hung);
        first_fetch = fab_fetched_at(58'(page >> 6));
        last_fetch  = fab_fetched_at(58'(page >> 6) + 58'd63);
        measured    = int'(c_accept) - (int'(last_fetch) - int'(first_fetch) + int'(a_accept) + 1);
        if (hung)
          hangs++;
        outcome     = hung ? "hung" : "every request completed";
        $display("INFO %s, %0d from A's last cut, A fetched over %0d cycles: %s", what, measured,
                 int'(last_fetch - first_fetch) + 1, outcome);
      end
    end
    $display("INFO handover: %0d of 44 cases hung", hangs);
    fab_set_all(fabric_defaults());
  endtask

  // ==========================================================================
  // Test: stall
  // ==========================================================================

  task automatic test_stall();
    logic [63:0]     address;
    longint unsigned stall_start;
    int unsigned     other_before;
    longint unsigned worst;
    watchdog_limit = 9000;
    fab_set_all(fabric_defaults());
    write_control(256, 16'h3333);
    send_random(40, -1, 64, 256, 500);
    wait_drain(1500, "stall warm-up");

    // stream 0's head line is held for 2,000 cycles
    address = random_address(128, 1'b1);
    fab_stall(1'b1, 58'(address >> 6), '1);
    u_req.push(request_for(0, address, 128, 4'b1111, 4'b1111));
    for (int i = 0; i < 20; i++)
      u_req.push(random_request(0, 128, 512, 500));
    stall_start        = cycle_now;
    other_before       = u_ref.completed;
    u_ref.keep_records = 1'b1;

    // other streams keep going
    while (cycle_now < stall_start + 1700) begin
      if (u_req.depth() < 4 && u_ref.in_flight < 64)
        u_req.push(random_request(1 + int'(rng.below(unsigned'(streams - 1))), 64, 256, 500));
      @(negedge clk);
    end
    wait_port_empty(3000);
    wait_others(0, 1000, "stall");
    if (u_ref.stream_in_flight(0) != 21)
      bench_error($sformatf("stalled stream 0 has %0d requests in flight, expected 21",
                            u_ref.stream_in_flight(0)));
    worst = 0;
    foreach (u_ref.finished[i])
      if (u_ref.finished[i].done_cycle - u_ref.finished[i].accept_cycle > worst)
        worst = u_ref.finished[i].done_cycle - u_ref.finished[i].accept_cycle;
    u_ref.finished.delete();
    u_ref.keep_records = 1'b0;
    $display("INFO stall: %0d requests of other streams completed while stream 0 waited, longest took %0d cycles",
             u_ref.completed - other_before, worst);
    if (u_ref.completed - other_before < 200)
      bench_error("stall: other streams completed fewer than 200 requests during the stall");
    while (cycle_now < stall_start + 2000)
      @(negedge clk);

    // release
    fab_stall(1'b0, '0, '1);
    wait_drain(1500, "stall release");
  endtask

  // ==========================================================================
  // Test: reserve
  // ==========================================================================

  // Lines that a stream may hold in a slice where no other stream holds any,
  // since its shared lines need more free lines than the others' unused
  // reservations
  function automatic int share_cap(int stream);
    int others;
    others = 0;
    for (int t = 0; t < streams; t++)
      if (t != stream)
        others += reserved[t];
    return 128 - others;
  endfunction

  // Four streams send single-line reads, each into a slice of its own, all
  // held in the fabric and two more than the stream may hold there. The
  // fetches of each slice stop at exactly its stream's share, and a wrong
  // count of any stream's held lines in a slice moves that point. The
  // reservations are raised first, which keeps the shares small, and the
  // rounds pair every stream with every slice.
  task automatic share_rounds();
    logic [63:0] page;
    int unsigned first   [4];
    int unsigned fetches [4];
    int          stream  [4];
    int          count;
    for (int s = 0; s < streams; s++)
      write_stream(s, 112 / streams, 64);
    settle_registers();
    page = 64'hBEEF_0000_0000_0000 + (64'(rng.below(1 << 20)) << 12);
    for (int r = 0; r < streams; r += (streams + 7) / 8) begin
      fab_stall(1'b1, 58'(page >> 6), 58'hFFFF << 42);
      for (int k = 0; k < 4; k++) begin
        stream[k] = (r + k) % streams;
        first[k]  = fab_slice_fetches(k);
      end
      count = share_cap(0) + 2;
      for (int i = 0; i < count; i++)
        for (int k = 0; k < 4; k++)
          u_req.push(request_for(stream[k], stride_address(page + 64'(64 * k), i, 256), 16, 4'b1111, 4'b1111));
      wait_fetches_settled();
      for (int k = 0; k < 4; k++)
        fetches[k] = fab_slice_fetches(k);
      for (int k = 0; k < 4; k++)
        if (fetches[k] - first[k] != unsigned'(share_cap(stream[k])))
          bench_error($sformatf("reserve: stream %0d took %0d lines of slice %0d, expected exactly %0d",
                                stream[k], fetches[k] - first[k], k, share_cap(stream[k])));
      fab_stall(1'b0, '0, '1);
      wait_drain(1500, "reserve, shares of single streams");
    end
    for (int s = 0; s < streams; s++)
      write_stream(s, 2, 64);
    settle_registers();
  endtask

  // Fetch bound of a read without contention, in cycles from its acceptance
  localparam int FETCH_LATENCY_MAX = 7;

  // Waits until no slice has fetched a line for 40 cycles and rp_req is empty
  task automatic wait_fetches_settled();
    int unsigned fetches [4];
    int          settled;
    settled = 0;
    while (settled < 2) begin
      for (int k = 0; k < 4; k++)
        fetches[k] = fab_slice_fetches(k);
      idle(20);
      settled = settled + 1;
      for (int k = 0; k < 4; k++)
        if (fab_slice_fetches(k) != fetches[k] || u_req.depth() != 0)
          settled = 0;
    end
  endtask

  // Stream 0 stalls holding all but the other streams' unused reservations,
  // 114 lines of each slice at 8 streams, and stream 1's reservation is then
  // raised from 2 to raise_to while stream 1 asks for more lines than that:
  // to 20 at 8 streams (reservations adding up to 34), and to 62 at 32
  // streams (adding up to 124, 4 short of the 128 lines of a slice). Stream
  // 3, below its share, must still get a line in every slice at once. Stream
  // 1 keeps its old share meanwhile, and the pass after the release, with
  // the same stall, shows the whole raise in effect.
  task automatic raise_behind_stall(int raise_to);
    logic [63:0]     page;
    logic [63:0]     address;
    logic [57:0]     line;
    longint unsigned start;
    longint unsigned accept;
    longint unsigned fetch;
    int unsigned     first_fetches [4];
    int              taken;
    int              worst;
    int              expected;
    int unsigned     completed;
    int              reads;
    // 4 KB reads of stream 1, 16 lines of each slice apiece, more than the
    // raised share
    reads = (raise_to / 16 + 1 > 3) ? raise_to / 16 + 1 : 3;
    for (int pass = 0; pass < 2; pass++) begin
      page = WINDOW + 64'h80_0000 + (64'(pass) << 20);
      fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
      for (int i = 0; i < 9; i++)
        u_req.push(request_for(0, page + 64'(i) * 64'h1000, 1024, 4'b1111, 4'b1111));
      wait_fetches_settled();
      for (int k = 0; k < 4; k++)
        if (fab_held(k) != share_cap(0))
          bench_error($sformatf("reserve raise, pass %0d: stream 0 holds %0d lines of slice %0d, expected %0d",
                                pass, fab_held(k), k, share_cap(0)));

      // raise, then stream 1's reads, all held
      if (pass == 0) begin
        start = cycle_now;
        write_stream(1, raise_to, 64);
        $display("INFO reserve raise: STREAM_CFG 1 write of R = %0d took %0d cycles to its handshake's end",
                 raise_to, cycle_now - start);
      end
      for (int k = 0; k < 4; k++)
        first_fetches[k] = fab_slice_fetches(k);
      for (int i = 0; i < reads; i++)
        u_req.push(request_for(1, page + 64'h10_0000 + 64'(i) * 64'h1000, 1024, 4'b1111, 4'b1111));
      wait_fetches_settled();
      expected = (pass == 0) ? 2 : raise_to;
      for (int k = 0; k < 4; k++) begin
        taken = int'(fab_slice_fetches(k) - first_fetches[k]);
        $display("INFO reserve raise, pass %0d: stream 1 took %0d lines of slice %0d", pass, taken, k);
        if (taken != expected)
          bench_error($sformatf("reserve raise, pass %0d: stream 1 took %0d lines of slice %0d, expected %0d",
                                pass, taken, k, expected));
      end

      // stream 3 below its share
      address = random_address(64, 1'b1);
      line    = 58'(address >> 6);
      u_req.push(request_for(3, address, 64, 4'b1111, 4'b1111));
      start = cycle_now;
      while (u_req.depth() != 0 && cycle_now < start + 100)
        @(negedge clk);
      accept = u_req.last_accept_cycle;
      idle(400);
      worst = 0;
      for (int i = 0; i < 4; i++) begin
        fetch = fab_fetched_at(line + 58'(i));
        if (fetch == 0 || u_req.depth() != 0)
          worst = -1;
        else if (worst >= 0 && int'(fetch - accept) > worst)
          worst = int'(fetch - accept);
      end
      if (worst < 0) begin
        $display("INFO reserve raise, pass %0d: stream 3's read has a line without a fetch 400 cycles after its acceptance",
                 pass);
        bench_error($sformatf("reserve raise, pass %0d: stream 3 below its share got no line in some slice", pass));
      end else begin
        $display("INFO reserve raise, pass %0d: stream 3's four lines fetched within %0d cycles of its acceptance",
                 pass, worst);
        if (worst > FETCH_LATENCY_MAX)
          bench_error($sformatf("reserve raise, pass %0d: stream 3's lines fetched %0d cycles after its acceptance, bound %0d",
                                pass, worst, FETCH_LATENCY_MAX));
      end

      // Release. In the first pass stream 1's raise is owed, and a write of
      // stream 2's unchanged values, made as the first lines return, meets
      // the fills that complete it.
      fab_stall(1'b0, '0, '1);
      if (pass == 0) begin
        start     = cycle_now;
        completed = u_ref.completions;
        while (u_ref.completions == completed && cycle_now < start + 200)
          @(negedge clk);
        idle(8);
        start = cycle_now;
        write_stream(2, 2, 64);
        $display("INFO reserve raise: STREAM_CFG 2 write during the fills took %0d cycles to its handshake's end",
                 cycle_now - start);
      end
      wait_drain(3000, "reserve raise release");
    end
    write_stream(1, 2, 64);
    settle_registers();
  endtask

  // Stream 4 takes shared lines in every slice as fast as the fabric's
  // credits allow, all held, while stream 2's reservation is raised from 2
  // to 100 (at 8 streams). The steps and the grants then meet on the last
  // spare lines. The credit pool's assertions, that no shared cut lands in a
  // step cycle and that the free lines cover every unused reservation,
  // check that no grant counts on a spare line that a step takes.
  task automatic raise_under_shared();
    logic [63:0] page;
    page = WINDOW + 64'h100_0000;
    fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
    for (int i = 0; i < 8; i++)
      u_req.push(request_for(streams / 2, page + 64'(i) * 64'h1000, 1024, 4'b1111, 4'b1111));
    idle(20);
    write_stream(2, 116 - 2 * streams, 64);
    wait_fetches_settled();
    $display("INFO reserve shared: lines held in slices 0 to 3 after the raise: %0d %0d %0d %0d",
             fab_held(0), fab_held(1), fab_held(2), fab_held(3));
    fab_stall(1'b0, '0, '1);
    wait_drain(3000, "reserve shared release");
    write_stream(2, 2, 64);
    settle_registers();
  endtask

  task automatic test_reserve();
    logic [63:0]     address;
    longint unsigned phase_end;
    watchdog_limit = 16000;
    fab_set_all(fabric_defaults());
    write_control(512, 16'h4444);
    share_rounds();
    raise_behind_stall(20);
    raise_under_shared();

    // Stream 0 stalls at its head and asks for more lines than its share with
    // 1 KB reads. It holds 128 lines of each slice less the other streams'
    // reservations, and its head waits for a credit with lines still uncut.
    address = random_address(256, 1'b1) & ~64'hFFF;
    fab_stall(1'b1, 58'(address >> 6), '1);
    u_req.push(request_for(0, address, 256, 4'b1111, 4'b1111));
    for (int i = 0; i < (4 * share_cap(0)) / 16 + 1; i++)
      u_req.push(request_for(0, random_address(256, 1'b1) & ~64'hFFF, 256, 4'b1111, 4'b1111));
    wait_port_empty(3000);
    idle(150);

    // Other streams run while stream 0 holds its shared lines. At the reset
    // reservation of 2 lines every request of at most 8 lines can complete.
    phase_end = cycle_now + 300;
    while (cycle_now < phase_end) begin
      if (u_req.depth() < 4 && u_ref.in_flight < 64)
        u_req.push(random_request(1 + int'(rng.below(unsigned'(streams - 1))), 64, 448, 500));
      @(negedge clk);
    end
    wait_port_empty(3000);
    wait_others(0, 1000, "reserve");

    // Reservations then rise to 8 lines, more than the free lines cover, so
    // the raises are owed, and later fall while stream 0's rises. Until
    // stream 0 drains, the specification promises no progress to the streams
    // set to 0, so the others are only watched here and must complete after
    // the release.
    for (int change = 0; change < 2; change++) begin
      phase_end = cycle_now + 300;
      fork
        begin
          while (cycle_now < phase_end) begin
            if (u_req.depth() < 4 && u_ref.in_flight < 64)
              u_req.push(random_request(1 + int'(rng.below(unsigned'(streams - 1))), 64, 512, 500));
            @(negedge clk);
          end
        end
        begin
          idle(50);
          if (change == 0) begin
            for (int s = 1; s < streams; s++)
              write_stream(s, 8, 64);
          end else begin
            write_stream(0, 16, 64);
            for (int s = 1; s < streams; s += 2)
              write_stream(s, 0, 64);
          end
        end
      join
      wait_port_empty(3000);
      wait_others(0, 400, "reserve change", 1'b0);
    end

    // release
    fab_stall(1'b0, '0, '1);
    wait_drain(2000, "reserve release");
    send_random(60, -1, 64, 512, 500);
    wait_drain(1500, "reserve after release");
  endtask

  // ==========================================================================
  // Test: raise
  // ==========================================================================

  // The reservation raises of the reserve test alone, which also run at 32
  // streams, where the reserve test's later rounds would reserve more lines
  // than a slice holds: stream 1 raised behind a stall to 62 lines at 32
  // streams and to 20 below that, and a raise that meets shared grants on
  // the last spare lines.
  task automatic test_raise();
    watchdog_limit = 16000;
    fab_set_all(fabric_defaults());
    write_control(512, 16'h4444);
    raise_behind_stall((streams >= 32) ? 62 : 20);
    raise_under_shared();
    send_random(60, -1, 64, 512, 500);
    wait_drain(1500, "raise, after the raises");
  endtask

  // ==========================================================================
  // Test: reset
  // ==========================================================================

  // After each release: the waiting request is taken in the first cycle that
  // rp_req_ready is high, and a register access starts on the first reg_clk
  // cycle in which the register port is out of reset.
  task automatic after_core_reset(string what, logic [31:0] control_expected, bit request_waiting);
    int          waited;
    logic [31:0] value;
    fork
      begin
        while (!reg_rst_n || csr_loop_running)
          @(negedge reg_clk);
        reg_read(ADDR_CONTROL, value);
        if (value !== control_expected)
          bench_error($sformatf("%s: first access reads CONTROL 0x%08h, expected 0x%08h",
                                what, value, control_expected));
      end
      begin
        waited = 0;
        do begin
          @(posedge sample);
          waited++;
        end while (!rp_req_ready && waited < 40);
        if (!rp_req_ready)
          bench_error($sformatf("%s: rp_req_ready not high 40 cycles after reset", what));
        if (rp_req_ready && request_waiting && !rp_req_valid)
          bench_error($sformatf("%s: no request waiting when rp_req_ready rose", what));
        else if (rp_req_ready && request_waiting && verbose)
          $display("INFO %s: rp_req_ready high %0d cycles after release, request taken",
                   what, edges_since(core_reset_rise_ns));
      end
      wait_fabric_active(what);
    join
  endtask

  // Background register traffic, so that resets meet handshakes in progress
  task automatic csr_loop();
    logic [31:0] value;
    bit          done;
    csr_loop_running = 1'b1;
    while (csr_loop_on) begin
      u_csr.access(1'b0, ADDR_ID, '0, value, done);
      if (done && value !== ID_VALUE)
        bench_error($sformatf("ID reads 0x%08h during register traffic", value));
    end
    csr_loop_running = 1'b0;
  endtask

  task automatic start_csr_loop();
    csr_loop_on = 1'b1;
    fork
      csr_loop();
    join_none
  endtask

  // Traffic in flight, with requests still waiting at rp_req and register
  // reads in progress
  task automatic reset_traffic(int mps, logic [15:0] id, bit registers);
    write_control(mps, id);
    send_random(20, -1, 64, 512, 500);
    idle(rng.range(40, 100));
    if (registers)
      start_csr_loop();
    idle(rng.range(5, 40));
    send_random(8, -1, 64, 256, 500);
    idle(rng.range(0, 5));
    csr_loop_on = 1'b0;
  endtask

  // Register port reset; the access that follows raises csr_req on the first
  // reg_clk cycle after reg_rst_n rises
  task automatic reg_reset_then_read(int cycles, logic [7:0] address, logic [31:0] expected, string what);
    pulse_reg_reset(cycles);
    if (csr_loop_running)
      bench_error($sformatf("%s: bench register traffic outlasted the register port reset", what));
    reg_expect(address, expected, what);
  endtask

  // Register port reset of minimum length, `offset` clk cycles into a write of
  // STREAM_CFG that moves R by `move` lines. The core has taken the write,
  // so it applies in full, and its acknowledge belongs to no later access.
  task automatic reserve_write_reset(int stream, int move, int offset, string what);
    logic [7:0]  address;
    logic [31:0] written;
    bit          done;
    address = ADDR_STREAM_CFG + 8'(4 * stream);
    written = {16'b0, 8'd64, 1'b0, 7'(move)};
    write_stream(stream, 0, 64);

    // leaves a read value that no later read expects
    reg_expect(address, 32'h0000_4000, {what, ", STREAM_CFG before the write"});
    registers_written(address, written);
    fork
      begin
        logic [31:0] unused;
        u_csr.access(1'b1, address, written, unused, done);
        if (done)
          bench_error($sformatf("%s: write acknowledged through a register port reset", what));
      end
      begin
        @(posedge csr_req);
        #(period_ns * real'(offset));
        if (on_strobe($realtime))
          #0.001;
        reg_rst_n = 1'b0;
        #(REG_PERIOD_NS * real'(REG_RESET_MIN));
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // After each reset the next access starts in the first reg_clk cycle: a
  // read of STREAMS or a write of CONTROL, alternately. The write is applied
  // once in every case.
  task automatic reserve_write_resets();
    logic [31:0] written;
    int          stream;
    int          offset;
    string       what;
    stream = streams - 1;

    // Other reservations at 0, so that spare lines back the whole move of 127
    // and the write takes its full 134 cycles at 32 streams too
    for (int other = 0; other < stream; other++)
      write_stream(other, 0, 64);
    for (int round = 0; round < 12; round++) begin
      offset = 8 + 9 * round;
      what   = $sformatf("register port reset %0d cycles into a reservation write", offset);
      reserve_write_reset(stream, 127, offset, what);
      if (round % 2 == 0) begin
        reg_expect(ADDR_STREAMS, 32'(streams), {what, ", first access"});
      end else begin
        written = {16'(16'h3000 + round), 16'h0002};
        reg_write(ADDR_CONTROL, written);
        reg_expect(ADDR_CONTROL, written, {what, ", CONTROL written by the first access"});
      end
      reg_expect(ADDR_STREAM_CFG + 8'(4 * stream), 32'h0000_407F, {what, ", STREAM_CFG after the write"});
    end

    // No access follows. The moves of 127 to 123 lines end the old write in
    // each clk cycle of a reg_clk period, where a lone acknowledge pulse
    // would reach csr_ack while csr_req is low.
    for (int round = 0; round < 5; round++) begin
      offset = 8 + 20 * round;
      what   = $sformatf("register port reset %0d cycles into a reservation write of %0d lines, no access after it",
                         offset, 127 - round);
      reserve_write_reset(stream, 127 - round, offset, what);
      idle(200);
      reg_expect(ADDR_STREAM_CFG + 8'(4 * stream), 32'(16'h4000 + 16'(127 - round)),
                 {what, ", STREAM_CFG after the write"});
    end
    write_stream(stream, 2, 64);
    for (int other = 0; other < stream; other++)
      write_stream(other, 2, 64);
  endtask

  task automatic test_reset();
    logic [31:0]     value;
    logic [31:0]     written;
    logic [31:0]     previous;
    bit              done;
    real             req_fall_ns;
    int unsigned     dropped;
    watchdog_limit = 60000;
    fab_set_all(fabric_defaults());

    // core reset alone in mid-traffic
    for (int round = 0; round < 2; round++) begin
      reset_traffic(256, 16'h5A5A, 1'b0);
      core_reset_with_request(CORE_RESET_MIN);
      after_core_reset("core reset", CONTROL_RESET, 1'b1);
      wait_drain(2000, "core reset");
    end

    reset_under_pressure();

    // register port reset alone in mid-traffic, the access after it in its
    // first cycle
    write_stream(7, 3, 50);
    dropped = u_ref.dropped;
    reset_traffic(512, 16'hA5A5, 1'b1);
    reg_reset_then_read(REG_RESET_MIN, ADDR_STREAM_CFG + 8'd28, 32'h0000_3203,
                        "first access after register port reset");
    reg_expect(ADDR_CONTROL, 32'hA5A5_0002, "CONTROL after register port reset");
    wait_drain(2000, "register port reset");
    if (u_ref.dropped != dropped)
      bench_error("register port reset dropped requests");

    // Both resets together: at their minimum lengths, with the register port
    // reset released after the core's, and with it asserted first
    for (int round = 0; round < 3; round++) begin
      reset_traffic(128, 16'h0F0F, 1'b1);
      fork
        begin
          if (round == 2)
            #(2.0 * REG_PERIOD_NS);
          core_reset_with_request(CORE_RESET_MIN);
          after_core_reset("both resets", CONTROL_RESET, 1'b1);
        end
        pulse_reg_reset((round == 1) ? 9 : REG_RESET_MIN);
      join
      while (csr_loop_running)
        @(negedge clk);
      wait_drain(2000, "both resets");
    end

    // register port reset in each reg_clk cycle of a write
    write_stream(5, 1, 20);
    previous = 32'h0000_1401;
    for (int d = 0; d < 10; d++) begin
      written = {16'b0, 8'(30 + d), 1'b0, 7'(3)};
      fork
        begin
          logic [31:0] unused;
          u_csr.access(1'b1, ADDR_STREAM_CFG + 8'd20, written, unused, done);
        end
        begin
          @(posedge csr_req);
          repeat (d) @(posedge reg_clk);
          pulse_reg_reset(REG_RESET_MIN);
        end
      join
      reg_read(ADDR_STREAM_CFG + 8'd20, value);
      if (done ? (value !== written) : (value !== written && value !== previous))
        bench_error($sformatf("register port reset %0d cycles into a write: STREAM_CFG 5 reads 0x%08h, access %s",
                              d, value, done ? "completed" : "abandoned"));
      previous = value;
    end
    write_stream(5, 2, 64);

    // register port reset in each reg_clk cycle of a read
    for (int d = 0; d < 10; d++) begin
      fork
        begin
          u_csr.access(1'b0, ADDR_ID, '0, value, done);
          if (done && value !== ID_VALUE)
            bench_error($sformatf("read of ID completed through a register port reset with 0x%08h", value));
        end
        begin
          @(posedge csr_req);
          repeat (d) @(posedge reg_clk);
          pulse_reg_reset(REG_RESET_MIN);
        end
      join
      reg_expect(ADDR_ID, ID_VALUE, "ID after register port reset");
    end

    reserve_write_resets();

    // Core reset in each clk cycle of a write. A write acknowledged before
    // the reset is undone by it; one still requested well after the reset
    // ends is performed then.
    for (int d = 0; d <= 48; d++) begin
      written = {16'(16'h1000 + d), 16'h0002};
      fork
        begin
          logic [31:0] unused;
          u_csr.access(1'b1, ADDR_CONTROL, written, unused, done);
        end
        begin
          @(posedge csr_req);
          idle(d);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      if (!done)
        bench_error($sformatf("write not acknowledged across a core reset %0d cycles into it", d));
      wait_fabric_active("core reset during a write");
      req_fall_ns = u_csr.req_fall_ns;
      reg_read(ADDR_CONTROL, value);
      if (req_fall_ns < core_reset_fall_ns) begin
        if (value !== CONTROL_RESET)
          bench_error($sformatf("core reset %0d cycles into a write, after its acknowledge: CONTROL reads 0x%08h, expected 0x%08h",
                                d, value, CONTROL_RESET));
      end else if (req_fall_ns > core_reset_rise_ns + 10.0 * period_ns) begin
        if (value !== written)
          bench_error($sformatf("core reset %0d cycles into a write, request held after it: CONTROL reads 0x%08h, expected 0x%08h",
                                d, value, written));
      end else if (value !== written && value !== CONTROL_RESET) begin
        bench_error($sformatf("core reset %0d cycles into a write: CONTROL reads 0x%08h", d, value));
      end
      registers_written(ADDR_CONTROL, value);
      if (d % 12 == 0)
        after_reset_traffic(4);
    end

    // core reset in each clk cycle of a read
    for (int d = 0; d <= 48; d++) begin
      fork
        begin
          u_csr.access(1'b0, ADDR_ID, '0, value, done);
          if (!done || value !== ID_VALUE)
            bench_error($sformatf("read of ID across a core reset %0d cycles into it: 0x%08h", d, value));
        end
        begin
          @(posedge csr_req);
          idle(d);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      wait_fabric_active("core reset during a read");
    end

    // Core reset in each quarter cycle of the first 16 cycles of a read,
    // where the core's acknowledge is on its way into the reg_clk domain
    ack_high_longest_ns = 0.0;
    for (int quarter = 0; quarter < 64; quarter++) begin
      fork
        begin
          u_csr.access(1'b0, ADDR_ID, '0, value, done);
          if (!done || value !== ID_VALUE)
            bench_error($sformatf("read of ID across a core reset %0d quarter cycles into it: 0x%08h",
                                  quarter, value));
        end
        begin
          @(posedge csr_req);
          pulse_core_reset(CORE_RESET_MIN, 0.25 * real'(quarter) + 0.01);
        end
      join
      wait_fabric_active("core reset in a quarter cycle of a read");
    end
    $display("INFO reset: csr_ack seen high up to %0.2f cycles into a core reset, bound %0d",
             ack_high_longest_ns / period_ns, ACK_FALL_MAX);

    // both resets in each reg_clk cycle of a write and of a read
    for (int d = 0; d < 20; d++) begin
      written = {16'(16'h2000 + d), 16'h0000};
      fork
        begin
          logic [31:0] unused;
          if (d < 10)
            u_csr.access(1'b1, ADDR_CONTROL, written, unused, done);
          else
            u_csr.access(1'b0, ADDR_ID, '0, unused, done);
        end
        begin
          @(posedge csr_req);
          repeat (d % 10) @(posedge reg_clk);
          fork
            core_reset_with_request(CORE_RESET_MIN);
            pulse_reg_reset(REG_RESET_MIN);
          join
        end
      join
      after_core_reset("both resets during a register access", CONTROL_RESET, 1'b1);

      // the next access writes CONTROL without the reference model's notice
      if (d % 3 == 0)
        after_reset_traffic(3);
      else
        wait_drain(800, "both resets during a register access");
    end

    // traffic after all resets
    write_control(256, 16'h7777);
    send_random(60, -1, 4, 512, 500);
    wait_drain(2000, "after resets");
    if (fab_active_rises() != 4 * (core_resets + 1))
      bench_error($sformatf("fabric ports came up %0d times after %0d core resets", fab_active_rises(), core_resets + 1));
    $display("INFO reset: %0d core resets, fabK_active rose %0d cycles after rst_n", core_resets,
             gen_fabric[0].u_fabric.active_delay);
  endtask

  // Core reset while one slice's release reads keep half-lines waiting in its
  // staging queue. The completion port is held until every line of the slice
  // is taken, then opened, so that the reads of the release burst meet the
  // responses of the lines cut behind it. The reset falls in a different
  // cycle of the burst each time.
  task automatic reset_under_pressure();
    fabric_cfg_t cfg;
    logic [63:0] base;
    cfg             = fabric_defaults();
    cfg.latency_min = 8;
    cfg.latency_max = 12;
    fab_set_all(cfg);
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 8; d++) begin
        ready_mode = 2;
        base       = (random_address(1024, 1'b1) & ~64'hFFF) + 64'(64 * k);
        for (int i = 0; i < 140; i++)
          u_req.push(request_for(int'(rng.below(unsigned'(streams))), stride_address(base, i, 256),
                                 16, 4'b1111, 4'b1111));
        idle(120);
        ready_mode = 0;
        idle(17 + 3 * d);
        u_req.flush();
        pulse_core_reset(CORE_RESET_MIN);
        wait_fabric_active("core reset under write pressure");
        after_reset_traffic(8);
      end
    fab_set_all(fabric_defaults());
  endtask

  task automatic after_reset_traffic(int count);
    send_random(count, -1, 4, 256, 500);
    wait_drain(800, "traffic after reset");
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic test_errors();
    error_cfg_t  cfg;
    logic [63:0] address;
    int unsigned poisoned;
    watchdog_limit = 8000;
    fab_set_all(fabric_defaults());
    write_control(256, 16'hE0E0);

    // single-bit errors in data and check bits
    cfg                 = '0;
    cfg.seed            = rng.next();
    cfg.single_permille = 300;
    error_cfg           = cfg;
    u_ref.errors        = cfg;
    send_random(120, -1, 64, 512, 500);
    wait_drain(2500, "single-bit errors");
    idle(20);
    check_error_counters("single-bit errors");
    if (fab_corrected() - corrected_base < 100)
      bench_error("too few corrected words injected");
    clear_error_counters();

    // double-bit errors mixed with single-bit errors
    cfg.seed            = rng.next();
    cfg.single_permille = 60;
    cfg.double_permille = 100;
    error_cfg           = cfg;
    u_ref.errors        = cfg;
    poisoned            = u_ref.poisoned_completions;
    send_random(120, -1, 64, 512, 500);
    wait_drain(2500, "double-bit errors");
    idle(20);
    check_error_counters("double-bit errors");
    if (u_ref.poisoned_completions - poisoned < 10)
      bench_error("too few poisoned completions");

    // third line of a 256-byte aligned read, with 512-byte payloads
    write_control(512, 16'hE0E1);
    for (int i = 0; i < 4; i++) begin
      address                 = random_address(64, 1'b1) & ~64'hFF;
      cfg                     = '0;
      cfg.forced_double_valid = 1'b1;
      cfg.forced_double_line  = 58'(address >> 6) + 58'd2;
      cfg.forced_single_valid = 1'b1;
      cfg.forced_single_line  = 58'(address >> 6) + 58'd1;
      error_cfg               = cfg;
      u_ref.errors            = cfg;
      poisoned                = u_ref.poisoned_completions;
      u_req.push(request_for(i * 5 % streams, address, 64, 4'b1111, 4'b1111));
      wait_drain(400, "poisoned third line");
      if (u_ref.poisoned_completions - poisoned != 1)
        bench_error($sformatf("256-byte read with a poisoned third line gave %0d poisoned completions",
                              u_ref.poisoned_completions - poisoned));
    end
    idle(20);
    check_error_counters("third line");
    clear_error_counters();
    error_cfg    = '0;
    u_ref.errors = '0;
  endtask

  // ==========================================================================
  // Test: pressure
  // ==========================================================================

  // 64-byte reads on a 256-byte stride all fall in one slice
  task automatic test_pressure();
    fabric_cfg_t cfg;
    error_cfg_t  errors;
    logic [63:0] base;
    watchdog_limit = 16000;
    cfg             = fabric_defaults();
    cfg.latency_min = 8;
    cfg.latency_max = 12;
    fab_set_all(cfg);
    write_control(256, 16'h5151);

    // A quarter of the lines are poisoned, so that poisoned half-lines also
    // wait in every entry of a full staging queue
    errors                 = '0;
    errors.seed            = rng.next();
    errors.double_permille = 16'd250;
    error_cfg              = errors;
    u_ref.errors           = errors;
    clear_error_counters();

    // Round k fills slice k with the completion port held, so every line
    // index is taken, then keeps it busy with the port open, so every index
    // is reused while lines are released. From the second round the halves
    // of a line arrive 24 cycles apart.
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        cfg.half_gap = 8'd24;
        fab_set_all(cfg);
      end
      for (int phase = 0; phase < 2; phase++) begin
        ready_mode = (phase == 0) ? 2 : 0;
        for (int i = 0; i < 160; i++) begin
          if (i % 16 == 0)
            base = (random_address(1024, 1'b1) & ~64'hFFF) + 64'(64 * round);
          u_req.push(request_for(int'(rng.below(unsigned'(streams))), base + 64'(256 * (i % 16)),
                                 16, 4'b1111, 4'b1111));
        end
        if (phase == 0)
          idle(160);
        ready_mode = 0;
        wait_drain(2500, "pressure");
      end
    end
    $display("INFO pressure: line indices used in slices 0 to 3: %0d %0d %0d %0d",
             gen_fabric[0].u_fabric.tags_used(), gen_fabric[1].u_fabric.tags_used(),
             gen_fabric[2].u_fabric.tags_used(), gen_fabric[3].u_fabric.tags_used());

    // the same in slice 3 with short stalls of the completion port
    ready_mode         = 1;
    ready_low_permille = 100;
    for (int i = 0; i < 200; i++) begin
      if (i % 16 == 0)
        base = (random_address(1024, 1'b1) & ~64'hFFF) + 64'd192;
      u_req.push(request_for(int'(rng.below(unsigned'(streams))), base + 64'(256 * (i % 16)),
                             16, 4'b1111, 4'b1111));
    end
    wait_drain(2500, "pressure with stalls");
    ready_mode = 0;
    idle(20);
    check_error_counters("pressure");
    error_cfg    = '0;
    u_ref.errors = '0;
    clear_error_counters();
    half0_bursts();
    poisoned_trains();
  endtask

  // Arrivals grouped on 64-cycle boundaries, with every half 0 of a group
  // returned before its half 1 beats, as the interface allows
  task automatic half0_bursts();
    fabric_cfg_t  cfg;
    error_cfg_t   errors;
    logic [127:0] requests [$];
    logic [63:0]  base;
    real          rate;
    string        order_text;
    cfg             = fabric_defaults();
    cfg.latency_min = 8;
    cfg.latency_max = 12;
    cfg.quantum     = 64;
    cfg.half0_first = 1'b1;
    fab_set_all(cfg);

    // Completion port held low, then released, in each slice. Half 0 beats
    // fill the staging queue to its full depth here, and every line is
    // poisoned in one of its eight words, half of them in half 0.
    errors                 = '0;
    errors.seed            = rng.next();
    errors.double_permille = 16'd1000;
    error_cfg              = errors;
    u_ref.errors           = errors;
    clear_error_counters();
    for (int k = 0; k < 4; k++) begin
      ready_mode = 2;
      for (int i = 0; i < 160; i++) begin
        if (i % 16 == 0)
          base = (random_address(1024, 1'b1) & ~64'hFFF) + 64'(64 * k);
        u_req.push(request_for(int'(rng.below(unsigned'(streams))), base + 64'(256 * (i % 16)),
                               16, 4'b1111, 4'b1111));
      end
      idle(150);
      ready_mode = 0;
      wait_drain(2500, "pressure, half 0 bursts");
    end
    idle(20);
    check_error_counters("pressure, half 0 bursts");
    error_cfg    = '0;
    u_ref.errors = '0;
    clear_error_counters();

    // Back to back with rp_cpl_ready high, with either half order. The
    // table takes up to 255 of them at once, so enough are offered to keep
    // the port waiting through the window.
    for (int order = 0; order < 2; order++) begin
      cfg.half0_first = order[0];
      fab_set_all(cfg);
      requests.delete();
      fab_half0_clear();
      for (int i = 0; i < 450; i++) begin
        if (i % 16 == 0)
          base = random_address(1024, 1'b1) & ~64'hFFF;
        requests.push_back(request_for(int'(rng.below(unsigned'(streams))), base + 64'(256 * (i % 16)),
                                       16, 4'b1111, 4'b1111));
      end
      offered_rate("pressure, grouped arrivals", requests, 3000, rate);
      order_text = order ? $sformatf("up to %0d half 0 beats in a row", fab_half0_longest()) : "halves in random order";
      $display("INFO pressure: arrivals on 64-cycle boundaries in one slice, %s: %0.3f beats per cycle",
               order_text, rate);
    end
    fab_set_all(fabric_defaults());
  endtask

  // One slice reads a backlog of ready lines while held lines return every
  // half 0 first, each poisoned in half 0. Reads that meet the oldest waiting
  // half 0 on its bank fill the staging queue until write pressure stops
  // them, and the rest of the train holds that depth. Only some trains reach
  // the last entries, since the bench does not choose the banks of the
  // reads, so each slice gets twelve.
  task automatic poisoned_trains();
    fabric_cfg_t     cfg;
    error_cfg_t      errors;
    logic [63:0]     base;
    logic [63:0]     train_base;
    longint unsigned start;
    int unsigned     poisoned;
    int unsigned     lines;
    cfg             = fabric_defaults();
    cfg.latency_min = 8;
    cfg.latency_max = 12;
    cfg.half0_first = 1'b1;
    fab_set_all(cfg);

    errors                 = '0;
    errors.seed            = rng.next();
    errors.double_permille = 16'd1000;
    errors.double_half0    = 1'b1;
    error_cfg              = errors;
    u_ref.errors           = errors;
    clear_error_counters();
    poisoned = u_ref.poisoned_completions;
    lines    = 0;

    for (int round = 0; round < 3; round++)
      for (int k = 0; k < 4; k++) begin

        // backlog and held lines
        ready_mode = 2;
        base       = (random_address(1024, 1'b1) & ~64'hFFF) + 64'(64 * k);
        train_base = WINDOW + 64'h50_0000 + 64'h1_0000 * 64'(4 * round + k) + 64'(64 * k);
        fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
        for (int i = 0; i < 64; i++)
          u_req.push(request_for(int'(rng.below(unsigned'(streams))), stride_address(base, i, 256),
                                 16, 4'b1111, 4'b1111));
        for (int i = 0; i < 48; i++)
          u_req.push(request_for(int'(rng.below(unsigned'(streams))), stride_address(train_base, i, 256),
                                 16, 4'b1111, 4'b1111));
        lines += 112;
        start = cycle_now;
        while ((fab_held(k) < 48 || u_req.depth() != 0) && cycle_now < start + 600)
          @(negedge clk);
        if (fab_held(k) < 48)
          bench_error($sformatf("poisoned trains: %0d of 48 lines held in slice %0d after 600 cycles",
                                fab_held(k), k));
        idle(30);

        // four trains of twelve lines
        ready_mode = 0;
        for (int train = 0; train < 4; train++) begin
          idle(6);
          for (int i = 0; i < 12; i++)
            fab_release(58'(stride_address(train_base, 12 * train + i, 256) >> 6), 0);
          idle(28);
        end
        fab_stall(1'b0, '0, '1);
        wait_drain(1000, "poisoned trains");
      end

    idle(20);
    check_error_counters("poisoned trains");
    if (u_ref.poisoned_completions - poisoned != lines)
      bench_error($sformatf("poisoned trains: %0d completions with EP set for %0d poisoned lines",
                            u_ref.poisoned_completions - poisoned, lines));
    error_cfg    = '0;
    u_ref.errors = '0;
    clear_error_counters();
    fab_set_all(fabric_defaults());
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    watchdog_limit = 14000;
    fab_set_all(fabric_defaults());
    write_control(128, 16'hBBBB);
    ready_mode         = 1;
    ready_low_permille = 150;
    send_random(150, -1, 4, 512, 400);
    wait_drain(3000, "backpressure MPS 128");
    write_control(512, 16'hBBBC);
    ready_low_permille = 250;
    send_random(150, -1, 64, 1024, 400);
    wait_drain(3000, "backpressure MPS 512");
    ready_mode = 0;
    $display("INFO backpressure: rp_cpl_ready low in %0d of %0d cycles", ready_low_cycles, cycle_now);
    single_stream_rates();
  endtask

  // Stream 0 alone (RO and IDO clear), back to back with rp_cpl_ready high.
  // The specification states no rate for one stream alone, so the rates are
  // printed and not judged.
  task automatic single_stream_rates();
    logic [127:0] requests [$];
    int           lengths  [4] = '{128, 64, 16, 32};
    int           offsets  [4] = '{0, 16, 16, 16};
    int           counts   [4] = '{120, 150, 400, 250};
    real          rate;
    write_control(256, 16'hBBBD);
    for (int p = 0; p < 4; p++) begin
      requests.delete();
      for (int i = 0; i < counts[p]; i++)
        requests.push_back(request_for(0, (random_address(lengths[p] + 16, 1'b1) & ~64'h3F) + 64'(offsets[p]),
                                       lengths[p], 4'b1111, 4'b1111));
      offered_rate("single stream", requests, 3000, rate);
      $display("INFO single stream: %0d-byte reads at offset %0d, stream 0, MPS 256: %0.3f beats per cycle",
               4 * lengths[p], offsets[p], rate);
    end
  endtask

  // ==========================================================================
  // Test: limits
  // ==========================================================================

  task automatic test_limits();
    fabric_cfg_t cfg;
    logic [63:0] window;
    logic [63:0] base;
    int          limited [4];
    int          limits  [4] = '{4, 2, 1, 0};
    int          others  [4];
    int          one_entry;
    int unsigned accepted;
    watchdog_limit = 20000;

    // plain, IDO and RO streams, for any STREAMS
    limited = '{0, 1, streams / 2 + 1, streams - 1};
    others  = '{2, streams / 2 - 1, streams / 2, streams - 2};
    one_entry  = limited[2];
    cfg = fabric_defaults();
    fab_set_all(cfg);
    write_control(256, 16'h1111);

    // per-stream limits, with the limited streams' lines held in the fabric
    window = 64'hBEEF_0000_0000_0000;
    fab_stall(1'b1, 58'(window >> 6), 58'hFFFF << 42);
    u_ref.limit_slack = 0;
    for (int i = 0; i < 4; i++)
      write_stream(limited[i], 2, limits[i]);
    settle_registers();
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < ((limits[i] == 0) ? 1 : limits[i]); n++) begin
        u_req.push(request_for(limited[i], window + (64'(rng.below(1 << 20)) << 12), 32, 4'b1111, 4'b1111));
        send_random(3, others[rng.below(4)], 64, 256, 500);
      end
    send_random(10, others[3], 64, 256, 500);
    wait_port_empty(3000);

    // one request over the limit of 1 blocks the port
    u_req.push(request_for(one_entry, window + 64'h1000, 16, 4'b1111, 4'b1111));
    send_random(4, others[1], 64, 128, 500);
    idle(300);
    if (u_req.depth() != 5)
      bench_error($sformatf("limits: %0d requests waiting at the port, expected 5", u_req.depth()));

    // a higher limit lets it in
    write_stream(one_entry, 2, 3);
    idle(60);
    if (u_req.depth() != 0)
      bench_error($sformatf("limits: %0d requests still waiting after the limit was raised", u_req.depth()));
    u_req.push(request_for(one_entry, window + 64'h2000, 16, 4'b1111, 4'b1111));
    u_req.push(request_for(one_entry, window + 64'h3000, 16, 4'b1111, 4'b1111));
    idle(200);
    if (u_req.depth() != 1)
      bench_error($sformatf("limits: %0d requests waiting at stream %0d's new limit, expected 1", u_req.depth(), one_entry));
    // the count is exact only while every line of the limited streams is held
    u_ref.limit_slack = 16;
    fab_stall(1'b0, '0, '1);
    wait_drain(1500, "per-stream limits");
    for (int i = 0; i < 4; i++)
      write_stream(limited[i], 2, 64);

    // table full: every line held; the default limits of all streams add up
    // to more than the table's entries
    fab_stall(1'b1, '0, '0);
    accepted = u_ref.accepted;
    send_random(280, -1, 64, 64, 1000);
    idle(300);
    $display("INFO limits: table took %0d requests before rp_req_ready stayed low", u_ref.accepted - accepted);
    if (u_ref.in_flight_peak > 256)
      bench_error($sformatf("limits: %0d requests in flight, more than the table's 256 entries",
                            u_ref.in_flight_peak));
    if (u_ref.accepted - accepted < 128 || u_req.depth() == 0)
      bench_error($sformatf("limits: the table took %0d requests", u_ref.accepted - accepted));
    fab_stall(1'b0, '0, '1);
    wait_drain(2000, "table full");

    // fabric credits of slice 0 withheld for 600 cycles
    fab_cfg[0].withhold_credits = 1'b1;
    send_random(100, -1, 64, 512, 500);
    idle(600);
    fab_cfg[0].withhold_credits = 1'b0;
    wait_drain(2500, "credits withheld");

    // Credits of slice 2 return up to 255 cycles after each request while its
    // lines keep coming, so its request queue stays full while its write
    // position goes round every entry
    fab_cfg[2].credit_delay_max = 8'd255;
    base = (random_address(1024, 1'b1) & ~64'hFFF) + 64'h80;
    for (int i = 0; i < 96; i++)
      u_req.push(request_for(int'(rng.below(unsigned'(streams))), stride_address(base, i, 256),
                             16, 4'b1111, 4'b1111));
    wait_drain(3000, "credits returned late");
    fab_cfg[2] = fabric_defaults();

    // back-to-back 1 KB reads
    for (int i = 0; i < 16; i++)
      u_req.push(request_for(int'(rng.below(unsigned'(streams))),
                             (random_address(256, 1'b1) & ~64'hFFF) | 64'(1024 * rng.below(4)),
                             256, 4'b1111, 4'b1111));
    for (int i = 0; i < 4; i++)
      u_req.push(random_request(-1, 1024, 1024, 0));
    wait_drain(2000, "1 KB reads");

    lowered_limit();
    starvation();
    table_admission();
  endtask

  // A request taken in the cycle after a write that lowers E[s] below the
  // stream's entries was admitted under the old limit, and enters the table
  // (specification, section 4.1). The write's clk cycle is found from a
  // raise first: a request waiting at the limit is taken in the second
  // cycle after it.
  task automatic lowered_limit();
    logic [63:0]     window;
    longint unsigned raised;
    longint unsigned lowered;
    longint unsigned delay;
    window = 64'hBEEF_0000_0000_0000 + (64'(rng.below(1 << 20)) << 14);
    fab_stall(1'b1, 58'(window >> 6), 58'hFFFF << 42);

    // 194 entries at a limit of 194, one more request waiting
    write_stream(0, 2, 194);
    for (int i = 0; i < 195; i++)
      u_req.push(request_for(0, window + 64'(64 * i), 16, 4'b1111, 4'b1111));
    idle(600);
    if (u_req.depth() != 1)
      bench_error($sformatf("lowered limit: %0d requests waiting at stream 0's limit of 194, expected 1",
                            u_req.depth()));

    // raise to 209: the waiting request is taken, 195 entries in use
    fork
      write_stream(0, 2, 209);
      begin
        @(posedge csr_req);
        raised = cycle_now;
      end
    join
    if (u_req.depth() != 0)
      bench_error("lowered limit: request still waiting after the limit was raised");
    delay = u_req.last_accept_cycle - 2 - raised;
    idle(20);

    // lower to 56, with a request of stream 0 offered first in the cycle
    // after the write
    fork
      write_stream(0, 2, 56);
      begin
        @(posedge csr_req);
        lowered = cycle_now;
        u_req.push(request_for(0, random_address(64, 1'b1), 64, 4'b1111, 4'b1111),
                   lowered + delay + 1);
      end
    join
    idle(20);
    if (u_req.depth() != 0 || u_req.last_accept_cycle != lowered + delay + 1)
      bench_error($sformatf("lowered limit: request not taken in the cycle after the write (%0d waiting)",
                            u_req.depth()));
    else
      $display("INFO limits: E[0] lowered from 209 to 56 in cycle %0d with 195 entries in use, request taken in cycle %0d",
               lowered + delay, u_req.last_accept_cycle);
    fab_stall(1'b0, '0, '1);
    wait_drain(2000, "lowered limit");
    write_stream(0, 2, 64);
  endtask

  // The last stream parks a 4 KB read A and a 512-byte read B behind it while
  // 64-byte reads of every other stream arrive back to back. Both must
  // complete while the port stays saturated, within SATURATION_MAX cycles.
  // A is a ready head from its entry, with credits and slots free. Its next
  // cut comes within the specification's bound for a ready head, 17 cycles
  // for each other stream and 2 more, and each later cut within 2 cycles,
  // because a picked head loses the stage at most once. Its last line then
  // leaves 4 cycles after its cut (section 8).
  localparam int SATURATION_MAX = 3000;

  task automatic starvation();
    logic [63:0]     base;
    longint unsigned start;
    longint unsigned parked_start;
    longint unsigned a_accept;
    longint unsigned a_done;
    longint unsigned b_accept;
    int              a_last;
    int              a_bound;
    longint unsigned b_first;
    longint unsigned b_done;
    logic [63:0]     a_page;
    logic [63:0]     b_address;
    int unsigned     accepted;
    int              parked;
    int              next;
    bit              parked_seen;
    parked      = streams - 1;
    parked_seen = 1'b0;
    fab_set_all(fabric_defaults());
    u_ref.finished.delete();
    u_ref.keep_records = 1'b1;
    a_page    = random_address(1024, 1'b1) & ~64'hFFF;
    b_address = random_address(128, 1'b1) & ~64'h3F;
    next      = 0;
    start     = cycle_now;
    accepted  = u_req.accepted;
    parked_start = 0;
    while (cycle_now < start + 200 + longint'(SATURATION_MAX)) begin
      if (cycle_now == start + 200) begin
        u_req.push(request_for(parked, a_page, 1024, 4'b1111, 4'b1111));
        u_req.push(request_for(parked, b_address, 128, 4'b1111, 4'b1111));
        parked_start = cycle_now;
      end
      if (u_ref.stream_in_flight(parked) == 2)
        parked_seen = 1'b1;
      if (parked_seen && u_ref.stream_in_flight(parked) == 0)
        break;
      if (u_req.depth() < 3) begin
        if (next % 64 == 0)
          base = random_address(1024, 1'b1) & ~64'hFFF;
        u_req.push(request_for(next % (streams - 1), base + 64'(64 * (next % 64)), 16, 4'b1111, 4'b1111));
        next++;
      end
      @(negedge clk);
    end
    $display("INFO starvation: the port took %0d requests in %0d cycles", u_req.accepted - accepted,
             cycle_now - start);
    if (u_ref.stream_in_flight(parked) != 0)
      bench_error($sformatf("starvation: stream %0d keeps %0d parked requests after %0d cycles of saturation",
                            parked, u_ref.stream_in_flight(parked), SATURATION_MAX));
    wait_drain(2000, "starvation");

    // waits of A and B
    a_accept = 0;
    a_done   = 0;
    b_accept = 0;
    b_done   = 0;
    foreach (u_ref.finished[i])
      if (u_ref.finished[i].stream == parked) begin
        if (u_ref.finished[i].length_dw == 1024) begin
          a_accept = u_ref.finished[i].accept_cycle;
          a_done   = u_ref.finished[i].done_cycle;
        end else begin
          b_accept = u_ref.finished[i].accept_cycle;
          b_done   = u_ref.finished[i].done_cycle;
        end
      end
    b_first = fab_fetched_at(58'(b_address >> 6));
    u_ref.finished.delete();
    u_ref.keep_records = 1'b0;
    a_last  = int'(fab_fetched_at(58'(a_page >> 6) + 58'd63)) - int'(a_accept);
    a_bound = 1 + 17 * (streams - 1) + 2 + 2 * 15 + 4;
    $display("INFO starvation: stream %0d, A's last line fetched %0d cycles after its acceptance (bound %0d), B's first line %0d cycles after its acceptance, B completed %0d cycles after it",
             parked, a_last, a_bound, int'(b_first) - int'(b_accept), int'(b_done) - int'(b_accept));
    if (a_last > a_bound)
      bench_error($sformatf("starvation: parked head's last line fetched %0d cycles after its acceptance, bound %0d",
                            a_last, a_bound));
  endtask

  // The table takes 255 requests, whether each is cut at once or parks
  // first, and then holds the port. Every response is held.
  task automatic table_admission();
    logic [63:0] base;
    int unsigned accepted;
    int          stream;

    // four streams in turn, each request cut at once
    restart(63, 1'b0);
    for (int s = 0; s < 4; s++)
      write_stream(s, 2, 255);
    settle_registers();
    fab_stall(1'b1, '0, '0);
    base     = random_address(1024, 1'b1) & ~64'hFFF;
    accepted = u_ref.accepted;
    for (int i = 0; i < 260; i++)
      u_req.push(request_for(i % 4, stride_address(base, i, 64), 16, 4'b1111, 4'b1111));
    expect_table_full("four streams cut at once", accepted, 2000);
    fab_stall(1'b0, '0, '1);
    wait_drain(3000, "four streams cut at once");

    // One stream parks while the fabric withholds its credits, and its
    // requests are cut once the credits return
    stream = int'(rng.below(unsigned'(streams)));
    restart(rng.range(1, 8), 1'b0);
    write_stream(stream, 2, 255);
    settle_registers();
    fab_stall(1'b1, '0, '0);
    for (int k = 0; k < 4; k++)
      fab_cfg[k].withhold_credits = 1'b1;
    base     = random_address(1024, 1'b1) & ~64'hFFF;
    accepted = u_ref.accepted;
    for (int i = 0; i < 300; i++)
      u_req.push(request_for(stream, stride_address(base, i, 64), 16, 4'b1111, 4'b1111));
    idle(400);
    for (int k = 0; k < 4; k++)
      fab_cfg[k].withhold_credits = 1'b0;
    expect_table_full($sformatf("stream %0d parked, then cut", stream), accepted, 5000);
    fab_stall(1'b0, '0, '1);
    wait_drain(4000, "parked, then cut");
  endtask

  // Waits until the port has taken nothing for 300 cycles, then expects
  // 255 requests taken since `from` and more waiting
  task automatic expect_table_full(string what, int unsigned from, int timeout);
    longint unsigned start;
    longint unsigned last;
    int unsigned     taken;
    start = cycle_now;
    last  = cycle_now;
    taken = u_ref.accepted;
    while (cycle_now - last < 300 && cycle_now - start < longint'(timeout)) begin
      @(negedge clk);
      if (u_ref.accepted != taken) begin
        taken = u_ref.accepted;
        last  = cycle_now;
      end
    end
    taken = u_ref.accepted - from;
    $display("INFO limits: %s: the table took %0d requests", what, taken);
    if (taken != 255 || u_req.depth() == 0)
      bench_error($sformatf("limits: %s: the table took %0d requests with %0d waiting, expected 255",
                            what, taken, u_req.depth()));
  endtask

  // ==========================================================================
  // Test: model
  // ==========================================================================

  function automatic void fab_release(logic [57:0] line, int first_half);
    case (line[1:0])
      2'd0:    gen_fabric[0].u_fabric.release_line(line, first_half);
      2'd1:    gen_fabric[1].u_fabric.release_line(line, first_half);
      2'd2:    gen_fabric[2].u_fabric.release_line(line, first_half);
      default: gen_fabric[3].u_fabric.release_line(line, first_half);
    endcase
  endfunction

  function automatic int fab_held(int k);
    case (k)
      0:       return gen_fabric[0].u_fabric.held_count();
      1:       return gen_fabric[1].u_fabric.held_count();
      2:       return gen_fabric[2].u_fabric.held_count();
      default: return gen_fabric[3].u_fabric.held_count();
    endcase
  endfunction

  function automatic int unsigned fab_slice_fetches(int k);
    case (k)
      0:       return gen_fabric[0].u_fabric.fetches;
      1:       return gen_fabric[1].u_fabric.fetches;
      2:       return gen_fabric[2].u_fabric.fetches;
      default: return gen_fabric[3].u_fabric.fetches;
    endcase
  endfunction

  // Request i of a series on a fixed stride, kept inside 4 KB pages
  function automatic logic [63:0] stride_address(logic [63:0] base, int i, int stride);
    return base + 64'((i / (4096 / stride)) * 4096) + 64'((i % (4096 / stride)) * stride);
  endfunction

  // A core reset returns every register to its reset value between scenarios
  task automatic restart(int credits, bit stale);
    fabric_cfg_t cfg;
    cfg                 = fabric_defaults();
    cfg.credits_initial = 8'(credits);
    cfg.stale_beat      = stale;
    fab_set_all(cfg);
    ready_mode = 0;
    idle(2);
    pulse_core_reset(CORE_RESET_MIN);
    wait_fabric_active("restart");
    write_control(256, 16'h7070);
    settle_registers();
  endtask

  // Every line of slices 0 and 1 is taken, so a reserved grant must still wait
  // for a free line. Each request takes one line of each of the two slices:
  // stream 0 takes one, streams 2 and up their two reserved lines, and stream
  // 1 the rest, with two requests left over. Stream 1's share is whatever
  // the others leave, so its count follows STREAMS.
  task automatic model_free_line();
    logic [63:0] address;
    int          fill;
    write_stream(0, 1, 64);
    write_stream(1, 1, 200);
    settle_registers();
    fill = 128 - 1 - 2 * (streams - 2) + 2;
    fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
    u_req.push(request_for(0, WINDOW, 32, 4'b1111, 4'b1111));
    for (int s = 2; s < streams; s++)
      for (int n = 0; n < 2; n++)
        u_req.push(request_for(s, stride_address(WINDOW + 64'h10_0000, 2 * s + n, 256), 32, 4'b1111, 4'b1111));
    for (int i = 0; i < fill; i++)
      u_req.push(request_for(1, stride_address(WINDOW + 64'h20_0000, i, 256), 32, 4'b1111, 4'b1111));
    wait_port_empty(1000);
    idle(150);
    $display("INFO model free line: lines held in slices 0 to 3: %0d %0d %0d %0d",
             fab_held(0), fab_held(1), fab_held(2), fab_held(3));
    if (fab_held(0) != 128 || fab_held(1) != 128)
      bench_error($sformatf("model free line: %0d and %0d lines held in slices 0 and 1, expected all 128",
                            fab_held(0), fab_held(1)));

    // With R[0] at 127 the reservations add up to more than a slice holds,
    // and stream 1's two requests left over then get only its reserved line
    // in each slice, one request at a time
    write_stream(0, 127, 64);
    address = (random_address(16, 1'b1) & ~64'hFFF) + 64'h40;
    u_req.push(request_for(0, address, 16, 4'b1111, 4'b1111));
    idle(150);
    if (fab_fetched_at(58'(address >> 6)) != 0)
      bench_error("model free line: a line was fetched in slice 1 while all its lines were held");
    fab_stall(1'b0, '0, '1);
    wait_drain(2000, "model free line");
  endtask

  // Unused reservations of other streams exceed the free lines, then fall to
  // 111 of them, whatever STREAMS is
  task automatic model_zero_reservation();
    logic [63:0]     address;
    longint unsigned write_start;
    longint unsigned write_done;
    longint unsigned fetch;
    write_stream(0, 0, 64);
    write_stream(1, 127, 64);
    address = random_address(16, 1'b1);
    u_req.push(request_for(0, address, 16, 4'b1111, 4'b1111));
    idle(150);
    if (u_req.depth() != 0)
      bench_error("model zero reservation: the read was not accepted");
    if (fab_fetched_at(58'(address >> 6)) != 0)
      bench_error($sformatf("model zero reservation: the read was fetched while %0d reserved lines were unused",
                            127 + 2 * (streams - 2)));
    write_start = cycle_now;
    write_stream(1, 111 - 2 * (streams - 2), 64);
    write_done = cycle_now;
    wait_drain(400, "model zero reservation");
    fetch = fab_fetched_at(58'(address >> 6));
    $display("INFO model zero reservation: write from cycle %0d to %0d, fetch at cycle %0d",
             write_start, write_done, fetch);
    if (fetch < write_start || fetch > write_done + 20)
      bench_error($sformatf("model zero reservation: fetch at cycle %0d, write between cycles %0d and %0d",
                            fetch, write_start, write_done));
  endtask

  // Reads and responses meet on one slice while the completion port catches up
  task automatic model_staging();
    fabric_cfg_t cfg;
    logic [63:0] base;
    longint unsigned start;
    cfg             = fabric_defaults();
    cfg.latency_min = 8;
    cfg.latency_max = 10;
    fab_set_all(cfg);
    ready_mode = 2;
    base       = random_address(1024, 1'b1) & ~64'hFFF;
    for (int i = 0; i < 48; i++)
      u_req.push(request_for(0, stride_address(base, i, 256), 16, 4'b1111, 4'b1111));
    idle(150);
    fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
    for (int i = 0; i < 16; i++)
      u_req.push(request_for(0, stride_address(WINDOW + 64'h30_0000, i, 256), 16, 4'b1111, 4'b1111));
    start = cycle_now;
    while (fab_held(0) < 16 && cycle_now < start + 200)
      @(negedge clk);
    ready_mode = 0;
    fab_stall(1'b0, '0, '1);
    wait_drain(1000, "model staging queue");
  endtask

  // A poisoned line and a clean one of one request arrive together
  task automatic model_poisoned_run();
    fabric_cfg_t   cfg;
    error_cfg_t    errors;
    logic [63:0]   address;
    request_record record;
    cfg             = fabric_defaults();
    cfg.latency_min = 10;
    cfg.latency_max = 10;
    cfg.quantum     = 32;
    fab_set_all(cfg);
    clear_error_counters();
    address                    = random_address(32, 1'b1) & ~64'hFF;
    errors                     = '0;
    errors.forced_double_valid = 1'b1;
    errors.forced_double_line  = 58'(address >> 6);
    error_cfg                  = errors;
    u_ref.errors               = errors;
    u_ref.keep_records         = 1'b1;
    u_req.push(request_for(0, address, 32, 4'b1111, 4'b1111));
    wait_drain(400, "model poisoned run");
    idle(20);
    record = u_ref.finished.pop_front();
    u_ref.keep_records = 1'b0;
    if (record.completions != 2 || record.poisoned_completions != 1)
      bench_error($sformatf("model poisoned run: %0d completions, %0d poisoned, expected 2 and 1",
                            record.completions, record.poisoned_completions));
    reg_expect(ADDR_UNCORRECTED, 32'd1, "model poisoned run, UNCORRECTED");
    error_cfg    = '0;
    u_ref.errors = '0;
    clear_error_counters();
  endtask

  // Slice 1 is full of ready lines; one beat leaves and its line is reused
  task automatic model_early_credit();
    int unsigned first;
    int unsigned fetches;
    int          settled;
    logic [63:0] base;
    ready_mode = 2;
    base       = random_address(1024, 1'b1) & ~64'hFFF;
    first      = fab_slice_fetches(1);
    for (int i = 0; i < 150; i++)
      u_req.push(request_for(i % streams, stride_address(base + 64'h40, i, 256), 16, 4'b1111, 4'b1111));
    settled = 0;
    while (settled < 2) begin
      fetches = fab_slice_fetches(1);
      idle(50);
      settled = (fab_slice_fetches(1) == fetches && u_req.depth() == 0) ? settled + 1 : 0;
    end
    u_req.push(request_for(1, stride_address(base + 64'h10_0040, 0, 256), 16, 4'b1111, 4'b1111));
    fetches = fab_slice_fetches(1);
    idle(100);
    if (fetches - first < 128) begin
      $display("INFO model early credit: slice 1 took only %0d lines, check left out", fetches - first);
    end else begin
      // Lines may still move into the combiner while the port is stalled, so
      // late fetches are reported, not judged
      $display("INFO model early credit: slice 1 took %0d lines, then %0d more in 100 cycles with rp_cpl_ready low",
               fetches - first, fab_slice_fetches(1) - fetches);
      fetches    = fab_slice_fetches(1);
      ready_mode = 0;
      idle(1);
      ready_mode = 2;
      idle(60);
      if (fab_slice_fetches(1) == fetches)
        bench_error("model early credit: no line of slice 1 reused after one beat left");
    end
    ready_mode = 0;
    wait_drain(1500, "model early credit");
  endtask

  // Two streams meet in slice 1, responses in a chosen order, a reservation
  // change while they run, then a core reset with responses in flight
  task automatic model_two_requests();
    logic [63:0] stream0_a;
    logic [63:0] stream1_a;
    logic [63:0] stream0_b;
    stream0_a = 64'h1000;
    stream1_a = 64'h2040;
    stream0_b = 64'h1040;
    write_stream(0, 1, 64);
    write_stream(1, 1, 64);
    settle_registers();

    // order of release
    fab_stall(1'b1, '0, '0);
    u_req.push(request_for(0, stream0_a, 32, 4'b1111, 4'b1111));
    u_req.push(request_for(1, stream1_a, 32, 4'b1111, 4'b1111));
    u_req.push(request_for(0, stream0_b, 16, 4'b1111, 4'b1111));
    write_stream(0, 2, 64);
    idle(20);
    fab_release(58'(stream1_a >> 6) + 58'd1, 0);
    idle(5);
    fab_release(58'(stream0_a >> 6) + 58'd1, 0);
    idle(5);
    fab_release(58'(stream0_a >> 6), 1);
    fab_release(58'(stream1_a >> 6), 1);
    fab_stall(1'b0, '0, '1);
    wait_drain(400, "model two requests");

    // core reset with half-lines in flight, one credit per slice after it
    for (int k = 0; k < 4; k++) begin
      fab_cfg[k].credits_initial = 8'd1;
      fab_cfg[k].stale_beat      = 1'b1;
    end
    fab_stall(1'b1, '0, '0);
    u_req.push(request_for(0, stream0_a, 32, 4'b1111, 4'b1111));
    u_req.push(request_for(1, stream1_a, 32, 4'b1111, 4'b1111));
    u_req.push(request_for(0, stream0_b, 16, 4'b1111, 4'b1111));
    idle(20);
    fab_release(58'(stream0_a >> 6), 0);
    fab_release(58'(stream1_a >> 6), 1);
    idle(1);
    fork
      pulse_core_reset(CORE_RESET_MIN);
      begin
        idle(8);
        u_req.push(request_for(2, random_address(16, 1'b1), 16, 4'b1111, 4'b1111));
      end
    join
    fab_stall(1'b0, '0, '1);
    after_core_reset("model core reset", CONTROL_RESET, 1'b1);
    write_control(256, 16'h7070);
    send_random(20, -1, 64, 256, 500);
    wait_drain(1000, "model core reset");
  endtask

  // Stream 0 at its table-entry limit plus one
  task automatic model_limit_plus_one();
    write_stream(0, 1, 3);
    write_stream(1, 127, 64);
    settle_registers();
    u_ref.limit_slack = 0;
    u_req.push(request_for(0, random_address(1024, 1'b1) & ~64'hFFF, 0, 4'b1111, 4'b1111));
    u_req.push(request_for(0, random_address(16, 1'b1), 16, 4'b1111, 4'b1111));
    u_req.push(request_for(0, random_address(16, 1'b1), 16, 4'b1111, 4'b1111));
    idle(200);
    if (u_req.depth() != 1 || u_ref.stream_in_flight(0) != 2)
      bench_error($sformatf("model limit plus one: %0d requests in flight and %0d waiting, expected 2 and 1",
                            u_ref.stream_in_flight(0), u_req.depth()));
    write_stream(1, 2, 64);
    wait_drain(2000, "model limit plus one");
    u_ref.limit_slack = 16;
  endtask

  // Stream alone asks for two lines more than it may hold in one slice, all
  // held in the fabric, and its fetches stop at exactly its share. A line
  // counted twice or lost in the pool moves that point. The others'
  // reservations are raised first, which keeps the share small.
  task automatic stream_share(int stream, int slice, string what);
    logic [63:0] page;
    int unsigned first;
    int unsigned fetches;
    int          settled;
    int          count;
    for (int s = 0; s < streams; s++)
      if (s != stream)
        write_stream(s, 112 / streams, 64);
    settle_registers();
    page  = WINDOW + (64'(rng.below(1 << 20)) << 12);
    fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
    first = fab_slice_fetches(slice);
    count = share_cap(stream) + 2;
    for (int i = 0; i < count; i++)
      u_req.push(request_for(stream, stride_address(page + 64'(64 * slice), i, 256), 16, 4'b1111, 4'b1111));
    settled = 0;
    while (settled < 2) begin
      fetches = fab_slice_fetches(slice);
      idle(20);
      settled = (fab_slice_fetches(slice) == fetches && u_req.depth() == 0) ? settled + 1 : 0;
    end
    if (fetches - first != unsigned'(share_cap(stream)))
      bench_error($sformatf("%s: stream %0d took %0d lines of slice %0d, expected exactly %0d",
                            what, stream, fetches - first, slice, share_cap(stream)));
    fab_stall(1'b0, '0, '1);
    wait_drain(1500, what);
    for (int s = 0; s < streams; s++)
      if (s != stream)
        write_stream(s, 2, 64);
    settle_registers();
  endtask

  // Register handshake edges, for the acknowledge time of a write
  real csr_req_rise_ns = 0.0;
  real csr_ack_rise_ns = 0.0;

  always @(posedge csr_req)
    csr_req_rise_ns = $realtime;

  always @(posedge csr_ack)
    csr_ack_rise_ns = $realtime;

  // Stream 0's reservation moves from 2 to 3 and back while the only line of
  // one of its reads is released. Every write starts at the same reg_clk
  // phase and the line arrives one cycle later in each case, so the hold
  // begins in every cycle from before the line's release decision to after
  // its credit return. The drain of the returns is checked by the credit
  // pool's assertions and the counts that it leaves by the stream's share.
  localparam int DRAIN_CASES = 12;

  task automatic model_drain();
    logic [63:0]     address;
    logic [57:0]     line;
    longint unsigned start;
    real             plain_ns;
    real             taken_ns;
    real             shortest_ns;
    real             longest_ns;
    int              reserve;
    int              count;

    // acknowledge time of a write that holds no stream
    write_control(256, 16'h7171);
    plain_ns = csr_ack_rise_ns - csr_req_rise_ns;

    fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
    count       = 0;
    shortest_ns = 1.0e9;
    longest_ns  = 0.0;
    for (int delay = 0; delay < DRAIN_CASES; delay++)
      for (int step = 0; step < 2; step++) begin
        reserve = (step == 0) ? 3 : 2;
        address = stride_address(WINDOW + 64'h40_0000, count, 256);
        line    = 58'(address >> 6);
        count++;
        u_req.push(request_for(0, address, 16, 4'b1111, 4'b1111));
        start = cycle_now;
        while (fab_fetched_at(line) == 0 && cycle_now < start + 100)
          @(negedge clk);
        if (fab_fetched_at(line) == 0)
          bench_error("model drain: the read was not fetched within 100 cycles");
        @(negedge reg_clk);
        fork
          begin
            @(negedge reg_clk);
            write_stream(0, reserve, 64);
          end
          begin
            idle(delay);
            fab_release(line, 0);
          end
        join

        // The stream is quiet for at least |3 - 2| + 7 cycles after the
        // write, more than one reg_clk cycle
        taken_ns = csr_ack_rise_ns - csr_req_rise_ns;
        if (taken_ns < shortest_ns)
          shortest_ns = taken_ns;
        if (taken_ns > longest_ns)
          longest_ns = taken_ns;
        if (taken_ns < plain_ns + REG_PERIOD_NS - 0.01)
          bench_error($sformatf("model drain: reservation write acknowledged %0.1f ns after csr_req, a plain write %0.1f ns",
                                taken_ns, plain_ns));
        wait_drain(400, "model drain");
      end
    fab_stall(1'b0, '0, '1);
    settle_registers();
    $display("INFO model drain: %0d reservation writes acknowledged %0.1f to %0.1f ns after csr_req, a CONTROL write %0.1f ns",
             count, shortest_ns, longest_ns, plain_ns);
    stream_share(0, 0, "model drain");
  endtask

  // A run of four lines is decided while one line bus's queue is full: the
  // output register holds one line of that bus, which returned its place,
  // and the queue six more. The run's first release takes a line on each
  // bus, so it waits until rp_cpl_ready rises and the full queue frees a
  // place. The run starts on the even bus with the odd queue full, then on
  // the odd bus with the even queue full.
  localparam int FULL_QUEUE_READS = BUS_QUEUE_LINES + 1;

  task automatic model_first_release();
    logic [63:0]     page;
    logic [63:0]     run_address;
    longint unsigned start;
    int              found;
    u_ref.keep_records = 1'b1;
    for (int side = 0; side < 2; side++) begin
      u_ref.finished.delete();
      ready_mode  = 2;
      page        = WINDOW + (64'(rng.below(1 << 20)) << 13);
      run_address = page + 64'h1000 + 64'(64 * side);
      fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);
      for (int i = 0; i < FULL_QUEUE_READS; i++)
        u_req.push(request_for(0, page + 64'(64 * (1 - side) + 128 * i), 16, 4'b1111, 4'b1111));
      u_req.push(request_for(0, run_address, 64, 4'b1111, 4'b1111));
      start = cycle_now;
      while (fab_held(0) + fab_held(1) + fab_held(2) + fab_held(3) < FULL_QUEUE_READS + 4
             && cycle_now < start + 200)
        @(negedge clk);
      if (fab_held(0) + fab_held(1) + fab_held(2) + fab_held(3) < FULL_QUEUE_READS + 4)
        bench_error("model first release: the reads were not all fetched within 200 cycles");

      // The single lines first, then the run's later lines and its first
      // line last, so that the run is decided with all four lines ready
      for (int i = 0; i < FULL_QUEUE_READS; i++)
        fab_release(58'((page + 64'(64 * (1 - side) + 128 * i)) >> 6), i % 2);
      idle(40);
      for (int l = 1; l < 4; l++)
        fab_release(58'(run_address >> 6) + 58'(l), l % 2);
      idle(40);
      fab_release(58'(run_address >> 6), 0);
      idle(60);
      fab_stall(1'b0, '0, '1);
      ready_mode = 0;
      wait_drain(600, "model first release");

      // every line was ready at the decision, so the read is one completion
      found = 0;
      foreach (u_ref.finished[i])
        if (u_ref.finished[i].length_dw == 64) begin
          found++;
          if (u_ref.finished[i].completions != 1)
            bench_error($sformatf("model first release: 256-byte read in %0d completions, expected 1",
                                  u_ref.finished[i].completions));
        end
      if (found != 1)
        bench_error($sformatf("model first release: %0d 256-byte reads completed, expected 1", found));
    end
    u_ref.finished.delete();
    u_ref.keep_records = 1'b0;
  endtask

  // Twelve one-line reads on a 64-byte stride are ready while rp_cpl_ready
  // is low. The output register takes the first beat and returns its run
  // record, eight runs then hold every record with four lines on each bus,
  // and the later runs wait for a record while both queues still have two
  // places.
  localparam int RECORD_READS = RUN_RECORDS + 4;

  task automatic model_run_records();
    logic [63:0] page;
    int          single;
    u_ref.finished.delete();
    u_ref.keep_records = 1'b1;
    ready_mode = 2;
    page       = random_address(1024, 1'b1) & ~64'hFFF;
    for (int i = 0; i < RECORD_READS; i++)
      u_req.push(request_for(0, page + 64'(64 * i), 16, 4'b1111, 4'b1111));
    idle(150);
    ready_mode = 0;
    wait_drain(600, "model run records");

    // each read is one completion, in request order
    single = 0;
    foreach (u_ref.finished[i])
      if (u_ref.finished[i].completions == 1)
        single++;
    if (u_ref.finished.size() != RECORD_READS || single != RECORD_READS)
      bench_error($sformatf("model run records: %0d reads completed, %0d in one completion, expected %0d",
                            u_ref.finished.size(), single, RECORD_READS));
    u_ref.finished.delete();
    u_ref.keep_records = 1'b0;
  endtask

  task automatic test_model();
    int unsigned     beats;
    longint unsigned start;
    watchdog_limit = 20000;
    fab_set_all(fabric_defaults());
    write_control(256, 16'h7070);

    model_free_line();
    restart(32, 1'b0);
    model_zero_reservation();
    restart(32, 1'b0);
    model_staging();
    model_poisoned_run();
    model_early_credit();
    restart(32, 1'b0);
    model_two_requests();
    restart(32, 1'b0);
    model_limit_plus_one();
    restart(32, 1'b0);
    model_drain();
    restart(32, 1'b0);
    model_first_release();
    model_run_records();

    // unaligned runs: 64 and 128 bytes at offset 16
    fab_set_all(fabric_defaults());
    for (int length_dw = 16; length_dw <= 32; length_dw += 16) begin
      beats = beat_total;
      start = cycle_now;
      for (int i = 0; i < 60; i++)
        u_req.push(request_for(int'(rng.below(unsigned'(streams))),
                               (random_address(length_dw + 16, 1'b1) & ~64'h3F) + 64'd16,
                               length_dw, 4'b1111, 4'b1111));
      wait_drain(2000, "unaligned runs");
      $display("INFO model: %0d-byte reads at offset 16, %0d beats in %0d cycles",
               4 * length_dw, beat_total - beats, cycle_now - start);
    end

    // runs that start in the last DW of a line
    for (int i = 0; i < 40; i++)
      u_req.push(request_for(int'(rng.below(unsigned'(streams))),
                             (random_address(64, 1'b1) & ~64'h3F) + 64'd60,
                             1 + int'(rng.below(48)), 4'b1000, 4'b0001));
    wait_drain(2000, "last-DW runs");
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  // Every stream's configuration reads back as written
  task automatic stream_config_sweep();
    logic [31:0] value;
    for (int s = 0; s < streams; s++)
      write_stream(s, (5 * s + 3) % 128, 255 - 7 * s);
    for (int s = 0; s < streams; s++) begin
      reg_read(ADDR_STREAM_CFG + 8'(4 * s), value);
      if (value !== {16'b0, 8'(255 - 7 * s), 1'b0, 7'((5 * s + 3) % 128)})
        bench_error($sformatf("STREAM_CFG %0d reads 0x%08h after a write", s, value));
    end
    for (int s = 0; s < streams; s++)
      write_stream(s, 2, 64);
  endtask

  task automatic test_random();
    fabric_cfg_t     cfg;
    error_cfg_t      errors;
    longint unsigned end_cycle;
    int              kind;
    watchdog_limit = 14000;
    stream_config_sweep();
    for (int k = 0; k < 4; k++) begin
      cfg             = fabric_defaults();
      cfg.latency_min = 16'(rng.range(2, 12));
      cfg.latency_max = cfg.latency_min + 16'(rng.range(0, 50));
      fab_cfg[k]      = cfg;
    end
    errors                 = '0;
    errors.seed            = rng.next();
    errors.single_permille = 16'(rng.range(0, 80));
    errors.double_permille = 16'(rng.range(0, 30));
    error_cfg              = errors;
    u_ref.errors           = errors;
    ready_mode             = 1;
    ready_low_permille     = unsigned'(rng.range(0, 250));
    write_control(256, 16'(rng.below(65536)));

    end_cycle = cycle_now + 2200;
    fork
      begin
        while (cycle_now < end_cycle) begin
          if (u_req.depth() < 4 && u_ref.in_flight < 32) begin
            kind = int'(rng.below(10));
            case (kind)
              0:       u_req.push(request_for(int'(rng.below(unsigned'(streams))),
                                              random_address(1, 1'b0), 1, 4'b0000, 4'b0000));
              1:       u_req.push(random_request(-1, 4, 16, 300));
              2:       u_req.push(random_request(-1, 1024, 4096, 300));
              3:       u_req.push(random_request(-1, 4, 4096, 100));
              default: u_req.push(random_request(-1, 64, 512, 500));
            endcase
          end
          @(negedge clk);
        end
      end
      begin
        while (cycle_now < end_cycle - 300) begin
          idle(rng.range(50, 250));
          case (rng.below(3))
            0:       write_control(128 << rng.below(3), 16'(rng.below(65536)));
            1:       write_stream(int'(rng.below(unsigned'(streams))), rng.range(0, 8), rng.range(0, 255));
            default: begin
              logic [31:0] value;
              reg_read(ADDR_STREAM_CFG + 8'(4 * rng.below(unsigned'(streams))), value);
            end
          endcase
        end
      end
    join
    wait_drain(4000, "random");
    ready_mode = 0;
    idle(20);
    check_error_counters("random");
  endtask

  // ==========================================================================
  // Test: admission
  // ==========================================================================

  // Stream 0 fills half the table with reads whose lines the fabric holds,
  // then parks 4 KB reads behind them. A read of another stream must still
  // be taken while the table has room, since a stalled stream stops rp_req
  // only once it has filled its own table-entry limit (specification,
  // section 4.2).
  localparam int ADMISSION_ROUNDS   = 126;
  localparam int ADMISSION_PAIRS    = 12;
  localparam int ADMISSION_WAIT_MAX = 12;      // as the reference model allows
  localparam int ADMISSION_HOLD     = 1500;

  logic [63:0] admission_pages [$];

  // Offers one read and waits up to `timeout` cycles for its handshake;
  // `waited` counts its cycles at rp_req with rp_req_ready low
  task automatic offer_read(logic [127:0] header, int timeout, output int waited, output bit taken);
    int unsigned     accepted;
    longint unsigned held;
    longint unsigned start;
    accepted = u_req.accepted;
    held     = held_total;
    start    = cycle_now;
    u_req.push(header);
    while (u_req.accepted == accepted && cycle_now < start + longint'(timeout))
      @(negedge clk);
    taken  = (u_req.accepted != accepted);
    waited = int'(held_total - held);
  endtask

  // Cycles until `stream` has nothing in flight, -1 after `timeout`
  task automatic wait_stream_done(int stream, int timeout, output int took);
    longint unsigned start;
    start = cycle_now;
    while (u_ref.stream_in_flight(stream) != 0 && cycle_now < start + longint'(timeout))
      @(negedge clk);
    took = (u_ref.stream_in_flight(stream) == 0) ? int'(cycle_now - start) : -1;
  endtask

  // 4 KB reads whose last line has not been fetched, each still holding its
  // address entry
  function automatic int admission_parked();
    int count;
    count = 0;
    foreach (admission_pages[i])
      if (fab_fetched_at(58'(admission_pages[i] >> 6) + 58'd63) == 0)
        count++;
    return count;
  endfunction

  task automatic test_admission();
    fabric_cfg_t     cfg;
    logic [63:0]     held_zero;
    logic [63:0]     held_two;
    logic [63:0]     page;
    longint unsigned held;
    int              round_worst;
    int              waited;
    int              took;
    int              parked;
    bit              taken;
    bit              failed;
    watchdog_limit = 25000;
    cfg                  = fabric_defaults();
    cfg.latency_min      = 2;
    cfg.latency_max      = 12;
    cfg.credits_initial  = 8'd63;
    cfg.credit_delay_max = 8'd1;
    fab_set_all(cfg);
    write_control(256, 16'hAD01);
    write_stream(0, 2, 255);
    write_stream(2, 2, 255);
    settle_registers();
    admission_pages.delete();
    failed = 1'b0;

    // Stream 2's lines lie in the lower half of the window and stream 0's in
    // the upper half, so that a narrower stall later holds stream 0's alone
    held_two  = WINDOW + 64'h10_0000;
    held_zero = WINDOW + 64'h8000_0000_0000 + 64'h10_0000;
    fab_stall(1'b1, 58'(WINDOW >> 6), WINDOW_MASK);

    // rounds of streams 1, 2, 1 and 0
    round_worst = 0;
    for (int round = 0; round < ADMISSION_ROUNDS && !failed; round++) begin
      held = held_total;
      u_req.push(request_for(1, random_address(16, 1'b1), 16, 4'b1111, 4'b1111));
      u_req.push(request_for(2, held_two + 64'(64 * round), 16, 4'b1111, 4'b1111));
      u_req.push(request_for(1, random_address(16, 1'b1), 16, 4'b1111, 4'b1111));
      u_req.push(request_for(0, held_zero + 64'(64 * round), 16, 4'b1111, 4'b1111));
      wait_port_empty(ADMISSION_HOLD);
      if (int'(held_total - held) > round_worst)
        round_worst = int'(held_total - held);
      wait_stream_done(1, 400, took);
      if (took < 0) begin
        bench_error($sformatf("admission round %0d: stream 1's reads not complete after 400 cycles", round));
        failed = 1'b1;
      end
    end
    $display("INFO admission: %0d rounds, a round's reads waited up to %0d cycles at rp_req, streams 0 and 2 hold %0d and %0d requests",
             ADMISSION_ROUNDS, round_worst, u_ref.stream_in_flight(0), u_ref.stream_in_flight(2));

    // stream 2's lines return
    fab_stall(1'b1, 58'((WINDOW + 64'h8000_0000_0000) >> 6), WINDOW_MASK | (58'd1 << 41));
    wait_stream_done(2, 1500, took);
    if (took < 0) begin
      bench_error($sformatf("admission: stream 2 keeps %0d requests 1500 cycles after its lines were returned",
                            u_ref.stream_in_flight(2)));
      failed = 1'b1;
    end

    // a 4 KB read of stream 0, then a 64-byte read of stream 3
    for (int pair = 1; pair <= ADMISSION_PAIRS && !failed; pair++) begin
      page = held_zero + 64'h10_0000 + 64'(pair) * 64'h1000;
      admission_pages.push_back(page);
      offer_read(request_for(0, page, 1024, 4'b1111, 4'b1111), ADMISSION_HOLD, waited, taken);
      if (!taken || waited > ADMISSION_WAIT_MAX) begin
        bench_error($sformatf("admission: stream 0's 4 KB read %0d waited %0d cycles at rp_req%s, bound %0d, with stream 0 at %0d requests of its limit 255 and %0d requests in flight",
                              pair, waited, taken ? "" : " and was not taken", ADMISSION_WAIT_MAX,
                              u_ref.stream_in_flight(0), u_ref.in_flight));
        failed = 1'b1;
        break;
      end
      offer_read(request_for(3, random_address(16, 1'b1), 16, 4'b1111, 4'b1111), ADMISSION_HOLD, waited, taken);
      if (!taken || waited > ADMISSION_WAIT_MAX) begin
        parked = admission_parked();
        bench_error($sformatf("admission: stream 3's 64-byte read after stream 0's 4 KB read %0d waited %0d cycles at rp_req%s, bound %0d; stream 0 holds %0d requests of its limit 255, %0d of its 4 KB reads parked, about %0d of 256 table entries free",
                              pair, waited, taken ? "" : " and was not taken", ADMISSION_WAIT_MAX,
                              u_ref.stream_in_flight(0), parked, 256 - int'(u_ref.in_flight) - parked));
        failed = 1'b1;
        break;
      end
      wait_stream_done(3, 200, took);
      parked = admission_parked();
      $display("INFO admission pair %0d: stream 3's read waited %0d cycles and completed %0d cycles after its handshake; stream 0 holds %0d requests, %0d 4 KB reads parked, about %0d table entries free",
               pair, waited, took, u_ref.stream_in_flight(0), parked, 256 - int'(u_ref.in_flight) - parked);
      if (took < 0) begin
        bench_error($sformatf("admission: stream 3's read after stream 0's 4 KB read %0d not complete after 200 cycles", pair));
        failed = 1'b1;
      end
    end

    // release
    fab_stall(1'b0, '0, '1);
    wait_drain(3000, "admission release");
  endtask

  // ==========================================================================
  // Test: parked
  // ==========================================================================

  // One stream offers reads of one shape in every cycle, more than its
  // buffer credits cover, so its requests park. Completions must still leave
  // at one beat per cycle, or at two beats in three cycles for reads at a
  // byte offset of 16, since a slice reports one stream's lines at most once
  // every three cycles (specification, section 5.5; interface, section 3.3).
  // The window opens 2,500 cycles after the first offer, once the lines
  // fetched before the stream parked have left.
  localparam int PARKED_STREAM    = 1;
  localparam int PARKED_START     = 2500;
  localparam int REFERENCE_START  = 600;
  localparam int PARKED_WINDOW    = 1000;

  // The stream counts as parked while more lines of its accepted reads wait
  // to be fetched than the pipeline from handshake to fetch holds
  task automatic parked_rate(int stream, int limit, int length_dw, int offset, int stride, string shape, real bound,
                             int start = PARKED_START, int width = PARKED_WINDOW);
    logic [63:0]     base;
    longint unsigned window_start;
    longint unsigned window_end;
    int unsigned     accepted;
    int unsigned     fetches;
    int              lines;
    int              slots;
    int              index;
    int              waiting;
    int              waiting_start;
    real             rate;
    lines         = (offset + 4 * length_dw + 63) / 64;
    slots         = (4096 - offset - 4 * length_dw) / stride + 1;
    base          = {2'b0, rng.next()[61:24], 24'b0};
    accepted      = u_req.accepted;
    fetches       = fab_fetches();
    index         = 0;
    waiting       = 0;
    waiting_start = 0;
    window_start  = cycle_now + longint'((limit > 64) ? start : REFERENCE_START);
    window_end    = window_start + longint'(width);

    // offer in every cycle up to the window's end
    while (cycle_now < window_end) begin
      if (u_req.depth() < 4) begin
        u_req.push(request_for(stream,
                               base + 64'((index / slots) * 4096 + (index % slots) * stride + offset),
                               length_dw, 4'b1111, 4'b1111));
        index++;
      end
      @(negedge clk);
      waiting = int'(u_req.accepted - accepted) * lines - int'(fab_fetches() - fetches);
      if (cycle_now == window_start)
        waiting_start = waiting;
    end

    // the last cycle's beats are counted at its strobe
    idle(1);
    rate = beat_rate(window_start, window_end);
    $display("INFO parked %s stream %0d E=%0d rate %0.2f, window cycles %0d to %0d, %0d and %0d lines waiting to be fetched at its start and end, a request waited at rp_req in %0d of its cycles",
             shape, stream, limit, rate, window_start, window_end, waiting_start, waiting,
             held_history[window_end] - held_history[window_start]);
    wait_drain(4000, {"parked ", shape});

    if (limit > 64 && (waiting_start < 8 * lines || waiting < 8 * lines))
      bench_error($sformatf("parked: %s reads of stream %0d with E = %0d not parked through the window, %0d and %0d lines waiting to be fetched",
                            shape, stream, limit, waiting_start, waiting));
    if (rate < bound)
      bench_error($sformatf("parked: %s reads of stream %0d with E = %0d leave %0.2f beats per cycle, bound %0.2f",
                            shape, stream, limit, rate, bound));
  endtask

  task automatic test_parked();
    fabric_cfg_t cfg;
    int          limits  [2] = '{255, 64};
    int          lengths [3] = '{32, 64, 16};
    int          offsets [3] = '{0, 0, 16};
    int          strides [3] = '{128, 256, 64};
    string       shapes  [3] = '{"128B", "256B", "64B offset 16"};
    real         bounds  [3] = '{0.97, 0.97, 0.65};
    watchdog_limit = 80000;
    cfg                  = fabric_defaults();
    cfg.latency_min      = 20;
    cfg.latency_max      = 20;
    cfg.credits_initial  = 8'd63;
    cfg.credit_delay_max = 8'd0;
    fab_set_all(cfg);
    write_control(256, 16'hFA2C);

    // E = 64 as a reference, where the stream never parks
    for (int e = 0; e < 2; e++) begin
      write_stream(PARKED_STREAM, 2, limits[e]);
      settle_registers();
      for (int p = 0; p < 3; p++)
        parked_rate(PARKED_STREAM, limits[e], lengths[p], offsets[p], strides[p], shapes[p], bounds[p]);
    end
    write_stream(PARKED_STREAM, 2, 64);

    // 128-byte reads parked in each of the first eight streams' own
    // registers, over a shorter window
    for (int stream = 0; stream < 8; stream++) begin
      if (stream == PARKED_STREAM)
        continue;
      write_stream(stream, 2, 255);
      settle_registers();
      parked_rate(stream, 255, lengths[0], offsets[0], strides[0], shapes[0], bounds[0], 1500, 500);
      write_stream(stream, 2, 64);
      settle_registers();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycle_now   = 0;
    error_count = 0;
    rng         = new(64'(seed));
    ready_rng   = new(64'(seed) + 64'd99);
    data_seed   = mix64(64'(seed) ^ 64'hDA7A);
    error_cfg   = '0;
    fab_set_all(fabric_defaults());
    csr_loop_on      = 1'b0;
    csr_loop_running = 1'b0;
    u_ref.data_seed  = data_seed;
    u_ref.errors     = '0;
    verbose = $test$plusargs("verbose");
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // random initial credits in the random test
    if (test_name == "random")
      for (int k = 0; k < 4; k++)
        fab_cfg[k].credits_initial = 8'(rng.range(1, 63));

    // every credit from the start in the admission and parked tests
    if (test_name == "admission" || test_name == "parked")
      for (int k = 0; k < 4; k++)
        fab_cfg[k].credits_initial = 8'd63;

    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "collide":      test_collide();
      "stall":        test_stall();
      "reserve":      test_reserve();
      "raise":        test_raise();
      "reset":        test_reset();
      "errors":       test_errors();
      "pressure":     test_pressure();
      "backpressure": test_backpressure();
      "limits":       test_limits();
      "model":        test_model();
      "random":       test_random();
      "admission":    test_admission();
      "parked":       test_parked();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase
    idle(10);
    finish_run();
  end

endmodule
