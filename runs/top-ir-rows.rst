Top: static IR drop at the spine's lowest row
=============================================

With the M8/M9 grid of runs/top-ir-grid.rst, the top's sign-off run on the databases that commit
``37a1231`` builds read 3.20% on VDD and 1.06% on VSS, against 1.8%. VSS met the top's share and
VDD missed it only at the west end of the spine.

Cause
-----

Sign-off's voltage file (``ir/VDD.voltage.csv``, one line per cell's supply pin) binned by 10 um
of x and 4 um of y, worst drop in tenths of a percent, for the west end of the die:

.. code-block:: text

   y (um)  x = 0   10   20   30   40   50   60   70   80   90  100  110  120  ...
     100       8    8    7    7    7    6    5    5    4    4    4    5    5
      92       6    6    6    6    6    5    4    4    3    3    4    4    5
      84       6    6    7    8    8    7    6    4    4    4    5    5    5
      80      32   32   31   31   30   28   26   24   22   15    7    4    4

Only the lowest band of the spine, right above the tiles, is high, and only above tile 0. The
grid shows why. The rows start 1.08 um above the tiles (y = 83.97 um) and the power grid's halo
around the tiles was the same 1.08 um, so the lowest rail of the spine, a VDD rail at y = 83.97 um,
lay on the grid's edge. Its M5 straps started at the next rails up (VSS at 84.217 um, VDD at
84.487 um) and the lowest VDD rail had no via to M5 over any tile. Each such rail, an M1 and M2
stripe 18 nm wide, was fed only from the channels between the tiles, where the straps run down
to the die's edge. Over tiles 1 to 7 it is fed from both ends, 100 um apart. Over tile 0 the
channel on the west side is 1.1 um wide and has no strap, so the rail was fed from x = 104 um
alone and its far end, 100 um away, dropped 3.2%. The first row's VSS rail got its vias, which is
why VSS did not show it.

Fix
---

``flow/ltssm_top.tcl`` sets the tiles' halo to 1.0 um. The row cut snaps to whole rows, so the
rows still start at 83.97 um, while the grid now reaches below the lowest rail. In the new
floorplan the VDD M5 straps start at y = 83.947 um with a via stack down to the rail at 83.97 um
over every tile. ``make check-bumps`` still matches the committed feed points (M8 and M9 did not
move).

Results
-------

The top rebuilt with this floorplan (runs/top-signoff-closure.rst), same bump feed points, same
peak window:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VDD drop, top
     - 3.20% at ``g_tile[0].u_lane_input/_323_`` (11.7, 84.0) um
     - 1.14% at the supply pins of ``u_tile3``
   * - VSS rise, top
     - 1.06%
     - 1.03%
   * - worst VDD drop of the spine's cells, x below 100 um and anywhere
     - 3.20% and 3.20%
     - 0.82% and 1.04%
   * - both levels at 1.25 times peak power, VDD and VSS
     - 4.49%, 1.80%
     - 1.91%, 1.76%

The worst VDD drop now lies at the tiles' supply pins, between 1.03% and 1.14% on the eight
tiles, as the grid pattern repeats over them. The map is in runs/ir-peak.rst.
