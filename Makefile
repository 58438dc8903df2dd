SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME  ?= /opt/orfs/flow
PYTHON    := python3
NUM_CORES  := 8

BUILD     := build
WORK      := $(BUILD)/flow
RESULTS   := $(WORK)/results/asap7/sylph_ce/base
STAMPS    := $(WORK)/stamps
PLACED    := $(RESULTS)/3_3_place_gp.odb
CONFIG    := signoff/sylph_ce.toml
SIGNOFF_ARGS ?=

# ORFS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the flops must map to DFFHQN for the swap to SDFH.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_ARGS ?=
ORFS_ARGS  = DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
             VERILOG_FILES='$(RTL)' DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

TOOLS := $(shell { yosys -V; openroad -version; git -C $(FLOW_HOME) rev-parse HEAD 2>/dev/null; } | tr '\n' ' ')
ifeq ($(origin RTL),undefined)
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

KEY_TEXT = $(subst ",,$(subst ',,$(TOOLS) $(ORFS_ARGS)))

# STAGE INPUTS
# design.json's file list reaches the key through VERILOG_FILES in the flow arguments; the rest of
# it describes the bench and the checks, so a new bench run does not build the layout again.
SYNTH_INPUTS      = $(RTL) flow/config.mk flow/synth.tcl constraints/flow.sdc
FLOORPLAN_INPUTS  = flow/floorplan/macros.tcl flow/floorplan/pins.tcl flow/floorplan/pdn.tcl \
                    flow/scan/swap.tcl
GLOBALPLACE_INPUTS = flow/hooks/global_place.tcl flow/scan/stitch.tcl flow/hooks/placed_check.tcl
PLACE_INPUTS      = flow/hooks/place_repair.tcl
CTS_INPUTS        = flow/hooks/cts_prepare.tcl flow/hooks/cts_repair.tcl flow/hooks/cts_leaf.tcl \
                    flow/hooks/cts_balance.tcl flow/scan/restitch.tcl
GRT_INPUTS        = flow/route.mk flow/hooks/grt_prepare.tcl flow/hooks/grt_scan_hold.tcl
ROUTE_INPUTS      = flow/route.mk
# The ECO repairs the router's result into 5_4_eco.odb, read from 5_3_fillcell.odb so that it
# can run again. The final stage takes it in place of the router's 5_route.odb.
ECO_INPUTS        = flow/route.mk flow/eco/repair_routed.tcl flow/eco/apply_swaps.tcl
FINAL_INPUTS      = flow/hooks/final_report_rc.tcl

# The frozen outline in flow/config.mk was derived from the synthesized netlist, with every flop at
# its scan size. 'make outline' derives it again into build/ for comparison.
LEF      := $(FLOW_HOME)/platforms/asap7/lef
OUTLINE   = $(PYTHON) flow/floorplan/outline.py $(RESULTS)/1_2_yosys.v $(WORK)/outline.mk \
            $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF)/fakeram_256x128.lef $(LEF)/fakeram_256x64.lef

.PHONY: outline
outline: synth
	$(OUTLINE)
	grep -h _AREA $(WORK)/outline.mk flow/config.mk

