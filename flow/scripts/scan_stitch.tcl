# Scan chains stitched by location
read_db $::env(FLOW_BUILD)/global_place.odb
set block [ord::get_db_block]
set chain_count 24

# Registers behind one clock port, through buffers and clock gates. Each
# register's gate is kept in ::gate_of, the port's name for an ungated one.
proc clock_sinks {port} {
  set sinks {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] $port]]
  while {$nets ne ""} {
    set nets [lassign $nets entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        lappend sinks $inst
        set ::gate_of($inst) $gate
      } elseif {([string match ICG* $master] && $pin eq "CLK") || [regexp {^(BUF|INV)} $master]} {
        set next_gate [expr {[string match ICG* $master] ? [$inst getName] : $gate}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $next_gate]
          }
        }
      }
    }
  }
  return $sinks
}
set mgmt_flops [clock_sinks clk_mgmt]
set core_flops [clock_sinks clk_core]

# Every register must be a rising-edge scan flop on one of the two clocks
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    utl::error DFT 1 "[$inst getName] ($master) cannot be put on a chain"
  }
  if {[string match SDFH* $master]} {
    incr flop_count
  }
}
if {$flop_count != [llength $mgmt_flops] + [llength $core_flops]} {
  utl::error DFT 2 "$flop_count scan flops, but [llength $mgmt_flops] on clk_mgmt and [llength $core_flops] on clk_core"
}

# Placement order of a set of flops: columns of the given width, walked
# down and up in turn
proc serpentine {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $inst $column [expr {$column % 2 ? $y : -$y}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  return [lmap row [lsort -integer -index 1 $keyed] {lindex $row 0}]
}

# A hop between flops under different clock gates sees the skew between
# their subtrees, up to 90 ps, and costs hold buffers in both modes. The
# flops of one gate therefore follow each other, and the chains are cut from
# one sequence of gate groups. Groups go in the order of their centres along
# 40 um columns from the north-west corner, and each group is walked in
# 10 um columns.
set groups {}
foreach inst $core_flops {
  dict lappend groups $::gate_of($inst) $inst
}
set centres {}
dict for {gate members} $groups {
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $members]
  set column [expr {$x / $count / 40000}]
  lappend centres [list $gate $column [expr {$column % 2 ? $y / $count : -$y / $count}]]
}
set centres [lsort -integer -index 1 [lsort -integer -index 2 $centres]]
set sequence [concat [serpentine $mgmt_flops 10000] [list lockup]]
foreach centre $centres {
  lappend sequence {*}[serpentine [dict get $groups [lindex $centre 0]] 10000]
}

# The clk_mgmt flops sit in the north-west corner, so they head the chain
# whose scan pins lie at their mean height. The pins run bottom to top.
set total [expr {[llength $mgmt_flops] + [llength $core_flops]}]
set mgmt_height 0
foreach inst $mgmt_flops {
  incr mgmt_height [lindex [$inst getLocation] 1]
}
set mgmt_height [expr {$mgmt_height / max(1, [llength $mgmt_flops])}]
set core_height [[$block getCoreArea] yMax]
set mgmt_chain [expr {min($chain_count - 1, $mgmt_height * $chain_count / $core_height)}]

set segments {}
set start 0
for {set segment 0} {$segment < $chain_count} {incr segment} {
  set length [expr {$total / $chain_count + ($segment < $total % $chain_count)}]
  set length [expr {$length + ($segment == 0)}]
  lappend segments [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}
set chains $segments
lset chains $mgmt_chain [lindex $segments 0]
lset chains 0 [lindex $segments $mgmt_chain]

# A chain must not end on a synchronizer's first stage, whose output may
# feed only the second stage.
set chains [lmap order $chains {
  set last [expr {[llength $order] - 1}]
  while {[string match *first_stage* [[lindex $order $last] getName]]} {
    incr last -1
  }
  concat [lreplace $order $last $last] [list [lindex $order $last]]
}]

# New cells go where they are needed, for the detailed placer to legalize.
proc add_cell {master name location pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
proc pin_location {bterm} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$pin yMin]))}]
  return [list $x $y]
}

