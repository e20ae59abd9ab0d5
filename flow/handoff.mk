# Kwango-MoE hand-off views

# Run and folders
HANDOFF_OUT ?= build/handoff
SIGNOFF_OUT ?= build/signoff/kwango_moe
HANDOFF_RUN ?= $(FLOW_VARIANT)
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_CHECKS = $(HANDOFF_WORK)/check
HANDOFF_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS = $(FLOW_RESULTS)/6_final.gds

# Modes, corners and supply
HANDOFF_MODES = func func_cmb_off scan_shift
# The timing models cover the functional modes. Scan shift is timed on the netlist.
HANDOFF_MODEL_MODES = func func_cmb_off
HANDOFF_CORNERS = slow fast
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))
# Sign-off names its parasitics by the Liberty corner
handoff_tag = $(if $(filter slow,$(1)),SS,FF)
# Sign-off's power, on which the drop maps rest, is at the typical corner
HANDOFF_VOLTS = 0.70

# Tools, one thread a session, with the logs in the hand-off folder rather than the flow variant's
HANDOFF_ORFS = $(ORFS) NUM_CORES=1 LOG_DIR=$(abspath $(HANDOFF_WORK))/logs
HANDOFF_STA = sta -no_splash -threads 1 -exit

# Liberty files of one corner as the flow reads them, the sequential cells from their run-time copies:
# $(call handoff_libs,slow)
handoff_kit_libs = $(shell $(ORFS) print-$(if $(filter slow,$(1)),SLOW,FAST)_LIB_FILES | sed 's/^[A-Z_]*: //')
handoff_libs = $(foreach lib,$(call handoff_kit_libs,$(1)),\
  $(if $(findstring _SEQ_,$(lib)),$(abspath $(HANDOFF_WORK))/liberty/$(notdir $(lib)),$(lib)))
HANDOFF_KIT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SEQ_LIBS = $(patsubst $(HANDOFF_KIT_NLDM)/%,$(HANDOFF_WORK)/liberty/%,\
  $(wildcard $(HANDOFF_KIT_NLDM)/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_*.lib))

# Views and read-back reports
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_OUT)/kwango_moe_$(mode)_$(corner).sdc))
HANDOFF_MODEL_SDCS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/kwango_moe_$(mode)_$(corner)_model.sdc))
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_OUT)/kwango_moe_$(mode)_$(corner).lib))
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/kwango_moe_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_OUT)/kwango_moe.gds $(HANDOFF_OUT)/kwango_moe.lef $(HANDOFF_OUT)/kwango_moe.v \
  $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_OUT)/kwango_moe.upf $(HANDOFF_OUT)/bump_map.csv \
  $(HANDOFF_OUT)/ir/ir_drop.png
HANDOFF_READBACK = $(HANDOFF_CHECKS)/gds.txt $(HANDOFF_CHECKS)/views.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_$(mode)_$(corner).txt)) \
  $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_CHECKS)/arcs_block_$(mode)_$(corner).txt $(HANDOFF_CHECKS)/arcs_model_$(mode)_$(corner).txt)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/scan_enable_$(corner).txt)

.PHONY: handoff handoff-views handoff-check
# Keep the models' constraints, which the timing models were written from
.SECONDARY: $(HANDOFF_MODEL_SDCS)

handoff: handoff-check

handoff-views: $(HANDOFF_VIEWS)

# Read every view back with the tool that uses it, and compare the timing with sign-off's
handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	$(PYTHON) scripts/handoff_check.py --out $(HANDOFF_OUT) --signoff $(SIGNOFF_OUT) --run $(HANDOFF_RUN) \
	  --modes $(HANDOFF_MODES) --model-modes $(HANDOFF_MODEL_MODES) --corners $(HANDOFF_CORNERS) \
	  --region-off-modes func_cmb_off

