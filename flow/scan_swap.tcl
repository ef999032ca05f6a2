# Every flop becomes the LVT scan flop of the same drive. SDFH has only QN: a flop
# with a Q output gets its output inverted back, by the inverter it already drives or a new one.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 920 "scan_en drives no net"
}

proc scan_master { db name } {
  if { ![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_\w+$} $name -> edge inverting drive] } {
    return ""
  }
  # every flop is LVT, whatever synthesis chose
  return [list [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_L"] [expr { $inverting eq "N" }] L]
}

proc is_inverter { inst } {
  return [regexp {^INVx\d+_ASAP7} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Loads of the Q net if every one is an inverter whose output stays inside the block.
proc absorbable_inverters { net driver } {
  if { [llength [$net getBTerms]] > 0 } {
    return {}
  }
  set inverters {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $driver } {
      continue
    }
    if { ![is_inverter $inst] } {
      return {}
    }
    set out [output_net $inst]
    if { $out eq "NULL" || [llength [$out getBTerms]] > 0 } {
      return {}
    }
    lappend inverters $inst
  }
  return $inverters
}

set swapped 0
set absorbed 0
set inserted 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(DFF|DHL|DLL)} [$master getName]] } {
    continue
  }
  set name [$inst getName]
  set mapping [scan_master $db [$master getName]]
  if { $mapping eq "" || [lindex $mapping 0] eq "NULL" } {
    lappend unknown "$name ([$master getName])"
    continue
  }
  lassign $mapping new_master inverting vt

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_term [expr { $inverting ? "QN" : "Q" }]
  set out_net [[$inst findITerm $out_term] getNet]
  set inverters {}
  if { !$inverting && $out_net ne "NULL" } {
    set inverters [absorbable_inverters $out_net $inst]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable
  incr swapped
  if { $out_net eq "NULL" } {
    continue
  }
  if { $inverting } {
    [$flop findITerm QN] connect $out_net
  } elseif { [llength $inverters] > 0 } {
    # The inverters' outputs already carry QN: join them on the first one's net.
    set target [output_net [lindex $inverters 0]]
    foreach inverter $inverters {
      set net [output_net $inverter]
      if { $net ne $target } {
        foreach iterm [$net getITerms] {
          if { [$iterm getInst] ne $inverter } {
            $iterm disconnect
            $iterm connect $target
          }
        }
      }
      odb::dbInst_destroy $inverter
      if { $net ne $target } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbNet_destroy $out_net
    [$flop findITerm QN] connect $target
    incr absorbed
  } else {
    set inverted [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $inverted
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_${vt}"] "${name}_scan_inv"]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $out_net
    incr inserted
  }
}

if { [llength $unknown] > 0 } {
  utl::error FLW 921 "no scan flop for [llength $unknown] registers, first [lindex $unknown 0]"
}
utl::info FLW 922 "scan flops: $swapped swapped, $absorbed Q outputs absorbed into their inverters, $inserted inverters added"
