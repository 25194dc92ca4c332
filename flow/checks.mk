# ----------------------------------------------------------------------
# checks.mk  Project checks beside sign-off, and their bad inputs
# ----------------------------------------------------------------------

# Each check runs on the final layout of the level named by DESIGN
# (tdu_slice or lusk_tdu) unless its inputs are given. Each prints one
# PASS or FAIL line per item and ends with CHECK PASS or CHECK FAIL.
# Each check-NAME-bad target succeeds only when the check fails on its
# bad input for the expected items.

.PHONY: checks checks-bad check-clock-slew check-clock-slew-bad check-xprop check-xprop-bad \
        check-scan-shift check-scan-shift-bad check-scan-false-path check-scan-false-path-bad \
        check-targets check-targets-bad \
        check-flat-timing check-flat-timing-bad check-reset-bound check-reset-bound-bad

CHECK_OUT      = build/checks/$(DESIGN)
CHECK_DB      ?= $(OUT)/7_final.odb
CHECK_SPEF    ?= $(OUT)/final.spef
CHECK_NETLIST ?= $(OUT)/final.v
SLICE_NETLIST ?= build/tdu_slice/final.v
CHECK_CORNERS ?= $(CORNERS)
CHECK_MODES   ?= func shift
CHECK_ESTIMATE ?= 0
# The SDC of each mode is constraints/STEM_MODE.sdc: an ECO revision is
# checked against its own SDC (hold uncertainty 10 ps, data slew 110 ps).
CHECK_SDC_STEM ?= $(DESIGN)
PYTHON        ?= /usr/bin/python3

CHECK_CHAINS_tdu_slice   := 2
CHECK_CHAINS_lusk_tdu    := 18
CHECK_NETLISTS_tdu_slice  = $(CHECK_NETLIST)
CHECK_NETLISTS_lusk_tdu   = $(CHECK_NETLIST) $(SLICE_NETLIST)
CHECK_REPORTS_tdu_slice   = tdu_slice=build/tdu_slice/reports/scan_chains.txt
CHECK_REPORTS_lusk_tdu    = lusk_tdu=$(OUT)/reports/scan_chains.txt tdu_slice=build/tdu_slice/reports/scan_chains.txt

# Expects a failed check in LOG with a FAIL line for each of ITEMS.
define expect_failure
	@if [ "$$(tail -1 $(2))" = "CHECK PASS" ] || ! grep -q "^CHECK FAIL" $(2); then \
	  echo "$(1): the check did not fail on its bad input, log $(2)"; exit 1; fi
	@for item in $(3); do \
	  grep -qF -- "FAIL $$item:" $(2) || { echo "$(1): no failure of $$item, log $(2)"; exit 1; }; done
	@echo "$(1): fails on its bad input at $(3), as it must"
endef

# Every check runs, whatever the ones before it found. Flat timing runs
# before the targets, which take the top's clock skew from its logs.
CHECK_ORDER := check-clock-slew check-xprop check-scan-shift \
               $(if $(filter lusk_tdu,$(DESIGN)),check-scan-false-path check-reset-bound) check-flat-timing check-targets

checks checks-bad:
	@failed=""; \
	for check in $(CHECK_ORDER); do \
	  $(MAKE) --no-print-directory $$check$(if $(filter checks-bad,$@),-bad) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every check as expected"

# ----------------------------------------------------------------------
# Clock tree slew, every corner and mode
# ----------------------------------------------------------------------

check-clock-slew:
	@mkdir -p $(CHECK_OUT)
	env $(FLOW_ENV) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNERS="$(CHECK_CORNERS)" \
	  CHECK_MODES="$(CHECK_MODES)" CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECK_OUT=$(CHECK_OUT) CHECK_SDC_STEM=$(CHECK_SDC_STEM) \
	  scripts/check_clock_slew.sh | tee $(CHECK_OUT)/clock_slew.log

