Houilles-PEA integration notes
==============================

``pea_top`` is handed to chip integration as one routed block. It contains
the top's own logic (broadcast and reset pipelines, cluster switch, memory
controls, two DMA channels, BIST and the register ring), eight placed
instances of the hardened tile ``pea_tile`` and 24 SRAM macros: 16
``fakeram_256x64`` data banks and 8 ``fakeram7_64x256`` line memories. The
core runs on ``clk`` at 800 MHz, the ring on ``clk_ring`` at 100 MHz. The
behaviour at the ports is specified in *Houilles-PEA interface*, and the
design in *Houilles-PEA specification*.

The sign-off figures in these notes come from the sign-off build, one
``make signoff`` of commit ``ea9a8c4`` in a clean clone (README, section
*Status*: top setup +16.9 ps at SS, hold +7.5 ps at FF, port skew 44.2 ps,
IR drop 0.99% VDD and 1.10% VSS at full load, 223.19 mW), unless a sentence
names another run. Its tile's final DEF and netlist are byte for byte those
of the fixes build of release 1.1 (``make signoff`` with the layouts of
commit ``74b128f``), whose tile figures are those of release 1.0 (``v1.0``,
commit ``5476a60``) and release 1.1 (``v1.1``, commit ``184cae2``). Those
releases carry the faults that design review C21 to C23 describe, and the
fixes build's top the fault of C24; the top was built again for each mend.
Figures measured on those earlier builds and not again on the sign-off
build name their build: the release build of release 1.1 for the hand-off
figures and other measured figures, the fixes build for some of the top's.
The top's pins, bumps, budgets and views follow the same files in all these
builds.

Budgets, loads and the memories' stated power are inputs of the design and
do not change with the build.

Build
-----

``make pea_tile-finish`` builds the routed tile (detailed route, post-route
repair to ``10_repair``, the timing ECO to ``final``, extraction in a
session of its own, GDS). ``make pea_tile-views TILE_VIEW_SOURCE=final``
writes its hand-off views (LEF, Liberty for each corner in its own session,
GDS, netlist, SPEF), and the ``pea_top-*`` targets build the top on them in
the same stages (``pea_top-place``, ``-scan``, ``-cts``, ``-grt``,
``-route``, ``-finish``). ``RF_ENTRIES`` is 32.

Views
-----

