FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
KIT_DIR := build/kit
export FLOW_HOME PLATFORM_DIR THREADS KIT_DIR
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

.DELETE_ON_ERROR:
.PHONY: all kit ci-flow check-gate check-gate-bad check-floorplan check-floorplan-bad signoff-early

all: pea_tile-place

# KIT LIBERTY
KIT_LIBS := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.lib.gz,$(KIT_DIR)/%.lib,\
  $(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_[STF][STF]_nldm_*.lib.gz)))

$(KIT_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

kit: $(KIT_LIBS)

# STAGES
# run_stage LEVEL STAGE COMMAND: one tool run with its log, whose tail is shown on failure
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "[$(1)] $(2)"
	@LEVEL=$(1) BUILD_DIR=build/$(1) $(3) > build/$(1)/logs/$(2).log 2>&1 || \
	  { tail -n 30 build/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, log build/$(1)/logs/$(2).log"; exit 1; }
endef

# level_stages LEVEL: synthesis through detailed placement, for any level with its flow/LEVEL folder
define level_stages
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-gpl: build/$(1)/4_gpl.odb
$(1)-place: build/$(1)/5_place.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place

STAGE_INPUTS.$(1) := flow/scripts/common.tcl flow/scripts/kit.tcl flow/$(1)/config.tcl flow/sdc/$(1).func.sdc

build/$(1)/1_synth.v: $$(RTL.$(1)) flow/scripts/synth.tcl flow/scripts/kit.tcl flow/$(1)/config.tcl | $$(KIT_LIBS)
	$$(call run_stage,$(1),1_synth,RTL_FILES="$$(RTL.$(1))" $$(YOSYS) -c flow/scripts/synth.tcl)

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/edge_pins.tcl \
    flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),2_floorplan,$$(OPENROAD) flow/scripts/floorplan.tcl)

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb flow/scripts/pdn.tcl flow/$(1)/pdn.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),3_pdn,$$(OPENROAD) flow/scripts/pdn.tcl)

build/$(1)/4_gpl.odb: build/$(1)/3_pdn.odb flow/scripts/global_place.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),4_gpl,$$(OPENROAD) flow/scripts/global_place.tcl)

build/$(1)/5_place.odb: build/$(1)/4_gpl.odb flow/scripts/detail_place.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),5_place,$$(OPENROAD) flow/scripts/detail_place.tcl)
endef

# level_back_end LEVEL: scan stitch, clock tree, global and detailed routing, post-route repair, the timing ECO
# and the finished layout
define level_back_end
$(1)-scan: build/$(1)/6_scan.odb
$(1)-cts: build/$(1)/7_cts.odb
$(1)-grt: build/$(1)/8_grt.odb
$(1)-route: build/$(1)/9_route.odb
$(1)-finish: build/$(1)/final.odb build/$(1)/final.gds build/$(1)/final_SS.spef
.PHONY: $(1)-scan $(1)-cts $(1)-grt $(1)-route $(1)-finish

build/$(1)/6_scan.odb: build/$(1)/5_place.odb flow/scripts/scan_stitch.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),6_scan,$$(OPENROAD) flow/scripts/scan_stitch.tcl)

build/$(1)/6_scan.v: build/$(1)/6_scan.odb

build/$(1)/7_cts.odb: build/$(1)/6_scan.odb flow/scripts/cts.tcl flow/scripts/clock_report.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),7_cts,$$(OPENROAD) flow/scripts/cts.tcl)

build/$(1)/8_grt.odb: build/$(1)/7_cts.odb flow/scripts/global_route.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),8_grt,$$(OPENROAD) flow/scripts/global_route.tcl)

build/$(1)/9_route.odb: build/$(1)/8_grt.odb flow/scripts/detail_route.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),9_route,$$(OPENROAD) flow/scripts/detail_route.tcl)

# Extraction writes each corner's SPEF and the timing reports of a routed stage, in a session of its own.
build/$(1)/9_route_SS.spef: build/$(1)/9_route.odb flow/scripts/extract.tcl flow/scripts/clock_report.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),9_route_extract,STAGE=9_route $$(OPENROAD) flow/scripts/extract.tcl)

build/$(1)/10_repair.odb: build/$(1)/9_route.odb build/$(1)/9_route_SS.spef flow/scripts/finish.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),10_repair,$$(OPENROAD) flow/scripts/finish.tcl)

