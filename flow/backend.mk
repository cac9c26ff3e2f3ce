# ============================================================================
# backend.mk            make targets from clock tree to GDS
# ============================================================================

ifndef run_stage
include flow/flow.mk
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Detailed routing differs with the thread count, so every back-end stage
# runs with the same eight threads whatever NUM_THREADS says.
BACKEND_THREADS := 8
BACKEND_RUN     := NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD)
KLAYOUT         ?= klayout
KIT_KLAYOUT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SHIFT_SDC       := constraints/shift.sdc
DIE_SIZE         = $(shell awk '/^DIEAREA/ {printf "%.3f", $$7 / 1000}' $(FLOW_BUILD)/final.def)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: cts route eco trim finish gds backend_checks backend_checks_fails sram_clock sram_clock_fails

cts: stitch
	$(call run_stage,cts,$(FLOW_BUILD)/stitch.odb flow/cts.tcl flow/hold_shift.tcl $(KIT_SCRIPT) $(FUNC_SDC) $(SHIFT_SDC),$(BACKEND_RUN) flow/cts.tcl && $(BACKEND_RUN) flow/hold_shift.tcl,$(FLOW_BUILD)/cts.odb)

route: cts
	$(call run_stage,route,$(FLOW_BUILD)/cts.odb flow/route.tcl $(KIT_SCRIPT) $(FUNC_SDC),$(BACKEND_RUN) flow/route.tcl,$(FLOW_BUILD)/route.odb)

# One ECO round: extraction, the shift-mode hold list, then the repair and
# its incremental route. $(1) round, $(2) input, $(3) output
eco_round = ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=extract $(BACKEND_RUN) flow/eco.tcl && \
  ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=shift $(BACKEND_RUN) flow/eco.tcl && \
  ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=repair $(BACKEND_RUN) flow/eco.tcl

eco: route
	$(call run_stage,eco,$(FLOW_BUILD)/route.odb flow/eco.tcl flow/eco_route.tcl flow/clock_tail.tcl flow/sram_taps.tcl $(KIT_SCRIPT) $(FUNC_SDC) $(SHIFT_SDC),$(call eco_round,1,$(FLOW_BUILD)/route.odb,$(FLOW_BUILD)/eco_1.odb) && $(call eco_round,2,$(FLOW_BUILD)/eco_1.odb,$(FLOW_BUILD)/eco.odb),$(FLOW_BUILD)/eco.odb)

# A third round on the ECO's database for the misses its repairs leave:
# extraction by the ECO's own step, the shift mode's electrical misses, and
# the mending with its incremental route (flow/trim.tcl)
TRIM_ENV = ECO_ROUND=3 ECO_INPUT=$(FLOW_BUILD)/eco.odb ECO_OUTPUT=$(FLOW_BUILD)/trim.odb

trim: eco
	$(call run_stage,trim,$(FLOW_BUILD)/eco.odb flow/trim.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_tail.tcl flow/sram_taps.tcl $(KIT_SCRIPT) $(FUNC_SDC) $(SHIFT_SDC),$(TRIM_ENV) ECO_STEP=extract $(BACKEND_RUN) flow/eco.tcl && $(TRIM_ENV) TRIM_STEP=shift $(BACKEND_RUN) flow/trim.tcl && $(TRIM_ENV) TRIM_STEP=repair $(BACKEND_RUN) flow/trim.tcl,$(FLOW_BUILD)/trim.odb)

finish: trim
	$(call run_stage,finish,$(FLOW_BUILD)/trim.odb flow/finish.tcl $(KIT_SCRIPT) $(FUNC_SDC),$(BACKEND_RUN) flow/finish.tcl,$(FLOW_BUILD)/final.odb)

# The seal ring comes from the kit's own PCell, which needs its KLayout
# technology; the stream and the fill need only the layer map.
gds: finish
	$(call run_stage,gds,$(FLOW_BUILD)/final.def flow/gds.py,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$(FLOW_BUILD)/gds/sealring.gds && $(KLAYOUT) -zz -r flow/gds.py -rd build=$(FLOW_BUILD) -rd design=$(DESIGN),$(FLOW_BUILD)/final.gds)

# ----------------------------------------------------------------------------
# Checks of the finished layout
# ----------------------------------------------------------------------------

# Every check runs, and any failure fails the target. Each one's output and
# exit status are kept in VERDICT_DIR for the verdict of make signoff.
VERDICT_DIR ?= build/verdict/$(DESIGN)
CHECK        = scripts/run_check.sh $(VERDICT_DIR)
CLOCK_CHECKS = clock_func_slow clock_func_typ clock_func_fast clock_shift_slow clock_shift_typ clock_shift_fast