``make handoff`` writes every view of both levels from the final databases,
into ``build/handoff/pea_top/`` and ``build/handoff/pea_tile/``. It takes the
databases as it finds them and never rebuilds a layout, so it is run after
``make pea_top-finish`` (or ``make signoff``). Each level's ``sources.txt``
lists the databases that its views were written from, with their sizes and
dates. ``make handoff-pea_top`` and ``make handoff-pea_tile`` write one level.
From an empty ``build/handoff/`` the whole set took 22.5 minutes with
``THREADS=4`` (commit ``a35af49``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Written by
   * - Layout
     - ``pea_top.gds``
     - ``build/pea_top/final.gds``: the top streamed from its DEF by KLayout
       with the kit's cell layouts and the tile's GDS merged
   * - Abstract
     - ``pea_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, an OpenROAD session on
       the final database (``flow/handoff/abstract.tcl``)
   * - Timing
     - ``pea_top_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model``, one ``sta`` session for each corner
       (``flow/handoff/view.tcl``), on the top's gate netlist and SPEF with
       the eight tiles' netlists and SPEF, and the functional SDC
   * - Timing, minimum side
     - ``pea_top_SS_min.lib``, ``_TT``, ``_FF``
     - ``flow/handoff/min_view.py``: a copy of the view whose
       clock-to-output delays are the earliest arrivals that the same
       sessions measured (``pea_top_CORNER_arrivals.txt``)
   * - Clock insertion
     - ``pea_top_SS_clocks.txt``, ``_TT``, ``_FF``
     - the same sessions (see `Clocks`_)
   * - Netlist
     - ``pea_top.v``
     - ``build/pea_top/final.v``: gate netlist with ``pea_tile`` and the
       SRAMs as cells, without fill, taps and decaps
   * - Parasitics
     - ``pea_top_SS.spef``, ``_TT``, ``_FF``
     - ``build/pea_top/final_*.spef``, OpenROAD extraction
   * - Constraints
     - ``pea_top.func.sdc``, ``pea_top.shift.sdc``
     - ``write_sdc`` from a session of the mode on the routed layout at SS,
       TT and FF

The tile's folder holds the same set for ``pea_tile``. Times are in ps and
capacitances in fF, the units of the kit's Liberty files.

Some properties of the views matter at integration:

* The kit has no layout of the SRAMs, so their cells in ``pea_top.gds`` are
  empty. The memory layouts must be merged at the chip's stream-out.
* The kit has one set of extraction rules, so the three SPEF files carry the
  same RC. The corners differ in the cells only.
* The Liberty views are written as sign-off reads the layout: from the gate
  netlists and their SPEF, the tiles' included, so the top's view inherits
  no tile view.
* They are written without a driver on any input (the
  ``::writing_timing_model`` and ``::handoff_views`` guards of the SDCs) and
  without the SDC's port loads, because ``write_timing_model`` counts an
  input's driving cell into that input's arcs, the clock ports' into every
  arc, and in ``sta`` each port's load into its pin and arcs. Each data
  input is given instead the transition that the SDC's BUFx2 gives it with
  its load and routed net, measured in a session of its own. The arcs
  therefore start and end at the pins, and the chip's own drivers and loads
  see the pins' capacitance. The flow's own tile views, on which the top was
  built, keep the tile SDC's driver on its data inputs (design review C20);
  the hand-off tile views leave it out.
* A view holds one clock-to-output delay for each output arc, that of the
  latest path. The minimum side holds the earliest, and must be read beside
  the view for hold: ``read_liberty -max pea_top_SS.lib`` and
  ``read_liberty -min pea_top_SS_min.lib``. Timed on the view alone, an
  output's hold is optimistic by up to 183.6 ps at SS (``link_out_valid``,
  whose earliest path comes from tile 7 and its latest from the top) and
  up to 36.8 ps on the others (``scan_out[4]``), part of which is the
  clock's own spread between early and late arrival without derates
  (22.3 ps at the budgets' reference register at SS).
* Each corner has its own session, since with several corners loaded the
  fast view gets the slow clock-to-output.
* The Liberty views are written with ``scan_en`` and ``test_mode`` free, as
  the flow times them, so they carry arcs for both pins.
* ``write_timing_model`` sets the SDC's derates aside while it measures, so
  the views carry no on-chip variation. See `Hand-off checks`_ for what that
  costs at the ports.
* The SDC files are the block's own constraints as sign-off reads them
  (``test_mode`` held in both modes, ``scan_en`` held low in the functional
  mode and free with a budget in shift, a driver on every input). Each
  budget names the register it counts from with ``-reference_pin``, so
  they apply as written to the netlist with its SPEF. For the Liberty view a
  budget counts from the clock at the block's pin plus that register's
  insertion delay (see `Clocks`_).

Outline and pins
----------------

The die is 318.762 x 324.000 um with its origin at the lower left corner.
The tile is 64.8 x 90.72 um. The figures of this section are those of the
release build's abstract. Every signal pin of the top lies on the west or
east edge, 0.192 um deep, and no pin lies on the north or south edge.

.. image:: images/pea_tile_routed.png
   :width: 300
   :alt: Routed pea_tile, 64.8 x 90.72 um, routing layers M2 to M6

The routed tile (``make pea_tile-finish``, drawn from
``build/pea_tile/final.gds`` by ``flow/scripts/gds_picture.py``) is that of
the release build, ``make signoff`` of commit ``5476a60``.

.. list-table:: Top pins, by edge from south to north (``build/handoff/pea_top/pea_top.lef``)
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports
     - y (um)
   * - west
     - M6
     - ``link_out_valid``, ``link_out_data[287:0]``, at the heights of tile
       7's link pins
     - 12.8 to 100.6
   * - west
     - M4
     - ``scan_out[7:0]``, ``flag_ready``, ``flag_valid``, ``flag_data[31:0]``
     - 105.1 to 160.3
   * - west
     - M4
     - ``clk``, at the centre band
     - 162.0
   * - west
     - M4
     - ``rst_n``, ``bc_valid``, ``bc_mask[7:0]``, ``bc_op[31:0]``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - 163.5 to 219.1
   * - west
     - M6
     - ``link_in_data[287:0]``, ``link_rst_n``, ``link_in_valid``, at the
       heights of tile 0's link pins
     - 223.4 to 311.2
   * - east
     - M4
     - DMA channel 1: ``dma1_rsp_rdata``, ``dma1_rsp_ready``,
       ``dma1_rsp_valid``, ``dma1_req_wdata``, ``dma1_req_addr``,
       ``dma1_req_write``, ``dma1_req_ready``, ``dma1_req_valid``
     - 104.6 to 156.8
   * - east
     - M4
     - ``scan_ring_in``, ``ring_rst_n``, ``ring_shift``, ``ring_capture``,
       ``ring_update``, ``ring_si``, ``ring_so``, ``clk_ring``,
       ``scan_ring_out``
     - 158.5 to 165.6
   * - east
     - M4
     - DMA channel 0: ``dma0_req_valid``, ``dma0_req_ready``,
       ``dma0_req_write``, ``dma0_req_addr``, ``dma0_req_wdata``,
       ``dma0_rsp_valid``, ``dma0_rsp_ready``, ``dma0_rsp_rdata``
     - 167.1 to 219.5

The west edge holds 674 pins and the east edge 299. The link pins sit on
M6 because they face the tiles' own M6 link pins across the west strip. The
pins are placed by ``flow/pea_top/pins.tcl``.

Supply and bumps
~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9 in the abstract. The top's grid is a mesh
of M8 and M9 straps 1.6 um wide with a strap of each supply every 5.556 um
(the 50 um bump pitch over 9), on M7, M6 and M5 straps and M1 and M2 rails,
and it reaches the tiles' M6 supply pins and the SRAMs' M4 rails.

The block was analysed with bumps at the required 50 um pitch over the whole
die, VDD and VSS alternating on one lattice (``flow/pea_top/bumps.tcl``,
points in ``signoff/pea_top.bumps.toml``):

.. list-table::
   :header-rows: 1

   * - Supply
     - Bumps
     - Centres (um)
     - Footprint
   * - VDD
     - 25
     - x = 9.381 + 50 i, y = 12.000 + 50 j, i + j even (i, j = 0 to 6)
     - 16 x 16 um
   * - VSS
     - 24
     - the same lattice, i + j odd
     - 16 x 16 um

Neighbouring bumps stand 50 um apart, and each bump lies over three M9
straps of its own supply. The IR figures below hold for this placement of
the lattice. A chip whose lattice falls elsewhere over the block must run the
top's IR analysis again with its own bump centres.

Ports and budgets
-----------------

Every port is registered on the top or in the tile that it enters, and every
output comes from a register. The budgets
below are the share of the cycle that the block leaves outside. They stand
in the functional SDC and in the sign-off configuration's port table.

.. list-table:: Ports by interface (functional mode)
   :header-rows: 1
   :widths: 20 32 8 10 10 12 8

   * - Interface
     - Ports
     - Dir
     - Clock
     - Budget (ps)
     - Driver
     - Load (fF)
   * - broadcast, core reset
     - ``bc_valid``, ``bc_op[31:0]``, ``bc_mask[7:0]``, ``rst_n``
     - in
     - ``clk``
     - 550
     - BUFx2
     - 5
   * - flags
     - ``flag_valid``, ``flag_data[31:0]``, ``flag_ready``
     - out
     - ``clk``
     - 500
     -
     - 5
   * - DMA requests
     - ``dmaK_req_valid``, ``dmaK_req_write``, ``dmaK_req_addr[11:0]``,
       ``dmaK_req_wdata[63:0]``, ``dmaK_rsp_ready``
     - in
     - ``clk``
     - 625
     - BUFx2
     - 10
   * - DMA responses
     - ``dmaK_req_ready``, ``dmaK_rsp_valid``, ``dmaK_rsp_rdata[63:0]``
     - out
     - ``clk``
     - 625
     -
     - 10
   * - link in
     - ``link_in_valid``, ``link_in_data[287:0]``, ``link_rst_n``
     - in
     - ``clk``
     - 680
     - BUFx2
     - 10
   * - link out
     - ``link_out_valid``, ``link_out_data[287:0]``
     - out
     - ``clk``
     - 680
     -
     - 10
   * - register ring
     - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``ring_rst_n``
     - in
     - ``clk_ring``
     - 4,000
     - BUFx2
     - 10
   * - register ring
     - ``ring_so``
     - out
     - ``clk_ring``
     - 4,000
     -
     - 10
   * - scan chains
     - ``scan_in[7:0]``
     - in
     - ``clk``
     - 550
     - BUFx2
     - 5
   * - scan chains
     - ``scan_out[7:0]``
     - out
     - ``clk``
     - 500
     -
     - 5
   * - ring scan chain
     - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - ``clk_ring``
     - 4,000
     - BUFx2
     - 10
   * - scan enable
     - ``scan_en``
     - in
     - ``clk``, ``clk_ring``
     - 250
     - BUFx2
     - 5
   * - test mode
     - ``test_mode``
     - in
     - static
     -
     - BUFx2
     - 5
   * - clocks
     - ``clk``, ``clk_ring``
     - in
     -
     -
     - BUFx2
     -

The driver is ``BUFx2_ASAP7_75t_R`` on every input, the clocks included.
The load is set on inputs and outputs alike. An input budget is the
latest arrival after the clock edge and an output budget the time that the
path outside needs before the next edge. Every minimum budget is 0: an input
must hold until the edge, and the receiver of an output is taken to need no
hold time. The shift mode gives every port 550 ps in and 500 ps out
on its clock at a 10 ns period, with ``test_mode`` held high. It leaves
``scan_en`` free, so that the clock gates pass the clock and every scan
input and data input is timed at the test clock. ``scan_en`` has 550 ps on
``clk`` and on ``clk_ring`` for hold, and every path from its pin is bounded
by the 10 ns test period (``set_max_delay -ignore_clock_latency``), since
the tester times it to each domain's own clock.

A budget counts from the top's register nearest the mean clock arrival,
which the SDC finds on the layout that it is read with (``at_mean_arrival``
in ``pea_top.func.sdc``): ``u_dma0.spare_wdata[7]$_DFF_P_/CLK`` for ``clk``
in the final stage of the sign-off build
(``build/pea_top/reports/final_clock.txt``). The control processor, the DMA master and
the far array must therefore launch and capture at clock edges that line up
with the block's mean register arrival. Any offset between the two comes out
of the budget outside the block.

Clocks
------

The tree of ``clk`` enters at the west edge, at the centre band, and feeds
the top's 1,123 register clock pins, the eight tiles' clock pins and the 24
SRAM clocks. ``clk_ring`` enters at the east edge and feeds the ring's 116
registers. The insertion delays below are measured from an ideal edge at the
port to the top's own registers, midway between early and late arrival with
the 5% derates (the views sessions of ``make handoff`` in the sign-off
build, in ``pea_top_CORNER_clocks.txt``). Tiles and SRAMs are left out, as
in the port budgets' reference. The views are written without a driving
cell on the clock ports, so their means lie below the flow's, which puts the
SDC's ``BUFx2_ASAP7_75t_R`` on them.

.. list-table:: Clock insertion at the top's registers (ps, sign-off build)
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
     - Skew
     - Port skew
     - Reference, derated
     - Reference, no derate
   * - ``clk``
     - SS
     - 592.3
     - 636.2
     - 671.9
     - 79.6
     - 43.9
     - 593.9 to 678.5
     - 625.2 to 646.2
   * - ``clk``
     - TT
     - 440.8
     - 487.3
     - 518.0
     - 77.2
     - 46.5
     - 455.4 to 519.4
     - 479.3 to 494.7
   * - ``clk``
     - FF
     - 357.0
     - 403.5
     - 433.3
     - 76.3
     - 46.5
     - 378.2 to 428.9
     - 398.1 to 408.5
   * - ``clk_ring``
     - SS
     - 175.1
     - 188.1
     - 234.3
     - 59.3
     - 46.2
     - 172.0 to 196.3
     - 181.0 to 186.9
   * - ``clk_ring``
     - TT
     - 136.4
     - 147.8
     - 188.3
     - 51.9
     - 40.5
     - 135.3 to 154.9
     - 142.5 to 147.5
   * - ``clk_ring``
     - FF
     - 114.0
     - 124.6
     - 161.7
     - 47.7
     - 37.1
     - 117.4 to 133.8
     - 123.6 to 127.4

Port skew is the largest distance of a register from the mean. Every
register counts as a port register, because ``scan_en`` reaches them all.
Sign-off measures the same skew with the BUFx2 driver on the port and with
its own extraction, and found no port register over the bar of 62.5 ps (5%
of the period) in the top's sign-off run of the sign-off build (44.2 ps at
SS). With that driver the flow's extraction gives port skew 44.2 ps at SS,
46.7 ps at TT and 46.7 ps at FF, and mean ``clk`` arrivals of 654.9, 499.0
and 411.4 ps (``build/pea_top/reports/final_clock.txt``, same build). The
Liberty view gives the whole tree, SRAMs and tiles included, as
``min_clock_tree_path`` and ``max_clock_tree_path`` on its clock pins:
487.1 and 690.1 ps for a rising ``clk`` at SS (the SS view of the same
build).

