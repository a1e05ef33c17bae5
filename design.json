{
  "top": "mme_engine",
  "files": [
    "rtl/mme_pkg.sv",
    "rtl/mme_sine_rom.sv",
    "rtl/mme_recip_rom.sv",
    "rtl/mme_sincos.sv",
    "rtl/mme_basis.sv",
    "rtl/mme_front_end.sv",
    "rtl/mme_output.sv",
    "rtl/mme_reciprocal.sv",
    "rtl/mme_newton.sv",
    "rtl/mme_mac_lane.sv",
    "rtl/mme_ring_lane.sv",
    "rtl/mme_lane_array.sv",
    "rtl/mme_sram_256x32.sv",
    "rtl/mme_coef_bank.sv",
    "rtl/mme_coef_store.sv",
    "rtl/mme_clock_gate.sv",
    "rtl/mme_sync.sv",
    "rtl/mme_reset_sync.sv",
    "rtl/mme_apb_slave.sv",
    "rtl/mme_bus_bridge.sv",
    "rtl/mme_regs.sv",
    "rtl/mme_control.sv",
    "rtl/mme_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mme_engine_tb",
    "files": ["tb/mme_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tb/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=halted", "+test=table", "+test=apb_errors", "+test=streams", "+test=newton", "+test=resets", "+test=initial_state", "+test=registers", "+test=staggered_release"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mme_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "step_cycles_at_8_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
