# POWER CHECKS
POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_BUILD ?= $(POWER_ROOT)/build
POWER_CHECKS ?= $(POWER_BUILD)/checks/power
POWER_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
VERILATOR ?= verilator
PYTHON ?= python3

# Databases, bumps and the partition's view. None of them is a prerequisite:
# a missing one must fail the check, not start the flow that would build it.
POWER_CH_DB ?= $(POWER_BUILD)/rrg_channel/13_final.odb
POWER_TOP_DB ?= $(POWER_BUILD)/dessie_rrg/13_final.odb
POWER_TOP_BUMPS ?= $(POWER_BUILD)/dessie_rrg/bumps_%s.csv
POWER_CH_LIB ?= $(firstword $(wildcard $(POWER_BUILD)/rrg_channel/views/rrg_channel_slow.lib \
  $(POWER_BUILD)/rrg_channel/views_cts/rrg_channel_slow.lib))

# Activity, each with its scope in the file. By default each is made here
# from a gate-level run of that level's database.
POWER_CH_VIRUS_SAIF ?= $(POWER_CHECKS)/rrg_channel/virus.saif
POWER_CH_IDLE_SAIF ?= $(POWER_CHECKS)/rrg_channel/idle.saif
POWER_TOP_VIRUS_SAIF ?= $(POWER_CHECKS)/dessie_rrg/virus.saif
POWER_TOP_IDLE_SAIF ?= $(POWER_CHECKS)/dessie_rrg/idle.saif
POWER_CH_VIRUS_SCOPE ?= rrg_channel_virus_window/bench/dut
POWER_CH_IDLE_SCOPE ?= rrg_channel_idle_tb/dut
POWER_TOP_VIRUS_SCOPE ?= dessie_rrg_virus_window/bench/dut
POWER_TOP_IDLE_SCOPE ?= dessie_rrg_idle_tb/dut

IR_CHECKS ?= $(POWER_BUILD)/checks/ir
# 1 joins floating supply pins for the analysis only; such a run never passes.
IR_CONNECT_SUPPLY ?= 0

.PHONY: idle-power ir-in-place power-activity power-force

power-force:

require = @for file in $(1); do \
	  if [ ! -f $$file ]; then echo "power checks: FAIL: $$file is missing"; exit 1; fi; \
	done