The chip's tree must give the block:

* an edge at ``clk`` that arrives earlier than at the chip's registers on
  the block's interfaces by the block's insertion delay to its reference
  register (the Reference columns), so that the budgets above hold,
* a transition at ``clk`` and ``clk_ring`` no slower than a
  ``BUFx2_ASAP7_75t_R`` gives into the pin (3.8 fF on ``clk`` and 2.5 fF
  on ``clk_ring`` at SS, from the view of the same build), which is what
  sign-off assumed,
* jitter within the 35 ps of setup and 10 ps of hold uncertainty that the
  block's own paths were closed with,
* ``clk_ring`` at 100 MHz, asynchronous to ``clk``. Every crossing between
  the two ends on a two-flop synchronizer, so no phase relation is needed.

Resets
------

All three resets are synchronous to their clock and active low, and each
acts alone. The cycle-by-cycle outcome is in *Houilles-PEA interface*,
section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 14 28

   * - Reset
     - Clock
     - Clears
     - Minimum low
     - After release (edge ``r``)
   * - ``rst_n``
     - ``clk``
     - the core's control state, accepted DMA requests and the BIST state,
       while the link and the ring keep running
     - 1 cycle
     - ``flag_ready`` and both ``dmaK_req_ready`` high from cycle ``r + 4``
   * - ``link_rst_n``
     - ``clk``
     - the link valid bits only
     - 10 cycles
     - a word offered at edge ``r`` leaves in cycle ``r + 8``
   * - ``ring_rst_n``
     - ``clk_ring``
     - the ring's shift register, its control bits and the aborted bit
     - 1 cycle of ``clk_ring``
     - capture, shift and update act normally in the first cycle

