# POWER AND IR DROP
# Activity comes from the bench's workload, idle and partial runs on gate-level netlists, power from OpenSTA at
# TT with extracted parasitics. The targets take their inputs as they find them and never rebuild a layout.
POWER_DIR ?= build/power
POWER_LEVELS ?= pea_tile pea_top
POWER_TILE_NETLIST ?= build/pea_tile/final.v
POWER_TILE_SPEF ?= build/pea_tile/final_TT.spef
POWER_TILE_DESIGN ?= build/pea_tile/final.odb
POWER_TOP_NETLIST ?= build/pea_top/final.v
POWER_TOP_SPEF ?= build/pea_top/final_TT.spef
POWER_TOP_DESIGN ?= build/pea_top/final.odb
POWER_BUMPS ?= build/pea_top/bumps.toml
# The tile is fed where the M7 straps of this top grid cross its supply pins.
POWER_FEED_DESIGN ?= $(firstword $(wildcard build/pea_top/final.odb) build/pea_top/3_pdn.odb)
POWER_FEED_INSTANCE ?= u_tile_0

POWER_RUNS := workload idle partial
POWER_TILES := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
POWER_TOOL = KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

# power_inputs FILES: fails when one of the files is missing
define power_inputs
	@for file in $(1); do [ -f $$file ] || { echo "FAIL missing input $$file"; exit 1; }; done
endef

# power_tile_activity FOLDER: the tile scopes of every run in a folder of windowed VCDs
power_tile_activity = $(foreach run,$(POWER_RUNS),$(foreach tile,$(POWER_TILES),$(run) $(tile) $(1)/$(run)_$(tile).vcd))

.PHONY: power-activity power-reports power-ratios power-ratios-bad slvt-share slvt-share-bad ir-maps ir-maps-bad

# ACTIVITY
# The tile level runs the top's RTL around eight tile netlists, the top level runs both netlists.
power-activity: | $(KIT_LIBS)
	$(call power_inputs,$(POWER_TILE_NETLIST))
	TILE_NETLIST=$(POWER_TILE_NETLIST) OUT_DIR=$(POWER_DIR)/tile sh flow/power/activity.sh
ifneq ($(filter pea_top,$(POWER_LEVELS)),)
	$(call power_inputs,$(POWER_TOP_NETLIST))
	TILE_NETLIST=$(POWER_TILE_NETLIST) TOP_NETLIST=$(POWER_TOP_NETLIST) OUT_DIR=$(POWER_DIR)/top \
	  sh flow/power/activity.sh
endif

# POWER REPORTS
power-reports: power-activity
	$(call power_inputs,$(POWER_TILE_SPEF))
	$(POWER_TOOL) LEVEL=pea_tile NETLIST=$(POWER_DIR)/tile/pea_tile.v SPEF=$(POWER_TILE_SPEF) OUT_DIR=$(POWER_DIR)/tile \
	  ACTIVITY="$(call power_tile_activity,$(POWER_DIR)/tile)" $(OPENROAD) flow/power/power.tcl \
	  > $(POWER_DIR)/tile/power_pea_tile.log 2>&1 || { tail -n 20 $(POWER_DIR)/tile/power_pea_tile.log; exit 1; }
ifneq ($(filter pea_top,$(POWER_LEVELS)),)
	$(call power_inputs,$(POWER_TOP_SPEF))
	$(POWER_TOOL) LEVEL=pea_tile NETLIST=$(POWER_DIR)/top/pea_tile.v SPEF=$(POWER_TILE_SPEF) OUT_DIR=$(POWER_DIR)/top \
	  ACTIVITY="$(call power_tile_activity,$(POWER_DIR)/top)" $(OPENROAD) flow/power/power.tcl \
	  > $(POWER_DIR)/top/power_pea_tile.log 2>&1 || { tail -n 20 $(POWER_DIR)/top/power_pea_tile.log; exit 1; }
	$(POWER_TOOL) LEVEL=pea_top NETLIST=$(POWER_DIR)/top/pea_top.v SPEF=$(POWER_TOP_SPEF) OUT_DIR=$(POWER_DIR)/top \
	  ACTIVITY="$(foreach run,$(POWER_RUNS),$(run) dut $(POWER_DIR)/top/$(run)_top.vcd)" $(OPENROAD) flow/power/power.tcl \
	  > $(POWER_DIR)/top/power_pea_top.log 2>&1 || { tail -n 20 $(POWER_DIR)/top/power_pea_top.log; exit 1; }
endif

