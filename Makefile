# Replica subtractor build

DESIGN := replica_subtractor
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc

# Configuration: the standard block; the compact derivative of the same netlist at a smaller outline; the
# 1,228.8 MHz speed grade on the standard outline. Each has its own outline, layout folder and sign-off name.
# The outline gives the core clock period and names the configuration whose synthesis the layout takes.
CONFIG ?= standard
CONFIGS := standard compact fast
outline_file = flow/outlines/$(1).toml
flow_dir = build/flow$(if $(filter-out standard,$(1)),_$(1))
OUTLINE := $(call outline_file,$(CONFIG))
ifeq ($(wildcard $(OUTLINE)),)
$(error CONFIG=$(CONFIG) has no outline $(OUTLINE))
endif
NAME := $(DESIGN)$(if $(filter-out standard,$(CONFIG)),_$(CONFIG))
FLOW_DIR := $(call flow_dir,$(CONFIG))
SIGNOFF := signoff/$(NAME).toml
SUPPLY := signoff/$(NAME).supply.toml
outline_value = $(shell python3 scripts/outline.py get $(1) $(2))
CORE_PERIOD_PS := $(call outline_value,$(OUTLINE),period_ps)
SYNTH_CONFIG := $(call outline_value,$(OUTLINE),synthesis)
SYNTH_PERIOD_PS := $(call outline_value,$(call outline_file,$(SYNTH_CONFIG)),synthesis_period_ps)
# The RTL list and design description of the configuration; the speed grade differs in its reset values
RTL_LIST ?= $(call outline_value,$(OUTLINE),rtl)
DESIGN_JSON := $(call outline_value,$(OUTLINE),design)
BENCH_DEFINES := $(shell python3 -c "import json; print(' '.join('+define+' + name for name in json.load(open('$(DESIGN_JSON)'))['bench'].get('defines', [])))")
# The bench runs the core clock at the configuration's period, as the sign-off's power run does
BENCH_PERIOD := +period_ns=$(call outline_value,$(OUTLINE),period_ns)

include tools/tools.mk

SYNTH_BASE := $(call flow_dir,$(SYNTH_CONFIG))
SYNTH_DIR := $(SYNTH_BASE)/1_synth
NETLIST := $(SYNTH_DIR)/synth.v
RTL_SOURCES = $(shell grep -v -e '^\s*$$' -e '^\s*[#/+-]' $(RTL_LIST))

export FLOW_DIR NETLIST FUNC_SDC OUTLINE SYNTH_DIR SUPPLY CORE_PERIOD_PS
export DESIGN_TOP := $(DESIGN)

.PHONY: signoff-config supply-sources check-supply decap-cells check-decap-cells check-layout-cases all synth floorplan place cts route repair final final-picture views picture ci-flow ci-checks equiv signoff signoff-early check-floorplan clean-flow FORCE ci handoff views-check report-timing check-floorplan-case
all: final

# Rewrite a stage's stamp only when the sums of its inputs change, so that rebuilds follow content, not dates
# The optional second word is a line of settings that no file holds on its own, such as the resolved outline.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo "$(2)"; } > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

# Synthesis, at the core period of the configuration that owns it
$(SYNTH_BASE)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl $(FUNC_SDC) $(RTL_LIST) $(RTL_SOURCES),period $(SYNTH_PERIOD_PS) ps)
$(NETLIST): $(SYNTH_BASE)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(DESIGN) from $(RTL_LIST) at $(SYNTH_PERIOD_PS) ps"
	CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(call synthesize,$(DESIGN),$(RTL_LIST),$(FUNC_SDC),$(SYNTH_DIR))
	@grep -h "^cells\|^area\|^worst" $(SYNTH_DIR)/results.txt
synth: $(NETLIST)

# Floorplan, power grid and scan swap
$(FLOW_DIR)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(SYNTH_BASE)/synth.sum $(NETLIST) flow/libraries.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC) $(OUTLINE) scripts/outline.py,outline $$(python3 scripts/outline.py tcl $(OUTLINE) | sha256sum))
$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/floorplan.sum
	@echo "floorplan: $(CONFIG) outline, macros, pins and taps, at $(CORE_PERIOD_PS) ps"
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_1_floorplan.log)
	@echo "floorplan: power grid"
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/2_2_pdn.log)
	@echo "floorplan: scan swap"
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/2_3_scan.log)
floorplan: $(FLOW_DIR)/2_3_scan.odb

# Placement, with the scan stitch after the first global placement
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_3_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.sum flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl)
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
	$(call stamp,$(FLOW_DIR)/cts.sum flow/route.tcl flow/decap.tcl flow/decap_cells.toml)
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sum
	@echo "route: global route, antennas, detailed route and fill"
	$(call layout,flow/route.tcl,$(FLOW_DIR)/5_route.log)
	@grep -h "^route:" $(FLOW_DIR)/5_route.log
route: $(FLOW_DIR)/5_route.odb

