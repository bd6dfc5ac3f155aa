# ============================================================================
# checks.mk : the project's own checks beside the sign-off command
# ============================================================================

SHELL          := /bin/bash
BUILD          ?= build
FLOW_RESULTS   ?= build/flow/results/asap7/gather_engine/base

# ----------------------------------------------------------------------------
# Design under check
# ----------------------------------------------------------------------------
# The final database by default. An earlier stage is checked with, for
# example, CHECK_STAGE=3_place.
CHECK_STAGE    ?= 6_final
CHECK_DB       ?= $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_SDC      ?= $(FLOW_RESULTS)/$(CHECK_STAGE).sdc
CHECK_SPEF     ?= $(FLOW_RESULTS)/$(CHECK_STAGE).spef
CHECK_CHAINS   ?= $(FLOW_RESULTS)/scan_chains_tree.tsv
CHECKS_BUILD   ?= $(BUILD)/checks
CHECK_WORK     := $(CHECKS_BUILD)/$(CHECK_STAGE)
CHECK_NETLIST  ?= $(CHECK_WORK)/netlist.v

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The outline is sized for 46% starting utilization, judged on the floorplan
# database within one point. The final figure is printed beside it.
SLVT_LIMIT        := 0.25
# Clock tree figures of the specification's cycle budget, at SS on clk with
# the derates: the clock charge of any flop-to-flop path (late launch less
# early capture less the credit of their common part), the latest register's
# insertion, and the spread of the root gates' branch means.
SKEW_LIMIT_PS      := 57
INSERTION_LIMIT_PS := 440
SPREAD_LIMIT_PS    := 15
IDLE_LIMIT        := 0.15
START_DB          ?= $(FLOW_RESULTS)/2_floorplan.odb
UTILIZATION_FLOOR ?= 0.45
UTILIZATION_LIMIT ?= 0.47

# ----------------------------------------------------------------------------
# Sources and tools
# ----------------------------------------------------------------------------
# A revision's patched copy gives its own design.json, whose paths count from
# the project's root.
CHECK_DESIGN  ?= design.json
CHECK_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
CHECK_BENCH    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
CHECK_MACROS  := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
CHECK_GATE    := tb/netlist/ICGx1_ASAP7_75t_R.sv tb/netlist/ICG_ASAP7_75t_L.sv tb/netlist/ICG_ASAP7_75t_R_SL.sv
CHECK_CELLS   := $(CHECKS_BUILD)/cells.v

CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 4
CHECK_ODB      = openroad -python -no_init -no_splash -exit
CHECK_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4

.PHONY: checks checks-fault scan-shift scan-shift-fault xcheck xcheck-fault utilization utilization-fault \
        slvt-share slvt-share-fault clock-skew clock-skew-fault idle-power idle-power-fault \
        merge-reach merge-reach-fault

checks: scan-shift xcheck utilization slvt-share clock-skew idle-power merge-reach

checks-fault: scan-shift-fault xcheck-fault utilization-fault slvt-share-fault clock-skew-fault idle-power-fault \
              merge-reach-fault picker-cases-fault

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
# Flow results come from the flow, never from these checks.
$(FLOW_RESULTS)/%:
	@echo "CHECK FAIL: $@ does not exist, so the flow has not reached it"; exit 1

$(CHECK_WORK)/netlist.v: $(CHECK_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 || \
	  { tail -5 $(@D)/netlist.log; exit 1; }

$(CHECK_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
$(CHECK_WORK)/scan/scan_shift: $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_GATE) $(CHECK_MACROS) tb/netlist/scan_shift_tb.sv
	mkdir -p $(@D)
	$(CHECK_VERILATE) --top-module scan_shift_tb --Mdir $(@D)/obj -o $(abspath $@) \
	  $(CHECK_CELLS) $(CHECK_GATE) $(CHECK_MACROS) $(CHECK_NETLIST) tb/netlist/scan_shift_tb.sv > $(@D)/build.log 2>&1 || \
	  { grep -m 10 '%Error' $(@D)/build.log; echo "SCAN SHIFT FAIL: the netlist bench does not build"; exit 1; }

scan-shift: $(CHECK_WORK)/scan/scan_shift $(CHECK_CHAINS)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --bench $< \
	  --log $(CHECK_WORK)/scan/shift.log

# A chain table that has lost one flop of chain 3 must be refused.
scan-shift-fault: $(CHECK_WORK)/scan/scan_shift $(CHECK_CHAINS)
	awk -F'\t' '!($$1 == "3" && $$3 == "700")' $(CHECK_CHAINS) > $(CHECK_WORK)/scan/fault_chains.tsv
	! python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_WORK)/scan/fault_chains.tsv \
	  --bench $< --log $(CHECK_WORK)/scan/fault_shift.log > $(CHECK_WORK)/scan/fault.log 2>&1
	grep -q "chain 3: .* in the chain table" $(CHECK_WORK)/scan/fault.log
	@grep "^SCAN SHIFT FAIL" $(CHECK_WORK)/scan/fault.log
	@echo "scan-shift-fault: the check refused the shortened chain table"

