# wfq layout checks

.PHONY: check-clock-layers test-check-clock-layers count-cells clock-layer-table hold-table

# Clock trunk layers on the final routed database
check-clock-layers: $(FLOW_BUILD)/final.odb
	env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/check_clock_layers.tcl

# The check must name both trunk nets that were moved onto M3, the one that
# also feeds a register, macro or port as well
test-check-clock-layers: $(FLOW_BUILD)/final.odb
	@rm -f $(FLOW_BUILD)/clock_trunk_on_m3.odb $(FLOW_BUILD)/clock_trunk_on_m3.net
	@env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) tests/cases/clock_trunk_on_m3.tcl
	@sh flow/lib/expect_failure.sh "VIOLATION $$(sed -n 1p $(FLOW_BUILD)/clock_trunk_on_m3.net) M3 " \
	  env CHECK_DB=$(FLOW_BUILD)/clock_trunk_on_m3.odb $(FLOW_OPENROAD) scripts/check_clock_layers.tcl
	@sh flow/lib/expect_failure.sh "VIOLATION $$(sed -n 2p $(FLOW_BUILD)/clock_trunk_on_m3.net) M3 " \
	  env CHECK_DB=$(FLOW_BUILD)/clock_trunk_on_m3.odb $(FLOW_OPENROAD) scripts/check_clock_layers.tcl

# Placed standard cells by origin on the final routed database
count-cells: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/synth.v
	env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/count_cells.tcl

# Table of the trunk nets that leave the trunk layers, for diagnosis
clock-layer-table: $(FLOW_BUILD)/final.odb
	env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/clock_layer_table.tcl

# Clock tree with hold repair held back, for the hold table
$(FLOW_BUILD)/cts_prehold.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.stamp
	@FLOW_STOP=prehold $(FLOW_LOG) "clock tree without hold repair" $(FLOW_BUILD)/cts_prehold.log $(FLOW_OPENROAD) flow/lib/cts.tcl

# Table of the hold repair's work: the misses it starts from, by class, and
# the sign-off slack of the paths it delayed
HOLD_SPEF ?= build/signoff/wfq/parasitics/FF.spef
hold-table: $(FLOW_BUILD)/cts_prehold.odb $(FLOW_BUILD)/final.odb
	env HOLD_PART=flow HOLD_DB=$(FLOW_BUILD)/cts_prehold.odb $(FLOW_OPENROAD) scripts/hold_table.tcl
	for mode in func shift; do \
	  env HOLD_PART=routed HOLD_DB=$(FLOW_BUILD)/final.odb HOLD_SPEF=$(HOLD_SPEF) HOLD_MODE=$$mode \
	    $(FLOW_OPENROAD) scripts/hold_table.tcl || exit 1; \
	done
