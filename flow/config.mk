# Lakebed-DET synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = lakebed_det
export DESIGN_NICKNAME = lakebed_det
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = TAPS $(TAPS)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# Map at the slow corner, because the stock corner is the fast one.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
