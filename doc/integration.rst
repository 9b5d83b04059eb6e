=====================================
Wakatipu-TLR Integration Notes
=====================================

1. Block
========

Wakatipu-TLR is delivered as one flat hard block, ``wakatipu_tlr``, in ASAP7.
The GPU instantiates four copies, one per tiler ID, and each copy is set to
its own quarter of the super-tiles through the TILER register. The block is
closed at 1.1 GHz at the SS corner (0.63 V, 100 C) and is delivered in two
revisions, A and B (section 9).

Each figure below names its source. The sign-off run final_a is the whole
sign-off run on the routed layout of revision A of release 1.2, recorded in
``runs/release_1_2.rst``. The hand-off run is ``make handoff`` on the same
layout, whose DEF is the one that final_a read. Figures from the layout
flow name the specification section that gives them.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 259.578 x 194.670 um (50,532 um2, sign-off run
final_a). Its core is inset by 2.16 um on every side. The LEF of the hand-off
run obstructs M1 to M9 over the whole outline, so the top routes no wire over
the block and reaches it only at its pins.

2.2 Signal pins
---------------

Each interface has its own edge. The pins and their layers are listed below,
from the LEF of the hand-off run. Their order and positions along each edge
are given in the specification, section 12.3.

====== ========================================== ===== =====
Edge   Pins                                       Layer Count
====== ========================================== ===== =====
West   prim_credit, prim_valid, prim_data[363:0]  M4    366
East   bin_ready, bin_valid, bin_data[127:0]      M4    130
South  hclk and the AHB-Lite slave ports          M5    88
North  core_clk, core_rst_n, scan_en, test_mode,  M5    36
       scan_in[15:0], scan_out[15:0]
====== ========================================== ===== =====

Bits 127 to 86 of ``bin_data`` are reserved and driven low.

3. Supply
=========

3.1 Pins and grid
-----------------

The block has one supply, VDD, and one ground, VSS. Each is a pin of twelve
vertical M9 straps, 1.6 um wide and 21.6 um apart, from y = 2.151 um to
192.519 um. The first VDD strap lies at x = 7.96 to 9.56 um and the first VSS
strap at x = 5.36 to 6.96 um. The top must connect every strap, because the drop below was
analysed with the supply held at all of them.

The grid inside the block is listed below (specification, section 12.4).

====== ===============================================
Layer  Use
====== ===============================================
M1, M2 Rails along the standard-cell rows
M5     Straps over the core, and over each SRAM macro
M6, M7 Straps over the core
M8, M9 Mesh, with the M9 straps as the supply pins
====== ===============================================

The SRAM macros have their supply pins on M4 and are joined by the M5 macro
straps.

3.2 IR-drop share
-----------------

The static IR-drop limit is 3% of the supply on each rail. In the chip the
drop of the top grid up to the block's straps and the drop inside the block
add, so the limit is shared out between the two levels. The block takes 1%,
which covers its measured drop, and leaves 2% to the levels above it, from
the bumps to the M9 straps.

The measured drop is listed below (sign-off run final_a, static, typical corner,
SRAMs at their stated power of 5 mW for each depth bank and 3 mW for each
queue macro, supply held at every M9 strap).

===== ========== ===================
Rail  Drop       Share of 0.70 V
===== ========== ===================
VDD   4.96 mV    0.71%
VSS   5.19 mV    0.74%
===== ========== ===================

4. Clocks and resets
====================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other. Each gets its own tree
inside the block, and the top delivers it to the pin only. The periods and
uncertainties are those of the constraints, and the mean clock arrival at the
block's registers is that of the sign-off run final_a, in function mode.

========== ===== ======== ======== ========= ========= ======= ======= =======
Clock      Edge  Period,  Period,  Setup     Hold      Arrival Arrival Arrival
                 func     shift    unc.      unc.      at SS   at TT   at FF
