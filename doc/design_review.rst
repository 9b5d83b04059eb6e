=====================================
Wakatipu-TLR Design Review Record
=====================================

1. Scope
========

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second review of the plan
added three cases (R2-1 to R2-3). Each finding below gives the failing case,
its severity, the fix now in the specification or the reason for none, and the
bench run, assertion, protocol model or flow run that covers it. Bench runs are
named by their plusargs.

2. Findings
===========

The findings of the first review are listed below.

====== ======== ============================================ ================================ ====================================
ID     Severity Failing case                                 Fix                              Covered by
====== ======== ============================================ ================================ ====================================
DR-01  Serious  The entry carried a 128-bit table word on    The entry carries the group's    Scoreboard check of every field of
                top of 43 other bits (171 bits)              least zmin and greatest zmax;    every entry against the reference
                                                             the bit table sums to 128        model, in every run
DR-02  Serious  A last-entry flag held the first entry of a  A first-entry flag, known when   test=latency, with primitives whose
                primitive back until its last quad was       the entry is built               later quads are all outside or
                compared (cycle 17 to 20)                                                     occluded
DR-03  Serious  At eight lanes one entry a cycle capped the  An entry carries the group       test=workload at the chosen LANES;
                rate at 0.8 tiles per lane                   tested together (a pair of       the trial synthesis compares lane
                                                             quads at eight lanes)            counts
DR-04  Serious  Rejected super-tiles cost a cycle each (44   Three-level descent, 16          test=latency and its FIGURE
                cycles to the first entry at 8192 x 4096)    children a level; latency        first_entry_cycles
                                                             measured as specified
DR-05  Serious  Outward-rounded edges let a tile with an     Vertices on a quarter-pixel      test=cases, edge through a tile's
                uncovered pixel column be classified covered grid, so edges are exact         first pixel column
DR-06  Serious  The first AHB transfer after hresetn was     hresetn used directly as the     test=ahb, NONSEQ write and read in
                dropped with OKAY                            hclk synchronous reset           the first cycle after hresetn rises;
                                                                                              test=resets, TILER read in the first
                                                                                              cycle after an hresetn that cut a
                                                                                              transfer, at each clock phase
DR-07  Serious  A reset on one side of a toggle handshake    Four-phase level handshake,      Register handshake model; test=resets,
                made a phantom request                       levels reset to idle, payload    each reset in each cycle of a
                                                             without reset                    transfer, a core reset swept over
                                                                                              a TARGET write's request, and the
                                                                                              transfers that follow a core reset
DR-08  Serious  A synchronous reset behind a closed clock    Reset ORed into every clock      Four-state reset simulation; bench
                gate had no effect                           gate's enable                    from a random start state
DR-09  Serious  Vertically adjacent super-tiles shared       bank = {x[0] xor y[0], q}        test=table, tall one-column
                banks, so a column lost a cycle a row                                         primitive with no table stall
DR-10  Minor    A credit could be lost at reset release      No credit until four cycles      test=resets, credits counted
                                                             after reset
DR-11  Minor    The credit count was not a parameter         CREDITS = 128, stated in the     test=table, queue filled, credits
                                                             interface                        counted
DR-12  Minor    The cells setting is twice the estimate      None. The setting bounds         Cell count of the first synthesis
                                                             synthesis; LANES holds the size  in the run table
DR-13  Minor    hclk and hresetn were on two edges           Both on the south edge           Floorplan check of pin sides in CI
DR-14  Minor    Revision B's 400-cell limit was not enforced A goal on cells added plus       Revision B's sign-off run, not run
                                                             moved                            yet because revision B is not built
DR-15  Minor    A queue read and write can meet on one bank  The write wins, and the walker   test=table, one primitive a cycle
                                                             prefetches                       with the queue part full
DR-16  Minor    Rounding zmax outward wrapped near the far   zmax saturates at 0xFFFF         test=cases, depths within 256 of
                plane                                                                         full scale
