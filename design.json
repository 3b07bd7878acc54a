{
  "top": "kinross",
  "files": [
    "rtl/back_end.sv",
    "rtl/bank_control.sv",
    "rtl/cic_buffer.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_generator.sv",
    "rtl/filter_engine.sv",
    "rtl/fir_rounding.sv",
    "rtl/fp32_divider.sv",
    "rtl/front_end.sv",
    "rtl/input_capture.sv",
    "rtl/lane_group.sv",
    "rtl/lane_sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/mixer.sv",
    "rtl/nco.sv",
    "rtl/output_pacer.sv",
    "rtl/point_averager.sv",
    "rtl/point_control.sv",
    "rtl/ratio_unit.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/result_buffer.sv",
    "rtl/result_chain.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/synchronizer.sv",
    "rtl/kinross.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "config_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "config_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kinross_tb",
    "files": [
      "tb/kinross_bench_pkg.sv",
      "tb/register_master.sv",
      "tb/chain_checker.sv",
      "tb/pin_checker.sv",
      "tb/kinross_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=chain +seed=1",
      "+test=chain_reset +seed=2 +config_ns=40.37",
      "+test=resets +seed=3 +config_ns=39.71 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=traffic_resets +seed=4",
      "+test=strobes",
      "+test=swap",
      "+test=drops",
      "+test=ratio4096",
      "+test=long_point",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kinross_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kinross.sdc"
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