# Global route stage replayed for its wire estimate

# The stage routes every net before its repair and only the changed ones after it. Neither the
# saved guides nor a new full route give its estimate back, so the stage is run again from the
# clock tree database in a folder of its own, and its closing estimate is written out, one file
# per corner.
source flow/global_route.tcl
estimate_parasitics -global_routing -spef_file $build/global_route_estimate.spef
