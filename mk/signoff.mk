# Both levels from the sources to GDS, ECOs included, then the sign-off runs,
# the hand-off views and the project's own checks (scripts/signoff_all.sh).

SIGNOFF_JOBS ?= 8

# SIGNOFF_FLAGS=--release runs both sign-offs at the release bars, so that a
# release build needs no second run of the top's mutants.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: final-part final-top
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_all.sh
