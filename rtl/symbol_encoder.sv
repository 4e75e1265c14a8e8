// ============================================================================
// symbol_encoder.sv
// Two 8b/10b symbols per cycle with clock-transition bits
// ============================================================================

module symbol_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  symbol_0,
  input  logic [8:0]  symbol_1,
  output logic [23:0] link_data
);

  localparam logic [1:0] TRANSITION = 2'b10;
  localparam logic [9:0] CLOCK_CODE = 10'b1010101010;

  logic [1:0][8:0] symbol;
  logic [1:0][9:0] code_negative;
  logic [1:0][9:0] code_positive;
  logic [1:0]      flip;
  logic [1:0][9:0] code_negative_q;
  logic [1:0][9:0] code_positive_q;
  logic [1:0]      flip_q;
  logic            disparity;
  logic            disparity_1;
  logic [9:0]      code_0;
  logic [9:0]      code_1;

  assign symbol[0] = symbol_0;
  assign symbol[1] = symbol_1;

  // --------------------------------------------------------------------------
  // Stage 1: both disparity versions and the flip
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 2; index++) begin : g_symbol
    logic       is_k;
    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic [5:0] six_negative;
    logic [5:0] six_positive;
    logic       six_unbalanced;
    logic [3:0] four_negative;
    logic [3:0] four_positive;
    logic       four_unbalanced;
    logic       alternate_negative;
    logic       alternate_positive;

    assign is_k = symbol[index][8];
    assign x    = symbol[index][4:0];
    assign y    = symbol[index][7:5];
    assign k28  = is_k && (x == 5'd28);

    // 5b/6b, abcdei for running disparity -1 and +1
    always_comb begin
      case (x)
        5'd0:    {six_negative, six_positive, six_unbalanced} = {6'b100111, 6'b011000, 1'b1};
        5'd1:    {six_negative, six_positive, six_unbalanced} = {6'b011101, 6'b100010, 1'b1};
        5'd2:    {six_negative, six_positive, six_unbalanced} = {6'b101101, 6'b010010, 1'b1};
        5'd3:    {six_negative, six_positive, six_unbalanced} = {6'b110001, 6'b110001, 1'b0};
        5'd4:    {six_negative, six_positive, six_unbalanced} = {6'b110101, 6'b001010, 1'b1};
        5'd5:    {six_negative, six_positive, six_unbalanced} = {6'b101001, 6'b101001, 1'b0};
        5'd6:    {six_negative, six_positive, six_unbalanced} = {6'b011001, 6'b011001, 1'b0};
        5'd7:    {six_negative, six_positive, six_unbalanced} = {6'b111000, 6'b000111, 1'b0};
        5'd8:    {six_negative, six_positive, six_unbalanced} = {6'b111001, 6'b000110, 1'b1};
        5'd9:    {six_negative, six_positive, six_unbalanced} = {6'b100101, 6'b100101, 1'b0};
        5'd10:   {six_negative, six_positive, six_unbalanced} = {6'b010101, 6'b010101, 1'b0};
        5'd11:   {six_negative, six_positive, six_unbalanced} = {6'b110100, 6'b110100, 1'b0};
        5'd12:   {six_negative, six_positive, six_unbalanced} = {6'b001101, 6'b001101, 1'b0};
        5'd13:   {six_negative, six_positive, six_unbalanced} = {6'b101100, 6'b101100, 1'b0};
        5'd14:   {six_negative, six_positive, six_unbalanced} = {6'b011100, 6'b011100, 1'b0};
        5'd15:   {six_negative, six_positive, six_unbalanced} = {6'b010111, 6'b101000, 1'b1};
        5'd16:   {six_negative, six_positive, six_unbalanced} = {6'b011011, 6'b100100, 1'b1};
        5'd17:   {six_negative, six_positive, six_unbalanced} = {6'b100011, 6'b100011, 1'b0};
        5'd18:   {six_negative, six_positive, six_unbalanced} = {6'b010011, 6'b010011, 1'b0};
        5'd19:   {six_negative, six_positive, six_unbalanced} = {6'b110010, 6'b110010, 1'b0};
        5'd20:   {six_negative, six_positive, six_unbalanced} = {6'b001011, 6'b001011, 1'b0};
        5'd21:   {six_negative, six_positive, six_unbalanced} = {6'b101010, 6'b101010, 1'b0};
        5'd22:   {six_negative, six_positive, six_unbalanced} = {6'b011010, 6'b011010, 1'b0};
        5'd23:   {six_negative, six_positive, six_unbalanced} = {6'b111010, 6'b000101, 1'b1};
        5'd24:   {six_negative, six_positive, six_unbalanced} = {6'b110011, 6'b001100, 1'b1};
        5'd25:   {six_negative, six_positive, six_unbalanced} = {6'b100110, 6'b100110, 1'b0};
        5'd26:   {six_negative, six_positive, six_unbalanced} = {6'b010110, 6'b010110, 1'b0};
        5'd27:   {six_negative, six_positive, six_unbalanced} = {6'b110110, 6'b001001, 1'b1};
        5'd28:   {six_negative, six_positive, six_unbalanced} = {6'b001110, 6'b001110, 1'b0};
        5'd29:   {six_negative, six_positive, six_unbalanced} = {6'b101110, 6'b010001, 1'b1};
        5'd30:   {six_negative, six_positive, six_unbalanced} = {6'b011110, 6'b100001, 1'b1};
        default: {six_negative, six_positive, six_unbalanced} = {6'b101011, 6'b010100, 1'b1};
      endcase
      if (k28) begin
        {six_negative, six_positive, six_unbalanced} = {6'b001111, 6'b110000, 1'b1};
      end
    end

    // Alternate D.x.7 codes avoid a run of five equal bits
    assign alternate_negative = (x == 5'd17) || (x == 5'd18) || (x == 5'd20);
    assign alternate_positive = (x == 5'd11) || (x == 5'd13) || (x == 5'd14);

    // 3b/4b, fghj for running disparity -1 and +1 at the sub-block
    always_comb begin
      case (y)
        3'd0:    {four_negative, four_positive} = {4'b1011, 4'b0100};
        3'd1:    {four_negative, four_positive} = is_k ? {4'b0110, 4'b1001} : {4'b1001, 4'b1001};
        3'd2:    {four_negative, four_positive} = is_k ? {4'b1010, 4'b0101} : {4'b0101, 4'b0101};
        3'd3:    {four_negative, four_positive} = {4'b1100, 4'b0011};
        3'd4:    {four_negative, four_positive} = {4'b1101, 4'b0010};
        3'd5:    {four_negative, four_positive} = is_k ? {4'b0101, 4'b1010} : {4'b1010, 4'b1010};
        3'd6:    {four_negative, four_positive} = is_k ? {4'b1001, 4'b0110} : {4'b0110, 4'b0110};
        default: begin
          four_negative = (is_k || alternate_negative) ? 4'b0111 : 4'b1110;
          four_positive = (is_k || alternate_positive) ? 4'b1000 : 4'b0001;
        end
      endcase
    end

    assign four_unbalanced = (y == 3'd0) || (y == 3'd4) || (y == 3'd7);

    // An unbalanced 6b block reverses the disparity seen by the 4b block
    assign code_negative[index] = {six_negative, six_unbalanced ? four_positive : four_negative};
    assign code_positive[index] = {six_positive, six_unbalanced ? four_negative : four_positive};
    assign flip[index]          = six_unbalanced ^ four_unbalanced;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_negative_q <= {2{CLOCK_CODE}};
      code_positive_q <= {2{CLOCK_CODE}};
      flip_q          <= '0;
    end else begin
      code_negative_q <= code_negative;
      code_positive_q <= code_positive;
      flip_q          <= flip;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: running disparity and port register
  // --------------------------------------------------------------------------

  assign disparity_1 = disparity ^ flip_q[0];
  assign code_0      = disparity ? code_positive_q[0] : code_negative_q[0];
  assign code_1      = disparity_1 ? code_positive_q[1] : code_negative_q[1];

  // Running disparity resets negative (0). The port reads zero in reset and
  // shows the clock pattern D21.5 from the first cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      link_data <= '0;
    end else begin
      disparity <= disparity ^ flip_q[0] ^ flip_q[1];
      link_data <= {TRANSITION, code_0, TRANSITION, code_1};
    end
  end

endmodule