# The clock buffer with the most register sinks becomes the weakest buffer.
check-clock-slew-bad:
	@mkdir -p $(CHECK_OUT)/bad
	env SOURCE_DB=$(CHECK_DB) BAD_DB=$(CHECK_OUT)/bad/clock_slew.odb \
	  openroad -no_init -threads 2 -exit tests/cases/bad_clock_slew.tcl > $(CHECK_OUT)/bad/clock_slew_make.log 2>&1
	-env $(FLOW_ENV) CHECK_DB=$(CHECK_OUT)/bad/clock_slew.odb CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNERS=SS \
	  CHECK_MODES=func CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECK_OUT=$(CHECK_OUT)/bad scripts/check_clock_slew.sh \
	  > $(CHECK_OUT)/bad/clock_slew.log
	$(call expect_failure,$@,$(CHECK_OUT)/bad/clock_slew.log,clock_slew/func/SS)
	@grep -qF "at $$(cat $(CHECK_OUT)/bad/clock_slew.odb.pin)" $(CHECK_OUT)/bad/clock_slew_func_SS.log || \
	  { echo "$@: the weakened buffer is not among the pins over the limit"; exit 1; }

# ----------------------------------------------------------------------
# Unknown control outputs after reset, top RTL
# ----------------------------------------------------------------------

XPROP_SEED ?= 1

check-xprop:
	@mkdir -p build/checks
	scripts/check_xprop.sh rtl build/checks/xprop $(XPROP_SEED) | tee build/checks/xprop.log

# The link receiver's ready flop loses its reset.
check-xprop-bad:
	@mkdir -p build/checks
	tests/cases/xprop_bad_rtl.sh build/checks/xprop_bad > /dev/null
	-scripts/check_xprop.sh build/checks/xprop_bad/rtl build/checks/xprop_bad $(XPROP_SEED) > build/checks/xprop_bad.log
	$(call expect_failure,$@,build/checks/xprop_bad.log,xprop/bin0_ready)

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

check-scan-shift:
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) scripts/check_scan_shift.py --top $(DESIGN) --chains $(CHECK_CHAINS_$(DESIGN)) \
	  $(addprefix --netlist ,$(CHECK_NETLISTS_$(DESIGN))) $(addprefix --report ,$(CHECK_REPORTS_$(DESIGN))) \
	  --out $(CHECK_OUT)/scan | tee $(CHECK_OUT)/scan_shift.log

# The middle flop of chain 0 loses its scan input. In a small netlist, a
# scan_out port and a data net each have two drivers.
check-scan-shift-bad:
	@mkdir -p $(CHECK_OUT)/bad
	$(PYTHON) tests/cases/scan_cut_link.py $(SLICE_NETLIST) build/tdu_slice/reports/scan_chains.txt \
	  $(CHECK_OUT)/bad/slice_cut.v
	-$(PYTHON) scripts/check_scan_shift.py --top tdu_slice --chains 2 --netlist $(CHECK_OUT)/bad/slice_cut.v \
	  --report tdu_slice=build/tdu_slice/reports/scan_chains.txt --out $(CHECK_OUT)/bad/scan \
	  > $(CHECK_OUT)/bad/scan_shift.log
	$(call expect_failure,$@,$(CHECK_OUT)/bad/scan_shift.log,shift/0)
	-$(PYTHON) scripts/check_scan_shift.py --top scan_two_drivers --chains 2 --netlist tests/cases/scan_two_drivers.v \
	  --out $(CHECK_OUT)/bad/two_drivers > $(CHECK_OUT)/bad/scan_two_drivers.log
	$(call expect_failure,$@,$(CHECK_OUT)/bad/scan_two_drivers.log,drivers/scan_two_drivers trace/0)
	@grep -qF "port scan_out[0] (" $(CHECK_OUT)/bad/scan_two_drivers.log && \
	  grep -qF "net chain1_data (" $(CHECK_OUT)/bad/scan_two_drivers.log || \
	  { echo "$@: the doubly driven port and net are not both named"; exit 1; }

# ----------------------------------------------------------------------
# Scan inputs reach only scan flop SI pins, top
# ----------------------------------------------------------------------

# Proof of the functional mode's false setup paths from the scan_in ports
check-scan-false-path:
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) scripts/check_scan_false_path.py --top lusk_tdu \
	  $(addprefix --netlist ,$(CHECK_NETLISTS_lusk_tdu)) | tee $(CHECK_OUT)/scan_false_path.log

# A scan input's buffer also drives a D pin, and a flop's SE is tied high.
check-scan-false-path-bad:
	@mkdir -p $(CHECK_OUT)/bad
	-$(PYTHON) scripts/check_scan_false_path.py --top scan_false_path_bad \
	  --netlist tests/cases/scan_false_path_bad.v > $(CHECK_OUT)/bad/scan_false_path.log
	$(call expect_failure,$@,$(CHECK_OUT)/bad/scan_false_path.log,scan_false_path/scan_in[0] scan_false_path/scan_in[1])
	@grep -qF "load chain0_flop1/D " $(CHECK_OUT)/bad/scan_false_path.log && \
	  grep -qF "SE of chain1_flop0 is tied" $(CHECK_OUT)/bad/scan_false_path.log || \
	  { echo "$@: the D pin load and the tied SE are not both named"; exit 1; }

