# Lakebed-DET tests

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG = signoff/lakebed_det.toml
RTL_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: ci function model-test cases-check xcheck xcheck-negative formal

# Run everything that CI runs, in order of cost
ci: model-test cases-check xcheck xcheck-negative function ci-flow early

# Check the bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Run the reference model's self-checks
model-test:
	cd model && $(PYTHON) -m unittest test_model.py

# Regenerate the cases into the build folder and compare them with the committed ones
cases-check:
	$(PYTHON) model/generate_cases.py --taps $(TAPS) --out build/cases
	for file in tests/cases/*.hex; do \
	  cmp $$file build/cases/$$(basename $$file) || { echo "cases-check: $$file differs from the model"; exit 1; }; \
	done
	@echo "cases-check: PASS, every committed case equals the model's output"

# Simulate four-state from an unknown start, with and without reset
build/xcheck/xcheck.vvp: tests/xcheck/xcheck_tb.sv $(RTL_SOURCES) $(wildcard tb/models/*.v)
	mkdir -p build/xcheck
	iverilog -g2012 -o $@ -s xcheck_tb tests/xcheck/xcheck_tb.sv $(RTL_SOURCES) tb/models/*.v 2>&1 | \
	  { grep -v "sorry: constant selects" || true; }

xcheck: build/xcheck/xcheck.vvp
	vvp -n $< | tee build/xcheck/xcheck.log
	grep -q "^xcheck: PASS" build/xcheck/xcheck.log

# The check must fail when no reset is ever applied
xcheck-negative: build/xcheck/xcheck.vvp
	vvp -n $< +skip_reset | tee build/xcheck/xcheck_negative.log
	@if grep -q "^xcheck: FAIL" build/xcheck/xcheck_negative.log; then \
	  echo "xcheck-negative: PASS, unknown outputs are reported without a reset"; \
	else \
	  echo "xcheck-negative: FAIL, the check passed a design that was never reset"; exit 1; \
	fi

# Prove mutants that no test can catch equivalent to their units (outside CI, about ten minutes)
# The sequence runs prove invariants of the channel control that the traceback proofs of
# mutants 108 and 109 assume. The negative runs give each harness a change that breaks it.
formal:
	tests/formal/prove.sh tests/formal/mutants/draw1_mutant5.patch pass free
	tests/formal/prove.sh tests/formal/mutants/draw3_mutant99.patch pass
	tests/formal/prove.sh tests/formal/mutants/draw4_mutant95.patch pass
	LEMMAS=31 tests/formal/prove.sh tests/formal/mutants/draw6_mutant31.patch pass
	LEMMAS=92 tests/formal/prove.sh tests/formal/mutants/draw1_mutant92.patch pass
	tests/formal/prove_sequence.sh 0 pass
	tests/formal/prove_sequence.sh 108 pass
	tests/formal/prove_sequence.sh 109 pass
	LEMMAS=108 tests/formal/prove.sh tests/formal/mutants/draw1_mutant108.patch pass
	LEMMAS=109 tests/formal/prove.sh tests/formal/mutants/draw1_mutant109.patch pass
	tests/formal/prove.sh tests/formal/mutants/negative_input.patch fail free
	tests/formal/prove.sh tests/formal/mutants/negative_input.patch fail
	LEMMAS=31 tests/formal/prove.sh tests/formal/mutants/negative_input.patch fail
	tests/formal/prove.sh tests/formal/mutants/negative_traceback.patch fail
	LEMMAS=92 tests/formal/prove.sh tests/formal/mutants/negative_traceback.patch fail
	tests/formal/prove_sequence.sh 0 fail tests/formal/mutants/negative_gap.patch
	tests/formal/prove_sequence.sh 108 fail tests/formal/mutants/negative_flush_write.patch
	tests/formal/prove_sequence.sh 109 fail tests/formal/mutants/negative_training.patch
	LEMMAS=108 tests/formal/prove.sh tests/formal/mutants/negative_traceback.patch fail
	LEMMAS=109 tests/formal/prove.sh tests/formal/mutants/negative_traceback.patch fail
	LEMMAS=108 tests/formal/prove.sh tests/formal/mutants/negative_flush_output.patch fail
	LEMMAS=109 tests/formal/prove.sh tests/formal/mutants/negative_flush_output.patch fail
