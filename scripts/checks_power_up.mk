# POWER-UP RESET
# The RTL benches as the sign-off bench check builds them, run from all-zeros
# and all-ones register state. The sign-off runs start from all-zeros only.
POWER_UP_BUILD ?= $(BUILD)/checks/power_up
POWER_UP_CLOCK_CTRL ?= rtl/rrg_clock_ctrl.sv
POWER_UP_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_UP_SECONDS ?= 120
POWER_UP_TESTS_CH ?= reset basic park mbist
POWER_UP_TESTS_TOP ?= reset_core basic mbist

.PHONY: power-up-ch power-up-top

POWER_UP_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -Itb -Irtl -I.

# Design and bench files of one level, with POWER_UP_CLOCK_CTRL in place of
# the clock control so that another copy of it can be tried
power_up_files = $(subst rtl/rrg_clock_ctrl.sv,$(POWER_UP_CLOCK_CTRL),$(shell $(PYTHON) -c \
  'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
  designs/$(1).json))

# Build one level, then run every test from both start states. A run passes
# only with the bench's pass line and no failure or assertion in its log, so
# a crash, a timeout or a missing log fails it.
define power_up_level
	rm -rf $(POWER_UP_BUILD)/$(1)
	mkdir -p $(POWER_UP_BUILD)/$(1)
	test -f $(POWER_UP_CLOCK_CTRL)
	test -f $(POWER_UP_CELLS)
	$(POWER_UP_VERILATOR) --Mdir $(POWER_UP_BUILD)/$(1)/obj --top-module $(1)_tb rtl/macros/*.sv \
	  $(call power_up_files,$(1)) -v $(POWER_UP_CELLS) > $(POWER_UP_BUILD)/$(1)/build.log 2>&1
	MAKEFLAGS= make -s -C $(POWER_UP_BUILD)/$(1)/obj -f Vbench.mk -j $(JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(POWER_UP_BUILD)/$(1)/build.log 2>&1
	@status=0; \
	for test in $(2); do \
	  for start in zeros:0 ones:1; do \
	    log=$(POWER_UP_BUILD)/$(1)/run.$$test.$${start%%:*}.log; \
	    begin=$$EPOCHREALTIME; \
	    timeout $(POWER_UP_SECONDS) prlimit --fsize=50000000 --core=0 --stack=1000000000 \
	      $(POWER_UP_BUILD)/$(1)/obj/bench +verilator+seed+1 +verilator+rand+reset+$${start##*:} \
	      +test=$$test +period_ns=1.25 > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(awk "BEGIN { print $$EPOCHREALTIME - $$begin }"); \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $$log; then \
	      verdict=pass; \
	    else \
	      verdict=FAIL; status=1; \
	    fi; \
	    printf '%-12s %-6s %-5s exit %-4s %6.1f s\n' $$test $${start%%:*} $$verdict $$code $$seconds \
	      | tee -a $(POWER_UP_BUILD)/$(1)/summary.txt; \
	    grep -m 3 -E 'BENCH FAIL|Assertion failed|%Error' $$log; \
	  done; \
	done; \
	exit $$status
endef

power-up-ch:
	$(call power_up_level,rrg_channel,$(POWER_UP_TESTS_CH))

power-up-top:
	$(call power_up_level,dessie_rrg,$(POWER_UP_TESTS_TOP))
