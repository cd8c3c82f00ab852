{
  "top": "cqp_top",
  "files": [
    "rtl/cqp_pkg.sv",
    "rtl/cqp_sync.sv",
    "rtl/cqp_reset_sync.sv",
    "rtl/cqp_clock_gate.sv",
    "rtl/cqp_sram_2p_256x32.sv",
    "rtl/cqp_write_fifo.sv",
    "rtl/cqp_entry.sv",
    "rtl/cqp_formatter.sv",
    "rtl/cqp_verify.sv",
    "rtl/cqp_result_fifo.sv",
    "rtl/cqp_log.sv",
    "rtl/cqp_log_match.sv",
    "rtl/cqp_read_stop.sv",
    "rtl/cqp_part.sv",
    "rtl/cqp_sram_1p_256x32.sv",
    "rtl/cqp_sram_2p_256x16.sv",
    "rtl/cqp_config.sv",
    "rtl/cqp_ingress.sv",
    "rtl/cqp_slots.sv",
    "rtl/cqp_placement.sv",
    "rtl/cqp_rewrite_queue.sv",
    "rtl/cqp_fail_arbiter.sv",
    "rtl/cqp_residency.sv",
    "rtl/cqp_frame_timer.sv",
    "rtl/cqp_write_stop.sv",
    "rtl/cqp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 6.25
    },
    {
      "port": "wclk",
      "period_ns": 22.72,
      "target_ns": 20.0
    },
    {
      "port": "rclk0",
      "period_ns": 22.72,
      "target_ns": 20.0
    },
    {
      "port": "rclk1",
      "period_ns": 22.72,
      "target_ns": 20.0
    },
    {
      "port": "rclk2",
      "period_ns": 22.72,
      "target_ns": 20.0
    },
    {
      "port": "rclk3",
      "period_ns": 22.72,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "write_stop",
      "active": "high",
      "sync": false
    },
    {
      "port": "sig_lost",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqp_tb",
    "files": [
      "tb/cqp_tb_pkg.sv",
      "tb/cqp_tb_buffer_manager.sv",
      "tb/cqp_tb_write_phy.sv",
      "tb/cqp_tb_read_phy.sv",
      "tb/cqp_tb_latency.sv",
      "tb/cqp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rewrite",
      "+test=errors",
      "+test=aging",
      "+test=bitmap",
      "+test=config",
      "+test=reset_core",
      "+test=reset_write",
      "+test=reset_read",
      "+test=tape_stop",
      "+test=late",
      "+test=stop_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cqp_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "cqp_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cqp_top/setup.tcl",
    "sdc": [
      "constraints/cqp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
