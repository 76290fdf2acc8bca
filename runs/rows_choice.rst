Register file depth from the first synthesis
=============================================

The first synthesis of both levels ran at ``ROWS = 8`` (commit 1cd9872,
``make synth-tile synth-top``, slow corner, LVT). The tile came out at 21,562
cells against the planned 28,000, and the top's own logic at 26,272 cells
against the planned 17,000. The depth of the register file is the only
sizing parameter, so it was set from these figures.

================  =======  =======  ======  ==========  ===============
ROWS              Tile     Flops    Area    All cells   Source
================  =======  =======  ======  ==========  ===============
6                 20,564   3,982    .       .           tile trial
8                 21,562   4,374    3,339   371,264     ``make synth-*``
10                23,924   4,746    3,684   409,069     ``make synth-*``
================  =======  =======  ======  ==========  ===============

Area is in um2 of synthesized cells, and all cells are sixteen tiles and the
top's own logic (26,285 at ``ROWS = 10``). The row for ``ROWS = 6`` comes
from a trial synthesis of the tile alone with the same tool, and is given for
the trend only.

``ROWS = 10`` comes nearest both targets, 28,000 cells a tile and 465,000 in
all. Placement adds about 16% to the tile (24,879 placed cells from 21,562
at ``ROWS = 8``), so the placed design is expected near 470,000 cells. The
tile stays 15% under its estimate even so, and the top's own logic 55% over
it, mostly in the normalizer's twelve 20 x 12 products (about 14,750 cells).
Nothing was added or cut to move these figures.

At ``ROWS = 10`` a tile has 4,746 flops. Six chains would hold 791 each,
within the limit of 800 but with no room, so the tile has seven chains of
about 680 flops, the plan's own rule of about 700 a chain. The top's scan
ports grow from 107 to 123.

The testbench passes at ``ROWS = 10`` and measures 1,663 cycles per 1,000
output pixels at maximum blur, as the model gives, against the limit of
2,000. The placed tile meets 941 ps at the slow corner with 49.4 ps of slack
(ideal clocks, scan flops, 5% derate, 28 ps uncertainty), on an outline of
65.07 x 127.98 um derived for 54% utilization.
