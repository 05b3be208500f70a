# After global placement: synchronizers released, spares added, then scan stitching by location
set flow_dir [file dirname [info script]]
source $flow_dir/release_syncs.tcl
source $flow_dir/spare_cells.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/sram_drivers.tcl
