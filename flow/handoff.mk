# Hand-off views of both levels

# The routed levels are read from HANDOFF_SOURCE, which holds cr_slice,
# cr_top and tech as build/ does. They are read as they stand: the hand-off
# never starts a flow stage.
HANDOFF_SOURCE ?= build
HANDOFF_TECH   ?= $(HANDOFF_SOURCE)/tech
HANDOFF_OUT    ?= build/handoff
HANDOFF_FLAT   ?= build/flat_timing
HANDOFF_CPUS   ?= 10
HANDOFF_RUN    ?=
HANDOFF_LOGS   := $(HANDOFF_OUT)/logs
HANDOFF_HASH   := $(HANDOFF_OUT)/.hash
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) $(OPENROAD)
HANDOFF_STA    := taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -threads 1 -exit
HANDOFF_KLAYOUT := taskset -c $(HANDOFF_CPUS) klayout -zz
HANDOFF_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: handoff handoff-check test-handoff-check

# Run a step of a level, with its log under the hand-off folder
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_OUT)/$(1)/work
	@echo "== handoff $(1) $(2)"
	@$(3) > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1)_$(2).log; \
	    echo "== handoff $(1) $(2) failed, see $(HANDOFF_LOGS)/$(1)_$(2).log"; exit 1; }
endef

# Settings of a level's sessions
handoff_env = LEVEL=$(1) LEVEL_DIR=$(HANDOFF_SOURCE)/$(1) TECH_DIR=$(HANDOFF_TECH) HANDOFF_DIR=$(HANDOFF_OUT)/$(1)
handoff_inputs = flow/common.tcl flow/$(1)/settings.tcl $(HANDOFF_TECH)/asap7.tcl $(HANDOFF_TECH)/margins_$(1).tcl \
    $(wildcard constraints/$(1)*.sdc) \
    $(if $(filter cr_top,$(1)),$(HANDOFF_SOURCE)/cr_slice/abstract/cr_slice.lef \
        $(foreach corner,SS TT FF,$(HANDOFF_SOURCE)/cr_slice/abstract/cr_slice_$(corner).lib))
handoff_copy_keepout = $(if $(filter cr_top,$(1)),$(HANDOFF_OUT)/cr_slice/cr_slice_keepouts.tsv)

define handoff_level
# Stamp of the routed files, hashed once for every step of the level
$(HANDOFF_HASH)/$(1)_routed: FORCE
	@$$(STAMP) $$@ $(foreach file,odb spef gds,$(HANDOFF_SOURCE)/$(1)/6_final.$(file))

# Timing view at each corner. The SS session also writes the LEF with every
# layer blocked, the keep-outs and the netlists.
$(foreach corner,SS TT FF,
$(HANDOFF_HASH)/$(1)_$(corner): $(HANDOFF_HASH)/$(1)_routed $(if $(filter SS,$(corner)),$(call handoff_copy_keepout,$(1))) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/handoff.tcl $(call handoff_inputs,$(1))
$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib: $(HANDOFF_HASH)/$(1)_$(corner)
	$$(call handoff_run,$(1),$(corner),CORNER=$(corner) \
	    $(if $(filter SS,$(corner)),$(addprefix COPY_KEEPOUT=,$(call handoff_copy_keepout,$(1)))) \
	    $(call handoff_env,$(1)) $(HANDOFF_OPENROAD) flow/handoff.tcl)
$(HANDOFF_OUT)/$(1)/$(1)_$(corner)_clocks.tsv $(if $(filter cr_top,$(1)),$(HANDOFF_OUT)/$(1)/$(1)_$(corner)_ports.tsv): \
        $(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib
	@test -s $$@
)
$(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_OUT)/$(1)/$(1)_physical.v $(HANDOFF_OUT)/$(1)/$(1)_keepouts.tsv \
        $(HANDOFF_OUT)/$(1)/work/$(1)_blocked.lef: $(HANDOFF_OUT)/$(1)/$(1)_SS.lib
	@test -s $$@

# LEF with the keep-outs open
$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_OUT)/$(1)/work/$(1)_blocked.lef $(HANDOFF_OUT)/$(1)/$(1)_keepouts.tsv \
        scripts/handoff_lef.py
	$$(call handoff_run,$(1),lef,python3 scripts/handoff_lef.py $$(wordlist 1,2,$$^) $(HANDOFF_TECH_LEF) $$@)

