# Power grid for VDD, VDD_CMB and VSS

set script_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set top_width 1.44
set top_space 1.0

# read the bump map
if {[info exists ::env(BUMP_MAP)]} {
  set bump_file $::env(BUMP_MAP)
} else {
  set bump_file [file join $script_dir .. bumps bump_map.csv]
}
set bumps {}
set handle [open $bump_file]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "site,*" $line]} {
    continue
  }
  lassign [split $line ","] site x y net pad
  lappend bumps [list $site $x $y $net $pad]
}
close $handle
puts "pdn: [llength $bumps] bumps from $bump_file"

# derive the bump pitch and pad width
set bump_xs [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
set bump_ys [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
set bump_pitch [expr {[lindex $bump_xs 1] - [lindex $bump_xs 0]}]
set pad [lindex $bumps 0 4]

# join VSS across the region's edges once the grid is built
# The flow sources this file a second time as POST_PDN_TCL. Each domain's straps end short of the region's edge,
# and pdngen trims straps away from shapes drawn before it runs, so VSS straps of the two grids that lie on one
# track are bridged here, on M9 across the bottom edge and on M8 across the side edges.
set cmb_net [$block findNet VDD_CMB]
if {$cmb_net ne "NULL" && [llength [$cmb_net getSWires]] > 0} {
  set vss [$block findNet VSS]
  set region_box [lindex [[$block findRegion CMB] getBoundaries] 0]
  set pieces [dict create]
  foreach swire [$vss getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        # a via stack through M8 stands for a short M8 piece where pdngen drew no M8 wire
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M8"} {
          dict lappend pieces [list M8 [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {round($top_width * $dbu)}]] \
            [list [$wire xMin] [$wire xMax]]
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M9"} {
        dict lappend pieces [list M9 [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire getDX]] [list [$wire yMin] [$wire yMax]]
      } elseif {$layer eq "M8"} {
        dict lappend pieces [list M8 [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire getDY]] [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set bridge_wire [odb::dbSWire_create $vss ROUTED]
  set bridges 0
  dict for {key spans} $pieces {
    lassign $key layer centre width
    if {$layer eq "M9"} {
      set edges [list [$region_box yMin]]
    } else {
      set edges [list [$region_box xMin] [$region_box xMax]]
    }
    set spans [lsort -integer -index 0 $spans]
    foreach edge $edges {
      set below {}
      set above {}
      foreach span $spans {
        if {[lindex $span 1] <= $edge} {
          set below $span
        } elseif {[lindex $span 0] >= $edge && $above eq {}} {
          set above $span
        }
      }
      if {$below eq {} || $above eq {} || [lindex $above 0] - [lindex $below 1] > round(12.0 * $dbu)} {
        continue
      }
      set from [expr {[lindex $below 1] - $width}]
      set to [expr {[lindex $above 0] + $width}]
      set half [expr {$width / 2}]
      if {$layer eq "M9"} {
        odb::dbSBox_create $bridge_wire [[ord::get_db_tech] findLayer M9] [expr {$centre - $half}] $from [expr {$centre + $half}] $to STRIPE
      } else {
        odb::dbSBox_create $bridge_wire [[ord::get_db_tech] findLayer M8] $from [expr {$centre - $half}] $to [expr {$centre + $half}] STRIPE
      }
      incr bridges
    }
  }
  puts "pdn: $bridges VSS bridges across the edges of region CMB"
  if {$bridges == 0} {
    error "pdn: no VSS bridge across the edges of region CMB"
  }

  # hand the region's top straps under each column feed bump to VDD
  # A VDD bump over the region feeds the nearer always-on column. Its M9 straps and the M8 straps from the pad
  # to the column are taken out of the region's grid, with their vias, and the region's straps stop 1 um short.
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set vdd [$block findNet VDD]
  set space [expr {round($top_space * $dbu)}]
  set top_via NULL
  foreach via [$block getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9" && \
        [$box getDX] == round($top_width * $dbu) && [$box getDY] == round($top_width * $dbu)} {
      set top_via $via
    }
  }
  if {$top_via eq "NULL"} {
    error "pdn: no M8 to M9 via of the top straps' width"
  }
  set feed_wire [odb::dbSWire_create $vdd ROUTED]
  set feeds 0
  foreach bump $bumps {
    lassign $bump site x y net pad
    set half [expr {round($pad / 2.0 * $dbu)}]
    set px0 [expr {round($x * $dbu) - $half}]
    set py0 [expr {round($y * $dbu) - $half}]
    set px1 [expr {round($x * $dbu) + $half}]
    set py1 [expr {round($y * $dbu) + $half}]
    if {$net ne "VDD" || $px1 <= [$region_box xMin] || $px0 >= [$region_box xMax] || $py1 <= [$region_box yMin]} {
      continue
    }
    set west [expr {$px0 - [$region_box xMin] < [$region_box xMax] - $px1}]

    # find the region's straps under the pad
    set rows {}
    set straps {}
    foreach wire [concat {*}[lmap swire [$cmb_net getSWires] {$swire getWires}]] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set cy [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$layer eq "M8" && $cy > $py0 && $cy < $py1 && [$wire xMin] < $px1 && [$wire xMax] > $px0} {
        lappend rows $wire
      } elseif {$layer eq "M9" && $cx > $px0 && $cx < $px1 && [$wire yMin] < $py1 && [$wire yMax] > $py0} {
        lappend straps $wire
      }
    }
    if {[llength $rows] == 0 || [llength $straps] == 0} {
      error "pdn: no VDD_CMB straps under column feed bump $site"
    }
    set fx0 [tcl::mathfunc::min {*}[lmap wire $straps {$wire xMin}]]
    set fx1 [tcl::mathfunc::max {*}[lmap wire $straps {$wire xMax}]]
    set fy0 [tcl::mathfunc::min {*}[lmap wire $rows {$wire yMin}]]
    set fy1 [tcl::mathfunc::max {*}[lmap wire $rows {$wire yMax}]]

    # find the column's VDD straps on the same M8 tracks
    set reach {}
    foreach row $rows {
      set end {}
      foreach wire [concat {*}[lmap swire [$vdd getSWires] {$swire getWires}]] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m8 || [$wire yMin] != [$row yMin] || [$wire yMax] != [$row yMax]} {
          continue
        }
        if {$west && [$wire xMax] <= [$region_box xMin]} {
          set end [expr {$end eq {} ? [$wire xMin] : min($end, [$wire xMin])}]
        } elseif {!$west && [$wire xMin] >= [$region_box xMax]} {
          set end [expr {$end eq {} ? [$wire xMax] : max($end, [$wire xMax])}]
        }
      }
      if {$end eq {}} {
        error "pdn: column feed bump $site finds no VDD strap of the column on M8 at y [expr {double([$row yMin] + [$row yMax]) / 2 / $dbu}]"
      }
      lappend reach $end
    }

    # mark the parts taken from the region's grid
    set taken {}
    foreach row $rows end $reach {
      if {$west} {
        lappend taken [list $m8 [$row xMin] [$row yMin] [expr {$fx1 + $space}] [$row yMax]]
      } else {
        lappend taken [list $m8 [expr {$fx0 - $space}] [$row yMin] [$row xMax] [$row yMax]]
      }
    }
    foreach strap $straps {
      lappend taken [list $m9 [$strap xMin] [expr {$fy0 - $space}] [$strap xMax] [expr {$fy1 + $space}]]
    }

    # remove the region's vias in those parts
    set removed_vias 0
    foreach wire [concat {*}[lmap swire [$cmb_net getSWires] {$swire getWires}]] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set cy [expr {([$wire yMin] + [$wire yMax]) / 2}]
      foreach part $taken {
        lassign $part layer x0 y0 x1 y1
        if {[$layer getName] in $layers && $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          odb::dbSBox_destroy $wire
          incr removed_vias
          break
        }
      }
    }

    # shorten the region's straps
    foreach row $rows {
      set swire [$row getSWire]
      lassign [list [$row xMin] [$row yMin] [$row xMax] [$row yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $row
      if {$west} {
        odb::dbSBox_create $swire $m8 [expr {$fx1 + $space}] $y0 $x1 $y1 STRIPE
      } else {
        odb::dbSBox_create $swire $m8 $x0 $y0 [expr {$fx0 - $space}] $y1 STRIPE
      }
    }
    foreach strap $straps {
      set swire [$strap getSWire]
      lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $strap
      if {$fy0 - $space > $y0} {
        odb::dbSBox_create $swire $m9 $x0 $y0 $x1 [expr {$fy0 - $space}] STRIPE
      }
      if {$fy1 + $space < $y1} {
        odb::dbSBox_create $swire $m9 $x0 [expr {$fy1 + $space}] $x1 $y1 STRIPE
      }
    }

    # draw the VDD straps from the pad to the column, and their vias
    foreach part $taken end $reach {
      lassign $part layer x0 y0 x1 y1
      if {$layer eq $m8} {
        if {$west} {
          odb::dbSBox_create $feed_wire $m8 $end $y0 $fx1 $y1 STRIPE
        } else {
          odb::dbSBox_create $feed_wire $m8 $fx0 $y0 $end $y1 STRIPE
        }
      } else {
        odb::dbSBox_create $feed_wire $m9 $x0 $fy0 $x1 $fy1 STRIPE
      }
    }
    foreach strap $straps {
      foreach row $rows {
        odb::dbSBox_create $feed_wire $top_via [expr {([$strap xMin] + [$strap xMax]) / 2}] \
          [expr {([$row yMin] + [$row yMax]) / 2}] STRIPE
      }
    }
    incr feeds
    puts [format "pdn: column feed %s to the %s column on %d M8 and %d M9 straps, %d region vias removed" \
      $site [expr {$west ? "west" : "east"}] [llength $rows] [llength $straps] $removed_vias]
  }

  # put the cleared rows outside the region back under hard placement blockages
  # The detailed placer expects a row at every row height, and crashes in check_placement on a missing one.
  # No cell may stand in these rows, because neither grid has rails there. The pieces inside the region stay
  # out, because the placer's pass for the region's group ignores placement blockages.
  if {![info exists ::pdn_cleared_rows] || [llength $::pdn_cleared_rows] == 0} {
    error "pdn: no cleared rows to restore; the first pass did not run in this session"
  }
  set restored 0
  foreach spec $::pdn_cleared_rows {
    lassign $spec name site x y orient sites spacing
    set x1 [expr {$x + $sites * $spacing}]
    if {$y >= [$region_box yMin] && $x >= [$region_box xMin] && $x1 <= [$region_box xMax]} {
      continue
    }
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    odb::dbBlockage_create $block $x $y $x1 [expr {$y + [$site getHeight]}]
    incr restored
  }
  puts "pdn: restored $restored of [llength $::pdn_cleared_rows] cleared rows under placement blockages"

  # make the M9 straps of VDD and VDD_CMB the block pins again
  foreach net [list $vdd $cmb_net] {
    set bterm [$block findBTerm [$net getName]]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
          odb::dbBox_create $bpin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
  }

  # place the signal pins again, off the local M5 straps that run to the die's edge
  # The floorplan placed the pins before the grid existed, and pins on a strap's track short to it.
  set m5 [$tech findLayer M5]
  set die [$block getDieArea]
  set margin [expr {round(0.1 * $dbu)}]
  set spans [dict create bottom {} top {}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m5} {
          continue
        }
        set span [list [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]]
        if {[$wire yMin] <= [$die yMin]} {
          dict lappend spans bottom $span
        }
        if {[$wire yMax] >= [$die yMax]} {
          dict lappend spans top $span
        }
      }
    }
  }
  set excludes {}
  dict for {edge list} $spans {
    set merged {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    foreach span $merged {
      lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {double([lindex $span 0]) / $dbu}] \
        [expr {double([lindex $span 1]) / $dbu}]]
    }
  }
  puts "pdn: pins kept off [expr {[llength $excludes] / 2}] strap spans at the die's edges"
  # The database keeps the pin constraints of the floorplan
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excludes
  return
}