========== ===== ======== ======== ========= ========= ======= ======= =======
core_clk   North 909 ps   10 ns    27.3 ps   8 ps      406 ps  289 ps  223 ps
hclk       South 2.5 ns   10 ns    75 ps     8 ps      84 ps   58 ps   44 ps
========== ===== ======== ======== ========= ========= ======= ======= =======

In scan shift both clocks run at 100 MHz from the tester, with a setup
uncertainty of 300 ps (``constraints/shift.sdc``).

4.2 Resets
----------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer inside the block, so the top may release it on any edge.
``hresetn`` must be released on an hclk edge, as AHB-Lite requires. The two
resets are independent. The minimum low times follow from the synchronizer
depths and the register handshake (specification, section 9.2).

============ ===================================== ===============
Reset        Minimum low time                      In function mode
============ ===================================== ===============
core_rst_n   4 hclk periods and 4 core_clk periods 10 ns
hresetn      3 hclk periods                        7.5 ns
============ ===================================== ===============

Both clocks must run while a reset is low. A shorter core reset can let the
core serve a register access that the slave has already ended with ERROR.

4.3 Start-up
------------

A tiler is brought into service by the steps below.

1. Start both clocks and hold both resets low for at least their minimum
   times.
2. Release both resets. Register accesses get an ERROR response until the
   core's state has crossed to the fabric side, which takes two hclk edges.
3. Write TARGET and TILER.
4. Write CLEAR in COMMAND, and wait until STATUS shows IDLE. The depth-bound
   table is not defined after power-up and is not changed by a core reset.
5. Send primitives against the credits of section 6.

Between frames, software waits for IDLE before it writes TARGET, TILER or
CLEAR. After a core reset that stops a clear, the clear is repeated.

5. Port budgets
===============

Every budget counts from the mean clock arrival at the block's registers,
which is the arrival in section 4.1, and not from the clock pin. In the
delivered constraints each port delay is therefore given against the clock
pin of one register at that mean arrival (``-reference_pin``). The outside
share of each path in each mode is listed below, as set in
``constraints/func.sdc`` and ``constraints/shift.sdc``. The inside share is
the rest of the period, before uncertainty.

================================ ========= ========== ========== ==========
Ports                            Clock     Outside,   Inside,    Outside,
                                           func       func       shift
================================ ========= ========== ========== ==========
prim_valid, prim_data,           core_clk  590 ps     319 ps     5 ns
prim_credit
bin_valid, bin_data, bin_ready   core_clk  410 ps     499 ps     5 ns
AHB-Lite inputs and outputs      hclk      1.25 ns    1.25 ns    5 ns
scan_in, scan_out (0 to 14)      core_clk  454.5 ps   454.5 ps   5 ns
scan_in[15], scan_out[15]        hclk      454.5 ps   2045.5 ps  5 ns
================================ ========= ========== ========== ==========

The minimum delay of every port is 0. Inside the block the path from
``core_rst_n`` to its synchronizer is bounded to one core_clk period, and the
input has no hold relation. ``scan_en`` and ``test_mode`` are static in each
mode. Sign-off drives every input from a BUFx2_ASAP7_75t_R and loads every
output with 5 fF.

6. Primitive credits
====================

The setup unit sends a record only against a credit. The block keeps
``prim_credit`` low during its core reset and for four cycles after it, then
returns CREDITS credits on consecutive cycles, and afterwards one credit each
time the walker takes a record from the queue. CREDITS is 128, the depth of
the primitive queue, and is readable in CONFIG[15:8]. The setup unit resets
its credit counter to zero with ``core_rst_n``.

The credit count is sized to the latency from a primitive's arrival to its
first bin-list entry, on an idle tiler with ``bin_ready`` high. It is 15 cycles
for a primitive whose search is direct, and at most 44 cycles for any
primitive whose box is the tile box of its vertices. A primitive that yields no
entry delays the next one's first entry by at most 29 cycles. A wider box can
cost more (45 cycles measured). The specification's limit is 16 cycles, so the
setup unit must allow for the larger figures (specification, section 10.1;
interface description, section 2.1).

7. Scan and test modes
======================

