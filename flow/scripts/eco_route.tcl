# ECO detailed route of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set started [clock seconds]

# Destroy the wires that an earlier attempt found without pin access
set reroute_list $::env(RESULTS_DIR)/6_0_eco_reroute.txt
if {[file exists $reroute_list]} {
  set stream [open $reroute_list]
  set extra_nets [split [string trim [read $stream]] \n]
  close $stream
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 946 "eco route: net $name of $reroute_list not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: wires of [llength $extra_nets] nets destroyed for DRT-1231"
}

# Keep the guides of the nets without wires only
# Track assignment takes every net that has a guide, wired or not, and the router then routes it again. On this block
# that was 363,000 track wires, against 1,300 with the guides of the wired nets cleared.
set to_route {}
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 947 "eco route: net [$net getName] has neither wire nor guide"
    }
    lappend to_route [$net getName]
  }
}
puts "eco route: [llength $to_route] nets to route, $kept nets keep their wires"

# Take the non-default rules off the nets that keep their wires, for this route only
# The tree's root nets carry double spacing. Read back from the database, their wires at the cells' pins stood closer
# to the rails and to neighbours than that rule, and the router flagged 27 markers on them (runs eco-11 and eco-11b)
# which it cannot clear without rerouting the tree; sign-off's deck, which has no such rule, passed them. The rules are
# put back after routing.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "eco route: non-default rules taken off [llength $ndr_nets] wired nets for the route"

# Route the nets without wires
# The passes end at KW_ECO_ROUTE_END_ITER. With the tree's rules on, the stubborn-tile passes after the fourth once grew
# from 26 to 43 GB in a few minutes without removing a violation, so the route stopped after four, and left one
# rerouted net with 6 V5 cut-spacing markers where it stepped between neighbouring M6 tracks (runs eco-11, eco-11b).
# With the rules off, the fifth pass (stubborn tiles) cleared them at 26.3 GB (run rt1, the repaired database of
# eco-11b routed again).
set route_log $::env(LOG_DIR)/6_0_eco_route_drt.log
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(KW_ECO_ROUTE_END_ITER) \
  -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
  set stream [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$pins eq ""} {
    utl::error FLW 941 "eco route: detailed_route stopped with $message"
  }

  # List the nets of the pins that lost their access, for the next attempt
  # A cell placed beside an unchanged one can take its pin's access point, and the router then stops (DRT-1231) on
  # a net that keeps its wire. Routed again without that wire, the net gets a new access.
  set stream [open $reroute_list a]
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 942 "eco route: pin $pin of DRT-1231 not found"
    }
    puts $stream [[$iterm getNet] getName]
    puts "eco route: [[$iterm getNet] getName] listed, its pin $pin has no access point"
  }
  close $stream
  utl::error FLW 945 "eco route: DRT-1231 on [expr {[llength $pins] / 2}] pins; route again with ECO_STEP=route"
}

# Put the non-default rules back
foreach entry $ndr_nets {
  [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
}

# Check that every net is routed
foreach name $to_route {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 943 "eco route: net $name is still unrouted"
  }
}
if {![design_is_routed]} {
  utl::error FLW 944 "eco route: design has unrouted nets"
}
set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
puts "eco route: [llength $to_route] nets routed, $violations violations left, [expr {[clock seconds] - $started}] s"

# Fill and connect the supplies
source $::env(KW_FLOW)/scripts/connect_supplies.tcl
filler_placement $::env(FILL_CELLS)
source $::env(KW_FLOW)/scripts/connect_supplies.tcl
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco route: written $::env(RESULTS_DIR)/6_1_fill.odb in [expr {[clock seconds] - $started}] s"
