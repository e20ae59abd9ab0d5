# Kwango-MoE implementation flow

NUM_CORES ?= 6
FLOW_VARIANT ?= base
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kwango_moe/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/kwango_moe/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/kwango_moe/$(FLOW_VARIANT)
# CI judges the global placement after a quick legalization
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp_legal.odb
FLOW_SDC = flow/sdc/kwango_moe_func.sdc flow/sdc/kwango_moe_func_cmb_off.sdc flow/sdc/kwango_moe_scan_shift.sdc

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

.PHONY: synth floorplan place cts route finish ci-place legalize place-repair place-report flow-checks ir-estimate eco

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-report

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Fill, final report and GDS
finish:
	$(ORFS) finish

# Run synthesis, floorplan and global placement, legalize, then hold the result to its constraints
ci-place:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory legalize
	$(MAKE) --no-print-directory flow-checks

legalize:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/legalize.tcl RUN_LOG_NAME_STEM=3_3_legalize > /dev/null
	grep "^connect_supplies\|^\[INFO DPL-03\|^legalization" $(FLOW_LOGS)/3_3_legalize.log
	grep -q "^legalization written" $(FLOW_LOGS)/3_3_legalize.log

flow-checks:
	@for sdc in $(FLOW_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks_$$mode \
	    KW_CHECK_ODB=$(PLACED_ODB) KW_CHECK_SDC=$(CURDIR)/$$sdc > /dev/null; \
	  grep "^flow check" $(FLOW_LOGS)/flow_checks_$$mode.log; \
	  grep -q "^flow checks passed" $(FLOW_LOGS)/flow_checks_$$mode.log || exit 1; \
	done

# Estimate the static IR drop on the floorplan's grid with the synthesized netlist's load
ir-estimate:
	mkdir -p $(FLOW_WORK)/power
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_floorplan_def \
	  KW_DEF_ODB=$(FLOW_RESULTS)/2_floorplan.odb KW_DEF_OUT=$(FLOW_WORK)/power/2_floorplan.def > /dev/null
	python3 scripts/ir_estimate.py --def $(FLOW_WORK)/power/2_floorplan.def --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --map-dir $(FLOW_WORK)/power/maps

# Repair setup and hold on the placed database, then report its timing
# The clock tree stage starts from the unrepaired placement and repairs with the tree built.
place-repair:
	$(ORFS) do-3_6_place_repair_timing
	mkdir -p $(FLOW_REPORTS)/repaired
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_report_repaired \
	  KW_REPORT_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb KW_REPORT_SDC=$(CURDIR)/flow/sdc/kwango_moe_func.sdc \
	  REPORTS_DIR=$(FLOW_REPORTS)/repaired
	grep -q "^timing report written" $(FLOW_LOGS)/timing_report_repaired.log

# Report placed timing at the slow corner
place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_report \
	  KW_REPORT_ODB=$(FLOW_RESULTS)/3_place.odb KW_REPORT_SDC=$(CURDIR)/flow/sdc/kwango_moe_func.sdc
	grep -q "^timing report written" $(FLOW_LOGS)/timing_report.log

# Run one ORFS step or target, for example make flow-2_3_floorplan_tapcell
flow-%:
	$(ORFS) $*

# ECO on a routed database, as its own flow variant: make eco FLOW_VARIANT=eco ECO_FROM=base
# Repairs timing and electrical misses with the parasitics of the last whole sign-off run of ECO_FROM, routes only
# the changed nets, then writes the stock final report and GDS of the variant. Repair runs one pass a timing mode:
# the flow's constraints first (slew, capacitance, setup and hold), then hold in each of sign-off's modes.
# A detailed route that stops on DRT-1231 lists the nets to route as well, and the route runs once more from the
# repaired database; ECO_STEP=route does the same by hand, and ECO_STEP=passes runs the repair passes alone.
ECO_FROM ?= base
ECO_SIGNOFF ?= build/signoff/kwango_moe
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_ROUTE_END_ITER ?= 12
ECO_STEP ?= repair
# Passes as name:constraints:full repair, in order
ECO_PASSES ?= flow:$(ECO_FLOW_SDC):1 func_cmb_off:$(ECO_SDC_DIR)/kwango_moe_func_cmb_off.sdc:0 \
  scan_shift:$(ECO_SDC_DIR)/kwango_moe_scan_shift.sdc:0 func:$(ECO_SDC_DIR)/kwango_moe_func.sdc:0
ECO_FLOW_SDC = $(CURDIR)/flow/sdc/kwango_moe_flow.sdc
ECO_SDC_DIR = $(CURDIR)/flow/sdc
ECO_SOURCE = $(FLOW_WORK)/results/asap7/kwango_moe/$(ECO_FROM)
eco:
	@test "$(FLOW_VARIANT)" != "$(ECO_FROM)" || { echo "eco: FLOW_VARIANT must differ from ECO_FROM"; exit 1; }
	@test "$(ECO_STEP)" = repair || test "$(ECO_STEP)" = route || test "$(ECO_STEP)" = passes || \
	  { echo "eco: ECO_STEP is repair, passes or route"; exit 1; }
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	if [ "$(ECO_STEP)" != route ]; then \
	  rm -f $(FLOW_RESULTS)/6_0_eco_reroute.txt $(FLOW_RESULTS)/6_0_eco_changed.txt $(FLOW_RESULTS)/6_0_eco_*.odb && \
	  cp $(ECO_SOURCE)/6_final.odb $(FLOW_RESULTS)/eco_in.odb && \
	  cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_2_yosys.sdc $(ECO_SOURCE)/2_floorplan.odb $(FLOW_RESULTS)/ && \
	  from=eco_in && \
	  for pass in $(ECO_PASSES); do \
	    name=$${pass%%:*}; rest=$${pass#*:}; sdc=$${rest%:*}; full=$${rest##*:}; \
	    test -f $$sdc || { echo "eco: no constraints $$sdc"; exit 1; }; \
	    /usr/bin/time -v -o $(FLOW_LOGS)/6_0_eco_$$name.time $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_$$name KW_ECO_IN=$$from KW_ECO_OUT=6_0_eco_$$name KW_ECO_SDC=$$sdc \
	      KW_ECO_FULL=$$full KW_ECO_SPEF_SLOW=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef \
	      KW_ECO_SPEF_FAST=$(abspath $(ECO_SIGNOFF))/parasitics/FF.spef KW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	      KW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) KW_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	      KW_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) > /dev/null; \
	    grep "^eco: \|^\[ERROR\|^Error" $(FLOW_LOGS)/6_0_eco_$$name.log; \
	    grep "Elapsed (wall\|Maximum resident" $(FLOW_LOGS)/6_0_eco_$$name.time; \
	    grep -q "^eco: repaired database written" $(FLOW_LOGS)/6_0_eco_$$name.log || exit 1; \
	    from=6_0_eco_$$name; \
	  done && \
	  cp $(FLOW_RESULTS)/$$from.odb $(FLOW_RESULTS)/6_0_eco.odb && \
	  cp $(FLOW_RESULTS)/6_0_eco_flow.sdc $(FLOW_RESULTS)/6_0_eco.sdc; \
	fi
	test "$(ECO_STEP)" != passes || exit 0; \
	for attempt in 1 2; do \
	  /usr/bin/time -v -o $(FLOW_LOGS)/6_0_eco_route.time $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route KW_ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) > /dev/null; \
	  grep "^eco route: \|^\[ERROR\|^Error" $(FLOW_LOGS)/6_0_eco_route.log; \
	  grep "Elapsed (wall\|Maximum resident" $(FLOW_LOGS)/6_0_eco_route.time; \
	  grep -q "^eco route: written" $(FLOW_LOGS)/6_0_eco_route.log && break; \
	  grep -q "FLW-0945" $(FLOW_LOGS)/6_0_eco_route.log && test $$attempt = 1 || exit 1; \
	  echo "eco: detailed route stopped on DRT-1231, routing once more with the listed nets"; \
	done && \
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc && \
	$(ORFS) do-6_report && \
	$(ORFS) do-gds
