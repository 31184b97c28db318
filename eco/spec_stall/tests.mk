# Tests of the spectrum stall event and the revision

ECO_TESTS := $(ECO_DIR)/tests
ECO_FAULT_COPIES := $(ECO_DIR)/faults
ECO_RELEASE2_OUT := $(ECO_DIR)/release2
ECO_BENCH_RUNS := stall_harvest stall_clear stall_none stall_core_reset stall_apb_reset id_revision
ECO_NEW_TESTS := apb_regs $(addprefix bench/,$(ECO_BENCH_RUNS))

# Tests that must fail on each bad copy: the copy without the RTL patch (unpatched) and each planted fault of
# faults/. A test is apb_regs (the unit testbench of the register file, seed 1) or bench/RUN.
ECO_FAULT_CLAIMS := \
  unpatched=bench/stall_harvest,bench/stall_clear,bench/stall_none,bench/stall_core_reset,bench/stall_apb_reset,bench/id_revision \
  not_sticky=apb_regs,bench/stall_harvest,bench/stall_clear,bench/stall_none,bench/stall_core_reset,bench/stall_apb_reset \
  without_valid=bench/stall_harvest,bench/stall_clear,bench/stall_none,bench/stall_apb_reset \
  reset_edge=bench/stall_core_reset \
  old_id=apb_regs,bench/id_revision \
  apb_reset_clears=bench/stall_apb_reset \
  clear_wins=apb_regs,bench/stall_clear \
  set_late=bench/stall_harvest,bench/stall_clear
ECO_FAULT_NAMES := $(foreach claim,$(ECO_FAULT_CLAIMS),$(firstword $(subst =, ,$(claim))))

.PHONY: eco-tests eco-tests-fault eco-tests-release2

# Build the testbench once on the ECO's source and run the new runs
eco-tests: eco-source
	@out=$(CURDIR)/$(ECO_TESTS); rm -rf $$out; mkdir -p $$out; start=$$(date +%s); \
	(cd $(ECO_SRC) && BENCH_BUILD=$$out/bench bash tests/run_bench.sh $(ECO_BENCH_RUNS)) 2>&1 | tee $$out/bench.log; \
	status=$${PIPESTATUS[0]}; \
	echo "eco-tests: $$(( $$(date +%s) - start )) s, logs in $$out"; \
	if [ $$status -ne 0 ]; then echo "eco-tests: FAIL"; exit 1; fi; \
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
	    [ -f eco/$(ECO_NAME)/faults/$$fault.patch ] || { echo "eco-tests-fault: eco/$(ECO_NAME)/faults/$$fault.patch is missing"; exit 1; }; \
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
	        line=$$(grep -m1 ' ERROR ' $$log 2>/dev/null);; \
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

# Run release 2.0's testbench runs and directed tests on the ECO's source, for the ECO's release
eco-tests-release2: eco-source
	@out=$(CURDIR)/$(ECO_RELEASE2_OUT); rm -rf $$out; mkdir -p $$out; start=$$(date +%s); failed=""; \
	echo "== bench"; \
	(cd $(ECO_SRC) && BENCH_BUILD=$$out/bench bash tests/run_bench.sh) 2>&1 | tee $$out/bench.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed bench"; \
	echo "== tests"; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) tests TESTS_OUT=$$out/tests 2>&1 | tee $$out/tests.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed tests"; \
	echo "eco-tests-release2: $$(( $$(date +%s) - start )) s, logs in $$out"; \
	if [ -n "$$failed" ]; then echo "eco-tests-release2: FAIL:$$failed"; exit 1; fi; \
	echo "eco-tests-release2: all passed"
