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
LP_LAYOUT_INPUTS := scripts/lp.mk flow/common.tcl flow/platform.tcl flow/hpt_slice/settings.tcl $(wildcard constraints/hpt_slice/*.sdc) \
  tools/flow.mk tools/eco.mk $(wildcard tools/hooks/*.tcl)
lp_input_2_1_floorplan := $(LP_SLICE)/1_synth.v

# Release 1.0's outline in um, which the sign-off's frozen check holds against release 1.1's layout
LP_SLICE_OUTLINE := 111.456 112.320

define lp_stage
$(LP_SLICE)/stamps/$(1): $(if $(lp_input_$(1)),$(lp_input_$(1)),$(LP_SLICE)/$(2).odb) $(call script_$(1),hpt_slice) \
    $(LP_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(LP_SLICE)/$(1).odb: $(LP_SLICE)/stamps/$(1)
	$$(call layout_at,$(LP_SLICE),hpt_slice,$(call script_$(1),hpt_slice),$(1),SLICE_OUTLINE="$(LP_SLICE_OUTLINE)" CLOCK_GATE_COPIES=1)
endef

LP_STAGE_PAIRS := $(join $(LAYOUT_STAGES),$(addprefix :,x $(wordlist 2,$(words $(LAYOUT_STAGES)),x $(LAYOUT_STAGES))))
$(foreach pair,$(LP_STAGE_PAIRS),$(eval $(call lp_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(LP_SLICE)/6_final.def $(LP_SLICE)/6_final.v $(LP_SLICE)/6_final.spef: $(LP_SLICE)/6_final.odb ;

$(LP_SLICE)/6_final.gds: $(LP_SLICE)/6_final.odb flow/merge_gds.py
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

$(LP_TOP)/6_final.gds: $(LP_TOP)/6_final.def $(LP_TOP)/6_final.odb $(LP_SLICE)/6_final.gds $(LP_SLICE)/views/hpt_slice.lef \
    flow/merge_gds.py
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