# Constraints of each mode, written out and read back
$(foreach mode,func shift,
$(HANDOFF_HASH)/$(1)_$(mode): $(HANDOFF_HASH)/$(1)_routed $(HANDOFF_OUT)/$(1)/$(1).v FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/handoff_sdc.tcl scripts/handoff_sdc_check.tcl \
	    $(call handoff_inputs,$(1))
$(HANDOFF_OUT)/$(1)/$(1)_$(mode).sdc: $(HANDOFF_HASH)/$(1)_$(mode)
	$$(call handoff_run,$(1),$(mode),MODE=$(mode) $(call handoff_env,$(1)) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	$$(call handoff_run,$(1),$(mode)_read_back,MODE=$(mode) $(call handoff_env,$(1)) \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl)
	@grep -h "^handoff_sdc_check:.*PASS" $(HANDOFF_LOGS)/$(1)_$(mode)_read_back.log
)

# Final extraction and GDS, copied as they are. The GDS is checked for its
# top cell, and at the top for the copies, against the netlist and the
# copy's own GDS.
$(HANDOFF_OUT)/$(1)/$(1).spef: $(HANDOFF_HASH)/$(1)_routed
	@mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE)/$(1)/6_final.spef $$@
$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_HASH)/$(1)_routed scripts/handoff_gds.py \
        $(if $(filter cr_top,$(1)),$(HANDOFF_OUT)/cr_top/cr_top.v $(HANDOFF_OUT)/cr_slice/cr_slice.gds)
	@mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE)/$(1)/6_final.gds $$@.part
	$$(call handoff_run,$(1),gds,$(HANDOFF_KLAYOUT) -rd gds=$$@.part -rd top=$(1) -rd empty="$(GDS_EMPTY)" \
	    $(if $(filter cr_top,$(1)),-rd copy=cr_slice -rd copy_gds=$(HANDOFF_OUT)/cr_slice/cr_slice.gds \
	        -rd netlist=$(HANDOFF_OUT)/cr_top/cr_top.v,-rd copy= -rd copy_gds= -rd netlist=) -r scripts/handoff_gds.py)
	@grep -h "^handoff_gds: .* placed\|^handoff_gds: PASS" $(HANDOFF_LOGS)/$(1)_gds.log
	mv $$@.part $$@
endef
$(foreach level,cr_slice cr_top,$(eval $(call handoff_level,$(level))))

# Every view of both levels, and the manifest, written on every run so that
# it names the commit of the run
HANDOFF_VIEWS := $(foreach level,cr_slice cr_top,$(addprefix $(HANDOFF_OUT)/$(level)/$(level), \
    .gds .lef _keepouts.tsv .v _physical.v .spef _func.sdc _shift.sdc \
    $(foreach corner,SS TT FF,_$(corner).lib _$(corner)_clocks.tsv $(if $(filter cr_top,$(level)),_$(corner)_ports.tsv))))
handoff: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run of the routed levels, as in make handoff HANDOFF_RUN=r13"; exit 1; }
	python3 scripts/handoff_manifest.py --source $(HANDOFF_SOURCE) --out $(HANDOFF_OUT) --run $(HANDOFF_RUN) cr_slice cr_top
	@echo "handoff: views of both levels in $(HANDOFF_OUT), listed in $(HANDOFF_OUT)/manifest.tsv"

# Read the views back as the chip would, and compare with flat timing
handoff-check:
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_FLAT=$(HANDOFF_FLAT) HANDOFF_TECH=$(HANDOFF_TECH) \
	    HANDOFF_CPUS=$(HANDOFF_CPUS) bash scripts/handoff_check.sh

# The check must fail on a hand-off with a view missing
test-handoff-check:
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_FLAT=$(HANDOFF_FLAT) HANDOFF_TECH=$(HANDOFF_TECH) \
	    HANDOFF_CPUS=$(HANDOFF_CPUS) bash tests/cases/handoff_missing_view.sh
