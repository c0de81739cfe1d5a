# LATE KIT UPDATE ECO
# Each level's frozen routed database, built by its own flow, is taken to the
# updated kit: banned cells swapped, timing repaired on the new RC, and only
# the changed nets routed again. The partition goes first, since the top is
# timed with the partition's ECO views.
ECO_DIR := build/eco
ECO_SF_BANK_DIR := $(ECO_DIR)/sf_bank
ECO_KYTHIRA_SF_DIR := $(ECO_DIR)/kythira_sf
ECO_DEPS := flow/lib/common.tcl flow/lib/eco.tcl flow/lib/banned.tcl $(KIT_UPDATE_DIR)/manifest.txt $(FLOW_ROUTE_HOOK) $(FLOW_EDIT_HOOK)

ECO_SF_BANK_SDC := $(SF_BANK_SDC)
ECO_SF_BANK_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLOW_LEVEL=sf_bank FLOW_RESULTS=$(ECO_SF_BANK_DIR) \
  FLOW_SDC=$(SF_BANK_SDC) FLOW_BANNED_CELLS=$(KIT_UPDATE_BANNED)
ECO_SF_BANK_VIEW_STAGE := 7_eco

ECO_KYTHIRA_SF_SDC := $(KYTHIRA_SF_SDC)
ECO_KYTHIRA_SF_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLOW_LEVEL=kythira_sf FLOW_RESULTS=$(ECO_KYTHIRA_SF_DIR) \
  FLOW_SDC=$(KYTHIRA_SF_SDC) FLOW_BANNED_CELLS=$(KIT_UPDATE_BANNED) FLOW_BANK_LEF=$(KYTHIRA_SF_BANK_LEF) \
  FLOW_BANK_LIB=$(ECO_SF_BANK_DIR)/sf_bank_slow.lib FLOW_BANK_FAST_LIB=$(ECO_SF_BANK_DIR)/sf_bank_fast.lib \
  FLOW_BANK_TYPICAL_LIB=$(ECO_SF_BANK_DIR)/sf_bank_typical.lib
ECO_KYTHIRA_SF_VIEW_STAGE := 7_eco

.PHONY: eco eco-sf_bank eco-kythira_sf
eco: eco-sf_bank eco-kythira_sf

# ECO DATABASES
eco-sf_bank: $(ECO_SF_BANK_DIR)/7_eco.odb
$(ECO_SF_BANK_DIR)/7_eco.odb: $(SF_BANK_DIR)/6_final.odb $(ECO_DEPS) flow/sf_bank/config.tcl $(SF_BANK_SDC)
	mkdir -p $(ECO_SF_BANK_DIR)
	$(ECO_SF_BANK_ENV) FLOW_FROZEN_DB=$< $(call pnr_step,flow/lib/eco.tcl,$(ECO_SF_BANK_DIR)/7_eco.log)
	$(call record_inputs,$@,$(ECO_SF_BANK_ENV) FLOW_FROZEN_DB=$<)

eco-kythira_sf: $(ECO_KYTHIRA_SF_DIR)/7_eco.odb
$(ECO_KYTHIRA_SF_DIR)/7_eco.odb: $(KYTHIRA_SF_DIR)/6_final.odb $(ECO_DEPS) flow/kythira_sf/config.tcl flow/kythira_sf/eco_step.tcl $(KYTHIRA_SF_SDC) \
    $(ECO_SF_BANK_DIR)/sf_bank_slow.lib $(ECO_SF_BANK_DIR)/sf_bank_fast.lib $(ECO_SF_BANK_DIR)/sf_bank_typical.lib
	mkdir -p $(ECO_KYTHIRA_SF_DIR)
	$(ECO_KYTHIRA_SF_ENV) FLOW_FROZEN_DB=$< $(call pnr_step,flow/lib/eco.tcl,$(ECO_KYTHIRA_SF_DIR)/7_eco.log)
	$(call record_inputs,$@,$(ECO_KYTHIRA_SF_ENV) FLOW_FROZEN_DB=$<)

# VIEWS
$(eval $(call view_stages,sf_bank,ECO_SF_BANK,eco-views-sf_bank))
$(eval $(call view_stages,kythira_sf,ECO_KYTHIRA_SF,eco-views-kythira_sf))

# EXTRACTED TIMING AND ROUTE CHECK
# One session for each mode and corner, on the updated kit and sign-off's
# parasitics.
define eco_timing
.PHONY: eco-timing-$(1) eco-check-route-$(1)
$(2)_TIMING := $$(foreach mode,func shift,$$(foreach corner,ss ff,$$($(2)_DIR)/reports/7_eco.$$(mode).$$(corner).summary.rpt))

