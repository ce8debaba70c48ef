# ------------------------------------------------------------------
# docs.mk   markup check of the documents
# ------------------------------------------------------------------

.PHONY: docs-check docs-check-selftest

DOCUMENTS  := README.rst $(wildcard doc/*.rst) $(wildcard runs/*.rst) tools/README.rst
DOCS_CASES := $(wildcard tests/cases/docs_*)

docs-check:
	@$(PYTHON) scripts/check_docs.py $(DOCUMENTS)

# Each case holds a spoilt document that must fail with the case's
# complaint. A missing document must fail as not run.
docs-check-selftest:
	@[ -n "$(DOCS_CASES)" ] || { echo "docs-check-selftest: FAIL, not run: no case"; exit 1; }
	@log=$$(mktemp); trap 'rm -f $$log' EXIT; \
	for case in $(DOCS_CASES); do \
	    echo "docs-check-selftest: $$case"; \
	    set +e; $(PYTHON) scripts/check_docs.py $$case/*.rst > $$log; status=$$?; set -e; \
	    cat $$log; \
	    $(call expect_failure,$$log,$$case); \
	done; \
	set +e; $(PYTHON) scripts/check_docs.py tests/cases/no_such_document.rst > $$log; status=$$?; set -e; \
	cat $$log; \
	if [ $$status -ne 2 ] || ! grep -q '^check_docs: FAIL, not run' $$log; then \
	    echo "selftest: a missing document gave status $$status"; exit 1; fi; \
	echo "docs-check-selftest: PASS, a broken table and a missing document fail"
