source [file join [file dirname [info script]] south_buffers.tcl]

# spare cells after the south buffers, so that they take the channels' rows that remain
source [file join [file dirname [info script]] .. common spare_cells.tcl]
