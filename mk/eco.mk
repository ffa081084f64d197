# ECO on the routed database: three rounds of repair, each routing only the nets it changed

ECO_INPUT ?= $(BUILD)/route/5_route.odb
ECO_SPEF ?= $(BUILD)/route/5_route.spef
ECO_DIR ?= $(BUILD)/route
ECO_SDC_FILES := constraints/func.sdc constraints/harbinger_oau.sdc

# Each round repairs, routes and extracts in one session, at the route
# stage's thread count.
ECO_OPENROAD = openroad -threads $(DETAIL_THREADS) -exit -no_init

.PHONY: eco

eco: $(ECO_DIR)/5_5_eco.odb

# First round on the route stage's extraction
$(ECO_DIR)/eco.digest: flow/eco.tcl flow/corners.tcl $(ECO_INPUT) $(ECO_SPEF) $(ECO_SDC_FILES) FORCE
	$(route_digest)

$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/eco.digest
	ECO_INPUT=$(ECO_INPUT) ECO_SPEF=$(ECO_SPEF) ECO_DIR=$(ECO_DIR) ECO_ROUND=1 \
	  $(ECO_OPENROAD) flow/eco.tcl -log $(ECO_DIR)/5_3_eco.log

# Second round on the first round's extraction
$(ECO_DIR)/eco_round2.digest: flow/eco.tcl flow/corners.tcl $(ECO_DIR)/5_3_eco.odb $(ECO_SDC_FILES) FORCE
	$(route_digest)

$(ECO_DIR)/5_4_eco.odb: $(ECO_DIR)/eco_round2.digest
	ECO_DIR=$(ECO_DIR) ECO_ROUND=2 $(ECO_OPENROAD) flow/eco.tcl -log $(ECO_DIR)/5_4_eco.log

# Third round: routed wires still over the slew limit, setup, then hold
$(ECO_DIR)/eco_round3.digest: flow/eco.tcl flow/corners.tcl $(ECO_DIR)/5_4_eco.odb $(ECO_SDC_FILES) FORCE
	$(route_digest)

$(ECO_DIR)/5_5_eco.odb: $(ECO_DIR)/eco_round3.digest
	ECO_DIR=$(ECO_DIR) ECO_ROUND=3 $(ECO_OPENROAD) flow/eco.tcl -log $(ECO_DIR)/5_5_eco.log
