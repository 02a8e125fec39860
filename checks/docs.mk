# DOCUMENTS
# Every reStructuredText document must parse without a warning.
DOCS_FILES ?= $(wildcard doc/*.rst runs/*.rst tools/*.rst)
DOCS_LOG ?= $(CHECKS_DIR)/docs.log

check-docs:
	@$(run_check) docs $(DOCS_LOG) "python3 checks/docs_parse.py $(DOCS_FILES)"

check-docs-bad:
	$(call expect_failure,check-docs,DOCS_FILES=tests/cases/docs_malformed_table.rst DOCS_LOG=$(CHECKS_DIR)/bad/docs.log)

.PHONY: check-docs check-docs-bad
