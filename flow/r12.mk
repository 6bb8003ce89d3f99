# Revision 1.2: the read data held under dec's acknowledge through a dec reset (E8), and clock-pin windows that a
# modem top can meet, as an ECO on each grade's revision 1.1 layout
# The patches in eco12/ apply to a copy of revision 1.1's sources (make eco-source). Their synthesis is the reference
# of both levels' equivalence: the grades differ in their layouts and constraints, not in function.

R12 := $(BUILD)/r12
R12G := $(BUILD)/r12g
R12_SOURCE := $(R12)/source
R12_PATCHES := $(sort $(wildcard eco12/*.patch))
R12_RTL := $(patsubst rtl/%,$(R12_SOURCE)/rtl/%,$(RTL))

.PHONY: r12-source r12-synth r12-units r12-signoff-function r12g-signoff-function

$(R12)/stamps/source.sum: $(ECO_SOURCE)/applied FORCE
	@$(STAMP) $@ $(R12_PATCHES) $$(find $(ECO_SOURCE) -type f -not -name applied -not -name '*.pyc' | sort)

r12-source: $(R12_SOURCE)/applied

$(R12_SOURCE)/applied: $(R12)/stamps/source.sum
	@rm -rf $(R12_SOURCE)
	@mkdir -p $(R12_SOURCE)
	@cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(R12_SOURCE)/
	@for patch in $(R12_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(R12_SOURCE) < $$patch || { echo "r12: $$patch does not apply"; exit 1; }; \
	  echo "r12: $$patch applied"; \
	done
	@touch $@

$(R12)/stamps/synth.sum: $(R12_SOURCE)/applied FORCE
	@$(STAMP) $@ $(R12_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

r12-synth: $(R12)/synth/ccd.v

$(R12)/synth/ccd.v: $(R12)/stamps/synth.sum
	@mkdir -p $(R12)/synth
	@echo "synthesis of revision 1.2: $(words $(R12_RTL)) sources"
	@$(SYNTHESIZE) $(R12)/synth $(FUNC_SDC) $(R12_RTL) > $(R12)/synth/log.txt 2>&1 || \
	  { tail -20 $(R12)/synth/log.txt; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(R12)/synth/log.txt

# Unit benches on revision 1.2's sources
r12-units: r12-source
	bash $(R12_SOURCE)/tests/units/run.sh

# Sign-off's function checks of both levels
r12-signoff-function: r12-source
	signoff run signoff/ccd_r12.toml --only $(SIGNOFF_FUNCTION) --out $(R12)/signoff/function

r12g-signoff-function: r12-source
	signoff run signoff/ccd_r12_1600.toml --only $(SIGNOFF_FUNCTION) --out $(R12G)/signoff/function

# The ECO stage on each grade's revision 1.1 layout
R12_FLOW := flow/eco_r12.tcl flow/corners.tcl flow/clock_report.tcl flow/wires.tcl tools/tools.mk

.PHONY: r12-layout r12-final r12g-layout r12g-final

$(R12)/stamps/layout.sum: eco-final FORCE
	@$(STAMP) $@ $(ECO)/final/ccd.def constraints/ccd_r12_shift.sdc $(R12_FLOW)

$(R12G)/stamps/layout.sum: grade-final FORCE
	@$(STAMP) $@ $(GRADE)/final/ccd.def constraints/ccd_r12_1600_shift.sdc $(R12_FLOW)

r12-layout: $(R12)/layout/ccd.odb
r12g-layout: $(R12G)/layout/ccd.odb

$(R12)/layout/ccd.odb: $(R12)/stamps/layout.sum
	@mkdir -p $(R12)/layout
	@echo "eco of revision 1.2 at 1.45 GHz: $(R12)/layout"
	@STAGE_DIR=$(R12)/layout BASE_DB=$(ECO)/final/ccd.odb SHIFT_SDC=constraints/ccd_r12_shift.sdc \
	  $(PNR) -log $(R12)/layout/log.txt flow/eco_r12.tcl > /dev/null || \
	  { rm -f $@; tail -20 $(R12)/layout/log.txt; exit 1; }
	@grep -E '^(ECO |Router|Scene )' $(R12)/layout/log.txt

$(R12G)/layout/ccd.odb: $(R12G)/stamps/layout.sum
	@mkdir -p $(R12G)/layout
	@echo "eco of revision 1.2 at 1.6 GHz: $(R12G)/layout"
	@STAGE_DIR=$(R12G)/layout BASE_DB=$(GRADE)/final/ccd.odb SHIFT_SDC=constraints/ccd_r12_1600_shift.sdc \
	  $(PNR) -log $(R12G)/layout/log.txt flow/eco_r12.tcl > /dev/null || \
	  { rm -f $@; tail -20 $(R12G)/layout/log.txt; exit 1; }
	@grep -E '^(ECO |Router|Scene )' $(R12G)/layout/log.txt

$(R12)/layout/ccd.gds: $(R12)/layout/ccd.odb flow/gds.py
	@$(GDS_MERGE) > $(R12)/layout/gds.log 2>&1 || { tail -20 $(R12)/layout/gds.log; exit 1; }
	@tail -1 $(R12)/layout/gds.log

$(R12G)/layout/ccd.gds: $(R12G)/layout/ccd.odb flow/gds.py
	@$(GDS_MERGE) > $(R12G)/layout/gds.log 2>&1 || { tail -20 $(R12G)/layout/gds.log; exit 1; }
	@tail -1 $(R12G)/layout/gds.log

r12-final: $(R12)/layout/ccd.gds
	@mkdir -p $(R12)/final
	@cp $(R12)/layout/ccd.odb $(R12)/layout/ccd.def $(R12)/layout/ccd.v $(R12)/layout/ccd.gds $(R12)/layout/drc.rpt \
	  $(R12)/final/
	@echo "revision 1.2 final: $(R12)/final"

r12g-final: $(R12G)/layout/ccd.gds
	@mkdir -p $(R12G)/final
	@cp $(R12G)/layout/ccd.odb $(R12G)/layout/ccd.def $(R12G)/layout/ccd.v $(R12G)/layout/ccd.gds \
	  $(R12G)/layout/drc.rpt $(R12G)/final/
	@echo "revision 1.2 grade final: $(R12G)/final"

# Views and own checks of both levels, with the release targets run on them: make r12-views, r12g-check-route and
# so on
# The routed layout check times each level on sign-off's parasitics from the level's whole run. The flow's own
# extraction reads the dec/pkt window's worst setup path at 1.45 GHz 3.4 ps slower, below zero.
R12_RESET_RTL := $(patsubst rtl/%,$(R12_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))
R12_VARS := FINAL=$(R12)/final FINAL_TARGET=r12-final-files VIEW_DIR=$(R12)/views CHECK_DIR=$(R12)/checks \
  SYNTH_DIR=$(R12)/synth RESULT_DIR=$(R12) DESIGN_JSON=eco12/design.json SIGNOFF_CONFIG=signoff/ccd_r12.toml \
  SIGNOFF_REPORT=$(R12)/signoff/full/report.json SDC_PREFIX=constraints/ccd_r12_ RESET_RTL="$(R12_RESET_RTL)" \
  ROUTE_PARASITICS=$(R12)/signoff/full/parasitics
R12G_VARS := FINAL=$(R12G)/final FINAL_TARGET=r12g-final-files VIEW_DIR=$(R12G)/views CHECK_DIR=$(R12G)/checks \
  SYNTH_DIR=$(R12)/synth RESULT_DIR=$(R12G) DESIGN_JSON=eco12/design_1600.json SIGNOFF_CONFIG=signoff/ccd_r12_1600.toml \
  SIGNOFF_REPORT=$(R12G)/signoff/full/report.json SDC_PREFIX=constraints/ccd_r12_1600_ \
  INTEGRATION_PREFIX=tests/cases/integration_1600_ RESET_RTL="$(R12_RESET_RTL)" \
  ROUTE_PARASITICS=$(R12G)/signoff/full/parasitics
R12_TARGETS := views view-files check-route equiv check-cells hold-report clock-report scan-sim reset-sim

# The layouts are made here, with the release's constraints: the sub-make takes revision 1.2's constraints, so it
# must not reach back into the stages of release 1.0, which would be made again with them.
$(addprefix r12-,$(R12_TARGETS)): r12-synth r12-final
	@$(MAKE) --no-print-directory $(@:r12-%=%) $(R12_VARS)

$(addprefix r12g-,$(R12_TARGETS)): r12-synth r12g-final
	@$(MAKE) --no-print-directory $(@:r12g-%=%) $(R12G_VARS)

.PHONY: r12-final-files r12g-final-files
r12-final-files r12g-final-files:
	@test -f $(FINAL)/ccd.odb -a -f $(FINAL)/ccd.v || { echo "no layout in $(FINAL)"; exit 1; }

# What-if windows on each final layout: every clock pin in turn 20 ps late in shift, and pkt_clk 10 ps early and
# late in the functional mode, at SS and FF, one corner a session
# The sessions read sign-off's parasitics of the layout, which its whole run wrote. The ECO stage's own extraction
# read the functional pkt_clk-to-dec_clk paths about 10 ps worse than sign-off's at SS, so CI, which runs no whole
# sign-off, times only the shift cases on that extraction (WHATIF_SPEF=layout).
.PHONY: r12-whatif r12g-whatif r12-whatif-base
WHATIF_CASES ?= SS_func SS_shift FF_func FF_shift
WHATIF_SPEF ?= signoff
whatif_spef = $(if $(filter layout,$(WHATIF_SPEF)),$(1)/layout/ccd.spef,$(1)/signoff/full/parasitics/$${view%_*}.spef)
WHATIF = status=0; mkdir -p $(2)/whatif; for view in $(WHATIF_CASES); do \
	  log=$(2)/whatif/$$view.log; \
	  DATABASE=$(1)/final/ccd.odb CORNER=$${view%_*} MODE=$${view\#*_} SDC=$(3)$${view\#*_}.sdc SPEF=$(call whatif_spef,$(1)) \
	    $(PNR) -log $$log scripts/whatif_windows.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL|whatif: [PF]|Error)' $$log; \
	done; exit $$status

r12-whatif: r12-final
	@$(call WHATIF,$(R12),$(R12)/checks,constraints/ccd_r12_)

r12g-whatif: r12g-final
	@$(call WHATIF,$(R12G),$(R12G)/checks,constraints/ccd_r12_1600_)

# The same what-if in shift at FF on revision 1.1's layout must fail: its crossings were signed off with the pins in
# phase
r12-whatif-base: eco-final
	@mkdir -p $(R12)/checks/whatif
	@log=$(R12)/checks/whatif/base_FF_shift.log; \
	DATABASE=$(ECO)/final/ccd.odb CORNER=FF MODE=shift SDC=constraints/ccd_r12_shift.sdc SPEF=extract \
	  WORK_DIR=$(R12)/checks/whatif $(PNR) -log $$log scripts/whatif_windows.tcl > /dev/null; \
	grep -E '^(PASS|FAIL|whatif: [PF]|Error)' $$log; \
	if grep -q '^      into shift_[a-z]*_clk from the other pins   hold  *-' $$log && ! grep -q '^Error' $$log; then \
	  echo "PASS  revision 1.1's layout fails the shift window on its crossings between pins, as it should"; \
	else \
	  echo "FAIL  revision 1.1's layout did not fail the shift window on a crossing between pins"; exit 1; \
	fi

# Cells that each ECO added, by path class
.PHONY: r12-eco-classes
r12-eco-classes: r12-final r12g-final
	@python3 scripts/eco_classes.py --base $(ECO)/final/ccd.v --final $(R12)/final/ccd.v
	@python3 scripts/eco_classes.py --base $(GRADE)/final/ccd.v --final $(R12G)/final/ccd.v

# Pictures of both ECO layouts with the cells that each added to its revision 1.1 layout
.PHONY: r12-picture
r12-picture: r12-final r12g-final
	@mkdir -p $(R12)/pictures runs
	@python3 flow/eco_picture.py --def $(R12)/final/ccd.def --base $(ECO)/final/ccd.def --svg $(R12)/pictures/eco.svg
	@convert $(R12)/pictures/eco.svg -colors 8 runs/eco_1.2.png && echo "picture: runs/eco_1.2.png"
	@python3 flow/eco_picture.py --def $(R12G)/final/ccd.def --base $(GRADE)/final/ccd.def --svg $(R12)/pictures/eco_1600.svg
	@convert $(R12)/pictures/eco_1600.svg -colors 8 runs/eco_1.2_1600.png && echo "picture: runs/eco_1.2_1600.png"

# The abstracts keep 1.0's outline and pins, so the modem top's floorplan stands
.PHONY: r12-check-abstract r12g-check-abstract
r12-check-abstract: r12-view-files eco-view-files
	python3 scripts/check_abstract.py $(ECO)/views/ccd.lef $(R12)/views/ccd.lef

r12g-check-abstract: r12g-view-files eco-view-files
	python3 scripts/check_abstract.py $(ECO)/views/ccd.lef $(R12G)/views/ccd.lef

# Sign-off of both levels of revision 1.2 and their own checks
R12_OWN_CHECKS := check-release-layout check-base-layouts r12-units r12-check-route r12-equiv r12-check-cells \
  r12-hold-report r12-clock-report r12-scan-sim r12-reset-sim r12-whatif r12-whatif-base r12-check-abstract \
  r12-eco-classes
R12G_OWN_CHECKS := r12g-check-route r12g-equiv r12g-check-cells r12g-hold-report r12g-clock-report r12g-scan-sim \
  r12g-reset-sim r12g-whatif r12g-check-abstract

.PHONY: signoff-r12
signoff-r12: r12-final r12g-final r12-views r12g-views generated
	@status=0; \
	signoff run signoff/ccd_r12.toml $(SIGNOFF_FLAGS) --out $(R12)/signoff/full || status=1; \
	for target in $(R12_OWN_CHECKS); do \
	  echo "own check of revision 1.2: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	signoff run signoff/ccd_r12_1600.toml $(SIGNOFF_FLAGS) --out $(R12G)/signoff/full || status=1; \
	for target in $(R12G_OWN_CHECKS); do \
	  echo "own check of revision 1.2, 1.6 GHz: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status
