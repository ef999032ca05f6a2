set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first: it sets the units and gives every flip-flop and clock gate, since only the
# LVT sequential library is read. RVT and SLVT add logic cells; the SRAM macros come last.
foreach vt {LVT RVT SLVT} {
    foreach family {SIMPLE AO OA INVBUF} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "LVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# CELLS
# The derived list, DFFHQx4 (it has no scan twin), scan flops (the scan step places them) and
# every clock gate but the one that the clock gate wrapper instantiates.
set barred {}
set handle [open $::env(CELLS_DONT_USE)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend barred [string trim $line] }
}
close $handle
set gate_cell ICGx2_ASAP7_75t_L
foreach source $::env(SYNTH_SOURCES) {
    if {[file tail $source] ne "dcmp_clock_gate.v"} continue
    set handle [open $source]
    regexp {\m(ICG\w+_ASAP7_75t_\w+)} [read $handle] -> gate_cell
    close $handle
}
lappend barred DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
foreach cell [get_lib_cells */ICG*] {
    set name [get_name $cell]
    if {$name ne $gate_cell} { lappend barred $name }
}
set_dont_use -quiet $barred

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
# A unit alone (SYNTH_TOP) is built without constraints, for the equivalence proofs of mutants.
set top dcmp
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}
if {[info exists ::env(PARSER_LANES)] && $::env(PARSER_LANES) ne ""} {
    read_rtl -top $top -parameter PARSER_LANES=$::env(PARSER_LANES) $::env(SYNTH_SOURCES)
} else {
    read_rtl -top $top $::env(SYNTH_SOURCES)
}
if {$top eq "dcmp"} {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
}

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/dcmp.v
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt

# CELLS BY UNIT
# Leaf cells counted by the first level of their instance path; the top's own cells are "dcmp".
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "dcmp"}]
    dict incr counts $unit
}
set handle [open $out/cells_by_unit.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $handle [format "%-16s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $handle [format "%-16s %8d" total $total]
close $handle
