# Tests of the statistics clear

ECO_TESTS := $(ECO_DIR)/tests
ECO_FAULT_COPIES := $(ECO_DIR)/faults
ECO_BENCH_RUNS := clear_drops clear_max_pivot clear_meet clear_resets clear_saturated
ECO_NEW_TESTS := model front_end eigensolver apb_regs $(addprefix bench/,$(ECO_BENCH_RUNS))

# Tests that must fail on each bad copy: the copy without the RTL patch (unpatched) and each planted fault of
# faults/. A test is model, front_end (its clear test), eigensolver, apb_regs or bench/RUN.
ECO_FAULT_CLAIMS := \
  unpatched=bench/clear_drops,bench/clear_max_pivot,bench/clear_meet,bench/clear_resets,bench/clear_saturated,bench/apb_reset,bench/backpressure \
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
ECO_FAULT_NAMES := $(foreach claim,$(ECO_FAULT_CLAIMS),$(firstword $(subst =, ,$(claim))))

.PHONY: eco-tests eco-tests-fault

# Run the model check, the new testbench runs and the three changed unit testbenches on the ECO's source,
# and fail if any of them fails
eco-tests: eco-source
	@out=$(CURDIR)/$(ECO_TESTS); rm -rf $$out; mkdir -p $$out; cd $(ECO_SRC); \
	start=$$(date +%s); failed=""; summary=""; \
	run() { \
	  name=$$1; shift; begin=$$(date +%s); echo "== $$name"; \
	  if "$$@" 2>&1 | tee $$out/$$name.log; then verdict=pass; else verdict=FAIL; failed="$$failed $$name"; fi; \
	  summary="$$summary$$(printf '%-12s %-4s %4d s' $$name $$verdict $$(( $$(date +%s) - begin )))\n"; \
	}; \
	run model python3 model/check_statistics.py; \
	run bench env BENCH_BUILD=$$out/bench bash tests/run_bench.sh $(ECO_BENCH_RUNS); \
	run front_end env FRONT_BUILD=$$out/front_end bash tests/unit/run_front_end.sh; \
	run eigensolver env EIGEN_BUILD=$$out/eigensolver bash tests/unit/run_eigensolver.sh; \
	run apb_regs env APB_REGS_BUILD=$$out/apb_regs sh tests/unit/run_apb_regs.sh; \
	echo "== summary"; printf "$$summary"; echo "eco-tests: $$(( $$(date +%s) - start )) s, logs in $$out"; \
	if [ -n "$$failed" ]; then echo "eco-tests: FAIL:$$failed"; exit 1; fi; \
	echo "eco-tests: all passed"

# Run each test on every bad copy that it must catch, print the first failing check of each, and fail if a
# test passes there or fails without a failing check (a build error or a crash)
eco-tests-fault: eco-source
	@base=$(CURDIR)/$(ECO_FAULT_COPIES); rm -rf $$base; mkdir -p $$base; missed=""; start=$$(date +%s); \
	claims="$(ECO_FAULT_CLAIMS)"; claimed=" $${claims//[=,]/ } "; \
	for test in $(ECO_NEW_TESTS); do \
	  case "$$claimed" in *" $$test "*) ;; *) echo "eco-tests-fault: $$test must fail on some fault"; exit 1;; esac; \
	done; \
	for patch in eco/$(ECO_NAME)/faults/*.patch; do \
	  fault=$$(basename $$patch .patch); \
	  case " $(ECO_FAULT_NAMES) " in *" $$fault "*) ;; *) echo "eco-tests-fault: $$fault lists no test"; exit 1;; esac; \
	  head -1 $$patch | grep -q 'deliberate test bug' || { echo "eco-tests-fault: $$patch is not marked"; exit 1; }; \
	done; \
	for claim in $(ECO_FAULT_CLAIMS); do \
	  fault=$${claim%%=*}; tests=$${claim#*=}; tests=$${tests//,/ }; copy=$$base/$$fault; mkdir -p $$copy/src; \
	  echo "== $$fault: $$tests"; \
	  if [ $$fault = unpatched ]; then \
	    rsync -a --exclude=/build --exclude=/.git ./ $$copy/src/; \
	    for patch in $(filter-out %/rtl.patch,$(ECO_PATCHES)); do patch -p1 -s -d $$copy/src < $$patch || exit 1; done; \
	  else \
	    rsync -a --exclude=/build $(ECO_SRC)/ $$copy/src/; \
	    patch -p1 -s -d $$copy/src < eco/$(ECO_NAME)/faults/$$fault.patch || exit 1; \
	  fi; \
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
	echo "eco-tests-fault: $$(( $$(date +%s) - start )) s, copies and logs in $$base"; \
	if [ -n "$$missed" ]; then echo "eco-tests-fault: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "eco-tests-fault: every test failed on each of its bad copies"
