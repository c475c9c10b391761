# lacquer_pmi build

FLOW_HOME ?= /opt/orfs/flow

# Implementation
# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. Clock gates and scan flops stay usable, and DFFHQx4 is barred
# because it has no scan twin. The flow's makefile runs one step at a time
# (-j1), since its rules for a stage's side files fail under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=8 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*"

.PHONY: synth floorplan place cts route final check-floorplan timing-place clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The chain from the clock tree to the sign-off layout runs as stages
# (scripts/stage.py): a stage runs only when the content of what it reads,
# its commands, the tools' versions or a stage before it have changed, and
# leaves a stamp in build/stages once it has passed. A chain stopped part
# way therefore goes on from the stage it stopped in, on this machine or on
# one that has the same build folder. Each stage lists the project files it
# reads; the flow's own makefile is given only do- targets after the clock
# tree, which take its results as they are.
STAGE = python3 scripts/stage.py
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_INPUTS = design.json $(DESIGN_FILES) constraints/flow.sdc flow/config.mk flow/parasitics.tcl \
	flow/outline.tcl flow/scan.tcl flow/floorplan.tcl flow/post_floorplan.tcl flow/scan_replace.tcl \
	flow/pdn.tcl flow/scan_stitch.tcl flow/supplies.tcl flow/clock_tree.tcl flow/clock_join.tcl \
	flow/post_cts.tcl flow/force_tree.tcl flow/reset_tap.tcl flow/tree_repair.tcl flow/port_tap.tcl \
	flow/si_hold.tcl flow/parasitics_update.tcl
ROUTE_INPUTS = flow/config.mk flow/fastroute.tcl flow/pre_global_route.tcl
# What sign-off's extraction reads besides the database
EXTRACT_INPUTS = signoff/lacquer_pmi.toml signoff/lacquer_pmi.limits.toml design.json \
	constraints/func.sdc constraints/shift.sdc
# What every timing round reads (flow/signoff_load.tcl)
ROUND_INPUTS = flow/config.mk flow/parasitics.tcl flow/signoff_load.tcl flow/parasitics_update.tcl \
	constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
ECO_INPUTS = $(ROUND_INPUTS) flow/eco.tcl flow/eco_route.tcl
REROUTE_INPUTS = flow/eco_reroute.tcl flow/eco_route.tcl
VT_INPUTS = $(ROUND_INPUTS) flow/vt_swap.tcl flow/port_tap.tcl

# Synthesis, floorplan, placement and the clock tree at eight threads
cts:
	$(STAGE) cts --inputs $(BASE_INPUTS) --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc -- \
		$(ORFS) cts

# Routing runs with jemalloc where the machine has it, and detailed routing
# needs more than 40 GB (runs/routing.rst).
JEMALLOC = $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
ROUTE_ENV = $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC))

route: cts
	$(STAGE) route --after cts --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc -- \
		$(ROUTE_ENV) $(ORFS) NUM_CORES=12 do-route

# The routed layout to fill and GDS, without the ECO stage (flow variant base)
final: route
	$(ORFS) do-finish do-gds

# Floorplan and scan targets on the placed design
check-floorplan:
	openroad -no_init -exit scripts/check_floorplan.tcl

# Placed timing in each mode
timing-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TIMING_STAGE=3_place TIMING_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TIMING_STAGE=3_place TIMING_MODE=shift

# Clock tree, port registers and utilization after the clock tree
# CHECK_CLOCK_STAGE=6_final takes the final database, and CHECK_CLOCK_SPEF
# extracted parasitics in place of the placement estimate.
.PHONY: check-clock-tree
CHECK_CLOCK_STAGE ?= 4_cts
CLOCK_CHECK_DIR ?= build/clock_check

check-clock-tree:
	CHECK_CLOCK_STAGE=$(CHECK_CLOCK_STAGE) $(ORFS) NUM_CORES=4 ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LOG_DIR=$(CURDIR)/$(CLOCK_CHECK_DIR) REPORTS_DIR=$(CURDIR)/$(CLOCK_CHECK_DIR) \
		OBJECTS_DIR=$(CURDIR)/$(CLOCK_CHECK_DIR)/objects RUN_LOG_NAME_STEM=check_clock_tree_$(CHECK_CLOCK_STAGE) \
		run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl

# Clock tree trials
# A trial builds the tree again from the flow's placement in a flow variant
# of its own, with builder options added (LACQUER_CTS_ARGS_EXTRA), and
# clock-pin-slew measures its register clock-pin slew at TT on placement
# estimates (a measurement, not a check).
.PHONY: cts-trial clock-pin-slew
CTS_TRIAL ?= ctstrial
CTS_TRIAL_ARGS ?= -distance_between_buffers 25
CTS_TRIAL_CLOCK_RC ?=
CTS_TRIAL_CORES ?= 3
cts-trial:
	@case "$(CTS_TRIAL)" in base|eco|"") echo "cts-trial: CTS_TRIAL must name a trial variant, not '$(CTS_TRIAL)'"; exit 1;; esac
	rm -rf build/flow/results/asap7/lacquer_pmi/$(CTS_TRIAL)
	mkdir -p build/flow/results/asap7/lacquer_pmi/$(CTS_TRIAL)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc build/flow/results/asap7/lacquer_pmi/$(CTS_TRIAL)/
	$(ORFS) NUM_CORES=$(CTS_TRIAL_CORES) FLOW_VARIANT=$(CTS_TRIAL) LACQUER_CTS_ARGS_EXTRA="$(CTS_TRIAL_ARGS)" \
		LACQUER_CLOCK_WIRE_RC="$(CTS_TRIAL_CLOCK_RC)" do-4_1_cts

# A trial tree routed and extracted, for its skew on the routed layout
.PHONY: cts-trial-route cts-trial-extract
cts-trial-route:
	$(ROUTE_ENV) $(ORFS) NUM_CORES=12 FLOW_VARIANT=$(CTS_TRIAL) LACQUER_CLOCK_WIRE_RC="$(CTS_TRIAL_CLOCK_RC)" do-4_cts do-route

