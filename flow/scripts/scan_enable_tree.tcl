# Scan enable tree

# scan_en reaches every scan flop and clock gate. Left to repair_design it became a chain of buffers 23 deep whose
# slowest pins in the lanes broke the slew limit, so the tree is planned here, one for each supply region.
# Repair leaves the tree alone without a do-not-touch mark: the flow's constraints give scan_en no setup check, and
# the tree meets the slew and capacitance limits with the flow's margin, so only hold repair acts on it, padding the
# trunk where scan_en reaches an enable too early. Marked do-not-touch, the buffers stopped hold repair with
# RSZ-3009, and marked nets left those paths unrepaired.

set block [ord::get_db_block]
set db [ord::get_db]
set units_per_micron [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 960 "port scan_en is missing or unconnected"
}
set source [$port getNet]
set group [$block findGroup CMB]
if {$group eq "NULL"} {
  utl::error FLW 960 "group CMB not found"
}

# Collect the sinks behind scan_en, and the buffers that earlier repair put in front of them
set sinks {}
set others {}
set old_buffers {}
set pending [list $source]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master]} {
      utl::error FLW 961 "scan_en passes inverter [$inst getName]; the tree keeps no inversion"
    } elseif {$pin eq "SE" && ([string match SDFH* $master] || [string match ICG* $master])} {
      lappend sinks $iterm
    } else {
      lappend others $iterm
    }
  }
}
puts "scan enable tree: [llength $sinks] scan and clock gate enables, [llength $others] other loads,\
[llength $old_buffers] old buffers"

# Hang every load on the port net and remove the old buffers
foreach iterm [concat $sinks $others] {
  if {[$iterm getNet] ne $source} {
    $iterm disconnect
    $iterm connect $source
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $source} {
    odb::dbNet_destroy $net
  }
}

