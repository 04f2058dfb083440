# =============================================================================
# backend.mk : clock tree, routing, ECO, finishing and their checks
# =============================================================================

BACKEND_COMMON := $(TIMED_COMMON)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(FLOW_DIR)/cts.odb: $(call hashes,flow/cts.tcl flow/clock_targets.tcl flow/macro_diodes.tcl $(FLOW_DIR)/detail_place.odb) $(BACKEND_COMMON)
	$(call openroad_stage,cts)

# Global route and its repairs: judged before detailed routing starts
$(FLOW_DIR)/groute.odb: $(call hashes,flow/groute.tcl flow/macro_diodes.tcl flow/clock_targets.tcl $(FLOW_DIR)/cts.odb) $(BACKEND_COMMON)
	$(call openroad_stage,groute)

$(FLOW_DIR)/route.odb: $(call hashes,flow/route.tcl $(FLOW_DIR)/groute.odb) $(BACKEND_COMMON)
	$(call openroad_stage,route)

$(FLOW_DIR)/eco.odb: $(call hashes,flow/eco.tcl flow/macro_diodes.tcl $(FLOW_DIR)/route.odb) $(BACKEND_COMMON)
	$(call openroad_stage,eco)

# The final database, DEF, GDS, netlist, hand-off views and layout picture
$(FLOW_DIR)/final.odb: $(call hashes,flow/finish.tcl $(FLOW_DIR)/eco.odb) $(BACKEND_COMMON)
	$(call openroad_stage,finish)

# Endpoint slacks of the routed database's first extraction, before the ECO
$(FLOW_DIR)/reports/endpoints_routed.txt: $(call hashes,flow/route_slacks.tcl $(FLOW_DIR)/route.odb) $(BACKEND_COMMON)
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit flow/route_slacks.tcl > $(FLOW_DIR)/logs/route_slacks.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/route_slacks.log; exit 1; }

# -----------------------------------------------------------------------------
# Own checks on the final layout
# -----------------------------------------------------------------------------
define backend_check
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): $(OPENROAD) checks/$(1).tcl"
	@$(OPENROAD) -no_init -no_splash -exit checks/$(1).tcl > $(FLOW_DIR)/logs/check_$(1).log 2>&1; status=$$?; \
	    sed -n '/^Clock/,$$p' $(FLOW_DIR)/logs/check_$(1).log; exit $$status
endef

$(FLOW_DIR)/reports/clock_slew.txt: $(call hashes,checks/clock_slew.tcl flow/procs.tcl $(FLOW_DIR)/final.odb) $(STAGE_COMMON) $(CONSTRAINTS)
	$(call backend_check,clock_slew)

$(FLOW_DIR)/reports/insertion.txt: $(call hashes,checks/insertion.tcl flow/procs.tcl $(FLOW_DIR)/final.odb) $(STAGE_COMMON) $(CONSTRAINTS)
	$(call backend_check,insertion)

$(FLOW_DIR)/reports/cell_lists.txt: $(call hashes,checks/cell_lists.tcl flow/settings.tcl $(FLOW_DIR)/final.odb) $(STAGE_COMMON)
	@mkdir -p $(FLOW_DIR)/logs
	@echo "cell_lists: $(OPENROAD) checks/cell_lists.tcl"
	@$(OPENROAD) -no_init -no_splash -exit checks/cell_lists.tcl > $(FLOW_DIR)/logs/check_cell_lists.log 2>&1; status=$$?; \
	    sed -n '/^Barred/,$$p' $(FLOW_DIR)/logs/check_cell_lists.log | grep -v '^outside' | head -20; exit $$status

# Which paths carry the hold repair cells of the final layout (a report, not
# a check)
hold-cells: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit flow/hold_cells.tcl > $(FLOW_DIR)/logs/hold_cells.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/hold_cells.log; exit 1; }
	@cat $(FLOW_DIR)/reports/hold_cells.txt

.PHONY: hold-cells

# The placement estimate of the clock against the own extraction of the final
# layout: SRAM leads, stage errors by length and other clock wire values. A
# report, outside CI.
clock-estimate: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit flow/clock_estimate.tcl > $(FLOW_DIR)/logs/clock_estimate.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/clock_estimate.log; exit 1; }
	@cat $(FLOW_DIR)/reports/clock_estimate.txt

.PHONY: clock-estimate

