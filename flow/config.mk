export DESIGN_NAME = hawea_dbg
export PLATFORM = asap7

# platform
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# synthesis
# RVT comes first because the first library sets the units and gives the flops
export SYNTH_VT = RVT LVT SLVT
export SLOW_LIB_FILES = $(foreach vt,$(SYNTH_VT), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeregfile_64x64.lib

# the scan swap after the floorplan needs a plain flop with a scan twin, and
# DFFHQx4 and DFFLQx4 have none; the xp sizes are barred as on the platform
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
# The layout is built at the 1200 MHz grade of mclk and signed off at both grades. Each grade's
# func constraints are its figures (constraints/mclk_GRADE.sdc) ahead of constraints/func.sdc,
# joined into one file under the build folder for the tools that read one.
export MCLK_GRADE ?= 1200
export SDC_FILE = $(BUILD)/constraints/func_$(MCLK_GRADE).sdc
export RESET_PORTS = mrst_n crst_n frst_n
