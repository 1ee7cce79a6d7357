# Sign-off from a clean checkout

SIGNOFF_RUN ?= signoff
SIGNOFF_FLOW_CORES ?= 8
# The partition's clock tree, routing and ECO run at 4 threads: detailed
# routing's result depends on the thread count, and the partition's TX
# window closed by 0.6 ps in run pw2, whose tree, routing and ECO ran at 4.
SIGNOFF_CHANNEL_CORES ?= 4
SIGNOFF_CHANNEL_PINNED := cts-rtm_channel route-rtm_channel eco-rtm_channel

# Own checks
# The project's checks of what signoff does not measure, run after both
# sign-off runs. Add each new check target of mk/*.mk to this list.
SIGNOFF_SCRIPTS ?= check-rtm_channel check-rtm_top \
  measure-slvt measure-pins measure-clocks measure-timing \
  sim-scan-rtm_channel sim-scan-rtm_top sim-reset sim-wake bench-depth4 check-sync-sources

# Each level's folder SIGNOFF_RUN is deleted first. The partition is routed,
# its ECO stage fills it and writes its GDS, and its views for the top are
# written from the final database, so that the top sees the partition's real
# clock latency. The top's routing ECO routes again the nets of any
# violation that detailed routing leaves (with none, it writes the
# database unchanged), then fills it and writes its GDS.
SIGNOFF_STAGES := synth floorplan place cts route
SIGNOFF_STEPS := clean-rtm_channel clean-rtm_top \
  $(addsuffix -rtm_channel,$(SIGNOFF_STAGES)) eco-rtm_channel views-rtm_channel \
  $(addsuffix -rtm_top,$(SIGNOFF_STAGES)) eco-rtm_top \
  signoff-rtm_channel signoff-rtm_top

signoff_make = $(MAKE) --no-print-directory RUN=$(SIGNOFF_RUN) CHANNEL_RUN=$(SIGNOFF_RUN) \
  ABSTRACT_SOURCE=6_final

# Stop at the first flow step that fails. A sign-off run that ends in
# SIGNOFF FAIL exits non-zero but has written its report, so the steps go
# on and the own checks all run (the first make signoff, run m1, stopped
# there and ran none). The last line gives both verdicts and the own checks
# that failed; the verdicts are read back from the reports.
signoff_verdict = $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
  $(BUILD)/signoff/$(1)/report.json 2>/dev/null || echo MISSING

.PHONY: signoff
signoff:
	$(if $(SIGNOFF_RUN),,$(error SIGNOFF_RUN must name a run folder))
	+@for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$step"; \
	  case " $(SIGNOFF_CHANNEL_PINNED) " in \
	    *" $$step "*) cores=$(SIGNOFF_CHANNEL_CORES) ;; \
	    *) cores=$(SIGNOFF_FLOW_CORES) ;; \
	  esac; \
	  $(signoff_make) NUM_CORES=$$cores $$step || case $$step in \
	    signoff-*) echo "signoff: $$step did not pass; its verdict is read from its report" ;; \
	    *) echo "make signoff: FAIL at step $$step"; exit 1 ;; \
	  esac; \
	done; \
	failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: own check $$script"; \
	  $(signoff_make) NUM_CORES=$(SIGNOFF_FLOW_CORES) $$script || failed="$$failed $$script"; \
	done; \
	channel=$$($(call signoff_verdict,rtm_channel)); \
	top=$$($(call signoff_verdict,rtm_top)); \
	verdicts="rtm_channel $$channel, rtm_top $$top"; \
	if [ -n "$$failed" ] || [ "$$channel" != PASS -a "$$channel" != OPEN ] || [ "$$top" != PASS -a "$$top" != OPEN ]; then \
	  echo "make signoff: FAIL ($$verdicts; own checks failed:$$failed)"; \
	  exit 1; \
	elif [ "$$channel $$top" = "PASS PASS" ]; then \
	  echo "make signoff: PASS ($$verdicts; $(words $(SIGNOFF_SCRIPTS)) own checks passed)"; \
	else \
	  echo "make signoff: OPEN ($$verdicts; $(words $(SIGNOFF_SCRIPTS)) own checks passed)"; \
	fi

# sign-off runs, each into build/signoff/LEVEL, where the top's levels check
# finds the partition's report
.PHONY: signoff-rtm_channel signoff-rtm_top
signoff-rtm_channel:
	signoff run signoff/rtm_channel.toml -D run=$(RUN) -j $(SIGNOFF_CORES)

signoff-rtm_top:
	signoff run signoff/rtm_top.toml -D run=$(RUN) -D channel_run=$(CHANNEL_RUN) -j $(SIGNOFF_CORES)
