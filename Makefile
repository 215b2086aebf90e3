SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# a fresh checkout builds from nothing in its own build folder; a work tree may link it elsewhere
ifeq ($(wildcard build),)
  $(shell mkdir -p build)
endif

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff
THREADS := 8
MACROS := fakeram_256x128 fakeram7_256x256 fakeregfile_128x64
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SME := build/hydra_sme
PAIR := build/hydra_pair
SME_SDC := constraints/hydra_sme.sdc
PAIR_SDC := constraints/hydra_pair.sdc
PAIR_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/hydra_pair.json"))["files"]))')

include tools/tools.mk
include tools/bench.mk

# content stamps: a stage reruns when the hash of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

FLOOR_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/grid.tcl flow/scan_replace.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl flow/place.tcl flow/scan_stitch.tcl flow/clock_port.tcl
PLATFORM_FILES := $(ASAP7)/setRC.tcl $(ASAP7)/openRoad/make_tracks.tcl $(ASAP7)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) DESIGN_TOP=hydra_sme SDC_FILE=$(abspath $(SME_SDC)) SDC_TEST_PINS=free

.PHONY: synth floorplan place equiv check-placed check-floorplan early early-pair synth-pair ci measure FORCE
FORCE:

# synthesis
synth: $(SME)/synth/hydra_sme.v

$(SME)/synth/synth.key: FORCE
	$(call stamp,$(RTL_FILES) $(SME_SDC) tools/synth.tcl tools/tools.mk tools/output_polarity.py tools/macro_polarity.py $(SYNTH_LIBS),$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(SME)/synth/hydra_sme.v: $(SME)/synth/synth.key
	$(call run_synth,hydra_sme,$(RTL_FILES),$(SME_SDC),$(SME)/synth)
	$(call check_output_polarity,$(SME)/synth)
	@cp $(SME)/synth/synth.v $@

# the same RTL with every register storing its RTL value, for the count beside the release build
.PHONY: synth-same
synth-same: SYNTH_POLARITY := same
synth-same:
	$(call run_synth,hydra_sme,$(RTL_FILES),$(SME_SDC),$(SME)/synth_same)
	@grep -v "^#" $(SME)/synth_same/synth_results.rpt | head -4

# floorplan, grid and scan flops
floorplan: $(SME)/floorplan/hydra_sme.odb

$(SME)/floorplan/floorplan.key: $(SME)/synth/hydra_sme.v FORCE
	$(call stamp,$(SME)/synth/synth.key $(SME_SDC) $(FLOOR_SCRIPTS) $(PLATFORM_FILES),$(TOOL_VERSIONS))

$(SME)/floorplan/hydra_sme.odb: $(SME)/floorplan/floorplan.key
	@mkdir -p $(SME)/floorplan
	$(call run_layout,flow/floorplan.tcl,$(SME)/floorplan/floorplan.log,$(LAYOUT_ENV) \
	  NETLIST=$(abspath $(SME)/synth/hydra_sme.v) RESULTS_DIR=$(abspath $(SME)/floorplan) REPORTS_DIR=$(abspath $(SME)/floorplan))

# global placement, scan chains and placed timing
place: $(SME)/place/hydra_sme.odb

$(SME)/place/place.key: $(SME)/floorplan/hydra_sme.odb FORCE
	$(call stamp,$(SME)/floorplan/floorplan.key $(PLACE_SCRIPTS) $(PLATFORM_FILES),$(TOOL_VERSIONS))

$(SME)/place/hydra_sme.odb: $(SME)/place/place.key
	@mkdir -p $(SME)/place
	$(call run_layout,flow/place.tcl,$(SME)/place/place.log,$(LAYOUT_ENV) \
	  FLOOR_DB=$(abspath $(SME)/floorplan/hydra_sme.odb) RESULTS_DIR=$(abspath $(SME)/place) REPORTS_DIR=$(abspath $(SME)/place))

# clock trees, post-tree repair at both corners
CTS_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/rc.tcl flow/reports.tcl flow/cts.tcl flow/scan_order.tcl \
  flow/clock_port.tcl tools/layout_hooks.tcl
FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))
BACKEND_ENV = $(LAYOUT_ENV) LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) RESULTS_DIR=$(abspath $(SME)/$(1)) \
  REPORTS_DIR=$(abspath $(SME)/$(1))

.PHONY: cts route eco final
cts: $(SME)/cts/hydra_sme.odb

