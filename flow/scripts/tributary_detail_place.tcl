source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] scan_port_buffers.tcl]
utl::info FLW 951 "Scan port buffers: [buffer_scan_ports] inserted."

# LEGALIZATION
detailed_placement
utl::info FLW 952 "Placement violations after the scan port buffers: [check_placement -verbose]."
