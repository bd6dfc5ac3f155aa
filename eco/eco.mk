# ============================================================================
# eco.mk : functional ECOs on the routed base database
# ============================================================================

# ----------------------------------------------------------------------------
# Base and revisions
# ----------------------------------------------------------------------------
# The base is the flow's own final stage. Another routed run can stand in for
# it, for example BASE_RESULTS=build/p9 with that run's files copied there,
# and a trial may name an earlier database, chain table and constraints in
# ECO_BASE_DB, ECO_CHAINS and ECO_BASE_SDC.
# ECO_EXTRA names further revisions, such as a trial with its own patches,
# ECO_COMMIT takes the sources from a commit instead of the working tree, and
# ECO_BASE_COMMIT the unpatched ones (the RTL that an older base was built
# from), which otherwise follow ECO_COMMIT.
BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_BASE_DB  ?= $(BASE_RESULTS)/6_final.odb
ECO_CHAINS   ?= $(BASE_RESULTS)/scan_chains_tree.tsv
ECO_BASE_SDC ?= $(BASE_RESULTS)/6_final.sdc
ECO_NAMES    := eco1 eco2 $(ECO_EXTRA)
ECO_THREADS  ?= 4
ECO_LIMIT    := 400
# A hold buffer of a revision goes ahead of a pin with this much setup slack
# (ps), on the endpoint's worst hold path (eco_hold.tcl).
ECO_HOLD_SETUP_ROOM := 100

# The revision's route (eco/eco_route_whole.py, run by eco/eco_route_run.py):
# the touched nets and the held nets across new cells get a new global route,
# every other net keeps the base's guides and wires, and one detailed route
# runs on the whole database with the fill cells out, as in the flow
# (ECO_ROUTE_MODE = touched). ECO_ROUTE_MODE = all draws every wire again
# inside the guides instead. One route at a time holds the lock, since each
# takes most of the machine's memory; the thread count is pinned, so that a
# route repeats exactly.
ECO_ROUTE_MODE       ?= touched
ECO_ROUTE_THREADS    ?= 14
ECO_ROUTE_ITERATIONS ?= 64

ECO_COMMIT      ?=
ECO_BASE_COMMIT ?= $(ECO_COMMIT)
ECO_SOURCES   = $(shell git ls-files rtl tb model macros constraints tests design.json)
ECO_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
ECO_LIBERTY  := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
                asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)
ECO_OPENROAD := openroad -python -no_splash -exit -threads $(ECO_THREADS)

# The new logic's timing repair (eco_apply.py) runs on sign-off's view at the
# slow corner: the kit's SS views of the three flavours, the register files'
# one view, the base's constraints with the derates, and the platform's wire
# parasitics with the flow's clock and signal layers. ECO_REPAIR_MARGIN is
# its setup margin in ps.
ECO_NLDM           := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_TIMING_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(ECO_NLDM)/asap7sc7p5t_, \
                        AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                        OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                        SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
                      $(ECO_NLDM)/fakeregfile_128x64.lib $(ECO_NLDM)/fakeregfile_64x64.lib
ECO_WIRE_RC        := $(FLOW_HOME)/platforms/asap7/setRC.tcl
ECO_REPAIR_MARGIN  ?= 20
# The base's own extraction of its final database (the flow's final stage),
# kept for the nets whose pins the edit leaves
ECO_BASE_SPEF      ?= $(BASE_RESULTS)/6_final.spef

# ORFS in a revision's own work folder and flow variant
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1

# Patches of a revision folder, in the order of eco/README.rst
eco_patches = $(wildcard $(addprefix $(1)/,rtl.patch bench.patch model.patch))

.PHONY: $(ECO_NAMES) eco-base-sources eco-base-named \
        $(foreach step,sources synth compare apply route signoff checks views,$(addsuffix -$(step),$(ECO_NAMES)))

# Synthesis of one source copy: $(1) the copy's folder, $(2) the flow
# variant, $(3) further settings
eco_synth = files=$$(python3 -c "import json, os; print(\" \".join(os.path.abspath(f) for f in \
            json.load(open(\"$(1)/src/design.json\"))[\"files\"]))"); \
            $(ECO_ORFS) WORK_HOME=$(abspath $(1)/flow) FLOW_VARIANT=$(2) VERILOG_FILES="$$files" $(3) \
            do-yosys-canonicalize do-yosys