Two modes are constrained. In function mode ``scan_en`` and ``test_mode`` are
held at 0. In scan shift both are held at 1 and both clocks run at 100 MHz.
``test_mode`` holds the core reset inactive and enables every clock gate. No
capture mode is constrained and no test patterns are delivered.

Sixteen chains are stitched by location. They are listed below (specification,
section 12.6, global placement stage of revision A).

=========================== ========== ================ =================
Chain                       Clock      Flops per chain  Output inverted
=========================== ========== ================ =================
0, 3, 7 and 11              core_clk   594              No
1, 2, 4 to 6, 8 to 10,      core_clk   595              Yes
12 to 14
15                          hclk       86               No
=========================== ========== ================ =================

The chains include the 106 spare registers of section 9.2, which revision B
keeps in their places, three of them now as its new registers.

ASAP7's scan flop has only an inverted output, so a chain with an odd number
of flops delivers its pattern inverted. The two flops of the core reset
synchronizer are on no chain. A shift through all sixteen chains was
simulated on the routed netlists of both revisions, with 723 shifts
(``make check-scan`` and ``make revb-scan``, on the layouts of sign-off runs
final_a and final_b).

8. SRAM views
=============

The block holds eight fakeram_256x128 macros for the depth-bound table and
four fakeram7_64x256 macros for the primitive queue. Their Liberty views are
typical only (25 C) and serve every corner, in the layout flow, in sign-off
and in the delivered timing views. The constraints derate the SRAM cells by
10%, against 5% for other cells and wires. The IR-drop analysis takes their
stated power of section 3.2. Of the 105.0 mW of the sustained workload,
sign-off counts 89.5 mW in the SRAMs (sign-off run final_a). Every timing figure
on a path through an SRAM, the power and the IR drop are therefore estimates.

The simulation models of the two macros (``models/fakeram_256x128.sv`` and
``models/fakeram7_64x256.sv``) and of the kit clock-gate cell
(``models/ICGx1_ASAP7_75t_R.sv``) can log each access and each gated clock
edge into the package ``tlr_probe_pkg`` (``models/tlr_probe_pkg.sv``), which
must be compiled ahead of them. They log nothing until a testbench starts
listening, and the log does not change their behaviour, so a chip-level
simulation can use them as they are.

9. Revisions
============

Revision B differs from revision A only in how draws whose shader discards
pixels are handled. Revision C differs from revision B only in the outcome of
a CLEAR that the core performs in the end cycle of a clear. CONFIG[17:16]
reads 0 in revision A, 1 in revision B and 3 in revision C.

================== ========================== ========================== ==========================
Item               Revision A                 Revision B                 Revision C
================== ========================== ========================== ==========================
Discard draws      Passed untested, every     Tested and classified      As revision B
                   tile lowers zmin to zero   like other draws, zmax
                   (specification, 5.3)       never tightened
                                              (specification, 5.4, 14)
CLEAR in the end   Hangs the walker until a   As revision A              Merged with the clear
cycle of a clear   core reset (erratum,                                  (specification, 6.5
                   section 9.3)                                          and 15)
Layout             Routed database of the     Metal-only ECO on          Metal-only ECO on
                   flow, with the spare       revision A's routed        revision B's routed
                   cells of section 9.2       database: 29 spares        database: 2 more spares
                                              rewired, no cell added,    rewired, no cell added,
                                              moved or resized           moved or resized
Macros, clock      As built                   Frozen at revision A's     Frozen at revision A's
tree, power grid
Scan chains        Section 7                  As revision A's; three     As revision B's
                                              spare registers become
                                              the new flops
================== ========================== ========================== ==========================

Revisions B and C keep the outline, pins and supply straps of revision A,
because their ECOs work on routed databases and change no port. Sign-off's
frozen check of each compares its ports, pins, pin order, outline, placement,
clock tree, base layers (every cell and fill cell in its place) and the M8
and M9 straps with revision A's layout.

9.1 Masks of revisions B and C
------------------------------

