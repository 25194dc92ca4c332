# ----------------------------------------------------------------------
# project.mk  Models, bench, CI, sign-off and hand-off targets
# ----------------------------------------------------------------------

.PHONY: model bench ci ci-function-slice ci-function-top ci-layout ci-flow ci-early \
        check-floorplan check-floorplan-bad mutant-proofs mutant-proofs-bad mutant-outputs mutant-outputs-bad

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
# Mutant survivors that change no output (outside CI)
# ----------------------------------------------------------------------

# SBY proofs, about five minutes, and port traces of the RTL and of each
# survivor over every bench run, about an hour on four cores
mutant-proofs:
	bash scripts/prove_mutants.sh build/checks/mutant_proofs tests/mutants/*.sby

mutant-outputs:
	bash scripts/compare_mutant_outputs.sh tests/cases/equivalent_mutants.tsv build/checks/mutant_outputs

# Each must fail on a mutant that the dwell run kills.
mutant-proofs-bad:
	@mkdir -p build/checks
	@if bash scripts/prove_mutants.sh build/checks/mutant_proofs_bad tests/cases/bin_writer_538.sby \
	    > build/checks/mutant_proofs_bad.log 2>&1; then \
	  echo "$@: the proof passed a mutant that changes the outputs"; exit 1; fi
	@grep -q "^FAIL bin_writer_538: FAIL " build/checks/mutant_proofs_bad.log || \
	  { echo "$@: no counterexample, log build/checks/mutant_proofs_bad.log"; exit 1; }
	@echo "$@: fails on its bad input, as it must"

mutant-outputs-bad:
	@mkdir -p build/checks
	@if bash scripts/compare_mutant_outputs.sh tests/cases/output_mutant.tsv build/checks/mutant_outputs_bad \
	    > build/checks/mutant_outputs_bad.log 2>&1; then \
	  echo "$@: the comparison passed a mutant that changes the outputs"; exit 1; fi
	@grep -q "^FAIL writer_538: .* differs" build/checks/mutant_outputs_bad.log || \
	  { echo "$@: no difference found, log build/checks/mutant_outputs_bad.log"; exit 1; }
	@echo "$@: fails on its bad input, as it must"

# ----------------------------------------------------------------------
# Flow through global placement of the slice, and its own checks
# ----------------------------------------------------------------------

ci-flow:
	$(MAKE) NUM_THREADS=4 ci-place
	$(MAKE) check-floorplan check-floorplan-bad check-keep-abstract-bad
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
# Whole sign-off
# ----------------------------------------------------------------------

# Both revisions of both levels from their RTL to GDS: the slice, its ECO
# on the slice, the top on the slice's views, and the top's ECO on the
# ECO slice's views. Each is judged by the signoff command, the project's
# checks and, for an ECO, its changed-instance count, and its hand-off
# views are gathered. A step runs once the steps that make its inputs
# have succeeded, whatever else failed. A sign-off run that ends in FAIL
# still leaves the parasitics and report that later steps read.
.PHONY: signoff signoff-steps

# Each layout runs on a pinned thread count (slice r5: 5, top runs 20 and
# 22 and the top's late change: 10), so that a build repeats. The slice's
# late change, which routes every signal net again, took 1 h 45 min on 4
# threads in the release build and runs on 8, beside the top's sign-off.
SLICE_THREADS     ?= 5
SLICE_ECO_THREADS ?= 8
TOP_LAYOUT_THREADS ?= 10
REVISIONS      := tdu_slice tdu_slice_eco lusk_tdu lusk_tdu_eco
TOP_ECO_OUT    ?= build/lusk_tdu_eco
SIGNOFF_OUT    := build/signoff
SIGNOFF_STEPS  := build/signoff_steps

# Each step leaves its result and log under its key, REVISION/STEP. A
# step that failed or could not run is a miss unless signoff/pending
# lists its key (REVISION/check-NAME for one of the checks). The signoff
# command reads its own rows there and counts by its exit status.
SIGNOFF_KEYS := $(foreach revision,$(REVISIONS),$(addprefix $(revision)/,layout signoff checks \
  $(if $(filter %_eco,$(revision)),check-eco-changes) handoff))

# SIGNOFF_JOBS steps run side by side where their inputs allow (the slice's
# late change beside the top's layout, a sign-off beside a layout); the
# sign-off runs themselves take turns, since each appends its row to
# runs/signoff.csv. In sequence the four revisions take about eleven hours
# on this machine, side by side about seven and a half (slice layout, top
# layout, the top's late change and its sign-off in a row).
SIGNOFF_JOBS ?= 1

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(addprefix $(SIGNOFF_STEPS)/,$(REVISIONS))
	-$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k signoff-steps
	bash flow/signoff_summary.sh $(SIGNOFF_STEPS) $(SIGNOFF_KEYS)

signoff-steps: $(foreach key,$(SIGNOFF_KEYS),signoff-$(subst /,-,$(key)))

# A dry run (make -n) writes no result.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
ifeq ($(DRY_RUN),)
step         = 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log && echo pass > $(SIGNOFF_STEPS)/$(1) || \
  { echo fail > $(SIGNOFF_STEPS)/$(1); exit 1; }
step_verdict = 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log; verdict=$$?; echo $$verdict > $(SIGNOFF_STEPS)/$(1); \
  [ $$verdict -le 1 ] && [ -f $(2) ]
endif

# Inputs of each step
signoff-tdu_slice-signoff:                signoff-tdu_slice-layout
signoff-tdu_slice-checks:                 signoff-tdu_slice-layout
signoff-tdu_slice-handoff:                signoff-tdu_slice-signoff
signoff-tdu_slice_eco-layout:             signoff-tdu_slice-signoff
signoff-tdu_slice_eco-signoff:            signoff-tdu_slice_eco-layout
signoff-tdu_slice_eco-checks:             signoff-tdu_slice_eco-layout
signoff-tdu_slice_eco-check-eco-changes:  signoff-tdu_slice-signoff signoff-tdu_slice_eco-signoff
signoff-tdu_slice_eco-handoff:            signoff-tdu_slice_eco-signoff
signoff-lusk_tdu-layout:                  signoff-tdu_slice-layout
signoff-lusk_tdu-signoff:                 signoff-lusk_tdu-layout signoff-tdu_slice-signoff
signoff-lusk_tdu-checks:                  signoff-lusk_tdu-layout
signoff-lusk_tdu-handoff:                 signoff-lusk_tdu-signoff
signoff-lusk_tdu_eco-layout:              signoff-lusk_tdu-signoff signoff-tdu_slice_eco-layout
signoff-lusk_tdu_eco-signoff:             signoff-lusk_tdu_eco-layout signoff-tdu_slice_eco-signoff
signoff-lusk_tdu_eco-checks:              signoff-lusk_tdu_eco-layout
signoff-lusk_tdu_eco-check-eco-changes:   signoff-lusk_tdu-signoff signoff-lusk_tdu_eco-signoff
signoff-lusk_tdu_eco-handoff:             signoff-lusk_tdu_eco-signoff

# Layouts with their timing views. The slice's ECO reads the parasitics
# of the slice's sign-off run, and the top's ECO those of the top's.
signoff-tdu_slice-layout:
	$(MAKE) --no-print-directory DESIGN=tdu_slice NUM_THREADS=$(SLICE_THREADS) views $(call step,tdu_slice/layout)

signoff-tdu_slice_eco-layout:
	$(MAKE) --no-print-directory NUM_THREADS=$(SLICE_ECO_THREADS) slice-eco-views $(call step,tdu_slice_eco/layout)

signoff-lusk_tdu-layout:
	$(MAKE) --no-print-directory TOP_THREADS=$(TOP_LAYOUT_THREADS) top-level-views $(call step,lusk_tdu/layout)

signoff-lusk_tdu_eco-layout:
	{ $(MAKE) --no-print-directory TOP_THREADS=$(TOP_LAYOUT_THREADS) top-late-eco && \
	  $(MAKE) --no-print-directory TOP_THREADS=$(TOP_LAYOUT_THREADS) top-late-eco-views; } $(call step,lusk_tdu_eco/layout)

# Sign-off, one folder for each revision
SIGNOFF_VARS_lusk_tdu = -D top_out=$(TOP_OUT) -D slice_views=$(TOP_VIEWS)

signoff-%-signoff:
	@mkdir -p $(SIGNOFF_OUT)
	flock $(SIGNOFF_OUT)/.record.lock signoff run signoff/$*.toml $(SIGNOFF_VARS_$*) --record -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/$* $(call step_verdict,$*/signoff,$(SIGNOFF_OUT)/$*/report.json)

