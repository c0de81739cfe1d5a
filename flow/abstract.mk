# RELEASED ABSTRACT
# The fast top must be a drop-in for release 1.1's: the same die, and every
# pin on the same layer with the same rectangle. Layouts and abstracts are
# checked, not built, so that a missing one fails here instead of starting a
# flow run.
RELEASE_PINS_TABLE := flow/kythira_sf/release_pins.tsv
RELEASE_PINS_SOURCE ?= $(KYTHIRA_SF_DIR)/kythira_sf.lef
ABSTRACT_RELEASED_LEF ?= $(KYTHIRA_SF_DIR)/kythira_sf.lef
ABSTRACT_RELEASED_DEF ?= $(KYTHIRA_SF_DIR)/6_final.def
ABSTRACT_FAST_LEF ?= $(KYTHIRA_SF_FAST_DIR)/kythira_sf.lef
ABSTRACT_FAST_DEF ?= $(KYTHIRA_SF_FAST_DIR)/3_place.def

.PHONY: abstract-fast abstract-fast-placed abstract-selftest release-pins

abstract-fast:
	python3 scripts/check_abstract.py $(ABSTRACT_RELEASED_LEF) $(ABSTRACT_FAST_LEF)

# CI may not hold release 1.1's top, so the placed top is held to the
# committed table, and also to the released layout where that is built.
abstract-fast-placed:
	python3 scripts/check_abstract.py $(RELEASE_PINS_TABLE) $(ABSTRACT_FAST_DEF)
	if [ -e $(ABSTRACT_RELEASED_DEF) ]; then \
	  python3 scripts/check_abstract.py $(ABSTRACT_RELEASED_DEF) $(ABSTRACT_FAST_DEF); \
	fi

# The table is written from the released abstract and must agree with the
# released layout.
release-pins:
	python3 scripts/pin_table.py $(RELEASE_PINS_SOURCE) $(RELEASE_PINS_TABLE) 1.1 release-pins
	python3 scripts/check_abstract.py $(ABSTRACT_RELEASED_DEF) $(RELEASE_PINS_TABLE)

# RELEASED TOPS
# The 1.15 GHz top places its pins from the same table, and the six-way top
# and its revision A1 from the table of release 3.0's six-way abstract, so
# that every rebuild keeps the abstract that the chip holds.
RELEASE_W6_PINS_TABLE := flow/kythira_sf_w6/release_pins.tsv
RELEASE_W6_PINS_SOURCE ?= $(KYTHIRA_SF_W6_DIR)/kythira_sf.lef

.PHONY: abstract-released abstract-released-placed abstract-w6 abstract-w6-placed abstract-a1-placed release-pins-w6
abstract-released:
	python3 scripts/check_abstract.py $(RELEASE_PINS_TABLE) $(ABSTRACT_RELEASED_LEF)

abstract-released-placed:
	python3 scripts/check_abstract.py $(RELEASE_PINS_TABLE) $(KYTHIRA_SF_DIR)/3_place.def

abstract-w6:
	python3 scripts/check_abstract.py $(RELEASE_W6_PINS_TABLE) $(KYTHIRA_SF_W6_DIR)/kythira_sf.lef

abstract-w6-placed:
	python3 scripts/check_abstract.py $(RELEASE_W6_PINS_TABLE) $(KYTHIRA_SF_W6_DIR)/3_place.def

abstract-a1-placed:
	python3 scripts/check_abstract.py $(RELEASE_W6_PINS_TABLE) $(A1_TOP_DIR)/3_place.def

release-pins-w6:
	python3 scripts/pin_table.py $(RELEASE_W6_PINS_SOURCE) $(RELEASE_W6_PINS_TABLE) 3.0 release-pins-w6

# A three-pin excerpt of the released abstract must pass through the table,
# and the same pins with req_valid one M4 track higher must fail on that pin.
ABSTRACT_SELFTEST_DIR ?= build/abstract_selftest
abstract-selftest:
	rm -rf $(ABSTRACT_SELFTEST_DIR)
	mkdir -p $(ABSTRACT_SELFTEST_DIR)
	python3 scripts/pin_table.py tests/cases/abstract_release.lef $(ABSTRACT_SELFTEST_DIR)/release.tsv 1.1 release-pins
	python3 scripts/check_abstract.py tests/cases/abstract_release.lef $(ABSTRACT_SELFTEST_DIR)/release.tsv
	! python3 scripts/check_abstract.py $(ABSTRACT_SELFTEST_DIR)/release.tsv tests/cases/abstract_moved.def \
	  > $(ABSTRACT_SELFTEST_DIR)/moved.log
	cat $(ABSTRACT_SELFTEST_DIR)/moved.log
	grep -qx 'pin req_valid: M4 0.000 167.664 0.084 167.688 became M4 0.000 167.712 0.084 167.736' \
	  $(ABSTRACT_SELFTEST_DIR)/moved.log
	grep -q '^FAIL: 1 difference between' $(ABSTRACT_SELFTEST_DIR)/moved.log
	! python3 scripts/check_abstract.py tests/cases/abstract_release.lef $(ABSTRACT_SELFTEST_DIR)/absent.def \
	  > $(ABSTRACT_SELFTEST_DIR)/absent.log
	grep -q '^FAIL: .*absent.def: no such file' $(ABSTRACT_SELFTEST_DIR)/absent.log