Revisions B and C change wires and vias alone, so each needs new masks of the
metal and via layers that it changes and none of the base layers. The layers
below differ between the GDS files, measured by an exact comparison of every
layer's shapes (``make masks`` and ``make revc-masks``,
scripts/mask_layers.py, on the layouts of release 1.4). Every other layer,
M1, V7 to M9 and the front-end layers included, is the same in all three.

============= ==================================== ============== ============== ==============
Layers        Use                                  B against A    C against B    C against A
============= ==================================== ============== ============== ==============
M2 to M6      Signal routing                       New masks      New masks      New masks
M7            Signal routing                       New mask       Revision B's   New mask
V1 to V5      Vias up to M6                        New masks      New masks      New masks
V6            Vias from M6 to M7                   New mask       Revision B's   New mask
M1, V7 to M9  Cell pins and rails, supply mesh     Revision A's   Revision A's   Revision A's
Base layers   Devices, local interconnect, V0, Vt  Revision A's   Revision A's   Revision A's
============= ==================================== ============== ============== ==============

9.2 Spare cells
---------------

Revision A carries 1,060 spare cells in 53 clusters on a grid of 20 by 15 um
over the standard-cell area, with 212 low ties for their inputs
(specification, section 12.8). They are named ``spare_NN_<type><k>`` and are
fixed in place. None lies in the west capture band, in a bank or queue
channel, or in a channel mouth. Of the clusters, 38 stand in the band between
the queue row and the bank row, 6 east of the banks and 9 east of the queue.
Each cluster holds two scan registers, two inverters, a buffer, a delay cell,
NAND2, NOR2, two AND2, two OR2, AND4, NAND4, AOI21, OAI21, AO22 (a 2:1
multiplexer with an inverter), XOR2, OA331 and a high tie. They take
142.2 um2 of cell area (1.9% of the 67,625 placed cells of revision A), and
about 0.07 uW of leakage at TT, since every one is RVT.

Every gate input is tied low and every output is open. The spare registers
are clocked from the clock of the registers around them (29 clocks in all),
are sinks of the clock tree and stages of the scan chains, and hold 0.

A later metal-only change takes, for each new cell, a free spare of the same
function or of its complement with a spare inverter within 50 um, and for each
new register a free spare register on the same clock, as the ECO stages do
(``flow/eco_netlist.tcl``). Revision B took 29 of them (three registers, 25
gates and a high tie) and revision C two gates more, which leaves the spares
below (``make spare-inventory`` and ``make revc-spare-inventory``).

=========== ======= ======= ======= ======= ==================================
Type        In A    By B    By C    Left    Taken for
=========== ======= ======= ======= ======= ==================================
SDFHx1      106     3       0       103     grp_discard, t1_discard,
                                            t2_discard
AND2x2      106     6       1       99      Zmax select; clear request (C)
OR2x2       106     8       1       97      Zmax select, load enable,
                                            CONFIG[16]; CONFIG[17] (C)
AND4x1      53      4       0       49      CONFIG read decode
NOR2x1      53      1       0       52      CONFIG read access
OA331x1     53      1       0       52      Load enable of grp_discard
INVx1       106     4       0       102     Register polarity, D logic
BUFx2       53      1       0       52      D logic of t1_discard
TIEHIx1     53      1       0       52      Discard input of the tile test
Other       371     0       0       371
Total       1,060   29      2       1,029
=========== ======= ======= ======= ======= ==================================

Of the spares that revision B took, 15 lie in the band between the rows and
14 east of the queue, where the walker's grp_tag and the depth table's T1 and
T2 registers stand; none east of the banks. Revision C took spare_06_and20 and
spare_00_or21, beside the register unit.

9.3 Erratum of revisions A and B
--------------------------------

In revisions A and B a CLEAR that the core performs in the end cycle of a
clear, the last cycle in which STATUS reads CLEAR_BUSY 1, keeps the clear
request set. The walker then never leaves its clear state, takes no
primitive, and lets the queue fill, so ``prim_credit`` stops. STATUS reads
CLEAR_BUSY 1 and IDLE 0, and register accesses still complete, until a core
reset (interface description, section 6.1).

