# LATE KIT UPDATE
# The updated platform is a copy under build/, with unchanged files linked to the
# installed kit. A flow step takes it with PLATFORM_DIR=$(KIT_UPDATE_PLATFORM),
# and the ECO takes its banned cell list from $(KIT_UPDATE_BANNED).
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR ?= build/kit_update
KIT_UPDATE_PLATFORM := $(KIT_UPDATE_DIR)/asap7
KIT_UPDATE_BANNED := $(KIT_UPDATE_DIR)/banned_cells.txt
KIT_UPDATE_SELFTEST := build/kit_update_selftest

.PHONY: kit-update kit-update-check kit-update-selftest

kit-update: $(KIT_UPDATE_DIR)/manifest.txt

$(KIT_UPDATE_DIR)/manifest.txt: scripts/kit_update.py
	python3 scripts/kit_update.py $(KIT_SOURCE) $(KIT_UPDATE_DIR)
	$(call record_inputs,$@,KIT_SOURCE=$(KIT_SOURCE))

kit-update-check: kit-update
	python3 scripts/check_kit_update.py $(KIT_SOURCE) $(KIT_UPDATE_DIR)

# The installed platform, with the update's own cell list beside it, must fail
# on both the usable cells and the unscaled capacitance.
kit-update-selftest: kit-update
	rm -rf $(KIT_UPDATE_SELFTEST)
	mkdir -p $(KIT_UPDATE_SELFTEST)
	ln -s $(KIT_SOURCE) $(KIT_UPDATE_SELFTEST)/asap7
	cp $(KIT_UPDATE_BANNED) $(KIT_UPDATE_DIR)/manifest.txt $(KIT_UPDATE_SELFTEST)/
	! python3 scripts/check_kit_update.py $(KIT_SOURCE) $(KIT_UPDATE_SELFTEST) > $(KIT_UPDATE_SELFTEST)/check.log
	grep -q "still usable" $(KIT_UPDATE_SELFTEST)/check.log
	grep -q "not scaled" $(KIT_UPDATE_SELFTEST)/check.log