# ----------------------------------------------------------------------------
# Four-state check of the control outputs, RTL in Icarus
# ----------------------------------------------------------------------------
XCHECK_DIR := $(CHECKS_BUILD)/xcheck

$(XCHECK_DIR)/xcheck.vvp: $(CHECK_RTL) $(CHECK_MACROS) $(CHECK_GATE) tb/netlist/xcheck_tb.sv
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s xcheck_tb $(CHECK_RTL) $(CHECK_MACROS) $(CHECK_GATE) tb/netlist/xcheck_tb.sv \
	  > $(@D)/build.log 2>&1 || \
	  { grep -v 'constant selects' $(@D)/build.log | head -20; echo "XCHECK FAIL: Icarus cannot build the RTL"; exit 1; }

xcheck: $(XCHECK_DIR)/xcheck.vvp
	timeout 600 vvp -n $< > $(XCHECK_DIR)/run.log 2>&1; echo "exit $$?" >> $(XCHECK_DIR)/run.log
	@grep -E "^XCHECK (PASS|FAIL)" $(XCHECK_DIR)/run.log || \
	  { tail -5 $(XCHECK_DIR)/run.log; echo "XCHECK FAIL: the run gave no verdict"; exit 1; }
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/run.log

# A run that never asserts either reset must be caught with unknown outputs.
xcheck-fault: $(XCHECK_DIR)/xcheck.vvp
	timeout 600 vvp -n $< +skip_reset > $(XCHECK_DIR)/fault.log 2>&1; echo "exit $$?" >> $(XCHECK_DIR)/fault.log
	grep -q "^XCHECK FAIL: .* unknown control output" $(XCHECK_DIR)/fault.log
	@grep "^XCHECK FAIL" $(XCHECK_DIR)/fault.log
	@echo "xcheck-fault: the check caught the outputs of the design without reset"

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------
# The core area reaches Python without a destructor, and its leak notice is dropped.
utilization: $(START_DB) $(CHECK_DB)
	$(CHECK_ODB) scripts/cell_usage.py --database $(START_DB) --measure utilization --label starting \
	  --floor $(UTILIZATION_FLOOR) --limit $(UTILIZATION_LIMIT) 2>&1 | grep -v "memory leak"; exit $${PIPESTATUS[0]}
	$(CHECK_ODB) scripts/cell_usage.py --database $(CHECK_DB) --measure utilization --label $(CHECK_STAGE) 2>&1 | \
	  grep -v "memory leak"; exit $${PIPESTATUS[0]}

slvt-share: $(CHECK_DB)
	$(CHECK_ODB) scripts/cell_usage.py --database $(CHECK_DB) --measure slvt --limit $(SLVT_LIMIT)

# A copy whose core is shrunk to 80% in each direction must fail.
utilization-fault: $(START_DB)
	mkdir -p $(CHECK_WORK)/fault
	$(CHECK_ODB) scripts/fault_database.py --database $(START_DB) --fault small-core --out $(CHECK_WORK)/fault/small_core.odb
	! $(CHECK_ODB) scripts/cell_usage.py --database $(CHECK_WORK)/fault/small_core.odb --measure utilization \
	  --floor $(UTILIZATION_FLOOR) --limit $(UTILIZATION_LIMIT) > $(CHECK_WORK)/fault/utilization.log 2>&1
	@grep "^UTILIZATION FAIL" $(CHECK_WORK)/fault/utilization.log
	@echo "utilization-fault: the check refused the shrunk core"

# A copy with every cell swapped to SLVT must fail.
slvt-share-fault: $(CHECK_DB)
	mkdir -p $(CHECK_WORK)/fault
	$(CHECK_ODB) scripts/fault_database.py --database $(CHECK_DB) --fault all-slvt --out $(CHECK_WORK)/fault/all_slvt.odb
	! $(CHECK_ODB) scripts/cell_usage.py --database $(CHECK_WORK)/fault/all_slvt.odb --measure slvt \
	  --limit $(SLVT_LIMIT) > $(CHECK_WORK)/fault/slvt.log 2>&1
	@grep "^SLVT SHARE FAIL" $(CHECK_WORK)/fault/slvt.log
	@echo "slvt-share-fault: the check refused the all-SLVT copy"

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------
CLOCK_SKEW = CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
             INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SPREAD_LIMIT_PS=$(SPREAD_LIMIT_PS) \
             $(CHECK_OPENROAD) scripts/clock_skew.tcl

clock-skew: $(CHECK_DB) $(CHECK_SDC)
	mkdir -p $(CHECK_WORK)
	CHECK_EXTRA= $(CLOCK_SKEW) > $(CHECK_WORK)/clock_skew.log 2>&1; status=$$?; \
	  grep -E "^  (clk|ctl_clk|branch|gate) |^flop pairs|^CLOCK SKEW" $(CHECK_WORK)/clock_skew.log || \
	  { tail -5 $(CHECK_WORK)/clock_skew.log; echo "CLOCK SKEW FAIL: the report gave no verdict"; }; exit $$status

