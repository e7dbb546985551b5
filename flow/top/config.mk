# Merge-join top synthesis

# make passes VERILOG_FILES and DONT_USE_CELLS on the command line
export PLATFORM = asap7
export DESIGN_NAME = merge_join
export DESIGN_NICKNAME = merge_join
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))/../constraints/merge_join.func.sdc)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/map_memories.tcl

# The cluster is hardened on its own and placed four times
export SYNTH_BLACKBOXES = join_cluster

# Window banks and the carry memory
# The lane memory's Liberty is read too, because the front end parses the black box's own RTL.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map at the slow corner, flops and clock buffers in RVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Leave adders to ABC, which maps them for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