# Lockup latch between the two clocks, open while clk_mgmt is low, so the
# clk_core flop behind it sees the shifted bit only after half a period.
set order [lindex $chains $mgmt_chain]
set head [lindex $order [expr {[lsearch -exact $order lockup] + 1}]]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
set lockup [add_cell DLLx1_ASAP7_75t_L scan_lockup [$head getLocation] \
  [list CLK [[$block findBTerm clk_mgmt] getNet] Q $lockup_net]]

# Stitch
set chain_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $chain_file "# chain position instance cell clock"
set tied_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_head_$chain]
  add_cell BUFx2_ASAP7_75t_L scan_in_buffer_$chain [pin_location $input] \
    [list A [$input getNet] Y $previous]
  set position 0
  foreach element [lindex $chains $chain] {
    if {$element eq "lockup"} {
      [$lockup findITerm D] connect $previous
      set previous $lockup_net
      puts $chain_file "$chain $position scan_lockup DLLx1_ASAP7_75t_L clk_mgmt"
    } else {
      set scan_input [$element findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$element findITerm QN] getNet]
      set clock [expr {$element in $mgmt_flops ? "clk_mgmt" : "clk_core"}]
      puts $chain_file "$chain $position [$element getName] [[$element getMaster] getName] $clock"
    }
    incr position
  }

  # Outputs read zero in functional mode, as the RTL has them, and do not
  # pass on the X of a payload flop that has no reset. The gate takes
  # scan_en from the last flop's own branch of the enable tree.
  set last [lindex $chains $chain end]
  set gated [odb::dbNet_create $block scan_gated_$chain]
  add_cell AND2x2_ASAP7_75t_L scan_out_gate_$chain [$last getLocation] \
    [list A $previous B [[$last findITerm SE] getNet] Y $gated]
  set output [$block findBTerm "scan_out\[$chain\]"]
  lappend tied_nets [$output getNet]
  $output disconnect
  set tail [odb::dbNet_create $block scan_tail_$chain]
  $output connect $tail
  add_cell BUFx2_ASAP7_75t_L scan_out_buffer_$chain [pin_location $output] \
    [list A $gated Y $tail]
}
close $chain_file

# The RTL tied scan_out low. Synthesis may drive other constants from that
# tie net too, which then keeps its loads under a name that is no longer a
# port's. Tie cells and buffers left driving nothing are removed.
set tied_nets [lsort -unique $tied_nets]
set renamed 0
while {$tied_nets ne ""} {
  set tied_nets [lassign $tied_nets net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > 0} {
    if {[string match scan_out* [$net getName]]} {
      $net rename scan_tie_[incr renamed]
    }
    continue
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[lsearch -regexp -not [lmap driver $drivers {[$driver getMaster] getName}] {^(TIE|BUF)}] >= 0} {
    continue
  }
  foreach driver $drivers {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend tied_nets [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength [lsearch -all -inline -not -exact [lindex $chains $chain] lockup]]
  lappend lengths $length
  puts [format "chain %2d: %4d flops" $chain $length]
}
set gate_changes 0
foreach order $chains {
  set flops [lsearch -all -inline -not -exact $order lockup]
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr gate_changes [expr {$::gate_of($from) ne $::gate_of($to)}]
  }
}
puts "chain hops between clock gates: $gate_changes"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "chains: %d flops, %d to %d a chain (%.1f%% spread), clk_mgmt flops head chain %d" \
  $total $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $mgmt_chain]
if {$longest > 1.1 * $shortest} {
  utl::error DFT 3 "longest chain is more than 10% longer than the shortest"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(FLOW_BUILD)/scan_stitch.odb
