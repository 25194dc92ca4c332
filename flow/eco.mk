# ----------------------------------------------------------------------
# eco.mk  Late change on a copy of the routed slice
# ----------------------------------------------------------------------

.PHONY: slice-eco slice-eco-views check-eco-changes check-eco-changes-bad check-keep-abstract-bad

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
# Which wires the ECO takes off before its detailed route: "touched" (the
# changed nets and the other nets of their cells) or "all" signal nets
# but the clock nets (eco/tdu_slice_eco.tcl gives the reason).
ECO_REROUTE     ?= all

ECO_ENV = $(FLOW_ENV) DESIGN=tdu_slice LEVEL=slice MACROS="$(MACROS_tdu_slice)" BLOCKS= \
  OUT=$(ECO_OUT) SDC=constraints/tdu_slice_eco_func.sdc SDC_SHIFT=constraints/tdu_slice_eco_shift.sdc \
  BASE_PARASITICS=$(BASE_PARASITICS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REROUTE=$(ECO_REROUTE) \
  BASE_ABSTRACT=$(BASE)/tdu_slice.lef

# The ECO works on its own copy of the base's final database and only
# reads the base folder, so the base still rebuilds exactly. The abstracts
# of an earlier ECO's views are removed first: KLayout's DEF reader, which
# streams the GDS, reads every LEF beside the DEF, and the ECO slice's two
# abstracts (tdu_slice.lef and tdu_slice.routed.lef) stopped the slice's
# ECO when it ran again in the same folder ("Duplicate MACRO name").
slice-eco: $(ECO_OUT)/7_final.odb

# Each late change reruns when the content of its inputs or its settings
# change, whatever the files' dates, as the stages do (Makefile, "Content
# stamps"): in a fresh checkout every committed file is newer than the
# build folder's databases, and the slice's late change, about an hour and
# a half, ran again in every release build with nothing changed. The base's
# sign-off parasitics, which the late changes also read, are made by the
# sign-off command from the base's database, which is hashed.
define eco_stamp
	@mkdir -p $(@D)
	@{ echo '$(filter-out NUM_THREADS=%,$(2))'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SLICE_ECO_INPUTS = $(BASE)/7_final.odb $(BASE)/tdu_slice.lef eco/tdu_slice_eco.tcl flow/extract.tcl \
                   constraints/tdu_slice_eco_func.sdc constraints/tdu_slice_func.sdc

$(ECO_OUT)/stamps/eco.hash: $(SLICE_ECO_INPUTS) FORCE
	$(call eco_stamp,$(SLICE_ECO_INPUTS),$(ECO_ENV))

$(ECO_OUT)/7_final.odb: $(ECO_OUT)/stamps/eco.hash
	@mkdir -p $(ECO_OUT)/logs
	rm -f $(ECO_OUT)/*.lef
	cp $(BASE)/7_final.odb $(ECO_OUT)/base.odb
	@echo "tdu_slice_eco: eco on $(BASE), log $(ECO_OUT)/logs/eco.log"
	@env $(ECO_ENV) openroad -no_init -exit eco/tdu_slice_eco.tcl > $(ECO_OUT)/logs/eco.log 2>&1 || \
	  { tail -40 $(ECO_OUT)/logs/eco.log; echo "tdu_slice_eco: eco failed, log $(ECO_OUT)/logs/eco.log"; exit 1; }

# The abstract written from the ECO layout has its obstruction boxes from
# its own lowest to highest shapes; it takes the base's boxes, and fails,
# unless each of its own lies inside them (scripts/keep_abstract_obstructions.py).
slice-eco-views: $(ECO_OUT)/7_final.odb
	@echo "tdu_slice_eco: views, log $(ECO_OUT)/logs/views.log"
	@env $(ECO_ENV) openroad -no_init -exit flow/views.tcl > $(ECO_OUT)/logs/views.log 2>&1 || \
	  { tail -40 $(ECO_OUT)/logs/views.log; echo "tdu_slice_eco: views failed, log $(ECO_OUT)/logs/views.log"; exit 1; }
	mv $(ECO_OUT)/tdu_slice.lef $(ECO_OUT)/tdu_slice.routed.lef
	$(PYTHON) scripts/keep_abstract_obstructions.py $(ECO_OUT)/tdu_slice.routed.lef $(BASE)/tdu_slice.lef $(ECO_OUT)/tdu_slice.lef

# Bad input: an abstract whose boxes reach 45 nm below the base's, as the
# first ECO revision of run r5 did; a good one lies inside them.
check-keep-abstract-bad:
	@mkdir -p build/checks/bad
	$(PYTHON) scripts/keep_abstract_obstructions.py tests/cases/abstract_inside.lef tests/cases/abstract_base.lef \
	  build/checks/bad/abstract_inside_kept.lef
	@if $(PYTHON) scripts/keep_abstract_obstructions.py tests/cases/abstract_below.lef tests/cases/abstract_base.lef \
	     build/checks/bad/abstract_below_kept.lef > build/checks/bad/keep_abstract.log 2>&1; then \
	  echo "$@: the check did not fail on its bad input"; exit 1; fi
	@test ! -f build/checks/bad/abstract_below_kept.lef || { echo "$@: an abstract was written for the bad input"; exit 1; }
	@grep -q "^FAIL containment" build/checks/bad/keep_abstract.log || { echo "$@: no containment failure"; exit 1; }
	@echo "$@: fails on its bad input at containment, as it must"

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

# ----------------------------------------------------------------------
# Late change on a copy of the routed top level
# ----------------------------------------------------------------------

.PHONY: top-late-eco top-late-eco-views check-top-eco-changes

# Base top, its sign-off parasitics, the ECO slice's views, and the top
# ECO's own folder, which holds its copy of those views
BASE_TOP            ?= build/lusk_tdu
TOP_BASE_PARASITICS ?= build/signoff/lusk_tdu/parasitics
SLICE_ECO_VIEWS     ?= $(ECO_OUT)
TOP_ECO_OUT         ?= build/lusk_tdu_eco
TOP_ECO_VIEWS       := $(TOP_ECO_OUT)/views
# On run 19b's sign-off parasitics the repair at a 3% slew margin left
# output nets of up to 116.8 ps, 6% left ten data pins and 8% none. Run 19b
# also read hold at FF 7.3 ps worse in flat timing than on the slice's
# view (+2.1 against +9.4 ps), so the top's ECO keeps that much margin.
TOP_ECO_SLEW_MARGIN ?= 8
TOP_ECO_HOLD_MARGIN ?= 8
# Which wires the top's ECO takes off: "touched" or "all" signal nets but
# the clock's (eco/lusk_tdu_eco.tcl gives the reason)
TOP_ECO_REROUTE     ?= all

TOP_ECO_ENV = $(FLOW_ENV) DESIGN=lusk_tdu LEVEL=top MACROS= BLOCKS=tdu_slice BLOCK_VIEWS=$(TOP_ECO_VIEWS) \
  OUT=$(TOP_ECO_OUT) NUM_THREADS=$(TOP_THREADS) MAX_ROUTING_LAYER=M7 \
  SDC=constraints/lusk_tdu_eco_func.sdc SDC_SHIFT=constraints/lusk_tdu_eco_shift.sdc \
  BASE_PARASITICS=$(TOP_BASE_PARASITICS) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_REROUTE=$(TOP_ECO_REROUTE)

TOP_ECO_VIEW_FILES = $(addprefix $(TOP_ECO_VIEWS)/tdu_slice,.lef _SS.lib _TT.lib _FF.lib .gds)

# The ECO works on its own copy of the base's final database and only
# reads the base folder, so the base still rebuilds exactly.
top-late-eco: $(TOP_ECO_OUT)/7_final.odb

TOP_ECO_INPUTS = $(BASE_TOP)/7_final.odb eco/lusk_tdu_eco.tcl flow/extract.tcl constraints/lusk_tdu_eco_func.sdc \
                 constraints/lusk_tdu_func.sdc $(TOP_ECO_VIEW_FILES)

$(TOP_ECO_OUT)/stamps/eco.hash: $(TOP_ECO_INPUTS) FORCE
	$(call eco_stamp,$(TOP_ECO_INPUTS),$(TOP_ECO_ENV))

$(TOP_ECO_OUT)/7_final.odb: $(TOP_ECO_OUT)/stamps/eco.hash
	@mkdir -p $(TOP_ECO_OUT)/logs
	rm -f $(TOP_ECO_OUT)/*.lef
	cp $(BASE_TOP)/7_final.odb $(TOP_ECO_OUT)/base.odb
	@echo "lusk_tdu_eco: eco on $(BASE_TOP), log $(TOP_ECO_OUT)/logs/eco.log"
	@env $(TOP_ECO_ENV) openroad -no_init -exit eco/lusk_tdu_eco.tcl > $(TOP_ECO_OUT)/logs/eco.log 2>&1 || \
	  { tail -40 $(TOP_ECO_OUT)/logs/eco.log; echo "lusk_tdu_eco: eco failed, log $(TOP_ECO_OUT)/logs/eco.log"; exit 1; }

top-late-eco-views: $(TOP_ECO_OUT)/7_final.odb
	@echo "lusk_tdu_eco: views, log $(TOP_ECO_OUT)/logs/views.log"
	@env $(TOP_ECO_ENV) openroad -no_init -exit flow/views.tcl > $(TOP_ECO_OUT)/logs/views.log 2>&1 || \
	  { tail -40 $(TOP_ECO_OUT)/logs/views.log; echo "lusk_tdu_eco: views failed, log $(TOP_ECO_OUT)/logs/views.log"; exit 1; }

# ECO slice views, copied only when their content changes. The base
# database holds the abstract of the slice that it was built with, and the
# ECO slice's abstract must equal it, obstructions included: the slice's
# ECO keeps its wires inside the base's obstruction box
# (eco/tdu_slice_eco.tcl gives the reason), so the top's ECO is made and
# judged with the ECO slice's own abstract.
$(TOP_ECO_VIEWS)/tdu_slice.lef: FORCE
	@test -f $(SLICE_ECO_VIEWS)/tdu_slice.lef || \
	  { echo "lusk_tdu_eco: no $(SLICE_ECO_VIEWS)/tdu_slice.lef; run make slice-eco-views"; exit 1; }
	@cmp -s $(SLICE_ECO_VIEWS)/tdu_slice.lef $(BASE_TOP)/views/tdu_slice.lef || \
	  { echo "lusk_tdu_eco: the ECO slice's abstract differs from the base top's $(BASE_TOP)/views/tdu_slice.lef"; \
	    diff $(SLICE_ECO_VIEWS)/tdu_slice.lef $(BASE_TOP)/views/tdu_slice.lef | head -10; exit 1; }
	@mkdir -p $(TOP_ECO_VIEWS)
	@cmp -s $(SLICE_ECO_VIEWS)/tdu_slice.lef $@ || cp $(SLICE_ECO_VIEWS)/tdu_slice.lef $@

$(TOP_ECO_VIEWS)/tdu_slice_%.lib: FORCE
	@test -f $(SLICE_ECO_VIEWS)/tdu_slice_$*.lib || \
	  { echo "lusk_tdu_eco: no $(SLICE_ECO_VIEWS)/tdu_slice_$*.lib; run make slice-eco-views"; exit 1; }
	@mkdir -p $(TOP_ECO_VIEWS)
	@cmp -s $(SLICE_ECO_VIEWS)/tdu_slice_$*.lib $@ || cp $(SLICE_ECO_VIEWS)/tdu_slice_$*.lib $@

$(TOP_ECO_VIEWS)/tdu_slice.gds: FORCE
	@test -f $(SLICE_ECO_VIEWS)/final.gds || \
	  { echo "lusk_tdu_eco: no $(SLICE_ECO_VIEWS)/final.gds; run make slice-eco"; exit 1; }
	@mkdir -p $(TOP_ECO_VIEWS)
	@cmp -s $(SLICE_ECO_VIEWS)/final.gds $@ || cp $(SLICE_ECO_VIEWS)/final.gds $@

# Changed instances of the top against the specification's 3%, from
# sign-off's frozen figures of both revisions
check-top-eco-changes:
	$(PYTHON) scripts/check_eco_changes.py build/signoff/lusk_tdu_eco/report.json build/signoff/lusk_tdu/report.json
