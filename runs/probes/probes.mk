# Probes of run records: measurements, not part of CI or sign-off

.PHONY: probe-cfg-reset-swap
probe-cfg-reset-swap:
	python3 runs/probes/cfg_reset_swap.py --simulator '$(SIM_CMD)' --out build/probes/cfg_reset_swap --jobs 4
