include tools/flow.mk

.PHONY: all flow synth floorplan place views test ci check early model clean FORCE
.PHONY: flow-check function-checks unit-tests
.PHONY: route final
.PHONY: hpt_slice-synth hpt_slice-floorplan hpt_slice-place hpt_slice-route hpt_slice-final hpt_slice-views
.PHONY: hpt_top-synth hpt_top-floorplan hpt_top-place hpt_top-route hpt_top-final
.DELETE_ON_ERROR:

all: flow

comma := ,

# Build output goes under build/, a link to the build area
B ?= build

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call json_files,designs/hpt_slice.json)
TOP_RTL := $(call json_files,design.json)

# stamp INPUTS: the hash of the inputs' contents and of the tool versions. The file changes only when the
# hash does, so a stage is redone when its inputs change, not when they are merely touched.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
$(B)/hpt_slice/stamps/1_synth: $(SLICE_RTL) constraints/hpt_slice/flow.sdc constraints/hpt_slice/slice.sdc \
    tools/synth.tcl tools/flow.mk flow/platform.tcl flow/hpt_slice/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(B)/hpt_slice/1_synth.v: $(B)/hpt_slice/stamps/1_synth
	$(call synthesize,hpt_slice,constraints/hpt_slice/flow.sdc,$(SLICE_RTL))

SLICE_VIEWS := $(B)/hpt_slice/views/hpt_slice_slow.lib $(B)/hpt_slice/views/hpt_slice_fast.lib \
  $(B)/hpt_slice/views/hpt_slice_typical.lib

