# Tool commands of the ECO stages, which write into a build folder of their own

# synthesize_at FOLDER LEVEL SDC FILES BLACKBOXES MACRO_LIBS
define synthesize_at
	@mkdir -p $(1)/logs $(1)/reports
	env SETTINGS=flow/$(2)/settings.tcl REPORTS=$(1)/reports THREADS=$(THREADS) \
	  SYNTH_SDC=$(3) SYNTH_OUT=$(1)/1_synth.v SYNTH_FILES="$(4)" \
	  SYNTH_BLACKBOX="$(5)" SYNTH_MACRO_LIBS="$(6)" \
	  $(SYNTHESIS) tools/synth.tcl > $(1)/logs/1_synth.log 2>&1
endef

# layout_at FOLDER LEVEL SCRIPT LOG [VARIABLE=VALUE ..]
define layout_at
	@mkdir -p $(1)/logs
	env SETTINGS=flow/$(2)/settings.tcl BUILD=$(1) LAYOUT_HOOKS=tools/hooks $(5) \
	  $(LAYOUT) $(3) > $(1)/logs/$(4).log 2>&1
endef
