BIST stopped flag after a stopped run
=====================================

The mend of design review C21 left a case of the same cause. A run stopped
soon after an earlier stopped run could read as never started. The mend
changes the RTL of a laid-out design, so the top was built again from
synthesis with ``make signoff``. The tile's RTL and flow did not change.

Fault
-----

The C21 mend held a stop flag in the core until ``pea_ring`` sent it back
on ``bist_release``. The release stayed high for about three ``clk_ring``
cycles after the core had dropped the flag (one ``clk_ring`` flop after the
synchronized flag fell, then two ``clk`` synchronizer stages). A second core
reset in that time set the flag for one ``clk`` cycle only, which no
``clk_ring`` edge need sample, or set it while the first flag was still
high, so the ring saw one rise. The ring had meanwhile cleared aborted on
the second run's busy rise, and nothing set it again.

The case: run A stopped by a one-cycle core reset at edge ``e``, run B's
request updated ``d`` clk edges before the first clk edge ``c`` after it
(``e = c - d``), so B starts at ``s = c + 2``, in A's drain for small
``d``, and a second one-cycle core reset at ``s + k``. The bench now runs 96
such cases in ``test=bist``, with ``d`` from 1 to 60, ``k`` from 1 to 16 and
the ring's phase against ``clk`` from 30 ps to 1.22 ns, each read 8 ring
cycles after ``flag_ready`` is high again.

.. code-block:: text

   old RTL (8e85368)   BENCH FAIL: 35 of 96 cases read a000000001
     B's request at e + 36, its reset at s + 6, ring phase 0.83 ns: e = 162773, status a000000001, expected a000000009
     B's request at e + 4, its reset at s + 10, ring phase 0.03 ns: e = 168639, status a000000001, expected a000000009
   new RTL (d76fb77)   BENCH PASS: 96 of 96 read a000000009

The model (``tb/pea_model.sv``) flags the same 35 cases on its own, as
``ring_so`` mismatches. It needed two changes for these cases: a request
that reaches the core before ``r + 2`` now starts a run in the reset's
drain, which no port shows, and aborted is expected three ring cycles after
the stop.

Fix
---

``pea_bist`` keeps ``stopped`` as a level. A core edge that samples
``rst_n`` low while a run is busy sets it, the next start clears it, and so
does a ring reset through ``bist_clear``, which takes priority over a stop.
``rst_n`` leaves it alone, so it always describes the last run. The ring
reads it through a ``sync_2ff`` like done, and the aborted bit is that copy
masked for the two ``clk_ring`` edges after a ring reset, until the
synchronizer holds a value that the core sampled after the clear. The
ring's aborted register and its copy of busy are gone.

The other crossings were checked for the same fault by reading the RTL.
``bist_clear`` is high for at least one ``clk_ring`` cycle (eight ``clk``
cycles), so the core always samples it. The request crosses as a level
and starts a run on its synchronized rise, which the acknowledge bit
reports back, so a request cannot merge with an earlier one. The status
bits are levels.

Results
-------

``signoff run --only lock,design,bench,mutants,coverage`` on the top at
``d76fb77``: every run passes, mutants all caught (30 of 30, 20 of 20),
line and branch coverage 100%. The bench's ``test=bist`` run takes 8.1 s
(3.9 s before). Local CI (``.ci/run`` in a clean clone, empty HOME) passed
on ``241beee`` in 9 minutes.

The first build, ``make signoff`` in a copy of the fixes build's clone
brought to ``d76fb77``, rebuilt the top from synthesis and stopped in the
tree stage:

.. code-block:: text

   Error: cts.tcl, 124 invalid command name "NULL"
   "[$block findInst [get_full_name $cell]] getBBox"  (procedure "unbuffered_reach" line 9)

The tree now put a delay buffer ahead of ``u_dma1.g_queue[0].u_entry_gate``,
and ``findInst`` does not find a name with brackets in the form that
OpenSTA prints. ``241beee`` takes the cell with ``sta::sta_to_db_inst``. No
tree delay buffer of the fixes build fed such a cell.

Build of ``241beee``
--------------------

``make signoff`` in the same copy, brought to ``241beee``, ran from the tree
stage of the top on. The tile's own checks and sign-off ran again on its
unchanged databases (``SIGNOFF PASS pea_tile: 26 passed``). The top routed
with 0 violations and met timing, but its sign-off failed:

