# ECO 2 of release 3.1, the speed grade's metal-only change of its release 3.0 database
# These targets ran from the Makefile at commit cdd6944 and are kept outside the build. The stage starts only
# from a database whose masks match release 3.0's, which later RTL no longer builds.

.PHONY: eco-copy eco-synth eco-final eco-masks eco-picture eco-checks eco-signoff eco-handoff eco-views-check eco-lef-check eco-cases

# ECO 2 on the speed grade's released routed database
# The patches in eco/ are applied to a copy of the RTL, bench and model, whose design description is
# eco/design.json. The released synthesis script turns the patched RTL into the netlist that the ECO's
# equivalence check reads. The ECO stage starts only from a speed grade database whose masks match release
# 3.0's, rewires spare cells on it and writes the ECO's final database; nothing else of the layout changes.
ECO := build/eco
ECO_FLOW := $(ECO)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_NAME := $(DESIGN)_eco2
ECO_SIGNOFF := signoff/$(ECO_NAME).toml
ECO_RTL_LIST := $(ECO)/rtl/files.f
ECO_MASKS := runs/release_3.0_masks.txt
# The copy always starts from the repository's RTL list, also when a check runs with RTL_LIST set to the copy's
ECO_SOURCE_LIST := rtl/files.f
ECO_SOURCES = $(shell grep -v -e '^\s*$$' -e '^\s*[#/+-]' $(ECO_SOURCE_LIST))
eco_config = $(if $(filter fast,$(CONFIG)),,$(error the ECO is made on the speed grade: run it with CONFIG=fast))

