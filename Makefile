# Flow stages for both levels. Each stage reads the database of the stage
# before it and writes its own, so a run restarts from the stage that changed.

THREADS ?= 4
ALLOW_CONGESTION ?= 0
DROUTE_ITERATIONS ?= 64
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q
PYTHON_EXE ?= python3
export TMPDIR := /tmp

RTL_PKG := rtl/pcg_pkg.sv
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

.PHONY: all lane top synth place gds clean

all: place

lane: build/pcg_lane/5_place.odb
top: build/nufenen_pcg/5_place.odb
gds: build/pcg_lane/9_final.gds build/nufenen_pcg/9_final.gds
synth: build/pcg_lane/1_synth.v build/nufenen_pcg/1_synth.v
place: lane top

# CONTENT STAMPS
# A stage is redone when the content of its sources changes, not their
# dates, so a fresh checkout over a kept build folder redoes nothing that is
# unchanged. Each stamp holds the hashes of its sources and is rewritten only
# when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

STAMPS := build/stamps
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

$(STAMPS)/synth_pcg_lane: $(RTL_PKG) $(RTL_COMMON) $(RTL_LANE) flow/synth.tcl FORCE
	$(stamp)

$(STAMPS)/synth_nufenen_pcg: $(RTL_PKG) $(RTL_COMMON) $(RTL_TOP) $(RTL_LANE) flow/synth.tcl FORCE
	$(stamp)

$(STAMPS)/floorplan_%: flow/lib.tcl flow/floorplan_%.tcl flow/rules/manufacturing.tcl $(CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/scan_%: flow/lib.tcl flow/scan_replace.tcl FORCE
	$(stamp)

$(STAMPS)/pdn_%: flow/lib.tcl flow/pdn_%.tcl FORCE
	$(stamp)

$(STAMPS)/place_%: flow/lib.tcl flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/cts_%: flow/lib.tcl flow/cts.tcl $(CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/groute_%: flow/lib.tcl flow/groute.tcl flow/route_settings.tcl flow/clock_arrivals.tcl FORCE
	$(stamp)

$(STAMPS)/retime_nufenen_pcg: flow/lib.tcl flow/retime.tcl flow/route_settings.tcl flow/clock_arrivals.tcl FORCE
	$(stamp)

$(STAMPS)/droute_%: flow/lib.tcl flow/droute.tcl FORCE
	$(stamp)

$(STAMPS)/eco_%: flow/lib.tcl flow/eco.tcl flow/extract.tcl FORCE
	$(stamp)

$(STAMPS)/final_%: flow/lib.tcl flow/final.tcl scripts/stream_gds.py FORCE
	$(stamp)

$(STAMPS)/views: flow/lib.tcl flow/abstract.tcl flow/antenna.tcl flow/timing_model.tcl constraints/pcg_lane_func.sdc constraints/pcg_lane.sdc FORCE
	$(stamp)

# SYNTHESIS
build/%/1_synth.v: $(STAMPS)/synth_%
	mkdir -p $(@D)
	LEVEL=$* $(YOSYS) -l $(@D)/1_synth.log -c flow/synth.tcl

# PHYSICAL STAGES
build/%/2_floorplan.odb: build/%/1_synth.v $(STAMPS)/floorplan_%
	LEVEL=$* $(OPENROAD) -log $(@D)/2_floorplan.log flow/floorplan_$*.tcl

build/%/3_scan.odb: build/%/2_floorplan.odb $(STAMPS)/scan_%
	LEVEL=$* $(OPENROAD) -log $(@D)/3_scan.log flow/scan_replace.tcl

build/%/4_pdn.odb: build/%/3_scan.odb $(STAMPS)/pdn_%
	LEVEL=$* $(OPENROAD) -log $(@D)/4_pdn.log flow/pdn_$*.tcl

build/%/5_place.odb: build/%/4_pdn.odb $(STAMPS)/place_%
	LEVEL=$* $(OPENROAD) -log $(@D)/5_place.log flow/place.tcl

build/%/6_cts.odb: build/%/5_place.odb $(STAMPS)/cts_%
	LEVEL=$* $(OPENROAD) -log $(@D)/6_cts.log flow/cts.tcl

# ALLOW_CONGESTION=1 and DROUTE_ITERATIONS take a congested level on to GDS
# for a first sign-off run.
# The top's south strip clock branches are moved on a trial global route
# in a session of their own before the route stage.
build/nufenen_pcg/6_retime.odb: build/nufenen_pcg/6_cts.odb $(STAMPS)/retime_nufenen_pcg
	LEVEL=nufenen_pcg $(OPENROAD) -log $(@D)/6_retime.log flow/retime.tcl

build/nufenen_pcg/7_groute.odb: build/nufenen_pcg/6_retime.odb
build/%/7_groute.odb: build/%/6_cts.odb $(STAMPS)/groute_%
	LEVEL=$* ALLOW_CONGESTION=$(ALLOW_CONGESTION) $(OPENROAD) -log $(@D)/7_groute.log flow/groute.tcl

build/%/8_droute.odb: build/%/7_groute.odb $(STAMPS)/droute_%
	LEVEL=$* DROUTE_ITERATIONS=$(DROUTE_ITERATIONS) $(OPENROAD) -log $(@D)/8_droute.log flow/droute.tcl

# The ECO stage repairs what misses on the extracted parasitics, routes the
# patch and reports the timing it leaves, extracted again.
build/%/8_eco.odb: build/%/8_droute.odb $(STAMPS)/eco_%
	LEVEL=$* STAGE=8_droute $(OPENROAD) -log $(@D)/8_droute_extract.log flow/extract.tcl
	LEVEL=$* DROUTE_ITERATIONS=$(DROUTE_ITERATIONS) $(OPENROAD) -log $(@D)/8_eco.log flow/eco.tcl
	LEVEL=$* STAGE=8_eco $(OPENROAD) -log $(@D)/8_eco_extract.log flow/extract.tcl

build/%/9_final.odb: build/%/8_eco.odb $(STAMPS)/final_%
	LEVEL=$* $(OPENROAD) -log $(@D)/9_final.log flow/final.tcl

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach name,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lef/$(name).lef)
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach name,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT_REF)/sg13g2_sram/gds/$(name).gds)

