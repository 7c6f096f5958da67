{
  "top": "dnr",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_level.v",
    "rtl/reset_sync.v",
    "rtl/dnr_engine.v",
    "rtl/dnr_shrink.v",
    "rtl/dnr_pool.v",
    "rtl/dnr_slot.v",
    "rtl/dnr_slot_pipe.v",
    "rtl/dnr_input.v",
    "rtl/dnr_frontend.v",
    "rtl/dnr_linebuf.v",
    "rtl/dnr_ola.v",
    "rtl/dnr_normalize.v",
    "rtl/dnr_outfifo.v",
    "rtl/dnr_cfg_core.v",
    "rtl/dnr_status.v",
    "rtl/dnr_rev_tie.v",
    "rtl/dnr_regs.v",
    "rtl/dnr_tap.v",
    "rtl/dnr_mbist.v",
    "rtl/sram_256x128.v",
    "rtl/dnr_core.v",
    "rtl/dnr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dnr_tb",
    "files": [
      "tb/dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=backtoback",
      "+test=gaps",
      "+test=width10",
      "+test=irregular",
      "+test=fullscale",
      "+test=random +seed=1",
      "+test=workload",
      "+test=resets +verilator+rand+reset+2",
      "+test=mbist",
      "+test=mbist +sram_fault=u_lb0:255:127:0,u_lb0:64:10:b,u_lb1:37:9:1,u_lb1:12:0:b,u_lb2:128:64:b,u_lb3:91:30:b,u_ps0:1:1:1,u_ps0:0:60:b,u_ps1:170:85:0,u_ps1:3:7:b,u_ps2:85:42:1,u_ps2:84:43:b,u_ps3:17:5:1,u_ps3:2:99:b,u_ps4:240:120:0,u_ps4:100:20:b,u_ps5:66:77:1,u_ps5:50:77:b,u_ps6:201:100:0,u_ps6:200:101:b,u_ps7:254:126:1,u_ps7:253:126:b",
      "+test=ahb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": 96.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}