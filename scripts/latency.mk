# Remote access latency of every tile, from the bench's workload run

LATENCY_LOG ?= build/signoff/qdec/bench/run.test=workload.log

.PHONY: latency latency-netlist latency-cases

latency:
	$(PYTHON) scripts/latency.py '$(LATENCY_LOG)'

# The same figures from the workload run on both levels' signed-off netlists, which the power
# script simulates (scripts/power_ratio.sh); it runs after power-ratio in own-checks.
latency-netlist:
	$(PYTHON) scripts/latency.py '$(or $(POWER_OUT),build/power/ratio)/workload.log'

# Equal figures pass, and one tile at 8 cycles must fail
latency-cases:
	$(PYTHON) scripts/latency.py tests/cases/latency_equal.log
	! $(PYTHON) scripts/latency.py tests/cases/latency_tile6_slow.log
