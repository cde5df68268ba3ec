# power of a sign-off run by group and by unit, with the macro power that the limits add
# POWER_LIMITS names the limits file that the run was signed off with, if it is not the current one.
.PHONY: power-groups

SIGNOFF_RUN ?= $(BUILD)/signoff/$(DESIGN)
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_CSV ?= $(OUT)/power_groups.csv

power-groups:
	@mkdir -p $(dir $(POWER_CSV))
	$(PYTHON) scripts/power_groups.py --run $(SIGNOFF_RUN) --limits $(POWER_LIMITS) --csv $(POWER_CSV)
