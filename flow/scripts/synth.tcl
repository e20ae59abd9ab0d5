# Kwango-MoE synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the combine region as its own level, so that its cells are named u_cmb/...
foreach module $::env(KW_SYNTH_KEEP) {
  select -assert-mod-count 1 "$module\$*"
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Map generic logic, with the carry chains left to ABC
synth -top $::env(DESIGN_NAME) -flatten {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Gate the clock of every register group that shares an enable
# Groups narrower than KW_CLOCK_GATE_MIN_WIDTH keep their enable multiplexers, whose area and clock load a gate
# would exceed. The test enable is tied low here and joined to scan_en by the scan swap.
# Refuse a gate for flops whose reset has priority over their enable ($_SDFFE_): clockgate would keep the reset and
# drop the enable, so the reset would act only while the gate is open (design review R4-6).
tee -q -o $::env(REPORTS_DIR)/synth_reset_first.txt select -count t:\$_SDFFE_*
set report [open $::env(REPORTS_DIR)/synth_reset_first.txt]
set reset_first [lindex [read $report] 0]
close $report
clockgate -pos $::env(KW_CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(KW_CLOCK_GATE_MIN_WIDTH)
select -assert-count $reset_first t:\$_SDFFE_*
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(KW_CLOCK_GATE_CELL)

# Map registers to flops of the first threshold voltage, with QN, which the scan swap expects
set primary_seq [lsearch -inline -all $::env(LIB_FILES) *SEQ_[lindex $::env(ASAP7_USE_VT) 0]_*]
dfflibmap -liberty [lindex $primary_seq 0] {*}$lib_dont_use_args
opt

# Map logic to the first threshold voltage alone; timing repair adds SLVT only where it is needed
setundef -zero
set flavour [dict get {RVT R LVT L SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set other_flavours {}
foreach other {R L SL} {
  if {$other ne $flavour} {
    lappend other_flavours -dont_use *_ASAP7_75t_$other
  }
}
log_cmd abc {*}$abc_args {*}$other_flavours
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# Drop dont_touch from the clamps and the region clock gate
# OpenROAD's netlist reader stops on the string "true", and a dont_touch instance refuses the supply and scan connections.
setattr -unset dont_touch

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