Software for revisions A and B writes CLEAR only after a read of STATUS,
completed after the previous CLEAR write, has returned CLEAR_BUSY 0. Waiting
for IDLE before each CLEAR, as the start-up sequence of section 4.3 does,
meets this rule. A tiler that has hung is recovered by a core reset, which
empties the queue and keeps the table as the ended clear left it. The rule
is harmless on revision C, so one driver serves all three, and CONFIG[17]
tells a driver which revision it runs on.

10. Hand-off views
==================

10.1 Files
----------

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/rev_a``, ``build/handoff/rev_b`` and ``build/handoff/rev_c``.
Revision A's are built from the layout flow's final files and those of
revisions B and C from their ECO stages' files, and the build stops while
these are missing. The files and the way
each is made are listed below.

=========================== ==================================================
File                        Content and origin
=========================== ==================================================
``wakatipu_tlr.odb``        Routed database with fill, as the layout tool
                            wrote it. OpenROAD cannot read it, so the open
                            tools take the DEF.
``wakatipu_tlr.def``        Routed layout, copied from the final stage
``wakatipu_tlr.gds``        Merged layout with fill, copied from the final
                            stage
``wakatipu_tlr.lef``        Abstract with pins, supply straps and
                            obstructions, written in the SS session
``wakatipu_tlr.v``          Final netlist with scan chains, copied from the
                            final stage
``wakatipu_tlr_ss.lib``     Timing model at SS (0.63 V, 100 C)
``wakatipu_tlr_tt.lib``     Timing model at TT (0.70 V, 25 C)
``wakatipu_tlr_ff.lib``     Timing model at FF (0.77 V, 0 C)
``wakatipu_tlr_ss.spef``    Parasitics, extracted in the SS session
``wakatipu_tlr_tt.spef``    Parasitics, extracted in the TT session
``wakatipu_tlr_ff.spef``    Parasitics, extracted in the FF session
``wakatipu_tlr_func.sdc``   Function-mode constraints, resolved on the layout
``wakatipu_tlr_shift.sdc``  Scan shift constraints, resolved on the layout
=========================== ==================================================

Each corner is written in a session of its own, from the routed database,
with only that corner's cell libraries loaded. With several corners in one
session the fast view would take the slow clock-to-output and hide hold
faults at the top.

10.2 Parasitics
---------------

Each SPEF is extracted from the routed DEF by OpenROAD's extractor, the one
that the routed stages and sign-off use, in its corner's session, with the
extraction rules of the ASAP7 platform (``rcx_patterns.rules``) and the vias'
resistance from the platform's wire figures (``flow/extract_routes.tcl``).
These rules hold a single model, so the same wire resistance and capacitance
are extracted at SS, TT and FF: the three files of the hand-off run differ
only in their date line. Nothing in them follows the temperature or the
process spread of the wires. The corners differ only in the cell libraries.
Sign-off extracts once with the same rules and uses that extraction at all
three corners. Revision A's SPEF and sign-off's both hold 113.59 pF of wire
capacitance (hand-off run and sign-off run final_a).

10.3 Timing views
-----------------

The timing views are written from the constraints that the layout flow wrote
with its final database, with every ``set_driving_cell`` line taken out,
because the top counts its own drivers and a driver inside the model would
add to every arc. These constraints hold ``test_mode`` at 0 and leave
``scan_en`` free, so the views also carry the checks of the scan inputs. The
views contain the clock tree delays, so the top reads them with propagated
clocks. They leave out path exceptions given with ``-to`` or ``-through``,
and the cut paths from ``scan_en`` into hclk registers are therefore timed in
the views.

The three views were read back in OpenSTA as three corners of one session
(``make check-views``, hand-off run). The clock-to-output arrival of some
outputs, with propagated clocks and no load beyond the port, is listed below.

