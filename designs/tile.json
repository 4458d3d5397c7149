{
  "top": "dr_tile",
  "files": [
    "rtl/dr_pkg.sv",
    "rtl/dr_refit_pkg.sv",
    "rtl/dr_chain_cell.sv",
    "rtl/dr_refit_queue.sv",
    "rtl/dr_kalman_multiplier.sv",
    "rtl/dr_kalman_reciprocal.sv",
    "rtl/dr_kalman_engine.sv",
    "rtl/dr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dr_tb",
    "files": [
      "rtl/dr_axi_slave.sv",
      "rtl/dr_cand_in.sv",
      "rtl/dr_chain_control.sv",
      "rtl/dr_chain_head.sv",
      "rtl/dr_chain_turn.sv",
      "rtl/dr_clock_gate.sv",
      "rtl/dr_event_buffer.sv",
      "rtl/dr_mbist.sv",
      "rtl/dr_refit_arbiter.sv",
      "rtl/dr_regs.sv",
      "rtl/dr_reset_sync.sv",
      "rtl/dr_scan_control.sv",
      "rtl/dr_sram_256x64.sv",
      "rtl/dr_surv_out.sv",
      "rtl/dr_sync.sv",
      "rtl/dr_tap.sv",
      "rtl/dr_top.sv",
      "tb/fakeram_256x64.sv",
      "tb/dr_tb_pkg.sv",
      "tb/dr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/c6"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=intervals",
      "+test=directed",
      "+test=backpressure",
      "+test=skew",
      "+test=mbist_traffic",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=reset_min",
      "+test=reset_phase",
      "+test=tap"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
