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

# METAL-ONLY CHANGE ON THE BASE
# Everything below V4 but the changed nets' signal wires is the base's, and V4 to M9 hold the
# clock trunks and the grid's straps. Filler cells carry no signal pin and stay out of every cell
# count; the change moves none.
[frozen]
start = "build/mre3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO's own list of changed nets (build/mre3_revc/eco_nets.txt).
[[goal]]
figure = "nets_rerouted"
max = 54

# FAULTS
# Revision B's two and the derivative's two on read counts, planted in revision C's copy of the
# RTL, and revision C's own seven. The derivative's five-read ID fault names revision 1's line, so
# revision C's ID fault stands in its place. -d takes revision C's build folder, which also serves
# where build/ is a link, since the patch program refuses paths through one.
[[fault]]
name = "revb_offered_words"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/revb_offered_words.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "revb_no_clear"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/revb_no_clear.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "mre3_start_beyond_reads"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_start_beyond_reads.patch"
fails = "bench:run/test=collisions"

[[fault]]
name = "mre3_index_beyond_reads"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_index_beyond_reads.patch"
fails = "bench:run/test=collisions"

[[fault]]
name = "mre3_revc_clear_sets_refused"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_revc_clear_sets_refused.patch"
fails = "bench:run/test=collisions"

[[fault]]
name = "mre3_revc_clear_clears_busy"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_revc_clear_clears_busy.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "mre3_revc_clear_ignored"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_revc_clear_ignored.patch"
fails = "bench:run/test=collisions"

[[fault]]
name = "mre3_revc_id_revision_1"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_revc_id_revision_1.patch"
fails = "bench:run/test=registers"

# A CLEAR at the edge where a BIST ends, once with every macro passing and once with the upset
# row's sample macros failing.
[[fault]]
name = "mre3_revc_clear_wins_bist_pass"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_revc_clear_wins_bist_pass.patch"
fails = "bench:run/test=bist"

[[fault]]
name = "mre3_revc_clear_passes_failing_bist"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_revc_clear_passes_failing_bist.patch"
fails = "bench:run/test=upset,sram_upset=100"

[[fault]]
name = "mre3_revc_clear_drops_bist_copy"
build = "patch -s -p3 --batch --forward -d build/mre3_revc < tests/faults/mre3_revc_clear_drops_bist_copy.patch"
fails = "bench:run/test=upset,sram_upset=100"

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/mre3.bumps.toml"
built = "build/mre3_revc/power_sources.toml"

[[rebuilt]]
committed = "views/mre3.scan_chains.txt"
built = "build/mre3_revc/scan_chains.txt"

[[rebuilt]]
committed = "designs/mre3_revc.json"
built = "build/mre3_revc/design.json"
