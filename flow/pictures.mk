# Pictures of a final database

UNIT_IMAGE_DB  ?= $(BUILD)/final.odb
UNIT_IMAGE_PNG ?= $(BUILD)/final_units.png
UNIT_IMAGE_BOXES := $(FLOW_BUILD)/final_units.boxes

.PHONY: unit-image

# The die by unit: the macros outlined and named, each unit's cells in its
# own colour, no supply grid. The README names the run behind each picture
# in doc/.
unit-image:
	@mkdir -p $(FLOW_BUILD)/logs
	SFA_UNIT_DB=$(UNIT_IMAGE_DB) SFA_UNIT_RTL=rtl/sfa.sv SFA_UNIT_BOXES=$(UNIT_IMAGE_BOXES) \
		openroad -exit -no_init $(SCRIPTS)/unit_image.tcl > $(FLOW_BUILD)/logs/unit_image.log 2>&1 || \
		{ grep -E 'ERROR|Error' $(FLOW_BUILD)/logs/unit_image.log; exit 1; }
	rm -f $(UNIT_IMAGE_PNG)
	SFA_UNIT_BOXES=$(UNIT_IMAGE_BOXES) SFA_UNIT_PNG=$(UNIT_IMAGE_PNG) klayout -zz -r $(SCRIPTS)/unit_image.py
	@test -s $(UNIT_IMAGE_PNG) || { echo "ERROR: no picture written to $(UNIT_IMAGE_PNG)"; exit 1; }
