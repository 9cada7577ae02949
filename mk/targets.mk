# target checks that the sign-off command does not make
# Each writes build/targets/LEVEL/NAME.rpt ending in a PASS or FAIL line. It exits 1 on a miss and
# 2 when it cannot judge (a missing database, SPEF or report). TARGET_STAGE names the database that
# is read (place, cts, route or final) and CORNER the corner of the flat timing. FROM may name a
# folder that holds copies of the levels' folders. The stages are never rebuilt from here, so a
# missing database fails the check.
TARGETS := $(BUILD)/targets
FROM ?= $(BUILD)
TARGET_STAGE ?= final
CORNER ?= slow
OPENROAD := openroad -no_init -threads $(THREADS) -exit
level_views = LEVEL=$(1) SLICE_LEF=$(word 1,$(SLICE_VIEWS)) SLICE_LIB=$(word 2,$(SLICE_VIEWS))
# the flow's final stage writes one SPEF for each corner beside the database
stage_spef = $(if $(filter final,$(TARGET_STAGE)),$(FROM)/$(1)/final_$(CORNER).spef)

.PHONY: targets targets-tc_slice targets-tc_top targets-ir-shares targets-flat targets-flat-placed \
        negative-tc_slice negative-tc_top negative-ir-shares negative-flat

# slice starting utilization and the center region, by the floorplan check on the placed database
targets-utilization-%:
	@mkdir -p $(TARGETS)/$*
	{ echo "level $*, databases $(FROM)/$*/floorplan.odb and $(FROM)/$*/place.odb"; \
	  LEVEL=$* BUILD=$(FROM)/$* ONLY="utilization placed_utilization $(if $(filter tc_top,$*),center_region)" \
	  $(OPENROAD) scripts/check_floorplan.tcl; } | tee $(TARGETS)/$*/utilization.rpt

# SLVT share of the level's own cells
# The final netlist is read as the flow wrote it, and an earlier one is written from its database.
targets-slvt-%:
	@mkdir -p $(TARGETS)/$*
	$(if $(filter final,$(TARGET_STAGE)),,DATABASE=$(FROM)/$*/$(TARGET_STAGE).odb NETLIST=$(TARGETS)/$*/$(TARGET_STAGE).v \
	  $(OPENROAD) scripts/targets/write_netlist.tcl)
	{ echo "level $*, $(if $(filter final,$(TARGET_STAGE)),final netlist,netlist of $(FROM)/$*/$(TARGET_STAGE).odb)"; \
	  tclsh scripts/netlist_cells.tcl $(if $(filter final,$(TARGET_STAGE)),$(FROM)/$*/final.v,$(TARGETS)/$*/$(TARGET_STAGE).v) 2>&1; } \
	  | tee $(TARGETS)/$*/slvt.rpt

# setup slack into and out of every kit memory, slow corner, in the func and bist modes
targets-macro-paths-%:
	status=0; \
	for mode in func bist; do \
	  $(call level_views,$*) DATABASE=$(FROM)/$*/$(TARGET_STAGE).odb STAGE=$(TARGET_STAGE) SDC=constraints/$*.$$mode.sdc \
	    SPEF=$(call stage_spef,$*) REPORT=$(TARGETS)/$*/macro_paths_$$mode.rpt $(OPENROAD) scripts/targets/macro_paths.tcl \
	    || { code=$$?; [ $$code -gt $$status ] && status=$$code; true; }; \
	done; \
	exit $$status

# scan chains on the named database, by the floorplan check
targets-scan-%:
	@mkdir -p $(TARGETS)/$*
	{ echo "level $*, database $(FROM)/$*/$(TARGET_STAGE).odb"; \
	  LEVEL=$* BUILD=$(FROM)/$* DATABASE=$(FROM)/$*/$(TARGET_STAGE).odb ONLY=scan_chains \
	  $(OPENROAD) scripts/check_floorplan.tcl; } | tee $(TARGETS)/$*/scan.rpt

# widths of the channels between macros
targets-channels-%:
	$(call level_views,$*) DATABASE=$(FROM)/$*/$(TARGET_STAGE).odb REPORT=$(TARGETS)/$*/channels.rpt \
	  $(OPENROAD) scripts/targets/channels.tcl

