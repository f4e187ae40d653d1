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
HANDOFF_BLOCKS_hpt_top ?= hpt_slice
HANDOFF_DIR_hpt_slice ?= $(B)/hpt_slice
HANDOFF_DIR_hpt_top ?= $(B)/hpt_top
HANDOFF_REPORT_hpt_slice ?= $(B)/signoff/hpt_slice/report.json
HANDOFF_REPORT_hpt_top ?= $(B)/signoff/hpt_top/report.json
HANDOFF_SPEF_hpt_slice ?= $(dir $(HANDOFF_REPORT_hpt_slice))parasitics/SS.spef
HANDOFF_SPEF_hpt_top ?= $(dir $(HANDOFF_REPORT_hpt_top))parasitics/SS.spef

# UPF
# The UPF against the final top netlist, the slice's port list and the clamps' IDLE values in the RTL
UPF_FILE ?= upf/hpt_top.upf

check-upf: $(UPF_FILE) $(HANDOFF_DIR_hpt_top)/6_final.v $(HANDOFF_DIR_hpt_slice)/6_final.v
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_upf.py $(UPF_FILE) --netlist $(HANDOFF_DIR_hpt_top)/6_final.v \
	  --block-netlist $(HANDOFF_DIR_hpt_slice)/6_final.v --rtl rtl/hpt_top.sv rtl/hpt_clamp.sv \
	  > $(HANDOFF_LOGS)/upf.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/upf.log; exit $$status

# VIEWS
# Each level's abstract and Liberty views against its final netlist
level_libs = $(foreach corner,$(CORNERS),$(HANDOFF_DIR_$(1))/views/$(1)_$(corner).lib)

define views_check
.PHONY: check-views-$(1)
check-views-$(1): $(HANDOFF_DIR_$(1))/6_final.v $(HANDOFF_DIR_$(1))/views/$(1).lef $(call level_libs,$(1))
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_views.py $(1) --netlist $(HANDOFF_DIR_$(1))/6_final.v --lef $(HANDOFF_DIR_$(1))/views/$(1).lef \
	  --liberty $(call level_libs,$(1)) > $(HANDOFF_LOGS)/views_$(1).log 2>&1; \
	  status=$$$$?; cat $(HANDOFF_LOGS)/views_$(1).log; exit $$$$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call views_check,$(level))))

# CONSTRAINTS
# Each written SDC read back alone, in a fresh timer session with only the hand-off's netlist, parasitics and
# Liberty and the kit's, against the worst slack of the sign-off run at that mode and corner
HANDOFF_SDC_TIMER ?= sta -no_splash -threads 1 -exit
HANDOFF_SDC_JOBS ?= 2
sdc_liberty = $(call handoff_liberty,$(1),$(2)) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block)_$(2).lib)

define sdc_check
.PHONY: check-sdc-$(1)
check-sdc-$(1): handoff-$(1) $(foreach block,$(HANDOFF_BLOCKS_$(1)),handoff-$(block)) \
    scripts/check_handoff_sdc.py scripts/read_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)/sdc
	@echo "check_handoff_sdc.py: $(1), logs in $(HANDOFF_LOGS)/sdc"
	@python3 scripts/check_handoff_sdc.py $(1) --netlist $(HANDOFF)/$(1)/$(1).v --spef $(HANDOFF)/$(1)/$(1).spef \
	  --sdc $(HANDOFF)/$(1)/sdc --modes $(HANDOFF_MODES_$(1)) --report $(HANDOFF_REPORT_$(1)) \
	  $(foreach corner,$(CORNERS),--corner $(corner) $$(call handoff_corner_tag,$(corner)) "$$(call sdc_liberty,$(1),$(corner))") \
	  --timer "$(HANDOFF_SDC_TIMER)" --jobs $(HANDOFF_SDC_JOBS) --logs $(HANDOFF_LOGS)/sdc \
	  > $(HANDOFF_LOGS)/sdc_$(1).log 2>&1; status=$$$$?; cat $(HANDOFF_LOGS)/sdc_$(1).log; exit $$$$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call sdc_check,$(level))))

