FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build
# The detailed route repeats exactly only at the same thread count.
THREADS ?= 10
OPENROAD ?= openroad
SIGNOFF ?= signoff

# The platform's list is replaced on make's command line, because the
# platform overwrites a list set in the design's configuration. DFFHQx4 has
# no scan twin, so synthesis must not use it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CH = rrg_channel
TOP = dessie_rrg
CH_BUILD = $(FLOW_BUILD)/$(CH)
TOP_BUILD = $(FLOW_BUILD)/$(TOP)
CH_VIEWS = $(CH_BUILD)/views

rtl_of = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/$(1).json))
CH_RTL = $(call rtl_of,$(CH))
TOP_RTL = $(call rtl_of,$(TOP))
CH_NETLIST = $(CH_BUILD)/orfs/results/asap7/$(CH)/base/1_2_yosys.v
TOP_NETLIST = $(TOP_BUILD)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS="$(DONT_USE)"

# A constraint that matched nothing leaves an STA warning in the log, and the
# stage's database is then thrown away.
define no_unmatched
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1); then \
	  echo "Error: the constraints name objects that do not exist"; rm -f $@; exit 1; fi
endef

# One OpenROAD stage: design, build folder, script, log name, more environment.
define stage
	mkdir -p $(2)/logs
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) DESIGN=$(1) BUILD_DIR=$(2) THREADS=$(THREADS) \
	  SYNTH_NETLIST=$(if $(filter $(CH),$(1)),$(CH_NETLIST),$(TOP_NETLIST)) PARTITION_VIEWS=$(CH_VIEWS) $(5) \
	  $(OPENROAD) -no_init -exit $(3) > $(2)/logs/$(4).log 2>&1 || { tail -20 $(2)/logs/$(4).log; exit 1; }
endef

.PHONY: synth-ch floorplan-ch macros-ch pins-ch pdn-ch scan-ch global-place-ch place-ch views-ch commit-views-ch commit-views-top \
  cts-ch cts-repair-ch global-route-ch route-ch eco-ch eco2-ch final-ch views-cts-ch \
  synth-top floorplan-top pins-top pdn-top scan-top global-place-top place-top ir-trial \
  cts-top cts-repair-top global-route-top route-top eco-top final-top views-top \
  check-floorplan check-floorplan-final early-ch early-top ci-flow clean-flow picture-ch picture-top picture-routed-ch picture-routed-top


