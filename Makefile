# Quad crossbar: RTL to GDS for order_slice, xbar and quad_xbar.

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include scripts/checks.mk
include model/model.mk

.PHONY: test help
test:
	scripts/checks.sh

help:
	@echo "make test       checks that CI runs"
	@echo "make model      protocol models (not in CI)"