eco-timing-$(1): $$($(2)_TIMING)
	@status=0; for report in $$^; do echo "$$$$report"; sed 's/^/  /' $$$$report; \
	  tclsh scripts/check_slack.tcl $$$$report $(1) || status=1; done; exit $$$$status

$$($(2)_DIR)/7_eco.rcx.spef: $$($(2)_DIR)/7_eco.odb flow/lib/common.tcl flow/lib/extract.tcl flow/$(1)/config.tcl
	$$($(2)_ENV) FLOW_TIMING_STAGE=7_eco openroad -exit -no_splash -threads 1 flow/lib/extract.tcl \
	  > $$($(2)_DIR)/7_eco.rcx.log 2>&1 || { tail -n 20 $$($(2)_DIR)/7_eco.rcx.log; exit 1; }
	$$(call record_inputs,$$@,$$($(2)_ENV))

$$($(2)_DIR)/reports/7_eco.%.summary.rpt: $$($(2)_DIR)/7_eco.odb $$($(2)_DIR)/7_eco.rcx.spef flow/lib/timing.tcl $(3)
	$$($(2)_ENV) SIGNOFF_MODE=$$(basename $$*) FLOW_SDC=$$($(4)_MODE_SDC_$$(basename $$*)) FLOW_TIMING_STAGE=7_eco \
	  FLOW_TIMING_MODE=$$(basename $$*) FLOW_TIMING_CORNER=$$(shell echo $$(subst .,,$$(suffix $$*)) | tr a-z A-Z) \
	  $$(call pnr_step,flow/lib/timing.tcl,$$($(2)_DIR)/timing_$$*.log)
	$$(call record_inputs,$$@,$$($(2)_ENV) FLOW_SDC=$$($(4)_MODE_SDC_$$(basename $$*)))

eco-check-route-$(1): $$($(2)_DIR)/7_eco.odb
	tclsh flow/lib/check_route.tcl $$($(2)_DIR)/reports/5_2_route.drc.rpt
endef
$(eval $(call eco_timing,sf_bank,ECO_SF_BANK,$(SF_BANK_MODE_SDC_func) $(SF_BANK_MODE_SDC_shift),SF_BANK))
$(eval $(call eco_timing,kythira_sf,ECO_KYTHIRA_SF,$(KYTHIRA_SF_SDC),KYTHIRA_SF))

# GDS
.PHONY: eco-gds-sf_bank eco-gds-kythira_sf
eco-gds-sf_bank: $(ECO_SF_BANK_DIR)/final.gds
$(ECO_SF_BANK_DIR)/final.gds: $(ECO_SF_BANK_DIR)/7_eco.odb flow/lib/gds.py
	python3 flow/lib/gds.py --def $(ECO_SF_BANK_DIR)/final.def --top sf_bank \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SF_BANK_GDS_LEFS) --gds $(SF_BANK_GDS_CELLS) \
	  --empty 'fakeram.*' --out $@ > $(ECO_SF_BANK_DIR)/gds.log 2>&1 || { cat $(ECO_SF_BANK_DIR)/gds.log; exit 1; }
	tail -n 1 $(ECO_SF_BANK_DIR)/gds.log
	$(call record_inputs,$@,$(SF_BANK_GDS_LEFS) $(SF_BANK_GDS_CELLS))

eco-gds-kythira_sf: $(ECO_KYTHIRA_SF_DIR)/final.gds
$(ECO_KYTHIRA_SF_DIR)/final.gds: $(ECO_KYTHIRA_SF_DIR)/7_eco.odb $(ECO_SF_BANK_DIR)/final.gds flow/lib/gds.py
	python3 flow/lib/gds.py --def $(ECO_KYTHIRA_SF_DIR)/final.def --top kythira_sf \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KYTHIRA_SF_GDS_LEFS) --gds $(KYTHIRA_SF_GDS_CELLS) \
	  --block sf_bank=$(ECO_SF_BANK_DIR)/final.gds --empty 'fakeram.*' --out $@ > $(ECO_KYTHIRA_SF_DIR)/gds.log 2>&1 \
	  || { cat $(ECO_KYTHIRA_SF_DIR)/gds.log; exit 1; }
	tail -n 2 $(ECO_KYTHIRA_SF_DIR)/gds.log
	$(call record_inputs,$@,$(KYTHIRA_SF_GDS_LEFS) $(KYTHIRA_SF_GDS_CELLS))

# BANNED CELLS
# No cell that the update bans may remain in an ECO layout.
.PHONY: banned-sf_bank banned-kythira_sf banned-selftest
banned-sf_bank: $(ECO_SF_BANK_DIR)/7_eco.odb
	tclsh scripts/check_banned.tcl $(ECO_SF_BANK_DIR)/final.def $(KIT_UPDATE_BANNED)

