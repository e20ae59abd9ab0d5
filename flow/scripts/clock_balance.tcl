# Clock leaf balance

# The tree builder balances on placement estimates, which give clock nets no wire delay, so the leaves of the routed
# tree arrive over some 90 ps (run full-7). On global-route parasitics, the late cells of the last stage (gate
# copies, pad buffers, SRAM clock buffers) get a stronger size, and delay buffers then bring every earlier branch and
# cell up to the latest arrival. Needs the constraints loaded.

set block [ord::get_db_block]
set db [ord::get_db]
set max_sink_slew $::env(KW_CLOCK_BALANCE_SLEW)

# Route globally for the clock nets' wire delay, with the route stage's layers and the platform's adjustment
# The clock tree stage has erased the flow's routing variables, so the layers come from copies of them.
set_global_routing_layer_adjustment $::env(KW_ROUTING_LAYERS) 0.25
set_routing_layers -clock $::env(KW_CLOCK_ROUTING_LAYERS)
set_routing_layers -signal $::env(KW_ROUTING_LAYERS)
global_route -congestion_iterations 30 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Find the last-stage cells of the core clock and their sinks
set sinks_of {}
set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
foreach pin $clock_pins {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend sinks_of [[$iterm getInst] getName] $pin
    }
  }
}

# Sizes to choose from, by kind of cell
proc kw_balance_sizes {master_name} {
  if {[string match ICG* $master_name]} {
    return $::env(KW_CLOCK_BALANCE_GATES)
  }
  return $::env(KW_CLOCK_BALANCE_BUFFERS)
}

# Latest arrival and worst slew over a cell's sinks
proc kw_balance_measure {pins} {
  set latest 0.0
  set slew 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $latest $slew]
}

# Report the spread of the latest arrivals
proc kw_balance_spread {label} {
  upvar sinks_of sinks_of
  set earliest 1e9
  set latest 0.0
  dict for {name pins} $sinks_of {
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  puts [format "clock balance: %s: sinks from %.1f to %.1f ps, spread %.1f ps" $label $earliest $latest \
    [expr {$latest - $earliest}]]
}

kw_balance_spread "before"

# Upsize the late cells, where a stronger size brings their registers earlier
set latest_now 0.0
dict for {name pins} $sinks_of {
  set latest_now [expr {max($latest_now, [lindex [kw_balance_measure $pins] 0])}]
}
set upsized 0
dict for {name pins} $sinks_of {
  set inst [$block findInst $name]
  set original [$inst getMaster]
  lassign [kw_balance_measure $pins] best_latest slew
  if {$best_latest < $latest_now - $::env(KW_CLOCK_BALANCE_WINDOW)} {
    continue
  }
  set best $original
  foreach size [kw_balance_sizes [$original getName]] {
    set master [$db findMaster $size]
    if {[$master getWidth] <= [$original getWidth]} {
      continue
    }
    $inst swapMaster $master
    lassign [kw_balance_measure $pins] latest slew
    if {$latest < $best_latest - 1.0 && $slew <= $max_sink_slew} {
      set best $master
      set best_latest $latest
    }
  }
  $inst swapMaster $best
  if {$best ne $original} {
    incr upsized
  }
}
kw_balance_spread "$upsized cells upsized"

# Aim every register at the latest arrival
set target 0.0
dict for {name pins} $sinks_of {
  set target [expr {max($target, [lindex [kw_balance_measure $pins] 0])}]
}

# Room under the target of every last-stage cell, and the least room below each net of the tree
proc kw_balance_rooms {net} {
  upvar sinks_of sinks_of target target room_of room_of least_of least_of
  set least 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $sinks_of $name]} {
      set room [expr {$target - [lindex [kw_balance_measure [dict get $sinks_of $name]] 0]}]
      dict set room_of $name $room
      set least [expr {min($least, $room)}]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set least [expr {min($least, [kw_balance_rooms [$output getNet]])}]
      }
    }
  }
  dict set least_of [$net getName] $least
  return $least
}

# Put a chain of delay buffers between a net and some of its loads, at a given instance
set inserted {}
proc kw_balance_insert {net loads master count near kind} {
  upvar block block inserted inserted
  lassign [$near getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [llength $inserted]
    set buffer [odb::dbInst_create $block $master "kw_clk_balance_$number"]
    set output [odb::dbNet_create $block "kw_clk_balance_${number}_out"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inserted [list $buffer $kind]
    set net $output
  }
}

# Delay whole branches first, then single last-stage cells, by the delay that each buffer is expected to add
# A buffer's delay cannot be measured before its net is routed, so each round inserts by estimate, routes, and
# measures what the buffers of that round added.
proc kw_balance_net {net above} {
  upvar block block sinks_of sinks_of room_of room_of least_of least_of inserted inserted
  upvar leaf_master leaf_master branch_master branch_master leaf_delay leaf_delay branch_delay branch_delay
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set room [expr {[dict get $least_of [$net getName]] - $above}]
  if {$driver ne "" && [llength $loads] > 1} {
    set count [expr {int($room / $branch_delay + 0.25)}]
    if {$count > 0} {
      kw_balance_insert $net $loads $branch_master $count $driver branch
      set above [expr {$above + $count * $branch_delay}]
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $sinks_of $name]} {
      set count [expr {int(([dict get $room_of $name] - $above) / $leaf_delay + 0.5)}]
      if {$count > 0} {
        kw_balance_insert [$iterm getNet] [list $iterm] $leaf_master $count $inst leaf
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        kw_balance_net [$output getNet] $above
      }
    }
  }
}

set leaf_master [$db findMaster $::env(KW_CLOCK_BALANCE_DELAY_CELL)]
set branch_master [$db findMaster $::env(KW_CLOCK_BALANCE_BRANCH_CELL)]
set leaf_delay $::env(KW_CLOCK_BALANCE_LEAF_DELAY)
set branch_delay $::env(KW_CLOCK_BALANCE_BRANCH_DELAY)
set clock_net [[$block findBTerm clk] getNet]
for {set round 1} {$round <= $::env(KW_CLOCK_BALANCE_ROUNDS)} {incr round} {
  set room_of {}
  set least_of {}
  kw_balance_rooms $clock_net

  # Take one delay buffer away from each cell that legalization or an estimate pushed past the target
  set removed 0
  dict for {name room} $room_of {
    if {$room > -$leaf_delay / 2} {
      continue
    }
    set inst [$block findInst $name]
    set clock_input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$clock_input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match kw_clk_balance_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    $clock_input disconnect
    $clock_input connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }

  set first [llength $inserted]
  kw_balance_net $clock_net 0.0
  set added [expr {[llength $inserted] - $first}]
  if {!$added && !$removed} {
    break
  }

  # Legalize and route the round's buffers, then measure what they added
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  foreach kind {leaf branch} {
    set sum 0.0
    set count 0
    foreach entry [lrange $inserted $first end] {
      lassign $entry buffer buffer_kind
      if {$buffer_kind ne $kind} {
        continue
      }
      set name [$buffer getName]
      set sum [expr {$sum + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      incr count
    }
    if {$count} {
      set ${kind}_delay [expr {$sum / $count}]
    }
  }
  kw_balance_spread [format "round %d: %d delay buffers removed, %d added toward %.1f ps (%.1f ps a leaf buffer, %.1f ps a branch buffer)" \
    $round $removed $added $target $leaf_delay $branch_delay]
}

# Drop the routes, which the route stage builds again
grt::clear_route_guides
