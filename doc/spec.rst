Houilles-PEA specification
==========================

Houilles-PEA is the eight-PE indirect-VLIW SIMD array of a 5G baseband DSP
coprocessor. A control processor broadcasts one 32-bit operation word per cycle
with an eight-bit PE mask. Each PE is one hardened tile (``pea_tile``), placed
eight times as ``u_tile_0`` to ``u_tile_7`` in the top (``pea_top``); the
instance index is the PE index. The top holds the broadcast pipeline, the
cluster switch, the memory controls for 24 SRAMs, two DMA channels, memory
BIST and a register ring on its own clock. The kit is ASAP7 and the core clock
is 800 MHz at SS (0.63 V, 100 C).

The load-VLIW and execute-VLIW semantics follow *Indirect VLIW Memory
Allocation for the ManArray Multiprocessor DSP* (Pitsianis and Pechanek),
section III, "Indirect VLIW": a load-VLIW writes the next one to five words
into one line of each enabled PE's VLIW memory in k+1 cycles, and an
execute-VLIW reads the line at a base register plus an offset and issues the
slots that its enable bits select. We keep a 6-bit offset and 64 lines.

Ports, architectural registers and every outcome where requests meet are given
in the interface document (*Houilles-PEA interface*). This document gives the
operations, the pipeline, the memories, clocks and resets, and the physical
plan.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - PEs
     - 8, one ``pea_tile`` each
   * - Units per PE
     - load (LU), store (SU), ALU, MAU, DSU; one slot each
   * - Register file
     - ``RF_ENTRIES`` x 32 bits, 7 read ports, 4 write ports
   * - Address registers
     - 8 x 32 bits (``a0`` to ``a7``)
   * - VLIW bases
     - 2 x 6 bits (``V0``, ``V1``)
   * - Line memory
     - 64 lines of 168 bits in one ``fakeram7_64x256`` per PE
   * - Data banks
     - 2 x 256 words of 64 bits in two ``fakeram_256x64`` per PE
   * - Peak rate
     - one execute-VLIW a cycle: 40 operations and 16 16-bit MACs a cycle
   * - Core clock
     - ``clk``, 1.25 ns (func), 10 ns (shift)
   * - Ring clock
     - ``clk_ring``, 10 ns, asynchronous to ``clk``

Operation words
---------------

Every accepted operation word is decoded by every PE. The PE mask is taken
with the operation word alone; slot words of a load-VLIW carry no mask and are
never decoded as operations (design review R9).

.. list-table:: Operation word, bits [31:28]
   :header-rows: 1

   * - Code
     - Operation
     - Fields
   * - 0
     - NOP
     - none
   * - 1
     - LV, load-VLIW
     - [27] base select ``vb``, [26:21] offset, [20:18] count ``k``,
       [17:15] flag select
   * - 2
     - XV, execute-VLIW
     - [27] ``vb``, [26:21] offset, [20:16] slot enables (bit 0 LU to bit 4
       DSU), [15:13] flag override
   * - 3
     - SETV, set VLIW base
     - [27] ``vb``, [5:0] value
   * - 4 to 15
     - reserved, executed as NOP
     -

Fields not listed are ignored. The line address of LV and XV is
``V[vb] + offset`` modulo 64. SETV writes ``V[vb]`` in every enabled PE and
takes effect for the next operation word. A masked PE ignores SETV and XV, and
follows the length of an LV without writing its line.

An LV with ``k`` from 1 to 5 takes the next ``k`` accepted words as slot
words. An LV with ``k`` of 0, 6 or 7 is a NOP, and the words after it are
decoded as operations. A cycle with ``bc_valid`` low inside an LV pauses it:
only valid words count as slot words. The control processor must finish a
load-VLIW that it has started, including while ``flag_ready`` is low.

Each slot word goes into the slot named by its unit field (bits [31:29]). A
slot word whose unit field is 0, 6 or 7 is dropped. Two words for one unit in
one LV leave the later one in the slot. When the last slot word has been
taken, the whole 168-bit line is written once, in enabled PEs only: the five
slots, the enable bit of each slot that received a word, and the LV's flag
select. Slots that the LV did not fill are written as zero and disabled.

An XV whose five enable bits are all zero does not read its line; it still
returns flags, which are zero. An XV issues slot ``i`` when the PE is enabled, the line's enable bit ``i`` is
set, the XV's enable bit ``i`` is set, and the slot word's unit field is
``i + 1``. An operation code that a unit does not define issues as a no-op: it writes
nothing, leaves the accumulators alone, sends nothing and gives zero flags.
The flag override selects which unit's flags the XV returns: 0 uses the line's
flag select, 1 to 5 name a unit, 6 and 7 return zero flags.