$(ECO)/copy.sum: FORCE
	$(call stamp,$(ECO_PATCHES) eco/design.json $(ECO_SOURCE_LIST) $(ECO_SOURCES) $(wildcard tb/*.sv model/*.sv) \
		signoff/$(DESIGN).faults.toml $(wildcard tests/cases/*.patch))
$(ECO_RTL_LIST): $(ECO)/copy.sum
	@echo "eco: patching a copy of the RTL, bench and model"
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/model
	cp -r rtl tb model $(ECO)/
	for patch in $(ECO_PATCHES); do echo "eco: $$patch"; patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO)/rtl/|' $(ECO_SOURCE_LIST) > $@
	mkdir -p $(ECO)/faults
	for patch in $$(sed -n 's|^patch = "tests/cases/\(.*\)"|\1|p' signoff/$(DESIGN).faults.toml); do \
		sed -e 's|^--- a/rtl/|--- a/$(ECO)/rtl/|' -e 's|^+++ b/rtl/|+++ b/$(ECO)/rtl/|' tests/cases/$$patch > $(ECO)/faults/$$patch || exit 1; done
eco-copy: $(ECO_RTL_LIST)

$(ECO_FLOW)/synth.sum: $(ECO_RTL_LIST) FORCE
	$(call stamp,tools/synth.tcl $(FUNC_SDC) $(ECO_RTL_LIST) $(wildcard $(ECO)/rtl/*.sv),period $(SYNTH_PERIOD_PS) ps)
$(ECO_FLOW)/1_synth/synth.v: $(ECO_FLOW)/synth.sum
	$(eco_config)
	@mkdir -p $(@D)
	@echo "eco: synthesis of the patched RTL at $(SYNTH_PERIOD_PS) ps, as the released netlist"
	CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(call synthesize,$(DESIGN),$(ECO_RTL_LIST),$(FUNC_SDC),$(@D))
	@grep -h "^cells\|^area\|^worst" $(@D)/results.txt
eco-synth: $(ECO_FLOW)/1_synth/synth.v

# The ECO stage, its GDS and the timing of the changed registers before and after it in both modes
eco_timing = ECO_TIMING_DB=$(1) ECO_TIMING_MODE=$(2) $(call layout,flow/eco_timing.tcl,$(ECO_FLOW)/eco_timing_$(3)_$(2).log) && \
	grep -h "^eco timing:" $(ECO_FLOW)/eco_timing_$(3)_$(2).log
$(ECO_FLOW)/eco.sum: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/final.sum $(ECO_MASKS) scripts/gds_checksum.py flow/eco_changes.tcl flow/eco_reset_values.tcl flow/eco_timing.tcl flow/stream_gds.py)
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco.sum
	$(eco_config)
	@echo "eco: the speed grade's database against release 3.0's masks"
	python3 scripts/gds_checksum.py check $(ECO_MASKS) $(NAME) $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
	@echo "eco: reset values through spare cells, routing of the changed nets"
	ECO_DIR=$(ECO_FLOW) $(call layout,flow/eco_reset_values.tcl,$(ECO_FLOW)/7_eco.log)
	@grep -h "^eco:\|^worst slack\|^tns" $(ECO_FLOW)/7_eco.log
	@echo "eco: GDS"
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_FLOW)/6_final.def -rd gds_file=$(ECO_FLOW)/6_final.gds > $(ECO_FLOW)/6_gds.log 2>&1
	@for mode in func shift; do \
		$(call eco_timing,$(FLOW_DIR),$$mode,release) || exit 1; \
		$(call eco_timing,$(ECO_FLOW),$$mode,eco) || exit 1; \
	done
eco-final: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/1_synth/synth.v

# GDS layers that differ from release 3.0's: the new masks, none below the first metal
eco-masks: $(ECO_FLOW)/6_final.odb
	python3 scripts/gds_layer_diff.py $(FLOW_DIR)/6_final.gds $(ECO_FLOW)/6_final.gds --top $(DESIGN) --table $(ECO_FLOW)/masks.rst

# Picture of the change: the two registers, the spares used and the changed nets, in build/eco/flow/eco.png
eco-picture: $(ECO_FLOW)/6_final.odb
	DEF=$(ECO_FLOW)/6_final.def PICTURE=$(ECO_FLOW)/eco.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/eco_picture.tcl > $(ECO_FLOW)/eco_picture.log 2>&1

# Hand-off views of the ECO's database, with its sign-off, and their check against the flat block
ECO_HANDOFF := build/handoff_eco2
ECO_HANDOFF_VARS := CONFIG=fast HANDOFF_FLOW=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) HANDOFF_SIGNOFF=build/signoff/$(ECO_NAME)
eco-handoff: $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) handoff
	@test -f $(ECO_FLOW)/masks.rst || $(MAKE) --no-print-directory CONFIG=fast eco-masks
	cp $(ECO_FLOW)/masks.rst $(ECO_HANDOFF)/masks.rst
	python3 scripts/handoff_manifest.py $(ECO_HANDOFF) --commit $(HANDOFF_COMMIT) --run $(HANDOFF_RUN)
eco-views-check:
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) views-check

# The ECO's abstract against release 3.0's: the same outline and the same pins, shape for shape
lef_outline_pins = sed -n -e '/^ *SIZE /p' -e '/^ *PIN /,/^ *END /p' $(1)
eco-lef-check:
	@test -f $(FLOW_DIR)/views/$(DESIGN).lef || $(MAKE) --no-print-directory CONFIG=fast views
	@test -f $(ECO_FLOW)/views/$(DESIGN).lef || { echo "eco: no abstract of the ECO, run make CONFIG=fast eco-handoff"; exit 1; }
	@$(call lef_outline_pins,$(FLOW_DIR)/views/$(DESIGN).lef) > $(ECO_FLOW)/lef_release.txt
	@$(call lef_outline_pins,$(ECO_FLOW)/views/$(DESIGN).lef) > $(ECO_FLOW)/lef_eco.txt
	@test -s $(ECO_FLOW)/lef_release.txt || { echo "eco: FAIL no outline or pins read from the released abstract"; exit 1; }
	@if cmp -s $(ECO_FLOW)/lef_release.txt $(ECO_FLOW)/lef_eco.txt; then \
		echo "eco: abstract PASS outline and $$(grep -c '^ *PIN ' $(ECO_FLOW)/lef_eco.txt) pins equal to release 3.0's"; \
	else diff $(ECO_FLOW)/lef_release.txt $(ECO_FLOW)/lef_eco.txt | head; echo "eco: abstract FAIL"; exit 1; fi

# Sign-off of the ECO, then the own checks on its routed database with the patched RTL and bench
ECO_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")
eco-checks: eco-final
	$(MAKE) --no-print-directory CONFIG=fast CHECKS_DIR=$(ECO_FLOW)/checks FINAL_DEF=$(ECO_FLOW)/6_final.def \
		FINAL_NETLIST=$(ECO_FLOW)/6_final.v FINAL_SPEF=$(ECO_FLOW)/6_final_slow.spef RTL_LIST=$(ECO_RTL_LIST) \
		BENCH_FILES="$(ECO_BENCH_FILES)" SIGNOFF=$(ECO_SIGNOFF) SIGNOFF_REPORT=build/signoff/$(ECO_NAME)/report.json \
		IDLE_REPORT=build/signoff/$(ECO_NAME)-idle/report.json checks
eco-signoff: eco-final
	scripts/ci_steps.sh \
		"signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
		"$(MAKE) --no-print-directory CONFIG=fast eco-masks" \
		"$(MAKE) --no-print-directory CONFIG=fast eco-checks"

# Deliberate bad inputs of the mask checks
eco-cases:
	@mkdir -p $(CASES)
	@python3 tests/cases/masks_case.py $(CASES)/masks
	$(call expect_failure,python3 scripts/gds_checksum.py check $(CASES)/masks/record.txt masks_case $(CASES)/masks/released.def \
		$(CASES)/masks/released.gds,$(CASES)/masks_checksum.log,masks: FAIL .*released.gds gds is)
	$(call expect_failure,python3 scripts/gds_layer_diff.py $(CASES)/masks/released.gds $(CASES)/masks/changed.gds --top masks_case,\
		$(CASES)/masks_layers.log,FAIL not a metal or via from M1 up: 7/0)
	@echo "cases: the mask checks failed on their bad inputs"
