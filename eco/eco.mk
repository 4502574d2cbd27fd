ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_CONSTRAINTS := $(wildcard $(FLOW_DIR)/constraints/*.sdc)

# The detailed router repeats exactly only at a fixed thread count, so the rounds whose databases are signed off
# keep the count they ran with: the sixth A0 repair round six, the top's B0 nine and the caller's B0 four. Any other
# round takes FLOW_THREADS (eight by default, as the other A0 rounds ran).
ECO_THREADS.mbc_top_a0_6 := 6
ECO_THREADS.mbc_top_b0 := 9
ECO_THREADS.mbc_caller_b0 := 4

# one session of an ECO script: $(1) level, $(2) settings in eco/, $(3) script, $(4) log, $(5) more variables
eco_session = cd $(MBC_ROOT) && ulimit -s 262144 && $(5) MBC_LEVEL=$(1) ECO_SETTINGS=$(2) MBC_ROOT=$(MBC_ROOT) MBC_BUILD=$(MBC_BUILD) \
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(or $(ECO_THREADS.$(2)),$(FLOW_THREADS)) $(if $(4),-log $(4)) \
	$(ECO_DIR)/$(3)

# a source database and its parasitics, with % in the parasitics' name standing for each corner
eco_source_files = $(firstword $(1)) $(sort $(foreach corner,SS FF,$(subst %,$(corner),$(word 2,$(1)))))

# An ECO on a level's routed database. $(1) level, $(2) settings, $(3) result folder under the level, $(4) the
# level's constraint files and other inputs, $(5) the source database and its parasitics under the level, as the
# settings' eco_source names them (6_final by default). The settings name the source database, the constraints and
# the margins.
define eco_stage
$(eval $(call stamp,$(1)/$(2),$(addprefix $(MBC_BUILD)/$(1)/,$(call eco_source_files,$(or $(5),6_final.odb 6_final.spef))) \
	$(addprefix $(ECO_DIR)/,eco.tcl session.tcl cleanup.tcl cleanup_session.tcl libraries.tcl $(2).tcl) \
	$(addprefix $(FLOW_DIR)/,scripts/setup.tcl scripts/fences.tcl $(1)/settings.tcl) $(4)))

$(MBC_BUILD)/$(1)/$(3)/7_eco.odb: $(MBC_BUILD)/stamps/$(1)/$(2).sha256
	mkdir -p $$(dir $$@)
	rm -f $(MBC_BUILD)/$(1)/$(3)/7_eco_routed.odb
	set -o pipefail; $$(call eco_session,$(1),$(2),eco.tcl,$(MBC_BUILD)/$(1)/$(3)/7_eco.log,ECO_STDOUT=$(MBC_BUILD)/$(1)/$(3)/7_eco.out) \
	  | tee $(MBC_BUILD)/$(1)/$(3)/7_eco.out
	set -o pipefail; if [ -f $(MBC_BUILD)/$(1)/$(3)/7_eco_routed.odb ]; then \
	  $$(call eco_session,$(1),$(2),cleanup_session.tcl,$(MBC_BUILD)/$(1)/$(3)/7_eco_cleanup.log) \
	  | tee $(MBC_BUILD)/$(1)/$(3)/7_eco_cleanup.out; fi

$(MBC_BUILD)/$(1)/$(3)/7_eco.def $(MBC_BUILD)/$(1)/$(3)/7_eco.v: $(MBC_BUILD)/$(1)/$(3)/7_eco.odb

$(MBC_BUILD)/$(1)/$(3)/7_eco_SS.spef: $(MBC_BUILD)/$(1)/$(3)/7_eco.odb $(ECO_DIR)/extract.tcl
	$$(call eco_session,$(1),$(2),extract.tcl,$(MBC_BUILD)/$(1)/$(3)/7_eco_extract.log)

$(MBC_BUILD)/$(1)/$(3)/7_eco_TT.spef $(MBC_BUILD)/$(1)/$(3)/7_eco_FF.spef: $(MBC_BUILD)/$(1)/$(3)/7_eco_SS.spef

# timing in each mode at SS and FF, on the source database and on the result
$(MBC_BUILD)/$(1)/$(3)/before_%.log: $(MBC_BUILD)/stamps/$(1)/$(2).sha256 $(ECO_DIR)/report.tcl $(ECO_CONSTRAINTS)
	mkdir -p $$(dir $$@)
	$$(call eco_session,$(1),$(2),report.tcl,$$@,ECO_MODE=$$* ECO_LABEL=before \
	  ECO_DATABASE=$(MBC_BUILD)/$(1)/$(or $(firstword $(5)),6_final.odb) \
	  ECO_SPEF=$(MBC_BUILD)/$(1)/$(or $(word 2,$(5)),6_final.spef))

$(MBC_BUILD)/$(1)/$(3)/after_%.log: $(MBC_BUILD)/$(1)/$(3)/7_eco_SS.spef $(ECO_DIR)/report.tcl $(ECO_CONSTRAINTS)
	$$(call eco_session,$(1),$(2),report.tcl,$$@,ECO_MODE=$$* ECO_LABEL=after \
	  ECO_DATABASE=$(MBC_BUILD)/$(1)/$(3)/7_eco.odb ECO_SPEF=$(MBC_BUILD)/$(1)/$(3)/7_eco_%.spef)
endef

# caller B0 on the routed A0 caller
CALLER_B0 := $(CALLER)/eco
$(eval $(call eco_stage,mbc_caller,mbc_caller_b0,eco,$(addprefix $(FLOW_DIR)/constraints/,mbc_caller_b0.flow.sdc \
	mbc_caller.flow.sdc mbc_caller.func.sdc)))

$(CALLER_B0)/7_eco.gds: $(CALLER_B0)/7_eco.def $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(CALLER_B0)/klayout.lyt)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(CALLER_B0)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_caller -rd in_def=$(CALLER_B0)/7_eco_stream.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(CALLER_B0)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(CALLER_B0)/7_eco_gds.log 2>&1 || (tail $(CALLER_B0)/7_eco_gds.log; rm -f $@; exit 1)

CALLER_B0_REPORTS := $(foreach label,before after,$(foreach mode,func shift,$(CALLER_B0)/$(label)_$(mode).log))

.PHONY: caller-b0 caller-b0-check
caller-b0: $(CALLER_B0)/7_eco.odb $(CALLER_B0)/7_eco.gds $(CALLER_B0)/7_eco_SS.spef $(CALLER_B0_REPORTS)
	@grep -h "^eco " $(CALLER_B0)/7_eco.log $(CALLER_B0_REPORTS)

caller-b0-check: $(CALLER_B0)/7_eco.odb
	$(MAKE) check-hold-buffers check-slvt LEVEL=mbc_caller CHECK_DATABASE=$<

# caller B0 views for the top, one session for each corner, and its GDS
CALLER_B0_VIEWS := $(CALLER_B0)/abstract/mbc_caller.lef $(CALLER_B0)/abstract/mbc_caller.gds \
	$(foreach corner,SS TT FF,$(CALLER_B0)/abstract/mbc_caller_$(corner).lib $(CALLER_B0)/abstract/mbc_caller_$(corner).arrival)

$(CALLER_B0)/abstract/mbc_caller_%.lib: $(CALLER_B0)/7_eco_SS.spef $(ECO_DIR)/abstract.tcl $(FLOW_DIR)/constraints/mbc_caller_b0.func.sdc
	mkdir -p $(dir $@)
	$(call eco_session,mbc_caller,mbc_caller_b0,abstract.tcl,$(CALLER_B0)/abstract_$*.log,MBC_CORNER=$*)

$(CALLER_B0)/abstract/mbc_caller.lef: $(CALLER_B0)/abstract/mbc_caller_SS.lib
$(CALLER_B0)/abstract/mbc_caller_%.arrival: $(CALLER_B0)/abstract/mbc_caller_%.lib ;

$(CALLER_B0)/abstract/mbc_caller.gds: $(CALLER_B0)/7_eco.gds
	mkdir -p $(dir $@)
	cp $< $@

.PHONY: caller-b0-abstract
caller-b0-abstract: $(CALLER_B0_VIEWS)

# The B0 views' derate gap at the caller's inputs, on the B0 database, and copies of the views that carry it, as for
# A0 (flow/scripts/caller_view_gap.tcl, flow/scripts/view_margin.py)
$(eval $(call stamp,mbc_caller/b0_view_gap,$(CALLER_B0)/7_eco.odb $(foreach corner,SS TT FF,$(CALLER_B0)/7_eco_$(corner).spef) \
	$(addprefix $(FLOW_DIR)/,scripts/setup.tcl scripts/caller_view_gap.tcl)))

$(CALLER_B0)/view_gap_%.txt: $(MBC_BUILD)/stamps/mbc_caller/b0_view_gap.sha256
	$(call openroad_stage,mbc_caller,caller_view_gap.tcl,$(CALLER_B0)/view_gap_$*.log,MBC_CORNER=$* MBC_OUT=$@ MBC_GAP_SOURCE=eco/7_eco)

$(CALLER_B0)/abstract_margin/mbc_caller_%.lib: $(CALLER_B0)/abstract/mbc_caller_%.lib $(CALLER_B0)/view_gap_%.txt \
	$(FLOW_DIR)/scripts/view_margin.py
	mkdir -p $(dir $@)
	python3 $(FLOW_DIR)/scripts/view_margin.py $(CALLER_B0)/abstract/mbc_caller_$*.lib $(CALLER_B0)/view_gap_$*.txt $@

CALLER_B0_MARGIN_VIEWS := $(foreach corner,SS TT FF,$(CALLER_B0)/abstract_margin/mbc_caller_$(corner).lib)
CALLER_B0_VIEW_GAP := $(foreach corner,SS TT FF,$(CALLER_B0)/view_gap_$(corner).txt)
.SECONDARY: $(CALLER_B0_VIEW_GAP)

.PHONY: caller-b0-margined-views
caller-b0-margined-views: $(CALLER_B0_VIEW_GAP) $(CALLER_B0_MARGIN_VIEWS)
	grep -h "^caller_view_gap" $(foreach corner,SS TT FF,$(CALLER_B0)/view_gap_$(corner).log)

# A0 repair of the routed top, with the caller's A0 views
TOP_A0_ECO := $(TOP)/a0_eco
$(eval $(call eco_stage,mbc_top,mbc_top_a0,a0_eco,$(CALLER_VIEWS) $(addprefix $(FLOW_DIR)/constraints/,mbc_top.flow.sdc \
	mbc_top.func.sdc)))

$(TOP_A0_ECO)/7_eco.gds: $(TOP_A0_ECO)/7_eco.def $(CALLER)/6_final.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_A0_ECO)/klayout.lyt,$(CALLER)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_A0_ECO)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_A0_ECO)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_A0_ECO)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_A0_ECO)/7_eco_gds.log 2>&1 || (tail $(TOP_A0_ECO)/7_eco_gds.log; rm -f $@; exit 1)

.PHONY: top-a0-eco
top-a0-eco: $(TOP_A0_ECO)/7_eco.odb $(TOP_A0_ECO)/7_eco.gds $(TOP_A0_ECO)/7_eco_SS.spef \
	$(foreach label,before after,$(foreach mode,func shift,$(TOP_A0_ECO)/$(label)_$(mode).log))

# second A0 repair round on the first round's routed database and its parasitics
TOP_A0_ECO_2 := $(TOP)/a0_eco_2
$(eval $(call eco_stage,mbc_top,mbc_top_a0_2,a0_eco_2,$(CALLER_VIEWS) $(addprefix $(FLOW_DIR)/constraints/,mbc_top.flow.sdc \
	mbc_top.func.sdc),a0_eco/7_eco.odb a0_eco/7_eco_%.spef))

$(TOP_A0_ECO_2)/7_eco.gds: $(TOP_A0_ECO_2)/7_eco.def $(CALLER)/6_final.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_A0_ECO_2)/klayout.lyt,$(CALLER)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_A0_ECO_2)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_A0_ECO_2)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_A0_ECO_2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_A0_ECO_2)/7_eco_gds.log 2>&1 || (tail $(TOP_A0_ECO_2)/7_eco_gds.log; rm -f $@; exit 1)

.PHONY: top-a0-eco-2
top-a0-eco-2: $(TOP_A0_ECO_2)/7_eco.odb $(TOP_A0_ECO_2)/7_eco.gds $(TOP_A0_ECO_2)/7_eco_SS.spef \
	$(foreach label,before after,$(foreach mode,func shift,$(TOP_A0_ECO_2)/$(label)_$(mode).log))

# third A0 repair round, for hold behind the callers
TOP_A0_ECO_3 := $(TOP)/a0_eco_3
$(eval $(call eco_stage,mbc_top,mbc_top_a0_3,a0_eco_3,$(CALLER_VIEWS) $(addprefix $(FLOW_DIR)/constraints/,mbc_top.flow.sdc \
	mbc_top.func.sdc),a0_eco_2/7_eco.odb a0_eco_2/7_eco_%.spef))

$(TOP_A0_ECO_3)/7_eco.gds: $(TOP_A0_ECO_3)/7_eco.def $(CALLER)/6_final.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_A0_ECO_3)/klayout.lyt,$(CALLER)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_A0_ECO_3)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_A0_ECO_3)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_A0_ECO_3)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_A0_ECO_3)/7_eco_gds.log 2>&1 || (tail $(TOP_A0_ECO_3)/7_eco_gds.log; rm -f $@; exit 1)

.PHONY: top-a0-eco-3
top-a0-eco-3: $(TOP_A0_ECO_3)/7_eco.odb $(TOP_A0_ECO_3)/7_eco.gds $(TOP_A0_ECO_3)/7_eco_SS.spef \
	$(foreach label,before after,$(foreach mode,func shift,$(TOP_A0_ECO_3)/$(label)_$(mode).log))

# fourth A0 repair round, hold and setup without clock changes
TOP_A0_ECO_4 := $(TOP)/a0_eco_4
$(eval $(call eco_stage,mbc_top,mbc_top_a0_4,a0_eco_4,$(CALLER_VIEWS) $(addprefix $(FLOW_DIR)/constraints/,mbc_top.flow.sdc \
	mbc_top.func.sdc),a0_eco_3/7_eco.odb a0_eco_3/7_eco_%.spef))

$(TOP_A0_ECO_4)/7_eco.gds: $(TOP_A0_ECO_4)/7_eco.def $(CALLER)/6_final.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_A0_ECO_4)/klayout.lyt,$(CALLER)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_A0_ECO_4)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_A0_ECO_4)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_A0_ECO_4)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_A0_ECO_4)/7_eco_gds.log 2>&1 || (tail $(TOP_A0_ECO_4)/7_eco_gds.log; rm -f $@; exit 1)

.PHONY: top-a0-eco-4
top-a0-eco-4: $(TOP_A0_ECO_4)/7_eco.odb $(TOP_A0_ECO_4)/7_eco.gds $(TOP_A0_ECO_4)/7_eco_SS.spef \
	$(foreach label,before after,$(foreach mode,func shift,$(TOP_A0_ECO_4)/$(label)_$(mode).log))

# fifth A0 repair round: the callers through views whose input checks carry their derate gap, and the slowest leaf's
# sinks split (eco/mbc_top_a0_5.tcl)
TOP_A0_ECO_5 := $(TOP)/a0_eco_5
CALLER_MARGIN_VIEWS := $(foreach corner,SS TT FF,$(CALLER)/abstract_margin/mbc_caller_$(corner).lib)
$(eval $(call eco_stage,mbc_top,mbc_top_a0_5,a0_eco_5,$(CALLER_VIEWS) $(CALLER_MARGIN_VIEWS) \
	$(addprefix $(FLOW_DIR)/constraints/,mbc_top.flow.sdc mbc_top.func.sdc),a0_eco_4/7_eco.odb a0_eco_4/7_eco_%.spef))

$(TOP_A0_ECO_5)/7_eco.gds: $(TOP_A0_ECO_5)/7_eco.def $(CALLER)/6_final.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_A0_ECO_5)/klayout.lyt,$(CALLER)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_A0_ECO_5)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_A0_ECO_5)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_A0_ECO_5)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_A0_ECO_5)/7_eco_gds.log 2>&1 || (tail $(TOP_A0_ECO_5)/7_eco_gds.log; rm -f $@; exit 1)

.PHONY: top-a0-eco-5
top-a0-eco-5: $(TOP_A0_ECO_5)/7_eco.odb $(TOP_A0_ECO_5)/7_eco.gds $(TOP_A0_ECO_5)/7_eco_SS.spef \
	$(foreach label,before after,$(foreach mode,func shift,$(TOP_A0_ECO_5)/$(label)_$(mode).log))

# sixth A0 repair round, hold and setup after the fifth's clock split, through the margined views
TOP_A0_ECO_6 := $(TOP)/a0_eco_6
$(eval $(call eco_stage,mbc_top,mbc_top_a0_6,a0_eco_6,$(CALLER_VIEWS) $(CALLER_MARGIN_VIEWS) \
	$(addprefix $(FLOW_DIR)/constraints/,mbc_top.flow.sdc mbc_top.func.sdc),a0_eco_5/7_eco.odb a0_eco_5/7_eco_%.spef))

$(TOP_A0_ECO_6)/7_eco.gds: $(TOP_A0_ECO_6)/7_eco.def $(CALLER)/6_final.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_A0_ECO_6)/klayout.lyt,$(CALLER)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_A0_ECO_6)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_A0_ECO_6)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_A0_ECO_6)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_A0_ECO_6)/7_eco_gds.log 2>&1 || (tail $(TOP_A0_ECO_6)/7_eco_gds.log; rm -f $@; exit 1)

.PHONY: top-a0-eco-6
top-a0-eco-6: $(TOP_A0_ECO_6)/7_eco.odb $(TOP_A0_ECO_6)/7_eco.gds $(TOP_A0_ECO_6)/7_eco_SS.spef \
	$(foreach label,before after,$(foreach mode,func shift,$(TOP_A0_ECO_6)/$(label)_$(mode).log))

# top B0 on the routed A0 top as its last repair round left it, the database that A0 signs off, with the caller's
# B0 views, their input checks carrying the derate gap
TOP_B0 := $(TOP)/eco
$(eval $(call eco_stage,mbc_top,mbc_top_b0,eco,$(CALLER_B0_VIEWS) $(CALLER_B0_MARGIN_VIEWS) $(addprefix $(FLOW_DIR)/constraints/,mbc_top_b0.flow.sdc \
	mbc_top.flow.sdc mbc_top.func.sdc),a0_eco_6/7_eco.odb a0_eco_6/7_eco_%.spef))

.PHONY: top-b0
top-b0: $(TOP_B0)/7_eco.odb $(TOP_B0)/7_eco.gds $(TOP_B0)/7_eco_SS.spef $(foreach label,before after,$(foreach mode,func shift,$(TOP_B0)/$(label)_$(mode).log))

# The callers' layout comes from their B0 GDS.
$(TOP_B0)/7_eco.gds: $(TOP_B0)/7_eco.def $(CALLER_B0)/7_eco.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_B0)/klayout.lyt,$(CALLER_B0)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_B0)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_B0)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER_B0)/7_eco.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_B0)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_B0)/7_eco_gds.log 2>&1 || (tail $(TOP_B0)/7_eco_gds.log; rm -f $@; exit 1)

# second B0 round on the first's routed database and its parasitics, for the setup and hold misses that its
# extraction showed (eco/mbc_top_b0_2.tcl). It left the top worse (runs/top_repair_rounds.rst), and the top's B0
# database stays the first round's; the stage stands as the record of that attempt and is not part of make signoff.
TOP_B0_2 := $(TOP)/eco_2
$(eval $(call eco_stage,mbc_top,mbc_top_b0_2,eco_2,$(CALLER_B0_VIEWS) $(CALLER_B0_MARGIN_VIEWS) $(addprefix $(FLOW_DIR)/constraints/,mbc_top_b0.flow.sdc \
	mbc_top.flow.sdc mbc_top.func.sdc),eco/7_eco.odb eco/7_eco_%.spef))

.PHONY: top-b0-2
top-b0-2: $(TOP_B0_2)/7_eco.odb $(TOP_B0_2)/7_eco.gds $(TOP_B0_2)/7_eco_SS.spef $(foreach label,before after,$(foreach mode,func shift,$(TOP_B0_2)/$(label)_$(mode).log))

$(TOP_B0_2)/7_eco.gds: $(TOP_B0_2)/7_eco.def $(CALLER_B0)/7_eco.gds $(FLOW_DIR)/scripts/def_wire_ends.py
	$(call klayout_tech,$(TOP_B0_2)/klayout.lyt,$(CALLER_B0)/abstract/mbc_caller.lef)
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $< $(TOP_B0_2)/7_eco_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mbc_top -rd in_def=$(TOP_B0_2)/7_eco_stream.def -rd in_files="$(CELL_GDS) $(CALLER_B0)/7_eco.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_B0_2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_B0_2)/7_eco_gds.log 2>&1 || (tail $(TOP_B0_2)/7_eco_gds.log; rm -f $@; exit 1)

# picture of the routed top as its A0 repair left it
$(TOP_A0_ECO_6)/routed.png: $(TOP_A0_ECO_6)/7_eco.def $(CALLER_VIEWS)
	klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py -rd layout_def=$< \
	  -rd lefs="$(IMAGE_LEFS) $(CALLER)/abstract/mbc_caller.lef" -rd image=$@ -rd width=1000

.PHONY: top-a0-image
top-a0-image: $(TOP_A0_ECO_6)/routed.png
