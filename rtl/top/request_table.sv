// ============================================================================
// request_table.sv: request entries, free list and stream links
// ============================================================================

module request_table
  import rsc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 checks_enable,
  input  logic                 scan_en,

  // Allocation of a primary and an address entry, one in each half
  output logic                 allocate_ready,
  output logic [ENTRY_W-1:0]   allocate_primary,
  output logic [ENTRY_W-1:0]   allocate_parked,
  input  logic                 allocate,
  input  logic                 alternate_high,
  input  logic                 address_kept,
  output logic                 space_one,
  output logic                 space_two,

  // Frees: address entry on 0, primary entry on 1
  input  logic [1:0]           free_valid,
  input  logic [1:0][ENTRY_W-1:0] free_entry,

  // Writes, at most one to each half in a cycle
  input  logic [1:0]           write_valid,
  input  logic [1:0][ENTRY_W-1:0] write_entry,
  input  logic [1:0][63:0]     write_data,

  // Stream links
  input  logic                 link_write,
  input  logic [ENTRY_W-1:0]   link_entry,
  input  logic [ENTRY_W-1:0]   link_value,
  input  logic [7:0]           link_fields,

  // Reads: clients 0 and 1 read the macros, client 0 first. Clients 1 and
  // 2 read the links, client 1 first.
  input  logic [2:0]           read_request,
  input  logic [2:0][ENTRY_W-1:0] read_entry,
  output logic [2:0]           read_grant,
  output logic [2:0]           read_valid,
  output logic [1:0][63:0]     read_data,
  output logic [ENTRY_W-1:0]   read_link,
  output logic [7:0]           read_fields
);

  localparam int HALF = TABLE_ENTRIES / 2;

  // One-hot entry select from two predecoded nibbles
  function automatic logic [TABLE_ENTRIES-1:0] decode(input logic [ENTRY_W-1:0] entry);
    logic [15:0]              low;
    logic [15:0]              high;
    logic [TABLE_ENTRIES-1:0] one_hot;
    for (int value = 0; value < 16; value++) begin
      low[value]  = entry[3:0] == 4'(value);
      high[value] = entry[7:4] == 4'(value);
    end
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      one_hot[index] = high[index / 16] & low[index % 16];
    end
    return one_hot;
  endfunction

  // ==========================================================================
  // Read arbitration
  // ==========================================================================

  logic [1:0] wants_high;
  logic       low_taken;
  logic       high_taken;

  always_comb begin
    for (int client = 0; client < 2; client++) begin
      wants_high[client] = read_entry[client][ENTRY_W-1];
    end
  end

  // Clients 1 and 2 share the link read. Client 2 waits whenever client 1
  // requests, even when client 1 loses its half to client 0, so that the
  // link address is selected by client 1's request register and not by its
  // grant. Run R38's sign-off missed setup by 53.9 ps from that register
  // through the grant into read_link[0].
  assign read_grant[0] = read_request[0];
  assign low_taken     = read_request[0] & !wants_high[0];
  assign high_taken    = read_request[0] & wants_high[0];
  assign read_grant[1] = read_request[1] & (wants_high[1] ? !high_taken : !low_taken);
  assign read_grant[2] = read_request[2] & !read_request[1];

  logic                 low_read;
  logic                 high_read;
  logic [TABLE_ROW_W-1:0] low_row;
  logic [TABLE_ROW_W-1:0] high_row;

  always_comb begin
    low_read  = 1'b0;
    high_read = 1'b0;
    low_row   = '0;
    high_row  = '0;
    for (int client = 1; client >= 0; client--) begin
      if (read_grant[client] & !wants_high[client]) begin
        low_read = 1'b1;
        low_row  = read_entry[client][TABLE_ROW_W-1:0];
      end
      if (read_grant[client] & wants_high[client]) begin
        high_read = 1'b1;
        high_row  = read_entry[client][TABLE_ROW_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic                 low_write;
  logic                 high_write;
  logic [TABLE_ROW_W-1:0] low_write_row;
  logic [TABLE_ROW_W-1:0] high_write_row;
  logic [63:0]          low_write_data;
  logic [63:0]          high_write_data;
  logic [63:0]          low_read_data;
  logic [63:0]          high_read_data;

  always_comb begin
    low_write       = 1'b0;
    high_write      = 1'b0;
    low_write_row   = write_entry[0][TABLE_ROW_W-1:0];
    high_write_row  = write_entry[0][TABLE_ROW_W-1:0];
    low_write_data  = write_data[0];
    high_write_data = write_data[0];
    for (int port = 1; port >= 0; port--) begin
      if (write_valid[port] & !write_entry[port][ENTRY_W-1]) begin
        low_write      = 1'b1;
        low_write_row  = write_entry[port][TABLE_ROW_W-1:0];
        low_write_data = write_data[port];
      end
      if (write_valid[port] & write_entry[port][ENTRY_W-1]) begin
        high_write      = 1'b1;
        high_write_row  = write_entry[port][TABLE_ROW_W-1:0];
        high_write_data = write_data[port];
      end
    end
  end

  regfile_128x64 u_low_half (
    .clk           (clk),
    .read_enable   (low_read),
    .read_address  (low_row),
    .read_data     (low_read_data),
    .write_enable  (low_write),
    .write_address (low_write_row),
    .write_data    (low_write_data)
  );

  regfile_128x64 u_high_half (
    .clk           (clk),
    .read_enable   (high_read),
    .read_address  (high_row),
    .read_data     (high_read_data),
    .write_enable  (high_write),
    .write_address (high_write_row),
    .write_data    (high_write_data)
  );

  // Read return
  logic [1:0] read_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_high_q <= wants_high;
  end

  always_comb begin
    for (int client = 0; client < 2; client++) begin
      read_data[client] = read_high_q[client] ? high_read_data : low_read_data;
    end
  end

  // ==========================================================================
  // Stream links
  // ==========================================================================

  // One 8-bit link per entry in flip-flops: a primary entry links to the
  // next request of its stream. The macros have no write mask, so the link
  // could not be added to an entry written earlier.
  //
  // Each link also carries eight bits of fields of the request that it
  // points to, for the scoreboard's load of that request.
  //
  // A link is written one cycle late from a register, so each entry's gate
  // opens on a decode of registers. The gates are clocked about 200 ps ahead
  // of their registers, too early for the stream's tail lookup. A read in
  // the cycle of the delayed write takes the link from that register.
  logic                     link_pending;
  logic [ENTRY_W-1:0]       link_pending_entry;
  logic [ENTRY_W-1:0]       link_pending_value;
  logic [7:0]               link_pending_fields;
  logic [ENTRY_W-1:0]       link_q [TABLE_ENTRIES];
  logic [7:0]               link_fields_q [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0] link_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= link_write;
    end
  end

  always_ff @(posedge clk) begin
    if (link_write) begin
      link_pending_entry  <= link_entry;
      link_pending_value  <= link_value;
      link_pending_fields <= link_fields;
    end
  end

  assign link_select = decode(link_pending_entry) & {TABLE_ENTRIES{link_pending}};

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_link
    logic               link_clock;
    logic [ENTRY_W-1:0] link_value_q;
    logic [7:0]         link_fields_entry_q;

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_value_q        <= link_pending_value;
      link_fields_entry_q <= link_pending_fields;
    end

    assign link_q[entry]        = link_value_q;
    assign link_fields_q[entry] = link_fields_entry_q;
  end

  logic [ENTRY_W-1:0] link_address;
  logic               link_bypass;

  assign link_address = read_request[1] ? read_entry[1] : read_entry[2];
  assign link_bypass  = link_pending & (link_pending_entry == link_address);

  always_ff @(posedge clk) begin
    read_link   <= link_bypass ? link_pending_value : link_q[link_address];
    read_fields <= link_bypass ? link_pending_fields : link_fields_q[link_address];
  end

  // ==========================================================================
  // Free list
  // ==========================================================================

  // A bitmap per half, and one registered candidate per half taken out of
  // the bitmap, so an allocation pops two entries without a search.
  logic [HALF-1:0]        low_map;
  logic [HALF-1:0]        high_map;
  logic [HALF-1:0]        low_first;
  logic [HALF-1:0]        high_first;
  logic [TABLE_ROW_W-1:0] low_first_row;
  logic [TABLE_ROW_W-1:0] high_first_row;
  logic                   low_candidate_valid;
  logic                   high_candidate_valid;
  logic [TABLE_ROW_W-1:0] low_candidate;
  logic [TABLE_ROW_W-1:0] high_candidate;
  logic                   low_refill;
  logic                   high_refill;
  logic [HALF-1:0]        low_push;
  logic [HALF-1:0]        high_push;
  logic [7:0]             low_count;
  logic [7:0]             high_count;

  // Two-level search: the first group of eight with a free entry, then the
  // first free entry in it
  localparam int GROUPS = HALF / 8;

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] any);
    logic [GROUPS-1:0] covered;
    covered = any;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      covered = covered | (covered << step);
    end
    return any & ~(covered << 1);
  endfunction

  function automatic logic [7:0] first_bit(input logic [7:0] bits);
    logic [7:0] covered;
    covered = bits;
    for (int step = 1; step < 8; step = step * 2) begin
      covered = covered | (covered << step);
    end
    return bits & ~(covered << 1);
  endfunction

  // Returns the row of the first free entry above its one-hot mask
  function automatic logic [TABLE_ROW_W+HALF-1:0] first_set(input logic [HALF-1:0] map);
    logic [GROUPS-1:0]      any;
    logic [GROUPS-1:0]      group;
    logic [7:0]             bits;
    logic [7:0]             local_bit;
    logic [HALF-1:0]        one_hot;
    logic [TABLE_ROW_W-4:0] group_index;
    logic [2:0]             local_index;
    for (int index = 0; index < GROUPS; index++) begin
      any[index] = |map[8*index +: 8];
    end
    group = first_group(any);
    bits  = '0;
    for (int index = 0; index < GROUPS; index++) begin
      bits = bits | (map[8*index +: 8] & {8{group[index]}});
    end
    local_bit = first_bit(bits);
    for (int index = 0; index < HALF; index++) begin
      one_hot[index] = group[index / 8] & local_bit[index % 8];
    end
    group_index = '0;
    for (int index = 0; index < GROUPS; index++) begin
      group_index = group_index | ({(TABLE_ROW_W-3){group[index]}} & (TABLE_ROW_W-3)'(index));
    end
    local_index = '0;
    for (int index = 0; index < 8; index++) begin
      local_index = local_index | ({3{local_bit[index]}} & 3'(index));
    end
    return {group_index, local_index, one_hot};
  endfunction

  assign {low_first_row, low_first}   = first_set(low_map);
  assign {high_first_row, high_first} = first_set(high_map);
  assign low_refill     = (!low_candidate_valid | allocate) & (|low_map);
  assign high_refill    = (!high_candidate_valid | allocate) & (|high_map);

  logic [TABLE_ENTRIES-1:0] push;

  assign push      = (decode(free_entry[0]) & {TABLE_ENTRIES{free_valid[0]}})
                   | (decode(free_entry[1]) & {TABLE_ENTRIES{free_valid[1]}});
  assign low_push  = push[HALF-1:0];
  assign high_push = push[TABLE_ENTRIES-1:HALF];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_map              <= '1;
      high_map             <= '1;
      low_candidate_valid  <= 1'b0;
      high_candidate_valid <= 1'b0;
    end else begin
      low_map  <= (low_map & ~(low_first & {HALF{low_refill}})) | low_push;
      high_map <= (high_map & ~(high_first & {HALF{high_refill}})) | high_push;
      if (low_refill) begin
        low_candidate_valid <= 1'b1;
      end else if (allocate) begin
        low_candidate_valid <= 1'b0;
      end
      if (high_refill) begin
        high_candidate_valid <= 1'b1;
      end else if (allocate) begin
        high_candidate_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (low_refill) begin
      low_candidate <= low_first_row;
    end
    if (high_refill) begin
      high_candidate <= high_first_row;
    end
  end

  // Free entries per half, candidates included
  logic [1:0] low_frees;
  logic [1:0] high_frees;

  always_comb begin
    low_frees  = '0;
    high_frees = '0;
    for (int port = 0; port < 2; port++) begin
      low_frees  = low_frees + 2'(free_valid[port] & !free_entry[port][ENTRY_W-1]);
      high_frees = high_frees + 2'(free_valid[port] & free_entry[port][ENTRY_W-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count  <= 8'(HALF);
      high_count <= 8'(HALF);
    end else begin
      low_count  <= low_count + 8'(low_frees) - 8'(allocate);
      high_count <= high_count + 8'(high_frees) - 8'(allocate);
    end
  end

  // Primary entries go to the half that holds fewer entries past the cut:
  // primaries, and the address entries of parked requests. A new request
  // is counted as cut at once, and its address entry is added in the next
  // cycle if it parked. On a tie each stream alternates, so that the
  // entries that one stream frees in order come from both halves.
  logic [8:0] held_excess;
  logic [8:0] excess_next;
  logic       balance_tie;
  logic       balance_high;
  logic       primary_high;
  logic       allocated_q;
  logic       parked_high_q;
  logic       address_release;

  assign primary_high    = balance_tie ? alternate_high : balance_high;
  assign address_release = free_valid[0] & !(allocated_q & !address_kept);
  assign excess_next     = held_excess
                         + 9'(allocate & !primary_high)
                         - 9'(allocate & primary_high)
                         + 9'(address_kept & !parked_high_q)
                         - 9'(address_kept & parked_high_q)
                         - 9'(address_release & !free_entry[0][ENTRY_W-1])
                         + 9'(address_release & free_entry[0][ENTRY_W-1])
                         - 9'(free_valid[1] & !free_entry[1][ENTRY_W-1])
                         + 9'(free_valid[1] & free_entry[1][ENTRY_W-1]);

  // Held entries of the low half less those of the high half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_excess  <= '0;
      balance_tie  <= 1'b1;
      balance_high <= 1'b0;
      allocated_q  <= 1'b0;
    end else begin
      held_excess  <= excess_next;
      balance_tie  <= excess_next == 9'd0;
      balance_high <= !excess_next[8] & (excess_next != 9'd0);
      allocated_q  <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      parked_high_q <= !primary_high;
    end
  end

  assign allocate_ready   = low_candidate_valid & high_candidate_valid;

  // Room for one more request, and for one more behind an allocation in
  // this cycle. The counts include the candidates, so a request taken at
  // rp_req finds both candidates in place when it enters.
  assign space_one        = (low_count != 8'd0) & (high_count != 8'd0);
  assign space_two        = (low_count[7:1] != 7'd0) & (high_count[7:1] != 7'd0);
  assign allocate_primary = primary_high ? {1'b1, high_candidate} : {1'b0, low_candidate};
  assign allocate_parked  = primary_high ? {1'b0, low_candidate} : {1'b1, high_candidate};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_enable) begin
      // two writes to one half
      assert (!(write_valid[0] & write_valid[1] & (write_entry[0][ENTRY_W-1] == write_entry[1][ENTRY_W-1])));
      // allocation without both candidates
      assert (!(allocate & !allocate_ready));
      // the link read follows the granted client
      assert (!(read_grant[2] & read_request[1]));
      // free of an entry that is already free
      assert ((low_push & (low_map | ({HALF{low_candidate_valid}} & (HALF'(1) << low_candidate)))) == '0);
      assert ((high_push & (high_map | ({HALF{high_candidate_valid}} & (HALF'(1) << high_candidate)))) == '0);
    end
  end

endmodule
