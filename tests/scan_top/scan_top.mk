# TOP SCAN SHIFT TEST
# Every chain of the top, the eight through the tiles and the clk_ring chain, is flushed and shifted on the top's
# scan netlist (or TOP_SCAN_NETLIST=build/pea_top/final.v) with a tile netlist. The test must fail on a copy of the
# top with a top flop of core chain 3 and one of the clk_ring chain cut off from their chains. The netlists are not
# prerequisites, so that an old date never starts a rebuild of the layout.
TOP_SCAN_NETLIST ?= build/pea_top/6_scan.v
TOP_SCAN_TILE_NETLIST ?= $(firstword $(wildcard build/pea_tile/final.v) build/pea_tile/6_scan.v)
TOP_SCAN_REPORTS ?= build/pea_top/reports
TOP_SCAN_DIR ?= build/pea_top/scan_sim

pea_top-scan-sim: | $(KIT_LIBS)
	sh tests/scan_top/run.sh $(TOP_SCAN_NETLIST) $(TOP_SCAN_TILE_NETLIST) $(TOP_SCAN_REPORTS)/scan_chains.txt $(TOP_SCAN_DIR)

# The cuts are placed 20 flops before the end of each chain, among the top's own flops.
pea_top-scan-sim-bad: | $(KIT_LIBS)
	@mkdir -p $(TOP_SCAN_DIR)/bad
	@for chain in 3 8; do \
	  position=$$(awk -v chain=$$chain '$$1 == chain { last = $$2 } END { print last - 20 }' $(TOP_SCAN_REPORTS)/scan_order.txt); \
	  if [ $$chain = 3 ]; then source=$(TOP_SCAN_NETLIST); else source=$(TOP_SCAN_DIR)/bad/cut_3.v; fi; \
	  python3 tests/scan/cut_chain.py $$source $(TOP_SCAN_REPORTS)/scan_order.txt $$chain $$position \
	    $(TOP_SCAN_DIR)/bad/cut_$$chain.v || exit 1; \
	done
	@if sh tests/scan_top/run.sh $(TOP_SCAN_DIR)/bad/cut_8.v $(TOP_SCAN_TILE_NETLIST) $(TOP_SCAN_REPORTS)/scan_chains.txt \
	  $(TOP_SCAN_DIR)/bad > $(TOP_SCAN_DIR)/bad/run.log 2>&1; then echo "the top scan test passed two cut chains"; exit 1; fi
	@grep -E "^ +[0-9] .*FAIL$$|^SCAN FAIL" $(TOP_SCAN_DIR)/bad/run.log
	@test "$$(grep -cE '^ +[0-9] .*FAIL$$' $(TOP_SCAN_DIR)/bad/run.log)" = 2 && \
	  grep -qE '^ +3 .*FAIL$$' $(TOP_SCAN_DIR)/bad/run.log && grep -qE '^ +8 .*FAIL$$' $(TOP_SCAN_DIR)/bad/run.log || \
	  { echo "the top scan test did not fail exactly chains 3 and 8"; exit 1; }

.PHONY: pea_top-scan-sim pea_top-scan-sim-bad