# CONTENT STAMPS
# A stage reruns when the content of its sources changes, not their dates,
# so a new checkout reuses a build folder that is still current. Each stamp
# is rewritten only when the checksums differ.
STAMPS = $(FLOW_BUILD)/stamps
COMMON_TCL = flow/common/open.tcl flow/common/reports.tcl
relative = $(patsubst $(PROJECT_ROOT)/%,%,$(1))

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_ROOT) && sha256sum $(call relative,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

CH_TCL = $(COMMON_TCL) flow/$(CH)/settings.tcl
TOP_TCL = $(COMMON_TCL) flow/$(TOP)/settings.tcl
$(eval $(call content_stamp,ch_synth,$(CH_RTL) flow/$(CH)/config.mk))
$(eval $(call content_stamp,ch_floorplan,$(CH_TCL) flow/$(CH)/floorplan.tcl))
$(eval $(call content_stamp,ch_macros,$(CH_TCL) flow/$(CH)/macros.tcl))
$(eval $(call content_stamp,ch_pins,$(CH_TCL) flow/$(CH)/pins.tcl))
$(eval $(call content_stamp,ch_pdn,$(CH_TCL) flow/$(CH)/pdn.tcl))
$(eval $(call content_stamp,ch_scan,$(CH_TCL) flow/common/scan.tcl flow/common/chains.tcl))
$(eval $(call content_stamp,ch_global_place,$(CH_TCL) flow/common/global_place.tcl flow/common/chains.tcl flow/common/fanout_tree.tcl constraints/$(CH).sdc))
$(eval $(call content_stamp,ch_detail_place,$(CH_TCL) flow/common/detail_place.tcl))
$(eval $(call content_stamp,ch_cts,$(CH_TCL) flow/$(CH)/route_settings.tcl flow/common/cts.tcl flow/common/balance.tcl))
$(eval $(call content_stamp,ch_cts_repair,$(CH_TCL) flow/$(CH)/route_settings.tcl flow/common/cts_repair.tcl flow/common/clock_leaves.tcl))
$(eval $(call content_stamp,ch_global_route,$(CH_TCL) flow/$(CH)/route_settings.tcl flow/common/global_route.tcl))
$(eval $(call content_stamp,ch_detail_route,$(CH_TCL) flow/$(CH)/route_settings.tcl flow/common/detail_route.tcl))
$(eval $(call content_stamp,ch_eco,$(CH_TCL) flow/$(CH)/route_settings.tcl flow/$(CH)/eco_settings.tcl flow/common/eco.tcl flow/common/clock_leaves.tcl))
$(eval $(call content_stamp,ch_final,$(CH_TCL) flow/$(CH)/route_settings.tcl flow/common/final.tcl))
$(eval $(call content_stamp,ch_views,$(CH_TCL) flow/$(CH)/route_settings.tcl flow/common/views.tcl scripts/check_view_sdc.tcl scripts/check_view_arcs.tcl scripts/drop_lib_arcs.py $(wildcard $(PROJECT_ROOT)/constraints/$(CH)*.sdc)))
$(eval $(call content_stamp,top_views,$(TOP_TCL) flow/$(TOP)/route_settings.tcl flow/common/views.tcl scripts/check_view_sdc.tcl scripts/check_view_arcs.tcl scripts/drop_lib_arcs.py $(wildcard $(PROJECT_ROOT)/constraints/$(TOP)*.sdc)))
$(eval $(call content_stamp,top_synth,$(TOP_RTL) flow/$(TOP)/config.mk))
$(eval $(call content_stamp,top_floorplan,$(TOP_TCL) flow/$(TOP)/floorplan.tcl))
$(eval $(call content_stamp,top_pins,$(TOP_TCL) flow/$(TOP)/pins.tcl))
$(eval $(call content_stamp,top_pdn,$(TOP_TCL) flow/$(TOP)/pdn.tcl))
$(eval $(call content_stamp,top_scan,$(TOP_TCL) flow/common/scan.tcl flow/common/chains.tcl))
$(eval $(call content_stamp,top_global_place,$(TOP_TCL) flow/common/global_place.tcl flow/common/chains.tcl flow/common/fanout_tree.tcl constraints/$(TOP).sdc))
$(eval $(call content_stamp,top_detail_place,$(TOP_TCL) flow/common/detail_place.tcl))
$(eval $(call content_stamp,top_cts,$(TOP_TCL) flow/$(TOP)/route_settings.tcl flow/common/cts.tcl flow/common/balance.tcl))
$(eval $(call content_stamp,top_cts_repair,$(TOP_TCL) flow/$(TOP)/route_settings.tcl flow/common/cts_repair.tcl flow/common/clock_leaves.tcl))
$(eval $(call content_stamp,top_global_route,$(TOP_TCL) flow/$(TOP)/route_settings.tcl flow/common/global_route.tcl))
$(eval $(call content_stamp,top_detail_route,$(TOP_TCL) flow/$(TOP)/route_settings.tcl flow/common/detail_route.tcl))
$(eval $(call content_stamp,top_eco,$(TOP_TCL) flow/$(TOP)/route_settings.tcl flow/$(TOP)/eco_settings.tcl flow/common/eco.tcl flow/common/clock_leaves.tcl flow/common/pin_straps.tcl))
$(eval $(call content_stamp,top_final,$(TOP_TCL) flow/$(TOP)/route_settings.tcl flow/common/final.tcl))

# The top depends on the content of the partition's views, so that views
# rewritten unchanged start nothing at the top.
define view_stamp
$(STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_ROOT) && sha256sum $(call relative,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call view_stamp,ch_cts_lef,$(CH_BUILD)/views_cts/$(CH).lef,$(CH_BUILD)/views_cts/$(CH).lef))
$(eval $(call view_stamp,ch_cts_views,$(addprefix $(CH_BUILD)/views_cts/$(CH),.lef _slow.lib _fast.lib),$(CH_BUILD)/views_cts/$(CH).lef))
# The top's ECO and final stages time the partition with its routed views,
# which sign-off reads too: the clock tree stage's views differ from them in
# latency, and a top repaired against those can miss hold on the routed
# ones.
$(eval $(call view_stamp,ch_routed_libs,$(addprefix $(CH_VIEWS)/$(CH),_slow.lib _fast.lib),$(CH_VIEWS)/$(CH).lef))