# ----------------------------------------------------------------------------
# Unpatched sources
# ----------------------------------------------------------------------------
# Every revision is compared with one unpatched copy, synthesized up to logic
# mapping with its names kept.
ECO_BASE_DIR   := $(BUILD)/eco-base
ECO_BASE_NAMED := $(ECO_BASE_DIR)/flow/results/asap7/gather_engine/base_named/named.v

eco-base-sources:
	@$(STAMP) $(ECO_BASE_DIR)/stamps/sources --settings "$(ECO_BASE_COMMIT)" \
	  --inputs $(ECO_SOURCES) eco/eco_sources.py -- \
	  python3 eco/eco_sources.py --out $(ECO_BASE_DIR)/src --files $(ECO_SOURCES) \
	  $(if $(ECO_BASE_COMMIT),--commit $(ECO_BASE_COMMIT))

eco-base-named: eco-base-sources
	@$(STAMP) $(ECO_BASE_DIR)/stamps/named --settings "$(FLOW_DONT_USE) $(FLOW_TOOLS)" \
	  --inputs $(wildcard $(ECO_BASE_DIR)/src/rtl/*) flow/config.mk flow/fine_gates.tcl eco/synth_named.tcl -- \
	  bash -c 'set -e; $(call eco_synth,$(ECO_BASE_DIR),base_named,SYNTH_SCRIPT=$(CURDIR)/eco/synth_named.tcl)'

# ----------------------------------------------------------------------------
# Steps of one revision
# ----------------------------------------------------------------------------
# $(1) is the revision, whose patches lie in eco/NAME unless ECO_PATCHES_NAME
# names another folder.
define eco_revision
ECO_PATCHES_$(1) ?= eco/$(1)
$(1)_DIR     := $(BUILD)/$(1)
$(1)_WORK    := $(abspath $(BUILD)/$(1)/flow)
$(1)_RESULTS := $(BUILD)/$(1)/flow/results/asap7/gather_engine/$(1)
$(1)_NAMED   := $(BUILD)/$(1)/flow/results/asap7/gather_engine/$(1)_named/named.v
$(1)_STAMPS  := $(BUILD)/$(1)/stamps
$(1)_PATCHES  = $$(call eco_patches,$$(ECO_PATCHES_$(1)))

# One patched copy serves synthesis, the bench and sign-off.
$(1)-sources:
	@$$(STAMP) $$($(1)_STAMPS)/sources --settings "$$($(1)_PATCHES) $$(ECO_COMMIT)" \
	  --inputs $$(ECO_SOURCES) $$($(1)_PATCHES) eco/eco_sources.py -- \
	  python3 eco/eco_sources.py --out $$($(1)_DIR)/src --patch $$($(1)_PATCHES) \
	  --files $$(ECO_SOURCES) $$(if $$(ECO_COMMIT),--commit $$(ECO_COMMIT))

# The patched RTL on its own, with the flow's synthesis settings, and again
# up to logic mapping with its names kept
$(1)-synth: $(1)-sources
	@$$(STAMP) $$($(1)_STAMPS)/synth --settings "$$(FLOW_DONT_USE) $$(FLOW_TOOLS)" \
	  --inputs $$(wildcard $$($(1)_DIR)/src/rtl/*) $$($(1)_DIR)/rtl.list flow/config.mk \
	  flow/synth.tcl flow/fine_gates.tcl -- \
	  bash -c 'set -e; $$(call eco_synth,$$($(1)_DIR),$(1),)'
	@$$(STAMP) $$($(1)_STAMPS)/named --settings "$$(FLOW_DONT_USE) $$(FLOW_TOOLS)" \
	  --inputs $$(wildcard $$($(1)_DIR)/src/rtl/*) flow/config.mk flow/fine_gates.tcl eco/synth_named.tcl -- \
	  bash -c 'set -e; $$(call eco_synth,$$($(1)_DIR),$(1)_named,SYNTH_SCRIPT=$$(CURDIR)/eco/synth_named.tcl)'

# Comparison with the base's synthesized netlist, for reading
$(1)-compare: $(1)-synth eco-base-named
	python3 eco/eco_netlist.py --base $$(BASE_RESULTS)/1_2_yosys.v --revised $$($(1)_RESULTS)/1_2_yosys.v \
	  --base-named $$(ECO_BASE_NAMED) --revised-named $$($(1)_NAMED) \
	  --lef $$(ECO_LEFS) --liberty $$(ECO_LIBERTY) > $$($(1)_DIR)/compare.txt
	@head -3 $$($(1)_DIR)/compare.txt

# New logic into the base's final database, legalized beside its neighbours
# with the sites of padding that the flow's detailed placement gives
ECO_PADDING := 1

$(1)-apply: $(1)-synth eco-base-named
	@mkdir -p $$($(1)_RESULTS)
	@$$(STAMP) $$($(1)_STAMPS)/apply --settings "$$(BASE_RESULTS) $$(ECO_BASE_DB) $$(ECO_CHAINS) $$(ECO_LIMIT) $$(ECO_PADDING) \
	  $$(ECO_REPAIR_MARGIN) $$(FLOW_DONT_USE)" \
	  --inputs $$(ECO_BASE_DB) $$(ECO_BASE_SPEF) $$(BASE_RESULTS)/1_2_yosys.v $$(ECO_CHAINS) $$(ECO_BASE_SDC) constraints/environment.sdc \
	  $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_NAMED) $$(ECO_BASE_NAMED) \
	  eco/eco_apply.py eco/eco_netlist.py -- \
	  bash -c 'set -o pipefail; $$(ECO_OPENROAD) eco/eco_apply.py --database $$(ECO_BASE_DB) \
	  --base-netlist $$(BASE_RESULTS)/1_2_yosys.v --revised-netlist $$($(1)_RESULTS)/1_2_yosys.v \
	  --base-named $$(ECO_BASE_NAMED) --revised-named $$($(1)_NAMED) \
	  --lef $$(ECO_LEFS) --liberty $$(ECO_LIBERTY) \
	  --chains $$(ECO_CHAINS) --name $(1) --limit $$(ECO_LIMIT) --padding $$(ECO_PADDING) \
	  --timing-liberty $$(ECO_TIMING_LIBERTY) --sdc $$(ECO_BASE_SDC) constraints/environment.sdc \
	  --wire-rc $$(ECO_WIRE_RC) --dont-use "$$(FLOW_DONT_USE)" --repair-margin $$(ECO_REPAIR_MARGIN) \
	  --base-spef $$(ECO_BASE_SPEF) \
	  --out $$($(1)_DIR)/placed.odb --out-chains $$($(1)_RESULTS)/scan_chains_tree.tsv \
	  --touched $$($(1)_DIR)/touched.txt --report $$($(1)_DIR)/cells.json 2>&1 | tee $$($(1)_DIR)/apply.log'

$(1)-route: $(1)-apply
	@$$(STAMP) $$($(1)_STAMPS)/route --settings "$$(ECO_ROUTE_MODE) $$(ECO_ROUTE_THREADS) $$(ECO_ROUTE_ITERATIONS)" \
	  --inputs $$($(1)_DIR)/placed.odb $$($(1)_DIR)/touched.txt $$($(1)_DIR)/cells.json \
	  eco/eco_route_whole.py eco/eco_route_run.py -- \
	  bash -c 'rm -f $$($(1)_RESULTS)/5_route_drt.odb; flock $$(BUILD)/eco-route.lock \
	  python3 eco/eco_route_run.py --openroad "openroad -python -no_splash -exit -threads $$(ECO_ROUTE_THREADS)" \
	  --log $$($(1)_DIR)/route.log --access-pins $$($(1)_DIR)/access_pins.txt -- \
	  --database $$($(1)_DIR)/placed.odb --touched $$($(1)_DIR)/touched.txt \
	  --cells $$($(1)_DIR)/cells.json --threads $$(ECO_ROUTE_THREADS) --iterations $$(ECO_ROUTE_ITERATIONS) \
	  --reroute $$(ECO_ROUTE_MODE) --released $$($(1)_DIR)/released.txt --drc $$($(1)_DIR)/route_drc.rpt \
	  --out $$($(1)_RESULTS)/5_route_drt.odb'

# Hold buffers on the routed revision (eco_hold.tcl chooses them on the
# extracted database, eco_hold_place.py puts them into a copy of it, and the
# route above routes their nets). Without an endpoint short of the margin
# the database passes as it is.
$(1)-hold: $(1)-route
	@$$(STAMP) $$($(1)_STAMPS)/hold --settings "$$(ECO_HOLD_MARGIN) $$(ROUTE_HOLD_EXTRA) $$(ECO_HOLD_SETUP_ROOM) \
	  $$(ECO_PADDING) $$(ECO_ROUTE_THREADS) $$(ECO_ROUTE_ITERATIONS) $$(FLOW_DONT_USE)" \
	  --inputs $$($(1)_RESULTS)/5_route_drt.odb $$(ECO_BASE_SDC) flow/config.mk flow/nominal_timing.tcl \
	  eco/eco_hold.tcl eco/eco_hold_place.py eco/eco_route_whole.py eco/eco_route_run.py -- \
	  bash -c 'set -e; rm -rf $$($(1)_DIR)/hold $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_5_eco_hold.txt; \
	  mkdir -p $$($(1)_DIR)/hold; cp $$(ECO_BASE_SDC) $$($(1)_RESULTS)/5_route.sdc; \
	  $$(ECO_ORFS) WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=$(1) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) \
	    ROUTE_HOLD_EXTRA=$$(ROUTE_HOLD_EXTRA) ECO_HOLD_SETUP_ROOM=$$(ECO_HOLD_SETUP_ROOM) run \
	    RUN_SCRIPT=$$(CURDIR)/eco/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold; \
	  test -f $$($(1)_RESULTS)/5_5_eco_hold.txt || { echo "$(1)-hold: no list of buffers"; exit 1; }; \
	  if [ ! -s $$($(1)_RESULTS)/5_5_eco_hold.txt ]; then \
	    cp $$($(1)_RESULTS)/5_route_drt.odb $$($(1)_RESULTS)/5_route.odb; exit 0; fi; \
	  openroad -python -no_splash -exit eco/eco_hold_place.py --database $$($(1)_RESULTS)/5_route_drt.odb \
	    --list $$($(1)_RESULTS)/5_5_eco_hold.txt --prefix $(1)_hold --padding $$(ECO_PADDING) \
	    --out $$($(1)_DIR)/hold/placed.odb --touched $$($(1)_DIR)/hold/touched.txt \
	    --cells $$($(1)_DIR)/hold/cells.json; \
	  flock $$(BUILD)/eco-route.lock python3 eco/eco_route_run.py \
	    --openroad "openroad -python -no_splash -exit -threads $$(ECO_ROUTE_THREADS)" \
	    --log $$($(1)_DIR)/hold/route.log --access-pins $$($(1)_DIR)/hold/access_pins.txt -- \
	    --database $$($(1)_DIR)/hold/placed.odb --touched $$($(1)_DIR)/hold/touched.txt \
	    --cells $$($(1)_DIR)/hold/cells.json --threads $$(ECO_ROUTE_THREADS) --iterations $$(ECO_ROUTE_ITERATIONS) \
	    --reroute $$(ECO_ROUTE_MODE) --released $$($(1)_DIR)/hold/released.txt --drc $$($(1)_DIR)/hold/route_drc.rpt \
	    --out $$($(1)_RESULTS)/5_route.odb'

# ORFS's final stages: report, netlist, parasitics and GDS
$(1): $(1)-hold
	@$$(STAMP) $$($(1)_STAMPS)/final --inputs $$($(1)_RESULTS)/5_route.odb $$(ECO_BASE_SDC) \
	  flow/config.mk flow/final_prepare.tcl flow/final_timing.tcl -- \
	  bash -c 'set -e; cp $$(ECO_BASE_SDC) $$($(1)_RESULTS)/5_route.sdc; \
	  $$(ECO_ORFS) WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=$(1) do-finish do-gds'
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("%s: %d cells added, %d moved, %d removed, " \
	  "%d nets routed again" % (sys.argv[2], r["cells_added"], r["cells_moved"], r["cells_removed"], r["nets_touched"]))' \
	  $$($(1)_DIR)/cells.json $(1)
	@grep -e "eco_route: .* violations" $$($(1)_DIR)/route.log | tail -1

# The whole sign-off of the revision, at the base's limits
$(1)-signoff: $(1)
	signoff run signoff/gather_engine_$(1).toml -j $$(ECO_THREADS) -D base=$$(BASE_RESULTS) --out $$(BUILD)/signoff/$(1) --record

# The project's own checks on the revision's database, chains, RTL and bench
$(1)-checks: $(1)
	$$(MAKE) -k scan-shift xcheck slvt-share clock-skew idle-power FLOW_RESULTS=$$($(1)_RESULTS) \
	  CHECK_CHAINS=$$($(1)_RESULTS)/scan_chains_tree.tsv CHECK_DESIGN=$$($(1)_DIR)/src/design.json \
	  CHECKS_BUILD=$$($(1)_DIR)/checks

# The hand-off views of the revision (flow/views.mk), in a folder of its own
$(1)-views: $(1)
	$$(MAKE) views FLOW_RESULTS=$$($(1)_RESULTS) VIEW_DIR=$$(BUILD)/views/$(1)

endef

$(foreach name,$(ECO_NAMES),$(eval $(call eco_revision,$(name))))