# ----------------------------------------------------------------------
# Reset paths bounded from the pin, top
# ----------------------------------------------------------------------

RESET_BOUND = timeout 1800 openroad -no_init -threads 2 -exit scripts/check_reset_bound.tcl

check-reset-bound:
	@mkdir -p $(CHECK_OUT)
	env $(FLOW_ENV) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNERS="$(CHECK_CORNERS)" \
	  CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECK_SDC=constraints/$(CHECK_SDC_STEM)_func.sdc \
	  $(RESET_BOUND) 2>&1 | tee $(CHECK_OUT)/reset_bound.log | grep -E '^(PASS|FAIL|NOTE|CHECK)'
	@tail -1 $(CHECK_OUT)/reset_bound.log | grep -qx 'CHECK PASS'

# A small netlist with the top's ports, its APB reset bounded at the
# synchronizer only, must fail at the APB outputs. The same netlist must
# pass with the top's own SDC.
RESET_BOUND_CASE = DESIGN=reset_bound OUT=$(CHECK_OUT)/bad/reset_bound VT_LIST="$(VT_LIST)" MACROS= BLOCKS= \
  BLOCK_VIEWS= CHECK_VERILOG=tests/cases/reset_bound.v CHECK_TOP=reset_bound CHECK_CORNERS=SS CHECK_ESTIMATE=1
RESET_BOUND_ITEMS := $(addprefix reset_bound/presetn/,apb_ready apb_slverr apb_irq apb_rdata[0] apb_rdata[31])
# The same netlist with apb_rdata[31:16] tied low through buffers or an
# inverter, as synthesis ties the reserved bits, and two bits with neither
# a path from presetn nor a constant: those two must fail, the tied bits
# pass as constants.
RESET_BOUND_TIED_CASE   = $(subst tests/cases/reset_bound.v,tests/cases/reset_bound_tied.v,$(RESET_BOUND_CASE))
RESET_BOUND_TIED_FAILS  := $(addprefix reset_bound/presetn/,apb_rdata[14] apb_rdata[15])
RESET_BOUND_TIED_PASSES := $(addprefix reset_bound/presetn/,apb_rdata[16] apb_rdata[17] apb_rdata[31])

check-reset-bound-bad:
	@mkdir -p $(CHECK_OUT)/bad
	-env $(RESET_BOUND_CASE) CHECK_SDC=tests/cases/reset_bound_old.sdc $(RESET_BOUND) > $(CHECK_OUT)/bad/reset_bound.log 2>&1
	$(call expect_failure,$@,$(CHECK_OUT)/bad/reset_bound.log,$(RESET_BOUND_ITEMS))
	-env $(RESET_BOUND_CASE) CHECK_SDC=constraints/$(CHECK_SDC_STEM)_func.sdc $(RESET_BOUND) \
	  > $(CHECK_OUT)/bad/reset_bound_top_sdc.log 2>&1
	@tail -1 $(CHECK_OUT)/bad/reset_bound_top_sdc.log | grep -qx 'CHECK PASS' || \
	  { echo "$@: the top's SDC fails on the same netlist, log $(CHECK_OUT)/bad/reset_bound_top_sdc.log"; exit 1; }
	@echo "$@: the top's SDC passes on the same netlist"
	-env $(RESET_BOUND_TIED_CASE) CHECK_SDC=constraints/$(CHECK_SDC_STEM)_func.sdc $(RESET_BOUND) \
	  > $(CHECK_OUT)/bad/reset_bound_tied.log 2>&1
	$(call expect_failure,$@,$(CHECK_OUT)/bad/reset_bound_tied.log,$(RESET_BOUND_TIED_FAILS))
	@for item in $(RESET_BOUND_TIED_PASSES); do \
	  grep -qF -- "PASS $$item: no path from presetn: constant 0 from " $(CHECK_OUT)/bad/reset_bound_tied.log || \
	    { echo "$@: $$item is not passed as a constant, log $(CHECK_OUT)/bad/reset_bound_tied.log"; exit 1; }; done
	@[ $$(grep -c '^FAIL ' $(CHECK_OUT)/bad/reset_bound_tied.log) = 2 ] || \
	  { echo "$@: other items than $(RESET_BOUND_TIED_FAILS) fail, log $(CHECK_OUT)/bad/reset_bound_tied.log"; exit 1; }
	@echo "$@: the tied read bits pass as constants, the ungated ones fail"

