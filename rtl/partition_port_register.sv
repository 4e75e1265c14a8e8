// ============================================================================
// partition_port_register.sv
// Line control and pixel words beside one partition
// ============================================================================

module partition_port_register
  import panel_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 line_strobe,
  input  logic                 line_frame_start,
  input  logic                 line_parity,
  input  logic                 line_valid,
  input  logic [XBAR_BITS-1:0] xbar_data,
  input  logic                 xbar_valid,

  output logic                 partition_line_strobe,
  output logic                 partition_line_frame_start,
  output logic                 partition_line_parity,
  output logic                 partition_line_valid,
  output logic [XBAR_BITS-1:0] partition_xbar_data,
  output logic                 partition_xbar_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_line_strobe      <= 1'b0;
      partition_line_frame_start <= 1'b0;
      partition_line_parity      <= 1'b0;
      partition_line_valid       <= 1'b0;
      partition_xbar_data        <= '0;
      partition_xbar_valid       <= 1'b0;
    end else begin
      partition_line_strobe      <= line_strobe;
      partition_line_frame_start <= line_frame_start;
      partition_line_parity      <= line_parity;
      partition_line_valid       <= line_valid;
      partition_xbar_data        <= xbar_data;
      partition_xbar_valid       <= xbar_valid;
    end
  end

endmodule
