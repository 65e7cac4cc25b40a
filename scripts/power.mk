# Idle-to-load power ratio on the signed-off netlists and parasitics of both levels

.PHONY: power-ratio

power-ratio:
	scripts/power_ratio.sh
