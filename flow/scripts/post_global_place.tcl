source [file join [file dirname [info script]] scan.tcl]
scan_stitch

# Spares go in after the chains are stitched, so their flops stay off them
source [file join [file dirname [info script]] spares.tcl]
spares_insert
