{
  "top": "ebc_lane",
  "files": ["rtl/common/*.v", "rtl/lane/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ebc_tb",
    "files": ["rtl/top/*.v", "tb/ebc_tb.sv"],
    "instance": "dut.gen_lane[0].u_lane",
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=idle", "+test=outage", "+test=zeros", "+test=config", "+test=budgets",
                 "+test=backpressure", "+test=core_reset", "+test=link_reset", "+test=resets", "+test=unequal",
                 "+test=zeros +case=wide"]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/ebc_lane_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T T.800, JPEG 2000 image coding system: Core coding system, Annexes C and D"]}
}
