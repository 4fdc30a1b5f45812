Top routing
===========

The top was built again from its floorplan on the routed tile's views
(67.0 x 89.91 um, clock latency 272.2 ps at SS and 167.6 ps at FF), which
makes the die 327.4 x 322.4 um. The floorplan rule check passed on the
placed top (every band, strip and gap at most 12 um, pin channels 6.1 um).
Each stage ran with 4 threads. Placement, scan and the clock tree ran from
make; the later stages ran as the stage commands themselves, because make
would have started again from synthesis:

.. code-block:: text

   make pea_top-place pea_top-check-floorplan pea_top-scan pea_top-cts
   LEVEL=pea_top BUILD_DIR=build/pea_top openroad -threads 4 -exit flow/pea_top/grt.tcl
   LEVEL=pea_top BUILD_DIR=build/pea_top openroad -threads 4 -exit flow/pea_top/route.tcl

Reports are in ``build/pea_top/reports/`` (``scan_chains.txt``,
``scan_order.txt``, ``cts.txt``, ``8_grt_before.txt``, ``8_grt_clock.txt``,
``9_route_drc.rpt``).

Scan chains
-----------

Each of the eight core chains runs from ``scan_in[k]`` through chain ``k`` of
every tile in index order, as the RTL strings them, and then through a region
of the top's own ``clk`` flops to ``scan_out[k]``. The nets between the tiles
stay as the RTL has them, because the tiles' scan inputs are macro inputs that
equivalence compares. The regions come from halving the flops across the
longer side until there are eight of nearly equal count, and each is ordered
from ``scan_out[k]`` backwards by nearest neighbour. The 114 ``clk_ring``
flops form chain 8, from ``scan_ring_in`` to ``scan_ring_out``, which now sit
on the east edge beside the ring's other pins. A synchronizer's first stage is
always followed by its own second stage (37 synchronizers), so no chain ends
on a first stage.

.. code-block:: text

   chain input         output        length  branches  wire_um
   0     scan_in[0]    scan_out[0]     3141        12   1203.0
   4     scan_in[4]    scan_out[4]     3132        37   1004.9
   8     scan_ring_in  scan_ring_out    114         0    820.7

The top's shift simulation (``tests/scan_top/run.sh``) on the scan stage's
netlist and the routed tile's netlist shifted a flush and a pattern through
all nine chains at the lengths in the report (``SCAN PASS``).

No lockup latch is used. Before hold repair, 226 of the 1,297 scan inputs
(top flops' SI and the tiles' ``scan_in``) missed hold at FF, by up to
79 ps, nearly all where a link crosses from one clock branch to another.
Hold repair put 286 delay cells ahead of 269 scan inputs, and every link met
hold after the clock tree stage. A latch at each of the 258 branch changes
would cost about as many cells.

Scan enable into the ring
-------------------------

The first global route missed by 9.4 ps from ``scan_en`` to the scan enables
of the ``clk_ring`` flops. Those paths fell under the 1,250 ps bound from
``clk`` to ``clk_ring``, which counts the input delay from the mean ``clk``
arrival (about 600 ps) but leaves out the capture tree. The tester applies
``scan_en`` to each domain with that domain's own clock, so ``scan_en`` now
has a 250 ps budget on each clock, and each budget times only its own
domain's flops (two ``set_false_path -setup`` lines, with their reason, in
the functional SDC). Those lines apply only in the flow, where ``scan_en``
is left free for hold repair. Sign-off holds ``scan_en`` low in functional
mode, as it does for the tile, because the false paths took away the bound
of the ``clk_ring`` to ``clk`` crossings into the broadcast clock gates' SE
pins, which the early sign-off run in CI rejected.

Clock tree
----------

Every top register is a port register, because ``scan_en`` reaches them all in
the functional mode, so all 1,119 ``clk`` registers must lie within 62.5 ps of
their mean at every corner. The first pass had 36 beyond that at SS. Three
causes were found:

* The tree builder balances the 16 clock gates' branches against the ungated
  registers only coarsely. After the tree alone the branches' means lay from
  -32 to +24 ps about the registers' mean, and the row B broadcast branch
  stayed 70 to 80 ps early in every run.
* Legalizing the tree's buffers and later the hold buffers moved clock gates
  (one by 26 um) and timing repair resized them, which shifted whole branches
  by up to 45 ps.
* The leaf buffers stand on the tree's own grid while the top's registers
  stand thinly in long bands, so some leaves ran 50 to 90 um of wire. 240
  register clock pins had more than 60 ps of slew at TT, and those leaves
  were the latest registers. The ICGx1 gates drove their branches' first
  buffers with 330 ps of slew.

