{
  "top": "rfa_slice",
  "files": [
    "rtl/rfa_pkg.sv",
    "rtl/common/rfa_clock_gate.sv",
    "rtl/common/rfa_reset_sync.sv",
    "rtl/common/rfa_sram_1rw_256x128.sv",
    "rtl/common/rfa_sram_2p_128x64.sv",
    "rtl/common/rfa_sram_2p_64x64.sv",
    "rtl/common/rfa_sync.sv",
    "rtl/slice/rfa_data.sv",
    "rtl/slice/rfa_fill_in.sv",
    "rtl/slice/rfa_miss_out.sv",
    "rtl/slice/rfa_req_queue.sv",
    "rtl/slice/rfa_rotator.sv",
    "rtl/slice/rfa_row_out.sv",
    "rtl/slice/rfa_slice.sv",
    "rtl/slice/rfa_slice_in.sv",
    "rtl/slice/rfa_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "uyuni_rfa_tb",
    "instance": "dut.u_slice_nw",
    "files": [
      "rtl/top/rfa_axi_rd.sv",
      "rtl/top/rfa_clamp.sv",
      "rtl/top/rfa_clear_core.sv",
      "rtl/top/rfa_clear_fabric.sv",
      "rtl/top/rfa_coef_station.sv",
      "rtl/top/rfa_fill.sv",
      "rtl/top/rfa_miss_arb.sv",
      "rtl/top/rfa_order_fifo.sv",
      "rtl/top/rfa_ref_table.sv",
      "rtl/top/rfa_req_cdc.sv",
      "rtl/top/rfa_req_in.sv",
      "rtl/top/rfa_rob.sv",
      "rtl/top/rfa_row_merge.sv",
      "rtl/top/rfa_split.sv",
      "rtl/top/rfa_steer.sv",
      "rtl/top/rfa_translate.sv",
      "rtl/top/uyuni_rfa.sv",
      "model/rfa_model.sv",
      "tb/rfa_axi_slave.sv",
      "tb/rfa_coef_bus_check.sv",
      "tb/uyuni_rfa_tb.sv"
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
  "model": "model/rfa_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfa_slice/config.mk",
    "sdc": [
      "flow/constraints/rfa_slice.func.sdc"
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
