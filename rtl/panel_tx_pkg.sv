// ============================================================================
// panel_tx_pkg.sv
// Sizes and constants of the panel-link transmitter
// ============================================================================

package panel_tx_pkg;

  // Sizing parameter of the hardened link partition (2 to 4 accepted)
  localparam int LINKS_PER_PARTITION = 4;

  // Levels and links
  localparam int PARTITIONS          = 4;
  localparam int LINKS               = PARTITIONS * LINKS_PER_PARTITION;
  localparam int LINK_BITS           = 24;
  localparam int SYMBOL_BITS         = 12;

  // Pixel input
  localparam int PIXEL_BITS          = 30;
  localparam int PIXELS_PER_CYCLE    = 8;
  localparam int ACTIVE_PIXELS       = 3840;
  localparam int ACTIVE_CYCLES       = ACTIVE_PIXELS / PIXELS_PER_CYCLE;
  localparam int GROUP_PIXELS        = ACTIVE_PIXELS / LINKS;

  // Line buffer
  localparam int BANKS               = 16;
  localparam int WORD_BITS           = 32;
  localparam int ADDRESS_BITS        = 9;
  localparam int HALF_WORDS          = 256;
  localparam int WORDS_PER_GROUP     = GROUP_PIXELS / BANKS;

  // Crossbar and partition words
  localparam int XBAR_BITS           = LINKS_PER_PARTITION * WORD_BITS;
  localparam int PARTITION_LINK_BITS = LINKS_PER_PARTITION * LINK_BITS;

  // Line schedule, in core cycles
  localparam int PAYLOAD_CYCLES      = GROUP_PIXELS * PIXEL_BITS / 16;
  localparam int STROBE_MIN_SPACING  = 800;
  localparam int FREERUN_TIMEOUT     = 1100;
  localparam int FREERUN_LINE_CYCLES = 944;

  // Scan chains of each level
  localparam int TOP_SCAN_CHAINS       = 8;
  localparam int PARTITION_SCAN_CHAINS = 4;
  localparam int SCAN_PORTS            = TOP_SCAN_CHAINS + PARTITIONS * PARTITION_SCAN_CHAINS;

  // Register ring
  localparam int RING_BITS           = 8;
  localparam int REG_ADDRESS_BITS    = 8;
  localparam int REG_DATA_BITS       = 32;

endpackage
