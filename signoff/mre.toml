include = ["signoff/mre.limits.toml", "signoff/mre.bumps.toml", "signoff/mre.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/mre/synth.v"
def = "build/mre/final.def"
gds = "build/mre/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/mre.bumps.toml"
built = "build/mre/power_sources.toml"

[[rebuilt]]
committed = "views/mre.scan_chains.txt"
built = "build/mre/scan_chains.txt"
