# Release 1.2: release 1.1 with register-bank clock gates in the slice. The Makefile includes this after
# tools/flow.mk, tools/eco.mk and scripts/eco.mk. Releases 1.0 and 1.1 stay where their own rules build them;
# release 1.2 reads them and writes under L.

L := $(B)/lp
LP_PATCHES := $(ECO_PATCHES) lp/rtl.patch
LP_SLICE := $(L)/hpt_slice
LP_TOP := $(L)/hpt_top

.PHONY: lp lp-sources lp-slice lp-top lp-route

# SOURCES
# The RTL and the bench with ECO 1's patches and then the clock gates, and design files that name the copy
$(L)/stamps/sources: $(LP_PATCHES) scripts/eco_sources.py $(SLICE_RTL) $(TOP_RTL) design.json designs/hpt_slice.json \
    $(wildcard tb/*.sv) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(L)/src/design.json: $(L)/stamps/sources
	python3 scripts/eco_sources.py --out $(L)/src $(LP_PATCHES) > $(L)/stamps/sources.log

LP_SLICE_RTL = $(call json_files,$(L)/src/designs/hpt_slice.json)
LP_TOP_RTL = $(call json_files,$(L)/src/design.json)

lp-sources: $(L)/src/design.json

# SLICE SYNTHESIS
$(LP_SLICE)/stamps/1_synth: $(L)/src/design.json constraints/hpt_slice/flow.sdc constraints/hpt_slice/slice.sdc \
    tools/synth.tcl tools/flow.mk flow/platform.tcl flow/hpt_slice/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(LP_SLICE_RTL))

$(LP_SLICE)/1_synth.v: $(LP_SLICE)/stamps/1_synth
	$(call synthesize_at,$(LP_SLICE),hpt_slice,constraints/hpt_slice/flow.sdc,$(LP_SLICE_RTL))

# SLICE LAYOUT
# The release's own stages from synthesis, on its floorplan, pins and grid
LP_LAYOUT_INPUTS := lp/layout.mk flow/common.tcl flow/platform.tcl flow/hpt_slice/settings.tcl $(wildcard constraints/hpt_slice/*.sdc) \
  tools/flow.mk tools/eco.mk $(wildcard tools/hooks/*.tcl)
lp_input_2_1_floorplan := $(LP_SLICE)/1_synth.v

include lp/layout.mk
lp_input_2_3_pdn := $(LP_SLICE)/2_2_tapcell.odb $(LP_SLICE_PINS)

define lp_stage
$(LP_SLICE)/stamps/$(1): $(if $(lp_input_$(1)),$(lp_input_$(1)),$(LP_SLICE)/$(2).odb) $(call script_$(1),hpt_slice) \
    $(LP_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(LP_SLICE)/$(1).odb: $(LP_SLICE)/stamps/$(1)
	$$(call layout_at,$(LP_SLICE),hpt_slice,$(call script_$(1),hpt_slice),$(1),$(LP_LAYOUT_SETTINGS))
endef

LP_STAGE_PAIRS := $(join $(LAYOUT_STAGES),$(addprefix :,x $(wordlist 2,$(words $(LAYOUT_STAGES)),x $(LAYOUT_STAGES))))
$(foreach pair,$(LP_STAGE_PAIRS),$(eval $(call lp_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(LP_SLICE)/6_final.def $(LP_SLICE)/6_final.v $(LP_SLICE)/6_final.spef: $(LP_SLICE)/6_final.odb ;

$(LP_SLICE)/stamps/6_final_gds: $(LP_SLICE)/6_final.odb $(LP_SLICE)/6_final.def flow/merge_gds.py flow/platform.tcl \
    flow/hpt_slice/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LP_SLICE)/6_final.gds: $(LP_SLICE)/stamps/6_final_gds
	python3 flow/merge_gds.py hpt_slice --build $(L) > $(LP_SLICE)/logs/6_final_gds.log 2>&1

lp-route: $(LP_SLICE)/5_2_detail_route.odb

# SLICE VIEWS
# One corner a session, as for the release
$(LP_SLICE)/stamps/views: $(LP_SLICE)/6_final.odb flow/views.tcl $(LP_LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LP_SLICE)/views/hpt_slice_%.lib: $(LP_SLICE)/stamps/views
	$(call layout_at,$(LP_SLICE),hpt_slice,flow/views.tcl,views_$*,VIEW_CORNER=$* VIEW_STAGE=6_final)

$(LP_SLICE)/views/hpt_slice.lef: $(LP_SLICE)/views/hpt_slice_slow.lib

LP_SLICE_VIEWS := $(foreach corner,slow typical fast,$(LP_SLICE)/views/hpt_slice_$(corner).lib) \
  $(LP_SLICE)/views/hpt_slice.lef

lp-slice: $(LP_SLICE)/6_final.odb $(LP_SLICE)/6_final.gds $(LP_SLICE_VIEWS)

# TOP
# The top's own layout as released, with the new slice's views and GDS. Its synthesized netlist is made
# again from the patched RTL for the equivalence check.
$(LP_TOP)/6_final.%: $(B)/hpt_top/6_final.%
	@mkdir -p $(LP_TOP)
	cp $< $@

$(LP_TOP)/stamps/1_synth: $(L)/src/design.json $(wildcard constraints/hpt_top/*.sdc) $(LP_SLICE)/views/hpt_slice_slow.lib \
    tools/synth.tcl tools/flow.mk flow/platform.tcl flow/hpt_top/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(LP_TOP_RTL))

$(LP_TOP)/1_synth.v: $(LP_TOP)/stamps/1_synth
	$(call synthesize_at,$(LP_TOP),hpt_top,constraints/hpt_top/flow.sdc,$(LP_TOP_RTL),hpt_slice,\
	  $(LP_SLICE)/views/hpt_slice_slow.lib)

$(LP_TOP)/stamps/6_final_gds: $(LP_TOP)/6_final.def $(LP_TOP)/6_final.odb $(LP_SLICE)/6_final.gds \
    $(LP_SLICE)/views/hpt_slice.lef flow/merge_gds.py flow/platform.tcl flow/hpt_top/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LP_TOP)/6_final.gds: $(LP_TOP)/stamps/6_final_gds
	@mkdir -p $(LP_TOP)/logs
	python3 flow/merge_gds.py hpt_top --build $(L) > $(LP_TOP)/logs/6_final_gds.log 2>&1

$(LP_TOP)/stamps/views: $(LP_TOP)/6_final.odb $(LP_SLICE_VIEWS) flow/views.tcl flow/common.tcl flow/platform.tcl \
    flow/hpt_top/settings.tcl $(wildcard constraints/hpt_top/*.sdc) tools/flow.mk tools/eco.mk FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LP_TOP)/views/hpt_top_%.lib: $(LP_TOP)/stamps/views
	$(call layout_at,$(LP_TOP),hpt_top,flow/views.tcl,views_$*,VIEW_CORNER=$* VIEW_STAGE=6_final)

$(LP_TOP)/views/hpt_top.lef: $(LP_TOP)/views/hpt_top_slow.lib

LP_TOP_FILES := $(addprefix $(LP_TOP)/6_final.,odb def v spef gds) $(LP_TOP)/1_synth.v \
  $(foreach corner,slow typical fast,$(LP_TOP)/views/hpt_top_$(corner).lib) $(LP_TOP)/views/hpt_top.lef

lp-top: $(LP_TOP_FILES)

lp: lp-sources lp-slice lp-top

# OWN CHECKS ON RELEASE 1.2'S FINAL NETLISTS
# The same scripts as for releases 1.0 and 1.1, on the new slice and the released top around it
.PHONY: lp-checks lp-flow-check lp-routed lp-netlist-sims lp-clamps lp-scan lp-flat lp-ir-budget lp-top-layout
LP_CHECKS := $(L)/checks
LP_NETLISTS := $(LP_TOP)/6_final.v $(LP_SLICE)/6_final.v

lp-flow-check: $(LP_SLICE)/6_final.odb
	python3 scripts/check_flow.py hpt_slice --build $(L)

lp-routed: $(LP_SLICE)/6_final.odb $(LP_TOP)/6_final.def
	python3 scripts/check_layout.py hpt_slice --build $(L) --def $(LP_SLICE)/6_final.def; slice=$$?; \
	python3 scripts/check_layout.py hpt_top --build $(L) --def $(LP_TOP)/6_final.def && test $$slice -eq 0

$(LP_CHECKS)/netlist/final.f: $(LP_NETLISTS)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $^) > $@

lp-netlist-sims: $(LP_CHECKS)/netlist/final.f
	python3 scripts/check_mbist_netlist.py --files $< --work $(LP_CHECKS)/netlist/mbist
	python3 scripts/check_reset_x.py --files $< --work $(LP_CHECKS)/netlist/reset_x
	python3 scripts/check_power_x.py --files $< --work $(LP_CHECKS)/netlist/power_x

lp-clamps: $(LP_TOP)/6_final.v $(LP_TOP)/6_final.def $(LP_SLICE)/views/hpt_slice.lef
	python3 scripts/check_clamps.py $(LP_TOP)/6_final.v --def $(LP_TOP)/6_final.def --lef $(LP_SLICE)/views/hpt_slice.lef \
	  --core-reset core_rst_n

$(LP_CHECKS)/hpt_slice/scan_chains.json: $(LP_SLICE)/6_final.odb flow/scan_chains.tcl
	$(call layout_at,$(LP_CHECKS)/hpt_slice,hpt_slice,flow/scan_chains.tcl,scan_chains,\
	  FINAL_DB=$(LP_SLICE)/6_final.odb FLOW_BUILD=$(L))

$(LP_CHECKS)/hpt_top/scan_chains.json: $(LP_TOP)/6_final.odb $(LP_CHECKS)/hpt_slice/scan_chains.json flow/scan_chains.tcl
	$(call layout_at,$(LP_CHECKS)/hpt_top,hpt_top,flow/scan_chains.tcl,scan_chains,\
	  FINAL_DB=$(LP_TOP)/6_final.odb FLOW_BUILD=$(L))

lp-scan: $(LP_CHECKS)/hpt_slice/scan_chains.json $(LP_CHECKS)/hpt_top/scan_chains.json
	$(foreach level,hpt_slice hpt_top,env CHECKS_WORK=$(LP_CHECKS) python3 scripts/check_scan_shift.py $(LP_CHECKS)/$(level)/scan_chains.json \
	  --files $(LP_CHECKS)/$(level)/scan_netlist.f &&) true

$(LP_TOP)/flat/%.rpt: $(addprefix $(LP_TOP)/6_final.,odb v spef) $(addprefix $(LP_SLICE)/6_final.,odb v spef) \
    flow/flat_timing.tcl
	$(call layout_at,$(LP_TOP)/flat,hpt_top,flow/flat_timing.tcl,$*,BUILD=$(LP_TOP) FLAT_CORNER=$*)

lp-flat: $(LP_TOP)/flat/slow.rpt $(LP_TOP)/flat/fast.rpt
	python3 scripts/check_flat_timing.py $(LP_TOP)/flat --corners slow fast

lp-ir-budget:
	python3 scripts/ir_budget.py $(B)/signoff/hpt_slice-lp/report.json $(B)/signoff/hpt_top-lp/report.json

# The top's own layout is the base flow's, byte for byte
lp-top-layout: $(addprefix $(LP_TOP)/6_final.,odb def v spef)
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	  cmp -s $(B)/hpt_top/$$file $(LP_TOP)/$$file || { echo "lp: $(LP_TOP)/$$file differs from the base flow's"; exit 1; }; \
	done; echo "lp: the top's database, DEF, netlist and parasitics are the base flow's: pass"

lp-checks: lp-top-layout lp-flow-check lp-routed lp-netlist-sims lp-clamps lp-scan lp-flat lp-ir-budget

# HAND-OFF
# The release's hand-off rules on release 1.2's levels and sign-off runs, into a folder of its own
.PHONY: lp-handoff
lp-handoff: lp
	$(MAKE) -j 4 handoff HANDOFF=$(L)/handoff CHECKS_WORK=$(L)/checks \
	  HANDOFF_DIR_hpt_slice=$(LP_SLICE) HANDOFF_DIR_hpt_top=$(LP_TOP) \
	  HANDOFF_REPORT_hpt_slice=$(B)/signoff/hpt_slice-lp/report.json \
	  HANDOFF_REPORT_hpt_top=$(B)/signoff/hpt_top-lp/report.json

# SIGN-OFF
.PHONY: signoff-hpt_slice-lp signoff-hpt_top-lp
signoff-hpt_slice-lp: lp eco-slice
	@mkdir -p $(B)/signoff
	$(SIGNOFF) run signoff/hpt_slice_lp.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(B)/signoff/hpt_slice-lp

signoff-hpt_top-lp: lp signoff-hpt_slice-lp
	@mkdir -p $(B)/signoff
	$(SIGNOFF) run signoff/hpt_top_lp.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(B)/signoff/hpt_top-lp

# CONTINUOUS INTEGRATION
# Release 1.2's slice through detailed routing beside release 1.0's flow, its router and slack checks, and
# the bench and coverage on its RTL. Its mutants, sign-off and own checks are left to make signoff.
.PHONY: ci-flows lp-ci
ci-flows:
	$(MAKE) -j 2 flow lp-route

lp-ci: lp-flow-check
	@mkdir -p $(B)/signoff
	signoff run signoff/hpt_slice_lp.toml --only lock,design,bench,coverage -j 8 --out $(B)/signoff/hpt_slice-lp.function
