export DESIGN_NAME = tc_top
export DESIGN_NICKNAME = tc_top

include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

# slot arrays
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The slices are hardened apart and enter the top as black boxes, with views from the slice's layout.
# Their RTL is still elaborated for its ports, so the slice's memories are read here as well.
export SYNTH_BLACKBOXES = tc_slice
export ADDITIONAL_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
