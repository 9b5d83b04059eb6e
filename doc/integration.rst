=====================================
Wakatipu-TLR Integration Notes
=====================================

1. Block
========

Wakatipu-TLR is delivered as one flat hard block, ``wakatipu_tlr``, in ASAP7.
The GPU instantiates four copies, one per tiler ID. Each copy is a rectangle
with its pins on the edges given in the interface description and its supply
pins on M9.

2. Views
========

The hand-off views are built by ``make handoff`` from the routed database.
Each is written under ``build/flow/handoff/`` and none is committed.

============ =========================================================
View         Content
============ =========================================================
GDS          Final layout with fill
LEF          Abstract with pins, obstructions and supply pins on M9
Liberty      One view per corner (SS and FF), each written alone
Netlist      Final Verilog netlist with scan chains
SPEF         Extracted parasitics of the final layout
SDC          Function-mode constraints as read by the flow after the
             clock tree (``constraints/`` holds both modes)
============ =========================================================

3. Start-up
===========

The sequence below brings a tiler into service.

1. Hold ``core_rst_n`` low for at least 10 ns and ``hresetn`` low for at least
   three hclk periods, with both clocks running.
2. Release both resets. The setup unit receives 128 credits, starting four
   core cycles after the tiler's reset ends.
3. Write TARGET and TILER.
4. Write CLEAR in COMMAND, and wait until STATUS shows IDLE. The table is not
   defined after power-up.
5. Send primitives.

Between frames, software waits for IDLE before it writes TARGET, TILER or
CLEAR.

4. Bin-list stream
==================

Every primitive that has at least one surviving group sends a first entry.
The writer closes a primitive on the next first entry or on an end marker.
The tiler sends one end marker when it runs out of work with a primitive open,
so no primitive stays open while the tiler is idle.

5. Timing at the boundary
=========================

Port delays count from the mean clock arrival at the block's registers. The
west and east budgets are shares of the core period. The south budget is half
the hclk period. In scan shift every port has 5 ns outside the block.

6. Test
=======

Sixteen scan chains are stitched by location. Chains 0 to 14 hold the core
flops and chain 15 the hclk flops. The scan flop has an inverted output, so a
pattern shifted through a chain of N flops leaves inverted when N is odd. In
test mode ``test_mode`` holds the core reset inactive and opens every clock
gate.
