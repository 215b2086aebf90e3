# a testbench of the project's own in four states, passing on its last line: $(1) files, $(2) folder, $(3) top
define run_bench
	@mkdir -p $(2)
	@printf '%s\n' $(1) > $(2)/files.f
	@$(SIM_TOOL) sim -f $(2)/files.f --top $(3) --seed 1 > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; exit 1; }
	@grep -E "^CHECK .*done" $(2)/run.log | tail -3
	@tail -1 $(2)/run.log | grep -q "^BENCH PASS" || { tail -20 $(2)/run.log; exit 1; }
endef