The interface defines the outcome of ``rst_n`` and ``ring_rst_n`` from the
first edge that samples them low, so one cycle is their minimum. The
benches and the four-state reset simulation hold every reset for 16 ``clk``
cycles, and a shorter reset has not been simulated on the netlists. The DMA master
must be reset with the array, because ``rst_n`` discards the requests that
the channels have accepted. A core reset never starts BIST, and a run that
it stops reads as aborted in the ring.

Test
----

``test_mode`` is static. It is held low in functional operation and high in
shift, where it keeps every SRAM enable and DMA grant low. ``scan_en`` is
held low in functional operation and high while shifting. The flow times it
with 250 ps of the 1.25 ns cycle from outside, on ``clk`` and on
``clk_ring``, so a change at the pin reaches every flop, those in the tiles
included, within one core cycle. Sign-off bounds it by the 10 ns test
period in shift mode. The shift clock is ``clk`` at 10 ns (100 MHz), and
``clk_ring`` stays at 10 ns.

.. list-table:: Scan chains (``make pea_top-scan-sim`` on the final netlist of the sign-off build)
   :header-rows: 1

   * - Chains
     - Input
     - Output
     - Clock
     - Length (flops)
   * - 0 to 7
     - ``scan_in[k]``
     - ``scan_out[k]``
     - ``clk``
     - 3,132 to 3,141
   * - 8
     - ``scan_ring_in``
     - ``scan_ring_out``
     - ``clk_ring``
     - 116

