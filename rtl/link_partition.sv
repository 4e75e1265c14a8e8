// ============================================================================
// link_partition.sv
// Hardened partition of link lanes and their registers
// ============================================================================

module link_partition
  import panel_tx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Line control
  input  logic                             line_strobe,
  input  logic                             line_frame_start,
  input  logic                             line_parity,
  input  logic                             line_valid,

  // Pixel words
  input  logic [XBAR_BITS-1:0]             xbar_data,
  input  logic                             xbar_valid,

  // Registers
  input  logic                             reg_request,
  input  logic                             reg_write,
  input  logic [REG_ADDRESS_BITS-1:0]      reg_address,
  input  logic [REG_DATA_BITS-1:0]         reg_write_data,
  output logic [REG_DATA_BITS-1:0]         reg_read_data,
  output logic                             reg_ready,

  // Links
  output logic [PARTITION_LINK_BITS-1:0]   link_data,
  input  logic [LINKS_PER_PARTITION-1:0]   link_lock,

  // Test
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

  logic                                           line_strobe_q;
  logic                                           line_frame_start_q;
  logic                                           line_parity_q;
  logic                                           line_valid_q;
  logic [LINKS_PER_PARTITION-1:0][PIXEL_BITS-1:0] word_q;
  logic                                           word_valid_q;
  logic                                           reg_request_q;
  logic                                           reg_write_q;
  logic [REG_ADDRESS_BITS-1:0]                    reg_address_q;
  logic [REG_DATA_BITS-1:0]                       reg_write_data_q;
  logic [11:0]                                    line_number;

  logic [LINKS_PER_PARTITION-1:0][31:0]           link_config;
  logic [LINKS_PER_PARTITION-1:0][7:0]            link_control;
  logic [LINKS_PER_PARTITION-1:0][15:0]           eq_cycles;
  logic [LINKS_PER_PARTITION-1:0][1:0]            training_state;
  logic [LINKS_PER_PARTITION-1:0]                 lock_synchronized;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_strobe_q      <= 1'b0;
      line_frame_start_q <= 1'b0;
      line_parity_q      <= 1'b0;
      line_valid_q       <= 1'b0;
      word_valid_q       <= 1'b0;
      reg_request_q      <= 1'b0;
      reg_write_q        <= 1'b0;
      reg_address_q      <= '0;
      reg_write_data_q   <= '0;
    end else begin
      line_strobe_q      <= line_strobe;
      line_frame_start_q <= line_frame_start;
      line_parity_q      <= line_parity;
      line_valid_q       <= line_valid;
      word_valid_q       <= xbar_valid;
      reg_request_q      <= reg_request;
      reg_write_q        <= reg_write;
      reg_address_q      <= reg_address;
      reg_write_data_q   <= reg_write_data;
    end
  end

  // Word bits 31:30 are always zero and are not registered.
  for (genvar lane = 0; lane < LINKS_PER_PARTITION; lane++) begin : g_word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q[lane] <= '0;
      end else begin
        word_q[lane] <= xbar_data[WORD_BITS*lane +: PIXEL_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line number
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else if (line_strobe_q) begin
      if (line_frame_start_q) begin
        line_number <= '0;
      end else begin
        line_number <= line_number + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  link_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (reg_request_q),
    .write             (reg_write_q),
    .address           (reg_address_q),
    .write_data        (reg_write_data_q),
    .read_data         (reg_read_data),
    .ready             (reg_ready),
    .link_config       (link_config),
    .link_control      (link_control),
    .eq_cycles         (eq_cycles),
    .training_state    (training_state),
    .lock_synchronized (lock_synchronized)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // The lock inputs are asynchronous and go straight to each lane's
  // synchronizer.
  for (genvar lane = 0; lane < LINKS_PER_PARTITION; lane++) begin : g_lane
    link_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .line_strobe       (line_strobe_q),
      .line_frame_start  (line_frame_start_q),
      .line_parity       (line_parity_q),
      .line_valid        (line_valid_q),
      .line_number       (line_number),
      .word              (word_q[lane]),
      .word_valid        (word_valid_q),
      .link_config       (link_config[lane]),
      .link_control      (link_control[lane]),
      .eq_cycles         (eq_cycles[lane]),
      .link_lock         (link_lock[lane]),
      .link_data         (link_data[LINK_BITS*lane +: LINK_BITS]),
      .training_state    (training_state[lane]),
      .lock_synchronized (lock_synchronized[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The scan inputs are connected when the chains are stitched after
  // placement.
  assign scan_out = '0;

endmodule