Line format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [31:0]
     - slot 0, LU
   * - [63:32]
     - slot 1, SU
   * - [95:64]
     - slot 2, ALU
   * - [127:96]
     - slot 3, MAU
   * - [159:128]
     - slot 4, DSU
   * - [164:160]
     - slot enables, bit ``160 + i`` for slot ``i``
   * - [167:165]
     - flag select (0 none, 1 to 5 a unit, 6 and 7 none)

The line memory is 256 bits wide. Functional writes put zeros in bits
[255:168], which only BIST reads.

Slot words
----------

All slot words share one layout. Unused fields are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:29]
     - unit: 1 LU, 2 SU, 3 ALU, 4 MAU, 5 DSU
   * - [28:25]
     - operation code
   * - [24:20]
     - ``rd`` (destination), or ``rs`` (store source)
   * - [19:15]
     - ``ra``; for LU and SU, [19:17] is the address register ``ar``
   * - [14:10]
     - ``rb``
   * - [14:0]
     - ``imm15``, signed, for LU, SU and ALU ADDI
   * - [19:0]
     - ``imm20``, signed, for ALU LI
   * - [15:0]
     - ``imm16`` for ALU LUI
   * - [9:0]
     - ``aux``: ALU lane size in [9:8]; DSU shift amount, selects and
       switch source

A register number at or above ``RF_ENTRIES`` reads as zero, and a write to it
is dropped.

Load unit (unit 1)
~~~~~~~~~~~~~~~~~~

PE addresses count 32-bit words: bit 0 selects the half of a 64-bit bank word
(0 the low half), bits [8:1] the row and bit 9 the bank. Higher address bits
are ignored. A pair operation ignores bit 0 and writes the low half to the even
register ``rd & ~1`` and the high half to ``rd | 1`` (design review R1).

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Operation
   * - 0
     - LDW
     - ``rd = word[a]``, then ``a = a + imm15``
   * - 1
     - LDP
     - ``pair(rd) = dword[a]``, then ``a = a + imm15``
   * - 2
     - LDWO
     - ``rd = word[a + imm15]``
   * - 3
     - LDPO
     - ``pair(rd) = dword[a + imm15]``

Here ``a`` is address register ``ar``.

Store unit (unit 2)
~~~~~~~~~~~~~~~~~~~

The data banks have no write mask, so a store always writes a whole 64-bit
bank word from a register pair (design review R1).

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Operation
   * - 0
     - STP
     - ``dword[a] = pair(rs)``, then ``a = a + imm15``
   * - 1
     - STPO
     - ``dword[a + imm15] = pair(rs)``
   * - 2
     - ASET
     - ``a = imm15`` (sign-extended)
   * - 3
     - AADD
     - ``a = a + imm15``
   * - 4
     - AMOV
     - ``a = r[rs]``

Codes 5 to 15 do nothing, and STPO does not change ``a``. A store ignores
address bit 0. Load codes 4 to 15 do nothing.

When the LU and the SU of one XV write the same address register, the SU's
value is kept. When they access the same bank in one XV, the store is written,
the load's bank read and register write are not performed (its destination
keeps its value, and its post-modify still takes place) and the PE's sticky
conflict bit is set.

ALU (unit 3)
~~~~~~~~~~~~

Lane size ``aux[9:8]``: 0 four 8-bit lanes, 1 two 16-bit lanes, 2 and 3 one
32-bit lane. Lane operations work on each lane alone; carries do not cross
lanes.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Operation
   * - 0
     - ADD
     - ``rd = ra + rb`` per lane
   * - 1
     - SUB
     - ``rd = ra - rb`` per lane
   * - 2
     - AND
     - ``rd = ra & rb``
   * - 3
     - OR
     - ``rd = ra | rb``
   * - 4
     - XOR
     - ``rd = ra ^ rb``
   * - 5
     - MIN
     - signed minimum per lane
   * - 6
     - MAX
     - signed maximum per lane
   * - 7
     - CMPEQ
     - each lane all ones if equal, else zero
   * - 8
     - CMPLT
     - each lane all ones if ``ra < rb`` (signed), else zero
   * - 9
     - ADDI
     - ``rd = ra + imm15``, 32 bits whatever the lane size
   * - 10
     - LI
     - ``rd = imm20``, sign-extended
   * - 11
     - LUI
     - ``rd = imm16 << 16``

