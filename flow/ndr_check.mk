# Spacing of the nets with a non-default rule

NDR_DIR := build/ndr_check/$(LEVEL)
NDR_CHECK := openroad -python -no_init -no_splash -exit scripts/ndr_spacing.py

# Rules judged by level: the top's own, not the tree builder's
NDR_RULES_cr_top := clock_wide
export NDR_RULES := $(NDR_RULES_$(LEVEL))

.PHONY: check-ndr-spacing test-ndr-spacing test-track-spacing

# Check the routed level as it stands. Like the hand-off, the check starts
# no flow stage, so a missing database fails the check.
check-ndr-spacing:
	$(call run,ndr_spacing,NDR_ODB=$(LEVEL_DIR)/6_final.odb NDR_REPORT=$(NDR_DIR)/ndr_spacing.rpt $(NDR_CHECK))
	@tail -n 1 $(NDR_DIR)/ndr_spacing.rpt

# The check must fail on routed nets given a wide rule after routing, with
# violations and not for another reason
test-ndr-spacing:
	$(call run,ndr_spacing_bad,$(OPENROAD) tests/cases/ndr_spacing_bad.tcl)
	@grep "^ndr_spacing_bad: wrote" $(LOGS)/ndr_spacing_bad.log
	@if NDR_ODB=$(NDR_DIR)/bad.odb NDR_REPORT=$(NDR_DIR)/bad.rpt \
	    NDR_RULES="$(if $(NDR_RULES),$(NDR_RULES) ndr_spacing_bad)" $(NDR_CHECK) \
	    > $(LOGS)/ndr_spacing_check_bad.log 2>&1; then \
	    echo "test-ndr-spacing: the check passed a bad database"; exit 1; fi
	@tail -n 1 $(NDR_DIR)/bad.rpt
	@grep -q "^ndr_spacing: FAIL, [1-9][0-9]* violating pairs" $(NDR_DIR)/bad.rpt || { \
	    echo "test-ndr-spacing: the check failed without violations, see $(LOGS)/ndr_spacing_check_bad.log"; \
	    exit 1; }
	@grep "^ndr_spacing_bad on M[0-9]*, spacing .* um, [1-9][0-9]* violating pair" $(NDR_DIR)/bad.rpt || { \
	    echo "test-ndr-spacing: $(NDR_DIR)/bad.rpt lists no violation of rule ndr_spacing_bad"; exit 1; }
	@echo "test-ndr-spacing: 1 passed, 0 failed"

# The wider pitch check must fail on a layer routed at its own pitch: the
# copy's M4, held to three times its spacing
TRACK_BAD := build/ndr_check/cr_slice/track_bad.log
test-track-spacing:
	@mkdir -p $(dir $(TRACK_BAD))
	@if LEVEL=cr_slice LEVEL_DIR=build/cr_slice TRACK_SPACING="M4 0.072" \
	    openroad -python -no_init -no_splash -exit scripts/track_spacing.py > $(TRACK_BAD) 2>&1; then \
	    echo "test-track-spacing: the check passed M4 at its own pitch"; exit 1; fi
	@tail -n 1 $(TRACK_BAD)
	@grep -q "^track_spacing: FAIL, [1-9][0-9]* pairs of nets on M4 closer than 0.072 um" $(TRACK_BAD) || { \
	    echo "test-track-spacing: the check failed for another reason, see $(TRACK_BAD)"; exit 1; }
	@echo "test-track-spacing: 1 passed, 0 failed"
