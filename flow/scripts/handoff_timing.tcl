# Hand-off netlist, parasitics and constraints read back

set out $::env(KW_HANDOFF_OUT)
set corner $::env(KW_HANDOFF_CORNER)
set mode $::env(KW_HANDOFF_MODE)

# Read the netlist with this corner's cells
foreach lib $::env(KW_HANDOFF_LIBS) {
  read_liberty $lib
}
puts "handoff: reading $out/kwango_moe.v"
read_verilog $out/kwango_moe.v
link_design kwango_moe
puts "handoff: netlist read"
puts "handoff: reading $out/kwango_moe_$corner.spef"
read_spef $out/kwango_moe_$corner.spef
puts "handoff: parasitics read"

# Read the constraints of this mode and corner alone
puts "handoff: reading $out/kwango_moe_${mode}_$corner.sdc"
read_sdc $out/kwango_moe_${mode}_$corner.sdc
puts "handoff: constraints read"

# Report what the timer finds unconstrained or looped
puts "handoff: check_setup"
check_setup -verbose
puts "handoff: check_setup done"

# List the clock gates that the mode's constants hold shut, the registers behind them and the scan inputs they drive
# In func_cmb_off the region gate and the result registers' gates get constant enables, so the registers behind
# them and the scan inputs that they drive are as untimed as the region itself.
set held_gates {}
set held_registers {}
set held_scan_inputs {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set input [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  if {[llength [get_property $input clocks]] == 0 || [llength [get_property $output clocks]] > 0} {
    continue
  }
  lappend held_gates [get_full_name $gate]
  set nets [get_nets -of_objects $output]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[string match {BUF*} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects $outputs]
        continue
      }
      lappend held_registers [get_full_name $cell]

      # Follow the outputs through hold and wire buffers to the scan inputs
      set data_nets [get_nets -quiet -of_objects $outputs]
      while {[llength $data_nets] > 0} {
        set data_net [lindex $data_nets 0]
        set data_nets [lrange $data_nets 1 end]
        foreach data_load [get_pins -quiet -of_objects $data_net -filter "direction == input"] {
          set data_cell [get_cells -of_objects $data_load]
          if {[regexp {^(BUF|HB)} [get_property $data_cell ref_name]]} {
            lappend data_nets [get_nets -of_objects [get_pins -of_objects $data_cell -filter "direction == output"]]
          } elseif {[get_property $data_load lib_pin_name] eq "SI"} {
            lappend held_scan_inputs [get_full_name $data_load]
          }
        }
      }
    }
  }
}

# List the drivers that the SPEF leaves unannotated although their nets have loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line match name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}

# Report the worst slack of each check
set report [open $::env(KW_HANDOFF_REPORT) w]
puts $report "setup_ps [sta::worst_slack -max]"
puts $report "hold_ps [sta::worst_slack -min]"
puts $report "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
foreach {key names} [list held_gates $held_gates held_registers $held_registers held_scan_inputs $held_scan_inputs] {
  set names [lsort -unique $names]
  puts $report "$key [llength $names] [join $names { }]"
}

# List endpoints without a bounded arrival, which a loop leaves, and the worst slack of the rest
set unbounded {}
set bounded {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {abs($slack) > 1e20} {
    lappend unbounded [get_full_name [get_property $path endpoint]]
  } elseif {$bounded eq ""} {
    set bounded $slack
  }
}
puts $report "unbounded [llength $unbounded] [lsort $unbounded]"
if {$bounded ne ""} {
  puts $report "setup_bounded_ps $bounded"
}

# Report the bound on each asynchronous input, which has no input delay and no clock
foreach name {rst_n prst_n pmu_cmb_ack} {
  set paths [find_timing_paths -from [get_ports $name] -path_delay max]
  puts $report "bounded_input $name [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]"
}
close $report

# Keep the worst paths for reading
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $::env(KW_HANDOFF_PATHS)
puts "handoff: timing read back"
