export DESIGN := torugart_psb
export SKID_DEPTH ?= 4
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# runs repeat exactly only at a fixed thread count, so the count is pinned
export NUM_CORES := 8

# kit
# The first Vt gives the flops, clock gates and clock buffers, and SLVT is held under 25% of the
# cells. R cells serve only the Vt ECO's hold swaps: barred from synthesis and every repair, they
# share every pin shape with L and SL, so a swap to R keeps the routes.
export VT_TAGS ?= L SL R
export SYNTH_VT_TAGS ?= L SL
export SITE := asap7sc7p5t
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export STD_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
std_libs = $(foreach vt,$(2),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
export SLOW_LIBS := $(call std_libs,SS,$(VT_TAGS))
export FAST_LIBS := $(call std_libs,FF,$(VT_TAGS))
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y
# DFFHQx4 has no scan twin, and SDF and ICG cells are placed only by the flow
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# synthesis
export SYNTH_LIBS = $(call std_libs,SS,$(SYNTH_VT_TAGS))
export DFF_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(firstword $(VT_TAGS))VT_SS_nldm_220123.lib
export SYNTH_ARGS ?= -noabc
export ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_IN_FF := 3.898
export CLOCK_PERIOD := 1111
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS ?= 4

# floorplan
# the outline of the RTL freeze: a core of 266.71 x 146.34 um and a die of 271.03 x 150.66 um
export CORE_SITES ?= 4939
export CORE_ROWS ?= 542
export CORE_MARGIN ?= 2.16
export MACRO_HALO ?= 2.0
export BANK_CHANNEL_MIN ?= 10.0
export STATION_SLAB_WIDTH ?= 6.318
export DISPATCH_STRIP_HEIGHT ?= 14.0
export SCAN_FLOP_MAP ?= DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export TAP_DISTANCE ?= 25
export MIN_ROUTING_LAYER ?= M2
export MIN_CLOCK_ROUTING_LAYER ?= M4
export MAX_ROUTING_LAYER ?= M7
export PIN_LENGTH ?= 0.2
export STRAP_WIDTH ?= 1.2
export STRAP_PITCH ?= 6.3

# placement
export PLACE_DENSITY ?= 0.62
export CELL_PAD ?= 1
export MAX_FANOUT ?= 24
export SETUP_SLACK_MARGIN ?= 0
export TNS_END_PERCENT ?= 5

# scan stitching
export SCAN_CHAINS ?= 16
export SCAN_AHB_CHAINS ?= 1
export SCAN_BAND ?= 1.08
export SCAN_LOCKUP_CELL ?= DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER ?= BUFx4_ASAP7_75t_L

# clock tree, and timing repair at both corners from here on
export POST_PLACE_CORNERS := slow fast
export CLOCK_RC_LAYER ?= M5
export CTS_ROOT_BUF ?= BUFx24_ASAP7_75t_L
export CTS_BUF_LIST ?= BUFx12f_ASAP7_75t_L
# H-tree levels under each clock's root, each of four branches: 64 taps of about 33 x 18 um for the core clock
export CLOCK_TRUNK_LEVELS ?= core_clk 3 ahb_clk 1
export CLOCK_TRUNK_BUF ?= BUFx12f_ASAP7_75t_L
export CLOCK_TAP_BUF ?= BUFx24_ASAP7_75t_L
export CLOCK_TAP_FANOUT ?= 12
# the cell of every clock gate, each of which drives one leaf of registers
export CLOCK_LEAF_GATE ?= ICGx5_ASAP7_75t_L
# a gate's registers on one tap share a leaf up to this span (um), to keep the taps' loads down
# A gate drives its leaf more weakly than a leaf buffer: in signoff-24 a gate leaf of 13 registers
# over 29.9 um routed to 77.9 ps of clock pin slew at SS (67.2 ps at TT), while buffer leaves of the
# same span stayed under 67 ps at SS. 133 of its 650 gate leaves spanned more than 20 um.
export CLOCK_GATE_LEAF_SPAN ?= 20
# leaves of 30 sinks over 50 um reached 163 ps of clock slew at TT after routing (run signoff-4), against 60
export CTS_CLUSTER_SIZE ?= 16
export CTS_CLUSTER_DIAMETER ?= 25
# leaf clock slew at SS, about 0.77 of the typical corner's in run signoff-4, judged at 60 ps there
export CLOCK_LEAF_SLEW ?= 50
# longest clock tree wire (um) and widest leaf (half perimeter of its sinks, um)
export CLOCK_MAX_WIRE ?= 40
export CLOCK_LEAF_SPAN ?= 30
# delay of one tree buffer at the slow corner (ps), for port registers clocked early
export PORT_DELAY_STEP ?= 20
# port registers within 20 ps of the mean arrival after the tree, against 55.5 ps at sign-off
export PORT_SKEW_TOLERANCE ?= 20
# trunk taps on the global routes: those whose registers arrive before this percentile of the
# taps' mean arrivals get up to this many trunk buffers, one per PORT_DELAY_STEP short
export CLOCK_TAP_PERCENTILE ?= 90
export CLOCK_TAP_MAX_STAGES ?= 6
export PORT_RETAP_RADIUS ?= 40
export HOLD_SLACK_MARGIN ?= 15
# With the chains ordered by leaf, routing took up to 2.9 ps of hold from tight links on one leaf
# and 14.0 ps (95%) from links across leaves (study scan-1), so scan links get the functional margin.
export SCAN_HOLD_MARGIN ?= 15

# routing
export GRT_LAYER_ADJUSTMENTS ?= M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.2 M7 0.2
# slew and capacitance are repaired at global route with a margin for the detailed routes
# On signoff-12 the routed slew over the fitted estimate reached 1.25 (1.13 at the 95th percentile)
# on pins over 250 ps, and a repair left nets up to 8% over its target on the routes it made
# (study slew-1).
export ROUTE_SLEW_MARGIN ?= 25
export ROUTE_CAP_MARGIN ?= 20
# Setup margin on the global routes: with the fitted layer RC, 90% of the worst 200 endpoints read
# within 18.6 ps of the extraction (study rc-1).
export ROUTE_SETUP_MARGIN ?= 20
# hold margins on the global routes, for functional paths and scan links (ps)
export ROUTE_HOLD_MARGIN ?= 5
export ROUTE_SCAN_HOLD_MARGIN ?= 5
export DROUTE_END_ITER ?= 64
# detailed routing is most of the run, so it gets more threads, pinned like the rest
export ROUTE_THREADS := 14
export DROUTE_SEED ?= 42

# Vt ECO on the routed database (flow/eco_vt.tcl), ahead of the timing ECO: setup margin (ps) of its
# Vt swaps, which a cell's output also keeps after a hold swap, hold margin (ps) to which data paths
# get slower Vt, and the setup slack (ps) at a cell's output under which no hold swap is tried
export VT_ECO_SETUP_MARGIN ?= 5
# calls of the Vt swaps for setup, each on the extraction read again, while each gains 1 ps
export VT_ECO_SETUP_CALLS ?= 3
export VT_ECO_HOLD_MARGIN ?= 3
export VT_ECO_SETUP_GUARD ?= 10
# port registers later than this after the mean clock arrival (ps) get faster clock drivers; the
# sign-off limit is 5% of the period, 55.55 ps
export VT_ECO_PORT_TOLERANCE ?= 45
# register clock pin slew at SS (ps) over which a leaf driver moves to SL. The routed clock pins of
# signoff-24 read 0.863 of their SS slew at TT (67.2 against 77.9 ps), so sign-off's 60 ps at TT is
# 69.5 ps at SS, less 3.5 ps of margin.
export VT_ECO_CLOCK_SLEW ?= 66

# timing ECO on the swapped database, which stops at once when nothing misses
# A round repairs on the extraction and routes the whole block again (eco_route.tcl), which
# took 11,707 s on 14 threads in signoff-10, as long as the first detailed route, and 4,231 s in
# signoff-13. The build's 5 hours from an empty folder, sign-off included, leave no room for it:
# synthesis to the Vt ECO took 13,643 s in signoff-14. So no round runs by default, and what the
# Vt ECO leaves is sign-off's to judge; ECO_ROUNDS=1 runs one.
export ECO_ROUNDS ?= 0
# 1: a setup miss alone starts the routed ECO (flow/eco.tcl says why it does not)
export ECO_FOR_SETUP ?= 0
# a round that touches more nets than this routes every signal net again along the kept guides;
# routing only the touched nets stopped on DRT-1231 at every size tried (2,649 to 5,264 nets)
export ECO_REROUTE_NETS ?= 0
# small margins, since the ECO times on the extraction that sign-off also uses
export ECO_SLEW_MARGIN ?= 10
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
# routing attempts of a round, each after clearing the nets at a pin that the router found without
# access, and the time after which no further attempt starts (s)
export ECO_ROUTE_ATTEMPTS ?= 6
export ECO_ROUTE_BUDGET ?= 3000

# finishing
# fillers and decaps of each Vt, since the filler placer matches each row segment's implant
export FILL_CELLS ?= $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the fake memories have no layout, so their cells stay empty in the GDS
export GDS_ALLOW_EMPTY := fake.*
