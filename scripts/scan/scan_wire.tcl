# usage: SCAN_DB=file.odb, run in the router with -exit -no_init
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc bterm_centre { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net_hpwl { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lassign [bterm_centre $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# LINKS
set links 0
set from_port 0
set link_length 0
set same_leaf 0
set repeated 0
set repeaters 0
set link_hold_buffers 0
set port_length 0
set nets [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  dict set nets [$net getId] $net
  set path 0
  set point [pin_centre $scan_input]
  set launch ""
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      foreach bterm [$net getBTerms] {
        lassign [bterm_centre $bterm] x y
        set path [expr { $path + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
      }
      break
    }
    lassign [pin_centre $driver] x y
    set path [expr { $path + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
    set point [list $x $y]
    set driver_inst [$driver getInst]
    if { [regexp {^SDF} [[$driver_inst getMaster] getName]] } {
      set launch $driver_inst
      break
    }
    incr repeated [expr { $depth == 0 }]
    incr repeaters
    if { [string match "hold*" [$driver_inst getName]] } {
      incr link_hold_buffers
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  if { $launch eq "" } {
    incr from_port
    set port_length [expr { $port_length + $path }]
    continue
  }
  incr links
  set link_length [expr { $link_length + $path }]
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  set launch_leaf [net_driver [[$launch findITerm CLK] getNet]]
  if { $leaf ne "" && $leaf eq $launch_leaf } {
    incr same_leaf
  }
}

# scan_out ports back to the last flops
foreach bterm [$block getBTerms] {
  if { ![string match "scan_out*" [$bterm getName]] } {
    continue
  }
  set point [bterm_centre $bterm]
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    lassign [pin_centre $driver] x y
    set port_length [expr { $port_length + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
    set point [list $x $y]
    set driver_inst [$driver getInst]
    if { [regexp {^SDF} [[$driver_inst getMaster] getName]] } {
      break
    }
    set net [[$driver_inst findITerm A] getNet]
  }
}

set hpwl 0
dict for {id net} $nets {
  set hpwl [expr { $hpwl + [net_hpwl $net] }]
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match "hold*" [$inst getName]] } {
    incr hold_buffers
  }
}

puts [format "scan links: %d flop to flop, %d from a port, %d through %d repeaters" $links $from_port $repeated $repeaters]
puts [format "scan link length: %.0f um, mean %.2f um" [microns $link_length] [expr { [microns $link_length] / max(1, $links) }]]
puts [format "scan port wires: %.0f um from scan_in to the first flops and from the last flops to scan_out" [microns $port_length]]
puts [format "scan input nets: %d, HPWL %.0f um" [dict size $nets] [microns $hpwl]]
puts [format "links within one clock leaf: %d of %d (%.1f%%)" $same_leaf $links [expr { 100.0 * $same_leaf / max(1, $links) }]]
puts "hold buffers in the database: $hold_buffers, $link_hold_buffers of them on scan links"
