{
  "top": "link_partition",
  "files": [
    "rtl/panel_tx_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/link_registers.sv",
    "rtl/link_training.sv",
    "rtl/pixel_gearbox.sv",
    "rtl/packet_arbiter.sv",
    "rtl/link_scrambler.sv",
    "rtl/symbol_encoder.sv",
    "rtl/link_lane.sv",
    "rtl/link_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "panel_tx_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/sram_2p_512x32.sv",
      "rtl/scan_phase.sv",
      "rtl/pixel_input.sv",
      "rtl/line_write.sv",
      "rtl/line_bank.sv",
      "rtl/line_read.sv",
      "rtl/crossbar.sv",
      "rtl/partition_port_register.sv",
      "rtl/mbist_controller.sv",
      "rtl/timing_generator.sv",
      "rtl/control_registers.sv",
      "rtl/ring_node.sv",
      "rtl/panel_tx.sv",
      "tb/panel_tx_tb_pkg.sv",
      "tb/sram_2p_512x32_check_model.sv",
      "tb/clock_reset_driver.sv",
      "tb/pixel_source.sv",
      "tb/ring_master.sv",
      "tb/lock_driver.sv",
      "tb/link_monitor.sv",
      "tb/line_scoreboard.sv",
      "tb/panel_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=lock_loss"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/panel_tx_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/link_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "D. V. Demenkovets, V. A. Levantsevich, Evaluation of the efficiency of controlled memory tests with a given Hamming distance (the memory BIST's march and backgrounds)"
    ]
  }
}
