// ============================================================================
// line_read.sv
// Line buffer read schedule after each strobe
// ============================================================================

module line_read
  import panel_tx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               line_strobe,
  input  logic                               line_parity,
  input  logic                               line_valid,

  input  logic                               bist_request,
  output logic                               read_idle,

  output logic [BANKS-1:0]                   read_enable,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0] read_address,

  output logic                               read_valid,
  output logic [$clog2(BANKS)-1:0]           read_rotation
);

  localparam int BANK_BITS     = $clog2(BANKS);
  localparam int STEP_BITS     = $clog2(GROUP_PIXELS);
  localparam int SCHEDULE_LAST = 14;

  logic                               clear_n;
  logic                               running_q;
  logic [3:0]                         phase_q;
  logic [STEP_BITS-1:0]               step_q;
  logic                               parity_q;
  logic                               start;
  logic                               scheduled;
  logic                               issue;
  logic                               issue_parity;
  logic                               last_step;

  logic                               issue_q;
  logic [BANK_BITS-1:0]               rotation_q;
  logic [1:0]                         valid_q;
  logic [1:0][BANK_BITS-1:0]          rotation_pipe_q;

  logic [BANKS-1:0]                   bank_hit;
  logic [BANKS-1:0][ADDRESS_BITS-1:0] bank_address;

  synchronizer #(.STAGES(2)) u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clear_n)
  );

  // --------------------------------------------------------------------------
  // Step schedule
  // --------------------------------------------------------------------------

  // Eight steps in every fifteen cycles, at phases 0, 1, 3, 5, ... 13, so step
  // i reaches the SRAM pins in cycle s + 1 + floor(15 i / 8). A strobe that
  // comes during a line or a BIST request starts no read.
  assign start        = line_strobe & line_valid & ~bist_request & ~running_q;
  assign scheduled    = running_q & ((phase_q == 4'd0) | phase_q[0]);
  assign issue        = start | scheduled;
  assign issue_parity = running_q ? parity_q : line_parity;
  assign last_step    = (step_q == STEP_BITS'(GROUP_PIXELS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      phase_q   <= '0;
      step_q    <= '0;
      parity_q  <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      phase_q   <= 4'd1;
      step_q    <= STEP_BITS'(1);
      parity_q  <= line_parity;
    end else if (running_q) begin
      phase_q <= (phase_q == 4'(SCHEDULE_LAST)) ? 4'd0 : phase_q + 4'd1;
      if (scheduled) begin
        step_q    <= last_step ? '0 : step_q + 1'b1;
        running_q <= ~last_step;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank addresses
  // --------------------------------------------------------------------------

  // At step i bank b serves link (b - i) mod BANKS, if that link exists
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_BITS-1:0] link;

    assign link            = BANK_BITS'(b) - step_q[BANK_BITS-1:0];
    assign bank_hit[b]     = (32'(link) < LINKS);
    assign bank_address[b] = {issue_parity, (ADDRESS_BITS-1)'(WORDS_PER_GROUP * link + 32'(step_q >> BANK_BITS))};
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!clear_n) begin
        read_enable[b]  <= 1'b0;
        read_address[b] <= '0;
      end else begin
        read_enable[b] <= issue & bank_hit[b];
        if (issue & bank_hit[b]) begin
          read_address[b] <= bank_address[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word valid and rotation, aligned with the bank output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q         <= 1'b0;
      rotation_q      <= '0;
      valid_q         <= '0;
      rotation_pipe_q <= '0;
    end else begin
      issue_q         <= issue;
      rotation_q      <= step_q[BANK_BITS-1:0];
      valid_q         <= {valid_q[0], issue_q};
      rotation_pipe_q <= {rotation_pipe_q[0], rotation_q};
    end
  end

  assign read_valid    = valid_q[1];
  assign read_rotation = rotation_pipe_q[1];

  // --------------------------------------------------------------------------
  // BIST entry
  // --------------------------------------------------------------------------

  // High once the last step of the line has left the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_idle <= 1'b0;
    end else begin
      read_idle <= bist_request & ~running_q & ~issue_q;
    end
  end

endmodule
