# Hand-off checks and manifest. The Makefile includes this after its HAND-OFF VIEWS section.

.PHONY: check-handoff check-upf handoff-manifest

HANDOFF ?= $(B)/handoff
HANDOFF_LEVELS ?= hpt_slice hpt_top
HANDOFF_ALLOW_UNSIGNED ?= 0
CHECKS_WORK ?= $(B)/checks
HANDOFF_LOGS ?= $(CHECKS_WORK)/handoff
CORNERS ?= slow typical fast
HANDOFF_MODES_hpt_slice ?= func scan_shift mbist
HANDOFF_MODES_hpt_top ?= func scan_shift mbist slices_off

# UPF
# The UPF against the final top netlist, the slice's port list and the clamps' IDLE values in the RTL
UPF_FILE ?= upf/hpt_top.upf

check-upf: $(UPF_FILE) $(B)/hpt_top/6_final.v $(B)/hpt_slice/6_final.v
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_upf.py $(UPF_FILE) --netlist $(B)/hpt_top/6_final.v \
	  --block-netlist $(B)/hpt_slice/6_final.v --rtl rtl/hpt_top.sv rtl/hpt_clamp.sv \
	  > $(HANDOFF_LOGS)/upf.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/upf.log; exit $$status

# VIEWS
# Each level's abstract and Liberty views against its final netlist
level_libs = $(foreach corner,$(CORNERS),$(B)/$(1)/views/$(1)_$(corner).lib)

define views_check
.PHONY: check-views-$(1)
check-views-$(1): $(B)/$(1)/6_final.v $(B)/$(1)/views/$(1).lef $(call level_libs,$(1))
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_views.py $(1) --netlist $(B)/$(1)/6_final.v --lef $(B)/$(1)/views/$(1).lef \
	  --liberty $(call level_libs,$(1)) > $(HANDOFF_LOGS)/views_$(1).log 2>&1; \
	  status=$$$$?; cat $(HANDOFF_LOGS)/views_$(1).log; exit $$$$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call views_check,$(level))))

check-handoff: check-upf $(foreach level,$(HANDOFF_LEVELS),check-views-$(level))

# MANIFEST
# Written last into the hand-off folder: the commit, the sign-off run of each level, the corners, the
# constraints by mode, the checks and the checksums. A level is signed off when its report says PASS and that
# run read the GDS handed off and the DEF beside it, as far as the report lists them. Any other level fails the
# hand-off unless HANDOFF_ALLOW_UNSIGNED=1.
MANIFEST = $(HANDOFF)/MANIFEST.txt
sourced_files = sed -n 's/^source \[file join \[file dirname \[info script\]\] \([^]]*\)\]$$/\1/p'
report_verdict := python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])'
report_input := python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
  print(" ".join(value for key, value in inputs.items() if key.endswith(sys.argv[2])))'

