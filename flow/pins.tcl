set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# SOUTH EDGE
# Stream pins keep the switch's order from the committed file, at a pitch of ten M5 tracks, centred.
set south_names {}
set order_file [open $::env(SOUTH_PIN_ORDER) r]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lappend south_names $line
}
close $order_file

set south_pitch 0.48
set south_span [expr { ([llength $south_names] - 1) * $south_pitch }]
set south_start [expr { 0.012 + 0.048 * round(($die_left + $die_right - $south_span) / 2.0 / 0.048) }]
set x $south_start
foreach name $south_names {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 901 "south pin $name of the pin-order file is not a port"
  }
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.4} \
    -force_to_die_boundary
  set x [expr { $x + $south_pitch }]
}

# WEST EDGE
# North to south: register bus and interrupt beside job control, then clocks, resets and scan.
set west_groups {
  s_axil_awaddr s_axil_awvalid s_axil_awready
  s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
  s_axil_bresp s_axil_bvalid s_axil_bready
  s_axil_araddr s_axil_arvalid s_axil_arready
  s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  irq
  clk_lite rst_lite_n clk_core rst_core_n
  scan_en scan_in scan_out
}

proc port_bits { block base } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name eq $base } {
      lappend bits [list -1 $name]
    } elseif { [regexp "^${base}\\\[(\\d+)\\\]\$" $name -> bit] } {
      lappend bits [list $bit $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set west_names {}
foreach base $west_groups {
  set bits [port_bits $block $base]
  if { $bits eq "" } {
    utl::error FLW 902 "west port $base is missing"
  }
  lappend west_names {*}$bits
}

set west_pitch 0.96
set y [expr { 0.012 + 0.048 * round(($die_top - 8.0) / 0.048) }]
foreach name $west_names {
  place_pin -pin_name $name -layer M4 -location [list $die_left $y] -pin_size {0.4 0.024} \
    -force_to_die_boundary
  set y [expr { $y - $west_pitch }]
}

# EVERY PORT PLACED
set placed [expr { [llength $south_names] + [llength $west_names] }]
if { $placed != [llength [$block getBTerms]] } {
  utl::error FLW 903 "placed $placed pins of [llength [$block getBTerms]] ports"
}
