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
  $(wildcard flow/kythira_sf_fast/*.tcl) $(wildcard flow/kythira_sf_fast/*.tsv)
KYTHIRA_SF_LP_PLACE_INPUTS := flow/kythira_sf_fast/place.tcl flow/kythira_sf_fast/scan.tcl
KYTHIRA_SF_LP_CTS_INPUTS := flow/kythira_sf_fast/cts.tcl

$(eval $(call derived_pair,lp,LP,SF_LP))
