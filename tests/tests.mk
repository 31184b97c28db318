# Directed tests at the limits

TESTS_OUT ?= build/tests

.PHONY: tests test-word-range test-drop-saturation test-map-count test-spec-ready

# working words at the largest accumulator contents, in the model and in the eigensolver
test-word-range:
	python3 model/check_word_range.py
	EIGEN_BUILD=$(TESTS_OUT)/word_range bash tests/unit/run_eigensolver.sh --bound

# DROPS.SNAPSHOTS up to 0xFFFF and beyond
test-drop-saturation:
	BENCH_BUILD=$(TESTS_OUT)/drop_saturation bash tests/run_bench.sh drop_saturation

# MAP_COUNT across 2^32 maps
test-map-count:
	APB_REGS_BUILD=$(TESTS_OUT)/map_count sh tests/unit/run_apb_regs.sh --map-count 1

# spec_ready in every cycle through harvests with HOLD clear
test-spec-ready:
	BENCH_BUILD=$(TESTS_OUT)/spec_ready bash tests/run_bench.sh workload snapshot_gaps bin_order

tests: test-word-range test-drop-saturation test-map-count test-spec-ready
