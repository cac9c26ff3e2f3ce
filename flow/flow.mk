# ============================================================================
# flow.mk            make targets of the layout flow
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW_BUILD  ?= build/flow
DESIGN      ?= loksa_chip
NUM_THREADS ?= 8
CORE_PERIOD ?= 8.474
UTILIZATION ?= 0.52
RTL_FILES   ?= rtl/loksa_pkg.sv $(filter-out rtl/loksa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD    ?= openroad -no_splash -exit
YOSYS       ?= yosys
PICTURE     ?= klayout -zz -r flow/picture.py

export FLOW_BUILD DESIGN NUM_THREADS CORE_PERIOD RTL_FILES

# Side S of the square around the L-shaped core, from the synthesized area
# at the target utilization of the L (its area is 8/9 of S x S), rounded up
# to 30.24 um so that both edges lie on the site (0.48) and row (3.78) grids.
CORE_SIZE = $(shell awk '$$1 == "cell_area_um2" {c = $$2} $$1 == "macro_area_um2" {m = $$2} \
  END {s = sqrt((c + m) / $(UTILIZATION) * 9 / 8); printf "%.2f", 30.24 * int(s / 30.24 + 0.999)}' \
  $(FLOW_BUILD)/reports/synth_area.txt)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or its command
# changes: the stamp holds a hash of both, and file dates are not used. The
# run folder's name is taken out of the command first, so that a copy of a
# run folder keeps its stamps.
# $(1) stage, $(2) input files, $(3) command, $(4) output file
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/$(1)
	@hash=$$( { cat $(2); echo '$(subst $(FLOW_BUILD),FLOW_BUILD,$(3))'; } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	  if ( $(3) ) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    echo $$hash > $(FLOW_BUILD)/$(1).stamp; echo "$(1): done"; \
	  else \
	    tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; \
	  fi; \
	fi
endef

KIT_SCRIPT = flow/kit.tcl flow/parasitics.tcl
FUNC_SDC   = constraints/func.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan scan pdn place stitch check_floorplan check_floorplan_fails
.PHONY: scan_shift check_chains scan_fails

synth:
	$(call run_stage,synth,$(RTL_FILES) flow/synth.tcl,TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl,$(FLOW_BUILD)/1_synth.v)

floorplan: synth
	$(call run_stage,floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(KIT_SCRIPT) $(FUNC_SDC),CORE_SIZE=$(CORE_SIZE) $(OPENROAD) flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.odb)

scan: floorplan
	$(call run_stage,scan,$(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(KIT_SCRIPT),$(OPENROAD) flow/scan.tcl,$(FLOW_BUILD)/scan.odb)

pdn: scan
	$(call run_stage,pdn,$(FLOW_BUILD)/scan.odb flow/pdn.tcl $(KIT_SCRIPT),$(OPENROAD) flow/pdn.tcl,$(FLOW_BUILD)/pdn.odb)

place: pdn
	$(call run_stage,place,$(FLOW_BUILD)/pdn.odb flow/place.tcl flow/picture.py $(KIT_SCRIPT) $(FUNC_SDC),$(OPENROAD) flow/place.tcl && $(PICTURE) -rd def_file=$(FLOW_BUILD)/place.def -rd png_file=$(FLOW_BUILD)/place.png,$(FLOW_BUILD)/place.odb)

stitch: place
	$(call run_stage,stitch,$(FLOW_BUILD)/place.odb flow/scan_stitch.tcl $(KIT_SCRIPT),$(OPENROAD) flow/scan_stitch.tcl,$(FLOW_BUILD)/stitch.odb)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database with a cell or a strap in the notch, one
# with a scan enable that passes an inverter and one with a signal wire on
# TopMetal1
check_floorplan_fails: place
	@mkdir -p $(FLOW_BUILD)/tests
	$(OPENROAD) tests/cases/cell_in_notch.tcl > $(FLOW_BUILD)/tests/cell_in_notch.log 2>&1
	@if CHECK_DB=$(FLOW_BUILD)/tests/cell_in_notch.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a cell in the notch"; exit 1; \
	else \
	  echo "check_floorplan rejected the cell in the notch, as it must"; \
	fi
	$(OPENROAD) tests/cases/wire_in_notch.tcl > $(FLOW_BUILD)/tests/wire_in_notch.log 2>&1
	@if CHECK_DB=$(FLOW_BUILD)/tests/wire_in_notch.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a strap in the notch"; exit 1; \
	else \
	  echo "check_floorplan rejected the strap in the notch, as it must"; \
	fi
	$(OPENROAD) tests/cases/sce_inverted.tcl > $(FLOW_BUILD)/tests/sce_inverted.log 2>&1
	@if CHECK_DB=$(FLOW_BUILD)/tests/sce_inverted.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/sce_inverted_check.log; then \
	  echo "check_floorplan passed an inverted scan enable"; exit 1; \
	elif grep -q "^FAIL scan_flops" $(FLOW_BUILD)/tests/sce_inverted_check.log; then \
	  echo "check_floorplan rejected the inverted scan enable, as it must"; \
	else \
	  echo "check_floorplan failed without judging scan_flops"; exit 1; \
	fi
	$(OPENROAD) tests/cases/wire_on_topmetal1.tcl > $(FLOW_BUILD)/tests/wire_on_topmetal1.log 2>&1
	@if CHECK_DB=$(FLOW_BUILD)/tests/wire_on_topmetal1.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/wire_on_topmetal1_check.log; then \
	  echo "check_floorplan passed a signal wire on TopMetal1"; exit 1; \
	elif grep -q "^FAIL routing_layers" $(FLOW_BUILD)/tests/wire_on_topmetal1_check.log; then \
	  echo "check_floorplan rejected the signal wire on TopMetal1, as it must"; \
	else \
	  echo "check_floorplan failed without judging routing_layers"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

.PHONY: check_routed

check_routed: finish
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

check_chains: stitch
	CHECK_DB=$(FLOW_BUILD)/stitch.odb CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl

scan_shift: stitch
	python3 scripts/scan_shift.py --db $(FLOW_BUILD)/stitch.odb --chains $(FLOW_BUILD)/reports/scan_chains.txt \
	  --work $(FLOW_BUILD)/scan_shift --threads $(NUM_THREADS)

# The shift simulation and the chain check must reject broken chains
scan_fails: stitch
	tests/scan/run_bad_inputs.sh $(FLOW_BUILD)