Each core chain runs through its chain in all eight tiles (374 or 375 flops
each) and then through a region of the top's own flops. ``make
pea_top-scan-sim TOP_SCAN_NETLIST=build/pea_top/final.v`` shifted a flush
and a pattern through all nine chains of the final netlist in the sign-off
build (chains 0 to 7: 3,140, 3,141, 3,140, 3,140, 3,134, 3,140, 3,132 and
3,140 flops, chain 8: 116 flops, 0 wrong bits of 1,024 each), and its run
with chain 3 cut failed as it must.

BIST through the ring
~~~~~~~~~~~~~~~~~~~~~

BIST runs March C- on all 24 macros in parallel at ``clk`` and is started and
read through the 40-bit ring register on ``clk_ring``. The sequence that
``tests/bist_ring`` runs on the final netlists is:

#. Release ``rst_n``, then ``ring_rst_n``, and wait until ``flag_ready`` is
   high. The test holds both low for 16 ``clk`` cycles and ``ring_rst_n`` 4
   ``clk_ring`` cycles longer.
#. Assert ``ring_capture`` for one cycle, then ``ring_shift`` for 40 cycles.
   The status leaves on ``ring_so`` from bit 0 while the control word enters
   on ``ring_si``. Shift in bit 0 high (the BIST request).
