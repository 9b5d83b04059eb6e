=======================================================
Run: bench checks of macro enables and skid slot clocks
=======================================================

Coverage and mutants without the latency run (``make measure-function``) on
the RTL of release 1.2, with the testbench before and after its access checks.
The RTL was not changed.

1. Cause
========

Two drawn mutants survived because they change nothing at the block's ports:
mutant 12 inverts the clock of the skid slot 1 clock gate, so the slot loads
half a cycle early and still holds the right entry, and mutant 16 holds the
chip enable of depth bank 2 high, so the bank makes reads that nothing uses.
The RTL assertions that catch both are not seen by the mutants, which are
drawn without assertions.

2. Fix
======

The macro models and a model of the kit clock-gate cell log each access and
each skid slot clock edge, with its instance and time, into a package that the
testbench reads. The testbench works out the accesses from the reference model
and the specification (sections 4.2, 6.3, 6.4, 7.4 and 8.2) and checks every
edge of every run:

- each depth bank is enabled only for the read of a group's quad, its write
  two cycles later with the bounds of the model, and the clear, and every
  quad of every group that the walker sends is written back;
- each queue bank's two macros are enabled together, only to write the record
  captured in the cycle before (in order, with its data) or to read the oldest
  stored record;
- each slot clock rises only with a rising core clock edge, and only in a cycle
  in which the flow control of section 7.4 loads that slot.

The group list follows the level-2 test of section 4.2, row by row and
half-column by half-column, since the whole-quad test of the reference model
accepts a few groups that the walker rejects. The checks add no FIGURE line.
Run back to back three times each, the 11 runs of sign-off's Verilator build
took 3.8 to 4.3 s together, against 3.3 to 3.9 s before.

3. Results
==========

The mutants and coverage before and after the checks are compared below.

============================== ================== ==================
Figure                         Before             After
============================== ================== ==================
Mutants caught, all            25 of 30           28 of 30
Mutants caught, control        20 of 20           20 of 20
Survivors                      3, 6, 12, 16, 20   3, 20
Line coverage                  99.455%            99.455%
Branch coverage                98.556%            98.556%
============================== ================== ==================

Mutant 6, a bit of the level-2 column test stuck, is caught as well, because
it makes the walker send groups that the level-2 test rejects. Mutant 100,
which hung before, now fails in its run. No mutant that was caught before
survives or hangs.

::

   PASS  mutants      2 of 2 items passed, 426 s
           note: survivor 3 (all): rtl/tlr_unpack.sv:289: ...
           note: survivor 20 (all): rtl/tlr_unpack.sv:293: ...

4. Seen failures
================

Each survivor was applied by hand to a copy of the RTL (``tests/faults``) and
run through sign-off's bench. With the RTL assertions in, the slot clock
assertion stops every run first. With ``SYNTHESIS`` defined, as the mutants
see the RTL, every run fails on the access checks:

::

   skid_slot_clock_inverted: ERROR at 0.454 ns (cycle 1): access: skid slot 1
   clock rose at 0.909 ns, not with a rising core clock edge at 0.454 ns

   depth_bank_enable_stuck: ERROR at 15.907 ns (cycle 18): access: depth bank
   2 read word 0 at cycle 16, and no group wrote it back two cycles later

Copies of the models with a fault of their own failed every run that is longer
than 3,000 cycles (all but test=endmarker):

::

   depth macro enabled in an idle cycle: ERROR at 2729.272 ns (cycle 3003):
   access: depth bank 0 read word 252 at cycle 3001, and no group wrote it
   back two cycles later

   queue macros enabled in an idle cycle: ERROR at 2727.454 ns (cycle 3001):
   access: queue bank 0 read word 0 with no record stored

   slot gate opened in an idle cycle: ERROR at 2726.545 ns (cycle 3000):
   access: skid slot 0 clock enabled with no entry to load (0 of 4 slots held)

Without the clock-gate model every run fails at its first edge ("skid slot 0
clock gate logs nothing, model not in use").

5. Gate level
=============

Sign-off's gate-level simulation of the same ten runs, from three random
starts and from all ones, passed on a synthesized netlist of this RTL and on
the routed netlist of the release 1.2 layout (20 of 20 items, 643 s, "note:
simulated by the project's own models: ICGx1_ASAP7_75t_R"). Every run logged
the same accesses as on the RTL, so the instance names of the netlists are
found as well.

6. Not checked
==============

The cycle of a queue read against the walker's take, which the ports do not
show, is not checked, only the order of the reads, that no read finds the
queue empty and that no read follows a read. Whether a record that passes the
macros found the queue's output register empty is left to the scoreboard. The
values of a clear are checked against the bench's copy of CLEAR_VALUE within 64
cycles, because the bench learns of a register write only when its transfer
ends. Edges from the core reset until three edges after it ends are not
checked.
