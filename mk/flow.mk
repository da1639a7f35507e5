# Physical flow: ORFS runs out of its own tree, and every result of a level lands in build/LEVEL

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
# Threads per level, pinned: the router's result depends on them. The partition routes while the
# top places; the top routes alone.
FLOW_CORES_npb_port ?= 8
FLOW_CORES_npb_top ?= 12
FLOW_ARGS ?=

# DFFHQx4 has no scan twin. The platform's own list also bars the SDFH cells that the scan swap needs.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDFL*_ASAP7*

flow_dir = $(abspath $(FLOW_BUILD)/$(1))

# ORFS's own targets run one at a time: under make -j its floorplan asks for a file that only
# another of its rules makes as a side result
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(call flow_dir,$(1)) \
	RESULTS_DIR=$(call flow_dir,$(1)) \
	LOG_DIR=$(call flow_dir,$(1))/logs \
	REPORTS_DIR=$(call flow_dir,$(1))/reports \
	OBJECTS_DIR=$(call flow_dir,$(1))/objects \
	PARTITION_DIR=$(call flow_dir,npb_port)/abstract \
	NUM_CORES=$(FLOW_CORES_$(1)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(FLOW_ARGS)

# run_script LEVEL SCRIPT LOG [VARIABLES]
run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4)

# Stage stamps
# A stage reruns when the content of what it reads changes, not its date, since a fresh checkout
# dates every source anew while build/ is kept. build/LEVEL/stamps/STAGE holds a digest of the
# stage's inputs, the stamp of the stage before among them, and a digest of its results.
# Each file is named at the first stage that reads it and reaches the later ones through the
# chain of stamps. ORFS and the platform are not hashed: after an update of either, remove the
# stamps.

stamp = $(call flow_dir,$(1))/stamps/$(2)
relative = $(patsubst $(CURDIR)/%,%,$(1))

# level_setting LEVEL VARIABLE [ASSIGNMENTS]: a variable of the level's configuration
level_setting = $(shell MAKEFLAGS= $(MAKE) -s -f flow/$(1)/config.mk --eval 'print: ; @echo $$($(2))' \
	print PROJECT_ROOT=$(CURDIR) $(3))

# Settings and RTL count from synthesis, so that a change to either reruns the level from there.
# The partition's RTL is its own modules only, as its configuration lists them.
synth_inputs = flow/common.mk flow/$(1)/config.mk $(call level_setting,$(1),VERILOG_FILES) \
	$(wildcard constraints/$(1).*.sdc) $(scripts_synth)

# Flow scripts by the first stage that runs or sources them. A script not listed here counts from
# the floorplan on, which may rerun more than it needs to but never less.
scripts_synth = $(wildcard flow/scripts/synth_*.tcl)
scripts_gp = $(addprefix flow/scripts/,clock_entry.tcl scan_stitch.tcl scan_trace.tcl supply_connect.tcl)
# The top's fences count for the top alone
scripts_gp_top = $(addprefix flow/scripts/,top_regions.tcl top_fence_release.tcl select_clone.tcl)
scripts_place = flow/scripts/resize_limits.tcl flow/scripts/report_place.tcl
scripts_cts = $(addprefix flow/scripts/,clock_root.tcl clock_leaf.tcl clock_balance.tcl \
	clock_report.tcl cts_repair.tcl band_buffers.tcl scan_restitch.tcl report_stage.tcl extraction.tcl)
