Release 1.1 build: both levels rebuilt, signed off and measured against release 1.0
===================================================================================

A clone of commit ``e7e1d28`` in a folder beside the specification's lock (so that sign-off's
``lock`` check applies), with ``build/`` a link to an empty cache folder, ran ``make signoff
SIGNOFF_JOBS=12`` on this machine (15 cores, 47 GiB) from 10:02:44 to 12:45:37 UTC: 9,773 s,
2 h 43 min, in one command from an empty ``build/``. No file that the flow, the checks or
sign-off read differs between ``e7e1d28`` and ``e73b767``, the flow commit of the figures below.
The command ended with status 2, for two results that it cannot change by itself (section
Sign-off and section Own checks): the top's ``record`` check, since ``runs/signoff.csv`` held
release 1.0's top, and one target of the table.

An earlier build of ``35483f3`` and ``e73b767`` in two commands (03:57 and 05:52 UTC the day
before, on another machine of the same kind) gave the same figures to the last digit that the
reports print: the tile's ``6_final.def`` and SS view had the same sha256 then, and the top's
sign-off figures, census, flat timing and target table below are equal in both builds.

Stage times
-----------

From each level's ``runtime.txt`` of the one command (seconds):

.. code-block:: text

   ltssm_tile  synth 37.5, floorplan 7.3, globalplace 89.3, place 18.7, cts 46.6, route 1455.1,
               finish 42.1, gds 4.7, views 27.2 + 27.0 + 29.8               (1,785 s, 29.8 min)
   ltssm_top   synth 18.0, floorplan 7.2, globalplace 56.0, place 16.8, cts 70.0, route 2303.9,
               repair 1902.0 (1 round), eco-extract 18.4, eco-1 1954.4 (no second round needed),
               finish 50.6, gds 8.2, views 38.8 + 39.2 + 40.0               (6,485 s, 108.1 min)
   signoff run ltssm_tile 3 jobs beside the top's flow, 10:32 to 10:51
   signoff run ltssm_top  12 jobs beside the layout checks, ended 12:36:39 (drc 786 s)
   own checks after both runs: flat timing, scan shift, clock census of both levels, target
               table, ended 12:45:37

In release 1.0 the same command took 6 h 36 min (runs/signoff-clean.rst), of which repair 150 min
(3 rounds) and ECO 97 min (2 rounds). Release 1.1's repair and ECO stages take one round each,
both routing every net again (section The repair and ECO rounds): 63 min together, against
247 min.

Sign-off
--------

.. code-block:: text

   ltssm_tile  SIGNOFF PASS ltssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
               levels, faults   (lock 3 of 3, record 23 of 23, drc on 36 of 90 windows)
   ltssm_top   SIGNOFF FAIL ltssm_top (not signed off): 29 passed; failed: record; not applicable:
               frozen, antenna, rebuilt, faults

The top passed every check of the design, its ``lock`` check included. Its one failure was
``record``: ``runs/signoff.csv`` still held release 1.0's top (cell area 5,294.1 against 5,865.8
um2, power 116.53 against 131.93 mW, wire 431,230 against 446,730 um), and a first build after a
change that moves the figures cannot match it. The top was recorded with ``signoff run
signoff/ltssm_top.toml --record`` on the same results, the tile recorded again the same way, and
``--release`` was run on both levels (section Record and release runs).

The top's DRC ran on 192 of the die's 957 windows, the tile's on 36 of 90; the other windows were
not run. LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck).

Own checks
----------

From the command's output:

