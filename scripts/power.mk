# Power of a slice sign-off run by group, register and unit, at the activity of the run's own bench

# power-breakdown-NAME reads the run $(POWER_RUNS)/NAME and writes $(POWER_WORK)/NAME
POWER_RUNS ?= $(B)/signoff
POWER_WORK ?= $(B)/power

# Typical-corner Liberty of the slice's cells and memories
POWER_LIBERTY = $(shell printf 'source flow/platform.tcl\nsource flow/hpt_slice/settings.tcl\nputs [concat {*}[lmap vt $$vts {kit_libs $$vt typical}] [lmap name $$kit_macros {kit_macro_lib $$name}]]\n' | tclsh)

# The run's database was written by the sign-off's own OpenROAD, which the layout tool may not read, so
# the timer reads the run's DEF with the kit's LEF instead. The run's port constraints are in ns and pF
# (the outputs' load of 0.004 is the constraints' 4 fF) and say so nowhere.
power-breakdown-%:
	$(call layout_at,$(POWER_WORK)/$*,hpt_slice,scripts/power_breakdown.tcl,power_breakdown,\
	  FINAL_DB=$(POWER_RUNS)/$*/layout/final.def SPEF_FILE=$(POWER_RUNS)/$*/parasitics/TT.spef \
	  ACTIVITY_FILE=$(POWER_RUNS)/$*/activity/activity.tcl SDC_FILE=$(POWER_RUNS)/$*/power/ports.sdc \
	  SDC_UNITS="-time ns -capacitance pF" LIBERTY_FILES="$(POWER_LIBERTY)")
	python3 scripts/power_breakdown.py --tables $(POWER_WORK)/$* --report $(POWER_RUNS)/$*/report.json \
	  --limits signoff/hpt_slice.limits.toml --liberty $(filter %_SEQ_RVT_TT_nldm_220123.lib,$(POWER_LIBERTY)) \
	  --json $(POWER_WORK)/$*/power_breakdown.json > $(POWER_WORK)/$*/power_breakdown.txt; \
	  status=$$?; cat $(POWER_WORK)/$*/power_breakdown.txt; exit $$status
