# ECOs on the flow's routed layout, each in a build folder of its own
# An ECO's table names each instance that it changes, with its old and new cell.
.PHONY: eco-sizes eco-global-route eco-timing start-timing

ECO_TABLE := flow/$(ECO)_cells.tsv

$(BUILD)/$(DESIGN)_%/final.odb: flow/eco_clock.tcl flow/%_cells.tsv $(OUT)/final.odb $(FLOW_COMMON)
	@mkdir -p $(@D)/logs
	cp $(OUT)/pin_stretches.txt $(@D)/
	STAGE_DIR=$(@D) ECO_TABLE=flow/$*_cells.tsv $(call pnr_run,flow/eco_clock.tcl,$(@D)/logs/eco.log) > /dev/null \
	    || (tail -n 20 $(@D)/logs/eco.log; exit 1)
	@grep '^figure' $(@D)/logs/eco.log

# The ECO up to its incremental global route, to be judged before detailed routing. The whole stage
# saves the same global routes on its way.
eco-global-route: $(ECO_TABLE) $(OUT)/final.odb $(FLOW_COMMON)
	@mkdir -p $(LAYOUT_LOGS)
	cp $(OUT)/pin_stretches.txt $(LAYOUT)/
	STAGE_DIR=$(LAYOUT) ECO_TABLE=$(ECO_TABLE) ECO_STOP=global_route \
	    $(call pnr_run,flow/eco_clock.tcl,$(LAYOUT_LOGS)/eco_global_route.log) > /dev/null \
	    || (tail -n 20 $(LAYOUT_LOGS)/eco_global_route.log; exit 1)
	@grep '^figure' $(LAYOUT_LOGS)/eco_global_route.log

# The start layout timed by the sign-off under its own configuration. The ECO's sizes aim at its
# arrivals, and check-eco-timing compares the ECO's paths with its own.
START_RUN := $(BUILD)/signoff/$(DESIGN)_start

start-timing: $(START_RUN)/timing/func/SS/sta.tsv

$(START_RUN)/timing/func/SS/sta.tsv: $(OUT)/final.gds
	$(SIGNOFF) run signoff/$(DESIGN).toml --only slack -j $(SIGNOFF_JOBS) --out $(START_RUN) > $(LOGS)/start_timing.log 2>&1 \
	    || (tail -n 20 $(LOGS)/start_timing.log; exit 1)
	@test -f $(START_RUN)/parasitics/SS.spef || (echo "start-timing: no parasitics in $(START_RUN)"; exit 1)

# leaf sizes from the start layout's arrivals, printed for the ECO's table
eco-sizes: $(START_RUN)/timing/func/SS/sta.tsv
	ECO_SPEF=$(START_RUN)/parasitics/SS.spef ECO_FLAVOURS="$(ECO_FLAVOURS)" \
	    $(call pnr_run,flow/eco_size.tcl,$(LOGS)/eco_size.log) > /dev/null || (tail -n 20 $(LOGS)/eco_size.log; exit 1)
	@grep '^eco_size: ' $(LOGS)/eco_size.log | grep -v ' round [0-9] clk'

# The tree's own threshold flavour first. The start layout's six leaves below clkbuf_6_7__f_clk
# reach no nearer than +12 ps with it, so the faster flavour is offered too.
ECO_FLAVOURS := L SL

# leaf and path tables on the start layout, the ECO's global routes and the ECO's routed layout
eco-timing: $(LAYOUT)/final.odb
	$(MAKE) --no-print-directory gate-timing GATE_LAYOUT=$(OUT) GATE_STAGES=final
	$(MAKE) --no-print-directory gate-timing GATE_LAYOUT=$(LAYOUT) GATE_STAGES=global_route
	$(MAKE) --no-print-directory gate-timing GATE_LAYOUT=$(LAYOUT) GATE_STAGES=final

# own checks of an ECO
# The fetch buffer's leaves against the clock's mean register arrival, from the sign-off's own
# arrivals at SS, and the paths off the moved flops against the start layout in every mode and corner.
.PHONY: check-clock-leaves check-eco-timing

check-clock-leaves:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/clock_leaves.py --netlist $(LAYOUT)/final.v --timing $(SIGNOFF_RUN)/timing/func/SS/sta.tsv \
	    --clock clk --band -5 5 --report $(CHECKS)/clock_leaves.csv

check-eco-timing: $(ECO_TABLE) $(START_RUN)/timing/func/SS/sta.tsv
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/eco_slack.py --start $(START_RUN) --eco $(SIGNOFF_RUN) --netlist $(LAYOUT)/final.v \
	    --table $(ECO_TABLE) --bar-ps 2 --report $(CHECKS)/eco_slack.csv