# Project checks. An ECO revision keeps its base's floorplan and scan
# chains, and the top's ECO is timed flat with the ECO slice.
CHECKS_tdu_slice     = DESIGN=tdu_slice
CHECKS_tdu_slice_eco = DESIGN=tdu_slice OUT=$(ECO_OUT) CHECK_OUT=build/checks/tdu_slice_eco CHECK_SDC_STEM=tdu_slice_eco \
  CHECK_FLOORPLAN_DB=$(SLICE_OUT)/2_floorplan.odb \
  NETLIST_tdu_slice=$(ECO_OUT)/final.v SPEF_tdu_slice=$(ECO_OUT)/final.spef
CHECKS_lusk_tdu      = DESIGN=lusk_tdu
CHECKS_lusk_tdu_eco  = DESIGN=lusk_tdu OUT=$(TOP_ECO_OUT) CHECK_OUT=build/checks/lusk_tdu_eco CHECK_SDC_STEM=lusk_tdu_eco BLOCK_VIEWS=$(ECO_OUT) \
  SLICE_NETLIST=$(ECO_OUT)/final.v NETLIST_tdu_slice=$(ECO_OUT)/final.v SPEF_tdu_slice=$(ECO_OUT)/final.spef \
  NETLIST_lusk_tdu=$(TOP_ECO_OUT)/final.v SPEF_lusk_tdu=$(TOP_ECO_OUT)/final.spef \
  'CHECK_REPORTS_lusk_tdu=lusk_tdu=$(TOP_OUT)/reports/scan_chains.txt tdu_slice=$(SLICE_OUT)/reports/scan_chains.txt'