build/pcg_lane/9_final.gds: build/pcg_lane/9_final.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def build/pcg_lane/9_final.def --top pcg_lane \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --output $@ > $(@D)/9_final_gds.log 2>&1

build/nufenen_pcg/9_final.gds: build/nufenen_pcg/9_final.odb build/pcg_lane/9_final.gds
	$(PYTHON_EXE) scripts/stream_gds.py --def build/nufenen_pcg/9_final.def --top nufenen_pcg \
	    --lef $(KIT_LEFS) build/pcg_lane/pcg_lane.lef --gds $(KIT_GDS) build/pcg_lane/9_final.gds \
	    --output $@ > $(@D)/9_final_gds.log 2>&1

# The placement check reads the scan database, so no stage database is removed,
# and the stamps must stay for a kept build folder to be reused.
.SECONDARY:
.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/3_scan.odb build/%/4_pdn.odb build/%/5_place.odb \
    build/%/6_cts.odb build/%/6_retime.odb build/%/7_groute.odb build/%/8_droute.odb build/%/8_eco.odb build/%/9_final.odb $(STAMPS)/%

# The settings file is committed with its generator and made again only when
# its content would change.
flow/rules/manufacturing.tcl: scripts/make_rules.py
	python3 scripts/make_rules.py --output $@.new
	if cmp -s $@.new $@; then rm -f $@.new; touch $@; else mv $@.new $@; fi

# LANE VIEWS
# The top sees the lane through its abstract and one timing view a corner,
# taken from the routed lane. Until the lane routes, the top can be placed
# against the lane's clock-tree database with LANE_VIEW_STAGE=6_cts.
LANE_VIEW_STAGE ?= 9_final

build/pcg_lane/pcg_lane.lef: build/pcg_lane/$(LANE_VIEW_STAGE).odb $(STAMPS)/views
	STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) -log $(@D)/abstract.log flow/abstract.tcl

build/pcg_lane/pcg_lane_%.lib: build/pcg_lane/$(LANE_VIEW_STAGE).odb $(STAMPS)/views
	STAGE=$(LANE_VIEW_STAGE) CORNER=$* $(OPENROAD) -log $(@D)/timing_model_$*.log flow/timing_model.tcl

build/nufenen_pcg/2_floorplan.odb build/nufenen_pcg/5_place.odb: build/pcg_lane/pcg_lane.lef \
    build/pcg_lane/pcg_lane_slow.lib build/pcg_lane/pcg_lane_typ.lib build/pcg_lane/pcg_lane_fast.lib

# HAND-OFF VIEWS
# GDS, netlists, abstract, one timing view a corner (each in a session of its
# own), nominal parasitics and the constraints of each mode, for both levels.
.PHONY: handoff
handoff: build/handoff/pcg_lane/done build/handoff/nufenen_pcg/done

