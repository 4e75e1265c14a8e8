// ============================================================================
// control_registers.sv
// Top register file and partition register master
// ============================================================================

module control_registers
  import panel_tx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Ring handshake
  input  logic                                    access_request,
  input  logic                                    access_write,
  input  logic [15:0]                             access_address,
  input  logic [REG_DATA_BITS-1:0]                access_write_data,
  output logic                                    access_acknowledge,
  output logic [REG_DATA_BITS-1:0]                access_read_data,

  // Memory BIST
  output logic                                    bist_start,
  input  logic                                    bist_busy,
  input  logic                                    bist_done,
  input  logic                                    bist_pass,
  input  logic [BANKS-1:0]                        bist_bank_pass,
  input  logic [BANKS*REG_DATA_BITS-1:0]          bist_signatures,

  // Timing generator
  output logic [11:0]                             freerun_lines,
  input  logic [11:0]                             line_number,
  input  logic                                    free_running,

  // Partition registers
  output logic [PARTITIONS-1:0]                   reg_request,
  output logic [PARTITIONS-1:0]                   reg_write,
  output logic [PARTITIONS*REG_ADDRESS_BITS-1:0]  reg_address,
  output logic [PARTITIONS*REG_DATA_BITS-1:0]     reg_write_data,
  input  logic [PARTITIONS*REG_DATA_BITS-1:0]     reg_read_data,
  input  logic [PARTITIONS-1:0]                   reg_ready
);

  localparam logic [11:0] FREERUN_LINES_RESET = 12'd2250;

  localparam logic [7:0] ADDRESS_BIST_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_BIST_STATUS  = 8'h01;
  localparam logic [7:0] ADDRESS_FREERUN      = 8'h02;
  localparam logic [7:0] ADDRESS_LINE_STATUS  = 8'h03;
  localparam logic [3:0] SIGNATURE_PAGE       = 4'h1;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT,
    STATE_ACKNOWLEDGE
  } state_t;

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------

  // A request left high across a core reset is ignored until it has been
  // seen low once, so an access is never performed twice. The inverted
  // request is synchronized, so the reset value of the synchronizer reads as
  // a request and cannot pass for the low level.
  logic request_idle;
  logic request_sync;
  logic request_seen_low;

  synchronizer #(
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!access_request),
    .q     (request_idle)
  );

  assign request_sync = !request_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  state_t                   state;
  logic                     held_write;
  logic [15:0]              held_address;
  logic [REG_DATA_BITS-1:0] held_data;
  logic                     top_block;
  logic                     partition_block;
  logic [1:0]               partition_index;
  logic [REG_DATA_BITS-1:0] top_read_data;
  logic [PARTITIONS-1:0]    launch;
  logic [PARTITIONS-1:0]    ready_seen;
  logic [REG_DATA_BITS-1:0] partition_read_data [PARTITIONS];
  logic                     return_valid;
  logic [REG_DATA_BITS-1:0] return_data;

  assign top_block       = (held_address[15:8] == 8'h00);
  assign partition_block = (held_address[15:8] >= 8'h01) && (held_address[15:8] <= 8'(PARTITIONS));
  assign partition_index = 2'(held_address[9:8] - 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= STATE_IDLE;
      held_write         <= 1'b0;
      held_address       <= '0;
      held_data          <= '0;
      launch             <= '0;
      access_acknowledge <= 1'b0;
    end else begin
      launch <= '0;
      case (state)
        STATE_IDLE: begin
          if (request_sync && request_seen_low) begin
            held_write   <= access_write;
            held_address <= access_address;
            held_data    <= access_write_data;
            state        <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (partition_block) begin
            launch[partition_index] <= 1'b1;
            state                   <= STATE_WAIT;
          end else begin
            access_acknowledge <= 1'b1;
            state              <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_WAIT: begin
          if (return_valid) begin
            access_acknowledge <= 1'b1;
            state              <= STATE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_sync) begin
            access_acknowledge <= 1'b0;
            state              <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The read data has no reset. A core reset can fall after the ring node's
  // synchronizer has taken the acknowledge, and the ring node then still
  // copies the data.
  always_ff @(posedge clk) begin
    if ((state == STATE_DECODE) && !partition_block) begin
      access_read_data <= (top_block && !held_write) ? top_read_data : '0;
    end else if ((state == STATE_WAIT) && return_valid) begin
      access_read_data <= held_write ? '0 : return_data;
    end
  end

  // The ring node holds the access buses while the request is seen here
  access_buses_stable: assert property (@(posedge clk) disable iff (!rst_n)
                                        request_sync |-> $stable({access_write, access_address, access_write_data}));

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------

  logic top_write;

  assign top_write = (state == STATE_DECODE) && top_block && held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freerun_lines <= FREERUN_LINES_RESET;
    end else if (top_write && (held_address[7:0] == ADDRESS_FREERUN)) begin
      freerun_lines <= held_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= top_write
                    && (held_address[7:0] == ADDRESS_BIST_CONTROL)
                    && held_data[0]
                    && !bist_busy;
    end
  end

  always_comb begin
    top_read_data = '0;
    if (held_address[7:4] == SIGNATURE_PAGE) begin
      top_read_data = bist_signatures[held_address[3:0]*REG_DATA_BITS +: REG_DATA_BITS];
    end else begin
      case (held_address[7:0])
        ADDRESS_BIST_STATUS: begin
          top_read_data[0]     = bist_busy;
          top_read_data[1]     = bist_done;
          top_read_data[2]     = bist_pass;
          top_read_data[31:16] = bist_bank_pass;
        end
        ADDRESS_FREERUN: begin
          top_read_data[11:0] = freerun_lines;
        end
        ADDRESS_LINE_STATUS: begin
          top_read_data[11:0] = line_number;
          top_read_data[12]   = free_running;
        end
        default: begin
          top_read_data = '0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Partition register ports
  // --------------------------------------------------------------------------

  // Each partition has its own copy of the bus registers, placed beside its
  // ports. The master reacts to reg_ready only through these registers, so
  // no path crosses the die from a partition to the sequencer.
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reg_request[k] <= 1'b0;
      end else if (launch[k]) begin
        reg_request[k] <= 1'b1;
      end else if (reg_ready[k]) begin
        reg_request[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reg_write[k]                                          <= 1'b0;
        reg_address[k*REG_ADDRESS_BITS +: REG_ADDRESS_BITS]   <= '0;
        reg_write_data[k*REG_DATA_BITS +: REG_DATA_BITS]      <= '0;
      end else if (launch[k]) begin
        reg_write[k]                                          <= held_write;
        reg_address[k*REG_ADDRESS_BITS +: REG_ADDRESS_BITS]   <= held_address[7:0];
        reg_write_data[k*REG_DATA_BITS +: REG_DATA_BITS]      <= held_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_seen[k]          <= 1'b0;
        partition_read_data[k] <= '0;
      end else begin
        ready_seen[k] <= reg_ready[k] && reg_request[k];
        if (reg_ready[k] && reg_request[k]) begin
          partition_read_data[k] <= reg_read_data[k*REG_DATA_BITS +: REG_DATA_BITS];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return stage
  // --------------------------------------------------------------------------

  // One register stage between the partition-side registers and the
  // sequencer, so the wire across the die has a cycle to itself. Only the
  // partition being accessed raises ready_seen.
  logic [REG_DATA_BITS-1:0] return_select;

  always_comb begin
    return_select = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (ready_seen[k]) begin
        return_select = return_select | partition_read_data[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_data  <= '0;
    end else begin
      return_valid <= |ready_seen;
      return_data  <= return_select;
    end
  end

endmodule
