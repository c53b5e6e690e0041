{
  "top": "psf",
  "files": [
    "rtl/psf_sync.sv",
    "rtl/psf_clock_gate.sv",
    "rtl/psf_sram.sv",
    "rtl/psf_fret.sv",
    "rtl/psf_import.sv",
    "rtl/psf_store.sv",
    "rtl/psf_sequencer.sv",
    "rtl/psf_stream.sv",
    "rtl/psf_home.sv",
    "rtl/psf_filter.sv",
    "rtl/psf_pair_fifo.sv",
    "rtl/psf_merge.sv",
    "rtl/psf_csr.sv",
    "rtl/psf_csr_cdc.sv",
    "rtl/psf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "psf_tb",
    "files": ["tb/psf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=partial", "+test=uneven", "+test=backpressure",
                 "+test=reset_core", "+test=reset_start", "+test=reset_config",
                 "+test=handover", "+test=config", "+test=shapes", "+test=merge"]
  },
  "spec": "doc/spec.rst",
  "model": "model/psf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/psf_func.sdc"]},
  "goal": {"figure": "bench_home_cell_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
