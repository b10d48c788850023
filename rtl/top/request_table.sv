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

  // Allocation of a primary entry, and of an address entry for a request
  // that parks behind another
  output logic                 allocate_ready,
  output logic [ENTRY_W-1:0]   allocate_primary,
  output logic [ENTRY_W-1:0]   allocate_parked,
  input  logic                 allocate,
  input  logic                 allocate_address,
  input  logic                 alternate_high,
  output logic                 space_one,
  output logic                 space_two,
  output logic                 half_full,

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
  input  logic [ENTRY_W-1:0]   link_parked,
  input  logic [7:0]           link_fields,

  // Reads: clients 0 and 1 read the macros, client 0 first. Clients 1 and
  // 2 read the links, each on a read port of its own.
  input  logic [2:0]           read_request,
  input  logic [2:0][ENTRY_W-1:0] read_entry,
  input  logic [ENTRY_W-1:0]   read_link_entry,
  output logic [2:0]           read_grant,
  output logic [2:0]           read_valid,
  output logic [1:0][63:0]     read_data,
  output logic [ENTRY_W-1:0]   read_link,
  output logic [7:0]           read_fields,
  output logic [ENTRY_W-1:0]   grant_link,
  output logic [ENTRY_W-1:0]   grant_link_parked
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

  assign read_grant[0] = read_request[0];
  assign low_taken     = read_request[0] & !wants_high[0];
  assign high_taken    = read_request[0] & wants_high[0];
  assign read_grant[1] = read_request[1] & (wants_high[1] ? !high_taken : !low_taken);
  assign read_grant[2] = read_request[2];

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

  // A request whose two entries lie in one half writes its address entry
  // first and its primary entry one cycle later, from a register. No
  // request enters in the cycle after such an allocation, so that cycle has
  // no other write.
  logic                 write_clash;
  logic                 delayed_valid;
  logic [ENTRY_W-1:0]   delayed_entry;
  logic [63:0]          delayed_data;
  logic [2:0]           source_valid;
  logic [2:0][ENTRY_W-1:0] source_entry;
  logic [2:0][63:0]     source_data;

  assign write_clash = write_valid[0] & write_valid[1]
                     & (write_entry[0][ENTRY_W-1] == write_entry[1][ENTRY_W-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= write_clash;
    end
  end

  always_ff @(posedge clk) begin
    if (write_clash) begin
      delayed_entry <= write_entry[0];
      delayed_data  <= write_data[0];
    end
  end

  assign source_valid = {delayed_valid, write_valid[1], write_valid[0] & !write_clash};
  assign source_entry = {delayed_entry, write_entry[1], write_entry[0]};
  assign source_data  = {delayed_data, write_data[1], write_data[0]};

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
    low_write_row   = source_entry[0][TABLE_ROW_W-1:0];
    high_write_row  = source_entry[0][TABLE_ROW_W-1:0];
    low_write_data  = source_data[0];
    high_write_data = source_data[0];
    for (int source = 2; source >= 0; source--) begin
      if (source_valid[source] & !source_entry[source][ENTRY_W-1]) begin
        low_write      = 1'b1;
        low_write_row  = source_entry[source][TABLE_ROW_W-1:0];
        low_write_data = source_data[source];
      end
      if (source_valid[source] & source_entry[source][ENTRY_W-1]) begin
        high_write      = 1'b1;
        high_write_row  = source_entry[source][TABLE_ROW_W-1:0];
        high_write_data = source_data[source];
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
  // Each link also carries the address entry and eight bits of fields of
  // the request that it points to, for the splitter's and the scoreboard's
  // load of that request.
  //
  // A link is written one cycle late from a register, so each entry's gate
  // opens on a decode of registers. The gates are clocked about 200 ps ahead
  // of their registers, too early for the stream's tail lookup. A read in
  // the cycle of the delayed write takes the link from that register.
  logic                     link_pending;
  logic [ENTRY_W-1:0]       link_pending_entry;
  logic [ENTRY_W-1:0]       link_pending_value;
  logic [ENTRY_W-1:0]       link_pending_parked;
  logic [7:0]               link_pending_fields;
  logic [ENTRY_W-1:0]       link_q [TABLE_ENTRIES];
  logic [ENTRY_W-1:0]       link_parked_q [TABLE_ENTRIES];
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
      link_pending_parked <= link_parked;
      link_pending_fields <= link_fields;
    end
  end

  assign link_select = decode(link_pending_entry) & {TABLE_ENTRIES{link_pending}};

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_link
    logic               link_clock;
    logic [ENTRY_W-1:0] link_value_q;
    logic [ENTRY_W-1:0] link_parked_entry_q;
    logic [7:0]         link_fields_entry_q;

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_value_q        <= link_pending_value;
      link_parked_entry_q <= link_pending_parked;
      link_fields_entry_q <= link_pending_fields;
    end

    assign link_q[entry]        = link_value_q;
    assign link_parked_q[entry] = link_parked_entry_q;
    assign link_fields_q[entry] = link_fields_entry_q;
  end

  // Client 1 takes its link in the cycle of its read, client 2 in the next
  logic chain_bypass;
  logic link_bypass;

  assign chain_bypass      = link_pending & (link_pending_entry == read_link_entry);
  assign grant_link        = chain_bypass ? link_pending_value : link_q[read_link_entry];
  assign grant_link_parked = chain_bypass ? link_pending_parked : link_parked_q[read_link_entry];
  assign link_bypass       = link_pending & (link_pending_entry == read_entry[2]);

  always_ff @(posedge clk) begin
    read_link   <= link_bypass ? link_pending_value : link_q[read_entry[2]];
    read_fields <= link_bypass ? link_pending_fields : link_fields_q[read_entry[2]];
  end

  // ==========================================================================
  // Free list
  // ==========================================================================

  // A bitmap per half, and one registered candidate per half taken out of
  // the bitmap, so a primary entry is popped without a search. An address
  // entry comes from the other half's candidate, or else straight from a
  // bitmap at its highest free entry, which the candidate search, starting
  // from the lowest, leaves alone.
  logic [HALF-1:0]        low_map;
  logic [HALF-1:0]        high_map;
  logic [HALF-1:0]        low_first;
  logic [HALF-1:0]        high_first;
  logic [HALF-1:0]        low_last;
  logic [HALF-1:0]        high_last;
  logic [TABLE_ROW_W-1:0] low_first_row;
  logic [TABLE_ROW_W-1:0] high_first_row;
  logic [TABLE_ROW_W-1:0] low_last_row;
  logic [TABLE_ROW_W-1:0] high_last_row;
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

  // The last free entry is the first of the reversed map
  function automatic logic [TABLE_ROW_W+HALF-1:0] last_set(input logic [HALF-1:0] map);
    logic [HALF-1:0]        reversed;
    logic [HALF-1:0]        one_hot;
    logic [HALF-1:0]        reversed_hot;
    logic [TABLE_ROW_W-1:0] row;
    reversed = {<<{map}};
    {row, reversed_hot} = first_set(reversed);
    one_hot = {<<{reversed_hot}};
    return {TABLE_ROW_W'(HALF - 1) - row, one_hot};
  endfunction

  assign {low_first_row, low_first}   = first_set(low_map);
  assign {high_first_row, high_first} = first_set(high_map);
  assign {low_last_row, low_last}     = last_set(low_map);
  assign {high_last_row, high_last}   = last_set(high_map);

  // Placement. The primary entry goes to the half with more free entries,
  // and on a tie each stream alternates, so that the entries that one
  // stream frees in order come from both halves. Its address entry goes to
  // the other half while that has a free entry. The flags are registered
  // from the next counts.
  logic balance_tie;
  logic balance_high;
  logic prefer_high;
  logic primary_high;
  logic low_map_any;
  logic high_map_any;
  logic parked_high;
  logic low_pop;
  logic high_pop;
  logic low_take;
  logic high_take;

  assign low_map_any  = |low_map;
  assign high_map_any = |high_map;
  assign prefer_high  = balance_tie ? alternate_high : balance_high;
  assign primary_high = high_candidate_valid & (prefer_high | !low_candidate_valid);

  always_comb begin
    low_pop   = allocate & !primary_high;
    high_pop  = allocate & primary_high;
    low_take  = 1'b0;
    high_take = 1'b0;
    if (primary_high) begin
      parked_high = !(low_candidate_valid | low_map_any);
      low_pop     = allocate & allocate_address & low_candidate_valid;
      low_take    = allocate & allocate_address & !low_candidate_valid & low_map_any;
      high_take   = allocate & allocate_address & parked_high;
    end else begin
      parked_high = high_candidate_valid | high_map_any;
      high_pop    = allocate & allocate_address & high_candidate_valid;
      high_take   = allocate & allocate_address & !high_candidate_valid & high_map_any;
      low_take    = allocate & allocate_address & !parked_high;
    end
  end

  assign allocate_primary = primary_high ? {1'b1, high_candidate} : {1'b0, low_candidate};

  always_comb begin
    if (parked_high) begin
      allocate_parked = {1'b1, (primary_high | !high_candidate_valid) ? high_last_row : high_candidate};
    end else begin
      allocate_parked = {1'b0, (!primary_high | !low_candidate_valid) ? low_last_row : low_candidate};
    end
  end

  // A candidate is refilled from the lowest free entry, unless the highest
  // is taken in the same cycle and is the only one
  assign low_refill  = (!low_candidate_valid | low_pop) & low_map_any
                     & !(low_take & (low_first_row == low_last_row));
  assign high_refill = (!high_candidate_valid | high_pop) & high_map_any
                     & !(high_take & (high_first_row == high_last_row));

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
      low_map  <= (low_map & ~(low_first & {HALF{low_refill}}) & ~(low_last & {HALF{low_take}})) | low_push;
      high_map <= (high_map & ~(high_first & {HALF{high_refill}}) & ~(high_last & {HALF{high_take}})) | high_push;
      if (low_refill) begin
        low_candidate_valid <= 1'b1;
      end else if (low_pop) begin
        low_candidate_valid <= 1'b0;
      end
      if (high_refill) begin
        high_candidate_valid <= 1'b1;
      end else if (high_pop) begin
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
  logic [7:0] low_count_next;
  logic [7:0] high_count_next;
  logic [8:0] total_next;

  always_comb begin
    low_frees  = '0;
    high_frees = '0;
    for (int port = 0; port < 2; port++) begin
      low_frees  = low_frees + 2'(free_valid[port] & !free_entry[port][ENTRY_W-1]);
      high_frees = high_frees + 2'(free_valid[port] & free_entry[port][ENTRY_W-1]);
    end
  end

  assign low_count_next  = low_count + 8'(low_frees) - 8'(low_pop) - 8'(low_take);
  assign high_count_next = high_count + 8'(high_frees) - 8'(high_pop) - 8'(high_take);
  assign total_next      = 9'(low_count_next) + 9'(high_count_next);

  // Room for one more request, and for one more behind an allocation in
  // this cycle, at two entries a request. The counts include the
  // candidates, so a request taken at rp_req finds a candidate in place
  // when it enters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count    <= 8'(HALF);
      high_count   <= 8'(HALF);
      space_one    <= 1'b1;
      space_two    <= 1'b1;
      half_full    <= 1'b0;
      balance_tie  <= 1'b1;
      balance_high <= 1'b0;
    end else begin
      low_count    <= low_count_next;
      high_count   <= high_count_next;
      space_one    <= total_next >= 9'd2;
      space_two    <= total_next >= 9'd4;
      half_full    <= (low_count_next == 8'd0) | (high_count_next == 8'd0);
      balance_tie  <= low_count_next == high_count_next;
      balance_high <= high_count_next > low_count_next;
    end
  end

  assign allocate_ready = low_candidate_valid | high_candidate_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [8:0] low_free_seen;
  logic [8:0] high_free_seen;

  always_comb begin
    low_free_seen  = 9'(low_candidate_valid);
    high_free_seen = 9'(high_candidate_valid);
    for (int index = 0; index < HALF; index++) begin
      low_free_seen  = low_free_seen + 9'(low_map[index]);
      high_free_seen = high_free_seen + 9'(high_map[index]);
    end
  end

  always @(posedge clk) begin
    if (checks_enable) begin
      // two writes to one half
      assert (!(delayed_valid & (write_valid != '0)));
      // allocation without the entries it takes
      assert (!(allocate & !allocate_ready));
      assert (!(allocate & allocate_address & (9'(low_count) + 9'(high_count) < 9'd2)));
      assert (!(allocate & allocate_address & (primary_high == parked_high)
                & !(primary_high ? high_map_any : low_map_any)));
      // a request whose entries share a half writes them over two cycles
      assert (!(allocate & allocate_address & (primary_high == parked_high) & !half_full));
      // no read of an entry before or during its write
      for (int client = 0; client < 2; client++) begin
        assert (!(read_grant[client] & write_clash & (read_entry[client] == write_entry[0])));
        for (int source = 0; source < 3; source++) begin
          assert (!(read_grant[client] & source_valid[source] & (read_entry[client] == source_entry[source])));
        end
      end
      // the counts agree with the bitmaps
      assert (low_free_seen == 9'(low_count));
      assert (high_free_seen == 9'(high_count));
      // free of an entry that is already free
      assert ((low_push & (low_map | ({HALF{low_candidate_valid}} & (HALF'(1) << low_candidate)))) == '0);
      assert ((high_push & (high_map | ({HALF{high_candidate_valid}} & (HALF'(1) << high_candidate)))) == '0);
    end
  end

endmodule