# PARTITION
synth-ch: $(CH_NETLIST)
$(CH_NETLIST): $(STAMPS)/ch_synth.sha
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(CH)/config.mk RRG_BUILD=$(CH_BUILD) synth
	touch $@

floorplan-ch: $(CH_BUILD)/2_floorplan.odb
$(CH_BUILD)/2_floorplan.odb: $(CH_NETLIST) $(STAMPS)/ch_floorplan.sha
	$(call stage,$(CH),$(CH_BUILD),flow/$(CH)/floorplan.tcl,2_floorplan)

macros-ch: $(CH_BUILD)/3_macros.odb
$(CH_BUILD)/3_macros.odb: $(CH_BUILD)/2_floorplan.odb $(STAMPS)/ch_macros.sha
	$(call stage,$(CH),$(CH_BUILD),flow/$(CH)/macros.tcl,3_macros)

pins-ch: $(CH_BUILD)/4_pins.odb
$(CH_BUILD)/4_pins.odb: $(CH_BUILD)/3_macros.odb $(STAMPS)/ch_pins.sha
	$(call stage,$(CH),$(CH_BUILD),flow/$(CH)/pins.tcl,4_pins)

pdn-ch: $(CH_BUILD)/5_pdn.odb
$(CH_BUILD)/5_pdn.odb: $(CH_BUILD)/4_pins.odb $(STAMPS)/ch_pdn.sha
	$(call stage,$(CH),$(CH_BUILD),flow/$(CH)/pdn.tcl,5_pdn)

scan-ch: $(CH_BUILD)/6_scan.odb
$(CH_BUILD)/6_scan.odb: $(CH_BUILD)/5_pdn.odb $(STAMPS)/ch_scan.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/scan.tcl,6_scan)

global-place-ch: $(CH_BUILD)/7_global_place.odb
$(CH_BUILD)/7_global_place.odb: $(CH_BUILD)/6_scan.odb $(STAMPS)/ch_global_place.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/global_place.tcl,7_global_place)
	$(call no_unmatched,$(CH_BUILD)/logs/7_global_place.log)

place-ch: $(CH_BUILD)/8_detail_place.odb
$(CH_BUILD)/8_detail_place.odb: $(CH_BUILD)/7_global_place.odb $(STAMPS)/ch_detail_place.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/detail_place.tcl,8_detail_place)

cts-ch: $(CH_BUILD)/9_cts.odb
$(CH_BUILD)/9_cts.odb: $(CH_BUILD)/8_detail_place.odb $(STAMPS)/ch_cts.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/cts.tcl,9_cts)

cts-repair-ch: $(CH_BUILD)/10_cts_repair.odb
$(CH_BUILD)/10_cts_repair.odb: $(CH_BUILD)/9_cts.odb $(STAMPS)/ch_cts_repair.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/cts_repair.tcl,10_cts_repair)

global-route-ch: $(CH_BUILD)/11_global_route.odb
$(CH_BUILD)/11_global_route.odb: $(CH_BUILD)/10_cts_repair.odb $(STAMPS)/ch_global_route.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/global_route.tcl,11_global_route)

route-ch: $(CH_BUILD)/12_detail_route.odb
$(CH_BUILD)/12_detail_route.odb: $(CH_BUILD)/11_global_route.odb $(STAMPS)/ch_detail_route.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/detail_route.tcl,12_detail_route)

# Hold, slew, clock leaves and late netlist patches on the routed database.
eco-ch: $(CH_BUILD)/12_eco.odb
$(CH_BUILD)/12_detail_route.spef: $(CH_BUILD)/12_detail_route.odb
	$(call stage,$(CH),$(CH_BUILD),flow/common/extract.tcl,12_extract,EXTRACT_SOURCE=$< EXTRACT_SPEF=$@)
$(CH_BUILD)/12_eco.odb: $(CH_BUILD)/12_detail_route.odb $(CH_BUILD)/12_detail_route.spef $(STAMPS)/ch_eco.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/eco.tcl,12_eco)

