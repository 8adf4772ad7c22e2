# ==============================================================================
# Makefile
# Build, test and sign-off targets of the sqs block
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/sqs.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: test ci model checks check-backgrounds check-queue-counts check-xprop early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sources only: lock, design, bench and mutants, then the project's own checks
test:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff-test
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

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk
