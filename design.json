{
  "top": "hondara_mtx",
  "files": [
    "rtl/mtx_pkg.sv",
    "rtl/mtx_sync.sv",
    "rtl/mtx_clock_gate.sv",
    "rtl/mtx_sram_256x64.sv",
    "rtl/mtx_obs_fifo.sv",
    "rtl/mtx_timebase.sv",
    "rtl/mtx_config.sv",
    "rtl/mtx_dispatch.sv",
    "rtl/mtx_crossbar.sv",
    "rtl/mtx_shadow_bank.sv",
    "rtl/mtx_verdict.sv",
    "rtl/mtx_log.sv",
    "rtl/mtx_agent.sv",
    "rtl/mtx_generator.sv",
    "rtl/hondara_mtx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_trace", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trace_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hondara_mtx_tb",
    "files": ["tb/mtx_tb_pkg.sv", "tb/hondara_mtx_tb.sv"],
    "inc": [],
    "data": ["tests/cases/verdict_vectors.hex"],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": ["+test=workload", "+test=races", "+test=forwarding", "+test=config",
                 "+test=logfull", "+test=backpressure", "+test=reset_trace", "+test=reset_core",
                 "+test=reset_both", "+test=wrap", "+test=pause", "+test=stall"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtx_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hondara_mtx.func.sdc"]},
  "goal": {"figure": "bench_peak_checks_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
