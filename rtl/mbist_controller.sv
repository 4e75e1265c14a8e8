// ============================================================================
// mbist_controller.sv
// Line buffer memory BIST sequencer and signature compare
// ============================================================================

module mbist_controller
  import panel_tx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Register file
  input  logic                                bist_start,
  output logic                                bist_busy,
  output logic                                bist_done,
  output logic                                bist_pass,
  output logic [BANKS-1:0]                    bist_bank_pass,
  output logic [BANKS-1:0][REG_DATA_BITS-1:0] bist_signatures,

  // Entry and exit
  output logic                                bist_request,
  input  logic                                read_idle,
  input  logic                                bist_acknowledge,
  output logic                                bist_blank,

  // Banks
  output logic                                bist_enable,
  output logic [BANKS-1:0]                    bist_bank_select,
  output logic                                bist_write,
  output logic                                bist_read,
  output logic [ADDRESS_BITS-1:0]             bist_address,
  output logic [1:0]                          bist_pattern,
  output logic                                misr_clear,
  output logic                                misr_invert,
  input  logic [BANKS-1:0][15:0]              bank_signatures
);

  localparam int                      GROUPS       = 4;
  localparam int                      GROUP_BANKS  = BANKS / GROUPS;
  localparam logic [2:0]              GUARD_CYCLES = 3'd3;
  localparam logic [2:0]              DRAIN_CYCLES = 3'd6;
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    ENABLE,
    SETTLE,
    WRITE,
    PREDICT,
    PREDICT_DRAIN,
    TEST_READ_WRITE,
    TEST_READ,
    TEST_DRAIN,
    COMPARE,
    DISABLE,
    RELEASE
  } state_t;

  state_t                  state_q;
  logic                    acknowledge_sync;
  logic [2:0]              wait_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic                    second_q;
  logic [1:0]              background_q;
  logic [1:0]              group_q;
  logic [GROUP_BANKS-1:0]  group_ok_q;
  logic [GROUP_BANKS-1:0]  group_ok_next;
  logic [BANKS-1:0][15:0]  reference_q;
  logic [BANKS-1:0][15:0]  test_q;
  logic                    last_address;
  logic                    wait_done;

  // --------------------------------------------------------------------------
  // Background words
  // --------------------------------------------------------------------------

  // {odd bits, even bits} of the word, replicated across 32 bits in the bank
  function automatic logic [1:0] background_word(
    input logic [1:0] background,
    input logic       odd_address,
    input logic       invert
  );
    logic [1:0] word;
    case (background)
      2'd0:    word = 2'b00;
      2'd1:    word = 2'b11;
      2'd2:    word = 2'b01;
      default: word = 2'b10;
    endcase
    return word ^ {2{(background[1] & odd_address) ^ invert}};
  endfunction

  // --------------------------------------------------------------------------
  // Acknowledge from the pixel domain
  // --------------------------------------------------------------------------

  synchronizer #(.STAGES(2)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  assign last_address = (address_q == LAST_ADDRESS);
  assign wait_done    = (wait_q == 3'd0);

  always_comb begin
    for (int j = 0; j < GROUP_BANKS; j++) begin
      group_ok_next[j] = group_ok_q[j] & (reference_q[GROUP_BANKS*group_q + j] == test_q[GROUP_BANKS*group_q + j]);
    end
  end

  // Each change of bist_enable has GUARD_CYCLES with no access on either side.
  // A drain lets the last read of a phase reach the signature before capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      wait_q         <= '0;
      address_q      <= '0;
      second_q       <= 1'b0;
      background_q   <= '0;
      group_q        <= '0;
      group_ok_q     <= '0;
      reference_q    <= '0;
      test_q         <= '0;
      bist_busy      <= 1'b0;
      bist_done      <= 1'b0;
      bist_pass      <= 1'b0;
      bist_bank_pass <= '0;
      bist_request   <= 1'b0;
      bist_enable    <= 1'b0;
      bist_write     <= 1'b0;
      bist_read      <= 1'b0;
      bist_address   <= '0;
      bist_pattern   <= '0;
      misr_clear     <= 1'b0;
      misr_invert    <= 1'b0;
    end else begin
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      misr_clear <= 1'b0;

      case (state_q)
        IDLE: begin
          if (bist_start) begin
            state_q        <= REQUEST;
            bist_busy      <= 1'b1;
            bist_request   <= 1'b1;
            bist_done      <= 1'b0;
            bist_pass      <= 1'b0;
            bist_bank_pass <= '0;
            group_q        <= '0;
            background_q   <= '0;
            group_ok_q     <= '1;
          end
        end

        // Line read idle and A_CLK gated off
        REQUEST: begin
          if (read_idle && acknowledge_sync) begin
            state_q <= ENABLE;
            wait_q  <= GUARD_CYCLES;
          end
        end

        ENABLE: begin
          wait_q <= wait_q - 3'd1;
          if (wait_done) begin
            bist_enable <= 1'b1;
            state_q     <= SETTLE;
            wait_q      <= GUARD_CYCLES;
          end
        end

        SETTLE: begin
          wait_q <= wait_q - 3'd1;
          if (wait_done) begin
            state_q   <= WRITE;
            address_q <= '0;
          end
        end

        // up(w a)
        WRITE: begin
          bist_write   <= 1'b1;
          bist_address <= address_q;
          bist_pattern <= background_word(background_q, address_q[0], 1'b0);
          address_q    <= address_q + 1'b1;
          if (last_address) begin
            state_q  <= PREDICT;
            second_q <= 1'b0;
          end
        end

        // up(r a); up(r a'), the second pass folding inverted data
        PREDICT: begin
          bist_read    <= 1'b1;
          bist_address <= address_q;
          misr_invert  <= second_q;
          misr_clear   <= (address_q == '0) && !second_q;
          address_q    <= address_q + 1'b1;
          if (last_address) begin
            second_q <= ~second_q;
            if (second_q) begin
              state_q <= PREDICT_DRAIN;
              wait_q  <= DRAIN_CYCLES;
            end
          end
        end

        PREDICT_DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_done) begin
            for (int n = 0; n < BANKS; n++) begin
              if (n / GROUP_BANKS == int'(group_q)) begin
                reference_q[n] <= bank_signatures[n];
              end
            end
            state_q  <= TEST_READ_WRITE;
            second_q <= 1'b0;
          end
        end

        // up(r a, w a'), one read and one write cycle per address
        TEST_READ_WRITE: begin
          bist_address <= address_q;
          second_q     <= ~second_q;
          if (!second_q) begin
            bist_read   <= 1'b1;
            misr_invert <= 1'b0;
            misr_clear  <= (address_q == '0);
          end else begin
            bist_write   <= 1'b1;
            bist_pattern <= background_word(background_q, address_q[0], 1'b1);
            address_q    <= address_q + 1'b1;
            if (last_address) begin
              state_q <= TEST_READ;
            end
          end
        end

        // up(r a')
        TEST_READ: begin
          bist_read    <= 1'b1;
          bist_address <= address_q;
          misr_invert  <= 1'b0;
          address_q    <= address_q + 1'b1;
          if (last_address) begin
            state_q <= TEST_DRAIN;
            wait_q  <= DRAIN_CYCLES;
          end
        end

        TEST_DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_done) begin
            for (int n = 0; n < BANKS; n++) begin
              if (n / GROUP_BANKS == int'(group_q)) begin
                test_q[n] <= bank_signatures[n];
              end
            end
            state_q <= COMPARE;
          end
        end

        COMPARE: begin
          group_ok_q   <= group_ok_next;
          background_q <= background_q + 1'b1;
          state_q      <= WRITE;
          if (background_q == 2'd3) begin
            for (int n = 0; n < BANKS; n++) begin
              if (n / GROUP_BANKS == int'(group_q)) begin
                bist_bank_pass[n] <= group_ok_next[n % GROUP_BANKS];
              end
            end
            group_ok_q <= '1;
            group_q    <= group_q + 1'b1;
            if (group_q == 2'(GROUPS - 1)) begin
              state_q <= DISABLE;
              wait_q  <= GUARD_CYCLES;
            end
          end
        end

        DISABLE: begin
          bist_enable <= 1'b0;
          wait_q      <= wait_q - 3'd1;
          if (wait_done) begin
            state_q      <= RELEASE;
            bist_request <= 1'b0;
          end
        end

        // Pixel side has reopened A_CLK
        RELEASE: begin
          if (!acknowledge_sync) begin
            state_q   <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= &bist_bank_pass;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign bist_blank = bist_busy;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bist_bank_select[b] = (b / GROUP_BANKS == int'(group_q));
    assign bist_signatures[b]  = {reference_q[b], test_q[b]};
  end

endmodule
