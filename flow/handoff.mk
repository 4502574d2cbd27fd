# Hand-off views of each revision and level, written from the routed databases. HANDOFF_SOURCE may name another
# build's flow folder, which is then only read.
HANDOFF_SOURCE ?= $(MBC_BUILD)
HANDOFF_BUILD ?= $(MBC_ROOT)/build/handoff
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# A0 of the top is its routed database after its six repair rounds, the one that its A0 sign-off reads.
handoff_database_A0 = $(HANDOFF_SOURCE)/$(1)/$(if $(filter mbc_top,$(1)),a0_eco_6/7_eco,6_final).odb
handoff_database_B0 = $(HANDOFF_SOURCE)/$(1)/eco/7_eco.odb
handoff_sdc_A0 = $(FLOW_DIR)/constraints/$(1).$(2).sdc
handoff_sdc_B0 = $(FLOW_DIR)/constraints/$(1)_b0.$(2).sdc

# The caller's Liberty carries each input's on-chip variation gap, measured on the revision's own caller database
# (make caller-margined-views, caller-b0-margined-views), as the views that the top's sign-off reads do.
handoff_gap_A0 = $(CALLER)/view_gap_$(1).txt
handoff_gap_B0 = $(CALLER)/eco/view_gap_$(1).txt
handoff_margin_inputs = $(if $(filter mbc_caller,$(2)),$(call handoff_gap_$(1),$(3)) $(FLOW_DIR)/scripts/view_margin.py)

# B0's constraints source A0's of the same mode, so both are stamped.
handoff_sdc_inputs = $(sort $(call handoff_sdc_A0,$(2),$(3)) $(call handoff_sdc_$(1),$(2),$(3)))

define handoff_stamp
$(HANDOFF_BUILD)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) revision, $(2) level, $(3) tool, $(4) script, $(5) log, $(6) more variables
handoff_session = cd $(MBC_ROOT) && $(6) MBC_LEVEL=$(2) MBC_ROOT=$(MBC_ROOT) MBC_BUILD=$(HANDOFF_SOURCE) FLOW_HOME=$(FLOW_HOME) \
	HANDOFF_OUT=$(HANDOFF_BUILD)/$(1)/$(2) HANDOFF_DATABASE=$(call handoff_database_$(1),$(2)) \
	HANDOFF_CALLER=$(HANDOFF_BUILD)/$(1)/mbc_caller \
	$(3) -exit -no_init -threads $(HANDOFF_THREADS) $(FLOW_DIR)/scripts/$(4) > $(5) 2>&1 || (tail -5 $(5); exit 1)

HANDOFF_MACRO_LIBS := $(MACROS:%=$(HANDOFF_SOURCE)/macros/%.lib)
HANDOFF_SETUP := $(FLOW_DIR)/scripts/handoff_setup.tcl

# $(1) revision, $(2) level
define handoff_level
# layout, abstract, netlist and one extraction
$$(eval $$(call handoff_stamp,$(1)/$(2)/views,$(call handoff_database_$(1),$(2)) $(HANDOFF_MACRO_LIBS) \
	$(if $(filter mbc_top,$(2)),$(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller_SS.lib) $(HANDOFF_SETUP) \
	$(FLOW_DIR)/scripts/handoff_views.tcl))

$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_SS.spef: $(HANDOFF_BUILD)/stamps/$(1)/$(2)/views.sha256
	mkdir -p $$(dir $$@)
	$$(call handoff_session,$(1),$(2),openroad,handoff_views.tcl,$(HANDOFF_BUILD)/$(1)/$(2)/views.log)

$(HANDOFF_BUILD)/$(1)/$(2)/$(2).def $(HANDOFF_BUILD)/$(1)/$(2)/$(2).lef $(HANDOFF_BUILD)/$(1)/$(2)/$(2).v: \
	$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_SS.spef ;

# The extraction has one corner, so TT and FF are links to it.
$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_TT.spef $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_FF.spef: $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_SS.spef
	ln -f $$< $$@

# Liberty, one session a corner
$$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_stamp,$(1)/$(2)/liberty_$$(corner), \
	$(call handoff_database_$(1),$(2)) $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$$(corner).spef $(HANDOFF_MACRO_LIBS) \
	$(if $(filter mbc_top,$(2)),$(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller_$$(corner).lib) \
	$(HANDOFF_SETUP) $(FLOW_DIR)/scripts/handoff_liberty.tcl $(call handoff_sdc_inputs,$(1),$(2),func) \
	$(call handoff_margin_inputs,$(1),$(2),$$(corner)))))

$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_BUILD)/stamps/$(1)/$(2)/liberty_%.sha256
	$$(call handoff_session,$(1),$(2),openroad,handoff_liberty.tcl,$(HANDOFF_BUILD)/$(1)/$(2)/liberty_$$*.log,\
	HANDOFF_CORNER=$$* HANDOFF_SDC=$(call handoff_sdc_$(1),$(2),func))
	$(if $(call handoff_margin_inputs,$(1),$(2),x),python3 $(FLOW_DIR)/scripts/view_margin.py $$@ $(call handoff_gap_$(1),$$*) $$@)

