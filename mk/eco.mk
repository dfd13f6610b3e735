# Late kit update: derived kit files and the banned-cell check
ECO_BUILD = $(BUILD)/eco
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads 1
BANNED_LIST = $(ECO_BUILD)/banned_cells.txt

ECO_START_DB = $(FLOW_BUILD)/rps.odb
ECO_STAGE_OPENROAD = openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS)
export ECO_BUILD ECO_START_DB BANNED_LIST

# The check reads the ECO's database and netlist. On the frozen block's
# (BANNED_DB=build/flow/rps.odb) it lists what the ECO has to remove.
BANNED_DB ?= $(ECO_BUILD)/rps.odb
BANNED_NETLIST ?= $(ECO_BUILD)/rps.v

.PHONY: eco-rc eco-rc-bad eco-banned-list check-banned check-banned-bad
.PHONY: eco-edit eco-route eco-wires eco-gds eco-views eco-handoff eco-final

# setRC.tcl and rcx_patterns.rules at the updated wire capacitance
eco-rc:
	python3 eco/derive_rc.py --platform $(PLATFORM_DIR) --out $(ECO_BUILD)

# A bad case: tests/cases/$(1).sed damages a copy of the kit file $(2), which
# derive_rc.py reads through its option $(3) and must refuse with $(4).
RC_BAD = $(ECO_BUILD)/rc_bad
define rc_bad_case
	@mkdir -p $(RC_BAD)
	sed -f tests/cases/$(1).sed $(PLATFORM_DIR)/$(2) > $(RC_BAD)/$(1)
	if cmp -s $(PLATFORM_DIR)/$(2) $(RC_BAD)/$(1); then \
	  echo "tests/cases/$(1).sed left $(2) unchanged"; exit 1; \
	fi
	if python3 eco/derive_rc.py --platform $(PLATFORM_DIR) $(3) $(RC_BAD)/$(1) --out $(RC_BAD)/$(1).out \
	    > $(RC_BAD)/$(1).log 2>&1; then \
	  echo "derive_rc.py took the damaged $(2) of $(1)"; exit 1; \
	fi
	grep "^ERROR: .*$(4)" $(RC_BAD)/$(1).log
endef

eco-rc-bad:
	$(call rc_bad_case,setrc_without_m5,setRC.tcl,--setrc,no set_layer_rc -capacitance for M5)
	$(call rc_bad_case,rules_without_metal5,rcx_patterns.rules,--rules,no capacitance table for M5)
	$(call rc_bad_case,rules_short_table,rcx_patterns.rules,--rules,END DIST after 11 of the 12 rows)

eco-banned-list:
	python3 eco/banned_cells.py --platform $(PLATFORM_DIR) --out $(BANNED_LIST)

# Both inputs are checked before the target fails.
check-banned: eco-banned-list
	@status=0; \
	BANNED_LIST=$(BANNED_LIST) CHECK_DB=$(BANNED_DB) $(ECO_OPENROAD) eco/check_banned.tcl || status=1; \
	BANNED_LIST=$(BANNED_LIST) CHECK_NETLIST=$(BANNED_NETLIST) $(ECO_OPENROAD) eco/check_banned.tcl || status=1; \
	exit $$status

# The checked database with every banned master swapped must pass. The same
# copy with one banned cell added must fail, as database and as netlist.
BANNED_CASES = $(ECO_BUILD)/check_banned
check-banned-bad: eco-banned-list
	@mkdir -p $(BANNED_CASES)
	CASE_DB=$(BANNED_DB) BANNED_LIST=$(BANNED_LIST) \
	  CASE_OUT=$(BANNED_CASES)/swapped.odb CASE_NETLIST=$(BANNED_CASES)/swapped.v \
	  $(ECO_OPENROAD) tests/cases/banned_swapped.tcl > $(BANNED_CASES)/swapped.log
	BANNED_LIST=$(BANNED_LIST) CHECK_DB=$(BANNED_CASES)/swapped.odb $(ECO_OPENROAD) eco/check_banned.tcl
	BANNED_LIST=$(BANNED_LIST) CHECK_NETLIST=$(BANNED_CASES)/swapped.v $(ECO_OPENROAD) eco/check_banned.tcl
	CASE_DB=$(BANNED_CASES)/swapped.odb \
	  CASE_OUT=$(BANNED_CASES)/one_banned.odb CASE_NETLIST=$(BANNED_CASES)/one_banned.v \
	  $(ECO_OPENROAD) tests/cases/banned_cell_back.tcl > $(BANNED_CASES)/one_banned.log
	for input in CHECK_DB=$(BANNED_CASES)/one_banned.odb CHECK_NETLIST=$(BANNED_CASES)/one_banned.v; do \
	  log=$(BANNED_CASES)/one_banned.$${input%%=*}.log; \
	  if env BANNED_LIST=$(BANNED_LIST) $$input $(ECO_OPENROAD) eco/check_banned.tcl > $$log; then \
	    echo "check_banned passed one banned cell ($$input)"; exit 1; \
	  fi; \
	  grep "^FAIL banned_cells .* 1 of " $$log || exit 1; \
	done