The fixes are in the clock tree script: every gate is taken to ICGx4 and held
in place before the tree is built, every leaf whose registers see more than
55 ps of slew at SS gets a buffer at their centre (38 leaves), and a branch
whose mean lies more than 10 ps early against the latest register less
42.5 ps gets a delay buffer ahead of its gate, pass by pass, as does a tile
whose registers lie early (72 buffers). The tree's cells are then held for
repair and legalization.

.. list-table::
   :header-rows: 1

   * - After the clock tree stage
     - First pass (old tile)
     - First run here
     - Final
   * - Skew SS / FF (ps)
     - 139.3 / 74.6
     - 100.9 / 105.4
     - 85.8 / 72.5
   * - Port registers beyond 62.5 ps, SS / FF
     - 36 / 0
     - 1 / 15
     - 0 / 0
   * - Register clock pins over 60 ps of slew
     - --
     - 240 at TT
     - 0 at SS
   * - Tiles' registers from the mean, SS / FF (ps)
     - -23 to +9 / 0 to +26
     - -36 to +13 / +5 to +30
     - -11 to +8 / -3 to +14
   * - Hold buffers
     - 4,044
     - 1,041
     - 592
   * - Setup WNS SS / hold WNS FF (ps)
     - 0 / +3.4
     - -3.1 / +1.4
     - 0 / +5.0

SRAM clocks (design review S6)
------------------------------

The plan delayed each SRAM clock by about 70 ps after the register tree
(R8). A later SRAM clock raises the hold that every SRAM input needs and
shortens the read path, so the figures decide against it. Each SRAM clock now
has a BUFx12 of its own, fed from the pin of the ungated tree that brings it
nearest 40 ps ahead of the registers' mean at SS, and retapped where the
measured arrival misses by more than 25 ps. One more than about 120 ps early
would break the hold of the read data into the tiles and the DMA registers.
Both settings were run through the same clock tree script on this layout:

.. list-table::
   :header-rows: 1

   * - SRAM clock aim
     - 40 ps ahead (kept)
     - 70 ps after (plan)
   * - SRAM clocks from the mean, SS / FF (ps)
     - -68 to +23 / -25 to +43
     - +52 to +76 / +50 to +76
   * - SRAM inputs missing hold before repair
     - 54 (worst -24.5 ps)
     - 2,512 (worst -107.3 ps)
   * - Hold buffers at the clock tree stage
     - 592
     - 4,607
   * - Worst read path setup after repair (ps)
     - +268.5
     - +230.1
   * - Worst SRAM input setup after repair (ps)
     - +84.5
     - +80.7

Global route
------------

At the flow's 25% of each layer's tracks kept back, the global router was
still removing overflow after 20 extra iterations (45 minutes). A trial there
with two iterations left 49,568 overflows, 40,702 of them on M7 and most in one
column at x = 200 to 220 um over a tile and its strip, where M7 is the only
free layer. At 15% it routed with no overflow in 9 minutes.

Before repair the routed wires cost 90.7 ps of setup (TNS -1,225.7 ps) and
38.7 ps of hold. The worst paths were ``scan_en`` into the tiles and into the
clock gates' test enables, which sit early in the tree, and the DMA
arbitration:

.. code-block:: text

   dma0_try[14]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1758.7 1849.4  -90.7 (VIOLATED)
   u_tile_3/scan_en (pea_tile)          1350.5 1417.5  -67.0 (VIOLATED)
   u_dma1.g_queue[2].u_entry_gate.u_icg/SE (ICGx4_ASAP7_75t_R) 1567.0 1633.4  -66.4 (VIOLATED)

Repair closed both (140 hold buffers at this stage), with no overflow left.
The routed clock wires moved the branches again, so 8 registers of the row B
broadcast branch and the DMA channel 0 spare branch lay beyond 62.5 ps at SS.
The finishing script balances the branches once more on the extracted wires
before its repair.

Detailed route
--------------

Detailed routing of the global route above ran with 4 threads. Its first
pass took 34 minutes and left 22,201 violations, most of them on M2 in the
bands (6,768 end-of-line keep-outs and 2,265 shorts). The later passes
brought them down steadily:

.. code-block:: text

   pass       0       1      2      3     4     5     6
   violations 22,201  7,065  6,072  1,381  639   350   303

Most of those left after the sixth pass lie at the east edges of the tiles in the
first and last columns (x near 79 and 315 um), where each link pin on M6
meets the end of an M5 or M6 supply strap of the gap or the east strip:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:link_data\[901\] net:VSS
     bbox = (315.6350, 233.6640) - (315.6480, 233.6960) on Layer M6

