# =============================================================================
# Makefile : Derby-DMAP build targets
# =============================================================================

.DEFAULT_GOAL := place

# Implementation flow, synthesis to placement
include flow/flow.mk
