# Clock tree to GDS, and the hand-off views
BACKEND_SDC ?= $(FLOW_SDC)
BACKEND_THREADS := 12
BACKEND_OPENROAD = openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS)
export BACKEND_SDC

# The back-end stages run on a fixed thread count, so that runs repeat exactly.
#   $(1) name, $(2) input files besides the script, $(3) output file
define backend_stage
$(call stage,$(1),flow/scripts/$(1).tcl $(2),$(3),$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/scripts/$(1).tcl)
endef

# Routing of the nets without wires on a routed database: every other signal
# net is held as fixed special wiring in a scratch design, the router routes
# the rest there, and their wires are copied back (flow/scripts/route_hold.py).
# The router's checker then judges the spliced block with every net ordinary.
# A marker, the router's or the checker's, that pairs a held net with one
# routed in the round releases the held net into the next round, at most
# four rounds; any other router marker stops the stage. Checker markers that
# remain after the fourth round are left in the block, listed in the last
# checker log, for sign-off's routing and DRC checks to judge.
#   $(1) input database, $(2) scratch folder, $(3) output stem, $(4) log stem
ROUTE_CHANGED_SCRIPTS = flow/scripts/route_hold.py flow/scripts/route_scratch.tcl flow/scripts/route_markers.py \
  flow/scripts/route_splice.py flow/scripts/route_finish.tcl flow/scripts/unique_names.tcl \
  flow/scripts/route_check.tcl flow/scripts/wire_copy.py
route_changed_command = rm -rf $(2) && mkdir -p $(2) && touch $(2)/release.txt && ( \
  for round in 1 2 3 4; do \
    ROUTE_IN_DB=$(1) ROUTE_SCRATCH=$(2) ROUTE_RELEASE=$(2)/release.txt \
      $(PY_OPENROAD) flow/scripts/route_hold.py > $(4)_hold_$$round.log 2>&1 || exit 1; \
    ROUTE_SCRATCH=$(2) $(BACKEND_OPENROAD) -log $(4)_scratch_$$round.log flow/scripts/route_scratch.tcl || exit 1; \
    python3 flow/scripts/route_markers.py $(2) > $(4)_markers_$$round.log; status=$$?; \
    cat $(4)_markers_$$round.log; \
    if [ $$status -eq 1 ] && [ $$round -lt 4 ]; then continue; fi; \
    if [ $$status -ne 0 ]; then echo "router markers remain (round $$round)"; exit 1; fi; \
    ROUTE_IN_DB=$(1) ROUTE_SCRATCH=$(2) ROUTE_OUT=$(3) $(PY_OPENROAD) flow/scripts/route_splice.py > $(4)_splice_$$round.log 2>&1 || exit 1; \
    ROUTE_SCRATCH=$(2) ROUTE_CHECK_DB=$(3).odb $(BACKEND_OPENROAD) -log $(4)_check_$$round.log flow/scripts/route_check.tcl || exit 1; \
    python3 flow/scripts/route_markers.py $(2) check > $(4)_checker_$$round.log; status=$$?; \
    cat $(4)_checker_$$round.log; \
    if [ $$status -eq 0 ]; then exit 0; fi; \
    if [ $$status -ne 1 ]; then exit 1; fi; \
    if [ $$round -eq 4 ]; then echo "checker markers between new and held wires remain after round 4; sign-off judges them"; exit 0; fi; \
  done )

