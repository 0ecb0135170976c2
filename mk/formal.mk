# aligner proof

FORMAL_BUILD := $(abspath $(BUILD))/formal
FORMAL_SOLVERS := yices z3
SBY ?= sby

.PHONY: formal

formal:
	@for tool in $(SBY) yosys yosys-smtbmc yices-smt2 z3; do \
	  command -v $$tool >/dev/null || { echo "formal: $$tool not found" >&2; exit 1; }; \
	done
	mkdir -p $(FORMAL_BUILD)

	@# the proof must pass on both solvers
	@set -e; for solver in $(FORMAL_SOLVERS); do \
	  work=$(FORMAL_BUILD)/aligner_$$solver; \
	  status=0; ( cd formal/aligner && $(SBY) -f -d $$work aligner.sby $$solver ) > $$work.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS ' $$work/status; then \
	    grep 'summary\|DONE\|ERROR' $$work.log | tail -10 >&2; \
	    echo "formal: aligner proof on $$solver FAILED (sby exit $$status, 4 is undecided, 8 the time-out), see $$work.log" >&2; exit 1; \
	  fi; \
	  grep -o 'summary: engine.*returned.*' $$work.log | sed 's/^/    /'; \
	  echo "formal: aligner proof on $$solver passed, k-induction depth $$(sed -n 's/^depth //p' $$work/config.sby) in $$(cut -d' ' -f3 $$work/status) s"; \
	done

	@# every planted mistake must fail the property with a counterexample from reset
	@set -e; for edit in formal/aligner/planted/*.sed; do \
	  variant=$$(basename $$edit .sed); \
	  work=$(FORMAL_BUILD)/planted_$$variant; \
	  expect=$$(sed -n 's/^# expect: //p' $$edit); \
	  [ -n "$$expect" ] || { echo "formal: $$edit has no expect line" >&2; exit 1; }; \
	  sed -f $$edit rtl/sample_aligner.v > $$work.v; \
	  edits=$$(grep -c '^s' $$edit); \
	  changed=$$(diff rtl/sample_aligner.v $$work.v | grep -c '^>' || true); \
	  [ "$$changed" -ge "$$edits" ] || { echo "formal: $$variant changed $$changed of $$edits lines, the aligner moved" >&2; exit 1; }; \
	  status=0; ( cd formal/aligner && ALIGNER_PLANTED=$$work.v $(SBY) -f -d $$work aligner.sby planted ) > $$work.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q "failed assertion aligner_formal.$$expect " $$work.log || [ ! -s $$work/engine_0/trace.vcd ]; then \
	    echo "formal: planted $$variant NOT caught as expected (sby exit $$status), see $$work.log" >&2; exit 1; \
	  fi; \
	  echo "formal: planted $$variant caught, $$(grep -o 'failed assertion.*' $$work.log | head -1), $$(cut -d' ' -f3 $$work/status) s"; \
	done
