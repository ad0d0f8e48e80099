# ----------------------------------------------------------------------------
# Makefile : msr implementation flow
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD   ?= build
THREADS ?= 4

MSR_ROOT := $(CURDIR)
DESIGN   := $(BUILD)/msr
ORFS_WORK = $(abspath $(BUILD))/orfs
export MSR_ROOT THREADS BUILD ROUTE_PASSES

include flow/config.mk
export RTL_DIR

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Command-line settings other than the build folder, threads and sign-off
# output settings change results, and enter every stage's hash as NAME=value
# in name order. They are taken by name from the variables' origin, not from
# MAKEOVERRIDES, whose words split a value with spaces: SIGNOFF_FLAGS="--release
# -j 7" left "-j\ 7" in the hash there and rebuilt every stage.
NOT_STAGE_SETTINGS = BUILD THREADS SIGNOFF_OUT SIGNOFF_FLAGS DECK_OUT
SETTING_NAMES  = $(sort $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name))))
STAGE_SETTINGS = $(foreach name,$(filter-out $(NOT_STAGE_SETTINGS),$(SETTING_NAMES)),$(name)=$(value $(name)))

# ============================================================================
# Content-hashed stages
# ============================================================================
# run_stage: database, input files, command. The stage runs only when the
# sha256 of its inputs differs from the one kept beside its database.
define run_stage
	@mkdir -p $(DESIGN)
	@hash=$$( { cat $(2); echo "$(STAGE_SETTINGS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(notdir $(1)) is up to date"; \
	else \
	  rm -f $(1).sha256; \
	  echo "building $(notdir $(1))"; \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(notdir $(1)) took $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(1).sha256; \
	fi
endef

RTL_FILES   = $(VERILOG_FILES)
SDC_FILES   = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_COMMON = flow/config.mk flow/load.tcl

.PHONY: synth floorplan pdn place scan cts grt route eco fill final gds views signoff drc-deck own-checks scan-netlist ci-flow check-floorplan ci clean

# ============================================================================
# Synthesis (ORFS)
# ============================================================================
ORFS_NETLIST = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/1_2_yosys.v

synth:
	$(call run_stage,$(DESIGN)/1_synth.v,$(RTL_FILES) flow/config.mk,\
	  rm -rf $(ORFS_WORK) && \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(MSR_ROOT)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) $(ORFS_NETLIST) && \
	  cp $(ORFS_NETLIST) $(DESIGN)/1_synth.v && \
	  cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/synth_stat.txt $(DESIGN)/1_synth_stat.txt)

# ============================================================================
# Floorplan, power grid, placement (own OpenROAD stages)
# ============================================================================
floorplan: synth
	$(call run_stage,$(DESIGN)/2_floorplan.odb,$(DESIGN)/1_synth.v $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl,\
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(DESIGN)/2_floorplan.log)

pdn: floorplan
	$(call run_stage,$(DESIGN)/3_pdn.odb,$(DESIGN)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl,\
	  $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(DESIGN)/3_pdn.log)

place: pdn
	$(call run_stage,$(DESIGN)/4_place.odb,$(DESIGN)/3_pdn.odb $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl,\
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(DESIGN)/4_place.log)

# ============================================================================
# Scan, clock tree, routing, fill and GDS (own OpenROAD stages)
# ============================================================================
scan: place
	$(call run_stage,$(DESIGN)/4_scan.odb,$(DESIGN)/4_place.odb $(SDC_FILES) $(FLOW_COMMON) flow/scan.tcl,\
	  $(OPENROAD) flow/scan.tcl 2>&1 | tee $(DESIGN)/4_scan.log)

cts: scan
	$(call run_stage,$(DESIGN)/5_cts.odb,$(DESIGN)/4_scan.odb $(SDC_FILES) $(FLOW_COMMON) flow/clock_groups.tcl flow/cts.tcl,\
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(DESIGN)/5_cts.log)

grt: cts
	$(call run_stage,$(DESIGN)/6_grt.odb,$(DESIGN)/5_cts.odb $(SDC_FILES) $(FLOW_COMMON) flow/clock_groups.tcl flow/diodes.tcl flow/grt.tcl,\
	  $(OPENROAD) flow/grt.tcl 2>&1 | tee $(DESIGN)/6_grt.log)

route: grt
	$(call run_stage,$(DESIGN)/6_route.odb,$(DESIGN)/6_grt.odb $(FLOW_COMMON) flow/diodes.tcl flow/route.tcl,\
	  $(OPENROAD) flow/route.tcl 2>&1 | tee $(DESIGN)/6_route.log)

eco: route
	$(call run_stage,$(DESIGN)/6_eco.odb,$(DESIGN)/6_route.odb $(SDC_FILES) $(FLOW_COMMON) flow/clock_groups.tcl flow/diodes.tcl flow/eco.tcl,\
	  ECO_STEP=extract $(OPENROAD) flow/eco.tcl 2>&1 | tee $(DESIGN)/6_eco.log && \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(DESIGN)/6_eco.log)

fill: eco
	$(call run_stage,$(DESIGN)/6_fill.odb,$(DESIGN)/6_eco.odb $(SDC_FILES) $(FLOW_COMMON) flow/fill.tcl $(PLATFORM_DIR)/fill.json,\
	  FILL_STEP=extract $(OPENROAD) flow/fill.tcl 2>&1 | tee $(DESIGN)/6_fill.log && \
	  $(OPENROAD) flow/fill.tcl 2>&1 | tee -a $(DESIGN)/6_fill.log)

final: fill
	$(call run_stage,$(DESIGN)/6_final.odb,$(DESIGN)/6_fill.odb $(SDC_FILES) $(FLOW_COMMON) flow/clock_groups.tcl flow/final.tcl,\
	  $(OPENROAD) flow/final.tcl 2>&1 | tee $(DESIGN)/6_final.log)

# The GDS is streamed by the platform's KLayout script. The technology file
# names its LEFs relative to the DEF's folder, so it is written there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
KIT_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef
KIT_GDS      = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds

gds: final
	$(call run_stage,$(DESIGN)/6_final.gds,$(DESIGN)/6_final.def,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(DESIGN)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(DESIGN) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=msr -rd in_def=$(DESIGN)/6_final.def -rd in_files="$(KIT_GDS)" \
	    -rd seal_file="" -rd out_file=$(DESIGN)/6_final.gds -rd tech_file=$(DESIGN)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(DESIGN)/6_gds.log)

# ============================================================================
# Hand-off views
# ============================================================================
# Abstract, netlist, constraints of both modes, and SPEF and Liberty at each
# corner, the Liberty in both modes. Every view set is written in an OpenROAD
# session of its own, and the views are checked against each other and the
# floorplan on every call. The models' power data comes from simulations of
# the final netlist, which run first. The LEF and the Liberty models are
# committed in views/, and sign-off compares them with the ones built here.
VIEWS = $(DESIGN)/views
VIEW_INPUTS = $(DESIGN)/6_final.odb $(DESIGN)/6_final.v $(SDC_FILES) flow/views.tcl \
              scripts/view_power.py scripts/power.py scripts/power.tcl scripts/views.tcl \
              scripts/netlist.py $(wildcard tb/*.sv tb/cells/*.v)

views: gds
	$(call run_stage,$(VIEWS)/msr.lef,$(VIEW_INPUTS),\
	  mkdir -p $(VIEWS) && \
	  python3 scripts/view_power.py && \
	  for view in layout shift; do \
	    VIEW=$$view $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/views_$$view.log || exit 1; \
	  done && \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      VIEW=$$corner MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/views_$${mode}_$$corner.log || exit 1; \
	    done; \
	  done)
	python3 scripts/check_views.py

# ============================================================================
# Sign-off
# ============================================================================
# The full build from a clean checkout to GDS, every check of the signoff
# command in both modes and corners, then the project's own scripts.
SIGNOFF_OUT ?= $(BUILD)/signoff/msr
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS  ?= scripts/scan_shift.py scripts/four_state.py scripts/clock_tree.tcl \
               scripts/gating_share.py scripts/power.py \
               scripts/topmetal2.py scripts/utilization.tcl scripts/fill_cost.tcl \
               scripts/abstract_trial.tcl scripts/reset_paths.tcl \
               scripts/antenna_joined.py

signoff: views
	signoff run signoff/msr.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	  status=$$?; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The kit's whole DRC deck on the final GDS: the main, extra and density
# rules (signoff/msr_extra.toml, the drc check alone). The run of record
# leaves the density rules to it, since their global TopMetal2 rule is the
# chip's, and the extra rules, which take over an hour on this die. A release
# runs it beside the release bars, each with its own output folder.
DECK_OUT ?= $(BUILD)/signoff/msr_extra

drc-deck: gds
	signoff run signoff/msr_extra.toml -D build=$(BUILD) -j $(THREADS) --only drc --out $(DECK_OUT)

# The scan database as a netlist. The scan shift check's fault test runs on
# it, because a fault in the RTL then needs only synthesis to scan insertion.
scan-netlist: scan
	printf 'read_db %s\nwrite_verilog %s\n' $(DESIGN)/4_scan.odb $(DESIGN)/4_scan.v | \
	  openroad -no_init -no_splash -threads $(THREADS)

own-checks:
	@if [ -z "$(strip $(OWN_CHECKS))" ]; then echo "own checks: none listed in OWN_CHECKS"; exit 1; fi; \
	status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own check $$check"; \
	  case $$check in \
	    *.py)  python3 $$check ;; \
	    *.tcl) openroad -no_init -no_splash -exit $$check ;; \
	    *)     $$check ;; \
	  esac || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Antenna count by joined layer, on small layouts
# ============================================================================
# scripts/antenna_joined.py on the three layouts of tests/antenna/cases.py,
# side by side, each in a build folder of its own: the macro input's wire
# alone and the diode joined only through Metal3 must fail, the diode joined
# on Metal2 must pass.
ANTENNA_CASES = $(BUILD)/own/antenna_cases

antenna-cases:
	python3 tests/antenna/cases.py $(ANTENNA_CASES)
	@for case in wire joined above; do \
	  BUILD=$(ANTENNA_CASES)/$$case python3 scripts/antenna_joined.py $(ANTENNA_CASES)/$$case.gds \
	    > $(ANTENNA_CASES)/$$case.out 2>&1 & \
	done; wait; \
	status=0; \
	for expected in wire:FAIL joined:PASS above:FAIL; do \
	  case=$${expected%:*}; want=$${expected#*:}; \
	  line=$$(tail -n 1 $(ANTENNA_CASES)/$$case.out); \
	  echo "antenna case $$case: $$line"; \
	  case "$$line" in "$$want  antenna_joined:"*) ;; \
	    *) echo "antenna case $$case: expected $$want"; status=1 ;; esac; \
	done; exit $$status

# ============================================================================
# Abstract trial
# ============================================================================
# The committed LEF and Liberty models in a top of their own, routed, fed
# from TopMetal2 and timed as the chip constrains them. ABSTRACT_VIEWS names
# another view folder.
ABSTRACT_VIEWS ?= views

.PHONY: abstract-trial antenna-cases
abstract-trial:
	ABSTRACT_VIEWS=$(ABSTRACT_VIEWS) $(OPENROAD) scripts/abstract_trial.tcl

# ============================================================================
# CI: through global placement, with the checks
# ============================================================================
ci-flow: export PLACE_STOP = global
ci-flow: pdn
	$(call run_stage,$(DESIGN)/4_global.odb,$(DESIGN)/3_pdn.odb $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl,\
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(DESIGN)/4_global.log)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(DESIGN)/check_floorplan.log
	RESET_DB=$(DESIGN)/4_global.odb openroad -no_init -no_splash -exit scripts/reset_paths.tcl

CHECK_DB ?= $(DESIGN)/4_global.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

clean:
	rm -rf $(DESIGN) $(ORFS_WORK)

# ============================================================================
# CI: the README's test command
# ============================================================================
CI_OUT ?= $(BUILD)/signoff

ci:
	tests/make/stage_settings.sh
	python3 -m unittest discover -s model
	signoff run signoff/msr.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(MAKE) --no-print-directory antenna-cases
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/msr.toml --early $(DESIGN)/4_global.odb --out $(CI_OUT)/early
