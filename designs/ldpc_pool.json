{
  "top": "ldpc_pool",
  "files": [
    "rtl/pkg/ldpc_pkg.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_1p_64x64.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/engine/ecn.sv",
    "rtl/engine/cnu.sv",
    "rtl/engine/vnu.sv",
    "rtl/engine/decision.sv",
    "rtl/engine/syndrome.sv",
    "rtl/engine/istore.sv",
    "rtl/engine/mstore.sv",
    "rtl/engine/engine_ctrl.sv",
    "rtl/engine/ldpc_engine.sv",
    "rtl/top/pll.sv",
    "rtl/top/clkrst.sv",
    "rtl/top/ring.sv",
    "rtl/top/intake.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/lane_pipe.sv",
    "rtl/top/rob.sv",
    "rtl/top/dec_port.sv",
    "rtl/top/ldpc_pool.sv"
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
