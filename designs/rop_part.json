{
  "top": "rop_part",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_blend_pkg.sv",
    "rtl/rop_blend_alpha_table.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_blend_front.sv",
    "rtl/rop_blend_recip.sv",
    "rtl/rop_blend_nonsep.sv",
    "rtl/rop_blend_queue.sv",
    "rtl/rop_blend_recombine.sv",
    "rtl/rop_blend_soft_table.sv",
    "rtl/rop_blend_slice.sv",
    "rtl/rop_blend.sv",
    "rtl/rop_sram_256x32.sv",
    "rtl/rop_bank.sv",
    "rtl/rop_dest_cache.sv",
    "rtl/rop_fill_evict.sv",
    "rtl/rop_part_in.sv",
    "rtl/rop_tag_store.sv",
    "rtl/rop_tracker.sv",
    "rtl/rop_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "ctl_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rop_tb",
    "files": [
      "rtl/rop_sync.sv",
      "rtl/rop_apb_regs.sv",
      "rtl/rop_axi_arbiter.sv",
      "rtl/rop_core_ctrl.sv",
      "rtl/rop_distributor.sv",
      "rtl/rop_port_fifo.sv",
      "rtl/rop_frag_in.sv",
      "rtl/rop_kill_in.sv",
      "rtl/rop_mbist_ctrl.sv",
      "rtl/rop_reset_sync.sv",
      "rtl/rop_top.sv",
      "tb/rop_tb_pkg.sv",
      "tb/stream_source.sv",
      "tb/axi_memory.sv",
      "tb/apb_master.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+test=workload",
      "+test=scanline",
      "+test=share",
      "+test=random +seed=1",
      "+test=flush",
      "+test=commands",
      "+test=backpressure",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=hazard"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/blend.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_part/setup.tcl",
    "sdc": [
      "constraints/rop_part/func.sdc"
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
