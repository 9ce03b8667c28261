# ============================================================================
# platform.mk: ASAP7 platform files used by the flow
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Layout views
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS       := fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LEFS   := $(MACROS:%=$(LEF_DIR)/%.lef)

# Timing views by corner; the memories have a typical view only
cell_libs     = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VT_LIST      := LVT SLVT
SS_LIBS      := $(call cell_libs,SS,$(VT_LIST))
FF_LIBS      := $(call cell_libs,FF,$(VT_LIST))
MACRO_LIBS   := $(MACROS:%=$(LIB_DIR)/%.lib)
SYNTH_LIBS   := $(call cell_libs,SS,$(VT_LIST))
SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells
SITE         := asap7sc7p5t
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIEHI_CELL   := TIEHIx1_ASAP7_75t_L H
TIELO_CELL   := TIELOx1_ASAP7_75t_L L
BUFFER_CELL  := BUFx2_ASAP7_75t_L A Y
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
ABC_LOAD_FF  := 3.898
TAP_CELL     := TAPCELL_ASAP7_75t_L
SCAN_CELL    := SDFHx1_ASAP7_75t_L
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
