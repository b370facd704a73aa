{
  "top": "maloja_sync",
  "files": ["rtl/maloja_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "cclk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "sclk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "dclk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "maloja_sync_tb", "files": ["tb/maloja_sync_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/maloja_sync.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
