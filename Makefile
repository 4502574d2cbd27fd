SHELL := /bin/bash
export TMPDIR := /tmp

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
SIGNOFF_CONFIGS := mbc_caller mbc_top mbc_caller_b0 mbc_top_b0
signoff: caller-final top-final caller-margined-views top-a0-eco top-a0-eco-2 top-a0-eco-3 top-a0-eco-4 top-a0-eco-5 \
	top-a0-eco-6 caller-b0 caller-b0-abstract caller-b0-margined-views top-b0
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --record || status=1; \
	done; \
	$(MAKE) -k caller-check-final top-check-final || status=1; \
	$(MAKE) -k checks-a0 || status=1; \
	$(MAKE) -k checks-b0 || status=1; \
	$(MAKE) check-b0-exposure B0_SPEF=1 || status=1; \
	exit $$status

clean:
	rm -rf build/*

include checks/checks.mk
