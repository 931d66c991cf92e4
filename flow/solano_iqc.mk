# =============================================================================
# solano_iqc.mk : top layout stages, floorplan to GDS
# =============================================================================

TOP_DIR     := build/solano_iqc
TOP_SCRIPTS := flow/solano_iqc
TOP_COMMON  := $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/rows.tcl $(wildcard flow/common/*.tcl) \
               $(wildcard constraints/solano_iqc_*.sdc) $(wildcard tools/hooks/*.tcl) tools/flow.mk

.PHONY: floorplan-solano_iqc scan_swap-solano_iqc pdn-solano_iqc global_place-solano_iqc \
        scan_stitch-solano_iqc place-solano_iqc picture-solano_iqc utilization-solano_iqc \
        grid-check-solano_iqc cts-solano_iqc route-solano_iqc eco-solano_iqc finish-solano_iqc gds-solano_iqc \
        picture-routed-solano_iqc

# The Makefile reads this file before it names the synthesized netlist and
# the partition's views, so their stamps are prerequisites by second
# expansion, and the floorplan's hash takes the content of the inputs
# themselves: the RTL, the synthesis script and the partition's abstract.
.SECONDEXPANSION:

top_hash = $(firstword $(shell (echo $(1); cat $(2) 2>/dev/null) | sha256sum))

TOP_RTL_FILES := rtl/files.f $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f 2>/dev/null)
TOP_ABSTRACT  := $(wildcard build/iqc_channel/abstract/iqc_channel.lef build/iqc_channel/abstract/iqc_channel_*.lib)

# Thread counts are pinned: the timed placement and repair split their work
# by thread, so a run repeats exactly only on the same count.
TOP_PLACE_THREADS := 4
TOP_ROUTE_THREADS := 8

# $(call top_stage,script,checkpoint)
define top_stage
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	TOP_BUILD_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) ABSTRACT_DIR=$(CHANNEL_DIR)/abstract \
	  PLACE_THREADS=$(TOP_PLACE_THREADS) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  $(call PNR_RUN,$(TOP_SCRIPTS)/$(1).tcl,$(TOP_DIR)/logs/$(1).log) \
	  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
	test -s $(TOP_DIR)/$(2).odb
endef

# One stamp per stage, named by the hash of its script, the common files
# and the stage before: $(call top_stage_rule,stage,checkpoint,previous stamp,previous hash,extra files)
define top_stage_rule
TOP_$(1)_HASH  := $$(call top_hash,$(1) $(4),$(TOP_SCRIPTS)/$(1).tcl $(TOP_COMMON) $(5))
TOP_$(1)_STAMP := $(TOP_DIR)/$(1).stamp.$$(TOP_$(1)_HASH)

$$(TOP_$(1)_STAMP): $(3)
	rm -f $(TOP_DIR)/$(1).stamp.*
	$$(call top_stage,$(1),$(2))
	touch $$@
endef

# =============================================================================
# Stages
# =============================================================================

$(eval $(call top_stage_rule,floorplan,1_floorplan,$$$$(TOP_SYNTH_STAMP) $$$$(CHANNEL_ABSTRACT_STAMP),synth,$(TOP_RTL_FILES) tools/synth.tcl $(TOP_ABSTRACT)))
$(eval $(call top_stage_rule,scan_swap,1_2_scan_swap,$(TOP_floorplan_STAMP),$(TOP_floorplan_HASH)))
$(eval $(call top_stage_rule,pdn,2_pdn,$(TOP_scan_swap_STAMP),$(TOP_scan_swap_HASH)))
$(eval $(call top_stage_rule,global_place,3_1_global_place,$(TOP_pdn_STAMP),$(TOP_pdn_HASH)))
$(eval $(call top_stage_rule,scan_stitch,3_2_scan_stitch,$(TOP_global_place_STAMP),$(TOP_global_place_HASH)))
$(eval $(call top_stage_rule,place,3_place,$(TOP_scan_stitch_STAMP),$(TOP_scan_stitch_HASH),$(TOP_SCRIPTS)/timing.tcl))
$(eval $(call top_stage_rule,cts,4_cts,$(TOP_place_STAMP),$(TOP_place_HASH),$(TOP_SCRIPTS)/stage_timing.tcl))
$(eval $(call top_stage_rule,route,5_route,$(TOP_cts_STAMP),$(TOP_cts_HASH),$(TOP_SCRIPTS)/stage_timing.tcl))
$(eval $(call top_stage_rule,eco,5_eco,$(TOP_route_STAMP),$(TOP_route_HASH),flow/eco.tcl flow/sram_clock_trim.tcl))
$(eval $(call top_stage_rule,finish,6_finish,$(TOP_eco_STAMP),$(TOP_eco_HASH),$(TOP_SCRIPTS)/stage_timing.tcl))

floorplan-solano_iqc:    $(TOP_floorplan_STAMP)
scan_swap-solano_iqc:    $(TOP_scan_swap_STAMP)
pdn-solano_iqc:          $(TOP_pdn_STAMP)
global_place-solano_iqc: $(TOP_global_place_STAMP)
scan_stitch-solano_iqc:  $(TOP_scan_stitch_STAMP)
place-solano_iqc:        $(TOP_place_STAMP) utilization-solano_iqc grid-check-solano_iqc
cts-solano_iqc:          $(TOP_cts_STAMP)
route-solano_iqc:        $(TOP_route_STAMP)
eco-solano_iqc:          $(TOP_eco_STAMP)
finish-solano_iqc:       $(TOP_finish_STAMP)

# =============================================================================
# GDS: final DEF with the cells', SRAMs' and partitions' layouts, filled
# =============================================================================

TOP_GDS_HASH  := $(call top_hash,gds $(TOP_finish_HASH),$(TOP_SCRIPTS)/gds.py flow/common/fill.py $(CHANNEL_DIR)/final.gds)
TOP_GDS_STAMP := $(TOP_DIR)/gds.stamp.$(TOP_GDS_HASH)

gds-solano_iqc: $(TOP_GDS_STAMP)

$(TOP_GDS_STAMP): $(TOP_finish_STAMP) $$(CHANNEL_GDS_STAMP)
	rm -f $(TOP_DIR)/gds.stamp.*
	TOP_BUILD_DIR=$(TOP_DIR) CHANNEL_GDS=$(CHANNEL_DIR)/final.gds \
	  $(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	touch $@

# =============================================================================
# Reports
# =============================================================================

utilization-solano_iqc: $(TOP_place_STAMP)
	TOP_BUILD_DIR=$(TOP_DIR) ABSTRACT_DIR=$(CHANNEL_DIR)/abstract \
	  $(call PNR_RUN,$(TOP_SCRIPTS)/utilization.tcl,$(TOP_DIR)/logs/utilization.log)
	cat $(TOP_DIR)/reports/3_place_utilization.rpt

picture-solano_iqc: $(TOP_place_STAMP)
	TOP_BUILD_DIR=$(TOP_DIR) ABSTRACT_DIR=$(CHANNEL_DIR)/abstract PICTURE_STAGE=3_place \
	  $(call PICTURE_RUN,$(TOP_SCRIPTS)/picture.tcl,$(TOP_DIR)/logs/picture.log)

picture-routed-solano_iqc: $(TOP_finish_STAMP)
	TOP_BUILD_DIR=$(TOP_DIR) ABSTRACT_DIR=$(CHANNEL_DIR)/abstract PICTURE_STAGE=final \
	  $(call PICTURE_RUN,$(TOP_SCRIPTS)/picture.tcl,$(TOP_DIR)/logs/picture_routed.log)

# TopMetal2 spacing of the grid, measured on the DEF
grid-check-solano_iqc: $(TOP_pdn_STAMP)
	tclsh $(TOP_SCRIPTS)/grid_check.tcl $(TOP_DIR)/2_pdn.def
