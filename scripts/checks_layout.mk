CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta

.PHONY: slvt-share slvt-share-ch slvt-share-top check-top-floorplan flat-timing

# Every input defaults to a sign-off run's out folder, which holds the final
# layout (layout/final.odb and final.v) and its parasitics (CORNER.spef).
# The inputs are no prerequisites: a missing one must fail the check, not
# start the flow that would build it.
SIGNOFF_OUT_CH ?= $(CHECKS_BUILD)/signoff/rrg_channel
SIGNOFF_OUT_TOP ?= $(CHECKS_BUILD)/signoff/dessie_rrg

# SLVT SHARE
SLVT_CH_DB ?= $(SIGNOFF_OUT_CH)/layout/final.odb
SLVT_TOP_DB ?= $(SIGNOFF_OUT_TOP)/layout/final.odb

slvt-share: slvt-share-ch slvt-share-top

slvt-share-ch:
	SLVT_DB=$(SLVT_CH_DB) $(OPENROAD) -no_init -exit $(CHECKS_ROOT)/scripts/slvt_share.tcl

slvt-share-top:
	SLVT_DB=$(SLVT_TOP_DB) $(OPENROAD) -no_init -exit $(CHECKS_ROOT)/scripts/slvt_share.tcl

# TOP FLOORPLAN
TOP_CHECK_DB ?= $(SIGNOFF_OUT_TOP)/layout/final.odb

check-top-floorplan:
	cd $(CHECKS_ROOT) && PROJECT_ROOT=$(CHECKS_ROOT) FLOW_HOME=$(FLOW_HOME) CHECK_DB=$(TOP_CHECK_DB) \
	  $(OPENROAD) -no_init -exit scripts/check_top_floorplan.tcl

# FLAT TIMING
# FLAT_PARASITICS=none times the netlists without parasitics, which never
# passes.
FLAT_CH_NETLIST ?= $(SIGNOFF_OUT_CH)/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT_TOP)/layout/final.v
FLAT_CH_PARASITICS ?= $(SIGNOFF_OUT_CH)/parasitics
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT_TOP)/parasitics
FLAT_PARASITICS ?= spef
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift mbist
FLAT_UNANNOTATED_MAX ?= 0
FLAT_THREADS ?= 4
FLAT_OUT ?= $(CHECKS_BUILD)/flat_timing

flat-timing:
	@failed=0; rm -f $(FLAT_OUT)/verdicts.txt; mkdir -p $(FLAT_OUT); \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    out=$(FLAT_OUT)/$$corner/$$mode; mkdir -p $$out; \
	    if [ "$(FLAT_PARASITICS)" = none ]; then top_spef=none; ch_spef=none; \
	    else top_spef=$(FLAT_TOP_PARASITICS)/$$corner.spef; ch_spef=$(FLAT_CH_PARASITICS)/$$corner.spef; fi; \
	    echo "flat-timing: $$corner $$mode, log in $$out/sta.log"; \
	    PROJECT_ROOT=$(CHECKS_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$$out \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_CH_NETLIST) \
	      FLAT_TOP_SPEF=$$top_spef FLAT_PARTITION_SPEF=$$ch_spef \
	      FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_THREADS=$(FLAT_THREADS) \
	      $(STA) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl > $$out/sta.log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep '^flat_timing: \(PASS\|FAIL\|INCOMPLETE\)' $$out/sta.log | tail -1); \
	    if [ -z "$$verdict" ]; then tail -5 $$out/sta.log; verdict="flat_timing: FAIL $$corner $$mode: no verdict, sta exited with $$status"; fi; \
	    if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q ': PASS '; then failed=1; fi; \
	    echo "$$verdict" | tee -a $(FLAT_OUT)/verdicts.txt; \
	  done; \
	done; \
	exit $$failed

# CLOCK ALIGNMENT
# Mean clock arrival of the spine's registers against the partitions' port
# registers, at SS and at FF, one corner a session, on the clock tree
# stage's databases by default. The two must track: the spine's offset from
# the partitions may differ between the corners by ALIGN_TRACKING ps at most.
ALIGN_CH_DB ?= $(CHECKS_BUILD)/rrg_channel/9_cts.odb
ALIGN_TOP_DB ?= $(CHECKS_BUILD)/dessie_rrg/9_cts.odb
ALIGN_PARTITION_VIEWS ?= $(CHECKS_BUILD)/rrg_channel/views_cts
ALIGN_OUT ?= $(CHECKS_BUILD)/clock_alignment
ALIGN_TRACKING ?= 10
ALIGN_THREADS ?= 4

.PHONY: clock-alignment
clock-alignment:
	rm -rf $(ALIGN_OUT)
	mkdir -p $(ALIGN_OUT)
	for corner in SS FF; do \
	  cd $(CHECKS_ROOT) && PROJECT_ROOT=$(CHECKS_ROOT) FLOW_HOME=$(FLOW_HOME) DESIGN=rrg_channel BUILD_DIR=$(ALIGN_OUT) \
	    THREADS=$(ALIGN_THREADS) ALIGN_CORNER=$$corner ALIGN_SOURCE=$(ALIGN_CH_DB) ALIGN_RESULT=$(ALIGN_OUT)/partition_$$corner.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_alignment.tcl > $(ALIGN_OUT)/partition_$$corner.log 2>&1 || { tail -5 $(ALIGN_OUT)/partition_$$corner.log; exit 1; }; \
	done
	cat $(ALIGN_OUT)/partition_SS.txt $(ALIGN_OUT)/partition_FF.txt > $(ALIGN_OUT)/partition.txt
	for corner in SS FF; do \
	  cd $(CHECKS_ROOT) && PROJECT_ROOT=$(CHECKS_ROOT) FLOW_HOME=$(FLOW_HOME) DESIGN=dessie_rrg BUILD_DIR=$(ALIGN_OUT) \
	    THREADS=$(ALIGN_THREADS) PARTITION_VIEWS=$(ALIGN_PARTITION_VIEWS) ALIGN_CORNER=$$corner ALIGN_SOURCE=$(ALIGN_TOP_DB) \
	    ALIGN_PARTITION=$(ALIGN_OUT)/partition.txt ALIGN_RESULT=$(ALIGN_OUT)/top_$$corner.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_alignment.tcl > $(ALIGN_OUT)/top_$$corner.log 2>&1 || { tail -5 $(ALIGN_OUT)/top_$$corner.log; exit 1; }; \
	done
	cat $(ALIGN_OUT)/partition.txt $(ALIGN_OUT)/top_SS.txt $(ALIGN_OUT)/top_FF.txt
	@awk -v bound=$(ALIGN_TRACKING) '$$1 == "corner" { offset[$$2] = $$12; seen++ } \
	  END { if (seen != 2 || !("SS" in offset) || !("FF" in offset)) { print "clock-alignment: FAIL, a corner is missing"; exit 1 } \
	    drift = offset["FF"] - offset["SS"]; \
	    verdict = (drift <= bound && drift >= -bound) ? "PASS" : "FAIL"; \
	    printf "clock-alignment: %s, spine - partition port registers %.1f ps at SS, %.1f ps at FF (drift %.1f, bound %s)\n", verdict, offset["SS"], offset["FF"], drift, bound; \
	    exit verdict != "PASS" }' $(ALIGN_OUT)/top_SS.txt $(ALIGN_OUT)/top_FF.txt