# Routing of the nets without wires in the real database, the alternative
# scheme (ECO_ROUTE_SCHEME=in_place): the detailed router's incremental mode
# routes them while every other net stays an ordinary net with its wires,
# which the router may move (flow/scripts/route_in_place.tcl). A stop for a
# pin without an access point (DRT-1231) unwires that pin's net and starts
# again, at most three attempts (route_access.py). route_moved.py then lists
# the nets whose metal moved, beside the changed ones, for keep_wires.py.
# The router's own markers at its last iteration are left for sign-off.
# The stage's hash takes the command's text through echo, so the command
# holds no command substitution: one would be run when the hash is taken,
# and the count of a report that the route itself writes would change the
# hash after the route and start the stage again in the next make.
# The edit session writes the untouched nets' wires back encoded anew, and
# the router read those of the ECO's block as about a million same-net
# spacing markers at M2 and M3 segment ends; so every net that keeps its
# wires first gets its wires from the routed block again (keep_wires.py).
# ECO_ROUTE_UNWIRE lists nets whose wires go before the first attempt: the
# nets of DRT-1231 stops that an earlier route of the same edit met, so that
# a build does not spend an attempt on each again.
#   $(1) input database, $(2) scratch folder, $(3) output stem, $(4) log stem,
#   $(5) the routed block that the input was edited from
ECO_ROUTE_UNWIRE ?= eco/route_unwire.txt
# ECO_ROUTE_PASSES: short (one incremental pass, then marker repair at once)
# or stock (the router's own schedule), flow/scripts/route_in_place.tcl
ECO_ROUTE_PASSES ?= short
ROUTE_IN_PLACE_SCRIPTS = flow/scripts/route_in_place.tcl flow/scripts/route_access.py flow/scripts/route_moved.py \
  flow/scripts/route_finish.tcl flow/scripts/unique_names.tcl flow/scripts/wire_copy.py flow/scripts/keep_wires.py \
  $(ECO_ROUTE_UNWIRE)
route_in_place_command = rm -rf $(2) && mkdir -p $(2) && cp $(1) $(2)/prepared.odb && \
  echo "(nets without wires are left as they are)" > $(2)/unwired.txt && \
  KEEP_DB=$(2)/prepared.odb KEEP_REFERENCE=$(5) KEEP_CHANGED=$(2)/unwired.txt \
    $(PY_OPENROAD) flow/scripts/keep_wires.py > $(4)_prepare.log 2>&1 && grep "frozen wires again" $(4)_prepare.log && \
  sed '/^\#/d; /^[[:space:]]*$$/d' $(ECO_ROUTE_UNWIRE) > $(2)/unwire.txt && ( \
  for attempt in 1 2 3; do \
    if ROUTE_IN_DB=$(2)/prepared.odb ROUTE_SCRATCH=$(2) ROUTE_OUT=$(3) ROUTE_UNWIRE=$(2)/unwire.txt \
      ROUTE_PASSES=$(ECO_ROUTE_PASSES) $(BACKEND_OPENROAD) -log $(4)_in_place_$$attempt.log flow/scripts/route_in_place.tcl > /dev/null; then break; fi; \
    if [ $$attempt -eq 3 ]; then echo "the changed-net route stopped in all three attempts"; exit 1; fi; \
    ROUTE_IN_DB=$(2)/prepared.odb ROUTE_UNWIRE=$(2)/unwire.txt $(PY_OPENROAD) flow/scripts/route_access.py $(4)_in_place_$$attempt.log || exit 1; \
  done ) && \
  ROUTE_IN_DB=$(2)/prepared.odb ROUTE_SCRATCH=$(2) $(PY_OPENROAD) flow/scripts/route_moved.py > $(4)_moved.log 2>&1 && \
  grep "^route_moved:" $(4)_moved.log && test -f $(2)/route_drc.rpt && \
  awk '/^violation type/ { n++ } END { print "router markers left for sign-off: " n + 0 }' $(2)/route_drc.rpt

# Check of the wire copy: the wires of every 20th net of the routed block are
# removed and copied back from the block itself, and must come back op for
# op; compare_wires.py must fail on the database without them.
PY_OPENROAD = openroad -python -no_init -no_splash -exit -threads $(BACKEND_THREADS)
SPLICE_CHECK = $(BUILD)/route_splice_check
.PHONY: route-splice-check
route-splice-check: routed-repair
	rm -rf $(SPLICE_CHECK) && mkdir -p $(SPLICE_CHECK)
	CASE_DB=$(FLOW_BUILD)/rps.odb CASE_OUT=$(SPLICE_CHECK)/unwired.odb CASE_NETS=$(SPLICE_CHECK)/changed_nets.txt \
	  $(PY_OPENROAD) tests/cases/splice_unwired.py > $(SPLICE_CHECK)/case.log 2>&1
	ln -s $(abspath $(FLOW_BUILD)/rps.odb) $(SPLICE_CHECK)/routed.odb
	ROUTE_IN_DB=$(SPLICE_CHECK)/unwired.odb ROUTE_SCRATCH=$(SPLICE_CHECK) ROUTE_OUT=$(SPLICE_CHECK)/spliced \
	  $(PY_OPENROAD) flow/scripts/route_splice.py > $(SPLICE_CHECK)/splice.log 2>&1
	WIRES_A=$(FLOW_BUILD)/rps.odb WIRES_B=$(SPLICE_CHECK)/spliced.odb WIRES_NETS=$(SPLICE_CHECK)/changed_nets.txt \
	  $(PY_OPENROAD) scripts/compare_wires.py
	if WIRES_A=$(FLOW_BUILD)/rps.odb WIRES_B=$(SPLICE_CHECK)/unwired.odb WIRES_NETS=$(SPLICE_CHECK)/changed_nets.txt \
	  $(PY_OPENROAD) scripts/compare_wires.py > $(SPLICE_CHECK)/bad.log 2>&1; then \
	  echo "compare_wires passed a database without the wires"; exit 1; fi
	grep "^FAIL compare_wires" $(SPLICE_CHECK)/bad.log

