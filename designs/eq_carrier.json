{
  "top": "eq_carrier",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_retime.sv",
    "rtl/clk_div.sv",
    "rtl/feedthrough.sv",
    "rtl/smp_capture.sv",
    "rtl/pn_gen.sv",
    "rtl/sample_buffer.sv",
    "rtl/stat_accum.sv",
    "rtl/stat_mem.sv",
    "rtl/fir_lane.sv",
    "rtl/fir.sv",
    "rtl/despread.sv",
    "rtl/sym_out.sv",
    "rtl/carrier_regs.sv",
    "rtl/link_node.sv",
    "rtl/mbist_engine.sv",
    "rtl/eq_carrier.sv",
    "rtl/axi_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/link_hub.sv",
    "rtl/solver_reader.sv",
    "rtl/solver_mac.sv",
    "rtl/solver_rsqrt.sv",
    "rtl/solver_seq.sv",
    "rtl/solver_result.sv",
    "rtl/solver.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/otemanu_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.477,
      "target_ns": 8.477
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "otemanu_eq_tb",
    "files": [
      "tb/axi_lite_check.sv",
      "tb/sym_port_check.sv",
      "tb/otemanu_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_both",
      "+test=registers",
      "+test=backpressure",
      "+test=chip_gap",
      "+test=mask_rewrite",
      "+test=late_enable",
      "+test=solver_range",
      "+test=solver_scale",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck=8421"
    ],
    "instance": "dut.u_carrier0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/carrier.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eq_carrier/config.mk",
    "sdc": [
      "flow/eq_carrier/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "cdma2000 High Rate Packet Data Air Interface Specification"
    ]
  }
}
