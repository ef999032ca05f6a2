read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
if { [info exists ::env(LAYOUT_VERILOG)] } {
  write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(LAYOUT_VERILOG)
}
