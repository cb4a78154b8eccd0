# functional ECO for two LOOP_RESTART writes within one symbol
# The release's files stay as they are. The patch holds the changed RTL,
# model, testbench and documents, and is applied to a copy of the tracked
# files under build/eco.
ECO_PATCH := eco/loop_restart.patch
ECO_COPY := build/eco/src
ECO_RELEASE_COPY := build/eco/release_rtl

.PHONY: eco-copy eco-bench eco-bench-release
eco-copy:
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	@git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_COPY)
	@patch -s -p1 -d $(ECO_COPY) < $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) applied to $(ECO_COPY)"

# the model check and the bench on the patched copy
eco-bench: eco-copy
	cd $(ECO_COPY) && python3 tests/model_check.py
	cd $(ECO_COPY) && signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --only design,bench \
		--out $(abspath build/signoff/eco-bench)

# the patched bench on the released RTL must fail in double_restart
eco-bench-release: eco-copy
	@rm -rf $(ECO_RELEASE_COPY)
	@cp -r $(ECO_COPY) $(ECO_RELEASE_COPY)
	@cp rtl/*.sv $(ECO_RELEASE_COPY)/rtl/
	@if cd $(ECO_RELEASE_COPY) && signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --only design,bench \
		--out $(abspath build/signoff/eco-bench-release) > $(abspath build/eco/bench_release.log) 2>&1; then \
		echo "the patched bench passed on the released RTL"; exit 1; fi
	@grep -q "fail run/test=double_restart" build/eco/bench_release.log || \
		{ echo "the released RTL failed, but not in double_restart"; exit 1; }
	@grep "fail run/test=double_restart" build/eco/bench_release.log
	@echo "the patched bench failed on the released RTL in double_restart, as it should"
