// ============================================================================
// rsc_ref_model.sv: reference model and completion checker
// ============================================================================
`timescale 1ns / 1ps

module rsc_ref_model
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         sample,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [127:0] req_header,
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic         cpl_sop,
  input  logic         cpl_eop,
  input  logic [127:0] cpl_header,
  input  logic [511:0] cpl_data
);

  // ==========================================================================
  // Settings, kept by the test program
  // ==========================================================================

  int          streams;
  logic [63:0] data_seed;
  error_cfg_t  errors;
  int          mps_limit;                // largest payload allowed now, in bytes
  logic [15:0] completer_id [2];         // either value is accepted
  int          limit_high   [32];        // table-entry limits, largest since the last drain
  int          limit_low    [32];        // and smallest
  int          limit_slack;              // requests allowed above the limit at acceptance
  bit          keep_records;             // keep finished requests for latency figures
  int          inject;                   // 1: wrong header expectation, 2: wrong data expectation

  // ==========================================================================
  // State
  // ==========================================================================

  request_record   stream_queue [32][$];
  request_record   finished     [$];
  int              in_flight_stream [32];
  int              in_flight;
  int              in_flight_peak;
  int unsigned     accepted;
  int unsigned     completed;
  int unsigned     dropped;
  int unsigned     completions;
  int unsigned     poisoned_completions;
  int unsigned     beats;
  longint unsigned first_beat_cycle;
  int              reset_samples;
  bit              powered;
  int              since_reset;
  int              ready_low_run;

  // completion in progress
  bit              in_completion;
  request_record   current;
  int              current_length;
  int              current_start;           // payload DW index of its first DW
  int              current_beat;
  int              current_beats;
  bit              current_poisoned;

  // beat held while rp_cpl_ready is low
  bit              held;
  logic            held_sop;
  logic            held_eop;
  logic [127:0]    held_header;
  logic [511:0]    held_data;
  logic [15:0]     held_mask;

  initial begin
    string inject_name;
    streams         = 16;
    data_seed       = '0;
    errors          = '0;
    mps_limit       = 256;
    completer_id[0] = '0;
    completer_id[1] = '0;
    for (int s = 0; s < 32; s++) begin
      limit_high[s]       = 64;
      limit_low[s]        = 64;
      in_flight_stream[s] = 0;
    end
    limit_slack          = 16;
    keep_records         = 1'b0;
    inject               = 0;
    if ($value$plusargs("inject=%s", inject_name)) begin
      if (inject_name == "hdr")
        inject = 1;
      else if (inject_name == "data")
        inject = 2;
    end
    in_flight            = 0;
    in_flight_peak       = 0;
    accepted             = 0;
    completed            = 0;
    dropped              = 0;
    completions          = 0;
    poisoned_completions = 0;
    beats                = 0;
    first_beat_cycle     = 0;
    reset_samples        = 0;
    powered              = 1'b0;
    since_reset          = 0;
    ready_low_run        = 0;
    in_completion        = 1'b0;
    held                 = 1'b0;
  end

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================

  always @(posedge sample) begin
    if (!rst_n) begin

      // core reset drops every outstanding request
      if (reset_samples == 0)
        drop_all();
      reset_samples++;
      since_reset = 0;

      // Ports are low from the assertion on. Outputs are judged only once the
      // power-on reset has acted, because they start from any state.
      if (powered && req_ready)
        bench_error($sformatf("rp_req_ready high in cycle %0d of core reset%s", reset_samples,
                              req_valid ? ", request accepted" : ""));
      if (powered && cpl_valid)
        bench_error($sformatf("rp_cpl_valid high in cycle %0d of core reset", reset_samples));
      in_completion = 1'b0;
      held          = 1'b0;
      ready_low_run = 0;

    end else begin
      reset_samples = 0;
      powered       = 1'b1;
      since_reset++;
      check_held();
      if (req_valid && req_ready)
        accept();
      check_ready_low();
      if (cpl_valid && cpl_ready)
        take_beat();
      hold_beat();
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void accept();
    request_record record;
    int            limit;
    record = new(accepted, req_header, streams);
    accepted++;
    limit = limit_high[record.stream];
    if (in_flight_stream[record.stream] >= limit + limit_slack)
      bench_error($sformatf("stream %0d accepted a request with %0d requests in flight, limit %0d",
                            record.stream, in_flight_stream[record.stream], limit));
    stream_queue[record.stream].push_back(record);
    in_flight_stream[record.stream]++;
    in_flight++;
    if (in_flight > in_flight_peak)
      in_flight_peak = in_flight;
  endfunction

  // rp_req_ready may stay low only while the table lacks two entries or the
  // offered request's stream is at its limit. The bench counts a request until its
  // last beat leaves, so twice its count bounds the entries in use from above.
  function automatic void check_ready_low();
    int stream;
    if (!(req_valid && !req_ready) || since_reset < 64) begin
      ready_low_run = 0;
      return;
    end
    stream = stream_of(streams, req_header[11], req_header[12], req_header[29:16], req_header[45:30]);
    if (2 * in_flight < 254 && 2 * in_flight_stream[stream] < limit_low[stream])
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run == 12)
      bench_error($sformatf("rp_req_ready low for 12 cycles with %0d requests in flight, stream %0d at %0d of limit %0d",
                            in_flight, stream, in_flight_stream[stream], limit_low[stream]));
  endfunction

  function automatic void drop_all();
    for (int s = 0; s < 32; s++) begin
      dropped += stream_queue[s].size();
      stream_queue[s].delete();
      in_flight_stream[s] = 0;
    end
    in_flight = 0;
  endfunction

  // ==========================================================================
  // Completions
  // ==========================================================================

  function automatic void take_beat();
    beats++;
    if (first_beat_cycle == 0)
      first_beat_cycle = cycle_now;
    if (cpl_sop) begin
      if (in_completion)
        bench_error("rp_cpl_sop before the previous completion's eop");
      begin_completion();
    end else if (!in_completion) begin
      bench_error("rp_cpl beat without sop outside a completion");
      return;
    end
    check_beat();
    current_beat++;
    if (cpl_eop)
      end_completion();
  endfunction

  function automatic void begin_completion();
    logic [127:0] h;
    int           stream;
    int           total;
    int           start_line;
    int           end_line;
    int           lines;
    logic [63:0]  start_byte;
    logic [11:0]  byte_count;
    logic [6:0]   lower_address;
    logic [61:0]  dw_address;
    bit           poisoned;
    logic [13:0]  expected_tag;

    h                = cpl_header;
    in_completion    = 1'b1;
    current_length   = (h[9:0] == 0) ? 1024 : int'(h[9:0]);
    current_beat     = 0;
    current_beats    = (current_length + 15) / 16;
    current_poisoned = 1'b0;
    completions++;
    if (h[46])
      poisoned_completions++;

    stream = stream_of(streams, h[11], h[12], h[29:16], h[45:30]);
    if (stream_queue[stream].size() == 0) begin
      bench_error($sformatf("completion with no outstanding request: stream %0d tag 0x%0h requester 0x%0h length %0d",
                            stream, h[29:16], h[45:30], current_length));
      current = null;
      return;
    end
    current       = stream_queue[stream][0];
    current_start = current.next_dw;
    total         = current.length_dw;

    // fields echoed from the request
    expected_tag = current.header[29:16];
    if (inject == 1 && completions == 3)
      expected_tag[0] = ~expected_tag[0];
    if (h[29:16] != expected_tag || h[45:30] != current.header[45:30])
      bench_error($sformatf("completion order: stream %0d expects tag 0x%0h requester 0x%0h, got tag 0x%0h requester 0x%0h (%s)",
                            stream, expected_tag, current.header[45:30], h[29:16], h[45:30],
                            current.describe()));
    if (h[15:10] != current.header[15:10])
      bench_error($sformatf("completion TC/Attr 0x%0h, request has 0x%0h (%s)",
                            h[15:10], current.header[15:10], current.describe()));
    if (h[49:47] != 3'b000)
      bench_error($sformatf("completion status %0d (%s)", h[49:47], current.describe()));
    if (h[62] != 1'b0 || h[127:86] != '0)
      bench_error($sformatf("completion reserved bits set: 0x%032h", h));
    if (h[85:70] != completer_id[0] && h[85:70] != completer_id[1])
      bench_error($sformatf("completer ID 0x%04h, expected 0x%04h", h[85:70], completer_id[0]));

    // boundaries
    if (current_start + current_length > total) begin
      bench_error($sformatf("completion of %0d DW from DW %0d overruns the request (%s)",
                            current_length, current_start, current.describe()));
      current_length = total - current_start;
      current_beats  = (current_length + 15) / 16;
    end
    dw_address = current.first_dw + 62'(current_start);
    if (current_start != 0 && dw_address[3:0] != 0)
      bench_error($sformatf("later completion starts inside a line at DW %0d (%s)", current_start, current.describe()));
    if (current_start + current_length != total && 4'(dw_address[3:0] + 4'(current_length)) != 0)
      bench_error($sformatf("completion of %0d DW from DW %0d ends inside a line (%s)",
                            current_length, current_start, current.describe()));
    start_line = 0;
    end_line   = int'(((dw_address[3:0] + 62'(current_length) - 1) >> 4));
    lines      = end_line - start_line + 1;
    if (lines > mps_limit / 64 || 4 * current_length > mps_limit)
      bench_error($sformatf("completion of %0d DW over %0d lines exceeds the payload size %0d (%s)",
                            current_length, lines, mps_limit, current.describe()));

    // Byte count and Lower address
    if (current_start == 0)
      start_byte = current.first_byte;
    else
      start_byte = {dw_address, 2'b00};
    byte_count = current.zero_length ? 12'd1 : 12'(current.last_byte - start_byte + 1);
    if (current_start == 0)
      lower_address = {current.header[70:66], be_offset(current.header[49:46])};
    else
      lower_address = {dw_address[4], 6'b0};
    if (h[61:50] != byte_count)
      bench_error($sformatf("Byte count %0d, expected %0d, completion from DW %0d (%s)",
                            h[61:50], byte_count, current_start, current.describe()));
    if (h[69:63] != lower_address)
      bench_error($sformatf("Lower address 0x%02h, expected 0x%02h, completion from DW %0d (%s)",
                            h[69:63], lower_address, current_start, current.describe()));

    // poisoned lines
    poisoned = 1'b0;
    for (int l = 0; l < lines; l++)
      if (line_poisoned(errors, 58'((dw_address >> 4) + 62'(l))))
        poisoned = 1'b1;
    current_poisoned = poisoned;
    if (h[46] != poisoned)
      bench_error($sformatf("EP %0d, expected %0d, completion of %0d DW from DW %0d (%s)",
                            h[46], poisoned, current_length, current_start, current.describe()));
    if (poisoned && lines != 1)
      bench_error($sformatf("poisoned completion covers %0d lines, the specification gives one (%s)",
                            lines, current.describe()));
    if (h[46])
      current.poisoned_completions++;

    if (current.completions == 0) begin
      current.first_beat_cycle = cycle_now;
      current.first_length     = current_length;
    end
    current.completions++;
  endfunction

  function automatic void check_beat();
    int           index;
    logic [61:0]  dw_address;
    logic [31:0]  expected;
    logic [31:0]  seen;
    int           wrong;
    if (current == null)
      return;
    if (current_beat >= current_beats) begin
      bench_error($sformatf("completion has more than %0d beats (%s)", current_beats, current.describe()));
      return;
    end
    if (cpl_eop != (current_beat == current_beats - 1))
      bench_error($sformatf("rp_cpl_eop %0d on beat %0d of %0d (%s)", cpl_eop, current_beat,
                            current_beats, current.describe()));
    if (current.zero_length)
      return;
    wrong = 0;
    for (int q = 0; q < 16; q++) begin
      index = 16 * current_beat + q;
      if (index < current_length) begin
        dw_address = current.first_dw + 62'(current_start + index);
        if (!line_poisoned(errors, dw_address[61:4])) begin
          expected = line_dw(data_seed, dw_address[61:4], int'(dw_address[3:0]));
          if (inject == 2 && completions == 3 && current_beat == 0 && q == 0)
            expected[5] = ~expected[5];
          seen = cpl_data[32 * q +: 32];
          if (seen != expected) begin
            wrong++;
            if (wrong == 1)
              bench_error($sformatf("data DW %0d of beat %0d: 0x%08h, expected 0x%08h (byte address 0x%0h) (%s)",
                                    q, current_beat, seen, expected, {dw_address, 2'b00}, current.describe()));
          end
        end
      end
    end
  endfunction

  function automatic void end_completion();
    in_completion = 1'b0;
    if (current == null)
      return;
    if (current_beat != current_beats)
      bench_error($sformatf("completion ended after %0d of %0d beats (%s)", current_beat, current_beats,
                            current.describe()));
    current.next_dw += current_length;
    if (current.next_dw >= current.length_dw) begin
      void'(stream_queue[current.stream].pop_front());
      in_flight_stream[current.stream]--;
      in_flight--;
      completed++;
      current.done_cycle = cycle_now;
      if (keep_records)
        finished.push_back(current);
    end
    current = null;
  endfunction

  // ==========================================================================
  // rp_cpl stays valid and stable while not ready
  // ==========================================================================

  function automatic void hold_beat();
    int length;
    int beat;
    held = cpl_valid && !cpl_ready;
    if (!held)
      return;
    held_sop    = cpl_sop;
    held_eop    = cpl_eop;
    held_header = cpl_header;
    held_data   = cpl_data;
    if (cpl_sop) begin
      length = (cpl_header[9:0] == 0) ? 1024 : int'(cpl_header[9:0]);
      beat   = 0;
    end else begin
      length = current_length;
      beat   = current_beat;
    end
    for (int q = 0; q < 16; q++)
      held_mask[q] = (16 * beat + q < length);
  endfunction

  function automatic void check_held();
    if (!held)
      return;
    if (!cpl_valid) begin
      bench_error("rp_cpl_valid fell while rp_cpl_ready was low");
      return;
    end
    if (cpl_sop != held_sop || cpl_eop != held_eop)
      bench_error("rp_cpl_sop or rp_cpl_eop changed while rp_cpl_ready was low");
    if (held_sop && cpl_header != held_header)
      bench_error("rp_cpl_hdr changed while rp_cpl_ready was low");
    for (int q = 0; q < 16; q++)
      if (held_mask[q] && cpl_data[32 * q +: 32] != held_data[32 * q +: 32]) begin
        bench_error($sformatf("rp_cpl_data DW %0d changed while rp_cpl_ready was low", q));
        break;
      end
  endfunction

  // ==========================================================================
  // Queries of the test program
  // ==========================================================================

  function automatic int stream_in_flight(int stream);
    return in_flight_stream[stream];
  endfunction

  function automatic bit idle();
    return in_flight == 0 && !in_completion;
  endfunction

  // Outstanding requests of every stream but `skipped` (-1: none)
  function automatic void report_outstanding(int count, int skipped = -1);
    int shown;
    shown = 0;
    for (int s = 0; s < 32; s++)
      if (s != skipped)
        foreach (stream_queue[s][i])
          if (shown < count) begin
            $display("  outstanding: %s", stream_queue[s][i].describe());
            shown++;
          end
  endfunction

  function automatic void final_check();
    if (in_flight != 0) begin
      bench_error($sformatf("%0d requests never completed", in_flight));
      report_outstanding(8);
    end
    if (in_completion)
      bench_error("run ended inside a completion");
  endfunction

endmodule
