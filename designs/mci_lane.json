{
  "top": "mci_lane",
  "files": [
    "rtl/common/mci_pkg.sv",
    "rtl/common/mci_clock_gate.sv",
    "rtl/common/mci_sram_1024x64.sv",
    "rtl/common/mci_sram_256x48.sv",
    "rtl/common/mci_sync.sv",
    "rtl/lane/mci_addr_gen.sv",
    "rtl/lane/mci_bank.sv",
    "rtl/lane/mci_compositor.sv",
    "rtl/lane/mci_gather.sv",
    "rtl/lane/mci_lane.sv",
    "rtl/lane/mci_lane_ctrl.sv",
    "rtl/lane/mci_lane_link.sv",
    "rtl/lane/mci_matte_filter.sv",
    "rtl/lane/mci_ref_writer.sv",
    "rtl/lane/mci_temporal_blend.sv",
    "rtl/lane/mci_vec_expander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.876,
      "target_ns": 9.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mci_tb",
    "files": [
      "rtl/top/mci_bist_seq.sv",
      "rtl/top/mci_ref_dist.sv",
      "rtl/top/mci_ref_stream.sv",
      "rtl/top/mci_regs.sv",
      "rtl/top/mci_swb_stage.sv",
      "rtl/top/mci_top.sv",
      "rtl/top/mci_vec_buffer.sv",
      "tb/mci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +fault_macro=u_lane2.u_bank_ne.u_sram.u_macro,u_vrow0.u_sram.u_macro +fault_bit=37 +fault_value=1 +fault_runs=1",
      "+test=jumps",
      "+test=matte",
      "+test=edges",
      "+test=ahead",
      "+test=bist_midline",
      "+test=reset",
      "+test=stalls",
      "+test=regs",
      "+test=streams"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mci_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/mci_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}