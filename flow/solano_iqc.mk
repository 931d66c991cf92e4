# =============================================================================
# solano_iqc.mk : top layout stages, floorplan to placement
# =============================================================================

TOP_DIR     := build/solano_iqc
TOP_SCRIPTS := flow/solano_iqc
TOP_COMMON  := $(TOP_SCRIPTS)/setup.tcl $(wildcard flow/common/*.tcl) \
               $(wildcard constraints/solano_iqc_*.sdc) tools/flow.mk

.PHONY: floorplan-solano_iqc scan_swap-solano_iqc pdn-solano_iqc global_place-solano_iqc \
        scan_stitch-solano_iqc place-solano_iqc picture-solano_iqc utilization-solano_iqc

# The synthesized netlist and the partition's abstract are named by the
# Makefile, which reads this file first.
.SECONDEXPANSION:

# $(call top_stage,script,checkpoint)
define top_stage
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	TOP_BUILD_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) ABSTRACT_DIR=$(CHANNEL_DIR)/abstract \
	  $(call PNR_RUN,$(TOP_SCRIPTS)/$(1).tcl,$(TOP_DIR)/logs/$(1).log) \
	  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
	test -s $(TOP_DIR)/$(2).odb
endef

# =============================================================================
# Stages
# =============================================================================

$(TOP_DIR)/1_floorplan.odb: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_COMMON) $$(TOP_SYNTH_STAMP) $$(CHANNEL_ABSTRACT_STAMP)
	$(call top_stage,floorplan,1_floorplan)

$(TOP_DIR)/1_2_scan_swap.odb: $(TOP_SCRIPTS)/scan_swap.tcl $(TOP_DIR)/1_floorplan.odb $(TOP_COMMON)
	$(call top_stage,scan_swap,1_2_scan_swap)

$(TOP_DIR)/2_pdn.odb: $(TOP_SCRIPTS)/pdn.tcl $(TOP_DIR)/1_2_scan_swap.odb $(TOP_COMMON)
	$(call top_stage,pdn,2_pdn)

$(TOP_DIR)/3_1_global_place.odb: $(TOP_SCRIPTS)/global_place.tcl $(TOP_DIR)/2_pdn.odb $(TOP_COMMON)
	$(call top_stage,global_place,3_1_global_place)

$(TOP_DIR)/3_2_scan_stitch.odb: $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_DIR)/3_1_global_place.odb $(TOP_COMMON)
	$(call top_stage,scan_stitch,3_2_scan_stitch)

$(TOP_DIR)/3_place.odb: $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/timing.tcl $(TOP_DIR)/3_2_scan_stitch.odb $(TOP_COMMON)
	$(call top_stage,place,3_place)

floorplan-solano_iqc:    $(TOP_DIR)/1_floorplan.odb
scan_swap-solano_iqc:    $(TOP_DIR)/1_2_scan_swap.odb
pdn-solano_iqc:          $(TOP_DIR)/2_pdn.odb
global_place-solano_iqc: $(TOP_DIR)/3_1_global_place.odb
scan_stitch-solano_iqc:  $(TOP_DIR)/3_2_scan_stitch.odb
place-solano_iqc:        $(TOP_DIR)/3_place.odb utilization-solano_iqc

# =============================================================================
# Reports
# =============================================================================

utilization-solano_iqc: $(TOP_DIR)/3_place.odb $(TOP_SCRIPTS)/utilization.tcl
	TOP_BUILD_DIR=$(TOP_DIR) ABSTRACT_DIR=$(CHANNEL_DIR)/abstract \
	  $(call PNR_RUN,$(TOP_SCRIPTS)/utilization.tcl,$(TOP_DIR)/logs/utilization.log)
	cat $(TOP_DIR)/reports/3_place_utilization.rpt

picture-solano_iqc: $(TOP_DIR)/3_place.odb
	TOP_BUILD_DIR=$(TOP_DIR) ABSTRACT_DIR=$(CHANNEL_DIR)/abstract PICTURE_STAGE=3_place \
	  $(call PICTURE_RUN,$(TOP_SCRIPTS)/picture.tcl,$(TOP_DIR)/logs/picture.log)
