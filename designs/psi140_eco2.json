{
 "top": "psi",
 "files": [
  "build/eco2/src/rtl/psi_albedo_quotient.sv",
  "build/eco2/src/rtl/psi_albedo_slope.sv",
  "build/eco2/src/rtl/psi_booth_pp.sv",
  "build/eco2/src/rtl/psi_booth_recode.sv",
  "build/eco2/src/rtl/psi_clock_gate.sv",
  "build/eco2/src/rtl/psi_config.sv",
  "build/eco2/src/rtl/psi_csa.sv",
  "build/eco2/src/rtl/psi_csa_tree.sv",
  "build/eco2/src/rtl/psi_integrator.sv",
  "build/eco2/src/rtl/psi_linebuf.sv",
  "build/eco2/src/rtl/psi_linebuf_reader.sv",
  "build/eco2/src/rtl/psi_normal.sv",
  "build/eco2/src/rtl/psi_output.sv",
  "build/eco2/src/rtl/psi_recip.sv",
  "build/eco2/src/rtl/psi_recip_seed.sv",
  "build/eco2/src/rtl/psi_registration.sv",
  "build/eco2/src/rtl/psi_registration_divider.sv",
  "build/eco2/src/rtl/psi_revision_bit.sv",
  "build/eco2/src/rtl/psi_reset_sync.sv",
  "build/eco2/src/rtl/psi_ring_node.sv",
  "build/eco2/src/rtl/psi_sqrt.sv",
  "build/eco2/src/rtl/psi_sqrt_seed.sv",
  "build/eco2/src/rtl/psi_sram_512x64.sv",
  "build/eco2/src/rtl/psi_sync.sv",
  "build/eco2/src/rtl/psi.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.14,
   "target_ns": 7.14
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
   "build/eco2/src/tb/psi_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco2/src/tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload +cases=build/eco2/src/tests/cases/",
   "+test=ready_random +seed=1 +cases=build/eco2/src/tests/cases/",
   "+test=stalls +cases=build/eco2/src/tests/cases/",
   "+test=lag_apply +cases=build/eco2/src/tests/cases/",
   "+test=reset_core +cases=build/eco2/src/tests/cases/",
   "+test=reset_phase +cases=build/eco2/src/tests/cases/",
   "+test=reset_ring +cases=build/eco2/src/tests/cases/",
   "+test=ring_mix +cases=build/eco2/src/tests/cases/",
   "+test=reset_both +cases=build/eco2/src/tests/cases/",
   "+test=stamps +cases=build/eco2/src/tests/cases/",
   "+test=overrun +cases=build/eco2/src/tests/cases/",
   "+test=ring +cases=build/eco2/src/tests/cases/"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco2/src/model/psi_model.py",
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
