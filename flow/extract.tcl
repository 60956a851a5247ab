# lisboa_acq parasitic extraction

source flow/config.tcl
set_thread_count $flow_threads

# Extract in a session of its own: extraction rewrites the wires that the detailed router reads
# again in a repair round
read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