They are spacings to supply wires, which the router cannot move. The fix
belongs in the top's power grid: the core straps should stop short of the
tiles' link edges (a halo on the tile grid), so that the pins can be reached
on M6.

Stale synthesis
---------------

The rebuild started from the floorplan and kept the existing synthesized
netlist, which is older than the RTL's last BIST change (done set one cycle
after the last compare). Sign-off's ``rtl`` check on this layout fails on 30
registers (``bist_busy``, ``bist_done``, the readies and the ring's status
synchronizers' sources) and 8 tile inputs. A fresh synthesis of the current
RTL passes ``rtl`` (6 of 6 items), so the top must be built again from
synthesis before it can sign off.

Sign-off
--------

While the router ran, sign-off was run on the globally routed database with
every check that does not need routed wires (``build/signoff/pea_top_pre``).
It passed lock, design, bench, coverage, mutants (100%), gatesim, size,
equivalence, structure, crossings, placement, macros, grid, levels and goals
(40 operations and 16 MACs a cycle). ``crossings`` first failed on 37
crossings between ``clk`` and ``clk_ring`` with no ``[[crossing]]`` entry;
the configuration now lists them as synchronizers. ``rtl`` fails as above.
The checks that read routed wires (timing, routing, power, IR drop, DRC and
LVS) have no result yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold WNS (ps, FF)
     - Overflow
     - DRC
     - Hold buffers
   * - placement (ideal clock)
     - -4.6 / -8.4
     - --
     - --
     - --
     - --
   * - clock tree
     - 0 / 0
     - +5.0
     - --
     - --
     - 592
   * - global route, before repair
     - -90.7 / -1,225.7
     - -38.7
     - 0
     - --
     - --
   * - global route
     - 0 / 0
     - +4.4
     - 0
     - --
     - 140
   * - detailed route, seventh pass
     - not extracted
     - not extracted
     - --
     - 303
     - --

Open
----

* The top must be synthesized again and rebuilt, because its netlist is
  older than the RTL.
* Detailed routing has not finished, so no routed database, extraction,
  post-route repair, GDS or full sign-off exists yet. The finishing script
  also balances the clock branches again on the extracted wires, which is
  untested on a routed database.
* The link pins at the east edges of the first and last tile columns need
  room from the supply straps.
* The SRAM clock pins see up to 164 ps of slew at SS, from their buffers'
  wires; whether sign-off's clock slew bar covers macro clock pins was not
  checked.
* Port skew after routing and its balance were judged only on global-route
  wires.


First sign-off run on a routed top
----------------------------------

To have a routed database to judge, detailed routing ran again from the
global route with its repair passes capped (``ROUTE_END_ITER=3``, 8 threads,
62 minutes), and left 1,381 violations. Fill, the netlist and the GDS (with
the tile's GDS merged) followed without post-route repair, and then
``signoff run signoff/pea_top.toml --out build/signoff/pea_top``. The run was
still going when the records were written; these are the checks it had
reported after 13 minutes:

.. code-block:: text

   PASS  lock, size, structure, equiv, crossings, design, bench (16 of 16), coverage, placement,
         gatesim, grid, power, parasitics, corners, macros, mutants, exceptions, constrained, sdc, ir
   FAIL  electrical   slew/func/SS: 165 pins over; worst _13035_/C 5.873 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.029025 ns, rst_n to u_dma1.read_pick[8]/D; 28 of 10866 endpoints miss
                      hold/func/FF: -0.008915 ns, dma1_req_wdata[9] to u_dma1.spare_wdata[9]/D; 18 endpoints miss
                      hold/func/SS: -0.010502 ns, dma0_wdata[26]/QN to dma1_wdata[53]/SI
   FAIL  clocks       port_skew/func/SS/clk: 0.072137 ns (at most 0.0625); 8 of 901 port registers over
                      slew/func/TT: 66.092 ps (at most 60) at dma0_rsp_rdata[40]/CLK; 6 of 1233 pins over
   FAIL  rtl          30 of 1229 registers and 8 tile inputs differ from the RTL (the netlist is older than the RTL)
   ir    VDD 0.73%, VSS 0.87% at the bump sources (macros at their Liberty power only)

Routing, DRC and LVS had not reported. The misses are those of an unrepaired
layout with open routing violations: the slew misses and most setup misses
lie on nets that the capped route left broken or detoured, the hold misses
are the post-route repair's work, and the ``rtl`` check needs the top
synthesized again. The IR figure counts the SRAMs only at their Liberty
power, so the specification's macro figures must be given to sign-off
(``power.macro_mw``) before it stands for the top.

The routed top (``make pea_top-route-picture``, from ``final.def``):

.. image:: ../doc/images/pea_top_routed.png
   :width: 420
