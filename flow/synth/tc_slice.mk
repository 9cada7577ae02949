export DESIGN_NAME = tc_slice
export DESIGN_NICKNAME = tc_slice

include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

# data banks and tag arrays
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
