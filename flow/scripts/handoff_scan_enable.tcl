# Hand-off scan enable latency

set corner $::env(KW_HANDOFF_CORNER)
foreach lib $::env(KW_HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(KW_HANDOFF_NETLIST)
link_design kwango_moe
read_spef $::env(KW_HANDOFF_SPEF)
puts "handoff: netlist and parasitics of the $corner corner read"

# Time a change of scan_en from the clock edge at the pins, with the port budgets' driver
# Every mode holds scan_en by case analysis, so here it is left free and its change is timed against both shift
# clocks, which the tester drives from one edge.
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

# Collect the test enables of the scan flops and the clock gates
set flops [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set gates [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
puts "handoff: [llength $flops] scan flop and [llength $gates] clock gate test enables"

# Report the latest and earliest arrival, and the worst setup and hold slack, of each group
# Pin arrival properties crash this OpenSTA on the first enable, so the figures come from the path ends.
set report [open $::env(KW_HANDOFF_REPORT) w]
set groups {}
foreach kind {flops gates} {
  set pins [set $kind]
  foreach check {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $check \
      -group_path_count [llength $pins] -endpoint_path_count 1]
    set ends [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
    if {[llength $ends] != [llength $pins]} {
      error "handoff: scan_en reaches [llength $ends] of [llength $pins] $kind test enables ($check)"
    }
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set side [expr {[string match u_cmb/* $name] ? "region" : "always_on"}]
      set key "${side}_$kind"
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 -1e30 1e30 1e30 1e30 "" ""]
      }
      lassign [dict get $groups $key] count latest earliest worst_setup worst_hold latest_pin hold_pin
      set arrival [expr {[$path data_arrival_time] * 1e12}]
      set slack [get_property $path slack]
      if {$check eq "max"} {
        incr count
        if {$arrival > $latest} {
          set latest $arrival
          set latest_pin $name
        }
        set worst_setup [expr {min($worst_setup, $slack)}]
      } else {
        set earliest [expr {min($earliest, $arrival)}]
        if {$slack < $worst_hold} {
          set worst_hold $slack
          set hold_pin $name
        }
      }
      dict set groups $key [list $count $latest $earliest $worst_setup $worst_hold $latest_pin $hold_pin]
    }
  }
}
dict for {key row} $groups {
  lassign $row count latest earliest worst_setup worst_hold latest_pin hold_pin
  set line [format "group %s %d latest_ps %.1f earliest_ps %.1f setup_ps %.1f hold_ps %.1f latest_pin %s hold_pin %s" \
    $key $count $latest $earliest $worst_setup $worst_hold $latest_pin $hold_pin]
  puts $report $line
  puts "handoff: $line"
}
close $report
puts "handoff: scan enable timed"
