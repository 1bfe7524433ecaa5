source scripts/check_common.tcl
read_layout [input_file CHECK_DEF]

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. The kit's values come from its RC file,
# whose units need a library loaded first; without them a clock net that climbs to M7 and back
# reads about 5 ps fast at its far pin.
foreach library [corner_libraries TT] { read_liberty $library }
source $platform_dir/setRC.tcl

# ASAP7 has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(CHECK_SPEF)
