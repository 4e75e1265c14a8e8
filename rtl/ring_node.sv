// ============================================================================
// ring_node.sv
// Register ring node with ring-to-core handshake
// ============================================================================

module ring_node
  import panel_tx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [RING_BITS-1:0]     ring_in_data,
  input  logic                     ring_in_valid,
  output logic [RING_BITS-1:0]     ring_out_data,
  output logic                     ring_out_valid,
  input  logic                     core_reset_n,
  output logic                     access_request,
  output logic                     access_write,
  output logic [15:0]              access_address,
  output logic [REG_DATA_BITS-1:0] access_write_data,
  input  logic                     access_acknowledge,
  input  logic [REG_DATA_BITS-1:0] access_read_data
);

  localparam int DEPTH          = 16;
  localparam int FRAME_BYTES    = 7;
  localparam int DETECT_STAGE   = FRAME_BYTES;
  localparam int HEADER_COUNT   = DEPTH - 2 - DETECT_STAGE;

  localparam logic [15:0] FIRST_BAD_ADDRESS = 16'h0500;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_BAD       = 2'd1;
  localparam logic [1:0] STATUS_NO_ANSWER = 2'd2;
  localparam logic [1:0] STATUS_BUSY      = 2'd3;

  // --------------------------------------------------------------------------
  // Crossings from the core domain
  // --------------------------------------------------------------------------

  logic core_running;
  logic acknowledge_sync;

  synchronizer #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_running)
  );

  synchronizer #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Frame detection
  // --------------------------------------------------------------------------

  // A frame is recognised once its run of valid bytes has ended, with byte 0
  // at the detect stage and the bytes on both sides of the run invalid.
  logic [DEPTH-1:0]     pipe_valid;
  logic [RING_BITS-1:0] pipe_data [DEPTH];

  logic                 frame_found;
  logic [RING_BITS-1:0] header;
  logic                 request_found;
  logic                 forward;
  logic                 execute;
  logic [15:0]          frame_address;
  logic [31:0]          frame_data;

  assign frame_found   = !pipe_valid[0]
                         && (&pipe_valid[DETECT_STAGE:1])
                         && !pipe_valid[DETECT_STAGE+1];
  assign header        = pipe_data[DETECT_STAGE];
  assign request_found = frame_found && !header[7];
  assign forward       = request_found && (header[3:0] != 4'd0);
  assign execute       = request_found && (header[3:0] == 4'd0);
  assign frame_address = {pipe_data[DETECT_STAGE-1], pipe_data[DETECT_STAGE-2]};
  assign frame_data    = {pipe_data[4], pipe_data[3], pipe_data[2], pipe_data[1]};

  // --------------------------------------------------------------------------
  // Access to the core
  // --------------------------------------------------------------------------

  logic                     busy;
  logic                     access_done;
  logic [REG_DATA_BITS-1:0] read_data;
  logic [1:0]               early_status;

  assign busy = access_request || acknowledge_sync;

  always_comb begin
    if (frame_address >= FIRST_BAD_ADDRESS) begin
      early_status = STATUS_BAD;
    end else if (!core_running) begin
      early_status = STATUS_NO_ANSWER;
    end else if (busy) begin
      early_status = STATUS_BUSY;
    end else begin
      early_status = STATUS_OK;
    end
  end

  logic launch;

  assign launch = execute && (early_status == STATUS_OK);

  // A core reset ends a pending access at once, since its acknowledge will
  // never come and the core ignores a request left high across its reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      access_done    <= 1'b0;
      read_data      <= '0;
    end else if (!core_running) begin
      access_request <= 1'b0;
    end else if (launch) begin
      access_request <= 1'b1;
      access_done    <= 1'b0;
    end else if (access_request && acknowledge_sync) begin
      access_request <= 1'b0;
      access_done    <= 1'b1;
      read_data      <= access_read_data;
    end
  end

  // The access buses have no reset. The core can copy them at any of its
  // edges while it sees the request, and a ring reset in that window must
  // not change them under it.
  always_ff @(posedge clk) begin
    if (launch) begin
      access_write      <= header[6];
      access_address    <= frame_address;
      access_write_data <= frame_data;
    end
  end

  // The core holds its read data while the acknowledge is seen here
  read_data_stable: assert property (@(posedge clk) disable iff (!rst_n)
                                     acknowledge_sync |-> $stable(access_read_data));

  // --------------------------------------------------------------------------
  // Response of the executed frame
  // --------------------------------------------------------------------------

  // The header of an executed frame is rebuilt as it enters the last stage,
  // and the data bytes of a read follow three to six cycles later. Frames are
  // at least eight cycles apart, so the next detection never overtakes the
  // header, while the data bytes keep their own counter.
  logic       header_wait;
  logic [2:0] header_count;
  logic       execute_write;
  logic [1:0] execute_status;
  logic [1:0] final_status;
  logic       insert_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_wait    <= 1'b0;
      header_count   <= '0;
      execute_write  <= 1'b0;
      execute_status <= STATUS_OK;
    end else if (execute) begin
      header_wait    <= 1'b1;
      header_count   <= 3'd1;
      execute_write  <= header[6];
      execute_status <= early_status;
    end else if (header_wait) begin
      header_wait    <= !insert_header;
      header_count   <= header_count + 3'd1;
    end
  end

  assign insert_header = header_wait && (header_count == 3'(HEADER_COUNT));

  always_comb begin
    if (execute_status != STATUS_OK) begin
      final_status = execute_status;
    end else if (access_done) begin
      final_status = STATUS_OK;
    end else begin
      final_status = STATUS_NO_ANSWER;
    end
  end

  logic                     data_wait;
  logic [2:0]               data_count;
  logic                     response_write;
  logic [REG_DATA_BITS-1:0] response_data;
  logic                     insert_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_wait      <= 1'b0;
      data_count     <= '0;
      response_write <= 1'b0;
    end else if (insert_header) begin
      data_wait      <= 1'b1;
      data_count     <= 3'd1;
      response_write <= execute_write;
    end else if (data_wait) begin
      data_wait      <= (data_count != 3'(FRAME_BYTES - 1));
      data_count     <= data_count + 3'd1;
    end
  end

  assign insert_data = data_wait && !response_write && (data_count >= 3'd3);

  // A read answers 0 unless it finished in time, and a write returns its own
  // data bytes unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (insert_header) begin
      response_data <= (final_status == STATUS_OK) ? read_data : '0;
    end else if (insert_data) begin
      response_data <= {response_data[23:0], 8'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic [RING_BITS-1:0] output_byte;

  always_comb begin
    if (insert_header) begin
      output_byte = {1'b1, execute_write, final_status, 4'd0};
    end else if (insert_data) begin
      output_byte = response_data[31:24];
    end else begin
      output_byte = pipe_data[DEPTH-2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], ring_in_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        pipe_data[stage] <= '0;
      end
    end else begin
      pipe_data[0] <= ring_in_data;
      for (int stage = 1; stage < DEPTH; stage++) begin
        pipe_data[stage] <= pipe_data[stage-1];
      end
      if (forward) begin
        pipe_data[DETECT_STAGE+1] <= {header[7:4], header[3:0] - 4'd1};
      end
      pipe_data[DEPTH-1] <= output_byte;
    end
  end

  assign ring_out_valid = pipe_valid[DEPTH-1];
  assign ring_out_data  = pipe_data[DEPTH-1];

endmodule