# One clock cell derated fifty times late must fail.
clock-skew-fault: $(CHECK_DB) $(CHECK_SDC)
	mkdir -p $(CHECK_WORK)/fault
	! CHECK_EXTRA=scripts/skew_fault.tcl $(CLOCK_SKEW) > $(CHECK_WORK)/fault/clock_skew.log 2>&1
	grep -q "^skew_fault: " $(CHECK_WORK)/fault/clock_skew.log
	@grep "^CLOCK SKEW FAIL" $(CHECK_WORK)/fault/clock_skew.log
	@echo "clock-skew-fault: the check refused the derated clock cell"

# ----------------------------------------------------------------------------
# Idle power against the sustained workload
# ----------------------------------------------------------------------------
POWER_DIR := $(CHECK_WORK)/power

$(POWER_DIR)/bench: $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_GATE) $(CHECK_MACROS) $(CHECK_BENCH) tb/netlist/power_window.sv
	mkdir -p $(@D)
	$(CHECK_VERILATE) --trace --trace-underscore --top-module gather_engine_tb --Mdir $(@D)/obj -o $(abspath $@) -Itb \
	  $(CHECK_CELLS) $(CHECK_GATE) $(CHECK_MACROS) $(CHECK_NETLIST) $(CHECK_BENCH) tb/netlist/power_window.sv \
	  > $(@D)/build.log 2>&1 || \
	  { grep -m 10 '%Error' $(@D)/build.log; echo "IDLE POWER FAIL: the netlist bench does not build"; exit 1; }

IDLE_POWER = CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) IDLE_LIMIT=$(IDLE_LIMIT) \
             $(CHECK_OPENROAD) scripts/idle_power.tcl

# The bench ends each run when its window closes, so a run that stops early
# has failed in some other way.
$(POWER_DIR)/%.vcd: $(POWER_DIR)/bench
	rm -f $@
	timeout 1200 $< +test=$* +period_ns=1 +power_vcd=$@ > $(POWER_DIR)/$*.log 2>&1; echo "exit $$?" >> $(POWER_DIR)/$*.log
	@grep -q "^POWER WINDOW closes" $(POWER_DIR)/$*.log || \
	  { rm -f $@; grep -m 3 "BENCH FAIL\|Error" $(POWER_DIR)/$*.log; \
	    echo "IDLE POWER FAIL: the $* run on the netlist did not close its window"; exit 1; }
	@# read_vcd stops on real values (the bench's cycle targets), which lie
	@# outside the scope that the check reads, so they are dropped.
	sed -i '/^ *\$$var real /d; /^r/d' $@

idle-power: $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd $(CHECK_DB) $(CHECK_SDC)
	POWER_DIR=$(POWER_DIR) $(IDLE_POWER) > $(POWER_DIR)/idle_power.log 2>&1; status=$$?; \
	  grep -E "^  (idle|workload) |^IDLE POWER" $(POWER_DIR)/idle_power.log || \
	  { tail -5 $(POWER_DIR)/idle_power.log; echo "IDLE POWER FAIL: the report gave no verdict"; }; exit $$status

# The workload's activity given as the idle run's must fail at 100%.
idle-power-fault: $(POWER_DIR)/workload.vcd $(CHECK_DB) $(CHECK_SDC)
	mkdir -p $(CHECK_WORK)/fault/power
	for run in idle workload; do \
	  ln -sf $(abspath $(POWER_DIR))/workload.vcd $(CHECK_WORK)/fault/power/$$run.vcd; \
	  cp $(POWER_DIR)/workload.log $(CHECK_WORK)/fault/power/$$run.log; \
	done
	! POWER_DIR=$(CHECK_WORK)/fault/power $(IDLE_POWER) > $(CHECK_WORK)/fault/idle_power.log 2>&1
	@grep "^IDLE POWER FAIL" $(CHECK_WORK)/fault/idle_power.log
	@echo "idle-power-fault: the check refused the workload's activity as idle"

# ----------------------------------------------------------------------------
# Merge reach of the reference model against the requirement
# ----------------------------------------------------------------------------
MERGE_REACH_MET := transpose,reuse,odd_offset,two_streams_128

merge-reach:
	python3 model/merge_reach.py

# The cases that the deferral store meets must miss once rule 3 is taken out.
merge-reach-fault:
	mkdir -p $(CHECKS_BUILD)
	python3 model/merge_reach.py --patterns $(MERGE_REACH_MET) > $(CHECKS_BUILD)/merge_reach_met.log 2>&1 || \
	  { cat $(CHECKS_BUILD)/merge_reach_met.log; exit 1; }
	! python3 model/merge_reach.py --patterns $(MERGE_REACH_MET) --no-deferral > $(CHECKS_BUILD)/merge_reach_fault.log 2>&1
	@grep "^MERGE REACH MISSED: transpose, reuse, odd_offset, two_streams_128$$" $(CHECKS_BUILD)/merge_reach_fault.log
	@echo "merge-reach-fault: the check refused the design without deferred hits"
