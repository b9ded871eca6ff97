# CONTINUOUS INTEGRATION
# The steps and their keys are in mk/ci_steps.txt; a failing step whose key is
# listed in signoff/pending counts as open.
.PHONY: ci

ci:
	bash mk/ci_steps.sh
