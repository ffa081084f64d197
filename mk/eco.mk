# ECO on the routed database: three rounds of repair, each routing only the nets it changed, and the
# neighbours' nets, with every clock wire kept

ECO_INPUT ?= $(BUILD)/route/5_route.odb
ECO_SPEF ?= $(BUILD)/route/5_route.spef
ECO_DIR ?= $(BUILD)/route
ECO_SDC_FILES := constraints/func.sdc constraints/harbinger_oau.sdc

# Each round repairs and routes globally in one session, at the route
# stage's thread count, and routes in detail and extracts in another. A
# detailed route that stops on a pin without access (DRT-1231) ends its
# session with code 3 and names the pin in $(round).blocked; it then starts
# again in a new session, at most six times. Started again in the session
# that stopped, the router ran down to a floor of violations.
ECO_OPENROAD = openroad -threads $(DETAIL_THREADS) -exit -no_init
ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_report.tcl flow/corners.tcl

# $(call eco_route,round,database stem)
define eco_route
	rm -f $(ECO_DIR)/$(2).blocked
	@for attempt in 1 2 3 4 5 6; do \
	  ECO_DIR=$(ECO_DIR) ECO_ROUND=$(1) $(ECO_OPENROAD) flow/eco_route.tcl -log $(ECO_DIR)/$(2)_route$$attempt.log; \
	  status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "eco round $(1): the route stopped on a pin without access six times" >&2; exit 1
endef

.PHONY: eco

eco: $(ECO_DIR)/5_5_eco.odb

# First round on the route stage's extraction
$(ECO_DIR)/eco.digest: $(ECO_SCRIPTS) $(ECO_INPUT) $(ECO_SPEF) $(ECO_SDC_FILES) FORCE
	$(route_digest)

$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/eco.digest
	ECO_INPUT=$(ECO_INPUT) ECO_SPEF=$(ECO_SPEF) ECO_DIR=$(ECO_DIR) ECO_ROUND=1 \
	  $(ECO_OPENROAD) flow/eco.tcl -log $(ECO_DIR)/5_3_eco.log
	$(call eco_route,1,5_3_eco)

# Second round on the first round's extraction
$(ECO_DIR)/eco_round2.digest: $(ECO_SCRIPTS) $(ECO_DIR)/5_3_eco.odb $(ECO_SDC_FILES) FORCE
	$(route_digest)

$(ECO_DIR)/5_4_eco.odb: $(ECO_DIR)/eco_round2.digest
	ECO_DIR=$(ECO_DIR) ECO_ROUND=2 $(ECO_OPENROAD) flow/eco.tcl -log $(ECO_DIR)/5_4_eco.log
	$(call eco_route,2,5_4_eco)

# Third round: routed wires still over the slew limit, setup, then hold
$(ECO_DIR)/eco_round3.digest: $(ECO_SCRIPTS) $(ECO_DIR)/5_4_eco.odb $(ECO_SDC_FILES) FORCE
	$(route_digest)

$(ECO_DIR)/5_5_eco.odb: $(ECO_DIR)/eco_round3.digest
	ECO_DIR=$(ECO_DIR) ECO_ROUND=3 $(ECO_OPENROAD) flow/eco.tcl -log $(ECO_DIR)/5_5_eco.log
	$(call eco_route,3,5_5_eco)
