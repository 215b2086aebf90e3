PAIR_THREADS := 4
BLOCK_VIEWS ?= $(SME)/final
BLOCK_FINAL ?= $(SME)/final
BLOCK_LEF = $(BLOCK_VIEWS)/hydra_sme.lef
BLOCK_LIB = $(BLOCK_VIEWS)/hydra_sme_$(1).lib
BLOCK_GDS = $(BLOCK_FINAL)/hydra_sme.gds
BLOCK_NETLIST = $(BLOCK_FINAL)/hydra_sme.v
BLOCK_SPEF = $(BLOCK_FINAL)/hydra_sme.$(1).spef
PAIR_CORNERS := slow typical fast

PAIR_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl flow/pair_settings.tcl flow/pair_pin_side.tcl
PAIR_LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) DESIGN_TOP=hydra_pair SDC_FILE=$(abspath $(PAIR_SDC)) SDC_TEST_PINS=free \
  PAIR_THREADS=$(PAIR_THREADS) BLOCK_LEF=$(abspath $(BLOCK_LEF)) BLOCK_LIB=$(abspath $(call BLOCK_LIB,slow)) \
  RESULTS_DIR=$(abspath $(PAIR)/$(1)) REPORTS_DIR=$(abspath $(PAIR)/$(1))

.PHONY: pair-floorplan pair-place pair-route pair-final pin-match flat-timing liberty-accuracy early-pair-layout flat-pair \
  reset-budget

# the block's views are taken as they stand, never rebuilt from here; the stamps follow their content
define need_block_views
	@for file in $(1); do [ -f $$file ] || { echo "FAIL the block's view $$file is missing"; exit 1; }; done
endef

# floorplan, pins, taps and grid
pair-floorplan: $(PAIR)/floorplan/hydra_pair.odb

$(PAIR)/floorplan/floorplan.key: $(PAIR)/synth/hydra_pair.v FORCE
	$(call need_block_views,$(BLOCK_LEF) $(call BLOCK_LIB,slow))
	$(call stamp,$(PAIR)/synth/synth.key $(BLOCK_LEF) $(call BLOCK_LIB,slow) $(PAIR_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl \
	  $(PAIR_SCRIPTS) flow/pair_floorplan.tcl flow/pair_pins.tcl flow/pair_grid.tcl $(PLATFORM_FILES),$(TOOL_VERSIONS))

$(PAIR)/floorplan/hydra_pair.odb: $(PAIR)/floorplan/floorplan.key
	@mkdir -p $(PAIR)/floorplan
	$(call run_layout,flow/pair_floorplan.tcl,$(PAIR)/floorplan/floorplan.log,$(call PAIR_LAYOUT_ENV,floorplan) \
	  NETLIST=$(abspath $(PAIR)/synth/hydra_pair.v))

# port buffers in front of the instance pins
pair-place: $(PAIR)/place/hydra_pair.odb

$(PAIR)/place/place.key: $(PAIR)/floorplan/hydra_pair.odb FORCE
	$(call stamp,$(PAIR)/floorplan/floorplan.key flow/pair_place.tcl,$(TOOL_VERSIONS))

$(PAIR)/place/hydra_pair.odb: $(PAIR)/place/place.key
	@mkdir -p $(PAIR)/place
	$(call run_layout,flow/pair_place.tcl,$(PAIR)/place/place.log,$(call PAIR_LAYOUT_ENV,place) \
	  FLOOR_DB=$(abspath $(PAIR)/floorplan/hydra_pair.odb))

# routing, fill, netlist and extracted parasitics
pair-route: $(PAIR)/route/hydra_pair.odb

$(PAIR)/route/route.key: $(PAIR)/place/hydra_pair.odb FORCE
	$(call stamp,$(PAIR)/place/place.key flow/pair_route.tcl $(ASAP7)/rcx_patterns.rules,$(TOOL_VERSIONS))

$(PAIR)/route/hydra_pair.odb: $(PAIR)/route/route.key
	@mkdir -p $(PAIR)/route
	$(call run_layout,flow/pair_route.tcl,$(PAIR)/route/route.log,$(call PAIR_LAYOUT_ENV,route) \
	  PLACE_DB=$(abspath $(PAIR)/place/hydra_pair.odb))
	@grep "Number of violations" $(PAIR)/route/route.log | tail -1 | grep -q "= 0\.$$" \
	  || { echo "FAIL routing of the pair:"; grep "Number of violations" $(PAIR)/route/route.log | tail -1; exit 1; }

# final DEF, netlist and parasitics, and the GDS merged with the cells' and the block's
# the block's memories have no layout in the kit, so their cells stay empty
PAIR_GDS_INPUTS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds $(BLOCK_GDS)
pair-final: $(PAIR)/final/hydra_pair.gds

$(PAIR)/final/final.key: $(PAIR)/route/hydra_pair.odb FORCE
	$(call need_block_views,$(BLOCK_GDS))
	$(call stamp,$(PAIR)/route/route.key $(PAIR_GDS_INPUTS) $(ASAP7)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,)

$(PAIR)/final/hydra_pair.gds: $(PAIR)/final/final.key
	@mkdir -p $(PAIR)/final
	@cp $(PAIR)/route/hydra_pair.def $(PAIR)/route/hydra_pair.v $(PAIR)/route/hydra_pair.spef $(PAIR)/final/
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(PAIR)/final/klayout.lyt --reference-dir $(PAIR)/final \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS) $(BLOCK_LEF)
	@GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=hydra_pair \
	  -rd in_def=$(PAIR)/final/hydra_pair.def -rd in_files="$(PAIR_GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=$(PAIR)/final/merging.gds -rd tech_file=$(PAIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PAIR)/final/merge.log 2>&1 || { tail -20 $(PAIR)/final/merge.log; exit 1; }
	@mv -f $(PAIR)/final/merging.gds $@
	@grep "ERROR\|WARNING" $(PAIR)/final/merge.log || true

