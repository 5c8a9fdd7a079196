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

# Synthesis of the 900 MHz grade: its source copy, with its constraints, the kit copy's cell Liberty and the kit
# copy's wire values
define run_grade_synthesis
	mkdir -p $(GRADE_BUILD)
	ISIC_SDC=$(abspath constraints/isic_900/isic_func.sdc) ISIC_KIT_LIB_DIR=$(abspath $(KIT_ECO)/lib) \
	ISIC_KIT_LAYER_RC=$(abspath $(KIT_ECO)/setRC.tcl) \
	gatesyn --run-record $(GRADE_BUILD)/synth.run.json tools/synth_grade.tcl $(GRADE_BUILD) $(THREADS) $(GRADE_RTL) \
	  > $(GRADE_BUILD)/synth.log 2>&1 || { tail -n 30 $(GRADE_BUILD)/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(GRADE_BUILD)/synth.log || true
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

# Steps that need laypnr's own commands, or read its messages, are hooks that the stage scripts source from here. The
# folder is passed in the environment, not in run_layout or the settings, so that no stage's key changes with it.
export ISIC_HOOK_DIR := $(abspath tools/hooks)

define run_layout
	mkdir -p $(BUILD)/logs
	ISIC_BUILD_DIR=$(abspath $(BUILD)) ISIC_THREADS=$(THREADS) laypnr -exit $(1) \
	  > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(2).log; exit 1; }
	grep -E '^(\[ERROR|\[WARNING (PDN|PPL|DPL|GPL|RSZ))' $(BUILD)/logs/$(2).log | sort | uniq -c | sort -rn | head -n 20 || true
endef

# Accumulator loop timing, on the synthesized netlist unless ACC_NETLIST names another
define run_acc_loop_check
	ACC_NETLIST=$(or $(ACC_NETLIST),$(BUILD)/synth.v) ACC_LIBERTY=$(BUILD)/synth_liberty.txt \
	ACC_SDC=$(or $(ACC_SDC),constraints/isic_func.sdc) ACC_SPEF=$(ACC_SPEF) \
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

# Core reset during the FFT read: the bench of tests/fft_read_reset on the RTL files $(1), run in the folder $(2). It
# writes the simulator's exit status to $(2)/fft_read_reset.status and its log to $(2)/fft_read_reset.log, and the
# caller judges both.
define run_fft_read_reset
	rm -rf $(2)
	mkdir -p $(2)
	cd $(2) && poppy sim --top isic_fft_read_reset_tb $(abspath $(1)) $(abspath $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v)) \
	  $(abspath tests/fft_read_reset/isic_fft_read_reset_tb.sv) +case_dir=$(abspath tests/cases/first) > fft_read_reset.log 2>&1; \
	  echo $$? > fft_read_reset.status; \
	  grep -E '^(reference trial|the trials|core reset|trial with|FFT-READ-RESET)|ERROR' fft_read_reset.log | head -n 30
endef

# Equivalence of a final netlist with the RTL
# The RTL ties the scan outputs low and the chains drive them in the netlist, so they leave both designs, and the
# reference's x values are not don't-cares (golden_x: free). $(1) is the netlist, $(2) the working folder.
define run_final_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top isic $(addprefix --lib ,$(file < $(BUILD)/synth_liberty.txt)) --remove-port scan_out \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_FILES) \
	  > $(2)/ref.log 2>&1 || { tail -n 30 $(2)/ref.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, ports = re.subn(r",\s*scan_out\);", ");", text, count=1); \
	  text, outputs = re.subn(r"\boutput (\[7:0\] scan_out;)", r"wire \1", text, count=1); \
	  sys.exit("no scan_out port in " + sys.argv[1]) if ports + outputs != 2 else open(sys.argv[2], "w").write(text)' \
	  $(1) $(2)/in/final.v
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(file < $(BUILD)/synth_liberty.txt),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equivalence/isic_final.yaml.in > $(2)/job.yaml
	cd $(2) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' $(2)/eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "final equivalence: FAIL (exit $$status)"; exit 1; fi
	echo "final equivalence: PASS"
endef

# Four-state run of a stitched netlist, with the cell models that the scan shift check built from Liberty in $(2)
define run_four_state_netlist
	mkdir -p $(BUILD)/four_state
	test -s $(2)/cells.v || { echo "four-state: no cell models in $(2), run the scan shift check first"; exit 1; }
	cd $(BUILD)/four_state && poppy sim -D STITCHED_NETLIST --top isic_xcheck_tb $(abspath $(1)) \
	  $(abspath $(2)/cells.v $(wildcard $(2)/empty_*.v) $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v)) \
	  $(abspath tests/four_state/isic_xcheck_tb.sv) > four_state.log 2>&1; \
	  status=$$?; grep -E 'XCHECK|unknown' four_state.log | head -n 10; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' four_state.log
endef

# Synthesis of the area-reduced derivative: release 1.1's patched copy, with the released constraints at 1.25 ns, the
# kit copy's cell Liberty and the kit copy's wire values, by the grade's script, which takes them as settings
define run_compact_synthesis
	mkdir -p $(COMPACT_BUILD)
	ISIC_SDC=$(abspath constraints/isic_func.sdc) ISIC_KIT_LIB_DIR=$(abspath $(KIT_ECO)/lib) \
	ISIC_KIT_LAYER_RC=$(abspath $(KIT_ECO)/setRC.tcl) \
	gatesyn --run-record $(COMPACT_BUILD)/synth.run.json tools/synth_grade.tcl $(COMPACT_BUILD) $(THREADS) $(COMPACT_RTL) \
	  > $(COMPACT_BUILD)/synth.log 2>&1 || { tail -n 30 $(COMPACT_BUILD)/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(COMPACT_BUILD)/synth.log || true
endef

# Synthesis of the derivative's ECO level: release 1.4's patched copy, with the ECO level's functional constraints as
# the copy holds them, by the same script and kit copy as the derivative
define run_compact_eco_synthesis
	mkdir -p $(COMPACT_ECO_BUILD)
	ISIC_SDC=$(abspath $(COMPACT_ECO_SOURCE)/constraints/isic_func.sdc) ISIC_KIT_LIB_DIR=$(abspath $(KIT_ECO)/lib) \
	ISIC_KIT_LAYER_RC=$(abspath $(KIT_ECO)/setRC.tcl) \
	gatesyn --run-record $(COMPACT_ECO_BUILD)/synth.run.json tools/synth_grade.tcl $(COMPACT_ECO_BUILD) $(THREADS) $(COMPACT_ECO_RTL) \
	  > $(COMPACT_ECO_BUILD)/synth.log 2>&1 || { tail -n 30 $(COMPACT_ECO_BUILD)/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(COMPACT_ECO_BUILD)/synth.log || true
endef
