{
  "top": "ldpc_pool",
  "files": [
    "build/eco1/rtl/pkg/ldpc_pkg.sv",
    "build/eco1/rtl/common/clock_buffer.sv",
    "build/eco1/rtl/common/clock_mux.sv",
    "build/eco1/rtl/common/reset_sync.sv",
    "build/eco1/rtl/common/sram_1p_256x64.sv",
    "build/eco1/rtl/common/sram_1p_64x64.sv",
    "build/eco1/rtl/common/sram_2p_512x32.sv",
    "build/eco1/rtl/common/sync_2ff.sv",
    "build/eco1/rtl/engine/ecn.sv",
    "build/eco1/rtl/engine/cnu.sv",
    "build/eco1/rtl/engine/vnu.sv",
    "build/eco1/rtl/engine/decision.sv",
    "build/eco1/rtl/engine/syndrome.sv",
    "build/eco1/rtl/engine/istore.sv",
    "build/eco1/rtl/engine/mstore.sv",
    "build/eco1/rtl/engine/engine_ctrl.sv",
    "build/eco1/rtl/engine/ldpc_engine.sv",
    "build/eco1/rtl/top/pll.sv",
    "build/eco1/rtl/top/clkrst.sv",
    "build/eco1/rtl/top/ring.sv",
    "build/eco1/rtl/top/intake.sv",
    "build/eco1/rtl/top/dispatch.sv",
    "build/eco1/rtl/top/lane_pipe.sv",
    "build/eco1/rtl/top/rob.sv",
    "build/eco1/rtl/top/dec_port.sv",
    "build/eco1/rtl/top/ldpc_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_pool_tb",
    "files": [
      "tb/ldpc_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=caps",
      "+test=frame_errors",
      "+test=stalls +seed=1",
      "+test=bypass",
      "+test=ring",
      "+test=pll_reset",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=clocks",
      "+test=channel"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "pll",
    "ldpc_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldpc_pool/config.mk",
    "sdc": [
      "constraints/ldpc_pool.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
