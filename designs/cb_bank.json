{
  "top": "cb_bank",
  "files": [
    "rtl/cb_pkg.sv",
    "rtl/cb_clock_gate.sv",
    "rtl/cb_target_cfg.sv",
    "rtl/cb_rf128x64.sv",
    "rtl/cb_fp16_mul.sv",
    "rtl/cb_fp16_add.sv",
    "rtl/cb_bank_channel.sv",
    "rtl/cb_bank_pipe.sv",
    "rtl/cb_bank_mem.sv",
    "rtl/cb_bank_ctrl.sv",
    "rtl/cb_bank.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cb_tb",
    "files": [
      "rtl/cb_rf64x64.sv",
      "rtl/cb_frag_scan.sv",
      "rtl/cb_frag_alloc.sv",
      "rtl/cb_comp_queue.sv",
      "rtl/cb_comp_cache.sv",
      "rtl/cb_comp.sv",
      "rtl/cb_reset_sync.sv",
      "rtl/cb_fp32_to_fp16.sv",
      "rtl/cb_export.sv",
      "rtl/cb_clear_pack.sv",
      "rtl/cb_regs.sv",
      "rtl/cb_axi_slot.sv",
      "rtl/cb_axi_arb.sv",
      "rtl/cb_top.sv",
      "tb/cb_tb_axi_mem.sv",
      "tb/cb_tb_port_check.sv",
      "tb/cb_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=eqaa",
      "+test=fastclear",
      "+test=evict",
      "+test=axi",
      "+test=regs",
      "+test=reset",
      "+test=latency",
      "+test=random",
      "+test=tile_alias"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "model/slice.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cb_bank.cfg.tcl",
    "sdc": [
      "constraints/cb_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Color and Depth Compression"
    ]
  }
}