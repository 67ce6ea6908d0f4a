{
 "top": "psi",
 "files": [
  "rtl/psi_albedo_quotient.sv",
  "rtl/psi_albedo_slope.sv",
  "rtl/psi_booth_pp.sv",
  "rtl/psi_booth_recode.sv",
  "rtl/psi_clock_gate.sv",
  "rtl/psi_config.sv",
  "rtl/psi_csa.sv",
  "rtl/psi_csa_tree.sv",
  "rtl/psi_integrator.sv",
  "rtl/psi_linebuf.sv",
  "rtl/psi_linebuf_reader.sv",
  "rtl/psi_normal.sv",
  "rtl/psi_output.sv",
  "rtl/psi_recip.sv",
  "rtl/psi_recip_seed.sv",
  "rtl/psi_registration.sv",
  "rtl/psi_registration_divider.sv",
  "rtl/psi_revision_bit.sv",
  "rtl/psi_reset_sync.sv",
  "rtl/psi_ring_node.sv",
  "rtl/psi_sqrt.sv",
  "rtl/psi_sqrt_seed.sv",
  "rtl/psi_sram_512x64.sv",
  "rtl/psi_sync.sv",
  "rtl/psi.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.7,
   "target_ns": 8.7
  },
  {
   "port": "ring_clk",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "psi_tb",
  "files": [
   "build/src/tb/psi_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=ready_random +seed=1",
   "+test=stalls",
   "+test=lag_apply",
   "+test=reset_core",
   "+test=reset_phase",
   "+test=reset_ring",
   "+test=ring_mix",
   "+test=reset_both",
   "+test=stamps",
   "+test=overrun",
   "+test=ring"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/psi_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/psi_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "VHDL Based Modeling and Design of Parameterizable Multipliers for Testability",
   "A Novel Technique for Fast Multiplication",
   "Digital Signal Processors Using VLSI and FPGAs"
  ]
 }
}
