.PHONY: own-checks scan-description check-scan check-xprop check-vt check-latency check-reset check-netlists check-utilization \
        check-macro-power check-registers check-gate-pulses

# The clock-tree ECO's timing check compares its paths with the flow's layout, and a functional ECO's
# own check shows its new tests failing on the RTL without its patch.
OWN_CHECKS := check-scan check-xprop check-vt check-latency check-reset check-netlists check-utilization check-macro-power \
    check-views check-address-arcs check-macro-clocks check-bank-enables check-registers check-gate-pulses \
    $(if $(ECO),check-footprint check-scan-description check-clock-leaves) \
    $(if $(ECO_PATCH),check-patch-tests,$(if $(ECO),check-eco-timing))
CHECK_TIMEOUT := timeout 900
CHECKS := $(LAYOUT)/checks
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv

# the last netlist the flow has written
GATE_NETLIST = $(firstword $(wildcard $(LAYOUT)/final.v) $(OUT)/place_detail.v)

# every check runs, and the last line counts them
# A check that fails must stand in signoff/pending under its own name, with its figure and cause,
# and a row whose check passes must go, as the sign-off command asks of its own rows.
own-checks:
	@passed=0; failed=0; rows=0; \
	for check in $(OWN_CHECKS); do \
	    listed=$$(awk -v key=$$check '$$1 == key' signoff/pending | wc -l); \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); result=passed; \
	        if [ $$listed -ne 0 ]; then result="passed, but its row in signoff/pending must be removed"; rows=$$((rows + 1)); fi; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	        if [ $$listed -eq 0 ]; then result="FAILED, with no row in signoff/pending"; rows=$$((rows + 1)); \
	        else result="FAILED, listed in signoff/pending"; fi; \
	    fi; \
	    echo "own-checks: $$check $$result"; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed, $$rows pending rows out of place"; \
	test $$failed -eq 0 -a $$rows -eq 0

# scan description for the top level, the hand-off DEF and STIL
SCAN_VIEWS := $(HANDOFF)/$(DESIGN)_scan.def $(HANDOFF)/$(DESIGN)_scan.stil

scan-description: $(SCAN_VIEWS)

# kit cell models in all three threshold flavours
# The kit ships RVT models only. The LVT and SLVT copies are renamed from them, without the
# primitives, which may be defined once.
$(CHECKS)/cells.v: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
	@mkdir -p $(CHECKS)
	cat $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v > $@.tmp
	for flavour in L SL; do \
	    awk '/^primitive/,/^endprimitive/ {next} {print}' $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v \
	        | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	done >> $@.tmp
	mv $@.tmp $@

# scan shift through every chain of the hand-off netlist, in the order and polarity of its scan description
check-scan: $(SCAN_VIEWS) $(HANDOFF)/$(DESIGN).v $(CHECKS)/cells.v $(TB)/mbr_scan_tb.sv scripts/scan_bench.py
	@mkdir -p $(CHECKS) $(LAYOUT_LOGS)
	$(PYTHON) scripts/scan_bench.py --stil $(HANDOFF)/$(DESIGN)_scan.stil --def $(HANDOFF)/$(DESIGN)_scan.def \
	    --out $(CHECKS)/scan_chains.sv
	@printf '%s\n' $(CHECKS)/cells.v $(MACRO_MODELS) $(HANDOFF)/$(DESIGN).v $(CHECKS)/scan_chains.sv $(TB)/mbr_scan_tb.sv \
	    > $(CHECKS)/scan.f
	$(CHECK_TIMEOUT) $(call sim_run,$(CHECKS)/scan.f,mbr_scan_tb,$(sim_gate_flags)) > $(LAYOUT_LOGS)/check_scan.log 2>&1 || true
	@grep -E '^(scan|SCAN)' $(LAYOUT_LOGS)/check_scan.log | tail -n 20
	@tail -n 1 $(LAYOUT_LOGS)/check_scan.log | grep -q '^SCAN PASS$$'

