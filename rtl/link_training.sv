// ============================================================================
// link_training.sv
// Lock synchronizer and clock and equalization training
// ============================================================================

module link_training (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_lock,
  input  logic        line_start,
  input  logic [15:0] eq_cycles,
  output logic [1:0]  state,
  output logic        lock_synchronized,
  output logic        data_mode,
  output logic [9:0]  pattern_0,
  output logic [9:0]  pattern_1,
  output logic        pattern_seed
);

  typedef enum logic [1:0] {
    CLOCK = 2'd0,
    EQ    = 2'd1,
    WAIT  = 2'd2,
    DATA  = 2'd3
  } training_state_t;

  // Symbols as {is_k, byte, scramble_enable}
  localparam logic [9:0] CLOCK_SYMBOL = {1'b0, 8'hB5, 1'b0};
  localparam logic [9:0] EQ_SYMBOL    = {1'b0, 8'h00, 1'b1};
  localparam logic [9:0] IDLE_SYMBOL  = {1'b1, 8'hBC, 1'b0};

  training_state_t current;
  training_state_t next;
  logic [15:0]     remaining;
  logic [15:0]     remaining_next;
  logic            eq_first;

  // --------------------------------------------------------------------------
  // Lock synchronizer
  // --------------------------------------------------------------------------

  synchronizer #(
    .STAGES (2)
  ) u_lock_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_lock),
    .q     (lock_synchronized)
  );

  // --------------------------------------------------------------------------
  // State and EQ counter
  // --------------------------------------------------------------------------

  always_comb begin
    next           = current;
    remaining_next = remaining;
    case (current)
      CLOCK: begin
        remaining_next = eq_cycles;
        if (eq_cycles == 16'd0) begin
          next = WAIT;
        end else begin
          next = EQ;
        end
      end
      EQ: begin
        remaining_next = remaining - 16'd1;
        if (remaining == 16'd1) begin
          next = WAIT;
        end
      end
      WAIT: begin
        if (line_start) begin
          next = DATA;
        end
      end
      default: ;
    endcase
    if (!lock_synchronized) begin
      next = CLOCK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current   <= CLOCK;
      remaining <= '0;
      eq_first  <= 1'b0;
    end else begin
      current   <= next;
      remaining <= remaining_next;
      eq_first  <= (current == CLOCK) && (next == EQ);
    end
  end

  assign state = current;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // A falling lock selects the clock pattern in the same cycle, one cycle
  // ahead of the state register, to meet the lock-loss latency.
  always_comb begin
    data_mode    = 1'b0;
    pattern_0    = CLOCK_SYMBOL;
    pattern_1    = CLOCK_SYMBOL;
    pattern_seed = 1'b0;
    if (lock_synchronized) begin
      case (current)
        EQ: begin
          pattern_0    = EQ_SYMBOL;
          pattern_1    = EQ_SYMBOL;
          pattern_seed = eq_first;
        end
        WAIT: begin
          pattern_0 = IDLE_SYMBOL;
          pattern_1 = IDLE_SYMBOL;
          data_mode = line_start;
        end
        DATA: begin
          data_mode = 1'b1;
        end
        default: ;
      endcase
    end
  end

endmodule