MAU (unit 4)
~~~~~~~~~~~~

The MAU has two signed 16x16 multipliers and two 40-bit accumulators ``acc0``
and ``acc1``. The products are ``p0 = ra[15:0] * rb[15:0]`` and
``p1 = ra[31:16] * rb[31:16]``, both signed, sign-extended to 40 bits for
accumulation. Accumulation wraps modulo 2^40.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Operation
   * - 0
     - MPY2
     - ``acc0 = p0``, ``acc1 = p1``, ``rd = {p1[30:15], p0[30:15]}``
   * - 1
     - MAC2
     - ``acc0 += p0``, ``acc1 += p1``, ``rd = {acc1[30:15], acc0[30:15]}``
       (new values)
   * - 2
     - MSU2
     - ``acc0 -= p0``, ``acc1 -= p1``, ``rd`` as MAC2
   * - 3
     - MPYL
     - ``rd = p0[31:0]``
   * - 4
     - MPYH
     - ``rd = p1[31:0]``
   * - 5
     - RDA0
     - ``rd = acc0[31:0]``
   * - 6
     - RDA1
     - ``rd = acc1[31:0]``
   * - 7
     - RDAX
     - ``rd = {8'b0, acc1[39:32], 8'b0, acc0[39:32]}``
   * - 8
     - CLRA
     - ``acc0 = acc1 = 0``; no register write

MAC2 and MSU2 count as two 16-bit MACs each.

DSU (unit 5)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Operation
   * - 0
     - SHL
     - ``rd = ra << rb[4:0]``
   * - 1
     - SHR
     - ``rd = ra >> rb[4:0]``, logical
   * - 2
     - SRA
     - ``rd = ra >>> rb[4:0]``, arithmetic
   * - 3
     - ROL
     - ``rd = ra`` rotated left by ``rb[4:0]``
   * - 4
     - SHLI
     - ``rd = ra << aux[4:0]``
   * - 5
     - SRAI
     - ``rd = ra >>> aux[4:0]``
   * - 6
     - SELH
     - ``rd = {h(aux[3:2]), h(aux[1:0])}``, where ``h`` 0 to 3 are
       ``ra[15:0]``, ``ra[31:16]``, ``rb[15:0]``, ``rb[31:16]``
   * - 7
     - PERMB
     - byte ``i`` of ``rd`` is byte ``aux[2i+1:2i]`` of ``ra``
   * - 8
     - XCHG
     - send ``ra``; write the source PE's sent value to ``rd``
   * - 9
     - SEND
     - send ``ra``; no register write

The switch source of XCHG is ``aux[2:0]`` when ``aux[4:3]`` is 0 or 3,
``(pe + aux[2:0]) mod 8`` when it is 1, and ``pe ^ aux[2:0]`` when it is 2,
where ``pe`` is the receiving PE's index. A PE sends only when its DSU issues
XCHG or SEND in that XV. An XCHG whose source PE did not send in the same XV
(masked, disabled slot, or another DSU operation) leaves ``rd`` unchanged.

Flags
~~~~~

Each XV returns four flags from each PE: N (bit 3), Z (bit 2), C (bit 1) and V
(bit 0) of the unit that its flag override or its line's flag select names. The
flags are zero for a masked PE, for a unit that did not issue, and for LU and
SU.

.. list-table::
   :header-rows: 1

   * - Unit
     - Value ``v``
     - C and V
   * - ALU
     - the result
     - ADD, SUB, ADDI: carry out and signed overflow of the top lane
       (SUB: carry out of ``ra + ~rb + 1``); others zero
   * - MAU
     - the value written to ``rd`` (zero for CLRA)
     - C zero; V is the signed overflow of ``acc0``'s exact 40-bit update
       (``acc0 + p0`` or ``acc0 - p0``) for MAC2 and MSU2, else zero
   * - DSU
     - the result; for XCHG and SEND the value sent
     - zero

N is ``v[31]`` and Z is set when ``v`` is zero.

Pipeline
--------