# The top's timing views are written against the lane's hand-off views.
build/handoff/nufenen_pcg/done: build/handoff/pcg_lane/done

build/handoff/%/done: build/%/9_final.gds flow/lib.tcl flow/rules/manufacturing.tcl flow/handoff_abstract.tcl flow/antenna.tcl \
    flow/timing_model.tcl \
    flow/handoff.tcl $(CONSTRAINTS)
	mkdir -p $(@D)
	cp build/$*/9_final.gds $(@D)/$*.gds
	cp build/$*/9_final.v $(@D)/$*.v
	cp build/$*/9_final_power.v $(@D)/$*_power.v
	LEVEL=$* STAGE=9_final VIEW_DIR=$(@D) $(OPENROAD) -log $(@D)/abstract.log flow/handoff_abstract.tcl
	for corner in slow typ fast; do \
	    LEVEL=$* STAGE=9_final VIEW_DIR=$(@D) CORNER=$$corner $(OPENROAD) -log $(@D)/timing_model_$$corner.log \
	        flow/timing_model.tcl || exit 1; \
	done
	for mode in func bist shift; do \
	    LEVEL=$* MODE=$$mode $(OPENROAD) -log $(@D)/handoff_$$mode.log flow/handoff.tcl || exit 1; \
	done
	touch $@

# VIEWS READ BACK (outside CI)
# Each view against the level it was written from, in fresh sessions. The
# views are made only when missing, since a newer flow script would else
# write them again before they are read.
HANDOFF_DONE := build/handoff/pcg_lane/done build/handoff/nufenen_pcg/done
.PHONY: handoff-check
handoff-check: $(filter-out $(wildcard $(HANDOFF_DONE)),$(HANDOFF_DONE))
	@failed=0; for level in pcg_lane nufenen_pcg; do \
	    for corner in slow typ fast; do \
	        LEVEL=$$level CORNER=$$corner sta -no_splash -exit scripts/handoff_liberty.tcl || failed=1; \
	    done; \
	    LEVEL=$$level $(OPENROAD) scripts/handoff_abstract_check.tcl || failed=1; \
	    for mode in func bist shift; do for corner in slow typ fast; do \
	        LEVEL=$$level MODE=$$mode CORNER=$$corner sta -no_splash -exit scripts/handoff_constraints.tcl || failed=1; \
	    done; done; \
	done; test $$failed -eq 0

clean:
	rm -rf build/pcg_lane build/nufenen_pcg

# SIGN-OFF (outside CI)
# Every level to GDS, the sign-off command at each, and the project's own
# checks: the four-state reset simulation, the scan shift through every
# chain and the rule check on each routed database. With make -j 2, the
# lane's sign-off runs while the top is built. SIGNOFF_ARGS=--record enters
# the figures in runs/signoff.csv.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-lane signoff-top checks xstate scan-shift rules flat-timing insertion-delay antenna-gds
signoff: signoff-lane signoff-top
	$(MAKE) --no-print-directory -k checks

signoff-lane: build/pcg_lane/9_final.gds build/pcg_lane/pcg_lane.lef build/handoff/pcg_lane/done
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/pcg_lane.toml --out build/signoff/pcg_lane

# The top's LVS and levels checks take the lane as clean only once the lane's
# own sign-off has judged its GDS, so the top's sign-off waits for it (in R6
# it started 4 minutes before the lane's ended, and failed both).
signoff-top: build/nufenen_pcg/9_final.gds build/handoff/nufenen_pcg/done | signoff-lane
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/nufenen_pcg.toml --out build/signoff/nufenen_pcg

checks: xstate scan-shift rules flat-timing insertion-delay antenna-gds

# Antenna ratios on each level's GDS with the metal and gates inside the
# macros, where a diffusion protects a gate only from the layer whose metal
# joins it (scripts/antenna_gds.py).
antenna-gds: build/pcg_lane/9_final.gds build/nufenen_pcg/9_final.gds
	$(PYTHON_EXE) scripts/antenna_gds.py --gds build/pcg_lane/9_final.gds --top pcg_lane \
	    --work build/pcg_lane/antenna_gds --threads $(THREADS)
	$(PYTHON_EXE) scripts/antenna_gds.py --gds build/nufenen_pcg/9_final.gds --top nufenen_pcg \
	    --work build/nufenen_pcg/antenna_gds --threads $(THREADS)

