# Tests of the change on the layout netlist

ECO_NETLIST_TESTS := $(ECO_DIR)/tests_netlist
ECO_NETLIST_FAULT_DIR := $(ECO_DIR)/tests_netlist_fault
ECO_RELEASE2_NETLIST := $(RESULTS_DIR)/6_final.v
ECO_NETLIST_RUNS := stall_harvest stall_clear stall_none stall_core_reset stall_apb_reset id_revision

.PHONY: eco-tests-netlist eco-tests-netlist-fault

# what the netlist bench reads from the environment
eco-tests-netlist eco-tests-netlist-fault: export LIBERTY = $(CELL_LIBERTY)
eco-tests-netlist eco-tests-netlist-fault: export MACRO_MODELS := $(MACRO_MODELS)
eco-tests-netlist eco-tests-netlist-fault: export VERILATE = $(VERILATE_CMD)
eco-tests-netlist eco-tests-netlist-fault: export THREADS = $(CHECK_THREADS)

# Build the ECO's testbench on release 2.1's netlist, without timing, and run the new runs
eco-tests-netlist: eco-source
	@out=$(abspath $(ECO_NETLIST_TESTS)); rm -rf $$out; mkdir -p $$out; start=$$(date +%s); \
	(cd $(ECO_SRC) && bash $(CURDIR)/eco/$(ECO_NAME)/run_netlist_bench.sh $(abspath $(ECO_NETLIST)) $$out/bench \
	  $(ECO_NETLIST_RUNS)) 2>&1 | tee $$out/bench.log; \
	status=$${PIPESTATUS[0]}; \
	echo "eco-tests-netlist: $$(( $$(date +%s) - start )) s, logs in $$out"; \
	if [ $$status -ne 0 ]; then echo "eco-tests-netlist: FAIL"; exit 1; fi; \
	echo "eco-tests-netlist: all passed"

# Run the same on release 2.0's netlist, where each run must fail on a failing check, not on a build error or a crash
eco-tests-netlist-fault: eco-source
	@out=$(abspath $(ECO_NETLIST_FAULT_DIR)); rm -rf $$out; mkdir -p $$out; start=$$(date +%s); missed=""; \
	(cd $(ECO_SRC) && bash $(CURDIR)/eco/$(ECO_NAME)/run_netlist_bench.sh $(abspath $(ECO_RELEASE2_NETLIST)) $$out/bench \
	  $(ECO_NETLIST_RUNS)) 2>&1 | tee $$out/bench.log; \
	grep -q '^netlist bench: built in' $$out/bench.log || { tail -20 $$out/bench.log; echo "eco-tests-netlist-fault: FAIL, no build"; exit 1; }; \
	for name in $(ECO_NETLIST_RUNS); do \
	  line=$$(grep -m1 ' ERROR ' $$out/bench/test_$$name.log 2>/dev/null); \
	  if grep -q "^test=$$name  *pass" $$out/bench.log; then \
	    echo "release 2.0: $$name PASSED, so it missed the old netlist"; missed="$$missed $$name"; \
	  elif [ -z "$$line" ]; then \
	    echo "release 2.0: $$name failed without a failing check, see $$out/bench/test_$$name.log"; missed="$$missed $$name"; \
	  else \
	    echo "release 2.0: $$name failed: $$(echo $$line | cut -c1-220)"; \
	  fi; \
	done; \
	echo "eco-tests-netlist-fault: $$(( $$(date +%s) - start )) s, logs in $$out"; \
	if [ -n "$$missed" ]; then echo "eco-tests-netlist-fault: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "eco-tests-netlist-fault: every run failed on release 2.0's netlist"
