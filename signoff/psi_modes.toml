# Modes of the 115 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/psi_func.sdc"]
vars = { clk_period = "8.70" }

[[mode]]
name = "shift"
sdc = ["constraints/psi_shift.sdc"]
vars = { clk_period = "8.70" }
