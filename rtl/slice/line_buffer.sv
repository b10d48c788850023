// ============================================================================
// line_buffer.sv: two banks of 64 lines in four macros
// ============================================================================

module line_buffer (
  input  logic              clk,

  input  logic              read_valid,
  input  logic [6:0]        read_line,
  output logic [1:0][511:0] bank_data,

  input  logic [1:0]        write_valid,
  input  logic [1:0][6:0]   write_line,
  input  logic [1:0][255:0] write_data,
  output logic [1:0]        write_done
);

  // Line bit 0 selects the bank, so lines handed out in order alternate banks.
  // Each half has a write port of its own, into its macro of either bank.
  logic       read_bank;
  logic [1:0] write_bank;

  assign read_bank     = read_line[0];
  assign write_bank[0] = write_line[0][0];
  assign write_bank[1] = write_line[1][0];

  // A read takes its bank, and a write to that bank waits
  assign write_done[0] = write_valid[0] & !(read_valid & (read_bank == write_bank[0]));
  assign write_done[1] = write_valid[1] & !(read_valid & (read_bank == write_bank[1]));

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_read;

    assign bank_read = read_valid & (read_bank == 1'(bank));

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic       macro_write;
      logic [5:0] macro_address;

      assign macro_write   = write_done[half] & (write_bank[half] == 1'(bank));
      assign macro_address = bank_read ? read_line[6:1] : write_line[half][6:1];

      sram_64x256 u_macro (
        .clk        (clk),
        .enable     (bank_read | macro_write),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (write_data[half]),
        .read_data  (bank_data[bank][256*half +: 256])
      );
    end
  end

endmodule
