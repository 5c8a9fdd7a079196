# Build of the isic block

BUILD := build/isic
THREADS ?= 8
RTL_FILES := rtl/isic_pkg.sv $(filter-out rtl/isic_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

# Level settings
# The 900 MHz grade (section "Speed grade at 900 MHz" below) builds in its own folder with the same stage rules, and
# a make call whose BUILD is that folder takes the grade's stage scripts, constraints and kit. The defaults are
# isic's, so that the released levels' inputs and content keys stay as they are.
GRADE_BUILD ?= build/isic_900
KIT_ECO ?= build/kit_eco
STAGE_DIR = flow
LAYOUT_SETTINGS = flow/settings.tcl
LAYOUT_SDC = constraints/isic_func.sdc constraints/isic_common.sdc
SHIFT_SDC = constraints/isic_shift.sdc
ifeq ($(abspath $(GRADE_BUILD)),$(abspath $(BUILD)))
GRADE_MODE := 1
STAGE_DIR = flow/isic_900
LAYOUT_SETTINGS = flow/settings.tcl flow/isic_900/settings.tcl $(KIT_ECO)/kit_update.txt doc/isic_pin_order.csv
LAYOUT_SDC = constraints/isic_900/isic_func.sdc constraints/isic_900/isic_common.sdc
SHIFT_SDC = constraints/isic_900/isic_shift.sdc
export ISIC_SDC = $(abspath constraints/isic_900/isic_func.sdc)
export ISIC_KIT_DIR = $(abspath $(KIT_ECO))
export ISIC_SOURCE_DIR = $(abspath $(GRADE_BUILD)/src)
endif
# The area-reduced derivative (section "Area-reduced derivative" below) likewise builds in its own folder, where a make
# call takes its stage scripts and the kit copy, with the released constraints at 1.25 ns.
COMPACT_BUILD ?= build/isic_compact
ifeq ($(abspath $(COMPACT_BUILD)),$(abspath $(BUILD)))
COMPACT_MODE := 1
STAGE_DIR = flow/isic_compact
LAYOUT_SETTINGS = flow/settings.tcl flow/isic_compact/settings.tcl $(KIT_ECO)/kit_update.txt doc/isic_pin_order.csv
LAYOUT_SDC = constraints/isic_compact/isic_func_layout.sdc constraints/isic_func.sdc constraints/isic_common.sdc
ROUTE_HOOKS = tools/hooks/route_overflow.tcl tools/hooks/routed_repair.tcl
# Its placement also inserts the spare cells.
PLACE_STEPS = $(STAGE_DIR)/spare_cells.tcl
export ISIC_KIT_DIR = $(abspath $(KIT_ECO))
endif
# The derivative's ECO level (section "Metal-only ECO of the derivative" below) has no stages of its own but its
# views, which read the ECO level's constraints as its source copy joins them.
COMPACT_ECO_BUILD ?= build/isic_compact_eco
ifeq ($(abspath $(COMPACT_ECO_BUILD)),$(abspath $(BUILD)))
COMPACT_ECO_MODE := 1
STAGE_DIR = flow/isic_compact_eco
LAYOUT_SETTINGS = flow/settings.tcl flow/isic_compact/settings.tcl flow/isic_compact_eco/settings.tcl \
  $(KIT_ECO)/kit_update.txt doc/isic_pin_order.csv
LAYOUT_SDC = $(COMPACT_ECO_BUILD)/src/constraints/isic_func.sdc constraints/isic_common.sdc
SHIFT_SDC = $(COMPACT_ECO_BUILD)/src/constraints/isic_shift.sdc
export ISIC_KIT_DIR = $(abspath $(KIT_ECO))
endif

# Content keys
# A stage runs again when the hash of its inputs, its own recipe or the tool versions change, not when a
# file is only touched. The recipe text stands in for the include file, which other stages share.
define content_key
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(2))
	@{ $(TOOL_VERSIONS); sha256sum $(1) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

#### Synthesis

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl constraints/isic_func.sdc constraints/isic_common.sdc

.PHONY: synth slvt-share acc-loop
# The grade's and the derivative's synthesis have rules of their own, in their sections.
ifndef GRADE_MODE
ifndef COMPACT_MODE
synth: $(BUILD)/synth.v

$(BUILD)/synth.key: FORCE
	$(call content_key,$(SYNTH_INPUTS),$(value run_synthesis))

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(run_synthesis)
endif
endif

slvt-share: $(BUILD)/synth.v
	python3 scripts/slvt_share.py $<

acc-loop: $(BUILD)/synth.v
	$(run_acc_loop_check)

#### Equivalence

EQUIVALENCE_INPUTS = $(BUILD)/synth.v $(RTL_FILES) tools/equivalence/isic.yaml.in

.PHONY: equivalence
equivalence: $(BUILD)/equivalence.pass

$(BUILD)/equivalence.key: $(BUILD)/synth.v FORCE
	$(call content_key,$(EQUIVALENCE_INPUTS),$(value run_equivalence))

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.key
	@rm -f $@
	$(run_equivalence)
	cp $< $@

#### Layout

LAYOUT_COMMON = $(LAYOUT_SETTINGS) $(STAGE_DIR)/report.tcl $(LAYOUT_SDC)
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(LAYOUT_COMMON) $(STAGE_DIR)/floorplan.tcl $(STAGE_DIR)/macros.tcl $(STAGE_DIR)/pins.tcl $(STAGE_DIR)/taps.tcl $(STAGE_DIR)/pdn.tcl
PLACE_INPUTS = $(BUILD)/floorplan.key $(LAYOUT_COMMON) $(STAGE_DIR)/place.tcl $(STAGE_DIR)/scan_swap.tcl $(STAGE_DIR)/scan_stitch.tcl \
  $(PLACE_STEPS)
CTS_INPUTS = $(BUILD)/place.key $(LAYOUT_COMMON) $(STAGE_DIR)/cts.tcl
# Hooks that a level's route stage sources join its inputs; the released route stage sources none.
ROUTE_INPUTS = $(BUILD)/cts.key $(LAYOUT_COMMON) $(STAGE_DIR)/route.tcl $(ROUTE_HOOKS)

# Layout stages are keyed like the others, with the layout tool's version; each key holds the key of
# the stage before it, so a change reruns its own stage and those after it.
define layout_key
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(2))
	@{ $(LAYOUT_VERSION); sha256sum $(1) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan place cts route check-floorplan picture early
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call layout_key,$(FLOORPLAN_INPUTS),$(value run_layout))

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.key
	$(call run_layout,$(STAGE_DIR)/floorplan.tcl,floorplan)
	cat $(BUILD)/reports/floorplan_outline.txt

$(BUILD)/place.key: $(BUILD)/floorplan.odb FORCE
	$(call layout_key,$(PLACE_INPUTS),$(value run_layout))

$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.key
	$(call run_layout,$(STAGE_DIR)/place.tcl,place)
	cat $(BUILD)/reports/place.txt

$(BUILD)/cts.key: $(BUILD)/place.odb FORCE
	$(call layout_key,$(CTS_INPUTS),$(value run_layout))

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.key
	$(call run_layout,$(STAGE_DIR)/cts.tcl,cts)
	cat $(BUILD)/reports/cts.txt

$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call layout_key,$(ROUTE_INPUTS),$(value run_layout))

$(BUILD)/route.odb $(BUILD)/route.def $(BUILD)/route.v &: $(BUILD)/route.key
	$(call run_layout,$(STAGE_DIR)/route.tcl,route)
	cat $(BUILD)/reports/route.txt

check-floorplan: $(BUILD)/place.def
	CHECK_DEF=$(BUILD)/place.def CHECK_NETLIST=$(BUILD)/synth.v ISIC_BUILD_DIR=$(abspath $(BUILD)) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/logs/check_floorplan.log; exit $$status

picture: $(BUILD)/place.png

# $(1) is the DEF and $(2) the picture.
define draw_picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(1) LAYOUT_PNG=$(2) ISIC_BUILD_DIR=$(abspath $(dir $(1))) \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(dir $(1))logs/picture.log 2>&1 || { tail -n 20 $(dir $(1))logs/picture.log; exit 1; }
endef

$(BUILD)/%.png: $(BUILD)/%.def scripts/layout_picture.tcl
	$(call draw_picture,$<,$@)

early: $(BUILD)/place.def
	signoff run signoff/isic.toml --early $(BUILD)/place.def

#### Finish

