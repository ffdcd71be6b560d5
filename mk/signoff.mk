# Both levels from the sources to GDS, ECOs included, then the sign-off runs,
# the hand-off views and the project's own checks (scripts/signoff_all.sh).

SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff: final-part final-top
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff_all.sh
