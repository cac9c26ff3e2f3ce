# ============================================================================
# Makefile            entry points of the Loksa-ADCP repository
# ============================================================================

SHELL       := /bin/bash
CONFIG      := signoff/loksa_chip.toml
NUM_THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all ci bench model cases early signoff verdict_fails clean

all: place

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

model:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/make_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/bench

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

# On the stitched database: the bounds of the scan crossings in the func
# mode name paths that exist only once the chains are stitched
early: stitch
	signoff run $(CONFIG) --early $(FLOW_BUILD)/stitch.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Reset check of the gate netlist
# ----------------------------------------------------------------------------

.PHONY: reset-xsim reset-xsim-fails

reset-xsim: synth
	scripts/reset_xsim.sh $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/xsim

# The check must reject a netlist whose ENS_READY flop is never reset
reset-xsim-fails: synth
	@mkdir -p $(FLOW_BUILD)/tests
	python3 tests/xsim/untie_reset.py --port ENS_READY $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/tests/untied_reset.v
	@if scripts/reset_xsim.sh $(FLOW_BUILD)/tests/untied_reset.v $(FLOW_BUILD)/tests/xsim > $(FLOW_BUILD)/tests/untied_reset.log 2>&1; then \
	  echo "reset-xsim passed a netlist with ENS_READY never reset"; exit 1; \
	elif grep -q 'ENS_READY is x' $(FLOW_BUILD)/tests/untied_reset.log; then \
	  grep -m 3 '^xsim_tb: \|^reset-xsim' $(FLOW_BUILD)/tests/untied_reset.log; \
	  echo "reset-xsim rejected ENS_READY never reset, as it must"; \
	else \
	  tail -5 $(FLOW_BUILD)/tests/untied_reset.log; \
	  echo "reset-xsim failed on the untied netlist for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci: model bench eco_model eco_ci verdict_fails reset-xsim reset-xsim-fails place early check_floorplan check_floorplan_fails \
    check_chains chain_table_fails

# The whole chain from a clean checkout to GDS, release 1.1 and ECO
# revision 2, then for each level the sign-off command and the project's own
# checks. Every one runs. Once release 1.1's GDS is built, the chip level's
# sign-off run and the ECO flow go side by side, and the ECO level's run
# follows: a sign-off run of this design held up to 21 GB, and four at once
# ran out of the machine's 47 GB.
# Each level's verdict comes from scripts/verdict.py:
# PASS, OPEN when every failure stands under its row in signoff/pending,
# else FAIL; the last line gives both, and the target fails on a FAIL.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change of figures;
# SIGNOFF_ARGS=--release makes each level's run a release run.
# make signoff_chip and make signoff_eco2 run one level each.
comma := ,
PROJECT_CHECKS = $(subst $(eval) ,$(comma),$(CLOCK_CHECKS) hold_area l_util check_routed check_chains scan_shift reset_xsim)

# $(1) level, $(2) configuration, $(3) run folder, $(4) database of the chains
level_signoff = rm -rf build/verdict/$(1) build/verdict/$(1).txt && mkdir -p build/verdict/$(1); \
	signoff run $(2) -j $(NUM_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(1); \
	$(MAKE) --no-print-directory VERDICT_DIR=build/verdict/$(1) level_checks LEVEL_FLOW=$(3); \
	scripts/run_check.sh build/verdict/$(1) check_chains env CHECK_DB=$(4) CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl; \
	scripts/run_check.sh build/verdict/$(1) scan_shift python3 scripts/scan_shift.py --db $(4) \
	  --chains $(3)/reports/scan_chains.txt --work $(3)/scan_shift --threads $(NUM_THREADS); \
	scripts/run_check.sh build/verdict/$(1) reset_xsim scripts/reset_xsim.sh $(3)/1_synth.v $(3)/xsim; \
	python3 scripts/verdict.py --level $(1) --report build/signoff/$(1)/report.json \
	  --checks build/verdict/$(1) --expect $(PROJECT_CHECKS) | tee build/verdict/$(1).txt

.PHONY: level_checks
level_checks:
	@$(call backend_check_commands,$(LEVEL_FLOW))

# One level each
.PHONY: signoff_chip signoff_eco2
signoff_chip: gds
	@$(call level_signoff,loksa_chip,$(CONFIG),$(FLOW_BUILD),$(FLOW_BUILD)/stitch.odb)

signoff_eco2: eco_flow
	@$(call level_signoff,loksa_eco2,$(ECO_CONFIG),$(ECO_FLOW),$(ECO_FLOW)/final.odb)

signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory -j 2 signoff_chip eco_flow
	$(MAKE) --no-print-directory signoff_eco2
	@chip=$$(tail -1 build/verdict/loksa_chip.txt | cut -d ' ' -f 2); \
	eco2=$$(tail -1 build/verdict/loksa_eco2.txt | cut -d ' ' -f 2); \
	case "$$chip $$eco2" in \
	  "PASS PASS") overall=PASS ;; \
	  "PASS OPEN"|"OPEN PASS"|"OPEN OPEN") overall=OPEN ;; \
	  *) overall=FAIL ;; \
	esac; \
	echo "VERDICT $$overall: loksa_chip $${chip:-none}, loksa_eco2 $${eco2:-none}"; \
	[ $$overall != FAIL ]

# The verdict must refuse a miss with no row, a failure without a keyed miss,
# a check that did not run, a row over nothing and a failed sign-off command
verdict_fails:
	tests/verdict/run_bad_inputs.sh build/tests/verdict

clean:
	rm -rf build/*
