# Before the clock tree

source $::env(KW_FLOW)/scripts/region_legalize.tcl

# Clock wires are routed on M5 and above, not at the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Give the region clock gate a tree buffer's drive and threshold voltage
# It drives the region's whole tree from the boundary, through the wire to the tree's root.
set block [ord::get_db_block]
set region_gate [$block findInst u_cmb_clock_gate.u_icg]
if {$region_gate eq "NULL"} {
  utl::error FLW 933 "region clock gate u_cmb_clock_gate.u_icg not found"
}
set region_gate_master [[ord::get_db] findMaster $::env(KW_REGION_GATE_CELL)]
if {$region_gate_master eq "NULL"} {
  utl::error FLW 936 "region clock gate cell $::env(KW_REGION_GATE_CELL) not found"
}
$region_gate swapMaster $region_gate_master

# Put the region clock gate on the region's south edge, straight above the clock pin
# Placement leaves the gate among the registers that it clocks, inside the region, and legalization then moves it to
# the nearest edge outside, which was the east column, 180 um of trunk away from the pin. From the south edge the gate
# is reached from the trunk near the pin, and its output climbs straight into the region to the root of its tree.
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
if {!$found} {
  utl::error FLW 935 "clock pin clk is not placed"
}
set region_box [lindex [[$block findRegion CMB] getBoundaries] 0]
set gate_master [$region_gate getMaster]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set gate_x [expr {$port_x - [$gate_master getWidth] / 2}]
set gate_x [expr {[$core xMin] + ($gate_x - [$core xMin]) / $site_width * $site_width}]
set gate_y [expr {[$region_box yMin] - 2 * $row_height}]
set gate_y [expr {[$core yMin] + ($gate_y - [$core yMin]) / $row_height * $row_height}]
$region_gate setLocation $gate_x $gate_y
# That spot can lie on a dispatch SRAM, whose top edge meets the region: run full-3 left the gate there, and its pins
# shorted to the SRAM. Legalize it to the nearest free site first.
$region_gate setPlacementStatus PLACED
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
# The tree builder moves a clock gate that is not fixed to the middle of its registers
$region_gate setPlacementStatus FIRM
lassign [$region_gate getLocation] gate_x gate_y
puts [format "cts pre: region clock gate at (%.2f, %.2f) um, near the region's south edge" \
  [expr {double($gate_x) / [$block getDbUnitsPerMicron]}] [expr {double($gate_y) / [$block getDbUnitsPerMicron]}]]

# Take the SRAM clock pins off their clock nets, so that the tree builder does not put them on a macro tree of their
# own that arrives far from the registers' tree. cts_post.tcl hangs each one on the register tree's nearest leaf.
set ::kw_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach clock_pin [$inst getITerms] {
    if {![string match *clk [[$clock_pin getMTerm] getName]]} {
      continue
    }
    if {[$clock_pin getNet] eq "NULL"} {
      utl::error FLW 930 "macro clock pin [$inst getName]/[[$clock_pin getMTerm] getName] is not connected"
    }
    lappend ::kw_macro_clocks [list [$inst getName] [[$clock_pin getMTerm] getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "cts pre: [llength $::kw_macro_clocks] macro clock pins taken off the tree"

# Build the tree over every register as if none were gated
source $::env(KW_FLOW)/scripts/clock_gates_pre.tcl
