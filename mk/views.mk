# Hand-off views for shader-engine integration, from the finished block

VIEWS ?= $(BUILD)/views
VIEWS_INPUT ?= $(BUILD)/route
VIEWS_ODB ?= $(VIEWS_INPUT)/6_final.odb
VIEWS_SPEF_SLOW ?= $(VIEWS_INPUT)/6_final_slow.spef
VIEWS_SPEF_FAST ?= $(VIEWS_INPUT)/6_final_fast.spef
VIEWS_SDC_FUNC ?= constraints/func.sdc
VIEWS_SDC_SHIFT ?= constraints/shift.sdc
VIEWS_PLATFORM ?= $(BUILD)/platform/asap7_m7
VIEWS_THREADS ?= 2
VIEWS_OPENROAD := PLATFORM_DIR=$(VIEWS_PLATFORM) VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) \
  openroad -threads $(VIEWS_THREADS) -exit -no_init
VIEWS_SDC_FILES := $(VIEWS_SDC_FUNC) $(VIEWS_SDC_SHIFT) constraints/harbinger_oau.sdc

# The kit has one set of extraction rules, so the slow and fast SPEF hold
# the same extraction and the typical corner takes the slow file.
VIEWS_SPEF_SS := $(VIEWS_SPEF_SLOW)
VIEWS_SPEF_TT := $(VIEWS_SPEF_SLOW)
VIEWS_SPEF_FF := $(VIEWS_SPEF_FAST)

VIEWS_CORNERS := SS TT FF
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),harbinger_oau_$(corner).lib harbinger_oau_$(corner)_early.lib)
VIEWS_TOP := $(foreach mode,func shift,$(VIEWS_CORNERS:%=$(mode)_%))
VIEWS_COMMITTED := harbinger_oau.lef harbinger_oau.pins $(VIEWS_MODELS) \
  harbinger_oau_func.sdc harbinger_oau_shift.sdc $(VIEWS_TOP:%=harbinger_oau_%.top.sdc)
VIEWS_BUILT := $(VIEWS_COMMITTED) harbinger_oau.v harbinger_oau_physical.v $(VIEWS_CORNERS:%=harbinger_oau_%.spef)

.PHONY: views views-update

views: $(addprefix $(VIEWS)/,$(VIEWS_BUILT))

# Abstract and netlists
$(VIEWS)/harbinger_oau.lef: flow/views.tcl $(VIEWS_ODB)
	@mkdir -p $(@D)
	VIEWS_STEP=layout $(VIEWS_OPENROAD) flow/views.tcl -log $(VIEWS)/layout.log

$(VIEWS)/harbinger_oau.v $(VIEWS)/harbinger_oau_physical.v: $(VIEWS)/harbinger_oau.lef
	@test -s $@

# Pin order, generated again from the RTL
$(VIEWS)/harbinger_oau.pins: scripts/pin_order.tcl rtl/harbinger_oau.sv
	@mkdir -p $(@D)
	tclsh scripts/pin_order.tcl rtl/harbinger_oau.sv $@

# Parasitics
$(VIEWS)/harbinger_oau_%.spef: $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST)
	@mkdir -p $(@D)
	cp $(VIEWS_SPEF_$*) $@

# Integration constraints, one session a mode at the slow corner
$(VIEWS)/harbinger_oau_%.sdc: flow/views.tcl $(VIEWS_ODB) $(VIEWS_SPEF_SLOW) $(VIEWS_SDC_FILES)
	@mkdir -p $(@D)
	VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_CORNER=SS VIEWS_SPEF=$(VIEWS_SPEF_SS) VIEWS_SDC=$(if $(filter func,$*),$(VIEWS_SDC_FUNC),$(VIEWS_SDC_SHIFT)) \
	  $(VIEWS_OPENROAD) flow/views.tcl -log $(VIEWS)/sdc_$*.log

$(VIEWS)/harbinger_oau_func.model.sdc: $(VIEWS)/harbinger_oau_func.sdc
	@test -s $@

# Integration constraints for a top with the models only, one session a mode
# and corner, since each corner's model holds its own clock insertion
VIEWS_TOP_INPUTS := flow/views.tcl $(VIEWS_ODB) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST)

$(VIEWS)/harbinger_oau_func_%.top.sdc: $(VIEWS)/harbinger_oau_func.sdc $(VIEWS_TOP_INPUTS)
	VIEWS_STEP=top VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_SPEF_$*) VIEWS_SDC=$< \
	  $(VIEWS_OPENROAD) flow/views.tcl -log $(VIEWS)/top_func_$*.log

$(VIEWS)/harbinger_oau_shift_%.top.sdc: $(VIEWS)/harbinger_oau_shift.sdc $(VIEWS_TOP_INPUTS)
	VIEWS_STEP=top VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_SPEF_$*) VIEWS_SDC=$< \
	  $(VIEWS_OPENROAD) flow/views.tcl -log $(VIEWS)/top_shift_$*.log