# Only the top's tree stage runs these
scripts_cts_top = $(addprefix flow/scripts/,clock_trunk.tcl sram_read_repeaters.tcl lockup_follow.tcl shift_hold.tcl)
# Only the top's global route runs these
scripts_route = $(addprefix flow/scripts/,clock_route.tcl grt_report.tcl grt_repair.tcl hold_repair.tcl)
scripts_eco = $(addprefix flow/scripts/,eco_extract.tcl eco.tcl hold_repair.tcl)
scripts_final = flow/scripts/layer_rc.tcl flow/scripts/scan_chains.tcl
scripts_views = flow/scripts/abstract.tcl
scripts_floorplan = $(filter-out $(foreach stage,synth gp gp_top place cts cts_top route eco final views,$(scripts_$(stage))), \
	$(wildcard flow/scripts/*.tcl))

# The top reads the partition's views and, for its scan chains, the partition's chain list
partition_dir = $(or $(lastword $(patsubst PARTITION_DIR=%,%,$(filter PARTITION_DIR=%,$(FLOW_ARGS)))), \
	$(call flow_dir,npb_port)/abstract)
partition_inputs = $(partition_dir) $(partition_dir)/../scan_chains.txt

# PARTITION_DIR is left out here because its content counts for the top
stage_settings = $(1) $(FLOW_CORES_$(1)) $(filter-out PARTITION_DIR=%,$(FLOW_ARGS)) $(FLOW_DONT_USE)

# ORFS results by stage, each after the files it is made from. They are ORFS's make targets, with
# the copies this flow makes.
stage_order = synth floorplan gp place cts route eco final
stage_results_synth = clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.v
stage_results_floorplan = 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
	2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc
stage_results_gp = 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb
stage_results_place = 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc
stage_results_cts = 4_1_cts.odb 4_cts.odb 4_cts.sdc
stage_results_route = 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb
stage_results_eco = 5_route.odb 5_route.sdc
stage_results_final = 6_1_fill.odb 6_1_fill.sdc 6_final.sdc logs/6_report.log 6_final.odb 6_final.def 6_final.v \
	6_1_merged.gds 6_final.gds
stage_results_abstract = abstract
stage_results_views-cts = abstract
stage_results_views = abstract

stages_before = $(if $(filter-out $(1),$(firstword $(2))),$(firstword $(2)) \
	$(call stages_before,$(1),$(wordlist 2,$(words $(2)),$(2))))
stage_touch = $(if $(filter $(1),$(stage_order)), \
	$(foreach stage,$(call stages_before,$(1),$(stage_order)),$(stage_results_$(stage))))
stage_remove = $(if $(filter $(1),$(stage_order)), \
	$(foreach stage,$(filter-out $(call stages_before,$(1),$(stage_order)),$(stage_order)),$(stage_results_$(stage))), \
	$(stage_results_$(1)))

# stage LEVEL STAGE INPUTS [SETTINGS]: do-TARGET, unless the stamp matches. A dry run (make -n)
# only shows do-TARGET, since the stamp would be written after it. STAGE_ADOPT=1 stamps a stage
# that has no stamp but has its results, without running it: only for a kept build that was made
# from this checkout's content.
STAGE_ADOPT ?= 0
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
stage = $(if $(dry_run),+$(MAKE) --no-print-directory do-$@, \
	@STAGE_INPUTS='$(call relative,$(3))' \
	STAGE_SETTINGS='$(call stage_settings,$(1)) $(4)' \
	STAGE_RESULTS='$(stage_results_$(2))' \
	STAGE_TOUCH='$(call stage_touch,$(2))' \
	STAGE_REMOVE='$(call stage_remove,$(2))' \
	STAGE_ADOPT=$(STAGE_ADOPT) \
	scripts/stage_stamp.sh $(call flow_dir,$(1)) $(2) $(MAKE) --no-print-directory do-$@)

.PHONY: port-synth port-floorplan port-gp port-place port-abstract port-plan-check
.PHONY: port-cts port-route port-final port-views
.PHONY: top-synth top-floorplan top-gp top-place top-plan-check top-cts top-route top-final top-views
.PHONY: do-port-synth do-port-floorplan do-port-gp do-port-place do-port-abstract
.PHONY: do-port-cts do-port-route do-port-eco do-port-final do-port-views-cts do-port-views
.PHONY: do-top-synth do-top-floorplan do-top-gp do-top-place do-top-cts do-top-route do-top-eco
.PHONY: do-top-final do-top-views

# Partition
port-synth:
	$(call stage,npb_port,synth,$(call synth_inputs,npb_port))

do-port-synth:
	$(call orfs,npb_port) $(call flow_dir,npb_port)/1_2_yosys.v
	cp -p $(call flow_dir,npb_port)/1_2_yosys.v $(call flow_dir,npb_port)/1_synth.v

port-floorplan: port-synth
	$(call stage,npb_port,floorplan,$(call stamp,npb_port,synth) $(scripts_floorplan))

do-port-floorplan:
	$(call orfs,npb_port) floorplan
	$(call run_script,npb_port,flow/scripts/stop_checks.tcl,stop_checks_floorplan,CHECK_ODB=2_floorplan.odb)

port-gp: port-floorplan
	$(call stage,npb_port,gp,$(call stamp,npb_port,floorplan) $(scripts_gp))

do-port-gp:
	$(call orfs,npb_port) 3_3_place_gp
	$(call run_script,npb_port,flow/scripts/stop_checks.tcl,stop_checks_gp,CHECK_ODB=3_3_place_gp.odb)

port-place: port-gp
	$(call stage,npb_port,place,$(call stamp,npb_port,gp) $(scripts_place))

do-port-place:
	$(call orfs,npb_port) place
	$(call run_script,npb_port,flow/scripts/stop_checks.tcl,stop_checks_place,CHECK_ODB=3_place.odb)
	$(call run_script,npb_port,flow/scripts/report_place.tcl,report_place,CHECK_ODB=3_place.odb)

port-abstract: port-place
	$(call stage,npb_port,abstract,$(call stamp,npb_port,place) $(scripts_views))

do-port-abstract:
	$(call run_script,npb_port,flow/scripts/abstract.tcl,abstract_slow,VIEW_CORNER=slow CHECK_ODB=3_place.odb)
	$(call run_script,npb_port,flow/scripts/abstract.tcl,abstract_fast,VIEW_CORNER=fast CHECK_ODB=3_place.odb)
	$(call run_script,npb_port,flow/scripts/abstract.tcl,abstract_typical,VIEW_CORNER=typical CHECK_ODB=3_place.odb)

# Partition back end; each stage starts from the database of the one before
port-cts: port-place
	$(call stage,npb_port,cts,$(call stamp,npb_port,place) $(scripts_cts))

do-port-cts:
	$(call orfs,npb_port) cts
	$(call run_script,npb_port,flow/scripts/report_stage.tcl,report_4_cts,CHECK_ODB=4_cts.odb)

port-route: port-cts
	$(call stage,npb_port,route,$(call stamp,npb_port,cts))

do-port-route:
	$(call orfs,npb_port) route

# ECO on the routed database (eco.tcl): reads 5_3_fillcell.odb and writes 5_route.odb, for the
# levels in ECO_LEVELS. On R30's top the repair itself took minutes, but rerouting its changes
# outlasted a full route (R31), so the top is left out by default.
# A level's eco.mk, if it has one, holds the stage's settings, so that they count from this stage
# alone. The partition's config.mk counts from synthesis, so its ECO settings are given here.
# R47's partition missed hold at FF by 1.6 ps once routed (3.6 ps on the flow's own extraction), so
# its ECO repairs hold with a 3 ps margin, with the slow corner loaded too so that setup is kept, and
# reroutes only the changed cells' nets. With the flow's 10 ps margin and the neighbours' nets too,
# it changed 1,422 cells and its incremental global route stopped on congestion (GRT-0232).
ECO_LEVELS ?= npb_port
eco_settings_npb_port = ECO_HOLD_MARGIN=3 ECO_CORNERS='slow fast' ECO_NEIGHBOUR_UM=0
eco_on = $(filter $(1),$(ECO_LEVELS))
eco_inputs = $(call stamp,$(1),route) $(if $(call eco_on,$(1)),$(scripts_eco) $(wildcard flow/$(1)/eco.mk))
eco_stage = $(if $(call eco_on,$(1)), \
	$(call run_script,$(1),flow/scripts/eco_extract.tcl,5_4_eco_extract) && \
	$(call run_script,$(1),flow/scripts/eco.tcl,5_4_eco,$(eco_settings_$(1))), \
	@echo "No ECO stage for $(1)")

.PHONY: port-eco top-eco
port-eco: port-route
	$(call stage,npb_port,eco,$(call eco_inputs,npb_port),$(if $(call eco_on,npb_port),eco $(subst ',,$(eco_settings_npb_port))))

# ORFS first copies the routed database to 5_route.odb again, so that the ECO starts from the
# route stage's own result, and a level taken out of ECO_LEVELS gets it back.
do-port-eco:
	$(call orfs,npb_port) route
	$(call eco_stage,npb_port)

port-final: port-eco
	$(call stage,npb_port,final,$(call stamp,npb_port,eco) $(scripts_final))

do-port-final:
	$(call orfs,npb_port) finish
	$(call run_script,npb_port,flow/scripts/report_stage.tcl,report_6_final,CHECK_ODB=6_final.odb)
	$(call run_script,npb_port,flow/scripts/scan_chains.tcl,scan_chains,CHECK_ODB=6_final.odb)

# Views of the partition's clock-tree stage, so that the top's tree can start while the partition
# routes. The routed views (port-views) replace them; the top's final stages read those.
.PHONY: port-views-cts
port-views-cts: port-cts
	$(call stage,npb_port,views-cts,$(call stamp,npb_port,cts) $(scripts_views))

do-port-views-cts:
	$(call run_script,npb_port,flow/scripts/abstract.tcl,views_cts_slow,VIEW_CORNER=slow CHECK_ODB=4_cts.odb)
	$(call run_script,npb_port,flow/scripts/abstract.tcl,views_cts_fast,VIEW_CORNER=fast CHECK_ODB=4_cts.odb)
	$(call run_script,npb_port,flow/scripts/abstract.tcl,views_cts_typical,VIEW_CORNER=typical CHECK_ODB=4_cts.odb)

# Views of the routed partition, one corner a session
port-views: port-final
	$(call stage,npb_port,views,$(call stamp,npb_port,final) $(scripts_views))

do-port-views:
	$(call run_script,npb_port,flow/scripts/abstract.tcl,views_slow,VIEW_CORNER=slow CHECK_ODB=6_final.odb)
	$(call run_script,npb_port,flow/scripts/abstract.tcl,views_fast,VIEW_CORNER=fast CHECK_ODB=6_final.odb)
	$(call run_script,npb_port,flow/scripts/abstract.tcl,views_typical,VIEW_CORNER=typical CHECK_ODB=6_final.odb)

# The plan check reads the level's latest placement, or its floorplan before global placement, or
# CHECK_DB; its log goes to CHECK_DIR
plan_check_stages = 3_place 3_3_place_gp 2_floorplan
plan_check_db = $(if $(CHECK_DB),$(abspath $(CHECK_DB)),$(firstword $(foreach stage,$(plan_check_stages), \
	$(wildcard $(call flow_dir,$(1))/$(stage).odb))))

port-plan-check: LEVEL = npb_port
port-plan-check:
	$(call check_run,npb_port,scripts/check_plan.tcl,check_plan,CHECK_ODB=$(call plan_check_db,npb_port))

# Top, on the routed partition's views
top-synth:
	$(call stage,npb_top,synth,$(call synth_inputs,npb_top))

do-top-synth:
	$(call orfs,npb_top) $(call flow_dir,npb_top)/1_2_yosys.v
	cp -p $(call flow_dir,npb_top)/1_2_yosys.v $(call flow_dir,npb_top)/1_synth.v

# TOP_PARTITION_DEPS= lets the top start on earlier views given by PARTITION_DIR. The views count
# from the floorplan, where ORFS first reads them into 1_synth.odb.
TOP_PARTITION_DEPS ?= port-views
top-floorplan: top-synth $(TOP_PARTITION_DEPS)
	$(call stage,npb_top,floorplan,$(call stamp,npb_top,synth) $(scripts_floorplan) $(partition_inputs))

do-top-floorplan:
	$(call orfs,npb_top) floorplan
	$(call run_script,npb_top,flow/scripts/stop_checks.tcl,stop_checks_floorplan,CHECK_ODB=2_floorplan.odb)

top-gp: top-floorplan
	$(call stage,npb_top,gp,$(call stamp,npb_top,floorplan) $(scripts_gp) $(scripts_gp_top))

do-top-gp:
	$(call orfs,npb_top) 3_3_place_gp
	$(call run_script,npb_top,flow/scripts/stop_checks.tcl,stop_checks_gp,CHECK_ODB=3_3_place_gp.odb)

top-place: top-gp
	$(call stage,npb_top,place,$(call stamp,npb_top,gp) $(scripts_place))

do-top-place:
	$(call orfs,npb_top) place
	$(call run_script,npb_top,flow/scripts/stop_checks.tcl,stop_checks_place,CHECK_ODB=3_place.odb)
	$(call run_script,npb_top,flow/scripts/report_place.tcl,report_place,CHECK_ODB=3_place.odb)

top-plan-check: LEVEL = npb_top
top-plan-check:
	$(call check_run,npb_top,scripts/check_plan.tcl,check_plan,CHECK_ODB=$(call plan_check_db,npb_top))

# Top back end
top-cts: top-place
	$(call stage,npb_top,cts,$(call stamp,npb_top,place) $(scripts_cts) $(scripts_cts_top))

# The flow's stages time the functional mode alone; hold in scan shift is repaired in a session of
# its own on the built tree, after the SRAM read repeaters and the lockup latches' moves
do-top-cts:
	$(call orfs,npb_top) cts
	$(call run_script,npb_top,flow/scripts/sram_read_repeaters.tcl,4_2_sram_read,CHECK_ODB=4_cts.odb)
	$(call run_script,npb_top,flow/scripts/lockup_follow.tcl,4_2_lockup,CHECK_ODB=4_cts.odb)
	$(call run_script,npb_top,flow/scripts/shift_hold.tcl,4_2_shift_hold,CHECK_ODB=4_cts.odb)
	$(call run_script,npb_top,flow/scripts/report_stage.tcl,report_4_cts,CHECK_ODB=4_cts.odb)

top-route: top-cts
	$(call stage,npb_top,route,$(call stamp,npb_top,cts) $(scripts_route))

do-top-route:
	$(call orfs,npb_top) route

top-eco: top-route
	$(call stage,npb_top,eco,$(call eco_inputs,npb_top),$(if $(call eco_on,npb_top),eco))

do-top-eco:
	$(call orfs,npb_top) route
	$(call eco_stage,npb_top)

# The partition's layout is merged in at this stage
top-final: top-eco
	$(call stage,npb_top,final,$(call stamp,npb_top,eco) $(scripts_final) $(call level_setting,npb_top,ADDITIONAL_GDS,PARTITION_DIR=$(partition_dir)))

do-top-final:
	$(call orfs,npb_top) finish
	$(call run_script,npb_top,flow/scripts/report_stage.tcl,report_6_final,CHECK_ODB=6_final.odb)
	$(call run_script,npb_top,flow/scripts/scan_chains.tcl,scan_chains,CHECK_ODB=6_final.odb)

# Hand-off views of the routed top, one corner a session
top-views: top-final
	$(call stage,npb_top,views,$(call stamp,npb_top,final) $(scripts_views))

do-top-views:
	$(call run_script,npb_top,flow/scripts/abstract.tcl,views_slow,VIEW_CORNER=slow CHECK_ODB=6_final.odb)
	$(call run_script,npb_top,flow/scripts/abstract.tcl,views_fast,VIEW_CORNER=fast CHECK_ODB=6_final.odb)
	$(call run_script,npb_top,flow/scripts/abstract.tcl,views_typical,VIEW_CORNER=typical CHECK_ODB=6_final.odb)
