# Kythira-SF build: synthesis, layout, hand-off views and checks for both levels.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/sf_bank.mk
include flow/kythira_sf.mk
-include model/model.mk

LEVELS := sf_bank kythira_sf

.PHONY: help ci bench bench-sf_bank bench-kythira_sf

help:
	@echo "make ci            the landing checks (README, Tests)"
	@echo "make bench         sign-off's lock, design and bench checks at both levels"
	@echo "make place-LEVEL   synthesis, floorplan and placement of one level"
	@echo "make model         the protocol models (outside CI)"

# FUNCTION
# Each level gets its own output folder, since a run empties the folder it writes.
bench: bench-sf_bank bench-kythira_sf

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff_bench_$*

# LANDING
CI_STEPS ?= bench-kythira_sf bench-sf_bank \
  place-sf_bank check-floorplan-sf_bank early-sf_bank \
  place-kythira_sf check-floorplan-kythira_sf early-kythira_sf

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh
