# functional ECO for two LOOP_RESTART writes within one symbol
# The release's files stay as they are. The patch holds the changed RTL,
# model, testbench and documents, and is applied to a copy of the tracked
# files under build/eco. The layout ECO starts from the release's final
# database.
ECO_PATCH := eco/loop_restart.patch
ECO_COPY := build/eco/src
ECO_RELEASE_COPY := build/eco/release_rtl
ECO_BUILD := build/eco/$(DESIGN)
ECO_FINAL := $(ECO_BUILD)/final
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/synth.v
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco
ECO_VIEWS := $(ECO_BUILD)/views
RELEASE_VIEWS := $(BUILD)/views

# the copy follows every tracked file and the patch, and is quickly made
# again; its synthesis follows only the release's RTL and the patch's RTL
# hunks, so that a change to the bench or the documents starts no new layout
ECO_COPY_KEY := $(call key,$(shell git ls-files -s | sha256sum),$(ECO_PATCH))
ECO_RTL_PATCH := $(shell awk '/^diff --git/ { keep = ($$3 ~ /^a\/rtl\//) } keep' $(ECO_PATCH) | sha256sum)
ECO_SYNTH_KEY := $(call key,$(SYNTH_KEY) $(ECO_RTL_PATCH),flow/setup.tcl flow/synth.tcl $(RTL_FILES))
ECO_LOGIC_KEY := $(call key,$(FINISH_KEY) $(ECO_SYNTH_KEY),$(SETUP) $(SDC_FLOW) eco/cones.py eco/loop_restart.tcl \
	eco/eco_lib.tcl flow/scan_lib.tcl flow/nets.tcl)
ECO_REPAIR_FILES := $(SETUP) $(SDC_FLOW) eco/repair.tcl eco/eco_lib.tcl flow/nets.tcl
ECO_HOLD_FF_KEY := $(call key,$(ECO_LOGIC_KEY),$(ECO_REPAIR_FILES))
ECO_HOLD_SS_KEY := $(call key,$(ECO_HOLD_FF_KEY),$(ECO_REPAIR_FILES))
ECO_SETUP_SS_KEY := $(call key,$(ECO_HOLD_SS_KEY),$(ECO_REPAIR_FILES))
ECO_REPAIR_KEY := $(call key,$(ECO_SETUP_SS_KEY),$(ECO_REPAIR_FILES))
ECO_FINISH_KEY := $(call key,$(ECO_REPAIR_KEY),$(SETUP) $(SDC_FLOW) eco/finish.tcl flow/nets.tcl)

$(call forget,build/eco/design.json,eco_copy)
$(call forget,$(ECO_SYNTH),eco_synth)
$(call forget,$(ECO_BUILD)/eco_logic.odb,eco_logic)
$(call forget,$(ECO_BUILD)/eco_hold_ff.odb,eco_hold_ff)
$(call forget,$(ECO_BUILD)/eco_hold_ss.odb,eco_hold_ss)
$(call forget,$(ECO_BUILD)/eco_setup_ss.odb,eco_setup_ss)
$(call forget,$(ECO_BUILD)/eco_routed.odb,eco_repair)
$(call forget,$(ECO_FINAL)/$(DESIGN).gds,eco_finish)

ECO_COPY_STAMP := $(ECO_STAMPS)/eco_copy-$(ECO_COPY_KEY)
ECO_SYNTH_STAMP := $(ECO_STAMPS)/eco_synth-$(ECO_SYNTH_KEY)
ECO_LOGIC_STAMP := $(ECO_STAMPS)/eco_logic-$(ECO_LOGIC_KEY)
ECO_HOLD_FF_STAMP := $(ECO_STAMPS)/eco_hold_ff-$(ECO_HOLD_FF_KEY)
ECO_HOLD_SS_STAMP := $(ECO_STAMPS)/eco_hold_ss-$(ECO_HOLD_SS_KEY)
ECO_SETUP_SS_STAMP := $(ECO_STAMPS)/eco_setup_ss-$(ECO_SETUP_SS_KEY)
ECO_REPAIR_STAMP := $(ECO_STAMPS)/eco_repair-$(ECO_REPAIR_KEY)
ECO_FINISH_STAMP := $(ECO_STAMPS)/eco_finish-$(ECO_FINISH_KEY)

.PHONY: eco-copy eco-bench eco-bench-release eco-synth eco-logic eco-repair eco-finish eco-times eco-trace
eco-copy: $(ECO_COPY_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)
eco-logic: $(ECO_LOGIC_STAMP)
eco-repair: $(ECO_REPAIR_STAMP)
eco-finish: $(ECO_FINISH_STAMP)

$(ECO_COPY_STAMP):
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY) $(ECO_STAMPS)
	@git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_COPY)
	@patch -s -p1 -d $(ECO_COPY) < $(ECO_PATCH)
	@python3 eco/design_json.py $(ECO_COPY) build/eco/design.json
	@rm -f $(ECO_STAMPS)/eco_copy-*
	@echo "eco: $(ECO_PATCH) applied to $(ECO_COPY)"
	@touch $@

# the patched RTL through the release's own synthesis script, in the copy
$(ECO_SYNTH_STAMP): | $(ECO_COPY_STAMP)
	@rm -f $(ECO_STAMPS)/eco_synth-*
	@mkdir -p $(ECO_SYNTH_DIR)
	@cd $(ECO_COPY) && RTL_FILES="$$(python3 scripts/design_files.py files)" \
		RTL_INCLUDE="$$(python3 scripts/design_files.py inc)" BUILD_DIR=$(abspath $(ECO_SYNTH_DIR)) \
		THREADS=$(THREADS) scripts/run_stage.sh eco_synth $(abspath $(ECO_LOGS)) $(YOSYS) -c flow/synth.tcl
	@touch $@

# the changed cones go into the release's final database, the new cells are
# placed with every other cell fixed, and only the touched nets are routed
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
ECO_LIBERTY := $(foreach group,AO_%_TT_nldm_211120.lib.gz OA_%_TT_nldm_211120.lib.gz \
	SIMPLE_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz SEQ_%_TT_nldm_220123.lib, \
	$(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
ECO_ENV = BUILD_DIR=$(abspath $(ECO_BUILD)) THREADS=$(THREADS)

$(ECO_LOGIC_STAMP): | $(FINISH_STAMP) $(ECO_SYNTH_STAMP)
	@rm -f $(ECO_STAMPS)/eco_logic-*
	@mkdir -p $(ECO_LOGS)
	@python3 eco/cones.py --old $(BUILD)/synth.v --new $(ECO_SYNTH) --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
		--plan $(ECO_BUILD)/cones.txt | tee $(ECO_LOGS)/cones.log
	@$(ECO_ENV) ECO_INPUT=$(abspath $(FINAL)/$(DESIGN).odb) ECO_OUTPUT=eco_logic.odb \
		ECO_PLAN=$(abspath $(ECO_BUILD)/cones.txt) ECO_CHAINS_INPUT=$(abspath $(BUILD)/scan_chains.txt) \
		$(RUN) eco_logic $(ECO_LOGS) $(OPENROAD) eco/loop_restart.tcl
	@grep -E '^(eco|eco_logic)[: ]' $(ECO_LOGS)/eco_logic.log | cut -c1-400
	@touch $@

# hold at FF, hold at SS, setup and design rules at SS, and hold at FF once
# more, since hold repair sizes its buffers before the new wires exist and
# one FF endpoint was left 0.6 ps short after routing; a step with nothing to
# repair passes its input on
eco_repair_step = $(ECO_ENV) ECO_STEP=$(1) ECO_CORNER=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) \
	$(RUN) eco_$(1)_$(2)$(5) $(ECO_LOGS) $(OPENROAD) eco/repair.tcl && \
	grep -E '^eco_$(1)_$(2)' $(ECO_LOGS)/eco_$(1)_$(2)$(5).log | cut -c1-400

# each step keeps its own stamp, so that a stopped run starts again from the
# last step that ended
$(ECO_HOLD_FF_STAMP): | $(ECO_LOGIC_STAMP)
	@rm -f $(ECO_STAMPS)/eco_hold_ff-*
	@$(call eco_repair_step,hold,ff,eco_logic.odb,eco_hold_ff.odb)
	@cp $(ECO_BUILD)/reports/eco_hold_ff_timing.txt $(ECO_BUILD)/reports/eco_hold_ff_first_timing.txt
	@touch $@

$(ECO_HOLD_SS_STAMP): | $(ECO_HOLD_FF_STAMP)
	@rm -f $(ECO_STAMPS)/eco_hold_ss-*
	@$(call eco_repair_step,hold,ss,eco_hold_ff.odb,eco_hold_ss.odb)
	@touch $@

$(ECO_SETUP_SS_STAMP): | $(ECO_HOLD_SS_STAMP)
	@rm -f $(ECO_STAMPS)/eco_setup_ss-*
	@$(call eco_repair_step,setup,ss,eco_hold_ss.odb,eco_setup_ss.odb)
	@touch $@

$(ECO_REPAIR_STAMP): | $(ECO_SETUP_SS_STAMP)
	@rm -f $(ECO_STAMPS)/eco_repair-*
	@$(call eco_repair_step,hold,ff,eco_setup_ss.odb,eco_routed.odb,_last)
	@touch $@

$(ECO_FINISH_STAMP): | $(ECO_REPAIR_STAMP)
	@rm -f $(ECO_STAMPS)/eco_finish-*
	@$(ECO_ENV) ECO_INPUT=eco_routed.odb $(RUN) eco_finish $(ECO_LOGS) $(OPENROAD) eco/finish.tcl
	@grep -E '^eco fill' $(ECO_LOGS)/eco_finish.log | cut -c1-400
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_FINAL)
	@GDS_ALLOW_EMPTY='fakeregfile_.*' $(RUN) eco_gds $(ECO_LOGS) klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(ECO_FINAL)/$(DESIGN).def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
		-rd out_file=$(ECO_FINAL)/$(DESIGN).gds -rd tech_file=$(ECO_FINAL)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py
	@touch $@

eco-times:
	@for stage in eco_synth eco_logic eco_hold_ff eco_hold_ss eco_setup_ss eco_hold_ff_last eco_finish eco_gds; do \
		test -f $(ECO_LOGS)/$$stage.seconds && echo "$$stage $$(cat $(ECO_LOGS)/$$stage.seconds) s"; \
	done; true

# one path traced through the release's layout and the ECO's, each with its
# own extraction at SS, to find what moved its delay
ECO_TRACE_FROM ?= u_fft_rx.tone_data\[39\]/CLK
ECO_TRACE_TO ?= u_config_regs.queue_entry\[0\]\[1\]/D
ECO_TRACE_NAME ?= setup
eco-trace:
	@mkdir -p $(ECO_BUILD)/reports
	@for side in release eco; do \
		if [ $$side = release ]; then final=$(FINAL); else final=$(ECO_FINAL); fi; \
		TRACE_DB=$$final/$(DESIGN).odb TRACE_SPEF=$$final/$(DESIGN).spef TRACE_FROM='$(ECO_TRACE_FROM)' \
			TRACE_TO='$(ECO_TRACE_TO)' $(RUN) trace_$(ECO_TRACE_NAME)_$$side $(ECO_LOGS) $(OPENROAD) eco/trace_path.tcl || exit 1; \
		sed -n '/^Startpoint/,$$p' $(ECO_LOGS)/trace_$(ECO_TRACE_NAME)_$$side.log \
			> $(ECO_BUILD)/reports/trace_$(ECO_TRACE_NAME)_$$side.txt; \
	done
	@diff $(ECO_BUILD)/reports/trace_$(ECO_TRACE_NAME)_release.txt $(ECO_BUILD)/reports/trace_$(ECO_TRACE_NAME)_eco.txt || true

# the model check and the bench on the patched copy
eco-bench: eco-copy
	cd $(ECO_COPY) && python3 tests/model_check.py
	cd $(ECO_COPY) && signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --only design,bench \
		--out $(abspath build/signoff/eco-bench)

