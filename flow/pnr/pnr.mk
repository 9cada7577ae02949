# views of the placed slice, which the top is floorplanned and placed against until the slice is routed
PLACED_SLICE_VIEWS := $(BUILD)/tc_slice/place_views/tc_slice.lef $(BUILD)/tc_slice/place_views/tc_slice.lib

$(BUILD)/tc_slice/place_views/tc_slice.lef: $(BUILD)/tc_slice/place.odb flow/pnr/abstract.tcl
	@mkdir -p $(dir $@)
	LEVEL=tc_slice IN=$< OUT=$@ SDC=constraints/tc_slice.flow.sdc \
	  openroad -no_init -exit flow/pnr/abstract.tcl > $(dir $@)abstract.log 2>&1 \
	  || { tail -n 30 $(dir $@)abstract.log; exit 1; }

$(BUILD)/tc_slice/place_views/tc_slice.lib: $(BUILD)/tc_slice/place_views/tc_slice.lef

# floorplan and scan targets on a placed level
check-floorplan-%: $(BUILD)/%/place.odb
	LEVEL=$* BUILD=$(BUILD)/$* openroad -no_init -exit scripts/check_floorplan.tcl
