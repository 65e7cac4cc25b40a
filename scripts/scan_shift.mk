# Scan shift simulation through every chain, on the stitched netlists

SCAN_WORK = build/scan
SCAN_TILE_NETLIST ?= build/signoff/qdec_tile/layout/final.v
SCAN_TOP_NETLIST ?= build/signoff/qdec/layout/final.v
SCAN_MODELS = $(foreach model,fakeram7_64x256 fakeram7_128x64 fakeram_256x128,--macro-model tb/macros/$(model).sv)
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-cases

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(SCAN_SHIFT) --top qdec_tile --netlist $(SCAN_TILE_NETLIST) $(SCAN_MODELS) \
	  --clock clk --hold scan_en=1 --hold rst_n=1 --chains 2 --work $(SCAN_WORK)/tile

# Chains 0 to 7 pass through both chains of their tile, and chain 8 runs on pclk
scan-shift-top:
	$(SCAN_SHIFT) --top qdec --netlist $(SCAN_TILE_NETLIST) --netlist $(SCAN_TOP_NETLIST) $(SCAN_MODELS) \
	  --clock clk --clock pclk --hold scan_en=1 --hold rst_n=1 --hold presetn=1 --chains 9 --work $(SCAN_WORK)/top

# The small cases: the first must pass, the cut chain and the closed clock gate must fail
SCAN_CASE = $(SCAN_SHIFT) --top scan_case --clock clk --clock pclk --hold scan_en=1 --hold rst_n=1 --chains 3

scan-shift-cases:
	$(PYTHON) scripts/scan_shift_case.py --check
	$(SCAN_CASE) --netlist tests/cases/scan_shift_pass.v --work $(SCAN_WORK)/case_pass
	! $(SCAN_CASE) --netlist tests/cases/scan_shift_cut.v --work $(SCAN_WORK)/case_cut
	! $(SCAN_CASE) --netlist tests/cases/scan_shift_gate.v --work $(SCAN_WORK)/case_gate

# The scan inputs whose setup check the top's SDC drops outside shift mode reach only scan
# inputs selected by scan_en (scripts/scan_paths.py), on the stitched netlists
SCAN_PATHS = $(PYTHON) scripts/scan_paths.py --port scan_in --enable scan_en

.PHONY: scan-paths scan-paths-cases

scan-paths:
	$(SCAN_PATHS) --top qdec --bits 0-7 --netlist $(SCAN_TILE_NETLIST) --netlist $(SCAN_TOP_NETLIST) \
	  --work $(SCAN_WORK)/paths

# The shift case's netlist must pass; a scan input that also reaches a D pin, a scan enable
# taken from another input and one taken through an inverter must each fail
scan-paths-cases:
	$(SCAN_PATHS) --top scan_case --bits 0-1 --netlist tests/cases/scan_shift_pass.v --work $(SCAN_WORK)/paths_pass
	for bad in capture select inverted; do \
	  ! $(SCAN_PATHS) --top scan_case --bits 0-1 --netlist tests/cases/scan_paths_$$bad.v \
	    --work $(SCAN_WORK)/paths_$$bad > $(SCAN_WORK)/paths_$$bad.log 2>&1 || exit 1; \
	  cat $(SCAN_WORK)/paths_$$bad.log; \
	  grep -q '^SCAN PATHS FAIL' $(SCAN_WORK)/paths_$$bad.log || exit 1; \
	done
