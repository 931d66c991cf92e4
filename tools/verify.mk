# =============================================================================
# verify.mk : equivalence, scan, reset and SRAM model checks
# =============================================================================

.PHONY: equivalence-iqc_channel equivalence-solano_iqc scan-shift-iqc_channel scan-shift-solano_iqc \
        xcheck-iqc_channel xcheck-solano_iqc equivalence-solano_iqc_eco scan-shift-solano_iqc_eco xcheck-solano_iqc_eco sram-model-check

VERIFY_DIR     := build/verify
VERIFY_THREADS := 4
comma          := ,
empty          :=
space          := $(empty) $(empty)

# =============================================================================
# Netlists under test
# =============================================================================

# Latest layout stage of each level: final, then routed, then placed. The
# top's flow writes checkpoints only, so its netlist is written from the
# checkpoint unless the stage left a Verilog file beside it.
CHANNEL_LAYOUT_NETLIST ?= $(firstword $(wildcard build/iqc_channel/final.v build/iqc_channel/*_route.v) \
                                      build/iqc_channel/6_placed.v)
CHANNEL_CHAIN_REPORT   ?= build/iqc_channel/reports/scan_chains.rpt

TOP_LAYOUT_DATABASE := $(firstword $(wildcard build/solano_iqc/*_finish.odb build/solano_iqc/*_route.odb) \
                                   build/solano_iqc/3_place.odb)
TOP_STAGE_NETLIST   := $(firstword $(wildcard build/solano_iqc/final.v) $(TOP_LAYOUT_DATABASE:.odb=.v))
TOP_LAYOUT_NETLIST  ?= $(strip $(if $(wildcard $(TOP_STAGE_NETLIST)),$(TOP_STAGE_NETLIST), \
                          $(VERIFY_DIR)/netlists/$(notdir $(TOP_STAGE_NETLIST))))
TOP_CHAIN_REPORT    ?= $(lastword $(wildcard build/solano_iqc/reports/*scan_chains.rpt))

# The netlist is written anew on every call, and the checkpoint is no
# prerequisite, so that a check never starts a layout run.
.PHONY: netlist-solano_iqc
netlist-solano_iqc:
ifneq ($(filter $(VERIFY_DIR)/netlists/%,$(TOP_LAYOUT_NETLIST)),)
	test -s $(TOP_LAYOUT_DATABASE) || { echo "FAIL: no layout $(TOP_LAYOUT_DATABASE)"; exit 1; }
	mkdir -p $(VERIFY_DIR)/netlists
	DATABASE=$(TOP_LAYOUT_DATABASE) NETLIST_OUT=$(TOP_LAYOUT_NETLIST) \
	  $(call PNR_RUN,tests/equivalence/write_netlist.tcl,$(TOP_LAYOUT_NETLIST:.v=.log)) \
	  || { tail -5 $(TOP_LAYOUT_NETLIST:.v=.log); exit 1; }
endif

# =============================================================================
# Equivalence: layout netlist against the RTL
# =============================================================================

EQUIVALENCE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(ALL_SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
EQUIVALENCE_WALL = 3600

quoted_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

# Synthesis runs again with its stages kept, as hints for the proof. The scan
# outputs come off the reference and off a copy of the netlist, and scan is
# held off. The proof reads its inputs from the folder below the real one,
# since it refuses a path through the build link. A revision names its own
# file list, work folder and synthesized netlist.
#   $(call equivalence_run,level,netlist,black boxes,clocks,extra job lines[,file list,folder,netlist])
define equivalence_run
	test -s $(2) || { echo "FAIL equivalence-$(or $(7),$(1)): no netlist $(2)"; exit 1; }
	rm -rf $(VERIFY_DIR)/equivalence/$(or $(7),$(1))
	mkdir -p $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/in
	echo "equivalence-$(or $(7),$(1)): $(2) against $(or $(6),$(FILE_LIST))"
	gatesyn tools/stages.tcl $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/in/stages $(1) constraints/$(1)_func.sdc \
	  $(or $(6),$(FILE_LIST)) $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/synth $(3) > $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/synth.log 2>&1 \
	  || { tail -5 $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/synth.log; echo "FAIL equivalence-$(or $(7),$(1)): synthesis"; exit 1; }
	cmp -s $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/synth/$(1).v $(or $(8),build/synth/$(1)/$(1).v) \
	  || echo "equivalence-$(or $(7),$(1)): note, the hints come from a netlist other than $(or $(8),build/synth/$(1)/$(1).v)"
	gatesyn ref --top $(1) $(addprefix --blackbox ,$(3)) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --remove-port scan_out --findings $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/in/findings.txt \
	  -o $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/in/reference.v -f $(or $(6),$(FILE_LIST)) > $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/ref.log 2>&1 \
	  || { tail -5 $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/ref.log; echo "FAIL equivalence-$(or $(7),$(1)): reference"; exit 1; }
	python3 tests/equivalence/remove_ports.py $(2) $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/in/netlist.v --top $(1) --port scan_out
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call quoted_list,$(EQUIVALENCE_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call quoted_list,$(4))" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  $(5) \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "threads: $(VERIFY_THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  > $(VERIFY_DIR)/equivalence/$(or $(7),$(1))/job.yaml
	cd "$$(realpath $(VERIFY_DIR)/equivalence/$(or $(7),$(1)))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "FAIL equivalence-$(or $(7),$(1)): eqcheck exit $$status"; exit 1; fi
	echo "pass equivalence-$(or $(7),$(1))"
endef

equivalence-iqc_channel: synth-iqc_channel
	$(call equivalence_run,iqc_channel,$(CHANNEL_LAYOUT_NETLIST),,clk)

# Two clocks, so the control rule is off: glitches and crossings go unchecked.
equivalence-solano_iqc: synth-solano_iqc netlist-solano_iqc
	$(call equivalence_run,solano_iqc,$(TOP_LAYOUT_NETLIST),iqc_channel,clk axi_aclk,"control_rule: off")

# The revision's patched layout against the copy's RTL
equivalence-solano_iqc_eco: synth-solano_iqc_eco
	$(call equivalence_run,solano_iqc,build/solano_iqc_eco/final.v,iqc_channel,clk axi_aclk,"control_rule: off",$(ECO_FILE_LIST),solano_iqc_eco,$(ECO_NETLIST))

# =============================================================================
# Simulation models
# =============================================================================

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(SRAM_DIR)/verilog
SIM_MODELS  = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach macro,$(ALL_SRAM_MACROS),$(SRAM_MODELS)/$(macro).v)
SIM_RUN     = poppy sim -DFUNCTIONAL --threads $(VERIFY_THREADS) --seed 1

# $(call sim_verdict,target,log,summary pattern)
define sim_verdict
	status=$$?; grep -E '^(scan|xcheck|sram-model):|ERROR|FATAL' $(2); \
	  if [ $$status -ne 0 ] || ! grep -qE '$(3)' $(2); then echo "FAIL $(1): see $(2)"; exit 1; fi
endef

# =============================================================================
# Scan shift: every chain flushed in test mode, 40 ns clock
# =============================================================================

# A chain report newer than the layout it describes means that a layout run
# is under way or stopped early, and the lengths would not match.
#   $(call scan_run,level,netlists,chain report options,defines,report:layout pairs)
define scan_run
	for file in $(2) $(subst :, ,$(5)); do test -s $$file || { echo "FAIL scan-shift-$(1): no file $$file"; exit 1; }; done
	for pair in $(5); do test ! $${pair%%:*} -nt $${pair##*:} \
	  || { echo "FAIL scan-shift-$(1): $${pair%%:*} is newer than $${pair##*:}"; exit 1; }; done
	mkdir -p $(VERIFY_DIR)/scan/$(1)
	echo "scan-shift-$(1): $(2)"
	python3 tests/scan/chain_lengths.py $(3) -o $(VERIFY_DIR)/scan/$(1)/chains.txt
	$(SIM_RUN) --top scan_shift_tb -nospecify $(4) $(SIM_MODELS) $(2) tests/scan/scan_shift_tb.sv \
	  +chains=$(VERIFY_DIR)/scan/$(1)/chains.txt > $(VERIFY_DIR)/scan/$(1)/sim.log 2>&1; \
	  $(call sim_verdict,scan-shift-$(1),$(VERIFY_DIR)/scan/$(1)/sim.log,^scan: 0 of [0-9]+ chains failed)
	echo "pass scan-shift-$(1)"
endef

scan-shift-iqc_channel:
	$(call scan_run,iqc_channel,$(CHANNEL_LAYOUT_NETLIST),--partition $(CHANNEL_CHAIN_REPORT),, \
	  $(CHANNEL_CHAIN_REPORT):$(CHANNEL_LAYOUT_NETLIST))

# The partitions run as their own layout netlist inside the top's.
scan-shift-solano_iqc: netlist-solano_iqc
	$(call scan_run,solano_iqc,$(CHANNEL_LAYOUT_NETLIST) $(TOP_LAYOUT_NETLIST), \
	  --partition $(CHANNEL_CHAIN_REPORT) --top $(TOP_CHAIN_REPORT),-DTOP_LEVEL, \
	  $(CHANNEL_CHAIN_REPORT):$(CHANNEL_LAYOUT_NETLIST) $(TOP_CHAIN_REPORT):$(TOP_LAYOUT_DATABASE))

# The revision's chains, two flops longer, on the patched netlist
scan-shift-solano_iqc_eco:
	$(call scan_run,solano_iqc_eco,$(CHANNEL_LAYOUT_NETLIST) build/solano_iqc_eco/final.v, \
	  --partition $(CHANNEL_CHAIN_REPORT) --top build/solano_iqc_eco/reports/3_2_scan_chains.rpt,-DTOP_LEVEL, \
	  $(CHANNEL_CHAIN_REPORT):$(CHANNEL_LAYOUT_NETLIST) build/solano_iqc_eco/reports/3_2_scan_chains.rpt:build/solano_iqc_eco/final.v)

# =============================================================================
# Reset check: control outputs known after reset, RTL and synthesized netlist
# =============================================================================

XCHECK_RESET_CYCLES ?= 16
XCHECK_FROM         ?= 4

# $(call xcheck_run,level,netlists,defines[,file list,name])
define xcheck_run
	mkdir -p $(VERIFY_DIR)/xcheck/$(or $(5),$(1))
	$(SIM_RUN) --top xcheck_tb $(3) -f $(or $(4),$(FILE_LIST)) $(SIM_MODELS) tests/xcheck/xcheck_tb.sv \
	  +reset_cycles=$(XCHECK_RESET_CYCLES) +check_from=$(XCHECK_FROM) > $(VERIFY_DIR)/xcheck/$(or $(5),$(1))/rtl.log 2>&1; \
	  $(call sim_verdict,xcheck-$(or $(5),$(1)) RTL,$(VERIFY_DIR)/xcheck/$(or $(5),$(1))/rtl.log,^xcheck: 0 of [0-9]+ control outputs failed)
	$(SIM_RUN) --top xcheck_tb -nospecify $(3) $(2) $(SIM_MODELS) tests/xcheck/xcheck_tb.sv \
	  +reset_cycles=$(XCHECK_RESET_CYCLES) +check_from=$(XCHECK_FROM) > $(VERIFY_DIR)/xcheck/$(or $(5),$(1))/netlist.log 2>&1; \
	  $(call sim_verdict,xcheck-$(or $(5),$(1)) netlist,$(VERIFY_DIR)/xcheck/$(or $(5),$(1))/netlist.log,^xcheck: 0 of [0-9]+ control outputs failed)
	echo "pass xcheck-$(or $(5),$(1))"
endef

xcheck-iqc_channel: synth-iqc_channel
	$(call xcheck_run,iqc_channel,build/synth/iqc_channel/iqc_channel.v)

xcheck-solano_iqc: synth-solano_iqc
	$(call xcheck_run,solano_iqc,build/synth/solano_iqc/solano_iqc.v build/synth/iqc_channel/iqc_channel.v,-DTOP_LEVEL)

# The revision: the copy's RTL and the patched layout netlist
xcheck-solano_iqc_eco: eco-source
	test -s build/solano_iqc_eco/final.v || { echo "FAIL xcheck-solano_iqc_eco: no build/solano_iqc_eco/final.v"; exit 1; }
	$(call xcheck_run,solano_iqc,build/solano_iqc_eco/final.v build/synth/iqc_channel/iqc_channel.v,-DTOP_LEVEL,$(ECO_FILE_LIST),solano_iqc_eco)

# =============================================================================
# Bank SRAM model: the testbench's model in lockstep with the kit's
# =============================================================================

BANK_SRAM_MODEL ?= tb/iqc_bank_sram_model.sv
BANK_SRAM_KIT   := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# Both models are named RM_IHPSG13_1P_256x48_c2_bm_bist, so each goes into
# a library of its own and the testbench's configuration binds one
# instance to each. The kit's files set no time unit.
sram-model-check:
	for file in $(BANK_SRAM_KIT) $(BANK_SRAM_MODEL); do test -s $$file || { echo "FAIL sram-model-check: no file $$file"; exit 1; }; done
	mkdir -p $(VERIFY_DIR)/sram_model
	echo "sram-model-check: $(BANK_SRAM_MODEL) against $(notdir $(BANK_SRAM_KIT))"
	$(SIM_RUN) --timescale 1ns/1ps --top sram_model_config -work kit $(BANK_SRAM_KIT) -work project $(BANK_SRAM_MODEL) \
	  -work work tests/sram_model/sram_model_tb.sv tests/sram_model/sram_model_config.sv \
	  > $(VERIFY_DIR)/sram_model/sim.log 2>&1; \
	  $(call sim_verdict,sram-model-check,$(VERIFY_DIR)/sram_model/sim.log,^sram-model: [0-9]+ reads compared$(comma) 0 mismatches$$)
	echo "pass sram-model-check"
