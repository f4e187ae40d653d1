# Proofs that the top's surviving mutants match the design under legal stimulus, and the
# runs that must fail. Each job gets its own folder under $(B)/survivors with copies of its
# sources, the mutated file made from a patch, and the prover's work folder.

B ?= build

.PHONY: survivor-proofs

SURVIVORS := $(B)/survivors
SURVIVOR_FORMAL := formal/survivors
SURVIVOR_SOURCES := rtl/hpt_pkg.sv rtl/hpt_sync.sv rtl/hpt_reset_sync.sv rtl/top_heap.sv rtl/hpt_regfile_64x64.sv \
  rtl/hpt_regfile_32x46.sv rtl/top_mbist.sv rtl/top_supply_seq.sv rtl/slice_ctrl.sv rtl/slice_mbist.sv \
  $(wildcard $(SURVIVOR_FORMAL)/*.sv $(SURVIVOR_FORMAL)/*.sby $(SURVIVOR_FORMAL)/*.f $(SURVIVOR_FORMAL)/models/*)

# JOBS: PROOF FILE, TASK, PATCH, THE FILE IT CHANGES AND THE KIND OF RUN
# A proof task must pass. A task that must fail says so to the prover (expect fail), which
# then passes only on a counterexample. The heap's two proofs are too large for the
# prover's own engines within the time box, so their task checks the first steps from
# reset and ABC then checks the inductive step on the same model (induction).
SURVIVOR_JOBS := heap_event heap_event_short_reset mbist_element mbist_element_start \
  slice_bist_start slice_bist_release slice_bist_any_start slice_bist_short_reset \
  regfile_read regfile_read_low slice_mbist_finish slice_mbist_any_read

job_heap_event := heap event heap_event_reset top_heap.sv induction
job_heap_event_short_reset := heap event_short_reset heap_event_reset top_heap.sv counterexample
job_mbist_element := mbist idle_element mbist_idle_element top_mbist.sv proof
job_mbist_element_start := mbist start_element mbist_start_element top_mbist.sv counterexample
job_slice_bist_start := slice_bist reset_value slice_bist_start_reset slice_ctrl.sv proof
job_slice_bist_release := slice_bist release slice_bist_start_reset slice_ctrl.sv proof
job_slice_bist_any_start := slice_bist any_start slice_bist_start_reset slice_ctrl.sv counterexample
job_slice_bist_short_reset := slice_bist short_reset slice_bist_start_reset slice_ctrl.sv counterexample
job_regfile_read := heap read_enable regfile_read_enable top_heap.sv induction
job_regfile_read_low := heap read_enable_low regfile_read_enable_low top_heap.sv counterexample
job_slice_mbist_finish := slice_mbist finish_hold slice_mbist_finish_hold slice_mbist.sv proof
job_slice_mbist_any_read := slice_mbist any_read slice_mbist_finish_hold slice_mbist.sv counterexample

job_field = $(word $(2),$(job_$(1)))

# The mutated file keeps the original's module names with a suffix, so that both copies
# can stand in one miter.
$(SURVIVORS)/%/result: $(SURVIVOR_SOURCES) $(wildcard $(SURVIVOR_FORMAL)/patches/*.patch)
	rm -rf $(SURVIVORS)/$*
	mkdir -p $(SURVIVORS)/$*/patched/rtl
	cp $(SURVIVOR_SOURCES) $(SURVIVORS)/$*/
	cp rtl/$(call job_field,$*,4) $(SURVIVORS)/$*/patched/rtl/
	patch -s -p1 -d $(SURVIVORS)/$*/patched < $(SURVIVOR_FORMAL)/patches/$(call job_field,$*,3).patch
	sed -E 's/^module (\w+)/module \1_mutant/' $(SURVIVORS)/$*/patched/rtl/$(call job_field,$*,4) > $(SURVIVORS)/$*/mutant.sv
	@cd $(SURVIVORS)/$* && start=$$(date +%s); \
	  sby -f $(call job_field,$*,1).sby $(call job_field,$*,2) > sby.log 2>&1; status=$$?; \
	  grep -E 'summary|DONE' sby.log > summary.txt; \
	  if [ $$status -ne 0 ]; then cat summary.txt; echo "survivor job $* failed (sby status $$status)"; exit 1; fi; \
	  result="$$(grep -h DONE summary.txt | tail -1 | sed -E 's/.*\] //')"; \
	  if [ $(call job_field,$*,5) = induction ]; then \
	    yosys-abc -c 'read_aiger $(call job_field,$*,1)_$(call job_field,$*,2)/model/design_aiger.aig; fold; strash; ind -F 2 -v' \
	      > induction.log 2>&1; \
	    if ! grep -q 'Networks are equivalent' induction.log; then tail -3 induction.log; echo "survivor job $* failed (induction)"; exit 1; fi; \
	    result="$$result, induction step proved"; \
	  fi; \
	  echo "$(call job_field,$*,5): $$result, $$(( $$(date +%s) - start )) s" > result

survivor-proofs: $(foreach job,$(SURVIVOR_JOBS),$(SURVIVORS)/$(job)/result)
	@for job in $(SURVIVOR_JOBS); do printf '%-24s %s\n' $$job "$$(cat $(SURVIVORS)/$$job/result)"; done
