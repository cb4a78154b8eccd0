# hand-off views of the finished block, written into VIEWS
# VIEW_DB, VIEW_GDS and VIEW_SPEF name other inputs for a trial on an earlier
# database: VIEW_GDS=none leaves the GDS out, VIEW_SPEF=FILE is read at both
# corners in place of extraction, and VIEW_SPEF=estimate uses placement
# parasitics before routing. A trial tolerates nets that the SPEF leaves
# unannotated, and VIEW_TRIAL=1 makes a run on the final database a trial.
VIEWS ?= $(BUILD)/views
VIEW_DB ?= $(FINAL)/$(DESIGN).odb
VIEW_GDS ?= $(FINAL)/$(DESIGN).gds
VIEW_SPEF ?=
VIEW_THREADS ?= 2
VIEW_LOGS = $(VIEWS)/logs
VIEW_FINAL = $(if $(filter $(FINAL)/$(DESIGN).odb,$(VIEW_DB)),1,0)
VIEW_TRIAL ?= $(if $(filter 1,$(VIEW_FINAL)),0,1)
VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEWS) VIEW_TRIAL=$(VIEW_TRIAL) THREADS=$(VIEW_THREADS)
view_parasitics = $(if $(VIEW_SPEF),$(VIEW_SPEF),$(VIEWS)/$(DESIGN).$(1).spef)
STA ?= sta -no_init -exit

# the target builds nothing upstream: it reads what the flow left
.PHONY: views
views:
	@test -n "$(VIEWS)" || { echo "views: VIEWS is empty"; exit 1; }
	@test -f $(VIEW_DB) || { echo "views: $(VIEW_DB) is missing; run 'make finish' first or name a database in VIEW_DB"; exit 1; }
	@test "$(VIEW_GDS)" = none || test -f $(VIEW_GDS) || \
		{ echo "views: $(VIEW_GDS) is missing; set VIEW_GDS=none to leave it out of a trial"; exit 1; }
	@test -z "$(VIEW_SPEF)" || test "$(VIEW_SPEF)" = estimate || test -f $(VIEW_SPEF) || \
		{ echo "views: $(VIEW_SPEF) is missing"; exit 1; }
	@rm -rf $(VIEWS)/work $(VIEWS)/reports $(VIEW_LOGS)
	@rm -f $(VIEWS)/$(DESIGN).*
	@mkdir -p $(VIEWS)/work $(VIEWS)/reports $(VIEW_LOGS)
	@date +%s > $(VIEWS)/work/start
	@test $(VIEW_TRIAL) = 0 || echo "views: trial on $(VIEW_DB), not for hand-off"

	@$(VIEW_ENV) $(RUN) view_netlists $(VIEW_LOGS) $(OPENROAD) flow/handoff.tcl
	@if [ $(VIEW_FINAL) = 1 ] && ! cmp -s $(VIEWS)/$(DESIGN).v $(FINAL)/final.v; then \
		echo "views: the netlist differs from $(FINAL)/final.v"; exit 1; fi
	@test "$(VIEW_GDS)" = none || cp $(VIEW_GDS) $(VIEWS)/$(DESIGN).gds

	@if [ -z "$(VIEW_SPEF)" ]; then for corner in ss ff; do \
		VIEW_CORNER=$$corner $(VIEW_ENV) $(RUN) view_extract_$$corner $(VIEW_LOGS) $(OPENROAD) flow/extract.tcl || exit 1; \
	done; fi

	@for mode in func shift; do for corner in ss ff; do \
		VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_PARASITICS=$(call view_parasitics,$$corner) $(VIEW_ENV) \
			$(RUN) view_sdc_$${mode}_$$corner $(VIEW_LOGS) $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
		VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_PARASITICS=$(call view_parasitics,$$corner) $(VIEW_ENV) \
			$(RUN) view_sdc_check_$${mode}_$$corner $(VIEW_LOGS) $(OPENROAD) flow/check_sdc.tcl || exit 1; \
	done; done

	@for corner in ss ff; do \
		VIEW_CORNER=$$corner VIEW_PARASITICS=$(call view_parasitics,$$corner) $(VIEW_ENV) \
			$(RUN) view_model_$$corner $(VIEW_LOGS) $(OPENROAD) flow/timing_model.tcl || exit 1; \
		VIEW_CORNER=$$corner VIEW_PARASITICS=$(call view_parasitics,$$corner) $(VIEW_ENV) \
			$(RUN) view_model_check_$$corner $(VIEW_LOGS) $(STA) flow/check_model.tcl || exit 1; \
		cat $(VIEWS)/reports/model.$$corner.txt; \
	done
	@python3 scripts/move_arc.py $(VIEWS)/$(DESIGN).func.ss.late.lib $(VIEWS)/work/moved.ss.late.lib
	@if VIEW_CORNER=ss VIEW_MODEL_LATE=$(VIEWS)/work/moved.ss.late.lib VIEW_PARASITICS=$(call view_parasitics,ss) \
		$(VIEW_ENV) $(STA) flow/check_model.tcl > $(VIEW_LOGS)/view_model_fault.log 2>&1; then \
		echo "check_model passed a model with a moved arc"; exit 1; fi
	@grep -q "no arc in the model" $(VIEW_LOGS)/view_model_fault.log || \
		{ echo "check_model failed, but not on the moved arc"; exit 1; }
	@echo "check_model failed on the model with a moved arc, as it should"

	@$(VIEW_ENV) $(RUN) view_abstract $(VIEW_LOGS) $(OPENROAD) flow/abstract.tcl
	@VIEW_LEF=$(VIEWS)/$(DESIGN).lef $(VIEW_ENV) $(RUN) view_abstract_check $(VIEW_LOGS) $(OPENROAD) flow/check_abstract.tcl
	@if VIEW_LEF=$(VIEWS)/work/cover.lef $(VIEW_ENV) $(OPENROAD) flow/check_abstract.tcl \
		> $(VIEW_LOGS)/view_abstract_fault.log 2>&1; then \
		echo "check_abstract passed the uncut cover"; exit 1; fi
	@grep -q "^FAIL spine" $(VIEW_LOGS)/view_abstract_fault.log || \
		{ echo "check_abstract failed, but not on the spine openings"; exit 1; }
	@echo "check_abstract failed on the uncut cover, as it should"

# the clock report fails on a missed limit, which is recorded here and
# judged by sign-off; any other failure stops the target
	@ln -sf $(abspath $(VIEW_DB)) $(VIEWS)/work/$(DESIGN).odb
	@for corner in ss ff; do \
		CLOCK_DB=$(VIEWS)/work/$(DESIGN).odb CLOCK_CORNER=$$corner THREADS=$(VIEW_THREADS) \
			$(RUN) view_clocks_$$corner $(VIEW_LOGS) $(OPENROAD) scripts/clock_report.tcl || \
			grep -q "clock limits missed" $(VIEW_LOGS)/view_clocks_$$corner.log || exit 1; \
		sed -n '/^clock /,$$p' $(VIEW_LOGS)/view_clocks_$$corner.log > $(VIEWS)/reports/clock_skew.$$corner.txt; \
		grep -q "^clk_core " $(VIEWS)/reports/clock_skew.$$corner.txt || \
			{ echo "views: no skew table in view_clocks_$$corner.log"; exit 1; }; \
	done

	@ls -l $(VIEWS) | grep " $(DESIGN)\." | awk '{printf "%-28s %10d bytes\n", $$NF, $$5}'
	@echo "views: written in $$(( $$(date +%s) - $$(cat $(VIEWS)/work/start) )) s"
