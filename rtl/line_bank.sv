// ============================================================================
// line_bank.sv
// Line buffer bank with output register and signature
// ============================================================================

module line_bank
  import panel_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // Write port, pixel side
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [PIXEL_BITS-1:0]   write_data,

  // Read port
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WORD_BITS-1:0]    read_data,

  // Memory BIST
  input  logic                    bist_enable,
  input  logic                    bist_select,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [1:0]              bist_pattern,
  input  logic                    misr_clear,
  input  logic                    misr_invert,
  output logic [15:0]             signature
);

  localparam logic [15:0] MISR_TAPS = 16'h100B;

  logic                    clear_n;
  logic                    bist_mode_q;
  logic                    bist_write_q;
  logic                    bist_read_q;
  logic [ADDRESS_BITS-1:0] bist_address_q;
  logic [1:0]              bist_pattern_q;
  logic                    bist_access;
  logic                    bist_command;

  logic                    sram_write;
  logic                    sram_read;
  logic                    sram_bist_mode;
  logic                    sram_bist_write;
  logic                    sram_bist_read;
  logic [WORD_BITS-1:0]    sram_dout;

  logic                    misr_clear_q;
  logic [1:0]              fold_q;
  logic [2:0]              invert_q;
  logic [WORD_BITS-1:0]    fold_data;
  logic [15:0]             misr_low;
  logic [15:0]             misr_next;

  // --------------------------------------------------------------------------
  // BIST port registers
  // --------------------------------------------------------------------------

  synchronizer #(.STAGES(2)) u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clear_n)
  );

  // The BIST enable changes only in a cycle with no BIST access at the pins,
  // and an access needs the enable high for a cycle first. A reset therefore
  // drops the accesses one cycle before the enable.
  assign bist_access  = bist_write_q | bist_read_q;
  assign bist_command = clear_n & bist_enable & bist_mode_q & bist_select;

  always_ff @(posedge clk) begin
    if (!bist_access) begin
      bist_mode_q <= clear_n & bist_enable;
    end
    bist_write_q <= bist_command & bist_write;
    bist_read_q  <= bist_command & bist_read;
    if (!clear_n) begin
      bist_address_q <= '0;
      bist_pattern_q <= '0;
    end else if (bist_command) begin
      bist_address_q <= bist_address;
      bist_pattern_q <= bist_pattern;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  assign sram_write      = write_enable & ~test_mode;
  assign sram_read       = read_enable & ~test_mode;
  assign sram_bist_mode  = bist_mode_q & ~test_mode;
  assign sram_bist_write = bist_write_q & ~test_mode;
  assign sram_bist_read  = bist_read_q & ~test_mode;

  sram_2p_512x32 u_sram (
    .a_clk       (write_clk),
    .a_men       (sram_write),
    .a_wen       (sram_write),
    .a_addr      (write_address),
    .a_din       ({{(WORD_BITS-PIXEL_BITS){1'b0}}, write_data}),
    .a_bist_clk  (clk),
    .a_bist_en   (sram_bist_mode),
    .a_bist_men  (sram_bist_write),
    .a_bist_wen  (sram_bist_write),
    .a_bist_addr (bist_address_q),
    .a_bist_din  ({(WORD_BITS/2){bist_pattern_q}}),
    .b_clk       (clk),
    .b_men       (sram_read),
    .b_ren       (sram_read),
    .b_addr      (read_address),
    .b_dout      (sram_dout),
    .b_bist_clk  (clk),
    .b_bist_en   (sram_bist_mode),
    .b_bist_men  (sram_bist_read),
    .b_bist_ren  (sram_bist_read),
    .b_bist_addr (bist_address_q)
  );

  // --------------------------------------------------------------------------
  // Bank output register
  // --------------------------------------------------------------------------

  // Capture holds the loaded bit, shift passes the clock. B_DOUT is unknown
  // in capture, where every SRAM enable is low, and the read path has no
  // room for a hold multiplexer.
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!test_mode),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Nothing but wire from B_DOUT
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_dout;
    end
  end

  // --------------------------------------------------------------------------
  // Signature
  // --------------------------------------------------------------------------

  // fold_q follows a BIST read from the pins to the bank output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misr_clear_q <= 1'b0;
      fold_q       <= '0;
      invert_q     <= '0;
    end else begin
      misr_clear_q <= misr_clear;
      fold_q       <= {fold_q[0], bist_read_q};
      invert_q     <= {invert_q[1:0], misr_invert};
    end
  end

  assign fold_data = read_data ^ {WORD_BITS{invert_q[2]}};
  assign misr_low  = {signature[14:0], 1'b0} ^ (signature[15] ? MISR_TAPS : 16'h0000) ^ fold_data[15:0];
  assign misr_next = {misr_low[14:0], 1'b0} ^ (misr_low[15] ? MISR_TAPS : 16'h0000) ^ fold_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
    end else if (misr_clear_q) begin
      signature <= '0;
    end else if (fold_q[1]) begin
      signature <= misr_next;
    end
  end

endmodule
