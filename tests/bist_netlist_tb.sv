// ============================================================================
// bist_netlist_tb.sv
// Memory BIST over the register ring on a netlist
// ============================================================================

`timescale 1ns / 1ps

module bist_netlist_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD  = 7.843;
  localparam realtime PIXEL_PERIOD = 13.468;
  localparam realtime RING_PERIOD  = 80.0;

  localparam int RESET_RING_CYCLES  = 8;
  localparam int RESET_PIXEL_CYCLES = 16;

  logic core_clk    = 1'b0;
  logic pixel_clk   = 1'b0;
  logic ring_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic pixel_rst_n = 1'b0;
  logic ring_rst_n  = 1'b0;

  // The core period is odd in picoseconds, so its high phase is one step
  // shorter than its low phase.
  localparam realtime CORE_HIGH = 3.921;

  initial forever begin
    core_clk = 1'b1;
    #(CORE_HIGH);
    core_clk = 1'b0;
    #(CORE_PERIOD - CORE_HIGH);
  end

  initial begin
    #2.5;
    forever begin
      pixel_clk = 1'b1;
      #(PIXEL_PERIOD / 2);
      pixel_clk = 1'b0;
      #(PIXEL_PERIOD / 2);
    end
  end

  initial begin
    #5.0;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  longint core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_in_valid = 1'b0;
  wire  [7:0] ring_out_data;
  wire        ring_out_valid;

  panel_tx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pixel_clk       (pixel_clk),
    .pixel_rst_n     (pixel_rst_n),
    .pix_data        (240'd0),
    .pix_valid       (1'b0),
    .pix_line_start  (1'b0),
    .pix_frame_start (1'b0),
    .link_data       (),
    .link_lock       (16'h0000),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (24'd0),
    .scan_out        ()
  );

`ifdef BIST_RTL
  localparam string LEVEL = "RTL";
