# The project's own checks beside sign-off: scan shift, unknown outputs, clock trees, SLVT share,
# flat timing and the hand-off report

CHECK_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800
LEVEL ?= npb_port
STAGE ?= 6_final
SIGNOFF_OUT ?= build/signoff

check_db = $(if $(CHECK_DB),$(abspath $(CHECK_DB)),$(abspath $(FLOW_BUILD)/$(LEVEL)/$(STAGE).odb))
check_log = $(abspath $(CHECK_DIR))/$(LEVEL)

# check_run LEVEL SCRIPT LOG [VARIABLES]: a Tcl check in openroad with the level's flow settings
check_run = timeout $(CHECK_TIMEOUT) $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) \
	LOG_DIR=$(check_log) REPORTS_DIR=$(check_log) OBJECTS_DIR=$(check_log) $(4)

.PHONY: checks check-scan check-x check-clocks check-slvt check-flat check-handoff handoff-report

# Every check on both levels, so that one miss does not hide the others
checks:
	@failed=0; \
	$(MAKE) --no-print-directory -k check-x check-flat handoff-report || failed=1; \
	$(MAKE) --no-print-directory -k check-scan check-clocks check-slvt LEVEL=npb_port || failed=1; \
	$(MAKE) --no-print-directory -k check-scan check-clocks check-slvt LEVEL=npb_top || failed=1; \
	[ $$failed -eq 0 ]

# Scan shift through every chain of a level's netlist, then div_sync and the phase outputs
SCAN_NETLIST ?= $(SIGNOFF_OUT)/$(LEVEL)/layout/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/$(LEVEL)/scan_chains.txt
SCAN_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/npb_port/layout/final.v
SCAN_PARTITION_CHAINS ?= $(FLOW_BUILD)/npb_port/scan_chains.txt

check-scan:
	scripts/scan_shift.sh $(CHECK_DIR)/scan_$(LEVEL) $(LEVEL) $(SCAN_CHAINS) $(SCAN_NETLIST) \
		$(if $(filter npb_top,$(LEVEL)),$(SCAN_PARTITION_CHAINS) $(SCAN_PARTITION_NETLIST))

# Unknown outputs after reset: the RTL, then the top's and the partition's final netlists once the
# top has one
XCHECK_NETLISTS ?= $(if $(wildcard $(SIGNOFF_OUT)/npb_top/layout/final.v),$(SIGNOFF_OUT)/npb_top/layout/final.v \
	$(SIGNOFF_OUT)/npb_port/layout/final.v)

check-x:
	scripts/xcheck.sh $(CHECK_DIR)/xcheck_rtl
	$(if $(XCHECK_NETLISTS),scripts/xcheck.sh $(CHECK_DIR)/xcheck_netlist $(XCHECK_NETLISTS))

# Insertion delay and skew at the slow corner. The partition is checked on its database with clock
# trees. The top is checked flat with the partitions' netlists, so that their registers count from
# the top's clk_core pin: on sign-off's final netlists and SS parasitics unless others are given, and
# FLAT_SPEF=none leaves the wires out, for a trial before extraction only.
CLOCK_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
CLOCK_PARTITION_NETLIST ?= $(FLAT_PARTITION)/layout/final.v
CLOCK_TOP_SPEF ?= $(if $(filter none,$(FLAT_SPEF)),none,$(FLAT_TOP)/parasitics/SS.spef)
CLOCK_PARTITION_SPEF ?= $(if $(filter none,$(FLAT_SPEF)),none,$(FLAT_PARTITION)/parasitics/SS.spef)
clock_spef = $(if $(filter none,$(1)),none,$(abspath $(1)))

