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
  input  logic                          half_full,
  output logic                          admit,
  output logic                          admit_address,
  output logic [STREAM_W-1:0]           admit_stream,

  // Table allocation and frees
  input  logic                          allocate_ready,
  input  logic [ENTRY_W-1:0]            allocate_primary,
  input  logic [ENTRY_W-1:0]            allocate_parked,
  output logic                          alternate_high,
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
  output logic [ENTRY_W-1:0]            read_link_entry,
  input  logic                          read_grant,
  input  logic                          read_valid,
  input  logic [63:0]                   read_data,
  input  logic [ENTRY_W-1:0]            grant_link,
  input  logic [ENTRY_W-1:0]            grant_link_parked,

  // Fetch command register
  output logic [SLICES-1:0]             fetch_valid,
  output logic [STREAM_FIELD_W-1:0]     fetch_stream,
  output logic [STREAMS-1:0]            fetch_stream_hot,
  output logic [LINE_ADDRESS_W-1:0]     fetch_line,

  // New request for the scoreboard
  output logic                          append_valid,
  output logic [STREAM_W-1:0]           append_stream,
  output logic [ENTRY_W-1:0]            append_entry,
  output logic [ENTRY_W-1:0]            append_parked,
  output logic [1:0]                    append_slice,
  output logic [6:0]                    append_lines
);

  localparam int RO_BASE   = STREAMS / 2;
  localparam int RO_SCALE  = STREAMS - STREAMS / 2;
  localparam int IDO_SCALE = STREAMS / 2 - 1;

  localparam int RESUME_LIMIT = 1;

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
  logic                port_behind;
  logic                pair_wait;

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
  // A request that parks behind another while one half of the table is
  // full writes both its entries into the other half, over two cycles, so
  // no request enters in the cycle after it
  assign space_ok     = port_valid ? space_two : space_one;
  assign pair_wait    = port_valid & port_behind & half_full;
  assign rp_req_ready = slices_active & space_ok & !pair_wait & (limit_allow_all | (peek_valid & peek_room));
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
  // Parked requests
  // ==========================================================================

  // Per stream: the number of parked requests, the oldest of them (the head)
  // with its cut state in registers, the request behind it (the next) in a
  // second set of registers, and the entries of the request behind that
  // (the after). Every parked request but a head parked on arrival holds an
  // address entry. A next or after taken from the table is loaded by one
  // read of its address entry (line, remaining lines) and of its primary
  // entry's link, which gives both entries of the request behind it. A
  // finished head hands over to a ready next at once.
  logic [7:0]                parked_count   [STREAMS];
  logic [STREAMS-1:0]        parked_any;
  logic [STREAMS-1:0]        parked_many;
  logic [STREAMS-1:0]        head_ready;
  logic [STREAMS-1:0]        head_addressed;
  logic [LINE_ADDRESS_W-1:0] head_line      [STREAMS];
  logic [6:0]                head_remaining [STREAMS];
  logic [ENTRY_W-1:0]        head_parked    [STREAMS];
  logic [STREAMS-1:0]        next_known;
  logic [STREAMS-1:0]        next_ready;
  logic [ENTRY_W-1:0]        next_primary   [STREAMS];
  logic [ENTRY_W-1:0]        next_parked    [STREAMS];
  logic [LINE_ADDRESS_W-1:0] next_line      [STREAMS];
  logic [6:0]                next_remaining [STREAMS];
  logic [STREAMS-1:0]        after_known;
  logic [ENTRY_W-1:0]        after_primary  [STREAMS];
  logic [ENTRY_W-1:0]        after_parked   [STREAMS];
  logic [STREAMS-1:0]        link_missing;

  // A next whose link was read before the request behind it could be seen
  // holds its head's handover until the link is read again
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      parked_many[stream]  = parked_count[stream][7:1] != 7'd0;
      link_missing[stream] = next_known[stream] & !after_known[stream]
                           & (parked_count[stream] > 8'(head_ready[stream]) + 8'd1);
    end
  end

  assign port_behind = parked_any[port_stream];

  // ==========================================================================
  // Cut stage
  // ==========================================================================

  // One request is cut per cycle: a new request whose stream has nothing
  // parked and whose first line has a credit and a slot, or else the head
  // picked in the cycle before. A new request that is not cut whole is parked, so the
  // requests of a stream are cut in acceptance order.
  logic                pick_valid;
  logic [STREAM_W-1:0] pick_stream;
  logic                port_busy;
  logic [1:0]          port_slice;
  logic                port_first_ok;
  logic                port_stage;
  logic                resume_stage;
  logic                resume_loses;
  logic [1:0]          resume_losses;
  logic                resume_first;

  // A picked head that loses the stage to a new request keeps its pick, and
  // after RESUME_LIMIT losses it goes first. The count is a register, so the
  // new request's cut waits for no decision of this cycle.
  assign resume_first  = resume_losses == 2'(RESUME_LIMIT);
  assign port_busy     = parked_any[port_stream];
  assign port_slice    = port_line[1:0];
  assign port_first_ok = line_allow[SLICES*port_stream + 32'(port_slice)] & slot_allow[port_slice];
  assign enters        = port_valid;
  assign port_stage    = enters & !port_busy & port_first_ok & !resume_first;
  assign resume_stage  = pick_valid & !port_stage;
  assign resume_loses  = pick_valid & port_stage;
  assign admit         = enters;
  assign admit_stream  = port_stream;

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

  // Slices of the first four lines. A cut takes a request's last line when
  // no more than four remain and each of these slices allows a line, which
  // settles the finish without waiting for the count.
  function automatic logic [SLICES:0] whole_of(input logic [1:0] first_slice,
                                               input logic [6:0] remaining);
    logic [SLICES-1:0] needed;
    needed = '0;
    for (int position = 0; position < 4; position++) begin
      if (7'(position) < remaining) begin
        needed[first_slice + 2'(position)] = 1'b1;
      end
    end
    return {remaining <= 7'd4, needed};
  endfunction

  logic [LINE_ADDRESS_W-1:0] resume_line;
  logic [6:0]                resume_remaining;
  logic [ENTRY_W-1:0]        resume_parked;
  logic [SLICES-1:0]         port_ok;
  logic [SLICES-1:0]         resume_ok;
  logic [SLICES-1:0]         port_cut;
  logic [SLICES-1:0]         resume_cut;
  logic [SLICES-1:0]         port_taken;
  logic [SLICES-1:0]         resume_taken;
  logic [2:0]                port_count;
  logic [2:0]                resume_count;

  assign resume_line      = head_line[pick_stream];
  assign resume_remaining = head_remaining[pick_stream];
  assign resume_parked    = head_parked[pick_stream];

  // The cut and the decisions that follow from it are computed for both
  // owners of the stage, and port_stage selects between them last. It waits
  // for the credit check of the port's first line, and run R55's worst path
  // on the global routes ran from that grant through the cut and park
  // decision into g_head[0].next_line_q[50] (-47.3 ps).
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      port_ok[slice]   = line_allow[SLICES*port_stream + slice] & slot_allow[slice];
      resume_ok[slice] = line_allow[SLICES*pick_stream + slice] & slot_allow[slice];
    end
  end

  assign {port_count, port_cut}     = cut_of(port_slice, port_lines, port_ok);
  assign {resume_count, resume_cut} = cut_of(resume_line[1:0], resume_remaining, resume_ok);
  assign port_taken                 = port_cut & {SLICES{port_stage}};
  assign resume_taken               = resume_cut & {SLICES{resume_stage}};

  // No request crosses 4 KB, so a cut moves line address bits [5:0] only
  logic [STREAM_W-1:0]       cut_stream;
  logic [LINE_ADDRESS_W-1:0] cut_line;
  logic [SLICES-1:0]         slice_cut;
  logic [LINE_ADDRESS_W-1:0] port_after;
  logic [6:0]                port_remaining_after;
  logic [5:0]                resume_low_after;
  logic [6:0]                resume_remaining_after;
  logic                      port_short;
  logic                      resume_short;
  logic [SLICES-1:0]         port_needed;
  logic [SLICES-1:0]         resume_needed;
  logic                      port_done;
  logic                      resume_whole;
  logic                      resume_done;
  logic                      resume_continues;

  assign port_after             = port_stage ? {port_line[LINE_ADDRESS_W-1:6], port_line[5:0] + 6'(port_count)}
                                             : port_line;
  assign port_remaining_after   = port_stage ? port_lines - 7'(port_count) : port_lines;
  assign resume_low_after       = resume_line[5:0] + 6'(resume_count);
  assign resume_remaining_after = resume_remaining - 7'(resume_count);
  assign {port_short, port_needed}     = whole_of(port_slice, port_lines);
  assign {resume_short, resume_needed} = whole_of(resume_line[1:0], resume_remaining);
  assign port_done              = port_short & ((port_needed & ~port_ok) == '0);
  assign resume_whole           = pick_valid & resume_short & ((resume_needed & ~resume_ok) == '0);
  assign resume_done            = resume_whole & !port_stage;
  assign resume_continues       = resume_stage & !resume_done & (resume_count == 3'd4);

  assign cut_stream = port_stage ? port_stream : pick_stream;
  assign cut_line   = port_stage ? port_line : resume_line;
  assign slice_cut  = port_taken | resume_taken;

  // Parking of a new request. It becomes the head when its stream has
  // nothing parked, or when it enters as the only parked request of its
  // stream finishes. Otherwise its place behind this cycle's handover gives
  // whether it is recorded as the next or as the request behind the next.
  // A parked new request is never cut, so the next takes the port's line
  // and count as they are.
  logic [STREAMS-1:0] finish;
  logic [STREAMS-1:0] hand_over;
  logic               port_parks;
  logic               park_head;
  logic               takes_over;
  logic               park_next;
  logic               park_after;

  // Stage with the picked head, or idle
  logic [STREAMS-1:0] finish_if_head;
  logic [STREAMS-1:0] hand_over_if_head;
  logic               port_finish_if_head;
  logic               port_after_if_head;
  logic [1:0]         port_ahead_if_head;
  logic               park_head_if_head;
  logic               takes_over_if_head;
  logic               park_next_if_head;
  logic               park_after_if_head;

  // Stage with the new request, when no head finishes
  logic [STREAMS-1:0] hand_over_if_port;
  logic               port_parks_if_port;
  logic               park_head_if_port;
  logic [1:0]         port_ahead_if_port;
  logic               park_next_if_port;
  logic               park_after_if_port;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      finish_if_head[stream]    = resume_whole & (pick_stream == STREAM_W'(stream));
      hand_over_if_head[stream] = next_ready[stream] & !link_missing[stream]
                                & (finish_if_head[stream] | !head_ready[stream]);
      hand_over_if_port[stream] = next_ready[stream] & !link_missing[stream] & !head_ready[stream];
    end
  end

  assign park_head_if_head   = enters & !parked_any[port_stream];
  assign port_finish_if_head = finish_if_head[port_stream];
  assign port_after_if_head  = hand_over_if_head[port_stream] | (head_ready[port_stream] & !port_finish_if_head);
  assign port_ahead_if_head  = 2'(port_finish_if_head) + 2'(port_after_if_head);
  assign takes_over_if_head  = enters & port_finish_if_head & (parked_count[port_stream] == 8'd1);
  assign park_next_if_head   = enters & !park_head_if_head & !takes_over_if_head
                             & (parked_count[port_stream] == 8'(port_ahead_if_head));
  assign park_after_if_head  = enters & (parked_count[port_stream] == 8'(port_ahead_if_head) + 8'd1);

  assign port_parks_if_port  = !port_done;
  assign park_head_if_port   = port_parks_if_port & !parked_any[port_stream];
  assign port_ahead_if_port  = 2'(hand_over_if_port[port_stream] | head_ready[port_stream]);
  assign park_next_if_port   = port_parks_if_port & !park_head_if_port & (parked_count[port_stream] == 8'(port_ahead_if_port));
  assign park_after_if_port  = port_parks_if_port & (parked_count[port_stream] == 8'(port_ahead_if_port) + 8'd1);

  // Selection by the stage
  assign finish     = finish_if_head & {STREAMS{!port_stage}};
  assign hand_over  = port_stage ? hand_over_if_port : hand_over_if_head;
  assign port_parks = port_stage ? port_parks_if_port : enters;
  assign park_head  = port_stage ? park_head_if_port : park_head_if_head;
  assign takes_over = takes_over_if_head & !port_stage;
  assign park_next  = port_stage ? park_next_if_port : park_next_if_head;
  assign park_after = port_stage ? park_after_if_port : park_after_if_head;

  // ==========================================================================
  // Pick of the next head
  // ==========================================================================

  // A head is picked when it is ready and its next line has a credit and a
  // slot, and the head picked last cycle is left out. A stream whose head
  // is empty and whose next is ready is picked on the next's first line,
  // because the next moves into the head registers in the same cycle. The
  // pick is no grant, because this cycle's cut may take the last credit or
  // slot of any slice, so the cut checks every line again. A head that cut
  // four lines and has more keeps the stage, and so does a stream whose
  // head ends while its next is ready and no other head is eligible.
  logic [STREAMS-1:0]  eligible;
  logic [STREAMS-1:0]  eligible_above;
  logic [STREAMS-1:0]  pick_mask;
  logic [STREAMS-1:0]  pick_one_hot;
  logic [STREAM_W-1:0] pick;
  logic                pick_any;
  logic                resume_next;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [1:0] slice;
      slice                  = head_ready[stream] ? head_line[stream][1:0] : next_line[stream][1:0];
      eligible[stream]       = (head_ready[stream] | (next_ready[stream] & !link_missing[stream]))
                             & line_allow[SLICES*stream + 32'(slice)]
                             & slot_allow[slice]
                             & !(pick_valid & (pick_stream == STREAM_W'(stream)));
      eligible_above[stream] = eligible[stream] & (STREAM_W'(stream) > pick_stream);
    end
  end

  // Round robin from the last pick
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
    pick_any = pick_mask != '0;
  end

  assign resume_next = resume_done & next_ready[pick_stream] & !link_missing[pick_stream] & !pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_stream <= '0;
    end else if (!resume_continues & !resume_next & !resume_loses) begin
      pick_valid  <= pick_any;
      if (pick_any) begin
        pick_stream <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_losses <= '0;
    end else if (resume_stage) begin
      resume_losses <= '0;
    end else if (resume_loses) begin
      resume_losses <= resume_losses + 2'd1;
    end
  end

  // ==========================================================================
  // Command, table and scoreboard registers
  // ==========================================================================

  logic any_cut;
  logic command_clock;

  assign any_cut = port_stage | resume_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= slice_cut;
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (any_cut),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  // The credit pool takes the stream decoded, for its next grant
  always_ff @(posedge command_clock) begin
    fetch_stream     <= STREAM_FIELD_W'(cut_stream);
    fetch_stream_hot <= STREAMS'(1) << cut_stream;
    fetch_line       <= cut_line;
  end

  // Primary entry on admission, address entry when a request parks behind
  // another. A request parked as the head is held in registers only.
  logic [63:0] primary_data;
  logic [63:0] parked_data;
  logic        parked_write;

  assign primary_data = {allocate_parked,
                         port_last_trim,
                         port_first_trim,
                         port_line[1:0],
                         port_offset,
                         port_identity};
  assign parked_data  = {6'(port_lines - 7'd1), port_line};
  assign parked_write  = enters & port_behind;
  assign admit_address = parked_write;

  // Half of each stream's next primary entry while the halves are even,
  // the other half from its last one
  logic [STREAMS-1:0] alternate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alternate <= '0;
    end else if (enters) begin
      alternate[port_stream] <= !allocate_primary[ENTRY_W-1];
    end
  end

  assign alternate_high = alternate[port_stream];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= {parked_write, enters};
    end
  end

  always_ff @(posedge clk) begin
    if (enters) begin
      write_entry[0] <= allocate_primary;
      write_data[0]  <= primary_data;
    end
    if (parked_write) begin
      write_entry[1] <= allocate_parked;
      write_data[1]  <= parked_data;
    end
  end

  // Address entry free at the last line of a head that holds one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_free <= 1'b0;
    end else begin
      parked_free <= resume_done & head_addressed[pick_stream];
    end
  end

  always_ff @(posedge clk) begin
    parked_free_entry  <= resume_parked;
    parked_free_stream <= pick_stream;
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
      append_parked <= allocate_parked;
      append_slice  <= port_line[1:0];
      append_lines  <= port_lines;
    end
  end

  // ==========================================================================
  // Lookup of the next request
  // ==========================================================================

  // Table reads go through a request register, one at a time. A read of a
  // request's address entry and of its primary entry's link loads the
  // request and gives the request behind it. A read for the next makes it
  // ready. A read for a request behind the next is taken by the next when
  // the next moves into the head as the read returns, and is dropped
  // otherwise. A granted read puts the read of the request behind into the
  // request register at once, from the link of its own cycle, so the
  // requests of one stream can be made ready one a cycle, with two reads of
  // the stream in flight.
  //
  // A link is seen two cycles after its request entered, so a read counts
  // the request behind its own as there only if that request did not park
  // in the cycle before.
  logic                      request_valid;
  logic [STREAM_W-1:0]       request_stream;
  logic [ENTRY_W-1:0]        request_entry;
  logic [ENTRY_W-1:0]        request_link_entry;
  logic                      return_valid;
  logic                      return_linked;
  logic [STREAM_W-1:0]       return_stream;
  logic [ENTRY_W-1:0]        return_entry;
  logic [ENTRY_W-1:0]        return_link;
  logic [ENTRY_W-1:0]        return_link_parked;
  logic                      parked_last;
  logic [STREAM_W-1:0]       parked_last_stream;
  logic [STREAMS-1:0]        busy;
  logic [STREAMS-1:0]        needs_load;
  logic [STREAMS-1:0]        needs_link;
  logic [STREAMS-1:0]        moves_up;
  logic [STREAMS-1:0]        wants;
  logic [STREAMS-1:0]        wants_above;
  logic [STREAMS-1:0]        lookup_mask;
  logic [STREAMS-1:0]        lookup_one_hot;
  logic [STREAM_W-1:0]       lookup;
  logic                      lookup_any;
  logic                      request_load;
  logic [STREAMS-1:0]        return_next;
  logic [STREAMS-1:0]        return_after;
  logic [STREAMS-1:0]        lands_next;
  logic [STREAMS-1:0]        lands_after;
  logic                      returns_here;
  logic                      drops;
  logic                      chains;
  logic                      finish_chains;
  logic                      request_next;
  logic                      request_after;
  logic                      request_linked;
  logic [7:0]                request_seen;
  logic [7:0]                request_place;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      busy[stream]         = (request_valid & (request_stream == STREAM_W'(stream)))
                           | (return_valid & (return_stream == STREAM_W'(stream)));
      needs_load[stream]   = next_known[stream] & !next_ready[stream] & !busy[stream];
      needs_link[stream]   = link_missing[stream] & next_ready[stream] & !busy[stream];
      moves_up[stream]     = next_ready[stream] & !head_ready[stream] & after_known[stream] & !busy[stream];
      wants[stream]        = needs_load[stream] | needs_link[stream] | moves_up[stream];
      wants_above[stream]  = wants[stream] & (STREAM_W'(stream) > request_stream);
      return_next[stream]  = return_valid & (return_stream == STREAM_W'(stream))
                           & next_known[stream] & (next_parked[stream] == return_entry);
      return_after[stream] = return_valid & (return_stream == STREAM_W'(stream))
                           & after_known[stream] & (after_parked[stream] == return_entry);
      lands_next[stream]   = return_next[stream] & !next_ready[stream];
      lands_after[stream]  = return_after[stream] & hand_over[stream];
    end
  end

  // Round robin from the last request
  always_comb begin
    logic [STREAMS-1:0] covered;
    lookup_mask = (wants_above != '0) ? wants_above : wants;
    covered     = lookup_mask;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    lookup_one_hot = lookup_mask & ~(covered << 1);
    lookup         = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      lookup = lookup | ({STREAM_W{lookup_one_hot[stream]}} & STREAM_W'(stream));
    end
    lookup_any = lookup_mask != '0;
  end

  // A read starts the read behind it when its request is the next or the
  // after, or lies behind an after whose read returns and is taken now.
  // A read whose stream's earlier read is dropped starts no other.
  assign returns_here    = return_valid & (return_stream == request_stream);
  assign drops           = returns_here
                         & !(lands_next[return_stream] | lands_after[return_stream]
                             | (return_next[return_stream] & next_ready[return_stream]));
  assign request_load    = !request_valid | read_grant;
  assign chains          = read_grant & request_linked & !drops
                         & (request_next | request_after | returns_here);
  assign finish_chains   = resume_done & next_ready[pick_stream] & after_known[pick_stream]
                         & !busy[pick_stream] & request_load;
  assign read_request    = request_valid;
  assign read_entry      = request_entry;
  assign read_link_entry = request_link_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_stream <= '0;
      return_valid   <= 1'b0;
    end else begin
      if (chains) begin
        request_valid  <= 1'b1;
      end else if (finish_chains) begin
        request_valid  <= 1'b1;
        request_stream <= pick_stream;
      end else if (request_load) begin
        request_valid <= lookup_any;
        if (lookup_any) begin
          request_stream <= lookup;
        end
      end
      return_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (chains) begin
      request_entry      <= grant_link_parked;
      request_link_entry <= grant_link;
    end else if (finish_chains) begin
      request_entry      <= after_parked[pick_stream];
      request_link_entry <= after_primary[pick_stream];
    end else if (request_load & lookup_any) begin
      request_entry      <= moves_up[lookup] ? after_parked[lookup] : next_parked[lookup];
      request_link_entry <= moves_up[lookup] ? after_primary[lookup] : next_primary[lookup];
    end
  end

  // Place of the read request in its stream, the head counting as one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_last <= 1'b0;
    end else begin
      parked_last <= port_parks;
    end
  end

  always_ff @(posedge clk) begin
    parked_last_stream <= port_stream;
  end

  // The request of a read is the next, the after, or the request behind
  // the after, read in the cycle in which the after's read returns
  assign request_next   = next_known[request_stream] & (next_parked[request_stream] == request_entry);
  assign request_after  = after_known[request_stream] & (after_parked[request_stream] == request_entry);
  assign request_seen   = parked_count[request_stream]
                        - 8'(parked_last & (parked_last_stream == request_stream));
  assign request_place  = 8'(head_ready[request_stream]) + (request_next ? 8'd1 : request_after ? 8'd2 : 8'd3);
  assign request_linked = request_seen > request_place;

  always_ff @(posedge clk) begin
    if (read_grant) begin
      return_stream <= request_stream;
      return_entry       <= request_entry;
      return_linked      <= request_linked;
      return_link        <= grant_link;
      return_link_parked <= grant_link_parked;
    end
  end

  // ==========================================================================
  // Parked lists
  // ==========================================================================

  // The flag of a parked stream is registered from the next count, since
  // rp_req_ready depends on it
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [7:0] count_next;
      count_next = parked_count[stream]
                 + 8'(port_parks & (port_stream == STREAM_W'(stream)))
                 - 8'(finish[stream]);
      if (!rst_n) begin
        parked_count[stream] <= '0;
        parked_any[stream]   <= 1'b0;
      end else begin
        parked_count[stream] <= count_next;
        parked_any[stream]   <= count_next != 8'd0;
      end
    end
  end

  // Head, next and after. A new request parked as the head is ready at
  // once. A finished head hands over to a ready next in the same cycle, and
  // a head that finished before its next was ready takes the next when it
  // becomes ready. The after then moves up, ready if its read returns in
  // that cycle. A returning read gives the after, unless the after was
  // recorded at its handshake.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic from_port;
      logic next_from_port;
      logic after_from_port;
      logic takes_link;
      from_port       = (park_head | takes_over) & (port_stream == STREAM_W'(stream));
      next_from_port  = park_next & (port_stream == STREAM_W'(stream));
      after_from_port = park_after & (port_stream == STREAM_W'(stream));
      takes_link      = return_linked & (lands_after[stream]
                      | (return_next[stream] & !hand_over[stream] & !after_known[stream]));
      if (!rst_n) begin
        head_ready[stream]     <= 1'b0;
        head_addressed[stream] <= 1'b0;
        next_known[stream]     <= 1'b0;
        next_ready[stream]     <= 1'b0;
        after_known[stream]    <= 1'b0;
      end else begin
        if (from_port) begin
          head_ready[stream]     <= 1'b1;
          head_addressed[stream] <= takes_over;
        end else if (hand_over[stream]) begin
          head_ready[stream]     <= 1'b1;
          head_addressed[stream] <= 1'b1;
        end else if (finish[stream]) begin
          head_ready[stream] <= 1'b0;
        end

        if (next_from_port) begin
          next_known[stream] <= 1'b1;
          next_ready[stream] <= 1'b1;
        end else if (hand_over[stream]) begin
          next_known[stream] <= after_known[stream];
          next_ready[stream] <= lands_after[stream];
        end else if (lands_next[stream]) begin
          next_ready[stream] <= 1'b1;
        end

        if (after_from_port | takes_link) begin
          after_known[stream] <= 1'b1;
        end else if (hand_over[stream]) begin
          after_known[stream] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic takes_link;
      takes_link = return_linked & (lands_after[stream]
                 | (return_next[stream] & !hand_over[stream] & !after_known[stream]));

      if ((park_head | takes_over) & (port_stream == STREAM_W'(stream))) begin
        head_parked[stream] <= allocate_parked;
      end else if (hand_over[stream]) begin
        head_parked[stream] <= next_parked[stream];
      end

      if (park_next & (port_stream == STREAM_W'(stream))) begin
        next_primary[stream] <= allocate_primary;
        next_parked[stream]  <= allocate_parked;
      end else if (hand_over[stream]) begin
        next_primary[stream] <= after_primary[stream];
        next_parked[stream]  <= after_parked[stream];
      end

      if (park_after & (port_stream == STREAM_W'(stream))) begin
        after_primary[stream] <= allocate_primary;
        after_parked[stream]  <= allocate_parked;
      end else if (takes_link) begin
        after_primary[stream] <= return_link;
        after_parked[stream]  <= return_link_parked;
      end
    end
  end

  // Cut state of the head and the next. A cut moves only the head's low
  // line bits and its count, so the page has a gate of its own.
  //
  // Each gate opens on registered state in every cycle in which its
  // registers may load, and the cut decision selects load or hold in the
  // data path. The gates are clocked about 200 ps ahead of their registers,
  // too early for a decision that passes through the credit check.
  logic [LINE_ADDRESS_W-1:0] table_line;
  logic [6:0]                table_remaining;

  assign table_line      = read_data[PARKED_LINE_LSB +: LINE_ADDRESS_W];
  assign table_remaining = 7'(read_data[PARKED_REMAINING_LSB +: PARKED_REMAINING_W]) + 7'd1;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_head
    logic                      from_port;
    logic                      from_next;
    logic                      from_cut;
    logic                      next_port;
    logic                      next_table;
    logic                      next_return;
    logic                      port_here;
    logic                      pick_here;
    logic                      hand_over_early;
    logic                      page_open;
    logic                      cut_open;
    logic                      next_open;
    logic                      page_clock;
    logic                      cut_clock;
    logic                      next_clock;
    logic [LINE_ADDRESS_W-7:0] page_in;
    logic [LINE_ADDRESS_W-7:0] page_q;
    logic [5:0]                low_q;
    logic [6:0]                remaining_q;
    logic [LINE_ADDRESS_W-1:0] next_line_q;
    logic [6:0]                next_remaining_q;

    assign from_port  = (park_head | takes_over) & (port_stream == STREAM_W'(stream));
    assign from_next  = hand_over[stream];
    assign from_cut   = resume_stage & (pick_stream == STREAM_W'(stream));
    assign next_port  = park_next & (port_stream == STREAM_W'(stream));
    assign next_table = lands_next[stream] | lands_after[stream];

    // Gate enables from registers
    assign port_here       = port_valid & (port_stream == STREAM_W'(stream));
    assign pick_here       = pick_valid & (pick_stream == STREAM_W'(stream));
    assign hand_over_early = next_ready[stream] & (!head_ready[stream] | pick_here);
    assign page_open       = (port_here & !parked_many[stream]) | hand_over_early;
    assign cut_open        = port_here | pick_here | hand_over_early;
    assign next_return     = return_valid & (return_stream == STREAM_W'(stream));
    assign next_open       = (port_here & parked_any[stream]) | next_return;

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (page_open),
      .test_enable (scan_en),
      .gated_clk   (page_clock)
    );

    clock_gate u_cut_gate (
      .clk         (clk),
      .enable      (cut_open),
      .test_enable (scan_en),
      .gated_clk   (cut_clock)
    );

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_open),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    // A head taken from the port has no ready next, so the page source is
    // chosen by a register and only the load waits for the cut
    assign page_in = next_ready[stream] ? next_line_q[LINE_ADDRESS_W-1:6] : port_line[LINE_ADDRESS_W-1:6];

    always_ff @(posedge page_clock) begin
      if (from_port | from_next) begin
        page_q <= page_in;
      end
    end

    always_ff @(posedge cut_clock) begin
      if (from_port) begin
        low_q       <= port_after[5:0];
        remaining_q <= port_remaining_after;
      end else if (from_next) begin
        low_q       <= next_line_q[5:0];
        remaining_q <= next_remaining_q;
      end else if (from_cut) begin
        low_q       <= resume_low_after;
        remaining_q <= resume_remaining_after;
      end
    end

    always_ff @(posedge next_clock) begin
      if (next_port) begin
        next_line_q      <= port_line;
        next_remaining_q <= port_lines;
      end else if (next_table) begin
        next_line_q      <= table_line;
        next_remaining_q <= table_remaining;
      end
    end

    assign head_line[stream]      = {page_q, low_q};
    assign head_remaining[stream] = remaining_q;
    assign next_line[stream]      = next_line_q;
    assign next_remaining[stream] = next_remaining_q;

    // Gate enables cover every load
    always @(posedge clk) begin
      if (checks_enable) begin
        assert (!((from_port | from_next) & !page_open));
        assert (!((from_port | from_next | from_cut) & !cut_open));
        assert (!((next_port | next_table) & !next_open));
        assert (!(from_port & next_ready[stream]));
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Room of the offered request's stream under the limit of its handshake
  // cycle. The flags of the next cycle may already follow a lowered limit.
  logic [STREAM_W-1:0] offered_stream;
  logic                offered_room;
  logic                admitted_room;

  assign offered_stream = stream_of(rp_req_hdr);
  assign offered_room   = (port_valid & (port_stream == offered_stream)) ? limit_allow_two[offered_stream]
                                                                         : limit_allow[offered_stream];

  always_ff @(posedge clk) begin
    admitted_room <= offered_room;
  end

  always @(posedge clk) begin
    if (checks_enable) begin
      // the parked flags follow the counts
      for (int stream = 0; stream < STREAMS; stream++) begin
        assert (parked_any[stream] == (parked_count[stream] != 8'd0));
      end
      // a head belongs to a parked stream, and a picked head is ready
      assert ((head_ready & ~parked_any) == '0);
      assert (!resume_stage | head_ready[pick_stream]);
      // a head finishes only with the request behind it known
      assert (!(resume_done & parked_many[pick_stream] & !next_known[pick_stream]));
      // every parked request behind the head is known up to the next, and
      // an after only behind a next
      for (int stream = 0; stream < STREAMS; stream++) begin
        assert (!((parked_count[stream] > 8'(head_ready[stream])) & !next_known[stream]));
        assert (!(next_known[stream] & (parked_count[stream] == 8'(head_ready[stream]))));
        assert (!(after_known[stream] & !next_known[stream]));
        assert (!(after_known[stream] & (parked_count[stream] < 8'(head_ready[stream]) + 8'd2)));
      end
      // the finish agrees with the count of lines cut
      assert (!port_stage | (port_done == (port_remaining_after == 7'd0)));
      assert (!resume_stage | (resume_done == (resume_remaining_after == 7'd0)));
      // a table read returns in the cycle after its grant
      assert (read_valid == return_valid);
      // a returning read belongs to one request of its stream
      assert (!(return_valid & return_next[return_stream] & return_after[return_stream]));
      // only a request that parks behind another takes an address entry
      assert (!enters | (parked_write == (port_parks & !park_head)));
      // a head that lost the stage is cut in the next cycle
      assert (!(resume_first & !resume_stage));
      // a request in the port register enters at once
      assert (!(port_valid & !allocate_ready));
      assert (!(port_valid & !admitted_room));
      // parked count overflow
      assert (!(port_parks & (parked_count[port_stream] == 8'hff)));
    end
  end

endmodule