====== ======== ============================================ ================================ ====================================

3. Second review
================

The second review's cases are listed below. Each held for the plan.

====== ======== ============================================ ================================ ====================================
ID     Severity Failing case                                 Fix                              Covered by
====== ======== ============================================ ================================ ====================================
R2-1   Serious  The last primitive before the tiler goes     One end marker closes an open    test=endmarker
                idle is never closed, because the writer     primitive when the tiler runs
                waits for the next first entry               out of work; IDLE waits for it
R2-2   Serious  A full-width edge needs b = +32768, which    b is 17 bits and c 31 bits, so   test=latency, full-screen pair with
                a signed 16-bit field cannot hold            the edge stays exact             vertices at exactly 8192
R2-3   Serious  An unsigned z0 at the box origin cannot      Edge 2's a and b are derived;    test=cases, the ramp tile and a
                hold a plane that is negative there, and     the freed bits give a signed     plane_off primitive
                gradients had no fraction, so visible tiles  z0 and gradients with 12
                were culled                                  fractional bits, a margin of 2,
                                                             and a plane_off code
====== ======== ============================================ ================================ ====================================

3. Closure findings
===================

The findings below came from a reading of the signed-off revision A (its
documents, run records, constraints, floorplan scripts and layout picture) and
from a review of the changed walker rules that read them for failing cases.
R3-9 came from the clean-checkout run of make signoff for the release. They
are listed in the same form.

====== ======== ============================================ ================================ ====================================
ID     Severity Failing case                                 Fix                              Covered by
====== ======== ============================================ ================================ ====================================
R3-1   Serious  A sliver in the 1-pixel gap between the      Level 2 tests each super-tile    test=latency with the cases of
                sample rectangles of two tile rows took 61   by tile rows and half-columns,   tests/cases/latency.txt; the run
                cycles to its first entry against at most    exact in y and x (30 cycles).    fails at 45 and stays listed as
                16; the latency run measured only chosen     Two further attempts (21 and 22  pending
                primitives                                   cycles) missed the clock
R3-2   Major    The stated bound of 44 cycles was beaten by  The bound is stated for boxes    test=latency, the wide-box case at
                a 45-degree sliver at tiler 3 in a           that fit the vertices, and the   tiler 3 (45 cycles)
                full-screen box (45 cycles, 20 groups in     wide-box cost is stated apart
                vain beyond its acute vertex)
R3-3   Minor    A slow primitive behind one with no entry    The bound is split: 44 for a     Reasoning only; the bench sends a
                was said to take at most 44 cycles; the      direct primitive behind it, 73   direct primitive behind the empty
                counts give 15 + 29 + 29                     otherwise                        sliver
R3-4   Serious  The outline was derived from the netlist at  Die and core are fixed figures   check-floorplan and the
                every floorplan, so any netlist change       in the floorplan script; the     die_area_um2 goal of sign-off
                moved the die, the pins and the LEF          targets script reports the
                                                             utilization in that outline
R3-5   Serious  Six depth banks hung on one clock leaf and   Each SRAM gets its own clock     Run records closure_sram_clocks
                were clocked about 70 ps after the mean      tap near the mean arrival        and closure_final
                register, which cost about 1,300 hold
                buffers on the bank write data
R3-6   Serious  Global route ended with 22 gcell             Soft blockages over the middle   Run record closure_final
                edges over capacity over banks 3 and 4 and    gap and under each channel
                at the channel mouths                        mouth
R3-7   Moderate Four drawn mutants survived (bank chip       The testbench times every        make measure-function (30 of 30);
                enable, skid slot clock gate, two in the     primitive on an idle tiler and   R4-1 to R4-5
                record unpack)                               checks every SRAM access and
                                                             skid slot clock (R4-1 to R4-5)
R3-8   Moderate Stage stamps hashed only the header of a     Section headers are found as     Rebuild of every stage after the
                settings section that had a comment under    lines framed by rules            change
                its header, so a changed setting did not
                rerun its stage
