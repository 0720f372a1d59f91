Clean-window trap after a save with the trap disabled
=====================================================

This is an RTL change after freeze, made for a case from the review of the
plan that had no answer. The window-state unit trapped a save as clean
window only when CLEANWIN = CANRESTORE. A save with the clean-window trap
disabled completes as a normal save and leaves CLEANWIN as it is, so
CANRESTORE can pass CLEANWIN. From CANSAVE 4, CANRESTORE 2, OTHERWIN 0 and
CLEANWIN 2, such a save gives CANRESTORE 3. Once the trap was enabled again,
the next save read CLEANWIN - CANRESTORE = 7 (modulo 8), did not trap, and
handed the thread a window that was never cleaned. Later saves drifted
further away and never trapped.

The bench run ``cleanwin`` was written first and run on the frozen RTL with
the reference model brought to the new rule. It drives every state with
CANRESTORE above CLEANWIN that saves with the trap disabled can reach under
CANSAVE + CANRESTORE + OTHERWIN = 6, writes the same states through the
register port, and checks each boundary CANRESTORE = CLEANWIN and
CANRESTORE = CLEANWIN - 1. It checks the trap outputs and the state read
back against the model and against the decision table computed in the
bench. On the frozen RTL (Verilator 5.046, ``+test=cleanwin +seed=12``)::

   ERROR cycle 473: trap missing: thread 0 kind 3 window 2 for the command at cycle 471
   ERROR cycle 473: cleanwin: save of thread 0 at 471 from CANSAVE 3 CANRESTORE 3 OTHERWIN 0 CLEANWIN 2 CWP 1, TRAPEN 7: expected trap 1 kind 3 other 0 window 2, seen trap_valid 0 thread 0 kind 0 other 0 window 0
   summary: 1478 cycles, 8 operand sets and 14 known values checked, 0 traps checked, 4 window moves, 18 port transfers, 0 ordering cases resolved, 21 errors
   BENCH FAIL

The run also fails with the old model, on the bench's own table checks. With
the new model, two existing runs failed on the frozen RTL as well (random
seed 2, 22 errors, and traps seed 5, 21 errors): both reach CANRESTORE above
CLEANWIN through register-port writes of the state, which an instrumented
copy of the old model found on 10 saves of the committed runs.

The specification (section Window-state unit) now traps a save as clean
window when CANRESTORE >= CLEANWIN, compared unsigned, and says that a save
with the trap disabled leaves CLEANWIN unchanged. ``rtl/irf_wsu.v`` changed in
one comparison (``save_unclean``). With it, all 12 bench runs pass, and
``cleanwin`` checks 190 saves, 84 of them clean-window traps. The unit is in
the top, so the partition's netlist does not change. The partition's bench
runs on the same RTL, so its sign-off run is repeated (not its build), and
both levels' mutants and coverage run again in those sign-off runs.
