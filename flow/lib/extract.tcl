# Parasitics of a routed stage database into build/LEVEL/STAGE.spef. It runs in a session of its own,
# because extraction drops the router's patches from the database that it reads.
source flow/lib/setup.tcl

set stage $::env(STAGE)
load_stage $stage ss
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