# Timing models, one session a corner, and the output arrivals they take
# from a session of their own
VIEWS_MODEL_INPUTS := flow/views.tcl $(VIEWS_ODB) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST) $(VIEWS)/harbinger_oau_func.model.sdc

$(VIEWS)/harbinger_oau_%.arrivals: $(VIEWS_MODEL_INPUTS)
	VIEWS_STEP=arrivals VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_SPEF_$*) VIEWS_SDC=$(VIEWS)/harbinger_oau_func.model.sdc \
	  VIEWS_PORT_LOADS=$(VIEWS)/harbinger_oau_func.sdc $(VIEWS_OPENROAD) flow/views.tcl -log $(VIEWS)/arrivals_$*.log

.SECONDARY: $(VIEWS_CORNERS:%=$(VIEWS)/harbinger_oau_%.arrivals)

$(VIEWS)/harbinger_oau_%.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS)/harbinger_oau_%.arrivals
	VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_SPEF_$*) VIEWS_SDC=$(VIEWS)/harbinger_oau_func.model.sdc \
	  VIEWS_PORT_LOADS=$(VIEWS)/harbinger_oau_func.sdc $(VIEWS_OPENROAD) flow/views.tcl -log $(VIEWS)/model_$*.log

$(VIEWS)/harbinger_oau_%_early.lib: $(VIEWS)/harbinger_oau_%.lib
	@test -s $@

# Committed copies, compared with the built ones at sign-off
views-update: $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED))
	@mkdir -p views
	cp $^ views/

# Views read as the top reads them
# The abstract's pins against the pin-order file and the RTL, the models'
# ports against the RTL, and at each corner the model in a wrapper against
# the routed block with its own parasitics.
VIEWS_CHECK ?= $(VIEWS)/check
CHECK_VIEWS_DIR ?= $(VIEWS)
CHECK_VIEWS_LEF ?= $(CHECK_VIEWS_DIR)/harbinger_oau.lef
VIEWS_RTL := $(shell jq -r '.files[]' design.json)
VIEWS_CHECK_LIBS := $(VIEWS_PLATFORM)/lib/NLDM

.PHONY: check-views check-views-pins check-views-bad $(VIEWS_CORNERS:%=check-views-%)
.PHONY: $(VIEWS_TOP:%=check-views-top-%) check-views-top-bad

check-views: check-views-pins $(VIEWS_CORNERS:%=check-views-%) $(VIEWS_TOP:%=check-views-top-%)

# Yosys needs the clock gate and SRAM cells as black boxes
$(VIEWS_CHECK)/ports.txt: $(VIEWS_RTL)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(VIEWS_CHECK)/ports.log -p "read_liberty -lib $(VIEWS_CHECK_LIBS)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	  $(VIEWS_CHECK_LIBS)/fakeram_256x64.lib; read_slang --top harbinger_oau $(VIEWS_RTL); tee -q -o $@ portlist harbinger_oau"
	grep -q '^input .* core_clk$$' $@

check-views-pins: $(VIEWS_CHECK)/ports.txt
	CHECK_VIEWS_STEP=pins CHECK_PORTS=$< CHECK_TECH_LEF=$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  CHECK_LEF=$(CHECK_VIEWS_LEF) CHECK_PIN_ORDER=$(CHECK_VIEWS_DIR)/harbinger_oau.pins \
	  CHECK_LIBS="$(addprefix $(CHECK_VIEWS_DIR)/,$(VIEWS_MODELS))" \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl

$(VIEWS_CHECK)/block_%.tsv: scripts/check_views.tcl $(VIEWS_ODB) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST) $(CHECK_VIEWS_DIR)/harbinger_oau_func.sdc
	@mkdir -p $(@D)
	CHECK_VIEWS_STEP=block CHECK_CORNER=$* CHECK_PLATFORM=$(VIEWS_PLATFORM) CHECK_ODB=$(VIEWS_ODB) CHECK_SPEF=$(VIEWS_SPEF_$*) \
	  CHECK_SDC=$(CHECK_VIEWS_DIR)/harbinger_oau_func.sdc CHECK_OUT=$@ \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl -log $(VIEWS_CHECK)/block_$*.log

$(VIEWS_CORNERS:%=check-views-%): check-views-%: $(VIEWS_CHECK)/block_%.tsv $(VIEWS_CHECK)/ports.txt
	CHECK_VIEWS_STEP=wrapper CHECK_CORNER=$* CHECK_BLOCK=$< CHECK_PORTS=$(VIEWS_CHECK)/ports.txt \
	  CHECK_LIB=$(CHECK_VIEWS_DIR)/harbinger_oau_$*.lib CHECK_EARLY_LIB=$(CHECK_VIEWS_DIR)/harbinger_oau_$*_early.lib \
	  sta -no_splash -exit scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK)/wrapper_$*.log; exit $${PIPESTATUS[0]}