# Timing repair on the routed database, on extracted parasitics
$(FLOW_DIR)/repair.sum: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.sum flow/repair.tcl)
$(FLOW_DIR)/5_3_repair.odb: $(FLOW_DIR)/repair.sum
	@echo "repair: timing repair on the routed database"
	$(call layout,flow/repair.tcl,$(FLOW_DIR)/5_3_repair.log)
	@grep -h "^repair:" $(FLOW_DIR)/5_3_repair.log
repair: $(FLOW_DIR)/5_3_repair.odb

# Final database, netlist, parasitics and GDS
$(FLOW_DIR)/final.sum: $(FLOW_DIR)/5_3_repair.odb FORCE
	$(call stamp,$(FLOW_DIR)/repair.sum flow/final.tcl flow/stream_gds.py)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sum
	@echo "final: database, netlist and parasitics"
	$(call layout,flow/final.tcl,$(FLOW_DIR)/6_final.log)
	@grep -h "^worst slack\|^tns" $(FLOW_DIR)/6_final.log
	@echo "final: GDS"
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$(FLOW_DIR)/6_final.gds > $(FLOW_DIR)/6_gds.log 2>&1
final: $(FLOW_DIR)/6_final.odb

# Abstract and timing views of a finished database folder, one session a corner
# The folder is only read, never rebuilt.
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_INPUTS := 6_final.odb 6_final.def 6_final.v 6_final.gds 6_final_slow.spef 6_final_fast.spef
view_session = @echo "views: $(1) mode of $(HANDOFF_FLOW) at the $(2) corner"; \
	VIEW_CORNER=$(2) FLOW_DIR=$(HANDOFF_FLOW) SHIFT_SDC=$(SHIFT_SDC) $(call layout,$(3),$(HANDOFF_FLOW)/6_views_$(1)_$(2).log)
views:
	@for file in $(HANDOFF_INPUTS); do test -f $(HANDOFF_FLOW)/$$file || { echo "views: $(HANDOFF_FLOW)/$$file is missing"; exit 1; }; done
	$(call view_session,func,slow,flow/final.tcl)
	$(call view_session,func,fast,flow/final.tcl)
	$(call view_session,shift,slow,flow/shift_views.tcl)
	$(call view_session,shift,fast,flow/shift_views.tcl)

# Layout picture
draw_layout = @echo "picture: $(1)/layout.png"; \
	DEF=$$(ls -t $(1)/6_final.def $(1)/3_3_place.def 2>/dev/null | head -1) PICTURE=$(1)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(1)/picture.log 2>&1
picture: $(FLOW_DIR)/3_3_place.odb
	$(call draw_layout,$(FLOW_DIR))
