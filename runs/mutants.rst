Mutation testing and coverage
=============================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level, and asks the bench to catch 26 and 14 of
them. The signed-off configurations use the default draw. Release 1.2 answers
every survivor of that draw, and of two further draws a level (``--seed 2``
and ``--seed 3``), with a better test, a proof of the invariant that hides
it, or a plain statement of why neither was found. A mutant that a proof
shows unreachable still counts as a survivor in the sign-off's figures,
because the command's own proof did not decide it (the top is too large for
it). The RTL, the draw and the seed of the signed-off configurations were not
changed.

Earlier rounds
--------------

The first run of the top at ``ROWS = 10`` caught 27 of 30. The forwarding
case then got blocks, found by a search over radius patterns with the
model's scheduler, that forward from port 3 to port 1 on a near entry across
a row edge and issue a far own pair of radius 1 on port 2 beside other far
pairs, and the images run got a check that the design takes the first block
and five rows of the next while the output is held. From then until release
1.1 both levels caught 28 of 30 over all modules and 20 of 20 in control
logic, and coverage of the bench reached every line and branch. The missing
branch had been the core's retry of a configuration transfer when the
acknowledge falls within its three-cycle check, which a ring reset can only
cause when the core clock runs slower than the ring's 5 ns. The ring_reset
run therefore repeats its reset sweep with the core clock at 10 ns.

The default draw in release 1.2
-------------------------------

=========================================  ========================  =========================================
Survivor of release 1.1                    Release 1.1               Release 1.2
=========================================  ========================  =========================================
tile: output hold of row 1 stuck at 1 in   survived, 1,694 against   caught by the scheduler pace check in the
the lane scheduler                         1,663 cycles per 1,000    workload and forwarding runs
                                           pixels
tile: buffer 0 row 9 distance bit          reasoned unreachable      proved unreachable: ``buffer0_even_row``
top: tile 3 port 3, slice buffer select    reasoned unreachable      proved unreachable: ``port3_not_column0``,
                                                                     with ``fifo_radius_limit``
top: near-layer lock bit stuck at 0        reasoned unreachable      proved unreachable: ``near_lock_clear``,
                                                                     with ``overwrite_only_far``
=========================================  ========================  =========================================

With the new bench the tile catches 29 of 30 mutants over all modules and 20
of 20 in control logic (run 45), and the top 28 of 30 and 20 of 20 (run 46),
in the run of ``make signoff`` that release 1.2 takes.

Scheduler pace check
~~~~~~~~~~~~~~~~~~~~

The mutant of the row hold made a tile wait for the drain of output row 1
while that row had no pair left in the current input row. The specification
allows no such stall (Lane scheduler: rows with no pair left take no part,
and each row meets its lower bound unless a row it issues to waits for the
drain), but the throughput stayed within the 2,000 cycles that the bench
checked.

The case generator now writes, for every input row and tile, the row's lower
bound: the larger of its pairs divided by four and its busiest output row. It
fails where the model's scheduler takes a cycle more than that bound. The
bench predicts the start of every input row from these bounds: a row reaches
the slice buffers seven beats after the row before it at the earliest, and a
fixed reload loop after every tile freed the row two before it, and in each
tile it takes exactly its bound. It tries reload loops of 8 to 20 cycles and
a lag of 0 to 4 rows at the tap port, and fails unless one fit predicts every
row after the first blocks. The correct design fits all 159 rows of the
workload and all rows of the forwarding run with a loop of 13 cycles from
the credit pulse, which is the 14-cycle loop of the plan (*Reload loop*), and
a lag of one row. The check runs in the workload and forwarding runs, whose
input and output never stall.

With the mutant the workload fails::

   BENCH FAIL workload: input row 14 of case block 2 is off the scheduler's pace: 8 of 159 rows miss the best fit (reload loop 13 cycles, lag 1 rows at the tap port)