# $(1) run folder
backend_check_commands = status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_ODB=$(1)/final.odb CLOCK_SPEF=$(1)/final.spef \
	    CLOCK_REPORT=$(1)/reports/clock_$${mode}_$$corner.txt \
	    $(CHECK) clock_$${mode}_$$corner env $(BACKEND_RUN) scripts/clock_check.tcl || status=1; \
	  done; \
	done; \
	$(CHECK) hold_area python3 scripts/hold_area.py $(1)/final.def || status=1; \
	$(CHECK) l_util python3 scripts/l_util.py $(1)/final.def || status=1; \
	$(CHECK) check_routed env CHECK_DB=$(1)/final.odb CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

backend_checks: finish
	@$(call backend_check_commands,$(FLOW_BUILD))

# Each back-end check must fail on a layout made to break it
backend_checks_fails: cts
	tests/backend/run_bad_inputs.sh $(FLOW_BUILD)/cts.odb

# ----------------------------------------------------------------------------
# Package map
# ----------------------------------------------------------------------------

# The map reads a finished layout as it stands and rebuilds nothing, so a run
# folder can be mapped from any checkout. The run is named after the folder
# that holds FLOW_BUILD unless RUN_NAME is given.
RUN_NAME      ?= $(notdir $(patsubst %/flow,%,$(or $(realpath $(FLOW_BUILD)),$(abspath $(FLOW_BUILD)))))
PACKAGE_TESTS := build/tests/package

.PHONY: package package_fails

package:
	python3 scripts/package_map.py $(FLOW_BUILD)/final.def --run $(RUN_NAME) --out doc/package.rst

# The map must accept the ring copied from the layout and refuse it with a
# supply pad missing, a pad beside the notch, a bond pad missing or a line
# cut short. The copies go to build/, never into the run folder.
package_fails:
	python3 tests/package/make_bad_ring.py $(FLOW_BUILD)/final.def $(PACKAGE_TESTS)
	python3 scripts/package_map.py $(PACKAGE_TESTS)/ring.def --run $(RUN_NAME) --out $(PACKAGE_TESTS)/ring.rst
	@status=0; \
	for case in "no_supply:21 supply pads" "notch_pad:faces the notch" "no_bond:has no bond pad" "garbled:cannot parse"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  log=$(PACKAGE_TESTS)/$$name.log; \
	  if python3 scripts/package_map.py $(PACKAGE_TESTS)/$$name.def --run $(RUN_NAME) --out $(PACKAGE_TESTS)/$$name.rst > $$log 2>&1; then \
	    echo "package_map passed $$name"; status=1; \
	  elif grep -q "^FAIL package_map: .*$$expected" $$log; then \
	    grep "^FAIL" $$log; \
	    echo "package_map rejected $$name, as it must"; \
	  else \
	    cat $$log; \
	    echo "package_map failed on $$name without '$$expected'"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Views for chip integration
# ----------------------------------------------------------------------------

.PHONY: handoff handoff_fails