$(B)/hpt_top/stamps/1_synth: $(TOP_RTL) $(wildcard constraints/hpt_top/*.sdc) $(B)/hpt_slice/views/hpt_slice_slow.lib \
    tools/synth.tcl tools/flow.mk flow/platform.tcl flow/hpt_top/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(B)/hpt_top/1_synth.v: $(B)/hpt_top/stamps/1_synth
	$(call synthesize,hpt_top,constraints/hpt_top/flow.sdc,$(TOP_RTL),hpt_slice,$(B)/hpt_slice/views/hpt_slice_slow.lib)

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own
LAYOUT_STAGES := 2_1_floorplan 2_2_tapcell 2_3_pdn 2_4_scan_swap 3_1_global_place 3_2_scan_stitch 3_3_resize 3_place \
  4_cts 5_1_global_route 5_2_detail_route 6_final
script_2_1_floorplan = flow/$(1)/floorplan.tcl
script_2_2_tapcell = flow/tapcell.tcl
script_2_3_pdn = flow/$(1)/pdn.tcl
script_2_4_scan_swap = flow/scan_swap.tcl
script_3_1_global_place = flow/global_place.tcl
script_3_2_scan_stitch = flow/scan_stitch.tcl
script_3_3_resize = flow/resize.tcl
script_3_place = flow/detail_place.tcl
script_4_cts = flow/cts.tcl
script_5_1_global_route = flow/global_route.tcl
script_5_2_detail_route = flow/detail_route.tcl
script_6_final = flow/finish.tcl

input_2_1_floorplan = $(B)/$(1)/1_synth.v
input_2_2_tapcell = $(B)/$(1)/2_1_floorplan.odb
input_2_3_pdn = $(B)/$(1)/2_2_tapcell.odb
input_2_4_scan_swap = $(B)/$(1)/2_3_pdn.odb
input_3_1_global_place = $(B)/$(1)/2_4_scan_swap.odb
input_3_2_scan_stitch = $(B)/$(1)/3_1_global_place.odb
input_3_3_resize = $(B)/$(1)/3_2_scan_stitch.odb
input_3_place = $(B)/$(1)/3_3_resize.odb
input_4_cts = $(B)/$(1)/3_place.odb
input_5_1_global_route = $(B)/$(1)/4_cts.odb
input_5_2_detail_route = $(B)/$(1)/5_1_global_route.odb
input_6_final = $(B)/$(1)/5_2_detail_route.odb

layout_inputs = flow/common.tcl flow/platform.tcl flow/$(1)/settings.tcl $(wildcard constraints/$(1)/*.sdc) tools/flow.mk \
  $(wildcard tools/hooks/*.tcl)
layout_extra_hpt_top = $(SLICE_VIEWS) $(B)/hpt_slice/views/hpt_slice.lef

define layout_stage
$(B)/$(1)/stamps/$(2): $(call input_$(2),$(1)) $(call script_$(2),$(1)) $(call layout_inputs,$(1)) \
    $(layout_extra_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(B)/$(1)/$(2).odb: $(B)/$(1)/stamps/$(2)
	$$(call layout,$(1),$(call script_$(2),$(1)),$(2))
endef

$(foreach level,hpt_slice hpt_top,$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# VIEWS
# The top places the routed slice by its abstract and times it by one Liberty view a corner, each written
# in a session of its own. The top's views are written the same way for hand-off.
define level_views
$(B)/$(1)/stamps/views: $(B)/$(1)/6_final.odb flow/views.tcl $(call layout_inputs,$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(B)/$(1)/views/$(1)_%.lib: $(B)/$(1)/stamps/views
	$$(call layout,$(1),flow/views.tcl,views_$$*,VIEW_CORNER=$$* VIEW_STAGE=6_final)

$(B)/$(1)/views/$(1).lef: $(B)/$(1)/views/$(1)_slow.lib
endef

$(foreach level,hpt_slice hpt_top,$(eval $(call level_views,$(level))))

# GDS
# The routed DEF with the kit's cell layouts, and at the top the slice's own GDS, merged by the layout viewer's
# library. Like every stage, a merge is redone when the content of its inputs changes, not their dates: the
# merged file carries the time of its writing, so a merge redone for a date alone gives a GDS that no
# sign-off run has read.
GDS_INPUTS = $(B)/$(1)/6_final.odb $(B)/$(1)/6_final.def flow/merge_gds.py flow/platform.tcl flow/$(1)/settings.tcl

$(B)/hpt_slice/stamps/6_final_gds: $(call GDS_INPUTS,hpt_slice) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(B)/hpt_slice/6_final.gds: $(B)/hpt_slice/stamps/6_final_gds
	python3 flow/merge_gds.py hpt_slice --build $(B) > $(B)/hpt_slice/logs/6_final_gds.log 2>&1

$(B)/hpt_top/stamps/6_final_gds: $(call GDS_INPUTS,hpt_top) $(B)/hpt_slice/6_final.gds $(B)/hpt_slice/views/hpt_slice.lef \
    FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(B)/hpt_top/6_final.gds: $(B)/hpt_top/stamps/6_final_gds
	python3 flow/merge_gds.py hpt_top --build $(B) > $(B)/hpt_top/logs/6_final_gds.log 2>&1

# TARGETS BY LEVEL AND STAGE
hpt_slice-synth: $(B)/hpt_slice/1_synth.v
hpt_slice-floorplan: $(B)/hpt_slice/2_4_scan_swap.odb
hpt_slice-place: $(B)/hpt_slice/3_place.odb
hpt_slice-route: $(B)/hpt_slice/5_2_detail_route.odb
hpt_slice-final: $(B)/hpt_slice/6_final.odb $(B)/hpt_slice/6_final.gds
hpt_slice-views: $(SLICE_VIEWS) $(B)/hpt_slice/views/hpt_slice.lef
hpt_top-synth: $(B)/hpt_top/1_synth.v
hpt_top-floorplan: $(B)/hpt_top/2_4_scan_swap.odb
hpt_top-place: $(B)/hpt_top/3_place.odb
hpt_top-route: $(B)/hpt_top/5_2_detail_route.odb
hpt_top-final: $(B)/hpt_top/6_final.odb $(B)/hpt_top/6_final.gds

synth: hpt_slice-synth hpt_top-synth
floorplan: hpt_slice-floorplan hpt_top-floorplan
place: hpt_slice-place hpt_top-place
route: hpt_slice-route hpt_top-route
final: hpt_slice-final hpt_top-final
views: hpt_slice-views

# The flow at full size: both levels to GDS, and the routed slice's views
flow: final views

# HAND-OFF VIEWS
# Each level's GDS, abstract, Liberty a corner, netlist, parasitics and constraints by mode and corner, and the
# top's UPF, in one folder. The views of both levels are written from their routed databases by the views rule.
# The hand-off checks and the manifest of scripts/handoff.mk come last, so a folder without its manifest is
# incomplete.
CORNERS := slow typical fast
HANDOFF ?= $(B)/handoff
HANDOFF_LEVELS := hpt_slice hpt_top
HANDOFF_MODES_hpt_slice := func scan_shift mbist
HANDOFF_MODES_hpt_top := func scan_shift mbist slices_off
HANDOFF_SDC_hpt_slice := slice.sdc
HANDOFF_SDC_hpt_top := top.sdc
HANDOFF_BLOCKS_hpt_top := hpt_slice

# SOURCES
# Each level's build folder and sign-off run, which another build overrides. The parasitics are the sign-off's
# own extraction, which counts the via resistance that the flow's leaves out, so that the hand-off times as the
# sign-off did. ASAP7 has one set of extraction rules, so that file serves every corner. A build without a
# sign-off run can hand off the flow's 6_final.spef instead.
HANDOFF_DIR_hpt_slice ?= $(B)/hpt_slice
HANDOFF_DIR_hpt_top ?= $(B)/hpt_top
HANDOFF_REPORT_hpt_slice ?= $(B)/signoff/hpt_slice/report.json
HANDOFF_REPORT_hpt_top ?= $(B)/signoff/hpt_top/report.json
HANDOFF_SPEF_hpt_slice ?= $(dir $(HANDOFF_REPORT_hpt_slice))parasitics/SS.spef
HANDOFF_SPEF_hpt_top ?= $(dir $(HANDOFF_REPORT_hpt_top))parasitics/SS.spef

# Kit files of a level as the flow reads them: the abstracts, and the Liberty at one corner
handoff_lef = $(shell printf 'source flow/platform.tcl\nsource flow/%s/settings.tcl\nputs [concat $$tech_lef [lmap vt $$vts {kit_cell_lef $$vt}] [lmap name $$kit_macros {kit_macro_lef $$name}]]\n' $(1) | tclsh)
handoff_liberty = $(shell printf 'source flow/platform.tcl\nsource flow/%s/settings.tcl\nputs [concat {*}[lmap vt $$vts {kit_libs $$vt %s}] [lmap name $$kit_macros {kit_macro_lib $$name}]]\n' $(1) $(2) | tclsh)
handoff_corner_tag = $(shell printf 'source flow/platform.tcl\nputs [dict get $$corner_tags %s]\n' $(1) | tclsh)
HANDOFF_SDC_WRITER ?= openroad -no_splash -no_init -threads 1 -exit

# handoff_level LEVEL
define handoff_level
.PHONY: handoff-$(1) handoff-$(1)-views
handoff-$(1)-views: $(HANDOFF_DIR_$(1))/6_final.gds $(HANDOFF_DIR_$(1))/6_final.v $(HANDOFF_SPEF_$(1)) \
    $(foreach corner,$(CORNERS),$(HANDOFF_DIR_$(1))/views/$(1)_$(corner).lib) $(HANDOFF_DIR_$(1))/views/$(1).lef
	@rm -f $(HANDOFF)/MANIFEST.txt $(HANDOFF)/MANIFEST.sha256
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/sdc
	@for other in $(dir $(HANDOFF_SPEF_$(1)))*.spef; do \
	  cmp -s $$$$other $(HANDOFF_SPEF_$(1)) || { echo "hand-off: $$$$other differs from $(HANDOFF_SPEF_$(1))"; exit 1; }; \
	done
	cp $(HANDOFF_DIR_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_DIR_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(HANDOFF_SPEF_$(1)) $(HANDOFF)/$(1)/$(1).spef
	cp $(HANDOFF_DIR_$(1))/views/$(1).lef $(foreach corner,$(CORNERS),$(HANDOFF_DIR_$(1))/views/$(1)_$(corner).lib) \
	  $(HANDOFF)/$(1)/

handoff-$(1): $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(CORNERS),handoff-sdc-$(1)-$(mode)-$(corner)))
endef

# CONSTRAINTS
# The constraints of each mode as the timer holds them after reading them on the final netlist with the
# handed-off parasitics, one corner a session as the sign-off reads them, so that each port budget's reference
# register is the one that the sign-off took at that corner. The written files source nothing.
# handoff_sdc LEVEL MODE CORNER
define handoff_sdc
.PHONY: handoff-sdc-$(1)-$(2)-$(3)
handoff-sdc-$(1)-$(2)-$(3): handoff-$(1)-views constraints/$(1)/$(2).sdc constraints/$(1)/$(HANDOFF_SDC_$(1)) \
    scripts/write_handoff_sdc.tcl flow/platform.tcl flow/$(1)/settings.tcl \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR_$(block))/views/$(block).lef $(HANDOFF_DIR_$(block))/views/$(block)_$(3).lib)
	@mkdir -p $$(HANDOFF_LOGS)/sdc
	@echo "write_handoff_sdc.tcl: $(1) $(2) at $(3)"
	@env LEF_FILES="$$(call handoff_lef,$(1)) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR_$(block))/views/$(block).lef)" \
	  LIBERTY_FILES="$$(call handoff_liberty,$(1),$(3)) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR_$(block))/views/$(block)_$(3).lib)" \
	  NETLIST=$(HANDOFF_DIR_$(1))/6_final.v TOP_MODULE=$(1) SPEF_FILE=$(HANDOFF_SPEF_$(1)) SDC_FILE=constraints/$(1)/$(2).sdc \
	  CORNER=$(3) OUT_FILE=$(HANDOFF)/$(1)/sdc/$(2)_$(3).sdc \
	  $(HANDOFF_SDC_WRITER) scripts/write_handoff_sdc.tcl > $$(HANDOFF_LOGS)/sdc/write_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_LOGS)/sdc/write_$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

handoff-upf: upf/hpt_top.upf
	@rm -f $(HANDOFF)/MANIFEST.txt $(HANDOFF)/MANIFEST.sha256
	mkdir -p $(HANDOFF)/upf
	cp upf/hpt_top.upf $(HANDOFF)/upf/

.PHONY: handoff handoff-upf
handoff-manifest: check-handoff handoff-upf $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
handoff: handoff-manifest

# SIGN-OFF
# The whole sign-off command at each level, one level at a time, then the own checks. Open items must be
# listed in signoff/pending; anything else fails.
# Release 1.0's two levels, then ECO 1's two, each a release run with nothing open.
.PHONY: signoff signoff-hpt_slice signoff-hpt_top signoff-hpt_slice-eco1 signoff-hpt_top-eco1 bumps
SIGNOFF_JOBS ?= 5
SIGNOFF_LAST_JOBS ?= 14
SIGNOFF_RELEASE ?= --release

signoff-hpt_slice: flow
	@mkdir -p $(B)/signoff
	$(SIGNOFF) run signoff/hpt_slice.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(B)/signoff/hpt_slice

signoff-hpt_top: flow signoff-hpt_slice
	@mkdir -p $(B)/signoff
	$(SIGNOFF) run signoff/hpt_top.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(B)/signoff/hpt_top

signoff-hpt_slice-eco1: eco
	@mkdir -p $(B)/signoff
	$(SIGNOFF) run signoff/hpt_slice_eco1.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(B)/signoff/hpt_slice-eco1

signoff-hpt_top-eco1: eco signoff-hpt_slice-eco1
	@mkdir -p $(B)/signoff
	$(SIGNOFF) run signoff/hpt_top_eco1.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(B)/signoff/hpt_top-eco1

# The six levels once every build is made: the three slices side by side, then the three tops one at a time,
# each with all cores. Two tops beside a slice ran out of the machine's 47 GB (each top's run holds about 13 GB
# and its timer and simulator jobs 1 to 2.5 GB each), and the kernel stopped both.
.PHONY: signoff-levels
signoff-levels: flow eco lp
	$(MAKE) -j 3 signoff-hpt_slice signoff-hpt_slice-eco1 signoff-hpt_slice-lp; status=$$?; \
	mkdir -p $(B)/signoff; \
	for top in hpt_top:hpt_top hpt_top_eco1:hpt_top-eco1 hpt_top_lp:hpt_top-lp; do \
	  $(SIGNOFF) run signoff/$${top%%:*}.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_LAST_JOBS) \
	    --out $(B)/signoff/$${top#*:} || status=1; \
	done; \
	test $$status -eq 0

signoff: signoff-levels check check-routed flow-check own-checks ir-budget exceptions check-flat netlist-sims handoff \
  eco-checks eco-handoff lp-checks lp-handoff survivor-proofs check-slice-gaps

# The top's bump feed points for the IR analysis, from its routed mesh
bumps: $(B)/hpt_top/6_final.odb
	python3 scripts/bump_map.py $(B)/hpt_top/6_final.def --out signoff/hpt_top.bumps.toml

# CHECKS
check: place
	python3 scripts/check_layout.py hpt_slice --build $(B)
	python3 scripts/check_layout.py hpt_top --build $(B)

early: place
	$(call early_checks,hpt_slice,$(B)/hpt_slice/3_place.def)
	$(call early_checks,hpt_top,$(B)/hpt_top/3_place.def)

# The finished layout of each level: router violations, wiring, overflow and slack, unless listed as open
flow-check: flow
	python3 scripts/check_flow.py hpt_slice --build $(B)
	python3 scripts/check_flow.py hpt_top --build $(B)

# Lock, design, bench, coverage and mutants at both levels, side by side; each run has a folder of its own
FUNCTION_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
function-checks:
	@mkdir -p $(B)/signoff
	signoff run signoff/hpt_slice.toml --only $(FUNCTION_CHECKS) -j 7 --out $(B)/signoff/hpt_slice.function \
	  > $(B)/signoff/hpt_slice.function.log 2>&1 & slice=$$!; \
	signoff run signoff/hpt_top.toml --only $(FUNCTION_CHECKS) -j 7 --out $(B)/signoff/hpt_top.function \
	  > $(B)/signoff/hpt_top.function.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	cat $(B)/signoff/hpt_slice.function.log $(B)/signoff/hpt_top.function.log; \
	test $$slice -eq 0 && test $$top -eq 0

unit-tests:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests

test: unit-tests ci-flows flow flow-check check early function-checks equiv check-reset check-power check-clamps \
  check-scan netlist-sims check-flat check-routed eco-ci lp-ci check-slice-gaps

ci: test

model:
	$(MAKE) -C model/murphi model

clean:
	rm -rf $(B)/hpt_slice $(B)/hpt_top

# OWN CHECKS AND EQUIVALENCE
include scripts/checks.mk
include scripts/netlist_sims.mk
include scripts/handoff.mk
include scripts/exceptions.mk
include scripts/flat_timing.mk
include tools/equivalence.mk
include tools/eco.mk
include scripts/eco.mk
include scripts/survivors.mk
include scripts/slice_gaps.mk
include scripts/lp.mk
include scripts/power.mk
