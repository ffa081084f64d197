# Own checks beside signoff

CHECKS := build/checks
CHECK_PLATFORM ?= build/platform/asap7_m7
CHECK_LIBS := $(CHECK_PLATFORM)/lib/NLDM
CHECK_PYTHON ?= $(PYTHON_EXE)

FINAL ?= build/route
STACK_GDS ?= $(FINAL)/6_final.gds
SLVT_INPUT ?= $(FINAL)/6_final.odb
SLVT_LIMIT_PCT ?= 35
SCAN_ODB ?= $(FINAL)/6_final.odb
# The chains are stitched again in tree order at the clock tree stage
SCAN_CHAINS ?= $(FINAL)/scan_chains.txt
RESET_NETLIST ?= build/synth/harbinger_oau.synth.v
LAYERS_DEF ?= $(FINAL)/6_final.def
STRAP_ODB ?= $(FINAL)/6_final.odb
FLOORPLAN_ODB ?= $(FINAL)/6_final.odb
CHECK_OPENROAD := openroad -exit -no_init -threads 1

.PHONY: checks check-stack-gds check-strap-share check-slvt check-floorplan-final check-layers check-pad-sources
.PHONY: check-scan-shift check-reset-x check-reset-x-netlist
.PHONY: checks-bad-inputs check-stack-gds-bad check-strap-share-bad check-slvt-bad check-floorplan-bad check-layers-bad
.PHONY: check-pad-sources-bad
.PHONY: check-scan-shift-swapped check-scan-shift-bypass check-reset-x-bad

CHECK_LIST := check-stack-gds check-strap-share check-slvt check-floorplan-final check-layers check-pad-sources \
  check-scan-shift check-reset-x check-reset-x-netlist check-views clock-report scan-en-settle

# Every check runs, and the target fails at the end if any of them failed
checks:
	@failed=""; \
	for check in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS ($(words $(CHECK_LIST)) checks)"

checks-bad-inputs: check-stack-gds-bad check-strap-share-bad check-slvt-bad check-floorplan-bad check-layers-bad \
  check-pad-sources-bad check-scan-shift-swapped check-scan-shift-bypass check-reset-x-bad check-views-bad \
  clock-report-bad cells-bad-input scan-en-settle-bad

# Stack
check-stack-gds:
	$(CHECK_PYTHON) scripts/check_stack_gds.py $(STACK_GDS) $(CHECK_PLATFORM)/KLayout/asap7.lyt $(CHECK_PLATFORM)/drc/asap7.lydrc

# tests/cases/stack_gds_m8.py writes the layout with one M8 shape
check-stack-gds-bad:
	@mkdir -p $(CHECKS)/stack
	! $(MAKE) --no-print-directory check-stack-gds STACK_GDS=tests/cases/stack_gds_m8.gds > $(CHECKS)/stack/bad.log 2>&1
	grep -q 'M8 .*ABOVE M7' $(CHECKS)/stack/bad.log
	@echo "check-stack-gds-bad: failed on the M8 shape, as it must"

# Grid share of the M6 and M7 tracks on the routed block
check-strap-share:
	@mkdir -p $(CHECKS)/strap
	RESULTS_DIR=$(CHECKS)/strap ODB=$(STRAP_ODB) $(CHECK_OPENROAD) scripts/strap_share.tcl

# tests/cases/strap_share_wide.tcl widens every VDD strap on M7 fourfold
check-strap-share-bad:
	@mkdir -p $(CHECKS)/strap_bad
	IN_ODB=build/pnr/2_pdn.odb OUT_ODB=$(CHECKS)/strap_bad/wide.odb $(CHECK_OPENROAD) tests/cases/strap_share_wide.tcl \
	  > $(CHECKS)/strap_bad/write.log 2>&1
	! RESULTS_DIR=$(CHECKS)/strap_bad ODB=$(CHECKS)/strap_bad/wide.odb $(CHECK_OPENROAD) scripts/strap_share.tcl \
	  > $(CHECKS)/strap_bad/bad.log 2>&1
	grep -q 'M7: .*over the specification' $(CHECKS)/strap_bad/bad.log
	@echo "check-strap-share-bad: failed on the widened M7 straps, as it must"

# Outline, SRAM placement, pins, chains and layers on the routed block
check-floorplan-final:
	ODB=$(FLOORPLAN_ODB) CHAIN_FILE=$(SCAN_CHAINS) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# tests/cases/floorplan_square_die.tcl makes the placed block's die square
check-floorplan-bad:
	@mkdir -p $(CHECKS)/floorplan_bad
	IN_ODB=build/pnr/3_place.odb OUT_ODB=$(CHECKS)/floorplan_bad/square.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_square_die.tcl > $(CHECKS)/floorplan_bad/write.log 2>&1
	! ODB=$(CHECKS)/floorplan_bad/square.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_bad/bad.log 2>&1
	grep -q '^outline *FAIL' $(CHECKS)/floorplan_bad/bad.log
	@echo "check-floorplan-bad: failed on the square die, as it must"

