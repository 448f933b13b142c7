# Scan chains and pin buffers after global placement

source $::env(SCAN_STITCH)
source [file join [file dirname [info script]] pin_buffers.tcl]
