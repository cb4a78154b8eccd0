DESIGN := str_channel
# GRADE names a speed grade, such as 1200 for str_channel_1200: the
# release's RTL through the shared flow, with the grade's settings
# (flow/grade_GRADE.tcl) and constraints, in a build folder of its own.
# Without it, make builds the release.
GRADE ?=
PRODUCT := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD := build/$(PRODUCT)
FINAL := $(BUILD)/final
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS ?= 7

RTL_FILES ?= $(shell python3 scripts/design_files.py files)
RTL_INCLUDE ?= $(shell python3 scripts/design_files.py inc)
SDC_FUNC ?= constraints/$(PRODUCT).func.sdc
SDC_SHIFT ?= constraints/$(PRODUCT).shift.sdc
SDC_FLOW := constraints/$(PRODUCT).flow.sdc
# abc stalls with a long TMPDIR
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit
RUN = scripts/run_stage.sh

# a grade runs every flow script through scripts/grade_run.sh
GRADE_FILES :=
# a grade's make may start inside the release's, whose file names it must
# not take over
ifneq ($(GRADE),)
SDC_FUNC := constraints/$(PRODUCT).func.sdc
SDC_SHIFT := constraints/$(PRODUCT).shift.sdc
GRADE_FILES := flow/grade.tcl flow/grade_$(GRADE).tcl scripts/grade_run.sh $(SDC_SHIFT) constraints/$(DESIGN).shift.sdc
YOSYS := scripts/grade_run.sh yosys
OPENROAD := scripts/grade_run.sh openroad -no_init -exit
STA := scripts/grade_run.sh sta -no_init -exit
BUILD_DIR := $(abspath $(BUILD))
export GRADE BUILD_DIR
endif
export THREADS RTL_FILES RTL_INCLUDE SDC_FUNC SDC_SHIFT

# a stage's key hashes its inputs and the key of the stage before, and names
# its stamp, so a stage runs again only when the content of its inputs changes
# and file dates never matter
key = $(shell (echo '$(1)'; cat $(2)) 2>&1 | sha256sum | cut -c1-16)
forget = $(if $(wildcard $(1)),,$(shell rm -f $(STAMPS)/$(2)-*))

SETUP := flow/setup.tcl flow/plan.tcl flow/views.tcl $(GRADE_FILES)
# design.json gives synthesis only its file lists, which the key names, so
# its bench settings start no new build
SYNTH_KEY := $(call key,$(RTL_FILES) $(RTL_INCLUDE) $(shell yosys -V) $(shell openroad -version),flow/setup.tcl flow/synth.tcl scripts/unit_cells.py $(GRADE_FILES) $(RTL_FILES))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(SETUP) $(SDC_FUNC) flow/floorplan.tcl flow/scan_lib.tcl flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/spine.tcl flow/pdn.tcl)
GLOBAL_PLACE_KEY := $(call key,$(FLOORPLAN_KEY),$(SETUP) $(SDC_FUNC) $(SDC_SHIFT) flow/place.tcl flow/checks.tcl flow/scan_lib.tcl flow/scan_stitch.tcl flow/check_mode.tcl)
PLACE_KEY := $(call key,$(GLOBAL_PLACE_KEY),$(SETUP) $(SDC_FUNC) $(SDC_FLOW) flow/detail_place.tcl)
CTS_KEY := $(call key,$(PLACE_KEY),$(SETUP) $(SDC_FUNC) $(SDC_FLOW) flow/cts.tcl flow/hold.tcl flow/checks.tcl flow/scan_lib.tcl)
ROUTE_KEY := $(call key,$(CTS_KEY),$(SETUP) $(SDC_FUNC) $(SDC_FLOW) flow/route.tcl flow/route_hold.tcl flow/detail_route.tcl flow/reports.tcl flow/nets.tcl)
ECO_KEY := $(call key,$(ROUTE_KEY),$(SETUP) $(SDC_FLOW) $(SDC_FUNC) flow/eco.tcl flow/eco_swap.tcl flow/nets.tcl scripts/clock_report.tcl)
FINISH_KEY := $(call key,$(ECO_KEY),$(SETUP) $(SDC_FLOW) flow/finish.tcl flow/nets.tcl flow/tie_move.tcl eco/eco_lib.tcl flow/hold_swap.tcl flow/eco_swap.tcl)

