# Global placement

source flow/load.tcl
load_design $build/scan.def

global_placement -timing_driven -routability_driven -density $place_density

# Stop on a macro or supply that placement broke
check_macros $macro_orientations $keepout_halo
check_supplies -floorplanning

estimate_parasitics -placement
report_worst_slack -max
report_tns

report_stage global_place
save_stage global_place
