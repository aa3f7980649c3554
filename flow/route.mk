# Clock tree and routing

# Thread counts. The flow repeats exactly at a fixed thread count, so each
# level's stages default to the counts of its signed-off run: the copy of
# r15 on 8 threads, and the top from r29 on 10. STAGE_THREADS on the command line sets every
# stage to one count, and STAGE_CPUS the cores that the stages are pinned
# to; by default as many cores as threads, counted down from core 14.
ifeq ($(LEVEL),cr_top)
EARLY_THREADS := 10
LATE_THREADS := 10
else
EARLY_THREADS := 8
LATE_THREADS := 8
endif
ifdef STAGE_THREADS
EARLY_THREADS := $(STAGE_THREADS)
LATE_THREADS := $(STAGE_THREADS)
endif
stage_cpus = $(if $(STAGE_CPUS),$(STAGE_CPUS),$(shell echo $$((15 - $(1))))-14)
EARLY := STAGE_THREADS=$(EARLY_THREADS) taskset -c $(call stage_cpus,$(EARLY_THREADS)) $(OPENROAD)
LATE_CPUS := taskset -c $(call stage_cpus,$(LATE_THREADS)) $(OPENROAD)
PINNED := STAGE_THREADS=$(LATE_THREADS) $(LATE_CPUS)

.PHONY: cts grt route final eco gds picture

# Stages
$(eval $(call stage,4_1_cts,4_1_cts.odb,$(EARLY) flow/cts.tcl,\
    $(LEVEL_DIR)/3_place.odb flow/cts.tcl flow/clock_slew.tcl flow/corners.tcl $(if $(BLACKBOXES),flow/clock_trunk.tcl) $(COMMON)))
$(eval $(call stage,4_2_repair,4_cts.odb,$(EARLY) flow/cts_repair.tcl,\
    $(LEVEL_DIR)/4_1_cts.odb flow/cts_repair.tcl flow/corners.tcl $(COMMON)))
$(eval $(call stage,4_3_report,reports/4_cts_timing.rpt,$(EARLY) flow/report_cts.tcl,\
    $(LEVEL_DIR)/4_cts.odb flow/report_cts.tcl flow/corners.tcl $(COMMON)))
$(eval $(call stage,5_1_grt,5_1_grt.odb,$(EARLY) flow/route_global.tcl,\
    $(LEVEL_DIR)/4_cts.odb flow/route_global.tcl flow/corners.tcl flow/heatmap_png.py $(COMMON)))
$(eval $(call stage,5_2_route,5_2_route.odb,$(PINNED) flow/route_detail.tcl,\
    $(LEVEL_DIR)/5_1_grt.odb flow/route_detail.tcl flow/corners.tcl $(COMMON)))

# Timing ECO between routing and fill on the levels listed: extraction,
# repair on the extracted wires, then routing of the changed nets only, in
# three rounds. Each later round repairs on the round before's own
# extraction what that round's routed wires broke; with nothing to repair it
# routes nothing. In r33 the second round's routed wires left two slew
# violations (372 and 352 ps at SS against 320 ps). Fill starts from the last
# round's checkpoint there, and from the routed one elsewhere.
ECO_LEVELS ?= cr_top
ECO_ROUNDS := 5_3_eco 5_4_eco 5_5_eco
ROUTED := $(if $(filter $(LEVEL),$(ECO_LEVELS)),$(lastword $(ECO_ROUNDS)),5_2_route)
ECO_INPUTS := flow/eco.tcl flow/corners.tcl $(PLATFORM)/rcx_patterns.rules $(COMMON)
$(eval $(call stage,5_3_eco_extract,5_2_route.spef,ECO_STEP=extract $(PINNED) flow/eco.tcl,\
    $(LEVEL_DIR)/5_2_route.odb $(ECO_INPUTS)))

# A round: its name, and the checkpoint that it starts from, with that
# checkpoint's extraction
define eco_round
$(eval $(call stage,$(1)_repair,$(1)_repair.odb,ECO_STEP=repair ECO_FROM=$(2) ECO_NAME=$(1) $(PINNED) flow/eco.tcl,\
    $(LEVEL_DIR)/$(2).odb $(LEVEL_DIR)/$(2).spef $(ECO_INPUTS)))