final-picture: $(FLOW_DIR)/6_final.odb
	$(call draw_layout,$(FLOW_DIR))

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/3_3_place.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check on deliberately broken copies of the placed design, each of which must fail
check-floorplan-case: $(FLOW_DIR)/3_3_place.odb
	@if CHECK_CASE=tests/cases/floorplan_bad_macros.tcl openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/floorplan_case.log 2>&1; \
		then echo "check floorplan case: the broken floorplan passed"; exit 1; fi
	@grep "FAIL" $(FLOW_DIR)/floorplan_case.log
	@if CHECK_CASE=tests/cases/floorplan_tall_outline.tcl openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/floorplan_outline_case.log 2>&1; \
		then echo "check floorplan case: the taller outline passed"; exit 1; fi
	@grep "FAIL" $(FLOW_DIR)/floorplan_outline_case.log
	@grep -q "FAIL  die .* ($(CONFIG) outline" $(FLOW_DIR)/floorplan_outline_case.log || { echo "check floorplan case: the taller outline failed for another reason"; exit 1; }
	@if SUPPLY=tests/cases/supply_off_straps.toml openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/floorplan_supply_case.log 2>&1; \
		then echo "check floorplan case: supply sources off the straps passed"; exit 1; fi
	@grep "FAIL" $(FLOW_DIR)/floorplan_supply_case.log
	@grep -q "is on no VDD strap" $(FLOW_DIR)/floorplan_supply_case.log || { echo "check floorplan case: the supply sources failed for another reason"; exit 1; }
	@for case in "incomplete:spare clusters, each with every kind" "untied:every spare input tied low" \
		"gap:every row point within" "keepout:spare cells in a halo"; do \
		name=$${case%%:*}; rule=$${case#*:}; log=$(FLOW_DIR)/floorplan_spare_$$name.log; \
		if CHECK_CASE=tests/cases/floorplan_spare_$$name.tcl openroad -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; \
			then echo "check floorplan case: spare case $$name passed"; exit 1; fi; \
		grep "FAIL  .*$$rule" $$log || { echo "check floorplan case: spare case $$name failed for another reason, see $$log"; exit 1; }; \
	done
	@echo "check floorplan case: the broken floorplans, supply sources and spare clusters of the $(CONFIG) outline failed, as they must"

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

# Full sign-off from a clean build, then the own checks on the routed database
# SIGNOFF_ARGS=--record renews runs/signoff.csv. The sign-off runs four jobs, because the bench's twelve runs
# are timed together against their limit, and all of them side by side on every core read 6 s slower.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
# The configurations are signed off one after the other, never side by side, because the bench is timed.
signoff:
	@status=0; for config in $(CONFIGS); do \
		echo "signoff: $$config configuration"; \
		$(MAKE) --no-print-directory CONFIG=$$config signoff-config || status=1; \
	done; \
	exit $$status
signoff-config: final
	scripts/ci_steps.sh \
		"signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
		"$(MAKE) --no-print-directory checks"

# Supply sources of each configuration's sign-off, generated from its outline
supply-sources:
	@for config in $(CONFIGS); do python3 scripts/outline.py supply flow/outlines/$$config.toml \
		signoff/$(DESIGN)$$( [ $$config = standard ] || echo _$$config ).supply.toml || exit 1; done
check-supply:
	@for config in $(CONFIGS); do python3 scripts/outline.py check-supply flow/outlines/$$config.toml \
		signoff/$(DESIGN)$$( [ $$config = standard ] || echo _$$config ).supply.toml || exit 1; done

# Capacitance and leakage of the kit's decap cells, from its cell netlists and models in the circuit simulator
decap-cells:
	python3 scripts/decap_capacitance.py
check-decap-cells:
	python3 scripts/decap_capacitance.py --check flow/decap_cells.toml

# Own checks on the routed block
CHECKS_DIR := $(FLOW_DIR)/checks
KIT := $(FLOW_HOME)/platforms/asap7
CHECK_MACROS := fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
CHECK_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(CHECK_MACROS),$(KIT)/lef/$(macro).lef)
CHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach macro,$(CHECK_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
export CHECK_LEFS CHECK_LIBS

FINAL_DEF ?= $(FLOW_DIR)/6_final.def
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
FINAL_SPEF ?= $(FLOW_DIR)/6_final_slow.spef
# The bench's files, in the order that the design description gives them, after the bench's defines
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_TOP ?= replica_subtractor_tb
CELL_MODELS = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(CHECKS_DIR)/sim/vt_cells.v

# Run one check and keep its progress lines: $(call run_check,name,variables[,interpreter]); a layout session by default
run_check = @mkdir -p $(CHECKS_DIR); echo "check: $(1)"; \
	$(2) $(if $(3),$(3) scripts/check_$(1).tcl,$(call layout_check,scripts/check_$(1).tcl)) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^($(1): |CHECK )' $(CHECKS_DIR)/$(1).log; \
	grep -q '^CHECK ' $(CHECKS_DIR)/$(1).log || echo "CHECK $(1) FAIL: the session ended without a verdict, see $(CHECKS_DIR)/$(1).log"; \
	test $$status -eq 0

# Expect a check to fail on a bad input for the given reason: $(call expect_failure,command,log,reason)
expect_failure = @mkdir -p $(CHECKS_DIR)/cases; if $(1) > $(2) 2>&1; then echo "cases: passed on a bad input, see $(2)"; exit 1; fi; \
	grep '^CHECK ' $(2) | tail -1; grep -q '$(3)' $(2) || { echo "cases: unexpected failure, see $(2)"; exit 1; }

.PHONY: checks bench-period check-fanout check-vt-mix check-gating check-clock-tree check-power check-scan check-xcheck check-latency check-idle check-cases

checks: check-fanout check-vt-mix check-gating check-clock-tree check-power check-scan check-xcheck check-latency check-idle

# Layout checks
check-fanout: $(FINAL_DEF)
	$(call run_check,fanout,CHECK_DEF=$(FINAL_DEF))
check-vt-mix: $(FINAL_DEF)
	$(call run_check,vt_mix,CHECK_DEF=$(FINAL_DEF))
check-gating: $(FINAL_DEF)
	$(call run_check,gating,CHECK_DEF=$(FINAL_DEF))
check-clock-tree: $(FINAL_DEF) $(FINAL_SPEF)
	$(call run_check,clock_tree,CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(FUNC_SDC))

# Simulation file lists
$(CHECKS_DIR)/sim/vt_cells.v: scripts/vt_cell_models.py
	python3 scripts/vt_cell_models.py $(KIT)/verilog/stdcell $@
$(CHECKS_DIR)/sim/gates.f: $(FINAL_NETLIST) $(CHECKS_DIR)/sim/vt_cells.v
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_FILES) $(FINAL_NETLIST) $(CELL_MODELS) > $@
	cat sim/macros/files.f >> $@
# The clock gates instantiate the kit's ICG cells, the SRAM gates in LVT, so the list takes every cell model
$(CHECKS_DIR)/sim/rtl.f: $(RTL_LIST) $(CHECKS_DIR)/sim/vt_cells.v
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) | cat - $(RTL_LIST) sim/macros/files.f > $@
	printf '%s\n' $(CELL_MODELS) >> $@

# Workload windows from the RTL
$(CHECKS_DIR)/power/workload.log: $(CHECKS_DIR)/sim/rtl.f $(BENCH_FILES)
	@mkdir -p $(@D)
	cp $< $(@D)/workload.f
	printf '%s\n' $(BENCH_FILES) >> $(@D)/workload.f
	$(call simulate,$(@D)/workload.f,$(BENCH_TOP),+test=workload $(BENCH_PERIOD)) > $@ 2>&1 || { tail -5 $@; exit 1; }