# Check that the sign-off output judged this very database, whose parasitics and power it lends
$(HANDOFF_WORK)/signoff_match.txt: $(HANDOFF_ODB) $(HANDOFF_GDS) $(SIGNOFF_OUT)/report.json
	mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_CHECKS)
	$(PYTHON) scripts/handoff_prepare.py signoff-match --odb $(HANDOFF_ODB) --gds $(HANDOFF_GDS) \
	  --signoff $(SIGNOFF_OUT) --out $@

# Drop the enable condition from the clock gate's arcs in a run-time copy of the sequential cells
# The kit's ICG makes its clock arc conditional on ENA or SE. With scan_en held at 1, OpenSTA then passes no edge
# through the gate and leaves the whole region untimed in scan shift, where sign-off times it.
$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_KIT_NLDM)/%.lib
	mkdir -p $(dir $@)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@

$(HANDOFF_OUT)/kwango_moe.gds: $(HANDOFF_GDS) $(HANDOFF_WORK)/signoff_match.txt
	cp $< $@

# Abstract and netlist with supplies
$(HANDOFF_OUT)/kwango_moe.lef $(HANDOFF_OUT)/kwango_moe.v &: $(HANDOFF_ODB) $(HANDOFF_WORK)/signoff_match.txt
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  KW_HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) KW_HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) > /dev/null
	grep "^handoff: \|^connect_supplies: PASS" $(HANDOFF_WORK)/logs/handoff_abstract.log
	grep -q "^handoff: netlist written" $(HANDOFF_WORK)/logs/handoff_abstract.log || \
	  { rm -f $(HANDOFF_OUT)/kwango_moe.lef $(HANDOFF_OUT)/kwango_moe.v; exit 1; }

# Parasitics: sign-off's own extraction of each corner, which its timing read
$(HANDOFF_OUT)/kwango_moe_%.spef: $(HANDOFF_WORK)/signoff_match.txt
	cp $(SIGNOFF_OUT)/parasitics/$(call handoff_tag,$*).spef $@

# Constraints of each mode and corner, resolved against the built tree in a session of the corner alone
# Sign-off times each corner in a session of its own, in which the port budgets' reference register is the one
# nearest that corner's mean clock arrival. The register differs between corners, and an SDC names one per port.
$(HANDOFF_OUT)/kwango_moe_%.sdc: $(foreach mode,$(HANDOFF_MODES),flow/sdc/kwango_moe_$(mode).sdc) $(HANDOFF_SPEFS) \
  $(HANDOFF_SEQ_LIBS)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  KW_HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" KW_HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	  KW_HANDOFF_SDC=$(CURDIR)/flow/sdc/kwango_moe_$(call handoff_mode,$*).sdc \
	  KW_HANDOFF_MODE=$(call handoff_mode,$*) KW_HANDOFF_CORNER=$(call handoff_corner,$*) \
	  KW_HANDOFF_SPEF=$(abspath $(HANDOFF_OUT))/kwango_moe_$(call handoff_corner,$*).spef \
	  KW_HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) KW_HANDOFF_RUN=$(HANDOFF_RUN) > /dev/null
	grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_sdc_$*.log
	grep -q "^handoff: constraints written" $(HANDOFF_WORK)/logs/handoff_sdc_$*.log || { rm -f $@; exit 1; }

$(HANDOFF_WORK)/kwango_moe_%_model.sdc: $(HANDOFF_OUT)/kwango_moe_%.sdc
	$(PYTHON) scripts/handoff_prepare.py model-sdc --sdc $< --model $@ --probe $(HANDOFF_WORK)/kwango_moe_$*_probe.sdc

# Timing model of each functional mode and corner, each in a session of its own
$(HANDOFF_OUT)/kwango_moe_%.lib: $(HANDOFF_WORK)/kwango_moe_%_model.sdc $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_$* \
	  KW_HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
	  KW_HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) KW_HANDOFF_MODE=$(call handoff_mode,$*) \
	  KW_HANDOFF_CORNER=$(call handoff_corner,$*) \
	  KW_HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/kwango_moe_$*_model.sdc \
	  KW_HANDOFF_SPEF=$(abspath $(HANDOFF_OUT))/kwango_moe_$(call handoff_corner,$*).spef \
	  KW_HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) > /dev/null
	grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_liberty_$*.log
	grep -q "^handoff: timing model written" $(HANDOFF_WORK)/logs/handoff_liberty_$*.log || { rm -f $@; exit 1; }

