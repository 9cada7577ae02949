SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD := build
export TMPDIR := /tmp

LEVELS := tc_slice tc_top
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all synth-slice synth-top floorplan-slice floorplan-top place-slice place-top cts-slice cts-top \
        abstract-slice route-slice route-top eco-slice reroute-slice final-slice final-top views-slice views-top bench model ci signoff early-slice \
        early-top clean FORCE
FORCE:

all: place-slice

# content stamps
# Each stage reads a stamp that holds the hashes of its inputs and settings. The stamp is rewritten
# only when that text changes, so a stage is redone after an edit and not after a fresh checkout.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOOLS := $(shell { yosys -V; openroad -version; } 2>/dev/null | tr -c 'A-Za-z0-9.+\n-' '_')

# synthesis
# ORFS runs through synthesis only, in build/synth/LEVEL, and its netlist is copied to
# build/LEVEL/synth.v for the stages that follow. The platform sets DONT_USE_CELLS itself, so the
# list is given on make's command line, with DFFHQx4 added because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/synth/$(1).mk \
       WORK_HOME=$(CURDIR)/$(BUILD)/synth/$(1) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
SYNTH_INPUTS = $(call design_files,$(1)) designs/$(1).json flow/synth/asap7.mk flow/synth/$(1).mk \
               constraints/$(1).flow.sdc

$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$(call SYNTH_INPUTS,$*),$(FLOW_HOME) "$(DONT_USE)" $(TOOLS))

# An SLVT share over the limit is only reported here. The signoff target holds the final netlists to it.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(BUILD)/synth/$*
	$(call ORFS,$*) do-yosys-canonicalize do-yosys > $(BUILD)/$*/synth.log 2>&1 || { tail -n 30 $(BUILD)/$*/synth.log; exit 1; }
	cp $(BUILD)/synth/$*/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt
	tclsh scripts/netlist_cells.tcl $(BUILD)/synth/$*/results/asap7/$*/base/1_2_yosys.v > $(BUILD)/$*/synth_cells.txt \
	  || [ $$? -eq 1 ]
	cat $(BUILD)/$*/synth_cells.txt
	cp $(BUILD)/synth/$*/results/asap7/$*/base/1_2_yosys.v $@

synth-slice: $(BUILD)/tc_slice/synth.v
synth-top: $(BUILD)/tc_top/synth.v

# physical design
# The project's own stages, one openroad session each: IN is the stage before, OUT its database.
# The top reads the slice's abstract and timing view, the final ones unless SLICE_VIEWS names
# others (the early abstract of the placed slice, say). A stage's stamp hashes the scripts that
# the stage sources, so that an edit to a later stage leaves the earlier ones standing.
SLICE_FINAL_VIEWS := $(BUILD)/tc_slice/tc_slice.lef $(BUILD)/tc_slice/tc_slice_slow.lib \
                     $(BUILD)/tc_slice/tc_slice_fast.lib
SLICE_EARLY_VIEWS := $(BUILD)/tc_slice/early/tc_slice_slow.lef $(BUILD)/tc_slice/early/tc_slice_slow.lib
SLICE_VIEWS ?= $(SLICE_FINAL_VIEWS)
stage_extra_floorplan := scan_insert.tcl pin_slots.tcl %_floorplan.tcl %_grid.tcl %_pins.tcl %_fences.tcl %_drops.tcl
stage_extra_place := scan_stitch.tcl fanout_split.tcl %_place.tcl
stage_extra_cts := %_cts.tcl %_clock.tcl
stage_extra_route := %_route.tcl
stage_extra_eco := %_eco.tcl extract.tcl
stage_extra_final := %_final.tcl
stage_scripts = $(wildcard $(addprefix flow/pnr/,$(2).tcl libraries.tcl $(subst %,$(1),$(stage_extra_$(2))) \
                  $(1)_hooks.tcl))

define pnr_stage
$(BUILD)/%/$(1).stamp: $(BUILD)/%/$(2) FORCE
	$$(call stamp,$$(BUILD)/$$*/$(2) $$(call stage_scripts,$$*,$(1)) constraints/$$*.flow.sdc \
	  $$(if $$(filter tc_top,$$*),$$(SLICE_VIEWS)),$$(TOOLS))

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).stamp
	@test -f flow/pnr/$(1).tcl || { echo "flow/pnr/$(1).tcl is missing"; exit 1; }
	LEVEL=$$* IN=$$(BUILD)/$$*/$(2) OUT=$$@ SDC=constraints/$$*.flow.sdc \
	  SLICE_LEF=$$(word 1,$$(SLICE_VIEWS)) SLICE_LIB=$$(word 2,$$(SLICE_VIEWS)) \
	  openroad -no_init -threads $$(THREADS) -exit flow/pnr/$(1).tcl > $$(BUILD)/$$*/$(1).log 2>&1 \
	  || { tail -n 30 $$(BUILD)/$$*/$(1).log; exit 1; }