$(call forget,$(BUILD)/synth.v,synth)
$(call forget,$(BUILD)/floorplan.odb,floorplan)
$(call forget,$(BUILD)/global_place.odb,global_place)
$(call forget,$(BUILD)/placed.odb,place)
$(call forget,$(BUILD)/cts.odb,cts)
$(call forget,$(BUILD)/routed.odb,route)
$(call forget,$(BUILD)/routed_eco.odb,eco)
$(call forget,$(FINAL)/$(DESIGN).gds,finish)

SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
GLOBAL_PLACE_STAMP := $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_KEY)
CTS_STAMP := $(STAMPS)/cts-$(CTS_KEY)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_KEY)
ECO_STAMP := $(STAMPS)/eco-$(ECO_KEY)
FINISH_STAMP := $(STAMPS)/finish-$(FINISH_KEY)

.PHONY: all synth floorplan global-place place cts route eco finish ci ci-function ci-early \
	ci-model ci-phy ci-flow ci-grade ci-floorplan ci-floorplan-faults check-fault-turned check-fault-slvt check-fault-die \
	check-floorplan check-floorplan-fault check-gate-faults clock-report power-sources picture picture-final times clean

all: place

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global-place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP)

$(SYNTH_STAMP):
	@mkdir -p $(STAMPS) $(BUILD)/reports
	@rm -f $(STAMPS)/synth-*
	@$(RUN) synth $(LOGS) $(YOSYS) -c flow/synth.tcl
	@python3 scripts/unit_cells.py $(BUILD)/reports/synth_units.txt $(BUILD)/synth.v > $(BUILD)/reports/synth_units_summary.txt
	@touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	@rm -f $(STAMPS)/floorplan-*
	@$(RUN) floorplan $(LOGS) $(OPENROAD) flow/floorplan.tcl
	@touch $@

$(GLOBAL_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	@rm -f $(STAMPS)/global_place-*
	@$(RUN) global_place $(LOGS) $(OPENROAD) flow/place.tcl
	@$(RUN) check_shift $(LOGS) $(OPENROAD) flow/check_mode.tcl
	@touch $@

$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	@rm -f $(STAMPS)/place-*
	@$(RUN) place $(LOGS) $(OPENROAD) flow/detail_place.tcl
	@touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	@rm -f $(STAMPS)/cts-*
	@$(RUN) cts $(LOGS) $(OPENROAD) flow/cts.tcl
	@HOLD_CORNER=ff HOLD_INPUT=cts_setup.odb HOLD_OUTPUT=cts_hold_ff.odb $(RUN) hold_ff $(LOGS) $(OPENROAD) flow/hold.tcl
	@HOLD_CORNER=ss HOLD_INPUT=cts_hold_ff.odb HOLD_OUTPUT=cts.odb $(RUN) hold_ss $(LOGS) $(OPENROAD) flow/hold.tcl
	@touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	@rm -f $(STAMPS)/route-*
	@$(RUN) global_route $(LOGS) $(OPENROAD) flow/route.tcl
	@HOLD_CORNER=ff HOLD_INPUT=global_routed.odb HOLD_OUTPUT=global_routed_hold_ff.odb $(RUN) route_hold_ff $(LOGS) $(OPENROAD) flow/route_hold.tcl
	@HOLD_CORNER=ss HOLD_INPUT=global_routed_hold_ff.odb HOLD_OUTPUT=global_routed_hold.odb $(RUN) route_hold_ss $(LOGS) $(OPENROAD) flow/route_hold.tcl
	@$(RUN) route $(LOGS) $(OPENROAD) flow/detail_route.tcl
	@touch $@

# on the routed database: setup and design rules at SS, hold at FF, hold and
# design rules at SS, then threshold swaps for setup at SS; the clock figures
# follow each step, since any ECO can move the crossing skew
# a missed clock limit is reported and judged at sign-off, and the flow goes
# on to the layout
eco_step = ECO_STEP=$(1) ECO_CORNER=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) \
	$(RUN) eco_$(1)_$(2) $(LOGS) $(OPENROAD) flow/eco.tcl && \
	grep -E '^eco_$(1)_$(2)' $(LOGS)/eco_$(1)_$(2).log && \
	{ CLOCK_DB=$(BUILD)/$(4) $(RUN) clock_eco_$(1)_$(2) $(LOGS) $(OPENROAD) scripts/clock_report.tcl || \
	echo "clock limits missed after eco_$(1)_$(2)"; } && \
	sed -n '/^clock /,$$p' $(LOGS)/clock_eco_$(1)_$(2).log
