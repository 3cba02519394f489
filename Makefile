# Flow stages for both levels. Each stage reads the database of the stage
# before it and writes its own, so a run restarts from the stage that changed.

THREADS ?= 4
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q
PYTHON_EXE ?= python3
export TMPDIR := /tmp

RTL_PKG := rtl/pcg_pkg.sv
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

.PHONY: all lane top synth place clean

all: place

lane: build/pcg_lane/5_place.odb
top: build/nufenen_pcg/5_place.odb
synth: build/pcg_lane/1_synth.v build/nufenen_pcg/1_synth.v
place: lane top

# SYNTHESIS
build/pcg_lane/1_synth.v: $(RTL_PKG) $(RTL_COMMON) $(RTL_LANE) flow/synth.tcl
	mkdir -p $(@D)
	LEVEL=pcg_lane $(YOSYS) -l $(@D)/1_synth.log -c flow/synth.tcl

build/nufenen_pcg/1_synth.v: $(RTL_PKG) $(RTL_COMMON) $(RTL_TOP) $(RTL_LANE) flow/synth.tcl
	mkdir -p $(@D)
	LEVEL=nufenen_pcg $(YOSYS) -l $(@D)/1_synth.log -c flow/synth.tcl

# PHYSICAL STAGES
build/%/2_floorplan.odb: build/%/1_synth.v flow/lib.tcl flow/floorplan_%.tcl
	LEVEL=$* $(OPENROAD) -log $(@D)/2_floorplan.log flow/floorplan_$*.tcl

build/%/3_scan.odb: build/%/2_floorplan.odb flow/scan_replace.tcl
	LEVEL=$* $(OPENROAD) -log $(@D)/3_scan.log flow/scan_replace.tcl

build/%/4_pdn.odb: build/%/3_scan.odb flow/pdn_%.tcl
	LEVEL=$* $(OPENROAD) -log $(@D)/4_pdn.log flow/pdn_$*.tcl

build/%/5_place.odb: build/%/4_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	LEVEL=$* $(OPENROAD) -log $(@D)/5_place.log flow/place.tcl

build/pcg_lane/2_floorplan.odb build/nufenen_pcg/2_floorplan.odb: flow/rules/manufacturing.tcl

# The placement check reads the scan database, so no stage database is removed.
.PRECIOUS: build/%/2_floorplan.odb build/%/3_scan.odb build/%/4_pdn.odb

flow/rules/manufacturing.tcl: scripts/make_rules.py
	python3 scripts/make_rules.py --output $@

# LANE VIEWS
# The top sees the placed lane through its abstract and one timing view a corner.
build/pcg_lane/pcg_lane.lef: build/pcg_lane/5_place.odb flow/abstract.tcl
	$(OPENROAD) -log $(@D)/abstract.log flow/abstract.tcl

build/pcg_lane/pcg_lane_%.lib: build/pcg_lane/5_place.odb flow/timing_model.tcl constraints/pcg_lane_func.sdc \
    constraints/pcg_lane.sdc
	CORNER=$* $(OPENROAD) -log $(@D)/timing_model_$*.log flow/timing_model.tcl

build/nufenen_pcg/2_floorplan.odb build/nufenen_pcg/5_place.odb: build/pcg_lane/pcg_lane.lef \
    build/pcg_lane/pcg_lane_slow.lib build/pcg_lane/pcg_lane_typ.lib build/pcg_lane/pcg_lane_fast.lib

clean:
	rm -rf build/pcg_lane build/nufenen_pcg

# MODEL CHECKS (outside CI)
.PHONY: model
model:
	$(MAKE) -f model/Makefile model

# CONTINUOUS INTEGRATION
CI_STEPS := ci-lane-function ci-top-function ci-lane-place ci-lane-early ci-lane-check ci-top-early
SIGNOFF := signoff run -j 4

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
	$(call ci_step,$@,$(SIGNOFF) signoff/pcg_lane.toml --only lock,design,bench,mutants --out build/signoff/ci_lane_function)

ci-top-function:
	$(call ci_step,$@,$(SIGNOFF) signoff/nufenen_pcg.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function)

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

.PHONY: pictures
pictures: build/pcg_lane/5_place.png build/nufenen_pcg/5_place.png