rtl_files = $(addprefix $(POWER_ROOT)/,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_ROOT)/designs/$(1).json))
POWER_PACKAGES = $(POWER_ROOT)/rtl/rrg_pkg.sv $(POWER_ROOT)/rtl/rrg_code_pkg.sv
POWER_MACROS = $(wildcard $(POWER_ROOT)/rtl/macros/*.sv)
POWER_CH_RTL = $(call rtl_files,rrg_channel)
POWER_BENCH_COMMON = $(POWER_ROOT)/tb/rrg_tb_pkg.sv $(POWER_ROOT)/tb/rrg_tb_phy.sv

# CELL MODELS
POWER_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))))

# Replaced only when the models change, as the netlists below.
$(POWER_CHECKS)/cells.v: $(POWER_ROOT)/scripts/idle_power.py
	mkdir -p $(dir $@)
	$(PYTHON) $< cells --out $@.new $(POWER_LIBERTY)
	cmp -s $@.new $@ || mv $@.new $@

# NETLISTS
# Written from the database on every run, and replaced only when it changed,
# so that the simulators are rebuilt only for a new netlist.
define netlist_rule
$(POWER_CHECKS)/$(1)/netlist.v: power-force
	$$(call require,$(2))
	mkdir -p $(POWER_CHECKS)/$(1)
	cd $(POWER_ROOT) && PROJECT_ROOT=$(POWER_ROOT) FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) \
	  POWER_DIR=$(POWER_CHECKS)/$(1)/new POWER_DB=$(2) POWER_LIBS="$(3)" POWER_STEP=netlist \
	  $(OPENROAD) -no_init -threads $(POWER_JOBS) -exit scripts/idle_power.tcl > $(POWER_CHECKS)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(POWER_CHECKS)/$(1)/netlist.log; exit 1; }
	cmp -s $(POWER_CHECKS)/$(1)/new/netlist.v $$@ || mv $(POWER_CHECKS)/$(1)/new/netlist.v $$@
	mv $(POWER_CHECKS)/$(1)/new/escaped.txt $(POWER_CHECKS)/$(1)/escaped.txt
endef
$(eval $(call netlist_rule,rrg_channel,$(POWER_CH_DB),))
$(eval $(call netlist_rule,dessie_rrg,$(POWER_TOP_DB),$(wildcard $(POWER_CH_LIB))))

# GATE-LEVEL RUNS
# Level, bench, top module, files, plusargs, scope. The netlist stands in for
# the level's RTL, and at the top the partitions run as their RTL. The window
# marks in the log cut the activity to the measuring window. The bench's own
# signals stay out of the trace (scripts/power_trace.vlt).
define sim_rule
$(POWER_CHECKS)/$(1)/$(2)/sim: $(POWER_CHECKS)/cells.v $(POWER_CHECKS)/$(1)/netlist.v $(4) $(POWER_ROOT)/scripts/power_trace.vlt
	rm -rf $(POWER_CHECKS)/$(1)/$(2)/obj
	mkdir -p $(POWER_CHECKS)/$(1)/$(2)
	$(VERILATOR) --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
	  -j $(POWER_JOBS) --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(3) \
	  -Mdir $(POWER_CHECKS)/$(1)/$(2)/obj -o ../sim $(POWER_ROOT)/scripts/power_trace.vlt \
	  $(POWER_PACKAGES) $(POWER_CHECKS)/cells.v $(POWER_MACROS) $(POWER_CHECKS)/$(1)/netlist.v $(4) \
	  > $(POWER_CHECKS)/$(1)/$(2)/compile.log 2>&1 || { tail -20 $(POWER_CHECKS)/$(1)/$(2)/compile.log; exit 1; }

$(POWER_CHECKS)/$(1)/$(2).saif: $(POWER_CHECKS)/$(1)/$(2)/sim
	cd $(POWER_ROOT) && $$< $(5) +saif=$(POWER_CHECKS)/$(1)/$(2)/raw.saif > $(POWER_CHECKS)/$(1)/$(2)/run.log 2>&1 \
	  || { tail -20 $(POWER_CHECKS)/$(1)/$(2)/run.log; exit 1; }
	@grep "^POWER\|^BENCH FAIL" $(POWER_CHECKS)/$(1)/$(2)/run.log
	@grep -q "^POWER PASS" $(POWER_CHECKS)/$(1)/$(2)/run.log || { echo "power checks: FAIL: $(1) $(2) run"; exit 1; }
	$(PYTHON) $(POWER_ROOT)/scripts/idle_power.py activity --log $(POWER_CHECKS)/$(1)/$(2)/run.log \
	  --scope $(6) --netlist $(POWER_CHECKS)/$(1)/netlist.v --cells $(POWER_CHECKS)/cells.v \
	  --escaped $(POWER_CHECKS)/$(1)/escaped.txt \
	  $(POWER_CHECKS)/$(1)/$(2)/raw.saif $$@
	rm -f $(POWER_CHECKS)/$(1)/$(2)/raw.saif
endef

POWER_CH_VIRUS_FILES = $(POWER_BENCH_COMMON) $(POWER_ROOT)/tb/rrg_channel_tb.sv $(POWER_ROOT)/tb/power/rrg_channel_virus_window.sv
POWER_TOP_VIRUS_FILES = $(filter-out $(POWER_PACKAGES),$(POWER_CH_RTL)) $(POWER_BENCH_COMMON) \
  $(POWER_ROOT)/tb/dessie_rrg_tb.sv $(POWER_ROOT)/tb/power/dessie_rrg_virus_window.sv
$(eval $(call sim_rule,rrg_channel,virus,rrg_channel_virus_window,$(POWER_CH_VIRUS_FILES),+test=virus,$(POWER_CH_VIRUS_SCOPE)))
$(eval $(call sim_rule,rrg_channel,idle,rrg_channel_idle_tb,$(POWER_ROOT)/tb/power/rrg_channel_idle_tb.sv,,$(POWER_CH_IDLE_SCOPE)))
$(eval $(call sim_rule,dessie_rrg,virus,dessie_rrg_virus_window,$(POWER_TOP_VIRUS_FILES),+test=virus,$(POWER_TOP_VIRUS_SCOPE)))
$(eval $(call sim_rule,dessie_rrg,idle,dessie_rrg_idle_tb,$(filter-out $(POWER_PACKAGES),$(POWER_CH_RTL)) $(POWER_ROOT)/tb/power/dessie_rrg_idle_tb.sv,,$(POWER_TOP_IDLE_SCOPE)))

power-activity: $(POWER_CH_VIRUS_SAIF) $(POWER_CH_IDLE_SAIF) $(POWER_TOP_VIRUS_SAIF) $(POWER_TOP_IDLE_SAIF)

# IDLE POWER
# Standard-cell power at TT of each level and run, clock tree included, then
# the block's idle share: the top's own cells plus eight partitions, parked
# against virus. The flow's extraction is read from beside each database when
# it is there, and the report says when placement stood in for it.
POWER_CH_SPEF ?= $(dir $(POWER_CH_DB))final.spef
POWER_TOP_SPEF ?= $(dir $(POWER_TOP_DB))final.spef

power_report = cd $(POWER_ROOT) && PROJECT_ROOT=$(POWER_ROOT) FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) \
	  POWER_DIR=$(POWER_CHECKS)/$(1)/$(2) POWER_DB=$(3) POWER_LIBS="$(4)" POWER_SAIF=$(5) POWER_SCOPE=$(6) \
	  POWER_SPEF=$(7) POWER_STEP=report $(OPENROAD) -no_init -threads $(POWER_JOBS) -exit scripts/idle_power.tcl \
	  > $(POWER_CHECKS)/$(1)/$(2)/report.log 2>&1 || { tail -20 $(POWER_CHECKS)/$(1)/$(2)/report.log; exit 1; }; \
	$(PYTHON) $(POWER_ROOT)/scripts/idle_power.py clocks --pins $(POWER_CHECKS)/$(1)/$(2)/clock_tree_pins.txt \
	  --saif $(5) --figures $(POWER_CHECKS)/$(1)/$(2)/figures.txt

idle-power: $(POWER_CH_VIRUS_SAIF) $(POWER_CH_IDLE_SAIF) $(POWER_TOP_VIRUS_SAIF) $(POWER_TOP_IDLE_SAIF)
	$(call require,$(POWER_CH_DB) $(POWER_TOP_DB))
	mkdir -p $(POWER_CHECKS)/rrg_channel/virus $(POWER_CHECKS)/rrg_channel/idle \
	  $(POWER_CHECKS)/dessie_rrg/virus $(POWER_CHECKS)/dessie_rrg/idle
	rm -f $(POWER_CHECKS)/*/*/figures.txt
	$(call power_report,rrg_channel,virus,$(POWER_CH_DB),,$(POWER_CH_VIRUS_SAIF),$(POWER_CH_VIRUS_SCOPE),$(POWER_CH_SPEF))
	$(call power_report,rrg_channel,idle,$(POWER_CH_DB),,$(POWER_CH_IDLE_SAIF),$(POWER_CH_IDLE_SCOPE),$(POWER_CH_SPEF))
	$(call power_report,dessie_rrg,virus,$(POWER_TOP_DB),$(wildcard $(POWER_CH_LIB)),$(POWER_TOP_VIRUS_SAIF),$(POWER_TOP_VIRUS_SCOPE),$(POWER_TOP_SPEF))
	$(call power_report,dessie_rrg,idle,$(POWER_TOP_DB),$(wildcard $(POWER_CH_LIB)),$(POWER_TOP_IDLE_SAIF),$(POWER_TOP_IDLE_SCOPE),$(POWER_TOP_SPEF))
	$(PYTHON) $(POWER_ROOT)/scripts/idle_power.py judge \
	  --partition-virus $(POWER_CHECKS)/rrg_channel/virus/figures.txt \
	  --partition-idle $(POWER_CHECKS)/rrg_channel/idle/figures.txt \
	  --top-virus $(POWER_CHECKS)/dessie_rrg/virus/figures.txt \
	  --top-idle $(POWER_CHECKS)/dessie_rrg/idle/figures.txt \
	  --out $(POWER_CHECKS)/idle_power.txt

# IR IN PLACE
# The partition first, on its own grid fed at its M6 pins; its load then
# stands at each partition of the top, which is fed at the bumps. Each level
# takes its load in one session and solves in another.
ir_run = for step in load solve; do \
	  cd $(POWER_ROOT) && PROJECT_ROOT=$(POWER_ROOT) FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) IR_STEP=$$step \
	    IR_DIR=$(IR_CHECKS)/$(1) IR_DB=$(2) IR_LIBS="$(3)" IR_SAIF=$(4) IR_SCOPE=$(5) \
	    IR_PARTITION_LOAD=$(6) IR_BUMPS=$(7) IR_CONNECT_SUPPLY=$(IR_CONNECT_SUPPLY) \
	    $(OPENROAD) -no_init -threads $(POWER_JOBS) -exit scripts/ir_in_place.tcl \
	    > $(IR_CHECKS)/$(1).$$step.log 2>&1 || { tail -20 $(IR_CHECKS)/$(1).$$step.log; exit 1; }; \
	done