.. code-block:: text

   check-floorplan-tile, check-floorplan-top: All floorplan checks passed
   check-bumps: signoff/ltssm_top.bumps.toml matches the floorplan
   fourstate: PASS          check_timestamp: PASS (3 register stages to every bit of all 8 tiles)
   check_scan_exceptions: PASS          check_freeze: PASS
   check_views ltssm_tile: PASS, 26 of 26;  check_views ltssm_top: PASS, 25 of 25
   check-pin-tables: doc/pins.rst matches the pin orders and views
   flat_timing: PASS (setup and hold met in every mode at every corner)
   scan_shift: PASS (both levels, every chain)
   clock census of both final databases: rc 0
   check_targets: FAIL (23 targets, 1 failed, 0 not run)
   check_targets: PASS    make signoff from an empty build/: 2.71 h
   check_targets: static IR drop at 1.25 times peak: VDD 2.062% (tile 0.38%, top 1.27% at peak),
                  VSS 1.587% (tile 0.35%, top 0.92% at peak), against 3%: PASS

Flat timing (``build/checks/flat/final/margins.log``):

.. code-block:: text

   mode   corner  setup_ps   hold_ps  tile_setup_ps  tile_hold_ps  tile_clock_ps  top_mean_ps  joint_mean_ps
   func   SS          29.7      17.3          185.6          62.4           42.0        308.0          344.1
   func   FF         211.2       3.5          461.7           3.5           36.6        217.1          248.5
   shift  SS         899.4      17.3         7629.9          62.4           42.0        308.0          344.1
   shift  FF         945.9       3.5         7959.1           3.5           36.6        217.1          248.5

The target that failed is the project's own: the tiles' registers' mean clock arrival against the
spine's, at most 30 ps, which the tiles' budgets assume (implementation guide, Tile budgets). It
read 42.0 ps at SS: the third attempt at the top's latency lets the top's registers lead the tiles'
(below). The paths that the budget stands for pass flat at every corner and mode, with setup
+185.6 ps on the tiles' paths at SS and hold +3.5 ps at FF, but the budget's 30 ps is not met, and
the row stands in ``signoff/pending``. Three attempts at the top's latency were made (section
Latency attempts); the release goes on with this target open.


Release 1.0 against release 1.1
-------------------------------

Sign-off's figures (``report.json``) of release 1.0's databases (commit ``e81bb74``) and of this
build; the tile's are those of runs/tile-clock-tree.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.0
     - Tile 1.1
     - Top 1.0
     - Top 1.1
   * - mean clock arrival, SS / TT / FF (sign-off's, with the port's driving cell)
     - 221.6 / 164.3 / 132.1 ps
     - 180.3 / 138.4 / 116.1 ps
     - 481.2 / 368.0 / 303.5 ps
     - 309.2 / 248.9 / 217.9 ps
   * - mean from the clock pin in the views, SS / TT / FF
     - 199.6 / 150.6 / 122.9 ps
     - 160.3 / 125.7 / 107.4 ps
     -
     - 287.8 / 235.6 / 208.7 ps
   * - port registers around their mean (port skew), SS
     - 16.7 ps
     - 13.8 ps
     - 26.5 ps
     - 23.4 ps
   * - clock skew, clock slew
     - 43.4 ps, 21.2 ps
     - 36.4 ps, 32.0 ps
     - 67.5 ps, 47.4 ps
     - 65.3 ps, 28.4 ps
   * - setup, functional mode, SS / TT / FF
     - +44.7 / +311.6 / +359.1 ps
     - +39.2 / +322.1 / +380.7 ps
     - +16.3 / +133.1 / +196.2 ps
     - +30.6 / +159.2 / +212.2 ps
   * - hold, both modes, SS / TT / FF
     - +33.5 / +20.5 / +11.6 ps
     - +28.1 / +17.4 / +9.2 ps
     - +14.5 / +11.3 / +4.0 ps
     - +17.8 / +9.5 / +4.6 ps
   * - power at the peak window (TT), of it in the clock network
     - 13.57 mW, 4.91 mW
     - 12.09 mW, 3.72 mW
     - 131.93 mW, 8.20 mW (tiles 108.59)
     - 116.53 mW, 6.36 mW (tiles 96.74)
   * - internal, switching, leakage
     - 9.15, 4.38, 0.052 mW
     - 8.01, 4.00, 0.083 mW
     - 15.27, 8.00, 0.062 mW
     - 13.38, 6.37, 0.049 mW
   * - static IR drop at peak, VDD (at 1.25 times peak, VDD / VSS)
     - 0.394%
     - 0.383%
     - 1.140% (1.912% / 1.763%)
     - 1.271% (2.062% / 1.587%)
   * - placed cells, cell area
     - 38,295, 5,145.7 um2
     - 34,414, 4,851.6 um2
     - 41,606, 5,865.8 um2
     - 33,008, 5,294.1 um2
   * - hold buffers (census)
     - 4,025 ``BUFx2``
     - 998 ``HB4xp67``
     - 10,473 ``BUFx2``
     - 2,697 ``HB4xp67``
   * - wire, vias
     - 169,100 um, 357,478
     - 161,240 um, 334,120
     - 446,727 um, 400,477
     - 431,230 um, 369,908
   * - flat timing, setup SS / hold FF
     -
     -
     - +0.5 ps / +4.0 ps (+16.3 / +4.0 with the budgets of runs/flat-timing-budgets.rst)
     - +29.7 ps / +3.5 ps