build/$(1)/10_repair_SS.spef: build/$(1)/10_repair.odb flow/scripts/extract.tcl flow/scripts/clock_report.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),10_repair_extract,STAGE=10_repair $$(OPENROAD) flow/scripts/extract.tcl)

# The timing ECO swaps hold buffers that cost setup on the extracted wires, and routes what it changed again.
build/$(1)/final.odb: build/$(1)/10_repair.odb build/$(1)/10_repair_SS.spef flow/scripts/eco.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),final,$$(OPENROAD) flow/scripts/eco.tcl)

build/$(1)/final.v build/$(1)/final.def: build/$(1)/final.odb

build/$(1)/final_SS.spef: build/$(1)/final.odb flow/scripts/extract.tcl flow/scripts/clock_report.tcl $$(STAGE_INPUTS.$(1))
	$$(call run_stage,$(1),final_extract,STAGE=final $$(OPENROAD) flow/scripts/extract.tcl)

build/$(1)/final_TT.spef build/$(1)/final_FF.spef: build/$(1)/final_SS.spef

# final.def has no recipe of its own, so make may keep its old date after the final stage has written it; the
# database names the rebuild.
build/$(1)/final.gds: build/$(1)/final.def build/$(1)/final.odb flow/scripts/stream_gds.py
	$$(call run_stage,$(1),final_gds,$$(PYTHON_EXE) flow/scripts/stream_gds.py $$< $$@ $(1))
endef

include flow/pea_tile/config.mk
$(eval $(call level_stages,pea_tile))
$(eval $(call level_back_end,pea_tile))

# TILE VIEWS FOR THE TOP
# Written from the routed tile once it exists, else from the placed one, each corner in its own session. The
# routed tile's views are timed with its extracted parasitics and come with its GDS, netlist and SPEF.
TILE_VIEW_SOURCE ?= $(if $(wildcard build/pea_tile/final.odb),final,5_place)
TILE_VIEW_FILES := build/pea_tile/views/pea_tile.lef $(foreach corner,SS TT FF,build/pea_tile/views/pea_tile_$(corner).lib)
ifeq ($(TILE_VIEW_SOURCE),final)
TILE_VIEW_FILES += build/pea_tile/views/pea_tile.gds build/pea_tile/views/pea_tile.v \
  $(foreach corner,SS TT FF,build/pea_tile/views/pea_tile_$(corner).spef)
TILE_VIEW_PARASITICS := build/pea_tile/final_%.spef
endif
pea_tile-views: $(TILE_VIEW_FILES)
.PHONY: pea_tile-views

build/pea_tile/views/pea_tile_%.lib: build/pea_tile/$(TILE_VIEW_SOURCE).odb $(TILE_VIEW_PARASITICS) flow/scripts/views.tcl \
    flow/sdc/pea_tile.func.sdc
	$(call run_stage,pea_tile,views_$*,CORNER=$* STAGE=$(TILE_VIEW_SOURCE) $(OPENROAD) flow/scripts/views.tcl)

build/pea_tile/views/pea_tile.lef: build/pea_tile/views/pea_tile_SS.lib

build/pea_tile/views/pea_tile.gds: build/pea_tile/final.gds
	@mkdir -p $(@D)
	cp $< $@

build/pea_tile/views/pea_tile.v: build/pea_tile/final.v
	@mkdir -p $(@D)
	cp $< $@

build/pea_tile/views/pea_tile_%.spef: build/pea_tile/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# FLOW GATE
# run_check LEVEL NAME COMMAND: a check whose log is kept and printed
define run_check
	@mkdir -p build/$(1)/logs
	@echo "[$(1)] $(2)"
	@LEVEL=$(1) BUILD_DIR=build/$(1) $(3) > build/$(1)/logs/$(2).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|flow gate|floorplan rules|utilization|[0-9]+ scan)' build/$(1)/logs/$(2).log; exit $$status
endef

# level_checks LEVEL: the flow gate and the floorplan rules on the globally placed design, and the gate in shift
# on the finished layout, whose chains are stitched
define level_checks
$(1)-check-gate: build/$(1)/4_gpl.odb
	$$(call run_check,$(1),gate_func,STAGE=4_gpl MODE=func $$(OPENROAD) flow/checks/flow_gate.tcl)
	$$(call run_check,$(1),gate_shift,STAGE=4_gpl MODE=shift $$(OPENROAD) flow/checks/flow_gate.tcl)
	@! grep -E 'STA-[0-9]+.*not found' build/$(1)/logs/[0-9]_*.log build/$(1)/logs/gate_func.log build/$(1)/logs/gate_shift.log

