# ECO 1 on a grade's final database: snap_ready from the mean clock
# arrival, hold margin at FF and the scan enable timed in the shift mode.
# make backend ECO=eco1 builds the frozen design first, with a make of its
# own, then the ECO stage and the ECO's final database, DEF, netlist and
# GDS in build/GRADE_eco1.

# Port buffer of snap_ready
ECO_PORT_BUFFER ?= BUFx4f_ASAP7_75t_SL
# Hold margin of the repair at FF (ps), over the 6 ps that sign-off must read
ECO_HOLD_MARGIN ?= 10
# Setup slack at SS that the hold repair keeps (ps)
ECO_SETUP_FLOOR ?= 5
ROUTE_ITERATIONS ?= 40

.PHONY: frozen eco-settings eco-change eco-setup eco-route finish backend enable-report rerouted-report check-frozen output-report

# The flow's settings dump takes in every variable of make's command line
# and environment, so the frozen design is made without ECO, and with only
# the variables of its own release build, to keep its stage inputs equal.
frozen:
	env -u ECO MAKEFLAGS= $(MAKE) --no-print-directory finish $(if $(GRADE_SUFFIX),GRADE=$(GRADE)) \
		NUM_CORES=$(NUM_CORES)

# The frozen design's flow settings with the ECO's constraints
eco-settings: frozen
	@mkdir -p $(BUILD)/logs
	{ cat $(VARS); \
	  echo 'set env(SDC_FILE) "$(CURDIR)/eco/$(GRADE)_func.sdc"'; \
	  echo 'set env(SFA_SDC_FUNC) "$(CURDIR)/eco/$(GRADE)_func.sdc"'; \
	  echo 'set env(SFA_SDC_SHIFT) "$(CURDIR)/eco/$(GRADE)_shift.sdc"'; } > $(BUILD)/vars.tcl.new
	cmp -s $(BUILD)/vars.tcl.new $(BUILD)/vars.tcl || mv $(BUILD)/vars.tcl.new $(BUILD)/vars.tcl
	rm -f $(BUILD)/vars.tcl.new

# The changes, placed and routed on the frozen final database. A run that
# stops on pins without an access point is followed by one more, which
# routes their nets as well.
ECO_CHANGE = $(STAGE) eco1_routed ../../eco/eco1 $(FROZEN)/final.odb $(FROZEN)/final.spef \
	$(SCRIPTS)/backend.tcl $(SDCS) --env SFA_ECO_FROZEN=$(GRADE) \
	--env SFA_ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) --env SFA_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	--env SFA_ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) --env SFA_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

eco-change: eco-settings
	$(ECO_CHANGE) || { test -s $(BUILD)/eco1_routed.access && $(ECO_CHANGE); }

# Setup at the floor again, by threshold-voltage swaps alone, chosen on the
# extracted wiring and applied to a fresh copy
eco-setup: eco-change
	$(STAGE) eco1_setup ../../eco/eco1_setup $(BUILD)/eco1_routed.odb $(SCRIPTS)/backend.tcl $(SDCS) \
		--env SFA_ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) --env SFA_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		--output $(BUILD)/eco1_route.swaps

eco-route: eco-setup
	$(STAGE) eco1_route vt_apply $(BUILD)/eco1_routed.odb $(BUILD)/eco1_route.swaps $(SCRIPTS)/backend.tcl \
		$(SDCS) --env SFA_SWAP_SOURCE=eco1_routed --env SFA_SWAP_LIST=$(BUILD)/eco1_route.swaps \
		--env SFA_SWAP_STAGE=eco1_route

# Filler, final database, DEF, netlist and GDS by the frozen design's last
# stage, which takes its input under the leakage stage's name
finish: eco-route
	ln -sfn eco1_route.odb $(BUILD)/5_5_leakage.odb
	$(STAGE) final finish $(BUILD)/5_5_leakage.odb $(SCRIPTS)/backend.tcl \
		$(SCRIPTS)/check_gds.py $(SDCS) --output $(BUILD)/final.gds

backend: finish

# The scan enable's worst paths into each domain in the shift mode, one
# corner a session as sign-off reads them. ENABLE_DB=$(FROZEN) reads the
# frozen database with the ECO's constraints.
ENABLE_DB ?= $(BUILD)

enable-report:
	rm -f $(ENABLE_DB)/enable.txt $(ENABLE_DB)/enable.txt.paths
	for corner in slow fast; do \
		SFA_ENABLE_CORNER=$$corner SFA_ENABLE_DB=$(ENABLE_DB)/final.odb SFA_ENABLE_SPEF=$(ENABLE_DB)/final.spef \
		SFA_ENABLE_REPORT=$(ENABLE_DB)/enable.txt openroad -exit -no_init -threads $(NUM_CORES) \
		eco/report_enable.tcl > $(SFA_LOGS)/enable_$$corner.log 2>&1 || \
		{ tail -20 $(SFA_LOGS)/enable_$$corner.log; exit 1; }; \
	done
	@cat $(ENABLE_DB)/enable.txt

# Nets rerouted against the frozen database, and the worst setup slack at
# SS through each
rerouted-report:
	SFA_REROUTED_START=$(FROZEN)/final.odb SFA_REROUTED_DB=$(BUILD)/final.odb \
		SFA_REROUTED_SPEF=$(BUILD)/final.spef SFA_REROUTED_REPORT=$(BUILD)/rerouted.txt \
		openroad -exit -no_init -threads $(NUM_CORES) eco/report_rerouted.tcl > $(SFA_LOGS)/rerouted.log 2>&1 || \
		{ tail -20 $(SFA_LOGS)/rerouted.log; exit 1; }
	@grep '^rerouted nets' $(SFA_LOGS)/rerouted.log

# The ECO must start from the released layout: release 1.1's final
# databases, whose checksums are in eco/frozen.md5
check-frozen:
	@line=$$(grep ' build/$(GRADE)/final.odb$$' eco/frozen.md5) || \
		{ echo "FAIL frozen: no checksum for $(GRADE)"; exit 1; }; \
	if echo "$$line" | md5sum --check --status; then \
		echo "PASS frozen: build/$(GRADE)/final.odb equals release 1.1's"; \
	else echo "FAIL frozen: build/$(GRADE)/final.odb differs from release 1.1's"; exit 1; fi

# Setup and hold slack of each group of outputs in both modes, one corner a
# session, from the mean clock arrival
output-report:
	rm -f $(BUILD)/outputs.txt
	for mode in func shift; do for corner in slow fast; do \
		SFA_OUTPUTS_MODE=$$mode SFA_OUTPUTS_CORNER=$$corner SFA_OUTPUTS_DB=$(BUILD)/final.odb \
		SFA_OUTPUTS_SPEF=$(BUILD)/final.spef SFA_OUTPUTS_REPORT=$(BUILD)/outputs.txt \
		openroad -exit -no_init -threads $(NUM_CORES) eco/report_outputs.tcl \
		> $(SFA_LOGS)/outputs_$${mode}_$$corner.log 2>&1 || \
		{ tail -20 $(SFA_LOGS)/outputs_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(BUILD)/outputs.txt