# clock insertion delay and the port registers' arrival, after the clock tree
targets-clock-ports-%:
	$(call level_views,$*) DATABASE=$(FROM)/$*/$(TARGET_STAGE).odb STAGE=$(TARGET_STAGE) SDC=constraints/$*.func.sdc \
	  SPEF=$(call stage_spef,$*) REPORT=$(TARGETS)/$*/clock_ports.rpt $(OPENROAD) scripts/targets/clock_ports.tcl

# static IR drop with BIST activity; the top takes each slice at the slice's own figure
targets-ir-bist-%:
	$(call level_views,$*) DATABASE=$(FROM)/$*/$(TARGET_STAGE).odb SPEF=$(call stage_spef,$*) \
	  SLICE_REPORT=$(TARGETS)/tc_slice/ir_bist.rpt REPORT=$(TARGETS)/$*/ir_bist.rpt \
	  $(OPENROAD) scripts/targets/ir_bist.tcl

# the two levels' IR drop added up, on the workload and with BIST activity
targets-ir-shares:
	@mkdir -p $(TARGETS)
	python3 scripts/targets/ir_shares.py --limits signoff/tc_slice.limits.toml signoff/tc_top.limits.toml \
	  --workload $(BUILD)/signoff/tc_slice/report.json $(BUILD)/signoff/tc_top/report.json \
	  --bist $(TARGETS)/tc_slice/ir_bist.rpt $(TARGETS)/tc_top/ir_bist.rpt --report $(TARGETS)/ir_shares.rpt

# flat timing of the top with the four slices' netlists and parasitics, every mode at one corner
FLAT_TOP_NETLIST ?= $(FROM)/tc_top/final.v
FLAT_SLICE_NETLIST ?= $(FROM)/tc_slice/final.v
FLAT_TOP_SPEF ?= $(FROM)/tc_top/final_$(CORNER).spef
FLAT_SLICE_SPEF ?= $(FROM)/tc_slice/final_$(CORNER).spef
FLAT_CLOCKS ?= propagated
FLAT_REPORTS ?= $(TARGETS)/flat
flat_run = CORNER=$(CORNER) MODE=$(1) TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) CLOCKS=$(FLAT_CLOCKS) \
  REPORT=$(FLAT_REPORTS)/$(1)_$(CORNER).rpt sta -no_init -no_splash -threads $(THREADS) -exit scripts/targets/flat_timing.tcl

targets-flat:
	status=0; \
	for mode in func bist shift; do \
	  $(call flat_run,$${mode}) || status=1; \
	done; \
	exit $$status

# The same on the placed levels, with wires estimated from placement and ideal clocks. It shows the
# crossings early and always ends in FAIL, since nothing in it is extracted.
targets-flat-placed:
	$(call level_views,tc_slice) DATABASE=$(FROM)/tc_slice/place.odb NETLIST=$(TARGETS)/flat_placed/tc_slice.v \
	  ESTIMATED_SPEF=$(TARGETS)/flat_placed/tc_slice.estimated.spef $(OPENROAD) scripts/targets/write_netlist.tcl
	$(call level_views,tc_top) DATABASE=$(FROM)/tc_top/place.odb NETLIST=$(TARGETS)/flat_placed/tc_top.v \
	  ESTIMATED_SPEF=$(TARGETS)/flat_placed/tc_top.estimated.spef $(OPENROAD) scripts/targets/write_netlist.tcl
	$(MAKE) --no-print-directory targets-flat FLAT_CLOCKS=ideal FLAT_REPORTS=$(TARGETS)/flat_placed \
	  FLAT_TOP_NETLIST=$(TARGETS)/flat_placed/tc_top.v FLAT_SLICE_NETLIST=$(TARGETS)/flat_placed/tc_slice.v \
	  FLAT_TOP_SPEF=$(TARGETS)/flat_placed/tc_top.estimated.spef \
	  FLAT_SLICE_SPEF=$(TARGETS)/flat_placed/tc_slice.estimated.spef

