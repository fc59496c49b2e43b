{
  "top": "torugart_psb",
  "files": [
    "rtl/psb_ahb.v",
    "rtl/psb_bank.v",
    "rtl/psb_bank_init.v",
    "rtl/psb_cdc.v",
    "rtl/psb_clock_gate.v",
    "rtl/psb_core_pipe.v",
    "rtl/psb_dispatch.v",
    "rtl/psb_feedback.v",
    "rtl/psb_health.v",
    "rtl/psb_intake.v",
    "rtl/psb_reset_sync.v",
    "rtl/psb_select.v",
    "rtl/psb_sram_1p_256x64.v",
    "rtl/psb_sram_2p_128x64.v",
    "rtl/psb_sync.v",
    "rtl/psb_thru_station.v",
    "rtl/psb_tracker.v",
    "rtl/torugart_psb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torugart_psb_tb",
    "files": [
      "tb/torugart_psb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=3 +then=workload +then_seed=5",
      "+test=directed +then=worst",
      "+test=credit +then=rate",
      "+test=park +then=models",
      "+test=ring +then=drain +then_seed=3",
      "+test=drain +then=planes",
      "+test=reset +then=crossing +verilator+rand+reset+2 +verilator+seed+11",
      "+test=credit_one_plane +then=park_waiver",
      "+test=intake_skip +then=park_no_credit",
      "+test=port_held +then=drain_parked",
      "+test=line_rate +then=command_ahb_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}