# Each check must fail on its bad input: a layout whose clk_reg sinks hang on
# the port's net without a tree, one whose SRAM clock pins hang on leaf nets,
# one with a signal wire on TopMetal2, one with a barred buffer, and a global
# route whose crossing clock net runs three times its span.
backend-check-cases: $(FLOW_DIR)/final.odb $(FLOW_DIR)/groute.odb
	@mkdir -p $(FLOW_DIR)/cases $(FLOW_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit tests/cases/cell_lists/barred_buffer.tcl > $(FLOW_DIR)/logs/case_barred_buffer.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/case_barred_buffer.log; exit 1; }
	@if CHECK_ODB=$(FLOW_DIR)/cases/barred_buffer.odb $(OPENROAD) -no_init -no_splash -exit checks/cell_lists.tcl \
	    > $(FLOW_DIR)/logs/check_barred_buffer.log 2>&1; then \
	    echo "cell_lists passed a barred buffer"; exit 1; \
	elif grep '^outside .*sg13g2_buf_1' $(FLOW_DIR)/logs/check_barred_buffer.log; then \
	    echo "cell_lists failed the barred buffer, as it must"; \
	else grep FAIL $(FLOW_DIR)/logs/check_barred_buffer.log; echo "cell_lists failed, but not on the barred buffer"; exit 1; fi
	$(OPENROAD) -no_init -no_splash -exit tests/cases/clock_route/long_crossing.tcl > $(FLOW_DIR)/logs/case_long_crossing.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/case_long_crossing.log; exit 1; }
	@grep '^as routed\|^judge_crossing_route' $(FLOW_DIR)/logs/case_long_crossing.log
	$(OPENROAD) -no_init -no_splash -exit tests/cases/clock_slew/flat_tree.tcl > $(FLOW_DIR)/logs/case_flat_tree.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/case_flat_tree.log; exit 1; }
	@if CHECK_ODB=$(FLOW_DIR)/cases/flat_tree.odb $(OPENROAD) -no_init -no_splash -exit checks/clock_slew.tcl \
	    > $(FLOW_DIR)/logs/check_flat_tree.log 2>&1; then \
	    echo "clock_slew passed a clock without its tree"; exit 1; \
	else grep FAIL $(FLOW_DIR)/logs/check_flat_tree.log; echo "clock_slew failed the clock without its tree, as it must"; fi
	$(OPENROAD) -no_init -no_splash -exit tests/cases/insertion/late_sram_clock.tcl > $(FLOW_DIR)/logs/case_late_sram_clock.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/case_late_sram_clock.log; exit 1; }
	@if CHECK_ODB=$(FLOW_DIR)/cases/late_sram_clock.odb $(OPENROAD) -no_init -no_splash -exit checks/insertion.tcl \
	    > $(FLOW_DIR)/logs/check_late_sram_clock.log 2>&1; then \
	    echo "insertion passed late SRAM clocks"; exit 1; \
	else grep FAIL $(FLOW_DIR)/logs/check_late_sram_clock.log; echo "insertion failed late SRAM clocks, as it must"; fi
	$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/top_metal2_wire.tcl > $(FLOW_DIR)/logs/case_top_metal2_wire.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/case_top_metal2_wire.log; exit 1; }
	@if CHECK_ODB=$(FLOW_DIR)/cases/top_metal2_wire.odb $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_top_metal2_wire.log 2>&1; then \
	    echo "check_floorplan passed a routed TopMetal2 wire"; exit 1; \
	elif grep '^FAIL *TopMetal2' $(FLOW_DIR)/logs/check_top_metal2_wire.log; then \
	    echo "check_floorplan failed the routed TopMetal2 wire, as it must"; \
	else grep FAIL $(FLOW_DIR)/logs/check_top_metal2_wire.log; echo "check_floorplan failed, but not on the TopMetal2 wire"; exit 1; fi

# -----------------------------------------------------------------------------
# Layer RC and stage margins
# -----------------------------------------------------------------------------
# Both rewrite committed tables from the current run, so they are run by hand
# once a run has reached the final layout. The stages that read the tables run
# again on the next build.
rc-fit: $(FLOW_DIR)/final.odb $(FLOW_DIR)/groute.odb
	$(OPENROAD) -python -no_init -no_splash -exit flow/rc_fit.py 2>&1 | tee $(FLOW_DIR)/logs/rc_fit.log; test $${PIPESTATUS[0]} -eq 0

margins: $(FLOW_DIR)/reports/endpoints_routed.txt $(FLOW_DIR)/cts.odb $(FLOW_DIR)/groute.odb
	$(OPENROAD) -no_init -no_splash -exit flow/margins.tcl 2>&1 | tee $(FLOW_DIR)/logs/margins.log; test $${PIPESTATUS[0]} -eq 0

