{
  "top": "link_partition",
  "files": [
    "build/eco/rtl/panel_tx_pkg.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/link_registers.sv",
    "build/eco/rtl/link_training.sv",
    "build/eco/rtl/pixel_gearbox.sv",
    "build/eco/rtl/packet_arbiter.sv",
    "build/eco/rtl/link_scrambler.sv",
    "build/eco/rtl/symbol_encoder.sv",
    "build/eco/rtl/link_lane.sv",
    "build/eco/rtl/link_partition.sv"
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
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/clock_gate.sv",
      "build/eco/rtl/clock_mux.sv",
      "build/eco/rtl/sram_2p_512x32.sv",
      "build/eco/rtl/scan_phase.sv",
      "build/eco/rtl/pixel_input.sv",
      "build/eco/rtl/line_write.sv",
      "build/eco/rtl/line_bank.sv",
      "build/eco/rtl/line_read.sv",
      "build/eco/rtl/crossbar.sv",
      "build/eco/rtl/partition_port_register.sv",
      "build/eco/rtl/mbist_controller.sv",
      "build/eco/rtl/timing_generator.sv",
      "build/eco/rtl/control_registers.sv",
      "build/eco/rtl/ring_node.sv",
      "build/eco/rtl/panel_tx.sv",
      "build/eco/tb/panel_tx_tb_pkg.sv",
      "build/eco/tb/sram_2p_512x32_check_model.sv",
      "build/eco/tb/clock_reset_driver.sv",
      "build/eco/tb/pixel_source.sv",
      "build/eco/tb/ring_master.sv",
      "build/eco/tb/lock_driver.sv",
      "build/eco/tb/link_monitor.sv",
      "build/eco/tb/line_scoreboard.sv",
      "build/eco/tb/panel_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload"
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
