// ============================================================================
// pixel_input.sv
// Pixel input registers, column count and line toggle
// ============================================================================

module pixel_input
  import panel_tx_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,

  input  logic [PIXELS_PER_CYCLE*PIXEL_BITS-1:0]           pix_data,
  input  logic                                             pix_valid,
  input  logic                                             pix_line_start,
  input  logic                                             pix_frame_start,

  output logic [PIXELS_PER_CYCLE*PIXEL_BITS-1:0]           pixel_data,
  output logic                                             pixel_write,
  output logic [$clog2(LINKS+1)-1:0]                       pixel_group,
  output logic [$clog2(GROUP_PIXELS/PIXELS_PER_CYCLE)-1:0] pixel_offset,
  output logic                                             pixel_parity,

  output logic                                             line_toggle,
  output logic [1:0]                                       line_frame,
  output logic [1:0]                                       line_complete
);

  localparam int GROUP_CYCLES = GROUP_PIXELS / PIXELS_PER_CYCLE;
  localparam int GROUP_BITS   = $clog2(LINKS + 1);
  localparam int OFFSET_BITS  = $clog2(GROUP_CYCLES);

  logic                   valid_q;
  logic                   line_start_q;
  logic                   frame_start_q;
  logic                   marker_seen_q;
  logic [GROUP_BITS-1:0]  group_q;
  logic [OFFSET_BITS-1:0] offset_q;
  logic                   overflow_q;

  logic [GROUP_BITS-1:0]  group_now;
  logic [OFFSET_BITS-1:0] offset_now;
  logic [GROUP_BITS-1:0]  group_next;
  logic [OFFSET_BITS-1:0] offset_next;
  logic                   overflow_next;
  logic                   line_full;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_data    <= '0;
      valid_q       <= 1'b0;
      line_start_q  <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      pixel_data    <= pix_data;
      valid_q       <= pix_valid;
      line_start_q  <= pix_line_start;
      frame_start_q <= pix_frame_start;
    end
  end

  // --------------------------------------------------------------------------
  // Column count
  // --------------------------------------------------------------------------

  // A valid cycle together with the marker is column 0 of the new line
  assign group_now  = line_start_q ? '0 : group_q;
  assign offset_now = line_start_q ? '0 : offset_q;

  always_comb begin
    group_next    = group_now;
    offset_next   = offset_now;
    overflow_next = overflow_q & ~line_start_q;
    if (valid_q) begin
      if (group_now == GROUP_BITS'(LINKS)) begin
        overflow_next = 1'b1;
      end else if (offset_now == OFFSET_BITS'(GROUP_CYCLES - 1)) begin
        offset_next = '0;
        group_next  = group_now + 1'b1;
      end else begin
        offset_next = offset_now + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_q    <= '0;
      offset_q   <= '0;
      overflow_q <= 1'b0;
    end else begin
      group_q    <= group_next;
      offset_q   <= offset_next;
      overflow_q <= overflow_next;
    end
  end

  // Exactly ACTIVE_CYCLES valid cycles since the marker
  assign line_full = (group_q == GROUP_BITS'(LINKS)) & ~overflow_q;

  // --------------------------------------------------------------------------
  // Write request
  // --------------------------------------------------------------------------

  // Nothing is written before the first marker after reset
  assign pixel_write  = valid_q & (line_start_q | marker_seen_q) & (group_now != GROUP_BITS'(LINKS));
  assign pixel_group  = group_now;
  assign pixel_offset = offset_now;
  assign pixel_parity = line_start_q ? ~line_toggle : line_toggle;

  // --------------------------------------------------------------------------
  // Line toggle and held flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen_q <= 1'b0;
      line_toggle   <= 1'b0;
    end else if (line_start_q) begin
      marker_seen_q <= 1'b1;
      line_toggle   <= ~line_toggle;
    end
  end

  // Each marker writes its flags into the slot of the toggle's new value,
  // which the core reads once it sees that value. The next marker can follow
  // two pixel cycles later, so it writes the other slot, and a slot is
  // written again two markers on, at least four pixel cycles later. The flags
  // have no reset, because a pixel reset can fall while the core samples the
  // flags of a line marked before it.
  always_ff @(posedge clk) begin
    if (line_start_q) begin
      line_complete[!line_toggle] <= marker_seen_q & line_full;
      line_frame[!line_toggle]    <= frame_start_q;
    end
  end

endmodule