cts-trial-extract:
	signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(CTS_TRIAL) -D stage=5_route --out build/signoff_$(CTS_TRIAL)

clock-pin-slew:
	$(ORFS) NUM_CORES=1 FLOW_VARIANT=$(CTS_TRIAL) CORNERS="slow fast typ" RUN_LOG_NAME_STEM=clock_pin_slew \
		run RUN_SCRIPT=$(CURDIR)/scripts/clock_pin_slew.tcl

# Later stages alone, on the databases already built
# The flow's own targets remake every earlier stage whose inputs are newer,
# which a change to the flow's SDC makes true back to synthesis.
.PHONY: resume-cts resume-route resume-final
resume-cts:
	$(ORFS) do-4_1_cts do-4_cts

# Detailed routing is most of the run and scales with threads, so it takes
# twelve of the machine's fifteen cores.
resume-route:
	$(ROUTE_ENV) $(ORFS) NUM_CORES=12 do-route

# Timing ECO on the routed database, before fill and GDS
# It times on sign-off's own extraction of 5_route.odb, from a run of the
# parasitics check alone, and loads TT as a third corner for clock slew.
ECO_SPEF_OUT = build/signoff_eco
.PHONY: eco-parasitics
eco-parasitics: route
	$(STAGE) eco-parasitics --after route --inputs $(EXTRACT_INPUTS) --outputs $(ECO_SPEF_OUT) -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=base -D stage=5_route --out $(ECO_SPEF_OUT) -j 4

# The ECO works in a flow variant of its own (eco), on a copy of the routed
# database and its SDC, so that the layout without it stays in base beside
# it; eco-final takes the ECO's result to fill and GDS in that variant.
ECO_VARIANT = eco
ECO_RESULTS = build/flow/results/asap7/lacquer_pmi/$(ECO_VARIANT)
ECO_CORES ?= 14
# The first ECO on the fourth pass's routed database (runs/signoff.rst) took
# setup from -113 ps over 155 endpoints to -321 ps over 969 once the clock
# nets were split (copies of clock gates, whose enable checks then failed)
# and the port taps had moved 129 registers' gate against a mean that is not
# sign-off's; those steps are left out, and clock nets are only sized up.
ECO_STEPS ?= clock_slew design setup hold si_hold
# The detailed route after the edits: all (every signal net from the global
# route, as the flow's route) or changed (the changed nets on top of the kept
# wires). The fourth pass's run with changed ended with 252 violations that
# the router no longer touched (runs/signoff.rst).
ECO_ROUTE ?= all
# Margins of the ECO's setup and hold repair, in ps, on the sign-off
# extraction before the reroute. The fifth run repaired to +0.5 ps setup and
# +10 ps hold, and its reroute moved them to -23.1 ps (SS) and -10.4 ps (FF)
# (runs/signoff.rst). The setup margin covers that drift (299 cells resized
# at 20 ps). A hold margin of 20 ps found 18,575 endpoints under it, against
# 1,571 under 10 ps, and its buffers would have run into the repair's cap of
# 3% of the cells, so hold keeps the flow's 10 ps.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 10
.PHONY: eco eco-final
eco: eco-parasitics
	$(STAGE) eco --after eco-parasitics --inputs $(ECO_INPUTS) flow/clock_slew.tcl flow/si_hold.tcl \
		--outputs $(ECO_RESULTS)/5_route.odb -- \
		rm -rf $(ECO_RESULTS) +++ mkdir -p $(ECO_RESULTS) +++ \
		cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_RESULTS)/ +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" \
		LACQUER_ECO_STEPS="$(ECO_STEPS)" LACQUER_CLOCK_SPLIT=0 LACQUER_ECO_ROUTE=$(ECO_ROUTE) \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(ECO_SPEF_OUT)/lacquer_pmi/parasitics $(ECO_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

eco-final:
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# Second ECO round (flow variant eco2) on the first round's routed database,
# timed on sign-off's extraction of it. Clock nets whose registers are over
# the TT slew target and that a buffer drives are split, with the buffer
# moved to the loads it keeps, and early port registers get delay at their
# clock pin, down to 40 ps before the mean at SS. With only the 497 changed
# nets routed again (ECO2_ROUTE = changed, margins of 10 ps), the router
# stopped twice on pins without access points and then held 722 violations
# from its fourth round to its thirtieth (runs/signoff.rst), so every net is
# routed again, and the margins cover the first round's drift through that.
ECO2_SPEF_OUT = build/signoff_eco2
ECO2_VARIANT = eco2
ECO2_RESULTS = build/flow/results/asap7/lacquer_pmi/$(ECO2_VARIANT)
ECO2_STEPS ?= clock_slew port_tap port_early design setup hold si_hold
ECO2_ROUTE ?= all
ECO2_SETUP_MARGIN ?= 20
ECO2_HOLD_MARGIN ?= 15
.PHONY: eco2-parasitics eco2 eco2-final
eco2-parasitics: eco
	$(STAGE) eco2-parasitics --after eco --inputs $(EXTRACT_INPUTS) --outputs $(ECO2_SPEF_OUT) -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(ECO_VARIANT) -D stage=5_route --out $(ECO2_SPEF_OUT) -j 4

eco2: eco2-parasitics
	rm -rf $(ECO2_RESULTS) && mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/
	$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" \
		LACQUER_ECO_STEPS="$(ECO2_STEPS)" LACQUER_CLOCK_SPLIT=buffers LACQUER_ECO_ROUTE=$(ECO2_ROUTE) \
		LACQUER_PORT_TAP_MOVES=0 LACQUER_PORT_SKEW_PS=40 \
		SETUP_SLACK_MARGIN=$(ECO2_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO2_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(ECO2_SPEF_OUT)/lacquer_pmi/parasitics $(ECO2_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

