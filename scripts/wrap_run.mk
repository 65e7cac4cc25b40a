# The bench's wrap run on RTL: one shot of 65,736 rounds across the wrap of the round count

# The run takes minutes, more than sign-off allows the bench's twelve runs together, so it runs
# here. WRAP_TOP_RTL names another folder of the top's RTL, WRAP_WORK another work folder.
WRAP_WORK ?= build/wrap
WRAP_TOP_RTL ?= rtl/top
WRAP_JOBS ?= 4
WRAP_SOURCES = rtl/qdec_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard $(WRAP_TOP_RTL)/*.sv))
WRAP_MODELS = $(sort $(wildcard tb/macros/*.sv)) tests/four_state/clock_gate_cell.v
WRAP_BENCH = $(WRAP_WORK)/obj/bench
WRAP_LOG = $(WRAP_WORK)/run.log

.PHONY: wrap-run

# Built as sign-off builds the bench: --main --exe --timing, random initial values, -O1. The
# bench's initial processes become coroutines of about 150 MB of C++, which take half an hour at
# -O1, so their files are compiled without optimization and without the precompiled header.
$(WRAP_BENCH): $(WRAP_SOURCES) $(WRAP_MODELS) tb/qdec_tb.sv
	rm -rf $(WRAP_WORK)/obj
	mkdir -p $(WRAP_WORK)
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 --top-module qdec_tb --Mdir $(WRAP_WORK)/obj -o bench \
	  $(WRAP_MODELS) $(WRAP_SOURCES) tb/qdec_tb.sv > $(WRAP_WORK)/build.log 2>&1 \
	  || { echo "wrap-run: Verilator could not read the bench, see $(WRAP_WORK)/build.log"; exit 1; }
	{ echo "OPT_FAST = -O1"; echo "OPT_GLOBAL = -O1"; \
	  for source in $$(grep -l '^VlCoroutine' $(WRAP_WORK)/obj/Vqdec_tb___024root__*.cpp); do \
	    echo "$$(basename $${source%.cpp}).o: private OPT_FAST = -O0"; \
	    echo "$$(basename $${source%.cpp}).o: private VK_PCH_I_FAST ="; \
	  done; } > $(WRAP_WORK)/obj/optimization.mk
	$(MAKE) -C $(WRAP_WORK)/obj -f Vqdec_tb.mk -f optimization.mk -j $(WRAP_JOBS) \
	  >> $(WRAP_WORK)/build.log 2>&1 || { echo "wrap-run: the bench did not compile, see $(WRAP_WORK)/build.log"; exit 1; }

# The committed case must still match the generator. The run passes only when it exits with 0,
# its last line before Verilator's report is BENCH PASS, and no line reports a failure.
wrap-run: $(WRAP_BENCH)
	$(PYTHON) model/gen_cases.py --check
	status=0; \
	timeout 7200 $(WRAP_BENCH) +verilator+seed+1 +test=wrap +cases=tests/cases +period_ns=1 \
	  > $(WRAP_LOG) 2>&1 || status=$$?; \
	last=$$(grep -v '^- ' $(WRAP_LOG) | grep -v '^ *$$' | tail -1); \
	grep -E '^(FIGURE|ERROR|BENCH)' $(WRAP_LOG); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
	  || grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $(WRAP_LOG); then \
	  echo "wrap-run: FAIL (exit status $$status), see $(WRAP_LOG)"; exit 1; \
	fi
	@echo "wrap-run: PASS"
