# Replica subtractor build

DESIGN := replica_subtractor
FLOW_DIR ?= build/flow
RTL_LIST ?= rtl/files.f
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SIGNOFF := signoff/$(DESIGN).toml

include tools/tools.mk

SYNTH_DIR := $(FLOW_DIR)/1_synth
NETLIST := $(SYNTH_DIR)/synth.v
RTL_SOURCES = $(shell grep -v -e '^\s*$$' -e '^\s*[#/+-]' $(RTL_LIST))

export FLOW_DIR NETLIST FUNC_SDC
export DESIGN_TOP := $(DESIGN)

.PHONY: all synth floorplan place cts route final eco views picture ci-flow ci-checks equiv signoff signoff-early check-floorplan clean-flow FORCE ci
all: final

# Rewrite a stage's stamp only when the sums of its inputs change, so that rebuilds follow content, not dates
stamp = @mkdir -p $(@D); sha256sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

# Synthesis
$(FLOW_DIR)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl $(FUNC_SDC) $(RTL_LIST) $(RTL_SOURCES))
$(NETLIST): $(FLOW_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(DESIGN) from $(RTL_LIST)"
	$(call synthesize,$(DESIGN),$(RTL_LIST),$(FUNC_SDC),$(SYNTH_DIR))
	@grep -h "^cells\|^area\|^worst" $(SYNTH_DIR)/results.txt
synth: $(NETLIST)

# Floorplan, power grid and scan swap
$(FLOW_DIR)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(FLOW_DIR)/synth.sum $(NETLIST) flow/libraries.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC))
$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/floorplan.sum
	@echo "floorplan: outline, macros, pins and taps"
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_1_floorplan.log)
	@echo "floorplan: power grid"
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/2_2_pdn.log)
	@echo "floorplan: scan swap"
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/2_3_scan.log)
floorplan: $(FLOW_DIR)/2_3_scan.odb

# Placement, with the scan stitch after the first global placement
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_3_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.sum flow/place.tcl flow/scan_stitch.tcl)
$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/place.sum
	@echo "place: global placement, scan stitch, repair and legalization"
	$(call layout,flow/place.tcl,$(FLOW_DIR)/3_place.log)
	@grep -h "^worst slack\|^tns" $(FLOW_DIR)/3_place.log
place: $(FLOW_DIR)/3_3_place.odb

# Clock tree
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/3_3_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.sum flow/cts.tcl)
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sum
	@echo "cts: clock trees and timing repair"
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)
	@grep -h "^worst slack\|^tns" $(FLOW_DIR)/4_cts.log
cts: $(FLOW_DIR)/4_cts.odb

# Routing
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.sum flow/route.tcl)
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sum
	@echo "route: global route, antennas, detailed route and fill"
	$(call layout,flow/route.tcl,$(FLOW_DIR)/5_route.log)
route: $(FLOW_DIR)/5_route.odb

# Final database, netlist, parasitics and GDS
$(FLOW_DIR)/final.sum: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.sum flow/final.tcl flow/stream_gds.py)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sum
	@echo "final: database, netlist and parasitics"
	$(call layout,flow/final.tcl,$(FLOW_DIR)/6_final.log)
	@echo "final: GDS"
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$(FLOW_DIR)/6_final.gds > $(FLOW_DIR)/6_gds.log 2>&1
final: $(FLOW_DIR)/6_final.odb

# Scripted ECO on the routed database
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/final.sum flow/eco.tcl)
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/eco.sum
	@echo "eco: scripted changes on the routed database"
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/7_eco.log)
eco: $(FLOW_DIR)/7_eco.odb

# Abstract and timing views, one session a corner
views: $(FLOW_DIR)/6_final.odb
	@echo "views: slow corner"
	VIEW_CORNER=slow $(call layout,flow/final.tcl,$(FLOW_DIR)/6_views_slow.log)
	@echo "views: fast corner"
	VIEW_CORNER=fast $(call layout,flow/final.tcl,$(FLOW_DIR)/6_views_fast.log)

# Layout picture
picture: $(FLOW_DIR)/3_3_place.odb
	@echo "picture: $(FLOW_DIR)/layout.png"
	DEF=$$(ls -t $(FLOW_DIR)/6_final.def $(FLOW_DIR)/3_3_place.def 2>/dev/null | head -1) PICTURE=$(FLOW_DIR)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/3_3_place.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

# CI path: synthesis to placement, with its checks
ci-flow: $(FLOW_DIR)/3_3_place.odb
	$(call check_log,$(FLOW_DIR)/3_place.log)
	@echo "ci-flow: unconstrained endpoints"
	@if [ -s $(FLOW_DIR)/3_unconstrained.txt ]; then cat $(FLOW_DIR)/3_unconstrained.txt; echo "ci-flow: FAIL"; exit 1; fi
	@echo "ci-flow: none"
	$(MAKE) --no-print-directory check-floorplan
	@echo "ci-flow: PASS"

# Early sign-off on the placed DEF
signoff-early: $(FLOW_DIR)/3_3_place.odb
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/3_3_place.def

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/3_3_place.odb
	$(call equivalence,$(DESIGN),$(RTL_LIST),$(FLOW_DIR)/3_3_place.v,$(SYNTH_DIR),$(FLOW_DIR)/equiv)

# Full sign-off from a clean build
signoff: final views
	signoff run $(SIGNOFF)

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Continuous integration: the README's test command
CI_SIGNOFF_OUT := build/signoff/ci
ci:
	scripts/ci_steps.sh \
		"signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_OUT)" \
		"$(MAKE) --no-print-directory ci-flow" \
		"$(MAKE) --no-print-directory equiv" \
		"$(MAKE) --no-print-directory signoff-early"

# Timing report of one stage: make report-timing REPORT_STAGE=3_3_place
REPORT_STAGE ?= 3_3_place
report-timing:
	REPORT_STAGE=$(REPORT_STAGE) $(call layout,flow/report_timing.tcl,$(FLOW_DIR)/report_$(REPORT_STAGE).log)
	@grep -v '^\[' $(FLOW_DIR)/report_$(REPORT_STAGE).log | sed -n '/worst slack/,$$p'
