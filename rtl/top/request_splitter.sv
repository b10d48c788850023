// ============================================================================
// request_splitter.sv: stream map, admission, line cutting and parking
// ============================================================================

module request_splitter
  import rsc_pkg::*;
#(
  parameter int STREAMS  = 16,
  parameter int STREAM_W = $clog2(STREAMS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          checks_enable,
  input  logic                          scan_en,

  // Root port request, taken once every slice can count fabric credits
  input  logic                          slices_active,
  input  logic                          rp_req_valid,
  output logic                          rp_req_ready,
  input  logic [HDR_W-1:0]              rp_req_hdr,

  // Credit pool
  input  logic [STREAMS*SLICES-1:0]     line_allow,
  input  logic [SLICES-1:0]             slot_allow,
  input  logic [STREAMS-1:0]            limit_allow,
  input  logic [STREAMS-1:0]            limit_allow_two,
  input  logic                          limit_allow_all,
  input  logic                          space_one,
  input  logic                          space_two,
  output logic                          admit,
  output logic [STREAM_W-1:0]           admit_stream,

  // Table allocation and frees
  input  logic                          allocate_ready,
  input  logic [ENTRY_W-1:0]            allocate_primary,
  input  logic [ENTRY_W-1:0]            allocate_parked,
  output logic                          parked_free,
  output logic [ENTRY_W-1:0]            parked_free_entry,
  output logic [STREAM_W-1:0]           parked_free_stream,

  // Table writes
  output logic [1:0]                    write_valid,
  output logic [1:0][ENTRY_W-1:0]       write_entry,
  output logic [1:0][63:0]              write_data,

  // Table read
  output logic                          read_request,
  output logic [ENTRY_W-1:0]            read_entry,
  input  logic                          read_grant,
  input  logic                          read_valid,
  input  logic [63:0]                   read_data,
  input  logic [ENTRY_W-1:0]            read_link,

  // Fetch command register
  output logic [SLICES-1:0]             fetch_valid,
  output logic [STREAM_FIELD_W-1:0]     fetch_stream,
  output logic [LINE_ADDRESS_W-1:0]     fetch_line,

  // New request for the scoreboard
  output logic                          append_valid,
  output logic [STREAM_W-1:0]           append_stream,
  output logic [ENTRY_W-1:0]            append_entry,
  output logic [1:0]                    append_slice,
  output logic [6:0]                    append_lines
);

  localparam int RO_BASE   = STREAMS / 2;
  localparam int RO_SCALE  = STREAMS - STREAMS / 2;
  localparam int IDO_SCALE = STREAMS / 2 - 1;

  // ==========================================================================
  // Stream map and request fields
  // ==========================================================================

  // The map is computed on the way into the port register, so admission in
  // the next cycle needs only registered inputs.
  function automatic logic [STREAM_W-1:0] stream_of(input logic [HDR_W-1:0] header);
    logic [HDR_TAG_W+4:0]       tag_product;
    logic [HDR_REQUESTER_W+3:0] requester_product;
    tag_product       = (HDR_TAG_W+5)'(header[HDR_TAG_LSB +: HDR_TAG_W]) * (HDR_TAG_W+5)'(RO_SCALE);
    requester_product = (HDR_REQUESTER_W+4)'(header[HDR_REQUESTER_LSB +: HDR_REQUESTER_W]) * (HDR_REQUESTER_W+4)'(IDO_SCALE);
    if (header[HDR_RO]) begin
      return STREAM_W'(RO_BASE) + STREAM_W'(tag_product >> HDR_TAG_W);
    end else if (header[HDR_IDO]) begin
      return STREAM_W'(1) + STREAM_W'(requester_product >> HDR_REQUESTER_W);
    end else begin
      return '0;
    end
  endfunction

  // Bytes trimmed from the first and last DW. A zero-length read is coded
  // as both trims 3, which no enabled one-DW read uses.
  function automatic logic [1:0] trailing_zeros(input logic [3:0] enables);
    casez (enables)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] leading_zeros(input logic [3:0] enables);
    casez (enables)
      4'b1???: return 2'd0;
      4'b01??: return 2'd1;
      4'b001?: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  logic [9:0]  request_length;
  logic [10:0] request_dws;
  logic [3:0]  first_enables;
  logic [3:0]  last_enables;
  logic        one_dw;
  logic [1:0]  first_trim;
  logic [1:0]  last_trim;
  logic [6:0]  request_lines;

  assign request_length = rp_req_hdr[HDR_LENGTH_LSB +: HDR_LENGTH_W];
  assign request_dws    = (request_length == '0) ? 11'd1024 : {1'b0, request_length};
  assign first_enables  = rp_req_hdr[HDR_FIRST_BE_LSB +: 4];
  assign last_enables   = rp_req_hdr[HDR_LAST_BE_LSB +: 4];
  assign one_dw         = request_length == 10'd1;
  assign first_trim     = (one_dw | (first_enables != 4'd0)) ? trailing_zeros(first_enables) : 2'd0;
  assign last_trim      = one_dw ? leading_zeros(first_enables)
                                 : ((last_enables != 4'd0) ? leading_zeros(last_enables) : 2'd0);
  assign request_lines  = 7'((12'(rp_req_hdr[HDR_ADDRESS_LSB + 2 +: 4]) + 12'(request_dws) + 12'd15) >> 4);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                      port_valid;
  logic [STREAM_W-1:0]       port_stream;
  logic [HDR_IDENTITY_W-1:0] port_identity;
  logic [1:0]                port_first_trim;
  logic [1:0]                port_last_trim;
  logic [LINE_ADDRESS_W-1:0] port_line;
  logic [3:0]                port_offset;
  logic [6:0]                port_lines;
  logic                      port_load;
  logic                      port_clock;
  logic                      enters;

  // A request is taken only when it can enter the table in the next cycle,
  // so the port register never waits. The stream of a waiting request is
  // registered from the held header, and the check uses it from the second
  // cycle. While every stream has room for two more entries, no stream is
  // needed and a request is taken at once.
  logic                peek_valid;
  logic [STREAM_W-1:0] peek_stream;
  logic                peek_room;
  logic                space_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= rp_req_valid & !port_load;
    end
  end

  always_ff @(posedge clk) begin
    peek_stream <= stream_of(rp_req_hdr);
  end

  assign peek_room    = (port_valid & (port_stream == peek_stream)) ? limit_allow_two[peek_stream]
                                                                     : limit_allow[peek_stream];
  assign space_ok     = port_valid ? space_two : space_one;
  assign rp_req_ready = slices_active & space_ok & (limit_allow_all | (peek_valid & peek_room));
  assign port_load    = rp_req_valid & rp_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_stream     <= stream_of(rp_req_hdr);
    port_identity   <= rp_req_hdr[HDR_IDENTITY_W-1:0];
    port_first_trim <= first_trim;
    port_last_trim  <= last_trim;
    port_line       <= rp_req_hdr[HDR_ADDRESS_LSB + 6 +: LINE_ADDRESS_W];
    port_offset     <= rp_req_hdr[HDR_ADDRESS_LSB + 2 +: 4];
    port_lines      <= request_lines;
  end

  // ==========================================================================
  // Parked requests and resume context
  // ==========================================================================

  // Per stream: the number of parked requests and the primary entry, address
  // entry and next slice of the oldest. The context holds the request being
  // cut over several cycles: a resumed parked request, which still counts as
  // parked until its last line is cut, or the rest of a new request.
  logic [7:0]                parked_count [STREAMS];
  logic [ENTRY_W-1:0]        parked_head  [STREAMS];
  logic [ENTRY_W-1:0]        parked_cut   [STREAMS];
  logic [1:0]                parked_slice [STREAMS];
  logic [STREAMS-1:0]        parked_any;

  logic                      context_valid;
  logic                      context_new;

  typedef enum logic [2:0] {
    RESUME_IDLE,
    RESUME_LOAD_READ,
    RESUME_LOAD_DATA,
    RESUME_ACTIVE,
    RESUME_LINK_READ,
    RESUME_LINK_DATA,
    RESUME_HEAD_READ,
    RESUME_HEAD_DATA
  } resume_state_t;

  resume_state_t             resume_state;
  logic                      follows_context;
  logic                      next_known;
  logic [STREAM_W-1:0]       context_stream;
  logic [LINE_ADDRESS_W-1:0] context_line;
  logic [6:0]                context_remaining;
  logic [ENTRY_W-1:0]        context_primary;
  logic [ENTRY_W-1:0]        context_parked;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      parked_any[stream] = parked_count[stream] != 8'd0;
    end
  end

  // ==========================================================================
  // Admission and cut stage
  // ==========================================================================

  // One request is cut per cycle: a newly admitted request, or the context.
  // A new request is parked without a cut when its stream has a parked
  // request or is in the context, so the requests of a stream are cut in
  // order. Otherwise it alternates with the context for the stage and is
  // parked whole when it loses. The address entry write port takes one park
  // per cycle, so the context cuts beside a parking request only when it
  // finishes or keeps the stage.
  logic               context_cuts;
  logic               port_first;
  logic               port_stage;
  logic               context_partial;
  logic               port_busy;
  logic [STREAMS-1:0] stream_busy;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_busy[stream] = parked_any[stream] | (context_valid & (context_stream == STREAM_W'(stream)));
    end
  end

  assign port_busy    = stream_busy[port_stream];
  assign enters       = port_valid;
  assign port_stage   = enters & !port_busy & (!context_valid | port_first);
  assign context_cuts = context_valid & !port_stage & !(enters & context_partial);
  assign admit        = enters;
  assign admit_stream = port_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_first <= 1'b0;
    end else if (enters & !port_busy & context_valid) begin
      port_first <= !port_first;
    end
  end

  // Cut of each candidate, both from registered state, selected at the end.
  // Lines are cut in address order from the first uncut line, and cutting
  // stops at the first line that lacks a credit or a slot.
  function automatic logic [SLICES+2:0] cut_of(input logic [1:0]        first_slice,
                                               input logic [6:0]        remaining,
                                               input logic [SLICES-1:0] slice_ok);
    logic [1:0]        slice;
    logic              still;
    logic [SLICES-1:0] taken;
    logic [2:0]        count;
    still = 1'b1;
    taken = '0;
    count = '0;
    for (int position = 0; position < 4; position++) begin
      slice = first_slice + 2'(position);
      still = still & (7'(position) < remaining) & slice_ok[slice];
      if (still) begin
        taken[slice] = 1'b1;
        count        = count + 3'd1;
      end
    end
    return {count, taken};
  endfunction

  logic [SLICES-1:0]         port_ok;
  logic [SLICES-1:0]         context_ok;
  logic [SLICES-1:0]         port_taken;
  logic [SLICES-1:0]         context_taken;
  logic [2:0]                port_count;
  logic [2:0]                context_count;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      port_ok[slice]    = line_allow[SLICES*port_stream + slice] & slot_allow[slice] & port_stage;
      context_ok[slice] = line_allow[SLICES*context_stream + slice] & slot_allow[slice];
    end
  end

  assign {port_count, port_taken}       = cut_of(port_line[1:0], port_lines, port_ok);
  assign {context_count, context_taken} = cut_of(context_line[1:0], context_remaining, context_ok);

  // No request crosses 4 KB, so a cut moves line address bits [5:0] only
  logic [STREAM_W-1:0]       cut_stream;
  logic [LINE_ADDRESS_W-1:0] cut_line;
  logic [SLICES-1:0]         slice_cut;
  logic [LINE_ADDRESS_W-1:0] port_after;
  logic [LINE_ADDRESS_W-1:0] context_after;
  logic [6:0]                port_remaining_after;
  logic [6:0]                context_remaining_after;
  logic [LINE_ADDRESS_W-1:0] line_after;
  logic [6:0]                remaining_after;
  logic                      port_done;
  logic                      context_finish;

  assign port_after              = {port_line[LINE_ADDRESS_W-1:6], port_line[5:0] + 6'(port_count)};
  assign context_after           = {context_line[LINE_ADDRESS_W-1:6], context_line[5:0] + 6'(context_count)};
  assign port_remaining_after    = port_lines - 7'(port_count);
  assign context_remaining_after = context_remaining - 7'(context_count);

  // Command from the stage owner, address entry write from the parker
  assign cut_stream      = port_stage ? port_stream : context_stream;
  assign cut_line        = port_stage ? port_line : context_line;
  assign slice_cut       = port_stage ? port_taken : context_taken;
  assign line_after      = enters ? port_after : context_after;
  assign remaining_after = enters ? port_remaining_after : context_remaining_after;
  assign port_done       = port_remaining_after == 7'd0;
  assign context_finish  = context_remaining_after == 7'd0;
  assign context_partial = !context_finish & (context_count != 3'd4);

  // Outcomes. The rest of a new request goes on in the context when the
  // context is free, and is parked otherwise.
  logic port_to_context;
  logic port_parks;
  logic context_done;
  logic context_continues;
  logic context_parks;
  logic context_writes;

  assign port_to_context   = port_stage & !port_done & !context_valid & (resume_state == RESUME_IDLE);
  assign port_parks        = enters & !port_done & !port_to_context;
  assign context_done      = context_cuts & context_finish;
  assign context_continues = context_cuts & !context_finish & !context_partial;
  assign context_parks     = context_cuts & context_partial;
  // A parking context always writes its progress back: it may have
  // continued in earlier cycles without writing
  assign context_writes    = context_parks;

  // ==========================================================================
  // Command, table and scoreboard registers
  // ==========================================================================

  logic any_cut;
  logic command_clock;

  assign any_cut = port_stage | context_cuts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= slice_cut & {SLICES{any_cut}};
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (any_cut),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    fetch_stream <= STREAM_FIELD_W'(cut_stream);
    fetch_line   <= cut_line;
  end

  // Primary entry on admission, address entry on parking. The two entries of
  // a new request lie in different halves.
  logic [63:0] primary_data;
  logic [63:0] parked_data;
  logic [ENTRY_W-1:0] parked_entry;

  assign primary_data = {allocate_parked,
                         port_last_trim,
                         port_first_trim,
                         port_line[1:0],
                         port_offset,
                         port_identity};
  assign parked_entry = enters ? allocate_parked : context_parked;
  assign parked_data  = {6'(remaining_after - 7'd1), line_after};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= {port_parks | context_writes, enters};
    end
  end

  always_ff @(posedge clk) begin
    if (enters) begin
      write_entry[0] <= allocate_primary;
      write_data[0]  <= primary_data;
    end
    if (port_parks | context_writes) begin
      write_entry[1] <= parked_entry;
      write_data[1]  <= parked_data;
    end
  end

  // Address entry free: a new request cut whole, or the context's last line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_free <= 1'b0;
    end else begin
      parked_free <= (enters & port_done) | context_done;
    end
  end

  always_ff @(posedge clk) begin
    parked_free_entry  <= (enters & port_done) ? allocate_parked : context_parked;
    parked_free_stream <= cut_stream;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= enters;
    end
  end

  always_ff @(posedge clk) begin
    if (enters) begin
      append_stream <= port_stream;
      append_entry  <= allocate_primary;
      append_slice  <= port_line[1:0];
      append_lines  <= port_lines;
    end
  end

  // ==========================================================================
  // Resume engine
  // ==========================================================================

  logic [STREAM_W-1:0]  resume_stream;
  logic [ENTRY_W-1:0]   lookup_entry;
  logic [STREAMS-1:0]   eligible;
  logic [STREAMS-1:0]   eligible_above;
  logic [STREAMS-1:0]   pick_mask;
  logic [STREAMS-1:0]   pick_one_hot;
  logic [STREAM_W-1:0]  pick;
  logic                 pick_valid;

  // A parked stream is resumed when its next line has a credit and a slot
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      eligible[stream]       = parked_any[stream]
                             & line_allow[SLICES*stream + 32'(parked_slice[stream])]
                             & slot_allow[parked_slice[stream]];
      eligible_above[stream] = eligible[stream] & (STREAM_W'(stream) > resume_stream);
    end
  end

  // Round robin from the last resumed stream
  always_comb begin
    logic [STREAMS-1:0] covered;
    pick_mask = (eligible_above != '0) ? eligible_above : eligible;
    covered   = pick_mask;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    pick_one_hot = pick_mask & ~(covered << 1);
    pick         = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      pick = pick | ({STREAM_W{pick_one_hot[stream]}} & STREAM_W'(stream));
    end
    pick_valid = pick_mask != '0;
  end

  always_comb begin
    read_request = 1'b0;
    read_entry   = parked_cut[resume_stream];
    case (resume_state)
      RESUME_LOAD_READ: begin
        read_request = 1'b1;
        read_entry   = parked_cut[resume_stream];
      end
      RESUME_LINK_READ: begin
        read_request = 1'b1;
        read_entry   = lookup_entry;
      end
      RESUME_HEAD_READ: begin
        read_request = 1'b1;
        read_entry   = lookup_entry;
      end
      default: begin
      end
    endcase
  end

  logic lookup_done;

  assign lookup_done = (resume_state == RESUME_HEAD_DATA) & read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_state  <= RESUME_IDLE;
      resume_stream <= '0;
      context_valid <= 1'b0;
    end else begin
      case (resume_state)
        RESUME_IDLE: begin
          if (port_to_context) begin
            resume_state  <= RESUME_ACTIVE;
            context_valid <= 1'b1;
          end else if (pick_valid) begin
            resume_state  <= RESUME_LOAD_READ;
            resume_stream <= pick;
          end
        end
        RESUME_LOAD_READ: begin
          if (read_grant) begin
            resume_state <= RESUME_LOAD_DATA;
          end
        end
        RESUME_LOAD_DATA: begin
          if (read_valid) begin
            resume_state  <= RESUME_ACTIVE;
            context_valid <= 1'b1;
          end
        end
        RESUME_ACTIVE: begin
          if (context_done) begin
            context_valid <= 1'b0;
            resume_state  <= (!context_new & !next_known & (parked_count[context_stream] > 8'd1)) ? RESUME_LINK_READ : RESUME_IDLE;
          end else if (context_parks) begin
            context_valid <= 1'b0;
            resume_state  <= RESUME_IDLE;
          end
        end
        RESUME_LINK_READ: begin
          if (read_grant) begin
            resume_state <= RESUME_LINK_DATA;
          end
        end
        RESUME_LINK_DATA: begin
          if (read_valid) begin
            resume_state <= RESUME_HEAD_READ;
          end
        end
        RESUME_HEAD_READ: begin
          if (read_grant) begin
            resume_state <= RESUME_HEAD_DATA;
          end
        end
        RESUME_HEAD_DATA: begin
          if (read_valid) begin
            resume_state <= RESUME_IDLE;
          end
        end
        default: begin
          resume_state <= RESUME_IDLE;
        end
      endcase
    end
  end

  // Lookup of the next parked request: the finished request's link gives
  // its primary entry, which names its address entry.
  always_ff @(posedge clk) begin
    if (context_done) begin
      lookup_entry <= context_primary;
    end else if ((resume_state == RESUME_LINK_DATA) & read_valid) begin
      lookup_entry <= read_link;
    end
  end

  // Context
  always_ff @(posedge clk) begin
    if (port_to_context) begin
      context_new       <= 1'b1;
      context_stream    <= port_stream;
      context_line      <= port_after;
      context_remaining <= port_remaining_after;
      context_primary   <= allocate_primary;
      context_parked    <= allocate_parked;
    end else if ((resume_state == RESUME_LOAD_DATA) & read_valid) begin
      context_new       <= 1'b0;
      context_stream    <= resume_stream;
      context_line      <= read_data[PARKED_LINE_LSB +: LINE_ADDRESS_W];
      context_remaining <= 7'(read_data[PARKED_REMAINING_LSB +: PARKED_REMAINING_W]) + 7'd1;
      context_primary   <= parked_head[resume_stream];
      context_parked    <= parked_cut[resume_stream];
    end else if (context_continues) begin
      context_line      <= context_after;
      context_remaining <= context_remaining_after;
    end else if (context_parks) begin
      context_new       <= 1'b0;
    end
  end

  // Parked lists. A request parked right behind a resumed context becomes
  // the head at once, because its stream link may not be written before
  // the context finishes. A context that parks again is the head again.
  assign follows_context = context_valid & !context_new & (context_stream == port_stream)
                         & (parked_count[port_stream] == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_known <= 1'b0;
    end else if (port_parks & follows_context) begin
      next_known <= 1'b1;
    end else if (context_parks | context_done) begin
      next_known <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!rst_n) begin
        parked_count[stream] <= '0;
      end else begin
        parked_count[stream] <= parked_count[stream]
                              + 8'((port_parks & (port_stream == STREAM_W'(stream)))
                                   | (context_parks & context_new & (context_stream == STREAM_W'(stream))))
                              - 8'(context_done & !context_new & (context_stream == STREAM_W'(stream)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (port_parks & (port_stream == STREAM_W'(stream)) & (!parked_any[stream] | follows_context)) begin
        parked_head[stream]  <= allocate_primary;
        parked_cut[stream]   <= allocate_parked;
        parked_slice[stream] <= line_after[1:0];
      end else if (context_parks & (context_stream == STREAM_W'(stream))) begin
        parked_head[stream]  <= context_primary;
        parked_cut[stream]   <= context_parked;
        parked_slice[stream] <= line_after[1:0];
      end else if (lookup_done & (context_stream == STREAM_W'(stream))) begin
        parked_head[stream]  <= lookup_entry;
        parked_cut[stream]   <= read_data[PRIMARY_PARKED_LSB +: ENTRY_W];
        parked_slice[stream] <= read_data[PRIMARY_ADDRESS_LSB + 4 +: 2];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_enable) begin
      // a resumed context belongs to a parked stream
      assert (!context_valid | context_new | parked_any[context_stream]);
      // a request in the port register enters at once
      assert (!(port_valid & !allocate_ready));
      assert (!(port_valid & !limit_allow[port_stream]));
      // parked count overflow
      assert (!(port_parks & (parked_count[port_stream] == 8'hff)));
    end
  end

endmodule
