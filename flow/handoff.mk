# =============================================================================
# handoff.mk : top abstract and the hand-off views of both levels
# =============================================================================

.PHONY: abstract-solano_iqc view-diff-solano_iqc handoff handoff-views handoff-timing

# Layout of the top that is handed off, as its folder's name under build:
# solano_iqc_eco for revision 2 (release 1.3), solano_iqc for release 1.2.
# The hand-off folder calls it solano_iqc either way, since the module name
# is the same. Its sign-off run is build/signoff/HANDOFF_TOP.
HANDOFF_TOP      ?= solano_iqc_eco
TOP_LAYOUT_DIR   := build/$(HANDOFF_TOP)
TOP_HANDOFF_DB   := $(TOP_LAYOUT_DIR)/6_finish.odb
TOP_ABSTRACT_DIR := $(TOP_LAYOUT_DIR)/abstract

# The final layout is read as it stands, with no layout stamp as a
# prerequisite, so that hand-off never starts a layout run. Each corner's
# view is written in a session of its own.
abstract-solano_iqc:
	test -s $(TOP_HANDOFF_DB) || { echo "FAIL abstract-solano_iqc: no layout $(TOP_HANDOFF_DB)"; exit 1; }
	mkdir -p $(TOP_ABSTRACT_DIR) $(TOP_LAYOUT_DIR)/logs
	rm -f $(TOP_ABSTRACT_DIR)/solano_iqc*
	for corner in slow typ fast; do \
	  CORNER=$$corner TOP_BUILD_DIR=$(TOP_LAYOUT_DIR) TOP_ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) \
	    CHANNEL_ABSTRACT_DIR=build/iqc_channel/abstract \
	    $(call PNR_RUN,flow/top_abstract.tcl,$(TOP_LAYOUT_DIR)/logs/abstract_$$corner.log) \
	    || { tail -20 $(TOP_LAYOUT_DIR)/logs/abstract_$$corner.log; echo "FAIL abstract-solano_iqc: $$corner"; exit 1; }; \
	done

# Top views against another abstract, by default release 1.2's written by
# make abstract-solano_iqc HANDOFF_TOP=solano_iqc
VIEW_BASE ?= build/solano_iqc/abstract

view-diff-solano_iqc:
	python3 flow/view_diff.py $(VIEW_BASE) $(TOP_ABSTRACT_DIR) | tee $(TOP_ABSTRACT_DIR)/view_diff.rpt; \
	  exit $${PIPESTATUS[0]}

# =============================================================================
# Hand-off folder
# =============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_LEVELS  := solano_iqc iqc_channel
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast

HANDOFF_DB_iqc_channel     = build/iqc_channel/9_finish.odb
HANDOFF_DB_solano_iqc      = $(TOP_HANDOFF_DB)
HANDOFF_LAYOUT_iqc_channel = build/iqc_channel
HANDOFF_LAYOUT_solano_iqc  = $(TOP_LAYOUT_DIR)

# The hand-off views are timed in the open timer that sign-off runs:
# $(call TIMING_RUN,script,log)
TIMING_RUN = sta -no_splash -no_init -threads 4 -exit $(1) > $(2) 2>&1

# Sign-off runs that give the parasitics and the figures, as LEVEL=FOLDER.
# The partition takes its whole run in build/signoff/iqc_channel and the top
# that of its layout, unless named here. HANDOFF_IR names a run that holds a
# level's IR check, where that is another one. A revision's run must also
# hold the frozen check against its base, which the checklist reports.
HANDOFF_SIGNOFF ?=
HANDOFF_IR      ?=
HANDOFF_FROZEN   = $(if $(filter-out solano_iqc,$(HANDOFF_TOP)),solano_iqc)
HANDOFF_LAYOUTS  = $(foreach level,$(HANDOFF_LEVELS),--layout $(level)=$(HANDOFF_LAYOUT_$(level)) \
                     --database $(level)=$(HANDOFF_DB_$(level)))
HANDOFF_RUNS     = --signoff solano_iqc=build/signoff/$(HANDOFF_TOP) $(foreach pair,$(HANDOFF_SIGNOFF),--signoff $(pair))
HANDOFF_ARGS     = --build build --signoff-root build/signoff --out $(HANDOFF_DIR) $(HANDOFF_RUNS) $(HANDOFF_LAYOUTS)
CHECKLIST_ARGS   = --signoff-root build/signoff --checks build/checks --out $(HANDOFF_DIR) $(HANDOFF_RUNS) \
                   $(HANDOFF_LAYOUTS) $(foreach pair,$(HANDOFF_IR),--ir $(pair)) $(foreach level,$(HANDOFF_FROZEN),--frozen $(level))