banned-kythira_sf: $(ECO_KYTHIRA_SF_DIR)/7_eco.odb
	tclsh scripts/check_banned.tcl $(ECO_KYTHIRA_SF_DIR)/final.def $(KIT_UPDATE_BANNED)

# A layout with one minimum-drive SLVT inverter must fail.
banned-selftest: kit-update
	! tclsh scripts/check_banned.tcl tests/cases/banned_cell.def $(KIT_UPDATE_BANNED) > build/banned_selftest.log
	grep -q '^FAIL banned_cell.def: 1 banned instances' build/banned_selftest.log

# PARTITION PINS
# Class, net length and slack of every partition pin of the ECO top, on
# sign-off's kind of parasitics, for the router's warning on edges among the
# partitions. A report, not a check.
.PHONY: eco-block-pins
ECO_BLOCK_PINS := $(ECO_KYTHIRA_SF_DIR)/reports/block_pins.ss.tsv $(ECO_KYTHIRA_SF_DIR)/reports/block_pins.ff.tsv
eco-block-pins: $(ECO_BLOCK_PINS)
	python3 scripts/block_pins.py $^ | tee $(ECO_KYTHIRA_SF_DIR)/reports/block_pins.rpt

# A report with a slack that is not a number must fail.
.PHONY: block-pins-selftest
block-pins-selftest:
	mkdir -p build
	! python3 scripts/block_pins.py tests/cases/block_pins_unparsed.tsv tests/cases/block_pins_hold.tsv \
	  > build/block_pins_selftest.log 2>&1
	grep -q 'no slack_max for u_bank0/lk_valid' build/block_pins_selftest.log

$(ECO_KYTHIRA_SF_DIR)/reports/block_pins.%.tsv: $(ECO_KYTHIRA_SF_DIR)/7_eco.odb $(ECO_KYTHIRA_SF_DIR)/7_eco.rcx.spef \
    flow/lib/block_pins.tcl $(KYTHIRA_SF_SDC)
	$(ECO_KYTHIRA_SF_ENV) SIGNOFF_MODE=func FLOW_TIMING_STAGE=7_eco \
	  FLOW_TIMING_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_PINS_REPORT=$@ \
	  $(call pnr_step,flow/lib/block_pins.tcl,$(ECO_KYTHIRA_SF_DIR)/block_pins_$*.log)

# PICTURES
# The shipped top, and close-ups of the south pin span, where the reset
# inputs leave the clock's side, in the frozen and the ECO layout.
.PHONY: eco-images-kythira_sf
SOUTH_PIN_AREA := 309.6 0 314.6 5
eco-images-kythira_sf: $(ECO_KYTHIRA_SF_DIR)/routed.png $(ECO_KYTHIRA_SF_DIR)/south_pins.png $(KYTHIRA_SF_DIR)/south_pins.png

$(ECO_KYTHIRA_SF_DIR)/routed.png: $(ECO_KYTHIRA_SF_DIR)/7_eco.odb flow/kythira_sf/image.tcl
	$(ECO_KYTHIRA_SF_ENV) FLOW_IMAGE_DEF=$(ECO_KYTHIRA_SF_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/kythira_sf/image.tcl > $(ECO_KYTHIRA_SF_DIR)/image_routed.log 2>&1

# $(call closeup,ENV,FOLDER,NAME,AREA,RESOLUTION[,SETTINGS]) draws FOLDER/NAME.png
# from the level's final DEF.
closeup = $(1) FLOW_IMAGE_DEF=$(2)/final.def FLOW_IMAGE=$(2)/$(3).png FLOW_IMAGE_AREA="$(4)" \
  FLOW_IMAGE_RESOLUTION=$(5) $(6) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/closeup.tcl \
  > $(2)/image_$(3).log 2>&1

$(ECO_KYTHIRA_SF_DIR)/south_pins.png: $(ECO_KYTHIRA_SF_DIR)/7_eco.odb flow/lib/closeup.tcl
	$(call closeup,$(ECO_KYTHIRA_SF_ENV),$(ECO_KYTHIRA_SF_DIR),south_pins,$(SOUTH_PIN_AREA),0.008)

$(KYTHIRA_SF_DIR)/south_pins.png: $(KYTHIRA_SF_DIR)/6_final.odb flow/lib/closeup.tcl
	$(call closeup,$(KYTHIRA_SF_ENV),$(KYTHIRA_SF_DIR),south_pins,$(SOUTH_PIN_AREA),0.008)