GDS_COMMAND = klayout -zz -rd build=$(FLOW_BUILD) -r flow/scripts/gds.py > $(FLOW_BUILD)/logs/gds.log

# Hand-off views
# The frozen block by default. The ECO result names its own database, the
# target that makes it, the output folder, its extraction rules and its
# sign-off name (rps_eco).
VIEWS_NAME ?= rps
VIEWS_DB ?= $(FLOW_BUILD)/rps.odb
VIEWS_AFTER ?= routed-repair
VIEWS_BUILD ?= $(FLOW_BUILD)/views
VIEWS_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_RULES=$(VIEWS_RULES)
MODE_SDC_func = constraints/rps_func.sdc constraints/rps_func_scan.sdc
MODE_SDC_shift = constraints/rps_shift.sdc

# Resolved SDC of one mode
#   $(1) mode
handoff_sdc_command = VIEW_CORNER=SS SDC_MODE=$(1) SDC_SOURCES="$(MODE_SDC_$(1))" $(VIEWS_ENV) \
  $(BACKEND_OPENROAD) -log $(VIEWS_BUILD)/logs/sdc_$(1).log flow/scripts/handoff_sdc.tcl

# write_timing_model counts an input's driving cell into the model: the clock
# port's into every arc, a data input's into its scalar setup and hold values,
# where the top adds its own driver again. So the timing models come from a
# copy of the constraints without any driving cell.
VIEWS_COMMAND = mkdir -p $(VIEWS_BUILD)/logs && \
  sed '/set_driving_cell/d' $(BACKEND_SDC) > $(VIEWS_BUILD)/model.sdc && \
  for corner in SS TT FF; do \
    VIEW_CORNER=$$corner $(VIEWS_ENV) $(BACKEND_OPENROAD) \
      -log $(VIEWS_BUILD)/logs/views_$$corner.log flow/scripts/views.tcl || exit 1; \
  done && \
  $(call handoff_sdc_command,func) && \
  $(call handoff_sdc_command,shift)
VIEWS_INPUTS = flow/scripts/views.tcl flow/scripts/view_libraries.tcl flow/scripts/handoff_sdc.tcl \
  /opt/signoff/sdc.tcl $(BACKEND_SDC) $(MODE_SDC_func) $(MODE_SDC_shift) $(VIEWS_RULES) $(VIEWS_DB)

FINAL_PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) \
  -log $(FLOW_BUILD)/logs/picture_final.log flow/scripts/picture_final.tcl

.PHONY: cts global-route detail-route names routed-repair gds final-picture views flow-final

cts: detail-place
	$(call backend_stage,cts,$(TIMING_INPUTS) flow/scripts/leaf_split.tcl $(FLOW_BUILD)/detail_place.stamp,$(FLOW_BUILD)/cts.odb)

global-route: cts
	$(call backend_stage,global_route,$(TIMING_INPUTS) flow/scripts/leaf_split.tcl $(FLOW_BUILD)/cts.stamp,$(FLOW_BUILD)/global_route.odb)

detail-route: global-route
	$(call backend_stage,detail_route,$(TIMING_INPUTS) $(FLOW_BUILD)/global_route.stamp,$(FLOW_BUILD)/final.odb)

names: detail-route
	$(call stage,names,flow/scripts/names.tcl flow/scripts/unique_names.tcl $(FLOW_BUILD)/detail_route.stamp,$(FLOW_BUILD)/final.odb,$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/names.log flow/scripts/names.tcl)

