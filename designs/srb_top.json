{
  "top": "srb_top",
  "files": [
    "rtl/srb_sync.v",
    "rtl/srb_reset_sync.v",
    "rtl/srb_clock_gate.v",
    "rtl/srb_grid_bank.v",
    "rtl/srb_hist_ram.v",
    "rtl/srb_interp_field.v",
    "rtl/srb_interp.v",
    "rtl/srb_grid_lookup.v",
    "rtl/srb_correct.v",
    "rtl/srb_pair_stage.v",
    "rtl/srb_hist_pipe.v",
    "rtl/srb_part.v",
    "rtl/srb_spine_stage.v",
    "rtl/srb_event_counter.v",
    "rtl/srb_dispatch.v",
    "rtl/srb_drain_sequencer.v",
    "rtl/srb_readout_sum.v",
    "rtl/srb_readout_fifo.v",
    "rtl/srb_reg_port.v",
    "rtl/srb_reg_core.v",
    "rtl/srb_top.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srb_tb",
    "files": [
      "tb/srb_model.sv",
      "tb/srb_stimulus.sv",
      "tb/srb_ports.sv",
      "tb/srb_bench.sv",
      "tb/srb_tb.sv"
    ],
    "inc": ["rtl"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_bin",
      "+test=grid_sweep",
      "+test=commands",
      "+test=grid_traffic",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=windows",
      "+test=pileup",
      "+test=ack_across_reset,threshold_switch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/srb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "srb_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/srb_top/setup.tcl",
    "sdc": [
      "constraints/srb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coincidences_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
