# Flow stages for both levels. Each stage reads the database of the stage
# before it and writes its own, so a run restarts from the stage that changed.

THREADS ?= 4
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q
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

clean:
	rm -rf build/pcg_lane build/nufenen_pcg

# MODEL CHECKS (outside CI)
.PHONY: model
model:
	$(MAKE) -f model/Makefile model
