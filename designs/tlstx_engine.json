{
  "top": "tlstx_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/mbist_march.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_key_step.sv",
    "rtl/aes_round.sv",
    "rtl/aes_ring.sv",
    "rtl/gf128_clmul32.sv",
    "rtl/gf128_mul.sv",
    "rtl/ghash_fold.sv",
    "rtl/seg_ctrl.sv",
    "rtl/ks_fifo.sv",
    "rtl/xor_path.sv",
    "rtl/park_buf.sv",
    "rtl/ct_out.sv",
    "rtl/part_out.sv",
    "rtl/eng_mbist.sv",
    "rtl/tlstx_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlstx_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_sp_256x64.sv",
      "rtl/gf128_digit_mul.sv",
      "rtl/apb_regs.sv",
      "rtl/cfg_cdc.sv",
      "rtl/session_table.sv",
      "rtl/mbist_march_staged.sv",
      "rtl/key_power.sv",
      "rtl/seg_dispatch.sv",
      "rtl/descriptor_stage.sv",
      "rtl/rec_open.sv",
      "rtl/combiner.sv",
      "rtl/top_mbist.sv",
      "rtl/stream_pipe.sv",
      "rtl/reg_stage.sv",
      "rtl/tlstx_top.sv",
      "tb/tlstx_model.sv",
      "tb/tlstx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed_keys +seed=2",
      "+test=long_records +seed=3",
      "+test=park +seed=4",
      "+test=bist +seed=5 +stuck_cell=g_power[8] +bist_result=10000000",
      "+test=rekey +seed=6 +then=open_wait",
      "+test=errors +seed=7",
      "+test=backpressure +seed=8",
      "+test=reset_apb +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_core +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=bist_faults +seed=12 +stuck_cell=u_fifo,u_park,u_session_table,u_combiner,g_power[0],g_power[1],g_power[2],g_power[3],g_power[4],g_power[5],g_power[6],g_power[7],g_power[9] +bist_result=efffffff"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/spec.rst",
  "model": "model/tlstx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlstx_engine/config.mk",
    "sdc": [
      "constraints/tlstx_engine.func.sdc"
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
