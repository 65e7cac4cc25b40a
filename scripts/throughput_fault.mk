# The bench's throughput check seen to fail: a copy of the project with the planted fault of
# tests/cases/root_cache_no_write.patch, whose tiles answer no find from the root cache, runs the
# top's bench through the sign-off command. It must end SIGNOFF FAIL with the workload run failing
# on its cycles per round and every other run passing. About 6 minutes; outside CI.
THROUGHPUT_FAULT_WORK ?= build/throughput-fault
THROUGHPUT_FAULT_JOBS ?= 12

.PHONY: throughput-fault

throughput-fault:
	rm -rf $(THROUGHPUT_FAULT_WORK)
	mkdir -p $(THROUGHPUT_FAULT_WORK)/project/build
	git ls-files -z --cached --others --exclude-standard | rsync -a --from0 --files-from=- ./ $(THROUGHPUT_FAULT_WORK)/project/
	patch -p1 -d $(THROUGHPUT_FAULT_WORK)/project < tests/cases/root_cache_no_write.patch
	cd $(THROUGHPUT_FAULT_WORK)/project && ! $(SIGNOFF) run signoff/qdec.toml -j $(THROUGHPUT_FAULT_JOBS) \
	  --only design,bench --out ../signoff > ../signoff.log 2>&1
	grep -q '^SIGNOFF FAIL' $(THROUGHPUT_FAULT_WORK)/signoff.log
	grep -q '^BENCH FAIL' '$(THROUGHPUT_FAULT_WORK)/signoff/bench/run.test=workload.log'
	grep -q 'cycles per round, over the 1000 the decoder must sustain' \
	  '$(THROUGHPUT_FAULT_WORK)/signoff/bench/run.test=workload.log'
	grep -q '^ *fail run/test=workload: .*cycles per round, over the 1000' $(THROUGHPUT_FAULT_WORK)/signoff.log
	test "$$(grep -c '^ *\(fail\|error\) ' $(THROUGHPUT_FAULT_WORK)/signoff.log)" = 1 \
	  || { echo "throughput-fault: more than the workload run fails, see $(THROUGHPUT_FAULT_WORK)/signoff.log"; exit 1; }
	@grep -h 'cycles per round, over' '$(THROUGHPUT_FAULT_WORK)/signoff/bench/run.test=workload.log'
	@echo "throughput-fault: PASS (the workload run fails on the planted fault, every other run passes)"
