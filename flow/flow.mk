# wfq flow

FLOW_BUILD ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
FLOW_CPUS ?= 0-7
FLOW_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SKID_DEPTH ?=
export FLOW_BUILD FLOW_SDC FLOW_RTL_FILES SKID_DEPTH

FLOW_OPENROAD = env QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -threads 8 -exit
FLOW_YOSYS = taskset -c $(FLOW_CPUS) yosys
FLOW_STAMP = sh flow/lib/stamp.sh
FLOW_LOG = sh flow/lib/run.sh

FLOW_SETTINGS = flow/wfq/setup.tcl flow/lib/kit.tcl
FLOW_SDC_FILES = ahb clocks crossing egress electrical flow func ingress reset scan shift test
FLOW_TIMING = $(FLOW_SDC_FILES:%=constraints/%.sdc) flow/lib/longlife.tcl flow/wfq/longlife_grade.tcl \
  flow/lib/open.tcl flow/lib/timing.tcl
FLOW_FLOORPLAN = flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/wfq/floorplan.tcl flow/wfq/pins.tcl flow/wfq/pdn.tcl
FLOW_PLACE = flow/lib/place.tcl flow/lib/global_checks.tcl flow/lib/scan_stitch.tcl flow/lib/clocks.tcl
FLOW_BACKEND = flow/wfq/backend.tcl flow/wfq/clock.tcl $(FLOW_SETTINGS)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-trunks flow-route flow-eco flow-final flow-ci check-floorplan test-check-floorplan test-global-checks test-longlife flow-force

flow-synth: $(FLOW_BUILD)/synth.v
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-place: $(FLOW_BUILD)/place.odb
flow-cts: $(FLOW_BUILD)/cts.odb
flow-grt: $(FLOW_BUILD)/grt.odb
flow-trunks: $(FLOW_BUILD)/trunks.odb
flow-route: $(FLOW_BUILD)/route.odb
flow-eco: $(FLOW_BUILD)/eco.odb
flow-final: $(FLOW_BUILD)/final.odb
flow-ci: $(FLOW_BUILD)/global.odb

$(FLOW_BUILD):
	mkdir -p $@

# Synthesis
$(FLOW_BUILD)/synth.stamp: flow-force | $(FLOW_BUILD)
	@$(FLOW_STAMP) $@ -s "SKID_DEPTH=$(SKID_DEPTH)" $(FLOW_RTL_FILES) flow/lib/synth.tcl $(FLOW_SETTINGS)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	@$(FLOW_LOG) synthesis $(FLOW_BUILD)/synth.log $(FLOW_YOSYS) -c flow/lib/synth.tcl
	@grep -m1 -E '^ +[0-9]+ +[-0-9.E+]+ +cells$$' $(FLOW_BUILD)/synth_stat.txt | awk '{print "synthesis: " $$1 " cells"}'

# Floorplan, pins and power grid
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/synth.v $(FLOW_FLOORPLAN) $(FLOW_TIMING) $(FLOW_SETTINGS)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/floorplan.stamp
	@$(FLOW_LOG) floorplan $(FLOW_BUILD)/floorplan.log $(FLOW_OPENROAD) flow/lib/floorplan.tcl
	@grep '^floorplan: cells\|^floorplan: .*narrow' $(FLOW_BUILD)/floorplan.log

# Placement, and the CI variant that stops after global placement
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/floorplan.odb $(FLOW_PLACE) $(FLOW_TIMING) $(FLOW_SETTINGS)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.stamp
	@$(FLOW_LOG) placement $(FLOW_BUILD)/place.log $(FLOW_OPENROAD) flow/lib/place.tcl
	@cat $(FLOW_BUILD)/reports/place_summary.txt

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.stamp
	@FLOW_STOP=global $(FLOW_LOG) "global placement" $(FLOW_BUILD)/global.log $(FLOW_OPENROAD) flow/lib/place.tcl
	@tail -1 $(FLOW_BUILD)/global.log

# Clock tree, with setup and hold repair
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.odb flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/place.odb flow/lib/cts.tcl flow/lib/leaf_reach.tcl flow/lib/hold_recovery.tcl flow/lib/clocks.tcl flow/lib/clock_slews.tcl flow/lib/trunk_spacing.tcl flow/lib/scan_stitch.tcl flow/lib/post_place.tcl $(FLOW_TIMING) $(FLOW_BACKEND)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.stamp
	@$(FLOW_LOG) "clock tree" $(FLOW_BUILD)/cts.log $(FLOW_OPENROAD) flow/lib/cts.tcl
	@cat $(FLOW_BUILD)/reports/cts_summary.txt

# Global routing, which stops on overflow
$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/cts.odb flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/cts.odb flow/lib/grt.tcl flow/lib/leaf_reach.tcl flow/lib/hold_recovery.tcl flow/lib/clocks.tcl flow/lib/clock_slews.tcl flow/lib/trunk_spacing.tcl flow/lib/post_place.tcl $(FLOW_TIMING) $(FLOW_BACKEND)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt.stamp
	@$(FLOW_LOG) "global routing" $(FLOW_BUILD)/grt.log $(FLOW_OPENROAD) flow/lib/grt.tcl
	@cat $(FLOW_BUILD)/reports/grt_summary.txt

