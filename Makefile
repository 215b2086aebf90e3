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

# content stamps: a stage reruns when the hash of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

FLOOR_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/grid.tcl flow/scan_replace.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl flow/place.tcl flow/scan_stitch.tcl
PLATFORM_FILES := $(ASAP7)/setRC.tcl $(ASAP7)/openRoad/make_tracks.tcl $(ASAP7)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) DESIGN_TOP=hydra_sme SDC_FILE=$(abspath $(SME_SDC)) SDC_TEST_PINS=free

.PHONY: synth floorplan place equiv check-placed check-floorplan early early-pair synth-pair ci measure FORCE
FORCE:

# synthesis
synth: $(SME)/synth/hydra_sme.v

$(SME)/synth/synth.key: FORCE
	$(call stamp,$(RTL_FILES) $(SME_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS),$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(SME)/synth/hydra_sme.v: $(SME)/synth/synth.key
	$(call run_synth,hydra_sme,$(RTL_FILES),$(SME_SDC),$(SME)/synth)
	@cp $(SME)/synth/synth.v $@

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

# equivalence of the placed netlist with the RTL
equiv: $(SME)/equiv/equiv.pass

$(SME)/equiv/equiv.key: $(SME)/place/hydra_sme.odb FORCE
	$(call stamp,$(SME)/place/place.key tools/equiv_job.sh tools/drop_scan_outputs.tcl,$(TOOL_VERSIONS) $(EQUIV_BUDGET_S))

$(SME)/equiv/equiv.pass: $(SME)/equiv/equiv.key
	$(call run_equiv,hydra_sme,$(RTL_FILES),$(SME)/place/hydra_sme.odb,$(SME)/synth/stages,$(SME)/equiv/run)
	@cp $(SME)/equiv/equiv.key $@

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
SIM_MODELS := sim/ICGx1_ASAP7_75t_L.sv $(foreach macro,$(MACROS),macros/$(macro).sv)

.PHONY: function function-pair model-test reset-xcheck picture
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

# layout picture of the placed block for the documents
picture: $(SME)/place/hydra_sme.odb
	@mkdir -p doc/images $(SME)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(SME))/xdg FLOW_HOME=$(FLOW_HOME) \
	  DEF_FILE=$(SME)/place/hydra_sme.def IMAGE_FILE=$(abspath $(SME))/place/placed_large.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(SME)/place/picture.log 2>&1
	$(PYTHON) scripts/shrink_picture.py $(SME)/place/placed_large.png doc/images/hydra_sme_placed.png

CI_CHECKS := model-test function function-pair reset-xcheck check-placed measure equiv check-floorplan early early-pair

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
