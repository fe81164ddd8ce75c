{
  "top": "tororo_cpt",
  "files": [
    "build/tororo_cpt_eco1/src/rtl/tororo_pkg.sv",
    "build/tororo_cpt_eco1/src/rtl/lib/*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_pilot*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_kalman*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_smoother*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_coefgen*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_coef_bank*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_rotator*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_ring*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_control*.sv",
    "build/tororo_cpt_eco1/src/rtl/tororo_cpt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tororo_cpt_tb",
    "files": ["build/tororo_cpt_eco1/src/tb/models/*.sv", "build/tororo_cpt_eco1/src/tb/tororo_tb_pkg.sv", "build/tororo_cpt_eco1/src/tb/tororo_cpt_tb.sv"],
    "inc": [],
    "data": ["build/tororo_cpt_eco1/src/tests/cases"],
    "defines": {"CASE_ROOT": "\"build/tororo_cpt_eco1/src/tests/cases/\""},
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reference",
      "+test=pilotless",
      "+test=tail",
      "+test=back_to_back",
      "+test=strobes",
      "+test=keep_busy",
      "+test=config_reset",
      "+test=reset_traffic",
      "+test=reset_random",
      "+test=reset_crossing",
      "+test=timeline"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tororo_cpt_eco1/src/model/tororo.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tororo_cpt_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
