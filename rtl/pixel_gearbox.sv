// ============================================================================
// pixel_gearbox.sv
// Pixel word FIFO and 30-to-16 bit gearbox
// ============================================================================

module pixel_gearbox
  import panel_tx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  word_valid,
  input  logic [PIXEL_BITS-1:0] word,
  input  logic                  load,
  input  logic                  shift,
  output logic [15:0]           payload
);

  // The read schedule keeps at most three words waiting.
  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = 2;
  localparam int BUFFER_BITS  = PIXEL_BITS + 15;

  logic [DEPTH-1:0][PIXEL_BITS-1:0] memory;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [PIXEL_BITS-1:0]            pixel;
  logic                             pop;

  logic [BUFFER_BITS-1:0]           buffer;
  logic [BUFFER_BITS-1:0]           buffer_next;
  logic [BUFFER_BITS-1:0]           residual;
  logic [BUFFER_BITS-1:0]           appended;
  logic [5:0]                       count;
  logic [5:0]                       count_next;

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory <= '0;
    end else if (word_valid) begin
      memory[write_pointer] <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign pixel = memory[read_pointer];

  // --------------------------------------------------------------------------
  // Bit buffer
  // --------------------------------------------------------------------------

  // Bits above count are always zero, so a new pixel is merged with an OR.
  // While shifting, count stays in 16..45: a pixel is appended whenever
  // fewer than 16 bits would remain.
  assign residual = {16'd0, buffer[BUFFER_BITS-1:16]};
  assign appended = {15'd0, pixel} << count[3:0];

  always_comb begin
    pop         = 1'b0;
    buffer_next = buffer;
    count_next  = count;
    if (load) begin
      pop         = 1'b1;
      buffer_next = {15'd0, pixel};
      count_next  = 6'(PIXEL_BITS);
    end else if (shift) begin
      if (!count[5]) begin
        pop         = 1'b1;
        buffer_next = residual | appended;
        count_next  = count + 6'(PIXEL_BITS - 16);
      end else begin
        buffer_next = residual;
        count_next  = count - 6'd16;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      count  <= '0;
    end else if (clear) begin
      buffer <= '0;
      count  <= '0;
    end else begin
      buffer <= buffer_next;
      count  <= count_next;
    end
  end

  assign payload = buffer[15:0];

endmodule