R3-9   Serious  On a clean checkout, make signoff ran        make signoff builds both; the    The clean-checkout make signoff
                revision B's sign-off without its design     equivalence target's variables   of the release (release notes,
                description and reference netlist (every     are private, so they no longer   section 5)
                check failed), and the equivalence target    reach its prerequisites
                handed revision B's file list down to
                revision A's synthesis, which then ran
                again on it
====== ======== ============================================ ================================ ====================================

4. Verification closure findings
================================

The findings below came from the mutants that the testbench of releases 1.0 to
1.2 let through (sign-off's default draw, measured without the latency run by
``make measure-function``), from revision B's own measurement, and from the
ECO stage's repair, which had never run on a real miss. They are listed in the
same form. Mutant numbers are those of the draw.

====== ======== ============================================ ================================ ====================================
ID     Severity Failing case                                 Fix                              Covered by
====== ======== ============================================ ================================ ====================================
R4-1   Moderate Mutant 3 (the sign of edge 0's a inverted    The reference model predicts     Search timing check in every run;
                in the shift of a_shift9) makes the walker   every cycle of the descent on    fault unpack_shift9_sign of
                accept items in vain; entries stay right     an idle tiler (specification     sign-off; last entry 107 against
                and only cycles are lost                     4.3), and the bench checks the   104 cycles in the workload run
                                                             first and last entry exactly
R4-2   Moderate Mutant 6 (edge 2 never rejects one           As R4-1, with tile-column gap    Search timing check (first entry
                half-column of the level-2 test) costs a     slivers in tests/cases/          38 against 30 cycles in the cases
                group select cycle                           search_timing.txt; the access    run); access check of the groups
                                                             check also sees the extra group  written; fault level2_column_reached
R4-3   Moderate Mutant 20 (bit 8 of edge 0's a stuck at 1    As R4-1, with the foreign-       Search timing check (first entry
                in a_shift9) costs cycles at tiler IDs with  diagonal acute-vertex cases at   30 against 23 cycles); fault
                a negative a                                 each tiler ID                    unpack_shift9_bit8
R4-4   Moderate Mutant 12 (skid slot 1's clock gate clocked  A model of the kit clock-gate    Access check in every run (slot
                on the falling edge) loads the slot half a   cell logs each gated edge; the   clock rose at 0.909 ns, not with a
                cycle early with the right entry             bench checks that it comes with  rising core clock edge); fault
                                                             a rising core clock edge and a   skid_slot_clock_inverted
                                                             load of that slot (section 7.4)
R4-5   Moderate Mutant 16 (depth bank 2's chip enable stuck  The macro models log every       Access check in every run (bank 2
                at 1) makes reads that nothing uses, which   access; the bench checks each    read word 0 and no group wrote it
                the stated 5 mW a bank does not allow for    against the model's access       back); fault
                                                             sequence (sections 6.3, 6.4,     depth_bank_enable_stuck
                                                             8.2)
R4-6   Moderate Revision B's coverage and mutants had never  make measure-function-b; 23       Revision B's sign-off, faults check
                been measured, and the draw does not reach   faults planted in the patch's    (23 of 23 caught by test=discard);
                the patch's logic                            logic; the discard run ends      make measure-function-b (30 of 30,
                                                             with a probe over every tile     20 of 20 in control logic)
                                                             position of a group
R4-7   Minor    Revision B's control mutant 95 (slot 0       None in the design: an active    make measure-function-b (proved
                ignored in descent_empty) was left           slot with children left always   equivalent by sign-off in the
                undecided by sign-off's proof in two of      has a level-1 cell in flight or  release measurement); three runs
                three measurements of revision B, made       queued, so no input reaches the  of the equivalence checker on
                under full machine load                      difference                       revision B gave no answer
