package tc_pkg;

  // addresses
  localparam int LINE_BITS = 40;
  localparam int WORD_SEL_BITS = 2;
  localparam int SLICE_BITS = 2;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 32;
  localparam int SLICE_LINE_BITS = LINE_BITS - SLICE_BITS;
  localparam int WAYS = 4;
  localparam int SLICES = 4;
  localparam int LANES = 4;

  // data widths
  localparam int WORD_BITS = 128;
  localparam int LINE_DATA_BITS = 512;
  localparam int RETURN_LANES = 2;

  // request tags
  localparam int WAVE_TAG_BITS = 8;
  localparam int QUAD_BITS = 3;
  localparam int INFO_BITS = 24;

  // slots and waves
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int WAVE_ENTRIES = 32;
  localparam int QUADS_PER_WAVE = 8;

  // miss handling
  localparam int MSHR_ENTRIES = 8;
  localparam int WAITER_ENTRIES = 32;
  localparam int REPLAY_ENTRIES = 4;
  localparam int READ_QUEUE_ENTRIES = 4;
  localparam int MSHR_ID_BITS = 6;
  localparam int L2_ID_BITS = 8;

  // credits between top and slice
  localparam int LOOKUP_CREDITS = 6;
  localparam int RETURN_CREDITS = 6;
  localparam int MISS_CREDITS = 2;
  localparam int FILL_CREDITS = 1;

  // credits between block and L2
  localparam int L2_REQUEST_CREDITS = 8;
  localparam int L2_FILL_CREDITS = 4;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 28;
  localparam int TOP_SCAN_CHAINS = 76;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // bist result bits
  localparam int SLICE_MACROS = 6;
  localparam int TOP_MACROS = 8;
  localparam int MACROS = SLICES * SLICE_MACROS + TOP_MACROS;

endpackage
