include = ["signoff/mre_low_power.limits.toml", "signoff/mre.bumps.toml", "signoff/mre_revb.common.toml"]
design = "designs/mre_low_power.json"
patience = 3

# LOW-POWER LAYOUT OF REVISION B
# make builds the level in build/mre_low_power from its own tree (low_power.mk), from synthesis on;
# the equivalence reference is revision A's RTL with revision B's patch and the level's.
[files]
synth = "build/mre_low_power/synth.v"
def = "build/mre_low_power/final.def"
gds = "build/mre_low_power/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# FAULTS
# Revision B's two, planted in the level's copy of the RTL under build/mre_low_power/rtl. The
# patches name revision B's copy, so the first three folders of their paths are stripped; -d takes
# the level's build folder, which also serves where build/ is a link.
[[fault]]
name = "revb_offered_words"
build = "patch -s -p3 --batch --forward -d build/mre_low_power < tests/faults/revb_offered_words.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "revb_no_clear"
build = "patch -s -p3 --batch --forward -d build/mre_low_power < tests/faults/revb_no_clear.patch"
fails = "bench:run/test=stalls"

# The level's own: the FIFO entries' enable leaves out the write of a word that arrives while the
# FIFO is empty and the output register holds its word.
[[fault]]
name = "lp_fifo_enable_term"
build = "patch -s -p3 --batch --forward -d build/mre_low_power < tests/faults/lp_fifo_enable.patch"
fails = "bench:run/test=stalls"

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/mre.bumps.toml"
built = "build/mre_low_power/power_sources.toml"

[[rebuilt]]
committed = "views/mre_low_power.scan_chains.txt"
built = "build/mre_low_power/scan_chains.txt"

[[rebuilt]]
committed = "designs/mre_low_power.json"
built = "build/mre_low_power/design.json"

[[rebuilt]]
committed = "signoff/mre_revb.common.toml"
built = "build/mre_low_power/mre_revb.common.toml"