endef
$(eval $(call pnr_stage,floorplan,synth.v))
$(eval $(call pnr_stage,place,floorplan.odb))
$(eval $(call pnr_stage,cts,place.odb))
$(eval $(call pnr_stage,route,cts.odb))
$(eval $(call pnr_stage,final,route.odb))

$(BUILD)/tc_top/floorplan.stamp: $(SLICE_VIEWS)

# slice ECO on the routed database, ahead of fill
# The eco stage repairs the last timing and slew misses on extracted parasitics and routes the
# nets it changed. The slice's final stage reads its database in place of the route stage's.
$(eval $(call pnr_stage,eco,route.odb))
# The reroute stage runs the detailed router's whole pass schedule once on the eco database.
$(eval $(call pnr_stage,reroute,eco.odb))

$(BUILD)/tc_slice/final.stamp: $(BUILD)/tc_slice/reroute.odb FORCE
	$(call stamp,$(BUILD)/tc_slice/reroute.odb $(call stage_scripts,tc_slice,final) constraints/tc_slice.flow.sdc,$(TOOLS))

$(BUILD)/tc_slice/final.odb: $(BUILD)/tc_slice/final.stamp
	LEVEL=tc_slice IN=$(BUILD)/tc_slice/reroute.odb OUT=$@ SDC=constraints/tc_slice.flow.sdc \
	  openroad -no_init -threads $(THREADS) -exit flow/pnr/final.tcl > $(BUILD)/tc_slice/final.log 2>&1 \
	  || { tail -n 30 $(BUILD)/tc_slice/final.log; exit 1; }

# the slice's current abstract in the routed top
# The top is placed and routed against the slice views of its floorplan, and its routed database
# keeps that abstract. Sign-off compares it with the slice's LEF: the route of 06:44, made against
# the slice of 19:37, differed from the slice of 00:54 in 11 obstructions, which start 36 nm
# further west. The final stage therefore reads a copy of the route whose slices stand on the
# slice's current LEF. Routing that breaks the new abstract shows in the sign-off's routing and
# layout checks.
$(BUILD)/tc_top/route_views.stamp: $(BUILD)/tc_top/route.odb FORCE
	$(call stamp,$(BUILD)/tc_top/route.odb flow/pnr/slice_abstract.tcl $(SLICE_VIEWS),$(TOOLS))

$(BUILD)/tc_top/route_views.odb: $(BUILD)/tc_top/route_views.stamp
	IN=$(BUILD)/tc_top/route.odb OUT=$@ SLICE_LEF=$(word 1,$(SLICE_VIEWS)) \
	  openroad -no_init -exit flow/pnr/slice_abstract.tcl > $(BUILD)/tc_top/route_views.log 2>&1 \
	  || { tail -n 30 $(BUILD)/tc_top/route_views.log; exit 1; }

$(BUILD)/tc_top/final.stamp: $(BUILD)/tc_top/route_views.odb FORCE
	$(call stamp,$(BUILD)/tc_top/route_views.odb $(call stage_scripts,tc_top,final) constraints/tc_top.flow.sdc \
	  $(SLICE_VIEWS),$(TOOLS))

$(BUILD)/tc_top/final.odb: $(BUILD)/tc_top/final.stamp
	LEVEL=tc_top IN=$(BUILD)/tc_top/route_views.odb OUT=$@ SDC=constraints/tc_top.flow.sdc \
	  SLICE_LEF=$(word 1,$(SLICE_VIEWS)) SLICE_LIB=$(word 2,$(SLICE_VIEWS)) \
	  openroad -no_init -threads $(THREADS) -exit flow/pnr/final.tcl > $(BUILD)/tc_top/final.log 2>&1 \
	  || { tail -n 30 $(BUILD)/tc_top/final.log; exit 1; }

