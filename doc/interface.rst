Houilles-PEA interface
======================

This document gives what is seen at the ports and in the architectural
registers of ``pea_top``, cycle by cycle, and the outcome wherever two
requests can meet. Operation and slot encodings are in the specification
(*Houilles-PEA specification*, sections "Operation words" and "Slot words").

Conventions
-----------

Every input is sampled at a rising edge of its clock and every output comes
from a register. We name a cycle after the edge that ends it: a word that is
on ``bc_op`` in cycle ``t`` is sampled at edge ``t``, and an output register
loaded at edge ``t`` drives its value in cycle ``t + 1``. Cycles of ``clk``
are meant unless ``clk_ring`` is named.

Ports
-----

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, active low
   * - ``clk_ring``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, synchronous to ``clk_ring``, active low
   * - ``link_rst_n``
     - in
     - 1
     - link reset, synchronous to ``clk``, active low

.. list-table:: Broadcast and flags (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bc_valid``
     - in
     - 1
     - an operation or slot word is offered
   * - ``bc_op``
     - in
     - 32
     - operation or slot word
   * - ``bc_mask``
     - in
     - 8
     - PE enables, bit ``p`` for PE ``p``; read with operation words only
   * - ``flag_valid``
     - out
     - 1
     - one cycle for each accepted XV
   * - ``flag_data``
     - out
     - 32
     - ``flag_data[4p+3:4p]`` are PE ``p``'s N, Z, C, V
   * - ``flag_ready``
     - out
     - 1
     - the array accepts operations

.. list-table:: DMA channel ``k`` (``k`` = 0, 1; ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dmaK_req_valid``
     - in
     - 1
     - request offered
   * - ``dmaK_req_ready``
     - out
     - 1
     - request accepted in a cycle with both high
   * - ``dmaK_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``dmaK_req_addr``
     - in
     - 12
     - [11:9] PE, [8] bank, [7:0] 64-bit word
   * - ``dmaK_req_wdata``
     - in
     - 64
     - write data
   * - ``dmaK_rsp_valid``
     - out
     - 1
     - response offered
   * - ``dmaK_rsp_ready``
     - in
     - 1
     - response taken in a cycle with both high
   * - ``dmaK_rsp_rdata``
     - out
     - 64
     - read data; zero for a write's response

.. list-table:: Pass-through link (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``link_in_valid``
     - in
     - 1
     - word offered by the far array; there is no ready
   * - ``link_in_data``
     - in
     - 288
     - link word
   * - ``link_out_valid``
     - out
     - 1
     - word delivered
   * - ``link_out_data``
     - out
     - 288
     - link word; undefined while ``link_out_valid`` is low

.. list-table:: Register ring (``clk_ring``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_si``
     - in
     - 1
     - serial input
   * - ``ring_so``
     - out
     - 1
     - serial output, bit 0 of the shift register
   * - ``ring_shift``
     - in
     - 1
     - shift one place towards bit 0
   * - ``ring_capture``
     - in
     - 1
     - load the status into the shift register
   * - ``ring_update``
     - in
     - 1
     - load the control bits from the shift register

.. list-table:: Test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan chain and of the clock gates' SE
   * - ``test_mode``
     - in
     - 1
     - scan capture and shift; holds every memory enable low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - core chains, each through the top and all eight tiles
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - the ``clk_ring`` chain

Scan outputs are tied low until the chains are stitched in the layout.

Architectural registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Each
     - Width
     - Reset by ``rst_n``
     - Seen through
   * - ``r0`` to ``r[RF_ENTRIES-1]``
     - PE
     - 32
     - no
     - stores, flags, switch
   * - ``a0`` to ``a7``
     - PE
     - 32
     - no
     - addresses
   * - ``V0``, ``V1``
     - PE
     - 6
     - 0
     - line addresses
   * - ``acc0``, ``acc1``
     - PE
     - 40
     - no
     - MAU results
   * - conflict bit
     - PE
     - 1
     - 0
     - ring status
   * - line memory
     - PE
     - 64 x 168
     - no
     - XV
   * - data banks
     - PE
     - 2 x 256 x 64
     - no
     - loads, DMA
   * - BIST status
     - top
     - 27
     - 0
     - ring status

Ring register
~~~~~~~~~~~~~

The ring register is 40 bits long. ``ring_capture`` loads the status below,
``ring_shift`` moves every bit one place towards bit 0 with ``ring_si``
entering bit 39, and ``ring_update`` copies bits [1:0] into the control bits.
If more than one is high, capture is done, else shift, else update.
``ring_so`` is bit 0, so the 40 bits leave in order from bit 0 after a
capture.

.. list-table::
   :header-rows: 1

   * - Bits
     - Captured status
     - Control bit (update)
   * - 0
     - BIST acknowledge: the core's copy of the request
     - BIST request, a level
   * - 1
     - BIST busy
     - conflict clear, a level
   * - 2
     - BIST done: the last run ended normally; cleared when the next run
       starts
     -
   * - 3
     - BIST aborted: a core reset stopped the last run
     -
   * - [11:4]
     - conflict bits of PEs 0 to 7
     -
   * - [35:12]
     - fail bits, bit ``12 + 3p`` bank 0, ``13 + 3p`` bank 1, ``14 + 3p``
       line memory of PE ``p``
     -
   * - [39:36]
     - ``4'b1010``, to check the ring length
     -

Status bits cross into ``clk_ring`` through synchronizers, so a change in the
core reaches the capture input within three ``clk_ring`` cycles. BIST done
is set one ``clk`` cycle before busy falls. The conflict clear bit, while
high, holds every conflict bit at zero. A core reset clears busy, done, the
conflict bits and the fail bits, so a change in the few cycles before it may
never be captured.

A core reset can end a run within one ``clk`` cycle, which no ``clk_ring``
edge need sample, so the aborted bit does not rest on busy. A core edge that
samples ``rst_n`` low while a run is busy sets a stopped flag in the core,
which ``rst_n`` does not clear. The next start clears it, as it clears done,
so the flag always describes the last run. It crosses to ``clk_ring`` like
the other status bits and reaches the capture input within three
``clk_ring`` cycles of the reset's first edge. The same latency holds for a
run stopped at any time after an earlier stopped run, including a run that
started in the drain of the core reset that stopped the earlier one. Every
run stopped from edge ``s + 1`` to edge ``f + 2`` (section "BIST") therefore
reads as aborted, and this includes a core reset whose first edge is
``f + 1`` or ``f + 2``. A core reset whose first edge is ``f + 3`` or later
finds no run busy and reads busy, done and aborted low.

Broadcast
---------

Acceptance
~~~~~~~~~~

A word with ``bc_valid`` high in cycle ``t`` is accepted when ``rst_n`` is
high at edge ``t`` and the array is out of reset, and one of these holds:

* ``flag_ready`` is high in cycle ``t``;
* ``flag_ready`` is high in cycle ``t - 1``, so a control processor that
  registers ``flag_ready`` may send one more operation after it falls;
* the word is a slot word of a load-VLIW that was accepted.

The array is out of reset from cycle ``r + 4`` of the last core reset (``r``
as in "Core reset ``rst_n``" below).

Any other word is ignored. The control processor must finish a load-VLIW that
it has started, whatever ``flag_ready`` does.

Timing of an operation
~~~~~~~~~~~~~~~~~~~~~~

For an XV accepted at edge ``t``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Seen
   * - ``t + 10``
     - ``flag_valid`` high for one cycle, with ``flag_data`` of this XV
   * - ``t + 7``
     - edge ``t + 6`` is its OP edge; its results follow the specification's
       result latency table

NOP, LV, SETV and the slot words give no ``flag_valid``. Every accepted XV
gives exactly one, whatever the mask, and ``flag_valid`` cycles come in the
order of the XVs. ``flag_data`` is undefined while ``flag_valid`` is low.

An LV whose last slot word is accepted at edge ``t`` writes the line at edge
``t + 4``. An XV accepted at ``t + 1`` or later reads the new line. The line
memory sees one access a cycle, so an LV's write and an XV's read never meet
in one cycle.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two words for one unit in one LV
     - the later word is kept
   * - ``bc_valid`` low inside an LV
     - the LV pauses; only valid words count as slot words
   * - LV with ``k`` of 0, 6 or 7
     - NOP; the next words are operations
   * - an LV with the PE masked
     - the PE counts the slot words and writes nothing
   * - LU and SU of one XV on one bank
     - the store is written, the load is not performed, the PE's conflict bit
       is set
   * - LU and SU of one XV on one address register
     - the SU's value is kept
   * - two write ports on one register at one edge
     - load, then ALU, then MAU, then DSU; the other write is lost
   * - XCHG from a PE that does not send in that XV
     - ``rd`` keeps its value
   * - XV on a line whose slot word names another unit
     - that slot does not issue
   * - SETV followed by LV or XV
     - the new base is used by the next operation word

DMA channels
------------

A request is accepted at edge ``t`` when ``dmaK_req_valid`` and
``dmaK_req_ready`` are both high in cycle ``t``. A master may withdraw or
change a request that has not been accepted. A request takes its bank at the
first edge ``g > t`` at which the bank is free for it and the request ahead of
it in the channel has taken its bank, and its response is offered from cycle
``g + 2`` until it is taken. There is exactly one response
for every request, reads and writes alike, in request order within a channel.
A write's response is offered only after the bank has captured the data, and
its ``rsp_rdata`` is zero.

A bank is free for channel 0 at an edge when its PE does not access it at that
edge, and for channel 1 when neither the PE nor channel 0 does. A channel
holds at most two requests that wait for their bank and at most four accepted
requests whose responses have not been taken; room for a response is reserved
when its request is accepted, so a granted access never waits. A channel
sustains one request a cycle while its banks are free and ``rsp_ready`` is
high. A request that takes its bank at the first edge that samples ``rst_n``
low is performed but gets no response. ``dmaK_req_ready`` comes from a register. The exact cycle of a
response beyond the minimum above is not specified, so the model checks DMA
by transaction: addresses, data and order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - PE and both channels on one bank
     - the PE, then channel 0, then channel 1
   * - DMA access and PE access to one word
     - they take effect in the order of their bank edges; a master that
       needs an order waits for the response first
   * - a PE that loads from a bank in every cycle
     - DMA on that bank waits; the response comes once the bank is free

Pass-through link
-----------------

A word with ``link_in_valid`` high at edge ``t`` and ``link_rst_n`` high at
edge ``t`` leaves on ``link_out`` with ``link_out_valid`` high in cycle
``t + 8``, after one register in each tile. The link never stalls and words
keep their order. The link's data registers are clock-gated by the incoming
valid alone.

Resets
------

Core reset ``rst_n``
~~~~~~~~~~~~~~~~~~~~

Let ``e`` be the first edge that samples ``rst_n`` low and ``r`` the first
edge after it that samples it high.

* From cycle ``e + 1``, ``flag_valid``, ``flag_ready``, ``dmaK_req_ready`` and
  ``dmaK_rsp_valid`` are low.
* Operations accepted before edge ``e`` give no flags. They set no conflict
  bit. Their effect on the register file, address registers, accumulators
  and memories is not specified: those that reach their write edge by
  ``e + 3`` may complete, and no such write takes place after edge ``e + 3``.
  Accepted DMA requests and waiting responses are discarded. A load-VLIW in
  progress is dropped.
* From cycle ``r + 4``, ``flag_ready`` and both ``dmaK_req_ready`` are high.
  An operation or request offered in cycle ``r + 4`` is accepted.
* The link and the ring are not affected. A BIST run in progress stops and
  the ring reads it as aborted; it does not restart.

Link reset ``link_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~

``link_rst_n`` must stay low for at least 10 cycles. With ``e`` and ``r`` as
above:

* Words sampled at edges ``e - 7`` to ``r - 1`` are dropped.
* ``link_out_valid`` is low from cycle ``e + 1`` to cycle ``r + 7``.
* A word offered at edge ``r`` is delivered in cycle ``r + 8``.
* The core and the ring are not affected.

Ring reset ``ring_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` clears the shift register, both control bits and the aborted
bit at each ``clk_ring`` edge that samples it low. ``ring_so`` is low from the
next ``clk_ring`` cycle. The core keeps running. A BIST request that falls
from 1 to 0 through the reset does not start BIST. A capture, shift or update
in the first ``clk_ring`` cycle after the reset acts normally. A run that a
core reset stops while ``ring_rst_n`` is sampled low, or within three ``clk``
cycles after the first ``clk_ring`` edge that samples it high, may or may not
read as aborted, because the ring reset clears the core's stopped flag.

BIST
----

BIST starts at the first ``clk`` edge ``s`` at which the synchronized request
is high, its previous value is low, ``rst_n`` is high and no run is busy.
This is the second ``clk`` edge after the first ``clk`` edge that follows the
ring's update, or the third where the first synchronizer stage misses the
change. The core's copy of the request (the acknowledge bit) reloads every
cycle, during ``rst_n`` too. A start in the cycles after a core reset, before
``flag_ready`` rises, waits in its drain until the array is ready.

* From cycle ``s + 1``, ``flag_ready`` and both ``dmaK_req_ready`` are low.
  An operation offered in cycle ``s + 1`` is still accepted if ``flag_ready``
  was high in cycle ``s``.
* The array completes every accepted operation and any LV in progress, and
  the DMA channels complete the bank accesses of their accepted requests.
  Responses may still wait for ``rsp_ready``.
* BIST then runs March C- on all 24 macros for 2,560 cycles. It takes the
  macros at the latest of edge ``s + 3`` (``s + 2`` for a start while
  ``flag_ready`` is still low after a core reset), edge ``r + 4`` of the last core
  reset, edge ``L + 13`` for the last word ``L`` accepted since that reset,
  and edge ``g + 3`` for the last bank edge ``g`` of an accepted DMA request.
  No PE state and no bank access changes meanwhile.
* At edge ``f``, one edge after the last read, the fail bits are final.
  Done is set at ``f + 1`` and busy falls at ``f + 2``, so done reaches the
  ring no earlier than any fail bit. From cycle ``f + 1``, ``flag_ready`` is
  high again, and so is each ``dmaK_req_ready`` whose channel holds fewer
  than four responses not yet taken. Every macro then holds zeros where no
  fault was found.
* A rising request while a run is busy is ignored.

A request that stays high starts one run. To run again, the ring writes the
request low, then high.
