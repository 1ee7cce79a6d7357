# Testbench runs outside sign-off

BENCH_DIR ?= $(BUILD)/bench
BENCH_JOBS ?= 3
LATENCY_LIMIT ?= 16

.PHONY: bench-depth4

# receive latency of the workload run at the planned deskew depth and at the built one
bench-depth4:
	$(MAKE) --no-print-directory $(NETSIM_CELLS)/asap7_cells.v
	$(PYTHON_EXE) scripts/bench/depth_latency.py --work $(BENCH_DIR)/depth_latency --cells $(NETSIM_CELLS) \
	  --depths 4 2 --limit $(LATENCY_LIMIT) --jobs $(BENCH_JOBS) $(BENCH_LATENCY_FLAGS)
