# POWER RECOVERY OF THE 1.15 GHZ PART
# The partition and the top built fresh on the updated kit with SF_LP, which
# gates each SRAM macro's clock by its chip enable, at the released 0.8695 ns.
# The partition starts from the released scripts, as the 1.25 GHz partition
# does; the top keeps release 1.1's abstract and takes the 1.25 GHz top's
# channel rows and reset repeaters.
SF_BANK_LP_SDC := constraints/sf_bank.sdc
SF_BANK_LP_FLOORPLAN_INPUTS := flow/sf_bank/floorplan.tcl flow/sf_bank/pdn.tcl flow/sf_bank/pins.tcl
SF_BANK_LP_PLACE_INPUTS := flow/sf_bank_fast/place.tcl
SF_BANK_LP_CTS_INPUTS := flow/sf_bank_fast/cts.tcl

KYTHIRA_SF_LP_SDC := constraints/kythira_sf.sdc
KYTHIRA_SF_LP_FLOORPLAN_INPUTS := flow/kythira_sf/floorplan.tcl flow/kythira_sf/pdn.tcl flow/kythira_sf/pins.tcl \
  $(wildcard flow/kythira_sf_fast/*.tcl) flow/lib/release_pins.tcl flow/kythira_sf/release_pins.tsv
KYTHIRA_SF_LP_PLACE_INPUTS := flow/kythira_sf_fast/place.tcl flow/kythira_sf_fast/scan.tcl
KYTHIRA_SF_LP_CTS_INPUTS := flow/kythira_sf_fast/cts.tcl

$(eval $(call derived_pair,lp,LP,SF_LP))

# MACRO PATHS
# The read data into the tag compare, hold into the macros and the macro
# clock gates' enables, in each mode and corner on sign-off's parasitics,
# for the run record. LP_PATHS_RESULTS may name another build of the
# partition, such as one without SF_LP, whose paths go to LP_PATHS_DIR.
LP_PATHS_RESULTS ?= $(SF_BANK_LP_DIR)
LP_PATHS_DIR ?= $(SF_BANK_LP_DIR)/reports
LP_PATHS := $(foreach mode,func shift,$(foreach corner,ss ff,$(LP_PATHS_DIR)/paths.$(mode).$(corner).txt))

.PHONY: paths-lp
paths-lp: $(LP_PATHS)
	@cat $^

$(LP_PATHS_DIR)/paths.%.txt: $(LP_PATHS_RESULTS)/6_final.odb $(LP_PATHS_RESULTS)/6_final.rcx.spef flow/lp/paths.tcl \
    $(SF_BANK_LP_MODE_SDC_func) $(SF_BANK_LP_MODE_SDC_shift)
	mkdir -p $(LP_PATHS_DIR)
	$(SF_BANK_LP_ENV) FLOW_RESULTS=$(LP_PATHS_RESULTS) SIGNOFF_MODE=$(basename $*) FLOW_SDC=$(SF_BANK_LP_MODE_SDC_$(basename $*)) \
	  FLOW_TIMING_MODE=$(basename $*) FLOW_TIMING_CORNER=$(shell echo $(subst .,,$(suffix $*)) | tr a-z A-Z) \
	  FLOW_PATHS_REPORT=$@ $(call pnr_step,flow/lp/paths.tcl,$(LP_PATHS_DIR)/paths_$*.log)

# PICTURES
# The routed lp pair, and the partition's macro clock gates with their gated
# clocks' routes to the macros' clk pins. Report and picture scripts live in
# flow/lp, since every script in a level's own folder is an input of its
# floorplan.
.PHONY: lp-images
lp-images: $(SF_BANK_LP_DIR)/routed.png $(KYTHIRA_SF_LP_DIR)/routed.png $(SF_BANK_LP_DIR)/macro_gates.png

$(SF_BANK_LP_DIR)/macro_gates.png: $(SF_BANK_LP_DIR)/6_final.odb flow/lp/gates_image.tcl
	$(SF_BANK_LP_ENV) FLOW_IMAGE_DEF=$(SF_BANK_LP_DIR)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_RESOLUTION=0.125 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lp/gates_image.tcl > $(SF_BANK_LP_DIR)/image_macro_gates.log 2>&1
