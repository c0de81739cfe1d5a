# CONTENT STAMPS
# $(call record_inputs,TARGETS,SETTINGS) ends every stage recipe. It records the
# hash of each target and prerequisite, and the stage's settings, in
# FIRST_TARGET.inputs. A new checkout dates every source file anew, so make
# restamp dates each result whose record still holds just after its inputs,
# and a result whose input has changed just before that input. The thread
# count is not among the settings, so a result is reused whatever count built it.
record_inputs = @python3 scripts/restamp.py record --targets $(1) \
  --settings='$(subst ','\'',$(strip PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) $(2)))' \
  --inputs $^

.PHONY: restamp
restamp:
	python3 scripts/restamp.py build

# ROUTING STAGES
# $(call routing_stages,LEVEL,PREFIX) gives one level its global and detailed
# routing, route check, final database and extracted timing. PREFIX names the
# level's variables: PREFIX_DIR, PREFIX_ENV, PREFIX_LIB and the constraints of
# each mode, PREFIX_MODE_SDC_func and PREFIX_MODE_SDC_shift.
define routing_stages
.PHONY: grt-$(1) route-$(1) check-route-$(1) final-$(1) timing-$(1)

# GLOBAL ROUTE
grt-$(1): $$($(2)_DIR)/5_1_grt.odb
$$($(2)_DIR)/5_1_grt.odb: $$($(2)_DIR)/4_cts.odb $$($(2)_LIB) flow/lib/global_route.tcl
	$$($(2)_ENV) $$(call pnr_step,flow/lib/global_route.tcl,$$($(2)_DIR)/5_1_grt.log)
	$$(call record_inputs,$$@,$$($(2)_ENV))

# DETAILED ROUTE
route-$(1): $$($(2)_DIR)/5_2_route.odb
$$($(2)_DIR)/5_2_route.odb: $$($(2)_DIR)/5_1_grt.odb $$($(2)_LIB) flow/lib/detail_route.tcl $$(FLOW_ROUTE_HOOK)
	$$($(2)_ENV) $$(call pnr_step,flow/lib/detail_route.tcl,$$($(2)_DIR)/5_2_route.log)
	$$(call record_inputs,$$@,$$($(2)_ENV))

check-route-$(1): $$($(2)_DIR)/5_2_route.odb
	tclsh flow/lib/check_route.tcl $$($(2)_DIR)/reports/5_2_route.drc.rpt

# FILL, FINAL DATABASE AND PARASITICS
final-$(1): $$($(2)_DIR)/6_final.odb
$$($(2)_DIR)/6_final.odb: $$($(2)_DIR)/5_2_route.odb $$($(2)_LIB) flow/lib/final.tcl
	$$($(2)_ENV) $$(call pnr_step,flow/lib/final.tcl,$$($(2)_DIR)/6_final.log)
	$$(call record_inputs,$$@,$$($(2)_ENV))

# SIGN-OFF PARASITICS
# Made from the DEF by the open extractor, as sign-off makes them.
$$($(2)_DIR)/6_final.rcx.spef: $$($(2)_DIR)/6_final.odb $$($(2)_LIB) flow/lib/extract.tcl
	$$($(2)_ENV) FLOW_TIMING_STAGE=6_final openroad -exit -no_splash -threads 1 flow/lib/extract.tcl \
	  > $$($(2)_DIR)/6_final.rcx.log 2>&1 || { tail -n 20 $$($(2)_DIR)/6_final.rcx.log; exit 1; }
	$$(call record_inputs,$$@,$$($(2)_ENV))

# EXTRACTED TIMING
# One session for each mode and corner, on sign-off's parasitics, with the
# scan inputs held in each mode as sign-off holds them, and hardened blocks
# timed by the view of that corner.
$(2)_TIMING := $$(foreach mode,func shift,$$(foreach corner,ss ff,$$($(2)_DIR)/reports/6_final.$$(mode).$$(corner).summary.rpt))

timing-$(1): $$($(2)_TIMING)
	@for report in $$^; do echo "$$$$report"; sed 's/^/  /' $$$$report; done

