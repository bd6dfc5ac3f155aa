# ============================================================================
# bench.mk : testbench of each revision, and fault runs, on patched source copies
# ============================================================================

# ECO 1 and ECO 2 run on the copies that eco.mk makes for synthesis and
# sign-off. The copy with both revisions and the fault copies are made here.
ECO_BENCH_eco12      = $(call eco_patches,eco/eco1) $(call eco_patches,eco/eco2)
ECO_BENCH_eco1-fault = $(filter-out %/rtl.patch,$(call eco_patches,eco/eco1))
ECO_BENCH_eco2-fault = $(call eco_patches,eco/eco2)

# Bad inputs for the new checks: ECO 1's bench on the base RTL, and ECO 2's
# bench on its RTL with the hold of the poison status removed
ECO_FAULT_LINE       := irq_poison <= poison_seen;
ECO_FAULT_eco2-fault := sed -i 's/irq_poison <= poison_seen | (irq_poison \& ~poison_clear);/$(ECO_FAULT_LINE)/' \
                        $(BUILD)/eco2-fault/src/rtl/ctl_regs.sv && grep -q '$(ECO_FAULT_LINE)' $(BUILD)/eco2-fault/src/rtl/ctl_regs.sv

# A bad input for the base bench's stray return run: a line's issued bit set
# whenever the line does not take a new entry, so that a stray with the tag of
# a command still held refuses merges onto its line
ECO_BENCH_table-fault :=
TABLE_FAULT_LINE      := assign after_issued[y]     = ~new_line[y] | old_issued[y];
ECO_FAULT_table-fault := sed -i 's/assign after_issued\[y\]     = ~new_line\[y\] \& old_issued\[y\];/$(TABLE_FAULT_LINE)/' \
                         $(BUILD)/table-fault/src/rtl/line_table.sv && grep -qF '$(TABLE_FAULT_LINE)' $(BUILD)/table-fault/src/rtl/line_table.sv

.PHONY: $(foreach name,eco1 eco2 eco12 eco1-fault eco2-fault table-fault,$(name)-bench $(name)-bench-sources)

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
eco1-bench-sources: eco1-sources
eco2-bench-sources: eco2-sources

define eco_bench_sources
$(1)-bench-sources:
	python3 eco/eco_sources.py --out $(BUILD)/$(1)/src --patch $$(ECO_BENCH_$(1)) --files $$(ECO_SOURCES)
	$$(ECO_FAULT_$(1))
endef

$(foreach name,eco12 eco1-fault eco2-fault table-fault,$(eval $(call eco_bench_sources,$(name))))

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# $(1) is the copy, $(2) the make goals of tb/tb.mk
eco_bench_run = $(MAKE) --no-print-directory -C $(BUILD)/$(1)/src -f tb/tb.mk $(2) SHELL=/bin/bash \
                BUILD=$(abspath $(BUILD)/$(1)) FLOW_HOME=$(FLOW_HOME) TB_RTL="$$(cat $(BUILD)/$(1)/rtl.list)"

eco1-bench: eco1-bench-sources
	$(call eco_bench_run,eco1,bench picker-cases-fault)

eco2-bench: eco2-bench-sources
	$(call eco_bench_run,eco2,bench)

eco12-bench: eco12-bench-sources
	$(call eco_bench_run,eco12,bench picker-cases-fault)

# The base picker must fail the picker run at the bank-group check.
eco1-bench-fault: eco1-fault-bench-sources
	! $(call eco_bench_run,eco1-fault,bench)
	grep -m 1 "^BENCH FAIL picker check: .* loaded into bank group .* of the last read while line" \
	  $(BUILD)/eco1-fault/tb/run.test_picker.log
	@echo "eco1-bench-fault: the bench refused the base picker"

# Without its hold the poison status must fail the limits run.
eco2-bench-fault: eco2-fault-bench-sources
	! $(call eco_bench_run,eco2-fault,bench)
	grep -m 1 "^BENCH FAIL .*register 14 reads .*, expected" $(BUILD)/eco2-fault/tb/run.test_limits.log
	@echo "eco2-bench-fault: the bench refused a poison status without its hold"

# With that fault the stray return run must read a line twice. The run is
# built with the files of sign-off's bench item, without the table check bound
# in, so that the refusal is seen at the engine's ports.
TABLE_FAULT_FILES = $(filter-out tb/table_check.sv tb/picker_check.sv,$(TB_FILES))

.PHONY: table-bench-fault
table-bench-fault: table-fault-bench-sources
	! $(call eco_bench_run,table-fault,bench TB_RUNS=test=stray_return TB_FILES='$(TABLE_FAULT_FILES)')
	grep -m 1 "^BENCH FAIL stray while the command is held: 3 commands for lines .* expected 2" \
	  $(BUILD)/table-fault/tb/run.test_stray_return.log
	@echo "table-bench-fault: the stray return run refused a line issued before its command"
