// ============================================================================
// scan_phase.sv
// Shift-phase sequencer, root clocks and reset bypass
// ============================================================================

module scan_phase
  import panel_tx_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  pixel_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  pixel_rst_n,
  input  logic                  ring_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  output logic                  clk_top,
  output logic [PARTITIONS-1:0] clk_part,
  output logic                  clk_pixel,
  output logic                  clk_ring,
  output logic                  core_reset_n,
  output logic                  pixel_reset_n,
  output logic                  ring_reset_n
);

  // --------------------------------------------------------------------------
  // Phase counter
  // --------------------------------------------------------------------------

  // Cleared by test_mode rather than by a reset port, so the tester can pulse
  // the resets during capture without disturbing the shift stagger. Kept out
  // of the scan chains.
  logic [1:0] phase;

  always_ff @(posedge core_clk or negedge test_mode) begin
    if (!test_mode) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  // Enables stay combinational ahead of the gate latches, so a change of
  // scan_en while core_clk is stopped low reaches the next pulse.
  logic                  enable_top;
  logic [PARTITIONS-1:0] enable_part;

  assign enable_top = !test_mode || (phase == 2'd0);

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_part_enable
    assign enable_part[k] = !test_mode || (scan_en ? (phase == 2'(k)) : (phase == 2'd0));
  end

  clock_gate u_gate_top (
    .clk         (core_clk),
    .enable      (enable_top),
    .test_enable (1'b0),
    .gated_clk   (clk_top)
  );

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_part_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable_part[k]),
      .test_enable (1'b0),
      .gated_clk   (clk_part[k])
    );
  end

  // --------------------------------------------------------------------------
  // Pixel and ring roots
  // --------------------------------------------------------------------------

  clock_mux u_mux_pixel (
    .clk0    (pixel_clk),
    .clk1    (clk_top),
    .select  (test_mode),
    .clk_out (clk_pixel)
  );

  clock_mux u_mux_ring (
    .clk0    (ring_clk),
    .clk1    (clk_top),
    .select  (test_mode),
    .clk_out (clk_ring)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  reset_sync u_reset_core (
    .clk       (clk_top),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reset_pixel (
    .clk       (clk_pixel),
    .rst_n_in  (pixel_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pixel_reset_n)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

endmodule
