# =============================================================================
# checks.mk : floorplan and scan targets on the placed levels
# =============================================================================

.PHONY: check-floorplan-iqc_channel check-floorplan-solano_iqc

# $(call floorplan_check,level,database,floorplan script)
define floorplan_check
	mkdir -p build/checks
	LEVEL=$(1) DATABASE=$(2) FLOORPLAN_SCRIPT=$(3) \
	  $(call PNR_RUN,flow/check_floorplan.tcl,build/checks/floorplan_$(1).log); \
	  status=$$?; grep -E '^(pass|FAIL) |floorplan check' build/checks/floorplan_$(1).log \
	  || tail -20 build/checks/floorplan_$(1).log; exit $$status
endef

check-floorplan-iqc_channel: place-iqc_channel
	$(call floorplan_check,iqc_channel,build/iqc_channel/6_placed.odb,flow/iqc_channel/floorplan.tcl)

check-floorplan-solano_iqc: place-solano_iqc
	$(call floorplan_check,solano_iqc,build/solano_iqc/3_place.odb,flow/solano_iqc/floorplan.tcl)

# =============================================================================
# Integration run: the README's test command
# =============================================================================

.PHONY: ci model-check

ci:
	bash scripts/ci.sh

model-check:
	python3 model/iqc_model.py --selftest

# =============================================================================
# Routed levels: router markers, unrouted nets, supplies, macros, slack
# =============================================================================

.PHONY: check-routed-iqc_channel check-routed-solano_iqc

# $(call routed_check,level,database,router report,timing summary)
define routed_check
	mkdir -p build/checks
	LEVEL=$(1) DATABASE=$(2) DRC_REPORT=$(3) SUMMARY_REPORT=$(4) \
	  $(call PNR_RUN,flow/check_routed.tcl,build/checks/routed_$(1).log); \
	  status=$$?; grep -E '^(pass|FAIL) |routed check' build/checks/routed_$(1).log \
	  || tail -20 build/checks/routed_$(1).log; exit $$status
endef

check-routed-iqc_channel: finish-iqc_channel
	$(call routed_check,iqc_channel,build/iqc_channel/9_finish.odb,build/iqc_channel/reports/route_drc.rpt,build/iqc_channel/reports/final_summary.rpt)

check-routed-solano_iqc: finish-solano_iqc
	$(call routed_check,solano_iqc,build/solano_iqc/6_finish.odb,build/solano_iqc/reports/5_route_drc.rpt,build/solano_iqc/reports/6_final_timing.rpt)

# =============================================================================
# Full rebuild and sign-off of every level
# =============================================================================

.PHONY: signoff

signoff:
	bash scripts/signoff.sh

# =============================================================================
# Flat timing: the top's netlist with the partition's linked in its place
# =============================================================================

.PHONY: check-flat-timing

FLAT_TIMING_THREADS := 4
FLAT_TIMING_RUNS    := func-slow func-fast shift-slow shift-fast

# The final views are read as they stand, with no layout stamp as a
# prerequisite, so that a check never starts a layout run.
FLAT_TIMING_INPUTS  := build/solano_iqc/final.v build/solano_iqc/final.spef \
                       build/iqc_channel/final.v build/iqc_channel/final.spef

# $(call flat_timing_check,mode,corner)
define flat_timing_check
	for file in $(FLAT_TIMING_INPUTS); do test -s $$file || { echo "FAIL flat-timing-$(1)-$(2): no file $$file"; exit 1; }; done
	mkdir -p build/checks
	MODE=$(1) CORNER=$(2) TOP_DIR=build/solano_iqc CHANNEL_DIR=build/iqc_channel THREADS=$(FLAT_TIMING_THREADS) \
	  REPORT=build/checks/flat_timing_$(1)_$(2).rpt \
	  $(call PNR_RUN,flow/check_flat_timing.tcl,build/checks/flat_timing_$(1)_$(2).log); \
	  status=$$?; grep -E '^(pass|FAIL|note) |flat timing check' build/checks/flat_timing_$(1)_$(2).log \
	  || tail -20 build/checks/flat_timing_$(1)_$(2).log; exit $$status
endef

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_TIMING_RUNS))

