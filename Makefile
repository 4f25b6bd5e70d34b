# Flatworm-SFA physical flow: synthesis through detailed placement

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

BUILD      := $(abspath build/sfa)
FLOW_BUILD := $(abspath build/flow)
WORK       := $(FLOW_BUILD)/orfs
RESULTS    := $(WORK)/results/asap7/sfa/base
VARS       := $(WORK)/objects/asap7/sfa/base/vars.tcl
SCRIPTS    := flow/scripts
SDCS       := flow/constraints/sfa_func.sdc flow/constraints/sfa_shift.sdc

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The list goes
# on make's command line because the platform overwrites DONT_USE_CELLS.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

export SFA_VARS  := $(VARS)
export SFA_BUILD := $(BUILD)
export SFA_LOGS  := $(FLOW_BUILD)/logs
export NUM_CORES

STAGE = python3 $(SCRIPTS)/run_stage.py

.PHONY: synth settings floorplan scan-swap taps pdn place scan-stitch repair detail-place \
	report image check-floorplan check-faults plant-fault signoff-early ci-flow flow clean-flow

flow: detail-place report

# Synthesis, then the flow's settings as the later stages read them
# ORFS redoes synthesis only for newer sources, so a settings change clears it.
synth:
	@mkdir -p $(BUILD) $(FLOW_BUILD)/logs
	if [ -f $(RESULTS)/1_2_yosys.v ] && [ flow/config.mk -nt $(RESULTS)/1_2_yosys.v ]; then \
		$(ORFS) clean_synth; fi
	$(ORFS) synth

# ORFS appends to its variable dump, so it is written afresh each time.
settings: synth
	rm -f $(VARS)
	$(ORFS) vars > /dev/null
	cmp -s $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v || cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v

# Floorplan
floorplan: settings
	$(STAGE) 2_1_floorplan floorplan $(BUILD)/synth.v $(SCRIPTS)/plan.tcl $(SDCS)

scan-swap: floorplan
	$(STAGE) 2_2_scan_swap scan_swap $(BUILD)/2_1_floorplan.odb

taps: scan-swap
	$(STAGE) 2_3_tapcell tapcell $(BUILD)/2_2_scan_swap.odb

pdn: taps
	$(STAGE) 2_4_pdn pdn $(BUILD)/2_3_tapcell.odb

# Placement
place: pdn
	$(STAGE) 3_1_global_place global_place $(BUILD)/2_4_pdn.odb $(SCRIPTS)/plan.tcl $(SDCS)

scan-stitch: place
	$(STAGE) 3_2_scan_stitch scan_stitch $(BUILD)/3_1_global_place.odb $(SCRIPTS)/plan.tcl \
		$(SCRIPTS)/scan.tcl $(SDCS)

repair: scan-stitch
	$(STAGE) 3_3_repair_timing repair_timing $(BUILD)/3_2_scan_stitch.odb $(SDCS)

detail-place: repair
	$(STAGE) 3_4_detail_place detail_place $(BUILD)/3_3_repair_timing.odb

# Reports and pictures of a stage's database (default: the placed design)
REPORT_STAGE ?= 3_4_detail_place

report:
	$(STAGE) $(REPORT_STAGE) report $(BUILD)/$(REPORT_STAGE).odb $(SDCS) \
		--env SFA_REPORT_STAGE=$(REPORT_STAGE) --output $(BUILD)/$(REPORT_STAGE).timing.txt
	@cat $(BUILD)/$(REPORT_STAGE).timing.txt

image:
	SFA_REPORT_STAGE=$(REPORT_STAGE) SFA_IMAGE_BOXES=$(FLOW_BUILD)/$(REPORT_STAGE).boxes \
		openroad -exit -no_init $(SCRIPTS)/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1
	SFA_IMAGE_BOXES=$(FLOW_BUILD)/$(REPORT_STAGE).boxes SFA_IMAGE_PNG=$(BUILD)/$(REPORT_STAGE).png \
		klayout -zz -r $(SCRIPTS)/image.py
	@echo "wrote $(BUILD)/$(REPORT_STAGE).png"

# Checks
CHECK_STAGE ?= 3_2_scan_stitch

check-floorplan:
	SFA_CHECK_STAGE=$(CHECK_STAGE) openroad -exit -no_init -threads $(NUM_CORES) \
		$(SCRIPTS)/check_floorplan.tcl

check-faults:
	bash $(SCRIPTS)/check_faults.sh

# One fault of check_faults.sh planted in a stage's database in place, for
# the sign-off tool's throw-away copies of the build. The stage's stamp is
# removed as well, so that a later run of the flow remakes it.
FAULT_STAGE ?= 3_2_scan_stitch

plant-fault:
	rm -f $(BUILD)/$(FAULT_STAGE).*.stamp
	SFA_FAULT=$(FAULT) SFA_FAULT_SOURCE=$(BUILD)/$(FAULT_STAGE).odb SFA_FAULT_ODB=$(BUILD)/$(FAULT_STAGE).odb \
		openroad -exit -no_init -threads $(NUM_CORES) $(SCRIPTS)/faults.tcl

signoff-early:
	signoff run signoff/sfa.toml --early $(BUILD)/$(CHECK_STAGE).odb --out build/signoff/sfa.early

ci-flow: scan-stitch
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(WORK)

include flow/backend.mk
include flow/views.mk
-include flow/checks.mk
include flow/signoff.mk
include flow/ci.mk
