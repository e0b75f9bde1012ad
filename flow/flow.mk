# ============================================================================
# flow.mk : make rules of the mrt flow, platform to placement
# ============================================================================

# Each stage runs again only when the content of its inputs changes. A stage's
# stamp holds a hash of its inputs and is rewritten only when that hash moves,
# so an unchanged netlist or database stops the chain.

MRT_ROOT      ?= $(CURDIR)
MRT_BUILD     ?= build/mrt
MRT_PLATFORM  ?= build/platform/asap7
MRT_STAMPS    := $(MRT_BUILD)/stamps
MRT_LOGS      := $(MRT_BUILD)/logs
MRT_TIMEOUT   ?= 3600
YOSYS         ?= yosys
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3

MRT_RTL       := $(if $(MRT_RTL_FILES),$(MRT_RTL_FILES),$(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[^"]*'))
MRT_SDC       := $(if $(MRT_SDC_FILES),$(MRT_SDC_FILES),constraints/mrt_func.sdc)
MRT_SHIFT_SDC := constraints/mrt_shift.sdc
MRT_SETUP     := flow/mrt/setup.tcl flow/lib/libraries.tcl
MRT_FLOW_LIB  := flow/lib/util.tcl flow/lib/scan.tcl
MRT_OVERRIDES := rtl=$(MRT_RTL_FILES) sdc=$(MRT_SDC_FILES) threads=$(MRT_THREADS)

export MRT_RTL_FILES MRT_SDC_FILES MRT_THREADS
export MRT_BUILD_DIR    := $(MRT_BUILD)
export MRT_PLATFORM_DIR := $(MRT_PLATFORM)

.PHONY: platform synth unit_sizes floorplan place cts global_route detail_route eco finish gds views layout_picture gds_picture mrt_force

platform:       $(MRT_PLATFORM).done
synth:          $(MRT_BUILD)/1_synth.v
unit_sizes:     $(MRT_BUILD)/reports/unit_sizes.txt
floorplan:      $(MRT_BUILD)/2_floorplan.odb
place:          $(MRT_BUILD)/3_place.odb
cts:            $(MRT_BUILD)/4_cts.odb
global_route:   $(MRT_BUILD)/5_1_grt.odb
detail_route:   $(MRT_BUILD)/5_2_route.odb
eco:            $(MRT_BUILD)/5_3_eco.odb
finish:         $(MRT_BUILD)/6_final.odb
gds:            $(MRT_BUILD)/6_final.gds
views:          $(MRT_BUILD)/views/mrt_SS.lib $(MRT_BUILD)/views/mrt_FF.lib $(MRT_BUILD)/views/mrt_TT.lib \
                $(MRT_BUILD)/views/mrt.lef $(MRT_BUILD)/views/mrt_shift.sdc
layout_picture: $(MRT_BUILD)/layout.png
gds_picture:    $(MRT_BUILD)/6_final.png

# ---------------------------------------------------------------- stamps and runs
# $(call mrt_stamp,files,extra text)
define mrt_stamp
@mkdir -p $(@D)
@{ for file in $(1); do test -f "$$file" || { echo "error: $$file is missing" >&2; exit 1; }; \
   printf '%s\n' "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# $(call mrt_run,stage,command)
define mrt_run
@mkdir -p $(MRT_LOGS) $(MRT_BUILD)/reports
@echo "running $(1), log in $(MRT_LOGS)/$(1).log"
@start=$$(date +%s); \
 if timeout $(MRT_TIMEOUT) $(2) > $(MRT_LOGS)/$(1).log 2>&1; then \
   echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(MRT_LOGS)/times.txt; \
 else \
   status=$$?; tail -40 $(MRT_LOGS)/$(1).log; rm -f $@; \
   echo "error: $(1) failed with status $$status" >&2; exit 1; \
 fi
endef

# ---------------------------------------------------------------- platform
$(MRT_STAMPS)/platform.sum: mrt_force
	$(call mrt_stamp,flow/stages/platform.sh $(FLOW_HOME)/platforms/asap7/config.mk,$(shell find $(FLOW_HOME)/platforms/asap7 -type f -printf '%P %s ' | sha256sum))

$(MRT_PLATFORM).done: $(MRT_STAMPS)/platform.sum
	$(call mrt_run,0_platform,flow/stages/platform.sh $(MRT_PLATFORM))
	@cp $< $@

# ---------------------------------------------------------------- synthesis
$(MRT_STAMPS)/synth.sum: mrt_force | $(MRT_PLATFORM).done
	$(call mrt_stamp,design.json $(MRT_RTL) flow/stages/synth.tcl flow/mrt/clock_gate_map.v flow/mrt/abc_speed.script $(MRT_SETUP) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/1_synth.v: $(MRT_STAMPS)/synth.sum
	$(call mrt_run,1_synth,$(YOSYS) -c flow/stages/synth.tcl)

# ---------------------------------------------------------------- unit sizes, outside CI
# The same synthesis with each unit kept as its own module, in a folder of
# its own so that the flat netlist is not touched.
$(MRT_BUILD)/reports/unit_sizes.txt: design.json $(MRT_RTL) flow/stages/unit_sizes.tcl flow/stages/synth.tcl flow/mrt/clock_gate_map.v flow/mrt/abc_speed.script $(MRT_SETUP) | $(MRT_PLATFORM).done
	$(call mrt_run,unit_sizes,env MRT_BUILD_DIR=$(MRT_BUILD)/unit_sizes $(YOSYS) -c flow/stages/unit_sizes.tcl)
	@cp $(MRT_BUILD)/unit_sizes/reports/unit_sizes.txt $@

# ---------------------------------------------------------------- floorplan
$(MRT_STAMPS)/floorplan.sum: mrt_force $(MRT_BUILD)/1_synth.v
	$(call mrt_stamp,$(MRT_BUILD)/1_synth.v $(MRT_SDC) flow/stages/floorplan.tcl flow/mrt/floorplan.tcl flow/mrt/pins.tcl flow/mrt/power.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/2_floorplan.odb: $(MRT_STAMPS)/floorplan.sum
	$(call mrt_run,2_floorplan,$(OPENROAD) -no_init -no_splash -exit flow/stages/floorplan.tcl)

# ---------------------------------------------------------------- placement
$(MRT_STAMPS)/place.sum: mrt_force $(MRT_BUILD)/2_floorplan.odb
	$(call mrt_stamp,$(MRT_BUILD)/2_floorplan.odb $(MRT_SDC) flow/stages/place.tcl flow/mrt/pins.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/3_place.odb: $(MRT_STAMPS)/place.sum
	$(call mrt_run,3_place,$(OPENROAD) -no_init -no_splash -exit flow/stages/place.tcl)

# ---------------------------------------------------------------- clock tree
$(MRT_STAMPS)/cts.sum: mrt_force $(MRT_BUILD)/3_place.odb
	$(call mrt_stamp,$(MRT_BUILD)/3_place.odb $(MRT_SDC) $(MRT_SHIFT_SDC) flow/stages/cts.tcl flow/mrt/clock.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/4_cts.odb: $(MRT_STAMPS)/cts.sum
	$(call mrt_run,4_cts,$(OPENROAD) -no_init -no_splash -exit flow/stages/cts.tcl)

# ---------------------------------------------------------------- routing
$(MRT_STAMPS)/global_route.sum: mrt_force $(MRT_BUILD)/4_cts.odb
	$(call mrt_stamp,$(MRT_BUILD)/4_cts.odb $(MRT_SDC) $(MRT_SHIFT_SDC) flow/stages/global_route.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/5_1_grt.odb: $(MRT_STAMPS)/global_route.sum
	$(call mrt_run,5_1_grt,$(OPENROAD) -no_init -no_splash -exit flow/stages/global_route.tcl)

$(MRT_STAMPS)/detail_route.sum: mrt_force $(MRT_BUILD)/5_1_grt.odb
	$(call mrt_stamp,$(MRT_BUILD)/5_1_grt.odb $(MRT_SDC) $(MRT_SHIFT_SDC) flow/stages/detail_route.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/5_2_route.odb: $(MRT_STAMPS)/detail_route.sum
	$(call mrt_run,5_2_route,$(OPENROAD) -no_init -no_splash -exit flow/stages/detail_route.tcl)

# ---------------------------------------------------------------- ECO on the routed database
$(MRT_STAMPS)/eco.sum: mrt_force $(MRT_BUILD)/5_2_route.odb
	$(call mrt_stamp,$(MRT_BUILD)/5_2_route.odb $(MRT_SDC) $(MRT_SHIFT_SDC) flow/stages/eco.tcl flow/lib/ports.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/5_3_eco_repair.odb: $(MRT_STAMPS)/eco.sum
	$(call mrt_run,5_3_eco,$(OPENROAD) -no_init -no_splash -exit flow/stages/eco.tcl)

# The ECO's detailed route runs in a process of its own, without the timing
# data, so that it fits the machine's memory.
$(MRT_STAMPS)/eco_route.sum: mrt_force $(MRT_BUILD)/5_3_eco_repair.odb
	$(call mrt_stamp,$(MRT_BUILD)/5_3_eco_repair.odb flow/stages/eco_route.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/5_3_eco.odb: $(MRT_STAMPS)/eco_route.sum
	$(call mrt_run,5_3_eco_route,$(OPENROAD) -no_init -no_splash -exit flow/stages/eco_route.tcl)

# ---------------------------------------------------------------- final database, GDS and views
$(MRT_STAMPS)/finish.sum: mrt_force $(MRT_BUILD)/5_3_eco.odb
	$(call mrt_stamp,$(MRT_BUILD)/5_3_eco.odb $(MRT_SDC) $(MRT_SHIFT_SDC) flow/stages/finish.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/6_final.odb: $(MRT_STAMPS)/finish.sum
	$(call mrt_run,6_finish,$(OPENROAD) -no_init -no_splash -exit flow/stages/finish.tcl)

$(MRT_BUILD)/6_final.gds: $(MRT_BUILD)/6_final.odb flow/stages/gds.sh flow/lib/def_short_ends.py
	$(call mrt_run,6_gds,sh flow/stages/gds.sh)

# One session for each timing model, one for the abstract, netlists and func
# SDC, and one for the shift SDC.
$(MRT_STAMPS)/views.sum: mrt_force $(MRT_BUILD)/6_final.odb
	$(call mrt_stamp,$(MRT_BUILD)/6_final.odb $(MRT_BUILD)/6_final.spef $(MRT_SDC) constraints/mrt_shift.sdc flow/stages/views.tcl $(MRT_SETUP) $(MRT_FLOW_LIB) $(MRT_PLATFORM).done,$(MRT_OVERRIDES))

$(MRT_BUILD)/views/mrt_SS.lib $(MRT_BUILD)/views/mrt_FF.lib $(MRT_BUILD)/views/mrt_TT.lib: \
  $(MRT_BUILD)/views/mrt_%.lib: $(MRT_STAMPS)/views.sum
	$(call mrt_run,6_views_$*,env MRT_VIEW=$* $(OPENROAD) -no_init -no_splash -exit flow/stages/views.tcl)

$(MRT_BUILD)/views/mrt.lef: $(MRT_STAMPS)/views.sum $(MRT_BUILD)/6_final.gds
	$(call mrt_run,6_views_layout,env MRT_VIEW=layout $(OPENROAD) -no_init -no_splash -exit flow/stages/views.tcl)

$(MRT_BUILD)/views/mrt_shift.sdc: $(MRT_STAMPS)/views.sum
	$(call mrt_run,6_views_shift,env MRT_VIEW=shift $(OPENROAD) -no_init -no_splash -exit flow/stages/views.tcl)

# ---------------------------------------------------------------- picture
$(MRT_BUILD)/layout.png: $(MRT_BUILD)/3_place.odb scripts/layout_picture.py
	$(OPENROAD) -python -exit -no_splash scripts/layout_picture.py -- $< $@

# Every layer of the final GDS, as KLayout draws it.
PYTHON_EXE ?= python3
$(MRT_BUILD)/6_final.png: $(MRT_BUILD)/6_final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $@

# Detailed routing of the flat block takes hours.
$(MRT_BUILD)/5_2_route.odb: MRT_TIMEOUT = 18000
$(MRT_BUILD)/5_3_eco_repair.odb: MRT_TIMEOUT = 3600
$(MRT_BUILD)/5_3_eco.odb:   MRT_TIMEOUT = 18000

# Global routing of the placed block, without the tree, to judge a floorplan.
.PHONY: route_estimate
route_estimate: $(MRT_BUILD)/3_place.odb flow/stages/route_estimate.tcl
	$(call mrt_run,3_route_estimate,$(OPENROAD) -no_init -no_splash -exit flow/stages/route_estimate.tcl)