# ECO stages on the frozen routed block
eco-edit: routed-repair eco-rc eco-banned-list
	$(call stage,eco_edit,eco/edit.tcl flow/scripts/routed_changes.tcl $(TIMING_INPUTS) $(FLOW_BUILD)/routed_repair.stamp $(ECO_BUILD)/setRC.tcl $(ECO_BUILD)/rcx_patterns.rules $(BANNED_LIST),$(ECO_BUILD)/edit.odb,$(ECO_STAGE_OPENROAD) -log $(FLOW_BUILD)/logs/eco_edit.log eco/edit.tcl)

# The route of the changed nets: in the real database (in_place, the
# default), or in a scratch design with every routed net held (scratch)
ECO_ROUTE_SCHEME ?= in_place
ECO_ROUTE_SCRIPTS_scratch = $(ROUTE_CHANGED_SCRIPTS)
ECO_ROUTE_SCRIPTS_in_place = $(ROUTE_IN_PLACE_SCRIPTS)
ECO_ROUTE_COMMAND_scratch = route_changed_command
ECO_ROUTE_COMMAND_in_place = route_in_place_command
ifeq ($(ECO_ROUTE_SCRIPTS_$(ECO_ROUTE_SCHEME)),)
$(error ECO_ROUTE_SCHEME is scratch or in_place, not $(ECO_ROUTE_SCHEME))
endif
eco-route: eco-edit
	$(call stage,eco_route,$(ECO_ROUTE_SCRIPTS_$(ECO_ROUTE_SCHEME)) $(FLOW_BUILD)/eco_edit.stamp,$(ECO_BUILD)/rps.odb,$(call $(ECO_ROUTE_COMMAND_$(ECO_ROUTE_SCHEME)),$(ECO_BUILD)/edit.odb,$(ECO_BUILD)/route_scratch,$(ECO_BUILD)/rps,$(FLOW_BUILD)/logs/eco_route,$(ECO_START_DB)))

# Untouched nets get their frozen wires back (flow/scripts/keep_wires.py)
eco-wires: eco-route
	$(call stage,eco_wires,flow/scripts/keep_wires.py flow/scripts/wire_copy.py $(FLOW_BUILD)/eco_route.stamp $(FLOW_BUILD)/rps.odb,$(ECO_BUILD)/rps.v,KEEP_DB=$(ECO_BUILD)/rps.odb KEEP_REFERENCE=$(FLOW_BUILD)/rps.odb KEEP_CHANGED=$(ECO_BUILD)/route_scratch/changed_nets.txt $(PY_OPENROAD) flow/scripts/keep_wires.py > $(FLOW_BUILD)/logs/eco_wires.log 2>&1)

eco-gds: eco-wires
	$(call stage,eco_gds,flow/scripts/gds.py $(FLOW_BUILD)/eco_wires.stamp,$(ECO_BUILD)/final.gds,klayout -zz -rd build=$(ECO_BUILD) -r flow/scripts/gds.py > $(FLOW_BUILD)/logs/eco_gds.log)

# Hand-off views of the ECO result, extracted at the updated capacitance
ECO_VIEWS = VIEWS_NAME=rps_eco VIEWS_DB=$(ECO_BUILD)/rps.odb VIEWS_AFTER=eco-wires \
  VIEWS_BUILD=$(ECO_BUILD)/views VIEWS_RULES=$(ECO_BUILD)/rcx_patterns.rules
eco-views: eco-wires
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-handoff: eco-wires
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS)

eco-final: eco-gds eco-views
