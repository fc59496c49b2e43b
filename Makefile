include flow/config.mk

export FLOW_DIR := flow
export BUILD_DIR := build
export SYNTH_DIR := $(BUILD_DIR)/synth
export REPORT_DIR := $(BUILD_DIR)/reports
export LOG_DIR := $(BUILD_DIR)/logs
export RTL_FILES := $(sort $(wildcard rtl/*.v))

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export FINAL_DIR := $(BUILD_DIR)/final
EARLY_DB ?= $(BUILD_DIR)/placed.odb
CHECK_DB ?= $(BUILD_DIR)/placed.odb

.PHONY: synth floorplan global_place place stitch cts global_route detail_route eco eco_vt final gds ci-flow ci-check-floorplan ci-early early check-floorplan count-cells pin-order test-pin-order test-eco-vt test-scan-order test-slvt-share clean-flow

# stage NAME, input files, settings, output, command
# a stage runs again only when the hash of its inputs and settings changes; its time and peak memory
# go to logs/stages.log
define stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@hash=$$( { cat $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).hash; start=$$(date +%s); echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	  if ! /usr/bin/time -f "%M" -o $(LOG_DIR)/$(1).peak env $(5) > $(LOG_DIR)/$(1).log 2>&1; then tail -40 $(LOG_DIR)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOG_DIR)/$(1).peak) / 1024 )) MB" | tee -a $(LOG_DIR)/$(1).log $(LOG_DIR)/stages.log; \
	  echo $$hash > $(BUILD_DIR)/$(1).hash; \
	fi
endef

KIT_SETTINGS := VT_TAGS TECH_LEF STD_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS DONT_USE_CELLS
SYNTH_SETTINGS := $(KIT_SETTINGS) SYNTH_LIBS SKID_DEPTH SYNTH_ARGS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_IN_FF CLOCK_PERIOD \
  CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS DFF_LIB
FLOORPLAN_SETTINGS := $(KIT_SETTINGS) CORE_SITES CORE_ROWS CORE_MARGIN MACRO_HALO BANK_CHANNEL_MIN \
  STATION_SLAB_WIDTH DISPATCH_STRIP_HEIGHT SCAN_FLOP_MAP TAP_CELL TAP_DISTANCE PIN_LENGTH STRAP_WIDTH STRAP_PITCH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT
PLACE_SETTINGS := $(KIT_SETTINGS) PLACE_DENSITY CELL_PAD MAX_FANOUT SETUP_SLACK_MARGIN TNS_END_PERCENT MIN_ROUTING_LAYER \
  MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER
STITCH_SETTINGS := $(KIT_SETTINGS) SCAN_CHAINS SCAN_AHB_CHAINS SCAN_BAND SCAN_LOCKUP_CELL SCAN_PORT_BUFFER
CTS_SETTINGS := $(PLACE_SETTINGS) FAST_LIBS POST_PLACE_CORNERS CLOCK_RC_LAYER CTS_ROOT_BUF CTS_BUF_LIST CLOCK_TRUNK_LEVELS CLOCK_TRUNK_BUF CLOCK_TAP_BUF CLOCK_TAP_FANOUT CLOCK_LEAF_GATE CLOCK_GATE_LEAF_SPAN CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CLOCK_LEAF_SLEW CLOCK_MAX_WIRE CLOCK_LEAF_SPAN PORT_DELAY_STEP PORT_SKEW_TOLERANCE PORT_RETAP_RADIUS HOLD_SLACK_MARGIN SCAN_HOLD_MARGIN \
  SCAN_CHAINS SCAN_LOCKUP_CELL
ROUTE_SETTINGS := $(CTS_SETTINGS) CLOCK_TAP_PERCENTILE CLOCK_TAP_MAX_STAGES GRT_LAYER_ADJUSTMENTS ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SCAN_HOLD_MARGIN DROUTE_END_ITER DROUTE_SEED
ECO_VT_SETTINGS := $(ROUTE_SETTINGS) VT_ECO_SETUP_MARGIN VT_ECO_SETUP_CALLS VT_ECO_HOLD_MARGIN VT_ECO_SETUP_GUARD VT_ECO_PORT_TOLERANCE VT_ECO_CLOCK_SLEW
ECO_SETTINGS := $(ECO_VT_SETTINGS) ECO_ROUNDS ECO_FOR_SETUP ECO_REROUTE_NETS ECO_ROUTE_ATTEMPTS ECO_ROUTE_BUDGET ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN
FINAL_SETTINGS := $(ECO_SETTINGS) FILL_CELLS TAP_CELL
GDS_SETTINGS := GDS_FILES GDS_ALLOW_EMPTY TECH_LEF STD_LEFS MACRO_LEFS

# from the clock tree on, timing is repaired at the slow and the fast corner together
POST_PLACE := FLOW_CORNERS="$(POST_PLACE_CORNERS)" $(OPENROAD)
SDC_FILES := flow/flow.sdc constraints/func.sdc

# stages
synth:
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl flow/psb_clock_gate.v,$(SYNTH_SETTINGS),$(NETLIST),yosys -c flow/synth.tcl)
	@python3 scripts/count_cells.py $(NETLIST)

floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(SYNTH_DIR)/stations.tcl flow/setup.tcl flow/layer_rc.tcl flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl,$(FLOORPLAN_SETTINGS),$(BUILD_DIR)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

global_place: floorplan
	$(call stage,global_place,$(BUILD_DIR)/floorplan.odb flow/setup.tcl flow/layer_rc.tcl flow/global_place.tcl flow/flow.sdc constraints/func.sdc,$(PLACE_SETTINGS),$(BUILD_DIR)/global_place.odb,$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call stage,place,$(BUILD_DIR)/global_place.odb flow/setup.tcl flow/layer_rc.tcl flow/place.tcl flow/flow.sdc constraints/func.sdc,$(PLACE_SETTINGS),$(BUILD_DIR)/placed.odb,$(OPENROAD) flow/place.tcl)

stitch: place
	$(call stage,stitch,$(BUILD_DIR)/placed.odb flow/setup.tcl flow/layer_rc.tcl flow/stitch.tcl,$(STITCH_SETTINGS),$(BUILD_DIR)/stitched.odb,$(OPENROAD) flow/stitch.tcl)

cts: stitch
	$(call stage,cts,$(BUILD_DIR)/stitched.odb flow/setup.tcl flow/layer_rc.tcl flow/repair.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/cts.tcl $(SDC_FILES),$(CTS_SETTINGS),$(BUILD_DIR)/cts.odb,$(POST_PLACE) flow/cts.tcl)

global_route: cts
	$(call stage,global_route,$(BUILD_DIR)/cts.odb flow/setup.tcl flow/layer_rc.tcl flow/repair.tcl flow/clock_balance.tcl flow/tap_balance.tcl flow/global_route.sh flow/global_route.tcl $(SDC_FILES),$(ROUTE_SETTINGS),$(BUILD_DIR)/global_route.odb,FLOW_CORNERS="$(POST_PLACE_CORNERS)" ROUTE_OPENROAD="$(OPENROAD)" flow/global_route.sh)

detail_route: global_route
	$(call stage,detail_route,$(BUILD_DIR)/global_route.odb flow/setup.tcl flow/layer_rc.tcl flow/detail_route.tcl $(SDC_FILES),$(ROUTE_SETTINGS),$(BUILD_DIR)/routed.odb,FLOW_CORNERS="$(POST_PLACE_CORNERS)" openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl)

# Vt swaps on the routed database, which keep every wire, ahead of the timing ECO: a setup miss that
# swaps can mend then costs no routing
eco_vt: detail_route
	$(call stage,eco_vt,$(BUILD_DIR)/routed.odb flow/setup.tcl flow/layer_rc.tcl flow/eco_extract.tcl flow/eco_vt.sh flow/eco_vt.tcl flow/clock_balance.tcl $(SDC_FILES),$(ECO_VT_SETTINGS),$(BUILD_DIR)/eco_vt.odb,FLOW_CORNERS="$(POST_PLACE_CORNERS)" ECO_OPENROAD="$(OPENROAD)" flow/eco_vt.sh)

# timing ECO on the swapped database: rounds of extraction, repair and routing, which stop at once
# when nothing misses
ECO_COMMAND := FLOW_CORNERS="$(POST_PLACE_CORNERS)" ECO_OPENROAD="$(OPENROAD)" \
  ECO_ROUTE_OPENROAD="openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)" flow/eco.sh

eco: eco_vt
	$(call stage,eco,$(BUILD_DIR)/eco_vt.odb flow/setup.tcl flow/layer_rc.tcl flow/repair.tcl flow/eco.sh flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl $(SDC_FILES),$(ECO_SETTINGS),$(BUILD_DIR)/eco.odb,$(ECO_COMMAND))

final: eco
	$(call stage,final,$(BUILD_DIR)/eco.odb flow/setup.tcl flow/layer_rc.tcl flow/final.tcl $(SDC_FILES),$(FINAL_SETTINGS),$(FINAL_DIR)/$(DESIGN).odb,$(POST_PLACE) flow/final.tcl)

# the GDS: the final DEF streamed by KLayout with the cells' layouts, through a run-time technology
# file whose LEF paths are absolute
gds: final
	$(call stage,gds,$(FINAL_DIR)/$(DESIGN).def,$(GDS_SETTINGS),$(FINAL_DIR)/$(DESIGN).gds,scripts/stream_gds.sh)

# hand-off views: abstract LEF, Liberty models at SS and FF, SDC of each mode, netlist, SPEF and GDS
# each Liberty model is written in a session of its own, since with both corners loaded the fast model
# takes the slow clock-to-output, after a session that measures the input transitions of the corner
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff.tcl

.PHONY: handoff handoff-views handoff-check test-handoff-check
handoff: gds
	$(MAKE) handoff-views

handoff-views:
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_VIEW=lef $(HANDOFF_RUN) > $(LOG_DIR)/handoff_lef.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_lef.log; exit 1; }
	for mode in func shift; do \
	  HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode $(HANDOFF_RUN) > $(LOG_DIR)/handoff_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_$$mode.log; exit 1; }; \
	done
	for corner in $(POST_PLACE_CORNERS); do \
	  HANDOFF_VIEW=inputs HANDOFF_CORNER=$$corner $(HANDOFF_RUN) > $(LOG_DIR)/handoff_inputs_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_inputs_$$corner.log; exit 1; }; \
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner $(HANDOFF_RUN) > $(LOG_DIR)/handoff_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# the views against the flat block: port slack of the model under a top that passes every port through,
# against the block's own, at each corner
HANDOFF_TOLERANCE := 15
PORT_RUN = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) scripts/handoff/port_timing.tcl
COMPARE_PORTS = scripts/handoff/compare_ports.py --tolerance $(HANDOFF_TOLERANCE) \
  --asynchronous core_rst_n ahb_rst_n --test 'scan_*' test_mode

handoff-check:
	@status=0; for corner in $(POST_PLACE_CORNERS); do \
	  for view in flat model; do \
	    PORT_VIEW=$$view HANDOFF_CORNER=$$corner $(PORT_RUN) > $(LOG_DIR)/ports_$${view}_$$corner.log 2>&1 || { tail -5 $(LOG_DIR)/ports_$${view}_$$corner.log; exit 1; }; \
	  done; \
	  PORT_VIEW=flat PORT_DERATED=1 HANDOFF_CORNER=$$corner $(PORT_RUN) > $(LOG_DIR)/ports_flat_derated_$$corner.log 2>&1 || { tail -5 $(LOG_DIR)/ports_flat_derated_$$corner.log; exit 1; }; \
	  echo "handoff-check: $$corner"; \
	  $(COMPARE_PORTS) --flat $(HANDOFF_DIR)/check/ports_flat_$$corner.txt --model $(HANDOFF_DIR)/check/ports_model_$$corner.txt \
	    --derated $(HANDOFF_DIR)/check/ports_flat_derated_$$corner.txt --out $(HANDOFF_DIR)/check/ports_$$corner.txt || status=1; \
	done; exit $$status

# the check must reject a model whose setup arc at one port is 40 ps off
test-handoff-check:
	python3 tests/cases/liberty_setup_shifted.py $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/check/shifted_slow.lib
	PORT_VIEW=model PORT_LIBERTY=$(HANDOFF_DIR)/check/shifted_slow.lib HANDOFF_CORNER=slow PORT_TABLE=shifted_slow $(PORT_RUN) > $(LOG_DIR)/ports_shifted_slow.log 2>&1
	@if $(COMPARE_PORTS) --flat $(HANDOFF_DIR)/check/ports_flat_slow.txt --model $(HANDOFF_DIR)/check/ports_shifted_slow.txt \
	  --out $(HANDOFF_DIR)/check/ports_shifted.txt > /dev/null 2>&1; then echo "test-handoff-check: the shifted model passed"; exit 1; fi
	@grep -x "error: thru_in\[7\]: late slack .*" $(HANDOFF_DIR)/check/ports_shifted.txt && grep -x "[0-9]* ports compared, 1 error" $(HANDOFF_DIR)/check/ports_shifted.txt \
	  || { echo "test-handoff-check: rejected for another reason"; exit 1; }
	@echo "test-handoff-check: the shifted model was rejected"

# sign-off
# the whole design from a clean checkout to GDS, then the sign-off command and the project's own checks
.PHONY: signoff own-checks scan-sim xcheck reports route-markers test-route-markers scan-links
signoff: gds
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# gate-level checks of the final netlist, or of NETLIST given on the command line
GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FINAL_DIR)/$(DESIGN).v)

scan-sim:
	python3 scripts/scan_shift_sim.py $(GATE_NETLIST)

xcheck:
	scripts/reset_xcheck $(GATE_NETLIST)

# reports that sign-off does not give, on the final database and its SPEF
REPORT_OPENROAD := openroad -no_init -no_splash -exit -threads 4
REPORT_DB ?= $(FINAL_DIR)/$(DESIGN).odb
REPORT_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef
# the run that made the database, named in the bus plan that doc/integration.rst includes
REPORT_RUN ?=
BUS_PLAN_DOC ?= doc/bus_plan.rst

reports:
	@mkdir -p $(REPORT_DIR)
	@for name in utilization slvt_share bus_plan; do \
	  echo "$$name: running, log in $(REPORT_DIR)/$$name.log"; \
	  REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_RUN=$(REPORT_RUN) BUS_PLAN_DOC=$(BUS_PLAN_DOC) \
	    $(REPORT_OPENROAD) scripts/reports/$$name.tcl > $(REPORT_DIR)/$$name.log 2>&1; \
	  status=$$?; grep -E "^($$name|Error)" $(REPORT_DIR)/$$name.log; [ $$status -eq 0 ] || exit 1; \
	done
	scripts/reports/clock_tree.sh $(REPORT_DB) $(REPORT_SPEF)

# where the detailed router's markers fell, pass by pass (the router names each pass's report
# detail_route_drc.rpt-N.rpt), on the database it routed
MARKER_FILES ?= $(shell ls -v $(REPORT_DIR)/detail_route_drc.rpt-*.rpt 2>/dev/null) $(wildcard $(REPORT_DIR)/detail_route_drc.rpt)
route-markers:
	REPORT_DB=$(BUILD_DIR)/global_route.odb MARKER_FILES="$(MARKER_FILES)" $(REPORT_OPENROAD) scripts/reports/route_markers.tcl

# the marker report must stop on a line that it cannot read
test-route-markers:
	@mkdir -p $(BUILD_DIR)/cases
	@if REPORT_DIR=$(BUILD_DIR)/cases REPORT_DB=$(BUILD_DIR)/global_route.odb MARKER_FILES=tests/cases/route_markers_unparsed.rpt \
	  $(REPORT_OPENROAD) scripts/reports/route_markers.tcl > $(BUILD_DIR)/cases/route_markers.log 2>&1; then echo "test-route-markers: the report passed"; exit 1; fi
	@grep "line 10 is not a marker line" $(BUILD_DIR)/cases/route_markers.log || { echo "test-route-markers: failed for another reason"; exit 1; }
	@echo "test-route-markers: the unreadable line was refused"

# scan links: launch and capture clock arrival, hold slack and buffers on each SI path
SCAN_LINK_CORNER ?= fast
scan-links:
	@mkdir -p $(REPORT_DIR)
	REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_CORNER=$(SCAN_LINK_CORNER) \
	  $(REPORT_OPENROAD) scripts/reports/scan_links.tcl > $(REPORT_DIR)/scan_links_$(SCAN_LINK_CORNER).log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/scan_links_$(SCAN_LINK_CORNER).log; exit 1; }
	@grep -E "^scan_links_" $(REPORT_DIR)/scan_links_$(SCAN_LINK_CORNER).log

own-checks:
	@status=0; for target in scan-sim xcheck reports; do $(MAKE) $$target || status=1; done; \
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/stitched.odb || status=1; exit $$status

# checks
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

count-cells:
	python3 scripts/count_cells.py $(NETLIST)

early:
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DB)

ci-flow: ci-check-floorplan ci-early

ci-check-floorplan: global_place
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/global_place.odb

ci-early: global_place
	$(MAKE) early EARLY_DB=$(BUILD_DIR)/global_place.odb

# generated views
pin-order: final
	$(OPENROAD) flow/pin_order.tcl

# the pin order check must reject a through-bus pin moved one track
test-pin-order:
	@mkdir -p $(BUILD_DIR)/cases
	FAULT_SOURCE=$(FINAL_DIR)/$(DESIGN).odb FAULT_DB=$(BUILD_DIR)/cases/thru_pin_moved.odb $(OPENROAD) tests/cases/thru_pin_moved.tcl
	@if PIN_DB=$(BUILD_DIR)/cases/thru_pin_moved.odb PIN_ORDER_CSV=$(BUILD_DIR)/cases/thru_pin_order.csv \
	  $(OPENROAD) flow/pin_order.tcl > $(BUILD_DIR)/cases/thru_pin_moved.log 2>&1; then echo "test-pin-order: the moved pin passed"; exit 1; fi
	@grep "pin order: bit 300 enters" $(BUILD_DIR)/cases/thru_pin_moved.log || { tail -5 $(BUILD_DIR)/cases/thru_pin_moved.log; echo "test-pin-order: failed for another reason"; exit 1; }
	@echo "test-pin-order: the moved pin was rejected"

# the SLVT share report on the final database with every cell moved to SLVT, which it must fail
test-slvt-share:
	@mkdir -p $(BUILD_DIR)/cases
	FAULT_SOURCE=$(FINAL_DIR)/$(DESIGN).odb FAULT_DB=$(BUILD_DIR)/cases/slvt_over.odb $(OPENROAD) tests/cases/slvt_over.tcl
	@if REPORT_DIR=$(BUILD_DIR)/cases REPORT_DB=$(BUILD_DIR)/cases/slvt_over.odb \
	  $(REPORT_OPENROAD) scripts/reports/slvt_share.tcl > $(BUILD_DIR)/cases/slvt_over.log 2>&1; then echo "test-slvt-share: the SLVT layout passed"; exit 1; fi
	@grep "slvt_share: database .* over the limit of 25%" $(BUILD_DIR)/cases/slvt_over.log || { tail -5 $(BUILD_DIR)/cases/slvt_over.log; echo "test-slvt-share: failed for another reason"; exit 1; }
	@echo "test-slvt-share: the SLVT layout was refused"

# the chain reorder of the tree stage on its own database with one SI pin open, which it must refuse
test-scan-order:
	@mkdir -p $(BUILD_DIR)/cases
	@flop=$$(awk '$$1 == 5 && $$2 == 400 { print $$3 }' $(REPORT_DIR)/scan_chains.txt); \
	if FAULT_SOURCE=$(BUILD_DIR)/cts.odb FAULT_FLOP="$$flop" REPORT_DIR=$(BUILD_DIR)/cases \
	  $(OPENROAD) tests/cases/scan_order_open.tcl > $(BUILD_DIR)/cases/scan_order_open.log 2>&1; then \
	  echo "test-scan-order: the open link passed"; exit 1; fi
	@grep "scan_order: no scan source behind" $(BUILD_DIR)/cases/scan_order_open.log \
	  || { tail -5 $(BUILD_DIR)/cases/scan_order_open.log; echo "test-scan-order: failed for another reason"; exit 1; }
	@echo "test-scan-order: the open link was refused"

# the eco_vt stage on the ECO's database with a layout change and with a moved pin, which it must
# refuse; no repair is asked for (margins of -1000 ps), so each run only loads, checks and stops
test-eco-vt:
	@mkdir -p $(BUILD_DIR)/cases
	@for fault in resize:"changed layout" pin_move:"a net's pins changed"; do \
	  name=$${fault%%:*}; expect=$${fault#*:}; log=$(BUILD_DIR)/cases/eco_vt_$$name.log; \
	  if FLOW_CORNERS="$(POST_PLACE_CORNERS)" ECO_INPUT=$(BUILD_DIR)/routed.odb ECO_SPEF=$(BUILD_DIR)/eco_vt.spef \
	    ECO_OUTPUT=$(BUILD_DIR)/cases/eco_vt_$$name.odb VT_ECO_FAULT=tests/cases/eco_vt_$$name.tcl \
	    VT_ECO_SETUP_MARGIN=-1000 VT_ECO_HOLD_MARGIN=-1000 VT_ECO_PORT_TOLERANCE=1000 VT_ECO_CLOCK_SLEW=1000 $(OPENROAD) flow/eco_vt.tcl > $$log 2>&1; then \
	    echo "test-eco-vt: $$name passed the stage"; exit 1; fi; \
	  grep "eco_vt: .*$$expect" $$log || { tail -5 $$log; echo "test-eco-vt: $$name failed for another reason"; exit 1; }; \
	  echo "test-eco-vt: $$name was refused"; \
	done

clean-flow:
	rm -rf $(SYNTH_DIR) $(REPORT_DIR) $(LOG_DIR) $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.hash

# verification
.PHONY: ci ci-function ci-goals ci-icarus bench model test-model rtl-icarus test-rtl-icarus

# the RTL with the SRAM models, elaborated in Icarus Verilog as Verilog-2005 and as SystemVerilog-2012; Icarus
# refuses a name that is used before its declaration (IEEE 1800-2017, 6.5)
ICARUS_RTL ?= $(RTL_FILES)
ICARUS_DIR ?= $(BUILD_DIR)/icarus

rtl-icarus:
	@mkdir -p $(ICARUS_DIR)
	@for std in 2005 2012; do \
	  log=$(ICARUS_DIR)/elaborate_$$std.log; \
	  if ! iverilog -g$$std -s $(DESIGN) -o $(ICARUS_DIR)/$(DESIGN)_$$std.vvp $(ICARUS_RTL) sim/*.v > $$log 2>&1 \
	    || grep -qiE "error|sorry" $$log; then \
	    cat $$log; echo "rtl-icarus: the RTL does not elaborate in Icarus Verilog with -g$$std"; exit 1; fi; \
	  echo "rtl-icarus: the RTL elaborates in Icarus Verilog with -g$$std"; \
	done

# the elaboration of the RTL with the intake's i_waive declared at the end of its module, which it must refuse
LATE_DIR := $(BUILD_DIR)/cases/declared_late
test-rtl-icarus:
	@rm -rf $(LATE_DIR); mkdir -p $(LATE_DIR)
	python3 tests/cases/declared_late.py rtl/psb_intake.v i_waive $(LATE_DIR)/psb_intake.v
	@if $(MAKE) --no-print-directory rtl-icarus ICARUS_DIR=$(LATE_DIR) \
	  ICARUS_RTL="$(filter-out rtl/psb_intake.v,$(RTL_FILES)) $(LATE_DIR)/psb_intake.v" > $(LATE_DIR)/check.log 2>&1; then \
	  echo "test-rtl-icarus: the late declaration passed"; exit 1; fi
	@grep "Check for declaration after use" $(LATE_DIR)/check.log || { tail -5 $(LATE_DIR)/check.log; echo "test-rtl-icarus: failed for another reason"; exit 1; }
	@echo "test-rtl-icarus: the late declaration was refused"

ci-icarus: rtl-icarus test-rtl-icarus

test-model:
	python3 -m pytest -q model/test_model.py

bench:
	signoff run signoff/$(DESIGN).toml --only design,bench --out $(BUILD_DIR)/signoff/bench -j $(NUM_CORES)

# .ci/run starts the function checks beside the flow, so they take the 7 cores that the flow's 8 threads leave.
# They run at a lower priority, because the flow's synthesis is single-threaded and on the longest path.
FUNCTION_JOBS ?= 7

ci-function:
	nice -n 10 signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function -j $(FUNCTION_JOBS)

# the goals take the bench's figures and the die area, which CI measures on the placed database, whose
# outline is the final one
ci-goals: place ci-function
	signoff run signoff/$(DESIGN).toml --only design,bench,placement,goals -D layout=$(BUILD_DIR)/placed.odb \
	  --out $(BUILD_DIR)/signoff/goals -j $(FUNCTION_JOBS)

model:
	formal/run.sh

# continuous integration: the reference model, the RTL's elaboration in Icarus Verilog, the bench with coverage
# and mutants, the flow through placement, and the goals on the bench's figures and the placed outline
ci: test-model ci-icarus ci-function ci-flow ci-goals
	@echo "ci: 5 passed, 0 failed"
