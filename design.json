{
  "top": "xcdr",
  "files": [
    "rtl/xcdr_sync2.v",
    "rtl/xcdr_cg.v",
    "rtl/xcdr_dft_ckmux.v",
    "rtl/xcdr_rf128x64.v",
    "rtl/ck_mux.v",
    "rtl/core_ctl.v",
    "rtl/ig_in.v",
    "rtl/ig_gfmul.v",
    "rtl/ig_lock.v",
    "rtl/ig_syn.v",
    "rtl/ig_cwb.v",
    "rtl/ig_trap.v",
    "rtl/ig_corr.v",
    "rtl/ig_fire.v",
    "rtl/ig_dscr.v",
    "rtl/ig_xcode.v",
    "rtl/ig_gear.v",
    "rtl/ig_fifo.v",
    "rtl/ln_tx.v",
    "rtl/ln_rx.v",
    "rtl/eg_fifo.v",
    "rtl/eg_ungear.v",
    "rtl/eg_xcode.v",
    "rtl/eg_scr.v",
    "rtl/eg_fenc.v",
    "rtl/eg_out.v",
    "rtl/core_cnt.v",
    "rtl/cfg.v",
    "rtl/mode_ctl.v",
    "rtl/xcdr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_fc32", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "clk_fc16", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "clk_odu", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xcdr_tb",
    "files": ["model/fakeregfile_128x64.v", "tb/xcdr_model.sv", "tb/xcdr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=m16_burst",
      "+test=m16_lock",
      "+test=mode_change",
      "+test=line_flow",
      "+test=underrun",
      "+test=reset_pin",
      "+test=reset_core",
      "+test=reset_line",
      "+test=standby",
      "+test=config",
      "+test=m16_fire"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/xcdr_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["flow/sdc/xcdr_m32.sdc"]},
  "goal": {"figure": "bench_superblocks_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