proc kw_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split a set of {x y iterm} nodes in halves across its longer side until each part is small enough
proc kw_split_nodes {nodes fanout span} {
  set done {}
  set pending [list $nodes]
  while {[llength $pending]} {
    set pending [lassign $pending part]
    set xs [lmap node $part {lindex $node 0}]
    set ys [lmap node $part {lindex $node 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $part] <= $fanout && $width + $height <= $span} {
      lappend done $part
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $part]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

# Put a buffer on the node nearest the centre of its loads, which keeps it on their side of the region edge
proc kw_drive_nodes {block master name nodes in_region group} {
  set sum_x 0
  set sum_y 0
  foreach node $nodes {
    incr sum_x [lindex $node 0]
    incr sum_y [lindex $node 1]
  }
  set center_x [expr {$sum_x / [llength $nodes]}]
  set center_y [expr {$sum_y / [llength $nodes]}]
  set best ""
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $center_x) + abs([lindex $node 1] - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return [kw_place_buffer $block $master $name [lindex $best 0] [lindex $best 1] $nodes $in_region $group]
}

proc kw_place_buffer {block master name x y nodes in_region group} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach node $nodes {
    set iterm [lindex $node 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  if {$in_region} {
    $group addInst $buffer
  }
  return [list $x $y [$buffer findITerm A]]
}

# Sort the sinks by supply region; the region clock gate stays on VDD outside the group
set region_nodes {}
set always_on_nodes {}
foreach iterm $sinks {
  if {[[$iterm getInst] getGroup] ne "NULL"} {
    lappend region_nodes [list {*}[kw_pin_point $iterm] $iterm]
  } else {
    lappend always_on_nodes [list {*}[kw_pin_point $iterm] $iterm]
  }
}

# Build each region's tree from its sinks up, a level at a time
# Leaf buffers serve at most 24 enables within 40 um, and each buffer above them at most 8 buffers at any distance.
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_span [expr {40 * $units_per_micron}]
set buffers 0
set tops [dict create]
foreach {side nodes} [list cmb $region_nodes aon $always_on_nodes] {
  if {![llength $nodes]} {
    continue
  }
  set in_region [expr {$side eq "cmb"}]
  set level 0
  set master $leaf_master
  set fanout 24
  set span $leaf_span
  while {[llength $nodes] > 8 || $level == 0} {
    set next {}
    foreach part [kw_split_nodes $nodes $fanout $span] {
      lappend next [kw_drive_nodes $block $master "kw_scan_enable_${side}_${level}_[llength $next]" $part $in_region $group]
    }
    puts "scan enable tree: $side level $level, [llength $next] buffers for [llength $nodes] loads"
    incr buffers [llength $next]
    set nodes $next
    incr level
    set master $branch_master
    set fanout 8
    set span [expr {1 << 30}]
  }
  dict set tops $side $nodes
}

# Drive the region's top level from a root inside the region, on its edge nearest the port
lassign [lrange [$port getFirstPinLocation] 1 2] port_x port_y
set root_loads {}
if {[dict exists $tops cmb]} {
  set box [lindex [[$block findRegion CMB] getBoundaries] 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {min(max($port_x, [$box xMin] + 4 * $row_height), [$box xMax] - 4 * $row_height)}]
  set y [expr {min(max($port_y, [$box yMin] + 4 * $row_height), [$box yMax] - 4 * $row_height)}]
  lappend root_loads [kw_place_buffer $block $root_master kw_scan_enable_cmb_root $x $y [dict get $tops cmb] 1 $group]
  incr buffers
}

# Drive the always-on top level and the region's root from one buffer beside the port
if {[dict exists $tops aon]} {
  lappend root_loads {*}[dict get $tops aon]
}
lappend root_loads {*}[lmap iterm $others {list {*}[kw_pin_point $iterm] $iterm}]
set core [$block getCoreArea]
set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
set y [expr {min(max($port_y, [$core yMin] + [$root_master getHeight]), [$core yMax])}]
set root [kw_place_buffer $block $root_master kw_scan_enable_root $x $y $root_loads 0 $group]
[lindex $root 2] connect $source
incr buffers
puts "scan enable tree: $buffers buffers, [llength $others] other loads on the port's root"

# Give a point at some distance along the path from a driver to a load, across to the corner and then to the load
proc kw_path_point {from corner to distance} {
  set first [expr {abs([lindex $corner 0] - [lindex $from 0]) + abs([lindex $corner 1] - [lindex $from 1])}]
  if {$distance <= $first} {
    set start $from
    set end $corner
    set along $distance
  } else {
    set start $corner
    set end $to
    set along [expr {$distance - $first}]
  }
  set dx [expr {[lindex $end 0] - [lindex $start 0]}]
  set dy [expr {[lindex $end 1] - [lindex $start 1]}]
  set x [expr {[lindex $start 0] + ($dx > 0 ? 1 : -1) * min($along, abs($dx))}]
  set y [expr {[lindex $start 1] + ($dy > 0 ? 1 : -1) * min(max($along - abs($dx), 0), abs($dy))}]
  return [list $x $y]
}

# Tell whether a point lies inside a box, widened by a margin
proc kw_in_box {point box margin} {
  lassign $point x y
  return [expr {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin}]
}

# Move a point just off the region edge into the driver's supply region, clear of the SRAMs
# A leg that runs along the region edge, within the halo, has no free place to slide to.
proc kw_off_region_point {point region_box in_region halo macro_boxes core step} {
  lassign $point x y
  set margin [expr {$halo + $step}]
  if {$in_region} {
    set candidates [list [list [expr {min(max($x, [$region_box xMin] + $margin), [$region_box xMax] - $margin)}] \
                               [expr {min(max($y, [$region_box yMin] + $margin), [$region_box yMax] - $margin)}]]]
  } else {
    set candidates [list [list [expr {[$region_box xMin] - $margin}] $y] [list [expr {[$region_box xMax] + $margin}] $y] \
                         [list $x [expr {[$region_box yMin] - $margin}]]]
  }
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    if {![kw_in_box $candidate $core 0] || [kw_in_box $candidate $region_box [expr {$in_region ? -$halo : $halo}]] != $in_region} {
      continue
    }
    set clear 1
    foreach box $macro_boxes {
      if {[kw_in_box $candidate $box $halo]} {
        set clear 0
      }
    }
    set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
    if {$clear && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Give a point in microns
proc kw_microns {point units_per_micron} {
  return [format "(%.1f, %.1f)" [expr {double([lindex $point 0]) / $units_per_micron}] \
    [expr {double([lindex $point 1]) / $units_per_micron}]]
}

# Repeat the long wires of the upper levels
# A load more than 100 um from its driver gets a buffer every 100 um or less along the path. The path turns at the
# corner that lies on the driver's side of the region edge, and each buffer is slid along it off the SRAMs and their
# halos, so that every repeater stays in its driver's supply region on a free row.
set reach [expr {100 * $units_per_micron}]
set region_box [lindex [[$block findRegion CMB] getBoundaries] 0]
set halo [expr {3 * $units_per_micron}]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match kw_scan_enable_* [$inst getName]]} {
    continue
  }
  set in_region [expr {[$inst getGroup] ne "NULL"}]
  set from [list {*}[$inst getLocation]]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set to [kw_pin_point $iterm]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$length <= $reach} {
      continue
    }
    set corner [list [lindex $to 0] [lindex $from 1]]
    if {[kw_in_box $corner $region_box 0] != $in_region} {
      set corner [list [lindex $from 0] [lindex $to 1]]
    }
    set count [expr {int(ceil(double($length) / $reach)) - 1}]
    set node [list {*}$to $iterm]
    for {set step $count} {$step >= 1} {incr step -1} {
      set distance [expr {$step * $length / ($count + 1)}]
      set point ""
      for {set slide 0} {$slide < $reach / 2 && $point eq ""} {incr slide $units_per_micron} {
        foreach candidate [list [kw_path_point $from $corner $to [expr {$distance + $slide}]] \
                               [kw_path_point $from $corner $to [expr {$distance - $slide}]]] {
          set clear [expr {[kw_in_box $candidate $region_box [expr {$in_region ? -$halo : $halo}]] == $in_region}]
          foreach box $macro_boxes {
            if {[kw_in_box $candidate $box $halo]} {
              set clear 0
            }
          }
          if {$clear} {
            set point $candidate
            break
          }
        }
      }
      if {$point eq ""} {
        set point [kw_off_region_point [kw_path_point $from $corner $to $distance] $region_box $in_region $halo \
          $macro_boxes [$block getCoreArea] $units_per_micron]
        if {$point ne ""} {
          puts "scan enable tree: repeater $repeaters moved off the region edge to [kw_microns $point $units_per_micron] um"
        }
      }
      if {$point eq ""} {
        utl::error FLW 964 "no free place for a repeater between [$inst getName] and [[$iterm getInst] getName]\
(driver at [kw_microns $from $units_per_micron], corner at [kw_microns $corner $units_per_micron], load at\
[kw_microns $to $units_per_micron] um)"
      }
      set node [kw_place_buffer $block $branch_master "kw_scan_enable_repeater_$repeaters" {*}$point [list $node] $in_region $group]
      incr repeaters
    }
    [lindex $node 2] connect [[$inst findITerm Y] getNet]
  }
}
puts "scan enable tree: $repeaters repeaters on wires longer than 100 um"

# Legalize the buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Check the slew at every pin of the tree against the limit less the flow's slew margin
# Nothing after the tree stage repairs slew before global routing, so a pin over the target stops here.
estimate_parasitics -placement
set limit [sta::max_slew_check_limit]
set target [expr {$limit * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set worst 0
set worst_pin ""
set over 0
set checked 0
foreach net [get_nets [list scan_en kw_scan_enable_*_net]] {
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $target} {
      incr over
    }
    incr checked
  }
}
if {$checked < [llength $sinks] + $buffers + $repeaters} {
  utl::error FLW 962 "scan enable tree: only $checked pins timed, fewer than its sinks and buffers"
}
puts [format "scan enable tree: %d pins, worst slew %.1f ps at %s, target %.1f ps (limit %.1f ps less %s%%)" \
  $checked $worst $worst_pin $target $limit $::env(SLEW_MARGIN)]
if {$over} {
  utl::error FLW 963 "scan enable tree: $over pins over the slew target of [format %.1f $target] ps"
}
