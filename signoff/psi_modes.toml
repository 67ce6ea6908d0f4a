# Modes of the 115 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/psi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psi_shift.sdc"]
