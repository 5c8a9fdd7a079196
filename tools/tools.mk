# Command lines of the synthesis, layout and equivalence tools, included by the top Makefile

TOOL_VERSIONS = gatesyn --version; eqcheck --version

comma := ,
space := $(subst x,,x x)

# Synthesis
# The run record makes a failed SDC command end the run with an error, not a warning.
define run_synthesis
	mkdir -p $(BUILD)
	gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl $(BUILD) $(THREADS) $(RTL_FILES) \
	  > $(BUILD)/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(BUILD)/synth.log || true
endef

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with every input copied one level below.
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence

define run_equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top isic $(addprefix --lib ,$(file < $(BUILD)/synth_liberty.txt)) \
	  -o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/in/ref.findings $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	cp $(BUILD)/synth.v $(EQUIVALENCE_DIR)/in/synth.v
	cp -r $(BUILD)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(file < $(BUILD)/synth_liberty.txt),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equivalence/isic.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' $(EQUIVALENCE_DIR)/eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	echo "equivalence: PASS"
endef

#### Layout
# Each stage script of flow/ runs in a fresh place-and-route session; $(1) is the script, $(2) the stage name.
LAYOUT_VERSION = laypnr --version

define run_layout
	mkdir -p $(BUILD)/logs
	ISIC_BUILD_DIR=$(abspath $(BUILD)) ISIC_THREADS=$(THREADS) laypnr -exit $(1) \
	  > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(2).log; exit 1; }
	grep -E '^(\[ERROR|\[WARNING (PDN|PPL|DPL|GPL|RSZ))' $(BUILD)/logs/$(2).log | sort | uniq -c | sort -rn | head -n 20 || true
endef

# Accumulator loop timing, on the synthesized netlist unless ACC_NETLIST names another
define run_acc_loop_check
	ACC_NETLIST=$(or $(ACC_NETLIST),$(BUILD)/synth.v) ACC_LIBERTY=$(BUILD)/synth_liberty.txt \
	ACC_SDC=constraints/isic_func.sdc ACC_SPEF=$(ACC_SPEF) \
	laypnr -no_splash -exit scripts/check_acc_loop.tcl > $(BUILD)/acc_loop.log 2>&1; \
	  status=$$?; grep -E '^accumulator' $(BUILD)/acc_loop.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^accumulator loop: PASS' $(BUILD)/acc_loop.log; then exit 1; fi
endef

# Four-state run of the whole RTL: no control output may be unknown once reset has acted
define run_four_state
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && poppy sim --top isic_xcheck_tb $(abspath $(RTL_FILES)) $(abspath $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v)) \
	  $(abspath tests/four_state/isic_xcheck_tb.sv) > four_state.log 2>&1; \
	  status=$$?; grep -E 'XCHECK|unknown' four_state.log | head -n 10; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' four_state.log
endef