# ----------------------------------------------------------------------
# Targets of the specification that sign-off does not measure
# ----------------------------------------------------------------------

# The clock skew and insertion delay come from check-flat-timing's logs,
# so the top's check-targets runs after it.
CHECK_FLOORPLAN_DB ?= $(OUT)/2_floorplan.odb
CHECK_FLAT_LOGS    ?= $(if $(filter lusk_tdu,$(DESIGN)),$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/flat_timing_$(corner).log))
TARGET_ITEMS_tdu_slice := slvt_share hold_share utilization
TARGET_ITEMS_lusk_tdu  := channel_width/B0-B1

check-targets:
	@mkdir -p $(CHECK_OUT)
	env DESIGN=$(DESIGN) CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) \
	  CHECK_FLAT_LOGS="$(CHECK_FLAT_LOGS)" openroad -no_init -threads 2 -exit scripts/check_targets.tcl \
	  2>&1 | tee $(CHECK_OUT)/targets.log | grep -E '^(PASS|FAIL|NOTE|CHECK)'
	@tail -1 $(CHECK_OUT)/targets.log | grep -qx 'CHECK PASS'

# Slice: SLVT swaps and added hold buffers. Top: slice B1 moved north;
# no global route is run here for a layout without guides.
check-targets-bad:
	@mkdir -p $(CHECK_OUT)/bad
	env SOURCE_DB=$(CHECK_DB) BAD_DB=$(CHECK_OUT)/bad/targets.odb \
	  openroad -no_init -threads 2 -exit tests/cases/bad_targets.tcl > $(CHECK_OUT)/bad/targets_make.log 2>&1
	-env DESIGN=$(DESIGN) CHECK_DB=$(CHECK_OUT)/bad/targets.odb CHECK_FLOORPLAN_DB=$(CHECK_OUT)/bad/targets.odb \
	  CHECK_FLAT_LOGS="$(CHECK_FLAT_LOGS)" CHECK_GLOBAL_ROUTE=0 openroad -no_init -threads 2 -exit scripts/check_targets.tcl \
	  > $(CHECK_OUT)/bad/targets.log 2>&1
	$(call expect_failure,$@,$(CHECK_OUT)/bad/targets.log,$(TARGET_ITEMS_$(DESIGN)))

# ----------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------

SLICE_SPEF ?= build/tdu_slice/final.spef

check-flat-timing:
	@mkdir -p $(CHECK_OUT)
	env VT_LIST="$(VT_LIST)" DESIGN=$(DESIGN) CHECK_CORNERS="$(CHECK_CORNERS)" CHECK_ESTIMATE=$(CHECK_ESTIMATE) \
	  CHECK_OUT=$(CHECK_OUT) SLICE_MACROS="$(MACROS_tdu_slice)" TOP_BLOCK_VIEWS="$(BLOCK_VIEWS_lusk_tdu)" \
	  CHECK_SDC_STEM=$(CHECK_SDC_STEM) scripts/check_flat_timing.sh | tee $(CHECK_OUT)/flat_timing.log

# The slice's first clock leaf buffer becomes a delay cell.
check-flat-timing-bad:
	@mkdir -p build/checks/tdu_slice/bad
	$(PYTHON) tests/cases/flat_slow_leaf.py $(SLICE_NETLIST) build/checks/tdu_slice/bad/slice_slow.v
	-env VT_LIST="$(VT_LIST)" DESIGN=tdu_slice CHECK_CORNERS=SS CHECK_OUT=build/checks/tdu_slice/bad \
	  SLICE_MACROS="$(MACROS_tdu_slice)" NETLIST_tdu_slice=build/checks/tdu_slice/bad/slice_slow.v \
	  SPEF_tdu_slice=$(SLICE_SPEF) scripts/check_flat_timing.sh > build/checks/tdu_slice/bad/flat_timing.log
	$(call expect_failure,$@,build/checks/tdu_slice/bad/flat_timing.log,clock_skew/SS)