# control outputs known after each reset, on the RTL and on the netlist, from X
check-xprop: $(CHECKS)/cells.v $(SRC_READY) $(TB)/mbr_xcheck_tb.sv
	@mkdir -p $(LAYOUT_LOGS)
	@printf '%s\n' $(SRC_RTL) $(MACRO_MODELS) $(CHECKS)/cells.v $(TB)/mbr_xcheck_tb.sv > $(CHECKS)/xcheck_rtl.f
	@printf '%s\n' $(MACRO_MODELS) $(CHECKS)/cells.v $(GATE_NETLIST) $(TB)/mbr_xcheck_tb.sv > $(CHECKS)/xcheck_gates.f
	@for view in rtl gates; do \
	    $(CHECK_TIMEOUT) $(call sim_run,$(CHECKS)/xcheck_$$view.f,mbr_xcheck_tb,$(sim_gate_flags)) \
	        > $(LAYOUT_LOGS)/check_xprop_$$view.log 2>&1; \
	    echo "check-xprop $$view: $$(grep -E '^XCHECK' $(LAYOUT_LOGS)/check_xprop_$$view.log | tail -n 21)"; \
	done
	@tail -n 1 $(LAYOUT_LOGS)/check_xprop_rtl.log | grep -q '^XCHECK PASS$$'
	@tail -n 1 $(LAYOUT_LOGS)/check_xprop_gates.log | grep -q '^XCHECK PASS$$'

# SLVT share of the last netlist
check-vt:
	$(PYTHON) scripts/check_vt.py $(GATE_NETLIST) --max-slvt 35

# hit latency and the other runs of the prediction-path bench
# The Makefile reads the RTL list after this file, so it is expanded late.
REFCACHE_BENCH = $(filter-out $(SRC)/rtl/mbr.sv,$(SRC_RTL)) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv \
    $(TB)/mbr_model_pkg.sv $(TB)/mbr_bench_pkg.sv $(TB)/mbr_fetch_slave.sv $(TB)/mbr_refcache_tb.sv

check-latency: $(SRC_READY) $(TB)/mbr_refcache_tb.sv tb/models/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(CHECKS) $(LOGS)
	@printf '%s\n' $(REFCACHE_BENCH) > $(CHECKS)/refcache.f
	@for run in latency conflict bank; do \
	    $(CHECK_TIMEOUT) $(call sim_run,$(CHECKS)/refcache.f,mbr_refcache_tb,+test=$$run) \
	        > $(LOGS)/check_latency_$$run.log 2>&1; \
	    echo "check-latency $$run: $$(grep -E '^(FIGURE|BENCH)' $(LOGS)/check_latency_$$run.log | tr '\n' ' ')"; \
	done
	@for run in latency conflict bank; do tail -n 1 $(LOGS)/check_latency_$$run.log | grep -q '^BENCH PASS$$' || exit 1; done
	@awk '$$1 == "FIGURE" && $$2 == "hit_latency" { found = 1; late = ($$3 !~ /^[0-9]+$$/ || $$3 > 3) } \
	    END { exit !(found && !late) }' $(LOGS)/check_latency_latency.log

# reset alignment: each domain's reset changes only at its own clock edges
RESET_BENCH = $(SRC_RTL) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv $(TB)/mbr_model_pkg.sv $(TB)/mbr_bench_pkg.sv \
    $(TB)/mbr_reset_tb.sv

check-reset: $(SRC_READY) $(TB)/mbr_reset_tb.sv tb/models/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(CHECKS) $(LOGS)
	@printf '%s\n' $(RESET_BENCH) > $(CHECKS)/reset.f
	$(CHECK_TIMEOUT) $(call sim_run,$(CHECKS)/reset.f,mbr_reset_tb,) > $(LOGS)/check_reset.log 2>&1 || true
	@grep -E '^(FIGURE|BENCH)' $(LOGS)/check_reset.log || true
	@tail -n 1 $(LOGS)/check_reset.log | grep -q '^BENCH PASS'

# control registers against their map: byte strobes, read-only fields, reset values and unmapped addresses
REGISTER_BENCH = $(SRC_RTL) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv $(TB)/mbr_model_pkg.sv $(TB)/mbr_bench_pkg.sv \
    $(TB)/mbr_axil_master.sv $(TB)/mbr_register_tb.sv
REGISTER_SEEDS := 1 2

