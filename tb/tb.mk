# ============================================================================
# tb.mk : testbench build, runs and case generation
# ============================================================================

TB_BUILD   := $(BUILD)/tb
TB_TOP     := gather_engine_tb
TB_FILES   := tb/gather_tb_pkg.sv tb/fabric_source.sv tb/fabric_sink.sv tb/channel_model.sv \
              tb/csr_driver.sv tb/watchdog.sv tb/gather_engine_tb.sv tb/picker_check.sv \
              tb/table_check.sv
TB_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_MODELS  := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v $(TB_CELLS)
TB_PERIOD  := 1

# One run per line, plusargs separated by commas
TB_RUNS    := test=dense test=scatter test=workload test=idle test=reset_core test=reset_ctl \
              test=limits test=pressure test=review test=random,seed=1 test=random,seed=2 test=picker \
              test=stray_return

TB_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
              -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4

.PHONY: bench bench-build cases picker-cases picker-cases-fault

# ----------------------------------------------------------------------------
# Build and run every run from the project root
# ----------------------------------------------------------------------------
bench-build:
	mkdir -p $(TB_BUILD)
	verilator $(TB_FLAGS) --top-module $(TB_TOP) --Mdir $(TB_BUILD)/obj -o bench -Itb \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || \
	  { grep -m 20 '%Error' $(TB_BUILD)/build.log; exit 1; }

bench: picker-cases bench-build
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args="+$${run//,/ +}"; \
	  log=$(TB_BUILD)/run.$${run//[=,]/_}.log; \
	  $(TB_BUILD)/obj/bench $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-22s %-8s %s\n' "$$run" "$${seconds:-?} s" "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Cases from the reference model
# ----------------------------------------------------------------------------
cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Worked cases of the read picker rule
# ----------------------------------------------------------------------------
picker-cases:
	python3 model/picker_cases.py

# The earlier bank-group rule must fail the worked cases.
picker-cases-fault:
	mkdir -p $(TB_BUILD)
	! python3 model/picker_cases.py --rule group > $(TB_BUILD)/picker_cases_fault.log 2>&1
	@grep -m 1 "^PICKER CASE FAILED: older entry in the last read's group" $(TB_BUILD)/picker_cases_fault.log
	@echo "picker-cases-fault: the worked cases refused the bank-group rule"
