{
  "top": "fec_core",
  "files": [
    "build/eco/rev2/tree/rtl/fec_pkg.sv",
    "build/eco/rev2/tree/rtl/byte_asm.sv",
    "build/eco/rev2/tree/rtl/clock_gate.sv",
    "build/eco/rev2/tree/rtl/cw_buf.sv",
    "build/eco/rev2/tree/rtl/dec_out.sv",
    "build/eco/rev2/tree/rtl/deint.sv",
    "build/eco/rev2/tree/rtl/dq_merge.sv",
    "build/eco/rev2/tree/rtl/fec_core.sv",
    "build/eco/rev2/tree/rtl/gf_mul.sv",
    "build/eco/rev2/tree/rtl/gf_mul_const.sv",
    "build/eco/rev2/tree/rtl/gf_square.sv",
    "build/eco/rev2/tree/rtl/mbist_collar.sv",
    "build/eco/rev2/tree/rtl/rs_dec.sv",
    "build/eco/rev2/tree/rtl/rs_solve.sv",
    "build/eco/rev2/tree/rtl/rs_syndrome.sv",
    "build/eco/rev2/tree/rtl/sram_1p_512x32.sv",
    "build/eco/rev2/tree/rtl/sram_1p_512x64.sv",
    "build/eco/rev2/tree/rtl/sram_2p_512x32.sv",
    "build/eco/rev2/tree/rtl/surv_mem.sv",
    "build/eco/rev2/tree/rtl/sym_in.sv",
    "build/eco/rev2/tree/rtl/sync_2ff.sv",
    "build/eco/rev2/tree/rtl/tcm_engine.sv",
    "build/eco/rev2/tree/rtl/traceback.sv",
    "build/eco/rev2/tree/rtl/traceback_unit.sv",
    "build/eco/rev2/tree/rtl/ts_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fec_tb",
    "files": [
      "build/eco/rev2/tree/rtl/axil_regs.sv",
      "build/eco/rev2/tree/rtl/axis_out.sv",
      "build/eco/rev2/tree/rtl/clamp_hi.sv",
      "build/eco/rev2/tree/rtl/clamp_lo.sv",
      "build/eco/rev2/tree/rtl/fec_top.sv",
      "build/eco/rev2/tree/rtl/mbist_ctrl.sv",
      "build/eco/rev2/tree/rtl/pwr_seq.sv",
      "build/eco/rev2/tree/rtl/reset_sync.sv",
      "build/eco/rev2/tree/rtl/status_bank.sv",
      "build/eco/rev2/tree/tb/bench_pkg.sv",
      "build/eco/rev2/tree/tb/atsc_tx_pkg.sv",
      "build/eco/rev2/tree/tb/engine_ref_pkg.sv",
      "build/eco/rev2/tree/tb/vdd_sw_board.sv",
      "build/eco/rev2/tree/tb/axis_sink.sv",
      "build/eco/rev2/tree/tb/axil_master.sv",
      "build/eco/rev2/tree/tb/fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=noisy",
      "+test=uncorrectable",
      "+test=reset_clk",
      "+test=reset_aclk",
      "+test=standby",
      "+test=rail_fault",
      "+test=bist",
      "+test=regs",
      "+test=burst",
      "+test=overflow",
      "+test=traceback"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/rev2/tree/model/fec_rx.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_core/config.mk",
    "sdc": [
      "constraints/fec_core.func.sdc"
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
