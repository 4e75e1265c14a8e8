// ============================================================================
// link_lane.sv
// One link from pixel words to coded symbols
// ============================================================================

module link_lane
  import panel_tx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  line_strobe,
  input  logic                  line_frame_start,
  input  logic                  line_parity,
  input  logic                  line_valid,
  input  logic [11:0]           line_number,
  input  logic [PIXEL_BITS-1:0] word,
  input  logic                  word_valid,
  input  logic [31:0]           link_config,
  input  logic [7:0]            link_control,
  input  logic [15:0]           eq_cycles,
  input  logic                  link_lock,
  output logic [LINK_BITS-1:0]  link_data,
  output logic [1:0]            training_state,
  output logic                  lock_synchronized
);

  logic        data_mode;
  logic [9:0]  pattern_0;
  logic [9:0]  pattern_1;
  logic        pattern_seed;
  logic        gearbox_clear;
  logic        gearbox_write;
  logic        gearbox_load;
  logic        gearbox_shift;
  logic [15:0] payload;
  logic [9:0]  symbol_0;
  logic [9:0]  symbol_1;
  logic        seed;
  logic [8:0]  scrambled_0;
  logic [8:0]  scrambled_1;

  // --------------------------------------------------------------------------
  // Training
  // --------------------------------------------------------------------------

  link_training u_training (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_lock         (link_lock),
    .line_start        (line_strobe),
    .eq_cycles         (eq_cycles),
    .state             (training_state),
    .lock_synchronized (lock_synchronized),
    .data_mode         (data_mode),
    .pattern_0         (pattern_0),
    .pattern_1         (pattern_1),
    .pattern_seed      (pattern_seed)
  );

  // --------------------------------------------------------------------------
  // Gearbox
  // --------------------------------------------------------------------------

  pixel_gearbox u_gearbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (gearbox_clear),
    .word_valid (word_valid && gearbox_write),
    .word       (word),
    .load       (gearbox_load),
    .shift      (gearbox_shift),
    .payload    (payload)
  );

  // --------------------------------------------------------------------------
  // Packet arbiter
  // --------------------------------------------------------------------------

  packet_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_strobe      (line_strobe),
    .line_frame_start (line_frame_start),
    .line_parity      (line_parity),
    .line_valid       (line_valid),
    .line_number      (line_number),
    .link_config      (link_config),
    .link_control     (link_control),
    .data_mode        (data_mode),
    .pattern_0        (pattern_0),
    .pattern_1        (pattern_1),
    .pattern_seed     (pattern_seed),
    .payload          (payload),
    .gearbox_clear    (gearbox_clear),
    .gearbox_write    (gearbox_write),
    .gearbox_load     (gearbox_load),
    .gearbox_shift    (gearbox_shift),
    .symbol_0         (symbol_0),
    .symbol_1         (symbol_1),
    .seed             (seed)
  );

  // --------------------------------------------------------------------------
  // Scrambler and encoder
  // --------------------------------------------------------------------------

  link_scrambler u_scrambler (
    .clk         (clk),
    .rst_n       (rst_n),
    .symbol_0    (symbol_0),
    .symbol_1    (symbol_1),
    .seed        (seed),
    .scrambled_0 (scrambled_0),
    .scrambled_1 (scrambled_1)
  );

  symbol_encoder u_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .symbol_0  (scrambled_0),
    .symbol_1  (scrambled_1),
    .link_data (link_data)
  );

endmodule