final-ch: $(CH_BUILD)/final.gds
# A second ECO pass on the first one's routed and extracted database
# (flow/common/eco.tcl, ECO_PASS=2). Its incremental route stopped three
# times on pins without an access point far from its changes (DRT-1231,
# r32), so the final stage still reads the first pass (12_eco.odb).
eco2-ch: $(CH_BUILD)/12_eco2.odb
$(CH_BUILD)/12_eco.spef: $(CH_BUILD)/12_eco.odb
	$(call stage,$(CH),$(CH_BUILD),flow/common/extract.tcl,12_eco_extract,EXTRACT_SOURCE=$< EXTRACT_SPEF=$@)
$(CH_BUILD)/12_eco2.odb: $(CH_BUILD)/12_eco.odb $(CH_BUILD)/12_eco.spef $(STAMPS)/ch_eco.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/eco.tcl,12_eco2,ECO_PASS=2)

$(CH_BUILD)/13_final.odb: $(CH_BUILD)/12_eco.odb $(STAMPS)/ch_final.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/final.tcl,13_final)
$(CH_BUILD)/final.gds: $(CH_BUILD)/13_final.odb
	$(call gds,$(CH_BUILD),$(CH),$(MACRO_LEFS),)

# VIEWS
# The hand-off views: a timing model at each corner, one session a corner,
# that serves every signed-off mode; the LEF, netlist and SPEF; and the SDC of
# each mode, written from that mode's files. Each written SDC is then read
# into a fresh timing session on the written netlist, where it must match
# every object it names and lists the ports that its mode times. Each model
# must carry an arc at each of those ports.
VIEW_MODES = func shift mbist
VIEW_MODELS = slow typical fast
define hand_off_views
	$(call stage,$(1),$(2),flow/common/views.tcl,views_slow,VIEW_STAGE=final VIEW_CORNER=SS VIEW_MODE=model VIEW_SOURCE=$(3))
	$(call stage,$(1),$(2),flow/common/views.tcl,views_typical,VIEW_STAGE=final VIEW_CORNER=TT VIEW_MODE=model VIEW_SOURCE=$(3))
	$(call stage,$(1),$(2),flow/common/views.tcl,views_fast,VIEW_STAGE=final VIEW_CORNER=FF VIEW_MODE=model VIEW_SOURCE=$(3))
	$(foreach mode,$(VIEW_MODES),$(call stage,$(1),$(2),flow/common/views.tcl,views_$(mode)_sdc,VIEW_STAGE=final VIEW_CORNER=SS VIEW_MODE=$(mode) VIEW_SDC_ONLY=1 VIEW_SOURCE=$(3))
	)
	$(call check_view_sdcs,$(1),$(2)/views)
	$(call check_view_arcs,$(1),$(2)/views)
endef

# One SDC: design, views folder, SDC, log, and the list of the ports that
# its mode times (optional). A run passes only with the script's last line
# and no unmatched object or error in its log. The physical-only cells have
# no Liberty and link as black boxes.
PHYSICAL_ONLY = module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found
define check_view_sdc
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) VIEW_DIR=$(2) VIEW_SDC=$(3) $(if $(5),TIMED_PORTS=$(5)) \
	  $(if $(filter $(TOP),$(1)),PARTITION_VIEWS=$(CH_VIEWS)) sta -no_init -no_splash -exit scripts/check_view_sdc.tcl > $(4) 2>&1; \
	  if grep -q '^check_view_sdc: .* read$$' $(4) \
	    && ! grep -vE '$(PHYSICAL_ONLY)' $(4) | grep -qiE '(not found|no valid objects|^error|unknown)'; then \
	    echo "view SDC $(3): pass"; else echo "view SDC $(3): FAIL"; grep -iE 'warning|error' $(4) | head -5; exit 1; fi
endef

# Each mode's SDC of one level, then a copy of the func SDC with one pin
# that the netlist lacks, which the check must refuse.
define check_view_sdcs
	mkdir -p $(2)/sdc_check
	$(foreach mode,$(VIEW_MODES),$(call check_view_sdc,$(1),$(2),$(2)/$(1)_$(mode).sdc,$(2)/sdc_check/$(mode).log,$(2)/sdc_check/$(mode)_ports.txt)
	)
	{ cat $(2)/$(1)_func.sdc; echo 'set_false_path -to [get_pins no_such_cell/D]'; } > $(2)/sdc_check/unmatched.sdc
	if ( $(call check_view_sdc,$(1),$(2),$(2)/sdc_check/unmatched.sdc,$(2)/sdc_check/unmatched.log) ) > /dev/null; then \
	  echo "view SDC check: an unmatched pin passed"; exit 1; else echo "view SDC check: an unmatched pin fails, as it must"; fi