# STAGES
# A stage runs again only when the hash of its inputs, of the stage before it, of the tools and of
# the flow arguments differs from its stamp. File dates play no part, so a fresh checkout of an
# unchanged design reuses the databases under build/.
define stage
.PHONY: $(1)
$(1): $(2)
	@key=$$$$( { cat $(STAMPS)/$(2).key 2>/dev/null; echo "$(KEY_TEXT)"; \
	  for file in $(3); do if [ -f $$$$file ]; then sha256sum $$$$file; else echo "missing $$$$file"; fi; done; } \
	  | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/$(5) ] && [ "$$$$key" = "$$$$(cat $(STAMPS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  mkdir -p $(STAMPS); rm -f $(STAMPS)/$(1).key; \
	  $(6) \
	  $(ORFS) $(4); \
	  echo $$$$key > $(STAMPS)/$(1).key; \
	fi
endef

$(eval $(call stage,synth,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb))
$(eval $(call stage,floorplan,synth,flow/config.mk $(FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb))
$(eval $(call stage,globalplace,floorplan,flow/config.mk $(GLOBALPLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb))
$(eval $(call stage,place,globalplace,flow/config.mk $(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb))
$(eval $(call stage,cts,place,flow/config.mk $(CTS_INPUTS) constraints/flow.sdc,do-cts,4_cts.odb))
$(eval $(call stage,grt,cts,flow/config.mk $(GRT_INPUTS),do-5_1_grt,5_1_grt.odb))
$(eval $(call stage,route,grt,flow/config.mk $(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb))
$(eval $(call stage,final,eco,flow/config.mk $(FINAL_INPUTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds,cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb;))
$(eval $(call stage,eco,route,$(ECO_INPUTS),run RUN_SCRIPT=flow/eco/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_eco,5_4_eco.odb))

# REVISION 2
# Revision 2 (fixed-candidate mode, ID 0x5943_0002) is kept as patches in eco/, applied to a copy
# under build/eco/src so that rtl/ and tests/ build and sign off revision 1. Its bench runs in CI.
# Its layout, a functional ECO on release 1.2's routed database (run K), is not built from this
# commit: the scripts under flow/eco/ other than repair_routed.tcl and apply_swaps.tcl, and
# scripts/fixed_load_case.py, run with the Makefile of commit dc0dbfd (make signoff-eco there).
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src

# The copy is made afresh each time, from relative paths, so that a fault planted in rtl/ reaches
# the ECO's bench.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tests model $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tests.patch

# SIGN-OFF
# The verdict is the last line of the output. Every verdict other than FAIL and ERROR exits 0, so the
# line itself is checked too.
verdict = mkdir -p $(dir $(2)); signoff run $(CONFIG) $(1) -j $(NUM_CORES) --out $(2) 2>&1 | tee $(2).log; \
  tail -n 1 $(2).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

.PHONY: lint-signoff lint-signoff-eco early signoff signoff-base
lint-signoff:
	$(call verdict,--only lock$(,)design$(,)bench$(,)mutants$(,)coverage,$(BUILD)/ci/signoff)

lint-signoff-eco: eco-src
	$(MAKE) --no-print-directory CONFIG=signoff/sylph_ce_eco.toml verdict-eco-lint

.PHONY: verdict-eco-lint
verdict-eco-lint:
	$(call verdict,--only lock$(,)design$(,)bench,$(BUILD)/ci/signoff_eco)

early: globalplace
	$(call verdict,--early $(PLACED),$(BUILD)/ci/early)

# The whole sign-off (SIGNOFF_ARGS=--record renews runs/signoff.csv), with the idle and fifth-load
# power runs and the project's own checks. These run even after a failing verdict, and the target
# fails if any of them does.
signoff: signoff-base

define full_signoff
	mkdir -p $(2)
	status=0; \
	signoff run $(1) $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(2)/$(3) 2>&1 | tee $(2)/$(3).log || status=1; \
	for load in fifth_load idle; do \
	  signoff run $(1) --only power -D load=$$load -j $(NUM_CORES) --out $(2)/power_$$load \
	    2>&1 | tee $(2)/power_$$load.log || status=1; \
	done; \
	$(5) scripts/own_checks.sh $(4) $(2) $(2)/own || status=1; \
	tail -n 1 $(2)/$(3).log; \
	exit $$status
endef

signoff-base: final power-check views
	$(call full_signoff,$(CONFIG),$(BUILD)/signoff,sylph_ce,$(RESULTS),)

, := ,

# POWER SOURCES
# Feed points under the assumed bumps, taken from the floorplan's M9 straps. The outline moves with
# the netlist until RTL freeze, so a sign-off run writes the list afresh, and power-check holds the
# committed one to the current floorplan.
POWER_SOURCES := signoff/sylph_ce.power.toml
BUMPS          = openroad -python -no_splash -exit flow/bumps.py $(RESULTS)/2_floorplan.odb

.PHONY: power-sources power-check
power-sources: floorplan
	$(BUMPS) $(POWER_SOURCES)

power-check: floorplan
	mkdir -p $(BUILD)/ci
	$(BUMPS) $(BUILD)/ci/power.toml
	diff -u $(POWER_SOURCES) $(BUILD)/ci/power.toml

# CI
.PHONY: ci model-tests cases floorplan-check
model-tests:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) tests/gen_cases.py --check

floorplan-check: globalplace
	openroad -python -no_splash -exit scripts/check_floorplan.py $(PLACED) flow/config.mk

ci: model-tests cases lint-signoff lint-signoff-eco globalplace early floorplan-check power-check

.PHONY: clean
clean:
	rm -rf $(WORK) $(BUILD)/ci

# PICTURE
# The committed layout picture is drawn from the placed database.
.PHONY: picture
picture: place
	openroad -python -no_splash -exit scripts/layout_picture.py $(RESULTS)/3_place.odb runs/placed.png

.PHONY: picture-routed
picture-routed: final
	openroad -python -no_splash -exit scripts/layout_picture.py $(RESULTS)/6_final.odb runs/routed.png

# PIN ORDER
# The published pin order for the neighbors, from the final database, with the functional budgets.
PIN_ORDER = openroad -python -no_splash -exit scripts/pin_order.py $(RESULTS)/6_final.odb constraints/func.sdc

.PHONY: pin-order
pin-order: final
	$(PIN_ORDER) doc/pin_order.rst

# VIEWS
# The hand-off views of the routed block: GDS, LEF abstract, netlists, Liberty and SPEF for each
# corner, the SDC of each mode, the scan chain order and the pin order. The abstract, the two models,
# the scan chain order and the pin order are committed, and sign-off's rebuilt check holds them to the
# ones built here.
COMMITTED_VIEWS := sylph_ce.lef sylph_ce_slow.lib sylph_ce_fast.lib sylph_ce_scan.txt

.PHONY: views views-commit
views: final
	scripts/views.sh $(RESULTS) $(BUILD)/views
	$(PIN_ORDER) $(BUILD)/views/pin_order.rst

views-commit: views
	mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(COMMITTED_VIEWS)) views/
	cp $(BUILD)/views/pin_order.rst doc/pin_order.rst
