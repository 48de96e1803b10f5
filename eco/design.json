{
  "top": "nakuru_hcs",
  "files": [
    "build/nakuru_hcs_eco1/src/rtl/nk_pkg.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_apb.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_axi.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_axi_queue.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_clock_gate.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_clock_mux.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_clocks.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi_core_side.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi_delay.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi_gray_sync.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi_lanes.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi_outstanding.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi_sequencer.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_dfi_timing.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_glitch_free_mux.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_ingress.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_queue.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_ram_128x64.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_ram_256x64.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_ram_2clk_64x64.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_ram_64x256.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_rate.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_reset_sync.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_response.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_sched.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_sync.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_tag_path.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_tag_waiters.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_wb_fifo.sv",
    "build/nakuru_hcs_eco1/src/rtl/nk_write_buffer.sv",
    "build/nakuru_hcs_eco1/src/rtl/nakuru_hcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "dfi_clk_fast",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dfi_clk_slow",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nakuru_tb",
    "files": [
      "tb/nk_tb_pkg.sv",
      "tb/nk_tb_apb_driver.sv",
      "tb/nk_tb_axi_memory.sv",
      "tb/nk_tb_hbm.sv",
      "tb/nk_tb_scoreboard.sv",
      "tb/nakuru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_fast +seed=1",
      "+test=workload_slow +seed=2",
      "+test=random_mixed +seed=3",
      "+test=same_address +seed=4",
      "+test=core_reset +seed=5",
      "+test=dfi_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=rate_switch +seed=8",
      "+test=stall_errors +seed=9",
      "+test=soak +seed=10",
      "+test=init_range +seed=11",
      "+test=replay_pressure +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nakuru_reference.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle_fast",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