# a grade's threshold swaps can speed up hold buffers on the paths they
# mend, so FF hold is timed once more after them; the step passes its input
# on when nothing misses
$(ECO_STAMP): | $(ROUTE_STAMP)
	@rm -f $(STAMPS)/eco-* $(BUILD)/routed_eco_untied.odb
	@$(call eco_step,setup,ss,routed.odb,routed_setup.odb)
	@$(call eco_step,hold,ff,routed_setup.odb,routed_hold_ff.odb)
	@$(call eco_step,hold,ss,routed_hold_ff.odb,routed_hold_ss.odb)
ifeq ($(GRADE),)
	@$(call eco_step,threshold,ss,routed_hold_ss.odb,routed_eco.odb)
else
	@$(call eco_step,threshold,ss,routed_hold_ss.odb,routed_threshold.odb)
	@cp $(LOGS)/eco_hold_ff.log $(LOGS)/eco_hold_ff_first.log
	@$(call eco_step,hold,ff,routed_threshold.odb,routed_eco.odb)
endif
	@touch $@

# the layout's LEF paths count from the DEF's folder, or the GDS loses its
# vias with only a warning
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the register files have no layout and stay empty cells in the GDS
# tie cells that drive a pin over its slew limit are moved to their loads
# first; the ECO's own database is kept as routed_eco_untied.odb, so the
# step always starts from it
# PHY hold at FF is first timed as sign-off does, and the buffers of the
# paths that miss are slowed (flow/hold_swap.tcl)
TIE_INPUT := routed_eco_held.odb
$(FINISH_STAMP): | $(ECO_STAMP)
	@rm -f $(STAMPS)/finish-*
	@test -f $(BUILD)/routed_eco_untied.odb || cp $(BUILD)/routed_eco.odb $(BUILD)/routed_eco_untied.odb
	@HOLD_INPUT=routed_eco_untied.odb HOLD_OUTPUT=$(TIE_INPUT) $(RUN) hold_swap $(LOGS) $(OPENROAD) flow/hold_swap.tcl
	@grep '^hold_swap' $(LOGS)/hold_swap.log
	@for corner in ss ff; do \
		TIE_STEP=find TIE_CORNER=$$corner TIE_INPUT=$(TIE_INPUT) $(RUN) tie_find_$$corner $(LOGS) $(OPENROAD) flow/tie_move.tcl || exit 1; \
		grep '^tie_find:' $(LOGS)/tie_find_$$corner.log; \
	done
	@TIE_STEP=move TIE_INPUT=$(TIE_INPUT) TIE_OUTPUT=routed_eco.odb \
		$(RUN) tie_move $(LOGS) $(OPENROAD) flow/tie_move.tcl
	@grep '^tie_move' $(LOGS)/tie_move.log
	@$(RUN) finish $(LOGS) $(OPENROAD) flow/finish.tcl
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL)
	@GDS_ALLOW_EMPTY='fakeregfile_.*' $(RUN) gds $(LOGS) klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(FINAL)/$(DESIGN).def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
		-rd out_file=$(FINAL)/$(DESIGN).gds -rd tech_file=$(FINAL)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py
	@touch $@

# feed points for the IR check, where the top's M8 straps cross the M7
# supply pins; the file is committed and written again when the outline moves
power-sources: floorplan
	@SOURCES_DB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/power_sources.tcl | tail -n 1

# skew and insertion delay for the run records; fails on a missed limit
# CLOCK_DB names the database, cts.odb by default
clock-report:
	@$(RUN) clock_report $(LOGS) $(OPENROAD) scripts/clock_report.tcl
	@sed -n '/^clock /,$$p' $(LOGS)/clock_report.log

# ci runs to global placement and its gate, then the floorplan checks, each
# on its own so that make -j runs them side by side
ci-flow: ci-floorplan ci-floorplan-faults check-gate-faults
	@$(MAKE) --no-print-directory times

ci-floorplan: global-place
	@CHECK_DB=$(BUILD)/global_place.odb $(RUN) check_floorplan $(LOGS) $(OPENROAD) scripts/check_floorplan.tcl

ci-floorplan-faults: global-place
	@$(MAKE) --no-print-directory check-floorplan-fault FAULT_STAGE= FAULT_SOURCE=$(BUILD)/global_place.odb

check-floorplan: place
	@CHECK_DB=$(BUILD)/placed.odb $(RUN) check_floorplan $(LOGS) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a copy with one macro turned away from its logic,
# on a copy with every cell in SLVT and on a die of 1.58:1
FAULT_STAGE ?= place
FAULT_SOURCE ?= $(BUILD)/placed.odb
check-floorplan-fault: check-fault-turned check-fault-slvt check-fault-die