check-handoff: check-upf $(foreach level,$(HANDOFF_LEVELS),check-views-$(level) check-sdc-$(level))

# MANIFEST
# Written last into the hand-off folder: the commit, the sources and sign-off run of each level, the corners,
# the constraints by mode, the checks and the checksums. A level is signed off when its report says PASS and that
# run read the GDS handed off and the DEF beside it, as far as the report lists them. Any other level fails the
# hand-off unless HANDOFF_ALLOW_UNSIGNED=1.
MANIFEST = $(HANDOFF)/MANIFEST.txt
reading_lines = grep -HnE '^[[:space:]]*(source|read_sdc|include)\b'
report_verdict := python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])'
# A report lists the inputs it read. The one at the handed-off path counts; without it, any of the same level and
# file name (a report from another folder). An ECO's report also lists the frozen start of the same name.
report_input := python3 -c 'import json, os, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
  path, suffix = sys.argv[2], "/" + "/".join(sys.argv[2].split("/")[-2:]); \
  same = [v for k, v in inputs.items() if os.path.realpath(k) == os.path.realpath(path)]; \
  print(" ".join(same or [v for k, v in inputs.items() if k.endswith(suffix)]))'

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
	  echo "Sources:"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "  $(level): $(HANDOFF_DIR_$(level)), parasitics $(HANDOFF_SPEF_$(level))";) \
	} >> $(MANIFEST).new

	@echo >> $(MANIFEST).new
	@echo "Sign-off runs" >> $(MANIFEST).new
	@for entry in $(foreach level,$(HANDOFF_LEVELS),$(level):$(HANDOFF_DIR_$(level)):$(HANDOFF_REPORT_$(level))); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; report=$${rest#*:}; \
	  if [ ! -f $$report ]; then \
	    echo "  $$level: not signed off, $$report is missing"; \
	    continue; \
	  fi; \
	  test -f $(HANDOFF)/$$level/$$level.gds || { echo "hand-off: $$level/$$level.gds is missing" >&2; exit 1; }; \
	  verdict=$$($(report_verdict) $$report 2> /dev/null) || verdict="unreadable"; \
	  same=; other=; \
	  for pair in 6_final.gds:$(HANDOFF)/$$level/$$level.gds 6_final.def:$$folder/6_final.def; do \
	    listed=$$($(report_input) $$report $$folder/$${pair%%:*} 2> /dev/null); \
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
	@echo "Constraints by mode, one file a corner, as the timer holds them on the final netlist" >> $(MANIFEST).new
	@! $(reading_lines) $(HANDOFF)/*/sdc/*.sdc || { echo "hand-off: the SDCs above read other files"; exit 1; }
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
	  $(foreach corner,$(CORNERS),test -f $(HANDOFF)/$(level)/sdc/$(mode)_$(corner).sdc \
	    || { echo "hand-off: $(level) has no sdc/$(mode)_$(corner).sdc"; exit 1; };) \
	  echo "  $(level) $(mode): in $(level)/sdc, $(foreach corner,$(CORNERS),$(mode)_$(corner).sdc)" >> $(MANIFEST).new;))
	@echo "  Each is written from constraints/LEVEL/MODE.sdc with its numbers and reference pins and sources no file." \
	  >> $(MANIFEST).new

	@test -f $(HANDOFF)/upf/hpt_top.upf || { echo "hand-off: upf/hpt_top.upf is missing"; exit 1; }
	@echo >> $(MANIFEST).new
	@echo "UPF: upf/hpt_top.upf" >> $(MANIFEST).new

	@echo >> $(MANIFEST).new
	@echo "Checks, with their logs in checks/" >> $(MANIFEST).new
	@mkdir -p $(HANDOFF)/checks
	@for log in upf $(foreach level,$(HANDOFF_LEVELS),views_$(level) sdc_$(level)); do \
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