R4-8   Moderate The ECO stage's spare hold repair had never  A case raises the hold need on   make check-negative-eco-hold (one
                run on a real miss, and its stop on a setup  the t1 to t2 discard copy; a     spare delay cell, frozen check
                miss named no end                            second tightens the CONFIG       passes on base layers);
                                                             revision path; the stop lists    make check-negative-eco-setup
                                                             the worst ends under each        (stops at ack_rdata[16])
                                                             margin
R4-9   Moderate Gate-level simulation of the routed          Sign-off's gatesim on every run  make measure-gates and
                netlists was pending while the latency run   but the latency run, for each    measure-gates-b (20 of 20 items
                fails                                        revision                         each)
R4-10  Major    A CLEAR written in the cycle in which a      Revision C: the end of the       Testbench run clear_end (fails by
                clear ends keeps the request high, and the   clear takes priority over the    its watchdog on revisions A and B,
                walker waits in its clear state for ever     CLEAR write (specification 6.5   passes on C); make erratum-runs;
                with CLEAR_BUSY set                          and 15); revisions A and B keep  ten faults of revision C's
                                                             it as an erratum with a          sign-off; section 5
                                                             software rule
====== ======== ============================================ ================================ ====================================

5. Revision C review
====================

The fix of R4-10 was given, with the specification, to a reviewer who had not
seen it. The reviewer traced the register unit, the walker and the table
through each case that breaks such a handshake, and simulated the RTL of all
three revisions with a bench of its own: a second CLEAR placed on the register
unit in each of 1,312 cycles from the first request to two cycles after the
end cycle E, the same through the AHB port at 375 clock phases and launch
points (25 of them in E), CLEAR_VALUE changed during the first clear, a core
reset of 10 ns and an hresetn of three fabric cycles around the start of a
second clear, primitives queued behind the clear, and three of these from a
four-state start. Every outcome agreed with section 6.5 of the specification:
revisions A and B hang on a CLEAR in E, and revision C merges it. The
findings below are differences between the documents, the RTL and the
verification. Metastability was not simulated, and scan and test mode were
reasoned about, not simulated.

====== ======== ============================================ ================================ ====================================
ID     Severity Failing case                                 Fix                              Covered by
====== ======== ============================================ ================================ ====================================
R5-1   Major    Revision C reads CONFIG as 0x0003_8008, and  Interface 4.2 gives CONFIG[17];  Every run checks CONFIG at start;
                the testbench failed every run on the        the testbench accepts bit 17     faults revc_config_bit17_zero,
                reserved bits                                only with bit 16                 _inverted and
                                                                                              revc_read_bit17_stuck_one
R5-2   Major    No test performed a CLEAR in E, so the       Testbench run clear_end and      clear_end fails on A and B, passes
                testbench could not tell revision C from A   sign-off configuration           on C; faults check of revision C's
                or B                                         wakatipu_tlr_c                   sign-off (10 faults)
R5-3   Minor    The interface description ended CLEAR_BUSY   Interface 4.2: CLEAR_BUSY is 1   clear_end STATUS points (read in
                at the last word, one cycle before the RTL   to the end cycle, the cycle      E - 1, E and E + 1)
                and specification 6.4                        after the last word
R5-4   Minor    Interface 4.1 gave ERROR for every transfer  Interface 4.1 as section 5: the  clear_end core reset points accept
                in flight at a core reset; a CLEAR whose     completed result or ERROR, and   either; the ERROR outcome did not
                acknowledge had crossed completed OKAY       a write at most once             occur there (listed weakness)
R5-5   Minor    The walker takes up to three records while   Specification 6.4 states it; no  Reviewer's queued run; clear_end
                a clear is requested or running, though 6.4  RTL change (all revisions)       queued points check every primitive
                said it takes none                                                            after the clear
