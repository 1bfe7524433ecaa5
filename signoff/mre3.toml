include = ["signoff/mre3.limits.toml", "signoff/mre3.bumps.toml", "signoff/mre_revb.common.toml"]
design = "designs/mre3.json"
patience = 3

# THREE-READ DERIVATIVE
# make builds mre3 in build/mre3 from its own tree (mre3.mk); the equivalence reference is the
# synthesized derivative RTL, revision A's RTL with revision B's patch and the derivative's.
[files]
synth = "build/mre3/synth.v"
def = "build/mre3/final.def"
gds = "build/mre3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# FAULTS
# Revision B's two, planted in the derivative's copy of the RTL under build/mre3/rtl. The patches
# name revision B's copy, so the first three folders of their paths are stripped; -d takes the
# derivative's build folder, which also serves where build/ is a link.
[[fault]]
name = "revb_offered_words"
build = "patch -s -p3 --batch --forward -d build/mre3 < tests/faults/revb_offered_words.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "revb_no_clear"
build = "patch -s -p3 --batch --forward -d build/mre3 < tests/faults/revb_no_clear.patch"
fails = "bench:run/test=stalls"

# The derivative's own, for its testbench copy: a START above READS taken, words of read index 3
# and 4 dropped without the bad-index flag, and the five-read ID.
[[fault]]
name = "mre3_start_beyond_reads"
build = "patch -s -p3 --batch --forward -d build/mre3 < tests/faults/mre3_start_beyond_reads.patch"
fails = "bench:run/test=collisions"

[[fault]]
name = "mre3_index_beyond_reads"
build = "patch -s -p3 --batch --forward -d build/mre3 < tests/faults/mre3_index_beyond_reads.patch"
fails = "bench:run/test=collisions"

[[fault]]
name = "mre3_id_five_reads"
build = "patch -s -p3 --batch --forward -d build/mre3 < tests/faults/mre3_id_five_reads.patch"
fails = "bench:run/test=registers"

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/mre3.bumps.toml"
built = "build/mre3/power_sources.toml"

[[rebuilt]]
committed = "views/mre3.scan_chains.txt"
built = "build/mre3/scan_chains.txt"

[[rebuilt]]
committed = "designs/mre3.json"
built = "build/mre3/design.json"