floorplan-slice: $(BUILD)/tc_slice/floorplan.odb
floorplan-top: $(BUILD)/tc_top/floorplan.odb
place-slice: $(BUILD)/tc_slice/place.odb
place-top: $(BUILD)/tc_top/place.odb
cts-slice: $(BUILD)/tc_slice/cts.odb
cts-top: $(BUILD)/tc_top/cts.odb
route-slice: $(BUILD)/tc_slice/route.odb
route-top: $(BUILD)/tc_top/route.odb
eco-slice: $(BUILD)/tc_slice/eco.odb
reroute-slice: $(BUILD)/tc_slice/reroute.odb
final-slice: $(BUILD)/tc_slice/final.odb
final-top: $(BUILD)/tc_top/final.odb

# hand-off views
# GDS, netlist and SPEF come from the final stage. Abstract, Liberty for each corner, netlist and
# SDC are written here, one openroad session a corner, because with both corners loaded the fast
# view takes the slow clock-to-output.
VIEW_CORNERS := slow typical fast

$(BUILD)/%/views.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(BUILD)/$*/final.odb flow/pnr/views.tcl flow/pnr/libraries.tcl constraints/$*.flow.sdc,$(TOOLS))

$(BUILD)/%/views.done: $(BUILD)/%/views.stamp
	@test -f flow/pnr/views.tcl || { echo "flow/pnr/views.tcl is missing"; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$* IN=$(BUILD)/$*/final.odb OUT=$(BUILD)/$* SDC=constraints/$*.flow.sdc TIMING_CORNER=$$corner \
	    $(if $(filter tc_top,$*),SLICE_LEF=$(word 1,$(SLICE_VIEWS)) SLICE_LIB=$(word 2,$(SLICE_VIEWS))) \
	    openroad -no_init -threads $(THREADS) -exit flow/pnr/views.tcl > $(BUILD)/$*/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$*/views_$$corner.log; exit 1; }; \
	done
	touch $@

$(SLICE_FINAL_VIEWS): $(BUILD)/tc_slice/views.done

# early slice views, from the placed slice with a trial clock tree
$(BUILD)/tc_slice/early.stamp: $(BUILD)/tc_slice/place.odb FORCE
	$(call stamp,$(BUILD)/tc_slice/place.odb flow/pnr/abstract.tcl flow/pnr/libraries.tcl constraints/tc_slice.flow.sdc,$(TOOLS))

$(SLICE_EARLY_VIEWS) &: $(BUILD)/tc_slice/early.stamp
	LEVEL=tc_slice IN=$(BUILD)/tc_slice/place.odb OUT=$(BUILD)/tc_slice/early/tc_slice_slow \
	  SDC=constraints/tc_slice.flow.sdc TIMING_CORNER=slow \
	  openroad -no_init -threads $(THREADS) -exit flow/pnr/abstract.tcl > $(BUILD)/tc_slice/early.log 2>&1 \
	  || { tail -n 30 $(BUILD)/tc_slice/early.log; exit 1; }

abstract-slice: $(SLICE_EARLY_VIEWS)
views-slice: $(BUILD)/tc_slice/views.done
views-top: $(BUILD)/tc_top/views.done

# checks
# The sign-off command judges; its folders for partial runs sit beside the stages.
SIGNOFF := signoff run -j $(THREADS)

bench:
	$(SIGNOFF) signoff/tc_top.toml --only lock,design,bench --out $(BUILD)/checks/bench-tc_top

early-slice: $(BUILD)/tc_slice/place.odb
	$(SIGNOFF) signoff/tc_slice.toml --early $< --out $(BUILD)/checks/early-tc_slice

early-top: $(BUILD)/tc_top/synth.v
	$(SIGNOFF) signoff/tc_top.toml --early $< --out $(BUILD)/checks/early-tc_top

model:
	$(MAKE) -C model

ci:
	bash .ci/run

# everything from the RTL, outside CI
# Every check runs, and the target fails at the end if any of them failed.
signoff: $(BUILD)/tc_slice/views.done $(BUILD)/tc_top/views.done
	status=0; \
	signoff run -j $(THREADS) signoff/tc_slice.toml || status=1; \
	signoff run -j $(THREADS) signoff/tc_top.toml || status=1; \
	$(MAKE) --no-print-directory targets TARGET_STAGE=final || status=1; \
	$(MAKE) --no-print-directory netlist-sims || status=1; \
	exit $$status

clean:
	rm -rf $(addprefix $(BUILD)/,synth checks $(LEVELS))

# the project's own checks and simulations, one file each
include $(sort $(wildcard mk/*.mk))
