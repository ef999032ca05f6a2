# ISOLATION
# The session must reach none of the sign-off command's files, nor the project and its build, in
# which copies of them could lie. HANDOFF_HIDDEN names those folders.
proc isolation_fault {} {
  set hidden [lsort -unique [concat /opt/signoff $::env(HANDOFF_HIDDEN)]]
  foreach path [list /opt/signoff/sdc.tcl /proc/1/root/opt/signoff/sdc.tcl] {
    if {[file exists $path]} { return "$path can be read" }
  }
  foreach path $hidden {
    set seen [glob -nocomplain -directory $path * .?*]
    set seen [lmap name $seen { expr {[file tail $name] eq ".." ? [continue] : $name} }]
    if {[llength $seen]} { return "$path shows [llength $seen] entries, such as [lindex $seen 0]" }
  }
  if {[auto_execok signoff] ne ""} { return "the command signoff is found at [auto_execok signoff]" }
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} { return "the helper $name is already defined" }
  }
  return ""
}
set fault [isolation_fault]
if {$fault ne ""} {
  puts "isolation: not isolated, $fault"
  exit 1
}
set isolation "isolation [join [lsort -unique [concat /opt/signoff $::env(HANDOFF_HIDDEN)]] ,] hidden, working in [pwd]"
