// ============================================================================
// crossbar.sv
// Registered rotation from the banks to the links
// ============================================================================

module crossbar
  import panel_tx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_data,
  input  logic                            read_valid,
  input  logic [$clog2(BANKS)-1:0]        read_rotation,

  output logic [LINKS*WORD_BITS-1:0]      xbar_data,
  output logic                            xbar_valid
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [BANKS-1:0][WORD_BITS-1:0] partial_next;
  logic [BANKS-1:0][WORD_BITS-1:0] partial_q;
  logic [BANK_BITS-3:0]            rotation_q;
  logic                            valid_q;
  logic [LINKS*WORD_BITS-1:0]      link_next;

  // --------------------------------------------------------------------------
  // Stage 1: rotate by the two low bits
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < BANKS; j++) begin : g_partial
    assign partial_next[j] = bank_data[BANK_BITS'(j) + BANK_BITS'(read_rotation[1:0])];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q  <= '0;
      rotation_q <= '0;
      valid_q    <= 1'b0;
    end else begin
      partial_q  <= partial_next;
      rotation_q <= read_rotation[BANK_BITS-1:2];
      valid_q    <= read_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: rotate by the high bits, link g takes bank (g + rotation)
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < LINKS; g++) begin : g_link
    assign link_next[g*WORD_BITS +: WORD_BITS] = partial_q[BANK_BITS'(g) + {rotation_q, 2'b00}];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_data  <= '0;
      xbar_valid <= 1'b0;
    end else begin
      xbar_data  <= link_next;
      xbar_valid <= valid_q;
    end
  end

endmodule
