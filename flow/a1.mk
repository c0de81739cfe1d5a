# REVISION A1 OF THE SIX-WAY TOP
# The counter freeze is a patch to copies of the RTL and testbench.
# The copies are refreshed by content, so that an unchanged patch leaves the
# dates of the copied files, and of every result built from them, as they are.
A1_DIR := build/a1
A1_RTL := $(patsubst rtl/%,$(A1_DIR)/rtl/%,$(KYTHIRA_SF_RTL))

.PHONY: a1-sources
a1-sources:
	rm -rf $(A1_DIR)/staging
	mkdir -p $(A1_DIR)/staging $(A1_DIR)/rtl $(A1_DIR)/tb
	cp -r rtl tb $(A1_DIR)/staging/
	patch -p1 -s -d $(A1_DIR)/staging < eco/a1/rtl.patch
	patch -p1 -s -d $(A1_DIR)/staging < eco/a1/tb.patch
	find $(A1_DIR)/staging -name '*.orig' -delete
	rsync -rc --delete $(A1_DIR)/staging/rtl/ $(A1_DIR)/rtl/
	rsync -rc --delete $(A1_DIR)/staging/tb/ $(A1_DIR)/tb/
	rm -rf $(A1_DIR)/staging

# SYNTHESIS OF THE A1 RTL
# As the six-way top, from the patched copies.
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_SYNTH_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) SYNTH_TOP=kythira_sf SYNTH_FILES="$(A1_RTL)" \
  SYNTH_SDC=$(KYTHIRA_SF_W6_SDC) SYNTH_DIR=$(A1_SYNTH_DIR) \
  SYNTH_MACRO_LIBS="$(KYTHIRA_SF_W6_BANK_LIB)" SYNTH_BLACKBOXES=sf_bank SYNTH_DEFINES=SF_WAYS=6

.PHONY: synth-a1
synth-a1: $(A1_SYNTH_DIR)/1_synth.v
$(A1_SYNTH_DIR)/1_synth.v: $(A1_RTL) $(KYTHIRA_SF_W6_SDC) $(KYTHIRA_SF_W6_BANK_LIB) tools/synth.tcl \
    $(KIT_UPDATE_DIR)/manifest.txt
	mkdir -p $(A1_SYNTH_DIR)
	$(A1_SYNTH_ENV) $(call synthesize,$(A1_SYNTH_DIR)/synth.log)
	cp $(A1_SYNTH_DIR)/kythira_sf.v $@
	$(call record_inputs,$@,$(A1_SYNTH_ENV))

# LAYOUT
# The six-way top's scripts lay out the A1 netlist over the six-way
# partitions, so the floorplan, placement and clock tree stages run as that
# level. The later stages read the same settings through A1's own.
A1_TOP_DIR := $(A1_DIR)/kythira_sf
A1_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLOW_BANNED_CELLS=$(KIT_UPDATE_BANNED) \
  FLOW_LEVEL=kythira_sf_w6_a1 FLOW_RESULTS=$(A1_TOP_DIR) FLOW_SDC=$(KYTHIRA_SF_W6_SDC) \
  FLOW_NETLIST=$(A1_SYNTH_DIR)/1_synth.v FLOW_BANK_LEF=$(KYTHIRA_SF_W6_BANK_LEF) \
  FLOW_BANK_LIB=$(KYTHIRA_SF_W6_BANK_LIB) FLOW_BANK_FAST_LIB=$(SF_BANK_W6_DIR)/sf_bank_fast.lib \
  FLOW_BANK_TYPICAL_LIB=$(SF_BANK_W6_DIR)/sf_bank_typical.lib
A1_LAYOUT_ENV = $(A1_ENV) FLOW_LEVEL=kythira_sf_w6
A1_LEFS := $(KIT_UPDATE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_UPDATE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KYTHIRA_SF_W6_BANK_LEF)

A1_TOP_ENV = $(A1_ENV)
A1_TOP_SDC := $(KYTHIRA_SF_W6_SDC)
A1_TOP_LIB := $(KYTHIRA_SF_W6_LIB) flow/kythira_sf_w6_a1/config.tcl
A1_TOP_MODE_SDC_func := $(KYTHIRA_SF_W6_SDC)
A1_TOP_MODE_SDC_shift := $(KYTHIRA_SF_W6_SDC)