#. Assert ``ring_update`` for one cycle. The request rises, and the core
   starts BIST at the next ``clk`` edge that sees its synchronized rise.
   ``flag_ready`` and both ``dmaK_req_ready`` fall, the array drains, and
   the run takes 2,560 ``clk`` cycles.
#. Capture and shift again, keeping the request high, until the
   acknowledge (bit 0) reads high, and read once more, so that busy, done and
   aborted belong to the new run. Then continue until busy (bit 1) is low and
   done (bit 2) or aborted (bit 3) is high, and read once more, because a
   status change reaches the capture input within three ``clk_ring`` cycles.
   Where busy, done and aborted all read low, a core reset has cleared the
   status or has taken the request before a run started, and the run must be
   requested again.
#. To run again, write the request low, then high.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - acknowledge: the core's copy of the request
   * - 1
     - busy
   * - 2
     - done: the last run ended normally
   * - 3
     - aborted: a core reset stopped the last run
   * - [11:4]
     - conflict bits of PEs 0 to 7
   * - [35:12]
     - fail bits: ``12 + 3p`` bank 0, ``13 + 3p`` bank 1, ``14 + 3p`` line
       memory of PE ``p``
   * - [39:36]
     - ``4'b1010``, which checks the ring length

A clean run reads ``a000000005``. With bit 17 of word 90 of PE 5's bank 1
held at 0 the run reads ``a010000005`` (``make bist-ring bist-ring-bad`` on
the final netlists of both levels in the sign-off build). BIST leaves every
word of every macro at zero, so the memories' contents are lost.

Power
-----

The supply rails are ``VDD`` and ``VSS``, on M9 at the block's pins and on
the M8 and M9 mesh above. The static IR drop limit of 3% per rail at 1.25
times full-load power (2.4% at full load) is shared between the levels, since
their drops add: the tile keeps 0.5% of the supply and the top 1.9% at full
load. The chip's own drop from its bumps outward comes on top.

.. list-table:: Static IR drop (sign-off build)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Case
     - VDD
     - VSS
     - Run
   * - tile, full load, sign-off (share 0.5%)
     - 0.25%
     - 0.25%
     - ``signoff run signoff/pea_tile.toml --record``
   * - top, full load, sign-off (share 1.9%)
     - 0.99%
     - 1.10%
     - ``signoff run signoff/pea_top.toml --record``
   * - tile, 1.25 x full load (share 0.625%)
     - 0.60%
     - 0.59%
     - ``make ir-maps``
   * - top, 1.25 x full load (share 2.375%)
     - 1.62%
     - 1.68%
     - same run
   * - sum of the levels, 1.25 x full load (limit 3%)
     - 2.22%
     - 2.27%
     - same run

Sign-off puts the top's worst VDD drop at ``delaybuf_28_clk`` (246.348,
214.65 um) and its worst VSS drop at ``clkbuf_0_clk`` (160.866, 162 um). The
maps are in *Houilles-PEA power*.

Power at TT by workload, from gate-level activity of the bench's runs on the
final netlists with extracted wires (``make power-ratios`` in the sign-off
build):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells, tiles and top (mW)
     - Memories (mW)
     - Total (mW)
   * - full load (every slot, both DMA channels, the link)
     - 92.68
     - 59.50
     - 152.18
   * - partial load (four PEs masked, load and ALU slots, DMA)
     - 20.52
     - 27.70
     - 48.22
   * - idle
     - 7.22
     - 2.80
     - 10.02