# the pin-order file against the abstract, and east pins against their west twins
pin-match:
	$(PYTHON) scripts/pin_match.py $(BLOCK_LEF) $(BLOCK_VIEWS)/hydra_sme.pins

# flat timing reads the pair's parasitics joined with the block's at each instance pin (scripts/stitch_spef.py):
# read alone, the block's stop at its ports, and a net across an instance pin loses the wire on either side
# stitch_pair_spef: corner, output; redone on every call, so that it always follows both extractions
define stitch_pair_spef
$(PYTHON) scripts/stitch_spef.py $(PAIR)/final/hydra_pair.spef $(call BLOCK_SPEF,$(1)) hydra_sme u_west u_east -o $(2)
endef

# boundary paths at each corner, flat with the block's netlist and parasitics, then with its Liberty views
FLAT_ENV = PAIR_NETLIST=$(PAIR)/final/hydra_pair.v SDC_FILE=$(PAIR_SDC) \
  FLOW_HOME=$(FLOW_HOME) BLOCK_NETLIST=$(BLOCK_NETLIST) TIMING_DIR=$(PAIR)/timing
flat-timing: $(PAIR)/final/hydra_pair.gds
	@mkdir -p $(PAIR)/timing
	@status=0; for corner in $(PAIR_CORNERS); do \
	  $(call stitch_pair_spef,$$corner,$(PAIR)/timing/hydra_pair.$$corner.spef) || { status=1; continue; }; \
	  for view in flat liberty; do \
	    spef=$(PAIR)/final/hydra_pair.spef; [ $$view = flat ] && spef=$(PAIR)/timing/hydra_pair.$$corner.spef; \
	    $(FLAT_ENV) PAIR_SPEF=$$spef CORNER=$$corner VIEW=$$view BLOCK_SPEF=$(call BLOCK_SPEF,$$corner) \
	      BLOCK_LIB=$(call BLOCK_LIB,$$corner) \
	      sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(PAIR)/timing/$${view}_$$corner.log 2>&1 \
	      || { status=1; echo "FAIL flat timing: $$view view at $$corner"; tail -3 $(PAIR)/timing/$${view}_$$corner.log; }; \
	  done; \
	done; exit $$status

liberty-accuracy: flat-timing
	$(PYTHON) scripts/liberty_accuracy.py $(foreach corner,$(PAIR_CORNERS),$(PAIR)/timing/flat_$(corner).tsv $(PAIR)/timing/liberty_$(corner).tsv)

# constraints of the placed pair against the block's Liberty views
early-pair-layout: $(PAIR)/final/hydra_pair.gds
	signoff run signoff/hydra_pair.toml --early $(PAIR)/final/hydra_pair.def -D block_views=$(BLOCK_VIEWS) \
	  --out $(PAIR)/early-layout 2>&1 | tee $(PAIR)/early-layout.log
	tail -1 $(PAIR)/early-layout.log | grep -q "^SIGNOFF PARTIAL"