$(1)-check-gate-final: build/$(1)/final.odb
	$$(call run_check,$(1),gate_shift_final,STAGE=final MODE=shift $$(OPENROAD) flow/checks/flow_gate.tcl)

# A level may judge its floorplan on the legalized placement (FLOORPLAN_STAGE.LEVEL), where global placement
# leaves cells overhanging the core's edge.
FLOORPLAN_STAGE.$(1) ?= 4_gpl
$(1)-check-floorplan: build/$(1)/$$(FLOORPLAN_STAGE.$(1)).odb
	$$(call run_check,$(1),floorplan_rules,DESIGN=build/$(1)/$$(FLOORPLAN_STAGE.$(1)).odb $$(OPENROAD) flow/checks/floorplan_rules.tcl)
.PHONY: $(1)-check-gate $(1)-check-gate-final $(1)-check-floorplan
endef

# On the 64.8 um tile, global placement leaves a few flops overhanging the core's edge, which legalization
# brings in, so the tile's floorplan is judged on its legalized placement as the top's is.
FLOORPLAN_STAGE.pea_tile := 5_place
$(eval $(call level_checks,pea_tile))
check-gate: pea_tile-check-gate
check-floorplan: pea_tile-check-floorplan

# PLANTED FAULTS
# Each check must fail on a copy with one fault, and name that fault.
SCRATCH := build/pea_tile/scratch

# expect_failure LEVEL NAME MESSAGE COMMAND
define expect_failure
	@mkdir -p build/$(1)/logs
	@echo "[$(1)] $(2) must fail"
	@if LEVEL=$(1) BUILD_DIR=build/$(1) $(4) > build/$(1)/logs/$(2).log 2>&1; then \
	  echo "$(2): the check passed a planted fault"; exit 1; fi
	@grep -F -- '$(3)' build/$(1)/logs/$(2).log || { echo "$(2): the check failed without naming the planted fault"; exit 1; }
endef

# plant LEVEL DESIGN FAULT OUT
define plant
	@mkdir -p $(dir $(4)) build/$(1)/logs
	@LEVEL=$(1) DESIGN=$(2) FAULT=$(3) OUT=$(4) $(OPENROAD) flow/checks/plant_fault.tcl > build/$(1)/logs/plant_$(3).log 2>&1
endef

check-gate-bad: build/pea_tile/4_gpl.odb
	@mkdir -p $(SCRATCH)
	sed 's/get_ports link_out_\*/get_ports link_outs_*/' flow/sdc/pea_tile.func.sdc > $(SCRATCH)/unmatched.sdc
	@grep -q link_outs_ $(SCRATCH)/unmatched.sdc
	$(call expect_failure,pea_tile,gate_bad_unmatched,FAIL constraints,SDC=$(SCRATCH)/unmatched.sdc STAGE=4_gpl MODE=func $(OPENROAD) flow/checks/flow_gate.tcl)
	grep -v ' $$link_outputs$$' flow/sdc/pea_tile.func.sdc > $(SCRATCH)/unconstrained.sdc
	@! cmp -s $(SCRATCH)/unconstrained.sdc flow/sdc/pea_tile.func.sdc
	$(call expect_failure,pea_tile,gate_bad_unconstrained,FAIL check_setup,SDC=$(SCRATCH)/unconstrained.sdc STAGE=4_gpl MODE=func $(OPENROAD) flow/checks/flow_gate.tcl)
	$(call plant,pea_tile,build/pea_tile/4_gpl.odb,supply_open,$(SCRATCH)/supply_open.odb)
	$(call expect_failure,pea_tile,gate_bad_supply,is not on a POWER net,DESIGN=$(SCRATCH)/supply_open.odb STAGE=4_gpl MODE=func $(OPENROAD) flow/checks/flow_gate.tcl)
	sed '/^set_case_analysis 1 \[get_ports test_mode\]/i set_case_analysis 1 [get_ports scan_en]' flow/sdc/pea_tile.shift.sdc \
	  > $(SCRATCH)/scan_held.sdc
	@grep -qF 'set_case_analysis 1 [get_ports scan_en]' $(SCRATCH)/scan_held.sdc
	$(call expect_failure,pea_tile,gate_bad_scan_held,register clock pins have no clock in shift,SDC=$(SCRATCH)/scan_held.sdc STAGE=4_gpl MODE=shift $(OPENROAD) flow/checks/flow_gate.tcl)

