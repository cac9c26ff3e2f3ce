# ============================================================================
# eco.mk            ECO revision 2: patched sources and the ECO's targets
# ============================================================================
#
# Release 1.1 is frozen: rtl/, the flow scripts and the cases of tests/ stay
# as they are, so that make rebuilds release 1.1 unchanged. Every change of
# the ECO to the RTL, the model and the testbench is a patch in eco/, applied
# here to a copy under build/eco/src: ECO revision 1's patches, then ECO
# revision 2's. The bench cases of the ECO are written by the patched model
# into that copy.

ECO_BUILD   ?= build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/rev2_rtl.patch eco/rev2_model.patch eco/rev2_tb.patch
ECO_CONFIG  := signoff/loksa_eco2.toml

.PHONY: eco_src eco_model eco_bench eco_ci

# The copy is made anew whenever a patch or a frozen source changes; the
# stamp holds a hash of every input, so file dates are not used.
eco_src:
	@hash=$$( cat $(ECO_PATCHES) $(RTL_FILES) model/*.py tb/*.sv eco/eco.mk | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(ECO_SRC)/tests/cases/workload/script.hex ] && [ "$$(cat $(ECO_BUILD)/src.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco_src: inputs unchanged"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_BUILD)/src.stamp && mkdir -p $(ECO_SRC)/tests && \
	  cp -r rtl model tb $(ECO_SRC)/ && \
	  for p in $(ECO_PATCHES); do \
	    echo "eco_src: applying $$p"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$p || exit 1; \
	  done && \
	  python3 $(ECO_SRC)/model/make_cases.py && \
	  echo $$hash > $(ECO_BUILD)/src.stamp && echo "eco_src: done"; \
	fi

eco_model: eco_src
	python3 -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py'

# The part of the ECO's sign-off that CI runs
eco_ci: eco_src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/eco2_ci

eco_bench: eco_src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/eco2_bench

# ----------------------------------------------------------------------------
# ECO on release 1.1's finished database
# ----------------------------------------------------------------------------

# The ECO's stages run in a make of their own with FLOW_BUILD set to the
# ECO's folder, after the frozen flow has finished its database there.
ECO_FLOW     := $(ECO_BUILD)/flow
ECO_RTL       = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_START    ?= build/flow/final.odb
ECO_STAGES   := eco_synth eco_start eco_patch eco_place eco_repair eco_finish eco_gds
ECO_SCRIPTS  := flow/kit.tcl flow/parasitics.tcl flow/eco_route.tcl eco/legalize.tcl $(FUNC_SDC)

.PHONY: eco_flow $(ECO_STAGES)

eco_flow: finish eco_src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) ECO_START=$(ECO_START) \
	  ECO_START_REPORTS=$(dir $(ECO_START))reports eco_gds
	python3 eco/frozen_except.py --patch $(ECO_FLOW)/patch --config $(ECO_CONFIG)

# Registers that synthesis merged keep the frozen netlist's name of the pair
eco_synth:
	$(call run_stage,synth,$(ECO_RTL) flow/synth.tcl eco/register_names.py $(ECO_FROZEN_NETLIST),RTL_FILES="$(ECO_RTL)" TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl && python3 eco/register_names.py --gold $(ECO_FROZEN_NETLIST) --netlist $(FLOW_BUILD)/1_synth.v,$(FLOW_BUILD)/1_synth.v)

eco_start:
	$(call run_stage,start,$(ECO_START) eco/start.tcl flow/eco_route.tcl,ECO_START=$(ECO_START) $(BACKEND_RUN) eco/start.tcl,$(FLOW_BUILD)/start_cells.txt)

# The functional patch: the frozen netlist against the patched one, the
# changed endpoints' cones, the cones copied into the start database, and a
# proof that the patched database computes the patched netlist in
# functional mode with every other cell where it was
ECO_FROZEN_NETLIST ?= $(dir $(ECO_START))1_synth.v
ECO_PATCH_SCRIPTS  := eco/netlist.py eco/compare.py eco/patch.py eco/apply.tcl eco/untouched.tcl

ECO_PATCH_COMMAND = python3 eco/compare.py --gold $(ECO_FROZEN_NETLIST) --gate $(FLOW_BUILD)/1_synth.v --out $(FLOW_BUILD)/compare && \
  python3 eco/patch.py --compare $(FLOW_BUILD)/compare --out $(FLOW_BUILD)/cones && \
  ECO_INPUT=$(ECO_START) ECO_PATCH=$(FLOW_BUILD)/cones/patch.txt ECO_OUT=$(FLOW_BUILD)/patch $(OPENROAD) eco/apply.tcl && \
  python3 eco/compare.py --gold $(FLOW_BUILD)/1_synth.v --gate $(FLOW_BUILD)/patch/patched.v --out $(FLOW_BUILD)/patch/check \
    --functional --expect-equal --open-clocks $(FLOW_BUILD)/patch/clocks.txt && \
  ECO_INPUT=$(ECO_START) ECO_OUT=$(FLOW_BUILD)/patch $(OPENROAD) eco/untouched.tcl

eco_patch: eco_synth
	$(call run_stage,patch,$(ECO_START) $(ECO_FROZEN_NETLIST) $(FLOW_BUILD)/1_synth.v $(ECO_PATCH_SCRIPTS),$(ECO_PATCH_COMMAND),$(FLOW_BUILD)/patch/patched.odb)

eco_place: eco_patch eco_start
	$(call run_stage,place,$(FLOW_BUILD)/patch/patched.odb $(FLOW_BUILD)/start_signatures.txt $(ECO_START_REPORTS)/scan_chain_order.txt $(ECO_START_REPORTS)/scan_chains.txt eco/place.tcl $(ECO_SCRIPTS),ECO_START_REPORTS=$(ECO_START_REPORTS) $(BACKEND_RUN) eco/place.tcl,$(FLOW_BUILD)/eco_0.odb)

# Two rounds of extraction and repair, as in the start's own ECO stage; the
# shift step lists the scan shift mode's electrical misses for the repair
eco_repair_round = ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=extract $(BACKEND_RUN) eco/repair.tcl && \
  ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=shift $(BACKEND_RUN) eco/repair.tcl && \
  ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=repair $(BACKEND_RUN) eco/repair.tcl

eco_repair: eco_place
	$(call run_stage,repair,$(FLOW_BUILD)/eco_0.odb eco/repair.tcl $(ECO_SCRIPTS) $(SHIFT_SDC),$(call eco_repair_round,1,$(FLOW_BUILD)/eco_0.odb,$(FLOW_BUILD)/eco_1.odb) && $(call eco_repair_round,2,$(FLOW_BUILD)/eco_1.odb,$(FLOW_BUILD)/trim.odb),$(FLOW_BUILD)/trim.odb)

# The frozen finishing script reads trim.odb of the folder that it is given
eco_finish: eco_repair
	$(call run_stage,finish,$(FLOW_BUILD)/trim.odb flow/finish.tcl $(KIT_SCRIPT) $(FUNC_SDC),$(BACKEND_RUN) flow/finish.tcl,$(FLOW_BUILD)/final.odb)

eco_gds: eco_finish
	$(call run_stage,gds,$(FLOW_BUILD)/final.def flow/gds.py,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$(FLOW_BUILD)/gds/sealring.gds && $(KLAYOUT) -zz -r flow/gds.py -rd build=$(FLOW_BUILD) -rd design=$(DESIGN),$(FLOW_BUILD)/final.gds)

# ----------------------------------------------------------------------------
# Hand-off of the ECO's layout
# ----------------------------------------------------------------------------

# The views, the SRAM clock table and the chain table of the released layout,
# made by the chip level's targets on the ECO's folder. The hand-off takes
# the ECO's GDS as finished (-o gds), so no stage of the frozen flow runs
# there. The SRAM clock table reads final_typ.spef, which the ECO level's
# clock checks write (make signoff_eco2). ECO_RUN names the layout run in the
# documents.
.PHONY: eco_handoff eco_sram_clock eco_chain_table eco_run_name

eco_handoff: eco_flow
	$(MAKE) --no-print-directory -o gds FLOW_BUILD=$(ECO_FLOW) handoff

eco_sram_clock: eco_run_name
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RUN_NAME=$(ECO_RUN) sram_clock

eco_chain_table: eco_run_name
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RUN_NAME=$(ECO_RUN) chain_table

eco_run_name:
	@if [ -z "$(ECO_RUN)" ]; then echo "give the ECO layout run's name as ECO_RUN"; exit 1; fi
