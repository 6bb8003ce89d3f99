# Layout of the stand-in modem top
# make top-final builds the top around revision 1.3's layout of the block at 1.45 GHz into build/top, and
# top1600-final the same around the 1.6 GHz grade into build/top1600. Stages: synth, floorplan, pins, place, cts,
# route, eco, final, picture. The top reads the block's view files, and its final netlist and constraints for the
# block's own pin arrivals, and never runs the block's own targets.

# The build folders are named outright: a grade's make call sets BUILD to the grade's own folder.
TOP_ROOT := build
TOP_RTL := $(sort $(wildcard top/rtl/*.sv))
TOP_FLOW_COMMON := flow/top/libraries.tcl flow/wires.tcl tools/tools.mk
TOP_TIMING_FLOW := flow/top/corners.tcl flow/top/clock_report.tcl flow/top/balance.tcl flow/top/hold_report.tcl \
  flow/timing_report.tcl flow/wires.tcl tools/tools.mk

# The stages of one top: $(1) target prefix, $(2) build folder, $(3) the block's build folder, $(4) constraints
# prefix, $(5) picture, $(6) the block's constraints prefix
define TOP_LAYOUT

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-picture

# Synthesis, with the block as its Liberty cell at SS
$(2)/stamps/synth.sum: FORCE
	@$$(STAMP) $$@ $$(TOP_RTL) $(4)func.sdc $(3)/views/ccd_ss.lib tools/synth_top.tcl tools/top.mk tools/tools.mk

$(1)-synth: $(2)/synth/ccd_top.v

$(2)/synth/ccd_top.v: $(2)/stamps/synth.sum
	@mkdir -p $(2)/synth
	@echo "synthesis of ccd_top: $$(words $$(TOP_RTL)) sources, block $(3)/views/ccd_ss.lib"
	@$$(SYNTHESIZE_TOP) $(2)/synth $(4)func.sdc $(3)/views/ccd_ss.lib $$(TOP_RTL) > $(2)/synth/log.txt 2>&1 || \
	  { tail -20 $(2)/synth/log.txt; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(2)/synth/log.txt

# Floorplan: the block at the centre, fences, taps, ports and the grid
$(2)/stamps/floorplan.sum: $(2)/synth/ccd_top.v FORCE
	@$$(STAMP) $$@ $(2)/synth/ccd_top.v $(4)func.sdc flow/top/floorplan.tcl flow/top/pdn.tcl $$(TOP_FLOW_COMMON) \
	  $(3)/views/ccd.lef $(3)/views/ccd_ss.lib

$(1)-floorplan: $(2)/floorplan/ccd_top.odb

$(2)/floorplan/ccd_top.odb: $(2)/stamps/floorplan.sum
	@mkdir -p $(2)/floorplan
	@echo "floorplan: $(2)/floorplan"
	@BLOCK_VIEWS=$(3)/views STAGE_DIR=$(2)/floorplan NETLIST=$(2)/synth/ccd_top.v SDC=$(4)func.sdc \
	  $$(PNR) -log $(2)/floorplan/log.txt flow/top/floorplan.tcl > /dev/null || \
	  { rm -f $$@; tail -20 $(2)/floorplan/log.txt; exit 1; }
	@grep -E '^(Die |Block |Fence |Cells in)' $(2)/floorplan/log.txt

# Placement and port buffers
$(2)/stamps/place.sum: $(2)/floorplan/ccd_top.odb FORCE
	@$$(STAMP) $$@ $(2)/floorplan/ccd_top.def $(4)func.sdc flow/top/place.tcl flow/timing_report.tcl $$(TOP_FLOW_COMMON) \
	  $(3)/views/ccd.lef $(3)/views/ccd_ss.lib

$(1)-place: $(2)/place/ccd_top.odb

$(2)/place/ccd_top.odb: $(2)/stamps/place.sum
	@mkdir -p $(2)/place
	@echo "placement: $(2)/place"
	@BLOCK_VIEWS=$(3)/views STAGE_DIR=$(2)/place FLOORPLAN_DB=$(2)/floorplan/ccd_top.odb SDC=$(4)func.sdc \
	  $$(PNR) -log $(2)/place/log.txt flow/top/place.tcl > /dev/null || \
	  { rm -f $$@; tail -20 $(2)/place/log.txt; exit 1; }
	@grep -E '^(Clock |Fence )' $(2)/place/log.txt

# The block's clock pin arrivals in its own functional run at SS and FF, which the pin branches are fitted to: the
# block's netlist and hand-off wires with its constraints, each clock port driven by the constraints' driving cell
$(2)/stamps/pins.sum: FORCE
	@$$(STAMP) $$@ $(3)/final/ccd.v $(3)/views/ccd.spef $(6)func.sdc scripts/top_clock_pins.tcl tools/tools.mk

$(2)/pins/block_func_FF.txt: $(2)/stamps/pins.sum
	@mkdir -p $(2)/pins
	@for corner in SS FF; do \
	  rm -f $(2)/pins/block_func_$$$$corner.txt; \
	  CORNER=$$$$corner MODE=func SIDE=block REPORT_DIR=$(2)/pins BLOCK_NETLIST=$(3)/final/ccd.v \
	    BLOCK_SPEF=$(3)/views/ccd.spef BLOCK_SDC=$(6)func.sdc \
	    $$(PNR) -log $(2)/pins/block_func_$$$$corner.log scripts/top_clock_pins.tcl > /dev/null || \
	    { rm -f $$@; tail -20 $(2)/pins/block_func_$$$$corner.log; exit 1; }; \
	done
	@echo "block pins: $(2)/pins/block_func_SS.txt, block_func_FF.txt"

# Clock trees against the block's insertion delay, repaired in both modes at both corners
$(2)/stamps/cts.sum: $(2)/place/ccd_top.odb $(2)/pins/block_func_FF.txt FORCE
	@$$(STAMP) $$@ $(2)/place/ccd_top.def $(4)func.sdc $(4)shift.sdc flow/top/cts.tcl $$(TOP_TIMING_FLOW) \
	  $(2)/pins/block_func_SS.txt $(2)/pins/block_func_FF.txt $(3)/views/ccd.lef $(3)/views/ccd_ss.lib \
	  $(3)/views/ccd_ff.lib

$(1)-cts: $(2)/cts/ccd_top.odb

$(2)/cts/ccd_top.odb: $(2)/stamps/cts.sum
	@mkdir -p $(2)/cts
	@echo "clock trees: $(2)/cts"
	@BLOCK_PINS_DIR=$(2)/pins BLOCK_VIEWS=$(3)/views STAGE_DIR=$(2)/cts PLACE_DB=$(2)/place/ccd_top.odb SDC=$(4)func.sdc SHIFT_SDC=$(4)shift.sdc \
	  $$(PNR) -log $(2)/cts/log.txt flow/top/cts.tcl > /dev/null || \
	  { rm -f $$@; tail -20 $(2)/cts/log.txt; exit 1; }
	@grep -E '^(Root |Scene |Tree )' $(2)/cts/log.txt | tail -20

# Global and detailed routing, hold repair and fill
$(2)/stamps/route.sum: $(2)/cts/ccd_top.odb FORCE
	@$$(STAMP) $$@ $(2)/cts/ccd_top.def $(4)func.sdc $(4)shift.sdc flow/top/route.tcl $$(TOP_TIMING_FLOW) \
	  $(3)/views/ccd.lef $(3)/views/ccd_ss.lib $(3)/views/ccd_ff.lib

$(1)-route: $(2)/route/ccd_top.odb

$(2)/route/ccd_top.odb: $(2)/stamps/route.sum
	@mkdir -p $(2)/route
	@echo "routing: $(2)/route"
	@BLOCK_VIEWS=$(3)/views STAGE_DIR=$(2)/route CTS_DB=$(2)/cts/ccd_top.odb SDC=$(4)func.sdc SHIFT_SDC=$(4)shift.sdc \
	  $$(PNR) -log $(2)/route/log.txt flow/top/route.tcl > /dev/null || \
	  { rm -f $$@; tail -20 $(2)/route/log.txt; exit 1; }
	@grep -E '^(Global route|Antenna|Tap cells|Router|Repair|Ports held|Hold|Scene )' $(2)/route/log.txt

# The trees balanced again and hold repaired on the extracted wires
$(2)/stamps/eco.sum: $(2)/route/ccd_top.odb FORCE
	@$$(STAMP) $$@ $(2)/route/ccd_top.def $(4)func.sdc $(4)shift.sdc flow/top/eco.tcl $$(TOP_TIMING_FLOW) \
	  $(2)/pins/block_func_SS.txt $(2)/pins/block_func_FF.txt $(3)/views/ccd.lef $(3)/views/ccd_ss.lib \
	  $(3)/views/ccd_ff.lib

$(1)-eco: $(2)/eco/ccd_top.odb

$(2)/eco/ccd_top.odb: $(2)/stamps/eco.sum
	@mkdir -p $(2)/eco
	@echo "eco: $(2)/eco"
	@BLOCK_PINS_DIR=$(2)/pins BLOCK_VIEWS=$(3)/views BLOCK_REPORT=$(3)/signoff/full/report.json STAGE_DIR=$(2)/eco \
	  ROUTE_DB=$(2)/route/ccd_top.odb ROUTE_DRC=$(2)/route/drc.rpt SDC=$(4)func.sdc SHIFT_SDC=$(4)shift.sdc $$(PNR) -log $(2)/eco/log.txt flow/top/eco.tcl > /dev/null || \
	  { rm -f $$@; tail -20 $(2)/eco/log.txt; exit 1; }
	@grep -E '^(ECO|Router|Hold|Scene |Tree |Percentage drop|Drop)' $(2)/eco/log.txt | tail -28

# GDS of the top with the block's GDS and the kit's cell layouts
$(2)/eco/ccd_top.gds: $(2)/eco/ccd_top.odb flow/top/gds.py $(3)/views/ccd.lef $(3)/final/ccd.gds
	@klayout -zz -rd def_file=$(2)/eco/ccd_top.def -rd gds_file=$$@ -rd block_lef=$(3)/views/ccd.lef \
	  -rd block_gds=$(3)/final/ccd.gds -r flow/top/gds.py > $(2)/eco/gds.log 2>&1 || \
	  { rm -f $$@; tail -20 $(2)/eco/gds.log; exit 1; }
	@tail -1 $(2)/eco/gds.log

# The last layout, as sign-off reads it
$(1)-final: $(2)/final/ccd_top.gds

$(2)/final/ccd_top.gds: $(2)/eco/ccd_top.gds
	@mkdir -p $(2)/final
	@cp $(2)/eco/ccd_top.odb $(2)/eco/ccd_top.def $(2)/eco/ccd_top.v $(2)/eco/drc.rpt $(2)/final/
	@cp $(2)/eco/ccd_top.gds $$@
	@echo "final: $(2)/final/ccd_top.odb, ccd_top.def, ccd_top.v, ccd_top.gds"

# Picture of the final layout with its signal wires
$(1)-picture: $(5)

$(5): $(2)/final/ccd_top.gds flow/top/picture.tcl
	@mkdir -p $(2)/pictures $$(dir $$@)
	@BLOCK_VIEWS=$(3)/views DEF=$(2)/final/ccd_top.def PICTURE_FILE=$(2)/pictures/route.png PICTURE_WIRES=1 \
	  $$(PICTURE) flow/top/picture.tcl > /dev/null && \
	  convert $(2)/pictures/route.png -resize 800x -posterize 4 -colors 8 $$@ && \
	  echo "picture: $$@"

endef

$(eval $(call TOP_LAYOUT,top,$(TOP_ROOT)/top,$(TOP_ROOT)/r13,constraints/ccd_top_,runs/top.png,constraints/ccd_r13_))
$(eval $(call TOP_LAYOUT,top1600,$(TOP_ROOT)/top1600,$(TOP_ROOT)/r13g,constraints/ccd_top_1600_,runs/top1600.png,constraints/ccd_r13_1600_))

# Equivalence of each top's RTL, synthesized and layout netlists, the block compared at its pins
# A copy of a layout's netlist is checked with TOP_EQUIV_NETLIST and TOP_EQUIV_DIR set, both below the top's folder.
.PHONY: top-equiv top1600-equiv
TOP_EQUIV_NETLIST ?= final/ccd_top.v
TOP_EQUIV_DIR ?= equiv
top_equiv_inputs = $(TOP_RTL) $(1)/$(TOP_EQUIV_NETLIST) $(1)/synth/ccd_top.v $(1)/synth/stages/hints.lec \
  $(2)/views/ccd_ss.lib tools/equiv_top.sh tools/equiv_top.yaml tools/equiv_top_layout.yaml tools/top.mk

top-equiv: $(call top_equiv_inputs,$(TOP_ROOT)/top,$(TOP_ROOT)/r13)
	@EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIVALENCE_TOP) $(TOP_ROOT)/top/$(TOP_EQUIV_NETLIST) $(TOP_ROOT)/top/synth \
	  $(TOP_ROOT)/r13/views/ccd_ss.lib $(TOP_ROOT)/top/$(TOP_EQUIV_DIR)

top1600-equiv: $(call top_equiv_inputs,$(TOP_ROOT)/top1600,$(TOP_ROOT)/r13g)
	@EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIVALENCE_TOP) $(TOP_ROOT)/top1600/$(TOP_EQUIV_NETLIST) $(TOP_ROOT)/top1600/synth \
	  $(TOP_ROOT)/r13g/views/ccd_ss.lib $(TOP_ROOT)/top1600/$(TOP_EQUIV_DIR)
