# Own checks of the stand-in modem top: top-* on the 1.45 GHz block, top1600-* on the 1.6 GHz grade

.PHONY: top-flat-timing top-clock-pins top-hold-report top-sdc-check top-drc-markers top1600-drc-markers
.PHONY: top1600-flat-timing top1600-clock-pins top1600-hold-report top1600-sdc-check
.PHONY: top-clock-slew top1600-clock-slew

TOP_CHECKS := flat-timing clock-pins hold-report sdc-check clock-slew
TOP_CHECK_LIMIT := timeout 1800
# Sign-off runs whose parasitics the checks read: the top's, and the block's own
# The top's netlist must be of the layout that its run extracted; the checks refuse wires that leave a net out.
TOP_SIGNOFF_RUN ?= full
BLOCK_SIGNOFF_RUN ?= full
TOP_NETLIST_PATH ?= final/ccd_top.v
# Names that the top's hold repair gives its buffers
TOP_HOLD_PATTERN ?= ^hold[0-9]+$$

# Each grade's top, block and constraints
$(TOP_CHECKS:%=top-%): CHECK_TOP := $(BUILD)/top
$(TOP_CHECKS:%=top-%): CHECK_BLOCK := $(BUILD)/r13
$(TOP_CHECKS:%=top-%): CHECK_TOP_SDC := constraints/ccd_top_
$(TOP_CHECKS:%=top-%): CHECK_BLOCK_SDC := constraints/ccd_r13_
$(TOP_CHECKS:%=top1600-%): CHECK_TOP := $(BUILD)/top1600
$(TOP_CHECKS:%=top1600-%): CHECK_BLOCK := $(BUILD)/r13g
$(TOP_CHECKS:%=top1600-%): CHECK_TOP_SDC := constraints/ccd_top_1600_
$(TOP_CHECKS:%=top1600-%): CHECK_BLOCK_SDC := constraints/ccd_r13_1600_
$(TOP_CHECKS:%=top-%) $(TOP_CHECKS:%=top1600-%): PNR_THREADS := 4

# Files each check reads: top folder, block folder, top constraints prefix, block constraints prefix
top_layout_inputs = $(1)/$(TOP_NETLIST_PATH) $(1)/signoff/$(TOP_SIGNOFF_RUN)/parasitics/SS.spef \
  $(1)/signoff/$(TOP_SIGNOFF_RUN)/parasitics/FF.spef $(3)func.sdc $(3)shift.sdc $(2)/views/ccd.lef \
  $(2)/views/ccd_ss.lib $(2)/views/ccd_ff.lib $(2)/views/ccd_shift_ss.lib $(2)/views/ccd_shift_ff.lib
top_flat_inputs = $(call top_layout_inputs,$(1),$(2),$(3)) $(2)/final/ccd.v \
  $(2)/signoff/$(BLOCK_SIGNOFF_RUN)/parasitics/SS.spef $(2)/signoff/$(BLOCK_SIGNOFF_RUN)/parasitics/FF.spef \
  $(4)func.sdc $(4)shift.sdc scripts/top_flat_timing.tcl
top_clock_inputs = $(call top_layout_inputs,$(1),$(2),$(3)) $(2)/clock/clock_report.txt $(2)/final/ccd.v \
  $(2)/signoff/$(BLOCK_SIGNOFF_RUN)/parasitics/SS.spef $(2)/signoff/$(BLOCK_SIGNOFF_RUN)/parasitics/FF.spef \
  $(4)func.sdc $(4)shift.sdc scripts/top_clock_pins.tcl tests/cases/top_clock_pins_late_dec.tcl \
  tests/cases/top_clock_pins_late_rxb.tcl
top_hold_inputs = $(call top_layout_inputs,$(1),$(2),$(3)) scripts/top_hold_report.tcl
top_slew_inputs = $(call top_layout_inputs,$(1),$(2),$(3)) $(1)/signoff/$(TOP_SIGNOFF_RUN)/parasitics/TT.spef \
  $(2)/views/ccd_tt.lib $(2)/views/ccd_shift_tt.lib scripts/top_clock_slew.tcl
top_sdc_inputs = $(3)func.sdc $(3)shift.sdc $(2)/views/ccd_ss.lib $(2)/views/ccd_ff.lib $(2)/views/ccd_shift_ss.lib \
  $(2)/views/ccd_shift_ff.lib scripts/check_top_sdc.py tests/cases/top_sdc_extra_exception.sdc