# check the map against the die and the region
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set columns [expr {round($die_width / $bump_pitch)}]
set rows [expr {round($die_height / $bump_pitch)}]
if {abs($columns * $bump_pitch - $die_width) > 0.001 || abs($rows * $bump_pitch - $die_height) > 0.001} {
  error "pdn: die $die_width x $die_height um is not aligned to the $bump_pitch um bump grid"
}
if {[llength $bumps] != $columns * $rows} {
  error "pdn: bump map has [llength $bumps] sites, the die holds [expr {$columns * $rows}]"
}
set region [$block findRegion CMB]
if {$region eq "NULL"} {
  error "pdn: region CMB not found"
}
set region_box [lindex [$region getBoundaries] 0]
set region_x0 [expr {double([$region_box xMin]) / $dbu}]
set region_y0 [expr {double([$region_box yMin]) / $dbu}]
set region_x1 [expr {double([$region_box xMax]) / $dbu}]
set region_y1 [expr {double([$region_box yMax]) / $dbu}]
foreach bump $bumps {
  lassign $bump site x y net pad
  set half [expr {$pad / 2.0}]
  set over_region [expr {$x - $half >= $region_x0 && $x + $half <= $region_x1 && \
                         $y - $half >= $region_y0 && $y + $half <= $region_y1}]
  set clear_of_region [expr {$x + $half <= $region_x0 || $x - $half >= $region_x1 || \
                             $y + $half <= $region_y0 || $y - $half >= $region_y1}]
  if {$net eq "VDD_CMB" && !$over_region} {
    error "pdn: VDD_CMB bump $site is not over region CMB"
  }
  if {$net eq "VDD" && !$clear_of_region} {
    set reach [expr {min($x - $half - $region_x0, $region_x1 - $x - $half)}]
    if {!$over_region || $reach > $bump_pitch} {
      error "pdn: VDD bump $site overlaps region CMB and is no column feed"
    }
    puts "pdn: VDD bump $site over region CMB feeds the nearer always-on column"
  }
}