The memories' power in this table comes from their stated figures, weighted
by each memory's enable duty in the run, and the IR analysis counts every
memory at its enabled figure:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Enabled (mW)
     - Disabled (mW)
   * - ``fakeram_256x64`` (data bank)
     - 16
     - 2.4
     - 0.1
   * - ``fakeram7_64x256`` (line memory)
     - 8
     - 3.5
     - 0.15

The top's sign-off run reads 223.19 mW in the workload's full-load window,
counting each tile at the 10.81 mW of the tile's own run and each memory at
its Liberty power plus its stated enabled figure. The
workloads, the ratios against their targets and the method are in
*Houilles-PEA power*.

Hand-off checks
---------------

``make handoff-check`` runs two checks on the views in ``build/handoff/``,
and ``make handoff-check-bad`` plants one fault in a copy of each view, which
the check must name. ``make signoff`` runs all three (``make -k handoff
handoff-check handoff-check-bad``).

LEF against GDS and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/handoff/lef_gds_check.py`` reads each level's abstract and GDS with
KLayout. The abstract's size must equal the GDS die area to 1 nm, and every
pin shape of the abstract must equal a GDS pin shape of the same name and
layer, and the reverse (a supply net is labelled on one of its straps only,
so its other shapes are matched by place). Every signal pin must lie on the
edge and layer that the floorplan gives it. For the tile these are its
configuration's edge groups and layers. For the top they follow its pins
script, which puts the link pins on the west edge on the tiles' link layer
(M6) and every other pin on M4, west or east by interface. Supply pins must lie on the level's grid pin layer (M6 for the
tile, M9 for the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - By edge
     - Result
   * - ``pea_tile``
     - 1,334
     - north 131, south 621, west 290, east 290
     - PASS
   * - ``pea_top``
     - 975
     - west 674, east 299
     - PASS

Liberty view against the flat top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/handoff/port_slacks.tcl`` times the top at each corner of
``HANDOFF_CHECK_CORNERS`` (SS and FF) in four OpenSTA sessions, each with the
top's functional SDC as the flow reads it (``scan_en`` and ``test_mode``
free, as the views were written):

* the flat top: the top's netlist with the eight tiles' netlists, the top's
  SPEF and each tile's SPEF by instance, as ``make flat-timing`` reads them,
* the top with the tiles' Liberty views on which it was built, as the top's
  own flow times it (shown beside the view, not judged),
* the top's view in a wrapper, read with its minimum side
  (``read_liberty -max`` and ``-min``), without derates and with them.

The port budgets count from the top's register nearest the mean clock
arrival. The view has no registers, so each budget is moved by the arrival
at that register which the view's own session measured from its clock pin
(``pea_top_CORNER_clocks.txt``): the late arrival for setup and the early
one for hold, added to an input budget and taken from an output budget.
For an output's hold, OpenSTA counts the reference pin from its late
arrival, but the flat top then gives back the clock path that the launching
register shares with the reference register (clock reconvergence
pessimism), which leaves about the early arrival; the view's minimum side is
launched from the early clock and shares no path with anything.
The check fails if the view's session and the flat top's do not count from
the same register.
``compare_slacks.py`` then compares the worst setup and hold slack through
every port. Without derates, the view must give the flat top's slack within
8 ps at every port. That is under the 10 ps of setup margin that the flow
keeps for the difference between its own estimates and extraction, so the
view's error at a port stays below what the flow allows for its own.

In the sign-off build the check passes at SS and at FF, with the largest
difference without derates 3.9 ps at SS (``ring_si``, hold) and 3.2 ps at
FF (``dma1_rsp_rdata[55]``, hold). In the release build of
release 1.1 (``make handoff-check`` in ``make
signoff`` of commit ``184cae2``) it passed too. The worst differences by
interface, view less flat top, without derates:

.. list-table:: View against flat top, without derates (ps, release build)
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - broadcast, ``rst_n``
     - +1.0
     - +2.9
     - +0.2
     - +1.1
   * - flags
     - +1.9
     - -2.1
     - +1.7
     - -1.5
   * - DMA requests but write data, DMA responses
     - +3.2
     - +2.9
     - +2.5
     - -2.5
   * - DMA write data
     - +1.0
     - +3.1
     - -0.5
     - +1.6
   * - ring, ring scan chain
     - +4.3
     - +4.5
     - +5.4
     - -5.5
   * - ``link_in_*``, ``link_rst_n``
     - +1.0
     - +2.9
     - +0.3
     - +1.2
   * - ``link_out_data``
     - +2.0
     - -2.1
     - +1.9
     - -1.6
   * - ``link_out_valid``
     - +0.8
     - -0.7
     - +0.7
     - -0.6
   * - ``scan_in``, ``scan_en``
     - +1.0
     - +3.3
     - +0.2
     - +1.4
   * - ``scan_out``
     - +6.4
     - -6.2
     - +6.9
     - -6.8

A positive difference means that the view is optimistic. The largest
differences are at ``scan_out[3]``, whose chain ends at a flop far from its
pin: the view's clock-to-output table against load cannot follow that wire.

The top timed on the tiles' views on which it was built differs from the
flat top on the ports that run through a tile: ``link_in_data`` by -34.4 ps
in setup and +31.0 ps in hold at SS, ``scan_in`` by +14.3 and -18.7 ps
(design review C20). The top's own flow carries that difference, and so
does the top's sign-off, whose ``slack`` check times the tiles by these
views (its note: "timed by the project's Liberty views as given, not flat:
pea_tile"). ``make flat-timing`` times the tiles flat, and the top's ECO
keeps margins for the difference: 25 ps of setup, and 35 ps of hold at the
tiles' link inputs. The hand-off view does not carry it, since it is
written from the flat top.

With the SDC's derates applied to the view, as a chip run would apply its
own, the view's setup slack is up to 54.6 ps off at ``bc_op[20]`` and its
hold up to 48.9 ps off at ``scan_in[2]`` at SS (33.6 ps at ``scan_en`` and
28.4 ps at ``scan_in[2]`` at FF), because the view's setup and hold values
carry no derate of the paths and clock tree inside the block.

For integration this means:

* The view with its minimum side serves the chip's floorplanning,
  synthesis and timing without on-chip variation: every port is within
  6.9 ps of the flat top at SS and FF.
* The chip's sign-off of the block's interfaces with derates must use the
  hand-off netlists of both levels with their SPEF and the SDC, since the
  view's arcs carry no derate of the block's inside.

Planted faults
~~~~~~~~~~~~~~

``make handoff-check-bad`` makes four faulty copies and expects each check
to fail on its copy and name the fault:

* the tile's abstract with ``bc_op_in[0]`` moved to the south edge:
  ``FAIL pin bc_op_in[0] is on the south edge, not the north edge``, beside
  the shape that no longer matches the GDS,
* the top's abstract with ``dma0_req_valid`` on M5:
  ``FAIL pin dma0_req_valid is on M5, not M4``,
* the top's SS view with the clock-to-output delay of ``flag_valid`` 20 ps
  later: ``FAIL setup at flag_valid: view 452.6 ps, flat 471.9 ps, -19.2 ps``.
  The good view is within 0.8 ps there,
* the top's SS minimum side with ``scan_out[0]`` 20 ps earlier:
  ``FAIL hold at scan_out[0]: view 89.0 ps, flat 109.5 ps, -20.5 ps``.

All four failed as planted (``make handoff-check-bad`` in the release
build of ``184cae2``).

Estimates
---------

* The SRAMs have a typical view only, which serves every corner with a 10%
  derate in place of 5%. Every timing figure through an SRAM, in the
  Liberty views at SS and FF, in the SDC's analysis and in sign-off, rests on
  it and is an estimate.
* The memories' power and IR shares rest on their stated figures (see
  `Power`_), not on a model of the macros, so they are estimates too.
* The SPEF of every corner carries the typical RC.

Open items
----------

``signoff/pending`` is empty, and the sign-off build passes without a
pending row. One weakness stays listed in *Houilles-PEA design review*:

* The flow's own tile views, on which the top was built, differ from the flat
  tiles on the link and scan ports (design review C20). The hand-off views
  are written from the flat levels and do not inherit it. The top's
  sign-off times the tiles by the flow's views; ``make flat-timing`` times
  them flat.
