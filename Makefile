SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/equivalence.mk

BUILD := build
NUM_CORES ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

LANE_DESIGN ?= designs/rdo_lane.json
TOP_DESIGN ?= designs/rdo_cluster.json
LANE_KEEP_MODULES ?=

$(shell [ -e $(BUILD) ] || mkdir -p $(BUILD))

.PHONY: all tool-check synth-lane floorplan-lane place-lane lane lane-views synth-top floorplan-top place-top cts-top route-top top \
	bump-map lane-feeds check-power-scripts power-breakdown equivalence-lane equivalence-top check-floorplan-lane early-lane early-cluster \
	ci signoff clean FORCE
all: lane

# DESIGN FILES
json_list = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2))

# STAMPS
# A stage runs again only when the content of its inputs changes, since the
# build folder outlives checkouts. Each stage has an input stamp, rewritten
# only when it differs, and a done file that is newer than the stamp once
# the stage has finished.
# $(call stamp,FILE,INPUT FILES,TEXT): the files' hashes and the text.
define stamp
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do sha256sum "$$file"; done; echo '$(3)' | sed 's/^/text: /'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else \
		echo "inputs changed: $(notdir $(1))"; [ ! -e $(1) ] || diff $(1) $(1).new | grep '^>' || true; \
		mv $(1).new $(1); fi
endef