# Power of both windows from the sign-off command, the full load from its whole run when there is one
# The idle window is a variant of the configuration, run after every new full-load report.
SIGNOFF_REPORT := build/signoff/$(NAME)/report.json
IDLE_REPORT := build/signoff/$(NAME)-idle/report.json
$(SIGNOFF_REPORT):
	signoff run $(SIGNOFF) --only power
$(IDLE_REPORT): $(SIGNOFF_REPORT)
	signoff run $(SIGNOFF) -D window=idle --only power --out $(@D)
check-power: $(FINAL_DEF) $(CHECKS_DIR)/power/workload.log $(SIGNOFF_REPORT) $(IDLE_REPORT)
	$(call run_check,power,CHECK_DEF=$(FINAL_DEF) CHECK_WORKLOAD_LOG=$(CHECKS_DIR)/power/workload.log \
		CHECK_FULL_REPORT=$(SIGNOFF_REPORT) CHECK_IDLE_REPORT=$(IDLE_REPORT),tclsh)

# Scan shift through every chain of the final netlist
check-scan: $(FINAL_NETLIST) $(CHECKS_DIR)/sim/vt_cells.v
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan/scan_chains.svh
	printf '%s\n' +incdir+$(CHECKS_DIR)/scan tests/scan/scan_shift_tb.sv $(FINAL_NETLIST) $(CELL_MODELS) > $(CHECKS_DIR)/scan/scan.f
	cat sim/macros/files.f >> $(CHECKS_DIR)/scan/scan.f
	-$(call simulate_gates,$(CHECKS_DIR)/scan/scan.f,scan_shift_tb,) > $(CHECKS_DIR)/scan/scan_shift.log 2>&1
	python3 scripts/check_sim_log.py scan_shift $(CHECKS_DIR)/scan/scan_shift.log

# Four-state simulation of the RTL after reset
check-xcheck: $(CHECKS_DIR)/sim/rtl.f
	@mkdir -p $(CHECKS_DIR)/xcheck
	cp $< $(CHECKS_DIR)/xcheck/xcheck.f
	echo tests/xcheck/xcheck_tb.sv >> $(CHECKS_DIR)/xcheck/xcheck.f
	-$(call simulate,$(CHECKS_DIR)/xcheck/xcheck.f,xcheck_tb,) > $(CHECKS_DIR)/xcheck/xcheck.log 2>&1
	python3 scripts/check_sim_log.py xcheck $(CHECKS_DIR)/xcheck/xcheck.log

# Workload run on the RTL and the activity of its idle window: $(call idle_activity,file list,folder)
figure_ps = $$(awk '/^FIGURE $(1) /{printf "%d", $$3 * 1000}' $(2))
idle_activity = $(call simulate,$(1),$(BENCH_TOP),+test=workload $(BENCH_PERIOD)) > $(2)/workload.log 2>&1; \
	$(call simulate,$(1),$(BENCH_TOP),+test=workload $(BENCH_PERIOD) $(call activity_window,$(BENCH_TOP).dut,$(call figure_ps,idle_start_ns,$(2)/workload.log),$(call figure_ps,idle_end_ns,$(2)/workload.log),$(2)/idle.saif)) > $(2)/idle.log 2>&1; \
	test -s $(2)/idle.saif || { tail -5 $(2)/idle.log; exit 1; }
check_idle = python3 scripts/check_idle.py $(1)/workload.log $(1)/idle.saif --scope $(BENCH_TOP)/dut

# Clock and macro enables in the idle window, on the RTL
check-idle: $(CHECKS_DIR)/sim/rtl.f $(BENCH_FILES)
	@mkdir -p $(CHECKS_DIR)/idle
	cp $< $(CHECKS_DIR)/idle/workload.f
	printf '%s\n' $(BENCH_FILES) >> $(CHECKS_DIR)/idle/workload.f
	$(call idle_activity,$(CHECKS_DIR)/idle/workload.f,$(CHECKS_DIR)/idle)
	$(call check_idle,$(CHECKS_DIR)/idle)

