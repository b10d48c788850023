// ============================================================================
// bench_pkg.sv: testbench types, data patterns and checks
// ============================================================================
`timescale 1ns / 1ps

package bench_pkg;

  // ==========================================================================
  // Run state
  // ==========================================================================

  // Core clock cycles since time zero, counted at every rising edge of clk
  longint unsigned cycle_now         = 0;
  int unsigned     error_count       = 0;
  int unsigned     error_print_limit = 40;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("BENCH ERROR cycle %0d: %s", cycle_now, message);
    else if (error_count == error_print_limit + 1)
      $display("BENCH ERROR cycle %0d: further errors counted, not printed", cycle_now);
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Own generator, so that a run repeats exactly for a given +seed
  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed ^ 64'h0000_5DEE_CE66_D1CE);
    endfunction

    function logic [63:0] next();
      state = state + 64'h6A09_E667_F3BC_C909;
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned count);
      if (count == 0)
        return 0;
      return int'(next() % 64'(count));
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(below(unsigned'(high - low + 1)));
    endfunction

    function bit chance(int unsigned permille);
      return below(1000) < permille;
    endfunction
  endclass

  // ==========================================================================
  // SEC-DED (72,64) Hsiao code
  // ==========================================================================

  // Weight-3 columns in ascending order, then the first eight of weight 5
  localparam logic [7:0] HSIAO_COLUMN [64] = '{
    8'h07, 8'h0b, 8'h0d, 8'h0e, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1a, 8'h1c, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2a, 8'h2c,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4a, 8'h4c, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8a,
    8'h8c, 8'h91, 8'h92, 8'h94, 8'h98, 8'ha1, 8'ha2, 8'ha4,
    8'ha8, 8'hb0, 8'hc1, 8'hc2, 8'hc4, 8'hc8, 8'hd0, 8'he0,
    8'h1f, 8'h2f, 8'h37, 8'h3b, 8'h3d, 8'h3e, 8'h4f, 8'h57
  };

  function automatic logic [7:0] hsiao_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++)
      if (data[j])
        check ^= HSIAO_COLUMN[j];
    return check;
  endfunction

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  // Word w (0..7) of the 64-byte line at line address `line`
  function automatic logic [63:0] line_word(logic [63:0] seed, logic [57:0] line, int w);
    return mix64(seed ^ mix64({3'b0, line, 3'(w)} ^ 64'h00C0_FFEE_0000_0000));
  endfunction

  // DW d (0..15) of a line
  function automatic logic [31:0] line_dw(logic [63:0] seed, logic [57:0] line, int d);
    logic [63:0] word;
    word = line_word(seed, line, d / 2);
    return (d % 2 == 1) ? word[63:32] : word[31:0];
  endfunction

  // ==========================================================================
  // Error injection
  // ==========================================================================

  typedef struct packed {
    logic [63:0] seed;
    logic [15:0] single_permille;      // per word
    logic [15:0] double_permille;      // per line
    logic        double_half0;         // drawn double-bit errors only in words 0 to 3
    logic        forced_double_valid;
    logic [57:0] forced_double_line;
    logic        forced_single_valid;
    logic [57:0] forced_single_line;
  } error_cfg_t;

  function automatic error_cfg_t no_errors();
    error_cfg_t cfg;
    cfg = '0;
    return cfg;
  endfunction

  function automatic int double_word(error_cfg_t cfg, logic [57:0] line);
    logic [63:0] h;
    h = mix64(cfg.seed ^ {6'h15, line});
    if (cfg.forced_double_valid && line == cfg.forced_double_line)
      return 2;
    if (cfg.double_permille != 0 && (h % 1000) < 64'(cfg.double_permille))
      return cfg.double_half0 ? int'(h[41:40]) : int'(h[42:40]);
    return -1;
  endfunction

  function automatic bit line_poisoned(error_cfg_t cfg, logic [57:0] line);
    return double_word(cfg, line) >= 0;
  endfunction

  // Bits to flip in word w: [63:0] data, [71:64] check bits
  function automatic logic [71:0] word_flips(error_cfg_t cfg, logic [57:0] line, int w);
    logic [71:0] flips;
    logic [63:0] h;
    int          first;
    int          second;
    flips = '0;
    h     = mix64(cfg.seed ^ {3'b101, line, 3'(w)});
    if (double_word(cfg, line) == w) begin
      first  = int'(h[5:0]);
      second = (first + 1 + int'(h[13:8] % 63)) % 64;
      flips[first]  = 1'b1;
      flips[second] = 1'b1;
    end else if (cfg.forced_single_valid && line == cfg.forced_single_line && (w == 1 || w == 6)) begin
      flips[int'(h[23:16] % 72)] = 1'b1;
    end else if (cfg.single_permille != 0 && (h[63:32] % 1000) < 32'(cfg.single_permille)) begin
      flips[int'(h[23:16] % 72)] = 1'b1;
    end
    return flips;
  endfunction

  // Corrected words in one half-line beat, as the CORRECTED register counts them
  function automatic int beat_corrected(error_cfg_t cfg, logic [57:0] line, int half);
    int count;
    count = 0;
    for (int w = 4 * half; w < 4 * half + 4; w++)
      if ($countones(word_flips(cfg, line, w)) == 1)
        count++;
    return (count > 3) ? 3 : count;
  endfunction

  // One half-line as the fabric returns it
  function automatic logic [287:0] response_beat(logic [63:0] seed, error_cfg_t cfg,
                                                 logic [57:0] line, int half);
    logic [287:0] beat;
    logic [71:0]  coded;
    logic [63:0]  word;
    for (int w = 0; w < 4; w++) begin
      word  = line_word(seed, line, 4 * half + w);
      coded = {hsiao_check(word), word} ^ word_flips(cfg, line, 4 * half + w);
      beat[64 * w +: 64]     = coded[63:0];
      beat[256 + 8 * w +: 8] = coded[71:64];
    end
    return beat;
  endfunction

  // ==========================================================================
  // Fabric model settings
  // ==========================================================================

  typedef struct packed {
    logic [15:0] latency_min;
    logic [15:0] latency_max;
    logic [15:0] quantum;           // arrivals rounded up to a multiple, 0 off
    logic [7:0]  half_gap;          // the later half at least this long after the other, 0 off
    logic [7:0]  credits_initial;
    logic [7:0]  credit_delay_max;
    logic        withhold_credits;
    logic        stale_beat;        // one junk half-line after each core reset, before fabK_active
    logic        half0_first;       // every due half 0 goes first, half 1 only once none is left
    logic        stall_active;
    logic [57:0] stall_line;
    logic [57:0] stall_mask;        // line address bits compared
  } fabric_cfg_t;

  function automatic fabric_cfg_t fabric_defaults();
    fabric_cfg_t cfg;
    int          credits;
    cfg                  = '0;
    cfg.latency_min      = 16'd8;
    cfg.latency_max      = 16'd40;
    cfg.credits_initial  = 8'd32;
    if ($value$plusargs("fabric_credits=%d", credits))
      cfg.credits_initial = 8'(credits);
    cfg.credit_delay_max = 8'd3;
    cfg.stall_mask       = '1;
    return cfg;
  endfunction

  // ==========================================================================
  // Request and completion headers
  // ==========================================================================

  function automatic logic [127:0] build_request(int length_dw, logic [63:0] address,
                                                 logic [3:0] first_be, logic [3:0] last_be,
                                                 logic [13:0] tag, logic [15:0] requester,
                                                 logic [2:0] tc, logic ns, logic ro, logic ido);
    logic [127:0] header;
    header          = '0;
    header[9:0]     = 10'(length_dw);
    header[10]      = ns;
    header[11]      = ro;
    header[12]      = ido;
    header[15:13]   = tc;
    header[29:16]   = tag;
    header[45:30]   = requester;
    header[49:46]   = first_be;
    header[53:50]   = last_be;
    header[127:64]  = address;
    return header;
  endfunction

  function automatic int header_length(logic [127:0] header);
    return (header[9:0] == 0) ? 1024 : int'(header[9:0]);
  endfunction

  // Stream map of the specification for STREAMS = streams
  function automatic int stream_of(int streams, logic ro, logic ido, logic [13:0] tag,
                                   logic [15:0] requester);
    int half;
    half = streams / 2;
    if (ro)
      return half + int'((longint'(tag) * longint'(streams - half)) >> 14);
    if (ido)
      return 1 + int'((longint'(requester) * longint'(half - 1)) >> 16);
    return 0;
  endfunction

  function automatic int lowest_set(logic [3:0] be);
    for (int i = 0; i < 4; i++)
      if (be[i])
        return i;
    return 0;
  endfunction

  function automatic int highest_set(logic [3:0] be);
    for (int i = 3; i >= 0; i--)
      if (be[i])
        return i;
    return 3;
  endfunction

  // Lower address bits [1:0] of a first completion
  function automatic logic [1:0] be_offset(logic [3:0] first_be);
    casez (first_be)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // ==========================================================================
  // Accepted request, as the reference model tracks it
  // ==========================================================================

  class request_record;
    int unsigned     id;
    logic [127:0]    header;
    int              stream;
    int              length_dw;
    logic [61:0]     first_dw;          // DW address of the first payload DW
    logic [63:0]     first_byte;        // first enabled byte
    logic [63:0]     last_byte;         // last enabled byte
    bit              zero_length;
    int              next_dw;           // payload DWs already returned
    int              completions;
    int              poisoned_completions;
    longint unsigned accept_cycle;
    longint unsigned first_beat_cycle;
    longint unsigned done_cycle;
    int              first_length;

    function new(int unsigned request_id, logic [127:0] request_header, int streams);
      logic [63:0] address;
      logic [3:0]  first_be;
      logic [3:0]  last_be;
      id          = request_id;
      header      = request_header;
      stream      = stream_of(streams, header[11], header[12], header[29:16], header[45:30]);
      length_dw   = header_length(header);
      address     = {header[127:66], 2'b00};
      first_be    = header[49:46];
      last_be     = header[53:50];
      first_dw    = header[127:66];
      zero_length = (length_dw == 1) && (first_be == 4'b0000);
      if (length_dw == 1) begin
        first_byte = address + 64'(lowest_set(first_be));
        last_byte  = address + 64'(highest_set(first_be));
      end else begin
        first_byte = address + 64'(lowest_set(first_be));
        last_byte  = address + 64'(4 * (length_dw - 1)) + 64'(highest_set(last_be));
      end
      next_dw              = 0;
      completions          = 0;
      poisoned_completions = 0;
      accept_cycle         = cycle_now;
      first_beat_cycle     = 0;
      done_cycle           = 0;
      first_length         = 0;
    endfunction

    function string describe();
      return $sformatf("request %0d stream %0d tag 0x%0h requester 0x%0h address 0x%0h length %0d DW, %0d DW returned, accepted cycle %0d",
                       id, stream, header[29:16], header[45:30], {header[127:66], 2'b00},
                       length_dw, next_dw, accept_cycle);
    endfunction
  endclass

endpackage