$$($(2)_DIR)/reports/6_final.%.summary.rpt: $$($(2)_DIR)/6_final.odb $$($(2)_DIR)/6_final.rcx.spef flow/lib/timing.tcl $$($(2)_MODE_SDC_func) $$($(2)_MODE_SDC_shift)
	$$($(2)_ENV) SIGNOFF_MODE=$$(basename $$*) FLOW_SDC=$$($(2)_MODE_SDC_$$(basename $$*)) \
	  FLOW_TIMING_MODE=$$(basename $$*) FLOW_TIMING_CORNER=$$(shell echo $$(subst .,,$$(suffix $$*)) | tr a-z A-Z) \
	  $$(call pnr_step,flow/lib/timing.tcl,$$($(2)_DIR)/timing_$$*.log)
	$$(call record_inputs,$$@,$$($(2)_ENV) FLOW_SDC=$$($(2)_MODE_SDC_$$(basename $$*)))
endef

# VIEWS
# $(call view_stages,LEVEL,PREFIX[,TARGET[,SETTINGS]]) writes a level's abstract and its timing
# view of each corner, one session a corner, since with several corners loaded
# every view takes the slow clock-to-output. They come from the routed
# database and its parasitics unless PREFIX_VIEW_STAGE names an earlier stage.
# Their SDC has no set_driving_cell, which the timing model would otherwise
# add to every arc. SETTINGS lists the level's own settings files where they
# are not flow/LEVEL/config.tcl alone.
define view_stages
.PHONY: $(or $(3),views-$(1))
$(2)_VIEW_DEPS = $$($(2)_DIR)/$$($(2)_VIEW_STAGE).odb $$($(2)_DIR)/views.sdc \
  flow/lib/common.tcl flow/lib/views.tcl flow/lib/abstract.tcl $(or $(4),flow/$(1)/config.tcl)
$(2)_VIEW_ENV = $$($(2)_ENV) FLOW_SDC=$$($(2)_DIR)/views.sdc FLOW_VIEW_STAGE=$$($(2)_VIEW_STAGE)

$(or $(3),views-$(1)): $$($(2)_DIR)/$(1).lef $$($(2)_DIR)/$(1)_slow.lib $$($(2)_DIR)/$(1)_typical.lib $$($(2)_DIR)/$(1)_fast.lib

$$($(2)_DIR)/views.sdc: $$($(2)_SDC)
	grep -v '^set_driving_cell' $$< > $$@
	$$(call record_inputs,$$@)

$$($(2)_DIR)/$(1).lef $$($(2)_DIR)/$(1)_slow.lib &: $$($(2)_VIEW_DEPS)
	$$($(2)_VIEW_ENV) FLOW_VIEW_CORNER=SS $$(call pnr_step,flow/lib/views.tcl,$$($(2)_DIR)/views_slow.log)
	$$(call record_inputs,$$($(2)_DIR)/$(1).lef $$($(2)_DIR)/$(1)_slow.lib,$$($(2)_VIEW_ENV) FLOW_VIEW_CORNER=SS)

$$($(2)_DIR)/$(1)_typical.lib: $$($(2)_VIEW_DEPS)
	$$($(2)_VIEW_ENV) FLOW_VIEW_CORNER=TT $$(call pnr_step,flow/lib/views.tcl,$$($(2)_DIR)/views_typical.log)
	$$(call record_inputs,$$@,$$($(2)_VIEW_ENV) FLOW_VIEW_CORNER=TT)

$$($(2)_DIR)/$(1)_fast.lib: $$($(2)_VIEW_DEPS)
	$$($(2)_VIEW_ENV) FLOW_VIEW_CORNER=FF $$(call pnr_step,flow/lib/views.tcl,$$($(2)_DIR)/views_fast.log)
	$$(call record_inputs,$$@,$$($(2)_VIEW_ENV) FLOW_VIEW_CORNER=FF)
endef

