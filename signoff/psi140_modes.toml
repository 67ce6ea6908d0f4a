# Modes of the 140 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/psi_func.sdc"]
vars = { clk_period = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/psi_shift.sdc"]
vars = { clk_period = "7.14" }