.. code-block:: text

   SIGNOFF FAIL pea_top (not signed off): 25 passed; failed: drc, lvs, clocks
   clocks port_skew/func/SS/clk 0.14906 ns (at most 0.0625), u_bcast.bc0_valid$_DFF_P_/CLK at 0.7666, mean 0.6176; 11 of 902 port registers over
   drc gds/cells 360622 cells differ between the GDS and the database: _10646_ (INVx1_ASAP7_75t_R) is not at its place in the GDS ...

Setup was +12.7 ps at SS, hold +5.4 ps at FF, IR drop 1.06% (7.39 mV) and
power 223.26 mW, with 14,167 synthesized cells. Every own check passed on
this layout: flat timing in all four runs, scan shift through every chain,
BIST through the ring on the final netlists, the four-state reset check,
the hand-off check at SS and FF, power ratios (idle 7.7%, partial 31.7% at
the top) and the IR maps (sums 2.08% VDD and 2.10% VSS at 1.25 x full load).

Two faults stood behind the failures.

* Port skew. The tree builder had hung the broadcast registers at the west
  edge and three of the ring's ``clk`` flops under leaves far to the east,
  and ``split_leaves`` moved their copies to the registers. Five split
  leaves were then fed over 144 to 211 um of wire (``clkbuf_split_6``:
  ``fed over 210.9 um, no tree pin within 50 um comes within 15 ps of its
  parent``), and ``balance_branches`` fed anew only late clock gates, so
  these registers stood up to 178.9 ps after the mean at the tree stage.
  ``12f9c24`` feeds a late ungated leaf the same way as a late gate, by a
  buffer of its own at an earlier tree pin, within 80 um for a leaf. With
  the gates' 60 um, ``clkbuf_split_17`` and ``18`` found no pin within 95 ps
  of their aim.
* DRC and LVS read the GDS of the fixes build. ``final.def`` has no recipe
  of its own, so make kept the old ``final.gds`` after the final stage had
  written a new DEF in a build that started from an earlier build's files.
  A clean checkout has no GDS to keep, which is why no earlier build showed
  it. ``12f9c24`` makes the GDS depend on ``final.odb`` as well.

.. list-table:: Clock skew of the top at SS (port skew bar 62.5 ps)
   :header-rows: 1

   * - Run
     - Tree stage
     - Global route
     - Final
   * - fixes build (``74b128f``)
     - 42.3 ps
     - 49.0 ps
     - 45.7 ps
   * - build of ``241beee``
     - 178.9 ps, 12 over
     - 160.5 ps, 31 over
     - 152.8 ps, 12 over
   * - tree and global route stages of ``12f9c24`` (scratch, on the scan
       database of ``241beee``)
     - 61.4 ps, 0 over
     - 57.1 ps, 0 over
     - --

At global route after repair, ``12f9c24`` leaves setup at -36.3 ps and
-28.1 ps at the enables of ``u_bist.u_fail_gate`` and ``u_dma0.u_try_gate``,
two gates fed anew at the tree stage, and -14.1 ps at ``u_tile_4/scan_en``,
which only the flow times in the functional mode. Every other functional
endpoint has at least +7.5 ps, and hold +8.1 ps. The finish stage swaps
gate flavors and balance buffers for such enables.

Build of ``12f9c24``
--------------------

The build of ``12f9c24`` ran in the same copy. The tree and global route
databases of the scratch run above, which the same scripts give from the
same scan database at 8 threads, were put in place, and ``make signoff``
went on from detailed routing at 19:18. Detailed routing ended with 0
violations, port skew 58.8 ps at SS with no register over the bar, and
setup -63.6 ps at SS before the finish stage (-45.6 ps in the fixes build
at the same point), again at the enables of the two gates fed anew:

.. code-block:: text

   u_bist.u_fail_gate.u_icg/ENA (ICGx4_ASAP7_75t_R) 1573.4 1637.0  -63.6 (VIOLATED)
   u_dma0.u_try_gate.u_icg/ENA (ICGx4_ASAP7_75t_R) 1552.0 1599.8  -47.8 (VIOLATED)

