source [file join [file dirname [info script]] dont_use.tcl]

# The floorplan's setup repair times wire-load estimates before any placement, so it sizes to
# zero slack. The flow's margin answers the clock tree's skew and applies from the tree on.
set ::env(SETUP_SLACK_MARGIN) 0
