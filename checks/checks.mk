CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MBC_ROOT ?= $(abspath $(CHECKS_DIR)/..)
MBC_BUILD ?= $(MBC_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= $(MBC_ROOT)/build/checks
CHECKS_SIGNOFF ?= $(MBC_ROOT)/build/signoff

# the specification's limits
SLVT_LIMIT_PCT := 35
HOLD_BUFFER_LIMIT_PCT := 10

# LEVEL picks one level, otherwise every level is checked. CHECK_STAGE picks the flow's database.
CHECK_LEVELS = $(or $(LEVEL),mbc_caller mbc_top)
CHECK_STAGE ?= 6_final
check_database = $(or $(CHECK_DATABASE),$(MBC_BUILD)/$(1)/$(CHECK_STAGE).odb)
# the caller's database that the top's scan chains run through
CHECK_CALLER_DATABASE ?= $(MBC_BUILD)/mbc_caller/$(CHECK_STAGE).odb

.PHONY: check-four-state check-scan-shift check-slvt check-hold-buffers check-flat-timing checks

check-four-state:
	FLOW_HOME=$(FLOW_HOME) CHECKS_BUILD=$(CHECKS_BUILD) $(CHECKS_DIR)/four_state.sh

# The top's chains run through the callers, so the caller's netlist of the same stage is linked in.
check-scan-shift:
	for level in $(CHECK_LEVELS); do \
	  caller=$$([ $$level = mbc_top ] && echo "--caller $(CHECK_CALLER_DATABASE)"); \
	  FLOW_HOME=$(FLOW_HOME) python3 $(CHECKS_DIR)/scan_shift.py $$level $(call check_database,$$level) $$caller \
	    --work $(CHECKS_BUILD)/scan_shift || exit 1; \
	done

check-slvt:
	for level in $(CHECK_LEVELS); do \
	  CHECK_DATABASE=$(call check_database,$$level) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	    openroad -exit -no_init -threads 1 $(CHECKS_DIR)/slvt_share.tcl || exit 1; \
	done

check-hold-buffers:
	for level in $(CHECK_LEVELS); do \
	  CHECK_DATABASE=$(call check_database,$$level) HOLD_BUFFER_LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) \
	    openroad -exit -no_init -threads 1 $(CHECKS_DIR)/hold_buffers.tcl || exit 1; \
	done

# Sign-off's final netlists and parasitics of both levels, one sta session for each corner and mode.
FLAT_TOP_NETLIST ?= $(CHECKS_SIGNOFF)/mbc_top/layout/final.v
FLAT_CALLER_NETLIST ?= $(CHECKS_SIGNOFF)/mbc_caller/layout/final.v
FLAT_TOP_SPEF ?= $(CHECKS_SIGNOFF)/mbc_top/parasitics/%.spef
FLAT_CALLER_SPEF ?= $(CHECKS_SIGNOFF)/mbc_caller/parasitics/%.spef
FLAT_CONSTRAINTS ?= mbc_top

check-flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat_timing
	status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_WORK=$(CHECKS_BUILD)/flat_timing FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	    MBC_ROOT=$(MBC_ROOT) MBC_BUILD=$(MBC_BUILD) FLOW_HOME=$(FLOW_HOME) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CALLER_NETLIST=$(FLAT_CALLER_NETLIST) \
	    FLAT_TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) FLAT_CALLER_SPEF=$(subst %,$$corner,$(FLAT_CALLER_SPEF)) \
	      sta -no_init -no_splash -exit -threads 1 $(CHECKS_DIR)/flat_timing.tcl \
	      > $(CHECKS_BUILD)/flat_timing/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E "^(flat_timing|clock_arrival|Error)" $(CHECKS_BUILD)/flat_timing/$${corner}_$$mode.log || status=1; \
	  done; \
	done; \
	exit $$status

checks: check-four-state check-scan-shift check-slvt check-hold-buffers check-flat-timing

# B0 margins, judged on the routed A0 databases
B0_HOLD_MARGIN_PS := 5
B0_SLEW_LIMIT_PS := 120
B0_CHANGE_LIMIT_PCT := 4
B0_THREADS ?= 4

