# Floorplan outline

source $::env(KW_FLOW)/scripts/scan_swap.tcl

# Measure cell and macro area of each side after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [dict create aon_cells 0.0 aon_macros 0.0 cmb_cells 0.0 cmb_macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set side [expr {[string match u_cmb/* [$inst getName]] ? "cmb" : "aon"}]
  set kind [expr {[$master isBlock] ? "macros" : "cells"}]
  dict set area ${side}_$kind [expr {[dict get $area ${side}_$kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {key value} $area {
  puts [format "floorplan: %s %.0f um2" [string map {_ " "} $key] $value]
}
set aon_area [expr {[dict get $area aon_cells] + [dict get $area aon_macros]}]
set cmb_area [expr {[dict get $area cmb_cells] + [dict get $area cmb_macros]}]

# Pick the outline that brings the core nearest the target utilization at the aspect ratio
# The specification's starting utilization is that of the core. The always-on band and columns take their share of
# the core by area, but the band is never lower than the dispatch SRAMs with a tap row segment under it, so the
# always-on side starts far below the target and the region far above it; an outline whose region would start above
# KW_REGION_UTILIZATION_MAX is not taken.
# The die holds whole bump sites: both sides are multiples of the bump pitch.
# The core keeps a margin of 4 rows and 20 sites inside the die for the pins.
set pitch $::env(KW_BUMP_PITCH)
set target $::env(KW_TARGET_UTILIZATION)
set aspect $::env(KW_ASPECT_RATIO)
set region_max $::env(KW_REGION_UTILIZATION_MAX)
set columns [expr {$::env(KW_WEST_COLUMN) + $::env(KW_EAST_COLUMN)}]
set margin_x [expr {20 * 0.054}]
set margin_y [expr {4 * 0.270}]

set best_score inf
for {set width $pitch} {$width <= 8 * $pitch} {incr width $pitch} {
  for {set height $width} {$height <= 2 * $width} {incr height $pitch} {
    set core_width [expr {$width - 2 * $margin_x}]
    set core_height [expr {$height - 2 * $margin_y}]
    set aon_share [expr {$aon_area / ($aon_area + $cmb_area) * $core_width * $core_height}]
    set band [expr {max(($aon_share - $columns * $core_height) / ($core_width - $columns), $::env(KW_BAND_MIN_HEIGHT))}]
    set region [expr {($core_width - $columns) * ($core_height - $band)}]
    set utilization [expr {$cmb_area / $region}]
    if {$utilization > $region_max} {
      continue
    }
    set core_utilization [expr {($aon_area + $cmb_area) / ($core_width * $core_height)}]
    set score [expr {abs($core_utilization - $target) / $target + abs(double($height) / $width - $aspect) / $aspect}]
    if {$score < $best_score} {
      set best_score $score
      lassign [list $width $height $band $utilization] die_width die_height band_height region_utilization
    }
  }
}
if {![info exists die_width]} {
  error "floorplan: no outline holds the bumps with the region at most [expr {100 * $region_max}]%"
}
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]"
set ::env(KW_BAND_HEIGHT) $band_height
set core_size [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "floorplan: die %g x %g um, utilization %.1f%% overall, %.1f%% in the region" $die_width $die_height \
  [expr {100 * ($aon_area + $cmb_area) / $core_size}] [expr {100 * $region_utilization}]]
