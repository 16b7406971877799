# Quad crossbar: RTL to GDS for order_slice, xbar and quad_xbar.

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tb/tb.mk
include scripts/checks.mk
include model/model.mk
include scripts/r5.mk
include eco/eco.mk

.PHONY: test signoff help
test:
	scripts/checks.sh

# Every level of both steppings to GDS, the sign-off command on each, the own
# checks of both, the ECO count, the R5 run and the hand-off views.
signoff:
	scripts/signoff.sh

help:
	@echo "make test       checks that CI runs"
	@echo "make signoff    both steppings of every level: layout, ECO, sign-off, own checks, views (not in CI)"
	@echo "make model      protocol models (not in CI)"
	@echo "make eco        the second stepping by ECO on every level's routed base (not in CI)"