# The top is timed with the partition's views from the hand-off folder:
# $(call partition_view,level,corner) is empty for the partition itself.
partition_view = $(if $(filter solano_iqc,$(1)),$(HANDOFF_DIR)/iqc_channel/iqc_channel_$(2).lib)

# Every step runs even when one before it failed, so that the folder shows
# all that can be built, and the target fails at the end. The verdict is
# kept in a file beside the folder, since each recipe line has a shell of
# its own. The sub-make lines are apart from the others because make runs a
# line that names it even under -n. Sessions run one at a time on 4
# threads each.
HANDOFF_FAILED = $(HANDOFF_DIR).failed

handoff:
	@rm -f $(HANDOFF_FAILED)
	@$(MAKE) --no-print-directory abstract-solano_iqc || touch $(HANDOFF_FAILED)
	@python3 flow/handoff.py collect $(HANDOFF_ARGS) || touch $(HANDOFF_FAILED)
	@$(MAKE) --no-print-directory -j1 -k handoff-views || touch $(HANDOFF_FAILED)
	@$(MAKE) --no-print-directory -j1 -k handoff-timing || touch $(HANDOFF_FAILED)
	@python3 flow/handoff.py compare $(HANDOFF_ARGS) || touch $(HANDOFF_FAILED)
	@python3 flow/checklist.py $(CHECKLIST_ARGS) || touch $(HANDOFF_FAILED)
	@python3 flow/handoff.py finish $(HANDOFF_ARGS) || touch $(HANDOFF_FAILED)
	@if [ -e $(HANDOFF_FAILED) ]; then echo "FAIL handoff: see the lines above"; exit 1; fi

# =============================================================================
# Netlist and stand-alone constraints from the final layout
# =============================================================================

handoff-views: $(addprefix handoff-netlist-,$(HANDOFF_LEVELS)) \
               $(foreach level,$(HANDOFF_LEVELS),$(addprefix handoff-sdc-$(level)-,$(HANDOFF_MODES)))

handoff-netlist-%:
	test -s $(HANDOFF_DB_$*) || { echo "FAIL handoff-netlist-$*: no layout $(HANDOFF_DB_$*)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs
	LEVEL=$* DATABASE=$(HANDOFF_DB_$*) OUTPUT=$(HANDOFF_DIR)/$*/$*.v \
	  $(call PNR_RUN,flow/handoff_netlist.tcl,$(HANDOFF_DIR)/logs/netlist_$*.log); \
	  status=$$?; grep -E '^(FAIL|left out) |netlist of' $(HANDOFF_DIR)/logs/netlist_$*.log \
	  || tail -20 $(HANDOFF_DIR)/logs/netlist_$*.log; exit $$status

# $(call handoff_sdc,level,mode)
define handoff_sdc
	for file in $(HANDOFF_DB_$(1)) constraints/$(1)_$(2).sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef $(call partition_view,$(1),$(corner))); do \
	  test -s $$file || { echo "FAIL handoff-sdc-$(1)-$(2): no file $$file"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)/logs
	LEVEL=$(1) MODE=$(2) DATABASE=$(HANDOFF_DB_$(1)) SDC=constraints/$(1)_$(2).sdc \
	  OUTPUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc BLOCK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(if $(call partition_view,$(1),$(corner)),$(corner) $(call partition_view,$(1),$(corner))))" \
	  SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)" \
	  $(call PNR_RUN,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log); \
	  status=$$?; grep -E '^(FAIL|reference|largest) |hand-off SDC' $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log \
	  || tail -20 $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log; exit $$status
endef

handoff-sdc-%:
	$(call handoff_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# =============================================================================
# Hand-off views timed alone, against sign-off's slacks
# =============================================================================

handoff-timing: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                  $(addprefix handoff-timing-$(level)-$(mode)-,$(HANDOFF_CORNERS))))

# $(call handoff_timing,level,mode,corner)
define handoff_timing
	for file in $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	    $(call partition_view,$(1),$(3)); do \
	  test -s $$file || { echo "FAIL handoff-timing-$(1)-$(2)-$(3): no file $$file"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/timing/$(1)_$(2)_$(3).txt
	LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	  BLOCK_LIB=$(call partition_view,$(1),$(3)) \
	  RESULT=$(HANDOFF_DIR)/timing/$(1)_$(2)_$(3).txt \
	  $(call TIMING_RUN,flow/handoff_timing.tcl,$(HANDOFF_DIR)/logs/timing_$(1)_$(2)_$(3).log); \
	  status=$$?; grep -E '^FAIL |^$(1) $(2) $(3):' $(HANDOFF_DIR)/logs/timing_$(1)_$(2)_$(3).log \
	  || tail -20 $(HANDOFF_DIR)/logs/timing_$(1)_$(2)_$(3).log; exit $$status
endef

handoff-timing-%:
	$(call handoff_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))
