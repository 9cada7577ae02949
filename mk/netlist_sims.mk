# netlist simulations
# The netlists default to the final ones. SLICE_NETLIST and TOP_NETLIST can name others, such as
# one written from a placed database by sim-netlist-slice.
SLICE_NETLIST ?= $(BUILD)/tc_slice/final.v
TOP_NETLIST ?= $(BUILD)/tc_top/final.v
SLICE_STITCH_MAP ?= $(dir $(SLICE_NETLIST))scan_chains.tsv
TOP_STITCH_MAP ?= $(dir $(TOP_NETLIST))scan_chains.tsv
SIM ?= $(BUILD)/sim
SIM_TIMEOUT ?= 3600
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MAP_DOC ?= doc/scan_bist_map.rst
BROKEN_CHAIN ?= 5
BIST_FAULT_BITS ?= 8 17 29
MACRO_SOURCES := macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv
MACRO_MODELS := $(addprefix $(SIM)/models/,$(notdir $(MACRO_SOURCES)))
IVERILOG := iverilog -g2012 -gno-specify -Wno-timescale

.PHONY: sim-cells sim-netlist-slice sim-netlist-top scan-map-slice scan-map-top scan-map scan-shift-slice \
        scan-shift-top scan-shift-broken xcheck-slice xcheck-top xcheck-unknown xcheck-unknown-slice \
        xcheck-unknown-top bist-top-netlist bist-top-fault bist-top-no-fault netlist-sims

