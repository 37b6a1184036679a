include = ["signoff/bongo_trg_1200.limits.toml", "signoff/bongo_trg.layout.toml"]

# The 1.2 GHz grade, on the same layout.
design = "designs/bongo_trg_1200.json"

# The partition's sign-off run at this grade.
[vars]
lane_run = "trg_lane_1200"

# MODES
# The functional constraints read the speed grade from CORE_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/bongo_trg.func.sdc"]
vars = { CORE_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/bongo_trg.shift.sdc"]
vars = { CORE_GRADE = "1200" }
