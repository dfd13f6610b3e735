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


set database [ord::get_db]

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

# Registers that launch the paths still under 45 ps
# repair_timing's Vt swaps leave registers alone. The clock-gate enables of
# the recirculation queue and the reorder buffer start at registers of the
# return path, whose clock passes a clock gate of its own and comes late,
# while a clock gate's own clock comes early. The kit update's wire
# capacitance took up to 25 ps from these paths, and its repair aims at
# 20 ps, so the register that launches a path under 45 ps at the slow corner
# becomes its SLVT twin, whose clock-to-output is shorter. A swap stands only
# while the fast corner's hold slack from that register stays at least
# 10 ps. Each round takes, at every endpoint under 45 ps, the worst path
# that starts at an LVT register, since once an endpoint's worst path starts
# at an SLVT register its next ones start at other registers.
proc launch_register {path} {
  set start [get_property $path startpoint]
  if {$start eq "" || [get_property $start is_port]} {
    return {}
  }
  set inst [[sta::sta_to_db_pin $start] getInst]
  if {![[$inst getMaster] isSequential] || ![regexp {^SDFH\w+_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
    return {}
  }
  return [list $inst $start]
}
# Worst hold slack in ps at the fast corner of the paths from a register
proc fast_hold_from {clock_pin} {
  set worst 1e6
  foreach path [find_timing_paths -from $clock_pin -path_delay min -corner fast -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
set register_swaps {}
set kept_back {}
for {set round 0} {$round < 8} {incr round} {
  # The paths are read before any swap, which makes them stale
  set lvt_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~SDFH*_ASAP7_75t_L"] -filter "name==CLK"]
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 45 -group_path_count 400 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [$path pin]] [$path pin]
  }
  set candidates [dict create]
  if {[llength $lvt_clock_pins]} {
    dict for {name endpoint} $endpoints {
      foreach path [find_timing_paths -from $lvt_clock_pins -to $endpoint -path_delay max -corner slow -slack_max 45] {
        set found [launch_register $path]
        if {[llength $found]} {
          dict set candidates [[lindex $found 0] getName] $found
        }
      }
    }
  }
  set changed 0
  dict for {name found} $candidates {
    lassign $found inst clock_pin
    set master [[$inst getMaster] getName]
    if {![string match *_L $master] || [lsearch -exact $kept_back [$inst getName]] >= 0} {
      continue
    }
    $inst swapMaster [$database findMaster [regsub {_L$} $master _SL]]
    set hold [fast_hold_from $clock_pin]
    if {$hold < 10.0} {
      $inst swapMaster [$database findMaster $master]
      lappend kept_back "[$inst getName] ([format %.1f $hold] ps)"
    } else {
      lappend register_swaps "[$inst getName] ([format %.1f $hold] ps)"
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
puts "Vt swaps of launching registers, with the fast hold slack from each after it: [llength $register_swaps] ([join $register_swaps {, }]); kept for hold: [llength $kept_back] ([join $kept_back {, }])"
report_corners registers_repaired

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