# Detailed routing of the clock trunks, alone
$(FLOW_BUILD)/trunks.stamp: $(FLOW_BUILD)/grt.odb flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/grt.odb flow/lib/drt_trunks.tcl flow/lib/drt_trunks_round.tcl flow/lib/trunks.tcl \
	  flow/lib/trunk_rounds.sh flow/lib/clocks.tcl flow/wfq/trunks.tcl flow/wfq/longlife_grade.tcl $(FLOW_BACKEND)

# The first routing, then repair rounds, each in a session of its own
$(FLOW_BUILD)/trunks.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/trunks.stamp
	@rm -f $(FLOW_BUILD)/trunks_*.odb $(FLOW_BUILD)/trunks_*.log $(FLOW_BUILD)/trunks_*.batch $(FLOW_BUILD)/trunks_*.companions
	@$(FLOW_LOG) "trunk routing" $(FLOW_BUILD)/trunks.log $(FLOW_OPENROAD) flow/lib/drt_trunks.tcl
	@grep '^drt_trunks:' $(FLOW_BUILD)/trunks.log
	@sh flow/lib/trunk_rounds.sh $(FLOW_BUILD) $(FLOW_OPENROAD)

# Detailed routing of the other nets
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/trunks.odb flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/trunks.odb flow/lib/drt.tcl flow/lib/clocks.tcl $(FLOW_BACKEND)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/trunks.odb $(FLOW_BUILD)/route.stamp
	@$(FLOW_LOG) "detailed routing" $(FLOW_BUILD)/route.log $(FLOW_OPENROAD) flow/lib/drt.tcl
	@grep -E 'Total wire length|Total number of vias|violations' $(FLOW_BUILD)/route.log | tail -3

# Timing repair on the routed database
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.odb flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/route.odb flow/lib/eco_open.tcl flow/lib/eco_timing.tcl flow/lib/eco.tcl \
	  flow/wfq/eco.tcl flow/lib/post_place.tcl flow/lib/clocks.tcl flow/lib/hold_recovery.tcl $(FLOW_TIMING) $(FLOW_BACKEND)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.stamp
	@$(FLOW_LOG) "routed timing" $(FLOW_BUILD)/eco_timing.log $(FLOW_OPENROAD) flow/lib/eco_timing.tcl
	@cat $(FLOW_BUILD)/reports/route_summary.txt
	@$(FLOW_LOG) "routed repair" $(FLOW_BUILD)/eco.log $(FLOW_OPENROAD) flow/lib/eco.tcl
	@cat $(FLOW_BUILD)/reports/eco_summary.txt

# Filler, final database, DEF and netlist
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.odb flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/eco.odb flow/lib/final.tcl $(FLOW_BACKEND)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/final.stamp
	@$(FLOW_LOG) "final" $(FLOW_BUILD)/final.log $(FLOW_OPENROAD) flow/lib/final.tcl
	@grep '^final:' $(FLOW_BUILD)/final.log

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# Floorplan targets on the placed design
check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-global: $(FLOW_BUILD)/global.odb
	env CHECK_DB=global.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

test-check-floorplan: $(FLOW_BUILD)/global.odb
	@sh flow/lib/expect_failure.sh "the specification wants east" \
	  env CHECK_DB=global.odb CHECK_SETTINGS=tests/cases/floorplan_wrong_side.tcl $(FLOW_OPENROAD) scripts/check_floorplan.tcl
	@sh flow/lib/expect_failure.sh "1 of 16 chains broken" \
	  env CHECK_DB=global.odb CHECK_EDIT=tests/cases/scan_chain_broken.tcl $(FLOW_OPENROAD) scripts/check_floorplan.tcl
	@sh flow/lib/expect_failure.sh "too close to the west edge" \
	  env CHECK_DB=global.odb CHECK_EDIT=tests/cases/floorplan_macro_west.tcl $(FLOW_OPENROAD) scripts/check_floorplan.tcl
	@sh flow/lib/expect_failure.sh "at most 1 apart" \
	  env CHECK_DB=global.odb CHECK_EDIT=tests/cases/scan_chain_unbalanced.tcl $(FLOW_OPENROAD) scripts/check_floorplan.tcl

test-global-checks: $(FLOW_BUILD)/global.odb
	@sh flow/lib/expect_failure.sh "while reading the constraints" \
	  env FLOW_SDC=tests/cases/unmatched.sdc FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/lib/recheck_global.tcl

# Long-life setup script: passes on the grade, stops on each looser input
test-longlife:
	@$(FLOW_OPENROAD) tests/cases/longlife_probe.tcl > /dev/null && echo "longlife: grade accepted"
	@for grade in tests/cases/longlife_loose_*.tcl; do \
	  sh flow/lib/expect_failure.sh "looser than the kit" \
	    env LONGLIFE_GRADE=$$grade $(FLOW_OPENROAD) tests/cases/longlife_probe.tcl || exit 1; \
	done
