# Cedar-WBM build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all help
all: sim

help:
	@echo "targets: model sim synth place layout-wbm_port layout-cedar_wbm flat checks handoff signoff ci"

# tool invocations, kept apart so that the tools can change
include tools/tools.mk

# scan shift and four-state checks
-include scripts/checks.mk

# flat timing across both levels
-include scripts/flat.mk

# protocol models (outside CI)
-include model/model.mk

# testbench
-include tb/bench.mk

# synthesis, layout and checks of each level
-include flow/flow.mk
-include flow/cedar_wbm.mk

# metal-only changes on the spare cells
-include flow/metal_eco.mk

# hand-off views of both levels
-include flow/handoff.mk

# pin orders against the layouts
-include scripts/pin_order.mk

# IR report, one abstract for four slots, cells per unit
-include scripts/handoff_checks.mk

# spare islands as placed
-include scripts/spare_table.mk

# density of each layer, on the filled layouts
-include scripts/density.mk

# masks that a metal-only change touches
-include scripts/mask_diff.mk

# proofs of the restart-pointer mutants
-include scripts/flush_proofs.mk

# proof of the partition's quota answer
-include scripts/quota_proof.mk

# sign-off
-include signoff/signoff.mk

# the whole release
-include scripts/release.mk

# landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci_checks.sh