.PHONY: floorplan-a1 place-a1 cts-a1 slack-a1 early-a1 slack-final-a1 gds-a1
floorplan-a1: $(A1_TOP_DIR)/2_floorplan.odb
$(A1_TOP_DIR)/2_floorplan.odb: $(A1_SYNTH_DIR)/1_synth.v $(KYTHIRA_SF_W6_BANK_VIEWS) $(A1_TOP_LIB) \
    flow/kythira_sf/floorplan_stage.tcl $(wildcard flow/kythira_sf_w6/*.tcl) $(KYTHIRA_SF_W6_FLOORPLAN_INPUTS)
	mkdir -p $(A1_TOP_DIR)
	$(A1_LAYOUT_ENV) $(call pnr_step,flow/kythira_sf/floorplan_stage.tcl,$(A1_TOP_DIR)/2_floorplan.log)
	$(call record_inputs,$@,$(A1_LAYOUT_ENV))

place-a1: $(A1_TOP_DIR)/3_place.odb
$(A1_TOP_DIR)/3_place.odb: $(A1_TOP_DIR)/2_floorplan.odb $(A1_TOP_LIB) flow/kythira_sf/place_stage.tcl \
    flow/kythira_sf/place.tcl flow/kythira_sf/scan.tcl flow/kythira_sf_w6/place.tcl flow/kythira_sf_w6/scan.tcl \
    $(KYTHIRA_SF_W6_PLACE_INPUTS)
	$(A1_LAYOUT_ENV) $(call pnr_step,flow/kythira_sf/place_stage.tcl,$(A1_TOP_DIR)/3_place.log)
	$(call record_inputs,$@,$(A1_LAYOUT_ENV))

cts-a1: $(A1_TOP_DIR)/4_cts.odb
$(A1_TOP_DIR)/4_cts.odb: $(A1_TOP_DIR)/3_place.odb $(A1_TOP_LIB) flow/lib/cts.tcl flow/kythira_sf/cts.tcl \
    flow/kythira_sf_w6/cts.tcl $(KYTHIRA_SF_W6_CTS_INPUTS)
	$(A1_LAYOUT_ENV) $(call pnr_step,flow/lib/cts.tcl,$(A1_TOP_DIR)/4_cts.log)
	$(A1_LAYOUT_ENV) $(call pnr_step,flow/kythira_sf/clock_report.tcl,$(A1_TOP_DIR)/4_cts.clock_report.log)
	$(call record_inputs,$@,$(A1_LAYOUT_ENV))

$(eval $(call routing_stages,a1,A1_TOP))

slack-a1: $(A1_TOP_DIR)/3_place.odb
	tclsh scripts/check_slack.tcl $(A1_TOP_DIR)/reports/3_place.summary.rpt kythira_sf_w6_a1

slack-final-a1: timing-a1
	for report in $(A1_TOP_TIMING); do tclsh scripts/check_slack.tcl $$report kythira_sf_w6_a1 || exit 1; done

early-a1: $(A1_TOP_DIR)/3_place.odb
	signoff run signoff/kythira_sf_w6_a1.toml --early $(A1_TOP_DIR)/3_place.def --out build/signoff_early_top_a1

gds-a1: $(A1_TOP_DIR)/final.gds
$(A1_TOP_DIR)/final.gds: $(A1_TOP_DIR)/6_final.odb $(SF_BANK_W6_DIR)/final.gds flow/lib/gds.py
	python3 flow/lib/gds.py --def $(A1_TOP_DIR)/final.def --top kythira_sf \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KYTHIRA_SF_W6_GDS_LEFS) --gds $(KYTHIRA_SF_GDS_CELLS) \
	  --block sf_bank=$(SF_BANK_W6_DIR)/final.gds --empty 'fakeram.*' --out $@ > $(A1_TOP_DIR)/gds.log 2>&1 \
	  || { cat $(A1_TOP_DIR)/gds.log; exit 1; }
	tail -n 2 $(A1_TOP_DIR)/gds.log
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_GDS_LEFS) $(KYTHIRA_SF_GDS_CELLS))

.PHONY: image-routed-a1
image-routed-a1: $(A1_TOP_DIR)/routed.png
$(A1_TOP_DIR)/routed.png: $(A1_TOP_DIR)/6_final.odb flow/kythira_sf/image.tcl
	$(A1_ENV) FLOW_IMAGE_DEF=$(A1_TOP_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/kythira_sf/image.tcl > $(A1_TOP_DIR)/image_routed.log 2>&1