# Signal and supply wires by layer in the routed DEF
check-layers:
	$(CHECK_PYTHON) scripts/check_layers.py $(LAYERS_DEF)

# tests/cases/layers_bad.def has signal wires on M1 and M8 and a supply stripe on M4
check-layers-bad:
	@mkdir -p $(CHECKS)/layers
	! $(CHECK_PYTHON) scripts/check_layers.py tests/cases/layers_bad.def > $(CHECKS)/layers/bad.log 2>&1
	grep -q 'signal wire on M8' $(CHECKS)/layers/bad.log
	grep -q 'supply wire on M4' $(CHECKS)/layers/bad.log
	@echo "check-layers-bad: failed on the M8 signal wire and the M4 stripe, as it must"

# The committed feed points must be those of the current floorplan
check-pad-sources:
	cmp build/pnr/pad_sources.toml signoff/harbinger_oau.sources.toml

# The first feed point moves by 0.1 nm in a copy of the committed list
check-pad-sources-bad:
	@mkdir -p $(CHECKS)/pad_sources
	awk '!moved && /[0-9]+\.[0-9]+/ { sub(/[0-9]+\.[0-9]+/, "&1"); moved = 1 } { print }' \
	  signoff/harbinger_oau.sources.toml > $(CHECKS)/pad_sources/moved.toml
	! cmp -s $(CHECKS)/pad_sources/moved.toml signoff/harbinger_oau.sources.toml
	! cmp build/pnr/pad_sources.toml $(CHECKS)/pad_sources/moved.toml > $(CHECKS)/pad_sources/bad.log 2>&1
	grep -q differ $(CHECKS)/pad_sources/bad.log
	@echo "check-pad-sources-bad: failed on the moved feed point, as it must"

# SLVT share
check-slvt:
	SLVT_INPUT=$(SLVT_INPUT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

check-slvt-bad:
	@mkdir -p $(CHECKS)/slvt
	! $(MAKE) --no-print-directory check-slvt SLVT_INPUT=tests/cases/slvt_over.v > $(CHECKS)/slvt/bad.log 2>&1
	grep -q 'SLVT is 40.00% of standard cells, over the limit' $(CHECKS)/slvt/bad.log
	@echo "check-slvt-bad: failed at 40% SLVT, as it must"

# Cell models for simulation
# Functions come from the kit's Liberty. Yosys leaves out the clock gates,
# whose function is a state table, so we write their model by hand. The
# SRAM model loses its specify block, which Icarus cannot parse, and its
# write that ORs new data into the old word.
CHECK_MODELS := $(CHECKS)/models/asap7_cells.v $(CHECKS)/models/icg.v \
  $(CHECKS)/models/fakeram_256x64.v $(CHECKS)/models/physical.v
CHECK_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO OA SIMPLE INVBUF SEQ,$(firstword $(wildcard $(CHECK_LIBS)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*))))

$(CHECKS)/models/asap7_cells.v:
	@mkdir -p $(@D)
	test $(words $(CHECK_CELL_LIBS)) -eq 15
	TMPDIR=/tmp yosys -q -l $(CHECKS)/models/yosys.log \
	  -p "$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) write_verilog -noattr $@"

$(CHECKS)/models/icg.v:
	@mkdir -p $(@D)
	zcat -f $(CHECK_LIBS)/asap7sc7p5t_SEQ_*_TT_nldm_*.lib | grep -o 'cell *( *"\?ICG\w*' | sed 's/.*( *"\?//' | sort -u > $@.names
	test -s $@.names
	for cell in $$(cat $@.names); do \
	  printf '%s\n' "module $$cell (GCLK, ENA, SE, CLK);" '  output GCLK;' '  input ENA, SE, CLK;' '  reg enable_latch;' \
	    '  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;' '  assign GCLK = CLK & enable_latch;' 'endmodule'; \
	done > $@

$(CHECKS)/models/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(@D)
	sed -e '/^ *specify/,/^ *endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@
	! grep -q specify $@

# Tap, filler and decap cells have no Liberty function, only a LEF outline
$(CHECKS)/models/physical.v:
	@mkdir -p $(@D)
	grep -ho '^MACRO \(TAPCELL\|FILLER\|DECAP\)\w*' $(CHECK_PLATFORM)/lef/*.lef | awk '{print $$2}' | sort -u | \
	  sed 's/.*/module & (); endmodule/' > $@
	test -s $@

# Scan shift
# The database and the chain list are never prerequisites here, so that a
# check cannot start the flow that builds them. The netlist is written anew
# on every run, and the script rebuilds the simulation only if it changed.
SCAN_NETLIST := $(CHECKS)/scan/netlist.v

