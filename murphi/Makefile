# Murphi models of the union protocol, the node port and the peeling slots, checked with rumur

BUILD ?= ../build/murphi
THREADS ?= 2
LIMIT ?= 600
CC ?= cc
CFLAGS = -O2 -mcx16
RUMUR_FLAGS = --deadlock-detection stuck

MODELS = crossbar node_port peel
FAULTS = crossbar-dr8 crossbar-dr2 crossbar-boundary-offered crossbar-boundary-skipped \
         node_port-dr3 node_port-dr3-write-first node_port-tag peel-unblocked

.PHONY: all model clean
.SECONDARY:

all: model

model: $(MODELS:%=$(BUILD)/%.pass) $(FAULTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# Models as written
$(BUILD)/%.pass: %.m | $(BUILD)
	rumur --threads $(THREADS) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	tail -n 3 $(BUILD)/$*.log
	touch $@

# Fault switches
$(BUILD)/crossbar-dr8.m: crossbar.m | $(BUILD)
	sed 's/^  PARITY_FROM_FIND: false;/  PARITY_FROM_FIND: true;/' $< > $@
	grep -q '^  PARITY_FROM_FIND: true;' $@

$(BUILD)/crossbar-dr2.m: crossbar.m | $(BUILD)
	sed 's/^  ROOT_MAY_BE_LEAF: false;/  ROOT_MAY_BE_LEAF: true;/' $< > $@
	grep -q '^  ROOT_MAY_BE_LEAF: true;' $@

$(BUILD)/crossbar-boundary-offered.m: crossbar.m | $(BUILD)
	sed 's/^  BOUNDARY_OFFERED: false;/  BOUNDARY_OFFERED: true;/' $< > $@
	grep -q '^  BOUNDARY_OFFERED: true;' $@

$(BUILD)/crossbar-boundary-skipped.m: crossbar.m | $(BUILD)
	sed 's/^  BOUNDARY_EDGE_SKIPPED: false;/  BOUNDARY_EDGE_SKIPPED: true;/' $< > $@
	grep -q '^  BOUNDARY_EDGE_SKIPPED: true;' $@

$(BUILD)/node_port-dr3.m: node_port.m | $(BUILD)
	sed 's/^  SPACING_DROPPED: false;/  SPACING_DROPPED: true;/' $< > $@
	grep -q '^  SPACING_DROPPED: true;' $@

$(BUILD)/node_port-dr3-write-first.m: $(BUILD)/node_port-dr3.m
	sed 's/^  WRITE_FIRST: false;/  WRITE_FIRST: true;/' $< > $@
	grep -q '^  WRITE_FIRST: true;' $@

$(BUILD)/node_port-tag.m: node_port.m | $(BUILD)
	sed 's/^  TAG_FROM_ISSUE: false;/  TAG_FROM_ISSUE: true;/' $< > $@
	grep -q '^  TAG_FROM_ISSUE: true;' $@

$(BUILD)/peel-unblocked.m: peel.m | $(BUILD)
	sed 's/^  READ_UNBLOCKED: false;/  READ_UNBLOCKED: true;/' $< > $@
	grep -q '^  READ_UNBLOCKED: true;' $@

EXPECT_crossbar-dr8 = cluster parity differs from the XOR of its defects
EXPECT_crossbar-dr2 = edge peeled twice
EXPECT_node_port-dr3 = read misses the last write to its word
EXPECT_node_port-dr3-write-first = served latency is not 7 cycles
EXPECT_crossbar-boundary-offered = offer at a boundary node
EXPECT_crossbar-boundary-skipped = kept edges left but none joined
EXPECT_node_port-tag = local response returned to another slot
EXPECT_peel-unblocked = edge peeled twice

# A fault run must end in its own counterexample. It runs on one thread, so
# that the search is breadth-first and the trace is a shortest one.
$(BUILD)/%.fail: $(BUILD)/%.m
	rumur --threads 1 $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log
	grep -q '$(EXPECT_$*)' $(BUILD)/$*.log || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -m 1 '$(EXPECT_$*)' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
