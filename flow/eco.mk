# ----------------------------------------------------------------------
# eco.mk  Late change on a copy of the routed slice
# ----------------------------------------------------------------------

.PHONY: slice-eco slice-eco-views check-eco-changes check-eco-changes-bad

# Base layout, its sign-off parasitics, and the ECO's own folder. The
# parasitics are those of the base's own sign-off run, so that run comes
# first.
BASE            ?= build/tdu_slice
BASE_PARASITICS ?= build/signoff/tdu_slice/parasitics
ECO_OUT         ?= build/tdu_slice_eco
# The try on run r4 repaired hold with 5 ps of margin: 183 endpoints and 94
# buffers against one endpoint short at 10 ps of uncertainty, and its
# reroute of some 3,700 nets did not converge. The margins are small, since
# the repair reads sign-off's own parasitics.
ECO_SLEW_MARGIN ?= 3
ECO_HOLD_MARGIN ?= 2

ECO_ENV = $(FLOW_ENV) DESIGN=tdu_slice LEVEL=slice MACROS="$(MACROS_tdu_slice)" BLOCKS= \
  OUT=$(ECO_OUT) SDC=constraints/tdu_slice_eco_func.sdc SDC_SHIFT=constraints/tdu_slice_eco_shift.sdc \
  BASE_PARASITICS=$(BASE_PARASITICS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# The ECO works on its own copy of the base's final database and only
# reads the base folder, so the base still rebuilds exactly.
slice-eco: $(ECO_OUT)/7_final.odb

$(ECO_OUT)/7_final.odb: $(BASE)/7_final.odb eco/tdu_slice_eco.tcl \
                        constraints/tdu_slice_eco_func.sdc constraints/tdu_slice_func.sdc
	@mkdir -p $(ECO_OUT)/logs
	cp $(BASE)/7_final.odb $(ECO_OUT)/base.odb
	@echo "tdu_slice_eco: eco on $(BASE), log $(ECO_OUT)/logs/eco.log"
	@env $(ECO_ENV) openroad -no_init -exit eco/tdu_slice_eco.tcl > $(ECO_OUT)/logs/eco.log 2>&1 || \
	  { tail -40 $(ECO_OUT)/logs/eco.log; echo "tdu_slice_eco: eco failed, log $(ECO_OUT)/logs/eco.log"; exit 1; }

slice-eco-views: $(ECO_OUT)/7_final.odb
	@echo "tdu_slice_eco: views, log $(ECO_OUT)/logs/views.log"
	@env $(ECO_ENV) openroad -no_init -exit flow/views.tcl > $(ECO_OUT)/logs/views.log 2>&1 || \
	  { tail -40 $(ECO_OUT)/logs/views.log; echo "tdu_slice_eco: views failed, log $(ECO_OUT)/logs/views.log"; exit 1; }

# ----------------------------------------------------------------------
# Changed instances against the specification's 3%
# ----------------------------------------------------------------------

ECO_REPORT      ?= build/signoff/tdu_slice_eco/report.json
ECO_BASE_REPORT ?= build/signoff/tdu_slice/report.json

check-eco-changes:
	$(PYTHON) scripts/check_eco_changes.py $(ECO_REPORT) $(ECO_BASE_REPORT)

check-eco-changes-bad:
	@mkdir -p build/checks/tdu_slice_eco/bad
	-$(PYTHON) scripts/check_eco_changes.py tests/cases/eco_changes_over.json tests/cases/eco_changes_base.json \
	  > build/checks/tdu_slice_eco/bad/eco_changes.log 2>&1
	$(call expect_failure,$@,build/checks/tdu_slice_eco/bad/eco_changes.log,eco_changes/changed)