# cell models
# The kit ships RVT models only, so the LVT and SLVT names are made from them at run time. Flop
# and latch outputs get 10 ps, because with an unbuffered zero-delay clock tree a flop behind a
# longer buffer chain would otherwise see its neighbour's new value at the same edge.
$(SIM)/cells/asap7_cells.v: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
	@mkdir -p $(dir $@)
	@test -d $(CELL_MODELS) || { echo "no cell models in $(CELL_MODELS)"; exit 1; }
	for flavor in R L SL; do \
	  for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e '/ifnone *(\(pos\|neg\)edge/d' \
	        -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.01 (\2,/' $$model; \
	  done; \
	done > $@.tmp
	mv $@.tmp $@

# macro models, with the read expiry rewritten for Icarus
$(MACRO_MODELS) &: $(MACRO_SOURCES) scripts/sim/macro_models.tcl
	tclsh scripts/sim/macro_models.tcl $(SIM)/models $(MACRO_SOURCES)

sim-cells: $(SIM)/cells/asap7_cells.v $(MACRO_MODELS)

# netlists of earlier stages
# The stage's database and its stitch map are copied first, so that a stage rerun in the level's
# own folder cannot change them halfway through. The database is named in the recipe and never as
# a prerequisite, because make would otherwise rebuild the flow's stages to reach it.
SIM_STAGE ?= place

define sim_netlist
sim-netlist-$(1):
	@test -f $$(BUILD)/$(2)/$$(SIM_STAGE).odb || { echo "$$(BUILD)/$(2)/$$(SIM_STAGE).odb is missing"; exit 1; }
	@mkdir -p $$(SIM)/$(2)
	cp -p $$(BUILD)/$(2)/$$(SIM_STAGE).odb $$(BUILD)/$(2)/scan_chains.tsv $$(SIM)/$(2)/
	IN=$$(SIM)/$(2)/$$(SIM_STAGE).odb OUT=$$(SIM)/$(2)/$$(SIM_STAGE).v \
	  openroad -no_init -exit scripts/sim/write_netlist.tcl > $$(SIM)/$(2)/$$(SIM_STAGE)_netlist.log 2>&1 \
	  || { tail -n 20 $$(SIM)/$(2)/$$(SIM_STAGE)_netlist.log; exit 1; }
	sha256sum $$(SIM)/$(2)/$$(SIM_STAGE).odb | awk '{ print $$$$1, "$$(BUILD)/$(2)/$$(SIM_STAGE).odb" }' \
	  | tee $$(SIM)/$(2)/$$(SIM_STAGE).source
endef
$(eval $(call sim_netlist,slice,tc_slice))
$(eval $(call sim_netlist,top,tc_top))

# compile and run
# $(1) run folder, $(2) bench module, $(3) options and netlists, $(4) plusargs. A run that stops
# early, crashes or times out leaves no PASS line, and the judge below fails it.
define simulate
	@mkdir -p $(SIM)/$(1)
	@for netlist in $(filter %.v,$(3)); do \
	  test -f $$netlist || { echo "netlist $$netlist is missing"; exit 1; }; \
	done
	$(IVERILOG) -s $(2) -o $(SIM)/$(1)/sim.vvp rtl/tc_pkg.sv tb/tc_macro_fault_pkg.sv $(3) \
	  $(SIM)/cells/asap7_cells.v $(MACRO_MODELS) > $(SIM)/$(1)/compile.log 2>&1 \
	  || { tail -n 20 $(SIM)/$(1)/compile.log; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(SIM)/$(1)/sim.vvp $(4) > $(SIM)/$(1)/sim.log 2>&1 \
	  || echo "SIM ended with status $$?" >> $(SIM)/$(1)/sim.log
endef

# a run passes with its PASS line and without a FAIL line
define judge
	@if grep -q '^$(2) FAIL' $(SIM)/$(1)/sim.log || ! grep -q '^$(2) PASS$$' $(SIM)/$(1)/sim.log; then \
	  tail -n 20 $(SIM)/$(1)/sim.log; echo "$(1): FAIL, log in $(SIM)/$(1)/sim.log"; exit 1; \
	fi
	@grep -h '^$(2) result\|^$(2) PASS' $(SIM)/$(1)/sim.log
endef

# a run on a bad input passes only when the check fails for the expected reason
define judge_negative
	@if grep -q '^$(2) PASS$$' $(SIM)/$(1)/sim.log || ! grep -q '^$(3)' $(SIM)/$(1)/sim.log; then \
	  tail -n 20 $(SIM)/$(1)/sim.log; echo "$(1): the check did not fail on its bad input"; exit 1; \
	fi
	@grep -h '^$(2) FAIL' $(SIM)/$(1)/sim.log
	@echo "$(1): the check failed on its bad input, as it must"
endef

# chain and BIST map
# The map document is committed. Each level's traced chains, flop order and macros stay in
# build/sim/map.
scan-map-slice:
	@test -f $(SLICE_NETLIST) || { echo "netlist $(SLICE_NETLIST) is missing"; exit 1; }
	tclsh scripts/sim/scan_map.tcl trace tc_slice $(SLICE_NETLIST) $(SLICE_STITCH_MAP) $(SIM)/map/tc_slice

scan-map-top: scan-map-slice
	@test -f $(TOP_NETLIST) || { echo "netlist $(TOP_NETLIST) is missing"; exit 1; }
	tclsh scripts/sim/scan_map.tcl trace tc_top $(TOP_NETLIST) $(TOP_STITCH_MAP) $(SIM)/map/tc_top $(SIM)/map/tc_slice

scan-map: scan-map-top
	tclsh scripts/sim/map_doc.tcl $(SIM)/map/tc_slice $(SIM)/map/tc_top $(SCAN_MAP_DOC)

# scan shift
# Shift mode holds scan_en and test_mode high and both resets released. The top run shifts the
# slices' chains through the top's ports as well.
scan-shift-slice: scan-map-slice sim-cells
	$(call simulate,scan_slice,tc_scan_tb,scripts/sim/tc_scan_tb.sv $(SLICE_NETLIST),+map=$(SIM)/map/tc_slice/chains.expect)
	$(call judge,scan_slice,SCAN)

scan-shift-top: scan-map-top sim-cells
	$(call simulate,scan_top,tc_scan_tb,-DTC_TOP scripts/sim/tc_scan_tb.sv $(TOP_NETLIST) $(SLICE_NETLIST),+map=$(SIM)/map/tc_top/chains.expect)
	$(call judge,scan_top,SCAN)

# the slice netlist with the middle flop of one chain cut off from its predecessor
scan-shift-broken: scan-map-slice sim-cells
	@mkdir -p $(SIM)/scan_broken
	flop=$$(awk -F'\t' -v chain=$(BROKEN_CHAIN) '$$1 == chain { flops[n++] = $$5 } END { if (n) print flops[int(n / 2)] }' \
	  $(SIM)/map/tc_slice/scan_chains.tsv); \
	test -n "$$flop" || { echo "chain $(BROKEN_CHAIN) has no flop"; exit 1; }; \
	tclsh scripts/sim/scan_map.tcl break $(SLICE_NETLIST) "$$flop" $(SIM)/scan_broken/broken.v
	$(call simulate,scan_broken,tc_scan_tb,scripts/sim/tc_scan_tb.sv $(SIM)/scan_broken/broken.v,+map=$(SIM)/map/tc_slice/chains.expect)
	$(call judge_negative,scan_broken,SCAN,SCAN FAIL chain $(BROKEN_CHAIN):)

# four-state run after reset
xcheck-slice: sim-cells
	$(call simulate,xcheck_slice,tc_slice_xcheck_tb,scripts/sim/tc_slice_xcheck_tb.sv $(SLICE_NETLIST),)
	$(call judge,xcheck_slice,XCHECK)

xcheck-top: sim-cells
	$(call simulate,xcheck_top,tc_top_netlist_tb,scripts/sim/tc_top_netlist_tb.sv $(TOP_NETLIST) $(SLICE_NETLIST),+test=XCHECK)
	$(call judge,xcheck_top,XCHECK)

xcheck-unknown: xcheck-unknown-slice xcheck-unknown-top

xcheck-unknown-slice: sim-cells
	$(call simulate,xcheck_unknown_slice,tc_slice_xcheck_tb,scripts/sim/tc_slice_xcheck_tb.sv $(SLICE_NETLIST),+force_unknown)
	$(call judge_negative,xcheck_unknown_slice,XCHECK,XCHECK FAIL 1 unknown control output)

xcheck-unknown-top: sim-cells
	$(call simulate,xcheck_unknown_top,tc_top_netlist_tb,scripts/sim/tc_top_netlist_tb.sv $(TOP_NETLIST) $(SLICE_NETLIST),+test=XCHECK +force_unknown)
	$(call judge_negative,xcheck_unknown_top,XCHECK,XCHECK FAIL 1 unknown control output)

# BIST on the top netlist with the slices' netlists
# Each fault run makes one macro model read a stuck bit, and only that macro's result bit may
# be set. The last target expects a failing bit without injecting the fault, so it must fail.
TOP_SIM_SOURCES = scripts/sim/tc_top_netlist_tb.sv $(TOP_NETLIST) $(SLICE_NETLIST)
macro_of_bit = $(shell bit=$(1); if [ $$bit -ge 24 ]; then echo u_slot$$((bit - 24)); \
  elif [ $$((bit % 6)) -lt 4 ]; then echo u_slice$$((bit / 6)).u_bank$$((bit % 6)); \
  else echo u_slice$$((bit / 6)).u_tag$$((bit % 6 - 4)); fi)

bist-top-netlist: sim-cells
	$(call simulate,bist_top,tc_top_netlist_tb,$(TOP_SIM_SOURCES),+test=BIST)
	$(call judge,bist_top,BIST)

bist-top-fault-%: sim-cells
	$(call simulate,bist_fault_$*,tc_top_netlist_tb,$(TOP_SIM_SOURCES),+test=BIST +fault=$(call macro_of_bit,$*) +expect=$(shell printf '%08x' $$((1 << $*))))
	$(call judge,bist_fault_$*,BIST)

bist-top-fault: $(addprefix bist-top-fault-,$(BIST_FAULT_BITS))

bist-top-no-fault: sim-cells
	$(call simulate,bist_no_fault,tc_top_netlist_tb,$(TOP_SIM_SOURCES),+test=BIST +expect=00000100)
	$(call judge_negative,bist_no_fault,BIST,BIST FAIL BIST_RESULT 00000000)

netlist-sims: scan-map scan-shift-slice scan-shift-top scan-shift-broken xcheck-slice xcheck-top xcheck-unknown \
              bist-top-netlist bist-top-fault bist-top-no-fault
