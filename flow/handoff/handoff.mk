# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty at each corner, gate netlist, SPEF at each corner and the SDC of each mode, for each
# level, written from its final database. The targets take the final databases as they find them and never
# rebuild a layout: each level's sources.txt lists its inputs with their sizes and dates, and is rewritten only
# when one of them changed.
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := pea_tile pea_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The top's timing view is written from the flat top, so its sources include the tile's netlist and SPEF; its
# abstract is written from its database, which reads the tile's LEF and views.
HANDOFF_FINAL = $(addprefix build/$(1)/,final.odb final.v final.gds $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef))
HANDOFF_SOURCES.pea_tile := $(call HANDOFF_FINAL,pea_tile)
HANDOFF_SOURCES.pea_top := $(call HANDOFF_FINAL,pea_top) $(TILE_VIEWS)/pea_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/pea_tile_$(corner).lib) \
  $(addprefix build/pea_tile/,final.v $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef))
HANDOFF_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit

# handoff_run LEVEL NAME COMMAND: one tool run with its log, whose tail is shown on failure
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@echo "[handoff $(1)] $(2)"
	@LEVEL=$(1) BUILD_DIR=build/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(3) > $(HANDOFF_DIR)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/$(2).log; echo "[handoff $(1)] $(2) failed, log $(HANDOFF_DIR)/$(1)/logs/$(2).log"; exit 1; }
endef

