// ============================================================================
// register_port.sv: request/acknowledge port and register file
// ============================================================================

module register_port
  import rsc_pkg::*;
#(
  parameter int STREAMS   = 16,
  parameter int STREAM_W  = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   csr_req,
  output logic                   csr_ack,
  input  logic                   csr_write,
  input  logic [7:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic [31:0]            csr_rdata,

  input  logic [EVENT_W-1:0]     event_bus,

  output logic [1:0]             payload_code,
  output logic [15:0]            completer_id,
  output logic [STREAMS*8-1:0]   entry_limit,
  output logic                   config_write,
  output logic [STREAM_W-1:0]    config_stream,
  output logic [6:0]             config_reserve,
  input  logic                   config_done
);

  localparam logic [31:0] ID_VALUE       = 32'h5253_4301;
  localparam logic [6:0]  RESERVE_RESET  = 7'd2;
  localparam logic [7:0]  LIMIT_RESET    = 8'd64;
  localparam int          STREAM_WORD    = 16;

  // ==========================================================================
  // Register clock side
  // ==========================================================================

  // Inputs are registered on reg_clk at the port and held stable by the
  // handshake while the core side reads them.
  logic        request_in;
  logic        write_in;
  logic [5:0]  word_in;
  logic [31:0] wdata_in;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= csr_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in <= csr_write;
    word_in  <= csr_addr[7:2];
    wdata_in <= csr_wdata;
  end

  // Acknowledge back into reg_clk
  logic acknowledge_core;
  logic acknowledge_synchronized;
  logic acknowledge_out;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_synchronizer (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (acknowledge_core),
    .data_out (acknowledge_synchronized)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      acknowledge_out <= 1'b0;
    end else begin
      acknowledge_out <= acknowledge_synchronized;
    end
  end

  // Read data follows the core value while the acknowledge is low and holds
  // while it is high. The core value is stable for at least two reg_clk
  // cycles before the acknowledge rises.
  logic [31:0] rdata_core;
  logic [31:0] rdata_out;

  always_ff @(posedge reg_clk) begin
    if (!acknowledge_out) begin
      rdata_out <= rdata_core;
    end
  end

  // Byte offset bits and the unused write data bit
  logic [2:0] address_unused;

  assign address_unused = {csr_addr[1:0], wdata_in[7]};

  assign csr_ack   = acknowledge_out;
  assign csr_rdata = rdata_out;

  // ==========================================================================
  // Core side handshake
  // ==========================================================================

  logic request_core;
  logic access;
  logic config_pending;
  logic config_dropped;

  synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_in),
    .data_out (request_core)
  );

  // A reservation write is acknowledged once the credit pool has applied it.
  // The port gate stops accesses from the assertion of rst_n on, before the
  // reset pipeline reaches this unit.
  assign access = request_core & !acknowledge_core & !config_pending & port_enable;

  // A register port reset can drop the request of a reservation write while
  // the pool applies it. The write still completes, but without an
  // acknowledge, since a request seen after the drop is a new access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_core <= 1'b0;
      config_pending   <= 1'b0;
      config_dropped   <= 1'b0;
    end else if (access & config_write) begin
      config_pending <= 1'b1;
    end else if (config_pending) begin
      if (config_done) begin
        acknowledge_core <= request_core & !config_dropped;
        config_pending   <= 1'b0;
        config_dropped   <= 1'b0;
      end else if (!request_core) begin
        config_dropped <= 1'b1;
      end
    end else if (access) begin
      acknowledge_core <= 1'b1;
    end else if (!request_core) begin
      acknowledge_core <= 1'b0;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                    write_access;
  logic                    stream_hit;
  logic [STREAM_W-1:0]     stream_index;
  logic [STREAMS-1:0]      stream_write;
  logic [1:0]              payload_q;
  logic [15:0]             completer_q;
  logic [6:0]              reserve_q [STREAMS];
  logic [7:0]              limit_q   [STREAMS];
  logic [31:0]             corrected_q;
  logic [31:0]             uncorrected_q;

  assign write_access = access & write_in;
  assign stream_hit   = (word_in >= 6'(STREAM_WORD)) & (word_in < 6'(STREAM_WORD + STREAMS));
  assign stream_index = STREAM_W'(word_in - 6'(STREAM_WORD));

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_write[stream] = write_access & stream_hit & (stream_index == STREAM_W'(stream));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_q   <= 2'd1;
      completer_q <= '0;
    end else if (write_access & (word_in == 6'd1)) begin
      payload_q   <= wdata_in[1:0];
      completer_q <= wdata_in[31:16];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!rst_n) begin
        reserve_q[stream] <= RESERVE_RESET;
        limit_q[stream]   <= LIMIT_RESET;
      end else if (stream_write[stream]) begin
        reserve_q[stream] <= wdata_in[6:0];
        limit_q[stream]   <= wdata_in[15:8];
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_in)
      6'd0: read_value = ID_VALUE;
      6'd1: read_value = {completer_q, 14'd0, payload_q};
      6'd2: read_value = 32'(STREAMS);
      6'd3: read_value = corrected_q;
      6'd4: read_value = uncorrected_q;
      default: begin
        if (stream_hit) begin
          read_value = {16'd0, limit_q[stream_index], 1'b0, reserve_q[stream_index]};
        end
      end
    endcase
  end

  // No reset: an acknowledge already in the synchronizer when a core reset
  // starts still reaches csr_ack, and must carry the value that was read
  always_ff @(posedge clk) begin
    if (access & !write_in) begin
      rdata_core <= read_value;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  // Per-cycle sums are registered first, then added with saturation
  logic [3:0] corrected_sum;
  logic [2:0] poisoned_sum;
  logic [3:0] corrected_step;
  logic [2:0] poisoned_step;

  always_comb begin
    corrected_sum = '0;
    poisoned_sum  = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      corrected_sum = corrected_sum + 4'(event_bus[EVENT_FIELD_W*slice + EV_CORRECTED_LSB +: EV_CORRECTED_W]);
      poisoned_sum  = poisoned_sum + 3'(event_bus[EVENT_FIELD_W*slice + EV_READY] & event_bus[EVENT_FIELD_W*slice + EV_POISONED]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_step <= '0;
      poisoned_step  <= '0;
    end else begin
      corrected_step <= corrected_sum;
      poisoned_step  <= poisoned_sum;
    end
  end

  logic [32:0] corrected_next;
  logic [32:0] uncorrected_next;

  assign corrected_next   = {1'b0, corrected_q} + 33'(corrected_step);
  assign uncorrected_next = {1'b0, uncorrected_q} + 33'(poisoned_step);

  // A clearing write wins over the increment of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q   <= '0;
      uncorrected_q <= '0;
    end else begin
      if (write_access & (word_in == 6'd3)) begin
        corrected_q <= '0;
      end else if (corrected_next[32]) begin
        corrected_q <= '1;
      end else begin
        corrected_q <= corrected_next[31:0];
      end
      if (write_access & (word_in == 6'd4)) begin
        uncorrected_q <= '0;
      end else if (uncorrected_next[32]) begin
        uncorrected_q <= '1;
      end else begin
        uncorrected_q <= uncorrected_next[31:0];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign payload_code   = payload_q;
  assign completer_id   = completer_q;
  assign config_write   = |stream_write;
  assign config_stream  = stream_index;
  assign config_reserve = wdata_in[6:0];

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream_config
    assign entry_limit[8*stream +: 8] = limit_q[stream];
  end

endmodule
