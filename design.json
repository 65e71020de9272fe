{
  "top": "kpc_engine",
  "files": [
    "rtl/common/kpc_clock_gate.sv",
    "rtl/common/kpc_sync2.sv",
    "rtl/common/kpc_reset_sync.sv",
    "rtl/common/kpc_rf128x64.sv",
    "rtl/common/kpc_ram256x128.sv",
    "rtl/regs/kpc_cfg_port.sv",
    "rtl/regs/kpc_regfile.sv",
    "rtl/tile/kpc_tile_aggregate.sv",
    "rtl/tile/kpc_tile_requantize.sv",
    "rtl/tile/kpc_tile_matrix.sv",
    "rtl/tile/kpc_tile_drain.sv",
    "rtl/tile/kpc_tile.sv",
    "rtl/top/kpc_square_sum.sv",
    "rtl/top/kpc_correlate.sv",
    "rtl/top/kpc_stream_in.sv",
    "rtl/top/kpc_sequencer.sv",
    "rtl/top/kpc_column_feed.sv",
    "rtl/top/kpc_reduce.sv",
    "rtl/top/kpc_result_fifo.sv",
    "rtl/top/kpc_weight_load.sv",
    "rtl/top/kpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "cfg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kpc_engine_tb",
    "files": ["tb/kpc_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=long_stalls +seed=3",
      "+test=layers,start_during_load,last_beat_sweep,weight_order",
      "+test=registers,busy_writes,back_to_back +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=7",
      "+test=handshake,cfg_reset_sweep,core_reset_sweep +seed=8",
      "+test=cases",
      "+test=long_run"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kpc_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "kpc_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/kpc_engine/config.tcl", "sdc": ["constraints/kpc_engine.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
