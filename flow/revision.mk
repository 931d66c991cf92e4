# =============================================================================
# revision.mk : revision 2 of the top, a metal-only change on release 1.2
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