signoff-%-checks:
	$(MAKE) --no-print-directory $(CHECKS_$*) checks $(call step,$*/checks)

# Changed instances against the base revision's instance count
signoff-%-check-eco-changes:
	$(MAKE) --no-print-directory check-eco-changes ECO_REPORT=$(SIGNOFF_OUT)/$*/report.json \
	  ECO_BASE_REPORT=$(SIGNOFF_OUT)/$(patsubst %_eco,%,$*)/report.json $(call step,$*/check-eco-changes)

signoff-%-handoff:
	$(MAKE) --no-print-directory handoff-copy-$* $(call step,$*/handoff)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# build/handoff/REVISION holds the cell's GDS, abstract, Liberty and
# parasitics for each corner, netlist, SDC of each mode and scan chain
# report, and at the top the supply points under the bumps. Both
# revisions of a level keep the cell's name. The parasitics are those
# that the revision's sign-off run extracted, so the copy fails unless
# that run judged the same final database.
.PHONY: handoff top-level-views

HANDOFF_OUT := build/handoff

HANDOFF_FROM_tdu_slice     = $(SLICE_OUT)
HANDOFF_FROM_tdu_slice_eco = $(ECO_OUT)
HANDOFF_FROM_lusk_tdu      = $(TOP_OUT)
HANDOFF_FROM_lusk_tdu_eco  = $(TOP_ECO_OUT)

