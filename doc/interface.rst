=====================================
Wakatipu-TLR Interface Description
=====================================

1. Ports
========

The block has four interfaces, each on its own edge. Names, widths and
directions are fixed. Each signal interface is timed on the clock named in the
table, and its budget counts from the mean clock arrival at the block's
registers.

1.1 West edge, primitive input
------------------------------

The following ports carry primitives from the setup unit.

=============== ====== ===== ========== ==================================
Port            Width  Dir   Clock      Function
=============== ====== ===== ========== ==================================
prim_valid      1      in    core_clk   A record is on prim_data
prim_data       364    in    core_clk   Primitive record
prim_credit     1      out   core_clk   One credit returned in this cycle
=============== ====== ===== ========== ==================================

Each way has 590 ps outside the block. The record's fields are given in the
specification, section 3.

1.2 East edge, bin-list stream
------------------------------

The following ports carry entries to the parameter-buffer writer.

=============== ====== ===== ========== ==================================
Port            Width  Dir   Clock      Function
=============== ====== ===== ========== ==================================
bin_valid       1      out   core_clk   An entry is on bin_data
bin_data        128    out   core_clk   Bin-list entry
bin_ready       1      in    core_clk   The writer takes the entry
=============== ====== ===== ========== ==================================

Each way has 410 ps outside the block. The entry's fields are given in the
specification, section 7.

1.3 South edge, AHB-Lite
------------------------

The block is an AHB-Lite slave with a 12-bit address. Each way has 1.25 ns
outside the block.

=============== ====== ===== ========== ==================================
Port            Width  Dir   Clock      Function
=============== ====== ===== ========== ==================================
hclk            1      in    (clock)    Fabric clock, 400 MHz
hresetn         1      in    hclk       Fabric reset, active low
hsel            1      in    hclk       Slave select
haddr           12     in    hclk       Byte address
htrans          2      in    hclk       Transfer type
hwrite          1      in    hclk       Write
hsize           3      in    hclk       Transfer size
hwdata          32     in    hclk       Write data
hready          1      in    hclk       Previous transfer complete
hrdata          32     out   hclk       Read data
hreadyout       1      out   hclk       Transfer done
hresp           1      out   hclk       ERROR response
=============== ====== ===== ========== ==================================

1.4 North edge, clock, reset and test
-------------------------------------

The following ports are static in function mode or are clocks.

=============== ====== ===== ========== ==================================
Port            Width  Dir   Clock      Function
=============== ====== ===== ========== ==================================
core_clk        1      in    (clock)    Core clock, 1.1 GHz
core_rst_n      1      in    async      Core reset, active low
scan_en         1      in    static     Scan shift enable
test_mode       1      in    static     Test mode
scan_in         16     in    shift      Scan chain inputs
scan_out        16     out   shift      Scan chain outputs
=============== ====== ===== ========== ==================================

In the RTL the scan chains are not yet inserted: ``scan_out`` is driven low and
``scan_in`` and ``scan_en`` are unread. They are wired when the chains are
stitched after placement.

2. Primitive input protocol
===========================

2.1 Credits
-----------

The setup unit's credit counter is reset with ``core_rst_n`` and starts at
zero. The tiler keeps ``prim_credit`` low in reset and for four cycles after
its own reset ends, so that the setup unit's reset synchronizer has released
its counter, even if the two synchronizers resolve a cycle apart. It then holds
``prim_credit`` high for CREDITS (128) consecutive cycles, and afterwards pulses
it once for each record that the walker takes from the queue.

The setup unit may send one record in each cycle for which it holds a credit.
The queue then never overflows.

The credits are sized to the latency from capture to first entry, on an idle
tiler with ``bin_ready`` high, as derived in the specification, section 10.1.
It is 15 cycles for a primitive whose search is direct, which includes both
halves of a full-screen pair, and at most 44 cycles for any primitive that
yields an entry and whose box is the tile box of its vertices. A primitive that
yields no entry delays the first entry of the next one by at most 29 cycles. A
box wider than the vertices' tile box can cost more (45 cycles were measured).

2.2 Ordering
------------

Primitives are processed in arrival order. The depth-bound table sees the
groups of each primitive after all groups of the primitives before it, so a
quad's new bounds are seen by the next primitive that touches it, in the
following cycle.

3. Bin-list protocol
====================

The writer takes an entry in each cycle in which ``bin_valid`` and
``bin_ready`` are high. Once raised, ``bin_valid`` stays high and ``bin_data``
constant until the entry is taken. ``bin_ready`` may be low for any number of
cycles, and the tiler then stalls without loss.