# the patched bench on the released RTL must fail in double_restart
eco-bench-release: eco-copy
	@rm -rf $(ECO_RELEASE_COPY)
	@cp -r $(ECO_COPY) $(ECO_RELEASE_COPY)
	@rm -rf $(ECO_RELEASE_COPY)/build
	@cp rtl/*.sv $(ECO_RELEASE_COPY)/rtl/
	@if cd $(ECO_RELEASE_COPY) && signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --only design,bench \
		--out $(abspath build/signoff/eco-bench-release) > $(abspath build/eco/bench_release.log) 2>&1; then \
		echo "the patched bench passed on the released RTL"; exit 1; fi
	@grep -q "fail run/test=double_restart" build/eco/bench_release.log || \
		{ echo "the released RTL failed, but not in double_restart"; exit 1; }
	@grep "fail run/test=double_restart" build/eco/bench_release.log
	@echo "the patched bench failed on the released RTL in double_restart, as it should"

# sign-off of the ECO: the command on its own configuration, then the
# project's checks on the ECO layout
# The command's run goes beside the project's checks, which only read the
# layout, so that the ECO's part takes about as long as the run itself.
ECO_SIGNOFF_PARTS := eco-bench-release eco-signoff-netsim eco-signoff-clocks eco-signoff-parasitics \
	eco-signoff-floorplan eco-signoff-phy eco-signoff-views
.PHONY: eco-signoff eco-signoff-run $(ECO_SIGNOFF_PARTS)
eco-signoff: eco-finish
	@mkdir -p build/eco; rm -f build/eco/signoff_run.rc
	@( $(MAKE) --no-print-directory eco-signoff-run > build/eco/signoff_run.log 2>&1; echo $$? > build/eco/signoff_run.rc ) & \
	failed=""; for part in $(ECO_SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	wait; cat build/eco/signoff_run.log; \
	[ "$$(cat build/eco/signoff_run.rc 2>/dev/null)" = 0 ] || failed="$$failed eco-signoff-run"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: every part passed"

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)

eco-signoff-netsim:
	@$(MAKE) --no-print-directory netsim NETSIM_NETLIST=$(ECO_FINAL)/final.v NETSIM_CHAINS=$(ECO_BUILD)/scan_chains.txt \
		NETSIM_WORK=build/eco/netsim

eco-signoff-clocks:
	@CLOCK_DB=$(ECO_FINAL)/$(DESIGN).odb $(RUN) clock_report $(ECO_LOGS) $(OPENROAD) scripts/clock_report.tcl
	@sed -n '/^clock /,$$p' $(ECO_LOGS)/clock_report.log

eco-signoff-parasitics:
	@mkdir -p $(ECO_BUILD)/fault
	@FAULT_SOURCE=$(ECO_FINAL)/$(DESIGN).odb FAULT_DB=$(ECO_BUILD)/fault/unrenamed.odb \
		$(RUN) damage_names $(ECO_LOGS) $(OPENROAD) scripts/unrenamed_copy.tcl
	@if CLOCK_DB=$(ECO_BUILD)/fault/unrenamed.odb $(OPENROAD) scripts/clock_report.tcl \
		> $(ECO_LOGS)/clock_report_unrenamed.log 2>&1; then \
		echo "clock_report passed a database with instance-named nets"; exit 1; fi
	@grep -q "WARNING STA-1652" $(ECO_LOGS)/clock_report_unrenamed.log || \
		{ echo "clock_report failed, but not on lost parasitics"; exit 1; }
	@echo "clock_report failed on the instance-named nets, as it should"

eco-signoff-floorplan:
	@CHECK_DB=$(ECO_FINAL)/$(DESIGN).odb \
		$(RUN) check_final $(ECO_LOGS) $(OPENROAD) scripts/check_floorplan.tcl
	@cat $(ECO_LOGS)/check_final.log | grep -E "^(PASS|FAIL) "

eco-signoff-phy:
	PHY_DB=$(ECO_FINAL)/$(DESIGN).odb PHY_SDC=$(SDC_FUNC) $(OPENROAD) scripts/phy_port_transition.tcl

# the abstract must be the release's, so the top places the block unchanged;
# the Liberty views are written again and compared with the release's
eco-signoff-views:
	@$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) VIEW_TRIAL=0 VIEW_FINAL=1
	@cmp $(RELEASE_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef || \
		{ echo "eco: the abstract differs from the release's"; exit 1; }
	@echo "eco: the abstract is the release's"
	@python3 eco/lib_diff.py $(RELEASE_VIEWS) $(ECO_VIEWS) | tee $(ECO_VIEWS)/reports/liberty_differences.txt
