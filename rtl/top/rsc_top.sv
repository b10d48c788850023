// ============================================================================
// rsc_top.sv: read splitter and completion combiner top level
// ============================================================================

module rsc_top
  import rsc_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic          rp_req_valid,
  output logic          rp_req_ready,
  input  logic [127:0]  rp_req_hdr,

  output logic          rp_cpl_valid,
  input  logic          rp_cpl_ready,
  output logic          rp_cpl_sop,
  output logic          rp_cpl_eop,
  output logic [127:0]  rp_cpl_hdr,
  output logic [511:0]  rp_cpl_data,

  output logic          fab0_req_valid,
  output logic [57:0]   fab0_req_addr,
  output logic [6:0]    fab0_req_tag,
  input  logic          fab0_req_credit,
  output logic          fab0_active,
  input  logic          fab0_rsp_valid,
  input  logic [6:0]    fab0_rsp_tag,
  input  logic          fab0_rsp_half,
  input  logic [287:0]  fab0_rsp_data,

  output logic          fab1_req_valid,
  output logic [57:0]   fab1_req_addr,
  output logic [6:0]    fab1_req_tag,
  input  logic          fab1_req_credit,
  output logic          fab1_active,
  input  logic          fab1_rsp_valid,
  input  logic [6:0]    fab1_rsp_tag,
  input  logic          fab1_rsp_half,
  input  logic [287:0]  fab1_rsp_data,

  output logic          fab2_req_valid,
  output logic [57:0]   fab2_req_addr,
  output logic [6:0]    fab2_req_tag,
  input  logic          fab2_req_credit,
  output logic          fab2_active,
  input  logic          fab2_rsp_valid,
  input  logic [6:0]    fab2_rsp_tag,
  input  logic          fab2_rsp_half,
  input  logic [287:0]  fab2_rsp_data,

  output logic          fab3_req_valid,
  output logic [57:0]   fab3_req_addr,
  output logic [6:0]    fab3_req_tag,
  input  logic          fab3_req_credit,
  output logic          fab3_active,
  input  logic          fab3_rsp_valid,
  input  logic [6:0]    fab3_rsp_tag,
  input  logic          fab3_rsp_half,
  input  logic [287:0]  fab3_rsp_data,

  input  logic          csr_req,
  output logic          csr_ack,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic [31:0]   csr_rdata
);

  localparam int STREAM_W = $clog2(STREAMS);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n;
  logic       port_enable;
  logic [3:0] slice_rst_n;
  logic       checks_enable;
  logic       register_rst_n;

  reset_control u_reset_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .port_enable    (port_enable),
    .slice_rst_n    (slice_rst_n),
    .register_rst_n (register_rst_n),
    .checks_enable  (checks_enable)
  );

  // ==========================================================================
  // Port gate
  // ==========================================================================

  // The reset pipeline reaches the logic cycles after rst_n falls, so the
  // root port handshakes are gated with the synchronizer output, which falls
  // at once. The slices gate their fabric ports in the same way.
  logic request_valid;
  logic request_ready;
  logic completion_valid;
  logic completion_ready;

  assign request_valid    = rp_req_valid & port_enable;
  assign rp_req_ready     = request_ready & port_enable;
  assign rp_cpl_valid     = completion_valid & port_enable;
  assign completion_ready = rp_cpl_ready & port_enable;

  // ==========================================================================
  // Slice buses
  // ==========================================================================

  logic [CMD_W-1:0]      command;
  logic [EVENT_W-1:0]    event_west;
  logic [EVENT_W-1:0]    event_q;
  logic [LINE_BUS_W-1:0] line_even_west;
  logic [LINE_BUS_W-1:0] line_odd_west;

  // Events are captured as they leave slice 0
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_west;
    end
  end

  // Requests are taken once every slice counts fabric credits
  logic slices_active;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slices_active <= 1'b0;
    end else begin
      slices_active <= fab0_active & fab1_active & fab2_active & fab3_active;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  // Register file
  logic [1:0]           payload_code;
  logic [15:0]          completer_id;
  logic [STREAMS*8-1:0] entry_limit;
  logic                 config_write;
  logic [STREAM_W-1:0]  config_stream;
  logic [6:0]           config_reserve;
  logic                 config_done;

  register_port #(
    .STREAMS (STREAMS)
  ) u_register_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_enable    (port_enable),
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .event_bus      (event_q),
    .payload_code   (payload_code),
    .completer_id   (completer_id),
    .entry_limit    (entry_limit),
    .config_write   (config_write),
    .config_stream  (config_stream),
    .config_reserve (config_reserve),
    .config_done    (config_done)
  );

  // Request table
  logic                     allocate_ready;
  logic [ENTRY_W-1:0]       allocate_primary;
  logic [ENTRY_W-1:0]       allocate_parked;
  logic                     alternate_high;
  logic                     admit;
  logic                     admit_address;
  logic [STREAM_W-1:0]      admit_stream;
  logic                     parked_free;
  logic [ENTRY_W-1:0]       parked_free_entry;
  logic [STREAM_W-1:0]      parked_free_stream;
  logic                     primary_free;
  logic [ENTRY_W-1:0]       primary_entry;
  logic [STREAM_W-1:0]      primary_stream;
  logic [1:0]               write_valid;
  logic [1:0][ENTRY_W-1:0]  write_entry;
  logic [1:0][63:0]         write_data;
  logic                     link_write;
  logic [ENTRY_W-1:0]       link_entry;
  logic [ENTRY_W-1:0]       link_value;
  logic [7:0]               link_fields;
  logic [2:0]               read_request;
  logic [2:0][ENTRY_W-1:0]  read_entry;
  logic [ENTRY_W-1:0]       read_link_entry;
  logic                     space_one;
  logic                     space_two;
  logic                     half_full;
  logic [2:0]               read_grant;
  logic [2:0]               read_valid;
  logic [1:0][63:0]         read_data;
  logic [ENTRY_W-1:0]       read_link;
  logic [ENTRY_W-1:0]       grant_link;
  logic [ENTRY_W-1:0]       grant_link_parked;
  logic [7:0]               read_fields;
  logic [ENTRY_W-1:0]       append_parked;

  request_table u_request_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .checks_enable    (checks_enable),
    .scan_en          (scan_en),
    .allocate_ready   (allocate_ready),
    .allocate_primary (allocate_primary),
    .allocate_parked  (allocate_parked),
    .allocate         (admit),
    .allocate_address (admit_address),
    .alternate_high   (alternate_high),
    .space_one        (space_one),
    .space_two        (space_two),
    .half_full        (half_full),
    .free_valid       ({primary_free, parked_free}),
    .free_entry       ({primary_entry, parked_free_entry}),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_data       (write_data),
    .link_write       (link_write),
    .link_entry       (link_entry),
    .link_value       (link_value),
    .link_parked      (append_parked),
    .link_fields      (link_fields),
    .read_request     (read_request),
    .read_entry       (read_entry),
    .read_link_entry  (read_link_entry),
    .read_grant       (read_grant),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_link        (read_link),
    .read_fields      (read_fields),
    .grant_link        (grant_link),
    .grant_link_parked (grant_link_parked)
  );

  // Splitter and credit pool
  logic [STREAMS*SLICES-1:0] line_allow;
  logic [SLICES-1:0]         slot_allow;
  logic [STREAMS-1:0]        limit_allow;
  logic [STREAMS-1:0]        limit_allow_two;
  logic                      limit_allow_all;
  logic [SLICES-1:0]         fetch_valid;
  logic [STREAM_FIELD_W-1:0] fetch_stream;
  logic [STREAMS-1:0]        fetch_stream_hot;
  logic [LINE_ADDRESS_W-1:0] fetch_line;
  logic                      append_valid;
  logic [STREAM_W-1:0]       append_stream;
  logic [ENTRY_W-1:0]        append_entry;
  logic [1:0]                append_slice;
  logic [6:0]                append_lines;

  request_splitter #(
    .STREAMS (STREAMS)
  ) u_request_splitter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .checks_enable      (checks_enable),
    .scan_en            (scan_en),
    .slices_active      (slices_active),
    .rp_req_valid       (request_valid),
    .rp_req_ready       (request_ready),
    .rp_req_hdr         (rp_req_hdr),
    .line_allow         (line_allow),
    .slot_allow         (slot_allow),
    .limit_allow        (limit_allow),
    .limit_allow_two    (limit_allow_two),
    .limit_allow_all    (limit_allow_all),
    .space_one          (space_one),
    .space_two          (space_two),
    .half_full          (half_full),
    .admit              (admit),
    .admit_address      (admit_address),
    .admit_stream       (admit_stream),
    .allocate_ready     (allocate_ready),
    .allocate_primary   (allocate_primary),
    .allocate_parked    (allocate_parked),
    .alternate_high     (alternate_high),
    .parked_free        (parked_free),
    .parked_free_entry  (parked_free_entry),
    .parked_free_stream (parked_free_stream),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .write_data         (write_data),
    .read_request       (read_request[1]),
    .read_entry         (read_entry[1]),
    .read_link_entry    (read_link_entry),
    .read_grant         (read_grant[1]),
    .read_valid         (read_valid[1]),
    .read_data          (read_data[1]),
    .grant_link         (grant_link),
    .grant_link_parked  (grant_link_parked),
    .fetch_valid        (fetch_valid),
    .fetch_stream       (fetch_stream),
    .fetch_stream_hot   (fetch_stream_hot),
    .fetch_line         (fetch_line),
    .append_valid       (append_valid),
    .append_stream      (append_stream),
    .append_entry       (append_entry),
    .append_parked      (append_parked),
    .append_slice       (append_slice),
    .append_lines       (append_lines)
  );

  logic                      release_even;
  logic                      release_even_slice;
  logic [STREAM_FIELD_W-1:0] release_even_stream;
  logic                      release_odd;
  logic                      release_odd_slice;
  logic [STREAM_FIELD_W-1:0] release_odd_stream;

  logic                hold_valid;
  logic [STREAM_W-1:0] hold_stream;
  logic                hold_busy;

  credit_pool #(
    .STREAMS (STREAMS)
  ) u_credit_pool (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .checks_enable       (checks_enable),
    .entry_limit         (entry_limit),
    .config_write        (config_write),
    .config_stream       (config_stream),
    .config_reserve      (config_reserve),
    .config_done         (config_done),
    .hold_valid          (hold_valid),
    .hold_stream         (hold_stream),
    .hold_busy           (hold_busy),
    .fetch_valid         (fetch_valid),
    .fetch_stream        (fetch_stream[STREAM_W-1:0]),
    .fetch_stream_hot    (fetch_stream_hot),
    .admit               (admit),
    .admit_address       (admit_address),
    .admit_stream        (admit_stream),
    .parked_free         (parked_free),
    .parked_free_stream  (parked_free_stream),
    .primary_free        (primary_free),
    .primary_stream      (primary_stream),
    .release_even        (release_even),
    .release_even_slice  (release_even_slice),
    .release_even_stream (release_even_stream[STREAM_W-1:0]),
    .release_odd         (release_odd),
    .release_odd_slice   (release_odd_slice),
    .release_odd_stream  (release_odd_stream[STREAM_W-1:0]),
    .event_bus           (event_q),
    .line_allow          (line_allow),
    .slot_allow          (slot_allow),
    .limit_allow         (limit_allow),
    .limit_allow_two     (limit_allow_two),
    .limit_allow_all     (limit_allow_all)
  );

  // Scoreboard and combiner
  logic                 release_valid;
  logic                 release_two;
  logic                 release_first_odd;
  logic [STREAM_W-1:0]  release_stream;
  logic                 run_start;
  logic [ENTRY_W-1:0]   run_entry;
  logic [STREAM_W-1:0]  run_stream;
  logic                 run_first;
  logic [5:0]           run_line;
  logic [3:0]           run_lines;
  logic                 run_last;
  logic [1:0]           queue_credit;
  logic                 record_free;
  logic [1:0]           poisoned_lines;
  logic [STREAM_W-1:0]  poisoned_stream;

  order_scoreboard #(
    .STREAMS (STREAMS)
  ) u_order_scoreboard (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .checks_enable       (checks_enable),
    .append_valid        (append_valid),
    .append_stream       (append_stream),
    .append_entry        (append_entry),
    .append_slice        (append_slice),
    .append_lines        (append_lines),
    .event_west          (event_west),
    .payload_code        (payload_code),
    .queue_credit        (queue_credit),
    .record_free         (record_free),
    .poisoned_lines      (poisoned_lines),
    .poisoned_stream     (poisoned_stream),
    .hold_valid          (hold_valid),
    .hold_stream         (hold_stream),
    .hold_busy           (hold_busy),
    .read_request        (read_request[2]),
    .read_entry          (read_entry[2]),
    .read_grant          (read_grant[2]),
    .read_valid          (read_valid[2]),
    .read_link           (read_link),
    .read_fields         (read_fields),
    .link_write          (link_write),
    .link_entry          (link_entry),
    .link_value          (link_value),
    .link_fields         (link_fields),
    .release_even        (release_even),
    .release_even_slice  (release_even_slice),
    .release_even_stream (release_even_stream),
    .release_odd         (release_odd),
    .release_odd_slice   (release_odd_slice),
    .release_odd_stream  (release_odd_stream),
    .release_valid       (release_valid),
    .release_two         (release_two),
    .release_first_odd   (release_first_odd),
    .release_stream      (release_stream),
    .run_start           (run_start),
    .run_entry           (run_entry),
    .run_stream          (run_stream),
    .run_first           (run_first),
    .run_line            (run_line),
    .run_lines           (run_lines),
    .run_last            (run_last)
  );

  completion_combiner #(
    .STREAMS (STREAMS)
  ) u_completion_combiner (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .checks_enable     (checks_enable),
    .scan_en           (scan_en),
    .line_even         (line_even_west),
    .line_odd          (line_odd_west),
    .release_valid     (release_valid),
    .release_two       (release_two),
    .release_first_odd (release_first_odd),
    .release_stream    (release_stream),
    .run_start         (run_start),
    .run_entry         (run_entry),
    .run_stream        (run_stream),
    .run_first         (run_first),
    .run_line          (run_line),
    .run_lines         (run_lines),
    .run_last          (run_last),
    .table_read        (read_request[0]),
    .table_entry       (read_entry[0]),
    .table_grant       (read_grant[0]),
    .table_valid       (read_valid[0]),
    .table_data        (read_data[0]),
    .completer_id      (completer_id),
    .rp_cpl_valid      (completion_valid),
    .rp_cpl_ready      (completion_ready),
    .rp_cpl_sop        (rp_cpl_sop),
    .rp_cpl_eop        (rp_cpl_eop),
    .rp_cpl_hdr        (rp_cpl_hdr),
    .rp_cpl_data       (rp_cpl_data),
    .queue_credit      (queue_credit),
    .record_free       (record_free),
    .poisoned_lines    (poisoned_lines),
    .poisoned_stream   (poisoned_stream),
    .primary_free      (primary_free),
    .primary_entry     (primary_entry),
    .primary_stream    (primary_stream)
  );

  // ==========================================================================
  // Command bus
  // ==========================================================================

  assign command[CMD_FETCH_VALID_LSB +: SLICES]              = fetch_valid;
  assign command[CMD_FETCH_STREAM_LSB +: STREAM_FIELD_W]     = fetch_stream;
  assign command[CMD_FETCH_LINE_LSB +: LINE_ADDRESS_W]       = fetch_line;
  assign command[CMD_REL_EVEN_VALID]                         = release_even;
  assign command[CMD_REL_EVEN_SLICE]                         = release_even_slice;
  assign command[CMD_REL_EVEN_STREAM_LSB +: STREAM_FIELD_W]  = release_even_stream;
  assign command[CMD_REL_ODD_VALID]                          = release_odd;
  assign command[CMD_REL_ODD_SLICE]                          = release_odd_slice;
  assign command[CMD_REL_ODD_STREAM_LSB +: STREAM_FIELD_W]   = release_odd_stream;

  // ==========================================================================
  // Slices
  // ==========================================================================

  // The command bus runs east through the slices, the event and line buses
  // run west. Slice 3's east inputs are tied to zero.
  logic [CMD_W-1:0]      command_east      [SLICES];
  logic [EVENT_W-1:0]    event_east        [SLICES+1];
  logic [LINE_BUS_W-1:0] line_even_east    [SLICES+1];
  logic [LINE_BUS_W-1:0] line_odd_east     [SLICES+1];
  logic [15:0]           scan_east         [SLICES];

  assign event_east[SLICES]     = '0;
  assign line_even_east[SLICES] = '0;
  assign line_odd_east[SLICES]  = '0;

  assign event_west     = event_east[0];
  assign line_even_west = line_even_east[0];
  assign line_odd_west  = line_odd_east[0];

  // The scan ports of the slices are chained west to east. The flow
  // stitches the chains and drives scan_out.
  logic [15:0] scan_unused;

  assign scan_unused = scan_east[3];
  assign scan_out    = '0;

  rsc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .port_enable    (port_enable),
    .slice_id       (2'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_east[0]),
    .cmd_in         (command),
    .cmd_out        (command_east[0]),
    .event_in       (event_east[1]),
    .event_out      (event_east[0]),
    .line_even_in   (line_even_east[1]),
    .line_odd_in    (line_odd_east[1]),
    .line_even_out  (line_even_east[0]),
    .line_odd_out   (line_odd_east[0]),
    .fab_req_valid  (fab0_req_valid),
    .fab_req_addr   (fab0_req_addr),
    .fab_req_tag    (fab0_req_tag),
    .fab_req_credit (fab0_req_credit),
    .fab_active     (fab0_active),
    .fab_rsp_valid  (fab0_rsp_valid),
    .fab_rsp_tag    (fab0_rsp_tag),
    .fab_rsp_half   (fab0_rsp_half),
    .fab_rsp_data   (fab0_rsp_data)
  );

  rsc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .port_enable    (port_enable),
    .slice_id       (2'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_east[0]),
    .scan_out       (scan_east[1]),
    .cmd_in         (command_east[0]),
    .cmd_out        (command_east[1]),
    .event_in       (event_east[2]),
    .event_out      (event_east[1]),
    .line_even_in   (line_even_east[2]),
    .line_odd_in    (line_odd_east[2]),
    .line_even_out  (line_even_east[1]),
    .line_odd_out   (line_odd_east[1]),
    .fab_req_valid  (fab1_req_valid),
    .fab_req_addr   (fab1_req_addr),
    .fab_req_tag    (fab1_req_tag),
    .fab_req_credit (fab1_req_credit),
    .fab_active     (fab1_active),
    .fab_rsp_valid  (fab1_rsp_valid),
    .fab_rsp_tag    (fab1_rsp_tag),
    .fab_rsp_half   (fab1_rsp_half),
    .fab_rsp_data   (fab1_rsp_data)
  );

  rsc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .port_enable    (port_enable),
    .slice_id       (2'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_east[1]),
    .scan_out       (scan_east[2]),
    .cmd_in         (command_east[1]),
    .cmd_out        (command_east[2]),
    .event_in       (event_east[3]),
    .event_out      (event_east[2]),
    .line_even_in   (line_even_east[3]),
    .line_odd_in    (line_odd_east[3]),
    .line_even_out  (line_even_east[2]),
    .line_odd_out   (line_odd_east[2]),
    .fab_req_valid  (fab2_req_valid),
    .fab_req_addr   (fab2_req_addr),
    .fab_req_tag    (fab2_req_tag),
    .fab_req_credit (fab2_req_credit),
    .fab_active     (fab2_active),
    .fab_rsp_valid  (fab2_rsp_valid),
    .fab_rsp_tag    (fab2_rsp_tag),
    .fab_rsp_half   (fab2_rsp_half),
    .fab_rsp_data   (fab2_rsp_data)
  );

  rsc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .port_enable    (port_enable),
    .slice_id       (2'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_east[2]),
    .scan_out       (scan_east[3]),
    .cmd_in         (command_east[2]),
    .cmd_out        (command_east[3]),
    .event_in       (event_east[4]),
    .event_out      (event_east[3]),
    .line_even_in   (line_even_east[4]),
    .line_odd_in    (line_odd_east[4]),
    .line_even_out  (line_even_east[3]),
    .line_odd_out   (line_odd_east[3]),
    .fab_req_valid  (fab3_req_valid),
    .fab_req_addr   (fab3_req_addr),
    .fab_req_tag    (fab3_req_tag),
    .fab_req_credit (fab3_req_credit),
    .fab_active     (fab3_active),
    .fab_rsp_valid  (fab3_rsp_valid),
    .fab_rsp_tag    (fab3_rsp_tag),
    .fab_rsp_half   (fab3_rsp_half),
    .fab_rsp_data   (fab3_rsp_data)
  );

  // Slice 3's command output leaves through no pin
  logic [CMD_W-1:0] command_unused;

  assign command_unused = command_east[3];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The timing exception on the port gate rests on this: after the gate
  // rises, the gated signals stay low while the core is still in reset.
  // The raw rst_n keeps a random start state from arming the check.
  logic [1:0] reset_edges;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n & port_enable & (reset_edges == 2'd2)) begin
      assert (!request_ready & !completion_valid);
    end
  end

endmodule
