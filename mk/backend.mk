# clock tree, routing and eco, each from the checkpoint of the one before
.PHONY: cts global_route route eco gds layout-picture handoff signoff

cts: $(OUT)/cts.odb
global_route: $(OUT)/global_route.odb
route: $(OUT)/route.odb
eco: $(OUT)/final.odb

$(OUT)/cts.odb: flow/cts.tcl scripts/clock_report.tcl $(OUT)/place_detail.odb
$(OUT)/global_route.odb: flow/global_route.tcl $(OUT)/cts.odb
$(OUT)/route.odb: flow/route.tcl $(OUT)/global_route.odb
$(OUT)/final.odb: flow/eco.tcl scripts/clock_report.tcl $(OUT)/route.odb

# gds
# The platform's technology file is copied with its paths made absolute, since KLayout takes
# relative ones from the DEF's folder and drops the vias without an error otherwise. The SRAM
# views of the kit have no layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(KIT)/klayout/asap7.lyt
GDS_ALLOW_EMPTY := fake.*

gds: $(OUT)/final.gds

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout</base-path>|' \
	    -e 's|<lef-files>./platforms/|<lef-files>$(FLOW_HOME)/platforms/|' $< > $@

$(OUT)/final.gds: $(OUT)/final.odb scripts/def_to_gds.py $(KLAYOUT_TECH)
	$(call TIMED,gds) $(PYTHON) scripts/def_to_gds.py --tech $(KLAYOUT_TECH) --def $(OUT)/final.def \
	    --lefs $(KIT)/lef.list --gds $(KIT)/gds.list --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) \
	    --out $@ > $(LOGS)/gds.log 2>&1 || (tail -n 20 $(LOGS)/gds.log; exit 1)
	@tail -n 1 $(LOGS)/gds.log

# layout picture, committed at about 800 pixels wide
layout-picture: doc/layout.png

$(OUT)/final.png: $(OUT)/final.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1 \
	    || (tail -n 20 $(LOGS)/picture_final.log; exit 1)

doc/layout.png: $(OUT)/final.png
	convert $< -resize 800x -strip $@

# hand-off views
# Each corner's timing model is written in a session of its own, from the functional SDC without
# its set_driving_cell lines, which would count the port driver into every arc.
HANDOFF := $(OUT)/handoff
VIEW_CORNERS := ss tt ff
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
    $(HANDOFF)/$(DESIGN)_scan.def $(HANDOFF)/$(DESIGN)_scan.stil

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(OUT)/final.odb
	@mkdir -p $(@D)
	cp $(OUT)/final.v $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/views.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(OUT)/final.odb flow/views.tcl $(HANDOFF)/views.sdc
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF) VIEW_SDC=$(HANDOFF)/views.sdc $(call TIMED,views_$*) \
	    $(call pnr_run,flow/views.tcl,$(LOGS)/views_$*.log) > /dev/null || (tail -n 20 $(LOGS)/views_$*.log; exit 1)
	@grep '^figure' $(LOGS)/views_$*.log || true

# scan chains as a DEF SCANCHAINS section and a STIL test protocol, traced from the routed netlist
$(HANDOFF)/$(DESIGN)_scan.def $(HANDOFF)/$(DESIGN)_scan.stil &: $(OUT)/final.odb constraints/$(DESIGN)_shift.sdc \
        scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --netlist $(OUT)/final.v --layout $(OUT)/final.def \
	    --sdc constraints/$(DESIGN)_shift.sdc --def-out $(HANDOFF)/$(DESIGN)_scan.def --stil-out $(HANDOFF)/$(DESIGN)_scan.stil

# The abstract leaves the top level's M7 tracks open: the block's own M7 tracks are blocked as
# wires, and every lower layer as a whole.
$(HANDOFF)/$(DESIGN).lef: $(OUT)/final.odb flow/abstract.tcl scripts/abstract_tracks.py
	@mkdir -p $(@D)
	VIEW_DIR=$(HANDOFF) $(call pnr_run,flow/abstract.tcl,$(LOGS)/abstract.log) > /dev/null \
	    || (tail -n 20 $(LOGS)/abstract.log; exit 1)
	$(PYTHON) scripts/abstract_tracks.py --lef $@ --def $(OUT)/final.def --tech $$(head -n 1 $(KIT)/lef.list)

# sign-off
# The whole run, then the project's own checks. Both run, and either one failing fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_JOBS := 4
SIGNOFF_FLAGS ?=

signoff: $(OUT)/final.gds
	@grep -qs '^own-checks:' mk/*.mk || (echo "signoff: no own-checks target"; exit 1)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(LOGS)/signoff_status.txt
	$(MAKE) own-checks
	@test "$$(cat $(LOGS)/signoff_status.txt)" = 0