$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_%.arrival: $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_%.lib ;

# timing in sta, one session a corner and mode; the SS session also writes the mode's resolved constraints
$$(foreach corner,$(HANDOFF_CORNERS),$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_stamp,$(1)/$(2)/timing_$$(mode)_$$(corner), \
	$(HANDOFF_BUILD)/$(1)/$(2)/$(2).v $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$$(corner).spef $(HANDOFF_MACRO_LIBS) \
	$(if $(filter mbc_top,$(2)),$(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller_$$(corner).lib) \
	$(HANDOFF_SETUP) $(FLOW_DIR)/scripts/handoff_timing.tcl $(call handoff_sdc_inputs,$(1),$(2),$$(mode))))))

$$(foreach corner,$(HANDOFF_CORNERS),$$(foreach mode,$(HANDOFF_MODES),$$(eval \
$(HANDOFF_BUILD)/$(1)/$(2)/timing_$$(mode)_$$(corner).txt: $(HANDOFF_BUILD)/stamps/$(1)/$(2)/timing_$$(mode)_$$(corner).sha256 ; \
	$$$$(call handoff_session,$(1),$(2),sta,handoff_timing.tcl,$(HANDOFF_BUILD)/$(1)/$(2)/timing_$$(mode)_$$(corner).log,\
	HANDOFF_CORNER=$$(corner) HANDOFF_MODE=$$(mode) HANDOFF_SDC=$(call handoff_sdc_$(1),$(2),$$(mode))))))

$(HANDOFF_BUILD)/$(1)/$(2)/$(2).%.sdc: $(HANDOFF_BUILD)/$(1)/$(2)/timing_%_SS.txt ;

$(HANDOFF_BUILD)/$(1)/$(2)/timing.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_BUILD)/$(1)/$(2)/timing_$(mode)_$(corner).txt))
	(echo "mode   corner  setup WNS  setup TNS failing  hold worst   hold TNS failing (ps, $(1) $(2))"; cat $$^) > $$@

# static drop on each rail
$$(eval $$(call handoff_stamp,$(1)/$(2)/ir,$(call handoff_database_$(1),$(2)) $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_TT.spef \
	$(HANDOFF_MACRO_LIBS) $(if $(filter mbc_top,$(2)),$(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller_TT.lib \
	$(HANDOFF_BUILD)/$(1)/mbc_caller/ir.txt) $(HANDOFF_SETUP) $(FLOW_DIR)/scripts/handoff_ir.tcl \
	$(call handoff_sdc_inputs,$(1),$(2),func)))

$(HANDOFF_BUILD)/$(1)/$(2)/ir.txt: $(HANDOFF_BUILD)/stamps/$(1)/$(2)/ir.sha256
	$$(call handoff_session,$(1),$(2),openroad,handoff_ir.tcl,$(HANDOFF_BUILD)/$(1)/$(2)/ir.log,\
	HANDOFF_SDC=$(call handoff_sdc_$(1),$(2),func))

# GDS, streamed like the flow's, with the callers from their own hand-off GDS
$(HANDOFF_BUILD)/$(1)/$(2)/$(2).gds: $(HANDOFF_BUILD)/$(1)/$(2)/$(2).def $(FLOW_DIR)/scripts/def_wire_ends.py \
	$(if $(filter mbc_top,$(2)),$(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller.gds $(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller.lef)
	$$(call klayout_tech,$(HANDOFF_BUILD)/$(1)/$(2)/klayout.lyt,$(if $(filter mbc_top,$(2)),$(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller.lef))
	python3 $(FLOW_DIR)/scripts/def_wire_ends.py $$< $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_stream.def
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_stream.def \
	  -rd in_files="$(CELL_GDS) $(if $(filter mbc_top,$(2)),$(HANDOFF_BUILD)/$(1)/mbc_caller/mbc_caller.gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(HANDOFF_BUILD)/$(1)/$(2)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HANDOFF_BUILD)/$(1)/$(2)/gds.log 2>&1 || (tail $(HANDOFF_BUILD)/$(1)/$(2)/gds.log; rm -f $$@; exit 1)
	rm $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_stream.def

HANDOFF_VIEWS_$(1)_$(2) := $(addprefix $(HANDOFF_BUILD)/$(1)/$(2)/,$(2).gds $(2).lef $(2).v timing.txt ir.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc))

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $$(HANDOFF_VIEWS_$(1)_$(2))
	@cat $(HANDOFF_BUILD)/$(1)/$(2)/timing.txt $(HANDOFF_BUILD)/$(1)/$(2)/ir.txt
endef

$(foreach revision,A0 B0,$(foreach level,mbc_caller mbc_top,$(eval $(call handoff_level,$(revision),$(level)))))

.PHONY: handoff-A0 handoff-B0 handoff
handoff-A0: handoff-A0-mbc_caller handoff-A0-mbc_top
handoff-B0: handoff-B0-mbc_caller handoff-B0-mbc_top
handoff: handoff-A0 handoff-B0
