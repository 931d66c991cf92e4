# =============================================================================
# solano_iqc_eco.mk : revision 2 of the top, metal-only on release 1.2
# =============================================================================

.PHONY: eco-source synth-solano_iqc_eco check-base-solano_iqc

# =============================================================================
# Sources: a copy of the tree with the patches in eco/ applied
# =============================================================================

# The Makefile reads this file before it defines its own helpers
eco_hash = $(firstword $(shell (echo $(1); cat $(2) 2>/dev/null) | sha256sum))

# The released RTL, model and testbench stay as they are, so that the base
# keeps building from the work tree. Patches apply in name order.
ECO_SRC_DIR    := build/eco/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_COPIED     := rtl tb model
ECO_SRC_INPUTS := $(ECO_PATCHES) $(sort $(foreach dir,$(ECO_COPIED),$(wildcard $(dir)/*)))
ECO_SRC_HASH   := $(call eco_hash,eco-source,$(ECO_SRC_INPUTS))
ECO_SRC_STAMP  := build/eco/source.stamp.$(ECO_SRC_HASH)
ECO_FILE_LIST  := $(ECO_SRC_DIR)/rtl/files.f

eco-source: $(ECO_SRC_STAMP)

$(ECO_SRC_STAMP):
	rm -rf $(ECO_SRC_DIR) build/eco/source.stamp.*
	mkdir -p $(ECO_SRC_DIR)
	cp -r $(ECO_COPIED) $(ECO_SRC_DIR)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC_DIR) < $$patch_file || exit 1; \
	done
	sed -i -e 's|^rtl/|$(ECO_SRC_DIR)/rtl/|' $(ECO_FILE_LIST)
	touch $@

# =============================================================================
# Synthesis of the copy, the reference of the patched layout
# =============================================================================

ECO_SYNTH_DIR   := build/synth/solano_iqc_eco
ECO_SYNTH_HASH  := $(call eco_hash,synth-eco $(ECO_SRC_HASH),$(SYNTH_SCRIPT) tools/flow.mk \
                     constraints/solano_iqc_func.sdc constraints/solano_iqc_common.sdc)
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_HASH)
ECO_NETLIST     := $(ECO_SYNTH_DIR)/solano_iqc.v

synth-solano_iqc_eco: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	rm -f $(ECO_SYNTH_DIR)/stamp.*
	$(STAGE_TIME) -o $(ECO_SYNTH_DIR)/synth.time \
	  $(call SYNTH_RUN,solano_iqc,constraints/solano_iqc_func.sdc,$(ECO_FILE_LIST),$(ECO_SYNTH_DIR),iqc_channel) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(ECO_NETLIST)
	touch $@

# =============================================================================
# Base: the released layouts, rebuilt from the work tree
# =============================================================================

# SHA-256 of release 1.2's final DEFs (run record release_1_2)
BASE_TOP_DEF_SHA     := fcd53dd92a99b7bcf4c73ba45679fa4ec07d78ce4bf3e55ea554db36184a766a
BASE_CHANNEL_DEF_SHA := 61f2ca0c56474f3035a4583650be77f3515038aef20e6198643c22e511672132

check-base-solano_iqc:
	@status=0; \
	for pair in build/solano_iqc/final.def:$(BASE_TOP_DEF_SHA) build/iqc_channel/final.def:$(BASE_CHANNEL_DEF_SHA); do \
	  file=$${pair%%:*}; expected=$${pair##*:}; \
	  actual=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then \
	    echo "pass  $$file is release 1.2's ($${expected:0:12})"; \
	  else \
	    echo "FAIL  $$file has $${actual:-no file}, release 1.2 has $$expected"; status=1; \
	  fi; \
	done; exit $$status

# =============================================================================
# Patched layout: spare cells wired in on the routed base
# =============================================================================

.PHONY: layout-solano_iqc_eco gds-solano_iqc_eco

ECO_DIR         := build/solano_iqc_eco
ECO_SCRIPTS     := flow/solano_iqc_eco/patch.tcl flow/solano_iqc_eco/scan_insert.tcl \
                   flow/solano_iqc/setup.tcl flow/solano_iqc/stage_timing.tcl flow/common/rc.tcl \
                   $(wildcard constraints/solano_iqc_*.sdc) tools/flow.mk
ECO_LAYOUT_HASH  := $(call eco_hash,layout-eco $(TOP_finish_HASH),$(ECO_SCRIPTS))
ECO_LAYOUT_STAMP := $(ECO_DIR)/layout.stamp.$(ECO_LAYOUT_HASH)

layout-solano_iqc_eco: $(ECO_LAYOUT_STAMP)

$(ECO_LAYOUT_STAMP): $(TOP_finish_STAMP)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -f $(ECO_DIR)/layout.stamp.*
	TOP_BUILD_DIR=$(ECO_DIR) BASE_DIR=$(TOP_DIR) ABSTRACT_DIR=build/iqc_channel/abstract ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  $(call PNR_RUN,flow/solano_iqc_eco/patch.tcl,$(ECO_DIR)/logs/patch.log) \
	  || { tail -20 $(ECO_DIR)/logs/patch.log; exit 1; }
	test -s $(ECO_DIR)/final.def
	touch $@

ECO_GDS_HASH  := $(call eco_hash,gds $(ECO_LAYOUT_HASH),$(TOP_SCRIPTS)/gds.py flow/common/fill.py build/iqc_channel/final.gds)
ECO_GDS_STAMP := $(ECO_DIR)/gds.stamp.$(ECO_GDS_HASH)

gds-solano_iqc_eco: $(ECO_GDS_STAMP)

# The partition's GDS stamp is named later in the Makefile
$(ECO_GDS_STAMP): $(ECO_LAYOUT_STAMP) $$(CHANNEL_GDS_STAMP)
	rm -f $(ECO_DIR)/gds.stamp.*
	TOP_BUILD_DIR=$(ECO_DIR) CHANNEL_GDS=build/iqc_channel/final.gds \
	  $(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	touch $@

# =============================================================================
# Project checks on the patched top
# =============================================================================

.PHONY: check-floorplan-solano_iqc_eco check-routed-solano_iqc_eco check-decap-solano_iqc_eco \
        check-spares-solano_iqc_eco check-sram-clock-solano_iqc_eco check-strap-cover-solano_iqc_eco \
        check-grid-final-solano_iqc_eco check-flat-timing-eco

ECO_FINAL_DB := $(ECO_DIR)/6_finish.odb

# The top's rules on the patched database, whose placement is the base's
check-floorplan-solano_iqc_eco:
	mkdir -p build/checks
	LEVEL=solano_iqc DATABASE=$(ECO_FINAL_DB) FLOORPLAN_SCRIPT=flow/solano_iqc/floorplan.tcl ROUTED_STAGE=1 \
	  $(call PNR_RUN,flow/check_floorplan.tcl,build/checks/floorplan_solano_iqc_eco.log); \
	  status=$$?; grep -E '^(pass|FAIL|note) |floorplan check' build/checks/floorplan_solano_iqc_eco.log \
	  || tail -20 build/checks/floorplan_solano_iqc_eco.log; exit $$status

check-routed-solano_iqc_eco:
	$(call routed_check,solano_iqc_eco,$(ECO_FINAL_DB),$(ECO_DIR)/reports/eco_route_drc.rpt,$(ECO_DIR)/reports/6_final_timing.rpt)

check-decap-solano_iqc_eco:
	$(call cell_check,decap,solano_iqc_eco,$(ECO_FINAL_DB),DECAP_SHARE_PCT=$(DECAP_SHARE_PCT))

check-spares-solano_iqc_eco:
	$(call cell_check,spares,solano_iqc_eco,$(ECO_FINAL_DB),SPARE_SHARE_PCT=$(SPARE_SHARE_PCT) USED_SPARES=$(ECO_DIR)/reports/eco_spares_used.rpt)

check-sram-clock-solano_iqc_eco:
	$(call sram_clock_check,solano_iqc_eco,$(ECO_FINAL_DB),$(ECO_DIR)/final.spef,constraints/solano_iqc_func.sdc,$(CHANNEL_DIR)/abstract/iqc_channel_slow.lib)

check-strap-cover-solano_iqc_eco:
	$(call cell_check,strap_cover,solano_iqc_eco,$(ECO_FINAL_DB),STRAP_LAYER=TopMetal1 MIN_COVER_PCT=$(STRAP_COVER_PCT))

check-grid-final-solano_iqc_eco:
	test -s $(ECO_DIR)/final.def || { echo "FAIL grid-final-solano_iqc_eco: no $(ECO_DIR)/final.def"; exit 1; }
	tclsh flow/solano_iqc/grid_check.tcl $(ECO_DIR)/final.def

# Flat timing with the patched top's netlist and parasitics
check-flat-timing-eco: $(addprefix check-flat-timing-eco-,$(FLAT_TIMING_RUNS))

check-flat-timing-eco-%:
	for file in $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(CHANNEL_DIR)/final.v $(CHANNEL_DIR)/final.spef; do \
	  test -s $$file || { echo "FAIL flat-timing-eco-$*: no file $$file"; exit 1; }; done
	mkdir -p build/checks
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) TOP_DIR=$(ECO_DIR) CHANNEL_DIR=$(CHANNEL_DIR) \
	  THREADS=$(FLAT_TIMING_THREADS) REPORT=build/checks/flat_timing_eco_$*.rpt \
	  $(call PNR_RUN,flow/check_flat_timing.tcl,build/checks/flat_timing_eco_$*.log); \
	  status=$$?; grep -E '^(pass|FAIL|note) |flat timing check' build/checks/flat_timing_eco_$*.log \
	  || tail -20 build/checks/flat_timing_eco_$*.log; exit $$status

# Layers of the patched GDS that differ from the base's: the masks that the
# revision changes
.PHONY: masks-solano_iqc_eco

masks-solano_iqc_eco:
	for file in build/solano_iqc/final.gds $(ECO_DIR)/final.gds; do test -s $$file || { echo "FAIL masks-solano_iqc_eco: no $$file"; exit 1; }; done
	$(PYTHON_EXE) flow/solano_iqc_eco/compare_masks.py build/solano_iqc/final.gds $(ECO_DIR)/final.gds \
	  --map $(PLATFORM_DIR)/sg13g2.map -o $(ECO_DIR)/reports/masks.rpt

# Picture of the register area with the patch's nets and spares highlighted
.PHONY: picture-solano_iqc_eco

picture-solano_iqc_eco:
	test -s $(ECO_DIR)/final.def || { echo "FAIL picture-solano_iqc_eco: no $(ECO_DIR)/final.def"; exit 1; }
	TOP_BUILD_DIR=$(ECO_DIR) ABSTRACT_DIR=build/iqc_channel/abstract \
	  $(call PICTURE_GUI_RUN,flow/solano_iqc_eco/picture.tcl,$(ECO_DIR)/logs/picture.log)
	test -s $(ECO_DIR)/reports/eco_patch.png
