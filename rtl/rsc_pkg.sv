// ============================================================================
// rsc_pkg.sv: shared widths and bus field positions
// ============================================================================

package rsc_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLICES         = 4;
  localparam int SLICE_LINES    = 128;
  localparam int LINE_BITS      = 512;
  localparam int LINE_DWS       = 16;
  localparam int LINE_ADDRESS_W = 58;
  localparam int STREAM_FIELD_W = 5;
  localparam int TABLE_ENTRIES  = 256;
  localparam int ENTRY_W        = 8;
  localparam int TABLE_ROW_W    = 7;
  localparam int FABRIC_SLOTS   = 8;
  localparam int RUN_RECORDS    = 8;
  localparam int QUEUE_INDEX_W  = 3;

  // Combiner lines per line bus. A bus can carry every line for a while,
  // and a line holds its credit for six cycles from release to its beat.
  localparam int BUS_QUEUE_LINES = 6;

  // Cycles from the release command register in the top to the line on the
  // line bus: slice capture, bank read, line output register.
  localparam int LINE_RETURN_CYCLES = 3;

  // ==========================================================================
  // Request header (rp_req_hdr)
  // ==========================================================================

  localparam int HDR_W              = 128;
  localparam int HDR_LENGTH_LSB     = 0;
  localparam int HDR_LENGTH_W       = 10;
  localparam int HDR_RO             = 11;
  localparam int HDR_IDO            = 12;
  localparam int HDR_TAG_LSB        = 16;
  localparam int HDR_TAG_W          = 14;
  localparam int HDR_REQUESTER_LSB  = 30;
  localparam int HDR_REQUESTER_W    = 16;
  localparam int HDR_FIRST_BE_LSB   = 46;
  localparam int HDR_LAST_BE_LSB    = 50;
  localparam int HDR_ADDRESS_LSB    = 64;

  // Bits [45:0] carry Length, attributes, TC, Tag and Requester ID in the
  // request header, the primary table entry and the completion header alike.
  localparam int HDR_IDENTITY_W     = 46;

  // ==========================================================================
  // Completion header (rp_cpl_hdr)
  // ==========================================================================

  localparam int CPL_LENGTH_LSB       = 0;
  localparam int CPL_POISONED         = 46;
  localparam int CPL_STATUS_LSB       = 47;
  localparam int CPL_BYTE_COUNT_LSB   = 50;
  localparam int CPL_BYTE_COUNT_W     = 12;
  localparam int CPL_LOWER_ADDRESS_LSB = 63;
  localparam int CPL_LOWER_ADDRESS_W  = 7;
  localparam int CPL_COMPLETER_LSB    = 70;
  localparam int CPL_USED_W           = 86;

  // ==========================================================================
  // Request table entries
  // ==========================================================================

  // Primary entry, one per request
  localparam int PRIMARY_ADDRESS_LSB    = 46;
  localparam int PRIMARY_FIRST_TRIM_LSB = 52;
  localparam int PRIMARY_LAST_TRIM_LSB  = 54;
  localparam int PRIMARY_PARKED_LSB     = 56;

  // Address entry, held while a request is not fully cut
  localparam int PARKED_LINE_LSB        = 0;
  localparam int PARKED_REMAINING_LSB   = 58;
  localparam int PARKED_REMAINING_W     = 6;

  // ==========================================================================
  // Command bus (top to slices)
  // ==========================================================================

  localparam int CMD_W                   = 81;
  localparam int CMD_FETCH_VALID_LSB     = 0;
  localparam int CMD_FETCH_STREAM_LSB    = 4;
  localparam int CMD_FETCH_LINE_LSB      = 9;
  localparam int CMD_REL_EVEN_VALID      = 67;
  localparam int CMD_REL_EVEN_SLICE      = 68;
  localparam int CMD_REL_EVEN_STREAM_LSB = 69;
  localparam int CMD_REL_ODD_VALID       = 74;
  localparam int CMD_REL_ODD_SLICE       = 75;
  localparam int CMD_REL_ODD_STREAM_LSB  = 76;

  // ==========================================================================
  // Event bus (slices to top), one field per slice
  // ==========================================================================

  localparam int EVENT_W             = 44;
  localparam int EVENT_FIELD_W       = 11;
  localparam int EV_READY            = 0;
  localparam int EV_STREAM_LSB       = 1;
  localparam int EV_POISONED         = 6;
  localparam int EV_PRESSURE         = 7;
  localparam int EV_SLOT_FREED       = 8;
  localparam int EV_CORRECTED_LSB    = 9;
  localparam int EV_CORRECTED_W      = 2;

  // ==========================================================================
  // Line buses (slices to top)
  // ==========================================================================

  localparam int LINE_BUS_W          = 514;
  localparam int LB_VALID            = 512;
  localparam int LB_POISONED         = 513;

endpackage
