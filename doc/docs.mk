# Documents

DOCS_BUILD := build/doc
DOCS_PYTHON ?= python3
DOCS_SOURCES := README.rst $(wildcard doc/*.rst)
DOCS_HTML := $(patsubst %.rst,$(DOCS_BUILD)/%.html,$(DOCS_SOURCES))

# Copy the pictures as committed, beside the pages as in the checkout, so that the image paths hold
# The pictures are not prerequisites, because their own rules would redraw them from the layout.
.PHONY: docs
docs: $(DOCS_HTML)
	@mkdir -p $(DOCS_BUILD)/doc/images
	cp doc/images/*.png $(DOCS_BUILD)/doc/images/
	@echo "docs: $(words $(DOCS_HTML)) documents in $(DOCS_BUILD), no warnings"

# Build each page, and keep it only when no message of warning level or above came
# The temporary name keeps a page that warned from passing the next make as up to date.
$(DOCS_BUILD)/%.html: %.rst
	@mkdir -p $(@D)
	@echo "docs: $<"
	$(DOCS_PYTHON) -m docutils --writer=html5 --report=warning --exit-status=warning $< $@.new
	mv $@.new $@
