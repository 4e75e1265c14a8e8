// ============================================================================
// scan_shift_tb.sv
// Scan shift, stagger and capture on a netlist
// ============================================================================

`timescale 1ns / 10ps

module scan_shift_tb;
  import panel_tx_pkg::*;
  import scan_chain_pkg::*;

  // --------------------------------------------------------------------------
  // Test clock
  // --------------------------------------------------------------------------

  localparam realtime CYCLE          = 12.5;
  localparam int      PHASES         = 4;
  localparam int      PATTERN_FRAMES = 128;
  localparam int      ROOTS          = 1 + PARTITIONS;

  logic             core_clk  = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en   = 1'b0;
  logic             reset_n   = 1'b0;
  logic [PORTS-1:0] scan_in   = '0;
  wire  [PORTS-1:0] scan_out;

  int      phase;
  bit      shifting;
  realtime last_rise = -1.0;
  int      errors;

  // Roots that pulse in a test cycle: bit 0 is the top, bit k + 1 partition k
  function automatic logic [ROOTS-1:0] root_mask(bit shift, int cycle_phase);
    logic [ROOTS-1:0] mask;
    mask = '0;
    if (shift) begin
      mask[0] = (cycle_phase == 0);
      for (int k = 0; k < PARTITIONS; k++) begin
        mask[k+1] = (cycle_phase == k);
      end
    end else if (cycle_phase == 0) begin
      mask = '1;
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Level under test
  // --------------------------------------------------------------------------

  wire [ROOTS-1:0] roots;

`ifdef SCAN_LEVEL_PANEL_TX
  localparam string LEVEL = "panel_tx";

  panel_tx dut (
    .core_clk        (core_clk),
    .core_rst_n      (reset_n),
    .pixel_clk       (1'b0),
    .pixel_rst_n     (reset_n),
    .pix_data        ('0),
    .pix_valid       (1'b0),
    .pix_line_start  (1'b0),
    .pix_frame_start (1'b0),
    .link_data       (),
    .link_lock       ('1),
    .ring_clk        (1'b0),
    .ring_rst_n      (reset_n),
    .ring_in_data    ('0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (),
    .ring_out_valid  (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Root gate outputs, seen at the top's gate and at the partitions' clocks
  assign roots[0] = dut.\u_scan_phase.u_gate_top.u_cell .GCLK;
  assign roots[1] = dut.u_part0.clk;
  assign roots[2] = dut.u_part1.clk;
  assign roots[3] = dut.u_part2.clk;
  assign roots[4] = dut.u_part3.clk;

  // Chain group: 0 for the top, k + 1 for partition k
  function automatic int chain_group(int port);
    return port < TOP_SCAN_CHAINS ? 0 : 1 + (port - TOP_SCAN_CHAINS) / PARTITION_SCAN_CHAINS;
  endfunction

  localparam int GROUPS = ROOTS;
  localparam bit CHECK_ROOTS = 1'b1;

`elsif SCAN_LEVEL_LINK_PARTITION
  localparam string LEVEL = "link_partition";

  // The partition alone takes the root of partition 0 from the bench
  logic partition_clk = 1'b0;

  link_partition dut (
    .clk              (partition_clk),
    .rst_n            (reset_n),
    .line_strobe      (1'b0),
    .line_frame_start (1'b1),
    .line_parity      (1'b1),
    .line_valid       (1'b1),
    .xbar_data        ({XBAR_BITS / 32 {32'h2A5C_96E1}}),
    .xbar_valid       (1'b1),
    .reg_request      (1'b0),
    .reg_write        (1'b0),
    .reg_address      ('0),
    .reg_write_data   ('0),
    .reg_read_data    (),
    .reg_ready        (),
    .link_data        (),
    .link_lock        ('1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  assign roots = '0;

  function automatic int chain_group(int port);
    return 0;
  endfunction

  localparam int GROUPS = 1;
  localparam bit CHECK_ROOTS = 1'b0;

`else
  initial $fatal(1, "no chain package of a known level was compiled");
`endif

  scan_chain_probe probe ();

  // --------------------------------------------------------------------------
  // Root checks
  // --------------------------------------------------------------------------

  localparam int REPORTED = 8;

  int root_errors;
  int root_samples;

  // Sampled in the high half of every test cycle; the first few are reported
  task automatic check_roots(logic [ROOTS-1:0] expected);
    if (CHECK_ROOTS) begin
      root_samples++;
    end
    if (CHECK_ROOTS && roots !== expected) begin
      root_errors++;
      if (root_errors <= REPORTED) begin
        $error("%s: roots %b in phase %0d of %s, expected %b (bit 0 top, bit k+1 partition k)",
               LEVEL, roots, phase, shifting ? "shift" : "capture", expected);
      end
    end
  endtask

  // A root edge away from a test clock edge is a glitch or a stray pulse
  for (genvar r = 0; r < ROOTS; r++) begin : g_root_edge
    always @(posedge roots[r]) begin
      if (test_mode === 1'b1 && (core_clk !== 1'b1 || $realtime != last_rise)) begin
        root_errors++;
        if (root_errors <= REPORTED) begin
          $error("%s: root %0d rose at %0t away from a test clock edge", LEVEL, r, $realtime);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clocking
  // --------------------------------------------------------------------------

  task automatic test_cycle(bit sample_probes);
    logic [ROOTS-1:0] expected;
    expected  = root_mask(shifting, phase);
    last_rise = $realtime;
    core_clk  = 1'b1;
`ifdef SCAN_LEVEL_LINK_PARTITION
    partition_clk = expected[1];
`endif
    #(CYCLE / 4);
    check_roots(expected);
    if (sample_probes) begin
      probe.sample();
    end
    #(CYCLE / 4);
    core_clk = 1'b0;
`ifdef SCAN_LEVEL_LINK_PARTITION
    partition_clk = 1'b0;
`endif
    phase = (phase + 1) % PHASES;
  endtask

  // Drives scan_in, runs four test cycles and samples scan_out a quarter
  // cycle before the frame ends, after the last root of the frame.
  task automatic run_frame(input logic [PORTS-1:0] shift_in, output logic [PORTS-1:0] shift_out,
                           input bit sample_probes = 1'b0);
    scan_in = shift_in;
    #(CYCLE / 4);
    for (int p = 0; p < PHASES; p++) begin
      test_cycle(sample_probes && p == 0);
      #(p < PHASES - 1 ? CYCLE / 2 : CYCLE / 4);
    end
    shift_out = scan_out;
  endtask

  // One frame with core_clk stopped low; scan_en changes in its middle
  task automatic pulse_free_frame(bit next_scan_en);
    #(2 * CYCLE);
    scan_en  = next_scan_en;
    shifting = next_scan_en;
    #(2 * CYCLE);
  endtask

  // --------------------------------------------------------------------------
  // Capture run
  // --------------------------------------------------------------------------

  // With +capture every unknown bit of the unload is an error. +members=FILE
  // names the flops of the first unknown bits.
  bit    capture_run;
  string member_file;
  int    unloaded_bits;
  int    unknown_bits;
  int    unknown_chain    [$];
  int    unknown_position [$];
  string unknown_name     [$];

  task automatic name_unknowns();
    int    file;
    int    chain;
    int    position;
    string line;
    string name;

    foreach (unknown_chain[i]) unknown_name.push_back("");
    if (member_file == "") return;
    file = $fopen(member_file, "r");
    if (file == 0) begin
      errors++;
      $error("%s: cannot read the member list %s", LEVEL, member_file);
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %s", chain, position, name) != 3) continue;
      foreach (unknown_chain[i]) begin
        if (unknown_chain[i] == chain && unknown_position[i] == position) unknown_name[i] = name;
      end
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Scan sequence
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] pattern [$];
  logic [PORTS-1:0] observed;
  logic [MAX_LENGTH-1:0] loaded   [PORTS];
  logic [MAX_LENGTH-1:0] data     [PORTS];
  logic [MAX_LENGTH-1:0] clocked  [PORTS];
  logic [MAX_LENGTH-1:0] captured [PORTS];
  int clocked_flops [GROUPS];
  int changed_flops [GROUPS];
  int unknown_flops;
  int shift_frames;

  function automatic logic expected_capture(logic clock, logic d, logic q);
    if (clock === 1'b1) return d;
    if (clock === 1'b0) return q;
    return d === q ? d : 1'bx;
  endfunction

  initial begin
    int seed;
    int mismatches [PORTS];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    capture_run = $test$plusargs("capture");
    if (!$value$plusargs("members=%s", member_file)) begin
      member_file = "";
    end
    if (capture_run) begin
      $display("%s: seed %0d", LEVEL, seed);
    end
    errors       = 0;
    root_errors  = 0;
    root_samples = 0;
    foreach (LENGTH[c]) begin
      if (LENGTH[c] < 1 || LENGTH[c] > MAX_LENGTH) begin
        $fatal(1, "%s: chain %0d has length %0d", LEVEL, c, LENGTH[c]);
      end
    end

    // Test mode is entered with every reset asserted
    #(4 * CYCLE);
    test_mode = 1'b1;
    phase     = 0;
    #(4 * CYCLE);
    reset_n = 1'b1;
    #(4 * CYCLE);
    scan_en  = 1'b1;
    shifting = 1'b1;
    #(4 * CYCLE);

    // Shift: each bit must reach scan_out after exactly the chain's length
    shift_frames = MAX_LENGTH + PATTERN_FRAMES;
    foreach (mismatches[c]) mismatches[c] = 0;
    for (int f = 0; f < shift_frames; f++) begin
      pattern.push_back(PORTS'({$urandom, $urandom}));
      run_frame(pattern[f], observed);
      foreach (LENGTH[c]) begin
        if (f >= LENGTH[c] - 1) begin
          logic expected;
          expected = pattern[f - LENGTH[c] + 1][c] ^ CHAIN_INVERTED[c];
          if (observed[c] !== expected) begin
            if (mismatches[c] == 0) begin
              $error("%s: scan_out[%0d] is %b after frame %0d, expected %b from frame %0d (length %0d)",
                     LEVEL, c, observed[c], f, expected, f - LENGTH[c] + 1, LENGTH[c]);
            end
            mismatches[c]++;
          end
        end
      end
    end
    foreach (mismatches[c]) begin
      if (mismatches[c] != 0) begin
        errors++;
        $error("%s: chain %0d (length %0d) missed %0d of %0d shifted bits", LEVEL, c, LENGTH[c],
               mismatches[c], shift_frames - LENGTH[c] + 1);
      end
    end

    // Load: every flop holds the bit shifted in for its position
    foreach (LENGTH[c]) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        loaded[c][p] = pattern[shift_frames - 1 - p][c] ^ FLOP_INVERTED[c][p];
      end
    end

    // Capture after one frame without pulses
    pulse_free_frame(1'b0);
    probe.sample();
    data = probe.data;
    foreach (LENGTH[c]) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        if (probe.state[c][p] !== loaded[c][p]) begin
          errors++;
          $error("%s: chain %0d position %0d holds %b after the load, expected %b", LEVEL, c, p,
                 probe.state[c][p], loaded[c][p]);
          break;
        end
      end
    end
    run_frame('0, observed, 1'b1);
    clocked = probe.clock;

    // Every flop clocked by the capture holds its data input, the others
    // their loaded bit, and every group captured.
    pulse_free_frame(1'b1);
    probe.sample();
    foreach (clocked_flops[g]) begin
      clocked_flops[g] = 0;
      changed_flops[g] = 0;
    end
    unknown_flops = 0;
    foreach (LENGTH[c]) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        captured[c][p] = expected_capture(clocked[c][p], data[c][p], loaded[c][p]);
        if (clocked[c][p] === 1'b1) clocked_flops[chain_group(c)]++;
        if (captured[c][p] !== loaded[c][p]) changed_flops[chain_group(c)]++;
        if (captured[c][p] === 1'bx) unknown_flops++;
        if (probe.state[c][p] !== captured[c][p]) begin
          errors++;
          $error("%s: chain %0d position %0d holds %b after the capture, expected %b (clock %b)", LEVEL,
                 c, p, probe.state[c][p], captured[c][p], clocked[c][p]);
        end
      end
    end
    foreach (clocked_flops[g]) begin
      $display("%s: group %0d: %0d flops clocked by the capture, %0d changed", LEVEL, g,
               clocked_flops[g], changed_flops[g]);
      if (clocked_flops[g] == 0 || changed_flops[g] == 0) begin
        errors++;
        $error("%s: group %0d (0 top, k+1 partition k) did not capture", LEVEL, g);
      end
    end

    // Unload: scan_out shows the last flop before the first shift
    observed = scan_out;
    foreach (mismatches[c]) mismatches[c] = 0;
    unloaded_bits = 0;
    unknown_bits  = 0;
    for (int f = 0; f < MAX_LENGTH; f++) begin
      foreach (LENGTH[c]) begin
        int position;
        logic expected;
        position = LENGTH[c] - 1 - f;
        if (position >= 0) begin
          unloaded_bits++;
          if ($isunknown(observed[c])) begin
            unknown_bits++;
            if (unknown_chain.size() < REPORTED) begin
              unknown_chain.push_back(c);
              unknown_position.push_back(position);
            end
          end
          expected = captured[c][position] ^ FLOP_INVERTED[c][position] ^ CHAIN_INVERTED[c];
          if (observed[c] !== expected) begin
            if (mismatches[c] == 0) begin
              $error("%s: unload of chain %0d: position %0d reads %b, expected %b", LEVEL, c,
                     position, observed[c], expected);
            end
            mismatches[c]++;
          end
        end
      end
      if (f < MAX_LENGTH - 1) begin
        run_frame(PORTS'({$urandom, $urandom}), observed);
      end
    end
    foreach (mismatches[c]) begin
      if (mismatches[c] != 0) begin
        errors++;
        $error("%s: unload of chain %0d missed %0d of %0d bits", LEVEL, c, mismatches[c], LENGTH[c]);
      end
    end

    // Unknown bits of the unload
    if (capture_run) begin
      $display("%s: %0d bits unloaded, %0d unknown", LEVEL, unloaded_bits, unknown_bits);
      if (unknown_bits != 0) begin
        errors++;
        $error("%s: %0d of %0d unloaded bits are unknown", LEVEL, unknown_bits, unloaded_bits);
        name_unknowns();
        foreach (unknown_chain[i]) begin
          $error("%s: unknown bit unloaded from chain %0d position %0d%s", LEVEL, unknown_chain[i],
                 unknown_position[i], unknown_name[i] == "" ? "" : {" (", unknown_name[i], ")"});
        end
      end
    end

    // Result
    if (root_errors != 0) begin
      errors++;
      $error("%s: %0d root clock errors", LEVEL, root_errors);
    end
    if (capture_run) begin
      if (errors == 0) begin
        $display("SCAN CAPTURE PASS: %s, seed %0d, %0d chains of up to %0d flops, %0d bits unloaded, none unknown",
                 LEVEL, seed, PORTS, MAX_LENGTH, unloaded_bits);
      end else begin
        $error("SCAN CAPTURE FAIL: %s, seed %0d, %0d of %0d unloaded bits unknown, %0d errors", LEVEL, seed,
               unknown_bits, unloaded_bits, errors);
      end
    end else if (errors == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains of up to %0d flops, %0d shift frames, %0d root samples, %0d flops capture unknowns",
               LEVEL, PORTS, MAX_LENGTH, shift_frames, root_samples, unknown_flops);
    end else begin
      $error("SCAN SHIFT FAIL: %s, %0d errors", LEVEL, errors);
    end
    $finish;
  end

  // A run that hangs never passes
  initial begin
    #(2 * CYCLE * PHASES * (2 * MAX_LENGTH + PATTERN_FRAMES + 16));
    $fatal(1, "%s: time-out", LEVEL);
  end

endmodule