# IDLE AND PARTIAL RATIOS
power_levels = $(foreach level,$(POWER_LEVELS),--level $(level)=$(POWER_DIR)/$(if $(filter pea_top,$(level)),top,tile))

power-ratios: power-reports
	$(PYTHON_EXE) flow/power/power_ratios.py $(power_levels) --out $(POWER_DIR)/ratios.txt

# The partial run is given the workload's activity, so its standard cells draw full-load power and the ratio must
# fail.
power-ratios-bad:
	$(call power_inputs,$(foreach tile,$(POWER_TILES),$(POWER_DIR)/tile/workload_$(tile).vcd) $(POWER_DIR)/tile/power_pea_tile.tsv)
	@mkdir -p $(POWER_DIR)/swapped
	cp $(foreach run,$(POWER_RUNS),$(POWER_DIR)/tile/$(run).log) $(POWER_DIR)/swapped/
	$(POWER_TOOL) LEVEL=pea_tile NETLIST=$(POWER_DIR)/tile/pea_tile.v SPEF=$(POWER_TILE_SPEF) OUT_DIR=$(POWER_DIR)/swapped \
	  ACTIVITY="$(foreach tile,$(POWER_TILES),partial $(tile) $(POWER_DIR)/tile/workload_$(tile).vcd)" \
	  $(OPENROAD) flow/power/power.tcl > $(POWER_DIR)/swapped/power_pea_tile.log 2>&1
	grep -v '^partial' $(POWER_DIR)/tile/power_pea_tile.tsv >> $(POWER_DIR)/swapped/power_pea_tile.tsv
	@if $(PYTHON_EXE) flow/power/power_ratios.py --level pea_tile=$(POWER_DIR)/swapped \
	  --out $(POWER_DIR)/swapped/ratios.txt > $(POWER_DIR)/swapped/ratios.log 2>&1; then \
	  echo "the power ratios passed the workload's activity as partial load"; exit 1; fi
	@grep -E '^FAIL pea_tile partial-load total power' $(POWER_DIR)/swapped/ratios.log

# SLVT SHARE AND UTILIZATION
POWER_DESIGNS = $(if $(filter pea_tile,$(POWER_LEVELS)),pea_tile=$(POWER_TILE_DESIGN)) \
  $(if $(filter pea_top,$(POWER_LEVELS)),pea_top=$(POWER_TOP_DESIGN))

slvt-share:
	@mkdir -p $(POWER_DIR)
	@status=0; for item in $(POWER_DESIGNS); do \
	  level=$${item%%=*}; design=$${item#*=}; \
	  if [ ! -f $$design ]; then echo "FAIL missing input $$design"; status=1; continue; fi; \
	  $(POWER_TOOL) LEVEL=$$level DESIGN=$$design $(OPENROAD) flow/power/cell_share.tcl > $(POWER_DIR)/cell_share_$$level.log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS|pea_)' $(POWER_DIR)/cell_share_$$level.log; \
	done; exit $$status

# Bars of 10% SLVT and 50% utilization are planted under the tile's figures, so the check must fail on both.
slvt-share-bad:
	@mkdir -p $(POWER_DIR)
	@if $(POWER_TOOL) LEVEL=pea_tile DESIGN=$(POWER_TILE_DESIGN) SLVT_BAR=10 UTILIZATION_BAR=50 $(OPENROAD) \
	  flow/power/cell_share.tcl > $(POWER_DIR)/cell_share_bad.log 2>&1; then echo "the cell share passed planted bars"; exit 1; fi
	@grep -E '^FAIL pea_tile SLVT share' $(POWER_DIR)/cell_share_bad.log
	@grep -E '^FAIL pea_tile utilization' $(POWER_DIR)/cell_share_bad.log

# IR DROP MAPS
# Static drop at 1.25 times full-load power, one map for each rail at each level. Each tile at the top draws its
# own workload power from the top-level run, and each SRAM its enabled figure.
POWER_IR_SRAM_MW := fakeram_256x64 2.4 fakeram7_64x256 3.5
power_tile_mw = $(shell awk '$$1 == "workload" && $$2 ~ /^u_tile_/ {printf "%s %.4f ", $$2, 1000 * $$6}' $(1))

