# Four-state reset run of both levels in Icarus

.PHONY: four-state four-state-bad

four-state:
	scripts/four_state.sh

# The tile without the reset of cfg_rsp_valid must fail with unknown samples
four-state-bad:
	mkdir -p build/fourstate/bad
	FOUR_STATE_DROP_RESET=tile/qdec_tile.sv:cfg_rsp_valid FOUR_STATE_LEVELS=tile \
	  FOUR_STATE_OUT=build/fourstate/bad scripts/four_state.sh | tee build/fourstate/bad/run.log; \
	  grep -q "^FOUR-STATE FAIL qdec_tile, [0-9]* unknown samples" build/fourstate/bad/run.log
