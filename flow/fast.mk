# 1.25 GHZ GRADE
# The partition and the top built fresh from the frozen RTL on the updated
# kit, with the mesh clock at 0.8 ns. The stages are those of the released
# levels; each fast level's settings start from the released ones.
SF_BANK_FAST_SDC := constraints/sf_bank_fast.sdc
SF_BANK_FAST_FLOORPLAN_INPUTS := flow/sf_bank/floorplan.tcl flow/sf_bank/pdn.tcl flow/sf_bank/pins.tcl

# The top keeps every pin where release 1.1 has it.
KYTHIRA_SF_FAST_SDC := constraints/kythira_sf_fast.sdc
KYTHIRA_SF_FAST_FLOORPLAN_INPUTS := flow/kythira_sf/floorplan.tcl flow/kythira_sf/pdn.tcl \
  flow/lib/release_pins.tcl flow/kythira_sf/release_pins.tsv

$(eval $(call derived_pair,fast,FAST))

# PICTURES
# The routed fast pair, and a close-up of the reset repeaters' rows in the
# channel between u_bank1 and u_bank2, with the layers up to M5 that hold
# their rails, supply stacks and pins.
.PHONY: fast-images
FAST_REPEATER_AREA := 311.6 77.7 314.7 79.4
fast-images: $(SF_BANK_FAST_DIR)/routed.png $(KYTHIRA_SF_FAST_DIR)/routed.png $(KYTHIRA_SF_FAST_DIR)/reset_repeaters.png

$(KYTHIRA_SF_FAST_DIR)/reset_repeaters.png: $(KYTHIRA_SF_FAST_DIR)/6_final.odb flow/lib/closeup.tcl
	$(call closeup,$(KYTHIRA_SF_FAST_ENV),$(KYTHIRA_SF_FAST_DIR),reset_repeaters,$(FAST_REPEATER_AREA),0.004, \
	  FLOW_IMAGE_HIDDEN="M6 M7 M8 M9 V6 V7 V8")
