# Probe, not part of make: does the detailed router's pin-access step leave a
# pin of the edited block without a preferred access point? A pin that it
# leaves so would stop the in-place route with DRT-1231, and could then be
# unwired before the first attempt.
#
# Environment: PROBE_DB (the edited block, build/eco/edit.odb), PROBE_OUT
# (the list of such pins, one "INST/PIN NET MASTER" a line), PROBE_PINS
# (optional: INST/PIN names, one a line, whose access points are printed).
# Fails when the database cannot be read.
read_db $::env(PROBE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
pin_access -verbose 1
puts "pin_access_probe: pin access took [expr {[clock seconds] - $start}] s"

set block [ord::get_db_block]
set pins 0
set none 0
set out [open $::env(PROBE_OUT) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      incr none
      puts $out "[$inst getName]/[[$iterm getMTerm] getName] [$net getName] [[$inst getMaster] getName]"
    }
  }
}
close $out
puts "pin_access_probe: $none of $pins signal pins of core cells without a preferred access point"

if {[info exists ::env(PROBE_PINS)]} {
  set file [open $::env(PROBE_PINS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "pin_access_probe: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set points {}
    foreach ap [$iterm getPrefAccessPoints] {
      # The point as getPoint gives it, in database units
      lappend points "([join [$ap getPoint] { }]) [[$ap getLayer] getName]"
    }
    puts "pin_access_probe: $name ([[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient],\
      net [[$iterm getNet] getName]): [llength $points] preferred access points $points"
  }
  close $file
}
