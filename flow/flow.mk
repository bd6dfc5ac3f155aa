# ============================================================================
# flow.mk : ORFS stages of the gather engine
# ============================================================================

# Threads for every stage but routing. Routing runs alone on the machine and
# takes 14; each count is fixed, so that a stage repeats exactly.
override NUM_CORES := 8
ROUTE_CORES := 14

FLOW_DIR      := build/flow
FLOW_RESULTS  := $(FLOW_DIR)/results/asap7/gather_engine/base
FLOW_REPORTS  := $(FLOW_DIR)/reports/asap7/gather_engine
FLOW_STAMPS   := $(FLOW_DIR)/stamps
FLOW_PLAN     := $(FLOW_DIR)/floorplan
FLOW_FAULT    := $(FLOW_DIR)/fault

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RTL      := $(or $(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC      := $(wildcard constraints/*.sdc)
FLOW_TOOLS     = $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# ORFS stages depend on each other's files without make rules, so they never
# run in parallel, whatever -j the caller gave.
ORFS  = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stage stamps the Design and Libraries sections of config.mk, its own
# section, the variables of other sections that its scripts or ORFS's read,
# the files that these name, and the results of the stage before it.
# STAMP_DRY_RUN=1 only tells which stages would run and why.
STAMP = python3 flow/stamp.py $(if $(STAMP_DRY_RUN),--dry-run) --config flow/config.mk \
        --settings "DONT_USE_CELLS=$(FLOW_DONT_USE) $(FLOW_TOOLS)"
STAMP_COMMON := Design "Libraries and corners"

# ORFS's floorplan repairs setup with the slack margins and sets the routing
# layers, which the database carries to every later stage.
FLOORPLAN_READS    := SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

# Global placement, and the repair and detailed placement after it, each
# leave out the other's settings of the Placement section.
GLOBAL_PLACE_SKIPS := PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
PLACE_READS        := SLEW_MARGIN
PLACE_SKIPS        := POST_GLOBAL_PLACE_TCL SCAN_CHAINS PLACE_DENSITY
ROUTE_READS        := SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN SETUP_UNCERTAINTY SIGNOFF_HOLD_MARGIN FLOW_SDC_FILE \
                      CELL_PAD_IN_SITES_DETAIL_PLACEMENT
CTS_READS          := CELL_PAD_IN_SITES_DETAIL_PLACEMENT
ECO_READS          := $(ROUTE_READS)

.PHONY: synth synth-units floorplan place-global place cts route eco hold final early floorplan-check floorplan-check-fault

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis only copies the constraints, and the floorplan stage reads them again.
# The RTL files are stamped by name and content, and not design.json, whose
# bench entries change without touching synthesis.
synth:
	@$(STAMP) $(FLOW_STAMPS)/synth --sections $(STAMP_COMMON) Synthesis --except SDC_FILE \
	  --inputs $(FLOW_RTL) flow/fine_gates.tcl -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

synth-units:
	@$(STAMP) $(FLOW_STAMPS)/synth-units --sections $(STAMP_COMMON) Synthesis --except SDC_FILE \
	  --inputs $(FLOW_RTL) flow/synth_units.tcl flow/fine_gates.tcl -- \
	  $(ORFS) FLOW_VARIANT=units SYNTH_SCRIPT=$(CURDIR)/flow/synth_units.tcl do-yosys-canonicalize do-yosys
	@cat $(FLOW_REPORTS)/units/synth_units.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------------
# The synthesized database is read again with the constraints, which Yosys never sees.
floorplan: synth
	@$(STAMP) $(FLOW_STAMPS)/floorplan --after $(FLOW_STAMPS)/synth \
	  --sections $(STAMP_COMMON) Floorplan --variables $(FLOORPLAN_READS) \
	  --inputs $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SDC) flow/floorplan.py flow/floorplan.toml -- \
	  bash -c 'set -e; $(ORFS) do-1_synth; \
	  openroad -python -exit flow/floorplan.py --database $(FLOW_RESULTS)/1_synth.odb \
	  --settings flow/floorplan.toml --out $(FLOW_PLAN); $(ORFS) do-floorplan'

# ----------------------------------------------------------------------------
# Placement, scan stitching and checks
# ----------------------------------------------------------------------------
# Global placement stitches the chains; CI stops after it.
place-global: floorplan
	@$(STAMP) $(FLOW_STAMPS)/place-global --after $(FLOW_STAMPS)/floorplan \
	  --sections Placement $(STAMP_COMMON) --except $(GLOBAL_PLACE_SKIPS) \
	  --inputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SDC) -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: place-global
	@$(STAMP) $(FLOW_STAMPS)/place --after $(FLOW_STAMPS)/place-global \
	  --sections Placement $(STAMP_COMMON) --except $(PLACE_SKIPS) --variables $(PLACE_READS) \
	  --inputs $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SDC) -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# Clock tree, routing and final report
# ----------------------------------------------------------------------------
# The tree stage reorders the chains from the table that placement wrote.
cts: place
	@$(STAMP) $(FLOW_STAMPS)/cts --after $(FLOW_STAMPS)/place \
	  --sections $(STAMP_COMMON) "Clock tree" --variables $(CTS_READS) \
	  --inputs $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_RESULTS)/scan_chains.tsv \
	  flow/clock_gates.tcl flow/scan_restitch.tcl flow/nominal_timing.tcl $(FLOW_SDC) -- \
	  $(ORFS) do-cts

route: cts
	@$(STAMP) $(FLOW_STAMPS)/route --after $(FLOW_STAMPS)/cts \
	  --sections $(STAMP_COMMON) Routing --variables $(ROUTE_READS) \
	  --inputs $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc flow/nominal_timing.tcl $(FLOW_SDC) -- \
	  bash -c 'set -e; $(ORFS) NUM_CORES=$(ROUTE_CORES) do-route; \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_drt.odb'

# The routed repair (flow/route_eco.tcl) changes threshold flavours only, so
# no wire changes; flow/route_swap.py applies its list of changes to the
# detailed route's database and writes 5_route.odb again for the final stage.
ECO_SETUP_MARGIN := 10
ECO_SLEW_MARGIN  := 3
ECO_CLOCK_SLEW   := 61
ECO_HOLD_MARGIN  := 2
# Clock branches: the spread of the branch means that the stage aims at, below
# the specification's 15 ps so that hold buffers and revisions leave room, and
# the setup slack at SS below which it takes no step (route_eco.tcl).
ECO_CLOCK_SPREAD      := 12
ECO_CLOCK_SETUP_FLOOR := -50
ECO_RUN_READS    := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
                    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                    ECO_CLOCK_SPREAD=$(ECO_CLOCK_SPREAD) ECO_CLOCK_SETUP_FLOOR=$(ECO_CLOCK_SETUP_FLOOR)
eco: route
	@$(STAMP) $(FLOW_STAMPS)/eco --after $(FLOW_STAMPS)/route \
	  --sections $(STAMP_COMMON) Routing --variables $(ECO_READS) \
	  --settings "DONT_USE_CELLS=$(FLOW_DONT_USE) $(FLOW_TOOLS) $(ECO_RUN_READS)" \
	  --inputs $(FLOW_RESULTS)/5_route_drt.odb $(FLOW_RESULTS)/5_route.sdc \
	  flow/route_eco.tcl flow/route_swap.py flow/nominal_timing.tcl $(FLOW_SDC) -- \
	  bash -c 'set -e; rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_route_eco_swaps.txt; \
	  $(ORFS) $(ECO_RUN_READS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco; \
	  test -s $(FLOW_RESULTS)/5_4_route_eco_swaps.txt || { echo "eco: no list of changes"; exit 1; }; \
	  openroad -python -no_splash -exit flow/route_swap.py --database $(FLOW_RESULTS)/5_route_drt.odb \
	    --swaps $(FLOW_RESULTS)/5_4_route_eco_swaps.txt --out $(FLOW_RESULTS)/5_route_eco.odb'

# Hold buffers on the routed base: flow/route_hold.tcl chooses them on the
# extracted database, flow/route_hold.py puts them into a copy of it, and the
# revisions' route (eco/eco_route_whole.py) routes their nets in the whole
# database. Without an endpoint short of the margin the database passes as it
# is.
ROUTE_HOLD_EXTRA := 4
ROUTE_HOLD_DIR   := $(BUILD)/route_hold
hold: eco
	@$(STAMP) $(FLOW_STAMPS)/hold --after $(FLOW_STAMPS)/eco \
	  --sections $(STAMP_COMMON) Routing --variables $(ECO_READS) \
	  --settings "DONT_USE_CELLS=$(FLOW_DONT_USE) $(FLOW_TOOLS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ROUTE_HOLD_EXTRA=$(ROUTE_HOLD_EXTRA) $(ECO_ROUTE_THREADS) $(ECO_ROUTE_ITERATIONS)" \
	  --inputs $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_RESULTS)/5_route.sdc \
	  flow/route_hold.tcl flow/route_hold.py flow/nominal_timing.tcl eco/eco_route_whole.py eco/eco_route_run.py $(FLOW_SDC) -- \
	  bash -c 'set -e; rm -rf $(ROUTE_HOLD_DIR) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_route_hold.txt; \
	  mkdir -p $(ROUTE_HOLD_DIR); \
	  $(ORFS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ROUTE_HOLD_EXTRA=$(ROUTE_HOLD_EXTRA) run \
	    RUN_SCRIPT=$(CURDIR)/flow/route_hold.tcl RUN_LOG_NAME_STEM=5_5_route_hold; \
	  test -f $(FLOW_RESULTS)/5_5_route_hold.txt || { echo "hold: no list of buffers"; exit 1; }; \
	  if [ ! -s $(FLOW_RESULTS)/5_5_route_hold.txt ]; then cp $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_RESULTS)/5_route.odb; exit 0; fi; \
	  openroad -python -no_splash -exit flow/route_hold.py --database $(FLOW_RESULTS)/5_route_eco.odb \
	    --list $(FLOW_RESULTS)/5_5_route_hold.txt --padding $(ECO_PADDING) \
	    --out $(ROUTE_HOLD_DIR)/placed.odb --touched $(ROUTE_HOLD_DIR)/touched.txt --cells $(ROUTE_HOLD_DIR)/cells.json; \
	  flock $(BUILD)/eco-route.lock python3 eco/eco_route_run.py \
	    --openroad "openroad -python -no_splash -exit -threads $(ECO_ROUTE_THREADS)" \
	    --log $(ROUTE_HOLD_DIR)/route.log --access-pins $(ROUTE_HOLD_DIR)/access_pins.txt -- \
	    --database $(ROUTE_HOLD_DIR)/placed.odb --touched $(ROUTE_HOLD_DIR)/touched.txt \
	    --cells $(ROUTE_HOLD_DIR)/cells.json --threads $(ECO_ROUTE_THREADS) --iterations $(ECO_ROUTE_ITERATIONS) \
	    --reroute touched --released $(ROUTE_HOLD_DIR)/released.txt --drc $(ROUTE_HOLD_DIR)/route_drc.rpt \
	    --out $(FLOW_RESULTS)/5_route.odb'

final: hold
	@$(STAMP) $(FLOW_STAMPS)/final --after $(FLOW_STAMPS)/hold \
	  --sections $(STAMP_COMMON) "Final report" \
	  --inputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc -- \
	  $(ORFS) do-finish do-gds

# ----------------------------------------------------------------------------
# Early sign-off and floorplan checks
# ----------------------------------------------------------------------------
# The checks judge the placed database, or the globally placed one with
# PLACED_STAGE=3_3_place_gp, as CI does. Cells there are not yet legal, so
# the keep-outs are judged by the rows cut from them.
PLACED_STAGE ?= 3_place
PLACED_DB    := $(FLOW_RESULTS)/$(PLACED_STAGE).odb
ifeq ($(PLACED_STAGE),3_place)
PLACED_BY    := place
else ifeq ($(PLACED_STAGE),3_3_place_gp)
PLACED_BY    := place-global
PLACED_FLAGS := --global-placement
else
$(error PLACED_STAGE is 3_place or 3_3_place_gp, not $(PLACED_STAGE))
endif

FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py --config flow/config.mk \
                  --limits signoff/gather_engine.limits.toml --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
                  --placed $(PLACED_DB) --chains $(FLOW_RESULTS)/scan_chains.tsv $(PLACED_FLAGS)

early: $(PLACED_BY)
	signoff run signoff/gather_engine.toml -j $(NUM_CORES) --early $(PLACED_DB) --out build/signoff/early

floorplan-check: $(PLACED_BY)
	$(FLOORPLAN_CHECK) --settings flow/floorplan.toml

# A copy of the settings with the read command pins moved to the east edge must fail.
floorplan-check-fault: $(PLACED_BY)
	mkdir -p $(FLOW_FAULT)
	sed '/name  = "read command"/,/ports/s/edge  = "south"/edge  = "east"/' flow/floorplan.toml > $(FLOW_FAULT)/floorplan.toml
	! $(FLOORPLAN_CHECK) --settings $(FLOW_FAULT)/floorplan.toml > $(FLOW_FAULT)/check.log 2>&1
	grep -q "read command.*east" $(FLOW_FAULT)/check.log
	@echo "floorplan-check-fault: the check refused the moved pins"
