# Flatworm-SFA physical flow: clock tree through GDS, continuing from detail-place

# Clock gate clones: registers each and span in um. The grade's first tree
# left 14 ring registers behind a 24-register ICGx5 at 64.5 ps of clock slew
# at TT, over sign-off's 60 ps, so its clones take at most 20.
GATE_FANOUT ?= $(if $(GRADE_SUFFIX),20,28)
GATE_SPAN ?= 30
# How far the macros' clock leads their feeding registers at the fast corner (ps)
MACRO_CLOCK_LEAD ?= 25
# How far the port registers of a branch may arrive from the mean at the
# slow corner before the branch moves to another tap (ps). Routing added
# up to 16 ps to the estimate on the report FIFO's output registers.
PORT_CLOCK_MARGIN ?= 8
# Hold margin of the repairs after the tree (ps). The first route lost
# 6.6 ps of hold on scan paths between global route and extraction.
CTS_HOLD_MARGIN ?= 10
# Slew and capacitance margin of the electrical repairs (percent). Routed
# wires load the drivers more than the estimates: the first route had 100
# pins up to 58 ps over the 320 ps slew limit at SS.
SLEW_MARGIN ?= 20
ROUTE_ITERATIONS ?= 40
# Margins of the repair on extracted parasitics, which fixes misses only
# (percent of the slew and capacitance limits, ps of hold)
ECO_SLEW_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
# Least hold slack at either corner that removing a surplus hold buffer may
# leave (ps). Flat timing at a top level has read hold inside a block 4 to
# 6 ps worse than the block alone.
ECO_TRIM_FLOOR ?= 10
# Least hold slack at the fast corner that a swap to a faster cell may leave
# (ps), or the slack before the swaps if that is less
VT_HOLD_FLOOR ?= 5
# Setup slack at SS that the swaps aim for on every endpoint (ps)
VT_SETUP_TARGET ?= 5
# Clock pin slew at TT above which a clock cell takes a faster flavor (ps),
# 2 ps under sign-off's limit
VT_CLOCK_SLEW_TARGET ?= 58
# Floors of the leakage recovery (ps), the guard band between the flow's
# extraction and sign-off's (floorplan notes, Routing and repair)
LEAKAGE_SETUP_FLOOR ?= 5
LEAKAGE_HOLD_FLOOR ?= 5

CTS_ENV = --env SFA_GATE_FANOUT=$(GATE_FANOUT) --env SFA_GATE_SPAN=$(GATE_SPAN) \
	--env SFA_MACRO_CLOCK_LEAD=$(MACRO_CLOCK_LEAD) \
	--env SFA_PORT_CLOCK_MARGIN=$(PORT_CLOCK_MARGIN) --env SFA_CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
	--env SFA_SLEW_MARGIN=$(SLEW_MARGIN)

.PHONY: cts global-route detail-route eco vt-plan vt leakage-plan leakage finish backend route-image

backend: finish

# Clock tree and repair
cts: detail-place
	$(STAGE) 4_1_cts cts $(BUILD)/3_4_detail_place.odb $(SCRIPTS)/backend.tcl \
		$(SCRIPTS)/clock_tree.tcl $(SDCS) $(CTS_ENV)

# Routing
global-route: cts
	$(STAGE) 5_1_global_route global_route $(BUILD)/4_1_cts.odb $(SCRIPTS)/backend.tcl \
		$(SDCS) --env SFA_CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) --env SFA_SLEW_MARGIN=$(SLEW_MARGIN)

detail-route: global-route
	$(STAGE) 5_2_detail_route detail_route $(BUILD)/5_1_global_route.odb $(SCRIPTS)/backend.tcl \
		$(SDCS) --env SFA_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

# Repair on the routed database
eco: detail-route
	$(STAGE) 5_3_eco eco $(BUILD)/5_2_detail_route.odb $(BUILD)/5_2_detail_route.drc.rpt \
		$(SCRIPTS)/backend.tcl $(SDCS) --env SFA_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
		--env SFA_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) --env SFA_ECO_TRIM_FLOOR=$(ECO_TRIM_FLOOR) \
		--env SFA_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

# Faster cells where setup still misses on extracted parasitics, chosen in
# one session and applied to a fresh copy of the routed database
vt-plan: eco
	$(STAGE) 5_4_vt_plan vt_plan $(BUILD)/5_3_eco.odb $(SCRIPTS)/backend.tcl $(SDCS) \
		--env SFA_VT_HOLD_FLOOR=$(VT_HOLD_FLOOR) \
		--env SFA_VT_SETUP_TARGET=$(VT_SETUP_TARGET) --env SFA_VT_CLOCK_SLEW_TARGET=$(VT_CLOCK_SLEW_TARGET) \
		--output $(BUILD)/5_4_vt.swaps

vt: vt-plan
	$(STAGE) 5_4_vt vt_apply $(BUILD)/5_3_eco.odb $(BUILD)/5_4_vt.swaps $(SCRIPTS)/backend.tcl $(SDCS) \
		--env SFA_SWAP_SOURCE=5_3_eco --env SFA_SWAP_LIST=$(BUILD)/5_4_vt.swaps --env SFA_SWAP_STAGE=5_4_vt

# Leakage recovery: slower flavors wherever the extracted timing allows,
# chosen and applied in the same way
leakage-plan: vt
	$(STAGE) 5_5_leakage_plan leakage_plan $(BUILD)/5_4_vt.odb $(SCRIPTS)/backend.tcl $(SDCS) \
		--env SFA_LEAKAGE_SETUP_FLOOR=$(LEAKAGE_SETUP_FLOOR) --env SFA_LEAKAGE_HOLD_FLOOR=$(LEAKAGE_HOLD_FLOOR) \
		--output $(BUILD)/5_5_leakage.swaps

leakage: leakage-plan
	$(STAGE) 5_5_leakage vt_apply $(BUILD)/5_4_vt.odb $(BUILD)/5_5_leakage.swaps $(SCRIPTS)/backend.tcl \
		$(SDCS) --env SFA_SWAP_SOURCE=5_4_vt --env SFA_SWAP_LIST=$(BUILD)/5_5_leakage.swaps \
		--env SFA_SWAP_STAGE=5_5_leakage

# Filler, final database, DEF, netlist and GDS
finish: leakage
	$(STAGE) final finish $(BUILD)/5_5_leakage.odb $(SCRIPTS)/backend.tcl \
		$(SCRIPTS)/check_gds.py $(SDCS) --output $(BUILD)/final.gds

# Picture of the routed layout from the GDS
route-image:
	SFA_IMAGE_GDS=$(BUILD)/final.gds SFA_IMAGE_PNG=$(BUILD)/final_route.png \
		klayout -zz -r $(SCRIPTS)/route_image.py
	@echo "wrote $(BUILD)/final_route.png"
