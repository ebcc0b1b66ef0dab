SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

.PHONY: all model cases check-generated test-model function-ch function-top unit-decoder unit-spine ci signoff

all: ci

# MODEL AND GENERATED FILES
model:
	$(PYTHON) model/code.py rtl/rrg_code_pkg.sv

cases:
	$(PYTHON) model/gen_cases.py tests/cases

check-generated:
	mkdir -p $(BUILD)/generated/cases
	$(PYTHON) model/code.py $(BUILD)/generated/rrg_code_pkg.sv
	diff -q $(BUILD)/generated/rrg_code_pkg.sv rtl/rrg_code_pkg.sv
	$(PYTHON) model/gen_cases.py $(BUILD)/generated/cases
	diff -rq $(BUILD)/generated/cases tests/cases

test-model:
	$(PYTHON) model/test_code.py
	$(PYTHON) model/test_model.py

# FUNCTION
# Mutants run from the first landing whose benches pass, coverage from the
# RTL freeze on.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-ch:
	signoff run signoff/rrg_channel.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/rrg_channel.function

function-top:
	signoff run signoff/dessie_rrg.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/dessie_rrg.function

unit-decoder:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --top-module rrg_decoder_tb -Mdir $(BUILD)/unit/obj \
	  rtl/rrg_pkg.sv rtl/rrg_code_pkg.sv rtl/rrg_clock_gate.sv rtl/macros/*.sv \
	  rtl/rrg_sram_1r1w128.sv rtl/rrg_sram_sp256.sv rtl/rrg_dec_*.sv rtl/rrg_decoder.sv \
	  tb/unit/rrg_decoder_tb.sv \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(BUILD)/unit/compile.log
	$(BUILD)/unit/obj/Vrrg_decoder_tb | tee $(BUILD)/unit/run.log
	grep -q "^PASS" $(BUILD)/unit/run.log

unit-spine:
	mkdir -p $(BUILD)/unit_spine
	verilator --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --top-module rrg_spine_bus_tb -Mdir $(BUILD)/unit_spine/obj \
	  rtl/rrg_clock_gate.sv rtl/rrg_sp_narrow.sv rtl/rrg_sp_widen.sv rtl/rrg_sp_table_tx.sv rtl/rrg_sp_table_rx.sv \
	  tb/unit/rrg_spine_bus_tb.sv \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(BUILD)/unit_spine/compile.log
	$(BUILD)/unit_spine/obj/Vrrg_spine_bus_tb | tee $(BUILD)/unit_spine/run.log
	grep -q "^PASS" $(BUILD)/unit_spine/run.log

-include flow/flow.mk
-include scripts/*.mk

# CI
ci:
	bash .ci/steps.sh

# SIGN-OFF
# Both levels from the checkout to GDS and their hand-off views, then
# signoff at each level and the project's own checks on the layouts that
# signoff wrote. Every step runs, and the summary lists those that failed.
OWN_CHECKS = power-up-ch power-up-top four-state scan-shift-ch scan-shift-top check-floorplan-final check-top-floorplan slvt-share flat-timing \
  idle-power ir-in-place lane-array-ir

signoff: views-ch views-top
	@mkdir -p $(BUILD)/checks
	@failed=""; \
	  signoff run signoff/rrg_channel.toml -j $(JOBS) || failed="$$failed signoff:rrg_channel"; \
	  signoff run signoff/dessie_rrg.toml -j $(JOBS) -D partition=hardened || failed="$$failed signoff:dessie_rrg"; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(BUILD)/checks/$$check.log 2>&1 || failed="$$failed $$check"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every step passed"
