# METAL REVISION A1 OF THE SIX-WAY TOP
# The counter freeze is a patch to copies of the frozen RTL and testbench.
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

.PHONY: synth-a1 compare-a1
synth-a1: $(A1_SYNTH_DIR)/1_synth.v
$(A1_SYNTH_DIR)/1_synth.v: $(A1_RTL) $(KYTHIRA_SF_W6_SDC) $(KYTHIRA_SF_W6_BANK_LIB) tools/synth.tcl \
    $(KIT_UPDATE_DIR)/manifest.txt
	mkdir -p $(A1_SYNTH_DIR)
	$(A1_SYNTH_ENV) $(call synthesize,$(A1_SYNTH_DIR)/synth.log)
	cp $(A1_SYNTH_DIR)/kythira_sf.v $@
	$(call record_inputs,$@,$(A1_SYNTH_ENV))

# The change, as the register inputs and clock-gate enables whose cones
# differ from A0's synthesized netlist.
compare-a1: $(A1_SYNTH_DIR)/compare.txt
$(A1_SYNTH_DIR)/compare.txt: $(KYTHIRA_SF_W6_DIR)/1_synth.v $(A1_SYNTH_DIR)/1_synth.v flow/kythira_sf_w6_a1/compare.py
	python3 flow/kythira_sf_w6_a1/compare.py $(KYTHIRA_SF_W6_DIR)/1_synth.v $(A1_SYNTH_DIR)/1_synth.v $@ \
	  $(foreach vt,RVT LVT SLVT,'$(KIT_UPDATE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*')
	cat $@
	$(call record_inputs,$@)

# PATCH
# The change goes onto spare cells of A0's routed top by script; the list of
# spares used is written into eco/a1.
A1_TOP_DIR := $(A1_DIR)/kythira_sf
A1_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLOW_BANNED_CELLS=$(KIT_UPDATE_BANNED) \
  FLOW_LEVEL=kythira_sf_w6_a1 FLOW_RESULTS=$(A1_TOP_DIR) FLOW_SDC=$(KYTHIRA_SF_W6_SDC) \
  FLOW_NETLIST=$(A1_SYNTH_DIR)/1_synth.v FLOW_BANK_LEF=$(KYTHIRA_SF_W6_BANK_LEF) \
  FLOW_BANK_LIB=$(KYTHIRA_SF_W6_BANK_LIB) FLOW_BANK_FAST_LIB=$(SF_BANK_W6_DIR)/sf_bank_fast.lib \
  FLOW_BANK_TYPICAL_LIB=$(SF_BANK_W6_DIR)/sf_bank_typical.lib
A1_LEFS := $(KIT_UPDATE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_UPDATE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KYTHIRA_SF_W6_BANK_LEF)
A1_USED := eco/a1/used_spares.txt

