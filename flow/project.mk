# ----------------------------------------------------------------------
# project.mk  Models, bench, CI and sign-off targets
# ----------------------------------------------------------------------

.PHONY: model bench ci ci-function-slice ci-function-top ci-layout ci-flow ci-early \
        check-floorplan check-floorplan-bad

SIGNOFF_CORES ?= 5
CI_OUT        := build/ci

# ----------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------

model:
	bash model/run_models.sh

# ----------------------------------------------------------------------
# Function: bench and mutants at both levels
# ----------------------------------------------------------------------

bench:
	signoff run signoff/lusk_tdu.toml --only lock,design,bench --out build/signoff/bench_lusk_tdu -j $(SIGNOFF_CORES)

ci-function-slice:
	signoff run signoff/tdu_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_tdu_slice -j $(SIGNOFF_CORES)

ci-function-top:
	signoff run signoff/lusk_tdu.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_lusk_tdu -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------
# Flow through global placement of the slice, and its own checks
# ----------------------------------------------------------------------

ci-flow:
	$(MAKE) NUM_THREADS=4 ci-place
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) DESIGN=tdu_slice NUM_THREADS=4 place

check-floorplan:
	env CHECK_DB=build/tdu_slice/4_place_global.odb MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a placed slice with a turned SRAM, a pin moved to
# the south edge, a broken chain and a wrong layer setting.
check-floorplan-bad:
	@mkdir -p $(CI_OUT)
	env SOURCE_DB=build/tdu_slice/4_place_global.odb BAD_DB=$(CI_OUT)/bad_floorplan.odb \
	  openroad -no_init -exit tests/cases/bad_floorplan.tcl > $(CI_OUT)/bad_floorplan.log 2>&1
	@if env CHECK_DB=$(CI_OUT)/bad_floorplan.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(CI_OUT)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; cat $(CI_OUT)/check_bad.log; exit 1; fi
	@for item in macro_orient pin_side chain/0 routing_layers; do \
	  grep -q "^FAIL $$item" $(CI_OUT)/check_bad.log || { echo "check_floorplan missed $$item"; exit 1; }; done
	@echo "check_floorplan fails on the bad floorplan, as it must"

# ----------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------

# The top is judged on its netlist, with the slice views estimated from the
# placed slice.
ci-early:
	signoff run signoff/tdu_slice.toml --early build/tdu_slice/4_place_global.odb --out $(CI_OUT)/early_tdu_slice -j $(SIGNOFF_CORES)
	$(MAKE) DESIGN=tdu_slice slice-abstract
	$(MAKE) top-synth
	signoff run signoff/lusk_tdu.toml --early build/lusk_tdu/1_synth.v -D slice_views=build/lusk_tdu/views \
	  --out $(CI_OUT)/early_lusk_tdu -j $(SIGNOFF_CORES)

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) ci-early

# Function at both levels and the layout steps side by side, about five
# cores each.
ci:
	$(MAKE) -j3 --output-sync=target ci-function-slice ci-function-top ci-layout
	@echo "ci: every step passed"

# ----------------------------------------------------------------------
# Whole sign-off and hand-off views
# ----------------------------------------------------------------------

# Both levels from their RTL to GDS, the slice first, each judged by the
# signoff command and the project's own checks. Every step runs, and the
# target fails at the end if any step failed.
.PHONY: signoff handoff handoff-copy top-level-views

signoff:
	@status=0; \
	$(MAKE) --no-print-directory DESIGN=tdu_slice views || exit 1; \
	signoff run signoff/tdu_slice.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory DESIGN=tdu_slice checks || status=1; \
	$(MAKE) --no-print-directory top-finish || exit 1; \
	signoff run signoff/lusk_tdu.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory DESIGN=lusk_tdu checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a level failed, see above"; fi; \
	exit $$status

# GDS, abstract, Liberty for each corner, netlist, parasitics and
# constraints of each level, gathered in build/handoff/LEVEL.
top-level-views: top-views
	$(TOP_MAKE) views

handoff:
	$(MAKE) --no-print-directory DESIGN=tdu_slice views
	$(MAKE) --no-print-directory DESIGN=tdu_slice handoff-copy
	$(MAKE) --no-print-directory top-level-views
	$(MAKE) --no-print-directory DESIGN=lusk_tdu handoff-copy

handoff-copy:
	@mkdir -p build/handoff/$(DESIGN)
	cp $(OUT)/final.gds $(OUT)/$(DESIGN).lef $(OUT)/$(DESIGN)_SS.lib $(OUT)/$(DESIGN)_TT.lib \
	  $(OUT)/$(DESIGN)_FF.lib $(OUT)/final.v $(OUT)/final.spef $(SDC_FUNC) $(SDC_SHIFT) build/handoff/$(DESIGN)/
	@echo "$(DESIGN): hand-off views in build/handoff/$(DESIGN)"
