# BENCH AT TRAP_PAR 48
# The sign-off bench runs the RTL at its default TRAP_PAR and may not override it. The
# requirements accept up to 48 trap positions, where one calendar move makes a
# codeword's read-out overrun the next codeword's trap start, so the M16 runs are built
# once more against a copy of xcdr.v whose default is 48. A run passes as in sign-off: its last line is
# BENCH PASS, with no BENCH FAIL, $error or failed assertion.
TRAP48       := $(BUILD)/trap48
TRAP48_RUNS  ?= m16_fire m16_burst m16_lock mode_change reset_core reset_line
BENCH_FILES   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
# The bench's processes make one C++ file of about 6 MB, which gcc takes minutes to
# compile at -O1. At -O0 the build takes about half a minute and each run a few seconds.
BENCH_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

.PHONY: bench-trap48

bench-trap48:
	@mkdir -p $(TRAP48)
	sed '0,/parameter TRAP_PAR = [0-9]*/s//parameter TRAP_PAR = 48/' rtl/xcdr.v > $(TRAP48)/xcdr.v
	@grep -q "parameter TRAP_PAR = 48" $(TRAP48)/xcdr.v || { echo "no TRAP_PAR default in rtl/xcdr.v"; exit 1; }
	python3 -c "import sys; sys.path.insert(0, 'scripts/sim'); import simlib; simlib.verilator_library('$(TRAP48)')" > /dev/null
	time verilator $(BENCH_FLAGS) -j $(THREADS) --Mdir $(TRAP48)/obj --top-module xcdr_tb -o bench \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -Imodel -Itb -Irtl $(TRAP48)/asap7_cells_2state.v \
		$(patsubst rtl/xcdr.v,$(TRAP48)/xcdr.v,$(RTL_FILES)) $(BENCH_FILES) > $(TRAP48)/build.log 2>&1 \
		|| { tail -20 $(TRAP48)/build.log; exit 1; }
	@status=0; for run in $(TRAP48_RUNS); do \
		log=$(TRAP48)/run.$$run.log; \
		$(TRAP48)/obj/bench +verilator+seed+1 +test=$$run > $$log 2>&1; \
		last=$$(grep -v '^- \|^$$' $$log | tail -1); \
		if grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log || [ "$$last" != "BENCH PASS" ]; then \
			echo "FAIL $$run: $$(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' $$log || echo $$last)"; status=1; \
		else \
			echo "PASS $$run ($$(grep -o 'walltime [0-9.]* s' $$log))"; \
		fi; \
	done; \
	exit $$status