# refuse a row that crosses the region's side edges
# pdngen would give such a row wholly to the region's domain. The floorplan splits them before tapcell.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax] && \
      (([$box xMin] < [$region_box xMin] && [$box xMax] > [$region_box xMin]) || \
       ([$box xMin] < [$region_box xMax] && [$box xMax] > [$region_box xMax]))} {
    error "pdn: row [$row getName] crosses a side edge of region CMB"
  }
}

# clear two rows on each side of the region's bottom edge and the row under its top edge
# A rail on the region's edge is reached by neither grid's M5 straps, and pdngen then fails to repair that
# channel (PDN-0179) or leaves the rail open. The second pass puts the pieces outside the region back.
set ry0 [$region_box yMin]
set ry1 [$region_box yMax]
set bottom_gap [expr {round(0.54 * $dbu)}]
set top_gap [expr {round(0.27 * $dbu)}]
set ::pdn_cleared_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMax] > $ry0 - $bottom_gap && [$box yMin] < $ry0 + $bottom_gap) || \
      ([$box yMax] > $ry1 - $top_gap && [$box yMin] >= $ry0)} {
    lappend ::pdn_cleared_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}

# remove the taps left in the cleared rows and unplace any other cell there
set removed_taps 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {!(([$box yMax] > $ry0 - $bottom_gap && [$box yMin] < $ry0 + $bottom_gap) || \
        ([$box yMax] > $ry1 - $top_gap && [$box yMin] >= $ry0))} {
    continue
  }
  if {[lsearch -exact [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND}}}] 0] < 0} {
    odb::dbInst_destroy $inst
    incr removed_taps
  } else {
    $inst setPlacementStatus UNPLACED
    incr unplaced
  }
}
puts "pdn: cleared [llength $::pdn_cleared_rows] rows at the bottom and top edges of region CMB"
puts "pdn: removed $removed_taps taps and unplaced $unplaced cells in the cleared rows"