# The bench's runs on the RTL at the configuration's core period, as the sign-off runs them
BENCH_RUNS_DIR := $(CHECKS_DIR)/bench
bench-period: $(CHECKS_DIR)/sim/rtl.f $(BENCH_FILES)
	@mkdir -p $(BENCH_RUNS_DIR)
	cp $< $(BENCH_RUNS_DIR)/bench.f
	printf '%s\n' $(BENCH_FILES) >> $(BENCH_RUNS_DIR)/bench.f
	@python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" | while read -r words; do \
		name=$$(echo "$$words" | sed 's/+test=//; s/ +/_/g; s/=//g'); echo "bench runs: $$words $(BENCH_PERIOD)"; \
		$(call simulate,$(BENCH_RUNS_DIR)/bench.f,$(BENCH_TOP),$$words $(BENCH_PERIOD)) > $(BENCH_RUNS_DIR)/$$name.log 2>&1; \
	done
	python3 scripts/check_bench_runs.py $(patsubst +period_ns=%,%,$(BENCH_PERIOD)) $(BENCH_RUNS_DIR)/*.log

# Latency run on the final netlist
# It runs at the period of the configuration's design description, as the sign-off's bench does.
check-latency: $(CHECKS_DIR)/sim/gates.f
	@mkdir -p $(CHECKS_DIR)/latency
	-$(call simulate_gates,$(CHECKS_DIR)/sim/gates.f,$(BENCH_TOP),+test=latency) > $(CHECKS_DIR)/latency/latency.log 2>&1
	python3 scripts/check_latency.py $(CHECKS_DIR)/latency/latency.log

# Deliberate bad inputs, each of which must fail its check
CASES := $(CHECKS_DIR)/cases
case_layout = CASE_NETLIST=tests/cases/$(1).v CASE_TOP=$(2) CASE_OUTPUT=$(CASES)/$(1) $(call layout_check,tests/cases/case_layout.tcl) > $(CASES)/$(1).layout.log 2>&1
# Patch a copy of the RTL and record its idle window: $(call idle_case,patch name)
idle_case = rm -rf $(CASES)/$(1); mkdir -p $(CASES)/$(1); cp -r rtl $(CASES)/$(1)/; \
	patch -s -p1 -d $(CASES)/$(1) < tests/cases/$(1).patch; \
	sed 's|^rtl/|$(CASES)/$(1)/rtl/|' $(CHECKS_DIR)/sim/rtl.f > $(CASES)/$(1)/workload.f; \
	printf '%s\n' $(BENCH_FILES) >> $(CASES)/$(1)/workload.f; \
	$(call idle_activity,$(CASES)/$(1)/workload.f,$(CASES)/$(1))
# The layout cases are written on the die of the configuration's outline
check-layout-cases: $(CHECKS_DIR)/sim/vt_cells.v
	@mkdir -p $(CASES)
	@$(call case_layout,fanout_40_loads,fanout_case)
	$(call expect_failure,CHECK_DEF=$(CASES)/fanout_40_loads.def $(call layout_check,scripts/check_fanout.tcl),$(CASES)/fanout.log,drive more than 32 loads)
	@$(call case_layout,vt_slvt_heavy,vt_case)
	$(call expect_failure,CHECK_DEF=$(CASES)/vt_slvt_heavy.def $(call layout_check,scripts/check_vt_mix.tcl),$(CASES)/vt_mix.log,SLVT is 60.0%)
	@$(call case_layout,gating_free_running,gating_case)
	$(call expect_failure,CHECK_DEF=$(CASES)/gating_free_running.def $(call layout_check,scripts/check_gating.tcl),$(CASES)/gating.log,below 90%)
	@$(call case_layout,clock_tree_long,clock_tree_case)
	$(call expect_failure,CHECK_DEF=$(CASES)/clock_tree_long.def CHECK_SPEF=$(CASES)/clock_tree_long.spef CHECK_SDC=tests/cases/clock_tree_long.sdc CHECK_CLOCKS=clk \
		$(call layout_check,scripts/check_clock_tree.tcl),$(CASES)/clock_tree.log,insertion .* above 350 ps)
	@echo "cases: the layout cases on the $(CONFIG) outline failed their checks"
check-cases: check-layout-cases $(CHECKS_DIR)/sim/vt_cells.v $(CHECKS_DIR)/sim/rtl.f
	$(call expect_failure,CHECK_DEF=tests/cases/power_idle_busy/power_case.def CHECK_WORKLOAD_LOG=tests/cases/power_idle_busy/workload.log \
		CHECK_FULL_REPORT=tests/cases/power_idle_busy/full.json CHECK_IDLE_REPORT=tests/cases/power_idle_busy/idle.json \
		tclsh scripts/check_power.tcl,$(CASES)/power.log,above 15%)
	$(call expect_failure,python3 scripts/scan_chains.py tests/cases/scan_broken_link.v $(CASES)/scan_broken_link.svh,$(CASES)/scan_chains.log,chain 3 is broken)
	$(call expect_failure,python3 scripts/scan_chains.py tests/cases/scan_spare_on_data.v $(CASES)/scan_spare_on_data.svh,$(CASES)/scan_spare.log,spare flop spare_c000_flop_0 has D on)
	@python3 scripts/scan_chains.py tests/cases/scan_enable_cut.v $(CASES)/scan_enable_cut/scan_chains.svh > /dev/null
	@printf '%s\n' +incdir+$(CASES)/scan_enable_cut tests/scan/scan_shift_tb.sv tests/cases/scan_enable_cut.v $(CELL_MODELS) > $(CASES)/scan_enable_cut.f
	@-$(call simulate_gates,$(CASES)/scan_enable_cut.f,scan_shift_tb,) > $(CASES)/scan_enable_cut.sim.log 2>&1
	$(call expect_failure,python3 scripts/check_sim_log.py scan_shift $(CASES)/scan_enable_cut.sim.log,$(CASES)/scan_shift.log,1 of 8 chains)
	@grep -v 'rtl/reset_sync.sv' $(CHECKS_DIR)/sim/rtl.f > $(CASES)/reset_sync_unknown.f
	@printf '%s\n' tests/cases/reset_sync_unknown.sv tests/xcheck/xcheck_tb.sv >> $(CASES)/reset_sync_unknown.f
	@-$(call simulate,$(CASES)/reset_sync_unknown.f,xcheck_tb,) > $(CASES)/reset_sync_unknown.sim.log 2>&1
	$(call expect_failure,python3 scripts/check_sim_log.py xcheck $(CASES)/reset_sync_unknown.sim.log,$(CASES)/xcheck.log,X or Z after reset)
	$(call expect_failure,python3 scripts/check_latency.py tests/cases/latency_over.log,$(CASES)/latency.log,948 cycles)
	$(call expect_failure,python3 scripts/check_bench_runs.py 0.8138 tests/cases/bench_run_period.log,$(CASES)/bench_runs.log,not 0.8138)
	$(call expect_failure,python3 scripts/power_monitor.py generate tests/cases/power_monitor_no_gates.v $(CASES)/power_monitor \
		--liberty $(CHECK_LIBS),$(CASES)/power_monitor.log,has no clock gate)
	$(call expect_failure,python3 scripts/power_tables.py tests/cases/power_tables_short_row,$(CASES)/power_tables.log,line 2 has 4 fields)
	@$(call idle_case,idle_control_clock_open)
	$(call expect_failure,$(call check_idle,$(CASES)/idle_control_clock_open),$(CASES)/idle_control_clock_open.log,table and scheduler clock (control_gate/enable) high)
	@$(call idle_case,idle_received_bank_enabled)
	$(call expect_failure,$(call check_idle,$(CASES)/idle_received_bank_enabled),$(CASES)/idle_received_bank_enabled.log,received bank A (store/received_bank_a/ram/ce_in) high)
	$(call expect_failure,python3 scripts/compare_views.py slack tests/cases/views_without_wires --tolerance $(VIEWS_TOLERANCE),$(CASES)/views_slack.log,ps apart)
	$(call expect_failure,python3 scripts/compare_views.py slack tests/cases/views_shift_reset --tolerance $(VIEWS_TOLERANCE),$(CASES)/views_shift_slack.log,shift slow setup reset in: views)
	$(call expect_failure,python3 scripts/compare_views.py abstract tests/cases/views_no_ground/views_no_ground.lef \
		tests/cases/views_no_ground/views_no_ground.v,$(CASES)/views_abstract.log,no VSS pin)
	@echo "cases: every bad input failed its check"

# Activity and cycle counts of a finished database folder
# The folder is only read. A workload run on the RTL gives the full-load window, then one run of the folder's
# netlist writes the window's activity and the counts of the cycle monitor, which is bound into the bench.
POWER_DB ?= $(FLOW_DIR)
POWER_DIR ?= $(POWER_DB)/power
POWER_MONITOR := $(POWER_DIR)/monitor

.PHONY: power-activity
power-activity: $(POWER_DIR)/macro_access.tsv

$(POWER_DIR)/window.log: $(CHECKS_DIR)/sim/rtl.f $(BENCH_FILES)
	@mkdir -p $(@D)
	cp $< $(@D)/window.f
	printf '%s\n' $(BENCH_FILES) >> $(@D)/window.f
	$(call simulate,$(@D)/window.f,$(BENCH_TOP),+test=workload $(BENCH_PERIOD)) > $@ 2>&1 || { tail -5 $@; exit 1; }
	@grep '^FIGURE full_' $@

$(POWER_MONITOR)/power_monitor.sv: $(POWER_DB)/6_final.v scripts/power_monitor.py
	@mkdir -p $(@D)
	@echo "power: cycle monitor of $<"
	@python3 scripts/power_monitor.py generate $< $(@D) --liberty $(CHECK_LIBS) --bench-top $(BENCH_TOP)

$(POWER_DIR)/full.saif: $(POWER_DIR)/window.log $(POWER_MONITOR)/power_monitor.sv $(CHECKS_DIR)/sim/vt_cells.v
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_FILES) $(POWER_DB)/6_final.v $(CELL_MODELS) > $(POWER_DIR)/gates.f
	cat sim/macros/files.f >> $(POWER_DIR)/gates.f
	echo $(POWER_MONITOR)/power_monitor.sv >> $(POWER_DIR)/gates.f
	rm -f $@
	from=$(call figure_ps,full_start_ns,$<); to=$(call figure_ps,full_end_ns,$<); \
	test -n "$$from" -a -n "$$to" || { echo "power: no full-load window in $<"; exit 1; }; \
	echo "power: gate-level workload run of $(POWER_DB), activity from $$from to $$to ps"; \
	$(call simulate_gates,$(POWER_DIR)/gates.f,$(BENCH_TOP),+test=workload $(BENCH_PERIOD) +power_from_ps=$$from +power_to_ps=$$to \
		$(call activity_window,$(BENCH_TOP).dut,$$from,$$to,$@)) > $(POWER_DIR)/workload.log 2>&1; \
	grep '^power monitor:' $(POWER_DIR)/workload.log; \
	grep -q '^power monitor: window closed' $(POWER_DIR)/workload.log || { tail -5 $(POWER_DIR)/workload.log; echo "power: the run ended before the window closed"; exit 1; }; \
	! grep -i 'BENCH FAIL\|error' $(POWER_DIR)/workload.log || { echo "power: the workload run reported an error"; exit 1; }; \
	test -s $@ || { tail -5 $(POWER_DIR)/workload.log; echo "power: no activity written"; exit 1; }

$(POWER_DIR)/macro_access.tsv: $(POWER_DIR)/full.saif
	python3 scripts/power_monitor.py tables $(POWER_MONITOR)/power_monitor.json $(POWER_DIR)/workload.log $(POWER_DIR)

# Power by instance, unit, macro and clock branch of the same folder, and the timing at its SRAM pins
POWER_SIGNOFF ?= build/signoff/$(NAME)/report.json
.PHONY: power-analysis
power-analysis: $(POWER_DIR)/full.saif $(POWER_DIR)/macro_access.tsv
	@for file in 6_final.def 6_final_slow.spef; do test -f $(POWER_DB)/$$file || { echo "power: $(POWER_DB)/$$file is missing"; exit 1; }; done
	@echo "power: instances of $(POWER_DB) at SS"
	@CHECK_DEF=$(POWER_DB)/6_final.def CHECK_SPEF=$(POWER_DB)/6_final_slow.spef CHECK_SDC=$(FUNC_SDC) POWER_SAIF=$< POWER_DIR=$(POWER_DIR) \
		$(call layout_check,scripts/power_report.tcl) > $(POWER_DIR)/power_report.log 2>&1; status=$$?; \
		grep -E '^(power_report: |CHECK )' $(POWER_DIR)/power_report.log; test $$status -eq 0
	@echo "power: timing at the SRAM pins of $(POWER_DB)"
	@POWER_DB=$(POWER_DB) POWER_DIR=$(POWER_DIR) $(call layout,scripts/macro_timing.tcl,$(POWER_DIR)/macro_timing.log)
	python3 scripts/power_units.py $(POWER_DIR)
	python3 scripts/power_tables.py $(POWER_DIR) $(if $(wildcard $(POWER_SIGNOFF)),--signoff $(POWER_SIGNOFF))

# Early power folder of a stage: make stage-power STAGE=4_cts, then make power-analysis POWER_DB=build/flow/stage_4_cts
STAGE ?= 4_cts
STAGE_DIR := $(FLOW_DIR)/stage_$(STAGE)
.PHONY: stage-power
stage-power: $(FLOW_DIR)/$(STAGE).odb
	@mkdir -p $(STAGE_DIR)
	ln -sfn $(abspath $(FLOW_DIR)/$(STAGE).odb) $(STAGE_DIR)/6_final.odb
	@for corner in slow fast; do echo "stage views: $(STAGE) at the $$corner corner"; \
		VIEW_CORNER=$$corner STAGE=$(STAGE) STAGE_DIR=$(STAGE_DIR) $(call layout,flow/stage_views.tcl,$(STAGE_DIR)/stage_views_$$corner.log) || exit 1; done

# Static drop of a folder's grid at its full-load activity, after make power-analysis on the same folder
# A stage folder gives a reading before routing, and a finished folder the same reading to compare with.
DROP_DB ?= $(STAGE_DIR)
.PHONY: grid-drop
grid-drop:
	@echo "grid drop: $(DROP_DB) with the sources of $(SUPPLY)"
	@DROP_DB=$(DROP_DB) $(call layout,flow/grid_drop.tcl,$(DROP_DB)/grid_drop.log)
	@grep -h "^Net\|^Total power\|^Worstcase IR\|^Percentage" $(DROP_DB)/grid_drop.log

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Continuous integration: the README's test command
CI_SIGNOFF_OUT := build/signoff/ci
ci:
	scripts/ci_steps.sh \
		"signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_OUT)" \
		"$(MAKE) --no-print-directory ci-flow" \
		"$(MAKE) --no-print-directory equiv" \
		"$(MAKE) --no-print-directory signoff-early" \
		"$(MAKE) --no-print-directory check-floorplan-case" \
		"$(MAKE) --no-print-directory check-idle" \
		"$(MAKE) --no-print-directory check-cases" \
		"$(MAKE) --no-print-directory check-supply" \
		"$(MAKE) --no-print-directory check-decap-cells" \
		"$(MAKE) --no-print-directory CONFIG=compact ci-flow" \
		"$(MAKE) --no-print-directory CONFIG=compact equiv" \
		"$(MAKE) --no-print-directory CONFIG=compact signoff-early" \
		"$(MAKE) --no-print-directory CONFIG=compact check-floorplan-case" \
		"$(MAKE) --no-print-directory CONFIG=compact check-layout-cases" \
		"$(MAKE) --no-print-directory CONFIG=fast ci-flow" \
		"$(MAKE) --no-print-directory CONFIG=fast equiv" \
		"$(MAKE) --no-print-directory CONFIG=fast signoff-early"

# Timing report of one stage: make report-timing REPORT_STAGE=3_3_place
REPORT_STAGE ?= 3_3_place
report-timing:
	REPORT_STAGE=$(REPORT_STAGE) $(call layout,flow/report_timing.tcl,$(FLOW_DIR)/report_$(REPORT_STAGE).log)
	@grep -v '^\[' $(FLOW_DIR)/report_$(REPORT_STAGE).log | sed -n '/worst slack/,$$p'

# Worst path to each endpoint of a stage below a slack in ps, by unit and class: make endpoint-slack REPORT_STAGE=4_1_tree
ENDPOINT_SLACK_MAX ?= 50
ENDPOINTS := $(FLOW_DIR)/endpoints_$(REPORT_STAGE)
.PHONY: endpoint-slack
endpoint-slack:
	REPORT_STAGE=$(REPORT_STAGE) ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) ENDPOINT_OUTPUT=$(ENDPOINTS).tsv \
		$(call layout,flow/endpoint_slack.tcl,$(ENDPOINTS).log)
	@grep -h "^worst slack\|^tns\|^endpoint slack" $(ENDPOINTS).log
	python3 scripts/endpoint_classes.py $(ENDPOINTS).tsv --table $(ENDPOINTS).rst

# Hand-off views for chip integration
# HANDOFF_COMMIT and HANDOFF_RUN name the database in the manifest, when it was built from another checkout.
# HANDOFF_SIGNOFF is the sign-off output of that database, and the idle run lies beside it with -idle appended.
HANDOFF := build/handoff$(if $(filter-out standard,$(CONFIG)),_$(CONFIG))
HANDOFF_COMMIT ?= $(shell git describe --always --dirty)
HANDOFF_RUN ?= $(HANDOFF_COMMIT)
HANDOFF_SIGNOFF ?= build/signoff/$(NAME)
HANDOFF_REPORT ?= $(HANDOFF_SIGNOFF)/report.json
HANDOFF_IDLE_REPORT ?= $(HANDOFF_SIGNOFF)-idle/report.json
HANDOFF_POWER_LOG ?= $(HANDOFF_FLOW)/checks/power.log
handoff_sdc = @echo "handoff: $(1) constraints at the $(2) corner"; \
	VIEW_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=constraints/$(DESIGN).$(1).sdc HANDOFF_OUTPUT=$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc \
	HANDOFF_COMMIT=$(HANDOFF_COMMIT) FLOW_DIR=$(HANDOFF_FLOW) openroad -exit -no_init -threads 4 flow/handoff_sdc.tcl \
	> $(HANDOFF_FLOW)/handoff_$(1)_$(2).log 2>&1 || { tail -5 $(HANDOFF_FLOW)/handoff_$(1)_$(2).log; exit 1; }
handoff: views
	@for file in $(HANDOFF_REPORT) $(HANDOFF_IDLE_REPORT) $(HANDOFF_POWER_LOG); do \
		test -f $$file || { echo "handoff: $$file is missing, run the sign-off power runs and the power check of $(HANDOFF_FLOW) first"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FLOW)/6_final.odb $(HANDOFF)/$(DESIGN).odb
	cp $(HANDOFF_FLOW)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(HANDOFF_FLOW)/6_final.def $(HANDOFF)/$(DESIGN).def
	cp $(HANDOFF_FLOW)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(HANDOFF_FLOW)/views/$(DESIGN).lef $(foreach mode,$(DESIGN) $(DESIGN)_shift,$(foreach corner,slow fast,$(HANDOFF_FLOW)/views/$(mode)_$(corner).lib)) $(HANDOFF)/
	cp $(HANDOFF_FLOW)/6_final_slow.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(HANDOFF_FLOW)/6_final_fast.spef $(HANDOFF)/$(DESIGN)_fast.spef
	$(call handoff_sdc,func,slow)
	$(call handoff_sdc,func,fast)
	$(call handoff_sdc,shift,slow)
	$(call handoff_sdc,shift,fast)
	python3 scripts/handoff_power.py $(HANDOFF_POWER_LOG) $(HANDOFF_REPORT) $(HANDOFF_IDLE_REPORT) $(HANDOFF)/power.txt --commit $(HANDOFF_COMMIT)
	python3 scripts/handoff_spares.py $(HANDOFF_FLOW)/6_final.def flow/decap_cells.toml $(HANDOFF)/spares.txt --commit $(HANDOFF_COMMIT)
	python3 scripts/handoff_manifest.py $(HANDOFF) --commit $(HANDOFF_COMMIT) --run $(HANDOFF_RUN)

# Views read back into a one-instance top and timed against the flat block, one corner a session
VIEWS_CHECK := $(HANDOFF_FLOW)/views_check
VIEWS_TOLERANCE := 2
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@for run in func:flat func:handoff func:views shift:flat shift:handoff shift:views; do for corner in slow fast; do \
		mode=$${run%:*}; source=$${run#*:}; log=$(VIEWS_CHECK)/$${mode}_$${source}_$$corner.log; \
		echo "views-check: $$source in the $$mode mode at the $$corner corner"; \
		VIEW_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SOURCE=$$source VIEWS_DIR=$(HANDOFF) \
			openroad -exit -no_init -threads 4 flow/views_check.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done; done
	python3 scripts/compare_views.py abstract $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v
	python3 scripts/compare_views.py slack $(VIEWS_CHECK) --tolerance $(VIEWS_TOLERANCE) \
		--signoff $(HANDOFF_SIGNOFF)/timing --table $(VIEWS_CHECK)/table.rst
