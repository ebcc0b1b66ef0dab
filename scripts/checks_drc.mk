DRC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

.PHONY: drc-windows-ch

# DRC WINDOWS
# The sign-off drc check cuts the layout into windows of whole shapes, which
# leaves markers at the cut. Every window with a marker of a failing rule is
# cut again from the full GDS with real clipping and a halo, and checked with
# the same deck. Markers in the halo are not counted.
SIGNOFF_DRC_CH ?= $(DRC_ROOT)/build/signoff/rrg_channel/drc
DRC_REPORT_CH ?= $(SIGNOFF_DRC_CH)/../report.json
DRC_GDS_CH ?= $(DRC_ROOT)/build/rrg_channel/final.gds
DRC_WINDOWS_OUT ?= $(BUILD)/checks/drc_windows/rrg_channel
DRC_JOBS ?= 4
DRC_TIMEOUT ?= 1200
DRC_HALO ?= 2.0

# DRC_RULES (comma-separated) replaces the report's failing rules, and
# DRC_PARTIAL=1 accepts a stopped run with windows that have no result.
DRC_RULES ?=
DRC_PARTIAL ?= 0

drc-windows-ch:
	mkdir -p $(DRC_WINDOWS_OUT)
	$(PYTHON_EXE) $(DRC_ROOT)/scripts/drc_windows.py --drc $(SIGNOFF_DRC_CH) --report $(DRC_REPORT_CH) \
	  --gds $(DRC_GDS_CH) --out $(abspath $(DRC_WINDOWS_OUT)) --jobs $(DRC_JOBS) --timeout $(DRC_TIMEOUT) \
	  --halo $(DRC_HALO) --klayout $(KLAYOUT) \
	  $(if $(DRC_RULES),--rules $(DRC_RULES)) $(if $(filter 1,$(DRC_PARTIAL)),--partial)