$(HANDOFF_OUT)/kwango_moe.upf: flow/upf/kwango_moe.upf
	cp $< $@

$(HANDOFF_OUT)/bump_map.csv: flow/bumps/bump_map.csv
	cp $< $@

# Static IR maps at peak load: sign-off's maps where it wrote them, the own analysis from the bumps for the rest
$(HANDOFF_OUT)/ir/ir_drop.png: $(HANDOFF_WORK)/signoff_match.txt $(HANDOFF_OUT)/kwango_moe.lef flow/bumps/bump_map.csv \
  $(SIGNOFF_CONFIG)
	mkdir -p $(HANDOFF_WORK)/ir $(HANDOFF_OUT)/ir
	$(PYTHON) scripts/handoff_ir.py inputs --bumps flow/bumps/bump_map.csv --config $(SIGNOFF_CONFIG) \
	  --instances $(SIGNOFF_OUT)/power/instances.tsv --volts $(HANDOFF_VOLTS) --out $(HANDOFF_WORK)/ir
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_grid.tcl RUN_LOG_NAME_STEM=handoff_grid \
	  KW_HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) KW_HANDOFF_IR_WORK=$(abspath $(HANDOFF_WORK))/ir > /dev/null
	grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_grid.log
	grep -q "^handoff: grid checked" $(HANDOFF_WORK)/logs/handoff_grid.log
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_ir.tcl RUN_LOG_NAME_STEM=handoff_ir \
	  KW_HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) KW_HANDOFF_IR_WORK=$(abspath $(HANDOFF_WORK))/ir \
	  KW_HANDOFF_VOLTS=$(HANDOFF_VOLTS) > /dev/null
	grep "^handoff: \|^Worstcase IR drop\|^Percentage drop\|^Net  " $(HANDOFF_WORK)/logs/handoff_ir.log
	grep -q "^handoff: drop solved" $(HANDOFF_WORK)/logs/handoff_ir.log
	$(PYTHON) scripts/handoff_ir.py maps --bumps flow/bumps/bump_map.csv --lef $(HANDOFF_OUT)/kwango_moe.lef \
	  --analysis $(HANDOFF_WORK)/ir --signoff $(SIGNOFF_OUT)/ir --volts $(HANDOFF_VOLTS) --run $(HANDOFF_RUN) \
	  --out $(HANDOFF_OUT)/ir

# Read the GDS in KLayout (klayout's Python module)
$(HANDOFF_CHECKS)/gds.txt: $(HANDOFF_OUT)/kwango_moe.gds
	$(PYTHON_EXE) scripts/handoff_prepare.py gds-read --gds $< --out $@.part
	mv $@.part $@

# Read the abstract and the timing models in OpenROAD
$(HANDOFF_CHECKS)/views.txt: $(HANDOFF_OUT)/kwango_moe.lef $(HANDOFF_LIBS)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_read_views.tcl RUN_LOG_NAME_STEM=handoff_read_views \
	  KW_HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) KW_HANDOFF_REPORT=$(abspath $@).part > /dev/null
	grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_read_views.log
	grep -q "^handoff: views read back" $(HANDOFF_WORK)/logs/handoff_read_views.log
	mv $@.part $@

