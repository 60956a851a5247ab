# OpenROAD session setup

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl

# Read the database, or the views that a netlist needs
if {[info exists load_database]} {
  read_db $flow_dir/$load_database
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

# Read the slow corner
foreach vt $flow_vts {
  foreach lib [corner_libs $slow_corner $vt] {
    read_liberty $lib
  }
}
read_liberty $macro_lib

# Set wire parasitics once a design is linked; the kit leaves M8 and M9 without resistance
proc set_parasitics {} {
  global platform_dir upper_layer_resistance
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
  }
}
if {[info exists load_database]} {
  set_parasitics
}
