# lisboa_acq hand-off timing model

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set_thread_count 1
source $platform_dir/liberty_suppressions.tcl
set design lisboa_acq

# Load this corner alone. With several corners loaded, the fast model took the slow corner's
# clock-to-output delays, which hides hold misses at the level above.
read_db $flow_dir/6_final.odb
foreach vt $flow_vts {
  foreach lib [corner_libs $corner $vt] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $work_dir/${design}_model.sdc

# Report the mean clock arrival at the registers, from which the port budgets count
source /opt/signoff/sdc.tcl
puts [format "handoff model: %s corner, mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]

# Write the model with the block's clock tree inside its arcs
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "handoff model: $handoff_dir/${design}_$corner.lib"
