# After global placement

# Stitch the chains before the spare islands exist, so that no spare flop joins one
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

# Feed each partition's test controls on chains of their own
source [file join [file dirname [info script]] test_feeds.tcl]