# every target of a level; all run, and the target fails at the end if any of them failed
# The port registers are judged on the clock tree stage's database, since the sign-off command
# holds the final one to its own bound.
LEVEL_TARGETS := utilization slvt macro-paths scan channels ir-bist
targets-tc_slice targets-tc_top: targets-%:
	status=0; \
	for check in $(LEVEL_TARGETS); do \
	  $(MAKE) --no-print-directory targets-$$check-$* || status=1; \
	done; \
	$(MAKE) --no-print-directory targets-clock-ports-$* TARGET_STAGE=cts || status=1; \
	exit $$status

targets:
	status=0; \
	$(MAKE) --no-print-directory targets-tc_slice || status=1; \
	$(MAKE) --no-print-directory targets-tc_top || status=1; \
	$(MAKE) --no-print-directory targets-ir-shares || status=1; \
	$(MAKE) --no-print-directory targets-flat CORNER=slow || status=1; \
	$(MAKE) --no-print-directory targets-flat CORNER=fast || status=1; \
	exit $$status

# negative cases
# Each check runs once on a copy of the database with one fault in it (scripts/targets/spoil.tcl),
# or on a missing or altered input, and the case passes only when the check ends with a judged
# FAIL line and the exit code given.
NEGATIVE := $(TARGETS)/negative
define expect_failure
	status=0; $(1) || status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q '^FAIL' $(3); then \
	  echo "negative case: expected exit $(2) and a FAIL line in $(3), got exit $$status"; exit 1; fi; \
	echo "negative case: the check failed as it must (exit $$status)"
endef
spoil = mkdir -p $(NEGATIVE)/$(2) && KIND=$(1) IN=$(3) OUT=$(4) $(OPENROAD) scripts/targets/spoil.tcl

NEGATIVE_CASES := utilization slvt macro-paths scan channels clock-ports ir-bist
negative-tc_slice negative-tc_top: negative-%:
	status=0; \
	for check in $(NEGATIVE_CASES); do \
	  $(MAKE) --no-print-directory negative-$$check-$* || status=1; \
	done; \
	exit $$status

negative-utilization-%:
	$(call spoil,utilization,$*,$(FROM)/$*/floorplan.odb,$(NEGATIVE)/$*/floorplan.odb)
	$(call spoil,utilization,$*,$(FROM)/$*/place.odb,$(NEGATIVE)/$*/place.odb)
	$(call expect_failure,LEVEL=$* BUILD=$(NEGATIVE)/$* \
	  ONLY="utilization placed_utilization $(if $(filter tc_top,$*),center_region)" \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(NEGATIVE)/$*/utilization.rpt,1,$(NEGATIVE)/$*/utilization.rpt)

negative-slvt-%:
	$(call spoil,slvt,$*,$(FROM)/$*/$(TARGET_STAGE).odb,$(NEGATIVE)/$*/slvt.odb)
	DATABASE=$(NEGATIVE)/$*/slvt.odb NETLIST=$(NEGATIVE)/$*/slvt.v $(OPENROAD) scripts/targets/write_netlist.tcl
	$(call expect_failure,tclsh scripts/netlist_cells.tcl $(NEGATIVE)/$*/slvt.v > $(NEGATIVE)/$*/slvt.rpt,1,\
	  $(NEGATIVE)/$*/slvt.rpt)

negative-macro-paths-%:
	$(call spoil,macro,$*,$(FROM)/$*/$(TARGET_STAGE).odb,$(NEGATIVE)/$*/macro.odb)
	$(call expect_failure,$(call level_views,$*) DATABASE=$(NEGATIVE)/$*/macro.odb STAGE=$(TARGET_STAGE) \
	  SDC=constraints/$*.func.sdc REPORT=$(NEGATIVE)/$*/macro_paths.rpt \
	  $(OPENROAD) scripts/targets/macro_paths.tcl,1,$(NEGATIVE)/$*/macro_paths.rpt)