The finish stage's repair then met setup and hold on its estimate (9
endpoints repaired, 84 hold buffers), but the detailed router's pass over
the 1,084 changed nets stopped at 20:34 in its second iteration, with 1,387
violations left:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dma0.spare_wdata\[5\]$_DFF_P_/SE does not have access point
   Error: finish.tcl, 90 DRT-1231

A second run of the finish stage on the same routed database (scratch,
stopped once its detailed routing had begun, with no result) read the flop
and its neighbours before that pass. The flop stands at (315.144, 167.400) um, 3.1 um inside
the core's east edge beside the row-end tap cells, and it and the eight
cells next to it have the same masters, places and orientations as after
detailed routing, where the pin was routed. So the repair did not move
them, and the access point was lost in the incremental pass itself. No
final database, sign-off or own check of ``12f9c24`` exists.

The stop in the finish stage
----------------------------

A scratch session read the database that the finish stage held just before
its detailed route (written by a wrapper of ``detailed_route``) and routed
it again at 8 threads, in the same session up to three times:

1. The first attempt stopped as the stage had, at the same pin, after 20%
   of the 2nd optimization iteration with 1,387 violations.
2. The wires of that pin's net (``net8886``, 44 pins, a scan-enable net)
   were taken off and the route run again. It stopped in its 2nd iteration
   at ``u_dma1.queue_data[220]``'s SE pin, on net ``net8864``.
3. With that net's wires off as well, the third attempt passed the 2nd
   iteration but stalled: 3,397, 3,093, 2,934 and 2,911 violations after
   iterations 2 to 5, against 1,405 after the first attempt's iteration 1.
   It was stopped. A second ``detailed_route`` in one session starts from
   the router's state of the first (its iteration 0 opened with the first
   attempt's 1,387 violations), so this attempt does not show what a fresh
   session would give.

The routed DEF of ``12f9c24`` shows how the kept wires met the two pins.
Both flops are ``SDFHx1_ASAP7_75t_L`` in R0, whose SE pin is an M2 bar from
x = 0.211 to 1.229 um of the cell with M1 stubs at both ends. The wire of
``net8886`` reaches the pin on M2 at x = 316.341 to 316.350 um, 1.197 to
1.206 um into the cell, so at the bar's east end, and that of ``net8864``
at 1.197 to 1.224 um, also at the east end. The pin's preferred access
point in the routed database is at (0.225, 0.045) um on M1, at the west
end. The router stops with DRT-1231 when a window that holds a net's wire
at a pin holds none of that pin's access points; the access points of the
incremental run could not be read, since the Tcl and Python interfaces of
this OpenROAD do not wrap ``dbMPin::getPinAccess``. So what stands is that
the kept wires met these pins away from the west end, where the routing
stage had reached them, and that the incremental pass found no access
point next to them. Why its access points differ from the routing stage's
was not traced.

``c4cb027`` and ``46447ad`` route every wire again in the top's finish
stage: after the global route's incremental pass, which still routes only
the changed nets, every signal and clock net loses its wires, and the
detailed router starts from the guides as the routing stage does. With the
wires taken off before that pass (``c4cb027``), the pass ran for 17
minutes on one thread and was stopped; ``46447ad`` takes them off after it.
The final stage's ECO still routes only the nets it changed.

Build of ``46447ad``
--------------------

