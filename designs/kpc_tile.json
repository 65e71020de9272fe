{
  "top": "kpc_tile",
  "files": [
    "rtl/common/kpc_clock_gate.sv",
    "rtl/tile/kpc_tile_aggregate.sv",
    "rtl/tile/kpc_tile_requantize.sv",
    "rtl/tile/kpc_tile_matrix.sv",
    "rtl/tile/kpc_tile_drain.sv",
    "rtl/tile/kpc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kpc_engine_tb",
    "files": [
      "macros/fakeram_256x128.v",
      "macros/fakeregfile_128x64.v",
      "rtl/common/kpc_sync2.sv",
      "rtl/common/kpc_reset_sync.sv",
      "rtl/common/kpc_ram256x128.sv",
      "rtl/common/kpc_rf128x64.sv",
      "rtl/regs/kpc_cfg_port.sv",
      "rtl/regs/kpc_regfile.sv",
      "rtl/top/kpc_square_sum.sv",
      "rtl/top/kpc_correlate.sv",
      "rtl/top/kpc_sequencer.sv",
      "rtl/top/kpc_stream_in.sv",
      "rtl/top/kpc_weight_load.sv",
      "rtl/top/kpc_column_feed.sv",
      "rtl/top/kpc_reduce.sv",
      "rtl/top/kpc_result_fifo.sv",
      "rtl/top/kpc_engine.sv",
      "tb/kpc_engine_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=stalls", "+test=long_stalls", "+test=layers", "+test=registers", "+test=resets", "+test=handshake", "+test=cases"]
  },
  "spec": "doc/interface.rst",
  "model": "model/kpc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/kpc_tile/config.tcl", "sdc": ["constraints/kpc_tile.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