# Constraints for a top with the models only, each read against its corner's
# models in a wrapper. The log must hold no warning or error.
CHECK_TOP_SDC ?= $(CHECK_VIEWS_DIR)/harbinger_oau_$*.top.sdc

$(VIEWS_TOP:%=check-views-top-%): check-views-top-%:
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_STEP=top_read PLATFORM_DIR=$(VIEWS_PLATFORM) VIEWS_DIR=$(VIEWS_CHECK) VIEWS_SDC=$(CHECK_TOP_SDC) \
	  VIEWS_MODEL=$(CHECK_VIEWS_DIR)/harbinger_oau_$(lastword $(subst _, ,$*)).lib VIEWS_WRAPPER=$(VIEWS_CHECK)/top_$*_wrapper.v \
	  sta -no_splash -exit flow/views.tcl > $(VIEWS_CHECK)/top_$*.log 2>&1; status=$$?; cat $(VIEWS_CHECK)/top_$*.log; \
	  test $$status -eq 0 && ! grep -q -E '^(Warning|Error)' $(VIEWS_CHECK)/top_$*.log

# The block's own constraints take their port delays against register pins
# inside the block, which a top with the models only does not have
check-views-top-bad:
	@mkdir -p $(VIEWS_CHECK)
	! $(MAKE) --no-print-directory check-views-top-func_SS CHECK_TOP_SDC=$(CHECK_VIEWS_DIR)/harbinger_oau_func.sdc > $(VIEWS_CHECK)/top_bad.log 2>&1
	grep -q "pin '.*/CLK' not found" $(VIEWS_CHECK)/top_bad.log
	@echo "check-views-top-bad: failed on the block's own constraints, as it must"

# tests/cases/views_pins_swap.tcl exchanges two neighbouring pins of the beat bus
check-views-bad: check-views-top-bad $(VIEWS_CHECK)/ports.txt
	tclsh tests/cases/views_pins_swap.tcl $(CHECK_VIEWS_LEF) $(VIEWS_CHECK)/swapped.lef 'ab_data[10]' 'ab_data[11]'
	! $(MAKE) --no-print-directory check-views-pins CHECK_VIEWS_LEF=$(VIEWS_CHECK)/swapped.lef > $(VIEWS_CHECK)/bad.log 2>&1
	grep -q 'south edge position 12 holds ab_data\[11\], the pin-order file has ab_data\[10\]' $(VIEWS_CHECK)/bad.log
	@echo "check-views-bad: failed on the swapped pins, as it must"

# scan_en settle window for the tester, at the slow and fast corners
SETTLE_OUT ?= $(VIEWS)/settle
.PHONY: scan-en-settle
scan-en-settle: $(SETTLE_OUT)/scan_en_settle_SS.rpt $(SETTLE_OUT)/scan_en_settle_FF.rpt
	cat $^

$(SETTLE_OUT)/scan_en_settle_%.rpt: scripts/scan_en_settle.tcl $(VIEWS_ODB) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST) $(VIEWS_SDC_FILES)
	@mkdir -p $(@D)
	SETTLE_ODB=$(VIEWS_ODB) SETTLE_SPEF=$(VIEWS_SPEF_$*) SETTLE_SDC=$(VIEWS_SDC_SHIFT) SETTLE_CORNER=$* SETTLE_PLATFORM=$(VIEWS_PLATFORM) \
	  SETTLE_OUT=$@.new openroad -threads 1 -exit -no_init scripts/scan_en_settle.tcl > $(SETTLE_OUT)/scan_en_settle_$*.log 2>&1 \
	  || { tail -5 $(SETTLE_OUT)/scan_en_settle_$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# The functional SDC holds scan_en at 0, so no SE pin has a path from it
.PHONY: scan-en-settle-bad
scan-en-settle-bad: scripts/scan_en_settle.tcl $(VIEWS_ODB) $(VIEWS_SPEF_SLOW)
	@mkdir -p $(SETTLE_OUT)
	! SETTLE_ODB=$(VIEWS_ODB) SETTLE_SPEF=$(VIEWS_SPEF_SS) SETTLE_SDC=$(VIEWS_SDC_FUNC) SETTLE_CORNER=SS \
	  SETTLE_PLATFORM=$(VIEWS_PLATFORM) SETTLE_OUT=$(SETTLE_OUT)/bad.rpt \
	  openroad -threads 1 -exit -no_init scripts/scan_en_settle.tcl > $(SETTLE_OUT)/bad.log 2>&1
	grep -q 'settle: FAIL' $(SETTLE_OUT)/bad.log
	@echo "scan-en-settle-bad: failed with scan_en held at 0, as it must"
