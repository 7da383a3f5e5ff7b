{
  "top": "uyuni_rfa",
  "files": [
    "build/eco/src/rtl/rfa_pkg.sv",
    "build/eco/src/rtl/common/rfa_clock_gate.sv",
    "build/eco/src/rtl/common/rfa_reset_sync.sv",
    "build/eco/src/rtl/common/rfa_sram_1rw_256x128.sv",
    "build/eco/src/rtl/common/rfa_sram_2p_128x64.sv",
    "build/eco/src/rtl/common/rfa_sram_2p_64x64.sv",
    "build/eco/src/rtl/common/rfa_sync.sv",
    "build/eco/src/rtl/slice/rfa_data.sv",
    "build/eco/src/rtl/slice/rfa_fill_in.sv",
    "build/eco/src/rtl/slice/rfa_miss_out.sv",
    "build/eco/src/rtl/slice/rfa_req_queue.sv",
    "build/eco/src/rtl/slice/rfa_rotator.sv",
    "build/eco/src/rtl/slice/rfa_row_out.sv",
    "build/eco/src/rtl/slice/rfa_slice.sv",
    "build/eco/src/rtl/slice/rfa_slice_in.sv",
    "build/eco/src/rtl/slice/rfa_tag.sv",
    "build/eco/src/rtl/top/rfa_axi_rd.sv",
    "build/eco/src/rtl/top/rfa_clamp.sv",
    "build/eco/src/rtl/top/rfa_clear_core.sv",
    "build/eco/src/rtl/top/rfa_clear_fabric.sv",
    "build/eco/src/rtl/top/rfa_coef_station.sv",
    "build/eco/src/rtl/top/rfa_fill.sv",
    "build/eco/src/rtl/top/rfa_miss_arb.sv",
    "build/eco/src/rtl/top/rfa_order_fifo.sv",
    "build/eco/src/rtl/top/rfa_ref_table.sv",
    "build/eco/src/rtl/top/rfa_req_cdc.sv",
    "build/eco/src/rtl/top/rfa_req_in.sv",
    "build/eco/src/rtl/top/rfa_rob.sv",
    "build/eco/src/rtl/top/rfa_row_merge.sv",
    "build/eco/src/rtl/top/rfa_split.sv",
    "build/eco/src/rtl/top/rfa_steer.sv",
    "build/eco/src/rtl/top/rfa_translate.sv",
    "build/eco/src/rtl/top/uyuni_rfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uyuni_rfa_tb",
    "files": [
      "build/eco/src/model/rfa_model.sv",
      "build/eco/src/tb/rfa_axi_slave.sv",
      "build/eco/src/tb/rfa_coef_bus_check.sv",
      "build/eco/src/tb/uyuni_rfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +slow",
      "+test=clamp_edges +seed=4",
      "+test=table_order +seed=5",
      "+test=miss_then_hit +seed=6",
      "+test=held_lookup +seed=7",
      "+test=tag_port_conflict +seed=8",
      "+test=stalled_hit +seed=9",
      "+test=core_reset +seed=10",
      "+test=fabric_reset +seed=11",
      "+test=first_access +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rfa_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "rfa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uyuni_rfa/config.mk",
    "sdc": [
      "flow/constraints/uyuni_rfa.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
