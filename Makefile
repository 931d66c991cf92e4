# =============================================================================
# Makefile : synthesis, layout and views of Solano-IQC
# =============================================================================

include tools/flow.mk
-include flow/*.mk

BUILD     := build
SHELL     := /bin/bash
FILE_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(FILE_LIST) 2>/dev/null)

# Wall time and peak memory of a step
STAGE_TIME := /usr/bin/time -f "%e s %M KB"

# Content hash of a seed and a list of files; a stage reruns when it changes
content_hash = $(firstword $(shell (echo $(1) $(2); cat $(2)) | sha256sum))

.PHONY: synth-iqc_channel synth-solano_iqc place-iqc_channel cts-iqc_channel route-iqc_channel finish-iqc_channel \
        gds-iqc_channel abstract-iqc_channel picture-iqc_channel picture-routed-iqc_channel

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_COMMON := $(FILE_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) tools/flow.mk

# Cell count summary with and without buffers and inverters:
# $(call count_cells,level,count report,summary,count report to subtract,times)
define count_cells
	awk -v level=$(1) -v times=$(5) ' \
	  FNR == 1 { sign = (FILENAME == ARGV[1]) ? 1 : -times } \
	  / cells$$/ { cells += sign * $$1 } \
	  / sg13g2_(buf|inv)_/ { buffers += sign * $$1 } \
	  / RM_IHPSG13_/ { macros += sign * $$1 } \
	  / sg13g2_s?df/ { flops += sign * $$1 } \
	  END { printf "%-12s %8s %8s %8s %8s %8s\n", "level", "cells", "no_buf", "buffers", "flops", "macros"; \
	        printf "%-12s %8d %8d %8d %8d %8d\n", level, cells, cells - buffers, buffers, flops, macros }' \
	  $(2) $(4) > $(3)
endef

# The partition is synthesized from its own files, so that changes to the
# top's RTL leave its layout alone.
CHANNEL_FILE_LIST    := rtl/iqc_channel.f
CHANNEL_RTL_FILES    := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(CHANNEL_FILE_LIST) 2>/dev/null)
CHANNEL_SYNTH_INPUTS := $(CHANNEL_FILE_LIST) $(CHANNEL_RTL_FILES) $(SYNTH_SCRIPT) tools/flow.mk \
                        constraints/iqc_channel_func.sdc constraints/iqc_channel_common.sdc
CHANNEL_SYNTH_HASH   := $(call content_hash,synth,$(CHANNEL_SYNTH_INPUTS))
CHANNEL_SYNTH_DIR    := $(BUILD)/synth/iqc_channel
CHANNEL_SYNTH_STAMP  := $(CHANNEL_SYNTH_DIR)/stamp.$(CHANNEL_SYNTH_HASH)
CHANNEL_NETLIST      := $(CHANNEL_SYNTH_DIR)/iqc_channel.v

synth-iqc_channel: $(CHANNEL_SYNTH_STAMP)

$(CHANNEL_SYNTH_STAMP):
	mkdir -p $(CHANNEL_SYNTH_DIR)
	rm -f $(CHANNEL_SYNTH_DIR)/stamp.*
	$(STAGE_TIME) -o $(CHANNEL_SYNTH_DIR)/synth.time $(call SYNTH_RUN,iqc_channel,constraints/iqc_channel_func.sdc,$(CHANNEL_FILE_LIST),$(CHANNEL_SYNTH_DIR)) \
	  > $(CHANNEL_SYNTH_DIR)/synth.log 2>&1
	$(call SYNTH_COUNT,iqc_channel,$(CHANNEL_NETLIST),$(CHANNEL_SYNTH_DIR)/cells.rpt) > $(CHANNEL_SYNTH_DIR)/cells.log 2>&1
	$(call count_cells,iqc_channel,$(CHANNEL_SYNTH_DIR)/cells.rpt,$(CHANNEL_SYNTH_DIR)/counts.rpt)
	cat $(CHANNEL_SYNTH_DIR)/counts.rpt
	touch $@

TOP_SYNTH_INPUTS := $(SYNTH_COMMON) constraints/solano_iqc_func.sdc constraints/solano_iqc_common.sdc
TOP_SYNTH_HASH   := $(call content_hash,synth,$(TOP_SYNTH_INPUTS))
TOP_SYNTH_DIR    := $(BUILD)/synth/solano_iqc
TOP_SYNTH_STAMP  := $(TOP_SYNTH_DIR)/stamp.$(TOP_SYNTH_HASH)
TOP_NETLIST      := $(TOP_SYNTH_DIR)/solano_iqc.v

synth-solano_iqc: $(TOP_SYNTH_STAMP)

# The top's own cells are the whole design's, counted with the partition's
# netlist in place of the black box, less four partitions.
$(TOP_SYNTH_STAMP): $(CHANNEL_SYNTH_STAMP)
	mkdir -p $(TOP_SYNTH_DIR)
	rm -f $(TOP_SYNTH_DIR)/stamp.*
	$(STAGE_TIME) -o $(TOP_SYNTH_DIR)/synth.time $(call SYNTH_RUN,solano_iqc,constraints/solano_iqc_func.sdc,$(FILE_LIST),$(TOP_SYNTH_DIR),iqc_channel) \
	  > $(TOP_SYNTH_DIR)/synth.log 2>&1
	$(call SYNTH_COUNT,solano_iqc,$(TOP_NETLIST) $(CHANNEL_NETLIST),$(TOP_SYNTH_DIR)/cells_all.rpt) \
	  > $(TOP_SYNTH_DIR)/cells.log 2>&1
	$(call count_cells,all,$(TOP_SYNTH_DIR)/cells_all.rpt,$(TOP_SYNTH_DIR)/counts_all.rpt)
	$(call count_cells,solano_iqc,$(TOP_SYNTH_DIR)/cells_all.rpt,$(TOP_SYNTH_DIR)/counts.rpt,$(CHANNEL_SYNTH_DIR)/cells.rpt,4)
	cat $(CHANNEL_SYNTH_DIR)/counts.rpt
	tail -1 $(TOP_SYNTH_DIR)/counts.rpt
	tail -1 $(TOP_SYNTH_DIR)/counts_all.rpt
	touch $@

# =============================================================================
# Partition layout
# =============================================================================

CHANNEL_DIR     := $(BUILD)/iqc_channel
CHANNEL_COMMON  := flow/iqc_channel/settings.tcl flow/iqc_channel/corners.tcl $(wildcard flow/common/*.tcl) \
                   constraints/iqc_channel_func.sdc constraints/iqc_channel_common.sdc \
                   $(wildcard tools/hooks/*.tcl) tools/flow.mk
CHANNEL_STAGES  := floorplan scan_swap pdn place scan_stitch detail_place cts route eco finish

# Scripts that a stage sources besides the common ones
CHANNEL_detail_place_SOURCES := flow/iqc_channel/spares.tcl
CHANNEL_eco_SOURCES          := flow/eco.tcl flow/sram_clock_trim.tcl

# One stamp per stage, named by the hash of its inputs and of the stage before
define channel_stage
CHANNEL_$(1)_HASH  := $$(call content_hash,$(1) $(3),flow/iqc_channel/$(1).tcl $(CHANNEL_COMMON) $(CHANNEL_$(1)_SOURCES))
CHANNEL_$(1)_STAMP := $(CHANNEL_DIR)/$(1).stamp.$$(CHANNEL_$(1)_HASH)

$$(CHANNEL_$(1)_STAMP): $(2)
	mkdir -p $(CHANNEL_DIR)/logs $(CHANNEL_DIR)/reports
	rm -f $(CHANNEL_DIR)/$(1).stamp.*
	BUILD_DIR=$(CHANNEL_DIR) NETLIST=$(CHANNEL_NETLIST) $(STAGE_TIME) -o $(CHANNEL_DIR)/logs/$(1).time \
	  $$(call PNR_RUN,flow/iqc_channel/$(1).tcl,$(CHANNEL_DIR)/logs/$(1).log)
	touch $$@
endef

$(eval $(call channel_stage,floorplan,$(CHANNEL_SYNTH_STAMP),$(CHANNEL_SYNTH_HASH)))
$(eval $(call channel_stage,scan_swap,$(CHANNEL_floorplan_STAMP),$(CHANNEL_floorplan_HASH)))
$(eval $(call channel_stage,pdn,$(CHANNEL_scan_swap_STAMP),$(CHANNEL_scan_swap_HASH)))
$(eval $(call channel_stage,place,$(CHANNEL_pdn_STAMP),$(CHANNEL_pdn_HASH)))
$(eval $(call channel_stage,scan_stitch,$(CHANNEL_place_STAMP),$(CHANNEL_place_HASH)))
$(eval $(call channel_stage,detail_place,$(CHANNEL_scan_stitch_STAMP),$(CHANNEL_scan_stitch_HASH)))
$(eval $(call channel_stage,cts,$(CHANNEL_detail_place_STAMP),$(CHANNEL_detail_place_HASH)))
$(eval $(call channel_stage,route,$(CHANNEL_cts_STAMP),$(CHANNEL_cts_HASH)))
$(eval $(call channel_stage,eco,$(CHANNEL_route_STAMP),$(CHANNEL_route_HASH)))
$(eval $(call channel_stage,finish,$(CHANNEL_eco_STAMP),$(CHANNEL_eco_HASH)))

place-iqc_channel: $(CHANNEL_detail_place_STAMP)
cts-iqc_channel:   $(CHANNEL_cts_STAMP)
route-iqc_channel: $(CHANNEL_route_STAMP)
eco-iqc_channel:   $(CHANNEL_eco_STAMP)
finish-iqc_channel: $(CHANNEL_finish_STAMP)

# Pictures of the placed and the routed partition
picture-iqc_channel: $(CHANNEL_detail_place_STAMP)
	BUILD_DIR=$(CHANNEL_DIR) $(call PICTURE_RUN,flow/iqc_channel/picture.tcl,$(CHANNEL_DIR)/logs/picture.log)

picture-routed-iqc_channel: $(CHANNEL_finish_STAMP)
	BUILD_DIR=$(CHANNEL_DIR) PICTURE_STAGE=routed $(call PICTURE_RUN,flow/iqc_channel/picture.tcl,$(CHANNEL_DIR)/logs/picture_routed.log)

# =============================================================================
# Partition GDS: final DEF with the cells' and banks' layouts
# =============================================================================

CHANNEL_GDS_HASH  := $(call content_hash,gds $(CHANNEL_finish_HASH),flow/iqc_channel/gds.py flow/common/fill.py)
CHANNEL_GDS_STAMP := $(CHANNEL_DIR)/gds.stamp.$(CHANNEL_GDS_HASH)

gds-iqc_channel: $(CHANNEL_GDS_STAMP)

$(CHANNEL_GDS_STAMP): $(CHANNEL_finish_STAMP)
	rm -f $(CHANNEL_DIR)/gds.stamp.*
	BUILD_DIR=$(CHANNEL_DIR) $(STAGE_TIME) -o $(CHANNEL_DIR)/logs/gds.time \
	  $(PYTHON_EXE) flow/iqc_channel/gds.py > $(CHANNEL_DIR)/logs/gds.log 2>&1
	touch $@

# =============================================================================
# Partition abstract: LEF once, Liberty in one session per corner
# =============================================================================

CHANNEL_ABSTRACT_HASH  := $(call content_hash,abstract $(CHANNEL_finish_HASH),flow/iqc_channel/abstract.tcl $(CHANNEL_COMMON))
CHANNEL_ABSTRACT_STAMP := $(CHANNEL_DIR)/abstract.stamp.$(CHANNEL_ABSTRACT_HASH)

abstract-iqc_channel: $(CHANNEL_ABSTRACT_STAMP)

$(CHANNEL_ABSTRACT_STAMP): $(CHANNEL_finish_STAMP)
	mkdir -p $(CHANNEL_DIR)/abstract
	rm -f $(CHANNEL_DIR)/abstract.stamp.*
	for corner in slow typ fast; do \
	  BUILD_DIR=$(CHANNEL_DIR) CORNER=$$corner \
	    $(call PNR_RUN,flow/iqc_channel/abstract.tcl,$(CHANNEL_DIR)/logs/abstract_$$corner.log) || exit 1; \
	done
	touch $@