# One session for each mode. B0_TRIAL=1 adds a trial repair on the flow's constraints, whose free scan_en brings
# the hold paths of both modes into one repair. It serves placed databases only, since repair_design stops on a
# routed one (RSZ-0074). B0_SPEF=1 times each level with the parasitics of its own sign-off run.
.PHONY: check-b0-exposure
check-b0-exposure:
	mkdir -p $(CHECKS_BUILD)/b0_exposure
	for level in $(CHECK_LEVELS); do \
	  for mode in func shift $(if $(B0_TRIAL),flow); do \
	    log=$(CHECKS_BUILD)/b0_exposure/$${level}_$$mode.log; \
	    trial=$$([ $$mode = flow ] && echo 1 || echo 0); \
	    CHECK_DATABASE=$(call check_database,$$level) CHECK_MODE=$$mode CHECK_TRIAL=$$trial \
	    CHECK_SPEF=$(if $(B0_SPEF),$(CHECKS_SIGNOFF)/$$level/parasitics/%.spef) \
	    B0_HOLD_MARGIN_PS=$(B0_HOLD_MARGIN_PS) B0_SLEW_LIMIT_PS=$(B0_SLEW_LIMIT_PS) B0_CHANGE_LIMIT_PCT=$(B0_CHANGE_LIMIT_PCT) \
	    MBC_LEVEL=$$level MBC_ROOT=$(MBC_ROOT) MBC_BUILD=$(MBC_BUILD) FLOW_HOME=$(FLOW_HOME) \
	      openroad -exit -no_init -threads $(B0_THREADS) $(CHECKS_DIR)/b0_exposure.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(b0_|  [^ ])|Error" $$log; \
	    [ $$status = 0 ] || exit 1; \
	    for section in "hold FF" "slew SS" estimate $$([ $$trial = 1 ] && echo trial); do \
	      grep -q "^b0_exposure $$section" $$log || { echo "b0_exposure: $$log has no $$section section"; exit 1; }; \
	    done; \
	  done; \
	done

# The own checks on the databases that each configuration signs off: A0 on the routed caller and the top as its
# repair stage left it, B0 on both levels' ECO results. Flat timing reads each configuration's sign-off folder.
A0_CALLER_DATABASE := $(MBC_BUILD)/mbc_caller/6_final.odb
A0_TOP_DATABASE := $(MBC_BUILD)/mbc_top/a0_eco_6/7_eco.odb
B0_CALLER_DATABASE := $(MBC_BUILD)/mbc_caller/eco/7_eco.odb
B0_TOP_DATABASE := $(MBC_BUILD)/mbc_top/eco/7_eco.odb
LEVEL_CHECKS := check-scan-shift check-slvt check-hold-buffers

.PHONY: checks-a0 checks-b0
checks-a0:
	status=0; \
	$(MAKE) check-four-state || status=1; \
	$(MAKE) -k $(LEVEL_CHECKS) LEVEL=mbc_caller CHECK_DATABASE=$(A0_CALLER_DATABASE) || status=1; \
	$(MAKE) -k $(LEVEL_CHECKS) LEVEL=mbc_top CHECK_DATABASE=$(A0_TOP_DATABASE) \
	  CHECK_CALLER_DATABASE=$(A0_CALLER_DATABASE) || status=1; \
	$(MAKE) check-flat-timing || status=1; \
	exit $$status

checks-b0:
	status=0; \
	$(MAKE) -k $(LEVEL_CHECKS) LEVEL=mbc_caller CHECK_DATABASE=$(B0_CALLER_DATABASE) || status=1; \
	$(MAKE) -k $(LEVEL_CHECKS) LEVEL=mbc_top CHECK_DATABASE=$(B0_TOP_DATABASE) \
	  CHECK_CALLER_DATABASE=$(B0_CALLER_DATABASE) || status=1; \
	$(MAKE) check-flat-timing CHECKS_BUILD=$(CHECKS_BUILD)/b0 FLAT_CONSTRAINTS=mbc_top_b0 \
	  FLAT_TOP_NETLIST=$(CHECKS_SIGNOFF)/mbc_top_b0/layout/final.v FLAT_CALLER_NETLIST=$(CHECKS_SIGNOFF)/mbc_caller_b0/layout/final.v \
	  FLAT_TOP_SPEF=$(CHECKS_SIGNOFF)/mbc_top_b0/parasitics/%.spef \
	  FLAT_CALLER_SPEF=$(CHECKS_SIGNOFF)/mbc_caller_b0/parasitics/%.spef || status=1; \
	exit $$status
