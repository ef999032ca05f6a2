lassign $argv source_sdc out_sdc option

# The project's own sourced files are inlined; the sign-off helper stays sourced.
proc inline {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read -nonewline $file] \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines "# from $name"
      lappend lines {*}[inline [file join [file dirname $path] $name]]
      continue
    }
    lappend lines $line
  }
  close $file
  return $lines
}

# write_timing_model can count an input's driving cell into every arc from that port, the clock
# ports' too, while the controller's own cells drive these pins at the top. The timing views'
# copy (-views) therefore has no set_driving_cell line.
set kept {}
set count 0
foreach line [inline $source_sdc] {
  if {$option eq "-views" && [regexp {^\s*set_driving_cell\M} $line]} {
    incr count
    continue
  }
  lappend kept $line
}

if {$option eq "-views" && $count == 0} {
  puts stderr "inline_sdc: $source_sdc has no set_driving_cell line"
  exit 1
}
set file [open $out_sdc w]
puts $file [join $kept \n]
close $file
puts "inline_sdc: $out_sdc written, $count set_driving_cell lines left out"