# Time the netlist in OpenSTA with each mode's constraints and each corner's parasitics
$(HANDOFF_CHECKS)/timing_%.txt: $(HANDOFF_OUT)/kwango_moe.v $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS)
	KW_HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" KW_HANDOFF_OUT=$(HANDOFF_OUT) \
	  KW_HANDOFF_MODE=$(call handoff_mode,$*) KW_HANDOFF_CORNER=$(call handoff_corner,$*) \
	  KW_HANDOFF_REPORT=$@.part KW_HANDOFF_PATHS=$(HANDOFF_CHECKS)/paths_$*.txt \
	  $(HANDOFF_STA) flow/scripts/handoff_timing.tcl > $(HANDOFF_WORK)/logs/handoff_timing_$*.log 2>&1; \
	  grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_timing_$*.log; \
	  grep -q "^handoff: timing read back" $(HANDOFF_WORK)/logs/handoff_timing_$*.log
	mv $@.part $@

# Probe the ports of the flat block and of its timing model under the same constraints
$(HANDOFF_CHECKS)/arcs_block_%.txt: $(HANDOFF_OUT)/kwango_moe.v $(HANDOFF_WORK)/kwango_moe_%_model.sdc $(HANDOFF_SPEFS) \
  $(HANDOFF_SEQ_LIBS)
	KW_HANDOFF_VIEW=block KW_HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
	  KW_HANDOFF_NETLIST=$(HANDOFF_OUT)/kwango_moe.v KW_HANDOFF_SPEF=$(HANDOFF_OUT)/kwango_moe_$(call handoff_corner,$*).spef \
	  KW_HANDOFF_SDC=$(HANDOFF_WORK)/kwango_moe_$*_model.sdc KW_HANDOFF_REPORT=$@.part \
	  $(HANDOFF_STA) flow/scripts/handoff_arcs.tcl > $(HANDOFF_WORK)/logs/handoff_arcs_block_$*.log 2>&1; \
	  grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_arcs_block_$*.log; \
	  grep -q "^handoff: ports probed" $(HANDOFF_WORK)/logs/handoff_arcs_block_$*.log
	mv $@.part $@

$(HANDOFF_WORK)/kwango_moe_probe.v: $(HANDOFF_OUT)/kwango_moe.v
	$(PYTHON) scripts/handoff_prepare.py probe-netlist --netlist $< --out $@

$(HANDOFF_CHECKS)/arcs_model_%.txt: $(HANDOFF_OUT)/kwango_moe_%.lib $(HANDOFF_WORK)/kwango_moe_probe.v \
  $(HANDOFF_WORK)/kwango_moe_%_model.sdc
	KW_HANDOFF_VIEW=model KW_HANDOFF_MODEL=$< KW_HANDOFF_NETLIST=$(HANDOFF_WORK)/kwango_moe_probe.v \
	  KW_HANDOFF_SDC=$(HANDOFF_WORK)/kwango_moe_$*_probe.sdc KW_HANDOFF_REPORT=$@.part \
	  $(HANDOFF_STA) flow/scripts/handoff_arcs.tcl > $(HANDOFF_WORK)/logs/handoff_arcs_model_$*.log 2>&1; \
	  grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_arcs_model_$*.log; \
	  grep -q "^handoff: ports probed" $(HANDOFF_WORK)/logs/handoff_arcs_model_$*.log
	mv $@.part $@

# Time a change of scan_en to every test enable at each corner
$(HANDOFF_CHECKS)/scan_enable_%.txt: $(HANDOFF_OUT)/kwango_moe.v $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS)
	KW_HANDOFF_CORNER=$* KW_HANDOFF_LIBS="$(call handoff_libs,$*)" KW_HANDOFF_NETLIST=$(HANDOFF_OUT)/kwango_moe.v \
	  KW_HANDOFF_SPEF=$(HANDOFF_OUT)/kwango_moe_$*.spef KW_HANDOFF_REPORT=$@.part \
	  $(HANDOFF_STA) flow/scripts/handoff_scan_enable.tcl > $(HANDOFF_WORK)/logs/handoff_scan_enable_$*.log 2>&1; \
	  grep "^handoff: " $(HANDOFF_WORK)/logs/handoff_scan_enable_$*.log; \
	  grep -q "^handoff: scan enable timed" $(HANDOFF_WORK)/logs/handoff_scan_enable_$*.log
	mv $@.part $@