handoff-manifest:
	@test -d $(HANDOFF) || { echo "hand-off: $(HANDOFF) is missing"; exit 1; }
	@rm -rf $(MANIFEST) $(MANIFEST).new $(HANDOFF)/MANIFEST.sha256 $(HANDOFF)/signoff $(HANDOFF)/checks
	@git rev-parse HEAD > /dev/null

	@{ echo "Hand-off of $(HANDOFF_LEVELS)"; \
	  echo; \
	  echo "Commit: $$(git rev-parse HEAD)"; \
	  if [ -z "$$(git status --porcelain)" ]; then \
	    echo "Working tree: clean"; \
	  else \
	    echo "Working tree: not clean, these paths differ from the commit:"; \
	    git status --porcelain | sed 's/^/  /'; \
	  fi; \
	  echo "Build folder: $(B)"; } >> $(MANIFEST).new

	@echo >> $(MANIFEST).new
	@echo "Sign-off runs" >> $(MANIFEST).new
	@for level in $(HANDOFF_LEVELS); do \
	  report=$(B)/signoff/$$level/report.json; \
	  if [ ! -f $$report ]; then \
	    echo "  $$level: not signed off, $$report is missing"; \
	    continue; \
	  fi; \
	  test -f $(HANDOFF)/$$level/$$level.gds || { echo "hand-off: $$level/$$level.gds is missing" >&2; exit 1; }; \
	  verdict=$$($(report_verdict) $$report 2> /dev/null) || verdict="unreadable"; \
	  same=; other=; \
	  for pair in 6_final.gds:$(HANDOFF)/$$level/$$level.gds 6_final.def:$(B)/$$level/6_final.def; do \
	    listed=$$($(report_input) $$report /$$level/$${pair%%:*} 2> /dev/null); \
	    test -n "$$listed" || continue; \
	    if [ "$$listed" = "$$(sha256sum < $${pair#*:} | cut -d ' ' -f 1)" ]; then \
	      same="$$same $${pair%%:*}"; \
	    else \
	      other="$$other $${pair%%:*}"; \
	    fi; \
	  done; \
	  if [ -z "$$same$$other" ]; then \
	    echo "  $$level: not signed off, $$report says $$verdict and lists neither 6_final.gds nor 6_final.def"; \
	  elif [ -n "$$other" ]; then \
	    echo "  $$level: not signed off, $$report says $$verdict for another$$other"; \
	  elif [ "$$verdict" != PASS ]; then \
	    echo "  $$level: not signed off, $$report says $$verdict"; \
	  else \
	    echo "  $$level: signed off, $$report says PASS for this$$same"; \
	  fi; \
	  mkdir -p $(HANDOFF)/signoff && cp $$report $(HANDOFF)/signoff/$$level.report.json; \
	done >> $(MANIFEST).new

	@echo >> $(MANIFEST).new
	@echo "Corners, at the nominal conditions of the Liberty views" >> $(MANIFEST).new
	@for corner in $(CORNERS); do \
	  lib=$(HANDOFF)/$(firstword $(HANDOFF_LEVELS))/$(firstword $(HANDOFF_LEVELS))_$$corner.lib; \
	  test -f $$lib || { echo "hand-off: $$lib is missing"; exit 1; }; \
	  voltage=$$(sed -n 's/^ *nom_voltage *: *\([-0-9.]*\) *;.*/\1/p' $$lib | head -n 1); \
	  temperature=$$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\) *;.*/\1/p' $$lib | head -n 1); \
	  echo "  $$corner: $$voltage V, $$temperature C, $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level)_$$corner.lib)"; \
	done >> $(MANIFEST).new

	@echo >> $(MANIFEST).new
	@echo "Constraints by mode" >> $(MANIFEST).new
	@for level in $(HANDOFF_LEVELS); do \
	  for sdc in $(HANDOFF)/$$level/sdc/*.sdc; do \
	    for sourced in $$($(sourced_files) $$sdc); do \
	      test -f $(HANDOFF)/$$level/sdc/$$sourced || { echo "hand-off: $$sdc sources $$sourced, which is missing"; exit 1; }; \
	    done; \
	  done; \
	done
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
	  test -f $(HANDOFF)/$(level)/sdc/$(mode).sdc || { echo "hand-off: $(level) has no $(mode).sdc"; exit 1; }; \
	  echo "  $(level) $(mode): $(level)/sdc/$(mode).sdc, which sources \
	    $$($(sourced_files) $(HANDOFF)/$(level)/sdc/$(mode).sdc)" >> $(MANIFEST).new;))
	@{ grep -h '^source /' $(HANDOFF)/*/sdc/*.sdc || true; } | sort -u \
	  | sed 's/^source /  Sourced by the constraints and not in the hand-off: /' >> $(MANIFEST).new

	@test -f $(HANDOFF)/upf/hpt_top.upf || { echo "hand-off: upf/hpt_top.upf is missing"; exit 1; }
	@echo >> $(MANIFEST).new
	@echo "UPF: upf/hpt_top.upf" >> $(MANIFEST).new

	@echo >> $(MANIFEST).new
	@echo "Checks, with their logs in checks/" >> $(MANIFEST).new
	@mkdir -p $(HANDOFF)/checks
	@for log in upf $(foreach level,$(HANDOFF_LEVELS),views_$(level)); do \
	  test -f $(HANDOFF_LOGS)/$$log.log || { echo "hand-off: $(HANDOFF_LOGS)/$$log.log is missing"; exit 1; }; \
	  cp $(HANDOFF_LOGS)/$$log.log $(HANDOFF)/checks/; \
	  verdict=$$(tail -n 1 $(HANDOFF_LOGS)/$$log.log); \
	  echo "  $$log: $$verdict" >> $(MANIFEST).new; \
	  case "$$verdict" in *": pass") ;; *) echo "hand-off: $$log did not pass"; exit 1;; esac; \
	done

	@echo >> $(MANIFEST).new
	@if grep -q ': not signed off' $(MANIFEST).new; then \
	  if [ "$(HANDOFF_ALLOW_UNSIGNED)" = 1 ]; then \
	    echo "Handed off although not every level is signed off (HANDOFF_ALLOW_UNSIGNED=1)." >> $(MANIFEST).new; \
	  else \
	    echo "Hand-off refused: not every level is signed off." >> $(MANIFEST).new; \
	    mv $(MANIFEST).new $(MANIFEST); \
	    cat $(MANIFEST); \
	    echo "hand-off: not every level is signed off; HANDOFF_ALLOW_UNSIGNED=1 hands off anyway"; \
	    exit 1; \
	  fi; \
	fi
	@echo "Checksums of every file: MANIFEST.sha256" >> $(MANIFEST).new
	@mv $(MANIFEST).new $(MANIFEST)
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum \
	  > MANIFEST.sha256
	@cat $(MANIFEST)
