{
  "top": "zaurak_tpf",
  "files": [
    "rtl/tpf_pkg.sv",
    "rtl/tpf_clkgate.sv",
    "rtl/tpf_sync.sv",
    "rtl/tpf_rstsync.sv",
    "rtl/tpf_sram_256x128.sv",
    "rtl/tpf_sram_256x32.sv",
    "rtl/tpf_sram_256x34.sv",
    "rtl/tpf_rf_32x46.sv",
    "rtl/tpf_rf_64x64.sv",
    "rtl/tpf_trigger.sv",
    "rtl/tpf_rowcache.sv",
    "rtl/tpf_match.sv",
    "rtl/tpf_stream.sv",
    "rtl/tpf_logapp.sv",
    "rtl/tpf_issue.sv",
    "rtl/tpf_axi.sv",
    "rtl/tpf_fillpipe.sv",
    "rtl/tpf_apb.sv",
    "rtl/tpf_regs.sv",
    "rtl/zaurak_tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_zaurak_tpf",
    "files": ["model/tpf_model_pkg.sv", "tb/tpf_axi_memory.sv", "tb/tpf_axi_checker.sv", "tb/tb_zaurak_tpf.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=partial", "+test=idle", "+test=reset_clk,axi_reset_valid",
                 "+test=reset_apb,apb_reset_read", "+test=registers", "+test=axi_stress,landing_progress",
                 "+test=fill_pipe,fill_skip", "+test=filter,candidate_sets,chunk_hold",
                 "+test=row_hazards,fill_merge,victim_choice,learn_gap", "+test=streams,stream_priority",
                 "+test=slot0"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
