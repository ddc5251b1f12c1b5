{
  "top": "karun_mp3c",
  "files": [
    "rtl/mp3c_pkg.sv",
    "rtl/mp3c_clock_gate.sv",
    "rtl/mp3c_reset_sync.sv",
    "rtl/mp3c_sram.sv",
    "rtl/mp3c_obs_in.sv",
    "rtl/mp3c_ctl.sv",
    "rtl/mp3c_tables.sv",
    "rtl/mp3c_interp.sv",
    "rtl/mp3c_edge_sel.sv",
    "rtl/mp3c_flux.sv",
    "rtl/mp3c_solver.sv",
    "rtl/mp3c_reorder.sv",
    "rtl/mp3c_lane.sv",
    "rtl/karun_mp3c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "ctl_clk",
      "period_ns": 19.53125,
      "target_ns": 19.53125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karun_mp3c_tb",
    "files": [
      "model/mp3c_model.sv",
      "tb/mp3c_tb_if.sv",
      "tb/mp3c_tb_random.sv",
      "tb/mp3c_tb_row.sv",
      "tb/mp3c_tb_sample.sv",
      "tb/mp3c_tb_timer.sv",
      "tb/mp3c_tb_scoreboard.sv",
      "tb/mp3c_tb_master.sv",
      "tb/mp3c_tb_order.sv",
      "tb/mp3c_tb_reset_tables.sv",
      "tb/mp3c_tb_runs.sv",
      "tb/karun_mp3c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +ctl_phase=0",
      "+test=review,order +ctl_phase=1",
      "+test=carry,wide_freeze +seed=3 +ctl_phase=0",
      "+test=power_up,tables +ctl_phase=0 +power_up=write +verilator+rand+reset+2 +verilator+seed+2",
      "+test=power_up,tables +ctl_phase=1 +power_up=read +verilator+rand+reset+2 +verilator+seed+7",
      "+test=power_up,core_reset +ctl_phase=1 +power_up=write +verilator+rand+reset+1",
      "+test=power_up,ctl_reset,reset_tables +ctl_phase=0 +power_up=read +verilator+rand+reset+2 +verilator+seed+10",
      "+test=power_up,ctl_reset,reset_tables +ctl_phase=1 +power_up=core +verilator+rand+reset+2 +verilator+seed+2",
      "+test=power_up,registers,early +ctl_phase=1 +power_up=write +verilator+rand+reset+0",
      "+test=power_up,random +seed=1 +ctl_phase=0 +power_up=core +verilator+rand+reset+2 +verilator+seed+10",
      "+test=power_up,random +seed=2 +ctl_phase=1 +power_up=read +verilator+rand+reset+0",
      "+test=power_up,random +seed=3 +ctl_phase=0 +power_up=core +verilator+rand+reset+0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mp3c_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "mp3c_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/karun_mp3c.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
