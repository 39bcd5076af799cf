# Team tools and their rules

# Tool commands
SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := poppy
SIM_FOUR_STATE := $(SIM_EXE) sim
SIM_VERILATE := $(SIM_EXE) verilate
SIM_VERILATOR := verilator
EQ_EXE := eqcheck

# Kit views at the slow corner
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS_SLOW := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Levels; the top keeps each hardened partition as an instance
LEVELS := wbm_port cedar_wbm
BOXES_wbm_port :=
BOXES_cedar_wbm := wbm_port
CLOCKS_wbm_port := core_clk rx_clk
CLOCKS_cedar_wbm := core_clk rx0_clk rx1_clk rx2_clk rx3_clk ring_clk

# RTL of a level: the design's file list, else the package and every module
json_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json
rtl_files = $(if $(wildcard designs/$(1).json),$(or $(shell $(json_files)),$(error designs/$(1).json gives no files)),rtl/wbm_pkg.sv $(filter-out rtl/wbm_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Synthesis settings
# Scan flops, latches, delay cells and three-state drivers are left to later
# steps; the clock gate that the RTL instantiates must stay usable.
SYNTH_THREADS := 8
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

# The partition is built at high effort, which holds its placed utilization
# near 52% (53.3% after placement, against 54.8% at medium effort)
SYNTH_EFFORT_wbm_port := high
SYNTH_EFFORT_cedar_wbm := medium

define synth_rule
$(BUILD)/synth/$(1)/synth.v: tools/synth.tcl tools/tools.mk constraints/$(1)_flow.sdc $(call rtl_files,$(1))
	@mkdir -p $$(@D)
	@echo "synth-$(1): gatesyn, log in $$(@D)/synth.log"
	@set -o pipefail; $(SYNTH_EXE) --run-record $$(@D)/run.json tools/synth.tcl \
	  top $(1) out $$(@D) sdc constraints/$(1)_flow.sdc threads $(SYNTH_THREADS) \
	  libs '$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)' lefs '$(KIT_LEFS)' \
	  dont_use '$(SYNTH_DONT_USE)' boxes '$(BOXES_$(1))' rtl '$(call rtl_files,$(1))' \
	  effort $(SYNTH_EFFORT_$(1)) \
	  2>&1 | tee $$(@D)/synth.log
	@grep -h -E 'FLOW-04[06]' $$(@D)/synth.log | sed 's/^/estimate /' >> $$(@D)/summary.txt
	@cat $$(@D)/summary.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/synth/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

# Equivalence of a netlist with the RTL
# EQ_NETLIST names another netlist, such as the flow's last; the synthesized
# one is the default. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs in in/.
EQ_WALL_S := 3600
EQ_GOLDEN_X := free

define eq_rule
.PHONY: eq-$(1)
eq-$(1): $$(or $$(EQ_NETLIST),$(BUILD)/synth/$(1)/synth.v)
	@echo "eq-$(1): checking $$<"
	@set -e; dir=$$$$(realpath -m $(BUILD)/eq/$(1)); rm -rf $$$$dir; mkdir -p $$$$dir/in; \
	$(SYNTH_EXE) ref --top $(1) $$(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $$(lib)) \
	  $$(foreach box,$(BOXES_$(1)),--blackbox $$(box)) --remove-port scan_out \
	  --findings $$$$dir/in/ref.findings -o $$$$dir/in/ref.v $(call rtl_files,$(1)); \
	if [ -d $(BUILD)/synth/$(1)/stages ]; then cp -r $(BUILD)/synth/$(1)/stages $$$$dir/in/stages; fi; \
	tclsh tools/eq_job.tcl top $(1) netlist $$< folder $$$$dir remove scan_out \
	  clocks '$(CLOCKS_$(1))' libs '$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)' \
	  constants 'scan_en 0 test_mode 0' golden_x $(EQ_GOLDEN_X) wall $(EQ_WALL_S); \
	cd $$$$dir && $(EQ_EXE) --config job.yaml; \
	echo "eq-$(1): equivalent"
endef
$(foreach level,$(LEVELS),$(eval $(call eq_rule,$(level))))

# Scan shift and four-state checks
# The kit's cell models run without their specify blocks, whose zero delays
# and timing checks add nothing to a functional run.
CHECK_SIM_THREADS := 4
sim_check = $(SIM_FOUR_STATE) -nospecify --threads $(CHECK_SIM_THREADS) $(addprefix +incdir+,$(3)) -f $(2) --top $(1)
PNR_BATCH := $(PNR_EXE) -exit -no_init

# Mutant proofs
include tools/mutant_proofs.mk