.PHONY: patch-a1 route-a1 final-a1
patch-a1: $(A1_TOP_DIR)/7_patch.def
$(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt $(A1_USED) $(A1_TOP_DIR)/patch_table.tsv &: \
    $(KYTHIRA_SF_W6_DIR)/final.def $(A1_SYNTH_DIR)/compare.txt flow/kythira_sf_w6_a1/patch.py
	mkdir -p $(A1_TOP_DIR)
	python3 flow/kythira_sf_w6_a1/patch.py --def $(KYTHIRA_SF_W6_DIR)/final.def --compare $(A1_SYNTH_DIR)/compare.txt \
	  --lef $(A1_LEFS) --out $(A1_TOP_DIR)/7_patch.def --touched $(A1_TOP_DIR)/touched.txt \
	  --used $(A1_USED) --table $(A1_TOP_DIR)/patch_table.tsv
	$(call record_inputs,$(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt $(A1_USED) $(A1_TOP_DIR)/patch_table.tsv)

# ROUTING
# New wires on M2 to M5 only, every other net held; the spliced DEF is A0's
# with the touched nets' pins and wiring.
route-a1: $(A1_TOP_DIR)/6_final.def
# A short at an old pin that a gaining net joins at sends that net to its
# next nearest old pin, and a held net that blocks a new wire is routed
# again, up to four attempts.
# The router's result follows its thread count, so the count is fixed.
A1_ROUTE_THREADS := 8
$(A1_TOP_DIR)/8_route.def: $(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt flow/kythira_sf_w6_a1/route.py \
    flow/kythira_sf_w6_a1/route_hints.txt
	grep -v '^#' flow/kythira_sf_w6_a1/route_hints.txt > $(A1_TOP_DIR)/8_route.avoid
	for attempt in 1 2 3 4; do \
	  FLOW_THREADS=$(A1_ROUTE_THREADS) openroad -python -exit flow/kythira_sf_w6_a1/route.py "$(A1_LEFS)" \
	    $(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt $@ $(A1_TOP_DIR)/8_route.avoid \
	    > $(A1_TOP_DIR)/8_route.log 2>&1 || { tail -n 30 $(A1_TOP_DIR)/8_route.log; exit 1; }; \
	  echo "attempt $$attempt: $$(grep 'Number of violations' $(A1_TOP_DIR)/8_route.log | tail -n 1)"; \
	  python3 flow/kythira_sf_w6_a1/avoid.py $@.drc.rpt $@.anchors $(A1_TOP_DIR)/touched.txt >> $(A1_TOP_DIR)/8_route.avoid && break; \
	done
	python3 flow/kythira_sf_w6_a1/avoid.py $@.drc.rpt $@.anchors $(A1_TOP_DIR)/touched.txt > /dev/null
	$(call record_inputs,$@)

$(A1_TOP_DIR)/6_final.def: $(KYTHIRA_SF_W6_DIR)/final.def $(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/8_route.def \
    $(A1_TOP_DIR)/touched.txt flow/kythira_sf_w6_a1/splice.py
	python3 flow/kythira_sf_w6_a1/splice.py $(KYTHIRA_SF_W6_DIR)/final.def $(A1_TOP_DIR)/7_patch.def \
	  $(A1_TOP_DIR)/8_route.def $(A1_TOP_DIR)/touched.txt $@
	cp $@ $(A1_TOP_DIR)/final.def
	$(call record_inputs,$@)

# FINAL DATABASE
final-a1: $(A1_TOP_DIR)/6_final.odb
$(A1_TOP_DIR)/6_final.odb: $(A1_TOP_DIR)/6_final.def $(KYTHIRA_SF_W6_BANK_VIEWS) flow/lib/common.tcl \
    flow/kythira_sf_w6_a1/final.tcl flow/kythira_sf_w6_a1/config.tcl $(KYTHIRA_SF_W6_SETTINGS)
	$(A1_ENV) $(call pnr_step,flow/kythira_sf_w6_a1/final.tcl,$(A1_TOP_DIR)/6_final.log)
	$(call record_inputs,$@,$(A1_ENV))

# SIGN-OFF PARASITICS AND EXTRACTED TIMING
# As every level's, one session for each mode and corner.
$(A1_TOP_DIR)/6_final.rcx.spef: $(A1_TOP_DIR)/6_final.odb flow/lib/extract.tcl
	$(A1_ENV) FLOW_TIMING_STAGE=6_final openroad -exit -no_splash -threads 1 flow/lib/extract.tcl \
	  > $(A1_TOP_DIR)/6_final.rcx.log 2>&1 || { tail -n 20 $(A1_TOP_DIR)/6_final.rcx.log; exit 1; }
	$(call record_inputs,$@,$(A1_ENV))

A1_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(A1_TOP_DIR)/reports/6_final.$(mode).$(corner).summary.rpt))

.PHONY: timing-a1 slack-final-a1 check-route-a1 gds-a1
timing-a1: $(A1_TIMING)
	@for report in $^; do echo "$$report"; sed 's/^/  /' $$report; done

$(A1_TOP_DIR)/reports/6_final.%.summary.rpt: $(A1_TOP_DIR)/6_final.odb $(A1_TOP_DIR)/6_final.rcx.spef flow/lib/timing.tcl \
    $(KYTHIRA_SF_W6_MODE_SDC_func) $(KYTHIRA_SF_W6_MODE_SDC_shift)
	mkdir -p $(A1_TOP_DIR)/reports
	$(A1_ENV) SIGNOFF_MODE=$(basename $*) FLOW_SDC=$(KYTHIRA_SF_W6_MODE_SDC_$(basename $*)) \
	  FLOW_TIMING_MODE=$(basename $*) FLOW_TIMING_CORNER=$(shell echo $(subst .,,$(suffix $*)) | tr a-z A-Z) \
	  $(call pnr_step,flow/lib/timing.tcl,$(A1_TOP_DIR)/timing_$*.log)
	$(call record_inputs,$@,$(A1_ENV) FLOW_SDC=$(KYTHIRA_SF_W6_MODE_SDC_$(basename $*)))

slack-final-a1: timing-a1
	for report in $(A1_TIMING); do tclsh scripts/check_slack.tcl $$report kythira_sf_w6_a1 || exit 1; done

# The router's own report of the patch's routing holds no violation.
check-route-a1: $(A1_TOP_DIR)/8_route.def
	python3 flow/kythira_sf_w6_a1/avoid.py $(A1_TOP_DIR)/8_route.def.drc.rpt $(A1_TOP_DIR)/8_route.def.anchors \
	  $(A1_TOP_DIR)/touched.txt
	grep 'Number of violations' $(A1_TOP_DIR)/8_route.log | tail -n 1

gds-a1: $(A1_TOP_DIR)/final.gds
$(A1_TOP_DIR)/final.gds: $(A1_TOP_DIR)/6_final.def $(SF_BANK_W6_DIR)/final.gds flow/lib/gds.py
	python3 flow/lib/gds.py --def $(A1_TOP_DIR)/final.def --top kythira_sf \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KYTHIRA_SF_W6_GDS_LEFS) --gds $(KYTHIRA_SF_GDS_CELLS) \
	  --block sf_bank=$(SF_BANK_W6_DIR)/final.gds --empty 'fakeram.*' --out $@ > $(A1_TOP_DIR)/gds.log 2>&1 \
	  || { cat $(A1_TOP_DIR)/gds.log; exit 1; }
	tail -n 2 $(A1_TOP_DIR)/gds.log
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_GDS_LEFS) $(KYTHIRA_SF_GDS_CELLS))

