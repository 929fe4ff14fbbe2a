{
  "top": "hortensia_itp",
  "files": ["rtl/itp_pkg.sv", "rtl/hortensia_itp.sv", "rtl/itp_apb_slave.sv", "rtl/itp_bank.sv", "rtl/itp_bank_arbiter.sv", "rtl/itp_btb_port.sv", "rtl/itp_checkpoint.sv", "rtl/itp_clock_gate.sv", "rtl/itp_control.sv", "rtl/itp_fetch.sv", "rtl/itp_hash.sv", "rtl/itp_history.sv", "rtl/itp_itt.sv", "rtl/itp_reset_sync.sv", "rtl/itp_rsp_fifo.sv", "rtl/itp_scheduler.sv", "rtl/itp_sram_256x128.sv", "rtl/itp_sram_256x64.sv", "rtl/itp_status_regs.sv", "rtl/itp_store.sv", "rtl/itp_sweep.sv", "rtl/itp_sync.sv", "rtl/itp_train.sv", "rtl/itp_update.sv", "rtl/itp_update_queue.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hortensia_itp_tb",
    "files": ["tb/itp_model_pkg.sv", "tb/hortensia_itp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=redirect+ring", "+test=training", "+test=updates+early_update", "+test=enable", "+test=resets", "+test=conflicts+arbitration+slots", "+test=apb", "+test=sweep", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/itp_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": 48000},
  "lineage": {"kind": "own", "documents": []}
}
