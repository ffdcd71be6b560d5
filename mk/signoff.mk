# Both levels from the sources to GDS, ECOs included, the hand-off views, the
# sign-off runs and the project's own checks (scripts/signoff_all.sh).

SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff: final-part final-top handoff
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff_all.sh