Edge numbers count from E0, the edge at which the top's BC0 register captures
the operation word. The pipeline has no interlock and no stall.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where
     - Work
   * - E0
     - BC0
     - top, west strip
     - ``bc_valid`` (qualified by acceptance), ``bc_op``, ``bc_mask``
   * - E1
     - BC1
     - top, north and south bands
     - one register copy per tile row
   * - E2
     - TI
     - tile, north edge
     - tile input register
   * - E3
     - VA
     - tile, south pins
     - line address and chip enable, or the LV's line write
   * - E4
     - --
     - line memory
     - SRAM captures the address; data out about 220 ps later
   * - E5
     - VL
     - tile, south edge
     - VLIW line register, issue mask, one-hot read selects
   * - E6
     - OP
     - tile
     - slot decode, register file and address operands
   * - E7
     - E1
     - tile
     - ALU result, address update, first MAU stage, switch send register
   * - E8
     - E2
     - tile
     - ALU write, second MAU stage, flags, bank access at south pins,
       switch receive register
   * - E9
     - E3
     - tile and top
     - MAU and DSU writes, SRAM captures the bank access, top flag register
   * - E10
     - LD
     - tile, south edge
     - load data register
   * - E11
     - --
     - tile
     - load write

Execution starts six cycles after BC0, inside the limit of seven.

Result latency
~~~~~~~~~~~~~~

There is no register file bypass. A result written at edge ``Ew`` is read by
the XV whose OP edge comes after it. With XV ``n`` issued at ``E0`` and XV
``n + d`` at ``E0 + d``:

.. list-table::
   :header-rows: 1

   * - Result
     - Written at
     - First XV that reads it
   * - ALU ``rd``
     - E8
     - ``n + 3``
   * - MAU ``rd``, DSU ``rd`` (XCHG included)
     - E9
     - ``n + 4``
   * - LU ``rd`` and pairs
     - E11
     - ``n + 6``
   * - address registers (LU post-modify, SU address operations)
     - E7
     - ``n + 1``
   * - accumulators
     - E8
     - ``n + 1``
   * - SU store data (read at OP)
     - bank at E9
     - a load of XV ``n + 1`` or later reads it

An XV that reads a register before its new value is written gets the old one.
Every DSU operation writes at E9, the latency of a switch copy, so a copy and
a later DSU operation never need the one DSU write port in one cycle (design
review R2).

Write priority
~~~~~~~~~~~~~~

Two writes to one register at one edge come from different XVs. The fixed
priority is load, then ALU, then MAU, then DSU; the lower-priority write is
lost.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Cell
     - Wrapper
     - Each PE
     - Size
   * - line memory
     - ``fakeram7_64x256``
     - ``sram_line``
     - 1
     - 33.25 x 46.8 um
   * - data bank
     - ``fakeram_256x64``
     - ``sram_bank``
     - 2
     - 16.72 x 42.0 um

Both cells are single-port, with every signal pin on the left edge on M4 and no
write mask. A read returns data in the cycle after the edge that captures the
address. The ASAP7 platform's model of ``fakeram_256x64`` ORs each write into
the old word, and it ships no model of ``fakeram7_64x256``, so we write our own
models of both.

The platform's views of both cells are abstract and typical-only, so power
and IR analysis take stated figures instead of their Liberty power: a data
bank draws 2.4 mW in a cycle with its chip enable asserted and 0.1 mW
otherwise, and a line memory 3.5 mW and 0.15 mW.

The PE mask is ANDed into the line memory and bank chip enables, so a masked PE
does not access its memories (design review R11). In scan capture
(``test_mode`` high) the tile holds every memory enable low.

A bank is used by at most one requester a cycle: the PE first, then DMA
channel 0, then DMA channel 1. The load unit and the store unit may use
different banks in one XV.

Top units
---------

* Broadcast pipeline: BC0 at the west strip with the acceptance rule, one BC1
  register per tile row, and a tracker of load-VLIW length so that slot words
  are accepted while ``flag_ready`` is low.
* Reset pipeline: ``rst_n`` is registered at the west strip and reaches each
  tile through a row register and the tile's own register.
* Cluster switch: an 8 x 8 multiplexer of 32 bits and a valid bit. Each
  receiving tile's registered source select picks a sending tile's send
  register. The path runs from a tile's E1 register through the top to another
  tile's E2 register in one cycle.
* Memory control: for each of the 24 macros, a multiplexer of the tile port,
  the DMA channels and BIST.
* DMA channels: two 64-bit valid/ready channels with one response for every
  request, in order within a channel.
* Flag collection: the top flag register (E9) and the eight sticky conflict
  bits.
* BIST: one March C- controller for all 24 macros in parallel at ``clk``.
* Register ring: a 40-bit shift register on ``clk_ring`` with its update
  register and synchronizers.

BIST
~~~~

BIST runs March C- on every macro at once, over the whole word (64 bits for a
bank, 256 bits for a line memory) with solid backgrounds:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). Each read
is compared in the next cycle, and a mismatch sets that macro's fail bit. A
run takes 2,560 cycles for the banks, which the line memories finish inside.
After a passing run every word of every macro is zero, so every line has its
slots disabled.

A start first drops ``flag_ready`` and ``dmaK_req_ready``. The array then
finishes the operations already accepted and any load-VLIW in progress, and
the DMA channels complete the bank accesses that they have accepted. Only then
does BIST take the macros. ``flag_ready`` and the DMA readies rise again when
BIST ends (design review R7). The ring's request is a level that resets low;
the core starts BIST on its rising edge only, and keeps loading its copy of the
request during ``rst_n``, so neither a core reset nor a ring reset starts a run
(design review R6). Timing by cycle is in the interface document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns func, 10 ns shift
     - tiles, broadcast, switch, memories, DMA, BIST
   * - ``clk_ring``
     - 10 ns
     - register ring, asynchronous to ``clk``

Setup uncertainty is 35 ps and hold 10 ps in both modes. Derates are 5% early
and late on cells and nets, and 10% on the SRAMs, which have a typical view
only. Clock gates are ``ICGx1_ASAP7_75t_R`` or a stronger size behind the
wrapper ``clock_gate``, with the scan enable on SE. Every signal that crosses
between ``clk`` and ``clk_ring`` goes through the wrapper ``sync_2ff``.

All resets are synchronous and active low.

* ``rst_n`` clears the core's control state: pipeline valid bits, load-VLIW
  state, the VLIW bases, DMA channels (accepted requests are discarded),
  flag registers, conflict bits, BIST state and status, apart from the
  stopped flag of the last run, which the ring reads as aborted. The register file,
  address registers, accumulators and memories keep their contents, which are
  undefined after power-up. The link and the ring keep running. The DMA master
  must be reset with the array (design review R5).
* ``link_rst_n`` clears only the link valid bits. It travels with the link, one
  register a tile, and the top holds ``link_out_valid`` low while it is
  asserted. It must stay low for at least 10 cycles.
* ``ring_rst_n`` clears the ring's shift and update registers, its aborted
  bit and the core's stopped flag. The core keeps running.

The outcome of each reset at the ports, cycle by cycle, is in the interface
document.

Clock gating
~~~~~~~~~~~~

Every data register of the core is clocked through a clock gate. Its enable is
the valid of the operation that loads it, so the register is clocked only in
the cycles whose value some later stage reads, and holds its last value
otherwise. A register whose value is read again without a new valid (the
accumulators, the VLIW bases, the line write assembly, the bank row
addresses, the DMA bank request, the BIST fail bits) is clocked exactly when
the ungated register would change. Reset is part of the enable wherever a
gated register is cleared by ``rst_n``.

A gated register holds no bit that is the same for every load. Synthesis
drops such a flop, while the RTL register keeps its start value until its
first load, so equivalence cannot pair the two. The MAU's first stage
therefore holds only the product row bits that vary with the operands, and
the fixed bits of the Booth sign encoding are rebuilt after the register.

.. list-table:: Tile registers behind clock gates
   :header-rows: 1

   * - Registers
     - Edge
     - Enable
   * - tile input word and PE mask
     - E2
     - ``bc_valid_in``
   * - VLIW bases
     - E3
     - ``rst_n`` low or SETV
   * - line write assembly, each slot
     - E3
     - LV start, or a slot word for that slot
   * - line write enables and flag select
     - E3
     - LV start, or any slot word
   * - line address
     - E3
     - XV or LV start
   * - flag override
     - E3, E4
     - the XV valid of the stage before
   * - VLIW line register, each slot
     - E5
     - the slot's issue from the line read
   * - read selects of the ALU, MAU and DSU ports and the SU pair select
     - E5
     - the unit's issue from the line read
   * - flag select
     - E5, E6
     - the XV valid of the stage before
   * - slot registers and operand registers of each unit
     - E6
     - the unit's issue at VL
   * - ALU result, ``rd`` and flags
     - E7
     - ALU issue
   * - MAU first stage (sum row bits [31:0] and carry row bits [32:6] and [4]
       of each product, sign, ``rd``, accumulate)
     - E7
     - MAU issue
   * - DSU result and send register, ``rd``, operation kind, switch source
     - E7
     - DSU issue
   * - flag unit select
     - E7
     - XV at OP
   * - LU request address, half, pair and ``rd``; SU request address and data
     - E7
     - the unit's bank request
   * - address registers, each
     - E7
     - a post-modify or SU address operation that names it
   * - MAU accumulators
     - E8
     - a product or CLRA at E1 (exactly when they change)
   * - MAU result and ``rd``
     - E8
     - a MAU result at E1
   * - DSU receive register, result and ``rd``
     - E8
     - DSU issue at E1
   * - bank row address, each bank
     - E8
     - a store or load to that bank
   * - bank write data
     - E8
     - SU request
   * - LU fields
     - E8, E9
     - LU request, bank read taken
   * - LU data, pair and ``rd``
     - E10
     - the bank read at E9
   * - register file entries, each
     - E8 to E11
     - any write port that names it
   * - link data
     - link stage
     - ``link_in_valid``

