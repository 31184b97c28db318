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

tests: test-word-range test-drop-saturation test-map-count test-spec-ready test-clear test-stall

# Tests of the statistics clear

CLEAR_OUT ?= $(TESTS_OUT)/clear
CLEAR_FAULT_OUT ?= $(TESTS_OUT)/clear_faults
CLEAR_FAULT_DIR := tests/cases/clear_faults
CLEAR_BENCH_RUNS := clear_drops clear_max_pivot clear_meet clear_resets clear_saturated
CLEAR_TESTS := model front_end eigensolver apb_regs $(addprefix bench/,$(CLEAR_BENCH_RUNS))

# Tests that must fail on each planted fault of tests/cases/clear_faults. A test is model, front_end (its
# clear test), eigensolver, apb_regs or bench/RUN.
CLEAR_FAULT_CLAIMS := \
  no_clear=bench/clear_drops,bench/clear_max_pivot,bench/clear_meet,bench/clear_resets,bench/clear_saturated,bench/apb_reset,bench/backpressure \
  count_after_clear=front_end,eigensolver \
  count_wins=front_end,eigensolver,bench/clear_meet \
  clear_late=front_end,eigensolver \
  clear_late_regs=apb_regs \
  decode_neighbour=apb_regs,bench/clear_drops,bench/clear_max_pivot,bench/clear_meet,bench/clear_resets,bench/clear_saturated \
  decode_alias=apb_regs,bench/clear_drops,bench/clear_max_pivot \
  max_pivot_kept=eigensolver,bench/clear_max_pivot,bench/clear_resets \
  pivot_from_clear=eigensolver,bench/clear_max_pivot \
  saturated_kept=bench/clear_saturated \
  apb_reset_clears=bench/clear_resets \
  model_kept=model
CLEAR_FAULT_NAMES := $(foreach claim,$(CLEAR_FAULT_CLAIMS),$(firstword $(subst =, ,$(claim))))

.PHONY: test-clear tests-fault

# Run the model check, the testbench runs and the unit testbenches of the clear, and fail if any fails
test-clear:
	@out=$(abspath $(CLEAR_OUT)); rm -rf $$out; mkdir -p $$out; \
	start=$$(date +%s); failed=""; summary=""; \
	run() { \
	  name=$$1; shift; begin=$$(date +%s); echo "== $$name"; \
	  if "$$@" 2>&1 | tee $$out/$$name.log; then verdict=pass; else verdict=FAIL; failed="$$failed $$name"; fi; \
	  summary="$$summary$$(printf '%-12s %-4s %4d s' $$name $$verdict $$(( $$(date +%s) - begin )))\n"; \
	}; \
	run model python3 model/check_statistics.py; \
	run bench env BENCH_BUILD=$$out/bench bash tests/run_bench.sh $(CLEAR_BENCH_RUNS); \
	run front_end env FRONT_TESTS="clear 17" FRONT_BUILD=$$out/front_end bash tests/unit/run_front_end.sh; \
	run eigensolver env EIGEN_BUILD=$$out/eigensolver bash tests/unit/run_eigensolver.sh; \
	run apb_regs env APB_REGS_BUILD=$$out/apb_regs sh tests/unit/run_apb_regs.sh; \
	echo "== summary"; printf "$$summary"; echo "test-clear: $$(( $$(date +%s) - start )) s, logs in $$out"; \
	if [ -n "$$failed" ]; then echo "test-clear: FAIL:$$failed"; exit 1; fi; \
	echo "test-clear: all passed"