# connect every supply pin by group
# Only taps are placed legally yet. Tie cells that the floorplan step inserts stand at their unplaced loads.
set ::supply_by_group 1
source [file join $script_dir connect_supplies.tcl]
set ::supply_by_group 0

# define the two domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name CMB -region CMB -power VDD_CMB -ground VSS

# size the top straps from the bump pitch
# The deck allows at most 2 um on M8 and M9 and wants 1 um between wide straps, so each pad lands on several
# straps of its net. Straps are centred a quarter pitch off the bump centres, so power and ground pads see
# the same number of straps.
set top_pairs [expr {int($bump_pitch / (2.0 * ($top_width + $top_space)))}]
set top_pitch [expr {$bump_pitch / $top_pairs}]
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set m7_width 0.288
set m7_pitch $top_pitch
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]
puts [format "pdn: M8 and M9 straps %.3f um at a pair pitch of %.3f um, M7 %.3f um at %.3f um" \
  $top_width $top_pitch $m7_width $m7_pitch]

# place a strap set on the bump grid
# pdngen counts offsets to the first strap's centre line from the lower left of the grid's area, which differs
# between the core and the region.
proc strap_offset {origin first_bump pitch} {
  set centre [expr {$first_bump + $pitch / 4.0}]
  set offset [expr {fmod($centre - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# build each domain's grid
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set first_x [lindex $bump_xs 0]
set first_y [lindex $bump_ys 0]
foreach {grid domain x0 y0} [list core_grid CORE $core_x0 $core_y0 cmb_grid CMB $region_x0 $region_y0] {
  define_pdn_grid -name $grid -voltage_domains $domain -pins {M9} -starts_with POWER

  # rails
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  # local straps
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -extend_to_boundary \
    -offset [format %.3f [expr {fmod($core_x0 + 0.36 - $x0 + 5.4, 5.4)}]]
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [format %.3f [expr {fmod($core_y0 + 0.657 - $y0 + 5.4, 5.4)}]]
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [strap_offset $x0 $first_x $m7_pitch]

  # top straps under the bumps
  add_pdn_stripe -grid $grid -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset [strap_offset $y0 $first_y $top_pitch]
  add_pdn_stripe -grid $grid -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset [strap_offset $x0 $first_x $top_pitch]

  # vias, with the cut pitches that the deck needs above M6
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# connect the SRAMs from their M4 pins to the M5 straps
# Macro grids are chosen by master, since pdngen does not find escaped instance names.
set macro_domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set domain [expr {[[$inst findITerm VDD] getNet] eq [$block findNet VDD_CMB] ? "CMB" : "CORE"}]
  set master_name [$master getName]
  if {[dict exists $macro_domains $master_name] && [dict get $macro_domains $master_name] ne $domain} {
    error "pdn: $master_name has instances on both supplies"
  }
  dict set macro_domains $master_name $domain
}
foreach domain {CORE CMB} {
  set masters [dict keys [dict filter $macro_domains value $domain]]
  if {[llength $masters] == 0} {
    continue
  }
  set grid [string tolower $domain]_macro_grid
  define_pdn_grid -name $grid -voltage_domains $domain -macro -cells $masters -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid $grid -layers {M4 M5}
}

# give M8 and M9 a resistance for the flow's own drop analysis
# The platform leaves both at zero, which stops analyze_power_grid (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
