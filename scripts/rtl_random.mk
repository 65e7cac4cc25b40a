# The RTL and the routed tile side by side from reset on random inputs

RTL_RANDOM_NETLIST ?= build/tile/results/asap7/qdec_tile/base/6_final.v
RTL_RANDOM_WORK = build/rtl_random
RTL_RANDOM_SOURCES = rtl/qdec_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
RTL_RANDOM_MODELS = $(foreach model,fakeram7_64x256 fakeram7_128x64 fakeram_256x128,--macro-model tb/macros/$(model).sv)
RTL_RANDOM = $(PYTHON) scripts/rtl_random.py --top qdec_tile --netlist $(RTL_RANDOM_NETLIST) \
  $(foreach source,$(RTL_RANDOM_SOURCES),--rtl $(source)) $(RTL_RANDOM_MODELS) \
  --clock-gate-model tests/four_state/clock_gate_cell.v --static tile_id=random --static cfg_distance=31 \
  --hold scan_en=0 --hold scan_in=0 --hold scan_out=0 --jobs 3

.PHONY: rtl-random rtl-random-bad

rtl-random:
	$(RTL_RANDOM) --runs 64 --cycles 20000 --work $(RTL_RANDOM_WORK)/routed

# With the output buffer of xrq_valid turned into an inverter the run must fail on a difference
rtl-random-bad:
	mkdir -p $(RTL_RANDOM_WORK)/bad
	$(RTL_RANDOM) --runs 1 --cycles 2000 --mutate xrq_valid --work $(RTL_RANDOM_WORK)/bad | tee $(RTL_RANDOM_WORK)/bad/run.log; \
	  grep -q "^FAIL run 1: [1-9][0-9]* mismatches" $(RTL_RANDOM_WORK)/bad/run.log
