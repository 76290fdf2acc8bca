ECO of the routed top
=====================

The whole sign-off run of the top on commit 0729b02 (run 14) failed setup
by 17.1 ps at two ends and had four pins over the slew limit. All of these
sit on nets that the router took round the middle of the spine, where the
drain buses converge on the normalizer. Two examples from the ECO's result:

.. code-block:: text

   rebuffer28943 (x 419 um) to rebuffer28944 (x 480 um)    225.8 um of wire
   load_slew44435 (x 411 um) to u_normalize._3822_ (x 448 um)  216.1 um of wire

The ECO then ran one round of OpenROAD repair (``repair_design`` on the nets
over the slew limit and on the scan enable tree, ``repair_timing`` for setup
and hold) and routed the touched nets again. Every trial below starts from
the same routed top of that commit, with the tiles of commit 35a2db0, and
was timed in the ECO's own extraction at the slow corner for setup and the
fast corner for hold.

Trials
------

=====  ==============================================  =======  =====  =====
Trial  ECO                                             Setup    Hold   Slew
=====  ==============================================  =======  =====  =====
.      routed top before the ECO                       -38.2    -19.3  178
a      one OpenROAD round (as signed off in run 14)    -18.5    +5.5   5
b      a second OpenROAD round                         +26.9    +5.5   5
c      the router's repair alone                       +25.6    +5.2   166
d      as c, scan enable tree freed, 10% slew margin   +18.0    +5.2   111
e      one OpenROAD round, then the router's repair    +20.7    +5.4   2
f      as e, then the last two nets routed again       +20.7    +5.4   0
       with a bound on their length
=====  ==============================================  =======  =====  =====

Slack in ps, slew as pins over the 0.32 ns limit. Trial b's new slew
buffers sat on wires that the router took further afield, so that one net
reached 0.60 ns. The router's repair is
its own routed timing repair, called from the hook that ``tools/`` holds. It repairs
on extracted wires in rounds, routes each round again and takes back a round
that loses, but it did not rebuffer the scan enable tree, whose routed leaves
miss the limit at the clock gates and flops that they feed (trials c and d).
The OpenROAD round mends those first, so trial e keeps both. The two nets
that trial e left over the limit were buffers of the OpenROAD round, routed
at 216 and 183 um for spans of 37 and 39 um. Trial f rips them up and routes
them again with a bound on their routed length of twice the span and 10 um,
through the router's own net routing setting (in the same hook).
Both came back at 51 um.

Trial e was signed off with ``--only slack,electrical``:

.. code-block:: text

   figures: period_ns=0.941 setup_slack_ns=0.003535 hold_slack_ns=0.004402
   fail slew/func/SS: 2 pins over; worst u_normalize._3822_/A 0.4405 ns (at most 0.32), load_slew10861/A 0.4145 ns

So sign-off read setup 17 ps worse than the ECO's own extraction, which is
why the ECO aims at a 30 ps margin. Trial f changes only the two nets, which
carry no late path.

A repair at global route was tried as well. It freed the scan enable tree
and the nets over the limit for ``repair_design`` with a 20% margin before
detailed routing. Routed slew misses fell from 178 to 44, but the routed top
came out at -36.2 ps, and after the ECO of trial e it stayed at -26.5 ps at
23 ends, led by ``pix_ready`` into the output FIFO's port clock gate, whose
logic the placement had left 230 um west of the pin. That change was
dropped.

The ECO stage now runs trial f: ``flow/top/route/eco.tcl`` with
``ECO_ROUNDS = 1``, ``ECO_SETUP_MARGIN = 30`` and ``ECO_SLEW_MARGIN = 10``,
and the hook in ``tools/``. The rebuild from a clean checkout that follows
gives the figures of record (run record *Rebuild and sign-off from a clean
checkout*).
