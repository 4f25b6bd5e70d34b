# Pictures of an ECO's final database

ECO_IMAGE_START ?= $(FROZEN)/final.odb
ECO_IMAGE_DB    ?= $(BUILD)/final.odb
ECO_IMAGE_PNG   ?= $(BUILD)/final_eco.png
ECO_IMAGE_BOXES := $(BUILD)/final_eco.boxes

.PHONY: eco-image

# The ECO's final database with the cells that the ECO added or resized
# marked, against the frozen design's final database: make eco-image ECO=eco1
eco-image:
	@mkdir -p $(BUILD)/logs
	SFA_ECO_IMAGE_START=$(ECO_IMAGE_START) SFA_ECO_IMAGE_DB=$(ECO_IMAGE_DB) SFA_ECO_IMAGE_BOXES=$(ECO_IMAGE_BOXES) \
		openroad -exit -no_init eco/eco_image.tcl > $(BUILD)/logs/eco_image.log 2>&1 || \
		{ grep -E 'ERROR|Error' $(BUILD)/logs/eco_image.log; exit 1; }
	rm -f $(ECO_IMAGE_PNG)
	SFA_ECO_IMAGE_BOXES=$(ECO_IMAGE_BOXES) SFA_ECO_IMAGE_PNG=$(ECO_IMAGE_PNG) klayout -zz -r eco/eco_image.py
	@test -s $(ECO_IMAGE_PNG) || { echo "ERROR: no picture written to $(ECO_IMAGE_PNG)"; exit 1; }
