source [file join [file dirname [info script]] south_buffers.tcl]
source [file join [file dirname [info script]] strap_keepout.tcl]

# spare cells after the south buffers and the keep-outs, so that they take the channels' rows that remain
source [file join [file dirname [info script]] .. common spare_cells.tcl]
