# BIST THROUGH THE RING
# BIST is started and read back through the ring on gate-level netlists, the latest of each level, once
# clean and once with one stuck memory bit. The check must fail when that bit is injected and not expected.
# The netlists are not prerequisites, so that an old date never starts a rebuild of the layout.
BIST_TOP_NETLIST ?= $(firstword $(wildcard build/pea_top/final.v) $(wildcard build/pea_top/6_scan.v) \
  build/pea_top/1_synth.v)
BIST_TILE_NETLIST ?= $(firstword $(wildcard build/pea_tile/final.v) $(wildcard build/pea_tile/6_scan.v) \
  build/pea_tile/1_synth.v)
BIST_DIR ?= build/bist_ring

bist-ring:
	TOP_NETLIST=$(BIST_TOP_NETLIST) TILE_NETLIST=$(BIST_TILE_NETLIST) OUT_DIR=$(BIST_DIR) sh tests/bist_ring/run.sh clean fault

bist-ring-bad:
	@mkdir -p $(BIST_DIR)/bad
	@if TOP_NETLIST=$(BIST_TOP_NETLIST) TILE_NETLIST=$(BIST_TILE_NETLIST) OUT_DIR=$(BIST_DIR)/bad \
	  sh tests/bist_ring/run.sh unexpected > $(BIST_DIR)/bad/run.log 2>&1; then \
	  echo "the BIST check passed a stuck bit that it did not expect"; exit 1; fi
	@grep -E '^(FAULT|BIST FAIL|the status differs)' $(BIST_DIR)/bad/run.log
	@grep -q 'the fail bit of the faulty macro' $(BIST_DIR)/bad/run.log || \
	  { echo "the BIST check failed without naming the faulty macro"; exit 1; }

.PHONY: bist-ring bist-ring-bad
