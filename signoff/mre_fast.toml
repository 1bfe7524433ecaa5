include = ["signoff/mre_fast.limits.toml", "signoff/mre.bumps.toml", "signoff/mre.common.toml"]
design = "designs/mre_fast.json"
patience = 3

[files]
synth = "build/mre_fast/synth.v"
def = "build/mre_fast/final.def"
gds = "build/mre_fast/final.gds"

# The constraints take the core period from the grade that GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]
vars = { GRADE = "fast" }

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/mre.bumps.toml"
built = "build/mre_fast/power_sources.toml"

[[rebuilt]]
committed = "views/mre_fast.scan_chains.txt"
built = "build/mre_fast/scan_chains.txt"

[[rebuilt]]
committed = "designs/mre_fast.json"
built = "build/mre_fast/design.json"
