# =============================================================================
# Makefile : Derby-DMAP build targets
# =============================================================================

.DEFAULT_GOAL := place

# Implementation flow, synthesis to placement
include flow/flow.mk

# Clock tree, routing, finishing, ECO and hand-off views
include flow/backend.mk

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------
ci:
	scripts/ci.sh

xcheck:
	scripts/xcheck.sh --selftest

.PHONY: ci xcheck

# Saturation proofs of the octave units. formal-mutants runs them and the
# bench's integrator run on copies with a mutated bound, each of which must
# fail.
formal:
	formal/saturation.sh

formal-mutants:
	formal/saturation.sh --mutants

.PHONY: formal formal-mutants

# Every stage to the GDS, the own layout checks and the whole signoff run.
# Hours long, outside CI. RECORD=1 records the run's figures in
# runs/signoff.csv.
signoff:
	scripts/signoff.sh $(if $(RECORD),--record)

.PHONY: signoff

# Two ECO runs on one routed database must give the same layout. ECO_FIRST
# may name an earlier ECO result on the same database, so that one run is
# enough. Hours long, outside CI.
eco-repeat: $(FLOW_DIR)/route.odb
	scripts/eco_repeat.sh --selftest $(FLOW_DIR)/route.odb $(ECO_FIRST)

.PHONY: eco-repeat

scan-shift: $(FLOW_DIR)/detail_place.odb
	scripts/scan_shift.sh --selftest

.PHONY: scan-shift
