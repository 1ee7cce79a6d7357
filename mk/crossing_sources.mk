# Synchronizer sources

SYNC_SOURCES_DIR ?= $(BUILD)/sync_sources

.PHONY: check-sync-sources ci-sync-sources

# Every rtm_sync data input must come straight from a flip-flop in the RTL as
# written, before synthesis can recode or merge the logic in front of it.
check-sync-sources:
	$(PYTHON_EXE) scripts/check_sync_sources.py --work $(SYNC_SOURCES_DIR) --platform $(FLOW_HOME)/platforms/asap7

ci-sync-sources: check-sync-sources
