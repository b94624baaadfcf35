# Tools of the flow, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: a Tcl script with its settings in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = DESIGN=$(DESIGN) SYNTH_DIR=$(RESULT_DIR) SYNTH_THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" SDC_FILE=$(FUNC_SDC) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: one script a stage, run to its end. From the clock tree on, the
# stages also source the router's own settings.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = RESULT_DIR=$(RESULT_DIR) LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit
# The metal fix's final step takes the router's own routing checks from here
# (ECO_HOOKS in its environment).
ECO_HOOKS := tools/eco_hooks.tcl

# Equivalence of the last netlist of the flow with the RTL. The checker
# refuses paths through symbolic links, so its folder is resolved first.
EQUIV_DIR ?= $(BUILD_DIR)/equiv$(CONFIG_SUFFIX)
EQUIV_NETLIST ?= $(RESULT_DIR)/5_gpl.v
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET_S := 300
SCAN_OUTPUTS := scan_out
SLOW_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

comma := ,
space := $(subst x, ,x)
LIBS_YAML = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))
equiv_work = $(shell realpath -m $(EQUIV_DIR))

# The reference is written from the RTL as it stands, so the check stops if
# that is no longer the RTL that was synthesized.
equiv: $(EQUIV_NETLIST)
	rm -rf $(equiv_work) && mkdir -p $(equiv_work)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(addprefix -I ,$(RTL_INCLUDES)) --remove-port $(SCAN_OUTPUTS) --findings $(equiv_work)/findings.txt \
		-o $(equiv_work)/in/ref.v $(RTL_FILES) 2>&1 | tee $(equiv_work)/ref.log
	sha256sum --quiet -c $(STAMP_DIR)/1_synth.sum || \
		{ echo "The RTL has changed since synthesis: run make equiv again."; false; }
	python3 tools/strip_ports.py $(SCAN_OUTPUTS) < $(EQUIV_NETLIST) > $(equiv_work)/in/net.v
	cp -r $(RESULT_DIR)/stages $(equiv_work)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|$(LIBS_YAML)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		-e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/equiv.yaml > $(equiv_work)/job.yaml
	cd $(equiv_work) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equiv.log

# Simulation in four states with the kit's functional models. A netlist runs
# without the cells' specify blocks.
# $(call simulate,TOP,FILE LIST,PLUSARGS)
SIM_THREADS := 4
simulate = $(SIM_TOOL) sim -DFUNCTIONAL $(addprefix -D,$(SIM_DEFINES)) $(addprefix -I,$(RTL_INCLUDES)) --threads $(SIM_THREADS) --top $(1) -f $(2) $(3)
simulate_netlist = $(call simulate,$(1),$(2),$(3)) -nospecify

# Activity of one instance as SAIF, from a time in ps to the end of the run
# $(call simulate_activity,TOP,FILE LIST,PLUSARGS,SAIF,INSTANCE,FROM_PS)
simulate_activity = $(call simulate_netlist,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) \
	--activity-from $(6)
