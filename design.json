{
  "top": "dpe",
  "files": [
    "rtl/dpe.sv",
    "rtl/dpe_bank.sv",
    "rtl/dpe_clock_gate.sv",
    "rtl/dpe_desc_intake.sv",
    "rtl/dpe_die_queue.sv",
    "rtl/dpe_directory.sv",
    "rtl/dpe_drain.sv",
    "rtl/dpe_fill.sv",
    "rtl/dpe_host_read.sv",
    "rtl/dpe_host_write.sv",
    "rtl/dpe_prefetch.sv",
    "rtl/dpe_read_return.sv",
    "rtl/dpe_reg_port.sv",
    "rtl/dpe_regs.sv",
    "rtl/dpe_reset_sync.sv",
    "rtl/dpe_skid.sv",
    "rtl/dpe_sram_512x64.sv",
    "rtl/dpe_sram_64x64.sv",
    "rtl/dpe_sync.sv",
    "rtl/dpe_task_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fw_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fw_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_tb",
    "files": [
      "tb/dpe_ref_pkg.sv",
      "tb/dpe_hold_check.sv",
      "tb/dpe_decoder_model.sv",
      "tb/dpe_sd_model.sv",
      "tb/dpe_flash_model.sv",
      "tb/dpe_cpu_model.sv",
      "tb/dpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ports",
      "+test=collide",
      "+test=latency",
      "+test=evict+write_hits",
      "+test=core_reset",
      "+test=fw_reset+reg_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=backpressure+round_robin",
      "+test=full",
      "+test=refill_full_queue+shared_promise+drain_write_race+refill_drain_slot+depth_one"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/dpe_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
