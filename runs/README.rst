Runs
====

One row a run that decided something, failed runs included. Timing is setup
at SS with scan flops, clock gates, 5% derates and 35 ps uncertainty; "ideal"
means before the clock tree. Hold is at FF. Records of each run stand beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - tile_first_synthesis
     - tile
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 2,801
     - 20,542
   * - top_placement (first synthesis)
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,676
     - 14,465
   * - tile_placement (first)
     - tile
     - detailed placement
     - -711.5
     - -2,061.5
     - not run
     - not run
     - not run
     - 3,025
     - --
   * - tile_placement
     - tile
     - detailed placement
     - 0 (ideal)
     - 0
     - not run
     - not run
     - not run
     - 3,038
     - 20,057
   * - top_placement (first)
     - top
     - detailed placement
     - -352.1 (ideal)
     - -43,830
     - not run
     - not run
     - not run
     - --
     - --
   * - top_placement
     - top
     - detailed placement
     - +22.7 (ideal)
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 70,790 with macros
     - 18,255
   * - backend_first_pass
     - tile
     - global route
     - -22.6
     - -90.1
     - -9.6
     - 0
     - not run
     - 3,268 (60%)
     - 21,690 before hold repair
   * - backend_first_pass
     - top
     - global route
     - -9.4
     - -324.8
     - -6.5
     - 0
     - not run
     - 71,410 with macros
     - 33,512
   * - tile_route (83.16 um)
     - tile
     - detailed route
     - --
     - --
     - --
     - 0 after two rounds
     - 21,684 after the first pass, stopped
     - 3,302 (61%)
     - --
   * - tile_route
     - tile
     - detailed route, extracted
     - -8.0
     - -21.1
     - -15.2
     - 0
     - 0
     - 3,307 (57%)
     - 22,543
   * - tile_route, sign-off
     - tile
     - post-route repair
     - +1.8
     - 0
     - +3.2
     - 0
     - 0
     - 3,279 (56.5%)
     - 22,553
   * - top_route
     - top
     - global route, after repair
     - 0
     - 0
     - +4.4
     - 0
     - 287 after seven detailed-route passes, stopped
     - 74,698 with macros
     - about 35,390
   * - power (own scripts)
     - tile, top
     - routed tile, top at global route
     - --
     - --
     - --
     - --
     - --
     - idle 22.7% / 23.3%, partial 37.9% / 39.0%
     - --
   * - idle_gating
     - tile
     - detailed placement
     - 0 (ideal)
     - 0
     - not run
     - not run
     - not run
     - 3,045 (52%)
     - 20,103
   * - idle_gating, ECO and sign-off
     - tile
     - timing ECO, sign-off (SIGNOFF PASS)
     - +9.4
     - 0
     - +2.1
     - 0
     - 0
     - 3,273 (55.9%)
     - 20,558 synthesized
   * - top_gated
     - top
     - global route, after repair
     - -27.9
     - -123.8
     - +5.1
     - 0 (M2 at 0.3)
     - --
     - 74,779 with macros
     - --
   * - top_gated
     - top
     - detailed route, extracted
     - -30.0
     - -99.1
     - -6.5
     - 0
     - 0 in 13 passes
     - 74,779 with macros
     - --
   * - top_gated, sign-off
     - top
     - post-route repair, timing ECO, sign-off (FAIL: electrical, clocks)
     - +1.7
     - 0
     - +0.5
     - 0
     - 0
     - 2,467.7 cells, 71.3% with macros
     - 20,532 placed
   * - power_figures
     - tile
     - sign-off power and IR only, full-load window
     - --
     - --
     - --
     - --
     - --
     - power 4.41 to 10.72 mW, IR 0.19% to 0.26%
     - --
   * - tile_outline
     - tile
     - detailed placement
     - 0 (ideal)
     - 0
     - not run
     - not run
     - not run
     - 3,042 (53%)
     - 20,069
   * - tile_outline
     - tile
     - global route, after repair
     - 0
     - 0
     - +5.1
     - 0
     - not run
     - 3,305 (58%)
     - --
   * - tile_outline (first placement)
     - top
     - global placement, diverged (GPL-0305)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - tile_outline (placed tile's views)
     - top
     - clock tree, stopped (RSZ-0060)
     - -107.1 (ideal, placed)
     - -2,177
     - -523
     - not run
     - not run
     - --
     - --
   * - tile_outline
     - top
     - detailed placement
     - -76.6 (ideal)
     - -938.7
     - not run
     - not run
     - not run
     - 73,383 with macros
     - 17,725
   * - tile_outline
     - top
     - global route, after repair
     - -26.3
     - -47.2
     - +5.0
     - 0
     - not run
     - 73,618 with macros
     - --
   * - handoff
     - both
     - hand-off views of the final databases (view against flat top: 1,005 port checks over 8 ps at SS)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - mau_e7_registers
     - tile
     - synthesis to post-route repair, rtl check (floorplan and repair databases)
     - --
     - --
     - --
     - --
     - --
     - 2,804
     - 20,550
   * - top_closure (clock from M5)
     - top
     - global route, after repair
     - -6.4
     - --
     - +4.3
     - 0
     - not run
     - 75,618 with macros
     - --
   * - top_closure (clock from M4)
     - top
     - global route, after repair
     - 0.0
     - 0.0
     - +6.9
     - 0
     - not run
     - 75,587 with macros
     - --
   * - top_closure (clock from M4)
     - top
     - post-route repair, ECO; sign-off electrical, clocks, slack (FAIL)
     - +6.1
     - 0
     - -0.1
     - 0
     - 0 router violations
     - 75,596 with macros
     - --
   * - tile_rebuild
     - tile
     - post-route repair, ECO, sign-off (FAIL: slack)
     - -7.8
     - -13.8
     - -5.8
     - 0
     - 0
     - 3,280.1 cells, 57.9%
     - 22,509 placed
   * - make signoff of ``0f33d4c``, clean checkout
     - tile
     - to GDS, sign-off (SIGNOFF PASS); stopped at the top's tree stage
     - +5.0
     - 0
     - +3.5
     - 0
     - 0
     - 3,281.4 cells
     - 20,550 synthesized
   * - top_closure (routed tile's views, ``104a0c3``)
     - top
     - global route, after repair (port skew 59.0 ps at SS)
     - -389.8
     - -834.8
     - -20.2
     - 0
     - not run
     - 74,583 with macros
     - --
   * - top_closure (port buffers held, ``ebee9b7``)
     - top
     - detailed placement; global route after repair (port skew 67.5 ps)
     - -14.1; -64.6
     - -14.1; -452.0
     - not run; -1.4
     - 0
     - not run
     - 73,941 with macros
     - --
   * - top_closure (gates' subtrees rebuilt, ``3f07715``)
     - top
     - tree stage; global route after repair (port skew 45.6; 54.2 ps)
     - -1.0; -30.7
     - -1.0; -1,559.2
     - +6.8; +7.7
     - 0
     - not run
     - 74,552 with macros
     - --
   * - make signoff of ``d3c764e`` (top; tile as ``0f33d4c``)
     - top
     - final, sign-off (SIGNOFF FAIL: grid, ir, slack, clocks port skew 62.9 ps)
     - -6.5
     - -6.5
     - +6.8
     - 0
     - 0
     - 103,278.9 die, 72.6%
     - 23,385 placed
   * - top_closure (detoured nets buffered at global route, ``da0901d``)
     - top
     - global route after repair, on ``d3c764e``'s tree stage
     - -32.9
     - -805.4
     - +6.3
     - 0
     - not run
     - 74,514 with macros
     - --
   * - make signoff of ``e678edc`` to ``92a2d35``, clean clone (both levels)
     - tile
     - final, sign-off (SIGNOFF PASS)
     - +4.2
     - 0
     - +3.8
     - 0
     - 0
     - 5,878.7 die
     - 20,550 synthesized
   * - same run
     - top
     - final, sign-off (SIGNOFF FAIL: slack open; grid, ir, clocks on emptied pending rows; levels on run order); port skew 52.9 ps
     - -16.6
     - -16.6
     - +4.5
     - 0
     - 0
     - 103,280 die
     - 14,210 synthesized
   * - top_closure (scratch: finish and ECO stages of ``a368a14`` on the routed top of ``92a2d35``, 6 threads)
     - top
     - final, ``signoff run --only slack,clocks,electrical`` (slack fails only on the emptied pending row)
     - +14.0
     - 0
     - +4.5
     - 0
     - 0
     - 103,280 die
     - --
   * - make signoff of ``877d6fa`` to ``a368a14``, clean clone (both levels)
     - tile
     - final, sign-off (SIGNOFF PASS)
     - +4.2
     - 0
     - +3.8
     - 0
     - 0
     - 5,878.7 die
     - 20,550 synthesized
   * - same run
     - top
     - final, sign-off (SIGNOFF FAIL: slack); IR 1.08% VDD, 1.00% VSS; port skew 46.4 ps by the flow
     - -24.5
     - -64.3
     - -15.9
     - 0
     - 0
     - 103,280 die
     - 14,210 synthesized
   * - make signoff of ``086bd45`` brought to ``890db28``, clean clone (both levels)
     - tile
     - final, sign-off (SIGNOFF PASS)
     - +4.2
     - 0
     - +3.8
     - 0
     - 0
     - 5,878.7 die
     - 20,550 synthesized
   * - same run
     - top
     - final, sign-off stopped in its DRC step (slack fails: setup at one gate's enable; hold, grid, ir, clocks, electrical, routing pass); port skew 45.3 ps by the flow
     - -20.6
     - -21.3
     - +6.8
     - 0
     - 0
     - 103,280 die
     - 14,210 synthesized
   * - top_closure (scratch: ECO stage of ``be65da6`` on the routed top of ``890db28``, 6 threads)
     - top
     - final, ``signoff run --only slack,clocks,electrical`` (slack fails only on the pending rows of the scratch copy); flat timing in the functional mode passes
     - +11.3
     - 0
     - +5.0
     - 0
     - 0
     - 103,280 die
     - --
   * - make signoff of ``2873e33`` brought to ``be65da6``, clean clone (both levels)
     - tile
     - final, sign-off (SIGNOFF PASS; ``--release`` PASS)
     - +4.2
     - 0
     - +3.8
     - 0
     - 0
     - 5,878.7 die
     - 20,550 synthesized
   * - same run
     - top
     - final, sign-off (SIGNOFF PASS; ``--release`` PASS); IR 1.19% VDD, 1.00% VSS; port skew 41.3 ps
     - +11.3
     - 0
     - +5.0
     - 0
     - 0
     - 103,279 die
     - 14,210 synthesized
   * - handoff (scratch: tile views without input drivers, with clock transitions, on the build of ``be65da6``)
     - top
     - final, top on the tiles' views against the flat top, without derates: ``link_in_data`` setup -34.4 to -8.7 ps, hold +31.0 to +13.0 ps at SS; outputs' hold further off
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - handoff (scratch: top from the release build's power grid to global route on tile views without input drivers and with input transitions)
     - top
     - global route after repair; register mean at SS 687.8 ps (636.1 in the release build), port skew 72.7 ps with 58 registers over 62.5 ps
     - -19.9
     - -21.7
     - +0.2
     - 0
     - --
     - 74,643 design
     - --
   * - top_closure (release build: make signoff of ``5476a60``, clean clone, uninterrupted, 195 minutes)
     - tile
     - final, sign-off (SIGNOFF PASS; ``--release`` PASS)
     - +4.2
     - 0
     - +3.8
     - 0
     - 0
     - 5,878.7 die
     - 20,550 synthesized
   * - same run
     - top
     - final, sign-off (SIGNOFF PASS; ``--release`` PASS); IR 1.19% VDD, 1.00% VSS; port skew 41.3 ps; own checks pass but the hand-off timing comparison
     - +11.3
     - 0
     - +5.0
     - 0
     - 0
     - 103,279 die
     - 14,210 synthesized
   * - handoff (release build 1.1: make signoff of ``184cae2``, clean clone, uninterrupted, 184 minutes; final DEF and netlists byte for byte those of ``5476a60``)
     - both
     - final, sign-off (SIGNOFF PASS 26 and 28; ``--release`` PASS 27 and 29); every own check passes, the hand-off timing check included (view within 6.4 ps of the flat top at SS, 6.9 ps at FF)
     - +4.2 / +11.3
     - 0
     - +3.8 / +5.0
     - 0
     - 0
     - 5,878.7 / 103,279 die
     - 20,550 / 14,210 synthesized
   * - release_1_1_faults (scratch: make signoff of ``74bf1dc``, 8 threads)
     - both
     - final, sign-off: tile PASS 26; top FAIL on port skew alone (66.9 ps, 16 registers behind ``u_dma0.u_pick_gate`` over 62.5 ps)
     - +4.2 / +26.6
     - 0
     - +3.8 / +6.7
     - 0
     - 0
     - --
     - --
   * - release_1_1_faults (first fixes build: make signoff in a clean clone from ``c319fe6``, brought to ``10a9e70`` at the top's finish stage; top sign-off run again at ``65ffb72``)
     - both
     - final, sign-off: tile PASS 26, top PASS 28 (at ``65ffb72``); port skew 60.2 ps, IR 1.10% / 1.05%, ir-maps sums 2.16% / 2.00%; hand-off timing FAIL at ``scan_out[2]``, ``[3]`` (up to 10.4 ps)
     - +4.2 / +21.4
     - 0
     - +3.8 / +6.5
     - 0
     - 0
     - --
     - 20,550 / 14,400 synthesized
   * - release_1_1_faults (scratch: top of ``c94336e`` from its scan stage, on a copy of the first fixes build)
     - top
     - global route: the balance took out 11 tree delay buffers, leaving 135 um of clock wire unbuffered; port skew 223.8 ps; hold repair stopped (RSZ-3009)
     - -83.4 before repair
     - -3,631.1
     - -187.0
     - 0
     - --
     - --
     - --
   * - release_1_1_faults (fixes build: make signoff in a clean clone from ``c94336e``, brought to ``74b128f`` in the top's global placement)
     - both
     - final, sign-off: tile PASS 26, top PASS 28; port skew 45.7 ps, IR 1.09% / 1.02%, ir-maps sums 2.14% / 1.98%; hand-off timing PASS (5.4 ps SS, 2.5 ps FF); every own check passes; ``--release`` PASS 27 and 29
     - +4.2 / +13.6
     - 0
     - +3.8 / +5.0
     - 0
     - 0
     - 5,878.7 / 103,279 die
     - 20,550 / 14,400 synthesized
   * - bist_stopped_flag (bench ``test=bist``: old RTL of ``8e85368`` against ``d76fb77``)
     - top
     - RTL bench: 35 of 96 runs stopped soon after a stopped run read ``a000000001`` on the old RTL, 0 on the new
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - bist_stopped_flag (make signoff of ``d76fb77`` in a copy of the fixes build's clone)
     - top
     - tree stage stopped: ``invalid command name "NULL"`` in ``unbuffered_reach``
     - --
     - --
     - --
     - --
     - --
     - --
     - 14,167 synthesized
   * - bist_stopped_flag (same copy brought to ``241beee``, from the top's tree stage)
     - both
     - final, sign-off: tile PASS 26; top FAIL clocks (port skew 149.1 ps, 11 registers over), drc and lvs (GDS of the fixes build); every own check passes
     - +4.2 / +12.7
     - 0
     - +3.8 / +5.4
     - 0
     - 0 (router); GDS stale
     - 5,878.7 / 103,279 die
     - 20,550 / 14,167 synthesized
   * - bist_stopped_flag (scratch: tree and global route stages of ``12f9c24`` on the scan database of ``241beee``)
     - top
     - global route after repair; port skew 57.1 ps (61.4 ps at the tree stage), 0 registers over
     - -36.3 (two gate enables)
     - -80.9
     - +8.1
     - 0
     - --
     - --
     - --
   * - bist_stopped_flag (make signoff of ``12f9c24`` in the same copy, from detailed routing on the scratch run's tree and global route databases)
     - top
     - finish stage stopped: DRT-1231, no access point for ``u_dma0.spare_wdata[5]``'s SE pin after repair; after detailed routing port skew 58.8 ps, 0 registers over
     - -63.6 after routing (two gate enables)
     - -178.5
     - -1.6
     - 0
     - 0 after routing; 1,387 when the finish stage stopped
     - --
     - --
   * - bist_stopped_flag (same copy brought to ``46447ad``, from the top's finish stage: every wire routed again)
     - both
     - final, sign-off: tile PASS 26; top all items pass but the three pending rows, which it asks to remove; port skew 44.2 ps; flat timing fails at FF (link hold -11.6 ps, 10 paths)
     - +4.2 / +12.4
     - 0
     - +3.8 / +7.5
     - 0
     - 0 (finish and final stages' routes)
     - 5,878.7 / 103,279 die
     - 20,550 / 14,167 synthesized
   * - bist_stopped_flag (same copy brought to ``eee3bc0``, from the top's final stage: link inputs held to 35 ps in the views) -- the C24 build
     - both
     - final, sign-off: tile PASS 26, top PASS 28; port skew 44.2 ps at SS; every own check passes (flat link hold +18.8 ps at FF)
     - +4.2 / +16.9
     - 0
     - +3.8 / +7.5
     - 0
     - 0
     - 5,878.7 / 103,279 die
     - 20,550 / 14,167 synthesized
   * - bist_stopped_flag (sign-off build: make signoff of ``ea9a8c4`` in a clean clone, 210 minutes, no stop or change)
     - both
     - final, sign-off: tile PASS 26, top PASS 28; port skew 44.2 ps at SS; every own check passes (flat link hold +18.8 ps at FF); both levels' final DEF and netlist and the top's scan, global-route, routed, repaired and final databases byte for byte those of the C24 build
     - +4.2 / +16.9
     - 0
     - +3.8 / +7.5
     - 0
     - 0
     - 5,878.7 / 103,279 die
     - 20,550 / 14,167 synthesized

Present databases
-----------------

No database of this project is kept between sessions; each is rebuilt from
the committed files. The present layout of both levels is that of the
sign-off build (*BIST stopped flag after a stopped run*, section *The
sign-off build*): one ``make signoff`` of ``ea9a8c4`` in a clean clone,
which ended ``make signoff: every step passed``. The tile outline is 64.8
x 90.72 um (1.40) and the top's die 318.762 x 324.000 um (*Tile outline at
1.4 to 1*).

Open items
----------

Open items stand in ``signoff/pending`` with their figures. The bench has no
open item (``tb/pending`` is not used).

``signoff/pending`` is empty, and the sign-off build passes without a
pending row. ``signoff run --release`` passes at both levels on it (27 and
29 checks). The flow's own tile views stay as they are (design review
C20); the top's ECO keeps 35 ps of hold at the tiles' link inputs in the
views for that difference.

Weaknesses of the checks that are not pending rows are listed in
*Houilles-PEA own checks*, section *Weaknesses*. What each run did not run
is noted in its record.

RTL freeze
----------

The RTL is frozen at commit ``c979734``: the files in ``rtl/`` as they stand
there. It was first frozen at commit ``1c76bf9`` after the clock gating of
commit ``c36a7ec``, called for by the idle power ratio (``pea_tile
idle_cells_pct 22.7 (bar 15.0)``, ``make power-ratios`` on the routed tile
of commit ``a4a7b1a``), and the tile signs off on that RTL. The freeze was
declared again at ``c979734``, whose one change is the MAU's stage-E7
registers, called for by the ``rtl`` check's report on the ``[[retimed]]``
entry (``note: not a full proof: 18 of 9695 compare points rest on 20000
random cycles``, design review C7). From the freeze on, coverage runs in CI
with the bench and the mutants, and every later RTL change names the report,
review finding or failing test that calls for it. Two have followed, both in
the top's BIST and ring and neither in the tile: ``b189e65`` (design review
C21, the bench case of a core reset at ``s + 1`` to ``s + 5``) and
``d76fb77`` (C24, the bench cases of a run stopped soon after a stopped run,
*BIST stopped flag after a stopped run*).
