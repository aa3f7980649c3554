# Carrier-recovery block

LEVEL   ?= cr_slice
RTL_DIR ?= rtl

export FLOW_HOME ?= /opt/orfs/flow
export LEVEL
export TECH_DIR   := build/tech
export LEVEL_DIR  := build/$(LEVEL)
export RTL_FILES  := $(sort $(wildcard $(RTL_DIR)/*.sv))
export BLACKBOXES := $(if $(filter cr_top,$(LEVEL)),cr_slice)
export CLOCK_PS   := 1000
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := yosys
STAMP    := python3 flow/stamp.py
HASH     := $(LEVEL_DIR)/.hash
LOGS     := $(LEVEL_DIR)/logs
PLATFORM := $(FLOW_HOME)/platforms/asap7

.DELETE_ON_ERROR:
.PHONY: all ci test signoff tech synth floorplan place report abstract ci-place check-floorplan \
        test-check-floorplan metrics clean FORCE
all: place

# Run a tool with its log under build/LEVEL/logs, showing the tail if it fails
define run
	@mkdir -p $(LOGS)
	@echo "== $(LEVEL) $(1)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; \
	    echo "== $(LEVEL) $(1) failed, see $(LOGS)/$(1).log"; exit 1; }
endef

# A stage: name, output, command, input files, settings. The output depends
# on a stamp that flow/stamp.py rewrites only when the inputs' contents or
# the settings change, so a rewritten but equal file redoes nothing.
define stage
$(LEVEL_DIR)/$(2): $(HASH)/$(1)
	$$(call run,$(1),$(3))
$(HASH)/$(1): $(4) FORCE
	@STAMP_OUTPUT=$(LEVEL_DIR)/$(2) $$(STAMP) $$@ $(4) $(5)
endef

# Technology set-up
TECH_FILES := $(TECH_DIR)/asap7.tcl $(foreach level,cr_slice cr_top,$(TECH_DIR)/rc_$(level).tcl \
              $(TECH_DIR)/margins_$(level).tcl $(TECH_DIR)/stage_margins_$(level).tcl)
TECH := $(TECH_DIR)/asap7.tcl $(TECH_DIR)/rc_$(LEVEL).tcl $(TECH_DIR)/margins_$(LEVEL).tcl
TECH_INPUTS := flow/tech/build_tech.py $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl \
               $(PLATFORM)/rcx_patterns.rules
$(TECH_FILES) &: $(TECH_DIR)/.hash
	python3 flow/tech/build_tech.py --out $(TECH_DIR)
$(TECH_DIR)/.hash: $(TECH_INPUTS) FORCE
	@$(STAMP) $@ $(TECH_INPUTS)

# Views of the hardened blocks inside this level. Each is rebuilt first by
# its own level's make, which redoes only what changed in that level.
BLOCK_VIEWS := $(foreach block,$(BLACKBOXES),build/$(block)/abstract/$(block).lef \
    $(foreach corner,SS TT FF,build/$(block)/abstract/$(block)_$(corner).lib \
    build/$(block)/abstract/$(block)_$(corner).latency))
ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) &: FORCE
	@for block in $(BLACKBOXES); do $(MAKE) --no-print-directory abstract LEVEL=$$block || exit 1; done
endif

# Inputs of every OpenROAD stage
COMMON := flow/common.tcl flow/$(LEVEL)/settings.tcl $(TECH) \
          $(wildcard constraints/$(LEVEL)*.sdc) $(BLOCK_VIEWS)

# Stages
$(eval $(call stage,1_synth,1_synth.v,$(YOSYS) -c flow/synth.tcl,\
    $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(TECH_DIR)/asap7.tcl,\
    LEVEL=$(LEVEL) BLACKBOXES=$(BLACKBOXES) CLOCK_PS=$(CLOCK_PS)))
$(eval $(call stage,2_1_floorplan,2_1_floorplan.odb,$(OPENROAD) flow/$(LEVEL)/floorplan.tcl,\
    $(LEVEL_DIR)/1_synth.v flow/$(LEVEL)/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(COMMON)))
$(eval $(call stage,2_2_pdn,2_floorplan.odb,$(OPENROAD) flow/$(LEVEL)/pdn.tcl,\
    $(LEVEL_DIR)/2_1_floorplan.odb flow/$(LEVEL)/pdn.tcl $(COMMON)))
$(eval $(call stage,3_1_gplace,3_1_gplace.odb,$(OPENROAD) flow/place_global.tcl,\
    $(LEVEL_DIR)/2_floorplan.odb flow/place_global.tcl $(COMMON)))
$(eval $(call stage,3_2_stitch,3_2_stitch.odb,$(OPENROAD) flow/scan_stitch.tcl,\
    $(LEVEL_DIR)/3_1_gplace.odb flow/scan_stitch.tcl flow/clock_port.tcl $(COMMON)))
$(eval $(call stage,3_3_repair,3_3_repair.odb,$(OPENROAD) flow/place_repair.tcl,\
    $(LEVEL_DIR)/3_2_stitch.odb flow/place_repair.tcl flow/clock_port.tcl $(COMMON)))
$(eval $(call stage,3_4_detail,3_place.odb,$(OPENROAD) flow/place_detail.tcl,\
    $(LEVEL_DIR)/3_3_repair.odb flow/place_detail.tcl $(COMMON)))
$(eval $(call stage,3_5_report,reports/3_place_timing.rpt,$(OPENROAD) flow/report_place.tcl,\
    $(LEVEL_DIR)/3_place.odb flow/report_place.tcl $(COMMON)))

tech: $(TECH)
synth: $(LEVEL_DIR)/1_synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
place: $(LEVEL_DIR)/3_place.odb report
report: $(LEVEL_DIR)/reports/3_place_timing.rpt
	@grep -h "^tns\|^wns" $<
	@head -n 6 $(LEVEL_DIR)/reports/3_place_paths.tsv

# Abstract of the routed block for the level above: LEF, and Liberty at each
# corner from a session of its own
ABSTRACT := $(LEVEL_DIR)/abstract
ABSTRACT_INPUTS := $(LEVEL_DIR)/6_final.odb flow/abstract.tcl $(COMMON)
$(eval $(call stage,4_abstract_SS,abstract/$(LEVEL)_SS.lib,CORNER=SS $(OPENROAD) flow/abstract.tcl,$(ABSTRACT_INPUTS)))
$(eval $(call stage,4_abstract_TT,abstract/$(LEVEL)_TT.lib,CORNER=TT $(OPENROAD) flow/abstract.tcl,$(ABSTRACT_INPUTS)))
$(eval $(call stage,4_abstract_FF,abstract/$(LEVEL)_FF.lib,CORNER=FF $(OPENROAD) flow/abstract.tcl,$(ABSTRACT_INPUTS)))
abstract: $(ABSTRACT)/$(LEVEL)_SS.lib $(ABSTRACT)/$(LEVEL)_TT.lib $(ABSTRACT)/$(LEVEL)_FF.lib

# Gate after global placement
ci-place: $(LEVEL_DIR)/3_1_gplace.odb
	$(call run,ci_place,$(OPENROAD) flow/check_place.tcl)
	@grep "^check:" $(LOGS)/ci_place.log

# Floorplan and scan targets on the placed block
check-floorplan: $(LEVEL_DIR)/3_place.odb
	$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@grep "^check_floorplan:" $(LOGS)/check_floorplan.log

# The check must reject a bad copy of the placed level, with each of the
# level's expected failures among its lines. The copy's case moves a pin and
# turns an SRAM, the top's swaps two copies, mirrors one and moves a pin.
BAD_DEF := $(LEVEL_DIR)/tests/bad_floorplan.def
BAD_CASE_cr_slice := tests/cases/floorplan_bad.tcl
BAD_FAILS_cr_slice := "FAIL pin_sides.*in_data\[0\] on east" "FAIL macros.*in R0, wants MY"
BAD_CASE_cr_top := tests/cases/floorplan_bad_top.tcl
BAD_FAILS_cr_top := "FAIL copies.*u_slice3 not east of u_slice2" "FAIL copies.*u_slice5 in MY, wants R0" \
    "FAIL pin_sides.*eq_data\[0\] on west"
test-check-floorplan: $(LEVEL_DIR)/3_place.odb
	$(call run,floorplan_bad,$(OPENROAD) $(BAD_CASE_$(LEVEL)))
	@if CHECK_DEF=$(BAD_DEF) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "test-check-floorplan: the check passed a bad floorplan"; exit 1; fi
	@grep "FAIL" $(LOGS)/check_floorplan_bad.log
	@for pattern in $(BAD_FAILS_$(LEVEL)); do \
	    grep -q "$$pattern" $(LOGS)/check_floorplan_bad.log || { \
	        echo "test-check-floorplan: no line matches '$$pattern'"; exit 1; }; done
	@echo "test-check-floorplan: 1 passed, 0 failed"

# Both levels from their sources to GDS, then the sign-off command on each
# and the project's own checks, with a count of passed and failed steps
signoff:
	$(MAKE) cts gds abstract LEVEL=cr_slice
	$(MAKE) cts gds LEVEL=cr_top
	bash scripts/signoff.sh

# Every check that CI runs, with a count of passed and failed steps
test:
	bash scripts/ci.sh

# Continuous integration: the copy's placement gates
ci:
	$(MAKE) ci-place check-floorplan test-check-floorplan LEVEL=cr_slice

metrics:
	@for file in $(LEVEL_DIR)/reports/*.metrics; do echo "== $$file"; cat $$file; done

clean:
	rm -rf $(LEVEL_DIR)

include flow/route.mk
include flow/handoff.mk
include flow/ndr_check.mk

FORCE:
