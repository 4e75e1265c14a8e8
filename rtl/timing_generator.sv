// ============================================================================
// timing_generator.sv
// Line strobe, line metadata and free run
// ============================================================================

module timing_generator
  import panel_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_toggle,
  input  logic [1:0]  line_frame,
  input  logic [1:0]  line_complete,
  input  logic        pixel_reset_n,
  input  logic        bist_blank,
  input  logic [11:0] freerun_lines,
  output logic        line_strobe,
  output logic        line_parity,
  output logic        line_frame_start,
  output logic        line_valid,
  output logic [11:0] line_number,
  output logic        free_running
);

  localparam int COUNT_BITS = 11;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  // --------------------------------------------------------------------------
  // Crossings from the pixel domain
  // --------------------------------------------------------------------------

  // The toggle takes one flop more than the reset, so a pixel reset is seen
  // no later than the toggle it clears.
  logic toggle_sync;
  logic pixel_running;

  synchronizer #(
    .STAGES (3)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_toggle),
    .q     (toggle_sync)
  );

  synchronizer #(
    .STAGES (2)
  ) u_pixel_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pixel_reset_n),
    .q     (pixel_running)
  );

  // --------------------------------------------------------------------------
  // Marker detection
  // --------------------------------------------------------------------------

  // After a core reset the toggle synchronizer holds its reset value for
  // three cycles, so edge detection waits one cycle more than that.
  logic [3:0] settle;
  logic       armed;
  logic       reference;
  logic       marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign armed  = settle[3] && pixel_running;
  assign marker = armed && (toggle_sync != reference);

  // Flags of the marker just seen
  logic frame_flag;
  logic complete_flag;

  assign frame_flag    = line_frame[toggle_sync];
  assign complete_flag = line_complete[toggle_sync];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 1'b0;
    end else begin
      reference <= toggle_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Spacing and free-run counters
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] since_strobe;
  logic [COUNT_BITS-1:0] since_marker;
  logic                  spacing_met;
  logic                  marker_strobe;
  logic                  freerun_strobe;
  logic                  strobe;

  assign spacing_met    = since_strobe >= COUNT_BITS'(STROBE_MIN_SPACING);
  assign marker_strobe  = marker && spacing_met;
  assign freerun_strobe = !marker
                          && (free_running ? (since_strobe == COUNT_BITS'(FREERUN_LINE_CYCLES))
                                           : (since_marker == COUNT_BITS'(FREERUN_TIMEOUT)));
  assign strobe         = marker_strobe || freerun_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_strobe <= COUNT_MAX;
    end else if (strobe) begin
      since_strobe <= COUNT_BITS'(1);
    end else if (since_strobe != COUNT_MAX) begin
      since_strobe <= since_strobe + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_marker <= '0;
    end else if (marker) begin
      since_marker <= COUNT_BITS'(1);
    end else if (since_marker != COUNT_MAX) begin
      since_marker <= since_marker + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_running <= 1'b0;
    end else if (marker) begin
      free_running <= 1'b0;
    end else if (freerun_strobe) begin
      free_running <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Metadata of the line that starts
  // --------------------------------------------------------------------------

  // The frame flag held beside the toggle belongs to the line that starts, so
  // it is kept for the next strobe. A dropped marker or a free-run strobe
  // breaks the chain and the next line is sent blank.
  logic latched_valid;
  logic latched_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_valid <= 1'b0;
      latched_frame <= 1'b0;
    end else if (marker_strobe) begin
      latched_valid <= 1'b1;
      latched_frame <= frame_flag;
    end else if (marker || freerun_strobe) begin
      latched_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Blanking around memory BIST
  // --------------------------------------------------------------------------

  // The first two strobes after the BIST request falls still send blank
  // lines, because the line read at the second one may have started before
  // the pixel domain resumed its writes.
  logic [1:0] blank_strobes;
  logic       blanking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_strobes <= 2'd0;
    end else if (bist_blank) begin
      blank_strobes <= 2'd2;
    end else if (strobe && (blank_strobes != 2'd0)) begin
      blank_strobes <= blank_strobes - 2'd1;
    end
  end

  assign blanking = bist_blank || (blank_strobes != 2'd0);

  // --------------------------------------------------------------------------
  // Strobe and line outputs
  // --------------------------------------------------------------------------

  logic        frame_start_next;
  logic [12:0] line_count_next;

  assign line_count_next  = {1'b0, line_number} + 13'd1;
  assign frame_start_next = marker_strobe ? (latched_valid && latched_frame)
                                          : (line_count_next >= {1'b0, freerun_lines});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_strobe <= 1'b0;
    end else begin
      line_strobe <= strobe;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_parity      <= 1'b0;
      line_frame_start <= 1'b0;
      line_valid       <= 1'b0;
      line_number      <= '0;
    end else if (strobe) begin
      line_parity      <= !toggle_sync;
      line_frame_start <= frame_start_next;
      line_valid       <= marker_strobe && complete_flag && latched_valid && !blanking;
      line_number      <= frame_start_next ? 12'd0 : line_count_next[11:0];
    end
  end

endmodule
