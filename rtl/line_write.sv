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
  logic                             hold_q;
  logic                             gate_open_q;
  logic                             write_allow_q;
  logic                             write_allow;

  logic [BANK_BITS-1:0]             base_bank;
  logic [ADDRESS_BITS-1:0]          line_address;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][PIXEL_BITS-1:0] bank_pixel;

  // --------------------------------------------------------------------------
  // Clear and request
  // --------------------------------------------------------------------------

  // Clear for the SRAM-facing registers, taken at a clock edge. It ends in
  // the first cycle out of reset, so the pixel sampled at that edge is
  // written.
  always_ff @(posedge clk) begin
    clear_n <= rst_n;
  end

  // The request synchronizer runs through a pixel reset, so the BIST state
  // is known in the first cycle out of reset.
  synchronizer #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_request),
    .q     (request_sync)
  );

  // --------------------------------------------------------------------------
  // BIST entry and exit
  // --------------------------------------------------------------------------

  // The writes stop one cycle ahead of the gate so that the last A_CLK edge
  // sees A_MEN low. On exit the gate and the writes open together, and the
  // first A_CLK edge again sees A_MEN low. A pixel reset shuts the gate and
  // stops the writes, while the acknowledge keeps following the request, so
  // a BIST can start and end while the pixel domain is held in reset.
  always_ff @(posedge clk) begin
    hold_q           <= request_sync;
    bist_acknowledge <= hold_q & ~gate_open_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open_q   <= 1'b0;
      write_allow_q <= 1'b0;
    end else begin
      gate_open_q   <= ~hold_q;
      write_allow_q <= ~hold_q & ~request_sync;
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
