# One pass of the ECO on the routed database
# The ECO repairs in one pass per timing mode, since sign-off's modes set their own port budgets and case analysis:
# on run eco-11 the flow's constraints read 10.0 ps of hold slack and sign-off's func_cmb_off mode 4.7 ps. The first
# pass reads the flow's constraints and repairs slew, capacitance, setup and hold; each later pass reads one of
# sign-off's mode constraints and repairs hold. Each pass reads KW_ECO_IN.odb and writes KW_ECO_OUT.odb.

source $::env(SCRIPTS_DIR)/load.tcl
# Load with no constraints, which the pass's own constraints then set in full
# Read over another mode's written constraints, the port delays would be set again with other reference pins.
set no_sdc $::env(RESULTS_DIR)/6_0_eco_none.sdc
close [open $no_sdc w]
load_design $::env(KW_ECO_IN).odb [file tail $no_sdc]
set pass_sdc $::env(KW_ECO_SDC)
set full_repair $::env(KW_ECO_FULL)
set changed_list $::env(RESULTS_DIR)/6_0_eco_changed.txt
puts "eco: pass $::env(KW_ECO_OUT) from $::env(KW_ECO_IN) with [file tail $pass_sdc]"
source $::env(KW_FLOW)/scripts/region_legalize.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set started [clock seconds]

# Print the timing and electrical figures of one step
# The fanout count is left out, since sta::max_fanout_violation_count crashes in CheckFanouts on this database.
proc eco_figures {step} {
  puts [format "eco: %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints),\
    %d slew and %d capacitance pins over" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Remove the fillers before any estimate
# Removed after it, they left the estimator with invalid nets, and repair stopped (EST-0104).
remove_fillers

# Enable a placement estimate, then read sign-off's parasitics over it
# Repair drops the SPEF of every net that it changes. With the estimate enabled, such a net gets a Steiner-tree
# estimate from its new placement instead of no wire at all (EST-0027). The other nets keep their extraction.
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $::env(KW_ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    utl::error FLW 940 "eco: no parasitics $spef for corner $corner"
  }
  read_spef -corner $corner $spef
}

# Estimate the nets that earlier passes changed, whose extraction no longer fits their pins
set estimated 0
if {[file exists $changed_list]} {
  set stream [open $changed_list]
  foreach name [lsort -unique [split [string trim [read $stream]] \n]] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  close $stream
}
puts "eco: $estimated nets changed by earlier passes estimated from placement"

# Time with the built tree's port budgets, as sign-off does after its SPEF
set ::clock_tree_built 1
source $pass_sdc
set_propagated_clock [all_clocks]
eco_figures "before repair"

# Record every cell and the pins of every net
proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Keep repair off the port nets
# A hold buffer between a scan input and its port buffer leaves that buffer feeding the region alone. The region's
# membership rule then claims it, while it stays locked outside the region.
set kept_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# Keep repair off the scan enable tree
# On run full-3 electrical repair rebuffered one of its branches, and that net came out of routing at 554 ps of slew.
foreach net [$block getNets] {
  if {[string match kw_scan_enable_*_net [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# Record the state before repair, and follow the changed nets in the global router
set cells_before [placement_state $block]
set pins_before [net_pins $block]
global_route -start_incremental

# Repair slew, capacitance and fanout, and setup, in the first pass
if {$full_repair} {
  repair_design -slew_margin $::env(KW_ECO_SLEW_MARGIN) -cap_margin $::env(KW_ECO_CAP_MARGIN) -verbose
  eco_figures "after electrical repair"
  repair_timing -setup -setup_margin $::env(KW_ECO_SETUP_MARGIN) -verbose
  eco_figures "after setup repair"
}

# Repair hold
repair_timing -hold -hold_margin $::env(KW_ECO_HOLD_MARGIN) -verbose
eco_figures "after hold repair"
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Lock every unchanged cell, so that legalization moves only new and resized cells
set locked {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed_cells 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "eco: repair added $new_cells cells, resized $resized_cells and removed $removed_cells"

# Legalize the changed cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved_cells
  }
}
puts "eco: legalization moved $moved_cells cells that existed before repair, with [llength $locked] locked"
eco_figures "after legalization, placement estimate on the changed nets"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Destroy the wires of every net whose pins changed or moved
# The global router's incremental pass drops most of them itself.
set cells_after [placement_state $block]
set changed_nets 0
set changed_names {}
set destroyed 0
dict for {name pins} [net_pins $block] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    set inst_name [file dirname $pin]
    if {$changed || ![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [dict get $cells_after $inst_name]} {
      set changed 1
      break
    }
  }
  if {!$changed} {
    continue
  }
  incr changed_nets
  lappend changed_names $name
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $changed_nets nets changed; $destroyed wires destroyed here, the others by the global router"

# Destroy the wires whose M2 or M3 guides cross a changed cell, keeping their guides
# New cells stand where fillers stood, often under other nets' wires. Left in place, those wires met the new pins in
# 69 spacing and short violations that the router, which keeps wired nets out of its first passes, never cleared.
set bin 5000
set bins [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $box
    }
  }
}
# Clock nets keep their wires, since repair never changes them
set crossing 0
set clock_kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_kept
    continue
  }
  set found 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M2 M3}} {
      continue
    }
    set area [$guide getBox]
    for {set x [expr {[$area xMin] / $bin}]} {!$found && $x <= [$area xMax] / $bin} {incr x} {
      for {set y [expr {[$area yMin] / $bin}]} {!$found && $y <= [$area yMax] / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach box [dict get $bins $x,$y] {
          if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            set found 1
            break
          }
        }
      }
    }
    if {$found} {
      break
    }
  }
  if {$found} {
    odb::dbWire_destroy [$net getWire]
    incr crossing
  }
}
puts "eco: wires of $crossing more nets destroyed, whose guides cross a changed cell; $clock_kept clock nets kept"

# List the changed nets for the later passes
set stream [open $changed_list a]
foreach name $changed_names {
  puts $stream $name
}
close $stream

write_db $::env(RESULTS_DIR)/$::env(KW_ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(KW_ECO_OUT).sdc
puts "eco: repaired database written in [expr {[clock seconds] - $started}] s"
