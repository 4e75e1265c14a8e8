// ============================================================================
// panel_tx.sv
// Panel-link transmitter top level
// ============================================================================

module panel_tx
  import panel_tx_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   pixel_clk,
  input  logic                                   pixel_rst_n,

  input  logic [PIXELS_PER_CYCLE*PIXEL_BITS-1:0] pix_data,
  input  logic                                   pix_valid,
  input  logic                                   pix_line_start,
  input  logic                                   pix_frame_start,

  output logic [LINKS*LINK_BITS-1:0]             link_data,
  input  logic [LINKS-1:0]                       link_lock,

  input  logic                                   ring_clk,
  input  logic                                   ring_rst_n,
  input  logic [RING_BITS-1:0]                   ring_in_data,
  input  logic                                   ring_in_valid,
  output logic [RING_BITS-1:0]                   ring_out_data,
  output logic                                   ring_out_valid,

  input  logic                                   test_mode,
  input  logic                                   scan_en,
  input  logic [SCAN_PORTS-1:0]                  scan_in,
  output logic [SCAN_PORTS-1:0]                  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks, resets and scan roots
  // --------------------------------------------------------------------------

  logic                  clk_top;
  logic [PARTITIONS-1:0] clk_part;
  logic                  clk_pixel;
  logic                  clk_ring;
  logic                  core_reset_n;
  logic                  pixel_reset_n;
  logic                  ring_reset_n;

  scan_phase u_scan_phase (
    .core_clk      (core_clk),
    .pixel_clk     (pixel_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .pixel_rst_n   (pixel_rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_top       (clk_top),
    .clk_part      (clk_part),
    .clk_pixel     (clk_pixel),
    .clk_ring      (clk_ring),
    .core_reset_n  (core_reset_n),
    .pixel_reset_n (pixel_reset_n),
    .ring_reset_n  (ring_reset_n)
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // --------------------------------------------------------------------------
  // Pixel input and line buffer writes
  // --------------------------------------------------------------------------

  logic [PIXELS_PER_CYCLE*PIXEL_BITS-1:0]            pixel_data;
  logic                                              pixel_write;
  logic [$clog2(LINKS+1)-1:0]                        pixel_group;
  logic [$clog2(GROUP_PIXELS/PIXELS_PER_CYCLE)-1:0]  pixel_offset;
  logic                                              pixel_parity;
  logic                                              line_toggle;
  logic [1:0]                                        line_frame;
  logic [1:0]                                        line_complete;

  pixel_input u_pixel_input (
    .clk             (clk_pixel),
    .rst_n           (pixel_reset_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .pixel_data      (pixel_data),
    .pixel_write     (pixel_write),
    .pixel_group     (pixel_group),
    .pixel_offset    (pixel_offset),
    .pixel_parity    (pixel_parity),
    .line_toggle     (line_toggle),
    .line_frame      (line_frame),
    .line_complete   (line_complete)
  );

  logic                                  bist_request;
  logic                                  bist_acknowledge;
  logic                                  sram_write_clk;
  logic [BANKS-1:0]                      write_enable;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]    write_address;
  logic [BANKS-1:0][PIXEL_BITS-1:0]      write_data;

  line_write u_line_write (
    .clk              (clk_pixel),
    .rst_n            (pixel_reset_n),
    .test_mode        (test_mode),
    .pixel_data       (pixel_data),
    .pixel_write      (pixel_write),
    .pixel_group      (pixel_group),
    .pixel_offset     (pixel_offset),
    .pixel_parity     (pixel_parity),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .sram_clk         (sram_write_clk),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // --------------------------------------------------------------------------
  // Timing generator
  // --------------------------------------------------------------------------

  logic        line_strobe;
  logic        line_parity;
  logic        line_frame_start;
  logic        line_valid;
  logic [11:0] line_number;
  logic        free_running;
  logic [11:0] freerun_lines;
  logic        bist_blank;

  timing_generator u_timing_generator (
    .clk              (clk_top),
    .rst_n            (core_reset_n),
    .line_toggle      (line_toggle),
    .line_frame       (line_frame),
    .line_complete    (line_complete),
    .pixel_reset_n    (pixel_reset_n),
    .bist_blank       (bist_blank),
    .freerun_lines    (freerun_lines),
    .line_strobe      (line_strobe),
    .line_parity      (line_parity),
    .line_frame_start (line_frame_start),
    .line_valid       (line_valid),
    .line_number      (line_number),
    .free_running     (free_running)
  );

  // --------------------------------------------------------------------------
  // Line buffer reads and banks
  // --------------------------------------------------------------------------

  logic                                read_idle;
  logic [BANKS-1:0]                    read_enable;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]  read_address;
  logic                                read_valid;
  logic [$clog2(BANKS)-1:0]            read_rotation;

  line_read u_line_read (
    .clk           (clk_top),
    .rst_n         (core_reset_n),
    .line_strobe   (line_strobe),
    .line_parity   (line_parity),
    .line_valid    (line_valid),
    .bist_request  (bist_request),
    .read_idle     (read_idle),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_valid    (read_valid),
    .read_rotation (read_rotation)
  );

  logic                                bist_enable;
  logic [BANKS-1:0]                    bist_bank_select;
  logic                                bist_write;
  logic                                bist_read;
  logic [ADDRESS_BITS-1:0]             bist_address;
  logic [1:0]                          bist_pattern;
  logic                                misr_clear;
  logic                                misr_invert;
  logic [BANKS-1:0][WORD_BITS-1:0]     bank_data;
  logic [BANKS-1:0][15:0]              bank_signatures;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    line_bank u_bank (
      .clk           (clk_top),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .write_clk     (sram_write_clk),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (bank_data[b]),
      .bist_enable   (bist_enable),
      .bist_select   (bist_bank_select[b]),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .misr_clear    (misr_clear),
      .misr_invert   (misr_invert),
      .signature     (bank_signatures[b])
    );
  end

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic                                   bist_start;
  logic                                   bist_busy;
  logic                                   bist_done;
  logic                                   bist_pass;
  logic [BANKS-1:0]                       bist_bank_pass;
  logic [BANKS-1:0][REG_DATA_BITS-1:0]    bist_signatures;

  mbist_controller u_mbist (
    .clk              (clk_top),
    .rst_n            (core_reset_n),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_bank_pass   (bist_bank_pass),
    .bist_signatures  (bist_signatures),
    .bist_request     (bist_request),
    .read_idle        (read_idle),
    .bist_acknowledge (bist_acknowledge),
    .bist_blank       (bist_blank),
    .bist_enable      (bist_enable),
    .bist_bank_select (bist_bank_select),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .misr_clear       (misr_clear),
    .misr_invert      (misr_invert),
    .bank_signatures  (bank_signatures)
  );

  // --------------------------------------------------------------------------
  // Crossbar and partition port registers
  // --------------------------------------------------------------------------

  logic [LINKS*WORD_BITS-1:0] xbar_data;
  logic                       xbar_valid;

  crossbar u_crossbar (
    .clk           (clk_top),
    .rst_n         (core_reset_n),
    .bank_data     (bank_data),
    .read_valid    (read_valid),
    .read_rotation (read_rotation),
    .xbar_data     (xbar_data),
    .xbar_valid    (xbar_valid)
  );

  logic [PARTITIONS-1:0]                part_line_strobe;
  logic [PARTITIONS-1:0]                part_line_frame_start;
  logic [PARTITIONS-1:0]                part_line_parity;
  logic [PARTITIONS-1:0]                part_line_valid;
  logic [PARTITIONS-1:0][XBAR_BITS-1:0] part_xbar_data;
  logic [PARTITIONS-1:0]                part_xbar_valid;

  partition_port_register u_port0 (
    .clk                        (clk_top),
    .rst_n                      (core_reset_n),
    .line_strobe                (line_strobe),
    .line_frame_start           (line_frame_start),
    .line_parity                (line_parity),
    .line_valid                 (line_valid),
    .xbar_data                  (xbar_data[0*XBAR_BITS +: XBAR_BITS]),
    .xbar_valid                 (xbar_valid),
    .partition_line_strobe      (part_line_strobe[0]),
    .partition_line_frame_start (part_line_frame_start[0]),
    .partition_line_parity      (part_line_parity[0]),
    .partition_line_valid       (part_line_valid[0]),
    .partition_xbar_data        (part_xbar_data[0]),
    .partition_xbar_valid       (part_xbar_valid[0])
  );

  partition_port_register u_port1 (
    .clk                        (clk_top),
    .rst_n                      (core_reset_n),
    .line_strobe                (line_strobe),
    .line_frame_start           (line_frame_start),
    .line_parity                (line_parity),
    .line_valid                 (line_valid),
    .xbar_data                  (xbar_data[1*XBAR_BITS +: XBAR_BITS]),
    .xbar_valid                 (xbar_valid),
    .partition_line_strobe      (part_line_strobe[1]),
    .partition_line_frame_start (part_line_frame_start[1]),
    .partition_line_parity      (part_line_parity[1]),
    .partition_line_valid       (part_line_valid[1]),
    .partition_xbar_data        (part_xbar_data[1]),
    .partition_xbar_valid       (part_xbar_valid[1])
  );

  partition_port_register u_port2 (
    .clk                        (clk_top),
    .rst_n                      (core_reset_n),
    .line_strobe                (line_strobe),
    .line_frame_start           (line_frame_start),
    .line_parity                (line_parity),
    .line_valid                 (line_valid),
    .xbar_data                  (xbar_data[2*XBAR_BITS +: XBAR_BITS]),
    .xbar_valid                 (xbar_valid),
    .partition_line_strobe      (part_line_strobe[2]),
    .partition_line_frame_start (part_line_frame_start[2]),
    .partition_line_parity      (part_line_parity[2]),
    .partition_line_valid       (part_line_valid[2]),
    .partition_xbar_data        (part_xbar_data[2]),
    .partition_xbar_valid       (part_xbar_valid[2])
  );

  partition_port_register u_port3 (
    .clk                        (clk_top),
    .rst_n                      (core_reset_n),
    .line_strobe                (line_strobe),
    .line_frame_start           (line_frame_start),
    .line_parity                (line_parity),
    .line_valid                 (line_valid),
    .xbar_data                  (xbar_data[3*XBAR_BITS +: XBAR_BITS]),
    .xbar_valid                 (xbar_valid),
    .partition_line_strobe      (part_line_strobe[3]),
    .partition_line_frame_start (part_line_frame_start[3]),
    .partition_line_parity      (part_line_parity[3]),
    .partition_line_valid       (part_line_valid[3]),
    .partition_xbar_data        (part_xbar_data[3]),
    .partition_xbar_valid       (part_xbar_valid[3])
  );

  // --------------------------------------------------------------------------
  // Register ring and register file
  // --------------------------------------------------------------------------

  logic                     access_request;
  logic                     access_write;
  logic [15:0]              access_address;
  logic [REG_DATA_BITS-1:0] access_write_data;
  logic                     access_acknowledge;
  logic [REG_DATA_BITS-1:0] access_read_data;

  ring_node u_ring_node (
    .clk                (clk_ring),
    .rst_n              (ring_reset_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .core_reset_n       (core_reset_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  logic [PARTITIONS-1:0]                  reg_request;
  logic [PARTITIONS-1:0]                  reg_write;
  logic [PARTITIONS*REG_ADDRESS_BITS-1:0] reg_address;
  logic [PARTITIONS*REG_DATA_BITS-1:0]    reg_write_data;
  logic [PARTITIONS*REG_DATA_BITS-1:0]    reg_read_data;
  logic [PARTITIONS-1:0]                  reg_ready;

  control_registers u_control_registers (
    .clk                (clk_top),
    .rst_n              (core_reset_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_bank_pass     (bist_bank_pass),
    .bist_signatures    (bist_signatures),
    .freerun_lines      (freerun_lines),
    .line_number        (line_number),
    .free_running       (free_running),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_ready          (reg_ready)
  );

  // --------------------------------------------------------------------------
  // Link partitions
  // --------------------------------------------------------------------------

  link_partition u_part0 (
    .clk              (clk_part[0]),
    .rst_n            (core_reset_n),
    .line_strobe      (part_line_strobe[0]),
    .line_frame_start (part_line_frame_start[0]),
    .line_parity      (part_line_parity[0]),
    .line_valid       (part_line_valid[0]),
    .xbar_data        (part_xbar_data[0]),
    .xbar_valid       (part_xbar_valid[0]),
    .reg_request      (reg_request[0]),
    .reg_write        (reg_write[0]),
    .reg_address      (reg_address[0*REG_ADDRESS_BITS +: REG_ADDRESS_BITS]),
    .reg_write_data   (reg_write_data[0*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_read_data    (reg_read_data[0*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_ready        (reg_ready[0]),
    .link_data        (link_data[0*PARTITION_LINK_BITS +: PARTITION_LINK_BITS]),
    .link_lock        (link_lock[0*LINKS_PER_PARTITION +: LINKS_PER_PARTITION]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  link_partition u_part1 (
    .clk              (clk_part[1]),
    .rst_n            (core_reset_n),
    .line_strobe      (part_line_strobe[1]),
    .line_frame_start (part_line_frame_start[1]),
    .line_parity      (part_line_parity[1]),
    .line_valid       (part_line_valid[1]),
    .xbar_data        (part_xbar_data[1]),
    .xbar_valid       (part_xbar_valid[1]),
    .reg_request      (reg_request[1]),
    .reg_write        (reg_write[1]),
    .reg_address      (reg_address[1*REG_ADDRESS_BITS +: REG_ADDRESS_BITS]),
    .reg_write_data   (reg_write_data[1*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_read_data    (reg_read_data[1*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_ready        (reg_ready[1]),
    .link_data        (link_data[1*PARTITION_LINK_BITS +: PARTITION_LINK_BITS]),
    .link_lock        (link_lock[1*LINKS_PER_PARTITION +: LINKS_PER_PARTITION]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  link_partition u_part2 (
    .clk              (clk_part[2]),
    .rst_n            (core_reset_n),
    .line_strobe      (part_line_strobe[2]),
    .line_frame_start (part_line_frame_start[2]),
    .line_parity      (part_line_parity[2]),
    .line_valid       (part_line_valid[2]),
    .xbar_data        (part_xbar_data[2]),
    .xbar_valid       (part_xbar_valid[2]),
    .reg_request      (reg_request[2]),
    .reg_write        (reg_write[2]),
    .reg_address      (reg_address[2*REG_ADDRESS_BITS +: REG_ADDRESS_BITS]),
    .reg_write_data   (reg_write_data[2*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_read_data    (reg_read_data[2*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_ready        (reg_ready[2]),
    .link_data        (link_data[2*PARTITION_LINK_BITS +: PARTITION_LINK_BITS]),
    .link_lock        (link_lock[2*LINKS_PER_PARTITION +: LINKS_PER_PARTITION]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  link_partition u_part3 (
    .clk              (clk_part[3]),
    .rst_n            (core_reset_n),
    .line_strobe      (part_line_strobe[3]),
    .line_frame_start (part_line_frame_start[3]),
    .line_parity      (part_line_parity[3]),
    .line_valid       (part_line_valid[3]),
    .xbar_data        (part_xbar_data[3]),
    .xbar_valid       (part_xbar_valid[3]),
    .reg_request      (reg_request[3]),
    .reg_write        (reg_write[3]),
    .reg_address      (reg_address[3*REG_ADDRESS_BITS +: REG_ADDRESS_BITS]),
    .reg_write_data   (reg_write_data[3*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_read_data    (reg_read_data[3*REG_DATA_BITS +: REG_DATA_BITS]),
    .reg_ready        (reg_ready[3]),
    .link_data        (link_data[3*PARTITION_LINK_BITS +: PARTITION_LINK_BITS]),
    .link_lock        (link_lock[3*LINKS_PER_PARTITION +: LINKS_PER_PARTITION]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

endmodule