# Run each test on every planted fault that it must catch, print the first failing check of each, and fail
# if a test passes there or fails without a failing check (a build error or a crash).
# Arguments: target name, output folder, claims (FAULT=TEST,TEST ...), tests, folder of the fault patches.
define fault_run
@base=$(abspath $(2)); rm -rf $$base; mkdir -p $$base; missed=""; start=$$(date +%s); \
	claims="$(3)"; claimed=" $${claims//[=,]/ } "; \
	for test in $(4); do \
	  case "$$claimed" in *" $$test "*) ;; *) echo "$(1): $$test must fail on some fault"; exit 1;; esac; \
	done; \
	for patch in $(5)/*.patch; do \
	  fault=$$(basename $$patch .patch); \
	  case " $(foreach claim,$(3),$(firstword $(subst =, ,$(claim)))) " in *" $$fault "*) ;; *) echo "$(1): $$fault lists no test"; exit 1;; esac; \
	  head -1 $$patch | grep -q 'deliberate test bug' || { echo "$(1): $$patch is not marked"; exit 1; }; \
	done; \
	for claim in $(3); do \
	  fault=$${claim%%=*}; tests=$${claim#*=}; tests=$${tests//,/ }; copy=$$base/$$fault; mkdir -p $$copy/src; \
	  echo "== $$fault: $$tests"; \
	  [ -f $(5)/$$fault.patch ] || { echo "$(1): $(5)/$$fault.patch is missing"; exit 1; }; \
	  rsync -a --exclude=/build --exclude=/.git ./ $$copy/src/; \
	  patch -p1 -s --no-backup-if-mismatch -d $$copy/src < $(5)/$$fault.patch || exit 1; \
	  runs=""; \
	  for test in $$tests; do case $$test in bench/*) runs="$$runs $${test#bench/}";; esac; done; \
	  if [ -n "$$runs" ]; then \
	    (cd $$copy/src && BENCH_BUILD=$$copy/bench bash tests/run_bench.sh $$runs) > $$copy/bench.log 2>&1; \
	  fi; \
	  for test in $$tests; do \
	    log=$$copy/$$test.log; status=0; \
	    case $$test in \
	      bench/*) \
	        name=$${test#bench/}; log=$$copy/bench/test_$$name.log; \
	        grep -q "^test=$$name  *pass" $$copy/bench.log || status=1; \
	        line=$$(grep -m1 ' ERROR ' $$log);; \
	      model) \
	        (cd $$copy/src && python3 model/check_statistics.py) > $$log 2>&1 || status=1; \
	        line=$$(grep -m1 'FAIL$$' $$log);; \
	      front_end) \
	        (cd $$copy/src && FRONT_TESTS="clear 17" FRONT_BUILD=$$copy/front_end \
	          bash tests/unit/run_front_end.sh verilator) > $$log 2>&1 || status=1; \
	        line=$$(cat $$copy/front_end/logs/verilator_clear.log $$log 2>/dev/null | grep -m1 '^ERROR\|MISS');; \
	      eigensolver) \
	        (cd $$copy/src && EIGEN_BUILD=$$copy/eigensolver bash tests/unit/run_eigensolver.sh) > $$log 2>&1 || status=1; \
	        line=$$(grep -m1 '^eigensolver_tb:   ' $$log);; \
	      apb_regs) \
	        (cd $$copy/src && APB_REGS_BUILD=$$copy/apb_regs sh tests/unit/run_apb_regs.sh 1) > $$log 2>&1 || status=1; \
	        line=$$(grep -h -m1 '^FAIL [0-9]' $$copy/apb_regs/verilator_1.log $$copy/apb_regs/sim_1.log 2>/dev/null | head -1);; \
	    esac; \
	    if [ $$status -eq 0 ]; then \
	      echo "$$fault: $$test PASSED, so it missed the fault"; missed="$$missed $$fault/$$test"; \
	    elif [ -z "$$line" ]; then \
	      echo "$$fault: $$test failed without a failing check, see $$log"; missed="$$missed $$fault/$$test"; \
	    else \
	      echo "$$fault: $$test failed: $$(echo $$line | cut -c1-220)"; \
	    fi; \
	  done; \
	done; \
	echo "$(1): $$(( $$(date +%s) - start )) s, copies and logs in $$base"; \
	if [ -n "$$missed" ]; then echo "$(1): FAIL, not caught:$$missed"; exit 1; fi; \
	echo "$(1): every test failed on each of its planted faults"
endef

# The tests of the statistics clear on their planted faults
tests-fault:
	$(call fault_run,tests-fault,$(CLEAR_FAULT_OUT),$(CLEAR_FAULT_CLAIMS),$(CLEAR_TESTS),$(CLEAR_FAULT_DIR))

# Tests of the spectrum stall event and the revision

STALL_OUT ?= $(TESTS_OUT)/stall
STALL_FAULT_OUT ?= $(TESTS_OUT)/stall_faults
STALL_FAULT_DIR := tests/cases/stall_faults
STALL_BENCH_RUNS := stall_harvest stall_clear stall_none stall_core_reset stall_apb_reset id_revision
STALL_TESTS := apb_regs $(addprefix bench/,$(STALL_BENCH_RUNS))

# Tests that must fail on each planted fault of tests/cases/stall_faults. A test is apb_regs (the unit
# testbench of the register file, seed 1) or bench/RUN.
STALL_FAULT_CLAIMS := \
  no_stall=bench/stall_harvest,bench/stall_clear,bench/stall_none,bench/stall_core_reset,bench/stall_apb_reset,bench/id_revision \
  not_sticky=apb_regs,bench/stall_harvest,bench/stall_clear,bench/stall_none,bench/stall_core_reset,bench/stall_apb_reset \
  without_valid=bench/stall_harvest,bench/stall_clear,bench/stall_none,bench/stall_apb_reset \
  reset_edge=bench/stall_core_reset \
  old_id=apb_regs,bench/id_revision \
  apb_reset_clears=bench/stall_apb_reset \
  clear_wins=apb_regs,bench/stall_clear \
  set_late=bench/stall_harvest,bench/stall_clear

.PHONY: test-stall tests-fault-stall

# Run the six testbench runs of the stall event and the revision at both grades. The runs find the edge at
# which an access reaches the register file from another access started at the same phase of the two clocks,
# so the clocks keep a whole ratio: 1.0 and 10 ns, and 0.832 and 9.984 ns for the 1.2 GHz grade.
test-stall:
	@out=$(abspath $(STALL_OUT)); rm -rf $$out; mkdir -p $$out; start=$$(date +%s); status=0; \
	BENCH_BUILD=$$out/bench bash tests/run_bench.sh $(STALL_BENCH_RUNS) 2>&1 | tee $$out/bench.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	BENCH_BUILD=$$out/bench_fast BENCH_PERIOD_NS=0.832 BENCH_APB_PERIOD_NS=9.984 \
	  bash tests/run_bench.sh $(STALL_BENCH_RUNS) 2>&1 | tee $$out/bench_fast.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "test-stall: $$(( $$(date +%s) - start )) s, logs in $$out"; \
	if [ $$status -ne 0 ]; then echo "test-stall: FAIL"; exit 1; fi; \
	echo "test-stall: all passed"

# The tests of the stall event and the revision on their planted faults
tests-fault-stall:
	$(call fault_run,tests-fault-stall,$(STALL_FAULT_OUT),$(STALL_FAULT_CLAIMS),$(STALL_TESTS),$(STALL_FAULT_DIR))


# Equivalence with release 2.1

EQUIV_RTL_OUT ?= build/equiv_rtl

.PHONY: equiv-rtl

# Prove the synthesized netlist of this RTL equal to release 2.1's RTL, which is rebuilt from the history. It
# proved commit 51c078f, where release 2.1's change entered the RTL; the 1.2 GHz grade's changes move registers,
# which the proof does not follow.
equiv-rtl: $(SYNTH_NETLIST)
	$(EQUIV_RTL_CMD) $(SYNTH_NETLIST) $(EQUIV_RTL_OUT)


# Equivalence with release 3.0

EQUIV_RELEASE_OUT ?= build/equiv_release
EQUIV_RELEASE_FAULT_OUT ?= build/equiv_release_fault
EQUIV_RELEASE_FAULT_DIR := tests/cases/release_faults
EQUIV_RELEASE_FAULTS ?= ce_we_swapped capture_without_reset gate_on_write

.PHONY: equiv-release equiv-release-fault

# Prove the synthesized netlist of this RTL equal to release 3.0's RTL, which is taken from the history, with
# the bank macros clocked through gates that their chip enables open
equiv-release: $(SYNTH_NETLIST)
	$(EQUIV_RELEASE_CMD) $(SYNTH_NETLIST) $(EQUIV_RELEASE_OUT)

# Run the same check on each planted fault of tests/cases/release_faults, synthesized from a patched copy of
# the RTL. It passes only where the check finds a difference (exit 1); an open proof does not count.
equiv-release-fault:
	@status=0; \
	for fault in $(EQUIV_RELEASE_FAULTS); do \
	  out=$(EQUIV_RELEASE_FAULT_OUT)/$$fault; \
	  rm -rf $$out; mkdir -p $$out; cp -r rtl design.json $$out/; \
	  patch -p1 -s --no-backup-if-mismatch -d $$out < $(EQUIV_RELEASE_FAULT_DIR)/$$fault.patch || exit 1; \
	  echo "equiv-release-fault: $$fault: synthesizing the patched copy"; \
	  sources=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	  $(SYNTH_CMD) out=$$out/synth $$(for file in $$sources; do echo rtl=$$out/$$file; done) > $$out/synth.log 2>&1 \
	    || { tail -5 $$out/synth.log; echo "equiv-release-fault: $$fault: FAIL, synthesis failed"; exit 1; }; \
	  check=0; \
	  EQCHECK_RTL_DIR=$$out $(EQUIV_RELEASE_CMD) $$out/synth/bfe_top.synth.v $$out/proof > $$out/proof.log 2>&1 || check=$$?; \
	  grep -E '^eqcheck_release: [a-z_]+: ' $$out/proof.log || true; \
	  if [ $$check -eq 1 ]; then \
	    echo "equiv-release-fault: $$fault: the check found the difference, as it must"; \
	  else \
	    echo "equiv-release-fault: $$fault: FAIL, the check ended with $$check where it must find a difference"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status


# Bench package of the four-lane derivative

BENCH_PACKAGE_FAULT_DIR := tests/cases/bench_package

# Faults of tests/cases/bench_package and the failure that the check must print for each
BENCH_PACKAGE_FAULTS := \
  snap_cap='line 39 differs from tb/bfe_tb_pkg.sv' \
  pixel_cycles='PIXEL_CYCLES = 128, but 16 * ceil(16 / 4) = 64'

.PHONY: check-bench-package check-bench-package-fault

check-bench-package:
	python3 scripts/check_bench_package.py

# Run the check on each planted package, and pass only where it exits with 1 and prints the expected failure
check-bench-package-fault:
	@status=0; \
	for fault in $(BENCH_PACKAGE_FAULTS); do \
	  name=$${fault%%=*}; expected=$${fault#*=}; \
	  echo "== $$name"; \
	  check=0; \
	  output=$$(python3 scripts/check_bench_package.py --package $(BENCH_PACKAGE_FAULT_DIR)/$$name.sv) || check=$$?; \
	  echo "$$output"; \
	  if [ $$check -eq 1 ] && echo "$$output" | grep "FAIL " | grep -qF "$$expected"; then \
	    echo "check-bench-package-fault: $$name: the check failed as it must"; \
	  else \
	    echo "check-bench-package-fault: $$name: FAIL, the check ended with $$check without '$$expected'"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Rate and lane-count faults of the imager

IMAGER_FAULT_DIR := tests/cases/imager_faults
IMAGER_FAULT_OUT ?= $(TESTS_OUT)/imager_faults

.PHONY: test-imager tests-imager-fault

test-imager:
	IMAGER_BUILD=$(TESTS_OUT)/imager bash tests/unit/run_imager.sh

# Run the imager's unit tests on a patched copy for each planted fault, and pass only where they fail
tests-imager-fault:
	@base=$(abspath $(IMAGER_FAULT_OUT)); rm -rf $$base; mkdir -p $$base; missed=""; \
	for patch in $(IMAGER_FAULT_DIR)/*.patch; do \
	  name=$$(basename $$patch .patch); copy=$$base/$$name; mkdir -p $$copy/src; \
	  rsync -a --exclude=/build --exclude=/.git ./ $$copy/src/; \
	  patch -p1 -s -d $$copy/src < $$patch || { echo "$$name: the patch does not apply"; missed="$$missed $$name"; continue; }; \
	  if (cd $$copy/src && IMAGER_BUILD=$$copy/out bash tests/unit/run_imager.sh) > $$copy/run.log 2>&1; then \
	    echo "$$name: MISSED, the imager tests passed"; missed="$$missed $$name"; \
	  else \
	    echo "$$name: caught, $$(grep -E '^imager: .*failed' $$copy/run.log | tail -1)"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "tests-imager-fault: FAIL:$$missed"; exit 1; fi; \
	echo "tests-imager-fault: every fault caught"

# Equivalence of the two-lane block with release 4.0

EQUIV_RELEASE4_OUT ?= build/equiv_release_4
EQUIV_RELEASE4_FAULT_OUT ?= build/equiv_release_4_fault
EQUIV_RELEASE4_FAULT_DIR := tests/cases/release4_faults
EQUIV_RELEASE4_FAULTS ?= read_clock_gated write_gate_test_low

.PHONY: equiv-release-4 equiv-release-4-fault

# Prove the two-lane synthesized netlist equal to release 4.0's RTL, which is taken from the history, with the
# lane memories under the names that the generate block choosing them gives
equiv-release-4: $(SYNTH_NETLIST)
	@test "$(LAYOUT)" = bfe || { echo "equiv-release-4: FAIL, the proof takes the two-lane layout (LAYOUT=bfe)"; exit 1; }
	$(EQUIV_RELEASE4_CMD) $(SYNTH_NETLIST) $(EQUIV_RELEASE4_OUT)

# Run the same check on each planted fault of tests/cases/release4_faults, synthesized from a patched copy of
# the RTL. It passes only where the check finds a difference (exit 1); an open proof does not count.
equiv-release-4-fault:
	@test "$(LAYOUT)" = bfe || { echo "equiv-release-4-fault: FAIL, the proof takes the two-lane layout (LAYOUT=bfe)"; exit 1; }
	@status=0; \
	for fault in $(EQUIV_RELEASE4_FAULTS); do \
	  out=$(EQUIV_RELEASE4_FAULT_OUT)/$$fault; \
	  rm -rf $$out; mkdir -p $$out; cp -r rtl design.json $$out/; \
	  patch -p1 -s --no-backup-if-mismatch -d $$out < $(EQUIV_RELEASE4_FAULT_DIR)/$$fault.patch || exit 1; \
	  echo "equiv-release-4-fault: $$fault: synthesizing the patched copy"; \
	  sources=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	  $(SYNTH_CMD) out=$$out/synth $$(for file in $$sources; do echo rtl=$$out/$$file; done) > $$out/synth.log 2>&1 \
	    || { tail -5 $$out/synth.log; echo "equiv-release-4-fault: $$fault: FAIL, synthesis failed"; exit 1; }; \
	  check=0; \
	  $(EQUIV_RELEASE4_CMD) $$out/synth/bfe_top.synth.v $$out/proof > $$out/proof.log 2>&1 || check=$$?; \
	  grep -E '^(Verdict|eqcheck_release_4: ([0-9]+ compare points|name map|FAIL|PASS))' $$out/proof.log | cut -c1-160 || true; \
	  if [ $$check -eq 1 ]; then \
	    echo "equiv-release-4-fault: $$fault: the check found the difference, as it must"; \
	  else \
	    echo "equiv-release-4-fault: $$fault: FAIL, the check ended with $$check where it must find a difference"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
