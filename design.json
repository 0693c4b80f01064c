{
  "top": "echo_canceller",
  "files": [
    "rtl/sram_2p_256x32.v",
    "rtl/clock_gate.v",
    "rtl/reset_synchronizer.v",
    "rtl/memory_init.v",
    "rtl/adaptation_control.v",
    "rtl/axi_slave.v",
    "rtl/control_registers.v",
    "rtl/delay_line.v",
    "rtl/bulk_delay.v",
    "rtl/input_fir.v",
    "rtl/magnitude.v",
    "rtl/gain_table.v",
    "rtl/gain_interpolator.v",
    "rtl/gain_multiplier.v",
    "rtl/gain_update.v",
    "rtl/input_fir_update.v",
    "rtl/output_fir_lane.v",
    "rtl/output_fir.v",
    "rtl/canceller_output.v",
    "rtl/echo_canceller.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "s_axi_aclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "echo_canceller_tb",
    "files": ["tb/echo_canceller_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers +then=clipped",
      "+test=reset_core",
      "+test=reset_axi +then=axi_order",
      "+test=reset_minimum +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_minimum +seed=2 +verilator+rand+reset+2 +verilator+seed+29",
      "+test=freeze",
      "+test=delay",
      "+test=fullscale",
      "+test=input_fir",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/echo_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