# $(call logged,COMMAND,LOG): runs the command into its log, and shows the
# end of the log if it fails.
logged = $(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed, see $(2)"; exit 1; }

# SYNTHESIS LIBRARIES
# SS corner, LVT before SLVT; SRAM views last, as they are in ns.
STD_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SRAMS := fakeregfile_64x64 fakeram_256x64 fakeram_256x128
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The settings above enter the synthesis stamps as text, so that an edit
# elsewhere in this file rebuilds nothing.
BUILD_SETTINGS = $(NUM_CORES) $(DONT_USE) $(STD_LIBS) $(SRAM_LIBS) $(SYNTH_LEFS)

synth_env = NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(2) SYNTH_SDC=$(3) \
	SYNTH_FILES="$(4)" SYNTH_INC="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_KEEP_MODULES="$(7)" \
	SYNTH_LIBS="$(STD_LIBS) $(SRAM_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl

# LANE
LANE := $(BUILD)/lane
LANE_STAMPS := $(LANE)/stamps
LANE_FILES = $(call json_list,$(LANE_DESIGN),files)
LANE_INC = $(call json_list,$(LANE_DESIGN),inc)
LANE_SDC := constraints/rdo_lane.sdc
LANE_NETLIST := $(LANE)/synth/rdo_lane.v
# The views scripts read the finished lane and do not change it.
LANE_FLOW_FILES := $(sort $(filter-out flow/lane/views.tcl flow/lane/views_handoff.tcl,$(wildcard flow/lane/*)) \
	$(wildcard flow/common/*))
LANE_ORFS := $(abspath $(LANE)/orfs)
LANE_RESULTS := $(LANE_ORFS)/results/asap7/rdo_lane/base
# The flow's stages are named in order on one command line, so its make
# runs serially even under make -j, which would start them side by side.
LANE_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
	WORK_HOME=$(LANE_ORFS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS)

$(LANE_STAMPS)/synth.in: FORCE
	$(call stamp,$@,$(LANE_DESIGN) $(LANE_FILES) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(LANE_KEEP_MODULES) $(LANE_INC) $(BUILD_SETTINGS))
$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.in
	@[ -n "$(strip $(LANE_FILES))" ] || { echo "$(LANE_DESIGN) lists no RTL files"; exit 1; }
	@mkdir -p $(LANE)/synth $(LANE)/logs
	@echo "synthesis of rdo_lane: $(LANE)/logs/synth.log"
	@$(call logged,$(call synth_env,rdo_lane,$(LANE)/synth,$(LANE_SDC),$(LANE_FILES),$(LANE_INC),,$(LANE_KEEP_MODULES)) \
		$(SYNTHESIZE),$(LANE)/logs/synth.log)
	@grep -h "^cells\|^registers\|^area\|^worst" $(LANE)/synth/synth_results.txt
	@$(call logged,$(LANE_FLOW) $(call flow_netlist_vars,$(abspath $(LANE_NETLIST))) do-yosys do-1_synth,$(LANE)/logs/flow_synth.log)
	@cp $< $@

$(LANE_STAMPS)/floorplan.in: $(LANE_STAMPS)/synth.done FORCE
	$(call stamp,$@,$(LANE_STAMPS)/synth.done $(LANE_FLOW_FILES) $(LANE_SDC) tools/tools.mk,$(PNR_VERSION))
$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.in $(LANE_STAMPS)/synth.done
	@echo "floorplan of rdo_lane: $(LANE)/logs/floorplan.log"
	@$(call logged,$(LANE_FLOW) do-floorplan,$(LANE)/logs/floorplan.log)
	@grep -h "Lane core\|Lane macro\|Lane pins\|Lane ports\|Lane scan" $(LANE_ORFS)/logs/asap7/rdo_lane/base/2_*.log
	@cp $< $@

$(LANE_STAMPS)/place.in: $(LANE_STAMPS)/floorplan.done FORCE
	$(call stamp,$@,$(LANE_STAMPS)/floorplan.done $(LANE_FLOW_FILES),)
$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.in $(LANE_STAMPS)/floorplan.done
	@echo "global placement of rdo_lane: $(LANE)/logs/place.log"
	@$(call logged,$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(LANE)/logs/place.log)
	@grep -h "Lane scan\|^Spares" $(LANE_ORFS)/logs/asap7/rdo_lane/base/3_*.log
	@cp $< $@

$(LANE_STAMPS)/route.in: $(LANE_STAMPS)/place.done FORCE
	$(call stamp,$@,$(LANE_STAMPS)/place.done $(LANE_FLOW_FILES),)
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.in $(LANE_STAMPS)/place.done
	@echo "clock tree, routing and GDS of rdo_lane: $(LANE)/logs/route.log"
	@$(call logged,$(LANE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts do-route do-finish do-gds,$(LANE)/logs/route.log)
	@grep -h "Lane clock\|^Spares" $(LANE_ORFS)/logs/asap7/rdo_lane/base/4_*.log
	@cp $< $@

# LANE VIEWS
# The top reads the routed lane through its abstract and one timing view a
# corner. Each corner is written in a session of its own, from the SDC
# without its port drivers, and the views must come out ordered slow,
# typical, fast. The order check is also run once on the slow view given
# as the fast one, which it must fail.
LANE_VIEWS := $(abspath $(LANE)/views)
LANE_LEF := $(LANE_VIEWS)/rdo_lane.lef
VIEW_CORNERS := slow typical fast
LANE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/rdo_lane_$(corner).lib)
LANE_GDS := $(LANE_RESULTS)/6_final.gds

$(LANE_STAMPS)/views.in: $(LANE_STAMPS)/route.done FORCE
	$(call stamp,$@,$(LANE_STAMPS)/route.done flow/lane/views.tcl $(LANE_SDC) scripts/check_views.py,$(PNR_VERSION))
$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/views.in $(LANE_STAMPS)/route.done
	@echo "views of rdo_lane: $(LANE_VIEWS)"
	@mkdir -p $(LANE_VIEWS) $(LANE)/faults
	@for corner in $(VIEW_CORNERS); do \
		$(call logged,$(LANE_FLOW) run RUN_SCRIPT=$(abspath flow/lane/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner LANE_VIEWS=$(LANE_VIEWS),$(LANE)/logs/views_$$corner.log); \
		grep -h "^Lane clock" $(LANE)/logs/views_$$corner.log; \
	done
	$(PYTHON) scripts/check_views.py $(LANE_LIBS)
	@if $(PYTHON) scripts/check_views.py $(word 1,$(LANE_LIBS)) $(word 2,$(LANE_LIBS)) $(word 1,$(LANE_LIBS)) \
		> $(LANE)/faults/slow_as_fast.log 2>&1; then \
		echo "check_views.py passed the slow view as the fast one"; exit 1; \
	else grep "^FAIL" $(LANE)/faults/slow_as_fast.log; echo "check_views.py failed the slow view as the fast one, as it must"; fi
	@for net in VDD VSS; do sed -n "/^  PIN $$net$$/,/^  END $$net$$/p" $(LANE_LEF) | grep -q "LAYER M7" \
		|| { echo "$(LANE_LEF): $$net has no M7 pin"; exit 1; }; done
	@cp $< $@

synth-lane: $(LANE_STAMPS)/synth.done
floorplan-lane: $(LANE_STAMPS)/floorplan.done
place-lane: $(LANE_STAMPS)/place.done
lane: $(LANE_STAMPS)/route.done
lane-views: $(LANE_STAMPS)/views.done

# FLOORPLAN CHECK
# The check is also run once on a copy with a macro moved by 10 um, which
# it must fail.
LANE_PLACED := $(LANE_RESULTS)/3_3_place_gp.def
LANE_CHECK := $(PYTHON) scripts/check_floorplan.py --config flow/lane/config.mk
check-floorplan-lane: place-lane
	$(LANE_CHECK) --def $(LANE_PLACED)
	@mkdir -p $(LANE)/faults
	@$(LANE_CHECK) --move-macro u_result.u_macro 10 0 --def $(LANE_PLACED) --out $(LANE)/faults/moved_macro.def
	@if $(LANE_CHECK) --def $(LANE)/faults/moved_macro.def > $(LANE)/faults/moved_macro.log 2>&1; then \
		echo "check_floorplan.py passed a moved macro"; exit 1; \
	else grep "^FAIL" $(LANE)/faults/moved_macro.log; echo "check_floorplan.py failed the moved macro, as it must"; fi

# EARLY SIGN-OFF
early-lane: place-lane
	signoff run signoff/rdo_lane.toml --early $(LANE_PLACED)

early-cluster: synth-top
	signoff run signoff/rdo_cluster.toml --early $(TOP)/synth/rdo_cluster.v

# TOP
TOP := $(BUILD)/top
TOP_STAMPS := $(TOP)/stamps
TOP_FILES = $(call json_list,$(TOP_DESIGN),files)
TOP_INC = $(call json_list,$(TOP_DESIGN),inc)
TOP_SDC := constraints/rdo_cluster.sdc

$(TOP_STAMPS)/synth.in: FORCE
	$(call stamp,$@,$(TOP_DESIGN) $(TOP_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(TOP_INC) $(BUILD_SETTINGS))
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.in
	@[ -n "$(strip $(TOP_FILES))" ] || { echo "$(TOP_DESIGN) lists no RTL files"; exit 1; }
	@mkdir -p $(TOP)/synth $(TOP)/logs
	@echo "synthesis of rdo_cluster, rdo_lane as a black box: $(TOP)/logs/synth.log"
	@$(call logged,$(call synth_env,rdo_cluster,$(TOP)/synth,$(TOP_SDC),$(TOP_FILES),$(TOP_INC),rdo_lane,) \
		$(SYNTHESIZE),$(TOP)/logs/synth.log)
	@grep -h "^cells\|^registers\|^area\|^worst" $(TOP)/synth/synth_results.txt
	@cp $< $@

synth-top: $(TOP_STAMPS)/synth.done

# TOP LAYOUT
# The top reads the lane through its views, and merges the lane's GDS.
TOP_NETLIST := $(TOP)/synth/rdo_cluster.v
# The hand-off views script reads the finished top and does not change it.
TOP_FLOW_FILES := $(sort $(filter-out flow/cluster/views.tcl,$(wildcard flow/cluster/* flow/common/*)))
TOP_ORFS := $(abspath $(TOP)/orfs)
TOP_RESULTS := $(TOP_ORFS)/results/asap7/rdo_cluster/base
TOP_LOGS := $(TOP_ORFS)/logs/asap7/rdo_cluster/base
TOP_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/cluster/config.mk) \
	WORK_HOME=$(TOP_ORFS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS) \
	LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_VIEWS)/rdo_lane_slow.lib LANE_LIB_FAST=$(LANE_VIEWS)/rdo_lane_fast.lib \
	LANE_GDS=$(LANE_GDS)

$(TOP_STAMPS)/floorplan.in: $(TOP_STAMPS)/synth.done $(LANE_STAMPS)/views.done FORCE
	$(call stamp,$@,$(TOP_STAMPS)/synth.done $(LANE_STAMPS)/views.done $(TOP_FLOW_FILES) $(TOP_SDC) \
		scripts/bump_map.py tools/tools.mk,$(PNR_VERSION))
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.in $(TOP_STAMPS)/synth.done $(LANE_STAMPS)/views.done
	@mkdir -p $(TOP)/logs
	@echo "floorplan of rdo_cluster: $(TOP)/logs/floorplan.log"
	@$(call logged,$(TOP_FLOW) $(call flow_netlist_vars,$(abspath $(TOP_NETLIST))) do-yosys do-1_synth do-floorplan,$(TOP)/logs/floorplan.log)
	@grep -h "^Cluster \(lane:\|channel\|spine\|die\|grid\|rows\|scan\)" $(TOP_LOGS)/2_*.log
	@cp $< $@

$(TOP_STAMPS)/place.in: $(TOP_STAMPS)/floorplan.done FORCE
	$(call stamp,$@,$(TOP_STAMPS)/floorplan.done $(TOP_FLOW_FILES),)
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.in $(TOP_STAMPS)/floorplan.done
	@echo "placement of rdo_cluster: $(TOP)/logs/place.log"
	@$(call logged,$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp,$(TOP)/logs/place.log)
	@grep -h "^Cluster \(scan\|port buffers\)\|^Spares" $(TOP_LOGS)/3_*.log
	@cp $< $@

$(TOP_STAMPS)/cts.in: $(TOP_STAMPS)/place.done FORCE
	$(call stamp,$@,$(TOP_STAMPS)/place.done $(TOP_FLOW_FILES),)
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.in $(TOP_STAMPS)/place.done
	@echo "clock tree of rdo_cluster: $(TOP)/logs/cts.log"
	@$(call logged,$(TOP_FLOW) do-3_place do-3_place.sdc do-cts,$(TOP)/logs/cts.log)
	@grep -h "^Cluster clock\|^Spares" $(TOP_LOGS)/4_*.log
	@cp $< $@

$(TOP_STAMPS)/route.in: $(TOP_STAMPS)/cts.done FORCE
	$(call stamp,$@,$(TOP_STAMPS)/cts.done $(TOP_FLOW_FILES),)
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.in $(TOP_STAMPS)/cts.done
	@echo "routing of rdo_cluster: $(TOP)/logs/route.log"
	@$(call logged,$(TOP_FLOW) do-route,$(TOP)/logs/route.log)
	@cp $< $@

$(TOP_STAMPS)/final.in: $(TOP_STAMPS)/route.done FORCE
	$(call stamp,$@,$(TOP_STAMPS)/route.done $(TOP_FLOW_FILES) $(LANE_GDS),)
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.in $(TOP_STAMPS)/route.done
	@echo "final report and GDS of rdo_cluster: $(TOP)/logs/final.log"
	@$(call logged,$(TOP_FLOW) do-finish do-gds,$(TOP)/logs/final.log)
	@cp $< $@

floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done
cts-top: $(TOP_STAMPS)/cts.done
route-top: $(TOP_STAMPS)/route.done
top: $(TOP_STAMPS)/final.done

# SUPPLY SCRIPTS
# Both scripts are also run once on a layout with the M9 straps or the
# lanes' M7 pins moved by half their pitch of 2.7 um (a whole pitch
# lands each pin on its neighbour of the same net), which they must fail.
TOP_FLOORPLAN_DEF := $(TOP_RESULTS)/2_4_floorplan_pdn.def
BUMP_MAP = $(PYTHON) scripts/bump_map.py --def $(TOP_FLOORPLAN_DEF)
LANE_FEEDS = $(PYTHON) scripts/lane_feeds.py --def $(TOP_FLOORPLAN_DEF) --lef $(LANE_LEF)

bump-map: floorplan-top
	$(BUMP_MAP) --out $(TOP)/bump_map.csv > $(TOP)/power_sources.toml

# The bump sources of the top's drop run are committed, so that the sign-off
# configuration reads without a build; check-bump-sources compares them.
BUMP_TITLE := Generated by scripts/bump_map.py from the cluster's floorplan (make update-bump-sources)
.PHONY: update-bump-sources check-bump-sources
update-bump-sources: bump-map
	@{ echo "# $(BUMP_TITLE)"; cat $(TOP)/power_sources.toml; } > signoff/bump_sources.toml
check-bump-sources: bump-map
	@{ echo "# $(BUMP_TITLE)"; cat $(TOP)/power_sources.toml; } | cmp -s - signoff/bump_sources.toml \
		|| { echo "signoff/bump_sources.toml differs from the floorplan's bump map: make update-bump-sources"; exit 1; }

lane-feeds: floorplan-top
	$(LANE_FEEDS) --out-dir $(TOP)/lane_feeds

check-power-scripts: bump-map lane-feeds
	@mkdir -p $(TOP)/faults
	@status=0; $(BUMP_MAP) --drop-straps-east-of 300 --out $(TOP)/faults/bump_map.csv > $(TOP)/faults/dropped_straps.log 2>&1 \
		|| status=$$?; if [ $$status -eq 1 ] && grep -q "^FAIL" $(TOP)/faults/dropped_straps.log; then \
		grep -m 3 "^FAIL" $(TOP)/faults/dropped_straps.log; echo "bump_map.py failed a grid with no M9 strap east of x = 300 um, as it must"; \
	else echo "bump_map.py gave $$status on a grid with no M9 strap east of x = 300 um, see $(TOP)/faults/dropped_straps.log"; exit 1; fi
	@status=0; $(LANE_FEEDS) --move-pins 1.35 --out-dir $(TOP)/faults/lane_feeds > $(TOP)/faults/moved_pins.log 2>&1 \
		|| status=$$?; if [ $$status -eq 1 ] && grep -q "^FAIL" $(TOP)/faults/moved_pins.log; then \
		grep -m 3 "^FAIL" $(TOP)/faults/moved_pins.log; echo "lane_feeds.py failed lane pins moved by 1.35 um, as it must"; \
	else echo "lane_feeds.py gave $$status on lane pins moved by 1.35 um, see $(TOP)/faults/moved_pins.log"; exit 1; fi

# LANE DROP
# The lane's drop is judged at each of its eight placements, fed where the
# cluster's M8 straps land on its M7 pins there. The feed files under
# signoff/lane_feeds are the script's output with a title line. The runs
# go to folders of their own, because the cluster's levels check reads the
# lane's whole run from build/signoff/rdo_lane.
LANE_PLACEMENTS := 0 1 2 3 4 5 6 7
LANE_FEED_TITLE := Generated by scripts/lane_feeds.py from the cluster's floorplan (make update-lane-feeds)
LANE_IR := $(BUILD)/lane_ir
SIGNOFF_JOBS ?= 4
IR_SUMMARY = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); ir = report["checks"]["ir"]; \
	print("%s: ir %s, power %s mW" % (sys.argv[2], ir["status"], report["figures"].get("power_mw"))); \
	[print("  %s %s" % (item["name"], item["text"])) for item in ir["items"]]'

# $(call titled_feeds,FOLDER)
define titled_feeds
	@rm -rf $(1) && mkdir -p $(1)
	@for n in $(LANE_PLACEMENTS); do { echo "# $(LANE_FEED_TITLE)"; cat $(TOP)/lane_feeds/u_lane_$$n.toml; } > $(1)/u_lane_$$n.toml; done
endef

.PHONY: update-lane-feeds check-lane-feeds lane-ir
update-lane-feeds: lane-feeds
	$(call titled_feeds,signoff/lane_feeds)

check-lane-feeds: lane-feeds
	$(call titled_feeds,$(TOP)/lane_feeds_titled)
	@diff -r signoff/lane_feeds $(TOP)/lane_feeds_titled > $(TOP)/lane_feeds.diff \
		|| { cut -c 1-160 $(TOP)/lane_feeds.diff | head -20; echo "signoff/lane_feeds differs from the floorplan's feeds: make update-lane-feeds"; exit 1; }
	@echo "signoff/lane_feeds matches the floorplan's feeds"

# Each placement is a target of its own, so that make -j runs several side
# by side.
LANE_IR_TARGETS := $(foreach n,$(LANE_PLACEMENTS),lane-ir-$(n))
.PHONY: $(LANE_IR_TARGETS)
lane-ir: $(LANE_IR_TARGETS)
$(LANE_IR_TARGETS): lane-ir-%: lane
	@mkdir -p $(LANE_IR)
	@echo "power and drop of rdo_lane at u_lane_$*: $(LANE_IR)/u_lane_$*.log"
	@status=0; signoff run signoff/rdo_lane.toml -j $(SIGNOFF_JOBS) -D placement=$* --only power,ir --out $(LANE_IR)/u_lane_$* \
		> $(LANE_IR)/u_lane_$*.log 2>&1 || status=1; \
	$(IR_SUMMARY) $(LANE_IR)/u_lane_$*/report.json u_lane_$* || { tail -5 $(LANE_IR)/u_lane_$*.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo "power or drop failed at u_lane_$*"; exit 1; fi

# EQUIVALENCE
# The lane as of the end of global placement, after the scan swap and
# stitch, and the routed top with the lanes as boxes, each against its RTL.
# Synthesis runs again to write its stages for the checker, and its netlist
# must equal the flow's. Each proof is followed by one of a netlist with a
# port's driver inverted, which must fail.
EQUIV_LIBS = $(STD_LIBS) $(SRAM_LIBS)
LANE_EQUIVALENCE := $(LANE)/equivalence
TOP_EQUIVALENCE := $(TOP)/equivalence

equivalence-lane: place-lane
	@rm -rf $(LANE_EQUIVALENCE)/in && mkdir -p $(LANE_EQUIVALENCE)/in
	@echo "synthesis of rdo_lane with its stages: $(LANE)/logs/equivalence_synth.log"
	@$(call logged,$(call synth_env,rdo_lane,$(LANE_EQUIVALENCE)/synth,$(LANE_SDC),$(LANE_FILES),$(LANE_INC),,$(LANE_KEEP_MODULES)) \
		$(call synthesize_stages,$(LANE_EQUIVALENCE)/in/stages),$(LANE)/logs/equivalence_synth.log)
	@cmp -s $(LANE_EQUIVALENCE)/synth/rdo_lane.v $(LANE_NETLIST) \
		|| { echo "synthesis with stages gave another netlist than $(LANE_NETLIST)"; exit 1; }
	@echo "equivalence of rdo_lane: $(LANE_EQUIVALENCE)"
	@$(call prove_equivalence,$(LANE_EQUIVALENCE),rdo_lane,$(LANE_RESULTS)/3_3_place_gp.odb,job_ready,--remove-port scan_out,$(LANE_FILES))

equivalence-top: top
	@rm -rf $(TOP_EQUIVALENCE)/in && mkdir -p $(TOP_EQUIVALENCE)/in
	@echo "synthesis of rdo_cluster with its stages: $(TOP)/logs/equivalence_synth.log"
	@$(call logged,$(call synth_env,rdo_cluster,$(TOP_EQUIVALENCE)/synth,$(TOP_SDC),$(TOP_FILES),$(TOP_INC),rdo_lane,) \
		$(call synthesize_stages,$(TOP_EQUIVALENCE)/in/stages),$(TOP)/logs/equivalence_synth.log)
	@cmp -s $(TOP_EQUIVALENCE)/synth/rdo_cluster.v $(TOP_NETLIST) \
		|| { echo "synthesis with stages gave another netlist than $(TOP_NETLIST)"; exit 1; }
	@echo "equivalence of rdo_cluster: $(TOP_EQUIVALENCE)"
	@$(call prove_equivalence,$(TOP_EQUIVALENCE),rdo_cluster,$(TOP_RESULTS)/6_final.odb,res_ready,--blackbox rdo_lane --remove-port scan_out,$(TOP_FILES))

# TOP DRC OVER THE LANES' SRAMS
# The lane's own run takes its SRAMs as black boxes with their LEF pins.
# The top's deck reads the lanes' GDS, in which the SRAMs have no layout,
# so the vias onto the SRAMs' M4 supply bars stand alone and break M4.W.3. The script holds every such marker of the top's whole run to the
# SRAMs' footprints, and must fail on a copy with one marker in the spine.
DRC_TOP_RUN ?= build/signoff/rdo_cluster
DRC_MACROS = $(PYTHON) scripts/check_drc_macros.py --rule M4.W.3 --top-def $(DRC_TOP_RUN)/layout/final.def \
	--lane-def $(LANE_RESULTS)/6_final.def --lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
TOP_VIOLATIONS = $(DRC_TOP_RUN)/drc/violations.txt
.PHONY: sram-clock-slew
sram-clock-slew:
	sta -no_init -no_splash -exit scripts/sram_clock_slew.tcl
	@mkdir -p $(BUILD)/checks
	@if SRAM_CLOCK_SLEW_FAULT=load sta -no_init -no_splash -exit scripts/sram_clock_slew.tcl > $(BUILD)/checks/sram_clock_slew_load.log 2>&1; then \
		echo "sram_clock_slew.tcl passed an SRAM clock net with 200 fF"; exit 1; \
	elif grep "^FAIL.* over " $(BUILD)/checks/sram_clock_slew_load.log; then echo "sram_clock_slew.tcl failed the loaded SRAM clock net, as it must"; \
	else tail -5 $(BUILD)/checks/sram_clock_slew_load.log; echo "the load fault run of sram_clock_slew.tcl failed for another reason"; exit 1; fi
	@if SRAM_CLOCK_SLEW_FAULT=parasitics sta -no_init -no_splash -exit scripts/sram_clock_slew.tcl > $(BUILD)/checks/sram_clock_slew_parasitics.log 2>&1; then \
		echo "sram_clock_slew.tcl passed SRAM clock nets without parasitics"; exit 1; \
	elif grep "^FAIL.*no parasitics" $(BUILD)/checks/sram_clock_slew_parasitics.log; then echo "sram_clock_slew.tcl failed the nets without parasitics, as it must"; \
	else tail -5 $(BUILD)/checks/sram_clock_slew_parasitics.log; echo "the parasitics fault run of sram_clock_slew.tcl failed for another reason"; exit 1; fi

.PHONY: prove-macro-gates
prove-macro-gates:
	bash tests/formal/prove_macro_gates.sh $(BUILD)/formal
	bash tests/formal/prove_macro_equivalence.sh $(BUILD)/formal_equivalence

.PHONY: check-drc-macros
check-drc-macros:
	$(DRC_MACROS) --violations $(TOP_VIOLATIONS)
	@mkdir -p $(TOP)/faults
	@{ cat $(TOP_VIOLATIONS); echo "M4.W.3 311.000 253.800 311.000 253.896"; } > $(TOP)/faults/violations_spine.txt
	@if $(DRC_MACROS) --violations $(TOP)/faults/violations_spine.txt > $(TOP)/faults/drc_macros.log 2>&1; then \
		echo "check_drc_macros.py passed a marker in the spine"; exit 1; \
	else grep "^FAIL" $(TOP)/faults/drc_macros.log; echo "check_drc_macros.py failed a marker in the spine, as it must"; fi

# PICTURES
# The layout pictures in doc/images are drawn from the routed DEF of each
# level.
PICTURE_LEFS := $(SYNTH_LEFS)
.PHONY: pictures
pictures: lane top
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LANE_RESULTS)/6_final.def \
		PICTURE_OUT=doc/images/rdo_lane.png PICTURE_WIDTH=400 openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
		> $(LANE)/logs/picture.log 2>&1 || { tail -5 $(LANE)/logs/picture.log; exit 1; }
	@tail -1 $(LANE)/logs/picture.log
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(LANE_LEF)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
		PICTURE_OUT=doc/images/rdo_cluster.png PICTURE_WIDTH=700 openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
		> $(TOP)/logs/picture.log 2>&1 || { tail -5 $(TOP)/logs/picture.log; exit 1; }
	@tail -1 $(TOP)/logs/picture.log

# FLAT CHECKS
# Timing and the clock tree of the whole cluster, each lane with its own
# parasitics, from the sign-off folders of both levels (doc/checks.rst).
# flat-timing-sta runs the same timing script in sta, which takes about
# ten minutes and 10 GiB a mode and corner, and keeps its logs apart.
.PHONY: flat-timing flat-timing-sta flat-clock
flat-timing:
	$(FLAT_TIMER) scripts/flat_timing.tcl

flat-timing-sta:
	FLAT_OUT=$${FLAT_OUT:-$(BUILD)/checks/flat_timing_sta} sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-clock:
	$(FLAT_TIMER) scripts/clock_check.tcl

# WORKLOAD POWER BREAKDOWN
# scripts/power_split.tcl reads the database, parasitics and activity of a
# level's whole sign-off run and writes each instance's power and each
# register's clock-pin part. scripts/power_breakdown.py sums them into
# groups that must add up to the run's power_mw, and must fail on a copy of
# the lane's split in which one instance's power differs from the run's.
POWER_BREAKDOWN ?= $(BUILD)/power_breakdown
POWER_LEVELS := rdo_lane rdo_cluster
.PHONY: power-breakdown
power-breakdown:
	@for level in $(POWER_LEVELS); do \
		run=$(BUILD)/signoff/$$level; out=$(POWER_BREAKDOWN)/$$level; \
		rm -rf $$out && mkdir -p $$out; \
		echo "power split of $$run: $$out/split.log"; \
		POWER_RUN=$$(realpath $$run) POWER_SPLIT_OUT=$$(realpath $$out) openroad -no_init -no_splash \
			-threads $(NUM_CORES) -exit scripts/power_split.tcl > $$out/split.log 2>&1 \
			&& grep -q "^POWER SPLIT FINISHED" $$out/split.log || { tail -5 $$out/split.log; exit 1; }; \
		$(PYTHON) scripts/power_breakdown.py --split $$out --run $$run --limits signoff/$$level.limits.toml \
			--netlist $$run/layout/final.v --json $$out/breakdown.json --title "$$level" > $$out/breakdown.rst \
			|| { cat $$out/breakdown.rst; exit 1; }; \
		tail -n 1 $$out/breakdown.rst; \
	done
	@fault=$(POWER_BREAKDOWN)/faults/other_power; rm -rf $$fault && mkdir -p $$fault && \
		cp $(POWER_BREAKDOWN)/rdo_lane/*.tsv $$fault/ && \
		awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$6 > 0 { $$6 = $$6 * 1.01; done = 1 } 1' \
			$(POWER_BREAKDOWN)/rdo_lane/instances.tsv > $$fault/instances.tsv; \
		if $(PYTHON) scripts/power_breakdown.py --split $$fault --run $(BUILD)/signoff/rdo_lane \
			--limits signoff/rdo_lane.limits.toml > $$fault/breakdown.log 2>&1; then \
			echo "power_breakdown.py passed a split whose power differs from the run's"; exit 1; \
		else grep -h "^FAIL" $$fault/breakdown.log; echo "power_breakdown.py failed the altered split, as it must"; fi

# HAND-OFF VIEWS
# Each level gets a folder under VIEWS_DIR with its GDS, abstract, timing
# views at the slow, typical and fast corners, netlist, parasitics, SDC of
# each mode and routed database, the latter also as DEF since the
# database is in the router's own format. The top's views are those of
# its metal revision. The lane's abstract and timing views are
# the ones that the top was built with. The top's GDS already holds the
# lanes' layout and is copied as it is, and the check compares its lane
# cell with the lane's GDS. One SPEF serves all corners because the
# extraction rules have a single model. Each session runs on VIEWS_CORES
# threads, and make -j runs them side by side. The check is also run once
# on the lane's views without the SPEF, which it must fail.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORES ?= 4
VIEWS_WORK := $(abspath $(VIEWS_DIR)/work)
LANE_HANDOFF := $(abspath $(VIEWS_DIR)/rdo_lane)
CLUSTER_HANDOFF := $(abspath $(VIEWS_DIR)/rdo_cluster)
VIEW_MODES := func shift

# $(call handoff_names,FOLDER,BLOCK)
handoff_names = $(addprefix $(1)/$(2),.gds .lef .v .spef .odb .def $(foreach view,$(VIEW_CORNERS),_$(view).lib) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))
LANE_HANDOFF_FILES := $(call handoff_names,$(LANE_HANDOFF),rdo_lane)
CLUSTER_HANDOFF_FILES := $(call handoff_names,$(CLUSTER_HANDOFF),rdo_cluster)

# The sessions keep their logs and scratch files out of the flow's folders.
# $(call handoff_session,FLOW,LEVEL,SCRIPT,VIEW,VARIABLES)
handoff_session = mkdir -p $(VIEWS_WORK)/$(2) && $(call logged,$(1) NUM_CORES=$(VIEWS_CORES) \
	LOG_DIR=$(VIEWS_WORK)/$(2)/logs OBJECTS_DIR=$(VIEWS_WORK)/$(2)/objects REPORTS_DIR=$(VIEWS_WORK)/$(2)/reports \
	run RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(4) HANDOFF_VIEW=$(4) $(5),$(VIEWS_WORK)/$(2)/$(4).log)
LANE_SESSION = $(call handoff_session,$(LANE_FLOW),rdo_lane,flow/lane/views_handoff.tcl,$(1),LANE_HANDOFF=$(LANE_HANDOFF))
CLUSTER_SESSION = $(call handoff_session,$(TOP_FLOW),rdo_cluster,flow/cluster/views.tcl,$(1),\
	CLUSTER_HANDOFF=$(CLUSTER_HANDOFF) LANE_HANDOFF=$(LANE_HANDOFF) HANDOFF_SRAM_LIBS="$(SRAM_LIBS)")

# LANE
$(addprefix $(LANE_HANDOFF)/rdo_lane,.gds .odb .def .v): $(LANE_HANDOFF)/rdo_lane.%: $(LANE_STAMPS)/route.done
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.$* $@

$(addprefix $(LANE_HANDOFF)/,rdo_lane.lef $(notdir $(LANE_LIBS))): $(LANE_HANDOFF)/%: $(LANE_STAMPS)/views.done
	@mkdir -p $(@D)
	cp $(LANE_VIEWS)/$* $@

$(LANE_HANDOFF)/rdo_lane.spef: $(LANE_STAMPS)/route.done flow/lane/views_handoff.tcl
	@echo "parasitics of rdo_lane: $(VIEWS_WORK)/rdo_lane/parasitics.log"
	@$(call LANE_SESSION,parasitics)

$(LANE_HANDOFF)/rdo_lane_%.sdc: $(LANE_HANDOFF)/rdo_lane.spef $(LANE_SDC) flow/lane/views_handoff.tcl
	@echo "$* constraints of rdo_lane: $(VIEWS_WORK)/rdo_lane/$*.log"
	@$(call LANE_SESSION,$*)

# CLUSTER
$(addprefix $(CLUSTER_HANDOFF)/rdo_cluster,.gds .odb .def .v): $(CLUSTER_HANDOFF)/rdo_cluster.%: $(TOP_STAMPS)/final.done
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.$* $@

$(CLUSTER_HANDOFF)/rdo_cluster.lef $(CLUSTER_HANDOFF)/rdo_cluster.spef &: $(TOP_STAMPS)/final.done flow/cluster/views.tcl
	@echo "abstract and parasitics of rdo_cluster: $(VIEWS_WORK)/rdo_cluster/layout.log"
	@$(call CLUSTER_SESSION,layout)

$(CLUSTER_HANDOFF)/rdo_cluster_%.lib: $(CLUSTER_HANDOFF)/rdo_cluster.spef $(LANE_HANDOFF)/rdo_lane_%.lib $(TOP_SDC) \
		flow/cluster/views.tcl
	@echo "$* timing view of rdo_cluster: $(VIEWS_WORK)/rdo_cluster/$*.log"
	@$(call CLUSTER_SESSION,$*)

$(CLUSTER_HANDOFF)/rdo_cluster_%.sdc: $(CLUSTER_HANDOFF)/rdo_cluster.spef $(LANE_HANDOFF)/rdo_lane_slow.lib $(TOP_SDC) \
		flow/cluster/views.tcl
	@echo "$* constraints of rdo_cluster: $(VIEWS_WORK)/rdo_cluster/$*.log"
	@$(call CLUSTER_SESSION,$*)

# CHECKS
.PHONY: views views-lane views-cluster
views-lane: $(LANE_HANDOFF_FILES)
	$(PYTHON) scripts/check_handoff.py $(LANE_HANDOFF) --supply-layer M7

views-cluster: $(CLUSTER_HANDOFF_FILES) $(LANE_HANDOFF)/rdo_lane.gds
	$(PYTHON) scripts/check_handoff.py $(CLUSTER_HANDOFF) --pin-edges west east north --supply-layer M9 \
		--block-gds $(LANE_HANDOFF)/rdo_lane.gds

views: views-lane views-cluster
	@rm -rf $(VIEWS_DIR)/faults && mkdir -p $(VIEWS_DIR)/faults/rdo_lane
	@ln -s $(filter-out %.spef,$(LANE_HANDOFF_FILES)) $(VIEWS_DIR)/faults/rdo_lane
	@if $(PYTHON) scripts/check_handoff.py $(VIEWS_DIR)/faults/rdo_lane > $(VIEWS_DIR)/faults/no_spef.log 2>&1; then \
		echo "check_handoff.py passed the lane's views without the SPEF"; exit 1; \
	else grep "^FAIL" $(VIEWS_DIR)/faults/no_spef.log; echo "check_handoff.py failed the lane's views without the SPEF, as it must"; fi

# DROP REPORTS
# One text report for each lane placement and one for the top, a summary
# table, and the stacked drop at each placement, the top's drop at the lane
# added to the lane's own. They come from the runs of lane-ir and the
# cluster's whole sign-off run (IR_TOP_RUN), which this target does not
# start. The drop
# at the peak is scaled as each level's limits file scales it, and the
# stacked drop there must stay within the specification's 3% per rail.
IR_REPORTS ?= $(BUILD)/ir_reports
IR_FAULTS = $(IR_REPORTS)/faults
IR_TOP_RUN ?= $(BUILD)/signoff/rdo_cluster
IR_LANE_RUNS = $(addprefix $(LANE_IR)/u_lane_,$(LANE_PLACEMENTS))
STACKED_DROP_PCT := 3
IR_REPORT = $(PYTHON) scripts/ir_report.py --lane-limits signoff/rdo_lane.limits.toml \
	--top-limits signoff/rdo_cluster.limits.toml --stack-limit $(STACKED_DROP_PCT)

# FAULT RUNS
# The script must fail u_lane_0's report with its VSS drop read as "n/a",
# and copies of the top's run whose VSS.voltage.csv is edited as below. The
# copies link the top's other files.
TOP_FAULT_no_rows := /^u_lane_3,/d
TOP_FAULT_garbled := s/^\(u_lane_3,.*\),[^,]*$$/\1,0.0O9890/
TOP_FAULT_over_budget := s/^\(u_lane_3,.*\),[^,]*$$/\1,0.020000/

# $(call top_fault,NAME,WHAT IS WRONG,PATTERN OF ITS FAIL LINE)
define top_fault
	@mkdir -p $(IR_FAULTS)/$(1)/ir
	@ln -s $(abspath $(IR_TOP_RUN)/report.json) $(IR_FAULTS)/$(1)/report.json
	@ln -s $(abspath $(addprefix $(IR_TOP_RUN)/ir/,VDD.log VSS.log VDD.voltage.csv)) $(IR_FAULTS)/$(1)/ir
	@sed '$(TOP_FAULT_$(1))' $(IR_TOP_RUN)/ir/VSS.voltage.csv > $(IR_FAULTS)/$(1)/ir/VSS.voltage.csv
	@if $(IR_REPORT) --lane-runs $(IR_LANE_RUNS) --top-run $(IR_FAULTS)/$(1) --out $(IR_FAULTS)/$(1)_out \
		> $(IR_FAULTS)/$(1).log 2>&1; then \
		echo "ir_report.py passed a top run whose VSS.voltage.csv $(2)"; exit 1; fi
	@grep "^FAIL.*$(3)" $(IR_FAULTS)/$(1).log \
		|| { echo "ir_report.py failed a top run whose VSS.voltage.csv $(2) for another reason, see $(IR_FAULTS)/$(1).log"; exit 1; }
	@echo "ir_report.py failed a top run whose VSS.voltage.csv $(2), as it must"
endef

.PHONY: ir-reports
ir-reports:
	@rm -rf $(IR_REPORTS)
	$(IR_REPORT) --lane-runs $(IR_LANE_RUNS) --top-run $(IR_TOP_RUN) --out $(IR_REPORTS)
	@mkdir -p $(IR_FAULTS)/u_lane_0
	@ln -s $(abspath $(LANE_IR)/u_lane_0/ir) $(IR_FAULTS)/u_lane_0/ir
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		[item.update(text="n/a") for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"]; \
		json.dump(report, open(sys.argv[2], "w"))' \
		$(LANE_IR)/u_lane_0/report.json $(IR_FAULTS)/u_lane_0/report.json
	@if $(IR_REPORT) --lane-runs $(IR_FAULTS)/u_lane_0 --top-run $(IR_TOP_RUN) --out $(IR_FAULTS)/out \
		> $(IR_FAULTS)/unread_drop.log 2>&1; then \
		echo "ir_report.py passed a drop that reads n/a"; exit 1; \
	else grep "^FAIL.*drop/VSS" $(IR_FAULTS)/unread_drop.log \
		|| { echo "ir_report.py failed a drop that reads n/a for another reason, see $(IR_FAULTS)/unread_drop.log"; exit 1; }; \
		echo "ir_report.py failed a drop that reads n/a, as it must"; fi
	$(call top_fault,no_rows,has no rows for u_lane_3,no rows for u_lane_3)
	$(call top_fault,garbled,reads 0.0O9890 for u_lane_3,(u_lane_3): cannot read)
	$(call top_fault,over_budget,has u_lane_3 at 20 mV,u_lane_3 VSS: the stacked drop)

# CI AND SIGN-OFF
ci:
	bash scripts/ci.sh

# The programs that the flow needs, named in the tools include.
tool-check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing $$tool"; exit 1; }; done

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command on the
# lane (its whole run, then its drop at each placement), on the top, and
# the project's own checks. A failure stops nothing: every step runs and
# the last line counts them.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(LANE) $(TOP)

FORCE:
