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
