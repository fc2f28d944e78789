{
  "top": "anthem_wve",
  "files": [
    "rtl/wve_sync.sv",
    "rtl/wve_clock_mux.sv",
    "rtl/wve_clock_gate.sv",
    "rtl/wve_clkgen.sv",
    "rtl/wve_passthru.sv",
    "rtl/wve_ahb.sv",
    "rtl/wve_sram_64x64.sv",
    "rtl/wve_syndrome.sv",
    "rtl/wve_kes.sv",
    "rtl/wve_chien.sv",
    "rtl/wve_correct.sv",
    "rtl/wve_decoder.sv",
    "rtl/wve_encoder.sv",
    "rtl/wve_verify.sv",
    "rtl/wve_dfi_gear.sv",
    "rtl/wve_wbuf.sv",
    "rtl/wve_sched.sv",
    "rtl/wve_frontend.sv",
    "rtl/anthem_wve.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_ck", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "clk_pt", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "anthem_wve_tb",
    "files": ["tb/wve_tb_pkg.sv", "tb/wve_tb_scoreboard.sv", "tb/wve_tb_device.sv", "tb/wve_tb_host.sv",
              "tb/wve_tb_ahb.sv", "tb/anthem_wve_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=sustained_reads,error_counts", "+test=workload", "+test=mixed_traffic", "+test=verify_fail",
                 "+test=ordering", "+test=resets,resets_spaced,phy_sync", "+test=ahb_registers", "+test=reset_limits,resets_together",
                 "+test=batching", "+test=full_buffer", "+test=write_stream", "+test=blocked_youngest,held_on_verify"]
  },
  "spec": "doc/specification.rst",
  "model": "model/wve_ref.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_mix_cycles_per_line", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