top-flat-timing: $(call top_flat_inputs,$(BUILD)/top,$(BUILD)/r13,constraints/ccd_top_,constraints/ccd_r13_)
top1600-flat-timing: $(call top_flat_inputs,$(BUILD)/top1600,$(BUILD)/r13g,constraints/ccd_top_1600_,constraints/ccd_r13_1600_)
top-clock-pins: $(call top_clock_inputs,$(BUILD)/top,$(BUILD)/r13,constraints/ccd_top_,constraints/ccd_r13_)
top1600-clock-pins: $(call top_clock_inputs,$(BUILD)/top1600,$(BUILD)/r13g,constraints/ccd_top_1600_,constraints/ccd_r13_1600_)
top-hold-report: $(call top_hold_inputs,$(BUILD)/top,$(BUILD)/r13,constraints/ccd_top_)
top1600-hold-report: $(call top_hold_inputs,$(BUILD)/top1600,$(BUILD)/r13g,constraints/ccd_top_1600_)
top-clock-slew: $(call top_slew_inputs,$(BUILD)/top,$(BUILD)/r13,constraints/ccd_top_)
top1600-clock-slew: $(call top_slew_inputs,$(BUILD)/top1600,$(BUILD)/r13g,constraints/ccd_top_1600_)
top-sdc-check: $(call top_sdc_inputs,$(BUILD)/top,$(BUILD)/r13,constraints/ccd_top_)
top1600-sdc-check: $(call top_sdc_inputs,$(BUILD)/top1600,$(BUILD)/r13g,constraints/ccd_top_1600_)

# Session variables of one mode and corner; the shell sets mode, corner and lower
TOP_SESSION = CORNER=$$corner MODE=$$mode TOP_NETLIST=$(CHECK_TOP)/$(TOP_NETLIST_PATH) \
  TOP_SPEF=$(CHECK_TOP)/signoff/$(TOP_SIGNOFF_RUN)/parasitics/$$corner.spef TOP_SDC=$(CHECK_TOP_SDC)$$mode.sdc \
  BLOCK_LEF=$(CHECK_BLOCK)/views/ccd.lef MODEL=$(CHECK_BLOCK)/views/ccd_$$model_mode$$lower.lib
TOP_SCENES = for corner in SS FF; do for mode in func shift; do \
  lower=$$(echo $$corner | tr A-Z a-z); model_mode=$$([ $$mode = shift ] && echo shift_);

# Flat timing across the block beside the model's, each mode and corner; the model side goes first
top-flat-timing top1600-flat-timing:
	@mkdir -p $(CHECK_TOP)/checks/flat
	@status=0; $(TOP_SCENES) \
	  for side in model flat; do \
	    log=$(CHECK_TOP)/checks/flat/$${mode}_$${corner}_$$side.log; \
	    $(TOP_SESSION) SIDE=$$side REPORT_DIR=$(CHECK_TOP)/checks/flat BLOCK_NETLIST=$(CHECK_BLOCK)/final/ccd.v \
	      BLOCK_SPEF=$(CHECK_BLOCK)/signoff/$(BLOCK_SIGNOFF_RUN)/parasitics/$$corner.spef \
	      BLOCK_SDC=$(CHECK_BLOCK_SDC)$$mode.sdc $(TOP_CHECK_LIMIT) $(PNR) -log $$log scripts/top_flat_timing.tcl \
	      > /dev/null || status=1; \
	    grep -E '^(flat timing|FAIL|axi capture|pins moved|PASS  pin|worst|[0-9]+ passed|Error)' $$log || { echo "FAIL  no result in $$log"; status=1; }; \
	  done; \
	done; done; \
	echo "flagged rows, over 4 ps from the model: grep ^FLAG $(CHECK_TOP)/checks/flat/*_flat.log"; exit $$status

# Clock arrivals at the block's pins, in its own run and at the top, and at the neighbours' registers; then the
# check's own failing cases, a late dec_clk pin in the functional mode and a late rxb_clk pin in the shift mode
TOP_PINS_DIR = $(CHECK_TOP)/checks/clock_pins
TOP_PINS_SESSION = $(TOP_SESSION) SIDE=top BLOCK_PINS=$(TOP_PINS_DIR)/block_$${mode}_$$corner.txt \
  BLOCK_CLOCK_REPORT=$(CHECK_BLOCK)/clock/clock_report.txt

