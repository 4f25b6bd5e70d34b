# Hand-off views of the final database for the top-level owner

VIEWS        := $(BUILD)/views
VIEWS_FAULTS := $(FLOW_BUILD)/views_faults

# An OpenROAD session on a views folder, with its log
VIEWS_SESSION = SFA_VIEWS=$(1) openroad -exit -no_init -threads $(NUM_CORES) $(SCRIPTS)/$(2).tcl \
	> $(SFA_LOGS)/$(3).log 2>&1
VIEWS_LOG_END = { tail -20 $(SFA_LOGS)/$(1).log; exit 1; }

.PHONY: views views-write check-views check-views-faults

views: finish
	$(MAKE) --no-print-directory views-write
	$(MAKE) --no-print-directory check-views

# Views of an existing final database, each timing model from a session of
# its own
views-write:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(SFA_LOGS)
	$(call VIEWS_SESSION,$(VIEWS),views,views) || $(call VIEWS_LOG_END,views)
	SFA_VIEW_CORNER=slow $(call VIEWS_SESSION,$(VIEWS),views_liberty,views_slow) || \
		$(call VIEWS_LOG_END,views_slow)
	SFA_VIEW_CORNER=fast $(call VIEWS_SESSION,$(VIEWS),views_liberty,views_fast) || \
		$(call VIEWS_LOG_END,views_fast)
	@echo "wrote $(VIEWS)"

# Checks
check-views:
	@mkdir -p $(SFA_LOGS)
	@$(call VIEWS_SESSION,$(VIEWS),check_views,check_views); status=$$?; \
		grep -E '^(PASS|FAIL|clock-to-output)' $(SFA_LOGS)/check_views.log; exit $$status

# The check on views whose fast model is the slow one, which it must refuse
check-views-faults:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS) $(SFA_LOGS)
	ln -s $(VIEWS)/* $(VIEWS_FAULTS)/
	rm $(VIEWS_FAULTS)/sfa_fast.lib
	cp $(VIEWS)/sfa_slow.lib $(VIEWS_FAULTS)/sfa_fast.lib
	@if $(call VIEWS_SESSION,$(VIEWS_FAULTS),check_views,check_views_faults); then \
		echo "FAIL check-views passed a fast model that is the slow one"; exit 1; fi
	@grep -E '^(FAIL|clock-to-output)' $(SFA_LOGS)/check_views_faults.log
	@grep -q '^FAIL .*clock-to-output' $(SFA_LOGS)/check_views_faults.log || \
		{ echo "FAIL check-views did not find the slow clock-to-output in the fast model"; exit 1; }
	@echo "PASS check-views refused a fast model with the slow clock-to-output"
