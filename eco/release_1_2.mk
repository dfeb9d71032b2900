# Release 1.2, spare cells and scan-enable timing

ECO2 := build/$(DESIGN)_eco2
ECO2_TIME = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(ECO2)/logs/$(basename $(@F)).time
ECO2_SETTING_NAMES := ECO2_SPARE_PITCH ECO2_SPARE_REACH
ECO2_SETTINGS = $(FLOW_SETTINGS) $(foreach name,$(ECO2_SETTING_NAMES),$(name)=$($(name)))
ECO2_SPARES := $(ECO2)/reports/spares.txt
ECO2_TREE_LOG := $(ECO2)/logs/6_final_tree.log

ECO2_SOURCE := $(ECO2)/src

.PHONY: eco2-source eco2 eco2-final eco2-views eco2-drc-draws signoff-eco2

# Patch a copy of the sources as release 1.1 does
# Release 1.2's sign-off and own checks run on release 1.1's function from a copy of their own, so that
# they can run beside release 1.1's.
eco2-source:
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE) $(ECO2)/stamps $(ECO2)/logs
	cp -r $(ECO1_COPY) $(ECO2_SOURCE)/
	patch -d $(ECO2_SOURCE) -p1 --forward --quiet < $(ECO1_PATCH)
	python3 eco/design_json.py $(ECO2_SOURCE) $(ECO2)/design.json

# Add the spare groups to release 1.1's routed database
eco2: $(ECO2)/5_eco.odb

$(ECO2)/stamps/eco.sum: eco/release_1_2.tcl scripts/spare_cells.tcl $(FLOW_HELPERS) $(ECO1)/5_eco.odb FORCE
	@mkdir -p $(ECO2)/stamps $(ECO2)/logs
	$(call inputs_hash,eco/release_1_2.tcl scripts/spare_cells.tcl $(FLOW_HELPERS) $(ECO1)/5_eco.odb \
	  $(ECO1)/5_eco.spef $(FLOW_SDC),$(ECO2_SETTINGS))

# The stage fails if a register's clock moved by more than 2 ps at either corner, and lists every net
# whose wires changed.
$(ECO2)/5_eco.odb: $(ECO2)/stamps/eco.sum
	BUILD_DIR=$(ECO2) ECO2_START=$(ECO1)/5_eco.odb \
	  $(ECO2_TIME) $(OPENROAD) -log $(ECO2)/logs/5_eco.log eco/release_1_2.tcl
	python3 eco/clock_shift.py $(ECO2)/reports/clock_arrivals_start.txt $(ECO2)/reports/clock_arrivals_eco.txt \
	  $(ECO1_CLOCK_SHIFT)
	openroad -python -no_init -exit eco/wire_changes.py $(ECO1)/5_eco.odb $@ $(ECO2)/reports/wire_changes.txt

# Fill, stream and extract as release 1.0 does, then draw the spares and judge the tree without them
eco2-final: $(ECO2)/6_final.odb $(ECO2_TREE_LOG)

$(ECO2)/stamps/final.sum: flow/final.tcl eco/spare_picture.tcl $(FLOW_HELPERS) $(ECO2)/5_eco.odb FORCE
	$(call inputs_hash,flow/final.tcl eco/spare_picture.tcl $(FLOW_HELPERS) $(ECO2)/5_eco.odb $(FLOW_SDC),$(FLOW_SETTINGS))

$(ECO2)/6_final.odb: $(ECO2)/stamps/final.sum
	BUILD_DIR=$(ECO2) $(ECO2_TIME) $(OPENROAD) -log $(ECO2)/logs/6_final.log flow/final.tcl
	BUILD_DIR=$(ECO2) SPARE_REPORT=$(ECO2_SPARES) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(NUM_CORES) -log $(ECO2)/logs/spare_picture.log eco/spare_picture.tcl

# The final stage's tree report counts the spare flops, whose clock pins are tied, as flops without a
# clock. eco/spare_tree.tcl judges the tree again with the spare report read, in a log of its own, and
# writes no database, so neither the stage nor its stamp changes.
$(ECO2_TREE_LOG): $(ECO2)/6_final.odb $(ECO2_SPARES) eco/spare_tree.tcl scripts/spare_cells.tcl scripts/clock_skew.tcl
	BUILD_DIR=$(ECO2) SPARE_REPORT=$(ECO2_SPARES) $(OPENROAD) -log $@.part eco/spare_tree.tcl
	mv $@.part $@

# Views, with functional models that carry the scan_en arcs
eco2-views: $(ECO2)/6_final.odb
	$(call write_views,$(ECO2))
	$(call write_views_scan_en,$(ECO2))
	cp $(ECO2_SPARES) $(ECO2)/views/$(DESIGN)_spares.txt

# Further DRC draws of sign-off's deck on release 1.2
eco2-drc-draws:
	$(MAKE) --no-print-directory drc-draws DRC_CONFIG=$(DESIGN)_eco2 DRC_GDS=$(ECO2)/6_final.gds DRC_SPARES=$(ECO2_SPARES)

# Sign off release 1.2, then run the own checks on its layout in its copy of release 1.1's sources
# Release 1.2 changes no function, so its bench, model and RTL are release 1.1's. The own checks read
# the spare report.
ECO2_SIGNOFF := signoff run signoff/$(DESIGN)_eco2.toml

signoff-eco2: eco2-views eco2-source $(ECO1)/1_synth.v
	status=0; \
	$(ECO2_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory read-views VIEWS_DIR=$(ECO2)/views LOGS=$(ECO2)/logs READ_VIEWS_SCAN_EN=1 || status=1; \
	ln -sf $(CURDIR)/$(BUILD)/2_floorplan.odb $(ECO2)/2_floorplan.odb; \
	ln -sf $(CURDIR)/$(ECO1)/1_synth.v $(ECO2)/1_synth.v; \
	$(MAKE) --no-print-directory -C $(ECO2_SOURCE) own-checks CHECK_BUILD=$(CURDIR)/$(ECO2) CHECK_SPEF= \
	  CHECK_SPARES=$(CURDIR)/$(ECO2_SPARES) CHECK_LOGS=$(CURDIR)/$(ECO2)/own_checks NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -C $(ECO2_SOURCE) worst-paths CHECK_BUILD=$(CURDIR)/$(ECO2) CHECK_SPEF= \
	  CHECK_LOGS=$(CURDIR)/$(ECO2)/own_checks || status=1; \
	exit $$status
