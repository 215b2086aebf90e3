# hand-off views of the block for the chip: one folder, rebuilt whole from the final views, with a manifest
HANDOFF := build/handoff/hydra_sme
HANDOFF_WORK := build/handoff/work
HANDOFF_STAGE := $(HANDOFF_WORK)/hydra_sme
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_FINAL := $(SME)/final

.PHONY: handoff

# copies of the final views, taken together so that the later steps see one layout
HANDOFF_VIEWS := \
  --view hydra_sme.gds final scripts/merge_gds.py $(HANDOFF_FINAL)/hydra_sme.gds \
  --view hydra_sme.lef final flow/final.tcl $(HANDOFF_FINAL)/hydra_sme.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--view hydra_sme_$(corner).lib final \
    "flow/views.tcl, VIEW_CORNER=$(corner), constraints without set_driving_cell" \
    $(HANDOFF_FINAL)/hydra_sme_$(corner).lib) \
  --view hydra_sme.v final flow/final.tcl $(HANDOFF_FINAL)/hydra_sme.v \
  $(foreach corner,$(HANDOFF_CORNERS),--view hydra_sme.$(corner).spef final flow/final.tcl \
    $(HANDOFF_FINAL)/hydra_sme.$(corner).spef) \
  --view hydra_sme.pins final flow/final.tcl $(HANDOFF_FINAL)/hydra_sme.pins \
  --view hydra_sme.scan_chains final flow/final.tcl $(HANDOFF_FINAL)/hydra_sme.scan_chains \
  --view hydra_sme.registers.tsv synth tools/synth.tcl $(SME)/synth/registers.tsv

$(HANDOFF_WORK)/views.tsv: final FORCE
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff_pack.py stage $(HANDOFF_STAGE) --stamp $(HANDOFF_FINAL)/final.key \
	  --layout $(HANDOFF_FINAL)/hydra_sme.def --layout-copy $(HANDOFF_WORK)/hydra_sme.def --rows $@ $(HANDOFF_VIEWS)

# standalone constraints for each mode, with the port budgets' reference registers written out
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAGE)/hydra_sme.$(corner).spef)
HANDOFF_LIBS := $(foreach tag,SS TT FF,$(subst _SS_,_$(tag)_,$(SYNTH_LIBS)))
HANDOFF_SDC_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) DEF_FILE=$(HANDOFF_WORK)/hydra_sme.def \
  SPEF_PATTERN=$(HANDOFF_STAGE)/hydra_sme.%s.spef SLACK_FILE=$(HANDOFF_WORK)/$(1).slack

$(HANDOFF_WORK)/constraints.key: $(HANDOFF_WORK)/views.tsv FORCE
	$(call stamp,$(SME_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl scripts/handoff_sdc.tcl flow/settings.tcl $(HANDOFF_LIBS) \
	  $(HANDOFF_WORK)/hydra_sme.def $(HANDOFF_SPEFS),$(HANDOFF_MODES))

# the second session reads each written file without the environment and must time the layout alike
$(HANDOFF_WORK)/constraints.done: $(HANDOFF_WORK)/constraints.key
	@rm -f $@
	@for mode in $(HANDOFF_MODES); do \
	  echo "hand-off constraints, $$mode mode"; \
	  env -u SIGNOFF_MODE -u SDC_TEST_PINS $(call HANDOFF_SDC_ENV,$$mode) HANDOFF_ROLE=write SIGNOFF_MODE=$$mode \
	    SDC_TEST_PINS=held SDC_FILE=$(SME_SDC) SDC_OUT=$(HANDOFF_WORK)/hydra_sme_$$mode.sdc \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/$${mode}_write.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$${mode}_write.log; exit 1; }; \
	  grep "^reference" $(HANDOFF_WORK)/$${mode}_write.log; \
	  env -u SIGNOFF_MODE -u SDC_TEST_PINS $(call HANDOFF_SDC_ENV,$$mode) HANDOFF_ROLE=check \
	    SDC_FILE=$(HANDOFF_WORK)/hydra_sme_$$mode.sdc \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/$${mode}_check.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$${mode}_check.log; exit 1; }; \
	  tail -1 $(HANDOFF_WORK)/$${mode}_check.log; \
	done
	@cp $< $@

handoff: $(HANDOFF_WORK)/views.tsv $(HANDOFF_WORK)/constraints.done
	$(PYTHON) scripts/handoff_pack.py finish $(HANDOFF) --stage $(HANDOFF_STAGE) --rows $(HANDOFF_WORK)/views.tsv \
	  $(foreach mode,$(HANDOFF_MODES),--view hydra_sme_$(mode).sdc handoff \
	    "scripts/handoff_sdc.tcl, $(SME_SDC) with SIGNOFF_MODE=$(mode) SDC_TEST_PINS=held" \
	    $(HANDOFF_WORK)/hydra_sme_$(mode).sdc)