eco2-final:
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-finish do-gds

# Third round (flow variant eco_vt): threshold swaps only, on the first
# round's routed database and sign-off's extraction of it (the second
# round's parasitics target). RVT, LVT and SLVT cells have the same outline
# and pins, so no wire changes and the timing of the edits is sign-off's,
# with no reroute to move it (flow/vt_swap.tcl). RVT joins the flavours
# here only, as the slow end of the hold step, so the round and its GDS
# read its LEF, Liberty and layout.
VT_VARIANT = eco_vt
VT_RESULTS = build/flow/results/asap7/lacquer_pmi/$(VT_VARIANT)
VT_CORES ?= 8
VT_STEPS ?= setup hold slew clock
# On the fifth pass the first swap round found its hold misses on the
# estimate port's inputs (up to -28.5 ps at SS on sign-off's timing, 47 of
# 60 endpoints), which need delay that swaps cannot give, and its trials on
# their capture clock buffers took four endpoints in 30 minutes. This round
# therefore leaves hold to the buffers of the eco_fix round's hold step and
# to the swaps after it (eco-fix-vt, VT_STEPS).
VT_FIRST_STEPS ?= setup slew clock
VT_FLAVOURS = LVT SLVT RVT
# With a hold margin of 2 ps the hold step spent minutes on each endpoint
# under it, most of them already met, and the run was stopped; it takes
# the failing endpoints only.
VT_SETUP_MARGIN ?= 2
VT_HOLD_MARGIN ?= 0
.PHONY: eco-vt eco-vt-final
eco-vt: eco2-parasitics
	$(STAGE) eco-vt --after eco2-parasitics --inputs $(VT_INPUTS) --outputs $(VT_RESULTS)/5_route.odb -- \
		rm -rf $(VT_RESULTS) +++ mkdir -p $(VT_RESULTS) +++ \
		cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(VT_RESULTS)/ +++ \
		$(ORFS) FLOW_VARIANT=$(VT_VARIANT) NUM_CORES=$(VT_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_VT_STEPS="$(VT_FIRST_STEPS)" LACQUER_VT_SETUP_PS=$(VT_SETUP_MARGIN) LACQUER_VT_HOLD_PS=$(VT_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(ECO2_SPEF_OUT)/lacquer_pmi/parasitics $(ECO2_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_5_vt run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl

eco-vt-final:
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) ASAP7_USE_VT="$(VT_FLAVOURS)" do-finish do-gds

# Fourth round (flow variant eco_fix) on the threshold-swap round's routed
# database, timed on sign-off's extraction of it: register clock pins over
# 54 ps at TT get a leaf buffer of their own, early port registers get
# delay at their clock pin down to 40 ps before the mean at SS, and nets
# with a pin over the slew limit get a repeater halfway. The split moves
# registers whose hold slack at FF is 11 ps and whose launch has 13 ps of
# setup slack at SS, so setup and hold repair follow, with small margins
# to keep the change small. Its few changed nets are routed on top of the
# kept wires (flow/eco.tcl), with fewer rounds than the first ECO, whose
# route of 497 nets stalled at 722 violations from its fourth round on.
FIX_SPEF_OUT = build/signoff_vt
FIX_VARIANT = eco_fix
FIX_RESULTS = build/flow/results/asap7/lacquer_pmi/$(FIX_VARIANT)
FIX_STEPS ?= clock_leaf_split port_tap port_early slew_repeat setup hold
FIX_SETUP_MARGIN ?= 2
FIX_HOLD_MARGIN ?= 1
FIX_ROUTE_ITERATIONS ?= 12
.PHONY: eco-fix-parasitics eco-fix eco-fix-final
eco-fix-parasitics: eco-vt
	$(STAGE) eco-fix-parasitics --after eco-vt --inputs $(EXTRACT_INPUTS) --outputs $(FIX_SPEF_OUT) -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(VT_VARIANT) -D stage=5_route --out $(FIX_SPEF_OUT) -j 4

# The changed-nets route's violations are routed again with the kept nets
# they touch (flow/eco_reroute.tcl), the stage's second command.
eco-fix: eco-fix-parasitics
	$(STAGE) eco-fix --after eco-fix-parasitics --inputs $(ECO_INPUTS) $(REROUTE_INPUTS) flow/clock_leaf_split.tcl \
		flow/port_tap.tcl flow/port_early.tcl flow/slew_repeat.tcl flow/clock_common.tcl \
		--outputs $(FIX_RESULTS)/5_route.odb -- \
		rm -rf $(FIX_RESULTS) +++ mkdir -p $(FIX_RESULTS) +++ \
		cp $(VT_RESULTS)/5_route.odb $(VT_RESULTS)/5_route.sdc $(FIX_RESULTS)/ +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(FIX_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_STEPS="$(FIX_STEPS)" LACQUER_CLOCK_SPLIT=0 LACQUER_ECO_ROUTE=changed \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) LACQUER_PORT_TAP_MOVES=0 LACQUER_PORT_SKEW_PS=40 \
		SETUP_SLACK_MARGIN=$(FIX_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(FIX_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(FIX_SPEF_OUT)/lacquer_pmi/parasitics $(FIX_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_6_fix run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(FIX_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		RUN_LOG_NAME_STEM=5_7_reroute run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl

# The split's parent nets, now branches, on the clock rule
.PHONY: eco-fix-ndr
eco-fix-ndr: eco-fix
	$(STAGE) eco-fix-ndr --after eco-fix --inputs $(ROUND_INPUTS) flow/clock_ndr.tcl flow/eco_route.tcl --db $(FIX_RESULTS)/5_route.odb -- \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(FIX_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		RUN_LOG_NAME_STEM=5_7_ndr run RUN_SCRIPT=$(CURDIR)/flow/clock_ndr.tcl

# M8 and M9 straps at the deck's widest (2.0 um at a 6.0 um pitch for the
# pair) in place of the floorplan's 1.6 um, on the routed database: both
# layers carry power alone, and the stage stops unless every supply shape
# up to M7 comes back as it was (flow/grid_upper.tcl, runs/power.rst). The
# offset puts the first and last VSS M8 straps where the floorplan's were,
# so the VSS M7 straps keep their ends; the VDD M7 straps then reach the
# new top VDD strap, 0.4 um further, outside the core rows.
UPPER_WIDTH ?= 2.0
UPPER_PITCH ?= 6.0
UPPER_OFFSET ?= 0.7
.PHONY: eco-fix-grid
eco-fix-grid: eco-fix-ndr
	$(STAGE) eco-fix-grid --after eco-fix-ndr --inputs flow/config.mk flow/pdn.tcl flow/grid_upper.tcl flow/grid_check.py \
		--db $(FIX_RESULTS)/5_route.odb -- \
		$(ORFS) FLOW_VARIANT=$(FIX_VARIANT) NUM_CORES=$(VT_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_UPPER_WIDTH=$(UPPER_WIDTH) LACQUER_UPPER_PITCH=$(UPPER_PITCH) LACQUER_UPPER_OFFSET=$(UPPER_OFFSET) \
		RUN_LOG_NAME_STEM=5_8_grid run RUN_SCRIPT=$(CURDIR)/flow/grid_upper.tcl +++ \
		GRID_DB=$(FIX_RESULTS)/5_route.odb GRID_ENDS=build/flow/reports/asap7/lacquer_pmi/$(FIX_VARIANT)/5_grid_m7_ends.txt \
		openroad -no_init -no_splash -exit -python flow/grid_check.py

# Port registers to the plan's 30 ps of the clock mean at SS and FF, on
# sign-off's extraction of the grid stage's database: the accumulator's
# five estimate-port registers stood 40 ps early at SS and 45 ps at FF,
# just inside the round's 40 ps at SS, and the reset synchronizer's last
# stage 31 ps early at FF (runs/clock-tree.rst). Buffers go in at their
# clock pins until each is within 28 ps at both corners, a net that is then
# a branch gets CLK_2S, and hold is repaired at the round's margin, since
# the later capture edges took hold at FF from -11.8 to -20.4 ps in a first
# start. The changed nets are routed on top of the kept wires, then any
# violations again with the nets they touch. Setup is left to the threshold
# swaps that follow.
FIX_PORT_SPEF_OUT = build/signoff_fix
PORT_SKEW_PS ?= 28
.PHONY: eco-fix-port-parasitics eco-fix-port
eco-fix-port-parasitics: eco-fix-grid
	$(STAGE) eco-fix-port-parasitics --after eco-fix-grid --inputs $(EXTRACT_INPUTS) --outputs $(FIX_PORT_SPEF_OUT) --db $(FIX_RESULTS)/5_route.odb -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(FIX_VARIANT) -D stage=5_route --out $(FIX_PORT_SPEF_OUT) -j 4

eco-fix-port: eco-fix-port-parasitics
	$(STAGE) eco-fix-port --after eco-fix-port-parasitics --inputs $(ECO_INPUTS) $(REROUTE_INPUTS) flow/port_tap.tcl flow/port_early.tcl flow/clock_common.tcl --db $(FIX_RESULTS)/5_route.odb -- \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(FIX_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_STEPS="port_tap port_early hold" LACQUER_ECO_ROUTE=changed \
		SETUP_SLACK_MARGIN=$(FIX_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(FIX_HOLD_MARGIN) \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) LACQUER_PORT_TAP_MOVES=0 LACQUER_PORT_SKEW_PS=$(PORT_SKEW_PS) \
		LACQUER_PORT_EARLY_CORNERS="slow fast" LACQUER_PORT_EARLY_NDR=1 \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(FIX_PORT_SPEF_OUT)/lacquer_pmi/parasitics $(FIX_PORT_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_8_port run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(FIX_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		RUN_LOG_NAME_STEM=5_8_port_reroute run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl

# Threshold swaps on the rerouted database, timed on sign-off's extraction
# of it, for the misses that the new wires and clock edges leave
FIX_VT_SPEF_OUT = build/signoff_port
.PHONY: eco-fix-vt-parasitics eco-fix-vt
eco-fix-vt-parasitics: eco-fix-port
	$(STAGE) eco-fix-vt-parasitics --after eco-fix-port --inputs $(EXTRACT_INPUTS) --outputs $(FIX_VT_SPEF_OUT) --db $(FIX_RESULTS)/5_route.odb -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(FIX_VARIANT) -D stage=5_route --out $(FIX_VT_SPEF_OUT) -j 4

eco-fix-vt: eco-fix-vt-parasitics
	$(STAGE) eco-fix-vt --after eco-fix-vt-parasitics --inputs $(VT_INPUTS) --db $(FIX_RESULTS)/5_route.odb -- \
		$(ORFS) FLOW_VARIANT=$(FIX_VARIANT) NUM_CORES=$(VT_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_VT_STEPS="$(VT_STEPS)" LACQUER_VT_SETUP_PS=$(VT_SETUP_MARGIN) LACQUER_VT_HOLD_PS=$(VT_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(FIX_VT_SPEF_OUT)/lacquer_pmi/parasitics $(FIX_VT_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_8_vt run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl

eco-fix-final:
	$(ORFS) FLOW_VARIANT=$(FIX_VARIANT) ASAP7_USE_VT="$(VT_FLAVOURS)" do-finish do-gds

# Fifth round (flow variant eco_late) on the fourth round's swapped
# database, timed on sign-off's extraction of it: port registers later than
# 40 ps after the clk mean at SS, TT or FF, over the registers that the
# functional mode puts on clk port paths (scan ports included), move to a
# clock net above them within 20 um, with buffers at their clock pin where
# that brings every corner nearer the mean (flow/port_late.tcl). On the
# fifth pass the first flop of scan chain 14 stood 66.3 ps late at FF on
# the fourth round's layout, which only held SS and the estimate and report
# ports. A register that moves earlier loses setup on the paths into it
# (the scan input of chain 14 carried hold buffers for its late clock), so
# setup and then hold are repaired at the fourth round's margins, the changed nets are
# routed on top of the kept wires and any violations again, the chains'
# inner nets get the clock rule (eco-late-ndr), and threshold swaps on
# sign-off's extraction of the result take the setup and hold misses that
# are left.
LATE_SPEF_OUT = build/signoff_late
LATE_VARIANT = eco_late
LATE_RESULTS = build/flow/results/asap7/lacquer_pmi/$(LATE_VARIANT)
LATE_VT_SPEF_OUT = build/signoff_late_vt
PORT_LATE_PS ?= 40
.PHONY: eco-late-parasitics eco-late eco-late-vt-parasitics eco-late-vt eco-late-final
eco-late-parasitics: eco-fix-vt
	$(STAGE) eco-late-parasitics --after eco-fix-vt --inputs $(EXTRACT_INPUTS) --outputs $(LATE_SPEF_OUT) -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(FIX_VARIANT) -D stage=5_route --out $(LATE_SPEF_OUT) -j 4

eco-late: eco-late-parasitics
	$(STAGE) eco-late --after eco-late-parasitics --inputs $(ECO_INPUTS) $(REROUTE_INPUTS) flow/port_tap.tcl flow/port_late.tcl flow/clock_common.tcl \
		--outputs $(LATE_RESULTS)/5_route.odb -- \
		rm -rf $(LATE_RESULTS) +++ mkdir -p $(LATE_RESULTS) +++ \
		cp $(FIX_RESULTS)/5_route.odb $(FIX_RESULTS)/5_route.sdc $(LATE_RESULTS)/ +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(LATE_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_STEPS="port_tap port_late setup hold" LACQUER_ECO_ROUTE=changed \
		SETUP_SLACK_MARGIN=$(FIX_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(FIX_HOLD_MARGIN) \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) LACQUER_PORT_TAP_MOVES=0 LACQUER_PORT_LATE_PS=$(PORT_LATE_PS) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(LATE_SPEF_OUT)/lacquer_pmi/parasitics $(LATE_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_9_late run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(LATE_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		RUN_LOG_NAME_STEM=5_9_late_reroute run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl

# The buffer chains' inner nets, branches of the tree, on the clock rule
.PHONY: eco-late-ndr
eco-late-ndr: eco-late
	$(STAGE) eco-late-ndr --after eco-late --inputs $(ROUND_INPUTS) flow/clock_ndr.tcl flow/eco_route.tcl --db $(LATE_RESULTS)/5_route.odb -- \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(LATE_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		RUN_LOG_NAME_STEM=5_9_ndr run RUN_SCRIPT=$(CURDIR)/flow/clock_ndr.tcl

eco-late-vt-parasitics: eco-late-ndr
	$(STAGE) eco-late-vt-parasitics --after eco-late-ndr --inputs $(EXTRACT_INPUTS) --outputs $(LATE_VT_SPEF_OUT) --db $(LATE_RESULTS)/5_route.odb -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(LATE_VARIANT) -D stage=5_route --out $(LATE_VT_SPEF_OUT) -j 4

eco-late-vt: eco-late-vt-parasitics
	$(STAGE) eco-late-vt --after eco-late-vt-parasitics --inputs $(VT_INPUTS) --db $(LATE_RESULTS)/5_route.odb -- \
		$(ORFS) FLOW_VARIANT=$(LATE_VARIANT) NUM_CORES=$(VT_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_VT_STEPS="$(VT_STEPS)" LACQUER_VT_SETUP_PS=$(VT_SETUP_MARGIN) LACQUER_VT_HOLD_PS=$(VT_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(LATE_VT_SPEF_OUT)/lacquer_pmi/parasitics $(LATE_VT_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_9_vt run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl

eco-late-final:
	$(ORFS) FLOW_VARIANT=$(LATE_VARIANT) ASAP7_USE_VT="$(VT_FLAVOURS)" do-finish do-gds

# Sixth round (flow variant eco_clk) on the fifth round's swapped database,
# timed on sign-off's extraction of it. It takes out the tree builder's
# delay buffers above the Gram banks' clock pins as far as brings those
# pins nearest the clk mean, and moves the buffers on those clock paths that
# stand at a channel's one-side-fed end beyond the first M5 straps, except
# those on a net with more than 5 ps of wire delay at SS, which the ECO's
# route would make again (flow/ram_clock.tcl); puts registers clocked straight from a gate's
# output behind a buffer where they stay within 25 ps of the mean
# (flow/gate_buffer.tcl); moves port registers later than 28 ps at SS, TT
# or FF to a net above them with no buffer added, since the timer sees no
# wire on a new buffer's nets (flow/port_late.tcl); takes out buffers left
# without a load (flow/unloaded.tcl); and delays the early register of each
# pair over 78 ps of register-path skew at SS (flow/pair_skew.tcl). Setup
# and hold are then repaired at the fourth round's margins, the changed
# nets routed on top of the kept wires, and threshold swaps on sign-off's
# extraction of the result take what is left. The steps put CLK_2S on the
# nets they turn into branches (runs/signoff.rst, section Fifth pass: the
# sixth ECO round).
CLK_SPEF_OUT = build/signoff_clk
CLK_VARIANT = eco_clk
CLK_RESULTS = build/flow/results/asap7/lacquer_pmi/$(CLK_VARIANT)
CLK_VT_SPEF_OUT = build/signoff_clk_vt
CLK_PORT_LATE_PS ?= 28
.PHONY: eco-clk-parasitics eco-clk eco-clk-vt-parasitics eco-clk-vt eco-clk-final
eco-clk-parasitics: eco-late-vt
	$(STAGE) eco-clk-parasitics --after eco-late-vt --inputs $(EXTRACT_INPUTS) --outputs $(CLK_SPEF_OUT) -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(LATE_VARIANT) -D stage=5_route --out $(CLK_SPEF_OUT) -j 4

eco-clk: eco-clk-parasitics
	$(STAGE) eco-clk --after eco-clk-parasitics --inputs $(ECO_INPUTS) $(REROUTE_INPUTS) flow/ram_clock.tcl flow/gate_buffer.tcl \
		flow/port_tap.tcl flow/port_late.tcl flow/unloaded.tcl flow/pair_skew.tcl flow/clock_common.tcl \
		--outputs $(CLK_RESULTS)/5_route.odb -- \
		rm -rf $(CLK_RESULTS) +++ mkdir -p $(CLK_RESULTS) +++ \
		cp $(LATE_RESULTS)/5_route.odb $(LATE_RESULTS)/5_route.sdc $(CLK_RESULTS)/ +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(CLK_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_STEPS="ram_clock gate_buffer port_tap port_late unloaded pair_skew setup hold" LACQUER_ECO_ROUTE=changed \
		SETUP_SLACK_MARGIN=$(FIX_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(FIX_HOLD_MARGIN) \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) LACQUER_PORT_TAP_MOVES=0 LACQUER_PORT_LATE_PS=$(CLK_PORT_LATE_PS) LACQUER_PORT_LATE_BUFFERS=0 \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(CLK_SPEF_OUT)/lacquer_pmi/parasitics $(CLK_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_10_clk run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(CLK_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		RUN_LOG_NAME_STEM=5_10_clk_reroute run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl

eco-clk-vt-parasitics: eco-clk
	$(STAGE) eco-clk-vt-parasitics --after eco-clk --inputs $(EXTRACT_INPUTS) --outputs $(CLK_VT_SPEF_OUT) --db $(CLK_RESULTS)/5_route.odb -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(CLK_VARIANT) -D stage=5_route --out $(CLK_VT_SPEF_OUT) -j 4

eco-clk-vt: eco-clk-vt-parasitics
	$(STAGE) eco-clk-vt --after eco-clk-vt-parasitics --inputs $(VT_INPUTS) --db $(CLK_RESULTS)/5_route.odb -- \
		$(ORFS) FLOW_VARIANT=$(CLK_VARIANT) NUM_CORES=$(VT_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_VT_STEPS="$(VT_STEPS)" LACQUER_VT_SETUP_PS=$(VT_SETUP_MARGIN) LACQUER_VT_HOLD_PS=$(VT_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(CLK_VT_SPEF_OUT)/lacquer_pmi/parasitics $(CLK_VT_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_10_vt run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl

# The RAM clock pins on the route's wires, and the hold left by the swaps.
# On sign-off's extraction of the round's routed database (the swaps change
# no wire), the RAM clock step runs again without moves and trims each
# chain above the Gram banks by up to three added buffers or by taking more
# out, where its banks stand more than 25 ps off the mean
# (flow/ram_clock.tcl). On the fifth pass the round had moved the Gram
# banks' root clock buffer, which also clocks the accumulator's read-data
# registers, and once routed their paths into the beam scorer's scan inputs
# missed hold at FF by up to 26.4 ps, which the swaps took only to -2.4 ps
# (runs/signoff.rst, section Fifth pass: the sixth ECO round). Hold is
# repaired here with buffers at the fourth round's margin, the changed nets
# are routed, and the swaps run once more on the result.
CLK_HOLD_SPEF_OUT = build/signoff_clk_hold
RAM_CLOCK_ADD ?= 3
RAM_CLOCK_KEEP_PS ?= 25
.PHONY: eco-clk-hold eco-clk-hold-parasitics eco-clk-hold-vt
eco-clk-hold: eco-clk-vt
	$(STAGE) eco-clk-hold --after eco-clk-vt --inputs $(ECO_INPUTS) $(REROUTE_INPUTS) flow/ram_clock.tcl flow/clock_common.tcl \
		--db $(CLK_RESULTS)/5_route.odb -- \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(CLK_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_STEPS="ram_clock hold" LACQUER_RAM_CLOCK_ADD=$(RAM_CLOCK_ADD) LACQUER_RAM_CLOCK_MOVES=0 \
		LACQUER_RAM_CLOCK_KEEP_PS=$(RAM_CLOCK_KEEP_PS) \
		LACQUER_ECO_ROUTE=changed \
		SETUP_SLACK_MARGIN=$(FIX_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(FIX_HOLD_MARGIN) \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(CLK_VT_SPEF_OUT)/lacquer_pmi/parasitics $(CLK_VT_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_10_hold run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl +++ \
		$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=$(CLK_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_ECO_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
		RUN_LOG_NAME_STEM=5_10_hold_reroute run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl

# The RAM clock paths stage by stage on a routed variant and sign-off's
# extraction of it (a measurement, not a check; build/ram_clock_trace)
.PHONY: ram-clock-trace
TRACE_VARIANT ?= $(CLK_VARIANT)
TRACE_SPEF_DIR ?= $(CLK_VT_SPEF_OUT)
TRACE_OUT ?= build/ram_clock_trace/$(TRACE_VARIANT)
ram-clock-trace:
	$(ORFS) FLOW_VARIANT=$(TRACE_VARIANT) NUM_CORES=4 CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(TRACE_SPEF_DIR)/lacquer_pmi/parasitics $(TRACE_SPEF_DIR)/parasitics)) \
		LOG_DIR=$(CURDIR)/$(TRACE_OUT) REPORTS_DIR=$(CURDIR)/$(TRACE_OUT) OBJECTS_DIR=$(CURDIR)/$(TRACE_OUT)/objects \
		RUN_LOG_NAME_STEM=ram_clock_trace run RUN_SCRIPT=$(CURDIR)/scripts/ram_clock_trace.tcl

eco-clk-hold-parasitics: eco-clk-hold
	$(STAGE) eco-clk-hold-parasitics --after eco-clk-hold --inputs $(EXTRACT_INPUTS) --outputs $(CLK_HOLD_SPEF_OUT) --db $(CLK_RESULTS)/5_route.odb -- \
		signoff run signoff/lacquer_pmi.toml --only parasitics -D variant=$(CLK_VARIANT) -D stage=5_route --out $(CLK_HOLD_SPEF_OUT) -j 4

eco-clk-hold-vt: eco-clk-hold-parasitics
	$(STAGE) eco-clk-hold-vt --after eco-clk-hold-parasitics --inputs $(VT_INPUTS) --db $(CLK_RESULTS)/5_route.odb -- \
		$(ORFS) FLOW_VARIANT=$(CLK_VARIANT) NUM_CORES=$(VT_CORES) CORNERS="slow fast typ" ASAP7_USE_VT="$(VT_FLAVOURS)" \
		LACQUER_VT_STEPS="$(VT_STEPS)" LACQUER_VT_SETUP_PS=$(VT_SETUP_MARGIN) LACQUER_VT_HOLD_PS=$(VT_HOLD_MARGIN) \
		ECO_SPEF_DIR=$(CURDIR)/$(firstword $(wildcard $(CLK_HOLD_SPEF_OUT)/lacquer_pmi/parasitics $(CLK_HOLD_SPEF_OUT)/parasitics)) \
		RUN_LOG_NAME_STEM=5_10_hold_vt run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl

eco-clk-final: eco-clk-hold-vt
	$(STAGE) eco-clk-final --after eco-clk-hold-vt --inputs flow/config.mk \
		--outputs $(CLK_RESULTS)/6_final.odb $(CLK_RESULTS)/6_final.gds -- \
		$(ORFS) FLOW_VARIANT=$(CLK_VARIANT) ASAP7_USE_VT="$(VT_FLAVOURS)" do-finish do-gds

resume-final:
	$(ORFS) do-finish do-gds

clean-flow:
	rm -rf build/flow/logs build/flow/objects build/flow/reports build/flow/results

# Reference model and cases
.PHONY: model-test stage-test own-test cases cases-check bench mutants global-place early check-global-place ci signoff signoff-base picture

model-test:
	python3 -m pytest -q model

# The chain's stage runner (scripts/stage.py) on small shell stages
stage-test:
	python3 -m pytest -q tests/test_stage.py

# The own checks' runner (scripts/own_checks.py) on stand-in commands
own-test:
	python3 -m pytest -q tests/test_own_checks.py

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# Sign-off groups that need only the sources
bench:
	signoff run signoff/lacquer_pmi.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/lacquer_pmi.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Global placement alone, with the scan chains stitched
RESULTS = build/flow/results/asap7/lacquer_pmi/base

global-place:
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

# Constraints and taps on the globally placed database
early: global-place
	signoff run signoff/lacquer_pmi.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-global-place: global-place
	CHECK_PLACED_DB=$(RESULTS)/3_3_place_gp.odb openroad -no_init -exit scripts/check_floorplan.tcl

# The checks of every landing
# The mutants run beside synthesis and global placement, which take most of
# the time and use eight cores.
CI_CHECKS = model-test stage-test own-test cases-check mutants early check-global-place
ci:
	$(MAKE) -j3 $(CI_CHECKS)

# Every check, on the sign-off layout: the sixth ECO round's (flow variant
# eco_clk) after its hold stage and threshold swaps, with fill and GDS. From
# an empty build folder this runs the whole chain above, from synthesis on;
# afterwards only the stages whose inputs changed. The project's own checks
# follow on the same layout whatever the signoff command's verdict, and the
# target fails when that command fails or an own check fails with no row of
# signoff/pending for its miss (scripts/own_checks.py).
signoff: eco-clk-final
	status=0; signoff run signoff/lacquer_pmi.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own checks on the sign-off layout: the flow's final
# database, netlist and extraction of it, and for power and IR the signoff
# command's export of the same layout (SIGNOFF_OUT, from make signoff). Each
# runs alone as own-NAME; make own-checks runs them all and holds their
# misses against signoff/pending.
OWN_CHECKS = floorplan scan_shift reset_xsim gating_share vt_share clock_tree power_ratios ir_two_rows
OWN_WORK = build/own_checks
OWN_DB = $(CLK_RESULTS)/6_final.odb
OWN_NETLIST = $(CLK_RESULTS)/6_final.v
OWN_SPEF = $(CLK_RESULTS)/6_final.spef
.PHONY: own-checks own-floorplan own-scan-shift own-reset-xsim own-gating-share own-vt-share own-clock-tree \
	own-power-ratios own-ir-two-rows
own-checks:
	python3 scripts/own_checks.py --pending signoff/pending --work $(OWN_WORK) $(OWN_CHECKS)

own-floorplan:
	CHECK_PLACED_DB=$(OWN_DB) openroad -no_init -exit scripts/check_floorplan.tcl

own-scan-shift:
	python3 scripts/scan_shift.py $(OWN_DB) --work $(OWN_WORK)/scan_shift

own-reset-xsim:
	python3 scripts/reset_xsim.py $(OWN_NETLIST) --work $(OWN_WORK)/reset_xsim

own-gating-share:
	python3 scripts/gating_share.py $(OWN_NETLIST)

own-vt-share:
	python3 scripts/vt_share.py $(OWN_DB)

own-clock-tree:
	$(MAKE) --no-print-directory check-clock-tree CHECK_CLOCK_STAGE=6_final CHECK_CLOCK_DB=$(CURDIR)/$(OWN_DB) \
		CHECK_CLOCK_SPEF=$(CURDIR)/$(OWN_SPEF) CLOCK_CHECK_DIR=$(OWN_WORK)/clock_tree

# ir_two_rows takes the instance power that power_ratios writes
own-power-ratios:
	$(MAKE) --no-print-directory power-ratios POWER_WORK=$(OWN_WORK)/power

own-ir-two-rows:
	$(MAKE) --no-print-directory ir-two-rows POWER_WORK=$(OWN_WORK)/power

# Every check, on the flow's layout without the ECO stage (flow variant base)
signoff-base: final
	signoff run signoff/lacquer_pmi.toml -D variant=base

# Layout picture of a stage's database (default the placed one) for runs/
PICTURE_STAGE ?= 3_place
PICTURE ?= runs/$(PICTURE_STAGE).png

picture:
	mkdir -p build/picture
	printf 'read_db $(RESULTS)/$(PICTURE_STAGE).odb\nwrite_def build/picture/$(PICTURE_STAGE).def\n' > build/picture/write_def.tcl
	openroad -no_init -exit build/picture/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/$(PICTURE_STAGE).def -rd png_file=$(PICTURE) -rd width=1200

# Routed layout of a stage's database before the flow's final report, drawn
# as that report draws it (runs/5_route_fifth.png: PICTURE_STAGE=5_route
# ROUTE_PICTURE=runs/5_route_fifth.png)
.PHONY: picture-route
ROUTE_PICTURE ?= runs/$(PICTURE_STAGE)_route.png
picture-route:
	mkdir -p build/picture
	PICTURE_DB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_IMAGE=$(CURDIR)/build/picture/$(PICTURE_STAGE)_route.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/route_picture.tcl
	convert build/picture/$(PICTURE_STAGE)_route.png -resize 1600x $(ROUTE_PICTURE)

# Routed layout and congestion, from the images of the flow's final report
FINAL_VARIANT ?= base
REPORTS = build/flow/reports/asap7/lacquer_pmi/$(FINAL_VARIANT)
.PHONY: picture-final
FINAL_PICTURE ?= runs/6_final
picture-final:
	convert $(REPORTS)/final_routing.webp.png -resize 1600x $(FINAL_PICTURE).png
	convert $(REPORTS)/final_congestion.webp.png -resize 1600x $(FINAL_PICTURE)_congestion.png

# Hand-off views of the sign-off layout
# GDS from the flow, SPEF from the sign-off run's extraction, and from that
# run's export the LEF abstract, the netlist, and a Liberty timing model and
# SDC for each mode at each corner, each in an OpenROAD session of its own.
# Needs make signoff first.
.PHONY: views
VIEWS = build/views
VIEW_MODES = func shift
VIEW_CORNERS = slow-SS typ-TT fast-FF
VIEW_TARGETS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),view-$(mode)-$(corner)))

views:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	$(MAKE) -j6 $(VIEW_TARGETS)
	cp $(CLK_RESULTS)/6_final.gds $(VIEWS)/lacquer_pmi.gds
	for corner in SS TT FF; do cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(VIEWS)/lacquer_pmi_$$corner.spef; done
	python3 scripts/check_views.py --views $(VIEWS) --def $(SIGNOFF_OUT)/layout/final.def

# view-MODE-CORNER-LABEL, the corner as the flow names it and as the views do
view-%:
	$(ORFS) FLOW_VARIANT=$(CLK_VARIANT) NUM_CORES=1 ASAP7_USE_VT="$(VT_FLAVOURS)" \
		VIEW_MODE=$(word 1,$(subst -, ,$*)) CORNERS=$(word 2,$(subst -, ,$*)) VIEW_CORNER=$(word 3,$(subst -, ,$*)) \
		VIEW_LAYOUT=$(if $(filter func-slow-SS,$*),1,0) \
		VIEW_DB=$(CURDIR)/$(SIGNOFF_OUT)/layout/final.odb \
		VIEW_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/$(word 3,$(subst -, ,$*)).spef \
		VIEW_OUT=$(CURDIR)/$(VIEWS) LOG_DIR=$(CURDIR)/$(VIEWS)/logs \
		RUN_LOG_NAME_STEM=views_$* run RUN_SCRIPT=$(CURDIR)/flow/views.tcl

# Idle and partial-load power against full load, and static IR drop with two
# bump rows. Both take a sign-off run's export of the final layout and its TT
# parasitics: the flow's own 6_final.odb escapes the slash in the gated clock
# nets' names, and the SPEF's lines for those nets then name no net
# (STA-1650; runs/power.rst).
# POWER_DB with an empty POWER_SPEF measures an earlier database on
# placement-estimated parasitics.
.PHONY: power-ratios ir-two-rows
SIGNOFF_OUT ?= build/signoff/lacquer_pmi
POWER_DB ?= $(SIGNOFF_OUT)/layout/final.odb
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
POWER_WORK ?= build/power
IR_POWER ?= $(POWER_WORK)/workload/power.instances.tsv

power-ratios:
	python3 scripts/power_ratios.py --db $(POWER_DB) --spef "$(POWER_SPEF)" --work $(POWER_WORK)

# Bump feed points for sign-off, with the row at its worst position (first
# VDD bump at x = 0, make ir-two-rows), on the M9 straps of the sign-off
# layout (the fourth round's grid stage rebuilt them, make eco-fix-grid)
.PHONY: power-sources
power-sources:
	BUMP_X0=0 BUMP_FIRST=VDD POWER_DB=$(CLK_RESULTS)/6_final.odb \
		openroad -no_init -no_splash -exit scripts/power_sources.tcl

# IR_POWER may name signoff's power/instances.tsv of a full run instead
ir-two-rows:
	IR_DB=$(POWER_DB) IR_POWER=$(IR_POWER) IR_WORK=$(POWER_WORK)/ir \
		openroad -no_init -no_splash -exit scripts/ir_two_rows.tcl
