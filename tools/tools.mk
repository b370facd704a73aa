# Commands of the synthesis, layout, simulation and equivalence tools, for the top Makefile.
# Every stage of the layout is an OpenROAD script that the layout tool runs.

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: gatesyn with the script, file list, constraint files, netlist and stage folder
TOOL_FILES := tools/tools.mk tools/synth.tcl tools/eqcheck/job.yaml
synthesize = gatesyn tools/synth.tcl $(1) "$(2)" $(3) $(4)

# layout: laypnr runs one OpenROAD stage script, eight threads, with the options of its own
# in the hook file
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -no_splash -threads 8 -exit $(1)

# simulation
SIMULATOR := poppy sim

# Equivalence of the placed netlist with the RTL. The reference is the RTL without the scan
# outputs, which only the chains drive, and the netlist copy turns them into inner wires.
# The tool refuses inputs in its working folder and paths through links, so it runs in
# the real folder with its inputs one level below.
define check_equivalence
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
gatesyn ref --top maloja_sync $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' $(1) > $(EQ_DIR)/in/placed.v
cp -r $(FLOW_DIR)/stages $(EQ_DIR)/in/stages
sed -e "s|LIBERTY_FILES|$(shell echo $(SLOW_LIBERTY) | sed 's/ /, /g')|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
endef
