# trg build

DESIGN := trg
BUILD := build/$(DESIGN)
TECH_DIR := build/tech
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
# Python with the klayout module for the GDS: $PYTHON_EXE, or else $(PYTHON)
# if it imports klayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(shell $(PYTHON) -c 'import klayout.db' > /dev/null 2>&1 && echo $(PYTHON)),\
  $(error no Python with the klayout module: set KLAYOUT_PYTHON or PYTHON_EXE))
KIT := $(PDK_ROOT)/ihp-sg13g2
# The cells' Liberty comes from the flow's platform copy, which sign-off
# reads, not from the kit's newer revision with pin capacitance ranges.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib)
export FLOW_HOME
KIT_FILES := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(PLATFORM_LIBS) \
             $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
             $(KIT)/libs.tech/librelane/config.tcl \
             $(KIT)/libs.tech/librelane/sg13g2_stdcell/config.tcl \
             $(KIT)/libs.tech/librelane/sg13g2_stdcell/tracks.info \
             $(KIT)/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells \
             $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

export TECH_FILE := $(TECH_DIR)/tech.tcl
export SETUP_FILE := flow/$(DESIGN)/setup.tcl
export BUILD_DIR := $(BUILD)
export FLOW_LIB := flow/lib
export RTL_FILES
export QT_QPA_PLATFORM := offscreen

COMMON := $(TECH_FILE) $(SETUP_FILE) flow/lib/VERSION flow/lib/kit.tcl flow/lib/defaults.tcl flow/lib/common.tcl
CONSTRAINTS := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit

.PHONY: all tech synth floorplan global_place place cts global_route route clock_eco final eco gds views \
  signoff signoff-early flow-ci bench-ci early-ci ci clean FORCE \
  record update_power_sources scan xcheck power_sources stage_wns rc_correlation current_density crossing_hold final_floorplan \
  antenna_strict supply_current power_breakdown clock_skew check_views manifest tags
all: gds

# Each stage's .hash file holds the hash of its inputs and is rewritten only
# when they change, so make restarts at the first stage whose inputs differ.
define input_hash
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# technology settings
$(TECH_DIR)/tech.hash: FORCE
	$(call input_hash,,flow/lib/tech.py $(KIT_FILES))
$(TECH_FILE): $(TECH_DIR)/tech.hash
	$(PYTHON) flow/lib/tech.py $@
tech: $(TECH_FILE)

# synthesis
$(BUILD)/1_synth.hash: FORCE $(TECH_FILE)
	$(call input_hash,$(RTL_FILES),$(RTL_FILES) flow/lib/VERSION flow/lib/synth.tcl $(TECH_FILE) $(SETUP_FILE) flow/lib/kit.tcl)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(YOSYS) -c flow/lib/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@grep -E '^(synthesis|flow):' $(BUILD)/1_synth.log
synth: $(BUILD)/1_synth.v