negative-scan-%:
	$(call spoil,chain,$*,$(FROM)/$*/$(TARGET_STAGE).odb,$(NEGATIVE)/$*/chain.odb)
	cp $(FROM)/$*/floorplan.odb $(NEGATIVE)/$*/floorplan.odb
	$(call expect_failure,LEVEL=$* BUILD=$(NEGATIVE)/$* DATABASE=$(NEGATIVE)/$*/chain.odb ONLY=scan_chains \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(NEGATIVE)/$*/scan.rpt,1,$(NEGATIVE)/$*/scan.rpt)

negative-channels-%:
	$(call spoil,channel,$*,$(FROM)/$*/$(TARGET_STAGE).odb,$(NEGATIVE)/$*/channel.odb)
	$(call expect_failure,$(call level_views,$*) DATABASE=$(NEGATIVE)/$*/channel.odb \
	  REPORT=$(NEGATIVE)/$*/channels.rpt $(OPENROAD) scripts/targets/channels.tcl,1,$(NEGATIVE)/$*/channels.rpt)

negative-clock-ports-%:
	$(call spoil,clock,$*,$(FROM)/$*/$(TARGET_STAGE).odb,$(NEGATIVE)/$*/clock.odb)
	$(call expect_failure,$(call level_views,$*) DATABASE=$(NEGATIVE)/$*/clock.odb STAGE=$(TARGET_STAGE) \
	  SDC=constraints/$*.func.sdc REPORT=$(NEGATIVE)/$*/clock_ports.rpt \
	  $(OPENROAD) scripts/targets/clock_ports.tcl,1,$(NEGATIVE)/$*/clock_ports.rpt)

negative-ir-bist-%:
	$(call spoil,grid,$*,$(FROM)/$*/$(TARGET_STAGE).odb,$(NEGATIVE)/$*/grid.odb)
	$(call expect_failure,$(call level_views,$*) DATABASE=$(NEGATIVE)/$*/grid.odb \
	  SLICE_REPORT=$(TARGETS)/tc_slice/ir_bist.rpt REPORT=$(NEGATIVE)/$*/ir_bist.rpt \
	  $(OPENROAD) scripts/targets/ir_bist.tcl,1,$(NEGATIVE)/$*/ir_bist.rpt)

# a slice share raised to 1.5%, which leaves 2.0% at the top over the 3% limit
negative-ir-shares:
	@mkdir -p $(NEGATIVE)
	sed 's/^ir_drop_pct = .*/ir_drop_pct = 1.5/' signoff/tc_slice.limits.toml > $(NEGATIVE)/tc_slice.limits.toml
	$(call expect_failure,python3 scripts/targets/ir_shares.py \
	  --limits $(NEGATIVE)/tc_slice.limits.toml signoff/tc_top.limits.toml \
	  --workload $(BUILD)/signoff/tc_slice/report.json $(BUILD)/signoff/tc_top/report.json \
	  --bist $(TARGETS)/tc_slice/ir_bist.rpt $(TARGETS)/tc_top/ir_bist.rpt --report $(NEGATIVE)/ir_shares.rpt,\
	  1,$(NEGATIVE)/ir_shares.rpt)

# the placed levels' flat run with the slice's SPEF missing
negative-flat: FLAT_TOP_NETLIST = $(TARGETS)/flat_placed/tc_top.v
negative-flat: FLAT_SLICE_NETLIST = $(TARGETS)/flat_placed/tc_slice.v
negative-flat: FLAT_TOP_SPEF = $(TARGETS)/flat_placed/tc_top.estimated.spef
negative-flat: FLAT_SLICE_SPEF = $(NEGATIVE)/absent.estimated.spef
negative-flat: FLAT_REPORTS = $(NEGATIVE)
negative-flat:
	@mkdir -p $(NEGATIVE)
	$(call expect_failure,$(call flat_run,func),2,$(NEGATIVE)/func_$(CORNER).rpt)

# the top's own stage files
# The top's hooks read tc_top_cts.tcl with its trunk (tc_top_clock.tcl) in the clock tree stage and
# tc_top_route.tcl in the route stage, so they count in those stages' stamps.
stage_extra_cts := %_cts.tcl %_clock.tcl
stage_extra_route := %_route.tcl
