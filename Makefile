DESIGN := mbr
THREADS := 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
OUT := $(BUILD)/$(DESIGN)
KIT := $(BUILD)/kit
LOGS := $(OUT)/logs

# The layout that the sign-off, the hand-off views and the own checks judge: an ECO on the flow's
# routed layout, in a build folder of its own, or with ECO empty the flow's layout itself.
ECO ?= eco2
LAYOUT_NAME := $(DESIGN)$(if $(ECO),_$(ECO))
LAYOUT := $(BUILD)/$(LAYOUT_NAME)
LAYOUT_LOGS := $(LAYOUT)/logs

# An ECO that changes the RTL or the testbench carries the change as a patch, which make applies to a
# copy of rtl/ and tb/ in the ECO's build folder. The own checks of its layout read the copy.
ECO_PATCH := $(wildcard eco/$(LAYOUT_NAME).patch)
SRC := $(if $(ECO_PATCH),$(LAYOUT)/src,.)
SRC_READY := $(if $(ECO_PATCH),$(SRC)/files.f)
SRC_RTL = $(addprefix $(SRC)/,$(RTL))
TB := $(SRC)/tb
DESIGN_JSON := $(if $(ECO_PATCH),designs/$(LAYOUT_NAME).json,design.json)

.DEFAULT_GOAL := all

include tools/tools.mk
include mk/backend.mk mk/checks.mk
include mk/views.mk mk/power.mk mk/eco.mk

RTL_LIST := rtl/files.f
RTL := $(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST) 2>/dev/null)
NETLIST := $(OUT)/synth/$(DESIGN).v

FLOW_COMMON := flow/load.tcl flow/settings.tcl constraints/mbr_func.sdc constraints/mbr_layout.sdc
TIMED = /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(LOGS)/time.txt

.PHONY: all kit synth floorplan scan_swap pdn place_global scan_stitch place picture ir ir-breakdown check-macros check-layout \
        power-sources design-json equiv early signoff-design bench report sizing clean \
        ci ci-design ci-bench ci-bench-eco2 ci-patch-tests ci-flow ci-macros ci-power ci-layout ci-equiv ci-early

all: place

# tools that tools/tools.mk names, which come with the machine
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# kit
kit: $(KIT)/macros.txt