Only the tile's valid bits and a few control registers stay on the ungated
tree: the pipeline valids and issue masks, the write enables, the load-VLIW
count and PE mask, the chip and write enables of the memory ports, the
conflict pulse, the four-bit flag register, the link valid and reset, and the
core reset register. At
the top the broadcast and reset pipelines' control registers, the DMA
channels' counters and valids, the flag valid and conflict bits and the BIST
state machine stay on the ungated tree. The top's gated registers are:

* the BC0 and BC1 words, enabled by acceptance and the BC0 valid,
* the top flag data, enabled by any tile's flag valid,
* each DMA channel's head and spare requests and response entries, enabled by
  the load of each,
* each DMA channel's bank request, enabled by ``rst_n`` low, a new head
  request or a grant, and its read select, enabled by ``rst_n`` low, a grant
  or the cycle after one,
* the BIST address and element counters, enabled by ``rst_n`` low or a run in
  progress, the expected read value, enabled while BIST has the macros, and
  the fail bits, enabled by ``rst_n`` low, a start or a compare.

The register ring on ``clk_ring`` is not gated.

Test
----

Scan is full scan with ``SDFHx*`` flops, which have no asynchronous reset.
Each tile has eight chains stitched by location, and the top's eight chains
pass through the tiles in index order and then through a region of the
top's own flops. ``clk_ring`` flops form their own chain (``scan_ring_in``
to ``scan_ring_out``, on the east edge beside the ring ports). No chain ends on a
synchronizer's first stage. The scan ports are declared in the RTL with their
outputs tied low, and are connected when the chains are stitched.

Floorplan
---------

The tile is a rectangle about 1.4 tall to 1 wide at 56% utilization, routed on
M1 to M6. Data flows north to south inside it: decode at the north edge, the
line and bank interfaces at the south edge, the register file in the middle
and the units on either side. The link flops stand in a column at the west
edge, and the link data runs east on M6 over the register file.

.. list-table:: Tile pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - broadcast, reset, PE index strap, switch send and receive, flags,
       conflict, scan and test mode
   * - south
     - line memory port (344 pins), bank ports (276 pins), ``clk`` at the
       centre
   * - west
     - ``link_in_*`` (290 pins)
   * - east
     - ``link_out_*`` (290 pins), at the heights of the matching west pins

A tile raises ``flag_out_valid`` for one cycle for every XV, masked or not,
from its E8 flag register. ``flag_out`` carries the flags of section "Flags",
zero for a masked PE and for an XV with no slot enabled. ``bank_conflict`` is
high for one cycle, in the same cycle as ``flag_out_valid``, for each XV whose
LU and SU meet on one bank. The tile registers ``rst_n_in``, so a memory write
may still take place at the edge after the one that samples ``rst_n_in`` low,
and none later.

The top has two rows of four tiles. Row A (tiles 0 to 3, R0) lies at the top
of the die and carries the link west to east. Row B (tiles 4 to 7, R180,
tile 4 at the east end) returns it westward. Each tile has its memory strip on
its south side, in the order data bank 0 (MY), pin channel, data bank 1 (R0),
pin channel, line memory (R0), turned with the tile in row B. Only R0, MY, MX
and R180 are used, so the M4 pin stubs stay horizontal. The two strips face
each other across a centre band (memory control, DMA, BIST, ring). A north
band above row A and a south band below row B hold the BC1 registers, the
switch multiplexers and flag collection. A west strip holds BC0, the flag
output registers, the clock entry and both link ports; an east strip holds
the DMA and ring ports and the link turn from tile 3 down to tile 4 on M5 and
M7. Every gap between two hard objects, and every band and strip, is at most
12 um wide (design review R12).