top-clock-pins top1600-clock-pins:
	@mkdir -p $(TOP_PINS_DIR)
	@status=0; $(TOP_SCENES) \
	  log=$(TOP_PINS_DIR)/block_$${mode}_$$corner.log; rm -f $(TOP_PINS_DIR)/block_$${mode}_$$corner.txt; \
	  CORNER=$$corner MODE=$$mode SIDE=block REPORT_DIR=$(TOP_PINS_DIR) BLOCK_NETLIST=$(CHECK_BLOCK)/final/ccd.v \
	    BLOCK_SPEF=$(CHECK_BLOCK)/signoff/$(BLOCK_SIGNOFF_RUN)/parasitics/$$corner.spef BLOCK_SDC=$(CHECK_BLOCK_SDC)$$mode.sdc \
	    $(TOP_CHECK_LIMIT) $(PNR) -log $$log scripts/top_clock_pins.tcl > /dev/null || status=1; \
	  grep -E '^(block pins|FAIL|Error)' $$log || { echo "FAIL  no result in $$log"; status=1; }; \
	  log=$(TOP_PINS_DIR)/$${mode}_$$corner.log; \
	  $(TOP_PINS_SESSION) REPORT_DIR=$(TOP_PINS_DIR) $(TOP_CHECK_LIMIT) $(PNR) -log $$log scripts/top_clock_pins.tcl \
	    > /dev/null || status=1; \
	  grep -E '^(clock pins|block dec|FAIL|PASS  dec|spread|[0-9]+ passed|Error)' $$log || \
	    { echo "FAIL  no result in $$log"; status=1; }; \
	done; done; \
	for case in late_dec:func:dec/pkt late_rxb:shift:shift.window; do \
	  name=$${case%%:*}; mode=$$(echo $$case | cut -d: -f2); expected=$${case##*:}; \
	  corner=SS; lower=ss; model_mode=$$([ $$mode = shift ] && echo shift_); log=$(TOP_PINS_DIR)/$$name.log; \
	  $(TOP_PINS_SESSION) REPORT_DIR=$(TOP_PINS_DIR)/$$name TEST_HOOK=tests/cases/top_clock_pins_$$name.tcl \
	    $(TOP_CHECK_LIMIT) $(PNR) -log $$log scripts/top_clock_pins.tcl > /dev/null; \
	  if [ $$? -eq 1 ] && grep -q "^FAIL  $$expected" $$log; then \
	    echo "PASS  case $$name fails as it should: $$(grep "^FAIL  $$expected" $$log | head -1)"; \
	  else \
	    echo "FAIL  case $$name did not fail on $$expected, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# Hold buffers by interface in each mode and corner
top-hold-report top1600-hold-report:
	@mkdir -p $(CHECK_TOP)/checks/hold
	@status=0; $(TOP_SCENES) \
	  log=$(CHECK_TOP)/checks/hold/$${mode}_$$corner.log; \
	  $(TOP_SESSION) HOLD_PATTERN='$(TOP_HOLD_PATTERN)' REPORT_DIR=$(CHECK_TOP)/checks/hold \
	    $(TOP_CHECK_LIMIT) $(PNR) -log $$log scripts/top_hold_report.tcl > /dev/null || status=1; \
	  grep -E '^(hold report|hold buffers|FAIL|FINDING|PASS  axi|[0-9]+ passed|Error)' $$log || { echo "FAIL  no result in $$log"; status=1; }; \
	  awk -v scene="$$mode $$corner" '$$NF == "needed" && $$3 > 0 { print "needed in " scene ": " $$2 ", " $$3 " buffers, hold " $$4 " ps, without " $$5 " ps" }' $$log; \
	done; done; exit $$status

# Slew on every clock path pin against the constraints' clock-path transition limit, in each mode at SS, TT and FF;
# then the check's own failing case, the functional mode at SS held to 30 ps
top-clock-slew top1600-clock-slew:
	@mkdir -p $(CHECK_TOP)/checks/slew
	@status=0; for corner in SS TT FF; do for mode in func shift; do \
	  lower=$$(echo $$corner | tr A-Z a-z); model_mode=$$([ $$mode = shift ] && echo shift_); \
	  log=$(CHECK_TOP)/checks/slew/$${mode}_$$corner.log; \
	  $(TOP_SESSION) REPORT_DIR=$(CHECK_TOP)/checks/slew $(TOP_CHECK_LIMIT) $(PNR) -log $$log scripts/top_clock_slew.tcl \
	    > /dev/null || status=1; \
	  grep -E '^(FAIL|PASS  clock slew|Error)' $$log || { echo "FAIL  no result in $$log"; status=1; }; \
	done; done; \
	corner=SS; lower=ss; mode=func; model_mode=; log=$(CHECK_TOP)/checks/slew/tight.log; \
	$(TOP_SESSION) LIMIT_PS=30 REPORT_DIR=$(CHECK_TOP)/checks/slew/tight $(TOP_CHECK_LIMIT) $(PNR) -log $$log \
	  scripts/top_clock_slew.tcl > /dev/null; \
	if [ $$? -eq 1 ] && grep -q '^FAIL  clock slew' $$log; then \
	  echo "PASS  case tight fails as it should: $$(grep '^FAIL  clock slew' $$log)"; \
	else \
	  echo "FAIL  case tight did not fail at 30 ps, see $$log"; status=1; \
	fi; exit $$status

# No timing exception in the top's constraints and no reset arc across domains in the block's models, in each mode
# and corner; then two added exceptions that must fail, a multicycle path and one reset bound of revision 1.2
TOP_RESET_BOUND := set_max_delay 2857 -ignore_clock_latency -from [get_ports rxa_rst_n] -to [get_clocks dec_clk]

top-sdc-check top1600-sdc-check:
	@mkdir -p $(CHECK_TOP)/checks/sdc
	@status=0; for corner in ss ff; do for mode in func shift; do \
	  model_mode=$$([ $$mode = shift ] && echo shift_); log=$(CHECK_TOP)/checks/sdc/$${mode}_$$corner.log; \
	  python3 scripts/check_top_sdc.py --lib $(CHECK_BLOCK)/views/ccd_$$model_mode$$corner.lib $(CHECK_TOP_SDC)$$mode.sdc \
	    > $$log 2>&1 || status=1; \
	  grep -E '^(sdc check|FAIL|reset crossings|\S+: [0-9]+ passed)' $$log; \
	done; done; \
	log=$(CHECK_TOP)/checks/sdc/extra_exception.log; \
	python3 scripts/check_top_sdc.py --lib $(CHECK_BLOCK)/views/ccd_ss.lib tests/cases/top_sdc_extra_exception.sdc > $$log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL  .*multicycle path' $$log; then \
	  echo "PASS  the added exception fails as it should: $$(grep '^FAIL' $$log | head -1)"; \
	else \
	  echo "FAIL  the added exception was not caught, see $$log"; status=1; \
	fi; \
	sdc=$(CHECK_TOP)/checks/sdc/reset_bound.sdc; log=$(CHECK_TOP)/checks/sdc/reset_bound.log; \
	{ cat $(CHECK_TOP_SDC)func.sdc; echo '$(TOP_RESET_BOUND)'; } > $$sdc; \
	python3 scripts/check_top_sdc.py --lib $(CHECK_BLOCK)/views/ccd_ss.lib $$sdc > $$log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL  .*timing exception (max delay)' $$log; then \
	  echo "PASS  the added reset bound fails as it should: $$(grep '^FAIL' $$log | head -1)"; \
	else \
	  echo "FAIL  the added reset bound was not caught, see $$log"; status=1; \
	fi; exit $$status

# The top's DRC markers of M4.W.3, each over one of the block's SRAMs, which sign-off takes as black boxes only in the
# block's own run; a marker elsewhere fails, and so does the planted one of tests/cases
SRAM_MARKER_LEF = $(FLOW_HOME)/platforms/asap7/lef

# The top's drc markers against the block's SRAM pins, and the planted marker lists
top-drc-markers: $(BUILD)/top/signoff/$(TOP_SIGNOFF_RUN)/drc/violations.txt $(BUILD)/r13/final/ccd.def
top1600-drc-markers: $(BUILD)/top1600/signoff/$(TOP_SIGNOFF_RUN)/drc/violations.txt $(BUILD)/r13g/final/ccd.def

top-drc-markers top1600-drc-markers:
	@python3 scripts/check_sram_markers.py --tech-lef $(SRAM_MARKER_LEF)/asap7_tech_1x_201209.lef \
	  --macro-lef $(SRAM_MARKER_LEF)/fakeregfile_128x64.lef $(SRAM_MARKER_LEF)/fakeregfile_64x64.lef \
	  --block-def $(word 2,$^) --origin 25.92 34.56 $<
	@bash scripts/test_sram_markers.sh $(word 2,$^)
