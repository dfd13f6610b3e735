# Setup and hold repair on the routed block by Vt swaps alone, with extracted
# parasitics. An LVT cell and its SLVT twin share one layout, so no wire or
# cell moves. This session only chooses the swaps and writes them to a list,
# because with extracted parasitics loaded the resizer hands every changed
# net to the global router, which removes the net's detailed wires.
# flow/scripts/apply_swaps.tcl makes the swaps on the routed database.
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routed_changes.tcl

# As at global route: no 1 GHz setup from scan_en and no lockup hop
set_false_path -setup -from [get_ports scan_en]
set lockups [get_cells -quiet -filter "ref_name=~DLL*"]
if {[llength $lockups] > 0} {
  set_false_path -through [get_pins -of_objects $lockups -filter "direction==output"]
}

set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/routed_repair_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/routed_repair_start.spef
}
report_corners routed

# The clock-gate enables of the recirculation queue missed the 30 ps margin
# after routing, so setup is repaired to 35 ps.
# The resizer's router callback crashes in swapMaster (addDirtyNet) unless
# the router's incremental mode is started.
global_route -start_incremental
repair_timing -setup -setup_margin 35 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -max_utilization 70
report_corners setup_repaired

# Hold at a macro pin within 1 ps of the limit is mended by making the
# macro's own clock buffers faster: each buffer whose clock sinks are all
# on that macro becomes its SLVT twin, so the macro clocks a little earlier.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      lappend sinks [$inst getName]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}
set database [ord::get_db]
set hold_swaps 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 1.0 -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [sta::sta_to_db_pin [$path pin]]
  if {$endpoint eq "NULL" || ![[[$endpoint getInst] getMaster] isBlock]} {
    continue
  }
  set macro [$endpoint getInst]
  foreach clock_pin [$macro getITerms] {
    if {![string match *clk* [[$clock_pin getMTerm] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set name [[$buffer getMaster] getName]
      if {![regexp {^BUF\w+_ASAP7_75t_L$} $name] || [clock_sinks $net] ne [list [$macro getName]]} {
        break
      }
      $buffer swapMaster [$database findMaster [regsub {_L$} $name _SL]]
      incr hold_swaps
      set net NULL
      foreach input [$buffer getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
}
puts "Vt swaps for hold at macro pins: $hold_swaps"
# Port-register spread
# Port budgets count from the mean clock arrival of all registers, and the
# sign-off bound on a register at a port is 50 ps from that mean. A port
# register more than 45 ps late at the slow corner gets its leaf clock buffer
# and that buffer's driver made SLVT, so that its clock comes earlier. The
# registers at the ports are those that an input reaches, at D or SI, or that
# reach an output, through logic alone.
proc port_registers {block} {
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_mgmt scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      dict set found [$inst getName] 1
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne "CLK"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $found
}

proc port_spread {registers} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means slow]
  set late {}
  set worst 0.0
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset > 45.0} {
      lappend late $inst
    }
  }
  return [list $worst $late]
}
set registers [port_registers $block]
lassign [port_spread $registers] worst late
set spread_swaps 0
foreach register $late {
  set net NULL
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
    }
  }
  foreach level {leaf driver} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set buffer [[$net getFirstOutput] getInst]
    set name [[$buffer getMaster] getName]
    if {![regexp {^BUF\w+_ASAP7_75t_L$} $name]} {
      break
    }
    $buffer swapMaster [$database findMaster [regsub {_L$} $name _SL]]
    incr spread_swaps
    set net NULL
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}
lassign [port_spread $registers] worst_after late_after
puts [format "port registers %d, %d over 45 ps late at the slow corner, worst %.1f ps; Vt swaps on their clock buffers: %d, worst after %.1f ps" \
  [dict size $registers] [llength $late] $worst $spread_swaps $worst_after]

report_corners repaired

# Only masters of the other flavour may have changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    error "$name was added"
  }
  lassign [dict get $start $name] master origin orient
  if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
    error "$name moved"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_S?L$} $now ""] ne [regsub {_ASAP7_75t_S?L$} $master ""]} {
      error "$name changed from $master to $now, not to its twin of the other flavour"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  error "instances removed"
}
puts "Vt swaps: $swapped"

set list [open $::env(FLOW_BUILD)/routed_repair_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {$now ne [lindex [dict get $start $name] 0]} {
    puts $list "$name $now"
  }
}
close $list
