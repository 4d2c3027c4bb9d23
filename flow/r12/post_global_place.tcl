source flow/scan_stitch.tcl
source flow/r12/spares.tcl
