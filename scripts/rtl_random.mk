# The RTL and the routed tile side by side from reset on random inputs

RTL_RANDOM_NETLIST ?= build/tile/results/asap7/qdec_tile/eco/6_final.v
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

# The RTL and the routed top with its eight routed tiles
RTL_RANDOM_TOP_NETLIST ?= build/signoff/qdec/layout/final.v
RTL_RANDOM_TILE_NETLIST ?= build/signoff/qdec_tile/layout/final.v
RTL_RANDOM_TOP_SOURCES = rtl/qdec_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))

# rst_n is held until presetn has cleared the APB side, so that the core never sees a request level
# that the APB reset leaves unknown when it leaves reset
RTL_RANDOM_TOP = $(PYTHON) scripts/rtl_random.py --top qdec \
  --netlist $(RTL_RANDOM_TOP_NETLIST) --netlist $(RTL_RANDOM_TILE_NETLIST) \
  $(foreach source,$(RTL_RANDOM_TOP_SOURCES),--rtl $(source)) $(RTL_RANDOM_MODELS) \
  --clock-gate-model tests/four_state/clock_gate_cell.v --reset rst_n=64 --reset presetn=48 --slow-clock pclk=5 \
  --hold scan_en=0 --hold scan_in=0 --hold scan_out=0 --qualify cor_data=cor_valid --qualify cor_last=cor_valid \
  --jobs 3

.PHONY: rtl-random-top rtl-random-top-bad

rtl-random-top:
	$(RTL_RANDOM_TOP) --runs 3 --cycles 20000 --work $(RTL_RANDOM_WORK)/top

# With the output buffer of her_ready turned into an inverter the run must fail on a difference
rtl-random-top-bad:
	mkdir -p $(RTL_RANDOM_WORK)/top_bad
	$(RTL_RANDOM_TOP) --runs 1 --cycles 2000 --mutate her_ready --work $(RTL_RANDOM_WORK)/top_bad \
	  | tee $(RTL_RANDOM_WORK)/top_bad/run.log; \
	  grep -q "^FAIL run 1: [1-9][0-9]* mismatches" $(RTL_RANDOM_WORK)/top_bad/run.log

# The synthesized herald ingest of the top beside its RTL, with the queue's read pointer and its copy
RTL_RANDOM_TOP_SYNTH ?= build/top/results/asap7/qdec/base/1_2_yosys.v
RTL_RANDOM_HERALD = $(PYTHON) scripts/rtl_random.py --top herald_ingest_case \
  --netlist tests/cases/herald_ingest_case.sv --netlist $(RTL_RANDOM_WORK)/herald/synth.v \
  --rtl rtl/qdec_pkg.sv --rtl rtl/lib/qdec_clock_gate.sv --rtl rtl/top/qdec_herald_ingest.sv \
  --rtl tests/cases/herald_ingest_case.sv --clock-gate-model tests/four_state/clock_gate_cell.v --hold scan_en=0 \
  $(foreach output,head_tile head_row head_word,--qualify $(output)=head_valid) --jobs 3

.PHONY: rtl-random-herald

rtl-random-herald:
	mkdir -p $(RTL_RANDOM_WORK)/herald
	awk '/^module .qdec_(herald_ingest|clock_gate).qdec.u_front.u_herald_ingest/,/^endmodule/' $(RTL_RANDOM_TOP_SYNTH) \
	  | sed 's/^module .qdec_herald_ingest.qdec.u_front.u_herald_ingest /module qdec_herald_ingest /' \
	  > $(RTL_RANDOM_WORK)/herald/synth.v
	$(RTL_RANDOM_HERALD) --runs 16 --cycles 20000 --work $(RTL_RANDOM_WORK)/herald
