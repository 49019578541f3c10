{
  "top": "fec_core",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/byte_asm.sv",
    "rtl/clock_gate.sv",
    "rtl/cw_buf.sv",
    "rtl/dec_out.sv",
    "rtl/deint.sv",
    "rtl/dq_merge.sv",
    "rtl/fec_core.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_mul_const.sv",
    "rtl/gf_square.sv",
    "rtl/mbist_collar.sv",
    "rtl/rs_dec.sv",
    "rtl/rs_solve.sv",
    "rtl/rs_syndrome.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/surv_mem.sv",
    "rtl/sym_in.sv",
    "rtl/sync_2ff.sv",
    "rtl/tcm_engine.sv",
    "rtl/traceback.sv",
    "rtl/traceback_unit.sv",
    "rtl/ts_out.sv"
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
      "rtl/axil_regs.sv",
      "rtl/axis_out.sv",
      "rtl/clamp_hi.sv",
      "rtl/clamp_lo.sv",
      "rtl/fec_top.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/pwr_seq.sv",
      "rtl/reset_sync.sv",
      "rtl/status_bank.sv",
      "tb/bench_pkg.sv",
      "tb/atsc_tx_pkg.sv",
      "tb/engine_ref_pkg.sv",
      "tb/vdd_sw_board.sv",
      "tb/axis_sink.sv",
      "tb/axil_master.sv",
      "tb/fec_tb.sv"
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
  "model": "model/fec_rx.py",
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
