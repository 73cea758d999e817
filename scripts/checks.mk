# wfq layout checks

.PHONY: check-clock-layers test-check-clock-layers count-cells clock-layer-table

# Clock trunk layers on the final routed database
check-clock-layers: $(FLOW_BUILD)/final.odb
	env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/check_clock_layers.tcl

# The check must name the trunk net that was moved onto M3
test-check-clock-layers: $(FLOW_BUILD)/final.odb
	@rm -f $(FLOW_BUILD)/clock_trunk_on_m3.odb $(FLOW_BUILD)/clock_trunk_on_m3.net
	@env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) tests/cases/clock_trunk_on_m3.tcl
	@sh flow/lib/expect_failure.sh "VIOLATION $$(cat $(FLOW_BUILD)/clock_trunk_on_m3.net) M3 " \
	  env CHECK_DB=$(FLOW_BUILD)/clock_trunk_on_m3.odb $(FLOW_OPENROAD) scripts/check_clock_layers.tcl

# Placed standard cells by origin on the final routed database
count-cells: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/synth.v
	env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/count_cells.tcl

# Table of the trunk nets that leave the trunk layers, for diagnosis
clock-layer-table: $(FLOW_BUILD)/final.odb
	env CHECK_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) scripts/clock_layer_table.tcl
