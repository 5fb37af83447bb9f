{
  "top": "spl_top",
  "files": [
    "rtl/macros/fakeram7_128x64.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeram_256x64.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/common/spl_clock_gate.v",
    "rtl/common/spl_ram_128x64.v",
    "rtl/common/spl_ram_256x128.v",
    "rtl/common/spl_ram_256x64.v",
    "rtl/common/spl_reset_pipe.v",
    "rtl/common/spl_reset_sync.v",
    "rtl/common/spl_rf_128x64.v",
    "rtl/common/spl_rf_64x64.v",
    "rtl/common/spl_sync.v",
    "rtl/lane/spl_bucket_state.v",
    "rtl/lane/spl_drain.v",
    "rtl/lane/spl_free_rows.v",
    "rtl/lane/spl_heavy_table.v",
    "rtl/lane/spl_lane.v",
    "rtl/lane/spl_lane_classify.v",
    "rtl/lane/spl_lane_line_out.v",
    "rtl/lane/spl_lane_store.v",
    "rtl/lane/spl_splitter_bank.v",
    "rtl/lane/spl_staging.v",
    "rtl/lane/spl_tree_flops.v",
    "rtl/lane/spl_tree_sram.v",
    "rtl/lane/spl_walker.v",
    "rtl/top/spl_compare_exchange.v",
    "rtl/top/spl_control.v",
    "rtl/top/spl_gated_reg.v",
    "rtl/top/spl_heavy_runs.v",
    "rtl/top/spl_line_out.v",
    "rtl/top/spl_line_pair.v",
    "rtl/top/spl_line_skid.v",
    "rtl/top/spl_rec_in.v",
    "rtl/top/spl_rec_slice.v",
    "rtl/top/spl_sample.v",
    "rtl/top/spl_sampler.v",
    "rtl/top/spl_selector.v",
    "rtl/top/spl_skew.v",
    "rtl/top/spl_skew_fifo.v",
    "rtl/top/spl_skew_maps.v",
    "rtl/top/spl_skew_port.v",
    "rtl/top/spl_sorter.v",
    "rtl/top/spl_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "host_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spl_tb",
    "files": [
      "model/spl_ref.sv",
      "tb/spl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=in_turn",
      "+test=backpressure",
      "+test=heavy",
      "+test=skew",
      "+test=sample_sizes",
      "+test=two_passes",
      "+test=periodic",
      "+test=one_lane",
      "+test=partial_beats"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spl_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "spl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spl_top/config.mk",
    "sdc": [
      "constraints/spl_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
