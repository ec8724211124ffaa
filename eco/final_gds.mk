# ==============================================================================
# final_gds.mk : macro abstract and GDS of an ECO level's routed block
# ==============================================================================

# The sign-off configuration reads the turned macro abstract from the
# level's own layout folder, made as its base level's is
ECO_ABSTRACT   := $(BUILD_DIR)/layout/abstract/fakeram7_2048x39.lef

$(ECO_STAMPS)/abstract.sha: FORCE
	$(call content_stamp,scripts/macro_abstract.py,$(PLATFORM_DIR))

$(ECO_ABSTRACT): $(ECO_STAMPS)/abstract.sha
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/macro_abstract.py $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $@

ECO_LEFS       := $(filter-out $(MACRO_ABSTRACT),$(LAYOUT_LEFS)) $(ECO_ABSTRACT)

$(ECO_STAMPS)/gds.sha: FORCE | $(FINAL_DEF) $(ECO_ABSTRACT)
	$(call content_stamp,flow/stream_gds.py $(FINAL_DEF) $(ECO_ABSTRACT),)

$(FINAL_GDS): $(ECO_STAMPS)/gds.sha
	$(KLAYOUT) -zz -r flow/stream_gds.py \
		-rd design=$(FINAL_DEF) -rd output=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(ECO_LEFS)" -rd cells="$(CELL_GDS)" -rd empty='fakeram.*|fakeregfile.*' \
		> $(LAYOUT_LOGS)/stream_gds.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/stream_gds.log; exit 1; }
	@tail -n 3 $(LAYOUT_LOGS)/stream_gds.log

.PHONY: eco final
eco final: $(FINAL_GDS)
