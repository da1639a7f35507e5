# Top-level testbench on the RTL, built as sign-off builds it

SIM_DIR := build/sim
SIM_PERIOD_NS := 1.111
SIM_SOURCES := rtl/npb_pkg.sv \
	$(filter-out rtl/npb_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard tb/cells/*.sv)) \
	$(sort $(wildcard model/*.sv)) \
	$(sort $(wildcard tb/*.sv))

# The runs of design.json, in order
SIM_RUNS := workload:1 single_stream:2 random:3 ordering:4 credits:5 errors:6 unaligned:7 \
	reset_core:8 reset_req:9 reset_lnk:10 reset_ring:11 config:12

# Extra options, for example SIM_BUILD_FLAGS="--x-initial unique --x-assign unique" with
# SIM_RUN_FLAGS=+verilator+rand+reset+2 and a SIM_DIR of its own, to start from random register values
SIM_BUILD_FLAGS :=
SIM_RUN_FLAGS :=

ifneq ($(TEST),)
SIM_SELECTED := $(TEST):$(if $(SEED),$(SEED),1)
else
SIM_SELECTED := $(SIM_RUNS)
endif

.PHONY: sim sim-build sim-lint

sim-build: $(SIM_DIR)/Vnpb_tb

$(SIM_DIR)/Vnpb_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	@echo "building $(SIM_DIR)/Vnpb_tb"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module npb_tb $(SIM_BUILD_FLAGS) \
		--Mdir $(SIM_DIR) -o Vnpb_tb $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and nothing failed on the way
sim: $(SIM_DIR)/Vnpb_tb
	@passed=0; failed=0; \
	for run in $(SIM_SELECTED); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/$$test.$$seed.log; \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/Vnpb_tb $(SIM_RUN_FLAGS) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
		if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			passed=$$((passed + 1)); printf 'PASS %-13s seed %-3s %6.1f s  %s\n' $$test $$seed $$seconds "$$figures"; \
		else \
			failed=$$((failed + 1)); printf 'FAIL %-13s seed %-3s %6.1f s  %s\n' $$test $$seed $$seconds \
				"$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || tail -n 1 $$log)"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Class members read as unused to Verilator's lint, and the clock delays come from a plusarg
sim-lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module npb_tb \
		-Wno-BLKSEQ -Wno-INITIALDLY -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-ZERODLY \
		$(SIM_SOURCES)