check-clocks:
ifeq ($(LEVEL),npb_top)
	$(if $(CHECK_DB)$(CHECK_SPEF),@echo "CLOCKS FAIL: the top is checked flat from CLOCK_TOP_NETLIST and CLOCK_PARTITION_NETLIST"; exit 1)
	@mkdir -p $(check_log)
	@FLAT_TOP_NETLIST=$(abspath $(CLOCK_TOP_NETLIST)) FLAT_PARTITION_NETLIST=$(abspath $(CLOCK_PARTITION_NETLIST)) \
		FLAT_TOP_SPEF=$(call clock_spef,$(CLOCK_TOP_SPEF)) FLAT_PARTITION_SPEF=$(call clock_spef,$(CLOCK_PARTITION_SPEF)) \
		FLAT_LIBS="$(call flat_libs,SLOW_LIB_FILES)" \
		timeout $(CHECK_TIMEOUT) sta -no_splash -threads 4 -exit scripts/clock_report.tcl > $(check_log)/clock_report.log 2>&1; \
	status=$$?; \
	cat $(check_log)/clock_report.log; \
	[ $$status -eq 0 ] && grep -q '^CLOCKS PASS' $(check_log)/clock_report.log
else
	$(call check_run,$(LEVEL),scripts/clock_report.tcl,clock_report,CHECK_DB=$(check_db) CHECK_SPEF=$(CHECK_SPEF))
endif

# SLVT share of a level's cells, on a database or, with CHECK_DB=NETLIST.v, a netlist
check-slvt:
	$(call check_run,$(LEVEL),scripts/slvt_share.tcl,slvt_share,CHECK_DB=$(check_db) CHECK_TOP=$(LEVEL))

# Flat timing of the top with the four partitions, from sign-off's final netlists and parasitics,
# in both modes at the slow and fast corners. FLAT_SPEF=none leaves the wires out, for a trial
# before extraction only.
FLAT_SPEF ?=
FLAT_TOP ?= $(SIGNOFF_OUT)/npb_top
FLAT_PARTITION ?= $(SIGNOFF_OUT)/npb_port
flat_libs = $(shell $(call orfs,npb_top) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

check-flat:
	@mkdir -p $(CHECK_DIR)/flat
	@failed=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
		mode=$${run%%:*}; \
		corner=$${run##*:}; \
		if [ $$corner = slow ]; then libs="$(call flat_libs,SLOW_LIB_FILES)"; else libs="$(call flat_libs,FAST_LIB_FILES)"; fi; \
		log=$(CHECK_DIR)/flat/$$mode.$$corner.log; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SPEF=$(FLAT_SPEF) \
			FLAT_TOP=$(abspath $(FLAT_TOP)) FLAT_PARTITION=$(abspath $(FLAT_PARTITION)) \
			timeout $(CHECK_TIMEOUT) sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
		grep '^FLAT' $$log || { echo "FLAT FAIL $$mode $$corner: no verdict, see $$log"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# Where launch and capture clock paths part, and the pessimism credited, for the worst setup and
# hold path of each clock pair: one mode and corner of a level a session (check-handoff), or both
# levels in every mode at the slow and fast corners on the flow's own extraction (handoff-report)
HANDOFF_MODE ?= func
HANDOFF_CORNER ?= slow
HANDOFF_LEVELS ?= npb_port npb_top
HANDOFF_RUNS ?= func:slow func:fast shift:slow shift:fast

check-handoff:
	$(call check_run,$(LEVEL),scripts/handoff_report.tcl,handoff_$(HANDOFF_MODE)_$(HANDOFF_CORNER),CHECK_DB=$(check_db) \
		CHECK_SPEF=$(CHECK_SPEF) HANDOFF_MODE=$(HANDOFF_MODE) HANDOFF_CORNER=$(HANDOFF_CORNER))

handoff-report:
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
		for run in $(HANDOFF_RUNS); do \
			mode=$${run%%:*}; \
			corner=$${run##*:}; \
			log=$(abspath $(CHECK_DIR))/$$level/handoff_$${mode}_$$corner.log; \
			$(MAKE) --no-print-directory check-handoff LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				CHECK_SPEF=$(abspath $(FLOW_BUILD))/$$level/$(STAGE).spef > /dev/null 2>&1 || failed=1; \
			grep -h '^HANDOFF' $$log 2>/dev/null || { echo "HANDOFF FAIL $$level $$mode $$corner: no verdict, see $$log"; failed=1; }; \
		done; \
	done; \
	[ $$failed -eq 0 ]
