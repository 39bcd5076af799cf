# After global placement

# Bring each port's buffer back beside its pin
source [file join [file dirname [info script]] .. port_buffers.tcl]

# Stitch the chains before the spare islands exist, so that no spare flop joins one
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