# every endpoint of the pair, flat, in both modes at each corner, at most PAIR_THREADS sessions at once
FLAT_PAIR_SESSIONS := $(foreach mode,func shift,$(addprefix $(mode)_,$(PAIR_CORNERS)))
FLAT_PAIR_DIR ?= $(PAIR)/flat
FLAT_PAIR_SDC ?= $(PAIR_SDC)
FLAT_PAIR_INPUTS = $(PAIR)/final/hydra_pair.v $(PAIR)/final/hydra_pair.spef $(FLAT_PAIR_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl \
  $(BLOCK_NETLIST) $(foreach corner,$(PAIR_CORNERS),$(call BLOCK_SPEF,$(corner)))
FLAT_PAIR_ENV = PAIR_NETLIST=$(PAIR)/final/hydra_pair.v SDC_FILE=$(FLAT_PAIR_SDC) \
  FLOW_HOME=$(FLOW_HOME) BLOCK_NETLIST=$(BLOCK_NETLIST) FLAT_DIR=$(FLAT_PAIR_DIR)

.PHONY: flat-pair
flat-pair:
	@for file in $(FLAT_PAIR_INPUTS); do [ -f $$file ] || { echo "FAIL flat pair timing: $$file is missing"; exit 1; }; done
	@mkdir -p $(FLAT_PAIR_DIR)
	@rm -f $(foreach session,$(FLAT_PAIR_SESSIONS),$(addprefix $(FLAT_PAIR_DIR)/$(session).,log tsv rpt status))
	@sha256sum $(FLAT_PAIR_INPUTS) > $(FLAT_PAIR_DIR)/inputs.sha256
	@for corner in $(PAIR_CORNERS); do $(call stitch_pair_spef,$$corner,$(FLAT_PAIR_DIR)/hydra_pair.$$corner.spef) || exit 1; done
	@for session in $(FLAT_PAIR_SESSIONS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(PAIR_THREADS) ]; do wait -n; done; \
	  mode=$${session%_*}; corner=$${session#*_}; test_pins=held; [ $$mode = shift ] && test_pins=free; \
	  { $(FLAT_PAIR_ENV) PAIR_SPEF=$(FLAT_PAIR_DIR)/hydra_pair.$$corner.spef SDC_TEST_PINS=$$test_pins SIGNOFF_MODE=$$mode \
	      CORNER=$$corner BLOCK_SPEF=$(call BLOCK_SPEF,$$corner) \
	      sta -threads 1 -no_init -no_splash -exit scripts/flat_pair_timing.tcl > $(FLAT_PAIR_DIR)/$$session.log 2>&1; \
	    echo $$? > $(FLAT_PAIR_DIR)/$$session.status; tail -1 $(FLAT_PAIR_DIR)/$$session.log; } & \
	done; wait
	@status=0; \
	sha256sum --quiet -c $(FLAT_PAIR_DIR)/inputs.sha256 || { echo "FAIL flat pair timing: inputs changed during the run"; status=1; }; \
	$(PYTHON) scripts/flat_pair_summary.py $(FLAT_PAIR_DIR) $(FLAT_PAIR_SESSIONS) | tee $(FLAT_PAIR_DIR)/summary.txt || status=1; \
	exit $$status

# the worst reset assertion paths at SS: the block alone, the pair flat and the pair with the block's Liberty view,
# split into segments at both levels and held to the share of each bound that the block keeps for the pair
RESET_DIR := $(PAIR)/reset
reset-budget: $(PAIR)/final/hydra_pair.gds
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/*.rpt $(RESET_DIR)/*.tsv $(RESET_DIR)/budget.rst
	@$(call stitch_pair_spef,slow,$(RESET_DIR)/hydra_pair.slow.spef)
	@status=0; for view in block flat liberty; do \
	  sdc=$(PAIR_SDC); spef=$(PAIR)/final/hydra_pair.spef; \
	  [ $$view = block ] && sdc=$(SME_SDC); [ $$view = flat ] && spef=$(RESET_DIR)/hydra_pair.slow.spef; \
	  { VIEW=$$view CORNER=slow OUT_DIR=$(RESET_DIR) SDC_FILE=$$sdc FLOW_HOME=$(FLOW_HOME) BLOCK_NETLIST=$(BLOCK_NETLIST) \
	      BLOCK_SPEF=$(call BLOCK_SPEF,slow) BLOCK_LIB=$(call BLOCK_LIB,slow) PAIR_NETLIST=$(PAIR)/final/hydra_pair.v \
	      PAIR_SPEF=$$spef sta -no_init -no_splash -exit scripts/reset_paths.tcl > $(RESET_DIR)/$$view.log 2>&1; \
	    echo $$? > $(RESET_DIR)/$$view.status; } & \
	done; wait; \
	for view in block flat liberty; do \
	  [ "$$(cat $(RESET_DIR)/$$view.status)" = 0 ] && grep -q "^reset paths ($$view view, slow)" $(RESET_DIR)/$$view.log \
	    || { status=1; echo "FAIL reset paths: $$view view"; tail -3 $(RESET_DIR)/$$view.log; }; \
	done; [ $$status -eq 0 ]
	$(PYTHON) scripts/reset_budget.py $(SME_SDC) $(RESET_DIR) slow $(RESET_DIR)/budget.rst
