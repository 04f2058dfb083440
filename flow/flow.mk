# =============================================================================
# flow.mk : implementation flow, one target per stage
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
FLOW_DIR    ?= build/flow
DESIGN_JSON ?= design.json
PYTHON_EXE  ?= python3
OPENROAD    ?= openroad
YOSYS       ?= yosys

export FLOW_DIR
export RTL_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FILES := $(wildcard $(KIT)/sg13g2_stdcell/lib/*.lib $(KIT)/sg13g2_stdcell/lef/*.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_*.lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib \
             $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl)

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------
# Each input is represented by a hash file that is rewritten only when the
# content changes, so a fresh checkout with new dates reruns nothing.
HASH_DIR := $(FLOW_DIR)/hash
hashes    = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))

$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(HASH_DIR)/kit.md5: FORCE
	@mkdir -p $(@D)
	@test -n "$(KIT_FILES)" || { echo "kit views not found under $(KIT)"; exit 1; }
	@md5sum $(KIT_FILES) | cmp -s - $@ || md5sum $(KIT_FILES) > $@

FORCE:

# Runs one OpenROAD stage and shows the end of its log when it fails.
define openroad_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): $(OPENROAD) flow/$(1).tcl"
	@$(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

STAGE_COMMON := $(call hashes,flow/settings.tcl $(FLOW_DIR)/tech/cells.tcl) $(HASH_DIR)/kit.md5
CONSTRAINTS  := $(call hashes,$(wildcard constraints/*.sdc))
# Stages that time the design read the layer RC and the stage margins too.
TIMED_COMMON := $(STAGE_COMMON) $(CONSTRAINTS) $(call hashes,flow/procs.tcl flow/layer_rc.tcl flow/stage_margins.tcl)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(FLOW_DIR)/tech/cells.tcl: $(call hashes,flow/tech_setup.tcl) $(HASH_DIR)/kit.md5
	@mkdir -p $(FLOW_DIR)/reports
	tclsh flow/tech_setup.tcl $(FLOW_DIR)/tech | tee $(FLOW_DIR)/reports/tech_setup.txt

$(FLOW_DIR)/synth.v: $(call hashes,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/tech/cells.tcl) $(HASH_DIR)/kit.md5
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "synth: $(YOSYS) flow/synth.tcl"
	@$(YOSYS) -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl > /dev/null 2>&1 \
	    || { tail -40 $(FLOW_DIR)/logs/synth.log; exit 1; }

$(FLOW_DIR)/scan.odb: $(call hashes,flow/scan.tcl $(FLOW_DIR)/synth.v) $(STAGE_COMMON)
	$(call openroad_stage,scan)

$(FLOW_DIR)/floorplan.odb: $(call hashes,flow/floorplan.tcl $(FLOW_DIR)/scan.odb) $(STAGE_COMMON)
	$(call openroad_stage,floorplan)

$(FLOW_DIR)/macro_place.odb: $(call hashes,flow/macro_place.tcl $(FLOW_DIR)/floorplan.odb) $(STAGE_COMMON)
	$(call openroad_stage,macro_place)

$(FLOW_DIR)/pin_place.odb: $(call hashes,flow/pin_place.tcl $(FLOW_DIR)/macro_place.odb) $(STAGE_COMMON)
	$(call openroad_stage,pin_place)

$(FLOW_DIR)/power_grid.odb: $(call hashes,flow/power_grid.tcl $(FLOW_DIR)/pin_place.odb) $(STAGE_COMMON)
	$(call openroad_stage,power_grid)

$(FLOW_DIR)/global_place.odb: $(call hashes,flow/global_place.tcl $(FLOW_DIR)/power_grid.odb) $(TIMED_COMMON)
	$(call openroad_stage,global_place)

$(FLOW_DIR)/detail_place.odb: $(call hashes,flow/detail_place.tcl $(FLOW_DIR)/global_place.odb) $(TIMED_COMMON)
	$(call openroad_stage,detail_place)

$(FLOW_DIR)/reports/timing_place.txt: $(call hashes,flow/report_timing.tcl $(FLOW_DIR)/detail_place.odb) $(TIMED_COMMON)
	$(call openroad_stage,report_timing)

# The sign-off feed points follow the straps, so they are written again
# whenever the grid moves.
signoff/derby_dmap.power.toml: $(call hashes,$(FLOW_DIR)/power_grid.odb)
	cp $(FLOW_DIR)/reports/power_sources.toml $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The placed design against the floorplan and scan targets, and the check
# itself against a damaged copy, on which it must fail.
$(FLOW_DIR)/reports/check_floorplan.txt: $(call hashes,checks/floorplan.tcl flow/settings.tcl $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/global_place.odb)
	@mkdir -p $(FLOW_DIR)/logs
	CHECK_ODB=$(FLOW_DIR)/global_place.odb $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log
	cp $(FLOW_DIR)/logs/check_floorplan.log $@

check-cases: $(FLOW_DIR)/global_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/damaged_floorplan.tcl > $(FLOW_DIR)/logs/damage.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/damage.log; exit 1; }
	@if CHECK_ODB=$(FLOW_DIR)/cases/damaged.odb $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_damaged.log 2>&1; then \
	    echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else grep FAIL $(FLOW_DIR)/logs/check_damaged.log; echo "check_floorplan failed the damaged floorplan, as it must"; fi

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
$(FLOW_DIR)/images/%.png: $(FLOW_DIR)/%.odb flow/layout_image.py
	@mkdir -p $(@D)
	echo "read_db $<; write_def $(FLOW_DIR)/images/$*.def" > $(FLOW_DIR)/images/$*.tcl
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/images/$*.tcl > $(FLOW_DIR)/logs/image_$*.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_DIR)/images/$*.def $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
tech:         $(FLOW_DIR)/tech/cells.tcl
synth:        $(FLOW_DIR)/synth.v
scan:         $(FLOW_DIR)/scan.odb
floorplan:    $(FLOW_DIR)/floorplan.odb
macro_place:  $(FLOW_DIR)/macro_place.odb
pin_place:    $(FLOW_DIR)/pin_place.odb
power_grid:   $(FLOW_DIR)/power_grid.odb signoff/derby_dmap.power.toml
global_place: $(FLOW_DIR)/global_place.odb
detail_place: $(FLOW_DIR)/detail_place.odb
place:        $(FLOW_DIR)/reports/timing_place.txt signoff/derby_dmap.power.toml
ci-flow:      $(FLOW_DIR)/reports/check_floorplan.txt signoff/derby_dmap.power.toml check-cases
images:       $(FLOW_DIR)/images/detail_place.png

flow-clean:
	rm -rf $(FLOW_DIR)

.PHONY: images tech synth scan floorplan macro_place pin_place power_grid global_place detail_place place ci-flow check-cases flow-clean
.DELETE_ON_ERROR:
