# Sign-off: every result from a clean checkout to GDS, then the sign-off tool
# and the project's own checks. It takes hours, so CI does not run it.

VT_STAGE ?= final
# The views are written first, because sign-off's faults check reads them.
SIGNOFF_CHECKS := views-write signoff-run check-floorplan-final vt-share check-scan check-xprop \
	check-views check-formal check-pins
# --release for a release; --record, in a run of its own, writes the
# figures to runs/signoff.csv after a change that moves them.
SIGNOFF_MODE ?= --release

.PHONY: signoff signoff-run check-floorplan-final vt-share first-closed

signoff: backend
	@passed=0; failed=0; \
	for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_MODE) -j $(NUM_CORES) --out build/signoff/$(CONFIG)

# An ECO keeps the floorplan, so its check reads the frozen stages.
check-floorplan-final:
	$(if $(ECO),SFA_CHECK_ODB=$(FROZEN)/3_2_scan_stitch.odb SFA_FLOORPLAN_ODB=$(FROZEN)/2_3_tapcell.odb) \
		$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=3_2_scan_stitch

# Vt shares by instance and typical-corner leakage of a database
vt-share:
	SFA_VT_DATABASE=$(BUILD)/$(VT_STAGE).odb SFA_VT_REPORT=$(BUILD)/$(VT_STAGE).vt.txt \
		openroad -exit -no_init $(SCRIPTS)/vt_share.tcl > $(SFA_LOGS)/vt_share.log 2>&1; \
		status=$$?; tail -8 $(SFA_LOGS)/vt_share.log; exit $$status

# Power, IR drop and clock slew of the first closed database, the Vt stage's,
# with its new cells on the supplies (the 1.25 GHz grade's record)
first-closed:
	$(STAGE) 5_4_vt_connected connect_supplies $(BUILD)/5_4_vt.odb
	signoff run signoff/$(GRADE).toml -D stage=5_4_vt_connected --only power,ir,clocks \
		-j $(NUM_CORES) --out build/signoff/$(GRADE).first
