# make signoff: both levels rebuilt to GDS with their ECO stages, sign-off's whole run of each level, the
# project's own checks on the final layouts, and one line a level at the end

# sign-off's own folders: its levels check looks for the tile's run under build/signoff
SIGNOFF_RUNS   ?= $(BUILD)/signoff
SIGNOFF_RECORD ?= --record
# make release: the same run with sign-off's release bars, under which nothing may stand open. A release
# compares its figures with runs/signoff.csv and may not write it, so the record comes from an earlier run.
SIGNOFF_RELEASE ?=
# cores for each whole run; the layouts keep THREADS, since their results depend on it
SIGNOFF_JOBS ?= $(THREADS)

# The project's own checks of each level, run one after another in this order; a new check of a level is
# added to its list
SIGNOFF_TILE_CHECKS ?= scan-flush-tile check-targets-tile
SIGNOFF_TOP_CHECKS  ?= scan-flush-top scan-final xcheck mbist-netlist mbist-final chain-order flat-timing check-targets-top

SIGNOFF_LOGS  := $(SIGNOFF_RUNS)/logs
SIGNOFF_CODES := $(SIGNOFF_RUNS)/codes

.PHONY: signoff release signoff-layouts signoff-summary

# Each step is a make of its own: the last layout of a level (TILE_FINAL, TOP_FINAL) is fixed when make
# starts, and only the ECO stages make it. A step that fails is noted and the next one runs; only the
# layouts stop the run, since nothing after them can be judged without them.
signoff:
	$(MAKE) signoff-layouts
	$(MAKE) -j1 signoff-run-tile signoff-run-top
	$(MAKE) -j1 $(addprefix signoff-check-,$(SIGNOFF_TILE_CHECKS) $(SIGNOFF_TOP_CHECKS))
	$(MAKE) signoff-summary

release:
	$(MAKE) signoff SIGNOFF_RELEASE=--release SIGNOFF_RECORD=

# layouts, each ECO stage after sign-off's parasitics of the routed layout it repairs. The routed tile
# meets sign-off as it is, so its ECO stage runs only with TILE_ECO=1.
TILE_ECO ?=

signoff-layouts:
	$(MAKE) tile-route
	$(if $(TILE_ECO),$(MAKE) $(TILE_ECO_SIGNOFF)/parasitics/SS.spef)
	$(if $(TILE_ECO),$(MAKE) tile-eco)
	$(MAKE) tile-views tile-gds
	$(MAKE) top-route
	$(MAKE) $(TOP_ECO_SIGNOFF)/parasitics/SS.spef
	$(MAKE) top-eco
	$(MAKE) top-gds

$(TILE_ECO_SIGNOFF)/parasitics/SS.spef: $(TILE)/10_route.odb
	signoff run signoff/tile.toml --only parasitics -j $(THREADS) --out $(TILE_ECO_SIGNOFF) -D tile_layout=$(TILE)/10_route
	test -s $@ && test -s $(@D)/FF.spef

$(TOP_ECO_SIGNOFF)/parasitics/SS.spef: $(TOP)/12_route.odb
	signoff run signoff/top.toml --only parasitics -j $(THREADS) --out $(TOP_ECO_SIGNOFF) -D top_layout=$(TOP)/12_route \
	    -D tile_views=$(TILE_VIEWS)
	test -s $@ && test -s $(@D)/FF.spef

# A dry run (make -n) lists each step's commands on the screen; a real one keeps each step's output and
# exit code for the summary
SIGNOFF_DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(call signoff_step,NAME,COMMAND)
define signoff_step
	$(if $(SIGNOFF_DRY),,mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_CODES) && rm -f $(SIGNOFF_CODES)/$(1))
	$(if $(SIGNOFF_DRY),$(2),$(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_CODES)/$(1))
	$(if $(SIGNOFF_DRY),,grep -E '^[A-Z][A-Z ]* (PASS|OPEN|FAIL|ERROR)' $(SIGNOFF_LOGS)/$(1).log | tail -1)
endef

# sign-off's whole run of each level on its final layout, each in a folder of its own
.PHONY: signoff-run-tile signoff-run-top

signoff-run-tile:
	$(call signoff_step,signoff-tile,signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_RUNS)/tile \
	    -D tile_layout=$(TILE_FINAL))

signoff-run-top:
	$(call signoff_step,signoff-top,signoff run signoff/top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_RUNS)/top \
	    -D top_layout=$(TOP_FINAL) -D tile_views=$(TILE_VIEWS))

signoff-check-%:
	$(call signoff_step,$*,$(MAKE) $*)

# One line a level, and the target fails unless both levels pass. Sign-off counts only with SIGNOFF PASS,
# and an own check only when it passes without an open item (a verdict line such as 'TARGETS OPEN'); a step
# with no exit code did not run and fails.
# $(call signoff_level,LEVEL,CHECKS)
define signoff_level
	@level=PASS; steps=""; \
	for step in signoff-$(1) $(2); do \
	    log=$(SIGNOFF_LOGS)/$$step.log; \
	    if [ ! -s $(SIGNOFF_CODES)/$$step ]; then result="FAIL (not run)"; \
	    elif [ $$step = signoff-$(1) ]; then \
	        result=$$(grep -oE '^SIGNOFF [A-Z]+' $$log | tail -1 | cut -d' ' -f2); \
	        [ "$$result" = PASS ] && [ "$$(cat $(SIGNOFF_CODES)/$$step)" = 0 ] || result="$${result:-FAIL} (not PASS)"; \
	    elif [ "$$(cat $(SIGNOFF_CODES)/$$step)" != 0 ]; then result=FAIL; \
	    elif grep -qE '^[A-Z][A-Z ]* OPEN( |$$)' $$log; then result=OPEN; \
	    else result=PASS; fi; \
	    case "$$result" in PASS) ;; OPEN|"OPEN (not PASS)") [ $$level = FAIL ] || level=OPEN ;; *) level=FAIL ;; esac; \
	    [ $$step = signoff-$(1) ] && name=sign-off || name=$$step; \
	    steps="$$steps$${steps:+, }$$name $$result"; \
	done; \
	echo "SIGNOFF $(1): $$level ($$steps)" | tee -a $(SIGNOFF_RUNS)/summary.txt
endef

signoff-summary:
	@mkdir -p $(SIGNOFF_RUNS) && rm -f $(SIGNOFF_RUNS)/summary.txt
	$(call signoff_level,tile,$(SIGNOFF_TILE_CHECKS))
	$(call signoff_level,top,$(SIGNOFF_TOP_CHECKS))
	@test $$(grep -c ': PASS (' $(SIGNOFF_RUNS)/summary.txt) = 2