endef

# Models: views folder, Liberty files, log. The lists of timed ports come
# from the view SDC check of each mode.
define check_view_arc
	cd $(PROJECT_ROOT) && VIEW_MODELS="$(2)" \
	  TIMED_PORTS="$(foreach mode,$(VIEW_MODES),$(mode)=$(1)/sdc_check/$(mode)_ports.txt)" \
	  sta -no_init -no_splash -exit scripts/check_view_arcs.tcl > $(3) 2>&1; \
	  if grep -q '^check_view_arcs: pass$$' $(3) && ! grep -qiE '^(error|warning)' $(3); then \
	    echo "view arcs $(2): pass"; else echo "view arcs $(2): FAIL"; grep -iE 'no arc|no pin|FAIL|warning|error' $(3) | head -8; exit 1; fi
endef

# The models of one level at every corner, then a copy of the slow model
# without the arcs at the first port that func mode times, which the check
# must refuse.
define check_view_arcs
	$(call check_view_arc,$(2),$(foreach model,$(VIEW_MODELS),$(2)/$(1)_$(model).lib),$(2)/sdc_check/arcs.log)
	python3 scripts/drop_lib_arcs.py $(2)/$(1)_slow.lib "$$(head -1 $(2)/sdc_check/func_ports.txt)" $(2)/sdc_check/dropped.lib
	if ( $(call check_view_arc,$(2),$(2)/sdc_check/dropped.lib,$(2)/sdc_check/dropped.log) ) > /dev/null; then \
	  echo "view arc check: a port without arcs passed"; exit 1; else echo "view arc check: a port without arcs fails, as it must"; fi
endef

.PHONY: check-view-sdc-ch check-view-sdc-top
check-view-sdc-ch:
	$(call check_view_sdcs,$(CH),$(CH_VIEWS))
	$(call check_view_arcs,$(CH),$(CH_VIEWS))
check-view-sdc-top:
	$(call check_view_sdcs,$(TOP),$(TOP_BUILD)/views)
	$(call check_view_arcs,$(TOP),$(TOP_BUILD)/views)

# One corner a session. The top is built with the views of the clock tree
# stage, so that it can start before the partition is routed; the final
# views, from the routed database, are the hand-off views and time the top
# in sign-off.
CH_CTS_VIEWS = $(CH_BUILD)/views_cts
views-cts-ch: $(CH_CTS_VIEWS)/$(CH).lef
$(CH_CTS_VIEWS)/$(CH).lef: $(CH_BUILD)/9_cts.odb $(STAMPS)/ch_views.sha
	$(call stage,$(CH),$(CH_BUILD),flow/common/views.tcl,views_cts_slow,VIEW_STAGE=cts VIEW_CORNER=SS VIEW_SOURCE=$<)
	$(call stage,$(CH),$(CH_BUILD),flow/common/views.tcl,views_cts_fast,VIEW_STAGE=cts VIEW_CORNER=FF VIEW_SOURCE=$<)

views-ch: $(CH_VIEWS)/$(CH).lef
$(CH_VIEWS)/$(CH).lef: $(CH_BUILD)/13_final.odb $(CH_BUILD)/final.gds $(CH_CTS_VIEWS)/$(CH).lef $(STAMPS)/ch_views.sha
	$(call hand_off_views,$(CH),$(CH_BUILD),$<)

# COMMITTED VIEWS
# The hand-off LEF and Liberty go under views/, where signoff holds them to
# the ones just rebuilt.
COMMITTED_CH_VIEWS = $(CH).lef $(CH)_slow.lib $(CH)_typical.lib $(CH)_fast.lib
commit-views-ch: $(CH_VIEWS)/$(CH).lef
	mkdir -p $(PROJECT_ROOT)/views/$(CH)
	cp $(addprefix $(CH_VIEWS)/,$(COMMITTED_CH_VIEWS)) $(PROJECT_ROOT)/views/$(CH)/

