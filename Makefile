# Onawa-PIC build

DESIGN := onawa_pic
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export NUM_CORES := 4
export DESIGN_NAME := $(DESIGN)
export BUILD_DIR := $(BUILD)
export FLOW_SDC := constraints/flow.sdc
export NETLIST := $(BUILD)/1_synth.v

# Synthesis through ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(if $(RAYS),RAYS=$(RAYS))

# Views for the OpenROAD stages
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,LVT RVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(strip $(call cell_libs,SS) $(LIB_DIR)/fakeram_256x128.lib)
export FAST_LIBS := $(strip $(call cell_libs,FF) $(LIB_DIR)/fakeram_256x128.lib)
export LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
export DONT_USE_CELLS := $(DONT_USE)

RTL := $(sort $(wildcard rtl/*.v))
STAGE_SCRIPTS := $(addprefix flow/,floorplan.tcl place.tcl cts.tcl route.tcl eco.tcl final.tcl)
FLOW_HELPERS := $(filter-out $(STAGE_SCRIPTS) flow/cells.tcl flow/views.tcl,$(wildcard flow/*.tcl)) \
	$(wildcard scripts/clock_skew.tcl)
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
# Each stage's wall time and peak memory go to logs/STAGE.time
STAGE_TIME = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(LOGS)/$(basename $(@F)).time

# Redo a stage when the content of its inputs changes
# The stamp holds a hash of the inputs and is rewritten only when that hash differs, so its date moves only then.
# Besides the files, it holds the settings that the stage scripts read from the environment and the tool's
# version, since the thread count and each margin change the result.
FLOW_SETTING_NAMES := CORNERS ROUTE_STEPS ROUTE_SETUP_GATE ROUTE_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
	ECO_HOLD_SETUP_MARGIN
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
FLOW_SETTINGS = NUM_CORES=$(NUM_CORES) $(foreach name,$(FLOW_SETTING_NAMES),$(name)=$($(name))) \
	DONT_USE=$(DONT_USE) OPENROAD=$(OPENROAD_VERSION)
define inputs_hash
	@mkdir -p $(STAMPS) $(LOGS)
	@{ $(if $(2),echo '$(2)';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

.PHONY: all synth cells floorplan place cts route eco final views signoff clean FORCE
.DELETE_ON_ERROR:

all: final

synth: $(NETLIST)

$(STAMPS)/synth.sum: $(RTL) flow/config.mk $(FLOW_SDC) FORCE
	$(call inputs_hash,$(RTL) flow/config.mk $(FLOW_SDC),RAYS=$(RAYS) DONT_USE=$(DONT_USE))

$(NETLIST): $(STAMPS)/synth.sum
	rm -f $@
	$(ORFS) clean_synth
	$(STAGE_TIME) $(ORFS) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

cells: $(NETLIST)
	$(OPENROAD) flow/cells.tcl

# Cells and area by unit
UNIT_SIZE_NETLIST ?= $(NETLIST)

.PHONY: unit-size
unit-size: $(UNIT_SIZE_NETLIST)
	python3 scripts/unit_size.py $(UNIT_SIZE_NETLIST)

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb

$(STAMPS)/floorplan.sum: flow/floorplan.tcl $(FLOW_HELPERS) $(NETLIST) FORCE
	$(call inputs_hash,flow/floorplan.tcl $(FLOW_HELPERS) $(NETLIST) $(FLOW_SDC),$(FLOW_SETTINGS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(STAGE_TIME) $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(STAMPS)/place.sum: flow/place.tcl $(FLOW_HELPERS) $(BUILD)/2_floorplan.odb FORCE
	$(call inputs_hash,flow/place.tcl $(FLOW_HELPERS) $(BUILD)/2_floorplan.odb $(FLOW_SDC),$(FLOW_SETTINGS))

$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(STAGE_TIME) $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl

$(STAMPS)/cts.sum: flow/cts.tcl $(FLOW_HELPERS) $(BUILD)/3_place.odb FORCE
	$(call inputs_hash,flow/cts.tcl $(FLOW_HELPERS) $(BUILD)/3_place.odb $(FLOW_SDC),$(FLOW_SETTINGS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(STAGE_TIME) $(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

$(STAMPS)/route.sum: flow/route.tcl $(FLOW_HELPERS) $(BUILD)/4_cts.odb FORCE
	$(call inputs_hash,flow/route.tcl $(FLOW_HELPERS) $(BUILD)/4_cts.odb $(FLOW_SDC),$(FLOW_SETTINGS))

$(BUILD)/5_route.odb: $(STAMPS)/route.sum
	$(STAGE_TIME) $(OPENROAD) -log $(LOGS)/5_route.log flow/route.tcl

$(STAMPS)/eco.sum: flow/eco.tcl $(FLOW_HELPERS) $(BUILD)/5_route.odb FORCE
	$(call inputs_hash,flow/eco.tcl $(FLOW_HELPERS) $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(FLOW_SDC),$(FLOW_SETTINGS))

$(BUILD)/5_eco.odb: $(STAMPS)/eco.sum
	$(STAGE_TIME) $(OPENROAD) -log $(LOGS)/5_eco.log flow/eco.tcl

$(STAMPS)/final.sum: flow/final.tcl $(FLOW_HELPERS) $(BUILD)/5_eco.odb FORCE
	$(call inputs_hash,flow/final.tcl $(FLOW_HELPERS) $(BUILD)/5_eco.odb $(FLOW_SDC),$(FLOW_SETTINGS))

$(BUILD)/6_final.odb: $(STAMPS)/final.sum
	$(STAGE_TIME) $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl

# Hand-off views, one corner and one mode a session
# The shift sessions read the SPEF that the functional session of their corner wrote.
define write_views
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) CORNERS=slow $(OPENROAD) -log $(1)/logs/views_slow.log flow/views.tcl
	BUILD_DIR=$(1) CORNERS=fast $(OPENROAD) -log $(1)/logs/views_fast.log flow/views.tcl
	BUILD_DIR=$(1) CORNERS=slow VIEW_MODE=shift $(OPENROAD) -log $(1)/logs/views_shift_slow.log flow/views.tcl
	BUILD_DIR=$(1) CORNERS=fast VIEW_MODE=shift $(OPENROAD) -log $(1)/logs/views_shift_fast.log flow/views.tcl
endef

views: $(BUILD)/6_final.odb
	$(call write_views,$(BUILD))

# Functional models with scan_en free, one corner a session, after write_views
# They replace the functional models with ones written from the implementation constraints, which carry
# scan_en arcs. Each session reads its corner's SPEF and leaves every other view as write_views wrote it.
define write_views_scan_en
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) CORNERS=slow VIEW_SDC=$(CURDIR)/$(FLOW_SDC) $(OPENROAD) -log $(1)/logs/views_scan_en_slow.log \
	  flow/views.tcl
	BUILD_DIR=$(1) CORNERS=fast VIEW_SDC=$(CURDIR)/$(FLOW_SDC) $(OPENROAD) -log $(1)/logs/views_scan_en_fast.log \
	  flow/views.tcl
endef

# Read the views back, the abstract first, then each timing model in a session of its own
# Every session runs, and the target fails at the end if any failed.
# READ_VIEWS_SCAN_EN=1 judges functional models that carry scan_en arcs.
VIEWS_DIR ?= $(BUILD)/views
READ_VIEWS_SCAN_EN ?= 0
STA := sta -no_init -no_splash -exit -threads $(NUM_CORES)
.PHONY: read-views
read-views:
	@mkdir -p $(LOGS)
	status=0; \
	READ_VIEWS_PART=abstract READ_VIEWS_DIR=$(VIEWS_DIR) \
	  $(OPENROAD) -log $(LOGS)/read_views_abstract.log scripts/read_views.tcl || status=1; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    READ_VIEWS_PART=$$corner READ_VIEWS_MODE=$$mode READ_VIEWS_DIR=$(VIEWS_DIR) \
	      READ_VIEWS_SCAN_EN=$(READ_VIEWS_SCAN_EN) \
	      $(STA) scripts/read_views.tcl > $(LOGS)/read_views_$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(LOGS)/read_views_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Build the three releases, then sign them off two at a time, each with the project's own checks on the later layouts
# Every part runs before the verdict. The stages run one at a time, since an ECO stage's detailed route
# takes 20 GB and each signoff run up to 15 GB. SIGNOFF_ARGS=--record writes each run's figures to
# runs/signoff.csv. SIGNOFF_CORES sets the jobs of each signoff run, while NUM_CORES stays pinned for the
# stages, whose results depend on it. Its default of 6 keeps two signoff runs within 48 GB: release 1.2's
# run peaked at 15.2 GB with 6 jobs in run 21, and each further job adds a timing session of about 2.2 GB.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 6
signoff:
	$(MAKE) --no-print-directory final eco1-final eco2-final $(ECO1)/1_synth.v
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-release-1-0 signoff-eco1 signoff-eco2

.PHONY: signoff-release-1-0
signoff-release-1-0: final views
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)

# Checks outside signoff
include scripts/checks.mk

# Release 1.1
include eco/release_1_1.mk

# Release 1.2
include eco/release_1_2.mk

# Continuous integration
# Function checks of the RTL and the sustained run on it, then the flow through placement, its constraints and taps,
# and the floorplan targets.
SIGNOFF := signoff run signoff/$(DESIGN).toml
CI_CORES ?= 8

.PHONY: ci test-model function early check-floorplan

test-model:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/function

early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff/early

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

ci: test-model function sustained eco1-function eco1-sustained early check-floorplan
	@echo "ci: PASS"
