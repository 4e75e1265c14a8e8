// ============================================================================
// four_state_tb.sv
// No unknown control output after reset
// ============================================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         pixel_clk;
  logic         pixel_rst_n;
  logic [239:0] pix_data;
  logic         pix_valid;
  logic         pix_line_start;
  logic         pix_frame_start;
  wire  [383:0] link_data;
  logic [15:0]  link_lock;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  panel_tx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pixel_clk       (pixel_clk),
    .pixel_rst_n     (pixel_rst_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .link_data       (link_data),
    .link_lock       (link_lock),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #3.9215 core_clk = !core_clk;
  end

  initial begin
    pixel_clk = 1'b0;
    #1.3;
    forever #6.734 pixel_clk = !pixel_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.9;
    forever #40.0 ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Lines of 550 pixel cycles with 480 valid ones
  int pixel_cycle;

  always @(posedge pixel_clk) begin
    if (!pixel_rst_n) begin
      pixel_cycle     <= 0;
      pix_line_start  <= 1'b0;
      pix_frame_start <= 1'b0;
      pix_valid       <= 1'b0;
      pix_data        <= '0;
    end else begin
      pixel_cycle     <= (pixel_cycle == 549) ? 0 : pixel_cycle + 1;
      pix_line_start  <= (pixel_cycle == 0);
      pix_frame_start <= (pixel_cycle == 0);
      pix_valid       <= (pixel_cycle >= 20 && pixel_cycle < 500);
      pix_data        <= {8{30'(pixel_cycle * 7919)}};
    end
  end

  // One register read over the ring, repeated
  logic [7:0] frame[7];
  int         ring_cycle;

  initial begin
    frame = '{8'h00, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_cycle    <= 0;
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end else begin
      ring_cycle    <= (ring_cycle == 39) ? 0 : ring_cycle + 1;
      ring_in_valid <= (ring_cycle < 7);
      ring_in_data  <= (ring_cycle < 7) ? frame[ring_cycle] : 8'h00;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int   errors;
  int   checked;
  logic checking;

  initial begin
    errors   = 0;
    checked  = 0;
    checking = 1'b0;
  end

  always @(posedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(link_data)) begin
        errors++;
        $error("link_data has unknown bits: %h", link_data);
      end
      if ($isunknown(ring_out_valid) || $isunknown(ring_out_data)) begin
        errors++;
        $error("ring output has unknown bits: valid %b data %h", ring_out_valid, ring_out_data);
      end
      if ($isunknown(scan_out)) begin
        errors++;
        $error("scan_out has unknown bits: %h", scan_out);
      end
    end
  end

  initial begin
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    link_lock   = '0;
    core_rst_n  = 1'b0;
    pixel_rst_n = 1'b0;
    ring_rst_n  = 1'b0;

    // Resets long enough for every clock, then released apart
    #400;
    ring_rst_n  = 1'b1;
    #13;
    pixel_rst_n = 1'b1;
    #7;
    core_rst_n  = 1'b1;

    // Outputs are judged from the third edge of each clock after the release
    repeat (3) @(posedge ring_clk);
    checking  = 1'b1;
    link_lock = '1;

    repeat (4000) @(posedge core_clk);
    if (errors == 0 && checked > 3000)
      $display("FOUR STATE PASS: %0d cycles checked", checked);
    else
      $error("FOUR STATE FAIL: %0d errors in %0d cycles checked", errors, checked);
    $finish;
  end

endmodule
