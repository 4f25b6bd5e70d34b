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

# A copy of the views as links, without the file that a fault replaces
VIEWS_COPY = rm -rf $(VIEWS_FAULTS)/$(1) && mkdir -p $(VIEWS_FAULTS)/$(1) && \
	ln -s $(VIEWS)/* $(VIEWS_FAULTS)/$(1)/ && rm $(VIEWS_FAULTS)/$(1)/$(2)
# The check on a copy, which must fail with the fault's message
VIEWS_REFUSED = if $(call VIEWS_SESSION,$(VIEWS_FAULTS)/$(1),check_views,check_views_$(1)); then \
		echo "FAIL check-views passed $(2)"; exit 1; fi; \
	grep -E '^(FAIL|clock-to-output)' $(SFA_LOGS)/check_views_$(1).log; \
	grep -q '^FAIL .*$(3)' $(SFA_LOGS)/check_views_$(1).log || \
		{ echo "FAIL check-views did not report $(2)"; exit 1; }; \
	echo "PASS check-views refused $(2)"

# The check on views with one planted fault each: a fast model that is the
# slow one, a delivered SDC that sources the sign-off tool's procedures
# again, and one without the late input delay of snap_sos
check-views-faults:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(SFA_LOGS)
	$(call VIEWS_COPY,fast-model,sfa_fast.lib)
	cp $(VIEWS)/sfa_slow.lib $(VIEWS_FAULTS)/fast-model/sfa_fast.lib
	@$(call VIEWS_REFUSED,fast-model,a fast model with the slow clock-to-output,clock-to-output)
	$(call VIEWS_COPY,sdc-source,sfa.sdc)
	sed '1i source /opt/signoff/sdc.tcl' $(VIEWS)/sfa.sdc > $(VIEWS_FAULTS)/sdc-source/sfa.sdc
	@$(call VIEWS_REFUSED,sdc-source,an SDC that sources the sign-off tool,sources /opt/signoff/sdc.tcl)
	$(call VIEWS_COPY,sdc-delay,sfa.sdc)
	grep -v '^set_input_delay .* -max .*\[get_ports {snap_sos}\]$$' $(VIEWS)/sfa.sdc \
		> $(VIEWS_FAULTS)/sdc-delay/sfa.sdc
	@test $$(wc -l < $(VIEWS_FAULTS)/sdc-delay/sfa.sdc) -eq $$(($$(wc -l < $(VIEWS)/sfa.sdc) - 1)) || \
		{ echo "FAIL the late input delay of snap_sos is not one line of sfa.sdc"; exit 1; }
	@$(call VIEWS_REFUSED,sdc-delay,an SDC without the late input delay of snap_sos,snap_sos (max))