check-flat-timing-%:
	$(call flat_timing_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# =============================================================================
# Physical cells on the final layouts: decap share, spare clusters
# =============================================================================

.PHONY: check-decap-iqc_channel check-decap-solano_iqc check-spares-iqc_channel check-spares-solano_iqc

# The limits are the specification's: decap fills at least half of the
# free row area, spare cells make about 1% of the instances, and no point
# of the partition's core is over 150 um from a cluster.
DECAP_SHARE_PCT := 50
SPARE_SHARE_PCT := 1.0
SPARE_REACH_UM  := 150

CHANNEL_FINAL_DB := build/iqc_channel/9_finish.odb
TOP_FINAL_DB     := build/solano_iqc/6_finish.odb

# $(call cell_check,check,level,database,settings)
define cell_check
	test -s $(3) || { echo "FAIL $(1)-$(2): no layout $(3)"; exit 1; }
	mkdir -p build/checks
	LEVEL=$(2) DATABASE=$(3) $(4) $(call PNR_RUN,flow/check_$(1).tcl,build/checks/$(1)_$(2).log); \
	  status=$$?; grep -E '^(pass|FAIL) |check of' build/checks/$(1)_$(2).log \
	  || tail -20 build/checks/$(1)_$(2).log; exit $$status
endef

check-decap-iqc_channel:
	$(call cell_check,decap,iqc_channel,$(CHANNEL_FINAL_DB),DECAP_SHARE_PCT=$(DECAP_SHARE_PCT))

check-decap-solano_iqc:
	$(call cell_check,decap,solano_iqc,$(TOP_FINAL_DB),DECAP_SHARE_PCT=$(DECAP_SHARE_PCT))

check-spares-iqc_channel:
	$(call cell_check,spares,iqc_channel,$(CHANNEL_FINAL_DB),SPARE_SHARE_PCT=$(SPARE_SHARE_PCT) SPARE_REACH_UM=$(SPARE_REACH_UM))

# The distance rule binds the partition's core only.
check-spares-solano_iqc:
	$(call cell_check,spares,solano_iqc,$(TOP_FINAL_DB),SPARE_SHARE_PCT=$(SPARE_SHARE_PCT))

# =============================================================================
# SRAM clock lead: each macro clocked early for its read path
# =============================================================================

.PHONY: check-sram-clock-iqc_channel check-sram-clock-solano_iqc

# Window of the specification's SRAM read path, 0.3 to 0.5 ns at the slow
# corner against the registers' mean clock arrival, held 25 ps inside its
# edges
SRAM_LEAD_NS := 0.325 0.475

# $(call sram_clock_check,level,database,spef,sdc,extra libraries)
define sram_clock_check
	for file in $(2) $(3) $(4) $(5); do test -s $$file || { echo "FAIL sram-clock-$(1): no file $$file"; exit 1; }; done
	mkdir -p build/checks
	LEVEL=$(1) DATABASE=$(2) SPEF=$(3) SDC=$(4) EXTRA_LIBS="$(5)" \
	  MIN_LEAD_NS=$(word 1,$(SRAM_LEAD_NS)) MAX_LEAD_NS=$(word 2,$(SRAM_LEAD_NS)) \
	  $(call PNR_RUN,flow/check_sram_clock.tcl,build/checks/sram_clock_$(1).log); \
	  status=$$?; grep -E '^(pass|FAIL) |SRAM clock check' build/checks/sram_clock_$(1).log \
	  || tail -20 build/checks/sram_clock_$(1).log; exit $$status
endef

check-sram-clock-iqc_channel:
	$(call sram_clock_check,iqc_channel,$(CHANNEL_FINAL_DB),build/iqc_channel/final.spef,constraints/iqc_channel_func.sdc)

check-sram-clock-solano_iqc:
	$(call sram_clock_check,solano_iqc,$(TOP_FINAL_DB),build/solano_iqc/final.spef,constraints/solano_iqc_func.sdc,build/iqc_channel/abstract/iqc_channel_slow.lib)

# =============================================================================
# Top grid: TopMetal1 strap width per rail, TopMetal2 spacing
# =============================================================================

.PHONY: check-strap-cover-solano_iqc check-grid-final-solano_iqc

# Each rail's TopMetal1 straps cover at least a tenth of the die width
STRAP_COVER_PCT := 10

check-strap-cover-solano_iqc:
	$(call cell_check,strap_cover,solano_iqc,$(TOP_FINAL_DB),STRAP_LAYER=TopMetal1 MIN_COVER_PCT=$(STRAP_COVER_PCT))

# TopMetal2 spacing on the final DEF, where later stages could have added
# shapes to the grid's
check-grid-final-solano_iqc:
	test -s build/solano_iqc/final.def || { echo "FAIL grid-final-solano_iqc: no build/solano_iqc/final.def"; exit 1; }
	tclsh flow/solano_iqc/grid_check.tcl build/solano_iqc/final.def