Clock tree
~~~~~~~~~~

The top tree enters at the west edge and runs as a spine along the centre
band to the eight tile clock pins (south edge, centre of each tile), the top
flops and the 24 SRAM clocks. The SRAM clocks are taken off the macro tree
and hung on the register tree after it is built, aimed 40 ps before the mean
register arrival. The plan delayed them about 70 ps (design review R8), but
that delay adds to the hold that the SRAM inputs need, and the earlier clock
took 592 hold buffers against 4,607 (design review S6). The top balances its
tile pins to the latency that the tile's timing views give.

Power grid
~~~~~~~~~~

The tile has M1 and M2 rails with M5 and M6 straps, pinned on M6. The top has
an M8 and M9 mesh reaching the macros' M4 rails and the tiles' M6 pins. VDD
and VSS bumps alternate on one 50 um lattice, 7 by 7 over the die, and the
mesh carries nine straps of each supply per 50 um, three of them under each
bump (design review R10).

Budgets
-------

Cycle
~~~~~

The core cycle is 1,250 ps. At SS an ``SDFHx1`` takes about 115 ps from clock
to output and 30 ps of setup, and 5% derate on a long path and its non-common
clock takes about 90 ps. With 35 ps of uncertainty that leaves about 980 ps of
logic and wire between flops (design review R13).

Partitions
~~~~~~~~~~

Every tile port is registered inside the tile. A tile input may arrive as late
as 60% of the cycle (750 ps) and a tile output leaves by 25% (312 ps). The
south memory outputs also get a minimum output delay of -65 ps, so the tile
repairs SRAM hold near its own pins (design review R8).

The switch ports keep 15% of the cycle at each end (a maximum delay of
1,062 ps outside the tile). Their minimum budget is split at 25 ps: a sending
tile holds ``sw_send_*`` and ``sw_recv_sel`` at least 25 ps past the mean
clock arrival at FF (a minimum output delay of -25 ps), and a receiving tile
may count on ``sw_recv_*`` changing no earlier than that (a minimum input
delay of 25 ps). With a split at 0 the receive pins needed two hold cells
each at FF, which the 188 ps setup window at SS could not spare (hold
-15.2 ps at FF with 37 ps of setup slack at SS on the routed tile), while
the send pins held by 47 ps.

Cross-array paths
~~~~~~~~~~~~~~~~~

* Cluster switch: about 550 um of wire from row A to row B, about 200 ps at
  0.35 ps/um for buffered M5 to M7 wire at SS, plus about 100 ps for the
  multiplexer.
* Link: one tile pitch a stage (about 77 um), and about 250 um at the turn.
  At the die edge 680 ps of the cycle is outside, which leaves about 400 ps
  from the pin to tile 0's link register and from tile 7's register to the
  pin.
* Broadcast: BC0 to BC1 about 200 um, BC1 to a tile input register up to
  about 320 um.
* Line memory read: SRAM clock to output 218 ps, 240 ps with derate, from a
  clock 40 ps before the register mean, then wire to the VL register.

Repair margins
~~~~~~~~~~~~~~

The top's repairs keep margins for what changes between a flow stage and
sign-off. Each is set in the top's flow configuration.

* **Hold, 8 ps at FF** in every repair of the top. On the final top of the
  first full pass, a tile output into its line memory
  (``u_tile_1/line_wdata[166]``) held by +7.0 ps with the tile's timing
  views and by -0.2 ps in flat timing, a gap of 7.2 ps. The tile's view gives
  each output one delay for each corner, while the flat model sees the
  tile's own driver, wire and clock tree. A hold margin of 8 ps covers that
  gap, so that a path which passes with the views by the margin also passes
  flat, and sign-off keeps its 3 ps.
* **Setup, 10 ps** at the tree stage and at global route, for the loss from
  the estimated to the extracted wires, and **8 ps** after routing and in
  the timing ECO: 5 ps at sign-off, and about 3 ps for the nets that the
  repair routes again.
* **Tile views in the routed setup repair.** The tiles' views give each
  pin one delay and one check for each corner, and time a path through a
  tile pin earlier than the flat tile does. On the final top of ``make
  signoff`` of commit ``d3c764e`` at SS, ``u_tile_7``'s clock to
  ``sw_send_data[14]`` took 418.8 ps in the view and 428.5 ps flat (2.3%
  more), and ``u_tile_3``'s setup at ``sw_recv_data[14]`` allowed 183.0 ps
  after its clock pin in the view and 169.9 ps flat (7.2% less); the flat
  top missed setup by 12.4 ps there, where the views gave +7.7 ps. The setup
  repair after routing therefore times the tiles' arcs with a derate of
  1.025 on top of the SDC's late cell derate of 1.05, and their setup checks
  with 0.925; both are set back before the hold repair and sign-off.
