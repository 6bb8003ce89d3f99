# Floralan-CCD build

include tools/tools.mk

BUILD := build
# Constraints of both modes, by the prefix that every own report reads them by
SDC_PREFIX ?= constraints/ccd_
export SDC_PREFIX
# The modem top's stand-in constraints that the view checks time the models in
INTEGRATION_PREFIX ?= tests/cases/integration_
export INTEGRATION_PREFIX
RTL := $(filter-out rtl/ccd_clock_gate.sv,$(sort $(wildcard rtl/*.sv))) flow/synth/ccd_clock_gate.sv
FUNC_SDC := $(SDC_PREFIX)func.sdc
FLOW_COMMON := flow/libraries.tcl flow/wires.tcl flow/regions.tcl tools/tools.mk
# A grade of the block starts from the release's outline and pins
FLOORPLAN_ENV ?=
FLOORPLAN_INPUTS ?=
# Stage settings of a grade, read by the stages that take them
FLOW_SETTINGS ?=
ECO_ENV := $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS))
STAMP := scripts/stamp.sh

.PHONY: all synth floorplan place early check-floorplan pictures clean check tools-check model signoff FORCE
.PHONY: signoff-tops view-files layout-files whatif reset-arcs
.PHONY: cts route eco gds final views check-route equiv route-picture
.PHONY: check-cells hold-report clock-report scan-sim reset-sim generated path-report

all: r13-place r13-check-floorplan

# Stage inputs, by content
$(BUILD)/stamps/synth.sum: FORCE
	@$(STAMP) $@ $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth/ccd.v FORCE
	@$(STAMP) $@ $(BUILD)/synth/ccd.v $(FUNC_SDC) flow/floorplan.tcl flow/pdn.tcl flow/scan_rules.tcl \
	  flow/scan_swap.tcl $(FLOW_COMMON) $(FLOORPLAN_INPUTS)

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
	@$(FLOORPLAN_ENV) STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/ccd.v SDC=$(FUNC_SDC) \
	  $(PNR) -log $(BUILD)/floorplan/log.txt flow/floorplan.tcl > /dev/null || \
	  { tail -20 $(BUILD)/floorplan/log.txt; exit 1; }
	@grep -E '^(Die |Cells after|Scan swap|Hard blockages|Outline of|Pins placed)' $(BUILD)/floorplan/log.txt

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
SIGNOFF_CONFIG ?= signoff/ccd.toml

early: $(BUILD)/place/ccd.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/ccd.def --out $(BUILD)/signoff/early

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/ccd.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/ccd.def --placed $(BUILD)/place/ccd.def

# Clock trees, repaired at both corners
SHIFT_SDC := $(SDC_PREFIX)shift.sdc
CTS_FLOW := flow/cts.tcl flow/corners.tcl flow/clock_report.tcl flow/timing_report.tcl flow/wires.tcl tools/tools.mk

$(BUILD)/stamps/cts.sum: $(BUILD)/place/ccd.odb FORCE
	@$(STAMP) $@ $(BUILD)/place/ccd.def $(FUNC_SDC) $(CTS_FLOW)

cts: $(BUILD)/cts/ccd.odb

$(BUILD)/cts/ccd.odb: $(BUILD)/stamps/cts.sum
	@mkdir -p $(BUILD)/cts
	@echo "clock trees: $(BUILD)/cts"
	@STAGE_DIR=$(BUILD)/cts PLACE_DB=$(BUILD)/place/ccd.odb SDC=$(FUNC_SDC) \
	  $(PNR) -log $(BUILD)/cts/log.txt flow/cts.tcl > /dev/null || \
	  { rm -f $@; tail -20 $(BUILD)/cts/log.txt; exit 1; }
	@grep -E '^(Root |Scene |Clock |Tree )' $(BUILD)/cts/log.txt

# Global and detailed routing, fill and the routed netlist
$(BUILD)/stamps/route.sum: $(BUILD)/cts/ccd.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts/ccd.def $(FUNC_SDC) flow/route.tcl $(CTS_FLOW)

route: $(BUILD)/route/ccd.odb

$(BUILD)/route/ccd.odb: $(BUILD)/stamps/route.sum
	@mkdir -p $(BUILD)/route
	@echo "routing: $(BUILD)/route"
	@STAGE_DIR=$(BUILD)/route CTS_DB=$(BUILD)/cts/ccd.odb SDC=$(FUNC_SDC) \
	  $(PNR) -log $(BUILD)/route/log.txt flow/route.tcl > /dev/null || \
	  { rm -f $@; tail -20 $(BUILD)/route/log.txt; exit 1; }
	@grep -E '^(Global route|Antenna|Tap cells|Router|Scene |Clock )' $(BUILD)/route/log.txt

# GDS of a routed stage with the kit's cell layouts
GDS_MERGE = klayout -zz -rd def_file=$(basename $<).def -rd gds_file=$@ -r flow/gds.py

$(BUILD)/route/ccd.gds: $(BUILD)/route/ccd.odb flow/gds.py
	@$(GDS_MERGE) > $(BUILD)/route/gds.log 2>&1 || { tail -20 $(BUILD)/route/gds.log; exit 1; }
	@tail -1 $(BUILD)/route/gds.log

# ECO on the routed layout for the last violations, in two rounds with both modes loaded
# The second round times the wires that the first one's buffers and resized cells were routed with.
ECO_FLOW := flow/eco.tcl flow/modes.tcl flow/clock_report.tcl flow/timing_report.tcl flow/wires.tcl tools/tools.mk
ECO_MODES = FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ECO_ROUNDS=2 REPAIR_HOLD_ARGS="$(REPAIR_HOLD_ARGS)"

$(BUILD)/stamps/eco.sum: $(BUILD)/route/ccd.odb FORCE
	@$(STAMP) $@ $(BUILD)/route/ccd.def $(FUNC_SDC) $(SHIFT_SDC) $(ECO_FLOW) $(FLOW_SETTINGS)

eco: $(BUILD)/eco/ccd.odb

$(BUILD)/eco/ccd.odb: $(BUILD)/stamps/eco.sum
	@mkdir -p $(BUILD)/eco/first
	@echo "eco: $(BUILD)/eco, two rounds in the functional and shift modes"
	@$(ECO_ENV) $(ECO_MODES) ECO_ROUND=1 STAGE_DIR=$(BUILD)/eco/first ROUTE_DB=$(BUILD)/route/ccd.odb \
	  ROUTE_DRC=$(BUILD)/route/drc.rpt $(PNR) -log $(BUILD)/eco/first/log.txt flow/eco.tcl > /dev/null || \
	  { rm -f $@; tail -20 $(BUILD)/eco/first/log.txt; exit 1; }
	@awk '/^(ECO|Router|Scene )/ && !/^ECO clock gate /' $(BUILD)/eco/first/log.txt
	@$(ECO_ENV) $(ECO_MODES) ECO_ROUND=2 STAGE_DIR=$(BUILD)/eco ROUTE_DB=$(BUILD)/eco/first/ccd.odb \
	  ROUTE_DRC=$(BUILD)/eco/first/drc.rpt $(PNR) -log $(BUILD)/eco/log.txt flow/eco.tcl > /dev/null || \
	  { rm -f $@; tail -20 $(BUILD)/eco/log.txt; exit 1; }
	@awk '/^(ECO|Router|Scene |Clock )/ && !/^ECO clock gate /' $(BUILD)/eco/log.txt

$(BUILD)/eco/ccd.gds: $(BUILD)/eco/ccd.odb flow/gds.py
	@$(GDS_MERGE) > $(BUILD)/eco/gds.log 2>&1 || { tail -20 $(BUILD)/eco/gds.log; exit 1; }
	@tail -1 $(BUILD)/eco/gds.log

gds: $(BUILD)/route/ccd.gds $(BUILD)/eco/ccd.gds

# The last layout of the flow, as sign-off and the own checks read it
final: $(BUILD)/eco/ccd.gds
	@mkdir -p $(BUILD)/final
	@cp $(BUILD)/eco/ccd.odb $(BUILD)/eco/ccd.def $(BUILD)/eco/ccd.v $(BUILD)/eco/ccd.gds $(BUILD)/eco/drc.rpt $(BUILD)/final/
	@echo "final: $(BUILD)/final/ccd.v, ccd.def, ccd.gds"

# The layout that the views and the own checks read: the flow's final layout, or any other with FINAL=FOLDER and
# FINAL_TARGET=layout-files
FINAL ?= $(BUILD)/final
FINAL_TARGET ?= final
VIEW_DIR ?= $(BUILD)/views
CHECK_DIR ?= $(BUILD)/checks
SYNTH_DIR ?= $(BUILD)/synth
RESULT_DIR ?= $(BUILD)
DESIGN_JSON ?= design.json
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))

# Hand-off views of the final layout: abstract, timing models of both modes at SS, TT and FF, SPEF, netlist, GDS, DEF,
# the constraints as each corner resolves them beside the sourced originals, and the hold report, checked against the
# netlist, the resolved constraints read back from the views, the models against the layout, and a modem top built
# from the views alone
views: $(FINAL_TARGET)
	@mkdir -p $(VIEW_DIR)
	@for corner in SS TT FF; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode DATABASE=$(FINAL)/ccd.odb VIEW_DIR=$(VIEW_DIR) \
	    $(PNR) -log $(VIEW_DIR)/$${corner}_$$mode.log flow/views.tcl > /dev/null || \
	    { tail -20 $(VIEW_DIR)/$${corner}_$$mode.log; exit 1; }; \
	  grep '^view' $(VIEW_DIR)/$${corner}_$$mode.log; \
	done; done
	@rm -rf $(VIEW_DIR)/work
	@cp $(FINAL)/ccd.v $(FINAL)/ccd.gds $(FINAL)/ccd.def $(VIEW_DIR)/
	@cp $(FUNC_SDC) $(VIEW_DIR)/ccd_func.sdc
	@cp $(SHIFT_SDC) $(VIEW_DIR)/ccd_shift.sdc
	@python3 scripts/check_views.py --dir $(VIEW_DIR)
	@$(MAKE) --no-print-directory hold-report HOLD_DIR=$(VIEW_DIR)/hold
	@mkdir -p $(CHECK_DIR)/models $(CHECK_DIR)/constraints
	@status=0; for corner in SS TT FF; do for mode in func shift; do \
	  log=$(CHECK_DIR)/constraints/$${corner}_$$mode.log; \
	  CORNER=$$corner MODE=$$mode VIEW_DIR=$(VIEW_DIR) $(PNR) -log $$log scripts/check_constraints.tcl > /dev/null || status=1; \
	  grep -E '^(constraint check|FAIL|port delays|[0-9]+ passed|Error)' $$log; \
	done; done; \
	for corner in SS TT FF; do for mode in func shift; do \
	  for side in layout model; do \
	    log=$(CHECK_DIR)/models/$${corner}_$${mode}_$$side.log; \
	    CORNER=$$corner MODE=$$mode SIDE=$$side DATABASE=$(FINAL)/ccd.odb VIEW_DIR=$(VIEW_DIR) \
	      WORK_DIR=$(CHECK_DIR)/models $(PNR) -log $$log scripts/check_models.tcl > /dev/null || status=1; \
	    grep -E '^(model check|FAIL|largest|[0-9]+ passed|Error)' $$log; \
	  done; \
	done; done; \
	for corner in SS FF; do for mode in func shift; do \
	  log=$(CHECK_DIR)/integration_$${corner}_$$mode.log; \
	  CORNER=$$corner MODE=$$mode VIEW_DIR=$(VIEW_DIR) $(PNR) -log $$log scripts/integration.tcl > /dev/null || status=1; \
	  grep -E '^(integration|FAIL|worst|[0-9]+ passed|Error)' $$log; \
	done; done; exit $$status

# The abstract and the timing models alone, which a top's flow, sign-off, the top constraint check and the reset arc
# check read; CI makes these in place of the whole views target
view-files: $(FINAL_TARGET)
	@mkdir -p $(VIEW_DIR)
	@for view in SS_func TT_func FF_func SS_shift TT_shift FF_shift; do \
	  CORNER=$${view%_*} MODE=$${view#*_} DATABASE=$(FINAL)/ccd.odb VIEW_DIR=$(VIEW_DIR) \
	    $(PNR) -log $(VIEW_DIR)/$$view.log flow/views.tcl > /dev/null || \
	    { tail -20 $(VIEW_DIR)/$$view.log; exit 1; }; \
	  grep '^view' $(VIEW_DIR)/$$view.log; \
	done
	@rm -rf $(VIEW_DIR)/work

# Routed layout check: macros, supplies, wires, router markers, constraints and slack against signoff/pending
check-route: $(FINAL_TARGET)
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in func shift; do \
	  MODE=$$mode DATABASE=$(FINAL)/ccd.odb ROUTER_REPORT=$(FINAL)/drc.rpt SPEF=$(CHECK_DIR)/route_$$mode.spef \
	    SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) PARASITICS_DIR=$(ROUTE_PARASITICS) \
	    $(PNR) -log $(CHECK_DIR)/route_$$mode.log scripts/check_route.tcl > /dev/null || status=1; \
	  grep -E '^(pending|reading|parasitics|PASS|OPEN|FAIL|checks|failed|Error)' $(CHECK_DIR)/route_$$mode.log | \
	    grep -v '^PASS  macro/'; \
	done; exit $$status

layout-files:
	@test -f $(FINAL)/ccd.odb -a -f $(FINAL)/ccd.v -a -f $(FINAL)/drc.rpt || { echo "no layout in $(FINAL)"; exit 1; }

# What-if windows: every clock pin in turn 20 ps late in shift, and pkt_clk 10 ps early and late in the functional
# mode, one corner a session
# WHATIF_SPEF=layout reads the ECO stage's extraction of the flow's own layout, signoff the parasitics of the level's
# whole sign-off run, and extract a new extraction of the layout in FINAL.
WHATIF_CASES ?= SS_func SS_shift FF_func FF_shift
WHATIF_SPEF ?= layout
whatif_spef = $(if $(filter layout,$(WHATIF_SPEF)),$(BUILD)/eco/ccd.spef,$(if $(filter signoff,$(WHATIF_SPEF)),$(BUILD)/signoff/full/parasitics/$${view%_*}.spef,extract))

whatif: $(FINAL_TARGET)
	@mkdir -p $(CHECK_DIR)/whatif
	@status=0; for view in $(WHATIF_CASES); do \
	  log=$(CHECK_DIR)/whatif/$$view.log; \
	  DATABASE=$(FINAL)/ccd.odb CORNER=$${view%_*} MODE=$${view#*_} SDC=$(SDC_PREFIX)$${view#*_}.sdc \
	    SPEF=$(call whatif_spef) WORK_DIR=$(CHECK_DIR)/whatif $(PNR) -log $$log scripts/whatif_windows.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL|whatif: [PF]|Error)' $$log || { echo "FAIL  $$view: no verdict in $$log"; status=1; }; \
	done; exit $$status

# Reset pins in the timing models: each may have arcs to its own domain's clock pin alone
reset-arcs:
	python3 scripts/check_reset_arcs.py --dir $(VIEW_DIR)

# Equivalence of the final netlist with the RTL
equiv: $(FINAL_TARGET)
	EQUIV_THREADS=$(EQUIV_THREADS) DESIGN_JSON=$(DESIGN_JSON) $(EQUIVALENCE_RUN) $(FINAL)/ccd.v $(SYNTH_DIR) $(RESULT_DIR)/equiv


# Own checks of the final layout, beside sign-off's
LAYOUT_DB ?= $(FINAL)/ccd.odb
LAYOUT_DEF ?= $(FINAL)/ccd.def
SRAM_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TIME_LIMIT := timeout 1200
hold-report clock-report path-report $(RESULT_DIR)/sim/ccd.v: PNR_THREADS := 4

check-cells:
	python3 scripts/check_cells.py --def $(LAYOUT_DEF)

HOLD_DIR ?= $(RESULT_DIR)/hold

SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json

# One session a mode and corner, as sign-off times them; the first extracts the wires and the others read its SPEF
hold-report:
	@mkdir -p $(HOLD_DIR)
	@echo "hold report: $(LAYOUT_DB)"
	@rm -f $(HOLD_DIR)/summary.txt $(HOLD_DIR)/hold_report.txt $(HOLD_DIR)/chains_*.tsv $(HOLD_DIR)/ccd.spef
	@for corner in SS TT FF; do for mode in func shift; do \
	  log=$(HOLD_DIR)/$${corner}_$$mode.log; \
	  wires=$$([ -f $(HOLD_DIR)/ccd.spef ] && echo SPEF=$(HOLD_DIR)/ccd.spef); \
	  env $$wires CORNER=$$corner MODE=$$mode DATABASE=$(LAYOUT_DB) REPORT_DIR=$(HOLD_DIR) \
	    $(TIME_LIMIT) $(PNR) scripts/hold_report.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(reading|parasitics|hold buffers|buffer chains|scene|FAIL  input|Error)' $$log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done; done
	@python3 scripts/hold_summary.py --dir $(HOLD_DIR) --def $(LAYOUT_DEF) --signoff $(SIGNOFF_REPORT)

clock-report:
	@mkdir -p $(RESULT_DIR)/clock
	@echo "clock report: $(LAYOUT_DB)"
	@DATABASE=$(LAYOUT_DB) REPORT_DIR=$(RESULT_DIR)/clock $(TIME_LIMIT) $(PNR) scripts/clock_report.tcl > $(RESULT_DIR)/clock/log.txt 2>&1; \
	  status=$$?; grep -E '^(reading|parasitics|tree of|clock sinks|PASS|FAIL|report|Error)' $(RESULT_DIR)/clock/log.txt; \
	  exit $$status

# Setup paths at SS by unit and path class, on a stage's database (PATH_STAGE=place, cts, route or final)
PATH_STAGE ?= final
path-report:
	@mkdir -p $(RESULT_DIR)/paths/$(PATH_STAGE)
	@echo "path report: $(BUILD)/$(PATH_STAGE)/ccd.odb"
	@CORNER=SS MODE=func DATABASE=$(BUILD)/$(PATH_STAGE)/ccd.odb REPORT_DIR=$(RESULT_DIR)/paths/$(PATH_STAGE) \
	  $(TIME_LIMIT) $(PNR) scripts/path_classes.tcl > $(RESULT_DIR)/paths/$(PATH_STAGE)/log.txt 2>&1 || \
	  { grep -E '^(FAIL|Error)' $(RESULT_DIR)/paths/$(PATH_STAGE)/log.txt; exit 1; }
	@grep -E '^(clocks|parasitics|endpoints|paths):' $(RESULT_DIR)/paths/$(PATH_STAGE)/log.txt
	@python3 scripts/path_classes.py --dir $(RESULT_DIR)/paths/$(PATH_STAGE) \
	  --title "Setup at SS by unit and path class: $(BUILD)/$(PATH_STAGE)" > $(RESULT_DIR)/paths/$(PATH_STAGE)/report.rst
	@sed -n 4p $(RESULT_DIR)/paths/$(PATH_STAGE)/report.rst

# Netlist of the layout, and run-time copies of the kit's cell models for each threshold flavour
$(RESULT_DIR)/stamps/netlist.sum: FORCE
	@$(STAMP) $@ $(LAYOUT_DB) scripts/write_netlist.tcl

$(RESULT_DIR)/sim/ccd.v: $(RESULT_DIR)/stamps/netlist.sum
	@mkdir -p $(RESULT_DIR)/sim
	@DATABASE=$(LAYOUT_DB) NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(RESULT_DIR)/sim/netlist.log 2>&1 || \
	  { tail -5 $(RESULT_DIR)/sim/netlist.log; exit 1; }
	@echo "netlist: $@ from $(LAYOUT_DB)"

$(RESULT_DIR)/sim/cells.f:
	@mkdir -p $(RESULT_DIR)/sim/cells
	@for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(RESULT_DIR)/sim/cells/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	@ls $(RESULT_DIR)/sim/cells/*.v > $@

# Scan shift through every chain of the netlist
scan-sim: $(RESULT_DIR)/sim/ccd.v $(RESULT_DIR)/sim/cells.f
	@mkdir -p $(RESULT_DIR)/scan
	python3 scripts/scan_chains.py --netlist $(RESULT_DIR)/sim/ccd.v --out $(RESULT_DIR)/scan/chains.hex
	@cat $(RESULT_DIR)/sim/cells.f > $(RESULT_DIR)/scan/files.f
	@printf '%s\n' $(SRAM_MODELS) $(RESULT_DIR)/sim/ccd.v tests/scan/scan_tb.sv >> $(RESULT_DIR)/scan/files.f
	$(TIME_LIMIT) $(call SIMULATE_NETLIST,scan_tb,$(RESULT_DIR)/scan/files.f) +chains=$(RESULT_DIR)/scan/chains.hex

# Reset in four states, on the RTL and on the netlist
reset-sim: $(RESULT_DIR)/sim/ccd.v $(RESULT_DIR)/sim/cells.f
	@mkdir -p $(RESULT_DIR)/reset
	@printf '%s\n' $(RESET_RTL) $(SRAM_MODELS) tests/reset/reset_tb.sv > $(RESULT_DIR)/reset/rtl.f
	@echo "reset: RTL"
	$(TIME_LIMIT) $(call SIMULATE_TOP,reset_tb,$(RESULT_DIR)/reset/rtl.f)
	@cat $(RESULT_DIR)/sim/cells.f > $(RESULT_DIR)/reset/netlist.f
	@printf '%s\n' $(SRAM_MODELS) $(RESULT_DIR)/sim/ccd.v tests/reset/reset_tb.sv >> $(RESULT_DIR)/reset/netlist.f
	@echo "reset: netlist of $(LAYOUT_DB)"
	$(TIME_LIMIT) $(call SIMULATE_NETLIST,reset_tb,$(RESULT_DIR)/reset/netlist.f)

# Pictures of the floorplan and the placement
pictures: $(BUILD)/place/ccd.odb
	@mkdir -p $(BUILD)/pictures runs
	@for stage in floorplan place; do \
	  DEF=$(BUILD)/$$stage/ccd.def PICTURE_FILE=$(BUILD)/pictures/$$stage.png $(PICTURE) flow/picture.tcl > /dev/null && \
	  convert $(BUILD)/pictures/$$stage.png -resize 800x -posterize 4 -colors 8 runs/$$stage.png && \
	  echo "picture: runs/$$stage.png"; \
	done

# Picture of the final layout with its signal wires
ROUTE_PICTURE ?= runs/route.png

route-picture: final
	@mkdir -p $(BUILD)/pictures runs
	@DEF=$(BUILD)/final/ccd.def PICTURE_FILE=$(BUILD)/pictures/route.png PICTURE_WIRES=1 $(PICTURE) flow/picture.tcl > /dev/null && \
	  convert $(BUILD)/pictures/route.png -resize 800x -posterize 4 -colors 8 $(ROUTE_PICTURE) && \
	  echo "picture: $(ROUTE_PICTURE)"

# Generated sources and test cases, made again under build/generated for sign-off to compare with the committed ones
generated:
	@rm -rf $(BUILD)/generated
	@mkdir -p $(BUILD)/generated/rtl $(BUILD)/generated/tests/cases
	@cp -r model $(BUILD)/generated/
	@mkdir -p $(BUILD)/generated/tests/dec && cp tests/dec/gen_cases.py $(BUILD)/generated/tests/dec/
	@python3 $(BUILD)/generated/model/gen_cases.py > $(BUILD)/generated/log.txt
	@python3 $(BUILD)/generated/tests/dec/gen_cases.py >> $(BUILD)/generated/log.txt
	@echo "generated: $$(find $(BUILD)/generated/rtl $(BUILD)/generated/tests/cases -type f | wc -l) files under $(BUILD)/generated"

# Murphi models of the slot protocols, outside CI
model:
	bash model/murphi/run.sh

# SIGNOFF_FLAGS=--release applies the release bars, under which no item may be open
SIGNOFF_FLAGS ?=

# Sign-off's function checks, as the r13-signoff-function targets run them
SIGNOFF_FUNCTION ?= lock,design,bench

# Revision 1.3's levels first, then the tops, whose levels check reads the blocks' runs. Earlier releases stand
# signed off in their records.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-r13 || status=1; \
	$(MAKE) --no-print-directory signoff-tops || status=1; \
	exit $$status

TOP_OWN_CHECKS := top-sdc-check top-flat-timing top-clock-pins top-clock-slew top-hold-report top-drc-markers
TOP1600_OWN_CHECKS := top1600-sdc-check top1600-flat-timing top1600-clock-pins top1600-clock-slew top1600-hold-report \
  top1600-drc-markers

# The tops run without the release bars while their drc tool rows stand in the pending list: sign-off's drc at a top
# does not take the SRAMs inside the hardened block as their LEF pins, and the release bars leave no item open, a
# tool item included. Each top's run must then end SIGNOFF OPEN with only those drc rows open
# (scripts/check_top_verdict.py), and the SRAM marker check (top-drc-markers) stands in for the rows.
TOP_SIGNOFF_FLAGS = $(filter-out --release,$(SIGNOFF_FLAGS))

signoff-tops: top-source top-final top1600-final
	@status=0; \
	signoff run signoff/ccd_top.toml $(TOP_SIGNOFF_FLAGS) --out $(BUILD)/top/signoff/full; \
	python3 scripts/check_top_verdict.py $(BUILD)/top/signoff/full/report.json || status=1; \
	for target in $(TOP_OWN_CHECKS); do \
	  echo "own check of the 1.45 GHz top: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	signoff run signoff/ccd_top_1600.toml $(TOP_SIGNOFF_FLAGS) --out $(BUILD)/top1600/signoff/full; \
	python3 scripts/check_top_verdict.py $(BUILD)/top1600/signoff/full/report.json || status=1; \
	for target in $(TOP1600_OWN_CHECKS); do \
	  echo "own check of the 1.6 GHz top: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status

# Every check that CI runs
check:
	bash scripts/run_checks.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/stamps

# Revision 1.3 of both grades, each a fresh layout
include flow/r13.mk

# The stand-in modem top, with either grade's layout of the block as a hardened macro
# The top holds revision 1.3, and its bench is revision 1.3's bench with top/bench.patch applied, for both grades.
include tools/top.mk
TOP_BENCH := $(BUILD)/top/source/tb/ccd_tb.sv

.PHONY: top-source top-signoff-function top1600-signoff-function

$(BUILD)/top/stamps/bench.sum: $(R13_SOURCE)/applied FORCE
	@$(STAMP) $@ $(R13_SOURCE)/tb/ccd_tb.sv top/bench.patch top/bench.sh

$(TOP_BENCH): $(BUILD)/top/stamps/bench.sum
	@sh top/bench.sh $(BUILD)/top/source

top-source: r13-source $(TOP_BENCH)

# CI's checks of both tops: sign-off's layout and timing checks on the routed top, and its early check on the placed one
.PHONY: top-check-layout top1600-check-layout top-early top1600-early
TOP_LAYOUT_CHECKS := placement,macros,grid,routing,parasitics,slack,electrical,constrained,sdc,exceptions

top-check-layout: top-final
	signoff run signoff/ccd_top.toml --only $(TOP_LAYOUT_CHECKS) -j 4 --out $(BUILD)/top/signoff/layout

top1600-check-layout: top1600-final
	signoff run signoff/ccd_top_1600.toml --only $(TOP_LAYOUT_CHECKS) -j 4 --out $(BUILD)/top1600/signoff/layout

top-early: top-place
	signoff run signoff/ccd_top.toml --early $(BUILD)/top/place/ccd_top.def --out $(BUILD)/top/signoff/early

top1600-early: top1600-place
	signoff run signoff/ccd_top_1600.toml --early $(BUILD)/top1600/place/ccd_top.def --out $(BUILD)/top1600/signoff/early

# Sign-off's function checks of both tops
top-signoff-function: top-source
	signoff run signoff/ccd_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/top/signoff/function

top1600-signoff-function: top-source
	signoff run signoff/ccd_top_1600.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/top1600/signoff/function

FORCE:

# Layout of both stand-in modem tops
include flow/top/top.mk
include flow/top/checks.mk
