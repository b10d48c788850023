// ============================================================================
// rsc_slice.sv: line slice partition
// ============================================================================

module rsc_slice #(
  parameter int SLICE_STREAMS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic [1:0]   slice_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [80:0]  cmd_in,
  output logic [80:0]  cmd_out,
  input  logic [43:0]  event_in,
  output logic [43:0]  event_out,
  input  logic [513:0] line_even_in,
  input  logic [513:0] line_odd_in,
  output logic [513:0] line_even_out,
  output logic [513:0] line_odd_out,

  output logic         fab_req_valid,
  output logic [57:0]  fab_req_addr,
  output logic [6:0]   fab_req_tag,
  input  logic         fab_req_credit,
  output logic         fab_active,
  input  logic         fab_rsp_valid,
  input  logic [6:0]   fab_rsp_tag,
  input  logic         fab_rsp_half,
  input  logic [287:0] fab_rsp_data
);

  // ==========================================================================
  // Command bus fields
  // ==========================================================================

  localparam int FETCH_VALID     = 0;
  localparam int FETCH_STREAM    = 4;
  localparam int FETCH_LINE      = 9;
  localparam int REL_EVEN_VALID  = 67;
  localparam int REL_EVEN_SLICE  = 68;
  localparam int REL_EVEN_STREAM = 69;
  localparam int REL_ODD_VALID   = 74;
  localparam int REL_ODD_SLICE   = 75;
  localparam int REL_ODD_STREAM  = 76;
  localparam int EVENT_WIDTH     = 11;

  assign cmd_out = cmd_in;

  // Scan chains are stitched by the flow
  logic [16:0] scan_unused;

  assign scan_unused = {test_mode, scan_in};
  assign scan_out    = '0;

  // ==========================================================================
  // Local reset and slice identity
  // ==========================================================================

  // Both are registered at the slice edge: rst_n fans out to every control
  // register and slice_id selects the bus fields, and neither may eat into
  // the port budgets
  logic       reset_n;
  logic [1:0] slice_index;

  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    slice_index <= slice_id;
  end

  // ==========================================================================
  // Check enable
  // ==========================================================================

  // Assertions start three cycles after the slice leaves reset. The slice has
  // no raw reset pin and its reset arrives four cycles after the top's, so a
  // short settle chain could start full from a random state. The count is 16
  // bits and holds at 3: a start of all ones never arms the checks, a random
  // one about once in 16,000 starts. Synthesis removes it with the checks.
  logic [15:0] settle_count;
  logic        checks_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (settle_count < 16'd3) begin
      settle_count <= settle_count + 16'd1;
    end
  end

  assign checks_enable = rst_n & reset_n & (settle_count == 16'd3);

  // ==========================================================================
  // Port gate
  // ==========================================================================

  // The top's reset reaches this slice at the fourth clk edge after rst_n
  // falls. The fabric port is gated with the top's reset synchronizer
  // output, which falls at once, and responses are ignored from then on too.
  // This is the only input from the top that is not registered here.
  logic request_valid;
  logic port_active;

  assign fab_req_valid = request_valid & port_enable;
  assign fab_active    = port_active & port_enable;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic               alloc_valid;
  logic [4:0]         alloc_stream;
  logic [6:0]         alloc_line;
  logic               release_valid;
  logic [4:0]         release_stream;
  logic [6:0]         release_line;
  logic [6:0]         poison_line;
  logic               poison_flag;
  logic [6:0]         walk_line;
  logic [6:0]         walk_next_line;
  logic               walk_has_next;
  logic               slot_freed;
  logic               lookup_enable;
  logic [6:0]         lookup_line;
  logic [4:0]         lookup_stream;
  logic [1:0]         write_valid;
  logic [1:0][6:0]    write_line;
  logic [1:0][255:0]  write_data;
  logic [1:0]         write_poisoned;
  logic [1:0][4:0]    write_stream;
  logic [1:0]         write_done;
  logic               write_pressure;
  logic [1:0]         corrected_words;
  logic               read_valid;
  logic [6:0]         read_line;
  logic [1:0][511:0]  bank_data;
  logic [513:0]       line_out;
  logic               event_ready;
  logic [4:0]         event_stream;
  logic               event_poisoned;

  fetch_port #(
    .SLICE_STREAMS (SLICE_STREAMS)
  ) u_fetch_port (
    .clk              (clk),
    .rst_n            (reset_n),
    .checks_enable    (checks_enable),
    .scan_en          (scan_en),
    .slice_id         (slice_index),
    .cmd_fetch_valid  (cmd_in[FETCH_VALID +: 4]),
    .cmd_fetch_stream (cmd_in[FETCH_STREAM +: 5]),
    .cmd_fetch_line   (cmd_in[FETCH_LINE +: 58]),
    .alloc_valid      (alloc_valid),
    .alloc_stream     (alloc_stream),
    .alloc_line       (alloc_line),
    .release_valid    (release_valid),
    .release_stream   (release_stream),
    .release_line     (release_line),
    .walk_line        (walk_line),
    .walk_next_line   (walk_next_line),
    .walk_has_next    (walk_has_next),
    .fab_req_valid    (request_valid),
    .fab_req_addr     (fab_req_addr),
    .fab_req_tag      (fab_req_tag),
    .fab_req_credit   (fab_req_credit),
    .fab_active       (port_active),
    .slot_freed       (slot_freed)
  );

  response_port u_response_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .checks_enable   (checks_enable),
    .scan_en         (scan_en),
    .fab_active      (fab_active),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_half    (fab_rsp_half),
    .fab_rsp_data    (fab_rsp_data),
    .lookup_enable   (lookup_enable),
    .lookup_line     (lookup_line),
    .lookup_stream   (lookup_stream),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_poisoned  (write_poisoned),
    .write_stream    (write_stream),
    .write_done      (write_done),
    .write_pressure  (write_pressure),
    .corrected_words (corrected_words)
  );

  line_buffer u_line_buffer (
    .clk         (clk),
    .read_valid  (read_valid),
    .read_line   (read_line),
    .bank_data   (bank_data),
    .write_valid (write_valid),
    .write_line  (write_line),
    .write_data  (write_data),
    .write_done  (write_done)
  );

  line_tracker #(
    .SLICE_STREAMS (SLICE_STREAMS)
  ) u_line_tracker (
    .clk              (clk),
    .rst_n            (reset_n),
    .checks_enable    (checks_enable),
    .alloc_valid      (alloc_valid),
    .alloc_stream     (alloc_stream),
    .alloc_line       (alloc_line),
    .lookup_enable    (lookup_enable),
    .lookup_line      (lookup_line),
    .lookup_stream    (lookup_stream),
    .write_done       (write_done),
    .write_line       (write_line),
    .write_stream     (write_stream),
    .write_poisoned   (write_poisoned),
    .walk_line        (walk_line),
    .walk_next_line   (walk_next_line),
    .walk_has_next    (walk_has_next),
    .release_valid    (release_valid),
    .release_stream   (release_stream),
    .release_line     (release_line),
    .poison_line      (poison_line),
    .poison_flag      (poison_flag),
    .event_ready      (event_ready),
    .event_stream     (event_stream),
    .event_poisoned   (event_poisoned)
  );

  line_reader u_line_reader (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .slice_id         (slice_index),
    .cmd_even_valid   (cmd_in[REL_EVEN_VALID]),
    .cmd_even_slice   (cmd_in[REL_EVEN_SLICE]),
    .cmd_even_stream  (cmd_in[REL_EVEN_STREAM +: 5]),
    .cmd_odd_valid    (cmd_in[REL_ODD_VALID]),
    .cmd_odd_slice    (cmd_in[REL_ODD_SLICE]),
    .cmd_odd_stream   (cmd_in[REL_ODD_STREAM +: 5]),
    .release_valid    (release_valid),
    .release_stream   (release_stream),
    .release_line     (release_line),
    .poison_line      (poison_line),
    .poison_flag      (poison_flag),
    .read_valid       (read_valid),
    .read_line        (read_line),
    .bank_data        (bank_data),
    .line_out         (line_out)
  );

  // ==========================================================================
  // Event and line buses
  // ==========================================================================

  logic [EVENT_WIDTH-1:0] own_event;

  assign own_event = {corrected_words, slot_freed, write_pressure, event_poisoned, event_stream, event_ready};

  for (genvar field = 0; field < 4; field++) begin : g_event_field
    assign event_out[EVENT_WIDTH*field +: EVENT_WIDTH] = event_in[EVENT_WIDTH*field +: EVENT_WIDTH]
                                                       | (own_event & {EVENT_WIDTH{slice_index == 2'(field)}});
  end

  // Bus select copies, one for each 32 data bits along the central channel.
  // A single select register reached its 1,028 gates only through a buffer
  // tree that cost 86 ps after the clock tree. The flags use copy 0.
  localparam int SELECT_COPIES = 16;

  logic [SELECT_COPIES-1:0] line_select;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_line_select
    (* keep *) always_ff @(posedge clk) begin
      line_select[copy] <= slice_id[0];
    end
  end

  for (genvar bit_index = 0; bit_index < 514; bit_index++) begin : g_line_bit
    localparam int COPY = bit_index < 512 ? bit_index / 32 : 0;

    assign line_even_out[bit_index] = line_even_in[bit_index] | (line_out[bit_index] & !line_select[COPY]);
    assign line_odd_out[bit_index]  = line_odd_in[bit_index] | (line_out[bit_index] & line_select[COPY]);
  end

  // ==========================================================================
  // Port gate check
  // ==========================================================================

  // The timing exception on the port gate rests on this: after the gate
  // rises, the gated registers stay low while the slice is still in reset.
  // The count arms the check only at exactly 2, so that, like the settle
  // count above, a random start state almost never arms it.
  logic [15:0] reset_edges;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_edges <= '0;
    end else if (reset_edges < 16'd2) begin
      reset_edges <= reset_edges + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (port_enable & (reset_edges == 16'd2)) begin
      assert (!request_valid & !port_active);
    end
  end

endmodule