* **Clock gates after routing.** A gate whose registers lie more than 45 ps
  after the mean at SS, or whose enable keeps less than 8 ps of setup, takes
  the gate cell's super-low-threshold flavor, if its earliest register then
  stays within 45 ps before the mean.
* **Port skew.** The tree stage keeps each clock branch within 45 ps of the
  register mean at every corner (the 62.5 ps bar, 5% of the period, less a
  margin of 27.5 ps with a tolerance of 10 ps). Routing moved the gated
  branches by up to 25 ps against the tree stage's estimate, and the
  finishing stage balances again on the extracted wires, so that sign-off
  reads 55 ps or less.
* **Slew.** Every repair before routing keeps 25% of the 320 ps slew limit
  (20% at global route) and no wire longer than 120 um, and the repair
  after routing keeps 15% on the extracted wires. A net that routing
  detoured around the tiles and memories read 502 ps at SS against an
  estimate under the limit. The ECO repairs what is left with 10%, so that
  the worst pin at SS stays near 90% of the limit.
* **Clock slew.** The bar is 60 ps at TT at every register clock pin. The
  tree stage splits a leaf whose registers spread over more than 40 um (half
  perimeter) or see more than 55 ps at SS on the estimate (about 40 ps at
  TT). The clock is routed from M4 up. From M5 up, with M6 the only
  horizontal layer and both closed over the tiles, the tree's nets
  detoured at global route.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times full-load power, so 2.4% at full-load
power. The tile keeps 0.5% of the supply and the top 1.9%.

Size
~~~~

The plan estimated the tile at about 28,000 cells, of which the register file
is about 7,500, and the top at about 17,000 cells plus hold buffers.
``RF_ENTRIES`` (16 to 32) moves the tile size most; throughput does not depend
on it.

At the first synthesis the tile came to 20,542 cells with 32 entries, of which
the register file is about 9,200 (seven one-hot read ports over 1,024 bits,
a four-way write multiplexer and 1,520 flops and clock gates); with 16 entries
the register file falls to about 4,700. Every legal value gives fewer cells
than 28,000 and 32 comes nearest, so ``RF_ENTRIES`` is 32. The top came to
14,465 cells of its own.

The tile pitch equals the memory strip's: two banks of 16.72 um, one line
memory of 33.25 um and two pin channels of at least 5 um, so at least
76.69 um. The tile is 64.8 um wide (1,200 sites) and the gap between tiles
11.934 um (221 sites), which gives a pitch of 76.734 um and pin channels of
5.02 um. The tile is 90.72 um (336 rows) tall, 1.40 times its width. An
earlier tile of 67.0 x 83.16 um filled 56% of its core when placed, but the
clock tree and hold repair took it to 61%, and detailed routing did not
converge on M2 and M3. The outline is:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
     - Shape
   * - ``pea_tile``
     - 64.8 x 90.72 (336 rows)
     - 63.72 x 89.64
     - 53% placed (3,042 um2), 58% at global route (3,305 um2)
     - 1.40 tall to 1 wide
   * - ``pea_top``
     - 318.762 x 324.000
     - die less 0.54 um on each side
     - --
     - two rows of four tiles with their memory strips

The utilization figures are cell area over core area from the placement and
global-route reports of the run that tried this outline (run record *Tile
outline at 1.4 to 1*). The signed-off tile, 67.0 x 89.91 um at 55.9% routed,
lost 28 um2 from global route to its final layout, which puts the routed tile
near 57.4%. The top's die follows from the tile's outline, the memories and
the 12 um channels.

Power workloads
---------------

* Full load: every slot of every PE in every cycle. The LU loads every cycle
  from one bank, the SU stores every second cycle to the other bank and runs
  an address operation in the cycles between, both DMA channels stream into
  the free bank cycles, and the link is valid every cycle with random data.
  This gives 40 operations and 16 MACs a cycle (design review R4).
* Idle: no operations, no DMA and no link traffic. Standard-cell power must
  stay within 15% of full load.
* Partial load: PEs 4 to 7 masked, load and ALU slots only, DMA running.
  Total power must stay within 50% of full load, with the macros at their
  stated power weighted by enable duty.