# The late change stitches no chain and keeps the grid.
HANDOFF_CHAINS_tdu_slice     = $(SLICE_OUT)/reports/scan_chains.txt
HANDOFF_CHAINS_tdu_slice_eco = $(SLICE_OUT)/reports/scan_chains.txt
HANDOFF_CHAINS_lusk_tdu      = $(TOP_OUT)/reports/scan_chains.txt
HANDOFF_CHAINS_lusk_tdu_eco  = $(TOP_OUT)/reports/scan_chains.txt
HANDOFF_BUMPS_lusk_tdu       = $(TOP_OUT)/power_sources.toml
HANDOFF_BUMPS_lusk_tdu_eco   = $(TOP_OUT)/power_sources.toml

# Revision in $*
handoff_from  = $(HANDOFF_FROM_$*)
handoff_to    = $(HANDOFF_OUT)/$*
handoff_cell  = $(patsubst %_eco,%,$*)
handoff_views = $(handoff_from)/$(handoff_cell).lef $(foreach corner,SS TT FF,$(handoff_from)/$(handoff_cell)_$(corner).lib)

# SDC of every mode as the revision's sign-off configuration names it,
# with the files that it sources from constraints/. An ECO revision's SDC
# sources its base's by that path, so the folder keeps it.
handoff_mode_sdc = $(shell $(PYTHON) -c 'import sys, tomllib; \
  print(*[sdc for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", []) for sdc in mode["sdc"]])' signoff/$*.toml)
handoff_sdc      = $(sort $(handoff_mode_sdc) $(if $(handoff_mode_sdc),$(shell sed -n 's|^source \(constraints/[^ ]*\)$$|\1|p' $(handoff_mode_sdc))))

handoff:
	$(MAKE) --no-print-directory DESIGN=tdu_slice NUM_THREADS=$(SLICE_THREADS) views
	$(MAKE) --no-print-directory handoff-copy-tdu_slice
	$(MAKE) --no-print-directory NUM_THREADS=$(SLICE_ECO_THREADS) slice-eco-views
	$(MAKE) --no-print-directory handoff-copy-tdu_slice_eco
	$(MAKE) --no-print-directory TOP_THREADS=$(TOP_LAYOUT_THREADS) top-level-views
	$(MAKE) --no-print-directory handoff-copy-lusk_tdu
	$(MAKE) --no-print-directory TOP_THREADS=$(TOP_LAYOUT_THREADS) top-late-eco-views
	$(MAKE) --no-print-directory handoff-copy-lusk_tdu_eco

# The finish stage merges the slice's GDS, so it is copied first.
top-level-views: top-views $(TOP_VIEWS)/tdu_slice.gds
	$(TOP_MAKE) views

handoff-copy-%:
	@cmp -s $(SIGNOFF_OUT)/$*/layout/final.odb $(handoff_from)/7_final.odb || \
	  { echo "$*: $(SIGNOFF_OUT)/$* holds no sign-off run on $(handoff_from)/7_final.odb"; exit 1; }
	@for view in $(handoff_views); do \
	  [ $$view -nt $(handoff_from)/7_final.odb ] || { echo "$*: $$view is missing or older than 7_final.odb"; exit 1; }; done
	@sdc="$(handoff_mode_sdc)"; [ -n "$$sdc" ] || { echo "$*: signoff/$*.toml names no SDC"; exit 1; }
	rm -rf $(handoff_to)
	mkdir -p $(handoff_to)
	cp $(handoff_from)/final.gds $(handoff_to)/$(handoff_cell).gds
	cp $(handoff_from)/final.v $(handoff_to)/$(handoff_cell).v
	cp $(handoff_views) $(handoff_to)/
	for corner in SS TT FF; do \
	  cp $(SIGNOFF_OUT)/$*/parasitics/$$corner.spef $(handoff_to)/$(handoff_cell)_$$corner.spef || exit 1; done
	cp --parents $(handoff_sdc) $(handoff_to)/
	cp $(HANDOFF_CHAINS_$*) $(handoff_to)/$(handoff_cell)_scan_chains.txt
	$(if $(HANDOFF_BUMPS_$*),cp $(HANDOFF_BUMPS_$*) $(handoff_to)/$(handoff_cell)_power_sources.toml)
	@echo "$*: hand-off views in $(handoff_to)"
