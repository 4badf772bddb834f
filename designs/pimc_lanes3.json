{
  "top": "pimc_lanes3",
  "files": [
    "rtl/pimc_basis.v",
    "rtl/pimc_clock_gate.v",
    "rtl/pimc_datapath.v",
    "rtl/pimc_dp_covq.v",
    "rtl/pimc_dp_recip.v",
    "rtl/pimc_dp_slots.v",
    "rtl/pimc_dp_store.v",
    "rtl/pimc_dp_wmem.v",
    "rtl/pimc_lane.v",
    "rtl/pimc_network.v",
    "rtl/pimc_regs.v",
    "rtl/pimc_regs_bus.v",
    "rtl/pimc_regs_core.v",
    "rtl/pimc_reset_sync.v",
    "rtl/pimc_rf_64x64.v",
    "rtl/pimc_rls.v",
    "rtl/pimc_rx_path.v",
    "rtl/pimc_select.v",
    "rtl/pimc_sram_64x21.v",
    "rtl/pimc_sram_64x256.v",
    "rtl/pimc_tx_capture.v",
    "rtl/pimc.v",
    "rtl/levels/pimc_lanes3.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "aclk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "PIMC_LANES": 3,
      "PIMC_DESIGN": "pimc_lanes3"
    },
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=interrupts",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=workload",
      "+test=converge_lanes3",
      "+test=long_run_lanes3",
      "+test=snapshot_load_lanes3",
      "+test=ranges_lanes3",
      "+test=forgetting_lanes3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pimc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