# DERIVED LEVEL PAIRS
# $(call derived_pair,GRADE,PREFIX[,DEFINES]) builds sf_bank_GRADE and
# kythira_sf_GRADE fresh from the frozen RTL on the updated kit, with the
# released levels' stages. The top is timed with the partition's views and
# floorplanned around its abstract. PREFIX is GRADE in capitals, so the
# levels' variables start with SF_BANK_PREFIX and KYTHIRA_SF_PREFIX, and
# DEFINES go to synthesis of both levels. Before the call each level sets
# its _SDC and its _FLOORPLAN_INPUTS, the files besides its own scripts that
# its floorplan reads, and may set _PLACE_INPUTS and _CTS_INPUTS for further
# inputs of placement and clock tree.
define derived_pair
SF_BANK_$(2)_DIR := build/sf_bank_$(1)
SF_BANK_$(2)_MACRO_LIBS := $$(KIT_UPDATE_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
  $$(KIT_UPDATE_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

SF_BANK_$(2)_ENV = PLATFORM_DIR=$$(KIT_UPDATE_PLATFORM) FLOW_BANNED_CELLS=$$(KIT_UPDATE_BANNED) \
  FLOW_LEVEL=sf_bank_$(1) FLOW_RESULTS=$$(SF_BANK_$(2)_DIR) FLOW_SDC=$$(SF_BANK_$(2)_SDC) \
  FLOW_NETLIST=$$(SF_BANK_$(2)_DIR)/1_synth.v
SF_BANK_$(2)_SETTINGS := flow/lib/banned.tcl flow/sf_bank/config.tcl flow/sf_bank_$(1)/config.tcl
SF_BANK_$(2)_LIB := flow/lib/common.tcl flow/lib/scan.tcl $$(SF_BANK_$(2)_SETTINGS) \
  $$(SF_BANK_$(2)_SDC) $$(KIT_UPDATE_DIR)/manifest.txt

.PHONY: synth-sf_bank_$(1) floorplan-sf_bank_$(1) place-sf_bank_$(1) cts-sf_bank_$(1) \
  check-floorplan-sf_bank_$(1) early-sf_bank_$(1) slack-sf_bank_$(1) slack-final-sf_bank_$(1)

# PARTITION SYNTHESIS
SF_BANK_$(2)_SYNTH_ENV = PLATFORM_DIR=$$(KIT_UPDATE_PLATFORM) SYNTH_TOP=sf_bank SYNTH_FILES="$$(SF_BANK_RTL)" \
  SYNTH_SDC=$$(SF_BANK_$(2)_SDC) SYNTH_DIR=$$(SF_BANK_$(2)_DIR)/synth SYNTH_MACRO_LIBS="$$(SF_BANK_$(2)_MACRO_LIBS)" \
  SYNTH_BLACKBOXES="" SYNTH_RESETS=mrst_n$(if $(3), SYNTH_DEFINES=$(3))

synth-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/1_synth.v
$$(SF_BANK_$(2)_DIR)/1_synth.v: $$(SF_BANK_RTL) $$(SF_BANK_$(2)_SDC) tools/synth.tcl $$(KIT_UPDATE_DIR)/manifest.txt
	mkdir -p $$(SF_BANK_$(2)_DIR)/synth
	$$(SF_BANK_$(2)_SYNTH_ENV) $$(call synthesize,$$(SF_BANK_$(2)_DIR)/synth/synth.log)
	cp $$(SF_BANK_$(2)_DIR)/synth/sf_bank.v $$@
	$$(call record_inputs,$$@,$$(SF_BANK_$(2)_SYNTH_ENV))

# PARTITION FLOORPLAN, PLACEMENT AND CLOCK TREE
floorplan-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/2_floorplan.odb
$$(SF_BANK_$(2)_DIR)/2_floorplan.odb: $$(SF_BANK_$(2)_DIR)/1_synth.v $$(SF_BANK_$(2)_LIB) flow/lib/floorplan.tcl \
    $$(wildcard flow/sf_bank_$(1)/*.tcl) $$(SF_BANK_$(2)_FLOORPLAN_INPUTS)
	$$(SF_BANK_$(2)_ENV) $$(call pnr_step,flow/lib/floorplan.tcl,$$(SF_BANK_$(2)_DIR)/2_floorplan.log)
	$$(call record_inputs,$$@,$$(SF_BANK_$(2)_ENV))

place-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/3_place.odb
$$(SF_BANK_$(2)_DIR)/3_place.odb: $$(SF_BANK_$(2)_DIR)/2_floorplan.odb $$(SF_BANK_$(2)_LIB) flow/lib/place.tcl \
    flow/sf_bank_$(1)/place.tcl flow/sf_bank/place.tcl $$(SF_BANK_$(2)_PLACE_INPUTS)
	$$(SF_BANK_$(2)_ENV) $$(call pnr_step,flow/lib/place.tcl,$$(SF_BANK_$(2)_DIR)/3_place.log)
	$$(call record_inputs,$$@,$$(SF_BANK_$(2)_ENV))

cts-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/4_cts.odb
$$(SF_BANK_$(2)_DIR)/4_cts.odb: $$(SF_BANK_$(2)_DIR)/3_place.odb $$(SF_BANK_$(2)_LIB) flow/lib/cts.tcl \
    flow/sf_bank_$(1)/cts.tcl flow/sf_bank/cts.tcl $$(SF_BANK_$(2)_CTS_INPUTS)
	$$(SF_BANK_$(2)_ENV) $$(call pnr_step,flow/lib/cts.tcl,$$(SF_BANK_$(2)_DIR)/4_cts.log)
	$$(call record_inputs,$$@,$$(SF_BANK_$(2)_ENV))

SF_BANK_$(2)_MODE_SDC_func := $$(SF_BANK_$(2)_SDC)
SF_BANK_$(2)_MODE_SDC_shift := constraints/sf_bank_shift.sdc
$$(eval $$(call routing_stages,sf_bank_$(1),SF_BANK_$(2)))

# PARTITION CHECKS
slack-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/3_place.odb
	tclsh scripts/check_slack.tcl $$(SF_BANK_$(2)_DIR)/reports/3_place.summary.rpt sf_bank_$(1)

slack-final-sf_bank_$(1): timing-sf_bank_$(1)
	for report in $$(SF_BANK_$(2)_DIR)/reports/6_final.{func,shift}.{ss,ff}.summary.rpt; do \
	  tclsh scripts/check_slack.tcl $$$$report sf_bank_$(1) || exit 1; \
	done

check-floorplan-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/3_place.odb
	$$(SF_BANK_$(2)_ENV) FLOW_CHECK_DB=$$(SF_BANK_$(2)_DIR)/3_place.odb \
	  $$(call pnr_step,scripts/check_floorplan.tcl,$$(SF_BANK_$(2)_DIR)/check_floorplan.log) \
	  || { tail -n 30 $$(SF_BANK_$(2)_DIR)/check_floorplan.log; exit 1; }
	tail -n 12 $$(SF_BANK_$(2)_DIR)/check_floorplan.log

early-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/3_place.odb
	signoff run signoff/sf_bank_$(1).toml --early $$(SF_BANK_$(2)_DIR)/3_place.def --out build/signoff_early_bank_$(1)

# PARTITION GDS, PICTURE AND VIEWS
.PHONY: gds-sf_bank_$(1) image-routed-sf_bank_$(1)
gds-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/final.gds
$$(SF_BANK_$(2)_DIR)/final.gds: $$(SF_BANK_$(2)_DIR)/6_final.odb flow/lib/gds.py
	python3 flow/lib/gds.py --def $$(SF_BANK_$(2)_DIR)/final.def --top sf_bank \
	  --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(SF_BANK_GDS_LEFS) --gds $$(SF_BANK_GDS_CELLS) \
	  --empty 'fakeram.*' --out $$@ > $$(SF_BANK_$(2)_DIR)/gds.log 2>&1 || { cat $$(SF_BANK_$(2)_DIR)/gds.log; exit 1; }
	tail -n 1 $$(SF_BANK_$(2)_DIR)/gds.log
	$$(call record_inputs,$$@,$$(SF_BANK_GDS_LEFS) $$(SF_BANK_GDS_CELLS))

image-routed-sf_bank_$(1): $$(SF_BANK_$(2)_DIR)/routed.png
$$(SF_BANK_$(2)_DIR)/routed.png: $$(SF_BANK_$(2)_DIR)/6_final.odb flow/lib/image.tcl
	$$(SF_BANK_$(2)_ENV) FLOW_IMAGE_DEF=$$(SF_BANK_$(2)_DIR)/final.def FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/image.tcl > $$(SF_BANK_$(2)_DIR)/image_routed.log 2>&1

SF_BANK_$(2)_VIEW_STAGE ?= 6_final
$$(eval $$(call view_stages,sf_bank,SF_BANK_$(2),views-sf_bank_$(1),$$(SF_BANK_$(2)_SETTINGS)))

# TOP
KYTHIRA_SF_$(2)_DIR := build/kythira_sf_$(1)
KYTHIRA_SF_$(2)_BANK_LEF := $$(SF_BANK_$(2)_DIR)/sf_bank.lef
KYTHIRA_SF_$(2)_BANK_LIB := $$(SF_BANK_$(2)_DIR)/sf_bank_slow.lib
KYTHIRA_SF_$(2)_BANK_VIEWS := $$(KYTHIRA_SF_$(2)_BANK_LEF) $$(KYTHIRA_SF_$(2)_BANK_LIB) \
  $$(SF_BANK_$(2)_DIR)/sf_bank_fast.lib $$(SF_BANK_$(2)_DIR)/sf_bank_typical.lib

KYTHIRA_SF_$(2)_ENV = PLATFORM_DIR=$$(KIT_UPDATE_PLATFORM) FLOW_BANNED_CELLS=$$(KIT_UPDATE_BANNED) \
  FLOW_LEVEL=kythira_sf_$(1) FLOW_RESULTS=$$(KYTHIRA_SF_$(2)_DIR) FLOW_SDC=$$(KYTHIRA_SF_$(2)_SDC) \
  FLOW_NETLIST=$$(KYTHIRA_SF_$(2)_DIR)/1_synth.v FLOW_BANK_LEF=$$(KYTHIRA_SF_$(2)_BANK_LEF) \
  FLOW_BANK_LIB=$$(KYTHIRA_SF_$(2)_BANK_LIB) FLOW_BANK_FAST_LIB=$$(SF_BANK_$(2)_DIR)/sf_bank_fast.lib \
  FLOW_BANK_TYPICAL_LIB=$$(SF_BANK_$(2)_DIR)/sf_bank_typical.lib
KYTHIRA_SF_$(2)_SETTINGS := flow/lib/banned.tcl flow/kythira_sf/config.tcl flow/kythira_sf_$(1)/config.tcl
KYTHIRA_SF_$(2)_LIB := flow/lib/common.tcl flow/lib/scan.tcl $$(KYTHIRA_SF_$(2)_SETTINGS) \
  $$(KYTHIRA_SF_$(2)_SDC) $$(KIT_UPDATE_DIR)/manifest.txt

.PHONY: synth-kythira_sf_$(1) floorplan-kythira_sf_$(1) place-kythira_sf_$(1) cts-kythira_sf_$(1) \
  check-floorplan-kythira_sf_$(1) early-kythira_sf_$(1) slack-kythira_sf_$(1) slack-final-kythira_sf_$(1)

# TOP SYNTHESIS
KYTHIRA_SF_$(2)_SYNTH_ENV = PLATFORM_DIR=$$(KIT_UPDATE_PLATFORM) SYNTH_TOP=kythira_sf SYNTH_FILES="$$(KYTHIRA_SF_RTL)" \
  SYNTH_SDC=$$(KYTHIRA_SF_$(2)_SDC) SYNTH_DIR=$$(KYTHIRA_SF_$(2)_DIR)/synth \
  SYNTH_MACRO_LIBS="$$(KYTHIRA_SF_$(2)_BANK_LIB)" SYNTH_BLACKBOXES=sf_bank$(if $(3), SYNTH_DEFINES=$(3))

synth-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/1_synth.v
$$(KYTHIRA_SF_$(2)_DIR)/1_synth.v: $$(KYTHIRA_SF_RTL) $$(KYTHIRA_SF_$(2)_SDC) $$(KYTHIRA_SF_$(2)_BANK_LIB) tools/synth.tcl \
    $$(KIT_UPDATE_DIR)/manifest.txt
	mkdir -p $$(KYTHIRA_SF_$(2)_DIR)/synth
	$$(KYTHIRA_SF_$(2)_SYNTH_ENV) $$(call synthesize,$$(KYTHIRA_SF_$(2)_DIR)/synth/synth.log)
	cp $$(KYTHIRA_SF_$(2)_DIR)/synth/kythira_sf.v $$@
	$$(call record_inputs,$$@,$$(KYTHIRA_SF_$(2)_SYNTH_ENV))

# TOP FLOORPLAN, PLACEMENT AND CLOCK TREE
floorplan-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/2_floorplan.odb
$$(KYTHIRA_SF_$(2)_DIR)/2_floorplan.odb: $$(KYTHIRA_SF_$(2)_DIR)/1_synth.v $$(KYTHIRA_SF_$(2)_BANK_VIEWS) \
    $$(KYTHIRA_SF_$(2)_LIB) flow/kythira_sf/floorplan_stage.tcl $$(wildcard flow/kythira_sf_$(1)/*.tcl) \
    $$(KYTHIRA_SF_$(2)_FLOORPLAN_INPUTS)
	$$(KYTHIRA_SF_$(2)_ENV) $$(call pnr_step,flow/kythira_sf/floorplan_stage.tcl,$$(KYTHIRA_SF_$(2)_DIR)/2_floorplan.log)
	$$(call record_inputs,$$@,$$(KYTHIRA_SF_$(2)_ENV))

place-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/3_place.odb
$$(KYTHIRA_SF_$(2)_DIR)/3_place.odb: $$(KYTHIRA_SF_$(2)_DIR)/2_floorplan.odb $$(KYTHIRA_SF_$(2)_LIB) \
    flow/kythira_sf/place_stage.tcl flow/kythira_sf/place.tcl flow/kythira_sf/scan.tcl \
    flow/kythira_sf_$(1)/place.tcl flow/kythira_sf_$(1)/scan.tcl $$(KYTHIRA_SF_$(2)_PLACE_INPUTS)
	$$(KYTHIRA_SF_$(2)_ENV) $$(call pnr_step,flow/kythira_sf/place_stage.tcl,$$(KYTHIRA_SF_$(2)_DIR)/3_place.log)
	$$(call record_inputs,$$@,$$(KYTHIRA_SF_$(2)_ENV))

cts-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/4_cts.odb
$$(KYTHIRA_SF_$(2)_DIR)/4_cts.odb: $$(KYTHIRA_SF_$(2)_DIR)/3_place.odb $$(KYTHIRA_SF_$(2)_LIB) flow/lib/cts.tcl \
    flow/kythira_sf/cts.tcl flow/kythira_sf_$(1)/cts.tcl $$(KYTHIRA_SF_$(2)_CTS_INPUTS)
	$$(KYTHIRA_SF_$(2)_ENV) $$(call pnr_step,flow/lib/cts.tcl,$$(KYTHIRA_SF_$(2)_DIR)/4_cts.log)
	$$(KYTHIRA_SF_$(2)_ENV) $$(call pnr_step,flow/kythira_sf/clock_report.tcl,$$(KYTHIRA_SF_$(2)_DIR)/4_cts.clock_report.log)
	$$(call record_inputs,$$@,$$(KYTHIRA_SF_$(2)_ENV))

KYTHIRA_SF_$(2)_MODE_SDC_func := $$(KYTHIRA_SF_$(2)_SDC)
KYTHIRA_SF_$(2)_MODE_SDC_shift := $$(KYTHIRA_SF_$(2)_SDC)
$$(eval $$(call routing_stages,kythira_sf_$(1),KYTHIRA_SF_$(2)))

# TOP CHECKS
slack-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/3_place.odb
	tclsh scripts/check_slack.tcl $$(KYTHIRA_SF_$(2)_DIR)/reports/3_place.summary.rpt kythira_sf_$(1)

slack-final-kythira_sf_$(1): timing-kythira_sf_$(1)
	for report in $$(KYTHIRA_SF_$(2)_DIR)/reports/6_final.{func,shift}.{ss,ff}.summary.rpt; do \
	  tclsh scripts/check_slack.tcl $$$$report kythira_sf_$(1) || exit 1; \
	done

check-floorplan-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/3_place.odb
	$$(KYTHIRA_SF_$(2)_ENV) FLOW_CHECK_DB=$$(KYTHIRA_SF_$(2)_DIR)/3_place.odb \
	  $$(call pnr_step,scripts/check_floorplan.tcl,$$(KYTHIRA_SF_$(2)_DIR)/check_floorplan.log) \
	  || { tail -n 30 $$(KYTHIRA_SF_$(2)_DIR)/check_floorplan.log; exit 1; }
	tail -n 14 $$(KYTHIRA_SF_$(2)_DIR)/check_floorplan.log

early-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/3_place.odb
	signoff run signoff/kythira_sf_$(1).toml --early $$(KYTHIRA_SF_$(2)_DIR)/3_place.def --out build/signoff_early_top_$(1)

# TOP GDS, PICTURE AND VIEWS
KYTHIRA_SF_$(2)_GDS_LEFS := $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $$(foreach vt,R L SL,$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $$(KYTHIRA_SF_$(2)_BANK_LEF)

.PHONY: gds-kythira_sf_$(1) image-routed-kythira_sf_$(1)
gds-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/final.gds
$$(KYTHIRA_SF_$(2)_DIR)/final.gds: $$(KYTHIRA_SF_$(2)_DIR)/6_final.odb $$(SF_BANK_$(2)_DIR)/final.gds flow/lib/gds.py
	python3 flow/lib/gds.py --def $$(KYTHIRA_SF_$(2)_DIR)/final.def --top kythira_sf \
	  --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(KYTHIRA_SF_$(2)_GDS_LEFS) --gds $$(KYTHIRA_SF_GDS_CELLS) \
	  --block sf_bank=$$(SF_BANK_$(2)_DIR)/final.gds --empty 'fakeram.*' --out $$@ > $$(KYTHIRA_SF_$(2)_DIR)/gds.log 2>&1 \
	  || { cat $$(KYTHIRA_SF_$(2)_DIR)/gds.log; exit 1; }
	tail -n 2 $$(KYTHIRA_SF_$(2)_DIR)/gds.log
	$$(call record_inputs,$$@,$$(KYTHIRA_SF_$(2)_GDS_LEFS) $$(KYTHIRA_SF_GDS_CELLS))

image-routed-kythira_sf_$(1): $$(KYTHIRA_SF_$(2)_DIR)/routed.png
$$(KYTHIRA_SF_$(2)_DIR)/routed.png: $$(KYTHIRA_SF_$(2)_DIR)/6_final.odb flow/kythira_sf/image.tcl
	$$(KYTHIRA_SF_$(2)_ENV) FLOW_IMAGE_DEF=$$(KYTHIRA_SF_$(2)_DIR)/final.def FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/kythira_sf/image.tcl > $$(KYTHIRA_SF_$(2)_DIR)/image_routed.log 2>&1

KYTHIRA_SF_$(2)_VIEW_STAGE ?= 6_final
$$(eval $$(call view_stages,kythira_sf,KYTHIRA_SF_$(2),views-kythira_sf_$(1),$$(KYTHIRA_SF_$(2)_SETTINGS)))
endef
