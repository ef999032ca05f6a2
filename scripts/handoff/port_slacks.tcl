# Worst setup (max) and hold (min) slack at each data port, in ps. A port that case analysis
# holds, an input that drives nothing and a port that no constrained path reaches get no line.
proc write_port_slacks {out} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[get_property $port direction] eq "input"} {
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      set loaded [$edges has_next]
      $edges finish
      if {!$loaded} continue
    }
    foreach delay {max min} {
      set slack [get_property $port slack_$delay]
      if {[string is double -strict $slack] && abs($slack) < 1e9} {
        puts $out "slack [get_full_name $port] $delay [format %.2f $slack]"
      }
    }
  }
}