============== ========== ========= ========= =========
Output         Clock      SS        TT        FF
============== ========== ========= ========= =========
prim_credit    core_clk   533.1 ps  381.0 ps  294.0 ps
bin_valid      core_clk   619.5 ps  433.5 ps  326.0 ps
bin_data[0]    core_clk   562.6 ps  393.0 ps  296.7 ps
hrdata[0]      hclk       237.0 ps  156.9 ps  112.3 ps
hreadyout      hclk       243.2 ps  160.7 ps  114.7 ps
============== ========== ========= ========= =========

10.4 Mode constraints
---------------------

The SDC of each mode is written on the routed database from
``constraints/func.sdc`` or ``constraints/shift.sdc``, with the SS libraries
and the SS parasitics loaded, so each port delay names the reference register
that this layout gives. ``scan_en`` and ``test_mode`` are held by case
analysis at their level in the mode, as sign-off holds them. The files keep
the BUFx2_ASAP7_75t_R drivers and the 5 fF loads of section 5.

11. 1.2 GHz grade
=================

The 1.2 GHz grade is revision C laid out anew for a core clock of 833 ps
(specification, section 16). It takes the place of revisions A to C in the
chip: its outline, pin shapes, edges and pin order are revision A's (sign-off's
frozen check against revision A's layout), and its abstract has revision A's
size and pins (``make fast-lef-pins``). Its cells, wires, clock tree and
supply straps are its own, so it needs a full mask set. Software sees revision
C (CONFIG[17:16] reads 3).

The grade's port budgets keep the shares of the period that section 5 gives
for the core-clock edges, and the others are unchanged.

============== ====================== ======================
Edge           1.1 GHz grade          1.2 GHz grade
============== ====================== ======================
Core clock     909 ps                 833 ps
West           590 ps outside         542 ps outside
East           410 ps outside         376 ps outside
South          1.25 ns outside        1.25 ns outside
Scan shift     10 ns                  10 ns
============== ====================== ======================

``make handoff-fast`` writes its views into ``build/handoff/fast``, with the
files of section 10.1, and its function-mode constraints come from
``constraints/fast_func.sdc``. Read back as in section 10.3 (``make
check-views VIEW_REVISION=fast``), its views give the clock-to-output
arrivals below (hand-off views of run fast_3). They fall from SS through TT to
FF, and lie below those of revision A because the grade's clock tree is built
from SLVT buffers.

============== ========== ========= ========= =========
Output         Clock      SS        TT        FF
============== ========== ========= ========= =========
prim_credit    core_clk   429.4 ps  335.8 ps  283.5 ps
bin_valid      core_clk   546.6 ps  402.2 ps  320.3 ps
bin_data[0]    core_clk   456.7 ps  334.0 ps  266.4 ps
hrdata[0]      hclk       195.8 ps  132.8 ps  98.0 ps
hreadyout      hclk       214.2 ps  144.7 ps  105.8 ps
============== ========== ========= ========= =========

The lower clock-to-output of the grade leaves a top less hold margin on paths
out of the block than revision A does, so a top that takes either must close
hold with the grade's fast view.

12. Open items
==============

The items below are open at release 1.5 (release notes, section 1).

- The first-entry latency misses the specification's 16 cycles on thin
  primitives (section 6), so the setup unit's credits must allow for the
  larger figures.
- The SRAM views are typical only, so timing through the SRAMs, power and IR
  drop are estimates (section 8).
- Revisions A and B carry the erratum of section 9.3, which the testbench's
  clear-end run shows on their RTL and netlists. Revision C mends it.
- The SPEF files carry one extraction model at every corner (section 10.2).
- The views have not been checked against flat timing of a top that
  instantiates the block, and no top has read the LEF or the GDS.
- ASAP7 has no LVS deck here. Sign-off traced the GDS's metal to the cells'
  pins, and its DRC ran on a sample of the die's windows.
- The 1.2 GHz grade's merge of a depth-bank read rests on the SRAMs' typical
  view. Timed with the SRAMs' clock-to-output 1.33 times that view, it keeps
  +18.9 ps at SS, and at 1.50 times it misses by 18.2 ps (run record
  release_1_5, section 6).