# The layer RC that the run used, held to requirement 8 on its extraction,
# and the same check with the table a quarter high, which it must catch.
rc-check: $(FLOW_DIR)/final.odb $(FLOW_DIR)/groute.odb
	RC_RECORD_ONLY=1 RUN_NAME="$(RUN_NAME)" $(OPENROAD) -python -no_init -no_splash -exit flow/rc_fit.py \
	    2>&1 | tee $(FLOW_DIR)/logs/rc_fit.log; test $${PIPESTATUS[0]} -eq 0
	@if RC_DAMAGE=1 $(OPENROAD) -python -no_init -no_splash -exit flow/rc_fit.py \
	    > $(FLOW_DIR)/logs/rc_fit_damaged.log 2>&1; then \
	    echo "rc_fit passed a table a quarter high"; exit 1; \
	elif grep '^FAIL' $(FLOW_DIR)/logs/rc_fit_damaged.log; then \
	    echo "rc_fit failed the table a quarter high, as it must"; \
	else tail -5 $(FLOW_DIR)/logs/rc_fit_damaged.log; echo "rc_fit failed without a FAIL line"; exit 1; fi

# The margins that the run carried, held to requirement 9 on the first
# extraction of the routed database, and the same check with one endpoint
# that meets its margin at global route made to fail on that extraction, which
# it must catch.
margins-check: $(FLOW_DIR)/reports/endpoints_routed.txt $(FLOW_DIR)/cts.odb $(FLOW_DIR)/groute.odb
	MARGINS_RECORD_ONLY=1 RUN_NAME="$(RUN_NAME)" $(OPENROAD) -no_init -no_splash -exit flow/margins.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/margins.log; test $${PIPESTATUS[0]} -eq 0
	@if MARGINS_DAMAGE=1 $(OPENROAD) -no_init -no_splash -exit flow/margins.tcl \
	    > $(FLOW_DIR)/logs/margins_damaged.log 2>&1; then \
	    echo "margins passed an endpoint that fails on the routed extraction"; exit 1; \
	elif grep '^FAIL' $(FLOW_DIR)/logs/margins_damaged.log; then \
	    echo "margins failed the damaged endpoint, as it must"; \
	else tail -5 $(FLOW_DIR)/logs/margins_damaged.log; echo "margins failed without a FAIL line"; exit 1; fi

# Tables for a block that has not been extracted yet: the platform's layer RC
# and no stage margin.
rc-seed:
	$(OPENROAD) -python -no_init -no_splash -exit flow/rc_fit.py seed

margins-seed:
	MARGINS_SEED=1 $(OPENROAD) -no_init -no_splash -exit flow/margins.tcl

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The LEF, SPEF and GDS come with the final database. The models, netlists and
# mode constraints are written from it, and every view is checked against the
# block on each run, so the reports are never taken from an older run.
VIEW_FILES := $(addprefix $(FLOW_DIR)/views/derby_dmap,.v _supplies.v _func.sdc _shift.sdc _slow.lib _typ.lib _fast.lib)

$(VIEW_FILES) &: $(call hashes,flow/views.tcl $(FLOW_DIR)/final.odb) $(STAGE_COMMON) $(CONSTRAINTS)
	$(call openroad_stage,views)

VIEW_CHECKS := lef liberty netlist files
view_check_lef     := $(OPENROAD) -no_init -no_splash -exit checks/views_lef.tcl
view_check_liberty := $(OPENROAD) -no_init -no_splash -exit checks/views_liberty.tcl
view_check_netlist := $(OPENROAD) -python -no_init -no_splash -exit checks/views_netlist.py
view_check_files   := $(OPENROAD) -no_init -no_splash -exit checks/views_files.tcl

$(addprefix views-check-,$(VIEW_CHECKS)): views-check-%: $(VIEW_FILES) $(FLOW_DIR)/final.gds
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "views_$*: $(view_check_$*)"
	@$(view_check_$*) > $(FLOW_DIR)/logs/check_views_$*.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|ARCS) ' $(FLOW_DIR)/logs/check_views_$*.log > $(FLOW_DIR)/reports/views_$*.txt; \
	    cat $(FLOW_DIR)/reports/views_$*.txt; \
	    if [ $$status -ne 0 ]; then tail -3 $(FLOW_DIR)/logs/check_views_$*.log; echo "FAIL  views_$* exit $$status" | tee -a $(FLOW_DIR)/reports/views_$*.txt; fi; \
	    exit $$status

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	@test -s $@ || { echo "$@ missing after the finish stage"; exit 1; }

