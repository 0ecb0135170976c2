# documents rendered, any docutils warning fails
DOCS_DIR := $(BUILD)/docs
DOCS := specification interface pin_plan design_review verification user_guide

.PHONY: docs

docs:
	mkdir -p $(DOCS_DIR)
	for name in $(DOCS); do \
	    $(PYTHON) -m docutils --halt=warning --report=warning doc/$$name.rst $(DOCS_DIR)/$$name.html || exit 1; \
	done
