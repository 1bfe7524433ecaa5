include = ["signoff/mre_fast_revb.limits.toml", "signoff/mre.bumps.toml", "signoff/mre_revb.common.toml"]
design = "designs/mre_fast_revb.json"
patience = 3

[files]
synth = "build/mre_fast_revb/synth.v"
def = "build/mre_fast_revb/final.def"
gds = "build/mre_fast_revb/final.gds"

# The constraints take the core period from the grade that GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]
vars = { GRADE = "fast" }

# ECO ON THE RELEASED LAYOUT
# Filler cells carry no signal pin, so the frozen check leaves them out of the placement and of
# every cell count, and the fillers that the new cells replace need no exception.
[frozen]
start = "build/mre_fast/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Twice the 250 cells planned at most for the new registers, the read-out term and their repair.
[[goal]]
figure = "cells_added"
max = 500

# FAULTS
# The patches name the 1.40 GHz grade's copy under build/mre_revb/rtl. Each grade strips those
# three folders from their paths and plants them in its own copy, which also serves where build/
# is a link, since the patch program refuses paths through one.
[[fault]]
name = "revb_offered_words"
build = "patch -s -p3 --batch --forward -d build/mre_fast_revb < tests/faults/revb_offered_words.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "revb_no_clear"
build = "patch -s -p3 --batch --forward -d build/mre_fast_revb < tests/faults/revb_no_clear.patch"
fails = "bench:run/test=stalls"

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/mre.bumps.toml"
built = "build/mre_fast_revb/power_sources.toml"

[[rebuilt]]
committed = "views/mre_fast_revb.scan_chains.txt"
built = "build/mre_fast_revb/scan_chains.txt"

[[rebuilt]]
committed = "designs/mre_fast_revb.json"
built = "build/mre_fast_revb/design.json"

[[rebuilt]]
committed = "signoff/mre_revb.common.toml"
built = "build/revb/mre_revb.common.toml"