`else
  localparam string LEVEL = "NETLIST";
`endif

  int errors = 0;

  function automatic void report_error(input string message);
    errors++;
    $error("%s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Stuck cell
  // --------------------------------------------------------------------------

  // One bit of one word of a bank's array holds its value whatever is
  // written, which is the cell fault that the march is built to find, on
  // whichever port the BIST reads. The kit model keeps the array in a
  // variable, which cannot be forced, so the bit is put back 0.1 ns after
  // every clock edge of the macro and is read stuck at the next edge.
  int       stuck_bank  = -1;
  int       stuck_word  = 341;
  int       stuck_bit   = 7;
  bit       stuck_value = 1'b0;

  `define STUCK_CELL(BANK, MEMORY) \
    always @(posedge MEMORY.A_CLK_MUX or posedge MEMORY.B_CLK_MUX) begin \
      if (stuck_bank == BANK) begin \
        #0.1; \
        MEMORY.mem_arr[stuck_word][stuck_bit] = stuck_value; \
      end \
    end

`ifdef BIST_RTL
  for (genvar b = 0; b < 16; b++) begin : g_stuck
    `STUCK_CELL(b, dut.g_bank[b].u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist)
  end
`else
  `STUCK_CELL(0,  dut.\g_bank[0].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(1,  dut.\g_bank[1].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(2,  dut.\g_bank[2].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(3,  dut.\g_bank[3].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(4,  dut.\g_bank[4].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(5,  dut.\g_bank[5].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(6,  dut.\g_bank[6].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(7,  dut.\g_bank[7].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(8,  dut.\g_bank[8].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(9,  dut.\g_bank[9].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(10, dut.\g_bank[10].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(11, dut.\g_bank[11].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(12, dut.\g_bank[12].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(13, dut.\g_bank[13].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(14, dut.\g_bank[14].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
  `STUCK_CELL(15, dut.\g_bank[15].u_bank.u_sram.u_macro  .i_SRAM_2P_behavioral_bm_bist)
`endif

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  localparam int FRAME_BYTES  = 7;
  localparam int NODE_DELAY   = 16;
  localparam int ACCESS_SPACE = 26;
  localparam int ANSWER_LIMIT = NODE_DELAY + FRAME_BYTES + 8;

  longint     ring_cycles = 0;
  logic [7:0] answer_bytes [FRAME_BYTES];
  int         answer_count = 0;
  int         answers      = 0;
  longint     answer_core_cycle;
  longint     run_core_cycle;
  bit         watching = 1'b0;

  // Responses leave as runs of exactly seven valid bytes
  always @(posedge ring_clk) begin
    ring_cycles++;
    if (watching && ring_out_valid === 1'b1) begin
      if (answer_count == 0) begin
        run_core_cycle = core_cycles;
      end
      if (answer_count < FRAME_BYTES) begin
        answer_bytes[answer_count] = ring_out_data;
      end
      answer_count++;
    end else if (watching && ring_out_valid === 1'b0) begin
      if (answer_count == FRAME_BYTES) begin
        answer_core_cycle = run_core_cycle;
        answers++;
      end else if (answer_count != 0) begin
        report_error($sformatf("ring: run of %0d valid bytes on ring_out", answer_count));
      end
      answer_count = 0;
    end else if (watching) begin
      report_error($sformatf("ring: ring_out_valid is %b", ring_out_valid));
    end
  end

  longint last_byte0_ring  = -100;
  longint byte6_core_cycle;

  // One access at this node. Returns the answer's data and the core cycles
  // at which byte 6 arrived and the answer's byte 0 was seen.
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] answer, output longint sent_cycle,
                             output longint answered_cycle);
    logic [7:0] bytes [FRAME_BYTES];
    int         answered;
    longint     waited;

    bytes = '{{1'b0, write, 2'b00, 4'd0}, address[15:8], address[7:0],
              data[31:24], data[23:16], data[15:8], data[7:0]};

    // Spacing keeps the node from answering busy
    while (ring_cycles < last_byte0_ring + ACCESS_SPACE) @(posedge ring_clk);

    answered = answers;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      @(posedge ring_clk);
      if (i == 0) last_byte0_ring = ring_cycles;
      if (i == FRAME_BYTES - 1) byte6_core_cycle = core_cycles;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    sent_cycle    = byte6_core_cycle;

    waited = 0;
    while (answers == answered && waited < ANSWER_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end

    // The monitor takes the edge first
    #1;
    if (answers == answered) begin
      report_error($sformatf("ring: no answer to the %s of 0x%04h", write ? "write" : "read", address));
      answer         = 'x;
      answered_cycle = core_cycles;
      return;
    end

    answer         = {answer_bytes[3], answer_bytes[4], answer_bytes[5], answer_bytes[6]};
    answered_cycle = answer_core_cycle;
    if (answer_bytes[0] !== {1'b1, write, 2'b00, 4'd0}) begin
      report_error($sformatf("ring: answer header 0x%02h to the %s of 0x%04h, expected 0x%02h",
                             answer_bytes[0], write ? "write" : "read", address,
                             {1'b1, write, 2'b00, 4'd0}));
    end
    if ({answer_bytes[1], answer_bytes[2]} !== address) begin
      report_error($sformatf("ring: answer address 0x%02h%02h, expected 0x%04h", answer_bytes[1],
                             answer_bytes[2], address));
    end
    if (write && answer !== data) begin
      report_error($sformatf("ring: write answer 0x%08h, expected the write data 0x%08h", answer, data));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] answer);
    longint sent_cycle;
    longint answered_cycle;
    ring_access(1'b0, address, 32'h0, answer, sent_cycle, answered_cycle);
  endtask

  // --------------------------------------------------------------------------
  // BIST registers
  // --------------------------------------------------------------------------

  localparam logic [15:0] BIST_CONTROL   = 16'h0000;
  localparam logic [15:0] BIST_STATUS    = 16'h0001;
  localparam logic [15:0] BIST_SIGNATURE = 16'h0010;

  localparam int          BANKS          = 16;
  localparam longint      RUN_LIMIT      = 65536;
  localparam logic [31:0] GOOD_SIGNATURE = 32'hD0ED_D0ED;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int          expect_bank = -1;
  logic [31:0] status;
  logic [31:0] expected_status;
  logic [31:0] signature [BANKS];
  logic [31:0] answer;
  longint      start_sent;
  longint      start_answered;
  longint      poll_sent;
  longint      poll_answered;
  longint      busy_sent;
  int          polls;
  bit          busy_fell;
  longint      run_cycles;
  longint      run_low;
  longint      run_high;

  initial begin
    void'($value$plusargs("stuck_bank=%d", stuck_bank));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_word=%d", stuck_word));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("expect_stuck=%d", expect_bank));
    if (stuck_bank >= BANKS || stuck_bit < 0 || stuck_bit > 31 || stuck_word < 0 || stuck_word > 511
        || expect_bank >= BANKS) begin
      $fatal(1, "bist: fault plusargs out of range");
    end
    if (stuck_bank >= 0) begin
      $display("bist: bank %0d word %0d bit %0d stuck at %0d", stuck_bank, stuck_word, stuck_bit,
               stuck_value);
    end

    // Resets, each released on a falling edge of its own clock
    repeat (RESET_PIXEL_CYCLES) @(posedge pixel_clk);
    @(negedge pixel_clk);
    pixel_rst_n = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    watching = 1'b1;
    repeat (16) @(posedge ring_clk);

    ring_read(BIST_STATUS, status);
    if (status !== 32'h0) begin
      report_error($sformatf("bist: BIST_STATUS reads 0x%08h after reset, expected 0", status));
    end

    // Start, then poll until busy falls
    ring_access(1'b1, BIST_CONTROL, 32'h1, answer, start_sent, start_answered);
    polls     = 0;
    busy_sent = start_sent;
    busy_fell = 1'b0;
    forever begin
      ring_access(1'b0, BIST_STATUS, 32'h0, status, poll_sent, poll_answered);
      polls++;
      if (status[0] === 1'b0) begin
        busy_fell = 1'b1;
        break;
      end
      if (status[0] !== 1'b1) begin
        report_error($sformatf("bist: BIST_STATUS reads 0x%08h while polling", status));
        break;
      end
      busy_sent = poll_sent;
      if (busy_sent - start_answered > RUN_LIMIT) begin
        report_error($sformatf("bist: still busy %0d cycles after the start write was answered",
                               busy_sent - start_answered));
        break;
      end
    end

    // The write took effect between its byte 6 and its answer, and each read
    // likewise, so the fall of busy lies between these bounds.
    run_cycles = poll_sent - start_sent;
    run_low    = busy_sent - start_answered;
    run_high   = poll_answered - start_sent;
    if (run_low < 0) run_low = 0;
    if (busy_fell) begin
      $display("bist: busy fell %0d cycles after the start write (between %0d and %0d), %0d polls",
               run_cycles, run_low, run_high, polls);
    end

    // Status and signatures
    ring_read(BIST_STATUS, status);
    for (int n = 0; n < BANKS; n++) begin
      ring_read(BIST_SIGNATURE + 16'(n), signature[n]);
    end
    $display("bist: BIST_STATUS 0x%08h", status);
    for (int n = 0; n < BANKS; n++) begin
      $display("bist: BIST_SIGNATURE_%0d 0x%08h", n, signature[n]);
    end

    expected_status = expect_bank < 0 ? 32'hFFFF_0006 : {16'hFFFF ^ (16'h1 << expect_bank), 16'h0002};
    if (status !== expected_status) begin
      report_error($sformatf("bist: BIST_STATUS 0x%08h, expected 0x%08h (busy 0, done 1, pass %0d, %s)",
                             status, expected_status, expect_bank < 0,
                             expect_bank < 0 ? "every bank passing" :
                                               $sformatf("bank %0d alone failing", expect_bank)));
    end
    for (int n = 0; n < BANKS; n++) begin
      if (n == expect_bank) begin
        if ($isunknown(signature[n]) || signature[n][31:16] == signature[n][15:0]) begin
          report_error($sformatf("bist: bank %0d signatures 0x%08h, expected an unequal pair", n,
                                 signature[n]));
        end
      end else if (signature[n] !== GOOD_SIGNATURE) begin
        report_error($sformatf("bist: bank %0d signatures 0x%08h, expected 0x%08h", n, signature[n],
                               GOOD_SIGNATURE));
      end
    end

    // Result
    if (errors != 0) begin
      $error("BIST %s FAIL: %0d errors", LEVEL, errors);
    end else if (expect_bank < 0) begin
      $display("BIST %s PASS: done, pass and 16 bank flags set, 16 signatures 0x%08h, busy fell %0d cycles after the start write (between %0d and %0d)",
               LEVEL, GOOD_SIGNATURE, run_cycles, run_low, run_high);
    end else begin
      $display("BIST %s PASS: stuck bit in bank %0d reported", LEVEL, expect_bank);
    end
    $finish;
  end

  // A run that hangs never passes
  initial begin
    #(1.0ms);
    $fatal(1, "bist: time-out at %0t", $realtime);
  end

endmodule
