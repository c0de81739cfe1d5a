# SIX-WAY DERIVATIVE
# The partition and the top of the 1 MB part, built fresh from the frozen RTL
# with SF_WAYS at 6, on the updated kit, with the mesh clock at 1.15 GHz. The
# stages are those of the released levels, with the derivative's own outlines,
# pins and spare cells.
SF_BANK_W6_DIR := build/sf_bank_w6
SF_BANK_W6_SDC := constraints/sf_bank.sdc
SF_BANK_W6_MACRO_LIBS := $(KIT_UPDATE_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
  $(KIT_UPDATE_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

SF_BANK_W6_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLOW_BANNED_CELLS=$(KIT_UPDATE_BANNED) \
  FLOW_LEVEL=sf_bank_w6 FLOW_RESULTS=$(SF_BANK_W6_DIR) FLOW_SDC=$(SF_BANK_W6_SDC) \
  FLOW_NETLIST=$(SF_BANK_W6_DIR)/1_synth.v
SF_BANK_W6_SETTINGS := flow/lib/banned.tcl flow/sf_bank/config.tcl flow/sf_bank_w6/config.tcl
SF_BANK_W6_LIB := flow/lib/common.tcl flow/lib/scan.tcl $(SF_BANK_W6_SETTINGS) \
  $(SF_BANK_W6_SDC) $(KIT_UPDATE_DIR)/manifest.txt

.PHONY: synth-sf_bank_w6 floorplan-sf_bank_w6 place-sf_bank_w6 cts-sf_bank_w6 \
  check-floorplan-sf_bank_w6 early-sf_bank_w6 slack-sf_bank_w6 slack-final-sf_bank_w6

# PARTITION SYNTHESIS
SF_BANK_W6_SYNTH_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) SYNTH_TOP=sf_bank SYNTH_FILES="$(SF_BANK_RTL)" \
  SYNTH_SDC=$(SF_BANK_W6_SDC) SYNTH_DIR=$(SF_BANK_W6_DIR)/synth SYNTH_MACRO_LIBS="$(SF_BANK_W6_MACRO_LIBS)" \
  SYNTH_BLACKBOXES="" SYNTH_RESETS=mrst_n SYNTH_DEFINES=SF_WAYS=6

synth-sf_bank_w6: $(SF_BANK_W6_DIR)/1_synth.v
$(SF_BANK_W6_DIR)/1_synth.v: $(SF_BANK_RTL) $(SF_BANK_W6_SDC) tools/synth.tcl $(KIT_UPDATE_DIR)/manifest.txt
	mkdir -p $(SF_BANK_W6_DIR)/synth
	$(SF_BANK_W6_SYNTH_ENV) $(call synthesize,$(SF_BANK_W6_DIR)/synth/synth.log)
	cp $(SF_BANK_W6_DIR)/synth/sf_bank.v $@
	$(call record_inputs,$@,$(SF_BANK_W6_SYNTH_ENV))

# PARTITION FLOORPLAN, PLACEMENT AND CLOCK TREE
floorplan-sf_bank_w6: $(SF_BANK_W6_DIR)/2_floorplan.odb
$(SF_BANK_W6_DIR)/2_floorplan.odb: $(SF_BANK_W6_DIR)/1_synth.v $(SF_BANK_W6_LIB) flow/lib/floorplan.tcl \
    $(wildcard flow/sf_bank_w6/*.tcl) flow/sf_bank/pdn.tcl flow/sf_bank/pins.tcl
	$(SF_BANK_W6_ENV) $(call pnr_step,flow/lib/floorplan.tcl,$(SF_BANK_W6_DIR)/2_floorplan.log)
	$(call record_inputs,$@,$(SF_BANK_W6_ENV))

place-sf_bank_w6: $(SF_BANK_W6_DIR)/3_place.odb
$(SF_BANK_W6_DIR)/3_place.odb: $(SF_BANK_W6_DIR)/2_floorplan.odb $(SF_BANK_W6_LIB) flow/lib/place.tcl \
    flow/sf_bank_w6/place.tcl flow/sf_bank/place.tcl flow/lib/spares.tcl
	$(SF_BANK_W6_ENV) $(call pnr_step,flow/lib/place.tcl,$(SF_BANK_W6_DIR)/3_place.log)
	$(call record_inputs,$@,$(SF_BANK_W6_ENV))

cts-sf_bank_w6: $(SF_BANK_W6_DIR)/4_cts.odb
$(SF_BANK_W6_DIR)/4_cts.odb: $(SF_BANK_W6_DIR)/3_place.odb $(SF_BANK_W6_LIB) flow/lib/cts.tcl \
    flow/sf_bank_w6/cts.tcl flow/sf_bank/cts.tcl
	$(SF_BANK_W6_ENV) $(call pnr_step,flow/lib/cts.tcl,$(SF_BANK_W6_DIR)/4_cts.log)
	$(call record_inputs,$@,$(SF_BANK_W6_ENV))

SF_BANK_W6_MODE_SDC_func := $(SF_BANK_W6_SDC)
SF_BANK_W6_MODE_SDC_shift := constraints/sf_bank_shift.sdc
$(eval $(call routing_stages,sf_bank_w6,SF_BANK_W6))

# PARTITION CHECKS
slack-sf_bank_w6: $(SF_BANK_W6_DIR)/3_place.odb
	tclsh scripts/check_slack.tcl $(SF_BANK_W6_DIR)/reports/3_place.summary.rpt sf_bank_w6

slack-final-sf_bank_w6: timing-sf_bank_w6
	for report in $(SF_BANK_W6_DIR)/reports/6_final.{func,shift}.{ss,ff}.summary.rpt; do \
	  tclsh scripts/check_slack.tcl $$report sf_bank_w6 || exit 1; \
	done

check-floorplan-sf_bank_w6: $(SF_BANK_W6_DIR)/3_place.odb
	$(SF_BANK_W6_ENV) FLOW_CHECK_DB=$(SF_BANK_W6_DIR)/3_place.odb \
	  $(call pnr_step,scripts/check_floorplan.tcl,$(SF_BANK_W6_DIR)/check_floorplan.log) \
	  || { tail -n 30 $(SF_BANK_W6_DIR)/check_floorplan.log; exit 1; }
	tail -n 12 $(SF_BANK_W6_DIR)/check_floorplan.log

early-sf_bank_w6: $(SF_BANK_W6_DIR)/3_place.odb
	signoff run signoff/sf_bank_w6.toml --early $(SF_BANK_W6_DIR)/3_place.def --out build/signoff_early_bank_w6

# PARTITION GDS, PICTURE AND VIEWS
.PHONY: gds-sf_bank_w6 image-routed-sf_bank_w6
gds-sf_bank_w6: $(SF_BANK_W6_DIR)/final.gds
$(SF_BANK_W6_DIR)/final.gds: $(SF_BANK_W6_DIR)/6_final.odb flow/lib/gds.py
	python3 flow/lib/gds.py --def $(SF_BANK_W6_DIR)/final.def --top sf_bank \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SF_BANK_GDS_LEFS) --gds $(SF_BANK_GDS_CELLS) \
	  --empty 'fakeram.*' --out $@ > $(SF_BANK_W6_DIR)/gds.log 2>&1 || { cat $(SF_BANK_W6_DIR)/gds.log; exit 1; }
	tail -n 1 $(SF_BANK_W6_DIR)/gds.log
	$(call record_inputs,$@,$(SF_BANK_GDS_LEFS) $(SF_BANK_GDS_CELLS))

image-routed-sf_bank_w6: $(SF_BANK_W6_DIR)/routed.png
$(SF_BANK_W6_DIR)/routed.png: $(SF_BANK_W6_DIR)/6_final.odb flow/lib/image.tcl
	$(SF_BANK_W6_ENV) FLOW_IMAGE_DEF=$(SF_BANK_W6_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/image.tcl > $(SF_BANK_W6_DIR)/image_routed.log 2>&1

SF_BANK_W6_VIEW_STAGE ?= 6_final
$(eval $(call view_stages,sf_bank,SF_BANK_W6,views-sf_bank_w6,$(SF_BANK_W6_SETTINGS)))

# TOP
# Timed with the six-way partition's views, and floorplanned around its
# abstract, with the released top's pin edges and order.
KYTHIRA_SF_W6_DIR := build/kythira_sf_w6
KYTHIRA_SF_W6_SDC := constraints/kythira_sf.sdc
KYTHIRA_SF_W6_BANK_LEF := $(SF_BANK_W6_DIR)/sf_bank.lef
KYTHIRA_SF_W6_BANK_LIB := $(SF_BANK_W6_DIR)/sf_bank_slow.lib
KYTHIRA_SF_W6_BANK_VIEWS := $(KYTHIRA_SF_W6_BANK_LEF) $(KYTHIRA_SF_W6_BANK_LIB) \
  $(SF_BANK_W6_DIR)/sf_bank_fast.lib $(SF_BANK_W6_DIR)/sf_bank_typical.lib

KYTHIRA_SF_W6_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLOW_BANNED_CELLS=$(KIT_UPDATE_BANNED) \
  FLOW_LEVEL=kythira_sf_w6 FLOW_RESULTS=$(KYTHIRA_SF_W6_DIR) FLOW_SDC=$(KYTHIRA_SF_W6_SDC) \
  FLOW_NETLIST=$(KYTHIRA_SF_W6_DIR)/1_synth.v FLOW_BANK_LEF=$(KYTHIRA_SF_W6_BANK_LEF) \
  FLOW_BANK_LIB=$(KYTHIRA_SF_W6_BANK_LIB) FLOW_BANK_FAST_LIB=$(SF_BANK_W6_DIR)/sf_bank_fast.lib \
  FLOW_BANK_TYPICAL_LIB=$(SF_BANK_W6_DIR)/sf_bank_typical.lib
KYTHIRA_SF_W6_SETTINGS := flow/lib/banned.tcl flow/kythira_sf/config.tcl flow/kythira_sf_w6/config.tcl
KYTHIRA_SF_W6_LIB := flow/lib/common.tcl flow/lib/scan.tcl $(KYTHIRA_SF_W6_SETTINGS) \
  $(KYTHIRA_SF_W6_SDC) $(KIT_UPDATE_DIR)/manifest.txt

.PHONY: synth-kythira_sf_w6 floorplan-kythira_sf_w6 place-kythira_sf_w6 cts-kythira_sf_w6 \
  check-floorplan-kythira_sf_w6 early-kythira_sf_w6 slack-kythira_sf_w6 slack-final-kythira_sf_w6

# TOP SYNTHESIS
KYTHIRA_SF_W6_SYNTH_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) SYNTH_TOP=kythira_sf SYNTH_FILES="$(KYTHIRA_SF_RTL)" \
  SYNTH_SDC=$(KYTHIRA_SF_W6_SDC) SYNTH_DIR=$(KYTHIRA_SF_W6_DIR)/synth \
  SYNTH_MACRO_LIBS="$(KYTHIRA_SF_W6_BANK_LIB)" SYNTH_BLACKBOXES=sf_bank SYNTH_DEFINES=SF_WAYS=6

synth-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/1_synth.v
$(KYTHIRA_SF_W6_DIR)/1_synth.v: $(KYTHIRA_SF_RTL) $(KYTHIRA_SF_W6_SDC) $(KYTHIRA_SF_W6_BANK_LIB) tools/synth.tcl \
    $(KIT_UPDATE_DIR)/manifest.txt
	mkdir -p $(KYTHIRA_SF_W6_DIR)/synth
	$(KYTHIRA_SF_W6_SYNTH_ENV) $(call synthesize,$(KYTHIRA_SF_W6_DIR)/synth/synth.log)
	cp $(KYTHIRA_SF_W6_DIR)/synth/kythira_sf.v $@
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_SYNTH_ENV))

# TOP FLOORPLAN, PLACEMENT AND CLOCK TREE
floorplan-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/2_floorplan.odb
$(KYTHIRA_SF_W6_DIR)/2_floorplan.odb: $(KYTHIRA_SF_W6_DIR)/1_synth.v $(KYTHIRA_SF_W6_BANK_VIEWS) \
    $(KYTHIRA_SF_W6_LIB) flow/kythira_sf/floorplan_stage.tcl $(wildcard flow/kythira_sf_w6/*.tcl) \
    flow/kythira_sf/floorplan.tcl flow/kythira_sf/pins.tcl flow/kythira_sf/pdn.tcl flow/kythira_sf_fast/pdn.tcl
	$(KYTHIRA_SF_W6_ENV) $(call pnr_step,flow/kythira_sf/floorplan_stage.tcl,$(KYTHIRA_SF_W6_DIR)/2_floorplan.log)
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_ENV))

place-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/3_place.odb
$(KYTHIRA_SF_W6_DIR)/3_place.odb: $(KYTHIRA_SF_W6_DIR)/2_floorplan.odb $(KYTHIRA_SF_W6_LIB) \
    flow/kythira_sf/place_stage.tcl flow/kythira_sf/place.tcl flow/kythira_sf/scan.tcl \
    flow/kythira_sf_w6/place.tcl flow/kythira_sf_w6/scan.tcl flow/kythira_sf_fast/place.tcl flow/lib/spares.tcl
	$(KYTHIRA_SF_W6_ENV) $(call pnr_step,flow/kythira_sf/place_stage.tcl,$(KYTHIRA_SF_W6_DIR)/3_place.log)
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_ENV))

cts-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/4_cts.odb
$(KYTHIRA_SF_W6_DIR)/4_cts.odb: $(KYTHIRA_SF_W6_DIR)/3_place.odb $(KYTHIRA_SF_W6_LIB) flow/lib/cts.tcl \
    flow/kythira_sf/cts.tcl flow/kythira_sf_w6/cts.tcl flow/kythira_sf_fast/cts.tcl
	$(KYTHIRA_SF_W6_ENV) $(call pnr_step,flow/lib/cts.tcl,$(KYTHIRA_SF_W6_DIR)/4_cts.log)
	$(KYTHIRA_SF_W6_ENV) $(call pnr_step,flow/kythira_sf/clock_report.tcl,$(KYTHIRA_SF_W6_DIR)/4_cts.clock_report.log)
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_ENV))

KYTHIRA_SF_W6_MODE_SDC_func := $(KYTHIRA_SF_W6_SDC)
KYTHIRA_SF_W6_MODE_SDC_shift := $(KYTHIRA_SF_W6_SDC)
$(eval $(call routing_stages,kythira_sf_w6,KYTHIRA_SF_W6))

# TOP CHECKS
slack-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/3_place.odb
	tclsh scripts/check_slack.tcl $(KYTHIRA_SF_W6_DIR)/reports/3_place.summary.rpt kythira_sf_w6

slack-final-kythira_sf_w6: timing-kythira_sf_w6
	for report in $(KYTHIRA_SF_W6_DIR)/reports/6_final.{func,shift}.{ss,ff}.summary.rpt; do \
	  tclsh scripts/check_slack.tcl $$report kythira_sf_w6 || exit 1; \
	done

check-floorplan-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/3_place.odb
	$(KYTHIRA_SF_W6_ENV) FLOW_CHECK_DB=$(KYTHIRA_SF_W6_DIR)/3_place.odb \
	  $(call pnr_step,scripts/check_floorplan.tcl,$(KYTHIRA_SF_W6_DIR)/check_floorplan.log) \
	  || { tail -n 30 $(KYTHIRA_SF_W6_DIR)/check_floorplan.log; exit 1; }
	tail -n 14 $(KYTHIRA_SF_W6_DIR)/check_floorplan.log

early-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/3_place.odb
	signoff run signoff/kythira_sf_w6.toml --early $(KYTHIRA_SF_W6_DIR)/3_place.def --out build/signoff_early_top_w6

# TOP GDS, PICTURE AND VIEWS
KYTHIRA_SF_W6_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KYTHIRA_SF_W6_BANK_LEF)

.PHONY: gds-kythira_sf_w6 image-routed-kythira_sf_w6
gds-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/final.gds
$(KYTHIRA_SF_W6_DIR)/final.gds: $(KYTHIRA_SF_W6_DIR)/6_final.odb $(SF_BANK_W6_DIR)/final.gds flow/lib/gds.py
	python3 flow/lib/gds.py --def $(KYTHIRA_SF_W6_DIR)/final.def --top kythira_sf \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KYTHIRA_SF_W6_GDS_LEFS) --gds $(KYTHIRA_SF_GDS_CELLS) \
	  --block sf_bank=$(SF_BANK_W6_DIR)/final.gds --empty 'fakeram.*' --out $@ > $(KYTHIRA_SF_W6_DIR)/gds.log 2>&1 \
	  || { cat $(KYTHIRA_SF_W6_DIR)/gds.log; exit 1; }
	tail -n 2 $(KYTHIRA_SF_W6_DIR)/gds.log
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_GDS_LEFS) $(KYTHIRA_SF_GDS_CELLS))

image-routed-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/routed.png
$(KYTHIRA_SF_W6_DIR)/routed.png: $(KYTHIRA_SF_W6_DIR)/6_final.odb flow/kythira_sf/image.tcl
	$(KYTHIRA_SF_W6_ENV) FLOW_IMAGE_DEF=$(KYTHIRA_SF_W6_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/kythira_sf/image.tcl > $(KYTHIRA_SF_W6_DIR)/image_routed.log 2>&1

KYTHIRA_SF_W6_VIEW_STAGE ?= 6_final
$(eval $(call view_stages,kythira_sf,KYTHIRA_SF_W6,views-kythira_sf_w6,$(KYTHIRA_SF_W6_SETTINGS)))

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
