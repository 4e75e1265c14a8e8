// ============================================================================
// link_registers.sv
// Partition register block with request and ready handshake
// ============================================================================

module link_registers
  import panel_tx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 request,
  input  logic                                 write,
  input  logic [REG_ADDRESS_BITS-1:0]          address,
  input  logic [REG_DATA_BITS-1:0]             write_data,
  output logic [REG_DATA_BITS-1:0]             read_data,
  output logic                                 ready,
  output logic [LINKS_PER_PARTITION-1:0][31:0] link_config,
  output logic [LINKS_PER_PARTITION-1:0][7:0]  link_control,
  output logic [LINKS_PER_PARTITION-1:0][15:0] eq_cycles,
  input  logic [LINKS_PER_PARTITION-1:0][1:0]  training_state,
  input  logic [LINKS_PER_PARTITION-1:0]       lock_synchronized
);

  // Register numbers within a lane's block of 16
  localparam logic [3:0]  CONFIG_REGISTER    = 4'd0;
  localparam logic [3:0]  CONTROL_REGISTER   = 4'd1;
  localparam logic [3:0]  EQ_CYCLES_REGISTER = 4'd2;
  localparam logic [3:0]  STATUS_REGISTER    = 4'd3;
  localparam logic [15:0] EQ_CYCLES_RESET    = 16'd1024;

  // Training state in which a lane sends data (interface specification,
  // section Training)
  localparam logic [1:0]  DATA_STATE         = 2'd3;

  // STATUS bit 3, LOCK_LOST (new in release 1.2)
  localparam int          LOCK_LOST_BIT      = 3;

  logic                     request_previous;
  logic                     access;
  logic [3:0]               lane;
  logic [3:0]               register_number;
  logic [REG_DATA_BITS-1:0] read_value;
  logic [LINKS_PER_PARTITION-1:0] lock_lost;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // The master holds the request until ready and then drops it for at least
  // one cycle, so each rising edge is one access.
  assign access = request && !request_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
      ready            <= 1'b0;
    end else begin
      request_previous <= request;
      ready            <= access;
    end
  end

  assign lane            = address[7:4];
  assign register_number = address[3:0];

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < LINKS_PER_PARTITION; index++) begin : g_lane
    logic selected;
    logic lock_lost_set;
    logic lock_lost_clear;

    assign selected = access && write && (lane == 4'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_config[index]  <= '0;
        link_control[index] <= '0;
        eq_cycles[index]    <= EQ_CYCLES_RESET;
      end else if (selected) begin
        case (register_number)
          CONFIG_REGISTER:    link_config[index]  <= write_data;
          CONTROL_REGISTER:   link_control[index] <= write_data[7:0];
          EQ_CYCLES_REGISTER: eq_cycles[index]    <= write_data[15:0];
          default:            ;
        endcase
      end
    end

    // LOCK_LOST: set in the cycle in which the lane in DATA sees its
    // synchronized lock low, cleared by a STATUS write with bit 3 set; a set
    // in the cycle of the clear wins.
    assign lock_lost_set   = (training_state[index] == DATA_STATE) && !lock_synchronized[index];
    assign lock_lost_clear = selected && (register_number == STATUS_REGISTER)
                             && write_data[LOCK_LOST_BIT];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lock_lost[index] <= 1'b0;
      end else if (lock_lost_set) begin
        lock_lost[index] <= 1'b1;
      end else if (lock_lost_clear) begin
        lock_lost[index] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Unmapped addresses read zero
  always_comb begin
    read_value = '0;
    for (int index = 0; index < LINKS_PER_PARTITION; index++) begin
      if (lane == 4'(index)) begin
        case (register_number)
          CONFIG_REGISTER:    read_value = link_config[index];
          CONTROL_REGISTER:   read_value = {24'd0, link_control[index]};
          EQ_CYCLES_REGISTER: read_value = {16'd0, eq_cycles[index]};
          STATUS_REGISTER:    read_value = {28'd0, lock_lost[index], lock_synchronized[index],
                                            training_state[index]};
          default:            read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (access) begin
      read_data <= read_value;
    end
  end

endmodule