check-registers: $(SRC_READY) $(TB)/mbr_register_tb.sv tb/models/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(CHECKS) $(LOGS)
	@printf '%s\n' $(REGISTER_BENCH) > $(CHECKS)/registers.f
	@rm -f $(LOGS)/check_registers_*.log
	@for seed in $(REGISTER_SEEDS); do \
	    $(CHECK_TIMEOUT) $(call sim_run,$(CHECKS)/registers.f,mbr_register_tb,+seed=$$seed) \
	        > $(LOGS)/check_registers_$$seed.log 2>&1; \
	    echo "check-registers seed $$seed: $$(grep -E '^(registers|BENCH)' $(LOGS)/check_registers_$$seed.log | tr '\n' ' ')"; \
	done
	@for seed in $(REGISTER_SEEDS); do tail -n 1 $(LOGS)/check_registers_$$seed.log | grep -q '^BENCH PASS$$' || exit 1; done

# withdrawn shapes in every netlist the flow has written
check-netlists:
	@test -f $(NETLIST) || { echo "check-netlists: no synthesized netlist $(NETLIST)"; exit 1; }
	$(PYTHON) scripts/check_macros.py --kit $(KIT) $(NETLIST) $(wildcard $(OUT)/*.v $(LAYOUT)/*.v)

# starting utilization from the floorplan, then the placed layout against the plan
check-utilization:
	@test -f $(OUT)/place_detail.odb || { echo "check-utilization: no placed layout $(OUT)/place_detail.odb"; exit 1; }
	@awk '$$1 == "figure" && $$2 == "utilization_pct" { found = 1; value = $$3 } \
	    END { print "floorplan utilization " (found ? value "%" : "not reported") ", planned 54%"; \
	          exit !(found && value >= 53.5 && value <= 54.5) }' $(LOGS)/floorplan.log
	$(call pnr_run,scripts/check_layout.tcl,$(LOGS)/check_utilization.log) > /dev/null || true
	@grep -E '^(check|  )' $(LOGS)/check_utilization.log
	@grep -q '^check_layout: PASS' $(LOGS)/check_utilization.log

# macro power in the drop check, against the specification's figures
# A view's own power follows its clock pins, so a change in the SRAM clocking could lower it and
# ease the drop check without notice.
MACRO_LEAST_MW := fakeram_256x64=4.0 fakeregfile_64x64=3.0 fakeregfile_128x64=3.0

check-macro-power:
	$(PYTHON) scripts/check_macro_power.py --instances $(SIGNOFF_RUN)/power/instances.tsv \
	    --limits signoff/$(DESIGN).limits.toml --least $(MACRO_LEAST_MW)

# Every SRAM clock pin pulses in exactly the functional cycles in which its enable is high, in each
# run of the bench. The check is bound into the macros, which the sign-off's own bench refuses, so it
# runs here on the RTL, and as an extra bench in the sign-off's coverage and mutant runs.
check-macro-clocks: $(SRC_READY) $(TB)/mbr_macro_clock_check.sv scripts/macro_clock_bench.py $(DESIGN_JSON)
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/macro_clock_bench.py --design $(DESIGN_JSON) --check $(TB)/mbr_macro_clock_check.sv \
	    --models $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv --out $(CHECKS)/macro_clocks

# Each read of the reference cache enables at most three banks, and at most two when every enabled bank
# holds a chroma line, in each run of the bench. The check is bound into the banks for the same reason.
check-bank-enables: $(SRC_READY) $(TB)/mbr_bank_enable_check.sv scripts/macro_clock_bench.py $(DESIGN_JSON)
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/macro_clock_bench.py --design $(DESIGN_JSON) --check $(TB)/mbr_bank_enable_check.sv \
	    --models $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv --out $(CHECKS)/bank_enables

# Each register clock gate pulses in exactly the functional cycles in which its group loads, in each run
# of the bench, with the load taken from the stage valids, pointers and handshakes around the group. The
# check is bound into the units, so it runs the same way.
check-gate-pulses: $(SRC_READY) $(TB)/mbr_gate_pulse_check.sv scripts/macro_clock_bench.py $(DESIGN_JSON)
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/macro_clock_bench.py --design $(DESIGN_JSON) --check $(TB)/mbr_gate_pulse_check.sv \
	    --models $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv --out $(CHECKS)/gate_pulses
