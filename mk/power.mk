# power of a sign-off run by group and by unit, with the macro power that the limits add
# POWER_LIMITS names the limits file that the run was signed off with, if it is not the current one.
.PHONY: power-groups gate-table

SIGNOFF_RUN ?= $(BUILD)/signoff/$(LAYOUT_NAME)
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_CSV ?= $(LAYOUT)/power_groups.csv

# the flops' clocking is traced in the netlist of the run's layout
POWER_NETLIST ?= $(LAYOUT)/final.v
CLOCKING_CSV ?= $(LAYOUT)/power_clocking.csv

power-groups: $(KIT)/macros.txt
	@mkdir -p $(dir $(POWER_CSV)) $(dir $(CLOCKING_CSV))
	$(PYTHON) scripts/power_groups.py --run $(SIGNOFF_RUN) --limits $(POWER_LIMITS) --csv $(POWER_CSV) \
	    --netlist $(POWER_NETLIST) --lef-list $(KIT)/lef.list --clocking-csv $(CLOCKING_CSV)

# the specification's clock gate table, from the hand-written list and a sign-off run's activity
GATE_LIST ?= doc/clock_gates.tsv
GATE_TABLE ?= doc/clock_gates.rst
GATE_RUN_NAME ?= $(SIGNOFF_RUN)

gate-table: $(KIT)/macros.txt
	$(PYTHON) scripts/gate_table.py --gates $(GATE_LIST) --netlist $(POWER_NETLIST) --lef-list $(KIT)/lef.list \
	    --run $(SIGNOFF_RUN) --run-name "$(GATE_RUN_NAME)" --out $(GATE_TABLE)