# floorplan, macros, pins, scan flops and power grid
$(BUILD)/2_floorplan.hash: FORCE $(BUILD)/1_synth.v
	$(call input_hash,,$(BUILD)/1_synth.v $(BUILD)/1_synth_cells.tcl flow/lib/floorplan.tcl flow/lib/layout.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/$(DESIGN)/floorplan.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(OPENROAD_RUN) -log $(BUILD)/2_floorplan.log flow/lib/floorplan.tcl > /dev/null 2> $(BUILD)/2_floorplan.err || { tail -20 $(BUILD)/2_floorplan.log; cat $(BUILD)/2_floorplan.err; exit 1; }
	@grep -E '^(floorplan|scan|flow):' $(BUILD)/2_floorplan.log
floorplan: $(BUILD)/2_floorplan.odb

# timing-driven global placement and scan stitching
$(BUILD)/3_1_global_place.hash: FORCE $(BUILD)/2_floorplan.odb
	$(call input_hash,,$(BUILD)/2_floorplan.odb flow/lib/global_place.tcl flow/lib/scan.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.hash
	$(OPENROAD_RUN) -log $(BUILD)/3_1_global_place.log flow/lib/global_place.tcl > /dev/null 2> $(BUILD)/3_1_global_place.err || { tail -20 $(BUILD)/3_1_global_place.log; cat $(BUILD)/3_1_global_place.err; exit 1; }
	@grep -E '^(place|scan|timing|flow):' $(BUILD)/3_1_global_place.log
global_place: $(BUILD)/3_1_global_place.odb

# repair and detailed placement
$(BUILD)/3_place.hash: FORCE $(BUILD)/3_1_global_place.odb
	$(call input_hash,,$(BUILD)/3_1_global_place.odb flow/lib/place.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(OPENROAD_RUN) -log $(BUILD)/3_place.log flow/lib/place.tcl > /dev/null 2> $(BUILD)/3_place.err || { tail -20 $(BUILD)/3_place.log; cat $(BUILD)/3_place.err; exit 1; }
	@grep -E '^(place|cells|timing|flow):' $(BUILD)/3_place.log
place: $(BUILD)/3_place.odb

# clock trees and repair against them
$(BUILD)/4_cts.hash: FORCE $(BUILD)/3_place.odb
	$(call input_hash,,$(BUILD)/3_place.odb flow/lib/cts.tcl flow/lib/clock.tcl flow/$(DESIGN)/clock.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(OPENROAD_RUN) -log $(BUILD)/4_cts.log flow/lib/cts.tcl > /dev/null 2> $(BUILD)/4_cts.err || { tail -20 $(BUILD)/4_cts.log; cat $(BUILD)/4_cts.err; exit 1; }
	@grep -E '^(clock|timing|flow):' $(BUILD)/4_cts.log
cts: $(BUILD)/4_cts.odb

# global routing, antenna diodes and repair on the routed wires
$(BUILD)/5_1_grt.hash: FORCE $(BUILD)/4_cts.odb
	$(call input_hash,,$(BUILD)/4_cts.odb flow/lib/global_route.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.hash
	$(OPENROAD_RUN) -log $(BUILD)/5_1_grt.log flow/lib/global_route.tcl > /dev/null 2> $(BUILD)/5_1_grt.err || { tail -20 $(BUILD)/5_1_grt.log; cat $(BUILD)/5_1_grt.err; exit 1; }
	@grep -E '^(route|timing|flow):' $(BUILD)/5_1_grt.log
global_route: $(BUILD)/5_1_grt.odb

# fill and detailed routing
$(BUILD)/5_route.hash: FORCE $(BUILD)/5_1_grt.odb
	$(call input_hash,,$(BUILD)/5_1_grt.odb flow/lib/route.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(OPENROAD_RUN) -log $(BUILD)/5_route.log flow/lib/route.tcl > /dev/null 2> $(BUILD)/5_route.err || { tail -20 $(BUILD)/5_route.log; cat $(BUILD)/5_route.err; exit 1; }
	@grep -E '^(route|flow):' $(BUILD)/5_route.log
route: $(BUILD)/5_route.odb

# parasitics of a routed database at the slow and fast corners
define extract_corners
	rm -f $(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_fast.spef
	for corner in fast slow; do \
	  EXTRACT_STAGE=$(1) EXTRACT_OUT=$(BUILD)/$(1) EXTRACT_CORNER=$$corner \
	    $(OPENROAD_RUN) -log $(BUILD)/$(1)_extract_$$corner.log flow/lib/extract.tcl > /dev/null 2> $(BUILD)/$(1)_extract_$$corner.err \
	    || { tail -20 $(BUILD)/$(1)_extract_$$corner.log; cat $(BUILD)/$(1)_extract_$$corner.err; exit 1; }; \
	  grep -E '^(extract|timing):' $(BUILD)/$(1)_extract_$$corner.log; \
	done
endef
$(BUILD)/5_route_slow.spef: $(BUILD)/5_route.odb flow/lib/extract.tcl
	$(call extract_corners,5_route)

# The clock ECO hangs the latest clock gates one level higher on the routed
# database and reroutes their nets.
$(BUILD)/5_2_clock_eco.hash: FORCE $(BUILD)/5_route.odb $(BUILD)/5_route_slow.spef
	$(call input_hash,,$(BUILD)/5_route.odb $(BUILD)/5_route_slow.spef $(BUILD)/5_route_fast.spef flow/lib/clock_eco.tcl flow/lib/clock.tcl flow/$(DESIGN)/clock_eco.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/5_2_clock_eco.odb: $(BUILD)/5_2_clock_eco.hash
	CLOCK_ECO_INPUT=5_route CLOCK_ECO_OUTPUT=5_2_clock_eco $(OPENROAD_RUN) -log $(BUILD)/5_2_clock_eco.log flow/lib/clock_eco.tcl \
	  > /dev/null 2> $(BUILD)/5_2_clock_eco.err || { tail -20 $(BUILD)/5_2_clock_eco.log; cat $(BUILD)/5_2_clock_eco.err; exit 1; }
	@grep -E '^(clock_eco|route|timing|flow):' $(BUILD)/5_2_clock_eco.log
$(BUILD)/5_2_clock_eco_slow.spef: $(BUILD)/5_2_clock_eco.odb flow/lib/extract.tcl
	$(call extract_corners,5_2_clock_eco)
clock_eco: $(BUILD)/5_2_clock_eco_slow.spef

# The ECO stage repairs what the extracted routed database still misses, in
# two rounds with an extraction between them, and writes the final
# database, netlist, DEF and picture.
$(BUILD)/6_eco.hash: FORCE $(BUILD)/5_2_clock_eco.odb $(BUILD)/5_2_clock_eco_slow.spef
	$(call input_hash,,$(BUILD)/5_2_clock_eco.odb $(BUILD)/5_2_clock_eco_slow.spef flow/lib/eco.tcl flow/lib/clock_split.tcl flow/$(DESIGN)/eco.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.hash
	ECO_ROUND=1 $(OPENROAD_RUN) -log $(BUILD)/6_eco.log flow/lib/eco.tcl > /dev/null 2> $(BUILD)/6_eco.err || { tail -20 $(BUILD)/6_eco.log; cat $(BUILD)/6_eco.err; exit 1; }
	@grep -E '^(eco|route|timing|flow):' $(BUILD)/6_eco.log
$(BUILD)/6_eco_slow.spef: $(BUILD)/6_eco.odb flow/lib/extract.tcl
	$(call extract_corners,6_eco)
$(BUILD)/6_final.hash: FORCE $(BUILD)/6_eco.odb $(BUILD)/6_eco_slow.spef
	$(call input_hash,,$(BUILD)/6_eco.odb $(BUILD)/6_eco_slow.spef flow/lib/eco.tcl flow/lib/clock_split.tcl flow/$(DESIGN)/eco.tcl $(CONSTRAINTS) $(COMMON))
$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	ECO_ROUND=2 $(OPENROAD_RUN) -log $(BUILD)/6_final.log flow/lib/eco.tcl > /dev/null 2> $(BUILD)/6_final.err || { tail -20 $(BUILD)/6_final.log; cat $(BUILD)/6_final.err; exit 1; }
	@grep -E '^(eco|route|timing|flow):' $(BUILD)/6_final.log
final: $(BUILD)/6_final.odb
eco:
	rm -f $(BUILD)/6_eco.hash $(BUILD)/6_final.hash
	$(MAKE) final

# GDS by KLayout with the kit's layer map, cell and SRAM layouts
GDS_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/lib/gds.py
	$(KLAYOUT_PYTHON) flow/lib/gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	  --map $(KIT)/libs.tech/klayout/tech/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@ \
	  > $(BUILD)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/6_final_gds.log; rm -f $@; exit 1; }
	@grep -E 'wrote|no layout' $(BUILD)/6_final_gds.log
gds: $(BUILD)/6_final.gds

# hand-off views: abstract, Liberty and SPEF per corner, SDC per mode,
# netlist and GDS
VIEWS := $(BUILD)/views
CORNERS := slow typ fast
MODES := func shift
VIEW_THREADS ?=
$(VIEWS)/$(DESIGN)_slow.spef: $(BUILD)/6_final.odb flow/lib/extract.tcl
	@mkdir -p $(VIEWS)
	rm -f $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	for corner in fast typ slow; do \
	  EXTRACT_STAGE=6_final EXTRACT_OUT=$(VIEWS)/$(DESIGN) EXTRACT_CORNER=$$corner \
	    $(OPENROAD_RUN) -log $(BUILD)/6_final_extract_$$corner.log flow/lib/extract.tcl > /dev/null 2> $(BUILD)/6_final_extract_$$corner.err \
	    || { tail -20 $(BUILD)/6_final_extract_$$corner.log; cat $(BUILD)/6_final_extract_$$corner.err; exit 1; }; \
	  grep -E '^(extract|timing):' $(BUILD)/6_final_extract_$$corner.log; \
	done
$(VIEWS)/$(DESIGN).lef: $(BUILD)/6_final.odb flow/lib/views.tcl flow/lib/lef_antenna.py
	@mkdir -p $(VIEWS)
	VIEW=lef VIEW_THREADS=$(VIEW_THREADS) $(OPENROAD_RUN) -log $(VIEWS)/lef.log flow/lib/views.tcl > /dev/null 2> $(VIEWS)/lef.err \
	  || { tail -20 $(VIEWS)/lef.log; cat $(VIEWS)/lef.err; exit 1; }
	$(OPENROAD) -python -no_init -no_splash -exit flow/lib/lef_antenna.py $(BUILD)/6_final.odb \
	  $(VIEWS)/$(DESIGN)_abstract.lef $@ > $(VIEWS)/lef_antenna.log 2>&1 || { rm -f $@; cat $(VIEWS)/lef_antenna.log; exit 1; }
	@grep '^lef_antenna:' $(VIEWS)/lef_antenna.log
# Each corner's model is written in a session of its own.
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_slow.spef flow/lib/views.tcl
	VIEW=liberty VIEW_CORNER=$* VIEW_THREADS=$(VIEW_THREADS) $(OPENROAD_RUN) -log $(VIEWS)/liberty_$*.log flow/lib/views.tcl > /dev/null 2> $(VIEWS)/liberty_$*.err \
	  || { tail -20 $(VIEWS)/liberty_$*.log; cat $(VIEWS)/liberty_$*.err; exit 1; }
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_slow.spef flow/lib/views.tcl constraints/$(DESIGN)_%.sdc
	VIEW=sdc VIEW_MODE=$* VIEW_THREADS=$(VIEW_THREADS) $(OPENROAD_RUN) -log $(VIEWS)/sdc_$*.log flow/lib/views.tcl > /dev/null 2> $(VIEWS)/sdc_$*.err \
	  || { tail -20 $(VIEWS)/sdc_$*.log; cat $(VIEWS)/sdc_$*.err; exit 1; }
$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.v $@
$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds
	@rm -f $(VIEWS)/$(DESIGN)_model.sdc
	@ls $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.spef $(VIEWS)/*.sdc $(VIEWS)/*.v $(VIEWS)/*.gds

# Record the commit, versions, kit, host and the hash of every stage output.
# PARTIAL=1 lists the outputs that a partial build lacks as missing.
MANIFEST ?= $(BUILD)/run_manifest.txt
MANIFEST_KIT_FILES := $(KIT_FILES) $(GDS_LEFS) $(GDS_CELLS) $(KIT)/libs.tech/klayout/tech/sg13g2.map \
  $(foreach macro,$(MACROS),$(wildcard $(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_*.lib))
manifest:
	@$(PYTHON) scripts/run_manifest.py --build $(BUILD) --tech $(TECH_FILE) --design $(DESIGN) --setup $(SETUP_FILE) \
	  --kit $(KIT) --kit-files $(MANIFEST_KIT_FILES) --yosys $(YOSYS) --openroad $(OPENROAD) \
	  --klayout-python $(KLAYOUT_PYTHON) --out $(MANIFEST) $(if $(PARTIAL),--partial)

# each view against the final database it comes from
.PHONY: check_views
check_views:
	$(KLAYOUT_PYTHON) scripts/check_views.py --build $(BUILD) --views $(VIEWS) --top $(DESIGN) \
	  --map $(KIT)/libs.tech/klayout/tech/sg13g2.map --work build/check_views --threads $(or $(VIEW_THREADS),2)

# Sign-off from a clean build. It takes hours, so run it as
# 'nohup make signoff &' and read $(BUILD)/signoff.log.
signoff:
	$(MAKE) clean
	$(MAKE) gds views power_sources
	$(MAKE) manifest
	status=0; \
	signoff run signoff/$(DESIGN).toml > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -1 $(BUILD)/signoff.log; \
	$(MAKE) -k scan xcheck stage_wns rc_correlation current_density final_floorplan crossing_hold \
	  antenna_strict supply_current power_breakdown clock_skew spare_cells check_views || status=1; \
	exit $$status

# Create the annotated tags of every release in the table, in a clone.
RELEASES ?= releases.csv
tags:
	$(PYTHON) scripts/make_tags.py $(RELEASES)

# Rewrite runs/signoff.csv from a full sign-off run, after a deliberate
# change of the design or the flow, so that the record check judges later
# runs against it.
record:
	signoff run signoff/$(DESIGN).toml --record > $(BUILD)/signoff_record.log 2>&1; \
	status=$$?; tail -1 $(BUILD)/signoff_record.log; exit $$status

# constraints and taps on the placed database, every mode and corner
signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# CI: the flow through global placement, its constraints and the floorplan rules
flow-ci: $(BUILD)/3_1_global_place.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(OPENROAD_RUN) -log $(BUILD)/ci_checks_$$mode.log flow/lib/ci_checks.tcl \
	    > /dev/null 2> $(BUILD)/ci_checks_$$mode.err; \
	  status=$$?; grep '^check:' $(BUILD)/ci_checks_$$mode.log; cat $(BUILD)/ci_checks_$$mode.err; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/3_1_global_place.odb

# Checks that need only the sources, with their own output folder
bench-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Constraints and taps on the placed database, every mode and corner
early-ci: $(BUILD)/3_1_global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_1_global_place.odb

ci: bench-ci flow-ci early-ci spare_cells_selftest reset_view reset_view_selftest

# AXI ready outputs around a core or AXI reset at every phase, with each
# sampler of the reset pin taking it one edge late in turn
.PHONY: reset_view reset_view_selftest
reset_view:
	$(PYTHON) scripts/reset_view.py

# The same check must fail on a copy of the RTL with a second core reset
# sampler in the AXI slave and pass on the real RTL.
reset_view_selftest:
	$(PYTHON) scripts/reset_view.py --selftest tests/cases/reset_view_second_sampler.patch

# the project's own checks, after a sign-off run
SIGNOFF_OUT := build/signoff/$(DESIGN)
scan: $(BUILD)/6_final.v
	$(PYTHON) scripts/scan_shift.py $(BUILD)/6_final.v --build build/scan --threads 4

xcheck:
	scripts/xcheck.sh
	scripts/xcheck.sh $(BUILD)/1_synth.v

# The committed power sources must be those of the placed database.
power_sources: $(BUILD)/$(DESIGN)_power.toml
	@cmp -s $< signoff/$(DESIGN)_power.toml || { diff $< signoff/$(DESIGN)_power.toml | head -20; \
	  echo "power_sources: signoff/$(DESIGN)_power.toml differs from the placed database's, see make update_power_sources"; exit 1; }
	@echo "power_sources: signoff/$(DESIGN)_power.toml matches the placed database"
$(BUILD)/$(DESIGN)_power.toml: $(BUILD)/3_place.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(BUILD)/3_place.odb --out $@
update_power_sources: $(BUILD)/$(DESIGN)_power.toml
	cp $< signoff/$(DESIGN)_power.toml

final_floorplan: $(BUILD)/6_final.odb
	FLOORPLAN_STAGE=final $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/6_final.odb

# targets of release 1.1, judged by the project's own checks (power: 10% below
# the rebuild of release 1.0, run 31, 41.23 mW)
TARGET_TREE_WNS_NS := 0.50
TARGET_SIGNOFF_WNS_NS := 0.26
TARGET_FLOW_GAP_NS := 0.03
TARGET_SKEW_NS := 0.35
TARGET_LATENCY_NS := 2.2
TARGET_POWER_MW := 37.10

stage_wns:
	$(PYTHON) scripts/stage_wns.py --logs $(BUILD) --report $(SIGNOFF_OUT)/report.json --out $(BUILD)/stage_wns.csv \
	  --tree-target $(TARGET_TREE_WNS_NS) --signoff-target $(TARGET_SIGNOFF_WNS_NS) --flow-gap $(TARGET_FLOW_GAP_NS)

# the global-routing estimate against the route stage's own slow extraction
rc_correlation: $(BUILD)/5_1_grt.odb $(BUILD)/5_route.odb $(BUILD)/5_route_slow.spef
	$(PYTHON) scripts/rc_correlation.py --grt $(BUILD)/5_1_grt.odb --routed $(BUILD)/5_route.odb \
	  --spef $(BUILD)/5_route_slow.spef --build build/rc --threads 4

current_density: $(BUILD)/6_final.odb
	$(PYTHON) scripts/current_density.py --odb $(BUILD)/6_final.odb --ir $(SIGNOFF_OUT)/ir

crossing_hold: $(BUILD)/6_final.odb
	$(PYTHON) scripts/crossing_hold.py --odb $(BUILD)/6_final.odb --spef-dir $(SIGNOFF_OUT)/parasitics \
	  --build build/crossing_hold --threads 4

# supply current at every corner, with the sustained workload's activity
supply_current: $(BUILD)/6_final.odb
	$(PYTHON) scripts/supply_current.py --odb $(BUILD)/6_final.odb --spef-dir $(SIGNOFF_OUT)/parasitics \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --report $(SIGNOFF_OUT)/report.json \
	  --build build/supply_current --out build/supply_current/supply_current.csv

# power by clock network, registers, logic, SRAMs and leakage at the power corner
power_breakdown: $(BUILD)/6_final.odb
	$(PYTHON) scripts/power_breakdown.py --odb $(BUILD)/6_final.odb --spef-dir $(SIGNOFF_OUT)/parasitics \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --report $(SIGNOFF_OUT)/report.json \
	  --build build/power_breakdown --out build/power_breakdown/power_breakdown.csv --max-mw $(TARGET_POWER_MW)

# skew and insertion delay of each clock after the tree, at global routing
# and at sign-off, at the slow, typical and fast corners
clock_skew: $(BUILD)/4_cts.odb $(BUILD)/5_1_grt.odb $(BUILD)/6_final.odb
	$(PYTHON) scripts/clock_skew.py --stages cts,grt,final --cts-odb $(BUILD)/4_cts.odb --grt-odb $(BUILD)/5_1_grt.odb \
	  --final-odb $(BUILD)/6_final.odb --spef-dir $(SIGNOFF_OUT)/parasitics --build build/clock_skew --threads 4 \
	  --max-skew $(TARGET_SKEW_NS) --max-latency $(TARGET_LATENCY_NS)

# spare cell clusters of the final database against the specification's
# spare plan: count and mix, ties, live flops, placement and spread
SPARE_CLUSTERS := 121
SPARE_MIX := sg13g2_nand2_1:1 sg13g2_nor2_1:1 sg13g2_inv_1:1 sg13g2_a21oi_1:1 sg13g2_xnor2_1:1 sg13g2_mux2_1:1 \
  sg13g2_buf_8:1 sg13g2_dlygate4sd3_1:1 sg13g2_antennanp:1 sg13g2_sdfrbpq_1:1 sg13g2_tielo:2
SPARE_REACH_UM := 100
SPARE_TIE_FANOUT := 8
SPARE_LIMITS := --mix $(SPARE_MIX) --reach $(SPARE_REACH_UM) --tie-fanout $(SPARE_TIE_FANOUT)
.PHONY: spare_cells spare_cells_selftest spare_picture
spare_cells: $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb
	$(PYTHON) scripts/spare_cells.py --floorplan $(BUILD)/2_floorplan.odb --final $(BUILD)/6_final.odb \
	  --json build/spare_cells/spares.json --clusters $(SPARE_CLUSTERS) $(SPARE_LIMITS)

# the spare clusters over the final database's cell density
spare_picture: $(BUILD)/6_final.odb scripts/spare_picture.py
	$(OPENROAD) -python -no_splash -exit scripts/spare_picture.py $(BUILD)/6_final.odb --out $(BUILD)/6_final_spares.png

# the spare cell check on the committed cases, without a database
spare_cells_selftest:
	$(PYTHON) scripts/spare_cells.py --selftest tests/cases $(SPARE_LIMITS)

# the kit's antenna deck without its allowance for a driver that only a
# higher metal joins, on the final GDS
antenna_strict: $(BUILD)/6_final.gds
	$(PYTHON) scripts/antenna_strict.py --gds $(BUILD)/6_final.gds --build build/antenna_strict --threads 2

clean:
	rm -rf $(BUILD) $(TECH_DIR)

FORCE:
