# protocol models, run outside ci

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_MODELS := bridge ring
MURPHI_LIMIT := 300
RUMUR ?= rumur
RUMUR_FLAGS := --deadlock-detection stuck
MURPHI_CC := gcc -O2 -mcx16

model:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)" >&2; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found" >&2; exit 1; }
	mkdir -p $(MURPHI_BUILD)

	@# every model must finish clean within the limit
	@set -e; for name in $(MURPHI_MODELS); do \
	  $(RUMUR) $(RUMUR_FLAGS) --threads 2 --output $(MURPHI_BUILD)/$$name.c formal/murphi/$$name.m; \
	  $(MURPHI_CC) -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread; \
	  status=0; timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status, 124 is the $(MURPHI_LIMIT) s limit), see $(MURPHI_BUILD)/$$name.log" >&2; exit 1; \
	  fi; \
	  echo "model: $$name passed, $$(grep 'states,' $(MURPHI_BUILD)/$$name.log | tr -s ' \t' ' ')"; \
	done

	@# every planted bug must be caught with its own message
	@set -e; for edit in formal/murphi/planted/*.sed; do \
	  variant=$$(basename $$edit .sed); name=$${variant%%_*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$edit); \
	  [ -n "$$expect" ] || { echo "model: $$edit has no expect line" >&2; exit 1; }; \
	  sed -f $$edit formal/murphi/$$name.m > $(MURPHI_BUILD)/$$variant.m; \
	  edits=$$(grep -c '^s' $$edit); \
	  changed=$$(diff formal/murphi/$$name.m $(MURPHI_BUILD)/$$variant.m | grep -c '^>' || true); \
	  [ "$$changed" -ge "$$edits" ] || { echo "model: $$variant changed $$changed of $$edits lines, the model moved" >&2; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $(MURPHI_BUILD)/$$variant.c $(MURPHI_BUILD)/$$variant.m; \
	  $(MURPHI_CC) -o $(MURPHI_BUILD)/$$variant $(MURPHI_BUILD)/$$variant.c -lpthread; \
	  status=0; timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$variant > $(MURPHI_BUILD)/$$variant.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$expect" $(MURPHI_BUILD)/$$variant.log; then \
	    echo "model: planted $$variant NOT caught as expected (exit $$status), see $(MURPHI_BUILD)/$$variant.log" >&2; exit 1; \
	  fi; \
	  echo "model: planted $$variant caught: $$expect"; \
	done