# handoff_level LEVEL
define handoff_level
HANDOFF_FILES.$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_min.lib _$(corner)_clocks.txt _$(corner)_references.txt \
    _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(HANDOFF_DIR)/$(1)/sources.txt: handoff-force
	@mkdir -p $$(@D)
	@for file in $$(HANDOFF_SOURCES.$(1)); do [ -f $$$$file ] || { echo "FAIL $$$$file is missing"; exit 1; }; done
	@ls -lL --time-style=full-iso $$(HANDOFF_SOURCES.$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Each corner's Liberty in its own sta session on the level's netlist and SPEF (the top's with the tiles'), after
# a session that measures the transition at each input with the SDC's drivers. The view's minimum side, a copy
# whose output arcs hold the earliest arrivals, is read with read_liberty -min. The abstract comes from the
# level's database.
$(HANDOFF_DIR)/$(1)/$(1)_%_inputs.sdc: $(HANDOFF_DIR)/$(1)/sources.txt flow/handoff/view.tcl flow/sdc/$(1).func.sdc \
    | $(KIT_LIBS)
	$$(call handoff_run,$(1),inputs_$$*,CORNER=$$* MEASURE=1 TILE_BUILD_DIR=build/pea_tile $$(HANDOFF_STA) flow/handoff/view.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_%_inputs.sdc flow/handoff/view.tcl flow/handoff/clock_reports.tcl \
    flow/sdc/$(1).func.sdc | $(KIT_LIBS)
	$$(call handoff_run,$(1),view_$$*,CORNER=$$* MEASURE=0 TILE_BUILD_DIR=build/pea_tile $$(HANDOFF_STA) flow/handoff/view.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner)_min.lib): \
  $(HANDOFF_DIR)/$(1)/$(1)_%_min.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.lib flow/handoff/min_view.py
	$$(call handoff_run,$(1),min_view_$$*,$$(PYTHON_EXE) flow/handoff/min_view.py $$< \
	  $(HANDOFF_DIR)/$(1)/$(1)_$$*_arrivals.txt $$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner)_clocks.txt): \
  $(HANDOFF_DIR)/$(1)/$(1)_%_clocks.txt: $(HANDOFF_DIR)/$(1)/$(1)_%.lib

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner)_references.txt): \
  $(HANDOFF_DIR)/$(1)/$(1)_%_references.txt: $(HANDOFF_DIR)/$(1)/$(1)_%.lib

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/sources.txt flow/handoff/abstract.tcl
	$$(call handoff_run,$(1),abstract,$$(OPENROAD) flow/handoff/abstract.tcl)

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_DIR)/$(1)/sources.txt flow/handoff/sdc.tcl flow/sdc/$(1).%.sdc
	$$(call handoff_run,$(1),sdc_$$*,MODE=$$* $$(OPENROAD) flow/handoff/sdc.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/sources.txt
	cp build/$(1)/final_$$*.spef $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/sources.txt
	cp build/$(1)/final.v $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/sources.txt
	cp build/$(1)/final.gds $$@

handoff-$(1): $$(HANDOFF_FILES.$(1))
.PHONY: handoff-$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

.PHONY: handoff handoff-force

# HAND-OFF CHECKS
# Each level's LEF against its GDS and the floorplan's pin sides and layers. The top's Liberty view, timed in a
# wrapper with the top's functional SDC, against the flat top (the top's and the tiles' netlists and SPEF), port by
# port at each corner of HANDOFF_CHECK_CORNERS, with the top timed on the tiles' views beside them. The tolerance
# is under the 10 ps of setup margin that the flow keeps for its own estimates.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_CORNERS ?= SS FF
HANDOFF_TOLERANCE ?= 8.0

# handoff_lef LEVEL LEF
handoff_lef = $(PYTHON_EXE) flow/handoff/lef_gds_check.py $(1) $(2) $(HANDOFF_DIR)/$(1)/$(1).gds

# handoff_slacks CORNER MODEL OUT SETTINGS: one sta session that writes port slacks
handoff_slacks = CORNER=$(1) MODEL=$(2) OUT=$(3) SDC=flow/sdc/pea_top.func.sdc TOP_NETLIST=$(HANDOFF_DIR)/pea_top/pea_top.v \
  TILE_NETLIST=$(HANDOFF_DIR)/pea_tile/pea_tile.v TOP_SPEF=$(HANDOFF_DIR)/pea_top/pea_top_$(1).spef \
  TILE_SPEF=$(HANDOFF_DIR)/pea_tile/pea_tile_$(1).spef TILE_LIB=$(TILE_VIEWS)/pea_tile_$(1).lib $(4) \
  $(HANDOFF_STA) flow/handoff/port_slacks.tcl

# handoff_view CORNER LIB MIN_LIB OUT: the view without and with derates, then the comparison with the flat top
handoff_view = for derate in 0 1; do \
    $(call handoff_slacks,$(1),view,$(4),VIEW_LIB=$(2) VIEW_MIN_LIB=$(3) \
      VIEW_CLOCKS=$(HANDOFF_DIR)/pea_top/pea_top_$(1)_clocks.txt \
      VIEW_REFERENCES=$(HANDOFF_DIR)/pea_top/pea_top_$(1)_references.txt \
      DERATE=$$derate) > $(4)/view_$$derate.log 2>&1 || \
    { tail -n 5 $(4)/view_$$derate.log; echo "FAIL the view session stopped, log $(4)/view_$$derate.log"; exit 1; }; \
  done && $(PYTHON_EXE) flow/handoff/compare_slacks.py --corner $(1) --folder $(4) --tolerance $(HANDOFF_TOLERANCE)

.PHONY: handoff-check handoff-check-lef handoff-check-timing handoff-check-bad

handoff-check-lef: $(HANDOFF_FILES.pea_tile) $(HANDOFF_FILES.pea_top)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  $(call handoff_lef,$$level,$(HANDOFF_DIR)/$$level/$$level.lef) > $(HANDOFF_CHECK_DIR)/lef_$$level.log 2>&1 || status=1; \
	  grep -E '^(FAIL|pins by edge|handoff lef)' $(HANDOFF_CHECK_DIR)/lef_$$level.log; done; exit $$status

# The flat top and the top on the tiles' views, the two long sessions of a corner
$(HANDOFF_CHECK_DIR)/%/slacks_flat_nominal.txt: $(HANDOFF_FILES.pea_tile) $(HANDOFF_FILES.pea_top) flow/handoff/port_slacks.tcl \
    flow/sdc/pea_top.func.sdc | $(KIT_LIBS)
	@mkdir -p $(@D)
	@for model in flat tiles; do echo "[handoff check] $$model top at $*"; \
	  $(call handoff_slacks,$*,$$model,$(@D),) > $(@D)/$$model.log 2>&1 || \
	  { tail -n 5 $(@D)/$$model.log; echo "FAIL the $$model session stopped, log $(@D)/$$model.log"; exit 1; }; done

HANDOFF_TIMING_RUNS := $(foreach corner,$(HANDOFF_CHECK_CORNERS),handoff-check-timing-$(corner))
.PHONY: $(HANDOFF_TIMING_RUNS)

$(HANDOFF_TIMING_RUNS): handoff-check-timing-%: $(HANDOFF_CHECK_DIR)/%/slacks_flat_nominal.txt
	@echo "[handoff check] view at $*"
	@$(call handoff_view,$*,$(HANDOFF_DIR)/pea_top/pea_top_$*.lib,$(HANDOFF_DIR)/pea_top/pea_top_$*_min.lib,$(HANDOFF_CHECK_DIR)/$*)

handoff-check-timing: $(HANDOFF_TIMING_RUNS)

handoff-check: handoff-check-lef handoff-check-timing

# PLANTED FAULTS
# A tile LEF with one north pin on the south edge, a top LEF with one pin a layer up, a top view at SS whose
# flag_valid leaves 20 ps later, and a minimum side at SS whose scan_out[0] leaves 20 ps earlier. Each must fail
# and name its pin. The views are timed against the flat runs of handoff-check-timing-SS.
HANDOFF_BAD := $(HANDOFF_CHECK_DIR)/bad

# expect_handoff_failure NAME MESSAGE COMMAND
define expect_handoff_failure
	@echo "[handoff check] $(1) must fail"
	@if $(3) > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "$(1): the check passed a planted fault"; exit 1; fi
	@grep -F -- '$(2)' $(HANDOFF_BAD)/$(1).log || { echo "$(1): the check failed without naming the fault"; exit 1; }
endef

handoff-check-bad: $(HANDOFF_FILES.pea_tile) $(HANDOFF_FILES.pea_top) $(HANDOFF_CHECK_DIR)/SS/slacks_flat_nominal.txt
	@mkdir -p $(HANDOFF_BAD)/SS $(HANDOFF_BAD)/SS_min
	$(PYTHON_EXE) flow/handoff/plant_view.py side $(HANDOFF_DIR)/pea_tile/pea_tile.lef $(HANDOFF_BAD)/pea_tile.lef 'bc_op_in[0]'
	$(call expect_handoff_failure,tile_lef_side,FAIL pin bc_op_in[0] is on the south edge,$(call handoff_lef,pea_tile,$(HANDOFF_BAD)/pea_tile.lef))
	$(PYTHON_EXE) flow/handoff/plant_view.py layer $(HANDOFF_DIR)/pea_top/pea_top.lef $(HANDOFF_BAD)/pea_top.lef dma0_req_valid
	$(call expect_handoff_failure,top_lef_layer,FAIL pin dma0_req_valid is on M5,$(call handoff_lef,pea_top,$(HANDOFF_BAD)/pea_top.lef))
	$(PYTHON_EXE) flow/handoff/plant_view.py arc $(HANDOFF_DIR)/pea_top/pea_top_SS.lib $(HANDOFF_BAD)/pea_top_SS.lib flag_valid
	cp $(HANDOFF_CHECK_DIR)/SS/slacks_flat_*.txt $(HANDOFF_CHECK_DIR)/SS/slacks_tiles_*.txt \
	  $(HANDOFF_CHECK_DIR)/SS/reference_flat.txt $(HANDOFF_BAD)/SS/
	$(call expect_handoff_failure,top_view_arc,FAIL setup at flag_valid,( $(call handoff_view,SS,$(HANDOFF_BAD)/pea_top_SS.lib,$(HANDOFF_DIR)/pea_top/pea_top_SS_min.lib,$(HANDOFF_BAD)/SS) ))
	$(PYTHON_EXE) flow/handoff/plant_view.py early $(HANDOFF_DIR)/pea_top/pea_top_SS_min.lib $(HANDOFF_BAD)/pea_top_SS_min.lib 'scan_out[0]'
	cp $(HANDOFF_CHECK_DIR)/SS/slacks_flat_*.txt $(HANDOFF_CHECK_DIR)/SS/slacks_tiles_*.txt \
	  $(HANDOFF_CHECK_DIR)/SS/reference_flat.txt $(HANDOFF_BAD)/SS_min/
	$(call expect_handoff_failure,top_min_view_arc,FAIL hold at scan_out[0],( $(call handoff_view,SS,$(HANDOFF_DIR)/pea_top/pea_top_SS.lib,$(HANDOFF_BAD)/pea_top_SS_min.lib,$(HANDOFF_BAD)/SS_min) ))
