include = ["signoff/bongo_trg.limits.toml", "signoff/bongo_trg.layout.toml"]

# The specification's grade, 1.125 GHz.
design = "designs/bongo_trg.json"

# The partition's sign-off run at this grade.
[vars]
lane_run = "trg_lane"

# MODES
# The functional constraints read the speed grade from CORE_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/bongo_trg.func.sdc"]
vars = { CORE_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/bongo_trg.shift.sdc"]
vars = { CORE_GRADE = "1125" }
