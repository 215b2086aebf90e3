SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

MISSING_TOOLS := $(strip $(foreach tool,$(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL),$(if $(shell command -v $(tool)),,$(tool))))
ifneq ($(MISSING_TOOLS),)
  $(error missing tools: $(MISSING_TOOLS))
endif
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version)

# synthesis
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
SYNTH_VTS := LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
SYNTH_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
# free: a register may store the complement of its RTL value (implementation plan, Release 1.2)
SYNTH_POLARITY ?= free
SYNTH_SETTINGS = $(SYNTH_TOOL) $(SYNTH_VTS) $(SYNTH_DONT_USE) $(THREADS) $(SYNTH_POLARITY)

# run_synth top, files, sdc, out folder, black boxes
# under free polarity, registers that a macro input reads directly are named and the build runs again, up to three
# times, until each of them stores its RTL value
SYNTH_ENV = SYNTH_TOP=$(1) SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) \
	SYNTH_BLACKBOX="$(5)" SYNTH_THREADS=$(THREADS) SYNTH_POLARITY=$(SYNTH_POLARITY) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	SET_RC_TCL=$(ASAP7)/setRC.tcl SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SDC_TEST_PINS=free
define run_synth
	@echo "synthesis of $(1)"
	@mkdir -p $(4)
	@: > $(4)/keep_polarity.txt
	@for pass in 1 2 3; do \
	  $(SYNTH_ENV) SYNTH_OUT=$(abspath $(4)) SYNTH_KEEP_POLARITY=$(abspath $(4))/keep_polarity.txt \
	  $(SYNTH_TOOL) --run-record $(abspath $(4))/synth.run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	    || { tail -20 $(4)/synth.log; exit 1; }; \
	  $(PYTHON) tools/macro_polarity.py $(4)/synth.v $(4)/registers.tsv --check > /dev/null && break; \
	  $(PYTHON) tools/macro_polarity.py $(4)/synth.v $(4)/registers.tsv >> $(4)/keep_polarity.txt; \
	  sort -u -o $(4)/keep_polarity.txt $(4)/keep_polarity.txt; \
	done
	@grep -h "FLOW-040\|FLOW-042" $(4)/synth.log || true
	@$(PYTHON) tools/macro_polarity.py $(4)/synth.v $(4)/registers.tsv --check
endef

# registers at the output ports store their RTL values: $(1) out folder
define check_output_polarity
	@$(PYTHON) tools/output_polarity.py $(1)/synth.v $(1)/registers.tsv
endef

# layout: run_layout script, log, environment
define run_layout
	@echo "layout: $(1)"
	@$(3) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# equivalence: the reference from the RTL and the placed netlist without its scan outputs, in a real folder
EQUIV_BUDGET_S := 1800
define run_equiv
	@echo "equivalence of $(3) with the RTL"
	@rm -rf $(5) && mkdir -p $(5)/inputs
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(5)/inputs/findings.txt -o $(5)/inputs/reference.v $(abspath $(2)) > $(5)/reference.log 2>&1 \
	  || { tail -20 $(5)/reference.log; exit 1; }
	@DESIGN_TOP=$(1) DB_FILE=$(abspath $(3)) NETLIST_OUT=$(abspath $(5))/inputs/netlist.v \
	$(LAYOUT_TOOL) -exit tools/drop_scan_outputs.tcl > $(5)/netlist.log 2>&1 || { tail -20 $(5)/netlist.log; exit 1; }
	@cp -r $(4) $(5)/inputs/stages
	@cp $(4)/../registers.tsv $(5)/inputs/registers.tsv
	@sh tools/equiv_job.sh $(1) "$(SYNTH_LIBS)" $(EQUIV_BUDGET_S) $(THREADS) > $(5)/equiv.job
	@cd "$$(realpath $(5))" && $(EQUIV_TOOL) --config equiv.job > equiv.log 2>&1; \
	  status=$$?; tail -1 equiv.log; exit $$status
	@$(PYTHON) tools/equiv_result.py $(5)/equiv.json $(5)/inputs/registers.tsv $(5)/inputs/netlist.v
endef

# four-state simulation from an unknown start: $(1) files, $(2) folder, $(3) top
define run_four_state
	@mkdir -p $(2)
	@printf '%s\n' $(1) > $(2)/files.f
	@$(SIM_TOOL) sim -f $(2)/files.f --top $(3) --seed 1 > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; exit 1; }
	@tail -1 $(2)/run.log | grep -q "^BENCH PASS" || { tail -20 $(2)/run.log; exit 1; }
	@grep -E "^no control output" $(2)/run.log
endef

# two-state simulation through the simulator's Verilator interface: $(1) files, $(2) folder, $(3) top
define run_two_state
	@mkdir -p $(2)
	@printf '%s\n' $(1) > $(2)/files.f
	@$(SIM_TOOL) verilate --binary --timing -j $(THREADS) --top-module $(3) -f $(2)/files.f -Mdir $(2)/obj \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
	@$(2)/obj/V$(3) +verilator+rand+reset+2 +verilator+seed+1 > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; exit 1; }
endef
