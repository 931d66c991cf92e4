# =============================================================================
# flow.mk : tools and their command lines
# =============================================================================

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HOOK_DIR      := $(CURDIR)/tools/hooks
SYNTH_THREADS := 4
PLACE_THREADS := 8
export PLATFORM_DIR SRAM_DIR HOOK_DIR SYNTH_THREADS PLACE_THREADS

# Synthesis: gatesyn on its own script
#   $(call SYNTH_RUN,top,sdc,file list,output folder,black boxes)
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# Cell counts of a netlist: $(call SYNTH_COUNT,top,netlist,report)
SYNTH_COUNT    = gatesyn counts --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(ALL_SRAM_MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                 --top $(1) -o $(3) $(2)

# Layout: laypnr runs the OpenROAD Tcl stage scripts
#   $(call PNR_RUN,script,log)
PNR_RUN        = laypnr -exit $(1) > $(2) 2>&1

# Pictures: OpenROAD's own viewer, headless
#   $(call PICTURE_RUN,script,log)
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(1) > $(2) 2>&1
# Highlights need the viewer's own commands, which run only in its GUI
# mode; the script ends with exit
PICTURE_GUI_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(1) > $(2) 2>&1

ALL_SRAM_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
include tools/verify.mk