HANDOFF_DIR   ?= $(FLOW_BUILD)/handoff
HANDOFF_PARTS := gds lef lib netlist spef sdc logs
HANDOFF_RUN   := $(OPENROAD) scripts/handoff.tcl
HANDOFF_ENV    = FLOW_BUILD=$(abspath $(FLOW_BUILD)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/lib/func_model.sdc

# The timing models are made from a copy of the function constraints
# without set_driving_cell, because write_timing_model would count the
# driver of the clock port into every arc. The three corners run at once,
# one thread each, next to the session for the abstract and netlists.

handoff: gds
	@if [ $(abspath $(HANDOFF_DIR)) = $(abspath $(FLOW_BUILD)) ]; then echo "HANDOFF_DIR must not be the run folder"; exit 1; fi
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_PARTS))
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_PARTS))
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/gds/$(DESIGN).gds
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/
	{ echo "# func_model.sdc: constraints/func.sdc without set_driving_cell, written by make handoff"; \
	  grep -v '^set_driving_cell' $(FUNC_SDC); } > $(HANDOFF_DIR)/lib/func_model.sdc
	ln -s $(abspath $(FLOW_BUILD))/final.spef $(HANDOFF_DIR)/spef/$(DESIGN).spef
	@status=0; pids=; \
	for corner in slow typ fast; do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/model_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(HANDOFF_ENV) $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/views.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	rm -f $(HANDOFF_DIR)/spef/$(DESIGN).spef; \
	if [ $$status -ne 0 ]; then tail -n 5 $(HANDOFF_DIR)/logs/*.log; fi; \
	scripts/handoff_check.sh $(HANDOFF_DIR) $(DESIGN) | tee $(HANDOFF_DIR)/logs/check.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] && [ $$status -eq 0 ]

# The check must reject a hand-off folder with one view removed and one
# left empty
handoff_fails: handoff
	@rm -rf $(HANDOFF_DIR)_bad
	@cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_DIR)_bad
	@rm $(HANDOFF_DIR)_bad/lib/$(DESIGN)_fast.lib
	@rm $(HANDOFF_DIR)_bad/netlist/$(DESIGN).v && touch $(HANDOFF_DIR)_bad/netlist/$(DESIGN).v
	@if scripts/handoff_check.sh $(HANDOFF_DIR)_bad $(DESIGN) > $(HANDOFF_DIR)_bad.log; then \
	  echo "handoff_check passed a folder without the fast timing model"; exit 1; \
	elif grep -q "_fast.lib is missing" $(HANDOFF_DIR)_bad.log && grep -q "$(DESIGN).v is empty" $(HANDOFF_DIR)_bad.log; then \
	  grep '^FAIL' $(HANDOFF_DIR)_bad.log; \
	  echo "handoff_check rejected the missing and the empty view, as it must"; \
	else \
	  cat $(HANDOFF_DIR)_bad.log; echo "handoff_check failed without naming both views"; exit 1; \
	fi
	@rm -rf $(HANDOFF_DIR)_bad

# ----------------------------------------------------------------------------
# SRAM clock table
# ----------------------------------------------------------------------------

SRAM_CLOCK_RUN     ?= $(RUN_NAME)
SRAM_CLOCK_COMMIT  ?=
SRAM_CLOCK_REPORTS ?= $(FLOW_BUILD)/reports
SRAM_CLOCK_THREADS ?= 4

# Reads the finished run as it stands and runs no stage, so that a finished
# run's folder is only read. final_typ.spef is written by backend_checks, the
# slow and fast copies by the finish stage.
sram_clock:
	@if [ -z "$(SRAM_CLOCK_RUN)" ]; then echo "sram_clock: give the run's name as SRAM_CLOCK_RUN"; exit 1; fi
	@mkdir -p $(SRAM_CLOCK_REPORTS)
	@for corner in slow typ fast; do \
	  echo "sram_clock: $$corner corner, log in $(SRAM_CLOCK_REPORTS)/sram_clock_$$corner.log"; \
	  SRAM_CORNER=$$corner SRAM_ODB=$(FLOW_BUILD)/final.odb SRAM_SPEF=$(FLOW_BUILD)/final_$$corner.spef \
	  SRAM_REPORT=$(SRAM_CLOCK_REPORTS)/sram_clock_$$corner.txt \
	  $(OPENROAD) -threads $(SRAM_CLOCK_THREADS) scripts/sram_clock.tcl > $(SRAM_CLOCK_REPORTS)/sram_clock_$$corner.log 2>&1 \
	    || { tail -5 $(SRAM_CLOCK_REPORTS)/sram_clock_$$corner.log; exit 1; }; \
	done
	python3 scripts/sram_clock.py --reports $(SRAM_CLOCK_REPORTS) --run $(SRAM_CLOCK_RUN) \
	  $(if $(SRAM_CLOCK_COMMIT),--commit $(SRAM_CLOCK_COMMIT)) --out doc/sram_clock.rst

# The table must refuse a report without one of the SRAMs, one with a
# garbled line and a missing corner; it reads the reports of sram_clock
sram_clock_fails:
	tests/backend/sram_clock_fails.sh $(SRAM_CLOCK_REPORTS) $(SRAM_CLOCK_REPORTS)/sram_clock_fails

# ----------------------------------------------------------------------------
# Chain table of the integration notes
# ----------------------------------------------------------------------------

.PHONY: chain_table chain_table_fails

CHAIN_TABLE_RUN ?= $(RUN_NAME)

# Reads the run's chain report as it stands and runs no stage
chain_table:
	python3 scripts/chain_table.py --report $(FLOW_BUILD)/reports/scan_chains.txt --run $(CHAIN_TABLE_RUN)

# The table must refuse a report with a chain removed and a garbled line
chain_table_fails: stitch
	tests/backend/chain_table_fails.sh $(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_BUILD)/tests/chain_table