The first entry sent for a primitive has ``first`` set. An end marker
(``end`` set, both masks clear) closes the open primitive when the tiler runs
out of work. The entries of one primitive are in no defined order, and a
primitive whose tiles are all outside or occluded sends nothing.

4. Registers
============

4.1 Access rules
----------------

Registers are 32 bits wide at word addresses. The slave accepts only 32-bit
transfers (``hsize`` = 2). Every transfer waits, with ``hreadyout`` low, until
the core has done the access. The slave gives a two-cycle ERROR response to
the transfers below, and the access has no effect.

- A size other than 32 bits, or an address that is not a multiple of 4.
- An address that is not in the map, or a write to a read-only register.
- Any transfer while the fabric side sees the core in reset.

A transfer in flight when the core enters reset completes with ERROR, or with
its result where the core has already done the access and its acknowledge
has crossed. A write takes effect at most once.

IDLE and BUSY transfers get a zero-wait OKAY response. A register takes its
reset value on ``core_rst_n``. ``hresetn`` resets only the slave.

4.2 Map
-------

The registers are listed below. Reserved bits read as zero and ignore writes.

======= ============ ====== ============ ======================================
Offset  Name         Access Reset        Fields
======= ============ ====== ============ ======================================
0x000   CONFIG       RO     see fields   [3:0] LANES, [15:8] CREDITS,
                                         [16] 1 from revision B on,
                                         [17] 1 from revision C on
0x004   TARGET       RW     0x1000_2000  [13:0] width in pixels,
                                         [29:16] height in pixels
0x008   TILER        RW     0x0000_0000  [1:0] tiler ID
0x00C   CLEAR_VALUE  RW     0x0000_FFFF  [15:0] value written by a clear
0x010   COMMAND      WO     0x0000_0000  [0] CLEAR: 1 requests a clear
0x014   STATUS       RO     see fields   [0] IDLE, [1] CLEAR_BUSY,
                                         [15:8] records captured and not
                                         yet taken by the walker
0x018   PRIM_COUNT   RO     0            Records taken by the walker
0x01C   ENTRY_COUNT  RO     0            Entries taken by the writer, end
                                         markers excluded
0x020   CULL_COUNT   RO     0            Tiles dropped by the depth test
======= ============ ====== ============ ======================================

A width above 8192 or a height above 4096 is treated as 8192 or 4096. A width
or height of zero gives an empty target, and every primitive then produces
nothing. COMMAND reads as zero. The counters count modulo 2^32.

IDLE is 1 when the queue, the walker, the tile tester, the table pipeline,
the skid buffer and the output register are empty, no end marker is owed and no clear is requested or
running. CLEAR_BUSY is 1 from the cycle after the core performs a CLEAR
write to the cycle after the clear has written the last word, which is the
end cycle of the clear. CONFIG[17:16] reads 0 in revision A, 1 in revision B
and 3 in revision C.

4.3 Crossing
------------

Each transfer crosses into the core clock domain by a four-phase handshake. The
slave holds the address, the write flag and the data, and raises a request
level. The request passes a two-flop synchronizer, the core performs the
access once and raises an acknowledge level with the read data held, and the
slave completes the transfer when the acknowledge has passed its own two-flop
synchronizer. Each side lowers its level after seeing the other's. Both levels
reset to 0, which means idle.

A read raises its request in the address phase, and a write one cycle later,
once it has captured ``hwdata``. At the nominal clocks an isolated read
completes after four or five data-phase cycles and an isolated write after
five or six, depending on the phase of the clocks. A transfer that follows
another directly waits for the previous acknowledge to fall, and completes
after six to eight.

A core reset during a clear that a CLEAR write has started stops the clear,
and the table is then left partly cleared. Software repeats the clear after
such a reset.

5. Conflicts
============

The outcome wherever two requests can meet on one address or resource is
given below.

=============================== =============================================
Case                            Outcome
=============================== =============================================
Two primitives on one quad,     The second is compared against the bounds
back to back                    that the first wrote, in the following cycle
Discard and opaque primitives   As for any two primitives, in either order.
on one quad, back to back       In revision B a discard primitive never
                                lowers zmax, so it can be occluded by an
                                opaque primitive just before it, and it
                                cannot occlude one just after it
Read and write on one table     The write goes first and the read is issued
bank in one cycle               when its bank is free, one or two cycles later
Read and write on one queue     The write goes first and the read waits one
bank in one cycle               cycle
Clear against primitives in     The walker finishes its current primitive.
flight                          Which later primitives come before the clear
                                is decided by the crossing and is not
                                defined. Software waits for IDLE first
