# mainmast-twu

.PHONY: ci
# The bench's checks and the flow up to placement run side by side, and the
# three checks on the placed database after it.
ci:
	$(MAKE) -j 2 ci-bench ci-place

.PHONY: ci-bench ci-place self-test-views self-test-vt
ci-bench: self-test-views
	signoff run signoff/twu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8

ci-place: place
	$(MAKE) -j 4 ci-flow early check-floorplan self-test-vt

# Self-tests of the written-constraints refusal and of the Vt plan's count
self-test-views:
	tests/views_sdc/run.sh

self-test-vt: place
	env FLOW_HOME=$(FLOW_HOME) tests/floorplan_vt/run.sh $(FLOW_DIR) $(FLOW_DIR)/4_1_place.odb

# Testbench on the RTL, and the protocol models of the tile memory, outside CI
include tb/bench.mk
include model/protocol/protocol.mk

# Physical design
# Each stage runs again only when the contents of its inputs change, by the
# hash stamps that scripts/stage.sh keeps in build/stamps.

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := build/flow
STAGE := scripts/stage.sh
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk TWU_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) RESULTS_DIR=$(CURDIR)/$(FLOW_DIR) LOG_DIR=$(CURDIR)/$(FLOW_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(FLOW_DIR)/objects NUM_CORES=4
OPENROAD := env TWU_ROOT=$(CURDIR) TWU_BUILD=$(CURDIR)/$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_splash -threads 4 -exit
SDC := flow/twu_flow.sdc constraints/twu_func.sdc constraints/twu_ports.sdc constraints/twu_crossings.sdc
BACKEND_SCRIPTS := flow/padding.tcl flow/clock_keep.tcl flow/corners.tcl flow/reports.tcl flow/twu_backend.sdc $(filter-out flow/twu_flow.sdc,$(SDC))

.PHONY: synth floorplan pdn scan place resize ci-flow check-floorplan early cts route eco eco2 eco-slew eco-hold eco-vt final gds

synth:
	@$(STAGE) synth $(FLOW_DIR)/1_synth.odb design.json $(RTL) flow/config.mk -- \
		$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_synth synth

floorplan: synth
	@$(STAGE) floorplan $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/1_2_yosys.v flow/floorplan.tcl -- \
		$(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl -- \
		$(OPENROAD) flow/pdn.tcl

scan: pdn
	@$(STAGE) scan $(FLOW_DIR)/3_scan.odb $(FLOW_DIR)/3_pdn.odb flow/scan.tcl -- \
		$(OPENROAD) flow/scan.tcl

place: scan
	@$(STAGE) place $(FLOW_DIR)/4_1_place.odb $(FLOW_DIR)/3_scan.odb flow/place.tcl flow/scan_chains.tcl flow/libs.tcl $(SDC) -- \
		$(OPENROAD) flow/place.tcl

resize: place
	@$(STAGE) resize $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_1_place.odb flow/resize.tcl flow/libs.tcl flow/rc.tcl flow/picture.tcl $(SDC) -- \
		$(OPENROAD) flow/resize.tcl

ci-flow: place
	env CHECK_DB=$(FLOW_DIR)/4_1_place.odb $(OPENROAD) scripts/check_flow.tcl

check-floorplan: place
	env FLOW_HOME=$(FLOW_HOME) openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_DIR) $(FLOW_DIR)/4_1_place.odb

early: place
	signoff run signoff/twu.toml --early $(FLOW_DIR)/4_1_place.odb --out build/signoff/early -j 4

cts: resize
	@$(STAGE) cts $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/scan_reorder.tcl flow/split_leaf_nets.tcl flow/trim_delay.tcl flow/balance_gates.tcl flow/rc.tcl scripts/clock_report.tcl $(BACKEND_SCRIPTS) -- \
		$(OPENROAD) flow/cts.tcl

route: cts
	@$(STAGE) route $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/route_settings.tcl flow/repair_design_kept.tcl flow/rc.tcl scripts/clock_report.tcl $(BACKEND_SCRIPTS) -- \
		$(OPENROAD) flow/route.tcl

eco: route
	@$(STAGE) eco $(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef flow/eco.tcl flow/route_settings.tcl flow/repair_design_kept.tcl flow/rc.tcl scripts/clock_report.tcl $(BACKEND_SCRIPTS) -- \
		$(OPENROAD) flow/eco.tcl

# Run the ECO a second time on the first round's routed design
# flow/eco.tcl reads 5_route.odb and 5_route.spef in TWU_BUILD and writes
# 5_eco.odb there, so the second round runs in a folder of its own on copies
# of the first round's results. In run 21 the first round left 13 endpoints
# at up to -3.4 ps on its new extraction, against +1.3 ps estimated.
ECO2_DIR := $(FLOW_DIR)/eco2
eco2: eco
	@$(STAGE) eco2 $(FLOW_DIR)/5_eco2.odb $(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/5_eco.spef flow/eco.tcl flow/route_settings.tcl flow/repair_design_kept.tcl flow/rc.tcl scripts/clock_report.tcl $(BACKEND_SCRIPTS) -- \
		sh -c 'mkdir -p $(ECO2_DIR) && cp $(FLOW_DIR)/5_eco.odb $(ECO2_DIR)/5_route.odb && cp $(FLOW_DIR)/5_eco.spef $(ECO2_DIR)/5_route.spef && \
		mkdir -p $(ECO2_DIR)/reports && cp $(FLOW_DIR)/reports/5_eco_drc.rpt $(ECO2_DIR)/reports/5_route_drc.rpt && \
		env TWU_ROOT=$(CURDIR) TWU_BUILD=$(CURDIR)/$(ECO2_DIR) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 4 -exit flow/eco.tcl && \
		cp $(ECO2_DIR)/5_eco.odb $(FLOW_DIR)/5_eco2.odb'

# Move the far loads of nets over the slew limit to new buffers
eco-slew: eco2
	@$(STAGE) eco-slew $(FLOW_DIR)/5_eco_slew.odb $(FLOW_DIR)/5_eco2.odb $(ECO2_DIR)/5_eco.spef flow/eco_slew.tcl flow/eco_route.tcl flow/eco_cells.tcl flow/route_settings.tcl flow/rc.tcl $(BACKEND_SCRIPTS) -- \
		$(OPENROAD) flow/eco_slew.tcl

# Buffer the hold misses that the split left
eco-hold: eco-slew
	@$(STAGE) eco-hold $(FLOW_DIR)/5_eco_hold.odb $(FLOW_DIR)/5_eco_slew.odb $(FLOW_DIR)/5_eco_slew.spef flow/eco_hold.tcl flow/eco_cells.tcl flow/eco_route.tcl flow/route_settings.tcl flow/rc.tcl $(BACKEND_SCRIPTS) -- \
		$(OPENROAD) flow/eco_hold.tcl

# Swap the drivers of nets over the slew limit and the last failing paths'
# cells to SLVT, which moves no wire
eco-vt: eco-hold
	@$(STAGE) eco-vt $(FLOW_DIR)/5_eco_vt.odb $(FLOW_DIR)/5_eco_hold.odb $(FLOW_DIR)/5_eco_hold.spef flow/eco_vt.tcl flow/eco_cells.tcl flow/rc.tcl $(BACKEND_SCRIPTS) -- \
		$(OPENROAD) flow/eco_vt.tcl

final: eco-vt
	@$(STAGE) final $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/5_eco_vt.odb flow/final.tcl scripts/clock_report.tcl $(BACKEND_SCRIPTS) -- \
		$(OPENROAD) flow/final.tcl

gds: final
	@$(STAGE) gds $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.def scripts/stream_gds.sh -- \
		env FLOW_HOME=$(FLOW_HOME) scripts/stream_gds.sh $(FLOW_DIR)

# Hand-off views
# Each corner's Liberty view and SPEF come from a session of its own with its
# own extraction, and each mode's constraints are written out resolved, read
# on both corners' SPEF. VIEWS_STAGE and VIEWS_DB can name an earlier stage's
# database, VIEWS_PARASITICS = placement estimates an unrouted one's wires,
# and an empty GDS name leaves the GDS out, so the views can be tried before
# the layout is final. The load check then fails on what is left out.
# stage.sh keeps its stamps under build/stamps of the folder that it runs in,
# so VIEWS_STAMPS_FROM = build/NAME keeps a trial's stamps in its own folder.
VIEWS_STAGE ?= gds
VIEWS_DB ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_STAMPS_FROM ?= .
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_ARRIVAL := /opt/signoff/sdc.tcl
VIEWS_LIB_SDC := constraints/twu_views.sdc constraints/twu_func.sdc constraints/twu_ports.sdc constraints/twu_crossings.sdc $(VIEWS_ARRIVAL)
VIEWS_MODE_SDC := flow/corners.tcl constraints/twu_ports.sdc constraints/twu_crossings.sdc $(VIEWS_ARRIVAL)
VIEWS_RUN = cd $(VIEWS_STAMPS_FROM) && $(CURDIR)/$(STAGE)
VIEWS_OPENROAD = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_PARASITICS=$(VIEWS_PARASITICS) TWU_ROOT=$(CURDIR) \
	TWU_BUILD=$(abspath $(FLOW_DIR)) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 4 -exit
VIEWS_OUT = $(abspath $(VIEWS_DIR))
VIEWS_IN = $(abspath $(VIEWS_DB)) $(addprefix $(CURDIR)/,$(filter-out /%,$(1))) $(filter /%,$(1))
VIEWS_SPEF = $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEWS_OUT)/twu_$(corner).spef)

# Extract each corner, then write its Liberty view in a session of its own
define VIEWS_CORNER_STAGES
$(if $(VIEWS_SPEF),@$(VIEWS_RUN) views-$(corner)-spef $(VIEWS_SPEF) $(call VIEWS_IN,scripts/views_extract.tcl) -- \
	env VIEWS_CORNER=$(corner) $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_extract.tcl)
	@$(VIEWS_RUN) views-$(corner) $(VIEWS_OUT)/twu_$(corner).lib $(VIEWS_SPEF) $(call VIEWS_IN,flow/timing_model.tcl $(VIEWS_LIB_SDC)) -- \
	env VIEWS_CORNER=$(corner) VIEWS_SPEF=$(VIEWS_SPEF) $(VIEWS_OPENROAD) $(CURDIR)/flow/timing_model.tcl

endef

.PHONY: views check-views signoff
views: $(VIEWS_STAGE)
	@$(VIEWS_RUN) views-abstract $(VIEWS_OUT)/twu.lef $(call VIEWS_IN,flow/abstract.tcl) -- \
		env $(VIEWS_OPENROAD) $(CURDIR)/flow/abstract.tcl
	$(foreach corner,slow fast,$(VIEWS_CORNER_STAGES))
	@$(VIEWS_RUN) views-func $(VIEWS_OUT)/twu_func.sdc $(VIEWS_OUT)/twu_slow.lib $(VIEWS_OUT)/twu_fast.lib \
		$(call VIEWS_IN,scripts/views_sdc.tcl scripts/views_sdc_refuse.tcl constraints/twu_func.sdc $(VIEWS_MODE_SDC)) -- \
		env VIEWS_MODE=func $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_sdc.tcl
	@$(VIEWS_RUN) views-shift $(VIEWS_OUT)/twu_shift.sdc $(VIEWS_OUT)/twu_slow.lib $(VIEWS_OUT)/twu_fast.lib \
		$(call VIEWS_IN,scripts/views_sdc.tcl scripts/views_sdc_refuse.tcl constraints/twu_shift.sdc $(VIEWS_MODE_SDC)) -- \
		env VIEWS_MODE=shift $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_sdc.tcl
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/twu.gds)
	ls -l $(VIEWS_DIR)
	env FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh $(VIEWS_DIR)

# Read every view once, as integration will, and fail on anything not read whole
check-views:
	env FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh $(VIEWS_DIR)

# Sign-off
# Rebuilds what has changed up to the views, then runs signoff with every
# check in both modes and the project's own checks on the final layout.
RECORD ?= 0
signoff: views
	env RECORD=$(RECORD) scripts/signoff_all.sh