check-fault-turned: $(FAULT_STAGE)
	@mkdir -p $(BUILD)/fault
	@FAULT_SOURCE=$(FAULT_SOURCE) FAULT_DB=$(BUILD)/fault/turned.odb \
		$(RUN) damage $(LOGS) $(OPENROAD) scripts/turn_macro.tcl
	@if CHECK_DB=$(BUILD)/fault/turned.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_fault.log 2>&1; then \
		echo "check_floorplan passed a turned macro"; exit 1; fi
	@grep -q "^FAIL orientation" $(LOGS)/check_floorplan_fault.log || \
		{ echo "check_floorplan failed, but not on the turned macro"; exit 1; }
	@echo "check_floorplan failed on the turned macro, as it should"

check-fault-slvt: $(FAULT_STAGE)
	@mkdir -p $(BUILD)/fault
	@FAULT_SOURCE=$(FAULT_SOURCE) FAULT_DB=$(BUILD)/fault/slvt.odb \
		$(RUN) damage_slvt $(LOGS) $(OPENROAD) scripts/slvt_copy.tcl
	@if CHECK_DB=$(BUILD)/fault/slvt.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_slvt.log 2>&1; then \
		echo "check_floorplan passed an all-SLVT copy"; exit 1; fi
	@grep -q "^FAIL slvt" $(LOGS)/check_floorplan_slvt.log || \
		{ echo "check_floorplan failed, but not on the SLVT share"; exit 1; }
	@echo "check_floorplan failed on the all-SLVT copy, as it should"

check-fault-die: $(FAULT_STAGE)
	@mkdir -p $(BUILD)/fault
	@FAULT_SOURCE=$(FAULT_SOURCE) FAULT_DB=$(BUILD)/fault/die.odb \
		$(RUN) damage_die $(LOGS) $(OPENROAD) scripts/die_copy.tcl
	@if CHECK_DB=$(BUILD)/fault/die.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_die.log 2>&1; then \
		echo "check_floorplan passed a die of the wrong ratio"; exit 1; fi
	@grep -q "^FAIL outline" $(LOGS)/check_floorplan_die.log || \
		{ echo "check_floorplan failed, but not on the die ratio"; exit 1; }
	@echo "check_floorplan failed on the die of the wrong ratio, as it should"

# the gate of global placement must catch each of four damages
check-gate-faults: global-place
	@$(RUN) gate_faults $(LOGS) $(OPENROAD) scripts/gate_faults.tcl

PYTHON_EXE ?= python3
picture: place
	@$(RUN) layout_dump $(LOGS) $(OPENROAD) scripts/layout_dump.tcl
	@$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout_shapes.txt runs/placed.png > $(BUILD)/reports/picture_legend.txt
	@echo "runs/placed.png, $$(du -k runs/placed.png | cut -f1) kB"

PICTURE_FINAL := runs/layout$(if $(GRADE),_$(GRADE)).png
picture-final: finish
	@PICTURE_DB=$(FINAL)/$(DESIGN).odb $(RUN) layout_dump $(LOGS) $(OPENROAD) scripts/layout_dump.tcl
	@$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout_shapes.txt $(PICTURE_FINAL) > $(BUILD)/reports/picture_legend.txt
	@echo "$(PICTURE_FINAL), $$(du -k $(PICTURE_FINAL) | cut -f1) kB"

times:
	@for stage in synth floorplan global_place check_shift place cts hold_ff hold_ss global_route route_hold_ff route_hold_ss route \
		eco_setup_ss eco_hold_ff_first eco_hold_ff eco_hold_ss eco_threshold_ss hold_swap tie_find_ss tie_find_ff tie_move finish gds clock_report check_floorplan gate_faults; do \
		test -f $(LOGS)/$$stage.seconds && echo "$$stage $$(cat $(LOGS)/$$stage.seconds) s"; \
	done; true

