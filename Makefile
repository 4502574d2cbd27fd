SHELL := /bin/bash
export TMPDIR := /tmp
# a recipe that fails leaves no target behind that a later run would take as made
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/floorplan_compare.mk
include flow/handoff.mk
include eco/eco.mk
include model/model.mk
-include model/murphi/model.mk

LEVELS := mbc_caller mbc_top
CHECKS_CI := lock,design,bench,mutants
OUT := build/signoff

.PHONY: help ci bench mutants coverage early signoff clean

help:
	@echo "make ci           the checks that run on every landing"
	@echo "make bench        lock, design and bench of both levels"
	@echo "make caller-place the caller through global placement"
	@echo "make top-place    the top through global placement"
	@echo "make early        signoff --early on the placed caller and the top"
	@echo "make signoff      both levels to GDS, sign-off and the project's own checks"
	@echo "make handoff-A0   hand-off views of both levels from the routed databases (handoff-B0 from the ECO's)"
	@echo "make coverage     line and branch coverage of both levels"
	@echo "make vectors      regenerate tests/cases from the model"
	@echo "make model        the Murphi protocol models (needs rumur)"

# function checks on the RTL, one output folder a level
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(OUT)/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CHECKS_CI) --out $(OUT)/$$level.ci || exit 1; \
	done

coverage:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage --out $(OUT)/$$level.coverage || exit 1; \
	done

early: caller-place top-synth
	signoff run signoff/mbc_caller.toml --early $(MBC_BUILD)/mbc_caller/3_place.odb --out $(OUT)/mbc_caller.early
	signoff run signoff/mbc_top.toml --early $(MBC_BUILD)/mbc_top/1_synth.v --out $(OUT)/mbc_top.early

ci: model-test vectors-check mutants coverage caller-check early

# Every level from a clean checkout to GDS, both B0 ECOs, sign-off of the four configurations and the project's own
# checks on the A0 and B0 databases of both levels. It runs for hours, outside CI, and goes on past a failure so
# that every miss is reported. A0 signs off the caller's routed database and the top as its six repair rounds left it,
# timed through the caller's margined views; B0 the same way through the caller's B0 views.
#
# Each configuration's sign-off starts once its own databases and views exist, so that with make -j2 the caller's
# runs overlap the top's flow. They run one after another (caller, caller B0, top, top B0): a level's sign-off reads
# its caller's, and each run records into runs/signoff.csv. A run's exit status goes into a file of its own, written
# only when the run ends, so that a make stopped part way and started again skips the runs whose inputs have not
# changed since; the target fails at the end if any run or check failed.
SIGNOFF_CONFIGS := mbc_caller mbc_caller_b0 mbc_top mbc_top_b0
SIGNOFF_JOBS ?= 6
SIGNOFF_STATUS := $(MBC_BUILD)/signoff_status

$(SIGNOFF_STATUS)/mbc_caller: signoff/mbc_caller.toml $(CALLER)/6_final.odb $(CALLER)/6_final.gds | caller-final
$(SIGNOFF_STATUS)/mbc_caller_b0: signoff/mbc_caller_b0.toml $(CALLER_B0)/7_eco.odb $(CALLER_B0)/7_eco.gds \
	| caller-b0 caller-b0-abstract $(SIGNOFF_STATUS)/mbc_caller
$(SIGNOFF_STATUS)/mbc_top: signoff/mbc_top.toml $(TOP_A0_ECO_6)/7_eco.odb $(TOP_A0_ECO_6)/7_eco.gds \
	$(CALLER_MARGIN_VIEWS) | top-a0-eco top-a0-eco-2 top-a0-eco-3 top-a0-eco-4 top-a0-eco-5 top-a0-eco-6 \
	caller-margined-views $(SIGNOFF_STATUS)/mbc_caller_b0
$(SIGNOFF_STATUS)/mbc_top_b0: signoff/mbc_top_b0.toml $(TOP_B0)/7_eco.odb $(TOP_B0)/7_eco.gds \
	$(CALLER_B0_MARGIN_VIEWS) | top-b0 caller-b0-margined-views $(SIGNOFF_STATUS)/mbc_top

$(SIGNOFF_STATUS)/%:
	mkdir -p $(SIGNOFF_STATUS)
	status=0; signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record || status=$$?; echo $$status > $@.part; mv $@.part $@

signoff: $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_CONFIGS))
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$config)" = 0 ] || { echo "signoff: $$config exited $$(cat $(SIGNOFF_STATUS)/$$config)"; status=1; }; \
	done; \
	$(MAKE) -k caller-check-final top-check-final || status=1; \
	$(MAKE) -k checks-a0 || status=1; \
	$(MAKE) -k checks-b0 || status=1; \
	$(MAKE) check-b0-exposure B0_SPEF=1 || status=1; \
	exit $$status

clean:
	rm -rf build/*

include checks/checks.mk