$(SME)/cts/cts.key: $(SME)/place/hydra_sme.odb FORCE
	$(call stamp,$(SME)/place/place.key $(SME_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(CTS_SCRIPTS) $(FAST_LIBS),$(TOOL_VERSIONS))

$(SME)/cts/hydra_sme.odb: $(SME)/cts/cts.key
	@mkdir -p $(SME)/cts
	$(call run_layout,flow/cts.tcl,$(SME)/cts/cts.log,$(call BACKEND_ENV,cts) PLACE_DB=$(abspath $(SME)/place/hydra_sme.odb))

# global and detailed routing, fill, routed timing
ROUTE_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/rc.tcl flow/reports.tcl flow/repair.tcl flow/route.tcl $(ASAP7)/rcx_patterns.rules
route: $(SME)/route/hydra_sme.odb

$(SME)/route/route.key: $(SME)/cts/hydra_sme.odb FORCE
	$(call stamp,$(SME)/cts/cts.key $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(SME)/route/hydra_sme.odb: $(SME)/route/route.key
	@mkdir -p $(SME)/route
	$(call run_layout,flow/route.tcl,$(SME)/route/route.log,$(call BACKEND_ENV,route) CTS_DB=$(abspath $(SME)/cts/hydra_sme.odb))

# repair of the last setup and hold misses on the routed database
# SIGNOFF_PARASITICS may name the parasitics folder of a whole sign-off run of this same layout
ECO_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/rc.tcl flow/reports.tcl flow/repair.tcl flow/eco.tcl
SIGNOFF_PARASITICS ?=
eco: $(SME)/eco/hydra_sme.odb

$(SME)/eco/eco.key: $(SME)/route/hydra_sme.odb FORCE
	$(call stamp,$(SME)/route/route.key $(ECO_SCRIPTS) $(wildcard $(SIGNOFF_PARASITICS)/*.spef),$(TOOL_VERSIONS))

# scan shift first, for the removal of the resets, then the functional mode
$(SME)/eco/hydra_sme_shift.odb: $(SME)/eco/eco.key
	@mkdir -p $(SME)/eco
	$(call run_layout,flow/eco.tcl,$(SME)/eco/eco_shift.log,$(call BACKEND_ENV,eco) ECO_MODE=shift \
	  INPUT_DB=$(abspath $(SME)/route/hydra_sme.odb) OUTPUT_STEM=hydra_sme_shift \
	  SIGNOFF_PARASITICS=$(if $(SIGNOFF_PARASITICS),$(abspath $(SIGNOFF_PARASITICS))))

$(SME)/eco/hydra_sme.odb: $(SME)/eco/hydra_sme_shift.odb
	$(call run_layout,flow/eco.tcl,$(SME)/eco/eco_func.log,$(call BACKEND_ENV,eco) ECO_MODE=func \
	  INPUT_DB=$(abspath $(SME)/eco/hydra_sme_shift.odb) OUTPUT_STEM=hydra_sme)

# final DEF, netlist, SDC, parasitics, LEF abstract, pins and scan chains; the GDS; a Liberty view per corner
FINAL_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/rc.tcl flow/final.tcl
VIEW_CORNERS := slow typical fast
CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
final: $(SME)/final/hydra_sme.gds $(foreach corner,$(VIEW_CORNERS),$(SME)/final/hydra_sme_$(corner).lib)

$(SME)/final/final.key: $(SME)/eco/hydra_sme.odb FORCE
	$(call stamp,$(SME)/eco/eco.key $(FINAL_SCRIPTS),$(TOOL_VERSIONS))

$(SME)/final/hydra_sme.def: $(SME)/final/final.key
	@mkdir -p $(SME)/final
	$(call run_layout,flow/final.tcl,$(SME)/final/final.log,$(call BACKEND_ENV,final) ECO_DB=$(abspath $(SME)/eco/hydra_sme.odb))

# the macros have no layout of their own and stay black boxes
$(SME)/final/gds.key: $(SME)/final/hydra_sme.def FORCE
	$(call stamp,$(SME)/final/final.key scripts/merge_gds.py $(CELL_GDS) $(SYNTH_LEFS),)

$(SME)/final/hydra_sme.gds: $(SME)/final/gds.key
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def_file=$(SME)/final/hydra_sme.def \
	  -rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd top=hydra_sme -rd allow_empty="fake(ram|regfile).*" \
	  -rd out=$(SME)/final/hydra_sme.part.gds > $(SME)/final/gds.log 2>&1 || { tail -20 $(SME)/final/gds.log; exit 1; }
	@mv $(SME)/final/hydra_sme.part.gds $@

# views from constraints without the slow library's driving cell, which write_timing_model would count into every arc
$(SME)/final/views.key: $(SME)/final/hydra_sme.def FORCE
	$(call stamp,$(SME)/final/final.key $(SME_SDC) flow/views.tcl,$(TOOL_VERSIONS))

$(SME)/final/view.sdc: $(SME)/final/views.key
	grep -v "^set_driving_cell" $(SME_SDC) > $@

$(SME)/final/hydra_sme_%.lib: $(SME)/final/view.sdc
	$(call run_layout,flow/views.tcl,$(SME)/final/view_$*.log,$(call BACKEND_ENV,final) VIEW_CORNER=$* \
	  FINAL_DB=$(abspath $(SME)/eco/hydra_sme.odb) VIEW_SDC=$(abspath $(SME)/final/view.sdc))

# checks of the final layout: clock trees, scan shift, reset from unknown, utilization and SLVT share
CELL_MODELS := $(wildcard $(ASAP7)/verilog/stdcell/*.v)
MACRO_MODELS := $(foreach macro,$(MACROS),macros/$(macro).sv)
FINAL := $(SME)/final
.PHONY: clock-tree scan-shift reset-xcheck-final measure-final check-final

clock-tree: $(FINAL)/hydra_sme.def
	@FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(FINAL)/hydra_sme.def SDC_FILE=$(SME_SDC) SDC_TEST_PINS=free \
	  SPEF_PATTERN=$(FINAL)/hydra_sme.%s.spef openroad -exit -no_init scripts/clock_tree.tcl > $(FINAL)/clock_tree.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|slow|typical|fast|clock tree check)" $(FINAL)/clock_tree.log; \
	  [ $$status -eq 0 ] && grep -q "^clock tree check: pass" $(FINAL)/clock_tree.log

# power by macro (clock pins, other inputs, leakage, select rates) and by standard-cell group, from the block's
# last whole sign-off run
.PHONY: macro-power
macro-power:
	@$(PYTHON) scripts/macro_power.py build/signoff/hydra_sme signoff/hydra_sme.limits.toml \
	  $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib) > $(SME)/macro_power.rst
	@cat $(SME)/macro_power.rst

$(FINAL)/sim/cells.v: scripts/cell_models.py $(CELL_MODELS)
	@mkdir -p $(FINAL)/sim
	$(PYTHON) scripts/cell_models.py $@ $(CELL_MODELS)

scan-shift: $(FINAL)/hydra_sme.def $(FINAL)/sim/cells.v scripts/scan_shift_bench.py
	$(PYTHON) scripts/scan_shift_bench.py $(FINAL)/hydra_sme.v $(FINAL)/hydra_sme.scan_chains $(FINAL)/sim/scan_shift_tb.sv
	$(call run_two_state,$(abspath $(FINAL)/sim/cells.v $(MACRO_MODELS) $(FINAL)/hydra_sme.v $(FINAL)/sim/scan_shift_tb.sv),$(FINAL)/scan,scan_shift_tb)
	@grep -E "^(chain|SCAN)" $(FINAL)/scan/run.log
	@grep -q "^SCAN PASS" $(FINAL)/scan/run.log

reset-xcheck-final: $(FINAL)/hydra_sme.def $(FINAL)/sim/cells.v
	$(call run_four_state,$(FINAL)/sim/cells.v $(MACRO_MODELS) $(FINAL)/hydra_sme.v tb/reset_xcheck_tb.sv,$(FINAL)/xcheck,reset_xcheck_tb)

measure-final: $(FINAL)/hydra_sme.def
	@FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(FINAL)/hydra_sme.def openroad -exit -no_init scripts/measure_utilization.tcl \
	  > $(FINAL)/utilization.rpt 2>&1 || { tail $(FINAL)/utilization.rpt; exit 1; }
	@grep -E "_um2|_count|_pct" $(FINAL)/utilization.rpt
	@$(PYTHON) scripts/measure_slvt.py $(FINAL)/hydra_sme.def

# cells that each stage adds, by kind, and the endpoints that the hold cells serve
.PHONY: layout-cells
layout-cells: $(FINAL)/hydra_sme.def
	$(PYTHON) scripts/layout_cells.py $(SME) $(SYNTH_LEFS) | tee $(FINAL)/layout_cells.rpt

check-final:
	@failed=0; for check in clock-tree scan-shift reset-xcheck-final measure-final layout-cells; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAILED: $$check"; }; \
	done; [ $$failed -eq 0 ]

# the whole sign-off: each level to GDS, the sign-off command on each, and the project's own checks of what it
# does not measure; every step runs, only SIGNOFF PASS passes a level, and the count of failures ends the run
SIGNOFF_STEPS := final equiv-final check-final signoff-block pair-final pin-match liberty-accuracy flat-pair reset-budget signoff-pair
.PHONY: signoff signoff-block signoff-pair

signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED: $$step"; }; \
	done; echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; [ $$failed -eq 0 ]

signoff-block:
	@mkdir -p build/signoff
	signoff run signoff/hydra_sme.toml > build/signoff/hydra_sme.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|OPEN|SIGNOFF)" build/signoff/hydra_sme.log; [ $$status -eq 0 ] && tail -1 build/signoff/hydra_sme.log | grep -q "^SIGNOFF PASS"

signoff-pair:
	@mkdir -p build/signoff
	signoff run signoff/hydra_pair.toml > build/signoff/hydra_pair.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|OPEN|SIGNOFF)" build/signoff/hydra_pair.log; [ $$status -eq 0 ] && tail -1 build/signoff/hydra_pair.log | grep -q "^SIGNOFF PASS"

# equivalence of the placed netlist with the RTL
equiv: $(SME)/equiv/equiv.pass

$(SME)/equiv/equiv.key: $(SME)/place/hydra_sme.odb FORCE
	$(call stamp,$(SME)/place/place.key tools/equiv_job.sh tools/drop_scan_outputs.tcl tools/equiv_result.py,$(TOOL_VERSIONS) $(EQUIV_BUDGET_S))

$(SME)/equiv/equiv.pass: $(SME)/equiv/equiv.key
	$(call run_equiv,hydra_sme,$(RTL_FILES),$(SME)/place/hydra_sme.odb,$(SME)/synth/stages,$(SME)/equiv/run)
	@cp $(SME)/equiv/equiv.key $@

# equivalence of the routed netlist, ECOs included, with the RTL; the final netlist is this database written out
.PHONY: equiv-final
equiv-final: $(SME)/equiv_final/equiv.pass

$(SME)/equiv_final/equiv.key: $(SME)/eco/hydra_sme.odb FORCE
	$(call stamp,$(SME)/eco/eco.key tools/equiv_job.sh tools/drop_scan_outputs.tcl tools/equiv_result.py,$(TOOL_VERSIONS) $(EQUIV_BUDGET_S))

$(SME)/equiv_final/equiv.pass: $(SME)/equiv_final/equiv.key
	$(call run_equiv,hydra_sme,$(RTL_FILES),$(SME)/eco/hydra_sme.odb,$(SME)/synth/stages,$(SME)/equiv_final/run)
	@cp $(SME)/equiv_final/equiv.key $@

# checks of the placed design
check-placed: $(SME)/place/hydra_sme.odb
	@for view in func:held func:free shift:held; do \
	  log=$(SME)/place/check_placed_$${view/:/_}.log; \
	  FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(SME)/place/hydra_sme.def SDC_FILE=$(SME_SDC) \
	    SIGNOFF_MODE=$${view%:*} SDC_TEST_PINS=$${view#*:} openroad -exit -no_init scripts/check_placed.tcl > $$log 2>&1; \
	  status=$$?; grep -E "^(FAIL|placed design check)" $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(SME)/place/hydra_sme.odb
	@FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(SME)/place/hydra_sme.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl

measure: $(SME)/place/hydra_sme.odb
	@FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(SME)/place/hydra_sme.def openroad -exit -no_init scripts/measure_utilization.tcl \
	  > $(SME)/place/utilization.rpt 2>&1 || { tail $(SME)/place/utilization.rpt; exit 1; }
	@grep -E "_um2|_count|_pct" $(SME)/place/utilization.rpt
	@$(PYTHON) scripts/measure_slvt.py $(SME)/place/hydra_sme.def

early: $(SME)/place/hydra_sme.odb
	signoff run signoff/hydra_sme.toml --early $(SME)/place/hydra_sme.def 2>&1 | tee $(SME)/early.log
	tail -1 $(SME)/early.log | grep -q "^SIGNOFF PARTIAL"

# the pair, with the block as a black box
synth-pair: $(PAIR)/synth/hydra_pair.v

$(PAIR)/synth/synth.key: FORCE
	$(call stamp,$(PAIR_FILES) $(PAIR_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS),$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(PAIR)/synth/hydra_pair.v: $(PAIR)/synth/synth.key
	$(call run_synth,hydra_pair,$(PAIR_FILES),$(PAIR_SDC),$(PAIR)/synth,hydra_sme)
	@cp $(PAIR)/synth/synth.v $@

early-pair: $(PAIR)/synth/hydra_pair.v
	signoff run signoff/hydra_pair.toml --early $(PAIR)/synth/hydra_pair.v 2>&1 | tee $(PAIR)/early.log
	tail -1 $(PAIR)/early.log | grep -q "^SIGNOFF PARTIAL"

# what CI runs of the flow: every check runs once the placement exists, and any failure fails the run
# function: bench, coverage and mutants by sign-off, the model's own tests, and reset from unknown
SIM_MODELS := sim/ICGx1_ASAP7_75t_L.sv sim/ICGx8DC_ASAP7_75t_L.sv $(foreach macro,$(MACROS),macros/$(macro).sv)

.PHONY: function function-pair model-test reset-xcheck lite-order picture
function:
	@signoff run signoff/hydra_sme.toml --only lock,design,bench,coverage,mutants --out $(SME)/signoff-function \
	  > $(SME)/signoff-function.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|N/A|figures)|fail |survivor" $(SME)/signoff-function.log; \
	  [ $$status -eq 0 ] && tail -1 $(SME)/signoff-function.log | grep -q "^SIGNOFF PARTIAL"

function-pair:
	@mkdir -p $(PAIR)
	@signoff run signoff/hydra_pair.toml --only lock,design,bench --out $(PAIR)/signoff-function \
	  > $(PAIR)/signoff-function.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|N/A)|fail " $(PAIR)/signoff-function.log; \
	  [ $$status -eq 0 ] && tail -1 $(PAIR)/signoff-function.log | grep -q "^SIGNOFF PARTIAL"

model-test:
	$(PYTHON) -m pytest -q model

reset-xcheck:
	$(call run_four_state,$(RTL_FILES) $(SIM_MODELS) tb/reset_xcheck_tb.sv,$(SME)/xcheck,reset_xcheck_tb)

# AXI4-Lite order and response bound; LITE_SLAVE swaps in another slave to see the bench fail on it
LITE_SLAVE ?= rtl/lite_slave.sv
lite-order:
	$(call run_bench,$(subst rtl/lite_slave.sv,$(LITE_SLAVE),$(RTL_FILES)) $(SIM_MODELS) tb/lite_order_tb.sv,$(SME)/lite_order,lite_order_tb)

# layout picture of the placed block, to look at before the back end
picture: $(SME)/place/hydra_sme.odb
	@mkdir -p $(SME)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(SME))/xdg FLOW_HOME=$(FLOW_HOME) \
	  DEF_FILE=$(SME)/place/hydra_sme.def IMAGE_FILE=$(abspath $(SME))/place/placed_large.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(SME)/place/picture.log 2>&1
	$(PYTHON) scripts/shrink_picture.py $(SME)/place/placed_large.png $(SME)/place/placed.png

# layout picture of the routed block for the README
.PHONY: picture-final
picture-final: $(FINAL)/hydra_sme.def
	@mkdir -p doc/images $(SME)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(SME))/xdg FLOW_HOME=$(FLOW_HOME) \
	  DEF_FILE=$(FINAL)/hydra_sme.def IMAGE_FILE=$(abspath $(FINAL))/final_large.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1
	$(PYTHON) scripts/shrink_picture.py $(FINAL)/final_large.png doc/images/hydra_sme_final.png

CI_CHECKS := model-test function function-pair reset-xcheck lite-order check-placed measure equiv check-floorplan early early-pair

ci:
	@if ! $(MAKE) --no-print-directory place; then echo "0 passed, 1 failed"; exit 1; fi; \
	passed=1; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
include tools/pair.mk

# cells, registers and area per unit of the synthesized block
.PHONY: unit-size
unit-size: $(SME)/synth/hydra_sme.v
	$(PYTHON) scripts/unit_size.py $(SME)/synth/hydra_sme.v $(SYNTH_LIBS)

include handoff.mk
