namespace eval scan {}

proc scan::net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

# Trace back through buffers, inverters and clock gates to a port.
proc scan::source_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    lassign [scan::net_driver $net] kind driver
    if { $kind ne "cell" } {
      return [expr { $kind eq "port" ? $driver : "" }]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^ICG} $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $cell] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop fed straight from a port is the first stage of a synchronizer.
proc scan::is_first_stage { flop } {
  set data_net [[$flop findITerm D] getNet]
  return [expr { $data_net ne "NULL" && [scan::source_port $data_net] ne "" }]
}

# FLOPS WITH RESET
# The reset register's asserted value (QN = 0) is carried forward through the gates it forces,
# every other net unknown and ties known, up to a number of gates past buffers and inverters;
# a flop whose D comes out known is reset.
proc scan::output_function { master pin } {
  variable functions
  set key "$master/$pin"
  if { ![info exists functions($key)] } {
    set function ""
    set lib_pins [get_lib_pins -quiet "*/$master/$pin"]
    if { [llength $lib_pins] > 0 } {
      set function [get_property [lindex $lib_pins 0] function]
    }
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set body [string map {* && + ||} $function]
    set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$value(&)}]
    set functions($key) [list $inputs $body]
  }
  return $functions($key)
}

proc scan::net_value { net } {
  variable known
  if { [info exists known($net)] } {
    return $known($net)
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName] -> level] } {
      return [expr { $level eq "HI" }]
    }
  }
  return X
}

# Output value of a gate from its inputs' values, trying 0 and 1 for each unknown input.
proc scan::gate_value { inst pin } {
  lassign [scan::output_function [[$inst getMaster] getName] $pin] inputs body
  if { $body eq "" } {
    return X
  }
  set unknown {}
  foreach input $inputs {
    set term [$inst findITerm $input]
    set value($input) [expr { $term eq "NULL" || [$term getNet] eq "NULL" ? "X" : [scan::net_value [$term getNet]] }]
    if { $value($input) eq "X" } {
      lappend unknown $input
    }
  }
  if { [llength $unknown] == [llength $inputs] } {
    return X
  }
  set result ""
  for { set code 0 } { $code < (1 << [llength $unknown]) } { incr code } {
    set bit 0
    foreach input $unknown {
      set value($input) [expr { ($code >> $bit) & 1 }]
      incr bit
    }
    set output [expr $body]
    if { $result ne "" && $output != $result } {
      return X
    }
    set result $output
  }
  return $result
}

proc scan::reset_flops { root depth } {
  variable known
  array unset known
  set known($root) 0
  set flops [dict create]
  set front [list $root]
  set level 0
  while { [llength $front] > 0 } {
    set next {}
    for { set i 0 } { $i < [llength $front] } { incr i } {
      set net [lindex $front $i]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if { [regexp {^SDF} $cell] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            dict set flops $inst 1
          }
          continue
        }
        if { [[$inst getMaster] isBlock] || [regexp {^(ICG|DFF|DHL|DLL)} $cell] } {
          continue
        }
        foreach out [$inst getITerms] {
          set out_net [$out getNet]
          if { ![$out isOutputSignal] || $out_net eq "NULL" || [info exists known($out_net)] } {
            continue
          }
          set value [scan::gate_value $inst [[$out getMTerm] getName]]
          if { $value eq "X" } {
            continue
          }
          set known($out_net) $value
          if { [regexp {^(BUF|HB|INV|CKINV)} $cell] } {
            lappend front $out_net
          } elseif { $level < $depth } {
            lappend next $out_net
          }
        }
      }
    }
    set front $next
    incr level
  }
  return $flops
}

# Flops that a domain's reset sets, from its last reset register.
proc scan::domain_reset_flops { domain flops depth } {
  set root ""
  foreach inst $flops {
    if { [string match "*_reset_stage3*" [$inst getName]] } {
      set root [[$inst findITerm QN] getNet]
    }
  }
  if { $root eq "" } {
    utl::error FLW 935 "no reset register of $domain"
  }
  return [scan::reset_flops $root $depth]
}
