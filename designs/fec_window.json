{
  "top": "fec_window",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_map_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_64x64_2p.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_round_robin.sv",
    "rtl/window_egress.sv",
    "rtl/window_ingress.sv",
    "rtl/window_read_crossbar.sv",
    "rtl/window_sequencer.sv",
    "rtl/window_status.sv",
    "rtl/window_write_buffer.sv",
    "rtl/window_write_crossbar.sv",
    "rtl/fec_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/plan.rst",
  "model": "model/pool.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "fec_pool_tb",
    "files": [
      "rtl/chase_gf_pkg.sv",
      "rtl/chase_decoder.sv",
      "rtl/chase_input_stage.sv",
      "rtl/chase_merge_lists.sv",
      "rtl/chase_output_stage.sv",
      "rtl/chase_patterns.sv",
      "rtl/chase_select.sv",
      "rtl/fec_decoder.sv",
      "rtl/top_bus_stage.sv",
      "rtl/top_config.sv",
      "rtl/top_dispatcher.sv",
      "rtl/top_egress.sv",
      "rtl/top_ingress.sv",
      "rtl/top_pass_check.sv",
      "rtl/top_port_tracker.sv",
      "rtl/top_reset.sv",
      "rtl/top_sensor_core.sv",
      "rtl/top_sensor_side.sv",
      "rtl/fec_pool.sv",
      "tb/fec_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_window",
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=modes",
      "+test=config_short",
      "+test=sensor",
      "+test=contention",
      "+test=reset_core",
      "+test=reset_sensor",
      "+test=reset_both",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_transfer",
      "+test=reset_sweep"
    ]
  },
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/fec_window/func.sdc"
    ]
  }
}
