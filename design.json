{
  "top": "ebc_top",
  "files": ["rtl/common/*.v", "rtl/lane/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "link_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "link_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ebc_tb",
    "files": ["tb/ebc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=idle", "+test=outage", "+test=zeros", "+test=config", "+test=budgets",
                 "+test=backpressure", "+test=core_reset", "+test=link_reset", "+test=resets", "+test=unequal",
                 "+test=overflow"]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": ["ebc_lane", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/ebc_top_func.sdc"]},
  "goal": {"figure": "bench_mcoeff_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T T.800, JPEG 2000 image coding system: Core coding system, Annexes C and D"]}
}