.PHONY: scan-netlist
scan-netlist:
	@mkdir -p $(CHECKS)/scan
	test -f $(SCAN_ODB)
	printf '%s\n' 'read_db $(SCAN_ODB)' 'write_verilog $(SCAN_NETLIST)' | openroad -exit -no_init -threads 1 > $(CHECKS)/scan/netlist.log 2>&1
	test -s $(SCAN_NETLIST)

check-scan-shift: scan-netlist $(CHECK_MODELS)
	tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan $(CHECK_MODELS)

# Positions 700 and 701 of chain 2 trade places in the chain list
check-scan-shift-swapped: scan-netlist $(CHECK_MODELS)
	tclsh tests/cases/scan_chains_swap.tcl $(SCAN_CHAINS) $(CHECKS)/scan/scan_chains_swapped.txt 2 700
	! tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(CHECKS)/scan/scan_chains_swapped.txt $(CHECKS)/scan $(CHECK_MODELS) > $(CHECKS)/scan/swapped.log 2>&1
	grep -q 'SCAN_SHIFT ERROR flop .*chain 2 position 70[01]' $(CHECKS)/scan/swapped.log
	@echo "check-scan-shift-swapped: failed on the swapped pair, as it must"

# Flop 1200 of chain 5 takes its scan input from flop 1198, cutting 1199 out
check-scan-shift-bypass: scan-netlist $(CHECK_MODELS)
	! tclsh scripts/scan_shift.tcl -bypass 5 1200 $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_bypass $(CHECK_MODELS) > $(CHECKS)/scan/bypass.log 2>&1
	grep -q 'SCAN_SHIFT ERROR chain 5 ' $(CHECKS)/scan/bypass.log
	@echo "check-scan-shift-bypass: failed on the cut chain, as it must"

# Reset from unknown state
# Icarus cannot elaborate some of the RTL's packed selects, so the RTL goes
# through Yosys's process pass first, without any optimization.
RESET_RTL := $(shell jq -r '.files[]' design.json)

define reset_x_rtl
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "read_verilog -lib $(CHECKS)/models/fakeram_256x64.v $(CHECKS)/models/icg.v; \
	  read_slang --top harbinger_oau $(1); hierarchy -check -top harbinger_oau; proc; bwmuxmap; demuxmap; write_verilog -noattr $@"
endef

$(CHECKS)/reset/rtl.v: $(RESET_RTL) $(CHECKS)/models/fakeram_256x64.v $(CHECKS)/models/icg.v
	$(call reset_x_rtl,$(RESET_RTL))

check-reset-x: $(CHECKS)/reset/rtl.v $(CHECK_MODELS)
	tclsh scripts/reset_x.tcl $(CHECKS)/reset/rtl $< $(CHECKS)/models/fakeram_256x64.v $(CHECKS)/models/icg.v

check-reset-x-netlist: $(CHECK_MODELS)
	tclsh scripts/reset_x.tcl $(CHECKS)/reset/netlist $(RESET_NETLIST) $(CHECK_MODELS)

# The buffer enables lose their reset in a copy of the RTL
$(CHECKS)/reset_bad/rtl.v: $(RESET_RTL) $(CHECKS)/models/fakeram_256x64.v $(CHECKS)/models/icg.v
	@mkdir -p $(@D)/rtl
	cp $(RESET_RTL) $(@D)/rtl/
	sed -i "/enable_bits <= '0;/d" $(@D)/rtl/oau_buffer_regs.sv
	! grep -q "enable_bits <= '0;" $(@D)/rtl/oau_buffer_regs.sv
	$(call reset_x_rtl,$(addprefix $(@D)/rtl/,$(notdir $(RESET_RTL))))

check-reset-x-bad: $(CHECKS)/reset_bad/rtl.v $(CHECK_MODELS)
	! tclsh scripts/reset_x.tcl $(CHECKS)/reset_bad $< $(CHECKS)/models/fakeram_256x64.v $(CHECKS)/models/icg.v > $(CHECKS)/reset_bad/run.out 2>&1
	grep -q 'RESET_X ERROR read of 0x008' $(CHECKS)/reset_bad/run.out
	@echo "check-reset-x-bad: failed on the unreset buffer enables, as it must"

# Scan hops by where their two leaves part in the clock tree, with their
# hold at FF and length, on the final layout (a report, not a check)
.PHONY: scan-hops
scan-hops:
	@mkdir -p $(CHECKS)/scan_hops
	HOPS_PLATFORM=$(CHECK_PLATFORM) HOPS_ODB=$(FINAL)/6_final.odb HOPS_SPEF=$(FINAL)/6_final_fast.spef \
	  $(CHECK_OPENROAD) scripts/scan_hops.tcl > $(CHECKS)/scan_hops/final.log 2>&1
	grep '^scan_hops' $(CHECKS)/scan_hops/final.log
