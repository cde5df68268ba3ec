# hand-off views checked as the top level reads them, and their copies in views/
.PHONY: views check-views check-timing-model check-address-arcs check-abstract check-footprint check-gds

VIEW_CHECKS ?= $(LAYOUT)/checks/views
VIEW_COPIES := $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# A top level reads the model's delays between the load points of its tables, up to 40 fF apart
# around the SDC's loads of 5 and 10 fF, where the analysis times the driver and wire at the exact
# load. That put the model up to 0.9 ps off, and the checks and insertion delays, read at the
# tables' first points, are held to the same bound.
VIEW_TOLERANCE_PS := 1.0
VIEW_TOLERANCE_FF := 0.01

# The functional constraints waive removal at the reset ports by an exception to the synchronizer
# pins, and the timing model leaves out exceptions with an endpoint, so it keeps these hold arcs.
VIEW_WAIVED := rst_n:hold cfg_rst_n:hold

views: $(VIEW_COPIES)
	@mkdir -p views
	cp $^ views/

# The sign-off holds the committed views to the ones just built.
signoff: $(VIEW_COPIES)

# Every check runs, and each reports one line.
check-views: $(VIEW_COPIES) $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v \
        $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) $(HANDOFF)/views.sdc
	@failed=0; \
	for check in check-timing-model check-abstract check-footprint check-gds; do \
	    $(MAKE) --no-print-directory -s $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# figures of the block's own timing, one corner a session
$(VIEW_CHECKS)/timing_%.txt: $(LAYOUT)/final.odb $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/views.sdc flow/check_timing_model.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(VIEW_CHECKS)/timing_$*.log
	@STAGE_DIR=$(LAYOUT) VIEW_CORNER=$* VIEW_DIR=$(HANDOFF) VIEW_SDC=$(HANDOFF)/views.sdc VIEW_FIGURES=$@.tmp \
	    $(call pnr_run,flow/check_timing_model.tcl,$(VIEW_CHECKS)/timing_$*.log) > /dev/null \
	    || (echo "check_timing_model: FAIL, the $* timing run stopped (see $(VIEW_CHECKS)/timing_$*.log)"; exit 1)
	@mv $@.tmp $@

check-timing-model: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(VIEW_CHECKS)/timing_$(corner).txt)
	@$(PYTHON) scripts/check_timing_model.py \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(HANDOFF)/$(DESIGN)_$(corner).lib $(VIEW_CHECKS)/timing_$(corner).txt) \
	    --sdc $(HANDOFF)/views.sdc --tolerance $(VIEW_TOLERANCE_PS) --capacitance-tolerance $(VIEW_TOLERANCE_FF) \
	    --waive $(VIEW_WAIVED) --guard $(VIEW_GUARD_BAND) --guard-margin $(VIEW_GUARD_MARGIN_PS) \
	    --report $(VIEW_CHECKS)/timing_model.csv

# The model writer's setup arcs at the control port's address read above the block, past the
# tolerance (Tools, section Notes). Until that is mended they are held to the safe side alone.
check-address-arcs:
	@rm -f $(VIEW_CHECKS)/timing_model.csv
	@$(MAKE) --no-print-directory -s check-timing-model > /dev/null 2>&1 || true
	@$(PYTHON) scripts/check_safe_side.py --report $(VIEW_CHECKS)/timing_model.csv --port s_axil_araddr --kind setup \
	    --tolerance $(VIEW_TOLERANCE_PS)

check-abstract: $(HANDOFF)/$(DESIGN).lef $(LAYOUT)/final.odb flow/check_abstract.tcl
	@mkdir -p $(VIEW_CHECKS)
	@rm -f $(VIEW_CHECKS)/abstract.log
	@STAGE_DIR=$(LAYOUT) VIEW_LEF=$< $(call pnr_run,flow/check_abstract.tcl,$(VIEW_CHECKS)/abstract.log) > /dev/null || true
	@grep -h '^check_abstract:' $(VIEW_CHECKS)/abstract.log 2> /dev/null \
	    || echo "check_abstract: FAIL, no result in $(VIEW_CHECKS)/abstract.log"
	@grep -q '^check_abstract: PASS' $(VIEW_CHECKS)/abstract.log

# The abstract's outline, pins and their order, supply pins and free M7 tracks, held to release 1.4's.
# The reference is no prerequisite, so that a missing one gives the script's own failure.
check-footprint: $(HANDOFF)/$(DESIGN).lef
	@$(PYTHON) scripts/abstract_footprint.py check $< views/$(DESIGN)_footprint.txt

check-gds: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v
	@$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $< --netlist $(HANDOFF)/$(DESIGN).v --kit $(KIT) --top $(DESIGN)

# shortfall of the models as written at the guarded ports, across their tables, for the margin
.PHONY: guard-band-figures
# the ports whose paths pass the arc that the writer leaves out, guarded or not
GUARD_PORTS := m_axi_arready m_axi_rlast

$(VIEW_CHECKS)/guard_%.txt: $(HANDOFF)/unguarded/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef flow/guard_band.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@slews="$$($(PYTHON) scripts/guard_band.py points --lib $(HANDOFF)/unguarded/$(DESIGN)_$*.lib \
	    --port $(firstword $(GUARD_PORTS)))" || { echo "$$slews"; exit 1; }; \
	STAGE_DIR=$(LAYOUT) VIEW_CORNER=$* VIEW_DIR=$(HANDOFF) VIEW_SDC=$(HANDOFF)/views.sdc GUARD_CLOCK_PORT=clk GUARD_PORTS="$(GUARD_PORTS)" \
	    GUARD_CLOCK_SLEWS="$$(echo "$$slews" | awk '$$1 == "related_pin_transition" { $$1 = ""; print }')" \
	    GUARD_DATA_SLEWS="$$(echo "$$slews" | awk '$$1 == "constrained_pin_transition" { $$1 = ""; print }')" \
	    GUARD_FIGURES=$@.tmp $(call pnr_run,flow/guard_band.tcl,$(VIEW_CHECKS)/guard_$*.log) > /dev/null \
	    || { echo "guard_band: FAIL, the $* run stopped (see $(VIEW_CHECKS)/guard_$*.log)"; exit 1; }
	@mv $@.tmp $@

guard-band-figures: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/guard_$(corner).txt)
	@$(PYTHON) scripts/guard_band.py shortfall \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(HANDOFF)/unguarded/$(DESIGN)_$(corner).lib $(VIEW_CHECKS)/guard_$(corner).txt) \
	    --report $(VIEW_CHECKS)/guard_band.csv
