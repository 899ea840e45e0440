{
  "top": "dtf_top",
  "files": [
    "rtl/dtf_pkg.sv",
    "rtl/dtf_clock_gate.sv",
    "rtl/dtf_sram_256x64.sv",
    "rtl/dtf_sram_128x64.sv",
    "rtl/dtf_layer_ram.sv",
    "rtl/dtf_select_copy.sv",
    "rtl/dtf_layer_unit.sv",
    "rtl/dtf_write_path.sv",
    "rtl/dtf_seed_queue.sv",
    "rtl/dtf_hypothesis_table.sv",
    "rtl/dtf_chi2_select.sv",
    "rtl/dtf_result_buffer.sv",
    "rtl/dtf_engine.sv",
    "rtl/dtf_reset_sync.sv",
    "rtl/dtf_link_gearbox.sv",
    "rtl/dtf_sector_router.sv",
    "rtl/dtf_config_decoder.sv",
    "rtl/dtf_spine_tap.sv",
    "rtl/dtf_output_merger.sv",
    "rtl/dtf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.998,
      "target_ns": 0.998
    },
    {
      "port": "clk_link",
      "period_ns": 1.996,
      "target_ns": 1.996
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtf_tb",
    "files": [
      "tb/dtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=reset_core",
      "+case=reset_link",
      "+case=reset_both +verilator+rand+reset+2",
      "+case=reset_phase",
      "+case=frames",
      "+case=sparse",
      "+case=config",
      "+case=seed_burst",
      "+case=random",
      "+case=index_words",
      "+case=index_gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtf_model.py",
  "macros": [
    "dtf_engine",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dtf_top_func.sdc"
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
