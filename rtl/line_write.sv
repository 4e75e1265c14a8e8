// ============================================================================
// line_write.sv
// Line buffer write ports and pixel-side BIST handshake
// ============================================================================

module line_write
  import panel_tx_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             test_mode,

  input  logic [PIXELS_PER_CYCLE*PIXEL_BITS-1:0]           pixel_data,
  input  logic                                             pixel_write,
  input  logic [$clog2(LINKS+1)-1:0]                       pixel_group,
  input  logic [$clog2(GROUP_PIXELS/PIXELS_PER_CYCLE)-1:0] pixel_offset,
  input  logic                                             pixel_parity,

  input  logic                                             bist_request,
  output logic                                             bist_acknowledge,

  output logic                                             sram_clk,
  output logic [BANKS-1:0]                                 write_enable,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]               write_address,
  output logic [BANKS-1:0][PIXEL_BITS-1:0]                 write_data
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic                             clear_n;
  logic                             request_sync;
  logic [2:0]                       startup_q;
  logic                             hold_q;
  logic                             gate_open_q;
  logic                             write_allow_q;
  logic                             write_allow;

  logic [BANK_BITS-1:0]             base_bank;
  logic [ADDRESS_BITS-1:0]          line_address;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][PIXEL_BITS-1:0] bank_pixel;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // Clear for the SRAM-facing registers, synchronous on both edges
  synchronizer #(.STAGES(2)) u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clear_n)
  );

  synchronizer #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (request_sync)
  );

  // --------------------------------------------------------------------------
  // BIST entry and exit
  // --------------------------------------------------------------------------

  // The writes stop one cycle ahead of the gate so that the last A_CLK edge
  // sees A_MEN low, and on exit the gate opens two cycles before the writes.
  // startup_q keeps the gate shut after a pixel reset until the synchronized
  // request is valid, so a pixel reset during BIST never reopens it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_q        <= '0;
      hold_q           <= 1'b0;
      gate_open_q      <= 1'b0;
      write_allow_q    <= 1'b0;
      bist_acknowledge <= 1'b0;
    end else begin
      startup_q        <= {startup_q[1:0], 1'b1};
      hold_q           <= request_sync;
      gate_open_q      <= startup_q[2] & ~hold_q;
      write_allow_q    <= gate_open_q & ~hold_q & ~request_sync;
      bist_acknowledge <= hold_q & ~gate_open_q;
    end
  end

  assign write_allow = write_allow_q & ~request_sync;

  clock_gate u_sram_clock_gate (
    .clk         (clk),
    .enable      (gate_open_q),
    .test_enable (test_mode),
    .gated_clk   (sram_clk)
  );

  // --------------------------------------------------------------------------
  // Pixel to bank mapping
  // --------------------------------------------------------------------------

  // Pixel k of the cycle lands in bank (base + k) mod BANKS, all eight at the
  // same word address.
  assign base_bank    = BANK_BITS'(pixel_group) + {pixel_offset[0], 3'b000};
  assign line_address = {pixel_parity, (ADDRESS_BITS-1)'(WORDS_PER_GROUP * pixel_group + 32'(pixel_offset >> 1))};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_BITS-1:0] lane;

    assign lane          = BANK_BITS'(b) - base_bank;
    assign bank_write[b] = pixel_write & write_allow & ~lane[BANK_BITS-1];
    assign bank_pixel[b] = pixel_data[lane[2:0]*PIXEL_BITS +: PIXEL_BITS];
  end

  // --------------------------------------------------------------------------
  // Write port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!clear_n) begin
        write_enable[b]  <= 1'b0;
        write_address[b] <= '0;
        write_data[b]    <= '0;
      end else begin
        write_enable[b] <= bank_write[b];
        if (bank_write[b]) begin
          write_address[b] <= line_address;
          write_data[b]    <= bank_pixel[b];
        end
      end
    end
  end

endmodule