``make signoff`` in the same copy, brought to ``46447ad`` at 22:32, with
make's timestamps set by hand so that the top ran again from its finish
stage and the earlier stages' databases of the build of ``12f9c24`` were
kept (the two commits change only ``reroute_changed``, which the finish
and final stages call, and the top's finish stage). It ran 106 minutes
and ended ``make signoff: a step failed``.

* Finish stage: the repair as before (121 cells, 84 hold buffers), then
  32,049 nets routed again from the guides, 0 violations after the 16th
  iteration; the stage took 58 minutes. The final stage's ECO routed 17
  nets again, with 0 violations.
* Tile: ``SIGNOFF PASS pea_tile: 26 passed`` on its unchanged databases.
* Top: ``SIGNOFF FAIL pea_top (not signed off): 25 passed; failed: drc,
  lvs, clocks``, where each of the three failed only on its pending row:
  ``fail pending/*: nothing fails under the pending row pea_top:clocks:
  remove the row``, and the same for ``drc`` and ``lvs``. Every other item
  passed: setup +12.4 ps at SS, hold +7.5 ps at FF, 223.19 mW. The flow's
  clock report gave port skew 44.2 ps at SS, 0 registers over the bar.
* Own checks: scan shift, BIST through the ring, xcheck, the hand-off check
  at SS and FF, SLVT shares (11.3%, 8.4%), power ratios (idle 5.7% and
  7.8%, partial 29.8% and 31.7%) and the IR maps (top 1.62% VDD and 1.68%
  VSS at 1.25 x full load, sums 2.22% and 2.27%) passed, and each planted
  fault failed as it must. Flat timing failed at FF in both modes:

.. code-block:: text

   link          hold        -11.6       16.8      -28.4        -82.4       10      2037
   FAIL hold slack -11.6 ps, TNS -82.4 ps
   flat timing FF func flat: FAIL

The eleven link paths from ``u_tile_1`` into ``u_tile_2`` held by -11.6 to
+0.5 ps flat and by 16.8 to 28.8 ps in the tiles' views, 28.3 to 28.5 ps
apart; no other link input of any tile held by less than 35 ps in the
views at FF, and none at SS (scratch ``sta`` sessions on the final
netlists and SPEF, as ``make flat-timing`` loads them). ``u_tile_2`` took
its clock 34.5 ps after the registers' mean at FF and ``u_tile_1`` 3.4 ps
before it (finish stage, after the balance), so each link register of
``u_tile_2`` captured 38 ps after its source launched. The flat read
derates each tile's own clock tree past the top's common point, early at
the launching tile and late at the capturing one, where a view has one arc
(design review C20); the top's sign-off times the tiles by the views and
passed. ``828eaec`` holds the tiles' link inputs to 35 ps in the views in
the top's ECO (the 28.5 ps and the ECO's 5 ps floor, rounded up), and
``eee3bc0`` removes the three pending rows.

The C24 build: ``eee3bc0``
--------------------------

``make signoff`` in the same copy, brought to ``eee3bc0`` at 00:29, with
make's timestamps set so that the top ran again from its final stage (the
ECO), the stage that ``828eaec`` changes. It ran 49 minutes and ended
``make signoff: every step passed``.

* The ECO found 14 endpoints under their floors: three register scan
  inputs under 5 ps and the eleven link inputs of ``u_tile_2`` under 35 ps
  in the views. Each link input got one delay cell (``HB1xp67`` or
  ``HB2xp67``), which took it from 16.1 to 28.1 ps to 40.4 to 44.4 ps at
  the worse of SS and FF, with at least 883 ps of setup left. 28 nets were
  routed again, with 0 violations.
* Tile: ``SIGNOFF PASS pea_tile: 26 passed``.
* Top: ``SIGNOFF PASS pea_top: 28 passed``. Functional setup +16.9 ps at
  SS (into ``u_dma1.u_spare_gate``'s enable), hold +7.5 ps at FF, port
  skew 44.2 ps at SS (46.7 ps at TT and FF) with no register over the bar;
  shift setup +994.3 ps at SS, hold +7.5 ps at FF; IR drop 0.99% VDD
  (6.91 mV at ``delaybuf_28_clk``) and 1.10% VSS (7.72 mV at
  ``clkbuf_0_clk``); 223.19 mW; wire 933,934 um.
* Flat timing passes in all four runs. At FF in the functional mode the
  flat top holds by +5.0 ps overall (inside the tiles) and the link paths
  by +18.8 ps (43.0 ps in the views).
* Every other own check passes: scan shift through every chain of both
  final netlists, BIST through the ring, xcheck, the flow gate in shift on
  both final layouts, the hand-off check at SS and FF (largest nominal
  difference 3.9 ps), SLVT shares 11.3% and 8.4%, power ratios (idle 5.7%
  and 7.8%, partial 29.8% and 31.7%) and the IR maps (top 1.62% VDD and
  1.68% VSS at 1.25 x full load, sums 2.22% and 2.27%). Each planted fault
  failed as it must.

``signoff run --release`` at each level on this build, each with its own
``--out``, gave ``SIGNOFF PASS pea_tile: 27 passed`` and ``SIGNOFF PASS
pea_top: 29 passed`` (``lock`` not applicable in the clone). Not run on
this build: one uninterrupted ``make signoff`` of ``eee3bc0`` in a fresh
clone, started at 00:30 at the lowest priority and not ended when this was
written. The tile's stages did not run on the
commits after ``d76fb77``; that they would give the same tile rests on a
reading of the two changes that its stages read (``reroute_changed`` with
its default scope, and the ECO's floor for listed pins, of which the tile
lists none).

Not run: the bench cases with a second core reset longer than one cycle,
and the new cases on a netlist outside the sign-off command's ``gatesim``.

The sign-off build
------------------

``make signoff`` of ``ea9a8c4`` in a clean clone (``git clone`` of the
repository, an empty ``build/``, 8 threads a run, ``SIGNOFF_JOBS`` 4, an
environment of ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``HOME`` only), started at 02:08 on 2026-12-26 and run without a stop, a
restart or a change. No timestamp was set by hand and no database was taken
from another run. It ran 210 minutes and ended ``make signoff: wall time
210 minutes`` and ``make signoff: every step passed``. ``ea9a8c4`` differs
from ``eee3bc0`` in records only. The clean ``make signoff`` of ``eee3bc0`` started at
00:30 on 2026-12-26 (previous section) stopped with its session in the top's
scan stage, after its tile had given ``SIGNOFF PASS pea_tile: 26 passed``
with the same tile ``final.def`` and ``final.v`` (``cmp``).

* Tile: ``SIGNOFF PASS pea_tile: 26 passed``: setup +4.2 ps, hold
  +3.8 ps, 10.806 mW, 20,550 synthesized cells. Its ``final.def`` and
  ``final.v`` are byte for byte those of the C24 build, whose tile is that
  of the fixes build (``cmp``). So the tile's stages, run here on the flow of
  ``ea9a8c4``, give the tile that the C24 build took from the fixes build,
  which the C24 build rested on a reading of the code for.
* Top: ``SIGNOFF PASS pea_top: 28 passed``. Functional setup +16.9 ps at
  SS, hold +7.5 ps at FF, port skew 44.2 ps at SS (46.7 ps at TT and FF)
  with no register over the bar; shift setup +994.3 ps at SS, hold +7.5 ps
  at FF; IR drop 0.99% VDD (6.91 mV at ``delaybuf_28_clk``) and 1.10% VSS
  (7.72 mV at ``clkbuf_0_clk``); 223.19 mW; wire 933,934 um; 14,167
  synthesized cells.
* The top's ``6_scan.odb``, ``8_grt.odb``, ``9_route.odb``,
  ``10_repair.odb``, ``final.odb``, ``final.def`` and ``final.v`` are byte
  for byte those of the C24 build (``cmp``). Its ``final.gds`` differs only
  in the dates of its library and structure records: a digest of every
  record with those dates left out is the same for both files.
* Flat timing passes in all four runs. At FF in the functional mode the
  flat top holds by +5.0 ps overall and the link paths by +18.8 ps (43.0 ps
  in the views).
* Every other own check passes: scan shift through every chain of both
  final netlists (top chains 3,132 to 3,141 flops, the ring chain 116), BIST
  through the ring (``a000000005`` clean, ``a010000005`` with the planted
  fault), xcheck, the flow gate in shift on both final layouts, the
  hand-off check at SS and FF (largest nominal difference 3.9 ps at SS and
  3.2 ps at FF), SLVT shares 11.3% and 8.4%, power ratios (idle 5.7% and
  7.8%, partial 29.8% and 31.7%) and the IR maps (top 1.62% VDD and 1.68% VSS
  at 1.25 x full load, sums 2.22% and 2.27%). Each planted fault failed as
  it must.
* The routed top's picture (``make pea_top-route-picture``) and the IR maps
  are byte for byte those committed from the C24 build.

``signoff run --release`` at each level on this build, each with its own
``--out`` outside the clone, 05:40 to 05:56, gave:

.. code-block:: text

   SIGNOFF PASS pea_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the clone; ``signoff lock`` in the working
checkout gives ``LOCK PASS``.

Not run on this build: the bench cases with a second core reset longer
than one cycle, and the new cases on a netlist outside the sign-off
command's ``gatesim``.
