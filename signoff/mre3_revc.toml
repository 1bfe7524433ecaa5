include = ["signoff/mre3_revc.limits.toml", "signoff/mre3.bumps.toml", "signoff/mre_revb.common.toml"]
design = "designs/mre3_revc.json"
patience = 3

# REVISION C OF THE THREE-READ DERIVATIVE
# COMMAND operation 3 (CLEAR), a metal-only change on mre3's base (mre3_revc.mk). The equivalence
# reference is the synthesized revision C RTL.
[files]
synth = "build/mre3_revc/synth.v"
def = "build/mre3_revc/final.def"
gds = "build/mre3_revc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]