# The committed list of used spares is the one the patch writes.
.PHONY: a1-used-list
a1-used-list: $(A1_USED)
	git diff --exit-code -- $(A1_USED)

# NEW PATHS
# Worst setup and hold into each endpoint that the patch changed, in each
# mode and corner on sign-off's parasitics, for the run record.
A1_PATHS := $(foreach mode,func shift,$(foreach corner,ss ff,$(A1_TOP_DIR)/reports/paths.$(mode).$(corner).txt))

.PHONY: paths-a1
paths-a1: $(A1_PATHS)
	@cat $^

$(A1_TOP_DIR)/reports/paths.%.txt: $(A1_TOP_DIR)/6_final.odb $(A1_TOP_DIR)/6_final.rcx.spef flow/kythira_sf_w6_a1/paths.tcl \
    $(KYTHIRA_SF_W6_MODE_SDC_func) $(KYTHIRA_SF_W6_MODE_SDC_shift)
	mkdir -p $(A1_TOP_DIR)/reports
	$(A1_ENV) SIGNOFF_MODE=$(basename $*) FLOW_SDC=$(KYTHIRA_SF_W6_MODE_SDC_$(basename $*)) \
	  FLOW_TIMING_MODE=$(basename $*) FLOW_TIMING_CORNER=$(shell echo $(subst .,,$(suffix $*)) | tr a-z A-Z) \
	  FLOW_FREEZE_FLOP=$$(awk '$$3 == "a1_freeze" {print $$1}' $(A1_TOP_DIR)/patch_table.tsv) FLOW_PATHS_REPORT=$@ \
	  $(call pnr_step,flow/kythira_sf_w6_a1/paths.tcl,$(A1_TOP_DIR)/paths_$*.log)

# CLOSE-UP OF THE PATCH
# The spine from column 7 to column 12, with the new and rewired nets alone.
# A wire piece that A0's layout holds is drawn as A0's, any other as new, and
# each used group is drawn again below, enlarged, with its spares named.
A1_CLOSEUP_AREA := 200 112 352 146

.PHONY: closeup-a1
closeup-a1: $(A1_TOP_DIR)/patch.png
$(A1_TOP_DIR)/patch.png: $(KYTHIRA_SF_W6_DIR)/final.def $(A1_TOP_DIR)/6_final.def $(A1_USED) $(A1_TOP_DIR)/touched.txt \
    flow/kythira_sf_w6_a1/closeup.py
	python3 flow/kythira_sf_w6_a1/closeup.py --start $(KYTHIRA_SF_W6_DIR)/final.def --final $(A1_TOP_DIR)/final.def \
	  --touched $(A1_TOP_DIR)/touched.txt --used $(A1_USED) --lef $(A1_LEFS) --area $(A1_CLOSEUP_AREA) --out $@ \
	  > $(A1_TOP_DIR)/closeup.log 2>&1 || { cat $(A1_TOP_DIR)/closeup.log; exit 1; }
	cat $(A1_TOP_DIR)/closeup.log
