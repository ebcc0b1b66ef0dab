# SIMULATION CHECKS
SIM_CHECKS_BUILD ?= $(BUILD)/checks
SCAN_DB_CH ?= $(BUILD)/rrg_channel/13_final.odb
SCAN_DB_TOP ?= $(BUILD)/dessie_rrg/13_final.odb
SCAN_SEED ?= 1
FOUR_STATE_ARGS ?=

.PHONY: four-state scan-shift-ch scan-shift-top

# Both levels run even when the first fails
four-state:
	@status=0; \
	for level in rrg_channel dessie_rrg; do \
	  bash scripts/four_state.sh $$level $(SIM_CHECKS_BUILD)/four_state/$$level $(FOUR_STATE_ARGS) || status=1; \
	done; \
	exit $$status

scan-shift-ch:
	python3 scripts/scan_shift.py $(SCAN_DB_CH) --seed $(SCAN_SEED) --out $(SIM_CHECKS_BUILD)/scan_shift/rrg_channel

# The top netlist holds the partition as a hard block, so both are read
scan-shift-top:
	python3 scripts/scan_shift.py $(SCAN_DB_TOP) --partition $(SCAN_DB_CH) --seed $(SCAN_SEED) \
	  --out $(SIM_CHECKS_BUILD)/scan_shift/dessie_rrg