R5-6   Minor    A clear that starts under back-pressure      Specification 7.2 counts a       Reviewer's marker run only; the
                delays the end marker to its end (159        running clear as work; no RTL    endmarker run does not start a
                cycles in the reviewer's run)                change (all revisions)           clear under back-pressure (open)
R5-7   Minor    Revision C was described only in 6.5, which  Specification 15, interface 6    Documents
                cited a missing section
R5-8   Minor    The conflict table had no row for a CLEAR    Interface 5: both rows           clear_end sweep points (new
                or a CLEAR_VALUE write during a clear                                         CLEAR_VALUE during the first clear)
====== ======== ============================================ ================================ ====================================


6. 1.2 GHz grade review
=======================

The plan of the 1.2 GHz grade (specification section 16, with its locked
limits and function-mode constraints) was given, with the block
implementation specification, to a reviewer who had no part in it and read
no result of the grade. The reviewer recomputed the port budgets, the SRAM
read to the merge, hold at FF, the SLVT share, power and IR drop at 833 ps,
on small netlists of the kit's cells timed with the constraints' derates.
Every figure of the table in section 16.2 and its implementation in the
constraints were found consistent, as were hold into the SRAM inputs and the
scaling of the switching power. The findings are below, with what covers
each. Figures of the routed grade are those of its routed layout (run fast_3,
run record release_1_5), on the routed stage's extracted wires.

====== ======== ============================================ ================================ ====================================
ID     Severity Failing case                                 Fix                              Covered by
====== ======== ============================================ ================================ ====================================
R6-1   Major    The west budget of 266 ps was taken with     Section 16.4 gives the budgets   Routed class table at SS: west
                ideal clocks. Sign-off takes the mean        after the tree; SLVT clock       capture +22.8 ps, credit +75.4 ps,
                arrival late, which costs 10% of it (40.9    buffers cut the mean arrival to  east +55.2 ps; sign-off's port
                ps on the 1.1 GHz tree), and the hold cells  338.1 ps; the routed stage       budgets and setup in func at SS
                on the band cost about twice their delay at  trims hold cells that routing
                SS. The placed worst path of 220 ps then     leaves unneeded
                misses by 44 to 84 ps
R6-2   Major    The SRAM read to the merge is timed on the   Figures of the class are marked  make fast-sram-sensitivity: +69.0 ps
                typical-only view. If the SRAM slows from TT estimates; its slack is         as timed, +18.9 ps at 1.33 times,
                to SS as the cells do (1.33 to 1.50 times),  measured with the SRAM's         -18.2 ps at 1.50 times (open: the
                it takes 50 to 87 ps more than timed         clock-to-output scaled           SRAM's SS timing is not known)
R6-3   Minor    The SRAM derate of the constraints scales    None in the constraints, which   make fast-sram-sensitivity: register
                delays only. The SRAMs' 50 ps setup and      the grade shares with revisions  to SRAM +47.6 ps, +42.6 ps with the
                hold checks come from the same typical view  A to C; the effect is measured   setup checks 10% longer (hold with
                and carry no margin                                                           such a derate not measured, open)
R6-4   Major    The grade's limits keep the 16-cycle first-  Section 16.5 states the miss;    Latency run fails on the grade's
                entry target, which revision C's RTL misses  pending rows of the grade        RTL (45 cycles); pending rows
                (45 cycles)
R6-5   Minor    The grade keeps the 70 ps threshold voltage  Kept, so that the grade's        Targets check: SLVT 20.5% (13,886
                floor on the T3 bound registers, set for     settings differ from the block's of 67,796 cells), within 32%
                revision B's spare gate, and the SLVT share  only where section 16.3 lists
                at 833 ps was not shown                      them
R6-6   Minor    The power and IR estimate scaled all power   Section 16.5 scales only the     Sign-off's power and IR drop of the
                by 1.09, though leakage and the macros'      switching part                   grade
                stated power do not rise with the clock
R6-7   Minor    The grade's starting utilization was not     Section 16.5: 52.71%             Targets check (starting
                stated                                                                        utilization)
R6-8   Minor    The east share was labelled 45%; 376 ps is   Section 16.2 label               Documents
                45.1% of the period, as 410 ps was of 909
====== ======== ============================================ ================================ ====================================