# Setup and hold repair on the routed block by Vt swaps
ROUTED_REPAIR_COMMAND = $(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/routed_repair.log flow/scripts/routed_repair.tcl && \
  $(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/apply_swaps.log flow/scripts/apply_swaps.tcl
routed-repair: names
	$(call stage,routed_repair,flow/scripts/routed_repair.tcl flow/scripts/apply_swaps.tcl flow/scripts/routed_changes.tcl $(TIMING_INPUTS) $(FLOW_BUILD)/names.stamp,$(FLOW_BUILD)/rps.odb,$(ROUTED_REPAIR_COMMAND))

gds: routed-repair
	$(call stage,gds,flow/scripts/gds.py $(FLOW_BUILD)/routed_repair.stamp,$(FLOW_BUILD)/final.gds,$(GDS_COMMAND))

views: $(VIEWS_AFTER)
	$(call stage,views_$(VIEWS_NAME),$(VIEWS_INPUTS),$(VIEWS_BUILD)/rps_shift.sdc,$(VIEWS_COMMAND))

# Hand-off SDC check
# Each resolved SDC is timed at SS in a session of its own and compared with
# its sources: worst slack of each path group, endpoints with a check and
# their summed slack, ports without a delay and unconstrained endpoints, all
# within 0.1 ps.
HANDOFF_CHECK = $(VIEWS_BUILD)/check
HANDOFF_CHECK_ENV = VIEW_CORNER=SS CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_BUILD)/rps_SS.spef

#   $(1) mode
define handoff_sources_figures
	@mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_CHECK_ENV) CHECK_SDC="$(MODE_SDC_$(1))" CHECK_FIGURES=$(HANDOFF_CHECK)/$(1)_sources.txt \
	  $(OPENROAD_CHECK) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK)/$(1)_sources.log
endef

#   $(1) mode, $(2) SDC to check, $(3) name of its results
handoff_sdc_compare = $(HANDOFF_CHECK_ENV) CHECK_SDC=$(2) CHECK_FIGURES=$(HANDOFF_CHECK)/$(3).txt \
  CHECK_AGAINST=$(HANDOFF_CHECK)/$(1)_sources.txt $(OPENROAD_CHECK) scripts/check_handoff_sdc.tcl \
  > $(HANDOFF_CHECK)/$(3).log

.PHONY: check-handoff-sdc check-handoff-sdc-bad handoff

check-handoff-sdc: views
	$(call handoff_sources_figures,func)
	$(call handoff_sources_figures,shift)
	@status=0; \
	for mode in func shift; do \
	  $(call handoff_sdc_compare,$${mode},$(VIEWS_BUILD)/rps_$${mode}.sdc,$${mode}) || status=1; \
	  grep "^PASS\|^FAIL\|^Error" $(HANDOFF_CHECK)/$${mode}.log; \
	done; \
	exit $$status

# The functional SDC with one output budget dropped must fail.
HANDOFF_BAD = $(HANDOFF_CHECK)/dropped_line
check-handoff-sdc-bad: views
	$(call handoff_sources_figures,func)
	sed -f tests/cases/handoff_sdc_dropped_line.sed $(VIEWS_BUILD)/rps_func.sdc > $(HANDOFF_BAD).sdc
	if cmp -s $(VIEWS_BUILD)/rps_func.sdc $(HANDOFF_BAD).sdc; then \
	  echo "tests/cases/handoff_sdc_dropped_line.sed left rps_func.sdc unchanged"; exit 1; \
	fi
	if $(call handoff_sdc_compare,func,$(HANDOFF_BAD).sdc,dropped_line); then \
	  echo "check_handoff_sdc passed an SDC with a line dropped"; exit 1; \
	fi
	grep "^FAIL handoff_sdc" $(HANDOFF_BAD).log

# Committed views: the abstract, the timing models and the resolved SDCs
HANDOFF_DIR ?= handoff/$(VIEWS_NAME)
HANDOFF_FILES = rps.lef rps_SS.lib rps_TT.lib rps_FF.lib rps_func.sdc rps_shift.sdc
handoff: check-handoff-sdc
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_BUILD)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/

final-picture: routed-repair
	$(call stage,picture_final,flow/scripts/picture_final.tcl $(FLOW_BUILD)/routed_repair.stamp,$(FLOW_BUILD)/final_routed.png,$(FINAL_PICTURE_COMMAND))

flow-final: gds final-picture
