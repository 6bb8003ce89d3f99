# Floralan-CCD build

include tools/tools.mk

BUILD := build
RTL := $(filter-out rtl/ccd_clock_gate.sv,$(sort $(wildcard rtl/*.sv))) flow/synth/ccd_clock_gate.sv
FUNC_SDC := constraints/ccd_func.sdc
FLOW_COMMON := flow/libraries.tcl flow/wires.tcl flow/regions.tcl tools/tools.mk
STAMP := scripts/stamp.sh

.PHONY: all synth floorplan place early check-floorplan pictures clean check signoff-function tools-check FORCE

all: place check-floorplan

# Stage inputs, by content
$(BUILD)/stamps/synth.sum: FORCE
	@$(STAMP) $@ $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth/ccd.v FORCE
	@$(STAMP) $@ $(BUILD)/synth/ccd.v $(FUNC_SDC) flow/floorplan.tcl flow/pdn.tcl flow/scan_rules.tcl \
	  flow/scan_swap.tcl $(FLOW_COMMON)

$(BUILD)/stamps/place.sum: $(BUILD)/floorplan/ccd.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan/ccd.def $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl \
	  flow/timing_report.tcl $(FLOW_COMMON)

# Synthesis
synth: $(BUILD)/synth/ccd.v

$(BUILD)/synth/ccd.v: $(BUILD)/stamps/synth.sum
	@mkdir -p $(BUILD)/synth
	@echo "synthesis: $(words $(RTL)) sources"
	@$(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(RTL) > $(BUILD)/synth/log.txt 2>&1 || \
	  { tail -20 $(BUILD)/synth/log.txt; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/log.txt

# Floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan/ccd.odb

$(BUILD)/floorplan/ccd.odb: $(BUILD)/stamps/floorplan.sum
	@mkdir -p $(BUILD)/floorplan
	@echo "floorplan: $(BUILD)/floorplan"
	@STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/ccd.v SDC=$(FUNC_SDC) \
	  $(PNR) -log $(BUILD)/floorplan/log.txt flow/floorplan.tcl > /dev/null || \
	  { tail -20 $(BUILD)/floorplan/log.txt; exit 1; }
	@grep -E '^(Die |Cells after|Scan swap|Hard blockages)' $(BUILD)/floorplan/log.txt

# Placement and scan chains
place: $(BUILD)/place/ccd.odb

$(BUILD)/place/ccd.odb: $(BUILD)/stamps/place.sum
	@mkdir -p $(BUILD)/place
	@echo "placement: $(BUILD)/place"
	@STAGE_DIR=$(BUILD)/place FLOORPLAN_DB=$(BUILD)/floorplan/ccd.odb SDC=$(FUNC_SDC) \
	  $(PNR) -log $(BUILD)/place/log.txt flow/place.tcl > /dev/null || \
	  { tail -20 $(BUILD)/place/log.txt; exit 1; }
	@grep -E '^(Clock |Scan enable|Flavours)' $(BUILD)/place/log.txt

# Sign-off's early checks on the placed layout
early: $(BUILD)/place/ccd.odb
	signoff run signoff/ccd.toml --early $(BUILD)/place/ccd.def --out $(BUILD)/signoff/early

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/ccd.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/ccd.def --placed $(BUILD)/place/ccd.def

# Pictures of the floorplan and the placement
pictures: $(BUILD)/place/ccd.odb
	@mkdir -p $(BUILD)/pictures runs
	@for stage in floorplan place; do \
	  DEF=$(BUILD)/$$stage/ccd.def PICTURE_FILE=$(BUILD)/pictures/$$stage.png $(PICTURE) flow/picture.tcl > /dev/null && \
	  convert $(BUILD)/pictures/$$stage.png -resize 800x -posterize 4 -colors 8 runs/$$stage.png && \
	  echo "picture: runs/$$stage.png"; \
	done

# Sign-off's function checks on the sources
signoff-function:
	signoff run signoff/ccd.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

SIGNOFF_FUNCTION ?= lock,design,bench

# Every check that CI runs
check:
	bash scripts/run_checks.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/stamps

FORCE:
