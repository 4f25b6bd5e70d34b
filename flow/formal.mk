# Formal checks of the RTL

FORMAL := $(abspath build/formal)

.PHONY: check-formal check-formal-fault

# The ingress with survivor 102 of the mutant check against the RTL
check-formal:
	bash tests/formal/run_miter.sh survivor $(FORMAL)/survivor

# The same miter with a mutant that changes the outputs, which must fail
check-formal-fault:
	bash tests/formal/run_miter.sh fault $(FORMAL)/fault
