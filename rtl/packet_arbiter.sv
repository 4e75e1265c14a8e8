// ============================================================================
// packet_arbiter.sv
// Line schedule of packets, payload and idle symbols
// ============================================================================

module packet_arbiter
  import panel_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_strobe,
  input  logic        line_frame_start,
  input  logic        line_parity,
  input  logic        line_valid,
  input  logic [11:0] line_number,
  input  logic [31:0] link_config,
  input  logic [7:0]  link_control,
  input  logic        data_mode,
  input  logic [9:0]  pattern_0,
  input  logic [9:0]  pattern_1,
  input  logic        pattern_seed,
  input  logic [15:0] payload,
  output logic        gearbox_clear,
  output logic        gearbox_write,
  output logic        gearbox_load,
  output logic        gearbox_shift,
  output logic [9:0]  symbol_0,
  output logic [9:0]  symbol_1,
  output logic        seed
);

  // Positions from t0, the cycle of the line-start packet
  localparam int POSITION_BITS  = 10;
  localparam int PAYLOAD_FIRST  = 10;
  localparam int PAYLOAD_LAST   = PAYLOAD_FIRST + PAYLOAD_CYCLES - 1;
  localparam int CONTROL_AT     = PAYLOAD_LAST + 1;
  localparam int CONFIG_LAST    = CONTROL_AT + 4;

  // Codes
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    LINE_NUMBER = 3'd1,
    PAYLOAD     = 3'd2,
    CONTROL     = 3'd3,
    CONFIG_0    = 3'd4,
    CONFIG_1    = 3'd5,
    CONFIG_2    = 3'd6,
    CONFIG_3    = 3'd7
  } segment_t;

  // Symbols as {is_k, byte, scramble_enable}
  function automatic logic [9:0] control_symbol(input logic [7:0] code);
    return {1'b1, code, 1'b0};
  endfunction

  function automatic logic [9:0] data_symbol(input logic [7:0] value);
    return {1'b0, value, 1'b1};
  endfunction

  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  segment_t                 segment;
  segment_t                 segment_next;
  logic                     line_send;
  logic [31:0]              config_copy;
  logic [7:0]               control_copy;
  logic [15:0]              crc;
  logic [15:0]              crc_next;
  logic                     crc_feedback;
  logic [7:0]               flags;
  logic [9:0]               next_0;
  logic [9:0]               next_1;
  logic                     next_seed;

  // --------------------------------------------------------------------------
  // Position and segment
  // --------------------------------------------------------------------------

  // The position holds at the last configuration cycle until the next strobe.
  always_comb begin
    position_next = position;
    segment_next  = segment;
    if (line_strobe) begin
      position_next = POSITION_BITS'(1);
      segment_next  = LINE_NUMBER;
    end else begin
      if (position != POSITION_BITS'(CONFIG_LAST)) begin
        position_next = position + 1'b1;
      end
      case (position)
        POSITION_BITS'(1):                 segment_next = IDLE;
        POSITION_BITS'(PAYLOAD_FIRST - 1): segment_next = PAYLOAD;
        POSITION_BITS'(PAYLOAD_LAST):      segment_next = CONTROL;
        POSITION_BITS'(CONTROL_AT):        segment_next = CONFIG_0;
        POSITION_BITS'(CONTROL_AT + 1):    segment_next = CONFIG_1;
        POSITION_BITS'(CONTROL_AT + 2):    segment_next = CONFIG_2;
        POSITION_BITS'(CONTROL_AT + 3):    segment_next = CONFIG_3;
        POSITION_BITS'(CONFIG_LAST):       segment_next = IDLE;
        default:                           segment_next = segment;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= POSITION_BITS'(CONFIG_LAST);
      segment  <= IDLE;
    end else begin
      position <= position_next;
      segment  <= segment_next;
    end
  end

  // --------------------------------------------------------------------------
  // Line copies and CRC
  // --------------------------------------------------------------------------

  // A lane sends the payload of a valid line that starts in data mode, and
  // stops at a cut. Its words are dropped otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_send    <= 1'b0;
      config_copy  <= '0;
      control_copy <= '0;
    end else begin
      if (line_strobe) begin
        line_send    <= line_valid && data_mode;
        config_copy  <= link_config;
        control_copy <= link_control;
      end else if (!data_mode) begin
        line_send <= 1'b0;
      end
    end
  end

  // CRC-16-CCITT over the four bytes, most significant bit first
  always_comb begin
    crc_next = 16'hFFFF;
    for (int index = 31; index >= 0; index--) begin
      crc_feedback = crc_next[15] ^ config_copy[index];
      crc_next     = {crc_next[14:0], 1'b0} ^ (crc_feedback ? 16'h1021 : 16'h0000);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else begin
      crc <= crc_next;
    end
  end

  // --------------------------------------------------------------------------
  // Gearbox control
  // --------------------------------------------------------------------------

  // The gearbox is loaded one cycle ahead of the first payload cycle and
  // shifted after every payload cycle but the last.
  assign gearbox_clear = line_strobe;
  assign gearbox_write = line_send;
  assign gearbox_load  = line_send && (position == POSITION_BITS'(PAYLOAD_FIRST - 1));
  assign gearbox_shift = line_send && (segment == PAYLOAD) && (position != POSITION_BITS'(PAYLOAD_LAST));

  // --------------------------------------------------------------------------
  // Symbol selection and packet header register
  // --------------------------------------------------------------------------

  assign flags = {5'd0, line_valid, line_parity, line_frame_start};

  always_comb begin
    next_0    = control_symbol(K28_5);
    next_1    = control_symbol(K28_5);
    next_seed = 1'b0;
    if (!data_mode) begin
      next_0    = pattern_0;
      next_1    = pattern_1;
      next_seed = pattern_seed;
    end else if (line_strobe) begin
      next_0    = control_symbol(K27_7);
      next_1    = data_symbol(flags);
      next_seed = 1'b1;
    end else begin
      case (segment)
        LINE_NUMBER: begin
          next_0 = data_symbol(line_number[7:0]);
          next_1 = data_symbol({4'd0, line_number[11:8]});
        end
        PAYLOAD: begin
          if (line_send) begin
            next_0 = data_symbol(payload[7:0]);
            next_1 = data_symbol(payload[15:8]);
          end
        end
        CONTROL: begin
          next_0 = control_symbol(K28_2);
          next_1 = data_symbol(control_copy);
        end
        CONFIG_0: begin
          next_0 = control_symbol(K28_3);
          next_1 = data_symbol(config_copy[31:24]);
        end
        CONFIG_1: begin
          next_0 = data_symbol(config_copy[23:16]);
          next_1 = data_symbol(config_copy[15:8]);
        end
        CONFIG_2: begin
          next_0 = data_symbol(config_copy[7:0]);
          next_1 = data_symbol(crc[15:8]);
        end
        CONFIG_3: begin
          next_0 = data_symbol(crc[7:0]);
          next_1 = control_symbol(K28_5);
        end
        default: begin
          next_0 = control_symbol(K28_5);
          next_1 = control_symbol(K28_5);
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_0 <= {1'b0, D21_5, 1'b0};
      symbol_1 <= {1'b0, D21_5, 1'b0};
      seed     <= 1'b0;
    end else begin
      symbol_0 <= next_0;
      symbol_1 <= next_1;
      seed     <= next_seed;
    end
  end

endmodule