CLEAR while a clear is          Merged with it, in every cycle to the end
requested or running            cycle of the clear included (CLEAR_BUSY reads
                                1). Words written after a new CLEAR_VALUE
                                take the new value. Revisions A and B hang
                                on a CLEAR in the end cycle (section 6.1)
CLEAR in the cycle after the    A new clear
end cycle or later
CLEAR_VALUE write during a      Words written after the write take the new
clear                           value. A merged CLEAR writes no word again
Core reset during a clear, or   The clear stops and the table keeps the words
in the cycle in which a second  already written. The request and CLEAR_BUSY
clear starts                    return to 0. Software clears the table again
hresetn during a clear          The clear goes on. A CLEAR write in flight is
                                performed once or not at all
Register write against the      TARGET and TILER apply to the records that
primitive stream                the walker unpacks after the core has done
                                the write. Which record that is, is not
                                defined. Software changes them only while
                                IDLE is 1
AHB access during core reset    ERROR response, no effect
AHB access in flight when the   Either the completed result or ERROR, and a
core enters reset               write takes effect at most once
AHB access in flight when       Completed once or dropped, never repeated
hresetn is asserted
Transfer in the first cycle     Accepted and completed normally
after hresetn rises
Transfer in the first cycles    ERROR until the core's state has crossed to
after core_rst_n rises          the fabric side, then normal
=============================== =============================================

6. Revisions
============

Revision B differs from revision A only in CONFIG[16] and in the handling of
primitives with ``discard`` set. Revision C differs from revision B only in
CONFIG[17] and in the outcome of a CLEAR performed in the end cycle of a
clear. Software tells them apart by CONFIG[17:16].

6.1 CLEAR in the end cycle of a clear
-------------------------------------

In revisions A and B a CLEAR that the core performs in the end cycle of a
clear, the last cycle in which CLEAR_BUSY reads 1, keeps the clear request
set. The walker then stays in its clear state for ever: it takes no further
primitive, the queue fills and ``prim_credit`` stops, and STATUS reads
CLEAR_BUSY 1 and IDLE 0 until a core reset. Register accesses still complete.
A CLEAR performed in any other cycle behaves as in revision C.

Software avoids the hang by writing CLEAR only after a read of STATUS,
completed after the previous CLEAR write, has returned CLEAR_BUSY at 0. The
core performs each access after the one before it has completed, and only a
CLEAR write starts a clear, so no clear is then requested or running when the
core performs the CLEAR. Waiting for IDLE before a clear, as section 5
already asks, meets this rule, because IDLE is 0 while CLEAR_BUSY is 1. A
tiler that has hung is recovered by a core reset, which also empties the
queue as any core reset does. The table then holds the values of the clear
that had ended, since a core reset leaves the table as it is, and a new CLEAR
may follow at once.

In revision C the end of the clear takes priority, so the CLEAR is merged with
the clear that is ending, as in every earlier cycle of that clear.

6.2 Discard primitives
----------------------

The table below gives, for one tile of a primitive with ``discard`` set that
is not outside, what the table and the entry show. Revision C behaves as
revision B.

============================ ====================== ==========================
Quantity                     Revision A             Revision B
============================ ====================== ==========================
Depth range compared         0 to 0                 From the plane and the
                                                    vertex range, as for any
                                                    primitive
Tile dropped and counted in  Never                  When its least depth is
CULL_COUNT                                          beyond the stored zmax
Stored zmin after a survivor 0                      Lesser of the stored zmin
                                                    and the tile's least depth
Stored zmax                  Unchanged              Unchanged
Covered bit in the entry     Clear                  As classified
============================ ====================== ==========================

The example below shows one tile, with stored bounds 0x0100 and 0xFFFF, that is
covered by an opaque primitive with the 16-bit range 0x2000 to 0x3000 and by a
discard primitive with the range 0x5000 to 0x6000, in adjacent cycles, in
revision B. The outcome is the same with any number of cycles between them.

======================= ================================ ================================
Order                   First primitive                  Second primitive
======================= ================================ ================================
Opaque, then discard    Survives, covered bit set.       Dropped, because 0x5000 is
                        Bounds become 0x0100 and 0x3000  beyond 0x3000. Bounds stay
                                                         0x0100 and 0x3000
Discard, then opaque    Survives, covered bit set.       Survives, covered bit set.
                        Bounds stay 0x0100 and 0xFFFF    Bounds become 0x0100 and 0x3000
======================= ================================ ================================

In revision A the discard primitive survives in both orders with its covered
bit clear, and each of its survivors sets the stored zmin to 0.