# Each check must fail on its damaged views: a LEF pin moved to another edge,
# a model setup arc 200 ps late, a supply pin on the other supply, and a SPEF
# cut in half beside a missing mode SDC.
define view_case
	@echo "views_$(1) on $(2): $$($(PYTHON_EXE) tests/cases/views/damage.py $(2))"
	@if VIEW_DIR=$(FLOW_DIR)/cases/views_$(2) $(view_check_$(1)) > $(FLOW_DIR)/logs/case_views_$(2).log 2>&1; then \
	    echo "views_$(1) passed the damaged views of $(2)"; exit 1; \
	elif grep -E '$(3)' $(FLOW_DIR)/logs/case_views_$(2).log; then \
	    echo "views_$(1) failed $(2), as it must"; \
	else tail -5 $(FLOW_DIR)/logs/case_views_$(2).log; echo "views_$(1) failed $(2), but not on the damage"; exit 1; fi
endef

views-check-cases: $(VIEW_FILES)
	@mkdir -p $(FLOW_DIR)/cases $(FLOW_DIR)/logs
	$(call view_case,lef,moved_pin,^FAIL  pin )
	$(call view_case,liberty,shifted_arc,^FAIL slow .*setup_rising)
	$(call view_case,netlist,wrong_supply,^FAIL  supply pins )
	$(call view_case,files,broken_parasitics,^FAIL  fast$$)
	@grep -E '^FAIL  sdc shift' $(FLOW_DIR)/logs/case_views_broken_parasitics.log \
	    || { echo "views_files passed a missing shift SDC"; exit 1; }

# The kit's antenna deck with diodes and drivers counted only from the metal
# that joins them, on the final GDS with the SRAMs' own gates (about half an
# hour), and on two small layouts: one whose diode joins only through Metal3,
# which it must fail, and one whose diode joins on Metal2, which it must pass.
ANTENNA_CHECK := $(call hashes,checks/antenna_strict.sh checks/antenna_report.py)

$(FLOW_DIR)/reports/antenna_strict.txt: $(ANTENNA_CHECK) $(FLOW_DIR)/final.gds
	@mkdir -p $(FLOW_DIR)/reports
	checks/antenna_strict.sh $(FLOW_DIR)/final.gds derby_dmap $(FLOW_DIR)/checks/antenna_strict
	cp $(FLOW_DIR)/checks/antenna_strict/antenna_strict.txt $@

antenna-strict: $(FLOW_DIR)/reports/antenna_strict.txt

antenna-strict-cases: $(ANTENNA_CHECK) $(HASH_DIR)/tests/cases/antenna/antenna_case.py.md5
	@mkdir -p $(FLOW_DIR)/cases/antenna
	$(PYTHON_EXE) tests/cases/antenna/antenna_case.py $(FLOW_DIR)/cases/antenna
	@if checks/antenna_strict.sh $(FLOW_DIR)/cases/antenna/bad.gds antenna_case $(FLOW_DIR)/cases/antenna/bad \
	    > $(FLOW_DIR)/cases/antenna/bad.log 2>&1; then \
	    cat $(FLOW_DIR)/cases/antenna/bad.log; echo "antenna_strict passed a diode joined only through Metal3"; exit 1; \
	elif grep -E '^FAIL +Ant.b_Metal2 ' $(FLOW_DIR)/cases/antenna/bad.log; then \
	    echo "antenna_strict failed a diode joined only through Metal3, as it must"; \
	else cat $(FLOW_DIR)/cases/antenna/bad.log; echo "antenna_strict failed the bad layout, but not on its Metal2"; exit 1; fi
	checks/antenna_strict.sh $(FLOW_DIR)/cases/antenna/good.gds antenna_case $(FLOW_DIR)/cases/antenna/good

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
cts:    $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route:  $(FLOW_DIR)/route.odb
eco:    $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb
views:  $(addprefix views-check-,$(VIEW_CHECKS))
clock-checks: $(FLOW_DIR)/reports/clock_slew.txt $(FLOW_DIR)/reports/insertion.txt
cell-lists:   $(FLOW_DIR)/reports/cell_lists.txt

.PHONY: antenna-strict antenna-strict-cases cts groute route eco finish views clock-checks cell-lists backend-check-cases views-check-cases $(addprefix views-check-,$(VIEW_CHECKS)) rc-fit rc-check margins margins-check rc-seed margins-seed
