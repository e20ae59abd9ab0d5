# Hand-off port timing of the block and of its model

set view $::env(KW_HANDOFF_VIEW)

# Read the block flat, or a top that holds its timing model
if {$view eq "block"} {
  foreach lib $::env(KW_HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(KW_HANDOFF_NETLIST)
  link_design kwango_moe
  read_spef $::env(KW_HANDOFF_SPEF)
} else {
  read_liberty $::env(KW_HANDOFF_MODEL)
  read_verilog $::env(KW_HANDOFF_NETLIST)
  link_design kwango_moe_probe
}
read_sdc $::env(KW_HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "handoff: $view read"

# Probe a few ports of each interface against the ideal clock edge at the block's pin
set probes {
  src_in_valid clk src_in_data[0] clk src_in_data[255] clk src_out_ready clk
  src_in_ready clk src_out_valid clk src_out_data[0] clk src_out_data[255] clk
  xbar_tx_credit clk xbar_rx_valid clk xbar_rx_data[0] clk xbar_rx_tag[4] clk
  xbar_tx_valid clk xbar_tx_data[0] clk xbar_tx_tag[4] clk xbar_rx_credit clk
  irq clk pmu_cmb_req clk
  apb_psel pclk apb_pwdata[0] pclk apb_pready pclk apb_prdata[0] pclk
}
foreach {name clock} $probes {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Report the worst setup and hold slack through each port, and at an output the data arrival of each
# The arrival at an output is the clock-to-output seen from the ideal edge at the clk pin.
set report [open $::env(KW_HANDOFF_REPORT) w]
foreach {name clock} $probes {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set line "port $name [get_property $port direction]"
  set arrivals ""
  foreach check {max min} {
    set worst ""
    set arrival ""
    foreach path [find_timing_paths $side $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set arrival [expr {[$path data_arrival_time] * 1e12}]
      }
    }
    append line " " [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
    if {$side eq "-from"} {
      append arrivals " -"
    } else {
      append arrivals " " [expr {$arrival eq "" ? "none" : [format %.2f $arrival]}]
    }
  }
  puts $report "$line$arrivals"
}
close $report
puts "handoff: ports probed"
