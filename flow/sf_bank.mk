SF_BANK_DIR := build/sf_bank
SF_BANK_SDC := constraints/sf_bank.sdc
SF_BANK_RTL ?= rtl/sf_pkg.sv rtl/sf_clock_gate.sv rtl/sf_tag_ram.sv rtl/sf_pred_ram.sv \
  rtl/sf_bank_lookup_queue.sv rtl/sf_bank_notice_queue.sv rtl/sf_bank_issue.sv rtl/sf_bank_way.sv \
  rtl/sf_bank_write_buffer.sv rtl/sf_bank_predictor.sv rtl/sf_bank_victim.sv rtl/sf_bank_update.sv \
  rtl/sf_bank_response.sv rtl/sf_bank.sv
SF_BANK_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

SF_BANK_ENV = FLOW_LEVEL=sf_bank FLOW_RESULTS=$(SF_BANK_DIR) FLOW_SDC=$(SF_BANK_SDC) \
  FLOW_NETLIST=$(SF_BANK_DIR)/1_synth.v
SF_BANK_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/sf_bank/config.tcl $(SF_BANK_SDC)

.PHONY: synth-sf_bank floorplan-sf_bank place-sf_bank cts-sf_bank image-sf_bank check-floorplan-sf_bank early-sf_bank

# SYNTHESIS
SF_BANK_SYNTH_ENV = SYNTH_TOP=sf_bank SYNTH_FILES="$(SF_BANK_RTL)" SYNTH_SDC=$(SF_BANK_SDC) \
  SYNTH_DIR=$(SF_BANK_DIR)/synth SYNTH_MACRO_LIBS="$(SF_BANK_MACRO_LIBS)" SYNTH_BLACKBOXES="" SYNTH_RESETS=mrst_n

synth-sf_bank: $(SF_BANK_DIR)/1_synth.v
$(SF_BANK_DIR)/1_synth.v: $(SF_BANK_RTL) $(SF_BANK_SDC) tools/synth.tcl
	mkdir -p $(SF_BANK_DIR)/synth
	$(SF_BANK_SYNTH_ENV) $(call synthesize,$(SF_BANK_DIR)/synth/synth.log)
	cp $(SF_BANK_DIR)/synth/sf_bank.v $@
	$(call record_inputs,$@,$(SF_BANK_SYNTH_ENV))

# FLOORPLAN
floorplan-sf_bank: $(SF_BANK_DIR)/2_floorplan.odb
$(SF_BANK_DIR)/2_floorplan.odb: $(SF_BANK_DIR)/1_synth.v $(SF_BANK_LIB) flow/lib/floorplan.tcl \
    flow/sf_bank/floorplan.tcl flow/sf_bank/pdn.tcl flow/sf_bank/pins.tcl
	$(SF_BANK_ENV) $(call pnr_step,flow/lib/floorplan.tcl,$(SF_BANK_DIR)/2_floorplan.log)
	$(call record_inputs,$@,$(SF_BANK_ENV))

# PLACEMENT
place-sf_bank: $(SF_BANK_DIR)/3_place.odb
$(SF_BANK_DIR)/3_place.odb: $(SF_BANK_DIR)/2_floorplan.odb $(SF_BANK_LIB) flow/lib/place.tcl \
    $(wildcard flow/sf_bank/place.tcl)
	$(SF_BANK_ENV) $(call pnr_step,flow/lib/place.tcl,$(SF_BANK_DIR)/3_place.log)
	$(call record_inputs,$@,$(SF_BANK_ENV))

image-sf_bank: $(SF_BANK_DIR)/placed.png
$(SF_BANK_DIR)/placed.png: $(SF_BANK_DIR)/3_place.odb flow/lib/image.tcl
	$(SF_BANK_ENV) FLOW_IMAGE_DEF=$(SF_BANK_DIR)/3_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/image.tcl > $(SF_BANK_DIR)/image.log 2>&1
	$(call record_inputs,$@,$(SF_BANK_ENV) FLOW_IMAGE_DEF=$(SF_BANK_DIR)/3_place.def)

# CHECKS
check-floorplan-sf_bank: $(SF_BANK_DIR)/3_place.odb
	$(SF_BANK_ENV) FLOW_CHECK_DB=$(SF_BANK_DIR)/3_place.odb \
	  $(call pnr_step,scripts/check_floorplan.tcl,$(SF_BANK_DIR)/check_floorplan.log) \
	  || { tail -n 30 $(SF_BANK_DIR)/check_floorplan.log; exit 1; }
	tail -n 12 $(SF_BANK_DIR)/check_floorplan.log

early-sf_bank: $(SF_BANK_DIR)/3_place.odb
	signoff run signoff/sf_bank.toml --early $(SF_BANK_DIR)/3_place.def --out build/signoff_early_bank

# CLOCK TREE
cts-sf_bank: $(SF_BANK_DIR)/4_cts.odb
$(SF_BANK_DIR)/4_cts.odb: $(SF_BANK_DIR)/3_place.odb $(SF_BANK_LIB) flow/lib/cts.tcl flow/sf_bank/cts.tcl
	$(SF_BANK_ENV) $(call pnr_step,flow/lib/cts.tcl,$(SF_BANK_DIR)/4_cts.log)
	$(call record_inputs,$@,$(SF_BANK_ENV))

# ROUTING, FINAL DATABASE AND EXTRACTED TIMING
SF_BANK_MODE_SDC_func := $(SF_BANK_SDC)
SF_BANK_MODE_SDC_shift := constraints/sf_bank_shift.sdc
$(eval $(call routing_stages,sf_bank,SF_BANK))

# GDS
# The platform ships no layout for the fakeram macros, so they stay empty
# cells and are judged as black boxes.
SF_BANK_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SF_BANK_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds-sf_bank
gds-sf_bank: $(SF_BANK_DIR)/final.gds
$(SF_BANK_DIR)/final.gds: $(SF_BANK_DIR)/6_final.odb flow/lib/gds.py
	python3 flow/lib/gds.py --def $(SF_BANK_DIR)/final.def --top sf_bank \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SF_BANK_GDS_LEFS) --gds $(SF_BANK_GDS_CELLS) \
	  --empty 'fakeram.*' --out $@ > $(SF_BANK_DIR)/gds.log 2>&1 || { cat $(SF_BANK_DIR)/gds.log; exit 1; }
	tail -n 1 $(SF_BANK_DIR)/gds.log
	$(call record_inputs,$@,$(SF_BANK_GDS_LEFS) $(SF_BANK_GDS_CELLS))

.PHONY: image-routed-sf_bank
image-routed-sf_bank: $(SF_BANK_DIR)/routed.png
$(SF_BANK_DIR)/routed.png: $(SF_BANK_DIR)/6_final.odb flow/lib/image.tcl
	$(SF_BANK_ENV) FLOW_IMAGE_DEF=$(SF_BANK_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/image.tcl > $(SF_BANK_DIR)/image_routed.log 2>&1
	$(call record_inputs,$@,$(SF_BANK_ENV) FLOW_IMAGE_DEF=$(SF_BANK_DIR)/final.def)

# VIEWS FOR THE TOP
SF_BANK_VIEW_STAGE ?= 6_final
$(eval $(call view_stages,sf_bank,SF_BANK))
