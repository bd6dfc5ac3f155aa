# ============================================================================
# Makefile : build, test and sign-off targets of the gather engine
# ============================================================================

SHELL       := /bin/bash
export TMPDIR ?= /tmp

CONFIG      := signoff/gather_engine.toml
BUILD       := build

.PHONY: all ci ci-signoff ci-flow ci-proof ci-bench signoff signoff-run clean

all: ci

# ----------------------------------------------------------------------------
# Fragments by area
# ----------------------------------------------------------------------------
include tb/tb.mk
include formal/model.mk
include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include eco/bench.mk
include eco/eco.mk
include eco/proof.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off checks, the flow, the proof and the benches share nothing but
# the sources, so CI runs three of them side by side (make -j3 ci): the benches
# start when the sign-off checks end, beside the flow. The flow stops after
# global placement, which stitches the scan chains, and the checks judge that
# database.
ci: ci-signoff ci-flow ci-proof ci-bench

ci-signoff:
	signoff run $(CONFIG) -j 6 --only lock,design,bench,coverage,mutants

ci-proof:
	$(MAKE) eco1-picker-proof eco1-picker-proof-fault

ci-bench: benches

# The project's bench with the picker check bound in, which sign-off's bench
# item leaves out, each revision's bench with its fault run, and the base
# bench's fault run; four at a time, since each builds its own bench
.PHONY: benches
benches:
	$(MAKE) -j4 bench eco1-bench eco2-bench eco12-bench eco1-bench-fault eco2-bench-fault table-bench-fault

ci-flow:
	$(MAKE) place-global
	$(MAKE) -k -j3 early floorplan-check floorplan-check-fault scan-shift scan-shift-fault \
	  PLACED_STAGE=3_3_place_gp CHECK_STAGE=3_3_place_gp CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every result from the committed files, then the whole sign-off run and the
# project's own checks, for the base and both ECOs, with the checks' fault
# tests, and the hand-off views of all three. The revisions' databases are
# built first, one after the other, since an ECO route takes about 33 GB;
# then the base is signed off alone and the two revisions side by side. With
# all three sign-offs side by side (a run of 2026-12-24) memory ran out and a
# sign-off tool was killed. It takes hours, so it runs outside CI, and -k and
# the kept status go on past a failed check.
.PHONY: signoff-base signoff-eco1 signoff-eco2

signoff: final
	$(MAKE) benches
	$(MAKE) eco-base-named
	$(MAKE) eco1 eco2
	status=0; $(MAKE) -k signoff-base || status=1; \
	  $(MAKE) -k -j2 signoff-eco1 signoff-eco2 || status=1; exit $$status

signoff-base:
	$(MAKE) -k signoff-run checks checks-fault views

signoff-eco1 signoff-eco2: signoff-%:
	$(MAKE) -k $*-signoff $*-checks $*-views

signoff-run:
	signoff run $(CONFIG) -j 8 --record

clean:
	rm -rf $(BUILD)/*