# GDS
# KLayout merges the routed DEF with the cells' layouts. Its technology file
# finds the LEFs from the DEF's folder, so both sit in the build folder. The
# fakeram macros have no layout and stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS = $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
PYTHON_EXE ?= python3

# Build folder, design, more LEFs, more GDS.
define gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(1) > $(1)/logs/klayout_tech.log 2>&1
	cd $(1) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file="" -rd out_file=$(1)/final.tmp.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(1)/logs/gds.log; exit 1; }
	mv $(1)/final.tmp.gds $(1)/final.gds
endef

# TOP
# The netlist alone, so that the early check needs no view of the partition.
synth-top: $(TOP_NETLIST)
$(TOP_NETLIST): $(STAMPS)/top_synth.sha
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(TOP)/config.mk RRG_BUILD=$(TOP_BUILD) PARTITION_VIEWS=$(CH_VIEWS) $@
	touch $@

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(STAMPS)/ch_cts_lef.sha $(STAMPS)/top_floorplan.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/$(TOP)/floorplan.tcl,2_floorplan,PARTITION_VIEWS=$(CH_CTS_VIEWS))

pins-top: $(TOP_BUILD)/4_pins.odb
$(TOP_BUILD)/4_pins.odb: $(TOP_BUILD)/2_floorplan.odb $(STAMPS)/top_pins.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/$(TOP)/pins.tcl,4_pins,PARTITION_VIEWS=$(CH_CTS_VIEWS))

pdn-top: $(TOP_BUILD)/5_pdn.odb
$(TOP_BUILD)/5_pdn.odb: $(TOP_BUILD)/4_pins.odb $(STAMPS)/top_pdn.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/$(TOP)/pdn.tcl,5_pdn,PARTITION_VIEWS=$(CH_CTS_VIEWS))

ir-trial: $(TOP_BUILD)/5_pdn.odb
	$(call stage,$(TOP),$(TOP_BUILD),flow/$(TOP)/ir_trial.tcl,ir_trial,PARTITION_VIEWS=$(CH_CTS_VIEWS))
	cat $(TOP_BUILD)/ir_trial/ir_trial.txt

scan-top: $(TOP_BUILD)/6_scan.odb
$(TOP_BUILD)/6_scan.odb: $(TOP_BUILD)/5_pdn.odb $(STAMPS)/top_scan.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/scan.tcl,6_scan,PARTITION_VIEWS=$(CH_CTS_VIEWS))

global-place-top: $(TOP_BUILD)/7_global_place.odb
$(TOP_BUILD)/7_global_place.odb: $(TOP_BUILD)/6_scan.odb $(STAMPS)/top_global_place.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/global_place.tcl,7_global_place,PARTITION_VIEWS=$(CH_CTS_VIEWS))
	$(call no_unmatched,$(TOP_BUILD)/logs/7_global_place.log)

place-top: $(TOP_BUILD)/8_detail_place.odb
$(TOP_BUILD)/8_detail_place.odb: $(TOP_BUILD)/7_global_place.odb $(STAMPS)/top_detail_place.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/detail_place.tcl,8_detail_place,PARTITION_VIEWS=$(CH_CTS_VIEWS))

cts-top: $(TOP_BUILD)/9_cts.odb
$(TOP_BUILD)/9_cts.odb: $(TOP_BUILD)/8_detail_place.odb $(STAMPS)/ch_cts_views.sha $(STAMPS)/top_cts.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/cts.tcl,9_cts,PARTITION_VIEWS=$(CH_CTS_VIEWS))

cts-repair-top: $(TOP_BUILD)/10_cts_repair.odb
$(TOP_BUILD)/10_cts_repair.odb: $(TOP_BUILD)/9_cts.odb $(STAMPS)/top_cts_repair.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/cts_repair.tcl,10_cts_repair,PARTITION_VIEWS=$(CH_CTS_VIEWS))

global-route-top: $(TOP_BUILD)/11_global_route.odb
$(TOP_BUILD)/11_global_route.odb: $(TOP_BUILD)/10_cts_repair.odb $(STAMPS)/top_global_route.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/global_route.tcl,11_global_route,PARTITION_VIEWS=$(CH_CTS_VIEWS))