$(eval $(call stage,$(1),$(1).odb,ECO_NAME=$(1) STAGE_THREADS=$(LATE_THREADS) flow/eco_route.sh $(LATE_CPUS),\
    $(LEVEL_DIR)/$(1)_repair.odb flow/eco_route.sh $(ECO_INPUTS)))
$(LEVEL_DIR)/$(1).spef: $(LEVEL_DIR)/$(1).odb
	@test -f $$@
endef
$(eval $(call eco_round,5_3_eco,5_2_route))
$(eval $(call eco_round,5_4_eco,5_3_eco))
$(eval $(call eco_round,5_5_eco,5_4_eco))
$(eval $(call stage,6_final,6_final.odb,ROUTED=$(ROUTED) $(PINNED) flow/route_final.tcl,\
    $(LEVEL_DIR)/$(ROUTED).odb flow/route_final.tcl flow/corners.tcl $(PLATFORM)/rcx_patterns.rules $(COMMON),\
    ROUTED=$(ROUTED)))
FINAL_STAGE := 6_final

# GDS from the final DEF, with the kit's cells merged in as instances. The
# DEF and SPEF are written with the final database.
$(LEVEL_DIR)/6_final.def $(LEVEL_DIR)/6_final.spef: $(LEVEL_DIR)/6_final.odb
	@test -f $@
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A hardened block comes in by its abstract and its own routed GDS
GDS_LEFS += $(foreach block,$(BLACKBOXES),build/$(block)/abstract/$(block).lef)
GDS_CELLS += $(foreach block,$(BLACKBOXES),build/$(block)/6_final.gds)
GDS_EMPTY := fake.*
STREAM := taskset -c $(call stage_cpus,$(LATE_THREADS)) klayout -zz -rd in_def=$(LEVEL_DIR)/$(FINAL_STAGE).def \
    -rd out_gds=$(LEVEL_DIR)/6_final.gds -rd top=$(LEVEL) -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -r flow/stream_gds.py
$(eval $(call stage,6_gds,6_final.gds,$(STREAM),\
    $(LEVEL_DIR)/$(FINAL_STAGE).def flow/stream_gds.py $(PLATFORM)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS),\
    GDS_EMPTY=$(GDS_EMPTY)))

cts: $(LEVEL_DIR)/reports/4_cts_timing.rpt
	@cat $(LEVEL_DIR)/reports/4_cts.metrics

grt: $(LEVEL_DIR)/5_1_grt.odb
	@sed -n '/GRT-0096/,/^Total/p' $(LOGS)/5_1_grt.log | tail -n 10
	@cat $(LEVEL_DIR)/reports/5_1_grt.metrics

route: $(LEVEL_DIR)/5_2_route.odb
	@grep -h "^drt:" $(LOGS)/5_2_route.log
	@cat $(LEVEL_DIR)/reports/5_2_route.metrics

final: $(LEVEL_DIR)/6_final.odb
	@grep -h "^final:" $(LOGS)/6_final.log
	@cat $(LEVEL_DIR)/reports/6_final.metrics

eco: $(LEVEL_DIR)/$(lastword $(ECO_ROUNDS)).odb
	@for round in $(ECO_ROUNDS); do grep -h "^eco:" $(LOGS)/$${round}_repair.log $(LOGS)/$$round.log; \
	    cat $(LEVEL_DIR)/reports/$$round.metrics; done

gds: $(LEVEL_DIR)/6_final.gds
	@grep -h "^stream_gds:" $(LOGS)/6_gds.log | grep -v merging

# Picture of the routed level for runs/, written by hand after a decisive
# run and kept small with an 8-bit palette
picture: $(LEVEL_DIR)/6_final.odb
	PICTURE=$(LEVEL_DIR)/6_final.png PICTURE_WIDTH=$(if $(BLACKBOXES),1000,400) $(OPENROAD) flow/picture.tcl
	klayout -zz -rd src=$(LEVEL_DIR)/6_final.png -rd dst=runs/$(LEVEL)_route.png -r flow/png_palette.py
