# Checks of release 1.5's power copy that need no layout

.PHONY: check-power-bench test-power-bench test-power-register-diff

# The power copy is judged by the ID copy's bench
check-power-bench:
	python3 scripts/compare_bench.py designs/rdm_power.json designs/rdm_id.json

test-power-bench:
	tests/power_checks/bench_changed.sh

# The list of changed registers against a small fixture, with rows dropped and added
test-power-register-diff:
	tests/power_checks/register_diff.sh
