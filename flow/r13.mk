# Revision 1.3, a fresh layout of both grades

# Revision 1.3's sources are release 1.0's with revision 1.1's, 1.2's and 1.3's patches applied. Each grade is
# synthesized and laid out from them in release 1.0's outline with its pins, through every stage of the flow: make
# r13-final builds the 1.45 GHz level in build/r13 and r13g-final the 1.6 GHz level in build/r13g, and every stage
# and check target runs as r13-TARGET or r13g-TARGET.
R13 := $(BUILD)/r13
R13G := $(BUILD)/r13g
R13_SOURCE := $(R13)/source
R13_PATCHES := eco/01_rtl.patch eco/02_model.patch eco/03_bench.patch eco12/01_rtl.patch eco12/02_bench.patch \
  eco12/04_units.patch $(sort $(wildcard eco13/*.patch))
R13_COPIED := rtl tb tests model
R13_RTL := $(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(RTL))
R13_RESET_RTL := $(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: r13-source r13-model r13-units r13-signoff-function r13g-signoff-function

$(R13)/stamps/source.sum: FORCE
	@$(STAMP) $@ $(R13_PATCHES) $$(find $(R13_COPIED) -type f -not -name '*.pyc' | sort)

r13-source: $(R13_SOURCE)/applied

$(R13_SOURCE)/applied: $(R13)/stamps/source.sum
	@rm -rf $(R13_SOURCE)
	@mkdir -p $(R13_SOURCE)
	@cp -r $(R13_COPIED) $(R13_SOURCE)/
	@find $(R13_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(R13_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(R13_SOURCE) < $$patch || { echo "r13: $$patch does not apply"; exit 1; }; \
	  echo "r13: $$patch applied"; \
	done
	@touch $@

# Model checks and unit benches on revision 1.3's sources
r13-model: r13-source
	python3 $(R13_SOURCE)/model/test_model.py

r13-units: r13-source
	bash $(R13_SOURCE)/tests/units/run.sh

# Sign-off's function checks of both levels
r13-signoff-function: r13-source
	signoff run signoff/ccd_r13.toml --only $(SIGNOFF_FUNCTION) --out $(R13)/signoff/function

r13g-signoff-function: r13-source
	signoff run signoff/ccd_r13_1600.toml --only $(SIGNOFF_FUNCTION) --out $(R13G)/signoff/function

# The flow's targets on each level
# A sub-make runs each target with the level's build folder, sources and constraints. It reads release 1.0's
# floorplan for the outline and pins, and never makes release 1.0's stages, which the parent makes first.
R13_VARS := BUILD=$(R13) RTL="$(R13_RTL)" SDC_PREFIX=constraints/ccd_r13_ \
  FLOORPLAN_ENV="RELEASE_FLOORPLAN=$(BUILD)/floorplan/ccd.def" FLOORPLAN_INPUTS=$(BUILD)/floorplan/ccd.def \
  DESIGN_JSON=eco13/design.json SIGNOFF_CONFIG=signoff/ccd_r13.toml SIGNOFF_REPORT=$(R13)/signoff/full/report.json \
  RESET_RTL="$(R13_RESET_RTL)" ROUTE_PICTURE=runs/r13.png
R13G_VARS := BUILD=$(R13G) RTL="$(R13_RTL)" SDC_PREFIX=constraints/ccd_r13_1600_ \
  INTEGRATION_PREFIX=tests/cases/integration_1600_ FLOW_SETTINGS=flow/settings_1600.tcl \
  FLOORPLAN_ENV="RELEASE_FLOORPLAN=$(BUILD)/floorplan/ccd.def" FLOORPLAN_INPUTS=$(BUILD)/floorplan/ccd.def \
  DESIGN_JSON=eco13/design_1600.json SIGNOFF_CONFIG=signoff/ccd_r13_1600.toml \
  SIGNOFF_REPORT=$(R13G)/signoff/full/report.json RESET_RTL="$(R13_RESET_RTL)" ROUTE_PICTURE=runs/r13g.png
R13_TARGETS := synth floorplan place early check-floorplan cts route eco gds final views view-files check-route \
  whatif reset-arcs equiv check-cells hold-report clock-report scan-sim reset-sim pictures route-picture path-report

.PHONY: $(addprefix r13-,$(R13_TARGETS)) $(addprefix r13g-,$(R13_TARGETS))

$(addprefix r13-,$(R13_TARGETS)): r13-source floorplan
	@$(MAKE) --no-print-directory $(@:r13-%=%) $(R13_VARS)

$(addprefix r13g-,$(R13_TARGETS)): r13-source floorplan
	@$(MAKE) --no-print-directory $(@:r13g-%=%) $(R13G_VARS)

# The abstracts keep release 1.0's outline and pins, so the modem top's floorplan stands
# Release 1.0's views are no longer built, so the reference is an abstract of its floorplan, whose pins and supply
# straps every later stage keeps.
.PHONY: r13-check-abstract r13g-check-abstract

$(BUILD)/floorplan/abstract/ccd.lef: $(BUILD)/floorplan/ccd.odb flow/abstract.tcl
	@mkdir -p $(@D)
	@DATABASE=$(BUILD)/floorplan/ccd.odb ABSTRACT=$@ $(PNR) -log $(@D)/log.txt flow/abstract.tcl > /dev/null || \
	  { rm -f $@; tail -20 $(@D)/log.txt; exit 1; }
	@grep '^abstract' $(@D)/log.txt

r13-check-abstract: $(BUILD)/floorplan/abstract/ccd.lef r13-view-files
	python3 scripts/check_abstract.py $(BUILD)/floorplan/abstract/ccd.lef $(R13)/views/ccd.lef

r13g-check-abstract: $(BUILD)/floorplan/abstract/ccd.lef r13g-view-files
	python3 scripts/check_abstract.py $(BUILD)/floorplan/abstract/ccd.lef $(R13G)/views/ccd.lef

# Sign-off of both levels and their own checks
R13_OWN_CHECKS := r13-units r13-check-floorplan r13-check-route r13-whatif r13-reset-arcs r13-equiv r13-check-cells \
  r13-hold-report r13-clock-report r13-scan-sim r13-reset-sim r13-check-abstract
R13G_OWN_CHECKS := r13g-check-floorplan r13g-check-route r13g-whatif r13g-reset-arcs r13g-equiv r13g-check-cells \
  r13g-hold-report r13g-clock-report r13g-scan-sim r13g-reset-sim r13g-check-abstract

.PHONY: signoff-r13
signoff-r13: r13-final r13g-final r13-views r13g-views generated
	@status=0; \
	signoff run signoff/ccd_r13.toml $(SIGNOFF_FLAGS) --out $(R13)/signoff/full || status=1; \
	for target in $(R13_OWN_CHECKS); do \
	  echo "own check of revision 1.3: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	signoff run signoff/ccd_r13_1600.toml $(SIGNOFF_FLAGS) --out $(R13G)/signoff/full || status=1; \
	for target in $(R13G_OWN_CHECKS); do \
	  echo "own check of revision 1.3, 1.6 GHz: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status
