First release check of the tile
===============================

The routed tile of the clean rebuild (run 18) was signed off once more
under the release bars, on commit 201398f, with its own output folder so
that the recorded run stays as it was:

.. code-block:: sh

   flock /var/cache/signoff.lock signoff run signoff/bkr_tile.toml --release \
     --out build/signoff-release-tile -j 6

It took 36 minutes and passed:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bkr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Against the run of the rebuild, two checks judged something where they had
nothing to judge before, and no item failed:

===========  ===========================  =======================================
Check        Run 18                       Run 22, release
===========  ===========================  =======================================
goals        not applicable, no bound     die area 8,327.7 um2 against at most
                                          8,400, the bound locked after run 18
record       figures written, not         15 figures within 2% of the recorded
             compared (``--record``)      ones
===========  ===========================  =======================================

Neither is an effect of the release bars. The goal came with the locked
outline limits, and the record is compared in every run without
``--record``. The tile has no open row in the pending list, no extra bench
and no fault that runs only at a release, so the bars that the release adds
had nothing more to find. The same two mutants survived (slice buffer
distance product and lane scheduler hold test), within the bar as before,
and the DRC deck again ran on 36 of the die's 91 windows.

The checks that stay not applicable are those the tile has nothing for:
nothing frozen, no macro, no antenna rules in the kit, no committed view to
compare with a rebuilt one, no hardened block inside, and no fault of the
project's own. The top was not run under the release bars. Its pending row
for flat timing is the project's own and not a sign-off item, so whether a
release reads it as open is still to be seen on the top.
