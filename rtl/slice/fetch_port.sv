// ============================================================================
// fetch_port.sv: line allocation, stream lists and fabric requests
// ============================================================================

module fetch_port #(
  parameter int SLICE_STREAMS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_enable,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,

  input  logic [3:0]  cmd_fetch_valid,
  input  logic [4:0]  cmd_fetch_stream,
  input  logic [57:0] cmd_fetch_line,

  output logic        alloc_valid,
  output logic [4:0]  alloc_stream,
  output logic [6:0]  alloc_line,

  input  logic        release_valid,
  input  logic [4:0]  release_stream,
  output logic [6:0]  release_line,

  input  logic [6:0]  walk_line,
  output logic [6:0]  walk_next_line,
  output logic        walk_has_next,

  output logic        fab_req_valid,
  output logic [57:0] fab_req_addr,
  output logic [6:0]  fab_req_tag,
  input  logic        fab_req_credit,
  output logic        fab_active,
  output logic        slot_freed
);

  localparam int LINES        = 128;
  localparam int QUEUE_DEPTH  = 8;
  localparam int CREDIT_LIMIT = 63;

  // One-hot line select from two predecoded fields; the enable joins the
  // smaller field to keep its fan-out low
  function automatic logic [LINES-1:0] decode_line(input logic [6:0] line, input logic enable);
    logic [7:0]       low;
    logic [15:0]      high;
    logic [LINES-1:0] result;

    for (int value = 0; value < 8; value++) begin
      low[value] = enable & (line[2:0] == 3'(value));
    end
    for (int value = 0; value < 16; value++) begin
      high[value] = line[6:3] == 4'(value);
    end
    for (int index = 0; index < LINES; index++) begin
      result[index] = high[index / 8] & low[index % 8];
    end
    return result;
  endfunction

  // One-hot stream select, built the same way
  function automatic logic [SLICE_STREAMS-1:0] decode_stream(input logic [4:0] stream, input logic enable);
    logic [3:0]               low;
    logic [7:0]               high;
    logic [SLICE_STREAMS-1:0] result;

    for (int value = 0; value < 4; value++) begin
      low[value] = enable & (stream[1:0] == 2'(value));
    end
    for (int value = 0; value < 8; value++) begin
      high[value] = stream[4:2] == 3'(value);
    end
    for (int index = 0; index < SLICE_STREAMS; index++) begin
      result[index] = high[index / 4] & low[index % 4];
    end
    return result;
  endfunction

  // Bit i is set when all bits below i are set
  function automatic logic [55:0] all_below(input logic [54:0] bits);
    logic [55:0] result;

    result = {bits, 1'b1};
    for (int shift = 1; shift < 56; shift = shift * 2) begin
      result = result & ((result << shift) | ((56'd1 << shift) - 56'd1));
    end
    return result;
  endfunction

  // ==========================================================================
  // Command capture
  // ==========================================================================

  logic [3:0]  fetch_valid_q;
  logic [4:0]  fetch_stream_q;
  logic [57:0] fetch_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= '0;
    end else begin
      fetch_valid_q <= cmd_fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_stream_q <= cmd_fetch_stream;
    fetch_line_q   <= cmd_fetch_line;
  end

  // Own line address
  // Slices below the first line's position take their line from the next
  // group of four. The increment uses a prefix AND to keep the carry short.
  logic        line_wraps;
  logic [55:0] carry_in;
  logic [55:0] line_group;
  logic [57:0] line_address;

  assign line_wraps   = slice_id < fetch_line_q[1:0];
  assign carry_in     = all_below(fetch_line_q[56:2]);
  assign line_group   = fetch_line_q[57:2] ^ ({56{line_wraps}} & carry_in);
  assign line_address = {line_group, slice_id};

  // ==========================================================================
  // Free lines
  // ==========================================================================

  // Lines not used since reset come from a counter, released lines from a
  // list linked through the same next-line pointers as the stream lists
  logic [6:0]       next_line [LINES];
  logic [LINES-1:0] has_next;
  logic [LINES-1:0] free_head_select;
  logic [6:0]       free_head;
  logic [6:0]       free_tail;
  logic [7:0]       free_count;
  logic [7:0]       fresh_count;
  logic             free_list_used;
  logic             free_pop;
  logic             free_list_drains;

  assign free_head_select = decode_line(free_head, 1'b1);
  assign alloc_valid      = fetch_valid_q[slice_id];
  assign alloc_stream     = fetch_stream_q;
  assign free_list_used   = free_count != 8'd0;
  assign alloc_line       = free_list_used ? free_head : fresh_count[6:0];
  assign free_pop         = alloc_valid & free_list_used;
  assign free_list_drains = (free_count == 8'd0) | (free_pop & (free_count == 8'd1));

  // Pointer lookups are one-hot selects, which keeps the index fan-out small
  logic [6:0] free_next_line;

  always_comb begin
    free_next_line = '0;
    for (int line = 0; line < LINES; line++) begin
      free_next_line = free_next_line | ({7{free_head_select[line]}} & next_line[line]);
    end
  end

  // A released line joins the free list one cycle after its release, which
  // keeps the release path off the 128 pointer entries
  logic       freed_valid;
  logic [6:0] freed_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_line <= release_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count  <= '0;
      fresh_count <= '0;
    end else begin
      free_count <= free_count + 8'(freed_valid) - 8'(free_pop);
      if (alloc_valid & !free_list_used) begin
        fresh_count <= fresh_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (freed_valid & free_list_drains) begin
      free_head <= freed_line;
    end else if (free_pop) begin
      free_head <= free_next_line;
    end
    if (freed_valid) begin
      free_tail <= freed_line;
    end
  end

  // ==========================================================================
  // Stream lists
  // ==========================================================================

  // Each list keeps its head and the line after it, so a release needs no
  // pointer lookup. After a release the new head's successor is looked up
  // in the next cycle (the refresh), and a second release of that stream in
  // that cycle takes the successor from the lookup.
  logic [6:0]               list_head   [SLICE_STREAMS];
  logic [6:0]               list_second [SLICE_STREAMS];
  logic [6:0]               list_tail   [SLICE_STREAMS];
  logic [SLICE_STREAMS-1:0] list_valid;
  logic [SLICE_STREAMS-1:0] second_valid;
  logic [SLICE_STREAMS-1:0] alloc_select;
  logic [SLICE_STREAMS-1:0] release_select;
  logic [SLICE_STREAMS-1:0] refresh_select;
  logic [6:0]               refresh_line;
  logic [6:0]               refresh_next_line;
  logic                     refresh_has_next;
  logic                     release_refreshing;
  logic                     release_appending;
  logic                     popped_second_valid;
  logic [6:0]               popped_second;
  logic [6:0]               new_head;
  logic                     list_remains;
  logic [6:0]               append_tail;
  logic                     append_link;
  logic [LINES-1:0]         refresh_line_select;
  logic [6:0]               release_second;
  logic                     release_second_valid;

  assign alloc_select   = decode_stream(alloc_stream, alloc_valid);
  assign release_select = decode_stream(release_stream, release_valid);

  // Successor of the head released in the previous cycle
  assign refresh_line_select = decode_line(refresh_line, 1'b1);
  assign refresh_has_next    = |(refresh_line_select & has_next);

  always_comb begin
    refresh_next_line = '0;
    for (int line = 0; line < LINES; line++) begin
      refresh_next_line = refresh_next_line | ({7{refresh_line_select[line]}} & next_line[line]);
    end
  end

  // Released stream and allocating stream
  always_comb begin
    release_line   = '0;
    release_second = '0;
    append_tail    = '0;
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      release_line   = release_line | ({7{release_select[stream]}} & list_head[stream]);
      release_second = release_second | ({7{release_select[stream]}} & list_second[stream]);
      append_tail    = append_tail | ({7{alloc_select[stream]}} & list_tail[stream]);
    end
  end

  assign release_second_valid = |(release_select & second_valid);
  assign release_refreshing   = |(release_select & refresh_select);
  assign release_appending    = |(release_select & alloc_select);
  assign popped_second_valid  = release_refreshing ? refresh_has_next : release_second_valid;
  assign popped_second        = release_refreshing ? refresh_next_line : release_second;
  assign new_head             = popped_second_valid ? popped_second : alloc_line;
  assign list_remains         = popped_second_valid | release_appending;
  assign append_link          = |(alloc_select & list_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid     <= '0;
      second_valid   <= '0;
      refresh_select <= '0;
    end else begin
      refresh_select <= release_select & {SLICE_STREAMS{list_remains}};
      for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
        if (release_select[stream]) begin
          list_valid[stream] <= list_remains;
        end else if (alloc_select[stream]) begin
          list_valid[stream] <= 1'b1;
        end
        if (release_select[stream]) begin
          second_valid[stream] <= 1'b0;
        end else if (refresh_select[stream]) begin
          second_valid[stream] <= refresh_has_next | alloc_select[stream];
        end else if (alloc_select[stream]) begin
          second_valid[stream] <= list_valid[stream];
        end
      end
    end
  end

  // List pointers
  always_ff @(posedge clk) begin
    refresh_line <= new_head;
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      if (release_select[stream]) begin
        list_head[stream] <= new_head;
      end else if (alloc_select[stream] & !list_valid[stream]) begin
        list_head[stream] <= alloc_line;
      end
      if (refresh_select[stream] & !release_select[stream]) begin
        list_second[stream] <= refresh_has_next ? refresh_next_line : alloc_line;
      end else if (alloc_select[stream] & !second_valid[stream]) begin
        list_second[stream] <= alloc_line;
      end
      if (alloc_select[stream]) begin
        list_tail[stream] <= alloc_line;
      end
    end
  end

  // ==========================================================================
  // Next-line pointers
  // ==========================================================================

  // Links are written from a stream tail and from the free tail, never the same line
  logic [LINES-1:0] append_select;
  logic [LINES-1:0] free_link_select;
  logic [LINES-1:0] new_line_select;

  assign append_select    = decode_line(append_tail, append_link);
  assign free_link_select = decode_line(free_tail, freed_valid & !free_list_drains);
  assign new_line_select  = decode_line(alloc_line, alloc_valid);

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (append_select[line]) begin
        next_line[line] <= alloc_line;
      end else if (free_link_select[line]) begin
        next_line[line] <= freed_line;
      end
      if (append_select[line]) begin
        has_next[line] <= 1'b1;
      end else if (new_line_select[line]) begin
        has_next[line] <= 1'b0;
      end
    end
  end

  // Successor lookup for the arrival walk
  logic [LINES-1:0] walk_line_select;

  assign walk_line_select = decode_line(walk_line, 1'b1);
  assign walk_has_next    = |(walk_line_select & has_next);

  always_comb begin
    walk_next_line = '0;
    for (int line = 0; line < LINES; line++) begin
      walk_next_line = walk_next_line | ({7{walk_line_select[line]}} & next_line[line]);
    end
  end

  // ==========================================================================
  // Fabric request queue
  // ==========================================================================

  logic [57:0] queue_address [QUEUE_DEPTH];
  logic [6:0]  queue_tag     [QUEUE_DEPTH];
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;
  logic [5:0]  credit_count;
  logic        credit_return;
  logic        send;
  logic [57:0] send_address;
  logic [6:0]  send_tag;

  // An allocation meeting an empty queue goes straight to the port
  assign queue_empty  = queue_count == 4'd0;
  assign send         = (credit_count != 6'd0) & (!queue_empty | alloc_valid);
  assign queue_pop    = send & !queue_empty;
  assign queue_push   = alloc_valid & !(send & queue_empty);
  assign send_address = queue_empty ? line_address : queue_address[queue_read_pointer];
  assign send_tag     = queue_empty ? alloc_line : queue_tag[queue_read_pointer];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic        entry_clock;
    logic [57:0] address_q;
    logic [6:0]  tag_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address_q <= line_address;
      tag_q     <= alloc_line;
    end

    assign queue_address[entry] = address_q;
    assign queue_tag[entry]     = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count         <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
    end else begin
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Fabric port
  // ==========================================================================

  // The mesh stop returns credits only after fab_active rises, so the count starts at zero
  logic active_delay;
  logic request_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_delay  <= 1'b0;
      fab_active    <= 1'b0;
      credit_return <= 1'b0;
      credit_count  <= '0;
      fab_req_valid <= 1'b0;
    end else begin
      active_delay  <= 1'b1;
      fab_active    <= active_delay;
      credit_return <= fab_req_credit & fab_active;
      credit_count  <= credit_count + 6'(credit_return) - 6'(send);
      fab_req_valid <= send;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    fab_req_addr <= send_address;
    fab_req_tag  <= send_tag;
  end

  // A queue slot is free again once its request is on the port
  assign slot_freed = fab_req_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_enable) begin
      // allocation from an empty free list
      assert (!(alloc_valid & !free_list_used & fresh_count[7]));
      // fetch command lost to a full request queue
      assert (!(queue_push & !queue_pop & (queue_count == 4'(QUEUE_DEPTH))));
      // release of a stream without a line in this slice
      assert (!(release_valid & !list_valid[release_stream]));
      // more credits than the counter holds
      assert (!(credit_return & !send & (credit_count == 6'(CREDIT_LIMIT))));
    end
  end

endmodule