route-top: $(TOP_BUILD)/12_detail_route.odb
$(TOP_BUILD)/12_detail_route.odb: $(TOP_BUILD)/11_global_route.odb $(STAMPS)/top_detail_route.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/detail_route.tcl,12_detail_route,PARTITION_VIEWS=$(CH_CTS_VIEWS))

final-top: $(TOP_BUILD)/final.gds
eco-top: $(TOP_BUILD)/12_eco.odb
$(TOP_BUILD)/12_detail_route.spef: $(TOP_BUILD)/12_detail_route.odb
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/extract.tcl,12_extract,PARTITION_VIEWS=$(CH_CTS_VIEWS) EXTRACT_SOURCE=$< EXTRACT_SPEF=$@)
$(TOP_BUILD)/12_eco.odb: $(TOP_BUILD)/12_detail_route.odb $(TOP_BUILD)/12_detail_route.spef $(STAMPS)/top_eco.sha $(STAMPS)/ch_routed_libs.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/eco.tcl,12_eco)

$(TOP_BUILD)/13_final.odb: $(TOP_BUILD)/12_eco.odb $(STAMPS)/top_final.sha $(STAMPS)/ch_routed_libs.sha
	$(call stage,$(TOP),$(TOP_BUILD),flow/common/final.tcl,13_final)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/13_final.odb $(CH_BUILD)/final.gds
	$(call gds,$(TOP_BUILD),$(TOP),$(MACRO_LEFS) $(CH_VIEWS)/$(CH).lef,$(CH_BUILD)/final.gds)

TOP_VIEWS = $(TOP_BUILD)/views
views-top: $(TOP_VIEWS)/$(TOP).lef
$(TOP_VIEWS)/$(TOP).lef: $(TOP_BUILD)/13_final.odb $(TOP_BUILD)/final.gds $(STAMPS)/top_views.sha
	$(call hand_off_views,$(TOP),$(TOP_BUILD),$<)

COMMITTED_TOP_VIEWS = $(TOP).lef $(TOP)_slow.lib $(TOP)_typical.lib $(TOP)_fast.lib
commit-views-top: $(TOP_VIEWS)/$(TOP).lef
	mkdir -p $(PROJECT_ROOT)/views/$(TOP)
	cp $(addprefix $(TOP_VIEWS)/,$(COMMITTED_TOP_VIEWS)) $(PROJECT_ROOT)/views/$(TOP)/

# PICTURES
# The GUI needs a display: xvfb-run gives it one.
picture-ch: $(CH_BUILD)/8_detail_place.odb
	PICTURE_DB=$< PICTURE_PNG=$(CH_BUILD)/$(CH)_placed.png xvfb-run -a $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/common/picture.tcl
	@echo $(CH_BUILD)/$(CH)_placed.png

picture-top: $(TOP_BUILD)/8_detail_place.odb
	PICTURE_DB=$< PICTURE_PNG=$(TOP_BUILD)/$(TOP)_placed.png xvfb-run -a $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/common/picture.tcl
	@echo $(TOP_BUILD)/$(TOP)_placed.png

picture-routed-top: $(TOP_BUILD)/13_final.odb
	PICTURE_DB=$< PICTURE_PNG=$(TOP_BUILD)/$(TOP)_routed.png xvfb-run -a $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/common/picture.tcl
	@echo $(TOP_BUILD)/$(TOP)_routed.png

picture-routed-ch: $(CH_BUILD)/13_final.odb
	PICTURE_DB=$< PICTURE_PNG=$(CH_BUILD)/$(CH)_routed.png xvfb-run -a $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/flow/common/picture.tcl
	@echo $(CH_BUILD)/$(CH)_routed.png

# CHECKS
CHECK_DB ?= $(CH_BUILD)/7_global_place.odb
check-floorplan: $(CHECK_DB)
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) DESIGN=$(CH) CHECK_DB=$(CHECK_DB) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The partition's final layout as sign-off wrote it.
check-floorplan-final:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk check-floorplan CHECK_DB=$(FLOW_BUILD)/signoff/$(CH)/layout/final.odb

early-ch: $(CH_BUILD)/7_global_place.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(CH).toml -j $(THREADS) --early $<

early-top: $(TOP_NETLIST)
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $<

# The partition through global placement, with its own checks.
ci-flow: global-place-ch check-floorplan early-ch

clean-flow:
	rm -rf $(CH_BUILD) $(TOP_BUILD)
