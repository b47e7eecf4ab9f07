# -----------------------------------------------------------------
# grt_release.tcl  Clamps freed after the global route's repairs
# -----------------------------------------------------------------
source [file join [file dirname [info script]] clamps.tcl]
release_clamps