clean:
	rm -rf $(STAMPS) $(LOGS) $(BUILD)/reports $(BUILD)/fault $(BUILD)/*.odb $(BUILD)/synth.v $(FINAL)

include tests/netsim.mk
include flow/views.mk

# the whole sign-off: the block from a clean checkout to GDS, then the
# command beside the project's own checks, which only read the layout; every
# part runs, and the target fails if any part failed
SIGNOFF_OUT := build/signoff/$(PRODUCT)
SIGNOFF_CONFIG := signoff/$(PRODUCT).toml
SIGNOFF_THREADS ?= 7
SIGNOFF_PARTS := signoff-run signoff-netsim signoff-clocks signoff-parasitics signoff-floorplan signoff-phy signoff-views $(if $(GRADE),,bench-release-1.1 bench-release-1.1.1)
.PHONY: signoff signoff-1200 grade-json signoff-abstract $(SIGNOFF_PARTS)
GRADE_PARTS := $(if $(GRADE),signoff-abstract)
signoff: finish $(if $(GRADE),grade-json)
	@rm -f $(BUILD)/signoff_run.rc
	@( $(MAKE) --no-print-directory signoff-run > $(BUILD)/signoff_run.log 2>&1; echo $$? > $(BUILD)/signoff_run.rc ) & \
	failed=""; for part in $(filter-out signoff-run,$(SIGNOFF_PARTS)) $(GRADE_PARTS); do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	wait; cat $(BUILD)/signoff_run.log; \
	[ "$$(cat $(BUILD)/signoff_run.rc 2>/dev/null)" = 0 ] || failed="$$failed signoff-run"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part of $(PRODUCT) passed"

# the 1.2 GHz speed grade
signoff-1200:
	@$(MAKE) --no-print-directory GRADE=1200 signoff

# the grade's design JSON puts clk_core at the grade's period, which the
# bench and gate-level runs then use
grade-json:
	@test -n "$(GRADE)" || { echo "grade-json: GRADE is not set"; exit 1; }
	@mkdir -p $(BUILD)
	@python3 scripts/grade_json.py $(BUILD)/design.json \
		$$(python3 scripts/clock_period.py signoff/$(PRODUCT).limits.toml clk_core) $(SDC_FUNC) flow/grade_$(GRADE).tcl

# SIGNOFF_ARGS=--record writes runs/signoff.csv from this run
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-netsim:
	@$(MAKE) --no-print-directory netsim NETSIM_NETLIST=$(FINAL)/final.v NETSIM_CHAINS=$(BUILD)/scan_chains.txt \
		$(if $(GRADE),NETSIM_WORK=$(BUILD)/netsim)

signoff-clocks:
	@CLOCK_DB=$(FINAL)/$(DESIGN).odb $(MAKE) --no-print-directory clock-report

# the clock report must stop on a copy whose nets bear their drivers' names
signoff-parasitics:
	@mkdir -p $(BUILD)/fault
	@FAULT_SOURCE=$(FINAL)/$(DESIGN).odb FAULT_DB=$(BUILD)/fault/unrenamed.odb \
		$(RUN) damage_names $(LOGS) $(OPENROAD) scripts/unrenamed_copy.tcl
	@if CLOCK_DB=$(BUILD)/fault/unrenamed.odb $(OPENROAD) scripts/clock_report.tcl \
		> $(LOGS)/clock_report_unrenamed.log 2>&1; then \
		echo "clock_report passed a database with instance-named nets"; exit 1; fi
	@grep -q "WARNING STA-1652" $(LOGS)/clock_report_unrenamed.log || \
		{ echo "clock_report failed, but not on lost parasitics"; exit 1; }
	@echo "clock_report failed on the instance-named nets, as it should"

signoff-floorplan:
	@CHECK_DB=$(FINAL)/$(DESIGN).odb $(RUN) check_final $(LOGS) $(OPENROAD) scripts/check_floorplan.tcl
	@cat $(LOGS)/check_final.log | grep -E "^(PASS|FAIL|INFO) "

# the release's abstract is committed, so that a grade is held to its
# outline and pins without building the release
RELEASE_ABSTRACT := handoff/$(DESIGN).lef
signoff-views:
	@$(MAKE) --no-print-directory views
	@test -n "$(GRADE)" || cmp $(RELEASE_ABSTRACT) $(VIEWS)/$(DESIGN).lef || \
		{ echo "views: the abstract differs from $(RELEASE_ABSTRACT)"; exit 1; }

# a grade's abstract must keep the release's outline and every pin shape,
# and the comparison must fail on a copy with one pin moved
signoff-abstract:
	@mkdir -p $(BUILD)/fault
	python3 scripts/compare_abstract.py $(RELEASE_ABSTRACT) $(VIEWS)/$(DESIGN).lef
	@python3 scripts/move_pin.py $(VIEWS)/$(DESIGN).lef $(BUILD)/fault/moved_pin.lef
	@if python3 scripts/compare_abstract.py $(RELEASE_ABSTRACT) $(BUILD)/fault/moved_pin.lef \
		> $(LOGS)/compare_abstract_fault.log 2>&1; then \
		echo "compare_abstract passed a moved pin"; exit 1; fi
	@grep "^FAIL" $(LOGS)/compare_abstract_fault.log | head -n 3
	@echo "compare_abstract failed on the moved pin, as it should"

signoff-phy:
	PHY_DB=$(FINAL)/$(DESIGN).odb PHY_SDC=$(SDC_FUNC) $(OPENROAD) scripts/phy_port_transition.tcl

# the bench on an earlier release's RTL: that RTL has no por_n, so its top is
# renamed and tb/release_wrapper.sv puts a str_channel with por_n around it
# $(1) commit, $(2) folder, $(3) runs that must fail
define old_bench
	@rm -rf $(2); mkdir -p $(2)
	@git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(2)
	@for file in $$(git ls-tree --name-only $(1) rtl/); do git show $(1):$$file > $(2)/$$file; done
	@sed -i 's/^module str_channel #(/module str_channel_release #(/' $(2)/rtl/str_channel.sv
	@cd $(2) && TB_BUILD=$(abspath $(2))/tb \
		TB_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/release_wrapper.sv" \
		tb/run.sh $(3) > $(abspath $(2))/bench.log 2>&1 || true
	@cat $(2)/bench.log
	@for test in $(3); do \
		grep -q "^$$test *FAIL" $(2)/bench.log || { echo "the RTL of $(1) passed $$test"; exit 1; }; \
	done
endef

# release 1.1 must fail in each of the three runs that hold the relock and
# lag cases
RELEASE_1_1 := 1f18948
BENCH_RELEASE := build/bench_release_1.1
.PHONY: bench-release-1.1
bench-release-1.1:
	$(call old_bench,$(RELEASE_1_1),$(BENCH_RELEASE),half_reset reacquire cadence)
	@echo "the bench failed on release 1.1 in half_reset, reacquire and cadence, as it should"

# release 1.1.1 must fail in block_reset, which holds the block resets with
# whole windows in the FFT
RELEASE_1_1_1 := 55f9251
BENCH_RELEASE_1_1_1 := build/bench_release_1.1.1
.PHONY: bench-release-1.1.1
bench-release-1.1.1:
	$(call old_bench,$(RELEASE_1_1_1),$(BENCH_RELEASE_1_1_1),block_reset)
	@echo "the bench failed on release 1.1.1 in block_reset, as it should"

# continuous integration

ci: ci-function ci-model ci-flow ci-early ci-phy ci-grade
	@echo "ci passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(BUILD)/global_place.odb --out build/signoff/ci-early

# the grade's own synthesis, then its lock and constraints held to its
# limits on that netlist; it runs beside the release's flow
ci-grade:
	@$(MAKE) --no-print-directory GRADE=1200 synth grade-json
	signoff run signoff/$(DESIGN)_1200.toml -j $(SIGNOFF_THREADS) --early build/$(DESIGN)_1200/synth.v \
		--out build/signoff/ci-grade-early

# the model check must pass, and fail on a perturbed case
ci-model:
	@mkdir -p $(BUILD) $(LOGS)
	python3 tests/model_check.py
	@if python3 tests/model_check.py --perturb eq > $(BUILD)/model_fault.log 2>&1; then \
		echo "model check passed a perturbed case"; exit 1; fi
	@echo "model check failed on the perturbed case, as it should"

# the PHY ports must carry the stated edges with no driver, and both a driver
# put back and a slower hold edge must fail
ci-phy: global-place
	PHY_DB=$(BUILD)/global_place.odb PHY_SDC=$(SDC_FUNC) $(OPENROAD) scripts/phy_port_transition.tcl
	@if PHY_DB=$(BUILD)/global_place.odb PHY_SDC=$(SDC_FUNC) PHY_DRIVER=INVxp33_ASAP7_75t_R \
		$(OPENROAD) scripts/phy_port_transition.tcl > $(LOGS)/phy_fault.log 2>&1; then \
		echo "phy transition check passed a driving cell"; exit 1; fi
	@echo "phy transition check failed on a driving cell, as it should"
	@if PHY_DB=$(BUILD)/global_place.odb PHY_SDC=$(SDC_FUNC) PHY_TRANSITION="-min 60" \
		$(OPENROAD) scripts/phy_port_transition.tcl > $(LOGS)/phy_edge_fault.log 2>&1; then \
		echo "phy transition check passed a slower hold edge"; exit 1; fi
	@echo "phy transition check failed on a slower hold edge, as it should"
