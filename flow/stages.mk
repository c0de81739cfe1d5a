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