# Timing across the hierarchy, from both levels' final netlists and
# parasitics as the sign-off runs left them, one session a mode and corner.
FLAT_RUNS := func_slow func_fast bist_slow bist_fast shift_slow shift_fast
flat-timing:
	@failed=0; for run in $(FLAT_RUNS); do \
	    MODE=$${run%_*} CORNER=$${run#*_} sta -no_splash -exit scripts/flat_timing.tcl || failed=1; \
	done; test $$failed -eq 0

insertion-delay:
	MODE=func CORNER=slow sta -no_splash -exit scripts/insertion_delay.tcl

xstate: build/pcg_lane/1_synth.v build/nufenen_pcg/1_synth.v
	scripts/xstate.sh

scan-shift: build/pcg_lane/9_final.odb build/nufenen_pcg/9_final.odb
	python3 scripts/scan_shift.py --level pcg_lane --netlist build/pcg_lane/9_final.v \
	    --chains build/pcg_lane/5_scan_chains.txt --work build/pcg_lane/scan_shift
	python3 scripts/scan_shift.py --level nufenen_pcg --netlist build/nufenen_pcg/9_final.v \
	    --chains build/nufenen_pcg/5_scan_chains.txt --lane-netlist build/pcg_lane/9_final.v \
	    --lane-chains build/pcg_lane/5_scan_chains.txt --work build/nufenen_pcg/scan_shift

rules: build/pcg_lane/9_final.odb build/nufenen_pcg/9_final.odb
	LEVEL=pcg_lane openroad -python -no_init -no_splash -exit scripts/check_rules.py
	LEVEL=nufenen_pcg openroad -python -no_init -no_splash -exit scripts/check_rules.py

# MODEL CHECKS (outside CI)
.PHONY: model
model:
	$(MAKE) -f model/Makefile model

# CONTINUOUS INTEGRATION
CI_STEPS := ci-lane-function ci-top-function ci-lane-place ci-lane-early ci-lane-check ci-top-early
SIGNOFF := signoff run -j 4
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

define ci_step
	@mkdir -p build/ci
	@if $(2) > build/ci/$(1).log 2>&1; then touch build/ci/$(1).pass; echo "PASS $(1)"; \
	else touch build/ci/$(1).fail; echo "FAIL $(1)"; tail -n 40 build/ci/$(1).log; fi
endef

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf build/ci
	@$(MAKE) --no-print-directory -k $(CI_STEPS); \
	passed=$$(ls build/ci/*.pass 2>/dev/null | wc -l); failed=$$(ls build/ci/*.fail 2>/dev/null | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-lane-function:
	$(call ci_step,$@,$(SIGNOFF) signoff/pcg_lane.toml --only $(FUNCTION_CHECKS) --out build/signoff/ci_lane_function)

ci-top-function:
	$(call ci_step,$@,$(SIGNOFF) signoff/nufenen_pcg.toml --only $(FUNCTION_CHECKS) --out build/signoff/ci_top_function)

ci-lane-place:
	$(call ci_step,$@,$(MAKE) --no-print-directory build/pcg_lane/5_place.odb)

ci-lane-early: ci-lane-place
	$(call ci_step,$@,$(SIGNOFF) signoff/pcg_lane.toml --early build/pcg_lane/5_place.odb --out build/signoff/ci_lane_early)

ci-lane-check: ci-lane-place
	$(call ci_step,$@,LEVEL=pcg_lane $(OPENROAD) scripts/check_placed.tcl)

ci-top-early:
	$(call ci_step,$@,$(MAKE) --no-print-directory build/nufenen_pcg/1_synth.v && $(SIGNOFF) signoff/nufenen_pcg.toml --early build/nufenen_pcg/1_synth.v --out build/signoff/ci_top_early)

# PICTURES
build/%/5_place.png: build/%/5_place.odb scripts/layout_picture.py flow/write_def.tcl
	LEVEL=$* $(OPENROAD) -log $(@D)/write_def.log flow/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(@D)/5_place.def $@ $(if $(filter nufenen_pcg,$*),build/pcg_lane/pcg_lane.lef)

build/%/9_final.png: build/%/9_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --routed $(@D)/9_final.def $@ $(if $(filter nufenen_pcg,$*),build/pcg_lane/pcg_lane.lef)

.PHONY: pictures
pictures: build/pcg_lane/5_place.png build/nufenen_pcg/5_place.png build/pcg_lane/9_final.png build/nufenen_pcg/9_final.png
