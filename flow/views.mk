# ============================================================================
# views.mk : hand-off views for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Database and folders
# ----------------------------------------------------------------------------
# The final database by default. An earlier stage can be tried with, for
# example, VIEW_STAGE=3_place, and its views go to a folder of their own.
# Only the final stage has a GDS and extracted parasitics. An earlier stage
# gets neither view, and its timing models use the placement estimate.
VIEW_STAGE       ?= 6_final
VIEW_DB          ?= $(FLOW_RESULTS)/$(VIEW_STAGE).odb
VIEW_GDS         ?= $(FLOW_RESULTS)/$(VIEW_STAGE).gds
VIEW_SPEF        ?= $(FLOW_RESULTS)/$(VIEW_STAGE).spef
VIEW_DIR         ?= $(BUILD)/views$(if $(filter-out 6_final,$(VIEW_STAGE)),/$(VIEW_STAGE))
VIEW_WORK        := $(VIEW_DIR)/work
VIEW_BASE        := $(VIEW_DIR)/gather_engine
VIEW_RULES       := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)

VIEW_OPENROAD     = openroad -exit -no_init -no_splash -threads 4
VIEW_ENV          = VIEW_STAGE=$(VIEW_STAGE) VIEW_DB=$(VIEW_DB) VIEW_BASE=$(VIEW_BASE)

# Library condition of each corner
VIEW_CONDITION_slow := SS
VIEW_CONDITION_fast := FF

VIEW_FILES := $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE)_pg.v \
              $(VIEW_BASE)_func.sdc $(VIEW_BASE)_shift.sdc \
              $(VIEW_BASE)_slow.lib $(VIEW_BASE)_fast.lib

ifeq ($(VIEW_STAGE),6_final)
VIEW_EXTRACTED := $(VIEW_BASE)_slow.spef $(VIEW_BASE)_fast.spef
VIEW_FILES     += $(VIEW_BASE).gds $(VIEW_EXTRACTED)
endif

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
$(VIEW_BASE).gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE).lef $(VIEW_BASE)_pg.v &: $(VIEW_DB) flow/views_layout.tcl
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) $(VIEW_OPENROAD) flow/views_layout.tcl > $(VIEW_WORK)/layout.log 2>&1 || \
	  { tail -5 $(VIEW_WORK)/layout.log; exit 1; }

# The same netlist as the project's own checks simulate
$(VIEW_BASE).v: $(VIEW_DB) scripts/write_netlist.tcl
	mkdir -p $(VIEW_WORK)
	CHECK_DB=$< CHECK_NETLIST=$@ $(VIEW_OPENROAD) scripts/write_netlist.tcl > $(VIEW_WORK)/netlist.log 2>&1 || \
	  { tail -5 $(VIEW_WORK)/netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules hold a single RC model, which gives both corners
# the same parasitics. The final report extracts once and its file serves as the
# slow corner's. The fast corner's is extracted again here from the same
# database and rules.
$(VIEW_BASE)_slow.spef: $(VIEW_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE)_fast.spef: $(VIEW_DB) flow/views_extract.tcl
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_CORNER=fast VIEW_RULES=$(VIEW_RULES) \
	  $(VIEW_OPENROAD) flow/views_extract.tcl > $(VIEW_WORK)/extract_fast.log 2>&1 || \
	  { tail -5 $(VIEW_WORK)/extract_fast.log; exit 1; }

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
$(VIEW_BASE)_%.sdc: constraints/%.sdc $(VIEW_CONSTRAINTS) $(VIEW_DB) $(VIEW_EXTRACTED) \
                    flow/views_sdc.tcl scripts/kit_libraries.tcl
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_MODE=$* $(VIEW_OPENROAD) flow/views_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || \
	  { tail -5 $(VIEW_WORK)/sdc_$*.log; exit 1; }

# The models are written without the ports' driving cells and loads, which the
# top brings itself. write_timing_model counts the clock port's driving cell
# into every arc, which hides hold at the top, and adds a port's load to its
# pin capacitance and to the output delay tables.
$(VIEW_WORK)/model_func.sdc: $(VIEW_BASE)_func.sdc flow/views.mk
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell ' -e '^set_load ' $< > $@

# ----------------------------------------------------------------------------
# Timing models, functional mode
# ----------------------------------------------------------------------------
# One session for each corner, because with both loaded the fast model gets
# the slow clock-to-output.
$(VIEW_BASE)_%.lib: $(VIEW_WORK)/model_func.sdc $(VIEW_DB) $(if $(VIEW_EXTRACTED),$(VIEW_BASE)_%.spef) \
                    flow/views_model.tcl scripts/kit_libraries.tcl
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_CONDITION=$(VIEW_CONDITION_$*) VIEW_MODEL_SDC=$< \
	  $(VIEW_OPENROAD) flow/views_model.tcl > $(VIEW_WORK)/model_$*.log 2>&1 || \
	  { tail -5 $(VIEW_WORK)/model_$*.log; exit 1; }