A first version that judged only rows of at least 14 cycles caught this
mutant but missed one of a wider draw that adds an idle cycle to a short row
(mutant 103 of the top's seed 2 draw), because a short row's extra cycle
shows only through the reload loop. The fit over every row catches both.

Proofs
------

``make prove`` proves thirteen invariants from reset by k-induction with
SymbiYosys (``sby`` in mode prove, engine smtbmc with Yices) and one
equivalence with Yosys's own equivalence commands. It reports each as PROVED
only when the solver ends with a successful proof by k-induction, or Yosys
with every equivalence cell proven; anything else fails the target. The properties are assertions
in checker modules under ``tests/formal/``, bound into the units, so the RTL
is unchanged. ``make bench-properties`` runs the nine bench runs with the
same checkers bound in, and all pass; the sign-off's bench can't carry them,
because it may not reach inside the design. ``make prove-fault`` runs each
proof once on a copy of one RTL file in which its property is false, written
under ``build/formal/``, and passes only when every proof there ends with a
counterexample. ``make signoff`` runs ``prove`` and ``bench-properties``;
``prove-fault`` runs on its own, and on commit 7da84d2 every one of the
fourteen broken copies failed as expected, in 28 minutes.

Every proof holds ``scan_en`` at 0 and uses the project's model of the clock
gate cell, with two solver steps a core cycle. Inputs that a proof does not
name stay free, among them drain requests, tap data, the credits of the other
fifteen tiles and the core reset after the first cycle. The proofs on the
top's path model the reset pipe, the input FIFO's valid path, the front end,
the broadcast and one tile on pair 0; the other tiles are cut out, since the
pair registers of the broadcast are alike.

=========================  ======================================================  =======  ==========  ========================================
Proof                      Property                                                Depth    Time (s)    Fault run
=========================  ======================================================  =======  ==========  ========================================
buffer0_even_row           slice buffer 0 is written only with even input rows     8        3           fill pointer reset to 1: fails
port3_not_column0          port 3 of the scheduler never issues slice column 0     8        80          slice buffer without the horizontal
                                                                                                        distance: fails
fifo_radius_limit          every tap leaving the input FIFO has radius 5 at most   4        1           radius clamped at 7: fails
overwrite_only_far         a pair leaving a tap unit is never both near and        4        1           near own pairs flagged: fails
                           flagged for the far overwrite
near_lock_clear            the lock bit of every near entry stays 0                4        3           near update sets the lock: fails
buffer0_issue_even         an issue that reads slice buffer 0 sees an even row     8        70          row store also written on free: fails
load_after_own_beat        when the scheduler loads a buffer, the beat register    8        58          load only with both buffers full: fails
                           held that buffer's row in the cycle before
written_read_discarded     a port read of an entry written in the same cycle is    4        3           no forward from port 3: fails
                           discarded for the forward
drain_not_written          the drain never reads an output row while a port        12       470         drain distance 0, no hold for the
                           writes it (assumes the drain timing, see below)                              drain: fails
drain_gate_idle            whenever the drain register's gate is closed, the       4        3           dirty flag never set: fails
                           register holds what the gate would load
release_count_exit         the configuration fetch and a copy with the RELEASE     8        1           RELEASE left at count 3: fails
                           counter's bit 1 stuck at 0 have equal outputs, and
                           the counter stays at 2 or less in CHECK and RELEASE
buffer1_free_early         a buffer 1 full flag freed at the end of every row      8        66          both buffers freed by buffer 0's
                           differs from the real one only while buffer 1's row                          signal: fails
                           is in progress, where the scheduler doesn't read it
buffer_read_not_written    no issue from a slice buffer, and no read of a          8        68          issue from the other buffer: fails
                           finished row, in a cycle in which the buffer is
                           written
magnitude_sign_bit         the slice buffer with bit 3 of one row distance         .        8           sign bit inverted instead: not equal
                           inverted in ``distance < 0`` equals the RTL
                           (Yosys equivalence, all 1,771 cells)
=========================  ======================================================  =======  ==========  ========================================

Depth is in solver steps, two a core cycle. ``port3_not_column0`` also
proves that the count of pairs left in each output row equals its pending
columns, that a row with column 0 pending holds every other row's pending
columns, and the credit accounting of the broadcast. It needs taps of radius
5 at most, which ``fifo_radius_limit`` proves on the input FIFO and front
end; with a radius of 6 or 7, which the front end can't produce, port 3 can
take column 0. ``near_lock_clear`` runs on the register file under the
assumption that ``overwrite_only_far`` proves on the tap unit.
``release_count_exit`` compares the unit with a copy that Yosys mutates in
the proof's own script, which stops when it finds no such cell, and assumes
that both copies start with the same contents in their synchronizers, which
have no reset. ``buffer1_free_early`` and ``buffer_read_not_written`` hold
for a tile driven by the top's credit protocol, as the path model drives it.
``drain_not_written`` assumes that a drain request for output row ``j``
reaches the tile at least 8 cycles after its credit pulse for input row
``j + 10`` (interface, *Lane tile ports*). That the top keeps this timing is
not proved.

The wider draws
---------------

The mutant check ran with ``--seed 2`` and ``--seed 3`` at each level, each
into its own folder: first on the bench of release 1.1 (the top's seed 3
draw with the first version of the pace check), then on the bench of commit
aeb5112, which release 1.2 takes. A survivor that the check's own proof
found equivalent is not counted.

==================  ============  =================  ================
Draw                Before        Release 1.2 bench  Survivors left
==================  ============  =================  ================
tile, seed 2, all   26 of 30      28 of 30           5, 17
tile, seed 2, ctrl  18 of 20      19 of 20           95
tile, seed 3, all   28 of 30      28 of 30           3, 12
tile, seed 3, ctrl  20 of 20      20 of 20           .
top, seed 2, all    26 of 30      28 of 30           5, 19
top, seed 2, ctrl   16 of 20      17 of 20           92, 98, 102
top, seed 3, all    24 of 30      28 of 30           7, 8
top, seed 3, ctrl   20 of 20      20 of 20           .
==================  ============  =================  ================

The top's seed 3 draw caught only 24 of 30 before, under the bar of 26.

=============  ==========================================  ============================================
Mutant         Change                                      Outcome
=============  ==========================================  ============================================
tile s2 2      tap unit, bit 8 of three times the radius   caught: saturation configuration with gain
               0 weight                                    code 2 and W0 = 86, bright own pair on port 0
tile s2 5      clock inverted at slice buffer 0's gate     proved unreachable:
                                                           ``buffer_read_not_written``
tile s2 9      write value of output row 1's far entry,    caught: saturation block whose far green sum
               green sum bit 19                            reaches 2^19 with its last pair on port 1
tile s2 17     row 2's drain compare, drain_row bit 3      not shown: differs only for drain_row 10,
               stuck at 0                                  and the top's drain controller counts rows 0
                                                           to 9 and wraps; reasoned, not proved
tile s2 95     buffer 1's coverage of output row 5,        proved unreachable: ``load_after_own_beat``
               column 0, loaded every cycle
tile s2 104    row end test of a row with one pair left    caught: scheduler pace check
tile s3 3      slice buffer 0's row bit 0 stuck at 0 at    proved unreachable: ``buffer0_issue_even``
               port 0
tile s3 12     clock inverted at the gate of register      proved unreachable: ``written_read_discarded``
               file entry 0, far layer                     and ``drain_not_written``; the drain part
                                                           rests on the drain timing assumption
top s2 5       reciprocal step 4, bit 0 of the carry's     not shown: the shifted carry's two low bits
               AND stuck at 0                              are always 0, so the bit is always 0; an
                                                           exhaustive simulation of all 4,096 weight
                                                           sums outside the project saw no difference;
                                                           reasoned, not proved by the project
top s2 13      radius 2 weight bit 0 stuck at 0            caught: odd weight W2 = 21
top s2 19      east reset synchronizer's first stage       not shown: releases the pixel port's reset
               stuck at 1                                  one cycle early, which no port shows; a
                                                           synchronizer stage guards against
                                                           metastability, which a zero-delay
                                                           simulation can't show
top s2 22      tile 4 port 2, bit 2 of buffer 1's row      caught: forwarding block with an in-focus
               stuck at 1                                  own pair of row 6 on port 2 of tile 4
top s2 92      buffer 1 freed at the end of every row      proved unreachable:
                                                           ``buffer1_free_early``
top s2 98      core reset synchronizer's first stage       not shown: releases the core's reset one
               without reset                               cycle early; as for s2 19
top s2 102     drain register's gate always open           proved unreachable: ``drain_gate_idle``
top s2 103     row end test of a row with one pair left    caught: scheduler pace check
top s3 0       tile 3's credit at the west end stuck at 1  caught: busy-tile blocks in the forwarding
                                                           case, one tile of 11 cycles a row
top s3 2       gain code 0 read as 1, tile 13 port 2       caught: bright own pair on port 2 of tile 13
                                                           with W0 = 1
top s3 7       non-sign bit inverted in ``distance < 0``   proved equivalent: ``magnitude_sign_bit``
top s3 8       RELEASE counter's bit 1 stuck at 0          proved equivalent:
                                                           ``release_count_exit``
top s3 15      lane 2's distance bit 0 in the low product  caught: aperture gain 13
top s3 28      forward from port 3 to port 1 in tile 0,    caught: forwarding block whose colour sums
               colour bit 29                               have bits 9 and up set
=============  ==========================================  ============================================

Each search that the case generator runs for these blocks was seen to fail
on a bad input: the busy-tile check at aperture gain 128, the bright own-pair
search with a weight that changes no pixel, the forward search with its
lowest bit at 19, the green-sum search with the default weights, and the
in-focus own-pair search on port 4.

The run of release 1.2
----------------------

``make signoff THREADS=8`` on commit 3fdf2ee, from a clean checkout with an
empty build folder, rebuilt release 1.1 and exited 0 in 68 minutes. The
comparison with release 1.1 found all eight files equal (routed DEF, GDS
without its dates, and netlists of both ECO layouts), both ECO netlists were
proved against the RTL, all fourteen proofs ended PROVED, and the bench with
the checkers bound in passed its nine runs. From the two sign-off runs:

.. code-block:: text

   tile (run 45)
   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bkr_tile_leak: 28 passed
   top (run 46)
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bkr_top_leak: 30 passed

Every recorded figure came out as in release 1.1, so the run wrote no new
row into ``runs/signoff.csv``. Under the release bars, on the same build,
the tile passed 29 checks (run 47) and the top 31 (run 48).

Not checked
-----------

Scan shift is outside every proof. The clock gate in the proofs is the
project's model, not the kit's cell. The top's drain timing, on which
``drain_not_written`` rests, is assumed from the interface and not proved.
Three survivors of the wider draws are explained by reasoning alone (tile s2
17, top s2 5) or can't be shown in a zero-delay simulation (top s2 19 and
98). The nine bench runs took 4.7 s of simulation together in run 45
(the sign-off's ``rtl_simulation_s``), against the 40 s allowed, and CI ran
in 529 s on commit 7da84d2 while ``make signoff`` shared the machine.