$(KIT)/macros.txt: scripts/kit_setup.py
	$(PYTHON) scripts/kit_setup.py --out $(KIT)

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(RTL_LIST) tools/synth.tcl constraints/mbr_func.sdc $(KIT)/macros.txt
	@mkdir -p $(OUT)/synth $(LOGS)
	KIT_DIR=$(KIT) SYNTH_DIR=$(OUT)/synth THREADS=$(THREADS) SYNTH_VTS="$(SYNTH_VTS)" RTL_LIST=$(RTL_LIST) \
	    TOP=$(DESIGN) SDC=constraints/mbr_func.sdc $(call TIMED,synth) $(synth_run) > $(LOGS)/synth.log 2>&1 \
	    || (tail -n 20 $(LOGS)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(OUT)/synth/results.txt
	$(PYTHON) scripts/check_macros.py --kit $(KIT) $@

# layout stages, each from the checkpoint of the one before
floorplan: $(OUT)/floorplan.odb
scan_swap: $(OUT)/scan_swap.odb
pdn: $(OUT)/pdn.odb
place_global: $(OUT)/place_global.odb
scan_stitch: $(OUT)/scan_stitch.odb
place: $(OUT)/place_detail.odb

$(OUT)/floorplan.odb: flow/floorplan.tcl flow/macro_keys.tcl $(NETLIST) $(FLOW_COMMON)
$(OUT)/scan_swap.odb: flow/scan_swap.tcl $(OUT)/floorplan.odb
$(OUT)/pdn.odb: flow/pdn.tcl $(OUT)/scan_swap.odb
$(OUT)/place_global.odb: flow/place_global.tcl $(OUT)/pdn.odb
$(OUT)/scan_stitch.odb: flow/scan_stitch.tcl flow/scan_order.tcl $(OUT)/place_global.odb
$(OUT)/place_detail.odb: flow/place_detail.tcl $(OUT)/scan_stitch.odb

$(OUT)/%.odb:
	@mkdir -p $(LOGS)
	$(call TIMED,$*) $(call pnr_run,$<,$(LOGS)/$*.log) > /dev/null || (tail -n 20 $(LOGS)/$*.log; exit 1)
	@grep '^figure' $(LOGS)/$*.log || true

picture: $(OUT)/place_detail.odb
	env QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# drop estimate on a stage's database, with the power of a sign-off run's instance table
IR_STAGE ?= place_detail
IR_POWER ?= $(SIGNOFF_RUN)/power/instances.tsv

ir: $(OUT)/$(IR_STAGE).odb
	IR_STAGE=$(IR_STAGE) IR_POWER=$(IR_POWER) $(call pnr_run,flow/ir.tcl,$(LOGS)/ir.log) > /dev/null
	@grep '^figure' $(LOGS)/ir.log

# where a sign-off run's drop is made, from its current files and the estimate's grid netlist
ir-breakdown:
	@for net in VDD VSS; do \
	    $(PYTHON) scripts/ir_breakdown.py --run $(SIGNOFF_RUN) --net $$net --spice $(LOGS)/ir_$$net.sp \
	        --def $(OUT)/final.def --config signoff/$(DESIGN).toml || exit 1; \
	done

report: $(OUT)/place_detail.odb
	$(call pnr_run,flow/report.tcl,$(LOGS)/report.log) > /dev/null
	@grep -A3 -E '^(figure|group)' $(LOGS)/report.log || true

# cycles per macroblock at fixed fetch latencies, over many draws of each motion of the Sizing table in the
# specification; runs/sizing.csv keeps every draw
SIZING_DRAWS := 162
# the latency that the interface states, and the top of the workload run's
SIZING_LATENCIES := 250 100
# the steady stream of the workload run, and a short one measured to its last macroblock
SIZING_STREAMS := 192,12,16 64,8,1

sizing: $(SRC_READY) scripts/sizing.py scripts/patch_tests.py $(DESIGN_JSON)
	$(PYTHON) scripts/sizing.py --design $(DESIGN_JSON) --models $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv \
	    --draws $(SIZING_DRAWS) --latencies $(SIZING_LATENCIES) --streams $(SIZING_STREAMS) --out $(BUILD)/sizing --csv runs/sizing.csv \
	    --threads $(THREADS) --jobs $(THREADS)

# own checks
check-macros: $(NETLIST)
	$(PYTHON) scripts/check_macros.py --kit $(KIT) $(wildcard $(OUT)/synth/$(DESIGN).v $(OUT)/*.v)

check-layout: $(OUT)/place_detail.odb
	$(call pnr_run,scripts/check_layout.tcl,$(LOGS)/check_layout.log) > /dev/null || true
	@grep -E '^(check|  )' $(LOGS)/check_layout.log
	@grep -q '^check_layout: PASS' $(LOGS)/check_layout.log

power-sources: $(OUT)/pdn.odb
	$(PYTHON) scripts/power_sources.py --def $(OUT)/pdn.def --config signoff/$(DESIGN).toml --write

design-json: eco2-source
	$(PYTHON) scripts/design_json.py --write
	$(PYTHON) scripts/design_json.py --eco eco2 --write

# equivalence of the placed netlist with the RTL
equiv: $(OUT)/place_detail.odb
	THREADS=$(THREADS) KIT_DIR=$(KIT) RTL_LIST=$(RTL_LIST) TOP=$(DESIGN) \
	    $(call TIMED,equiv) $(call equiv_run,$(OUT)/place_detail.v,$(OUT)/synth/stages,$(OUT)/equiv)

# sign-off
early: $(OUT)/place_detail.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(OUT)/place_detail.def -j $(THREADS)

signoff-design:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design --out $(BUILD)/signoff-design

bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff-bench

# continuous integration: every step runs, and the last line counts them
CI_STEPS := design bench bench-eco2 patch-tests flow macros power layout equiv early
SIGNOFF_CI := lock,design,bench,coverage,mutants,faults

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=FAILED; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design:
	$(PYTHON) scripts/design_json.py --check
	$(SIGNOFF) validate signoff/$(DESIGN).toml
	$(SIGNOFF) validate signoff/$(DESIGN)_eco1.toml
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only lock --out $(BUILD)/signoff-lock-eco1
	$(MAKE) --no-print-directory eco2-source
	$(PYTHON) scripts/design_json.py --eco eco2 --check
	$(SIGNOFF) validate signoff/$(DESIGN)_eco2.toml
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock --out $(BUILD)/signoff-lock-eco2

ci-bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff-ci -j $(THREADS)

# The patched design's coverage and mutants run in the whole sign-off only: the reset runs' pulse rounds
# make its mutant step several times longer than the rest of CI.
ci-bench-eco2: eco2-source
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock,design,bench --out $(BUILD)/signoff-ci-eco2 -j $(THREADS)

ci-patch-tests:
	$(MAKE) --no-print-directory ECO=eco2 check-patch-tests

ci-flow: place

ci-macros: check-macros

ci-power: $(OUT)/pdn.odb
	$(PYTHON) scripts/power_sources.py --def $(OUT)/pdn.def --config signoff/$(DESIGN).toml --check

ci-layout: check-layout

ci-equiv: equiv

ci-early: early

clean:
	rm -rf $(OUT) $(KIT) $(BUILD)/$(DESIGN)_eco*
