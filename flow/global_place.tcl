source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and the placer's repair buffers come without supply connections until the final report
global_connect
