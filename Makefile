# ==============================================================================
# Makefile
# Build, test and sign-off targets of the sqs block
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/sqs.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: test ci model formal checks check-backgrounds check-queue-counts check-xprop early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sources only: lock, design, bench, coverage and mutants, then the own checks
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-test
	$(MAKE) checks

# Everything CI runs, including the flow through global placement
ci: test gpl early floorplan-check

checks: check-backgrounds check-queue-counts check-xprop

check-backgrounds:
	python3 scripts/check_bist_backgrounds.py

check-queue-counts:
	scripts/check_queue_counts.sh

check-xprop:
	scripts/check_xprop.sh

# Constraints and taps of every mode on the globally placed database
early: gpl
	$(SIGNOFF) --early build/flow/results/asap7/sqs/base/3_3_place_gp.odb --out build/signoff-early

# ------------------------------------------------------------------------------
# Formal models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

# Enable term of the arbiter's correction flag, at 64 and 384 queues
formal:
	cd tests/formal && for task in q64 q384; do \
	  sby -f -d ../../build/formal/arb_cfg_term_$$task arb_cfg_term.sby $$task || exit 1; \
	done

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF = build/handoff

# Timing views are written one corner a session, because with both corners
# loaded the fast view takes the slow clock-to-output delays.
.PHONY: handoff
handoff: final
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/
	cp constraints/*.sdc $(FLOW_WORK)/sqs_scan_chains.txt $(HANDOFF)/
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner do-generate_abstract && \
	  cp $(FLOW_RESULTS)/sqs.lib $(HANDOFF)/sqs_$$corner.lib || exit 1; \
	done
	cp $(FLOW_RESULTS)/sqs.lef $(HANDOFF)/

# Bump feed points of the IR-drop analysis, from the frozen floorplan
.PHONY: bumps
bumps: floorplan
	SQS_BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb SQS_BUMP_TOML=signoff/sqs.bumps.toml \
	  $(OPENROAD_RUN) scripts/bump_sources.tcl

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------

# Targets that the sign-off command does not measure, on the final database
CHECK_RUN   = nice openroad -no_init -no_splash -threads 3 -exit
CHECK_FINAL = $(FLOW_RESULTS)/6_final.odb

.PHONY: signoff-checks check-slvt check-outline check-clock-slow check-clock-fast check-scan-shift

signoff-checks: check-slvt check-outline check-clock-slow check-clock-fast check-scan-shift

check-slvt:
	SQS_ODB=$(CHECK_FINAL) $(CHECK_RUN) scripts/check_slvt.tcl

check-outline:
	SQS_ODB=$(CHECK_FINAL) SQS_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  $(CHECK_RUN) scripts/check_outline.tcl

check-clock-slow check-clock-fast: check-clock-%:
	SQS_CORNER=$* SQS_ODB=$(CHECK_FINAL) SQS_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(CHECK_RUN) scripts/check_clock_tree.tcl

check-scan-shift:
	scripts/scan_shift.sh $(CHECK_FINAL) $(FLOW_WORK)/sqs_scan_chains.txt

# ------------------------------------------------------------------------------
# Full sign-off (outside CI)
# ------------------------------------------------------------------------------

# Every stage to GDS, the whole sign-off run and the own checks. Every step
# runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	$(MAKE) final
	status=0; \
	$(SIGNOFF) --out build/signoff || status=1; \
	$(MAKE) -k signoff-checks checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
