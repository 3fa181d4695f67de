# ======================================================================
# formal.mk  SBY proofs of unreachable mutant states
# ======================================================================

FORMAL_BUILD ?= $(abspath $(or $(BUILD),build)/formal)

.PHONY: formal formal-bad

# sby reads its [files] from the working folder. It exits 0 only on PASS,
# so a counterexample, a time-out or an error fails the target.
formal:
	cd formal && sby -f -d $(FORMAL_BUILD)/sent_list sent_list.sby
	cd formal && sby -f -d $(FORMAL_BUILD)/header_spare header_spare.sby

# Each bad input must end in a counterexample (exit code 2), not in an
# error or a time-out
formal-bad:
	cd tests/cases/formal_sent_bad && sby -f -d $(FORMAL_BUILD)/sent_list_bad sent_list_bad.sby; test $$? -eq 2
	cd tests/cases/formal_header_bad && sby -f -d $(FORMAL_BUILD)/header_spare_bad header_spare_bad.sby; test $$? -eq 2