FINISH_INPUTS = $(BUILD)/route.key $(LAYOUT_COMMON) $(STAGE_DIR)/finish.tcl tools/hooks/wiring_faults.tcl
GDS_INPUTS = $(BUILD)/final.key scripts/gds_merge.py
# A kit copy given for the views (ISIC_KIT_LIB_DIR, ISIC_KIT_RC_RULES, ISIC_KIT_LAYER_RC) joins their key. A build
# without final.key, such as the ECO's, is keyed by its database.
VIEWS_INPUTS = $(or $(wildcard $(BUILD)/final.key),$(BUILD)/final.odb) $(LAYOUT_COMMON) $(STAGE_DIR)/views.tcl $(SHIFT_SDC) \
  $(ISIC_KIT_RC_RULES) $(ISIC_KIT_LAYER_RC) $(if $(ISIC_KIT_LIB_DIR),$(sort $(wildcard $(ISIC_KIT_LIB_DIR)/*.lib*)))
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

.PHONY: final gds views views-eco pin-order signoff release
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views.done

$(BUILD)/final.key: $(BUILD)/route.odb FORCE
	$(call layout_key,$(FINISH_INPUTS),$(value run_layout))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.key
	$(call run_layout,$(STAGE_DIR)/finish.tcl,finish)
	cat $(BUILD)/reports/finish.txt

# The GDS key holds the stream tool's version in place of the layout tool's.
$(BUILD)/gds.key: $(BUILD)/final.def FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value stream_gds))
	@{ klayout -v; sha256sum $(GDS_INPUTS) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The platform ships no layout for the memories, so they stay empty cells and are judged at their pins.
define stream_gds
	$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BUILD)/final.def --top isic \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef $(PLATFORM_DIR)/lef/fakeregfile*.lef)) \
	  $(addprefix --gds ,$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)) \
	  --allow-empty 'fakeram.*|fakeregfile.*' --out $(BUILD)/final.gds > $(BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }
	tail -n 2 $(BUILD)/logs/gds.log
endef

$(BUILD)/final.gds: $(BUILD)/gds.key
	$(stream_gds)

$(BUILD)/views.key: $(BUILD)/final.odb FORCE
	$(call layout_key,$(VIEWS_INPUTS),$(value run_layout) $(ISIC_KIT_LIB_DIR) $(ISIC_KIT_RC_RULES) $(ISIC_KIT_LAYER_RC))

# One session for each corner, since a session with several corners loaded mixes their delays
VIEW_NAMES = abstract $(VIEW_CORNERS) $(addprefix sdc_,$(VIEW_MODES))

$(BUILD)/views/%.done: export ISIC_VIEW = $*
$(BUILD)/views/%.done: $(BUILD)/views.key
	$(call run_layout,$(STAGE_DIR)/views.tcl,views_$*)
	cp $< $@

# The constraints of each mode are resolved against the parasitics of both sign-off corners, and must then
# read in a session without the port-budget helper.
define check_sdc
	CHECK_SDC=$(1) CHECK_NETLIST=$(BUILD)/final.v ISIC_BUILD_DIR=$(abspath $(BUILD)) ISIC_THREADS=$(THREADS) \
	  openroad -exit -no_splash scripts/check_sdc_standalone.tcl > $(BUILD)/logs/check_$(notdir $(1)).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_sdc_standalone)' $(BUILD)/logs/check_$(notdir $(1)).log; \
	  unmatched=$$(sed -n '/^check_sdc_standalone: reading/,/^check_sdc_standalone: constraints read/p' \
	    $(BUILD)/logs/check_$(notdir $(1)).log | grep -c -i 'not found'); \
	  echo "not found while reading $(notdir $(1)): $$unmatched"; \
	  test $$status -eq 0 && test $$unmatched -eq 0
endef

$(BUILD)/views/sdc_%.done: export ISIC_VIEW = sdc_$*
$(BUILD)/views/sdc_%.done: $(BUILD)/views.key $(BUILD)/views/slow.done $(BUILD)/views/fast.done scripts/check_sdc_standalone.tcl
	$(call run_layout,$(STAGE_DIR)/views.tcl,views_sdc_$*)
	$(call check_sdc,$(BUILD)/views/isic_$*.sdc)
	cp $< $@

$(BUILD)/views.done: $(foreach view,$(VIEW_NAMES),$(BUILD)/views/$(view).done) scripts/pin_order.py
	cp $(BUILD)/final.v $(BUILD)/views/isic.v
	python3 scripts/pin_order.py $(BUILD)/final.def -o $(BUILD)/views/isic_pin_order.csv
	cp $(BUILD)/views.key $@

# Views of the ECO build, with the Liberty, extraction rules and layer RC of the updated kit copy. Its database
# comes from the ECO, so it is taken as it stands and not remade here.
VIEWS_ECO_BUILD ?= build/isic_eco
VIEWS_ECO_KIT ?= build/kit_eco
VIEWS_ECO_LIB_DIR ?= $(VIEWS_ECO_KIT)/lib
VIEWS_ECO_RC_RULES ?= $(VIEWS_ECO_KIT)/rcx_patterns.rules
VIEWS_ECO_LAYER_RC ?= $(VIEWS_ECO_KIT)/setRC.tcl

views-eco:
	$(MAKE) BUILD=$(VIEWS_ECO_BUILD) -o $(VIEWS_ECO_BUILD)/final.odb \
	  ISIC_KIT_LIB_DIR=$(abspath $(VIEWS_ECO_LIB_DIR)) ISIC_KIT_RC_RULES=$(abspath $(VIEWS_ECO_RC_RULES)) \
	  ISIC_KIT_LAYER_RC=$(abspath $(VIEWS_ECO_LAYER_RC)) views

# Views of the register-port ECO's build, on the same kit copy
VIEWS_RESET_ECO_BUILD ?= build/isic_reset_eco

.PHONY: views-reset-eco
views-reset-eco:
	$(MAKE) BUILD=$(VIEWS_RESET_ECO_BUILD) -o $(VIEWS_RESET_ECO_BUILD)/final.odb \
	  ISIC_KIT_LIB_DIR=$(abspath $(VIEWS_ECO_LIB_DIR)) ISIC_KIT_RC_RULES=$(abspath $(VIEWS_ECO_RC_RULES)) \
	  ISIC_KIT_LAYER_RC=$(abspath $(VIEWS_ECO_LAYER_RC)) views

# Pin order for the top, from the final DEF of BUILD, with its tables in the integration notes
pin-order:
	python3 scripts/pin_order.py $(BUILD)/final.def -o doc/isic_pin_order.csv --rst doc/integration.rst

# The five builds from the sources to GDS and their views, then sign-off of the five levels with the figures
# recorded, and the project's own checks
# The six levels' sign-off runs go one after another, while the project's own checks that need no sign-off output run
# beside them. The worst-path and power-by-unit reports read the runs' parasitics and power, so they come last.
SIGNOFF_THREADS ?= 8
CHECK_THREADS ?= 6
signoff:
	$(MAKE) gds views
	$(MAKE) eco-gds views-eco
	$(MAKE) reset-eco-gds views-reset-eco
	$(MAKE) grade-gds grade-views
	$(MAKE) compact-gds compact-views
	$(MAKE) compact-eco-synth compact-eco-gds compact-eco-views compact-eco-masks
	@mkdir -p build/signoff; rm -f build/signoff/record.status; \
	( status=0; \
	  for level in isic isic_eco isic_reset_eco isic_900 isic_compact isic_compact_eco; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --record > build/signoff/$$level.record.log 2>&1 || status=1; \
	    tail -n 1 build/signoff/$$level.record.log; \
	  done; echo $$status > build/signoff/record.status ) & \
	status=0; \
	$(MAKE) THREADS=$(CHECK_THREADS) own-checks > build/signoff/own_checks.log 2>&1 || status=1; \
	grep -E '(PASS|FAIL|as expected|not caught|passed, )' build/signoff/own_checks.log | tail -n 80; \
	wait; \
	test "$$(cat build/signoff/record.status)" = 0 || status=1; \
	$(MAKE) timing-paths || status=1; \
	$(MAKE) timing-paths BUILD=$(ECO_BUILD) SPEF_DIR=build/signoff/isic_eco/parasitics || status=1; \
	$(MAKE) power-by-unit || status=1; \
	$(MAKE) power-by-unit BUILD=$(ECO_BUILD) SIGNOFF_RUN=build/signoff/isic_eco || status=1; \
	$(MAKE) timing-paths BUILD=$(RESET_ECO_BUILD) SPEF_DIR=build/signoff/isic_reset_eco/parasitics || status=1; \
	$(MAKE) power-by-unit BUILD=$(RESET_ECO_BUILD) SIGNOFF_RUN=build/signoff/isic_reset_eco || status=1; \
	$(MAKE) grade-timing-paths || status=1; \
	$(MAKE) grade-power-by-unit || status=1; \
	$(MAKE) compact-timing-paths || status=1; \
	$(MAKE) compact-power-by-unit || status=1; \
	$(MAKE) compact-eco-timing-paths || status=1; \
	$(MAKE) compact-eco-power-by-unit || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; fi; \
	exit $$status

# The project's own checks of every level
.PHONY: own-checks
own-checks:
	@status=0; \
	$(MAKE) check-floorplan || status=1; \
	scripts/scan_shift.sh || status=1; \
	$(MAKE) slvt-share || status=1; \
	$(MAKE) acc-loop || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) fft-read-reset || status=1; \
	$(MAKE) fft-read-reset-mutant || status=1; \
	$(MAKE) check-banned || status=1; \
	$(MAKE) reset-eco-checks || status=1; \
	$(MAKE) open-edge-mutants || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) compact-eco-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks: FAIL"; else echo "own checks: PASS"; fi; \
	exit $$status

release:
	@status=0; \
	for level in isic isic_eco isic_reset_eco isic_900 isic_compact isic_compact_eco; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --release || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "make release: FAIL"; fi; \
	exit $$status

#### Timing paths
# Worst paths and clock tree of the final layout, one session for each corner on the parasitics in SPEF_DIR

SPEF_DIR ?= build/signoff/isic/parasitics
TIMING_CORNERS ?= SS FF

.PHONY: timing-paths
timing-paths: $(foreach corner,$(TIMING_CORNERS),$(BUILD)/reports/timing_paths_$(corner).txt)

# The layout is no prerequisite, so that a finished build can be timed without make rebuilding it first.
$(BUILD)/reports/timing_paths_%.txt: FORCE
	@mkdir -p $(@D) $(BUILD)/logs
	TIMING_DEF=$(BUILD)/final.def TIMING_SPEF=$(SPEF_DIR)/$*.spef TIMING_CORNER=$* TIMING_REPORT=$@ \
	  ISIC_BUILD_DIR=$(abspath $(BUILD)) ISIC_THREADS=$(THREADS) \
	  openroad -exit -no_splash scripts/timing_paths.tcl > $(BUILD)/logs/timing_paths_$*.log 2>&1 \
	  || { grep -E '^(Error|timing_paths)' $(BUILD)/logs/timing_paths_$*.log; exit 1; }
	grep -E '^timing_paths' $(BUILD)/logs/timing_paths_$*.log

#### Power by unit
# Workload power of a finished sign-off run by kind and by unit, from its instance power and the routed DEF

SIGNOFF_RUN ?= build/signoff/isic
POWER_LIMITS ?= signoff/isic.limits.toml

.PHONY: power-by-unit
power-by-unit:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_by_unit.py $(SIGNOFF_RUN) $(BUILD)/final.def --limits $(POWER_LIMITS) \
	  > $(BUILD)/reports/power_by_unit.rst
	cat $(BUILD)/reports/power_by_unit.rst

#### Continuous integration
# The flow through placement must not leave a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply.

.PHONY: check-placed ci
check-placed: $(BUILD)/place.def
	@mkdir -p $(BUILD)/logs
	CHECK_DEF=$(BUILD)/place.def ISIC_BUILD_DIR=$(abspath $(BUILD)) \
	  openroad -exit -no_splash scripts/check_placed.tcl > $(BUILD)/logs/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_placed|  )' $(BUILD)/logs/check_placed.log; \
	  unmatched=$$(sed -n '/^check_placed: reading/,/^check_placed: constraints read/p' $(BUILD)/logs/check_placed.log | grep -c -i 'not found'); \
	  echo "constraints matching nothing: $$unmatched"; \
	  test $$status -eq 0 && test $$unmatched -eq 0

# Four-state simulation of the RTL after reset
.PHONY: four-state
four-state:
	$(run_four_state)

# Core reset during the FFT read of the sample buffer, at the ports: the bench of tests/fft_read_reset on the RTL, which
# must pass, and on a copy of the RTL with the hand-made mutant that keeps fft_active through a core reset, which each
# of the bench's three trials must catch after a reference trial that passes
FFT_READ_RESET_MUTANT = tests/mutants/fft_read_reset_active_kept.patch
FFT_READ_RESET_COPY = $(BUILD)/fft_read_reset_mutant

.PHONY: fft-read-reset fft-read-reset-mutant
fft-read-reset:
	$(call run_fft_read_reset,$(RTL_FILES),$(BUILD)/fft_read_reset)
	@test "$$(cat $(BUILD)/fft_read_reset/fft_read_reset.status)" = 0 \
	  && grep -q '^FFT-READ-RESET PASS' $(BUILD)/fft_read_reset/fft_read_reset.log

fft-read-reset-mutant:
	rm -rf $(FFT_READ_RESET_COPY)
	mkdir -p $(FFT_READ_RESET_COPY)
	cp -r rtl $(FFT_READ_RESET_COPY)/
	patch -p1 -F 0 -N --no-backup-if-mismatch -d $(FFT_READ_RESET_COPY) < $(FFT_READ_RESET_MUTANT)
	$(call run_fft_read_reset,$(patsubst rtl/%,$(FFT_READ_RESET_COPY)/rtl/%,$(RTL_FILES)),$(FFT_READ_RESET_COPY)/run)
	@log=$(FFT_READ_RESET_COPY)/run/fft_read_reset.log; \
	  caught=$$(grep -cE '^trial with the reset [0-9]+ cycles before the first tone: [1-9][0-9]* errors' $$log); \
	  if grep -q '^reference trial passed$$' $$log && grep -q '^FFT-READ-RESET FAIL' $$log && [ "$$caught" -eq 3 ]; then \
	    echo "fft-read-reset-mutant: caught in 3 of 3 trials, as required"; \
	  else \
	    echo "fft-read-reset-mutant: FAIL, caught in $$caught of 3 trials after the reference trial"; exit 1; \
	  fi

ci:
	bash scripts/ci.sh

#### ECO
# The late kit update, applied by script to a copy of the installed kit, and an ECO on the frozen build's final
# database that replaces the banned cells and repairs timing at the new wire capacitance. ECO_START is the
# database it starts from.

ECO_BUILD ?= build/isic_eco
# The frozen build's folder is taken now, since the ECO's own rules point BUILD at the ECO build.
FROZEN_BUILD := $(BUILD)
ECO_START ?= $(FROZEN_BUILD)/final.odb
KIT_INPUTS = scripts/kit_update.py $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*)
ECO_INPUTS = $(ECO_START) $(KIT_ECO)/kit_update.txt $(LAYOUT_COMMON) flow/eco.tcl
ECO_GDS_INPUTS = $(ECO_BUILD)/eco.key scripts/gds_merge.py
ECO_RESULTS = $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v

.PHONY: kit-eco eco eco-gds check-banned

# A make call whose BUILD is the ECO build (the views of that build) takes its database as it stands, and would
# otherwise see two recipes for each result.
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))
kit-eco: $(KIT_ECO)/kit_update.txt
eco: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# The kit folder is replaced whole by each update, so its key stands beside it.
$(KIT_ECO).key: FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value update_kit))
	@{ python3 --version; sha256sum $(KIT_INPUTS) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define update_kit
	python3 scripts/kit_update.py $(KIT_ECO) > $(KIT_ECO).log 2>&1 || { tail -n 5 $(KIT_ECO).log; exit 1; }
	tail -n 1 $(KIT_ECO).log
endef

$(KIT_ECO)/kit_update.txt: $(KIT_ECO).key
	$(update_kit)

$(ECO_BUILD)/eco.key: $(ECO_START) $(KIT_ECO)/kit_update.txt FORCE
	$(call layout_key,$(ECO_INPUTS),$(value run_layout))

# The frozen stages' recipes name $(BUILD), which these rules point at the ECO build for themselves alone.
$(ECO_RESULTS): private BUILD = $(ECO_BUILD)
$(ECO_RESULTS): export ISIC_START_DB = $(abspath $(ECO_START))
$(ECO_RESULTS): export ISIC_KIT_DIR = $(abspath $(KIT_ECO))
$(ECO_RESULTS) &: $(ECO_BUILD)/eco.key
	$(call run_layout,flow/eco.tcl,eco)
	cat $(ECO_BUILD)/reports/eco_update.txt

$(ECO_BUILD)/gds.key: $(ECO_BUILD)/final.def FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value stream_gds))
	@{ klayout -v; sha256sum $(ECO_GDS_INPUTS) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final.gds: private BUILD = $(ECO_BUILD)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.key
	$(stream_gds)

# No instance of a banned cell may remain in the ECO build's netlist and layout.
BANNED_DESIGNS ?= $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def
check-banned: $(BANNED_DESIGNS)
	python3 scripts/check_banned.py $(BANNED_DESIGNS)
endif

#### Register-port ECO (release 1.1)
# The busy-level fix of the register port. Its RTL and testbench changes are patches that make applies to a copy of
# rtl/ and tb/, the copy is synthesized with the frozen script, and the ECO moves the changed cones of the register
# port into the kit-updated build's final database.

RESET_ECO_BUILD ?= build/isic_reset_eco
RESET_ECO_SOURCE = $(RESET_ECO_BUILD)/src
RESET_ECO_PATCHES = $(sort $(wildcard eco/*.patch))
RESET_ECO_RTL := $(patsubst rtl/%,$(RESET_ECO_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: reset-eco-source reset-eco-synth

# A make call whose BUILD is the new build (its synthesis and views) sees only the generic rules.
ifneq ($(abspath $(RESET_ECO_BUILD)),$(abspath $(BUILD)))
reset-eco-source: $(RESET_ECO_SOURCE)/patched.done
reset-eco-synth: $(RESET_ECO_BUILD)/synth.v

$(RESET_ECO_SOURCE).key: FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value patch_sources))
	@{ patch --version | head -n 1; sha256sum $(RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/*.sh) $(RESET_ECO_PATCHES) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patches apply in name order, each with no offset or fuzz.
define patch_sources
	rm -rf $(RESET_ECO_SOURCE)
	mkdir -p $(RESET_ECO_SOURCE)
	cp -r rtl tb $(RESET_ECO_SOURCE)/
	for file in $(RESET_ECO_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -d $(RESET_ECO_SOURCE) < $$file || exit 1; \
	done
endef

$(RESET_ECO_SOURCE)/patched.done: $(RESET_ECO_SOURCE).key
	$(patch_sources)
	cp $< $@

$(RESET_ECO_BUILD)/synth.v: $(RESET_ECO_SOURCE)/patched.done FORCE
	$(MAKE) BUILD=$(RESET_ECO_BUILD) RTL_FILES="$(RESET_ECO_RTL)" synth

# The reset_reg run's open-edge step against the hand-made mutants of tests/mutants, on the patched copy
.PHONY: open-edge-mutants
open-edge-mutants: $(RESET_ECO_SOURCE)/patched.done
	scripts/open_edge_mutants.sh $(RESET_ECO_SOURCE)

# The ECO stage
# The changed cones come from comparing the patched synthesis with the frozen one, in the register port only.
.PHONY: reset-eco reset-eco-gds
reset-eco: $(RESET_ECO_BUILD)/final.odb
reset-eco-gds: $(RESET_ECO_BUILD)/final.gds

RESET_ECO_START = $(ECO_BUILD)/final.odb
RESET_ECO_INPUTS = $(RESET_ECO_START) $(RESET_ECO_BUILD)/synth.v $(FROZEN_BUILD)/synth.v $(KIT_ECO)/kit_update.txt \
  $(LAYOUT_COMMON) flow/reset_eco.tcl scripts/eco_cones.py
RESET_ECO_RESULTS = $(RESET_ECO_BUILD)/final.odb $(RESET_ECO_BUILD)/final.def $(RESET_ECO_BUILD)/final.v

define find_cones
	python3 scripts/eco_cones.py --old $(FROZEN_BUILD)/synth.v --new $(RESET_ECO_BUILD)/synth.v \
	  --liberty $(RESET_ECO_BUILD)/synth_liberty.txt --scope u_reg_port. --out $(RESET_ECO_BUILD)/reg_port_cones.tcl
endef

$(RESET_ECO_BUILD)/reset_eco.key: $(RESET_ECO_START) $(RESET_ECO_BUILD)/synth.v $(FROZEN_BUILD)/synth.v $(KIT_ECO)/kit_update.txt FORCE
	$(call layout_key,$(RESET_ECO_INPUTS),$(value find_cones) $(value run_layout))

$(RESET_ECO_RESULTS): private BUILD = $(RESET_ECO_BUILD)
$(RESET_ECO_RESULTS): export ISIC_START_DB = $(abspath $(RESET_ECO_START))
$(RESET_ECO_RESULTS): export ISIC_KIT_DIR = $(abspath $(KIT_ECO))
$(RESET_ECO_RESULTS) &: $(RESET_ECO_BUILD)/reset_eco.key
	$(find_cones)
	$(call run_layout,flow/reset_eco.tcl,reset_eco)
	grep -E '^(cells_|nets_|route_|antenna_|empty_|unpowered_|start |repaired |limits )' $(RESET_ECO_BUILD)/reports/reset_eco_update.txt

# Equivalence of the ECO's netlist with the patched RTL, and of the patched synthesis with it
.PHONY: reset-eco-equivalence
reset-eco-equivalence: $(RESET_ECO_BUILD)/final_equivalence.pass
	$(MAKE) BUILD=$(RESET_ECO_BUILD) RTL_FILES="$(RESET_ECO_RTL)" equivalence

$(RESET_ECO_BUILD)/final_equivalence.key: $(RESET_ECO_BUILD)/final.v FORCE
	$(call content_key,$(RESET_ECO_BUILD)/final.v $(RESET_ECO_RTL) tools/equivalence/isic_final.yaml.in,$(value run_final_equivalence))

$(RESET_ECO_BUILD)/final_equivalence.pass: private BUILD = $(RESET_ECO_BUILD)
$(RESET_ECO_BUILD)/final_equivalence.pass: private RTL_FILES = $(RESET_ECO_RTL)
$(RESET_ECO_BUILD)/final_equivalence.pass: $(RESET_ECO_BUILD)/final_equivalence.key
	@rm -f $@
	$(call run_final_equivalence,$(RESET_ECO_BUILD)/final.v,$(shell mkdir -p $(RESET_ECO_BUILD) && readlink -f $(RESET_ECO_BUILD))/final_equivalence)
	cp $< $@

# Own checks of the new build: floorplan and chains on its final DEF, scan shift and the four-state run on its
# final netlist, and banned cells in its synthesis and layout
.PHONY: reset-eco-checks reset-eco-floorplan reset-eco-scan reset-eco-four-state reset-eco-banned
reset-eco-checks:
	@status=0; \
	$(MAKE) reset-eco-floorplan || status=1; \
	$(MAKE) reset-eco-scan || status=1; \
	$(MAKE) reset-eco-four-state || status=1; \
	$(MAKE) reset-eco-banned || status=1; \
	$(MAKE) reset-eco-equivalence || status=1; \
	exit $$status

reset-eco-floorplan: $(RESET_ECO_BUILD)/final.def
	CHECK_DEF=$(RESET_ECO_BUILD)/final.def CHECK_NETLIST=$(RESET_ECO_BUILD)/synth.v ISIC_BUILD_DIR=$(abspath $(RESET_ECO_BUILD)) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(RESET_ECO_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(RESET_ECO_BUILD)/logs/check_floorplan.log; exit $$status

reset-eco-scan: $(RESET_ECO_BUILD)/final.v
	SCAN_WORK=$(RESET_ECO_BUILD)/scan bash scripts/scan_shift.sh --netlist $(RESET_ECO_BUILD)/final.v

reset-eco-four-state: private BUILD = $(RESET_ECO_BUILD)
reset-eco-four-state: $(RESET_ECO_BUILD)/final.v
	$(call run_four_state_netlist,$(RESET_ECO_BUILD)/final.v,$(RESET_ECO_BUILD)/scan)

reset-eco-banned: $(RESET_ECO_BUILD)/final.v $(RESET_ECO_BUILD)/final.def
	python3 scripts/check_banned.py $(RESET_ECO_BUILD)/synth.v $(RESET_ECO_BUILD)/final.v $(RESET_ECO_BUILD)/final.def

# The new build's picture. Its folder holds no frozen stages, so the picture rule of a BUILD must not be used there.
.PHONY: reset-eco-picture
reset-eco-picture: $(RESET_ECO_BUILD)/final.def scripts/layout_picture.tcl
	$(call draw_picture,$<,$(RESET_ECO_BUILD)/final.png)

$(RESET_ECO_BUILD)/gds.key: $(RESET_ECO_BUILD)/final.def FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value stream_gds))
	@{ klayout -v; sha256sum $(RESET_ECO_BUILD)/reset_eco.key scripts/gds_merge.py $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESET_ECO_BUILD)/final.gds: private BUILD = $(RESET_ECO_BUILD)
$(RESET_ECO_BUILD)/final.gds: $(RESET_ECO_BUILD)/gds.key
	$(stream_gds)
endif

#### Speed grade at 900 MHz (release 1.2)
# isic_900 is release 1.1's patched RTL built anew from synthesis at 1.111 ns on the updated kit copy, in its own
# folder, with its own constraints (constraints/isic_900), layout settings (flow/isic_900, over isic's stage scripts)
# and Vt rule. A make call whose BUILD is its folder runs the generic stage rules with those settings. Outline, pins,
# macro placement and the M8/M9 grid come from the same floorplan scripts as release 1.1's.

GRADE_SOURCE = $(GRADE_BUILD)/src
# Release 1.1's patches, then any of the grade's own, in name order
GRADE_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/isic_900/*.patch))
GRADE_SDC = constraints/isic_900/isic_func.sdc constraints/isic_900/isic_shift.sdc constraints/isic_900/isic_common.sdc
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(RTL_FILES))
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL)"
# Release 1.1's final layout, against which the grade's floorplan is judged
GRADE_REFERENCE_DEF = $(RESET_ECO_BUILD)/final.def

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-route grade-gds grade-views grade-checks \
  grade-equivalence grade-slvt grade-acc-loop grade-floorplan-check grade-floorplan-moved grade-scan grade-four-state grade-banned \
  grade-picture grade-early grade-timing-paths grade-power-by-unit

ifndef GRADE_MODE
grade-source: $(GRADE_SOURCE)/patched.done
grade-synth: $(GRADE_BUILD)/synth.v

# The source copy: the RTL and testbench with the patches applied, and the grade's constraints under isic's names,
# where the views read them.
$(GRADE_SOURCE).key: FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value grade_sources))
	@{ patch --version | head -n 1; sha256sum $(RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/*.sh) $(GRADE_PATCHES) $(GRADE_SDC) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define grade_sources
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)/constraints
	cp -r rtl tb $(GRADE_SOURCE)/
	for file in $(GRADE_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$file || exit 1; \
	done
	cp $(GRADE_SDC) $(GRADE_SOURCE)/constraints/
endef

$(GRADE_SOURCE)/patched.done: $(GRADE_SOURCE).key
	$(grade_sources)
	cp $< $@

$(GRADE_BUILD)/synth.key: $(GRADE_SOURCE)/patched.done $(KIT_ECO)/kit_update.txt FORCE
	$(call content_key,$(GRADE_RTL) tools/synth_grade.tcl $(GRADE_SDC) $(KIT_ECO)/kit_update.txt,$(value run_grade_synthesis))

$(GRADE_BUILD)/synth.v: $(GRADE_BUILD)/synth.key
	$(run_grade_synthesis)

# Layout stages, by the generic rules with the grade's settings
grade-floorplan grade-place grade-route grade-gds: grade-%: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) $*

# Views with the kit copy's Liberty, extraction rules and layer values, as release 1.1's
grade-views: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) ISIC_KIT_LIB_DIR=$(abspath $(VIEWS_ECO_LIB_DIR)) ISIC_KIT_RC_RULES=$(abspath $(VIEWS_ECO_RC_RULES)) \
	  ISIC_KIT_LAYER_RC=$(abspath $(VIEWS_ECO_LAYER_RC)) views

grade-picture: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) $(GRADE_BUILD)/final.png

grade-early: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) $(GRADE_BUILD)/place.def
	signoff run signoff/isic_900.toml --early $(GRADE_BUILD)/place.def

# Own checks of the grade
grade-checks:
	@status=0; \
	$(MAKE) grade-floorplan-check || status=1; \
	$(MAKE) grade-floorplan-moved || status=1; \
	$(MAKE) grade-scan || status=1; \
	$(MAKE) grade-four-state || status=1; \
	$(MAKE) grade-slvt || status=1; \
	$(MAKE) grade-acc-loop || status=1; \
	$(MAKE) grade-banned || status=1; \
	$(MAKE) grade-equivalence || status=1; \
	exit $$status

# Equivalence of the synthesis and of the final netlist with the grade's RTL
grade-equivalence: $(GRADE_BUILD)/final_equivalence.pass
	$(GRADE_MAKE) equivalence

$(GRADE_BUILD)/final_equivalence.key: $(GRADE_BUILD)/final.v FORCE
	$(call content_key,$(GRADE_BUILD)/final.v $(GRADE_RTL) tools/equivalence/isic_final.yaml.in,$(value run_final_equivalence))

$(GRADE_BUILD)/final_equivalence.pass: private BUILD = $(GRADE_BUILD)
$(GRADE_BUILD)/final_equivalence.pass: private RTL_FILES = $(GRADE_RTL)
$(GRADE_BUILD)/final_equivalence.pass: $(GRADE_BUILD)/final_equivalence.key
	@rm -f $@
	$(call run_final_equivalence,$(GRADE_BUILD)/final.v,$(shell mkdir -p $(GRADE_BUILD) && readlink -f $(GRADE_BUILD))/final_equivalence)
	cp $< $@

# SLVT share of the synthesized and the final netlist, against the specification's 35%
grade-slvt: $(GRADE_BUILD)/synth.v $(GRADE_BUILD)/final.v
	@status=0; \
	python3 scripts/slvt_share.py $(GRADE_BUILD)/synth.v || status=1; \
	python3 scripts/slvt_share.py $(GRADE_BUILD)/final.v || status=1; \
	exit $$status

grade-acc-loop: $(GRADE_BUILD)/synth.v
	$(MAKE) BUILD=$(GRADE_BUILD) ACC_SDC=constraints/isic_900/isic_func.sdc acc-loop

# The kept outline and macro placement against release 1.1, with the utilization reported only
grade-floorplan-check: $(GRADE_BUILD)/final.def $(GRADE_REFERENCE_DEF)
	CHECK_DEF=$(GRADE_BUILD)/final.def CHECK_NETLIST=$(GRADE_BUILD)/synth.v CHECK_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) \
	  ISIC_BUILD_DIR=$(abspath $(GRADE_BUILD)) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(GRADE_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(GRADE_BUILD)/logs/check_floorplan.log; exit $$status

# The same check must fail on a copy of the placed layout whose die is 1.08 um wider than release 1.1's.
grade-floorplan-moved: $(GRADE_BUILD)/place.def $(GRADE_REFERENCE_DEF)
	@mkdir -p $(GRADE_BUILD)/moved
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/echo "DIEAREA ( 0 0 ) ( $$((\1 + 1080)) \2 ) ;"/e' \
	  $(GRADE_BUILD)/place.def > $(GRADE_BUILD)/moved/place.def
	! cmp -s $(GRADE_BUILD)/place.def $(GRADE_BUILD)/moved/place.def
	CHECK_DEF=$(GRADE_BUILD)/moved/place.def CHECK_NETLIST=$(GRADE_BUILD)/synth.v CHECK_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) \
	  ISIC_BUILD_DIR=$(abspath $(GRADE_BUILD)/moved) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(GRADE_BUILD)/moved/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^FAIL reference_outline' $(GRADE_BUILD)/moved/check_floorplan.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL reference_outline' $(GRADE_BUILD)/moved/check_floorplan.log; then \
	    echo "floorplan check on a moved outline: FAIL as expected"; \
	  else \
	    echo "floorplan check on a moved outline: not caught"; exit 1; \
	  fi

grade-scan: $(GRADE_BUILD)/final.v
	SCAN_WORK=$(GRADE_BUILD)/scan bash scripts/scan_shift.sh --netlist $(GRADE_BUILD)/final.v

grade-four-state: private BUILD = $(GRADE_BUILD)
grade-four-state: $(GRADE_BUILD)/final.v
	$(call run_four_state_netlist,$(GRADE_BUILD)/final.v,$(GRADE_BUILD)/scan)

grade-banned: $(GRADE_BUILD)/synth.v $(GRADE_BUILD)/final.v $(GRADE_BUILD)/final.def
	python3 scripts/check_banned.py $(GRADE_BUILD)/synth.v $(GRADE_BUILD)/final.v $(GRADE_BUILD)/final.def

grade-timing-paths:
	TIMING_SDC=$(abspath constraints/isic_900/isic_func.sdc) \
	  $(MAKE) timing-paths BUILD=$(GRADE_BUILD) SPEF_DIR=build/signoff/isic_900/parasitics

grade-power-by-unit:
	$(MAKE) power-by-unit BUILD=$(GRADE_BUILD) SIGNOFF_RUN=build/signoff/isic_900 POWER_LIMITS=signoff/isic_900.limits.toml
endif

#### Area-reduced derivative (release 1.3)
# isic_compact is release 1.1's patched copy of the RTL (the copy of the register-port ECO's build) built anew from
# synthesis at 1.25 ns on the updated kit copy, on a die 18% smaller than release 1.1's, in its own folder, with its
# own layout settings and floorplan steps (flow/isic_compact) and the released constraints. A make call whose BUILD is
# its folder runs the generic stage rules with those settings.

COMPACT_SOURCE = $(RESET_ECO_SOURCE)
COMPACT_RTL := $(RESET_ECO_RTL)
COMPACT_SDC = constraints/isic_func.sdc constraints/isic_shift.sdc constraints/isic_common.sdc
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD) RTL_FILES="$(COMPACT_RTL)"
# Any further patch of the derivative's own, applied over release 1.1's copy in name order; none is planned.
COMPACT_PATCHES = $(sort $(wildcard eco/isic_compact/*.patch))

.PHONY: compact-source compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-gds \
  compact-views compact-checks compact-equivalence compact-slvt compact-acc-loop compact-floorplan-check \
  compact-floorplan-moved compact-scan compact-four-state compact-banned compact-picture compact-early compact-check-placed \
  compact-timing-paths compact-power-by-unit compact-pin-order-changed compact-spare-chain-end compact-spare-in-halo \
  compact-spares-picture

ifndef COMPACT_MODE
compact-source: $(COMPACT_SOURCE)/patched.done
	@test -z "$(COMPACT_PATCHES)" || { echo "compact-source: patches of the derivative are not applied by this rule: $(COMPACT_PATCHES)"; exit 1; }
compact-synth: $(COMPACT_BUILD)/synth.v

$(COMPACT_BUILD)/synth.key: $(COMPACT_SOURCE)/patched.done $(KIT_ECO)/kit_update.txt FORCE
	$(call content_key,$(COMPACT_RTL) tools/synth_grade.tcl $(COMPACT_SDC) $(KIT_ECO)/kit_update.txt,$(value run_compact_synthesis))

$(COMPACT_BUILD)/synth.v: $(COMPACT_BUILD)/synth.key
	$(run_compact_synthesis)

# Layout stages, by the generic rules with the derivative's settings
compact-floorplan compact-place compact-cts compact-route compact-final compact-gds: compact-%: $(COMPACT_BUILD)/synth.v
	$(COMPACT_MAKE) $*

# Views with the kit copy's Liberty, extraction rules and layer values, as release 1.1's
compact-views: $(COMPACT_BUILD)/synth.v
	$(COMPACT_MAKE) ISIC_KIT_LIB_DIR=$(abspath $(VIEWS_ECO_LIB_DIR)) ISIC_KIT_RC_RULES=$(abspath $(VIEWS_ECO_RC_RULES)) \
	  ISIC_KIT_LAYER_RC=$(abspath $(VIEWS_ECO_LAYER_RC)) views

# The derivative's layout picture, from its final DEF, and its copy in doc/
compact-picture: $(COMPACT_BUILD)/synth.v
	$(COMPACT_MAKE) $(COMPACT_BUILD)/final.png
	cp $(COMPACT_BUILD)/final.png doc/isic_compact_layout.png

# The base with its spare clusters marked (grid clusters olive, the control group purple), from its final DEF
compact-spares-picture: $(COMPACT_BUILD)/synth.v
	$(COMPACT_MAKE) $(COMPACT_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_BUILD)/final.def SPARE_MAP=$(COMPACT_SPARE_MAP) \
	  LAYOUT_PNG=$(COMPACT_BUILD)/spares.png ISIC_BUILD_DIR=$(abspath $(COMPACT_BUILD)) \
	  openroad -exit -no_splash scripts/spare_picture.tcl > $(COMPACT_BUILD)/logs/spare_picture.log 2>&1 \
	  || { tail -n 20 $(COMPACT_BUILD)/logs/spare_picture.log; exit 1; }
	cp $(COMPACT_BUILD)/spares.png doc/isic_compact_spares.png

compact-early: $(COMPACT_BUILD)/synth.v
	$(COMPACT_MAKE) $(COMPACT_BUILD)/place.def
	signoff run signoff/isic_compact.toml -j $(THREADS) --early $(COMPACT_BUILD)/place.def --out build/signoff/isic_compact_early

compact-check-placed: $(COMPACT_BUILD)/synth.v
	$(COMPACT_MAKE) check-placed

# Own checks of the derivative
compact-checks:
	@status=0; \
	$(MAKE) compact-floorplan-check || status=1; \
	$(MAKE) compact-floorplan-moved || status=1; \
	$(MAKE) compact-pin-order-changed || status=1; \
	$(MAKE) compact-spare-chain-end || status=1; \
	$(MAKE) compact-spare-in-halo || status=1; \
	$(MAKE) compact-scan || status=1; \
	$(MAKE) compact-four-state || status=1; \
	$(MAKE) compact-slvt || status=1; \
	$(MAKE) compact-acc-loop || status=1; \
	$(MAKE) compact-banned || status=1; \
	$(MAKE) compact-equivalence || status=1; \
	exit $$status

# Equivalence of the synthesis and of the final netlist with release 1.1's patched RTL
compact-equivalence: $(COMPACT_BUILD)/final_equivalence.pass
	$(COMPACT_MAKE) equivalence

# The proof runs on a copy of the final netlist without the spare cells, which reach nothing that the RTL has while
# scan_en is 0; the copy fails where one is wired otherwise. With them in, the proof had not ended after 30 minutes,
# against about one without (run r19).
$(COMPACT_BUILD)/final_functional.v: $(COMPACT_BUILD)/final.v scripts/spare_bypass.py
	python3 scripts/spare_bypass.py $< -o $@

$(COMPACT_BUILD)/final_equivalence.key: $(COMPACT_BUILD)/final_functional.v FORCE
	$(call content_key,$(COMPACT_BUILD)/final_functional.v $(COMPACT_RTL) tools/equivalence/isic_final.yaml.in,$(value run_final_equivalence))

$(COMPACT_BUILD)/final_equivalence.pass: private BUILD = $(COMPACT_BUILD)
$(COMPACT_BUILD)/final_equivalence.pass: private RTL_FILES = $(COMPACT_RTL)
$(COMPACT_BUILD)/final_equivalence.pass: $(COMPACT_BUILD)/final_equivalence.key
	@rm -f $@
	$(call run_final_equivalence,$(COMPACT_BUILD)/final_functional.v,$(shell mkdir -p $(COMPACT_BUILD) && readlink -f $(COMPACT_BUILD))/final_equivalence)
	cp $< $@

# SLVT share of the synthesized and the final netlist, against the specification's 35%
compact-slvt: $(COMPACT_BUILD)/synth.v $(COMPACT_BUILD)/final.v
	@status=0; \
	python3 scripts/slvt_share.py $(COMPACT_BUILD)/synth.v || status=1; \
	python3 scripts/slvt_share.py $(COMPACT_BUILD)/final.v || status=1; \
	exit $$status

compact-acc-loop: $(COMPACT_BUILD)/synth.v
	$(MAKE) BUILD=$(COMPACT_BUILD) acc-loop

# The derivative's outline, pin edges and released pin order, macros and starting utilization against 65%, and its
# spare cells against the map that the placement wrote
COMPACT_SPARE_MAP = $(COMPACT_BUILD)/reports/spare_cells.csv
COMPACT_FLOORPLAN_CHECK = CHECK_SETTINGS=$(abspath flow/isic_compact/settings.tcl) CHECK_PIN_ORDER=$(abspath doc/isic_pin_order.csv) \
  CHECK_SPARES=$(abspath $(COMPACT_SPARE_MAP)) ISIC_KIT_DIR=$(abspath $(KIT_ECO))

COMPACT_CHECK_DEF ?= $(COMPACT_BUILD)/final.def

compact-floorplan-check: $(COMPACT_CHECK_DEF)
	$(COMPACT_FLOORPLAN_CHECK) CHECK_DEF=$(COMPACT_CHECK_DEF) CHECK_NETLIST=$(COMPACT_BUILD)/synth.v \
	  ISIC_BUILD_DIR=$(abspath $(COMPACT_BUILD)) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(COMPACT_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(COMPACT_BUILD)/logs/check_floorplan.log; exit $$status

# The same check must fail on a copy of the placed layout whose die is one row (0.27 um) taller.
compact-floorplan-moved: $(COMPACT_BUILD)/place.def
	@mkdir -p $(COMPACT_BUILD)/moved
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/echo "DIEAREA ( 0 0 ) ( \1 $$((\2 + 270)) ) ;"/e' \
	  $(COMPACT_BUILD)/place.def > $(COMPACT_BUILD)/moved/place.def
	! cmp -s $(COMPACT_BUILD)/place.def $(COMPACT_BUILD)/moved/place.def
	$(COMPACT_FLOORPLAN_CHECK) CHECK_DEF=$(COMPACT_BUILD)/moved/place.def CHECK_NETLIST=$(COMPACT_BUILD)/synth.v \
	  ISIC_BUILD_DIR=$(abspath $(COMPACT_BUILD)/moved) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(COMPACT_BUILD)/moved/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^FAIL outline_frozen' $(COMPACT_BUILD)/moved/check_floorplan.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL outline_frozen' $(COMPACT_BUILD)/moved/check_floorplan.log; then \
	    echo "floorplan check on a moved outline: FAIL as expected"; \
	  else \
	    echo "floorplan check on a moved outline: not caught"; exit 1; \
	  fi

# It must also fail on a pin order in which one west pin has moved to the other end of its edge.
compact-pin-order-changed: $(COMPACT_BUILD)/place.def
	@mkdir -p $(COMPACT_BUILD)/moved
	awk -F, 'BEGIN { OFS = "," } $$1 == "s_tap_tdata[0]" && $$2 == "west" { $$4 = "999.0"; changed = 1 } { print } \
	  END { exit !changed }' doc/isic_pin_order.csv > $(COMPACT_BUILD)/moved/pin_order.csv
	CHECK_SETTINGS=$(abspath flow/isic_compact/settings.tcl) CHECK_PIN_ORDER=$(abspath $(COMPACT_BUILD)/moved/pin_order.csv) \
	  ISIC_KIT_DIR=$(abspath $(KIT_ECO)) CHECK_DEF=$(COMPACT_BUILD)/place.def CHECK_NETLIST=$(COMPACT_BUILD)/synth.v \
	  ISIC_BUILD_DIR=$(abspath $(COMPACT_BUILD)/moved) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(COMPACT_BUILD)/moved/check_pin_order.log 2>&1; \
	  status=$$?; grep -E '^FAIL pin_order' $(COMPACT_BUILD)/moved/check_pin_order.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL pin_order' $(COMPACT_BUILD)/moved/check_pin_order.log; then \
	    echo "floorplan check on a changed pin order: FAIL as expected"; \
	  else \
	    echo "floorplan check on a changed pin order: not caught"; exit 1; \
	  fi

# It must also fail on a copy whose chain 1 ends on a spare flop, and on one with a grid cluster moved into the halo
# of a sample buffer.
define spare_break
	@mkdir -p $(COMPACT_BUILD)/moved
	SPARE_BREAK=$(1) BREAK_DEF=$(COMPACT_BUILD)/place.def BREAK_OUT=$(COMPACT_BUILD)/moved/spare_$(1).def \
	  ISIC_BUILD_DIR=$(abspath $(COMPACT_BUILD)/moved) ISIC_KIT_DIR=$(abspath $(KIT_ECO)) \
	  openroad -exit -no_splash scripts/spare_break.tcl > $(COMPACT_BUILD)/moved/spare_$(1).log 2>&1 \
	  || { tail -n 20 $(COMPACT_BUILD)/moved/spare_$(1).log; exit 1; }
	grep '^broke' $(COMPACT_BUILD)/moved/spare_$(1).log
	$(COMPACT_FLOORPLAN_CHECK) CHECK_DEF=$(COMPACT_BUILD)/moved/spare_$(1).def CHECK_NETLIST=$(COMPACT_BUILD)/synth.v \
	  ISIC_BUILD_DIR=$(abspath $(COMPACT_BUILD)/moved) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(COMPACT_BUILD)/moved/check_spare_$(1).log 2>&1; \
	  status=$$?; grep -E '^FAIL $(2)' $(COMPACT_BUILD)/moved/check_spare_$(1).log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL $(2):' $(COMPACT_BUILD)/moved/check_spare_$(1).log; then \
	    echo "floorplan check on a broken copy ($(1)): FAIL as expected"; \
	  else \
	    echo "floorplan check on a broken copy ($(1)): not caught"; exit 1; \
	  fi
endef

compact-spare-chain-end: $(COMPACT_BUILD)/place.def
	$(call spare_break,chain_end,spare_chain_ends)

compact-spare-in-halo: $(COMPACT_BUILD)/place.def
	$(call spare_break,halo,spare_keepouts)

compact-scan: $(COMPACT_BUILD)/final.v
	SCAN_WORK=$(COMPACT_BUILD)/scan bash scripts/scan_shift.sh --netlist $(COMPACT_BUILD)/final.v

compact-four-state: private BUILD = $(COMPACT_BUILD)
compact-four-state: $(COMPACT_BUILD)/final.v
	$(call run_four_state_netlist,$(COMPACT_BUILD)/final.v,$(COMPACT_BUILD)/scan)

compact-banned: $(COMPACT_BUILD)/synth.v $(COMPACT_BUILD)/final.v $(COMPACT_BUILD)/final.def
	python3 scripts/check_banned.py $(COMPACT_BUILD)/synth.v $(COMPACT_BUILD)/final.v $(COMPACT_BUILD)/final.def

compact-timing-paths:
	$(MAKE) timing-paths BUILD=$(COMPACT_BUILD) SPEF_DIR=build/signoff/isic_compact/parasitics

compact-power-by-unit:
	$(MAKE) power-by-unit BUILD=$(COMPACT_BUILD) SIGNOFF_RUN=build/signoff/isic_compact POWER_LIMITS=signoff/isic_compact.limits.toml
endif

#### Metal-only ECO of the derivative (release 1.4)
# isic_compact_eco is the derivative's routed base with the reset-order fix made in metal, by reconnecting spare cells.
# Its source is release 1.1's patched copy with the patches of eco/isic_compact_eco applied on top, in name order.

COMPACT_ECO_SOURCE = $(COMPACT_ECO_BUILD)/src
COMPACT_ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/isic_compact_eco/*.patch))
COMPACT_ECO_RTL := $(patsubst rtl/%,$(COMPACT_ECO_SOURCE)/rtl/%,$(RTL_FILES))
COMPACT_ECO_SDC = constraints/isic_compact_eco/isic_func.sdc constraints/isic_compact_eco/reg_reset_func.sdc \
  constraints/isic_compact_eco/isic_shift.sdc constraints/isic_compact_eco/reg_reset_shift.sdc \
  constraints/isic_func.sdc constraints/isic_shift.sdc constraints/isic_common.sdc

.PHONY: compact-eco-source compact-eco-synth

ifneq ($(abspath $(COMPACT_ECO_BUILD)),$(abspath $(BUILD)))
compact-eco-source: $(COMPACT_ECO_SOURCE)/patched.done

# The release-order sweep of reset_both and the locked reset_reg run against the hand-made mutants of the fix
.PHONY: reset-order-mutants
reset-order-mutants: $(COMPACT_ECO_SOURCE)/patched.done
	THREADS=$(THREADS) scripts/reset_order_mutants.sh $(COMPACT_ECO_SOURCE)

$(COMPACT_ECO_SOURCE).key: FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value compact_eco_sources))
	@{ patch --version | head -n 1; sha256sum $(RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/*.sh) $(COMPACT_ECO_PATCHES) $(COMPACT_ECO_SDC) $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define compact_eco_sources
	rm -rf $(COMPACT_ECO_SOURCE)
	mkdir -p $(COMPACT_ECO_SOURCE)
	cp -r rtl tb $(COMPACT_ECO_SOURCE)/
	for file in $(COMPACT_ECO_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -d $(COMPACT_ECO_SOURCE) < $$file || exit 1; \
	done
	mkdir -p $(COMPACT_ECO_SOURCE)/constraints
	cp constraints/isic_common.sdc $(COMPACT_ECO_SOURCE)/constraints/
	cat constraints/isic_func.sdc constraints/isic_compact_eco/reg_reset_func.sdc > $(COMPACT_ECO_SOURCE)/constraints/isic_func.sdc
	cat constraints/isic_shift.sdc constraints/isic_compact_eco/reg_reset_shift.sdc > $(COMPACT_ECO_SOURCE)/constraints/isic_shift.sdc
endef

$(COMPACT_ECO_SOURCE)/patched.done: $(COMPACT_ECO_SOURCE).key
	$(compact_eco_sources)
	cp $< $@

# Synthesis of the patched copy, which sign-off's equivalence compares with the ECO's netlist. Synthesis reads an SDC
# only from its own folder, so the copy holds the functional constraints joined into one file.
compact-eco-synth: $(COMPACT_ECO_BUILD)/synth.v

$(COMPACT_ECO_BUILD)/synth.key: $(COMPACT_ECO_SOURCE)/patched.done $(KIT_ECO)/kit_update.txt FORCE
	$(call content_key,$(COMPACT_ECO_RTL) $(COMPACT_ECO_SOURCE)/constraints/isic_func.sdc tools/synth_grade.tcl $(KIT_ECO)/kit_update.txt,$(value run_compact_eco_synthesis))

$(COMPACT_ECO_BUILD)/synth.v: $(COMPACT_ECO_BUILD)/synth.key
	$(run_compact_eco_synthesis)

# The ECO stage, on the base's final database
# It reconnects spare cells and routes only the nets whose pins changed; no cell is placed, moved, sized, added or
# removed.
.PHONY: compact-eco compact-eco-gds compact-eco-picture
compact-eco: $(COMPACT_ECO_BUILD)/final.odb
compact-eco-gds: $(COMPACT_ECO_BUILD)/final.gds

COMPACT_ECO_START = $(COMPACT_BUILD)/final.odb
COMPACT_ECO_INPUTS = $(COMPACT_ECO_START) flow/settings.tcl flow/isic_compact/settings.tcl flow/isic_compact_eco/settings.tcl \
  flow/isic_compact_eco/report.tcl flow/isic_compact_eco/eco.tcl $(COMPACT_ECO_SDC) $(KIT_ECO)/kit_update.txt
COMPACT_ECO_RESULTS = $(COMPACT_ECO_BUILD)/final.odb $(COMPACT_ECO_BUILD)/final.def $(COMPACT_ECO_BUILD)/final.v

$(COMPACT_ECO_BUILD)/eco.key: $(COMPACT_ECO_START) $(KIT_ECO)/kit_update.txt FORCE
	$(call layout_key,$(COMPACT_ECO_INPUTS),$(value run_layout))

$(COMPACT_ECO_RESULTS): private BUILD = $(COMPACT_ECO_BUILD)
$(COMPACT_ECO_RESULTS): export ISIC_START_DB = $(abspath $(COMPACT_ECO_START))
$(COMPACT_ECO_RESULTS): export ISIC_KIT_DIR = $(abspath $(KIT_ECO))
$(COMPACT_ECO_RESULTS) &: $(COMPACT_ECO_BUILD)/eco.key
	$(call run_layout,flow/isic_compact_eco/eco.tcl,eco)
	grep -E '^(spare_|hold_buffer|moved_pin|nets_|cells_|route_|base |edit |limits )' $(COMPACT_ECO_BUILD)/reports/eco_update.txt

$(COMPACT_ECO_BUILD)/gds.key: $(COMPACT_ECO_BUILD)/final.def FORCE
	$(shell mkdir -p $(@D))$(file > $@.recipe,$(value stream_gds))
	@{ klayout -v; sha256sum $(COMPACT_ECO_BUILD)/eco.key scripts/gds_merge.py $@.recipe; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_ECO_BUILD)/final.gds: private BUILD = $(COMPACT_ECO_BUILD)
$(COMPACT_ECO_BUILD)/final.gds: $(COMPACT_ECO_BUILD)/gds.key
	$(stream_gds)

# Views with the kit copy's Liberty, extraction rules and layer values, as the derivative's. The database is the ECO's,
# taken as it stands.
.PHONY: compact-eco-views
compact-eco-views: $(COMPACT_ECO_SOURCE)/patched.done $(COMPACT_ECO_BUILD)/final.odb
	$(MAKE) BUILD=$(COMPACT_ECO_BUILD) -o $(COMPACT_ECO_BUILD)/final.odb \
	  ISIC_KIT_LIB_DIR=$(abspath $(VIEWS_ECO_LIB_DIR)) ISIC_KIT_RC_RULES=$(abspath $(VIEWS_ECO_RC_RULES)) \
	  ISIC_KIT_LAYER_RC=$(abspath $(VIEWS_ECO_LAYER_RC)) views

.PHONY: compact-eco-timing-paths compact-eco-power-by-unit
compact-eco-timing-paths:
	$(MAKE) timing-paths BUILD=$(COMPACT_ECO_BUILD) SPEF_DIR=build/signoff/isic_compact_eco/parasitics

compact-eco-power-by-unit:
	$(MAKE) power-by-unit BUILD=$(COMPACT_ECO_BUILD) SIGNOFF_RUN=build/signoff/isic_compact_eco POWER_LIMITS=signoff/isic_compact.limits.toml

# Mask list of the ECO: shapes per layer of an XOR of the base's and the ECO's GDS, a hand-off report
.PHONY: compact-eco-masks
compact-eco-masks: $(COMPACT_BUILD)/final.gds $(COMPACT_ECO_BUILD)/final.gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(COMPACT_BUILD)/final.gds $(COMPACT_ECO_BUILD)/final.gds --top isic \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(COMPACT_ECO_BUILD)/reports/masks.txt

compact-eco-picture: $(COMPACT_ECO_BUILD)/final.def scripts/layout_picture.tcl
	$(call draw_picture,$<,$(COMPACT_ECO_BUILD)/final.png)

# Own checks of the ECO level
.PHONY: compact-eco-checks compact-eco-routes compact-eco-routes-untouched compact-eco-equivalence compact-eco-scan \
  compact-eco-chain-lengths compact-eco-chain-lengths-changed compact-eco-four-state compact-eco-slvt compact-eco-banned \
  compact-eco-floorplan
compact-eco-checks:
	@status=0; \
	$(MAKE) compact-eco-routes || status=1; \
	$(MAKE) compact-eco-routes-untouched || status=1; \
	$(MAKE) compact-eco-floorplan || status=1; \
	$(MAKE) compact-eco-scan || status=1; \
	$(MAKE) compact-eco-chain-lengths || status=1; \
	$(MAKE) compact-eco-chain-lengths-changed || status=1; \
	$(MAKE) compact-eco-four-state || status=1; \
	$(MAKE) compact-eco-slvt || status=1; \
	$(MAKE) compact-eco-banned || status=1; \
	$(MAKE) compact-eco-equivalence || status=1; \
	$(MAKE) reset-order-mutants || status=1; \
	exit $$status

# Only the nets that the ECO lists as rerouted or new may have new wiring; cells, pins and supply wiring stay equal.
compact-eco-routes: $(COMPACT_ECO_BUILD)/final.def $(COMPACT_BUILD)/final.def
	python3 scripts/def_routes.py $(COMPACT_BUILD)/final.def $(COMPACT_ECO_BUILD)/final.def \
	  --allowed $(COMPACT_ECO_BUILD)/reports/eco_update.txt

# The same comparison must fail when one rerouted net is left off the list.
compact-eco-routes-untouched: $(COMPACT_ECO_BUILD)/final.def $(COMPACT_BUILD)/final.def
	@mkdir -p $(COMPACT_ECO_BUILD)/bad
	awk '/^rerouted / && !dropped { dropped = 1; next } { print } END { exit !dropped }' \
	  $(COMPACT_ECO_BUILD)/reports/eco_update.txt > $(COMPACT_ECO_BUILD)/bad/eco_update.txt
	@if python3 scripts/def_routes.py $(COMPACT_BUILD)/final.def $(COMPACT_ECO_BUILD)/final.def \
	    --allowed $(COMPACT_ECO_BUILD)/bad/eco_update.txt > $(COMPACT_ECO_BUILD)/bad/def_routes.log 2>&1; then \
	  echo "route comparison with a rerouted net left off the list: not caught"; exit 1; \
	else \
	  grep '^FAIL' $(COMPACT_ECO_BUILD)/bad/def_routes.log; echo "route comparison with a rerouted net left off the list: FAIL as expected"; \
	fi

compact-eco-floorplan: $(COMPACT_ECO_BUILD)/final.def $(COMPACT_ECO_BUILD)/synth.v
	$(COMPACT_FLOORPLAN_CHECK) CHECK_SPARES_USED=$(abspath $(COMPACT_ECO_BUILD)/reports/eco_update.txt) \
	  CHECK_DEF=$(COMPACT_ECO_BUILD)/final.def CHECK_NETLIST=$(COMPACT_ECO_BUILD)/synth.v \
	  ISIC_BUILD_DIR=$(abspath $(COMPACT_ECO_BUILD)) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(COMPACT_ECO_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(COMPACT_ECO_BUILD)/logs/check_floorplan.log; exit $$status

compact-eco-scan: $(COMPACT_ECO_BUILD)/final.v
	SCAN_WORK=$(COMPACT_ECO_BUILD)/scan bash scripts/scan_shift.sh --netlist $(COMPACT_ECO_BUILD)/final.v

# Chains keep the base's lengths, so an ECO that used a spare flop changed no chain.
compact-eco-chain-lengths:
	python3 scripts/chain_lengths.py $(COMPACT_BUILD)/scan/chains.txt $(COMPACT_ECO_BUILD)/scan/chains.txt

# The comparison must fail on a chain file with one flop more in chain 7.
compact-eco-chain-lengths-changed:
	@mkdir -p $(COMPACT_ECO_BUILD)/bad
	awk '$$1 == "chain" && $$2 == 7 { $$3 = $$3 + 1 } { print }' $(COMPACT_ECO_BUILD)/scan/chains.txt > $(COMPACT_ECO_BUILD)/bad/chains.txt
	@if python3 scripts/chain_lengths.py $(COMPACT_BUILD)/scan/chains.txt $(COMPACT_ECO_BUILD)/bad/chains.txt > $(COMPACT_ECO_BUILD)/bad/chain_lengths.log 2>&1; then \
	  echo "chain lengths with one more flop in chain 7: not caught"; exit 1; \
	else \
	  tail -n 1 $(COMPACT_ECO_BUILD)/bad/chain_lengths.log; echo "chain lengths with one more flop in chain 7: FAIL as expected"; \
	fi

compact-eco-four-state: private BUILD = $(COMPACT_ECO_BUILD)
compact-eco-four-state: $(COMPACT_ECO_BUILD)/final.v
	$(call run_four_state_netlist,$(COMPACT_ECO_BUILD)/final.v,$(COMPACT_ECO_BUILD)/scan)

compact-eco-slvt: $(COMPACT_ECO_BUILD)/synth.v $(COMPACT_ECO_BUILD)/final.v
	@status=0; \
	python3 scripts/slvt_share.py $(COMPACT_ECO_BUILD)/synth.v || status=1; \
	python3 scripts/slvt_share.py $(COMPACT_ECO_BUILD)/final.v || status=1; \
	exit $$status

compact-eco-banned: $(COMPACT_ECO_BUILD)/synth.v $(COMPACT_ECO_BUILD)/final.v $(COMPACT_ECO_BUILD)/final.def
	python3 scripts/check_banned.py $(COMPACT_ECO_BUILD)/synth.v $(COMPACT_ECO_BUILD)/final.v $(COMPACT_ECO_BUILD)/final.def

# Equivalence of the synthesis and of the ECO's netlist with the patched RTL. As for the base, the proof runs on a copy
# without the spare cells that the ECO left unused; the ones it took stay in.
compact-eco-equivalence: $(COMPACT_ECO_BUILD)/final_equivalence.pass
	$(MAKE) BUILD=$(COMPACT_ECO_BUILD) RTL_FILES="$(COMPACT_ECO_RTL)" equivalence

$(COMPACT_ECO_BUILD)/final_functional.v: $(COMPACT_ECO_BUILD)/final.v scripts/spare_bypass.py
	python3 scripts/spare_bypass.py --keep-used $< -o $@

$(COMPACT_ECO_BUILD)/final_equivalence.key: $(COMPACT_ECO_BUILD)/final_functional.v FORCE
	$(call content_key,$(COMPACT_ECO_BUILD)/final_functional.v $(COMPACT_ECO_RTL) tools/equivalence/isic_final.yaml.in,$(value run_final_equivalence))

$(COMPACT_ECO_BUILD)/final_equivalence.pass: private BUILD = $(COMPACT_ECO_BUILD)
$(COMPACT_ECO_BUILD)/final_equivalence.pass: private RTL_FILES = $(COMPACT_ECO_RTL)
$(COMPACT_ECO_BUILD)/final_equivalence.pass: $(COMPACT_ECO_BUILD)/final_equivalence.key
	@rm -f $@
	$(call run_final_equivalence,$(COMPACT_ECO_BUILD)/final_functional.v,$(shell mkdir -p $(COMPACT_ECO_BUILD) && readlink -f $(COMPACT_ECO_BUILD))/final_equivalence)
	cp $< $@
endif
