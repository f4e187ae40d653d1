# ECO 1 on release 1.0: the drain turn. The Makefile includes this after tools/flow.mk and tools/eco.mk.
# Release 1.0's databases stay where its own rules build them; the ECO reads them and writes under E.

E := $(B)/eco1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SLICE := $(E)/hpt_slice
ECO_TOP := $(E)/hpt_top

.PHONY: eco eco-sources eco-slice eco-top eco-views eco-frozen

# SOURCES
# The RTL and the bench with the ECO's patches, and design files that name the copy
$(E)/stamps/sources: $(ECO_PATCHES) scripts/eco_sources.py $(SLICE_RTL) $(TOP_RTL) design.json designs/hpt_slice.json \
    $(wildcard tb/*.sv) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(E)/src/design.json: $(E)/stamps/sources
	python3 scripts/eco_sources.py --out $(E)/src $(ECO_PATCHES) > $(E)/stamps/sources.log

ECO_SLICE_RTL = $(call json_files,$(E)/src/designs/hpt_slice.json)
ECO_TOP_RTL = $(call json_files,$(E)/src/design.json)

eco-sources: $(E)/src/design.json

# SLICE SYNTHESIS
# The patched slice, with the release's synthesis script and settings
$(ECO_SLICE)/stamps/1_synth: $(E)/src/design.json constraints/hpt_slice/flow.sdc constraints/hpt_slice/slice.sdc \
    tools/synth.tcl tools/flow.mk flow/platform.tcl flow/hpt_slice/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_SLICE_RTL))

$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/stamps/1_synth
	$(call synthesize_at,$(ECO_SLICE),hpt_slice,constraints/hpt_slice/flow.sdc,$(ECO_SLICE_RTL))

# PATCH
# The fan-in cones of the registers whose next state changed, and the new registers, from the patched
# netlist; nets of the released layout that already have a function of the cones are taken from there
ECO_PLATFORM := $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ECO_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(ECO_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(ECO_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

$(ECO_SLICE)/stamps/eco_patch: $(ECO_SLICE)/1_synth.v $(B)/hpt_slice/6_final.v $(B)/hpt_slice/1_synth.v \
    scripts/eco_patch.py scripts/netlist.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SLICE)/eco_patch.tcl: $(ECO_SLICE)/stamps/eco_patch
	@mkdir -p $(ECO_SLICE)/reports
	python3 scripts/eco_patch.py --old $(B)/hpt_slice/6_final.v --old-synth $(B)/hpt_slice/1_synth.v \
	  --new $(ECO_SLICE)/1_synth.v \
	  --liberty $(ECO_LIBS) --macro fakeram_256x128 fakeram7_256x32 \
	  --tcl $@ --report $(ECO_SLICE)/reports/eco_cones.rpt

# LAYOUT
# The patch on the released routed slice, then its routing, fill and final checks by the release's own stages
ECO_LAYOUT_INPUTS := flow/common.tcl flow/platform.tcl flow/hpt_slice/settings.tcl $(wildcard constraints/hpt_slice/*.sdc) \
  tools/flow.mk tools/eco.mk $(wildcard tools/hooks/*.tcl)

$(ECO_SLICE)/stamps/5_1_global_route: $(ECO_SLICE)/eco_patch.tcl $(B)/hpt_slice/6_final.odb flow/eco/patch.tcl \
    $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SLICE)/5_1_global_route.odb: $(ECO_SLICE)/stamps/5_1_global_route
	$(call layout_at,$(ECO_SLICE),hpt_slice,flow/eco/patch.tcl,5_1_eco_patch,\
	  ECO_START=$(B)/hpt_slice/6_final.odb ECO_PATCH=$(ECO_SLICE)/eco_patch.tcl)

$(ECO_SLICE)/stamps/5_2_detail_route: $(ECO_SLICE)/5_1_global_route.odb flow/detail_route.tcl $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SLICE)/5_2_detail_route.odb: $(ECO_SLICE)/stamps/5_2_detail_route
	$(call layout_at,$(ECO_SLICE),hpt_slice,flow/detail_route.tcl,5_2_detail_route)

$(ECO_SLICE)/stamps/6_final: $(ECO_SLICE)/5_2_detail_route.odb flow/finish.tcl $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/stamps/6_final
	$(call layout_at,$(ECO_SLICE),hpt_slice,flow/finish.tcl,6_final)

$(ECO_SLICE)/6_final.def $(ECO_SLICE)/6_final.v $(ECO_SLICE)/6_final.spef: $(ECO_SLICE)/6_final.odb ;

$(ECO_SLICE)/stamps/6_final_gds: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.def flow/merge_gds.py flow/platform.tcl \
    flow/hpt_slice/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/stamps/6_final_gds
	python3 flow/merge_gds.py hpt_slice --build $(E) > $(ECO_SLICE)/logs/6_final_gds.log 2>&1

# SLICE VIEWS
# One corner a session, as for the release
$(ECO_SLICE)/stamps/views: $(ECO_SLICE)/6_final.odb flow/views.tcl $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SLICE)/views/hpt_slice_%.lib: $(ECO_SLICE)/stamps/views
	$(call layout_at,$(ECO_SLICE),hpt_slice,flow/views.tcl,views_$*,VIEW_CORNER=$* VIEW_STAGE=6_final)

$(ECO_SLICE)/views/hpt_slice.lef: $(ECO_SLICE)/views/hpt_slice_slow.lib

ECO_SLICE_VIEWS := $(foreach corner,slow typical fast,$(ECO_SLICE)/views/hpt_slice_$(corner).lib) \
  $(ECO_SLICE)/views/hpt_slice.lef

eco-slice: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.gds $(ECO_SLICE_VIEWS)

# TOP
# The top's own layout as released, with the new slice's views and GDS. Its synthesized netlist is made
# again from the patched RTL for the equivalence check.
$(ECO_TOP)/6_final.%: $(B)/hpt_top/6_final.%
	@mkdir -p $(ECO_TOP)
	cp $< $@

$(ECO_TOP)/stamps/1_synth: $(E)/src/design.json $(wildcard constraints/hpt_top/*.sdc) $(ECO_SLICE)/views/hpt_slice_slow.lib \
    tools/synth.tcl tools/flow.mk flow/platform.tcl flow/hpt_top/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_TOP_RTL))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/stamps/1_synth
	$(call synthesize_at,$(ECO_TOP),hpt_top,constraints/hpt_top/flow.sdc,$(ECO_TOP_RTL),hpt_slice,\
	  $(ECO_SLICE)/views/hpt_slice_slow.lib)

$(ECO_TOP)/stamps/6_final_gds: $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.odb $(ECO_SLICE)/6_final.gds \
    $(ECO_SLICE)/views/hpt_slice.lef flow/merge_gds.py flow/platform.tcl flow/hpt_top/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamps/6_final_gds
	@mkdir -p $(ECO_TOP)/logs
	python3 flow/merge_gds.py hpt_top --build $(E) > $(ECO_TOP)/logs/6_final_gds.log 2>&1

$(ECO_TOP)/stamps/views: $(ECO_TOP)/6_final.odb $(ECO_SLICE_VIEWS) flow/views.tcl flow/common.tcl flow/platform.tcl \
    flow/hpt_top/settings.tcl $(wildcard constraints/hpt_top/*.sdc) tools/flow.mk tools/eco.mk FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_TOP)/views/hpt_top_%.lib: $(ECO_TOP)/stamps/views
	$(call layout_at,$(ECO_TOP),hpt_top,flow/views.tcl,views_$*,VIEW_CORNER=$* VIEW_STAGE=6_final)

$(ECO_TOP)/views/hpt_top.lef: $(ECO_TOP)/views/hpt_top_slow.lib

ECO_TOP_FILES := $(addprefix $(ECO_TOP)/6_final.,odb def v spef gds) $(ECO_TOP)/1_synth.v \
  $(foreach corner,slow typical fast,$(ECO_TOP)/views/hpt_top_$(corner).lib) $(ECO_TOP)/views/hpt_top.lef

eco-top: $(ECO_TOP_FILES)

eco: eco-sources eco-slice eco-top

# FROZEN LIST
# The released cells that the patch replaced and the registers it added, for the slice's [frozen] table
eco-frozen: $(ECO_SLICE)/6_final.odb
	python3 scripts/eco_frozen.py $(ECO_SLICE)/reports/eco_patch.rpt --out signoff/hpt_slice_eco1.frozen.toml

# OWN CHECKS ON THE ECO'S FINAL NETLISTS
# The same scripts as for the release, on the ECO's layouts: the router's results and the layout targets, the
# four-state reset and power cycle, MBIST through the TAP, the clamp trace, scan shift through every chain,
# flat timing and the IR budget over both levels
.PHONY: eco-checks eco-flow-check eco-routed eco-netlist-sims eco-clamps eco-scan eco-flat eco-ir-budget
ECO_CHECKS := $(E)/checks
ECO_NETLISTS := $(ECO_TOP)/6_final.v $(ECO_SLICE)/6_final.v

eco-flow-check: $(ECO_SLICE)/6_final.odb
	python3 scripts/check_flow.py hpt_slice --build $(E)

eco-routed: $(ECO_SLICE)/6_final.odb $(ECO_TOP)/6_final.def
	python3 scripts/check_layout.py hpt_slice --build $(E) --def $(ECO_SLICE)/6_final.def; slice=$$?; \
	python3 scripts/check_layout.py hpt_top --build $(E) --def $(ECO_TOP)/6_final.def && test $$slice -eq 0

$(ECO_CHECKS)/netlist/final.f: $(ECO_NETLISTS)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $^) > $@

eco-netlist-sims: $(ECO_CHECKS)/netlist/final.f
	python3 scripts/check_mbist_netlist.py --files $< --work $(ECO_CHECKS)/netlist/mbist
	python3 scripts/check_reset_x.py --files $< --work $(ECO_CHECKS)/netlist/reset_x
	python3 scripts/check_power_x.py --files $< --work $(ECO_CHECKS)/netlist/power_x

eco-clamps: $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.def $(ECO_SLICE)/views/hpt_slice.lef
	python3 scripts/check_clamps.py $(ECO_TOP)/6_final.v --def $(ECO_TOP)/6_final.def --lef $(ECO_SLICE)/views/hpt_slice.lef \
	  --core-reset core_rst_n

$(ECO_CHECKS)/hpt_slice/scan_chains.json: $(ECO_SLICE)/6_final.odb flow/scan_chains.tcl
	$(call layout_at,$(ECO_CHECKS)/hpt_slice,hpt_slice,flow/scan_chains.tcl,scan_chains,\
	  FINAL_DB=$(ECO_SLICE)/6_final.odb FLOW_BUILD=$(E))

$(ECO_CHECKS)/hpt_top/scan_chains.json: $(ECO_TOP)/6_final.odb $(ECO_CHECKS)/hpt_slice/scan_chains.json flow/scan_chains.tcl
	$(call layout_at,$(ECO_CHECKS)/hpt_top,hpt_top,flow/scan_chains.tcl,scan_chains,\
	  FINAL_DB=$(ECO_TOP)/6_final.odb FLOW_BUILD=$(E))

eco-scan: $(ECO_CHECKS)/hpt_slice/scan_chains.json $(ECO_CHECKS)/hpt_top/scan_chains.json
	$(foreach level,hpt_slice hpt_top,env CHECKS_WORK=$(ECO_CHECKS) python3 scripts/check_scan_shift.py $(ECO_CHECKS)/$(level)/scan_chains.json \
	  --files $(ECO_CHECKS)/$(level)/scan_netlist.f &&) true

$(ECO_TOP)/flat/%.rpt: $(addprefix $(ECO_TOP)/6_final.,odb v spef) $(addprefix $(ECO_SLICE)/6_final.,odb v spef) \
    flow/flat_timing.tcl
	$(call layout_at,$(ECO_TOP)/flat,hpt_top,flow/flat_timing.tcl,$*,BUILD=$(ECO_TOP) FLAT_CORNER=$*)

eco-flat: $(ECO_TOP)/flat/slow.rpt $(ECO_TOP)/flat/fast.rpt
	python3 scripts/check_flat_timing.py $(ECO_TOP)/flat --corners slow fast

eco-ir-budget:
	python3 scripts/ir_budget.py $(B)/signoff/hpt_slice-eco1/report.json $(B)/signoff/hpt_top-eco1/report.json

# The top's own layout is the base flow's, byte for byte, which the frozen check of the sign-off, starting from
# the released netlist, does not see whole
.PHONY: eco-top-layout
eco-top-layout: $(addprefix $(ECO_TOP)/6_final.,odb def v spef)
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	  cmp -s $(B)/hpt_top/$$file $(ECO_TOP)/$$file || { echo "eco: $(ECO_TOP)/$$file differs from the base flow's"; exit 1; }; \
	done; echo "eco: the top's database, DEF, netlist and parasitics are the base flow's: pass"

eco-checks: eco-top-layout eco-flow-check eco-routed eco-netlist-sims eco-clamps eco-scan eco-flat eco-ir-budget

# CONTINUOUS INTEGRATION
# The ECO's stage on the released slice through detailed routing and the final checks of the router, and the
# top's bench and coverage on the patched RTL. Mutants, the slice's own bench run and the rest of sign-off are
# left to make signoff.
.PHONY: eco-ci
eco-ci: eco-slice eco-flow-check
	@mkdir -p $(B)/signoff
	signoff run signoff/hpt_top_eco1.toml --only lock,design,bench,coverage -j 8 --out $(B)/signoff/hpt_top-eco1.function

# HAND-OFF
# The release's hand-off rules on the ECO's levels and sign-off runs, into a folder of the ECO
.PHONY: eco-handoff
eco-handoff: eco
	$(MAKE) -j 4 handoff HANDOFF=$(E)/handoff CHECKS_WORK=$(E)/checks \
	  HANDOFF_DIR_hpt_slice=$(ECO_SLICE) HANDOFF_DIR_hpt_top=$(ECO_TOP) \
	  HANDOFF_REPORT_hpt_slice=$(B)/signoff/hpt_slice-eco1/report.json \
	  HANDOFF_REPORT_hpt_top=$(B)/signoff/hpt_top-eco1/report.json
