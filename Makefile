# VXLAN tunnel-endpoint learner

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp

.PHONY: help
help:
	@echo "make tech           technology set-up from the installed ASAP7 platform"
	@echo "make bank-place     vtep_bank from synthesis to the placed database"
	@echo "make learner-place  vtep_learner from synthesis to the placed database"
	@echo "make bank-checks    floorplan, scan, layer and Vt checks of the placed partition"
	@echo "make check-cases    show that each check fails on its bad input"

include mk/stamps.mk
-include $(filter-out mk/stamps.mk,$(wildcard mk/*.mk))
