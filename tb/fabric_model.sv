// ============================================================================
// fabric_model.sv: mesh stop model of one slice's fabric port
// ============================================================================
`timescale 1ns / 1ps

module fabric_model
  import bench_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         sample,
  input  logic         rst_n,
  input  fabric_cfg_t  cfg,
  input  error_cfg_t   errors,
  input  logic [63:0]  data_seed,
  input  logic         req_valid,
  input  logic [57:0]  req_addr,
  input  logic [6:0]   req_tag,
  output logic         req_credit,
  input  logic         active,
  output logic         rsp_valid,
  output logic [6:0]   rsp_tag,
  output logic         rsp_half,
  output logic [287:0] rsp_data
);

  // ==========================================================================
  // State
  // ==========================================================================

  bench_random     rng;

  // Fetches in flight, by buffer line index
  bit              tag_busy     [128];
  logic [57:0]     tag_line     [128];
  bit              tag_stalled  [128];
  bit              tag_seen     [128];
  bit              half_done    [128][2];
  longint unsigned half_due     [128][2];

  // Credits
  int              credits_held;        // returned and not yet spent, as the slice sees them
  int              initial_pending;
  longint unsigned credit_due   [$];

  // Port state
  bit              active_seen;
  int              reset_cycles;
  bit              powered;             // the power-on reset has acted
  longint unsigned reset_release_cycle;
  int              active_delay;
  int              scan_start;
  bit              stale_pending;

  // Counts for the test program
  int unsigned     fetches;
  int unsigned     lines_done;
  int unsigned     corrected_expected;
  int unsigned     poisoned_expected;
  int unsigned     in_flight;
  int unsigned     active_rises;
  int unsigned     half0_run;          // half 0 beats sent in a row
  int unsigned     half0_run_longest;
  longint unsigned fetch_cycle     [logic [57:0]];
  longint unsigned last_beat_cycle [logic [57:0]];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng                 = new(64'(seed) * 64'd977 + 64'(SLICE));
    for (int t = 0; t < 128; t++)
      tag_seen[t] = 1'b0;
    fetches             = 0;
    lines_done          = 0;
    corrected_expected  = 0;
    poisoned_expected   = 0;
    active_rises        = 0;
    half0_run           = 0;
    half0_run_longest   = 0;
    active_delay        = -1;
    reset_release_cycle = 0;
    reset_cycles        = 0;
    powered             = 1'b0;
    clear_port();
    req_credit = 1'b0;
    rsp_valid  = 1'b0;
    rsp_tag    = '0;
    rsp_half   = 1'b0;
    rsp_data   = '0;
  end

  function automatic void clear_port();
    for (int t = 0; t < 128; t++) begin
      tag_busy[t]     = 1'b0;
      tag_stalled[t]  = 1'b0;
      half_done[t][0] = 1'b0;
      half_done[t][1] = 1'b0;
    end
    credits_held    = 0;
    initial_pending = 0;
    credit_due.delete();
    stale_pending   = 1'b0;
    active_seen     = 1'b0;
    in_flight       = 0;
    scan_start      = 0;
  endfunction

  function automatic bit stall_match(logic [57:0] line);
    return cfg.stall_active && ((line & cfg.stall_mask) == (cfg.stall_line & cfg.stall_mask));
  endfunction

  function automatic longint unsigned arrival(longint unsigned now);
    longint unsigned due;
    due = now + longint'(rng.range(int'(cfg.latency_min), int'(cfg.latency_max)));
    if (cfg.quantum != 0)
      due = ((due + cfg.quantum - 1) / cfg.quantum) * cfg.quantum;
    return due;
  endfunction

  // Both halves of a fetch, the later one held back by the configured gap
  function automatic void schedule(int t, longint unsigned now);
    int first;
    half_due[t][0] = arrival(now);
    half_due[t][1] = arrival(now);
    if (cfg.half_gap != 0) begin
      first                  = int'(rng.below(2));
      half_due[t][1 - first] = half_due[t][first] + longint'(cfg.half_gap);
    end
  endfunction

  // Queries of the test program
  function automatic longint unsigned fetched_at(logic [57:0] line);
    return fetch_cycle.exists(line) ? fetch_cycle[line] : 0;
  endfunction

  function automatic longint unsigned arrived_at(logic [57:0] line);
    return last_beat_cycle.exists(line) ? last_beat_cycle[line] : 0;
  endfunction

  // Held fetches of a line return now, the given half first
  function automatic void release_line(logic [57:0] line, int first_half);
    for (int t = 0; t < 128; t++)
      if (tag_busy[t] && tag_stalled[t] && tag_line[t] == line) begin
        tag_stalled[t]               = 1'b0;
        half_due[t][first_half]      = cycle_now + 1;
        half_due[t][1 - first_half]  = cycle_now + 2;
      end
  endfunction

  // Buffer line indices fetched at least once
  function automatic int tags_used();
    int count;
    count = 0;
    for (int t = 0; t < 128; t++)
      if (tag_seen[t])
        count++;
    return count;
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    for (int t = 0; t < 128; t++)
      if (tag_busy[t] && tag_stalled[t])
        count++;
    return count;
  endfunction

  function automatic void forget_history();
    fetch_cycle.delete();
    last_beat_cycle.delete();
  endfunction

  // ==========================================================================
  // Observation, once per cycle before the rising edge
  // ==========================================================================

  always @(posedge sample) begin
    if (!rst_n) begin

      // mesh stop port reset with the core
      if (reset_cycles == 0)
        clear_port();
      stale_pending = cfg.stale_beat;
      reset_cycles++;
      if (powered && active)
        bench_error($sformatf("fab%0d_active high in cycle %0d of core reset", SLICE, reset_cycles));
      if (powered && req_valid)
        bench_error($sformatf("fab%0d_req_valid high in cycle %0d of core reset", SLICE, reset_cycles));
      reset_release_cycle = cycle_now + 1;

    end else begin
      reset_cycles = 0;
      powered      = 1'b1;

      // active edge
      if (active && !active_seen) begin
        initial_pending = int'(cfg.credits_initial);
        active_delay    = int'(cycle_now - reset_release_cycle);
        active_rises++;
      end
      if (!active && active_seen)
        bench_error($sformatf("fab%0d_active fell outside core reset", SLICE));
      active_seen = active;

      // fetch request
      if (req_valid) begin
        fetches++;
        fetch_cycle[req_addr] = cycle_now;
        if (!active)
          bench_error($sformatf("fab%0d_req_valid while fab%0d_active is low", SLICE, SLICE));
        if (credits_held <= 0)
          bench_error($sformatf("fab%0d_req_valid without a request credit", SLICE));
        else
          credits_held--;
        if (req_addr[1:0] != 2'(SLICE))
          bench_error($sformatf("fab%0d fetch of line 0x%0h, which belongs to slice %0d",
                                SLICE, req_addr, req_addr[1:0]));
        if (tag_busy[req_tag]) begin
          bench_error($sformatf("fab%0d tag %0d reused before both halves returned (line 0x%0h, new line 0x%0h)",
                                SLICE, req_tag, tag_line[req_tag], req_addr));
        end else begin
          tag_busy[req_tag]     = 1'b1;
          tag_seen[req_tag]     = 1'b1;
          tag_line[req_tag]     = req_addr;
          tag_stalled[req_tag]  = stall_match(req_addr);
          half_done[req_tag][0] = 1'b0;
          half_done[req_tag][1] = 1'b0;
          schedule(int'(req_tag), cycle_now);
          in_flight++;
        end
        credit_due.push_back(cycle_now + 1 + longint'(rng.below(unsigned'(cfg.credit_delay_max) + 1)));
      end

      // credit driven this cycle
      if (req_credit)
        credits_held++;

      // response driven this cycle
      if (rsp_valid && tag_busy[rsp_tag]) begin
        half_done[rsp_tag][rsp_half] = 1'b1;
        half0_run = rsp_half ? 0 : half0_run + 1;
        if (half0_run > half0_run_longest)
          half0_run_longest = half0_run;
        corrected_expected += unsigned'(beat_corrected(errors, tag_line[rsp_tag], int'(rsp_half)));
        if (half_done[rsp_tag][0] && half_done[rsp_tag][1]) begin
          tag_busy[rsp_tag]                 = 1'b0;
          last_beat_cycle[tag_line[rsp_tag]] = cycle_now;
          lines_done++;
          in_flight--;
          if (line_poisoned(errors, tag_line[rsp_tag]))
            poisoned_expected++;
        end
      end
    end
  end

  // ==========================================================================
  // Drive, half a cycle ahead of the rising edge
  // ==========================================================================

  always @(negedge clk) begin
    int              best_tag;
    int              best_half;
    longint unsigned best_due;
    int              t;

    req_credit = 1'b0;
    rsp_valid  = 1'b0;
    rsp_tag    = 7'(rng.below(128));
    rsp_half   = 1'b0;

    // a stale half-line while the port is down, which the slice must ignore
    if (rst_n && !active_seen && stale_pending) begin
      stale_pending = 1'b0;
      rsp_valid     = 1'b1;
      rsp_half      = rng.next()[0];
    end

    if (rst_n && active_seen) begin

      // credit return
      if (initial_pending > 0) begin
        req_credit = 1'b1;
        initial_pending--;
      end else if (!cfg.withhold_credits && credit_due.size() > 0 && credit_due[0] <= cycle_now) begin
        req_credit = 1'b1;
        void'(credit_due.pop_front());
      end

      // stall release
      for (t = 0; t < 128; t++)
        if (tag_busy[t] && tag_stalled[t] && !stall_match(tag_line[t])) begin
          tag_stalled[t]  = 1'b0;
          schedule(t, cycle_now);
        end

      // Oldest due half-line, rotating start among equals. With half0_first a
      // due half 0 goes ahead of every half 1, so that a burst of arrivals
      // returns all its half 0 beats first.
      best_tag   = -1;
      best_half  = 0;
      best_due   = 0;
      scan_start = (scan_start + 37) % 128;
      for (int i = 0; i < 128; i++) begin
        t = (scan_start + i) % 128;
        if (tag_busy[t] && !tag_stalled[t])
          for (int h = 0; h < 2; h++)
            if (!half_done[t][h] && half_due[t][h] <= cycle_now
                && (best_tag < 0 || (cfg.half0_first && h < best_half)
                    || ((!cfg.half0_first || h == best_half) && half_due[t][h] < best_due))) begin
              best_tag  = t;
              best_half = h;
              best_due  = half_due[t][h];
            end
      end
      if (best_tag >= 0) begin
        rsp_valid = 1'b1;
        rsp_tag   = 7'(best_tag);
        rsp_half  = best_half[0];
        rsp_data  = response_beat(data_seed, errors, tag_line[best_tag], best_half);
      end
    end

    // idle beats carry junk, which the slice must ignore
    if (!rsp_valid || !active_seen)
      rsp_data = 288'({rng.next(), rng.next(), rng.next(), rng.next(), rng.next()});
  end

endmodule
