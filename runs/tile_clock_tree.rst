Clock tree of the lane tile
===========================

The first clock tree of the tile (``make cts-tile``) kept the register file
fence from the floorplan and bounded the skew at 20 ps. The tree came out
with 114 ps of skew and a slew of 99 ps at the registers, against the 32.6 ps
that the tree builder aims at where the rows have room:

.. code-block:: text

   [WARNING CTS-0907] The rows have little room left. The tree is built for a slew of 59 ps at the registers.
   [INFO CTS-0901]  Latency 196.4 - 310.6 ps, skew 114.2 ps, largest slew at a register 98.6 ps, wire 41351 um

The core is only 56% full at that point, so the rows had room. The fence is
an exclusive region, and new clock buffers belong to no group, so none could
be placed among the register file's flops. Its leaves were driven from
outside the fence over long wires (41 mm of clock wire in all). The skew
bound of 20 ps was also below the reserve that the tree builder keeps for
legalization and routing (50 ps, CTS-0911), which left nothing for the tree
itself.

The hook before the tree now removes the fence and the tap unit columns once
placement is done, and the bound is 60 ps, above that reserve. The placed
cells do not move. The second run built a tree that is half as long and
meets the clock checks by a wide margin.

==========================  ===============  ===============
Figure                      Fence kept,      Fence lifted,
                            bound 20 ps      bound 60 ps
==========================  ===============  ===============
Clock buffers               550              499
Latency (ps)                196 to 311       210 to 229
Skew at the registers (ps)  114.2            18.7
Slew at a register (ps)     98.6             29.9
Clock wire (um)             41,351           17,826
Setup before repair (ps)    -31.1            -14.5
Setup after repair (ps)     6.9              15.3
Hold after repair (ps)      10.1             10.0
Utilization after repair    60.3%            57.6%
==========================  ===============  ===============

Slack is at the slow corner for setup and at the fast one for hold, on
placement estimates after the constraints were read again with the tree's
mean arrival. Repair aims at 10 ps of hold margin. The run that went on to
sign-off builds the same tree (499 clock buffers, 210 to 229 ps of latency,
18.7 ps of skew) and buffers the scan outputs as well.

Fence restored after the tree
-----------------------------

With the fence lifted for good, the routed tile failed the floorplan
check's fence item (326 tap unit cells, 2.7%, inside the register file's
old outline), because the repair after the tree and the later stages
moved cells across its south edge.

A first fix kept the fence in place as an inclusive region during the
tree. The tree builder still placed no buffer inside it, and the tree came
out as in the first run above (latency 217 to 284 ps, 67 ps of skew, a slew
of 152 ps at a register), so that was dropped.

The step before the tree now keeps the fence's outline in the database and
lifts it as before, and the repair after the tree puts it back
(``flow/tile/route/fence.tcl``). Clock, repair and hold buffers inside the
outline join the register file's group, and synthesized cells of other
units that drifted in are moved out by the next legalization. A trial from
the placed tile of commit 02be13c through routing gave:

.. code-block:: text

   fence: 11831 register file cells and 2849 added cells inside, 443 other cells move out
   PASS  fence            11831 register file cells in one fence of 62.9 x 61.8 um at y 65.07
   PASS  fence side       5563 tap unit cells, median y 51.3 um, top 0.5 um below the fence's south side

==========================  ===============  ===============
Figure                      Fence lifted     Fence restored
==========================  ===============  ===============
Tree                        499 buffers,     499 buffers,
                            18.7 ps skew     18.7 ps skew
Setup after the tree's      +15.3 ps         -2.7 ps
repair (placement est.)
Setup at global route       +11.7 ps         +25.1 ps
Hold at global route        +10.0 ps         +10.0 ps
Global route overflow       17 tracks        3 tracks
Routed utilization          58.4%            58.2%
Fence item, routed tile     fail (2.7%)      pass
==========================  ===============  ===============

The tree itself is the same, since the fence is lifted while it is built.
Overflow is what the incremental route after the repair at global route
left; the router's markers after detailed routing were 0 in both.
