// ============================================================================
// link_scrambler.sv
// Parallel LFSR scrambler, sixteen steps per cycle
// ============================================================================

module link_scrambler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] symbol_0,
  input  logic [9:0] symbol_1,
  input  logic       seed,
  output logic [8:0] scrambled_0,
  output logic [8:0] scrambled_1
);

  localparam logic [15:0] TAPS       = 16'h0039;
  localparam logic [15:0] SEED_STATE = 16'hFFFF;
  localparam logic [8:0]  CLOCK_CODE = {1'b0, 8'hB5};

  logic [15:0] state;
  logic [15:0] start;
  logic [15:0] advanced;
  logic [15:0] keystream;
  logic [7:0]  mask_0;
  logic [7:0]  mask_1;

  // --------------------------------------------------------------------------
  // Keystream
  // --------------------------------------------------------------------------

  assign start = seed ? SEED_STATE : state;

  // Galois steps, first output bit in keystream[0]
  always_comb begin
    advanced = start;
    for (int step = 0; step < 16; step++) begin
      keystream[step] = advanced[15];
      advanced = {advanced[14:0], 1'b0} ^ (advanced[15] ? TAPS : 16'h0000);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED_STATE;
    end else begin
      state <= advanced;
    end
  end

  // --------------------------------------------------------------------------
  // Scrambled symbols {is_k, byte}
  // --------------------------------------------------------------------------

  assign mask_0 = symbol_0[0] ? keystream[7:0] : 8'h00;
  assign mask_1 = symbol_1[0] ? keystream[15:8] : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambled_0 <= CLOCK_CODE;
      scrambled_1 <= CLOCK_CODE;
    end else begin
      scrambled_0 <= {symbol_0[9], symbol_0[8:1] ^ mask_0};
      scrambled_1 <= {symbol_1[9], symbol_1[8:1] ^ mask_1};
    end
  end

endmodule