ir-maps:
	@mkdir -p $(POWER_DIR)/ir_tile
	$(call power_inputs,$(POWER_TILE_DESIGN) $(POWER_TILE_SPEF) $(POWER_FEED_DESIGN) $(POWER_DIR)/tile/workload_u_tile_0.vcd)
	$(POWER_TOOL) TOP_DESIGN=$(POWER_FEED_DESIGN) TILE_INSTANCE=$(POWER_FEED_INSTANCE) OUT=$(POWER_DIR)/ir_tile/feeds.txt \
	  $(OPENROAD) flow/power/tile_feeds.tcl > $(POWER_DIR)/ir_tile/feeds.log 2>&1
	$(POWER_TOOL) LEVEL=pea_tile DESIGN=$(POWER_TILE_DESIGN) SPEF=$(POWER_TILE_SPEF) OUT_DIR=$(POWER_DIR)/ir_tile \
	  SCOPE=u_tile_0 VCD=$(POWER_DIR)/tile/workload_u_tile_0.vcd TILE_FEEDS=$(POWER_DIR)/ir_tile/feeds.txt \
	  $(OPENROAD) flow/power/ir.tcl > $(POWER_DIR)/ir_tile/ir.log 2>&1 || { tail -n 20 $(POWER_DIR)/ir_tile/ir.log; exit 1; }
	for net in VDD VSS; do $(PYTHON_EXE) flow/power/ir_map.py $(POWER_DIR)/ir_tile/ir_$$net.csv \
	  $(POWER_DIR)/ir_tile/pea_tile_ir_$$(echo $$net | tr A-Z a-z).png --net $$net --square 1 \
	  --feeds $(POWER_DIR)/ir_tile/ir_$$net.loc --blocks $(POWER_DIR)/ir_tile/blocks.txt --title "pea_tile at 1.25 x full load" || exit 1; done
ifneq ($(filter pea_top,$(POWER_LEVELS)),)
	@mkdir -p $(POWER_DIR)/ir_top
	$(call power_inputs,$(POWER_TOP_DESIGN) $(POWER_TOP_SPEF) $(POWER_BUMPS) $(POWER_DIR)/top/workload_top.vcd \
	  $(POWER_DIR)/top/power_pea_tile.tsv)
	$(POWER_TOOL) LEVEL=pea_top DESIGN=$(POWER_TOP_DESIGN) SPEF=$(POWER_TOP_SPEF) OUT_DIR=$(POWER_DIR)/ir_top \
	  SCOPE=dut VCD=$(POWER_DIR)/top/workload_top.vcd BUMPS=$(POWER_BUMPS) MACRO_MW="$(POWER_IR_SRAM_MW)" \
	  TILE_MW="$(call power_tile_mw,$(POWER_DIR)/top/power_pea_tile.tsv)" \
	  $(OPENROAD) flow/power/ir.tcl > $(POWER_DIR)/ir_top/ir.log 2>&1 || { tail -n 20 $(POWER_DIR)/ir_top/ir.log; exit 1; }
	for net in VDD VSS; do $(PYTHON_EXE) flow/power/ir_map.py $(POWER_DIR)/ir_top/ir_$$net.csv \
	  $(POWER_DIR)/ir_top/pea_top_ir_$$(echo $$net | tr A-Z a-z).png --net $$net --square 4 \
	  --feeds $(POWER_DIR)/ir_top/ir_$$net.loc --blocks $(POWER_DIR)/ir_top/blocks.txt --title "pea_top at 1.25 x full load" || exit 1; done
endif
	$(PYTHON_EXE) flow/power/ir_figures.py $(foreach level,$(POWER_LEVELS),$(level)=$(POWER_DIR)/ir_$(subst pea_,,$(level))/ir.txt)

# The sum must fail where the top's VDD drop is planted at 3.5% and the tile's VSS report is cut off.
ir-maps-bad: ir-maps
	@mkdir -p $(POWER_DIR)/ir_bad
	sed -E '0,/^Percentage drop/s/^Percentage drop *: *[0-9.eE+-]+/Percentage drop  : 3.5/' $(POWER_DIR)/ir_top/ir.txt \
	  > $(POWER_DIR)/ir_bad/top.txt
	sed -n '0,/^Percentage drop/p' $(POWER_DIR)/ir_tile/ir.txt > $(POWER_DIR)/ir_bad/tile.txt
	@if $(PYTHON_EXE) flow/power/ir_figures.py pea_tile=$(POWER_DIR)/ir_bad/tile.txt pea_top=$(POWER_DIR)/ir_bad/top.txt \
	  > $(POWER_DIR)/ir_bad/figures.log 2>&1; then echo "the IR sum passed a planted drop"; exit 1; fi
	@grep -E '^FAIL pea_tile: no drop for VSS' $(POWER_DIR)/ir_bad/figures.log
	@grep -E '^FAIL VDD drop' $(POWER_DIR)/ir_bad/figures.log
