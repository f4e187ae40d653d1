# The project's own checks. The Makefile includes this after tools/flow.mk.

.PHONY: own-checks check-reset check-power check-clamps check-scan test-checks

CHECKS_WORK ?= $(B)/checks
export CHECKS_WORK

# FOUR-STATE RUNS
# The RTL, or a list of netlist files (top and slice) when these are set
RESET_FILES ?=
POWER_FILES ?=

check-reset:
	python3 scripts/check_reset_x.py $(if $(RESET_FILES),--files $(RESET_FILES))

check-power:
	python3 scripts/check_power_x.py $(if $(POWER_FILES),--files $(POWER_FILES))

# CLAMP TRACE
# The routed top, whose resizing may have changed the clamp cells' drive
CLAMP_NETLIST ?= $(B)/hpt_top/6_final.v
CLAMP_DEF ?= $(B)/hpt_top/6_final.def
CLAMP_LEF ?= $(B)/hpt_slice/views/hpt_slice.lef

$(B)/%/6_final.def: $(B)/%/6_final.odb ;

check-clamps: $(CLAMP_NETLIST) $(CLAMP_DEF) $(CLAMP_LEF)
	python3 scripts/check_clamps.py $(CLAMP_NETLIST) --def $(CLAMP_DEF) --lef $(CLAMP_LEF) --core-reset core_rst_n

# SCAN SHIFT
# Each level's chains are traced on its final layout into a chain description and a list of netlist sources,
# under CHECKS_WORK with the step's log. At the top the slices are black boxes, whose chains come from the
# slice's description. A level without its final layout fails.
SCAN_LEVELS := hpt_slice hpt_top
SCAN_DB_hpt_slice ?= $(B)/hpt_slice/6_final.odb
SCAN_DB_hpt_top ?= $(B)/hpt_top/6_final.odb

scan_files = $(CHECKS_WORK)/$(1)/scan_chains.json $(CHECKS_WORK)/$(1)/scan_netlist.f

# scan_chains_rule LEVEL EXTRA_INPUTS. The layout macro writes to the level's folder under B, which this step
# takes as CHECKS_WORK, and reads the flow's own folder from FLOW_BUILD.
define scan_chains_rule
$(call scan_files,$(1)): private B := $(CHECKS_WORK)
$(call scan_files,$(1)) &: $(SCAN_DB_$(1)) flow/scan_chains.tcl flow/common.tcl flow/platform.tcl \
    flow/$(1)/settings.tcl $(wildcard constraints/$(1)/*.sdc) $(2)
	$$(call layout,$(1),flow/scan_chains.tcl,scan_chains,FINAL_DB=$(SCAN_DB_$(1)) FLOW_BUILD=$(B))
endef

$(eval $(call scan_chains_rule,hpt_slice))
$(eval $(call scan_chains_rule,hpt_top,$(call scan_files,hpt_slice)))

check-scan: $(foreach level,$(SCAN_LEVELS),$(call scan_files,$(level)))
	$(foreach level,$(SCAN_LEVELS),python3 scripts/check_scan_shift.py $(CHECKS_WORK)/$(level)/scan_chains.json \
	  --files $(CHECKS_WORK)/$(level)/scan_netlist.f &&) true

own-checks: check-reset check-power check-clamps check-scan

# Each check on its own bad inputs
test-checks:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/test_checks.py

# ROUTED LAYOUT
# The floorplan, scan and size targets on each level's final DEF, which the last stage writes beside its
# database. Both levels run, so that every figure is printed, and either one's miss fails.
.PHONY: check-routed
check-routed: $(B)/hpt_slice/6_final.odb $(B)/hpt_top/6_final.odb
	python3 scripts/check_layout.py hpt_slice --build $(B) --def $(B)/hpt_slice/6_final.def; slice=$$?; \
	python3 scripts/check_layout.py hpt_top --build $(B) --def $(B)/hpt_top/6_final.def && test $$slice -eq 0

# IR BUDGET
# Each rail's drop over both levels from their whole sign-off runs, at 1.25 times peak, against 3%
.PHONY: ir-budget
ir-budget:
	python3 scripts/ir_budget.py $(B)/signoff/hpt_slice/report.json $(B)/signoff/hpt_top/report.json
