set input_db $::env(EXTRACT_SOURCE)
source $::env(PROJECT_ROOT)/flow/common/open.tcl

# Extraction rewrites the wires it reads (the router's patches are lost), so
# it runs in a session of its own that saves nothing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
