# Endpoints covered by each timing exception, for every sign-off mode of both levels

.PHONY: exceptions

EXCEPTIONS_WORK ?= $(B)/checks/exceptions
EXCEPTION_LEVELS := hpt_slice hpt_top
EXCEPTIONS_NETLIST_hpt_slice ?= $(B)/hpt_slice/6_final.v
EXCEPTIONS_NETLIST_hpt_top ?= $(B)/hpt_top/6_final.v
EXCEPTIONS_TIMER ?= sta -no_splash -threads 1 -exit

# Modes as the sign-off configuration lists them
signoff_modes = $(shell python3 -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/$(1).common.toml)

# Slow-corner Liberty of the level's cells and memories, as the flow reads them. The top also reads the slice's view.
kit_liberty = $(shell printf 'source flow/platform.tcl\nsource flow/%s/settings.tcl\nputs [concat {*}[lmap vt $$vts {kit_libs $$vt slow}] [lmap name $$kit_macros {kit_macro_lib $$name}]]\n' $(1) | tclsh)
EXCEPTIONS_LIBERTY_hpt_slice = $(call kit_liberty,hpt_slice)
EXCEPTIONS_LIBERTY_hpt_top = $(call kit_liberty,hpt_top) $(B)/hpt_slice/views/hpt_slice_slow.lib

# exception_rule LEVEL MODE
define exception_rule
$(EXCEPTIONS_WORK)/$(1)/$(2).rpt: $(EXCEPTIONS_NETLIST_$(1)) $(wildcard constraints/$(1)/*.sdc) \
    scripts/exception_coverage.tcl flow/platform.tcl flow/$(1)/settings.tcl $(if $(filter hpt_top,$(1)),$(B)/hpt_slice/views/hpt_slice_slow.lib)
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	env NETLIST=$(EXCEPTIONS_NETLIST_$(1)) TOP_MODULE=$(1) LIBERTY_FILES="$$(EXCEPTIONS_LIBERTY_$(1))" \
	  SDC_FILE=constraints/$(1)/$(2).sdc MODE=$(2) REPORT_FILE=$$@.new \
	  ENDPOINTS_FILE=$(EXCEPTIONS_WORK)/$(1)/$(2).endpoints \
	  $(EXCEPTIONS_TIMER) scripts/exception_coverage.tcl > $(EXCEPTIONS_WORK)/$(1)/$(2).log 2>&1 \
	  || { tail -n 20 $(EXCEPTIONS_WORK)/$(1)/$(2).log; exit 1; }
	mv -f $$@.new $$@
endef

EXCEPTION_REPORTS := $(foreach level,$(EXCEPTION_LEVELS),\
  $(foreach mode,$(call signoff_modes,$(level)),$(EXCEPTIONS_WORK)/$(level)/$(mode).rpt))

$(foreach level,$(EXCEPTION_LEVELS),$(foreach mode,$(call signoff_modes,$(level)),\
  $(eval $(call exception_rule,$(level),$(mode)))))

exceptions: $(EXCEPTION_REPORTS)
	@cat $(EXCEPTION_REPORTS)
