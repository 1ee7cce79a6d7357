# Bombazine-RTM protocol models

BUILD ?= $(abspath ../build/model)
export THREADS ?= 3
export LIMIT ?= 300

CHECK = ./check_model $(BUILD)
RESET_RUN = RESET_ON=true SLEEP_ON=false WIRE=1 REPORT_TURNS=1
SMALL_RUN = SLEEP_ON=false WIRE=1

.PHONY: all link earlier literal tx reference clean

all: reference tx link earlier literal

# link protocol with the specified rules
link:
	$(CHECK) link.m link pass
	$(CHECK) link.m link_reset pass $(RESET_RUN)

# earlier rules, which the design review or the models rejected
earlier:
	$(CHECK) link.m link_old_r2 'link can drain and come up' OLD_NAK_EPISODE=true DATA_DAMAGE_ON=false $(SMALL_RUN)
	$(CHECK) link.m link_old_r3 'lockstep reads only while the partner' OLD_SLEEP_FLUSH=true
	$(CHECK) link.m link_old_r4 'FIFO overrun' OLD_WAKE_WRITE=true QUIET_UNTIL_ASLEEP=true DAMAGE_ON=false
	$(CHECK) link.m link_align_acks 'a flit is lost across this side' $(RESET_RUN) OLD_ALIGN_ACKS=true

# literal readings of the specification that the model had to change
literal:
	$(CHECK) link.m link_linkup_r 'a rewind moves S past the flits sent' LINKUP_SETS_R=false
	$(CHECK) link.m link_stale_r 'a rewind moves S past the flits sent' R_FOLLOWS_A=false
	$(CHECK) link.m link_held_flit 'asleep with nothing undelivered' HELD_FLIT_WAKES=false
	$(CHECK) link.m link_fresh_flag 'first flit after its reset' $(RESET_RUN) FRESH_HANDSHAKE=false
	$(CHECK) link.m link_old_buffer 'the window overflows the RX buffer' $(RESET_RUN) RENUMBER_WAITS_FOR_BUFFER=false

# TX send pipeline
tx:
	$(CHECK) tx_pipeline.m tx pass
	$(CHECK) tx_pipeline.m tx_no_bypass 'never written' BYPASS_WHEN_EMPTY=false
	$(CHECK) tx_pipeline.m tx_s_below_a 'S between A and W' S_FOLLOWS_A=false

# reference model, its self-test and the CRC of rtm_pkg
reference:
	@mkdir -p $(BUILD)
	python3 rtm_ref.py --self-test
	@if python3 rtm_ref.py --self-test --inject-fault > $(BUILD)/reference_fault.log; then \
	  echo "reference: FAIL, the injected fault was not caught"; exit 1; \
	else \
	  echo "reference: injected fault caught, $$(tail -1 $(BUILD)/reference_fault.log)"; \
	fi
	iverilog -g2012 -o $(BUILD)/crc_known ../rtl/common/rtm_pkg.sv crc_known.sv
	@rtl=$$(vvp -n $(BUILD)/crc_known | head -1); \
	ref=$$(python3 rtm_ref.py --crc $$(sed -n "s/.*496'h\([0-9a-f]*\);/\1/p" crc_known.sv)); \
	if [ "$$rtl" = "$$ref" ]; then \
	  echo "reference: crc16_flit of rtm_pkg and rtm_ref.py agree ($$ref)"; \
	else \
	  echo "reference: FAIL, rtm_pkg gives $$rtl and rtm_ref.py gives $$ref"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
