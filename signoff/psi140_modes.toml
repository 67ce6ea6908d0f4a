# Modes of the 140 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/psi140_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psi140_shift.sdc"]
