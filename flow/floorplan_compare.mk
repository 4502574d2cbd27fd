# The top's present floorplan against one with the band between the caller rows, each through placement and
# global route with ideal clocks, with the same placement and routing scripts and settings. Each floorplan builds
# in a folder of its own, which links the top's netlist and the caller's and macros' views, so that the flow's
# scripts run there unchanged.
COMPARE := $(MBC_BUILD)/mbc_top_compare
COMPARE_FLOORPLANS := present middle middle_repeaters
COMPARE_SCRIPT_present := $(FLOW_DIR)/scripts/top_floorplan.tcl
COMPARE_SCRIPT_middle := $(FLOW_DIR)/mbc_top/floorplan_middle.tcl
COMPARE_SCRIPT_middle_repeaters := $(FLOW_DIR)/mbc_top/floorplan_middle.tcl
COMPARE_SETTINGS_present := settings.tcl
COMPARE_SETTINGS_middle := settings.tcl
COMPARE_SETTINGS_middle_repeaters := settings_middle_repeaters.tcl

# $(1) floorplan, $(2) script, $(3) log
compare_stage = cd $(MBC_ROOT) && ulimit -s 262144 && MBC_LEVEL=mbc_top MBC_ROOT=$(MBC_ROOT) MBC_BUILD=$(COMPARE)/$(1) \
	MBC_SETTINGS=$(COMPARE_SETTINGS_$(1)) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads $(FLOW_THREADS) -log $(COMPARE)/$(1)/mbc_top/$(3) $(2)

define compare_floorplan
$(eval $(call stamp,mbc_top_compare/$(1)/floorplan,$(TOP)/1_synth.v $(CALLER_VIEWS) $(MACRO_LIBS) $(COMPARE_SCRIPT_$(1)) \
	$(addprefix $(FLOW_DIR)/,scripts/setup.tcl scripts/scan_swap.tcl scripts/top_pdn.tcl mbc_top/settings.tcl \
	mbc_top/settings_middle.tcl mbc_top/south_pins.txt)))

$(COMPARE)/$(1)/mbc_top/2_floorplan.odb: $(MBC_BUILD)/stamps/mbc_top_compare/$(1)/floorplan.sha256
	mkdir -p $(COMPARE)/$(1)/mbc_top $(COMPARE)/$(1)/mbc_caller
	ln -sfn $(TOP)/1_synth.v $(COMPARE)/$(1)/mbc_top/1_synth.v
	ln -sfn $(CALLER)/abstract $(COMPARE)/$(1)/mbc_caller/abstract
	ln -sfn $(MBC_BUILD)/macros $(COMPARE)/$(1)/macros
	$(call compare_stage,$(1),$(COMPARE_SCRIPT_$(1)),2_floorplan.log)

$(eval $(call stamp,mbc_top_compare/$(1)/place,$(COMPARE)/$(1)/mbc_top/2_floorplan.odb $(CALLER_VIEWS) \
	$(addprefix $(FLOW_DIR)/,scripts/setup.tcl scripts/fences.tcl mbc_top/compare_place.tcl scripts/caller_nets.tcl \
	mbc_top/south_repeaters.tcl scripts/scan_stitch.tcl mbc_top/$(COMPARE_SETTINGS_$(1)) mbc_top/settings.tcl \
	mbc_top/settings_middle.tcl constraints/mbc_top.flow.sdc constraints/mbc_top.func.sdc)))

$(COMPARE)/$(1)/mbc_top/3_place.odb: $(MBC_BUILD)/stamps/mbc_top_compare/$(1)/place.sha256
	$(call compare_stage,$(1),$(FLOW_DIR)/mbc_top/compare_place.tcl,3_place.log)

$(eval $(call stamp,mbc_top_compare/$(1)/route,$(COMPARE)/$(1)/mbc_top/3_place.odb $(CALLER_VIEWS) \
	$(addprefix $(FLOW_DIR)/,scripts/setup.tcl mbc_top/compare_route.tcl mbc_top/settings.tcl constraints/mbc_top.flow.sdc \
	constraints/mbc_top.func.sdc)))

$(COMPARE)/$(1)/mbc_top/compare.txt: $(MBC_BUILD)/stamps/mbc_top_compare/$(1)/route.sha256
	$(call compare_stage,$(1),$(FLOW_DIR)/mbc_top/compare_route.tcl,5_1_grt.log)

$(COMPARE)/$(1)/mbc_top/layout.png: $(COMPARE)/$(1)/mbc_top/3_place.def $(CALLER_VIEWS)
	klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py -rd layout_def=$$< \
	  -rd lefs="$(IMAGE_LEFS) $(CALLER)/abstract/mbc_caller.lef" -rd image=$$@ -rd width=1000
endef

$(foreach floorplan,$(COMPARE_FLOORPLANS),$(eval $(call compare_floorplan,$(floorplan))))

# the floorplans' figures side by side
$(COMPARE)/comparison.txt: $(COMPARE_FLOORPLANS:%=$(COMPARE)/%/mbc_top/compare.txt)
	awk -F '\t' -v names='$(COMPARE_FLOORPLANS)' 'FNR == 1 { column++ } column == 1 { order[++rows] = $$1 } { value[$$1, column] = $$2 } \
	  END { count = split(names, name, " "); printf "%-36s", "figure"; for (c = 1; c <= count; c++) printf "%24s", name[c]; print ""; \
	  for (r = 1; r <= rows; r++) { printf "%-36s", order[r]; for (c = 1; c <= count; c++) printf "%24s", value[order[r], c]; print "" } }' \
	  $^ > $@
	cat $@

.PHONY: top-floorplan-compare
top-floorplan-compare: $(COMPARE)/comparison.txt $(COMPARE_FLOORPLANS:%=$(COMPARE)/%/mbc_top/layout.png)
