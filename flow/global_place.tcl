# lisboa_acq global placement

set load_database 3_pdn.odb
source flow/load.tcl
read_sdc constraints/lisboa_acq_func.sdc
set_dont_use $dont_use_cells

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Connect the supplies of cells added since the grid
global_connect

write_db $flow_dir/4_1_global_place.odb