ir-in-place: $(POWER_CH_VIRUS_SAIF) $(POWER_TOP_VIRUS_SAIF)
	$(call require,$(POWER_CH_DB) $(POWER_TOP_DB) $(subst %s,VDD,$(POWER_TOP_BUMPS)) $(subst %s,VSS,$(POWER_TOP_BUMPS)))
	rm -rf $(IR_CHECKS)
	mkdir -p $(IR_CHECKS)
	$(call ir_run,rrg_channel,$(POWER_CH_DB),,$(POWER_CH_VIRUS_SAIF),$(POWER_CH_VIRUS_SCOPE),,)
	$(call ir_run,dessie_rrg,$(POWER_TOP_DB),$(wildcard $(POWER_CH_LIB)),$(POWER_TOP_VIRUS_SAIF),$(POWER_TOP_VIRUS_SCOPE),$(IR_CHECKS)/rrg_channel/figures.txt,$(POWER_TOP_BUMPS))
	$(PYTHON) $(POWER_ROOT)/scripts/ir_in_place.py --partition $(IR_CHECKS)/rrg_channel \
	  --top $(IR_CHECKS)/dessie_rrg --maps $(POWER_BUILD)/checks --out $(IR_CHECKS)/ir_in_place.txt

# LANE ARRAY IR
# Drop and routing tracks over the decoder's lane array, from the sign-off
# tool's node voltages of the partition and its routed database.
LANE_IR_CHECKS ?= $(POWER_BUILD)/checks/lane_array_ir
LANE_IR_VOLTAGES ?= $(POWER_BUILD)/signoff/rrg_channel/ir

.PHONY: lane-array-ir

lane-array-ir:
	$(call require,$(POWER_CH_DB) $(LANE_IR_VOLTAGES)/VDD.voltage.csv $(LANE_IR_VOLTAGES)/VSS.voltage.csv)
	rm -rf $(LANE_IR_CHECKS)
	mkdir -p $(LANE_IR_CHECKS)
	$(PYTHON) $(POWER_ROOT)/scripts/lane_array_ir.py --openroad $(OPENROAD) --threads $(POWER_JOBS) \
	  $(POWER_CH_DB) $(LANE_IR_VOLTAGES)/VDD.voltage.csv $(LANE_IR_VOLTAGES)/VSS.voltage.csv $(LANE_IR_CHECKS)