check-floorplan-bad: build/pea_tile/4_gpl.odb
	$(call plant,pea_tile,build/pea_tile/4_gpl.odb,pin_edge,$(SCRATCH)/pin_edge.odb)
	$(call expect_failure,pea_tile,floorplan_bad_pin,FAIL pin bc_op_in[0] is on the south edge,DESIGN=$(SCRATCH)/pin_edge.odb $(OPENROAD) flow/checks/floorplan_rules.tcl)
	sed 's/^set max_routing_layer M6/set max_routing_layer M7/' flow/pea_tile/config.tcl > $(SCRATCH)/config_layer.tcl
	@grep -q 'max_routing_layer M7' $(SCRATCH)/config_layer.tcl
	$(call expect_failure,pea_tile,floorplan_bad_layer,FAIL the flow routes up to M7,CONFIG=$(SCRATCH)/config_layer.tcl DESIGN=build/pea_tile/4_gpl.odb $(OPENROAD) flow/checks/floorplan_rules.tcl)

# SCAN SHIFT TEST
# Every chain of the tile is flushed and shifted on a netlist (the scan stage's, or SCAN_NETLIST=build/pea_tile/final.v),
# and the test must fail on a copy of it with one chain cut.
SCAN_NETLIST ?= build/pea_tile/6_scan.v

pea_tile-scan-sim: $(SCAN_NETLIST) | $(KIT_LIBS)
	sh tests/scan/run.sh $(SCAN_NETLIST) build/pea_tile/reports/scan_chains.txt build/pea_tile/scan_sim

pea_tile-scan-sim-bad: $(SCAN_NETLIST) | $(KIT_LIBS)
	@mkdir -p $(SCRATCH) build/pea_tile/logs
	python3 tests/scan/cut_chain.py $(SCAN_NETLIST) build/pea_tile/reports/scan_order.txt 3 200 $(SCRATCH)/scan_cut.v
	@if sh tests/scan/run.sh $(SCRATCH)/scan_cut.v build/pea_tile/reports/scan_chains.txt $(SCRATCH)/scan_sim \
	  > build/pea_tile/logs/scan_sim_bad.log 2>&1; then echo "the scan test passed a cut chain"; exit 1; fi
	@grep -E "^ +3 |^SCAN FAIL" build/pea_tile/logs/scan_sim_bad.log

.PHONY: pea_tile-scan-sim pea_tile-scan-sim-bad

# TILE SIGN-OFF
pea_tile-signoff: build/pea_tile/final.odb build/pea_tile/final.gds
	$(SIGNOFF) run signoff/pea_tile.toml --out build/signoff/pea_tile

.PHONY: pea_tile-signoff

