# Changed-net routing in the real database: the detailed router's
# incremental mode on the edited block, where the changed nets have no wires
# and new guides from the incremental global route (routed_changes.tcl), and
# every other net keeps its wires as an ordinary net that the router may
# move where a new wire needs the room. Fill, supplies and names follow
# (route_finish.tcl); route_moved.py then lists the nets whose metal changed.
#
# Environment: ROUTE_IN_DB (the edited block), ROUTE_SCRATCH (a folder for
# the lists and reports), ROUTE_OUT (the stem of the routed database, DEF and
# netlist), and ROUTE_UNWIRE (optional: a file of further nets, one a line,
# whose wires go too, written by route_access.py after a stop for a pin
# without an access point).
set scratch $::env(ROUTE_SCRATCH)
read_db $::env(ROUTE_IN_DB)
set block [ord::get_db_block]

# The nets that the edit left without wires are the changed ones
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  }
}
if {[llength $changed] == 0} {
  error "route_in_place: no net of $::env(ROUTE_IN_DB) is without wires"
}

set unwired {}
if {[info exists ::env(ROUTE_UNWIRE)] && [file exists $::env(ROUTE_UNWIRE)]} {
  set file [open $::env(ROUTE_UNWIRE)]
  foreach name [split [string trim [read $file]] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_in_place: no net $name, listed in $::env(ROUTE_UNWIRE)"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      error "route_in_place: $name, listed in $::env(ROUTE_UNWIRE), has no global-route guide"
    }
    lappend unwired $name
  }
  close $file
}
set file [open $scratch/changed_nets.txt w]
puts $file [join [lsort -unique [concat $changed $unwired]] "\n"]
close $file
puts "route_in_place: [llength $changed] changed nets without wires, [llength $unwired] more unwired"

# Pass schedule
# The router's own schedule starts a routed block with three incremental
# passes, and each visits the whole die while only the changed nets may
# move, so the markers that pair them with kept wires wait for the fourth
# pass. ROUTE_PASSES=short runs one incremental pass and then goes straight
# to the router's marker-repair passes (its iterations 3 onwards, costs
# unchanged), through the router's single-step interface.
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : "stock"}]
if {$passes eq "stock"} {
  detailed_route \
    -output_drc $scratch/route_drc.rpt \
    -output_maze $scratch/route_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter 64 \
    -verbose 1
} elseif {$passes eq "short"} {
  detailed_route -single_step_dr \
    -output_drc $scratch/route_drc.rpt \
    -output_maze $scratch/route_maze.log \
    -verbose 1

  # size, offset, maze iterations, DRC, marker and fixed-shape costs, marker
  # decay, rip-up mode (0 markers, 2 near markers, 3 incremental), guides
  set shape 8
  set marker 32
  set steps [list [list 7 0 3 $shape 0 $shape 0.95 3 1]]
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend steps [list 7 $offset 8 $shape $marker [expr {2 * $shape}] 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -4 -5 -6} fixed {3 3 3 3 3 4 4} {
    lappend steps [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {$fixed * $shape}] 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -4} fixed {4 4 10 10 10} {
    lappend steps [list 7 $offset 8 [expr {4 * $shape}] $marker [expr {$fixed * $shape}] 0.95 0 0]
  }
  lappend steps [list 7 -5 8 $shape $marker [expr {10 * $shape}] 0.95 2 0]
  set pass 0
  foreach step $steps {
    drt::step_dr {*}$step
    set markers [drt::detailed_route_num_drvs]
    puts "route_in_place: pass $pass ([lindex $step 7] mode, offset [lindex $step 1]) left $markers markers"
    incr pass
    if {$markers == 0} {
      break
    }
  }
  drt::step_end
} else {
  error "route_in_place: ROUTE_PASSES is stock or short, not $passes"
}
write_db $scratch/routed.odb

set ::route_out $::env(ROUTE_OUT)
source [file dirname [info script]]/route_finish.tcl