SLVT share, counted in each level's ``6_final.def`` of this build over the components less fill,
tap and decap cells (an awk count, not a sign-off figure): tile 1,146 of 34,414 (3.3%), top 82 of
33,016 (0.2%), against the specification's 35%. The census's clock buffers of the tile are SLVT
``BUFx12f``; the other SLVT cells were not split by kind.

Over the block, hold buffers went from 8 x 4,025 + 10,473 = 42,673 to 8 x 998 + 2,697 = 10,681.
The top's IR drop at peak rose from 1.14% to 1.27% on VDD with 15.4 mW less power; the map was not
looked into.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make clock-census`` on both final databases (``build/checks/census/*.txt``). Classes as in
runs/clock-census-1.0.rst; delay is the chain's to its exit at FF with the early derate.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile 1.0
     - Tile 1.1 (delay median / worst)
     - Top 1.0
     - Top 1.1 (delay median / worst)
   * - lane inputs
     - 747
     - 165 (31.1 / 59.5 ps)
     - 6,399
     - 2,405 (60.2 / 72.2 ps)
   * - tile inputs, other inputs
     - 416
     - 98 (30.8 / 61.3 ps)
     - 22
     - 18 (31.3 / 62.6 ps)
   * - spine to tile, tile to spine
     -
     -
     - 473, 322
     - 21 (35.8 / 36.4 ps), 0
   * - scan shift
     - 1,371
     - 282 (31.9 / 63.9 ps)
     - 1,389
     - 114 (32.9 / 74.1 ps)
   * - inside a unit
     - 388
     - 122 (30.4 / 32.9 ps)
     - 1,017
     - 31 (30.7 / 36.3 ps)
   * - between units
     - 1,103
     - 331 (31.1 / 39.8 ps)
     - 851
     - 108 (35.2 / 45.1 ps)
   * - all
     - 4,025
     - 998
     - 10,473
     - 2,697

One ``HB4xp67`` carries about 30 ps at FF, against about 11 ps for a ``BUFx2``, so the counts
fall further than the delay that they carry. The lane inputs still take 89% of the top's: their
budget counts from the top's mean arrival with no credit for the common tree, and the chains'
bare slack is -21.3 ps at the median.

Insertion delay by segment
~~~~~~~~~~~~~~~~~~~~~~~~~~

Means over all registers, SS (census, the port's driving cell included):

.. code-block:: text

                                      1.0      1.1
   tile: port driver and wire         18.4     18.6
         tree buffers above the gates 89.0     67.1
         clock gates                  15.9     15.9
         tree buffers below the gates 40.8     32.5
         builder's delay buffers      45.0     31.9
         wires, leaf wire             12.6     14.2
         mean                        221.6    180.3
   top:  port to the trunk root       12.2     16.2
         trunk cells to the tile pins 172.2     83.8  (4 SLVT INVx13 against 5 BUFx12f)
         trunk wires to the tile pins 109.1     81.0  (wire and the pin's own wire)
         tile pins, mean              294.7    181.0  (179.1 to 187.0)
         tile registers, mean         494.2    341.3  (pins and the views' 160.3)
         top registers, mean          481.2    309.2  (tree 81.0, gates 10.0, below 24.5,
                                                       trunk 83.9, wires 92.8; no delay chain)

Release 1.0 delayed the top's registers by a 93.9 ps chain to meet the tiles'; release 1.1 has
no chain there and lets them lead the tiles' (flat timing: 42.0 ps at SS, 36.6 ps at FF).

The views' optimism, derived again
----------------------------------

The top's repair stage counts the tile views' arcs with an early derate of 0.89 and its ECO stage
adds 10 ps of hold uncertainty at the tiles' clock pins, release 1.0's allowances for the views'
one delay an arc (implementation guide, Routing). On this build, the 11 boundary endpoints among
flat timing's 20 worst hold paths at FF (``func.FF.hold.txt``), all into a tile, were timed again
through the views at FF on the same final netlist and sign-off's FF extraction (a session a
corner, the functional constraints, no extra derate):

.. code-block:: text

   endpoint (flat)                                   flat     views   through
   u_tile2/time_stage0[17]_reg                        3.5 ps   18.2    u_tile2/timestamp[17]
   u_tile0/time_stage0[27]_reg                        3.8      17.1    u_tile0/timestamp[27]
   u_tile0/g_lane[1].u_lane/u_input.word_data[26]_reg 3.9      18.2    u_tile0/lane_data[58]
   u_tile0/g_lane[1].u_lane/u_input.word_data[30]_reg 4.0      18.4    u_tile0/lane_data[62]
   u_tile2/time_stage0[16]_reg                        4.1      18.6    u_tile2/timestamp[16]
   u_tile2/time_stage0[5]_reg                         4.3      18.9    u_tile2/timestamp[5]
   u_tile0/time_stage0[33]_reg                        4.3      17.3    u_tile0/timestamp[33]
   u_tile2/time_stage0[35]_reg                        4.4      19.1    u_tile2/timestamp[35]
   u_tile0/time_stage0[46]_reg                        4.4      16.8    u_tile0/timestamp[46]
   u_tile0/g_lane[1].u_lane/u_input.word_data[28]_reg 4.4      18.8    u_tile0/lane_data[60]
   u_tile0/time_stage0[36]_reg                        4.5      17.1    u_tile0/timestamp[36]

Into the tiles the views read 12.4 to 14.7 ps easier than flat timing at FF, against 9 to 10 ps
on release 1.0's first top (runs/top-flat-views.rst). The ECO stage's 10 ps is therefore short
by about 5 ps for the shorter tile tree; flat timing still passes (+3.5 ps) because the stage
repairs to its hold margin on top of it. No path out of a tile is among flat timing's 20 worst
at FF, so flat hold out of the tiles is at least +4.5 ps there; the 0.89 derate was not measured
again. The allowance at the tiles' pins was not changed in this build.

Latency attempts
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top's mean at SS
     - What limited it
   * - first: four SLVT ``INVx13`` trunk stages, register trees balanced to the tiles'
     - 341.1 ps routed (runs/top-rebuild-1.1.rst)
     - the trunk's annotation read 11 ps early; the balance stage
   * - second: annotation fitted to the extraction, no dummy loads, ``BUFx12f`` leaves
     - 343.1 ps at the tree stage, not routed (runs/top-trunk.rst)
     - a balanced top is not below about 336 ps with this trunk and tile
   * - third: the top's registers may lead the tiles' by up to 35 ps, no balance stage
     - 314.0 ps at the tree stage; 309.2 ps routed and signed off (this build)
     - the tiles' registers then arrive 42.0 ps after the spine's, over the 30 ps of the tiles'
       budgets

A tree-stage probe for a fourth attempt, with the lead limited to 20 ps and a ``BUFx2`` stage
ahead of every tap (scratch settings, not committed), read the top's registers at 334.6 ps at SS
and 221.2 ps at FF, 9.4 ps and 20.7 ps ahead of the tiles', with the lane input registers up to
30.8 ps before the mean at SS. With the third attempt's routing having read 4.8 ps below its tree
stage, and flat timing 9.6 ps more lead than the tree stage, such a build would sit within a few
picoseconds of 330 ps and of the 30 ps budget at once; it was not routed.

The repair and ECO rounds
-------------------------

The patch rounds (``flow/patch.tcl``, runs/incremental-repair.rst) did not converge on release
1.1's top in five runs, and the rounds now route the whole die again unless a level sets
``patch_incremental``:

- ``drt::check_drc`` on this build's ``5_routed.odb`` as the route stage wrote it, loaded again
  with no change (3 threads, 8 minutes): 277 violations, 166 ``Lef58EolKeepOut``, 44 metal
  spacing, 32 corner spacing, 28 ``Lef58SpacingEndOfLine``, 7 minimum width, on M1 to M5, each
  within one net (for example ``clknet_4_1__leaf_clk_trunk_tap0_out`` on M3 at (51.840, 85.517)).
  The route stage's router had ended at 0. The patch's router counts them among its own: after
  its first pass 1,036 violations (M1 37 and M2 227 metal spacing), after its second 365, the
  same pattern as the first routed top's runs, which then stood at about 270 for 65 passes.
- DRT-1231 in the third pass of every patch run: on the first routed top
  ``g_tile[4].u_lane_input/tile_data[76]_reg/SE`` (four runs; the pin has one access point), on
  this build ``u_record_arbiter/g_node[1].u_node.out_data[23]_reg/SI``.
- Tying the trunk cells' supply pins before the router (the patch session did, the route stage
  does not; 92 pins on 46 trunk cells) was not the cause: with the route stage's tie the first
  two passes read 1,133 and 326 violations on the first routed top, against 1,128 and 321 with
  the tie. The tie now follows the route stage's.

Whole-die rounds on this build:

.. code-block:: text

   repair.1  63 changed cells, detailed route of every net 2241.0 s, 5 iterations,
             violations 11414 1598 996 11 0
             after1 SS setup +31.4, FF hold +3.2 ps; 0 slew, 0 capacitance violations
   eco.1     0 port registers moved (the farthest at -23.3 ps before), 29 changed cells,
             detailed route of every net 2179.9 s, 7 iterations, violations 11233 1441 808 13 3 3 0
             after1 SS setup +30.6, TT hold +9.5, FF hold +4.6 ps; port registers at most 23.4 ps
             (SS), 19.6 (TT), 17.7 (FF) from the mean; 0 misses, no second round

The route stage itself: 11513 1453 853 34 7 4 4 0 violations, 2,683 s; the tile's route stage
10284 1485 892 16 2 2 0.

Record and release runs
-----------------------

On the same build folder (clone of ``e7e1d28``, ``signoff/pending`` narrowed to the one
target-table row), each run with its own ``--out``:

.. code-block:: text

   ltssm_tile --record -j 3   SIGNOFF PASS ltssm_tile: 27 passed; not applicable: ..., record
                              (the tile's row of runs/signoff.csv did not change)
   ltssm_tile --release -j 3  SIGNOFF PASS ltssm_tile: 28 passed (record 23 of 23), ended 11:59
   ltssm_top  --record -j 14  SIGNOFF PASS ltssm_top: 29 passed; not applicable: ..., record
                              ("23 figures were written to runs/signoff.csv"), ended 14:33
   ltssm_top  --release -j 14 SIGNOFF PASS ltssm_top: 30 passed; not applicable: frozen,
                              antenna, rebuilt, faults, ended 14:50

The top's row of ``runs/signoff.csv`` changed in cell area (5,865.75 to 5,294.07 um2), power
(131.93 to 116.533 mW), wire (446,727 to 431,229 um), setup (+16.3 to +30.6 ps) and hold (+4.0
to +4.6 ps). A clean clone of ``e7e1d28`` passed ``.ci/run`` with an empty HOME, niced, beside
the top's record and release runs: 13 passed, 0 failed, 1,584 s.
