# FLAT TIMING
# Both levels' final netlists and SPEF read as one design, a session for each corner and mode, after a session
# that times the top with the tile's views. In the paths below, % stands for the corner (in FLAT_SDC, the mode).
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_DIR ?= build/flat_timing
FLAT_SDC ?= flow/sdc/pea_top.%.sdc
FLAT_TOP_NETLIST ?= build/pea_top/final.v
FLAT_TILE_NETLIST ?= build/pea_tile/final.v
FLAT_TOP_SPEF ?= build/pea_top/final_%.spef
FLAT_TILE_SPEF ?= build/pea_tile/final_%.spef
FLAT_TILE_LIB ?= build/pea_tile/views/pea_tile_%.lib
FLAT_UNANNOTATED_PERCENT ?= 0.1
FLAT_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit

# flat_session CORNER MODE MODEL OUT SDC TILE_SPEF: one sta session, of which the table and verdict are printed
flat_session = mkdir -p $(4) && echo "[flat timing] $(1) $(2) $(3)" && \
  CORNER=$(1) MODE=$(2) MODEL=$(3) OUT=$(4) SDC=$(5) TILE_SPEF=$(6) UNANNOTATED_PERCENT=$(FLAT_UNANNOTATED_PERCENT) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_SPEF=$(subst %,$(1),$(FLAT_TOP_SPEF)) \
  TILE_LIB=$(subst %,$(1),$(FLAT_TILE_LIB)) $(FLAT_STA) flow/timing/flat.tcl > $(4)/$(3).log 2>&1; status=$$?; \
  grep -E '^(group|all|top|tile_|switch|link|check_setup|FAIL|flat timing .*: )' $(4)/$(3).log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(4)/$(3).log; then \
    tail -n 5 $(4)/$(3).log; echo "FAIL sta stopped, log $(4)/$(3).log"; fi; \
  [ $$status -eq 0 ]

# flat_pair CORNER MODE OUT SDC TILE_SPEF: the views session, then the flat one
flat_pair = $(call flat_session,$(1),$(2),views,$(3),$(4),$(5)) && $(call flat_session,$(1),$(2),flat,$(3),$(4),$(5))

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-timing-$(corner)-$(mode)))
flat_corner = $(word 1,$(subst -, ,$*))
flat_mode = $(word 2,$(subst -, ,$*))

flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: | $(KIT_LIBS)
	@$(call flat_pair,$(flat_corner),$(flat_mode),$(FLAT_DIR)/$*,$(subst %,$(flat_mode),$(FLAT_SDC)),$(subst %,$(flat_corner),$(FLAT_TILE_SPEF)))

# PLANTED FAULTS
# Each must stop a flat run at SS in func with its own FAIL line: a tile SPEF that is not there, a constraint
# that matches nothing, and a setup uncertainty of a whole period, which every core path then misses.
FLAT_BAD := $(FLAT_DIR)/bad

# expect_flat_failure NAME MESSAGE SDC TILE_SPEF
define expect_flat_failure
	@echo "[flat timing] $(1) must fail"
	@if ( $(call flat_pair,SS,func,$(FLAT_BAD)/$(1),$(3),$(4)) ) > $(FLAT_BAD)/$(1).log 2>&1; then \
	  echo "$(1): the flat run passed a planted fault"; exit 1; fi
	@grep -F -- '$(2)' $(FLAT_BAD)/$(1).log || { echo "$(1): the flat run failed without naming the fault"; exit 1; }
endef

FLAT_SS_SPEF := $(subst %,SS,$(FLAT_TILE_SPEF))

flat-timing-bad: | $(KIT_LIBS)
	@mkdir -p $(FLAT_BAD)
	$(call expect_flat_failure,missing_spef,FAIL $(FLAT_BAD)/final_SS.spef is missing,flow/sdc/pea_top.func.sdc,$(FLAT_BAD)/final_SS.spef)
	sed 's/get_ports {flag_valid /get_ports {flag_valids /' flow/sdc/pea_top.func.sdc > $(FLAT_BAD)/unmatched.sdc
	@grep -q flag_valids $(FLAT_BAD)/unmatched.sdc
	$(call expect_flat_failure,unmatched,FAIL constraints,$(FLAT_BAD)/unmatched.sdc,$(FLAT_SS_SPEF))
	{ cat flow/sdc/pea_top.func.sdc; echo 'set_clock_uncertainty -setup 1250 [get_clocks clk]'; } > $(FLAT_BAD)/uncertainty.sdc
	$(call expect_flat_failure,uncertainty,FAIL setup slack,$(FLAT_BAD)/uncertainty.sdc,$(FLAT_SS_SPEF))

.PHONY: flat-timing flat-timing-bad $(FLAT_RUNS)