signoff-early: build/pea_tile/4_gpl.odb
	@test -f signoff/pea_tile.toml || { echo "signoff/pea_tile.toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/pea_tile.toml --early build/pea_tile/4_gpl.odb --out build/signoff-early/pea_tile

ci-flow: check-gate check-gate-bad check-floorplan check-floorplan-bad signoff-early

-include flow/pea_top/top.mk
-include flow/timing/timing.mk
-include flow/power/power.mk
-include tests/bist_ring/bist.mk
-include tests/scan_top/scan_top.mk
-include flow/handoff/handoff.mk

# FUNCTION CHECKS
# The bench at both levels (the tile is tested where it stands, in the top's bench), the mutants and, since the
# RTL freeze, coverage.
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

ci-function-top:
	$(SIGNOFF) run signoff/pea_top.toml --only $(SIGNOFF_FUNCTION) --out build/ci/function-top

ci-function-tile:
	$(SIGNOFF) run signoff/pea_tile.toml --only $(SIGNOFF_FUNCTION) --out build/ci/function-tile

# GATED FLOPS
# Flops clocked through a clock gate, in the tile's synthesized netlist and in the top's own logic.
gated-flops: build/pea_tile/1_synth.v
	python3 flow/scripts/gated_flops.py build/pea_tile/1_synth.v pea_tile
	@mkdir -p build/gating
	RTL_FILES="$(wildcard rtl/*.sv)" NETLIST=build/gating/pea_top_own.v $(YOSYS) -q -c flow/scripts/top_own_flops.tcl \
	  > build/gating/pea_top_own.log 2>&1
	python3 flow/scripts/gated_flops.py build/gating/pea_top_own.v pea_top

.PHONY: gated-flops

# FOUR-STATE RESET CHECK
# No control output of the top may be unknown after reset, and the check must fail when reset is skipped.
xcheck:
	sh tests/xcheck/run.sh

xcheck-bad: xcheck
	@if sh tests/xcheck/run.sh -DSKIP_RESET > build/xcheck-bad.log 2>&1; then \
	  echo "xcheck passed without a reset"; exit 1; fi
	@grep -E "^XCHECK FAIL" build/xcheck-bad.log | head -3

# TOP EARLY CHECK
# The top's constraints on its synthesized netlist, with tile views written from the globally placed tile.
ci-top-early:
	$(MAKE) pea_tile-views pea_top-synth TILE_VIEW_SOURCE=4_gpl
	$(SIGNOFF) run signoff/pea_top.toml --early build/pea_top/1_synth.v --out build/signoff-early/pea_top

ci-top-early: ci-flow

.PHONY: ci ci-function-top ci-function-tile xcheck xcheck-bad ci-top-early
ci: ci-function-top ci-function-tile xcheck xcheck-bad ci-flow ci-top-early

# FULL SIGN-OFF
# Every level from the RTL to GDS, the sign-off command at each level with its record, and the project's own
# checks. The tile's sign-off and checks run beside the top's build, the top's checks beside each other; make -k
# carries on past a failed step and fails at the end. The tile's views come from its routed layout.
SIGNOFF_JOBS ?= 4
SIGNOFF_TILE := build/pea_tile/final.odb build/pea_tile/final.gds build/pea_tile/final_SS.spef
SIGNOFF_TOP := build/pea_top/final.odb build/pea_top/final.gds build/pea_top/final_SS.spef
SIGNOFF_TOP += $(TILE_VIEW_FILES)
SIGNOFF_PARTS := signoff-tile signoff-tile-scan signoff-top signoff-top-scan signoff-flat signoff-bist signoff-power \
  signoff-handoff signoff-xcheck

signoff:
	@start=$$(date +%s); $(MAKE) -k -j$(SIGNOFF_JOBS) TILE_VIEW_SOURCE=final $(SIGNOFF_PARTS); status=$$?; \
	  echo "make signoff: wall time $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	  if [ $$status -ne 0 ]; then echo "make signoff: a step failed"; exit 1; fi; echo "make signoff: every step passed"

signoff-tile: $(SIGNOFF_TILE)
	$(SIGNOFF) run signoff/pea_tile.toml --record --out build/signoff/pea_tile

signoff-tile-scan: $(SIGNOFF_TILE)
	$(MAKE) pea_tile-check-gate-final pea_tile-scan-sim pea_tile-scan-sim-bad SCAN_NETLIST=build/pea_tile/final.v

# The top's levels check reads the tile's own sign-off report, which the tile's run empties and writes again, so
# the top's run waits for it (started together, the top's levels check found no tile report and failed).
signoff-top: $(SIGNOFF_TOP) signoff/pea_top.bumps.toml signoff-tile
	$(SIGNOFF) run signoff/pea_top.toml --record --out build/signoff/pea_top

signoff-top-scan: $(SIGNOFF_TOP)
	$(MAKE) pea_top-check-gate-final pea_top-scan-sim pea_top-scan-sim-bad TOP_SCAN_NETLIST=build/pea_top/final.v

signoff-flat: $(SIGNOFF_TOP)
	$(MAKE) flat-timing flat-timing-bad

signoff-bist: $(SIGNOFF_TOP)
	$(MAKE) bist-ring bist-ring-bad

# The planted-fault runs and the IR maps read the workload's activity that power-ratios writes, so they follow it:
# run beside it under make -j, they found no activity yet.
signoff-power: $(SIGNOFF_TOP)
	$(MAKE) power-ratios slvt-share slvt-share-bad
	$(MAKE) power-ratios-bad ir-maps ir-maps-bad

signoff-handoff: $(SIGNOFF_TOP)
	$(MAKE) -k handoff handoff-check handoff-check-bad

signoff-xcheck:
	$(MAKE) xcheck xcheck-bad

.PHONY: signoff $(SIGNOFF_PARTS)
