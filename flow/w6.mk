# SIX-WAY DERIVATIVE
# The partition and the top of the 1 MB part, built fresh from the frozen RTL
# with SF_WAYS at 6, on the updated kit, with the mesh clock at 1.15 GHz. The
# stages are those of the released levels, with the derivative's own outlines,
# pins and spare cells.
SF_BANK_W6_SDC := constraints/sf_bank.sdc
SF_BANK_W6_FLOORPLAN_INPUTS := flow/sf_bank/pdn.tcl flow/sf_bank/pins.tcl
SF_BANK_W6_PLACE_INPUTS := flow/lib/spares.tcl

# The top keeps every pin where release 3.0 has it, and takes the power grid,
# placement and clock tree of the 1.25 GHz top.
KYTHIRA_SF_W6_SDC := constraints/kythira_sf.sdc
KYTHIRA_SF_W6_FLOORPLAN_INPUTS := flow/kythira_sf/floorplan.tcl flow/kythira_sf/pdn.tcl flow/kythira_sf_fast/pdn.tcl \
  flow/lib/release_pins.tcl flow/kythira_sf_w6/release_pins.tsv
KYTHIRA_SF_W6_PLACE_INPUTS := flow/kythira_sf_fast/place.tcl flow/lib/spares.tcl
KYTHIRA_SF_W6_CTS_INPUTS := flow/kythira_sf_fast/cts.tcl

$(eval $(call derived_pair,w6,W6,SF_WAYS=6))

# PICTURES
# The routed six-way pair, a close-up of the reset repeaters' rows in the
# channel between u_bank1 and u_bank2, with the layers up to M5 that hold
# their rails, supply stacks and pins, and the spread of the spare cells at
# each level, the top's in its spine.
.PHONY: w6-images
W6_REPEATER_AREA := 259.2 56.6 262.5 58.4
W6_SPINE_AREA := 0 110.7 520.8 147.4
w6-images: $(SF_BANK_W6_DIR)/routed.png $(KYTHIRA_SF_W6_DIR)/routed.png $(KYTHIRA_SF_W6_DIR)/reset_repeaters.png \
  $(SF_BANK_W6_DIR)/spares.png $(KYTHIRA_SF_W6_DIR)/spares.png

$(KYTHIRA_SF_W6_DIR)/reset_repeaters.png: $(KYTHIRA_SF_W6_DIR)/6_final.odb flow/lib/closeup.tcl
	$(call closeup,$(KYTHIRA_SF_W6_ENV),$(KYTHIRA_SF_W6_DIR),reset_repeaters,$(W6_REPEATER_AREA),0.004, \
	  FLOW_IMAGE_HIDDEN="M6 M7 M8 M9 V6 V7 V8")

$(SF_BANK_W6_DIR)/spares.png: $(SF_BANK_W6_DIR)/6_final.odb flow/lib/spares_image.tcl
	$(SF_BANK_W6_ENV) FLOW_IMAGE_DEF=$(SF_BANK_W6_DIR)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/spares_image.tcl > $(SF_BANK_W6_DIR)/image_spares.log 2>&1

$(KYTHIRA_SF_W6_DIR)/spares.png: $(KYTHIRA_SF_W6_DIR)/6_final.odb flow/lib/spares_image.tcl
	$(KYTHIRA_SF_W6_ENV) FLOW_IMAGE_DEF=$(KYTHIRA_SF_W6_DIR)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_RESOLUTION=0.1 \
	  FLOW_IMAGE_AREA="$(W6_SPINE_AREA)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/spares_image.tcl > $(KYTHIRA_SF_W6_DIR)/image_spares.log 2>&1
