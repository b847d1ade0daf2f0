Top: the clock trunk and the register trees from its taps
==========================================================

Release 1.0 clocked the top's registers 481 ps after the clock port at SS (368 TT, 304 FF), and
most of its 10,473 hold buffers sat on the lane inputs, whose hold budget counts from the mean
arrival and grows with it. This record gives where those picoseconds went, the trunk that
replaced the old one, and its figures at the tree stage and at global route. The structure is
described in the implementation guide, section Clock structure.

Where release 1.0's arrival went
--------------------------------

The final database of release 1.0 (``6_final.odb`` with its ``6_final.spef`` in SS and FF, the
constraints read after the SPEF) timed along the trunk and along one register's clock path:

.. code-block:: text

   port net at the trunk's root          12.2 ps SS    7.4 FF
   root BUFx12f out                      42.4          22.0
   repeater in (104 um west)             80.4          58.4    38 ps of wire for 104 um
   tile pins, 5 BUFx12f deep         278 to 313    187 to 220
   tile's own tree (1.0 views)          199.6         122.9
   register tree: 3 BUFx4 at the port   104.0          56.0    (clk_tree_delay0..2)
     builder's delaybuf x2 and root     183.6         101.0    balancing its own tree of the gates
     H-tree, 60 um apart, 7 more levels 424.8         265.7    (to the leaf's input)
     BUFx8 leaf with 15 registers       513.2         332.9
   mean of the top's 8,051 registers    481.2         303.5

The trunk's root net ran 207 um with 5,351 ohm and 46.6 fF, 73% of it coupling: the router had
taken it over M2 to M6 in short pieces (``6_final.def``), about 26 ohm/um and 0.23 fF/um against
M6's 11.9 ohm/um and 0.10 fF/um alone. At the tree stage the same database read 251 ps SS and
164 ps FF at the tile pins and 463 ps and 284 ps at the registers: the extraction added 18 to 23%
to the trunk and 4 to 7% to the register tree.

Layer and width
---------------

M7 is vertical in the technology LEF (``RIGHTWAYONGRIDONLY``), so the east-west run is on M6, the
upper horizontal layer. Test wires were drawn into a copy of the routed top, over the tiles where
only the straps surround them, and extracted with ``rcx_patterns.rules``:

.. code-block:: text

   layer  width    R          C
   M4     0.024   18.1 ohm/um  0.076 fF/um      (0.120: 18.1)
   M5     0.024   19.0         0.079            (0.120: 19.1)
   M6     0.032   11.9         0.096
   M6     0.288   12.1         0.097
   M6     0.544   12.2         0.099
   M7     0.032   12.5         0.113            (0.288: 12.7)

The rules hold one width for each layer, so width buys no resistance at sign-off. In the spine,
a minimum-width M6 wire among signals extracted 0.18 fF/um, half of it coupling. The trunk's rule
therefore keeps the width and spaces M6 and M7 at 0.096 um, where the rules' coupling is about a
third of that at the minimum spacing.

Stages and cells
----------------

From the slow corner's Liberty, at 40 fF: ``INVx13`` 26.3 ps, ``BUFx12f`` 36.7, ``BUFx16f`` 36.6,
``BUFx24`` 38.7 (SLVT ``INVx13`` 21.1). The larger buffers pay off only above 80 fF. A model of
the binary trunk from those tables and M6's figures (0.10 fF/um) gave the tile pins at 166 ps SS
with ``BUFx12f`` and a repeater on the root's halves, and 152 ps with ``INVx13``, the port's
driver left out. The trunk is four SLVT ``INVx13`` deep to every pin: root, repeater, four-tile
node and pair node.

Runs
----

Each run is ``flow/cts.tcl`` on one placement, the first ones on release 1.0's placement and tile
views, the last ones on a placement with the tile views of the new tile (SS 160.26 ps, TT
125.67 ps, FF 107.40 ps). Tile pins and registers as the stage estimated them; hold buffers are
the ``hold*`` cells of ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Tile pins SS / FF
     - Top's registers SS / FF
     - Hold buffers
     - What it showed
   * - 1.0
     - ``BUFx12f`` after the tree, register tree from the port
     - 251 / 164
     - 463 / 284
     - 6,914 (-12.4 ps left)
     - the release's tree stage
   * - A
     - ``BUFx12f`` before the tree, taps per column, M6 estimate
     - 220 / 149
     - 437 / 275
     - 5,558
     - the tree builder's repair of long clock nets buffered one half of the root's net (24 ps
       between the halves); the trunk's nets are now kept from it
   * - B
     - ``INVx13``, repeater on the halves
     - 215 / 157
     - 435 / 284
     - not counted
     - 5 ps better at SS only: the kit's M6 capacitance (0.176 fF/um) is for neighbours at the
       minimum spacing
   * - D
     - as B, trunk annotated with 0.11 fF/um
     - 180 / 121
     - 393 / 245
     - not counted
     - lane inputs miss hold by 42 ps at FF (median), while the tiles' lane pins keep at least 57 ps
   * - E
     - lane registers one delay stage earlier
     - 183 / 123
     - 408 / 254
     - 2,294
     - lane registers 45 ps before the mean at SS: outside the 30 ps
   * - F
     - lane registers on ``BUFx12f`` taps of their own
     - 183 / 123
     - 388 / 242
     - 3,536
     - 24.6 ps before the mean at SS, the farthest 32.9
   * - H
     - as F with ``BUFx4`` lane taps
     - 183 / 123
     - 390 / 243
     - 4,031
     - 17.8 ps before the mean, the farthest 26.0 (BUFx8 20.1, BUFx2 20.6)
   * - J
     - as H, lane registers on the common taps
     - 180 / 121
     - 393 / 245
     - 4,965
     - the lane taps save 934 buffers
   * - K
     - trunk 8 um above the tiles, M6 spaced 0.096, 0.13 fF/um
     - 193 / 129
     - 399 / 249
     - 4,231
     - global route: trunk on M6, last level on M2 (see below)
   * - L
     - as K with a ``BUFx12f`` ahead of each tile pin
     - 206 / 135
     - 403 / 251
     - 4,165
     - last level on M6; 13 ps more at SS
   * - N
     - as K, new tile views
     - 193 / 130
     - 375 / 235
     - 3,956
     - the balance's rule (tiles never later) added a stage that put the registers 22 ps late at SS
   * - O
     - as N, SLVT trunk, balance by the worse corner
     - 173 / 122
     - 330 / 214
     - 3,464
     - this flow

Run O, ``reports/cts.trunk.txt``:

.. code-block:: text

   Trunk: 9 buffers at y = 90.89 um, 8 taps
   round 0 SS: tile pins 175.7 ps, top registers 302.6 ps, tile registers 336.0 ps, offset -33.3 ps
   round 0 FF: tile pins 123.8 ps, top registers 197.7 ps, tile registers 231.2 ps, offset -33.5 ps
   round 1 SS: tile pins 173.2 ps, top registers 329.8 ps, tile registers 333.4 ps, offset -3.6 ps
   round 1 FF: tile pins 122.0 ps, top registers 213.6 ps, tile registers 229.4 ps, offset -15.8 ps
   early registers SS: 1312, mean -18.1 ps from the top's mean, from -27.6 to -10.5 ps
   early registers FF: 1312, mean -9.7 ps from the top's mean, from -17.8 to -2.4 ps

and timed again at three corners from ``4_cts_tree.odb``:

.. code-block:: text

   SS: tile pins 173.2 (172.2 to 174.0), tile registers 333.5, top registers 330.2
   TT: tile pins 141.5 (140.6 to 142.1), tile registers 267.2, top registers 256.7
   FF: tile pins 122.0 (121.3 to 122.6), tile registers 229.4, top registers 213.8
   SS: port registers 1449 from -26.8 to +26.8 ps; lane input registers mean -18.3
   TT: port registers 1449 from -20.7 to +18.5 ps; lane input registers mean -13.2
   FF: port registers 1449 from -17.3 to +13.8 ps; lane input registers mean -9.9

.. list-table:: Tree stage, release 1.0 against run O
   :header-rows: 1

   * - Figure
     - 1.0
     - O
   * - top's mean arrival, SS / FF (estimate)
     - 463 / 284 ps (481 / 304 extracted)
     - 330 / 214 ps
   * - tile pins, SS / FF (estimate)
     - 251 / 164 ps (295 / 202 extracted)
     - 173 / 122 ps
   * - hold buffers after the tree
     - 6,914, -12.4 ps left
     - 3,464, +5.0 ps
   * - worst setup after the tree
     - +15.6 ps
     - +28.1 ps
   * - cells of the top
     - 38,736
     - 34,814
   * - delay chains on the clock (``BUFx4``)
     - 3 at the root, 29 ahead of 17 gates
     - 16 at the taps, 4 ahead of gates

Global route
------------

``global_route`` on run O's ``4_cts.odb`` with the route stage's settings (M2 to M7, 25% less
capacity, clock nets between buffers on M6 and M7, ``-resistance_aware``): no overflow on any
layer (M6 29.8% used, M7 1.1%). The trunk's nets:

.. code-block:: text

   line_clk                  23.94 um  M6:10.83 M7:13.11
   clk_trunk_d0_0_out       220.59 um  M6:209.19 M7:11.40
   clk_trunk_r0_1_out       111.72 um  M6:105.45 M7:6.27
   clk_trunk_d1_2_out       216.60 um  M6:210.90 M7:5.70
   clk_trunk_d2_3_out       156.75 um  M6:127.68 M7:29.07
   ...

Before the router's resistance weighting (run K), the last level, whose nets reach the tile clock
pins and which the router therefore routes in the signal layers, ran over 112 to 127 um of M2.
At 1.5 um above the tiles (run H) the root's net climbed the spine in steps, 290 um of wire with
70 um of M7.

The estimate from the global routes, which gives every wire the kit's layer capacitance
(0.176 fF/um on M6), read the tile pins at 189 to 197 ps SS and 144 to 153 ps FF, and the top's
registers at 359 ps SS and 247 ps FF. The annotation at the tree stage reads 173 ps and 122 ps.
To bound it from the other side, the trunk's nets alone were routed in detail and extracted (no
other signal wires, so no coupling to them). For run L the tile pins read 189 to 195 ps SS against
the annotation's 206 ps, and 135 to 142 ps FF against 135 ps. For this flow (``make cts-top``,
the same database as run O) they read:

.. code-block:: text

   u_tile0 pin SS 144.0 FF 112.6      u_tile4 pin SS 156.4 FF 125.7
   u_tile1 pin SS 145.7 FF 114.3      u_tile5 pin SS 156.6 FF 125.8
   u_tile2 pin SS 142.9 FF 112.2      u_tile6 pin SS 154.9 FF 123.4
   u_tile3 pin SS 147.9 FF 117.3      u_tile7 pin SS 154.6 FF 123.1

against the annotation's 173.2 ps and 122.0 ps. The root's net had 21.1 fF over about 215 um
(0.098 fF/um). The eastern half is 12 ps later than the western: the router gave the root's east
branch 1,866 ohm against 1,396 ohm to the west, and the east four-tile node's branches 1,889 and
1,463 ohm, so equal length on the placement does not keep the halves equal after detailed
routing.

Tool lines
----------

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (819, 148) usage=65269 limit=3300
                                                         (trunk rule spacing 0.288 um; also at 0.16)
   [INFO RSZ-0047] Found 1 long wires.                   (run A: the builder's repair on the trunk)
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_trunk_d2_8_out
   [ERROR STA-0572] Rpi '-0.44121755772972643' is not a positive float.   (sign of the pi model's Rpi)

The stage's own check, that no tile pin sees an odd number of inverters, stopped the stage as it
should on a trunk without its repeaters (three inverters to every pin):

.. code-block:: text

   Trunk: 7 buffers at y = 90.89 um, 8 taps
   before_tree stopped: trunk: u_tile0 gets an inverted clock

Reading a SPEF of the trunk's nets alone (``read_spef -corner``) dropped the placement estimate of
every other net, so the trunk is annotated with ``set_pi_model`` and ``set_elmore`` for each
corner instead. The annotation was checked against the timer's own estimate with the same
resistance and capacitance for every clock wire: 177 ps against 167 ps at SS, 118.5 against
121 to 123 ps at FF.

What is open
------------

- The top's mean at SS meets 330 ps only by the estimate, and only just (329.8 ps). The estimate
  from the global routes reads 359 ps; the trunk's nets routed alone and extracted read the tile
  pins 23 ps earlier at SS than the annotation (150 ps against 173 ps, mean of the eight). Only
  the routed and extracted top will tell; its detailed route was not run.
- The trunk's two halves came out 12 ps apart after the trunk's nets were routed in detail alone.
- The trunk reaches the tile pins at 173 ps SS, not 160. The port's driver and net take 18 ps and
  the last level drives two tile pins of 10.5 fF each; wider wires gain nothing at sign-off.
- The tiles arrive 16 ps after the top's registers at FF. The paths from the spine into the tiles
  had at least 6 ps of hold slack at FF with the old tile; they were not timed again here.
- The port registers reach 26.8 ps from the mean at SS, inside 30 ps but past the 25 ps at which
  the ECO stage moves a port register to another leaf.
- The register trees keep the builder's dummy loads (about 700 cells), which add clock power.

Second attempt
--------------

The first routed top (runs/top-rebuild-1.1.rst) read the mean at 341.1 ps SS against the tree
stage's 329.8 ps. This attempt looked for the causes in the annotation, the register trees, the
port stage and the trunk's halves. Each run is ``flow/cts.tcl`` on the same placement (byte for
byte the placement of that routed top) with the release 1.1 tile views, and the last one is
``make cts-top`` at commit ``e478f17``.

To find what the annotation misses, the first routed top's ``4_cts.odb`` with the annotation and its
``5_routed.odb`` with its extraction were timed along the trunk, pin by pin, at SS and FF. The
annotation read every trunk cell 2 to 8 ps slow and every wire 5 to 7 ps fast. The timer's own
reduction of the extracted root net gives 5.8 fF at the driver and 40.2 fF at the far end, and the
annotation gave 35.6 fF and 6.4 fF: ``trunk::annotate`` passed the pi model's capacitances to
``set_pi_model`` in the reverse order. With the order corrected, the wires' figures were fitted
to the extraction (13.5 ohm/um, 0.15 fF/um and 80 ohm of via stack at each pin). The stage-by-stage
table is in the implementation guide, section Clock structure.

.. code-block:: text

   tile pins, mean of eight            SS       FF
   annotation of the first attempt    173.2    122.0
   13.5 ohm/um, 0.15, 80 ohm, old order 208.6  151.5     (cells 3 to 8 ps slow)
   order corrected, old figures       156.9    109.6     (wires 5 to 7 ps fast)
   order corrected, fitted figures    183.8    134.5
   extraction of the routed top       180.0    141.3     (175.8 to 185.1 at SS)

The same trunk and balance as the first attempt then read 344.8 ps at SS and 227.7 ps at FF where
the routed top read 341.1 and 236.2, so the estimate is now 3.7 ps late at SS and 8.5 ps early at
FF, and no allowance for extraction is left to add at SS. The register trees then lost their
dummy loads (``-dont_use_dummy_load``) and got ``BUFx12f`` leaves of at most 20 registers within
25 um, as in the tile.

.. list-table:: Tree stage, first attempt against second
   :header-rows: 1

   * - Figure
     - First attempt (the first routed top's tree stage)
     - Calibrated annotation only
     - No dummy loads
     - ``BUFx12f`` leaves (``make cts-top``)
   * - tile pins, SS / FF
     - 173.2 / 122.0 ps
     - 183.8 / 134.4 ps
     - 183.8 / 134.4 ps
     - 183.8 / 134.4 ps
   * - tile registers, SS / FF
     - 333.4 / 229.4 ps
     - 344.1 / 241.8 ps
     - 344.1 / 241.8 ps
     - 344.1 / 241.8 ps
   * - top mean, SS / FF
     - 329.8 / 213.6 ps (routed 341.1 / 236.2)
     - 344.8 / 227.7 ps
     - 343.3 / 226.9 ps
     - 343.1 / 226.9 ps
   * - hold buffers after the tree
     - 911
     - 1,123
     - 1,161
     - 744
   * - cells, cell area
     - 32,766, 5,289.3 um2
     - 32,776, 5,290.3 um2
     - 31,962, 5,184.4 um2
     - 31,786, 5,169.1 um2
   * - setup, hold after the tree
     - +46.8, +5.1 ps
     - +46.0, +5.1 ps
     - +47.0, +5.1 ps
     - +29.0, +5.0 ps

Timed again from ``4_cts_tree.odb`` of the last run at three corners:

.. code-block:: text

   SS: top registers 343.5, tile pins 183.9; port registers 1447, farthest -27.5 ps
   TT: top registers 269.1, tile pins 152.2; port registers 1447, farthest -21.2 ps
   FF: top registers 227.2, tile pins 134.5; port registers 1447, farthest -18.0 ps
   lane input registers at SS: mean -17.6 ps from the top's mean, from -28.3 to -9.4 ps

What did not work, or was not run:

- The port stage. The driving cell of the constraints (``BUFx4``) adds about 1.4 ps per fF at SS,
  so halving the root's 7.4 fF input would save about 5 ps there. A root of half the drive loses
  more than that on the root's 45 fF net, a small stage ahead of the root costs a stage delay and
  makes the inverter count odd, and moving the root up to the port puts the 24 um of port net into
  the root's stem, where it drives 45 fF instead of 10. None was run.
- The trunk itself. With the fitted figures, the repeater spacing that minimizes delay per um for
  ``INVx13`` is about 120 um, and the trunk's segments are 104 um, so a further repeater or fewer
  of them would lose. The leaf drive moved the mean by 0.2 ps; it mainly cut hold buffers.
- The halves. The extraction's 9.3 ps is not one half against the other: ``u_tile3``'s pin wire
  took 24.3 ps where the others took 15 to 18 ps, and the eastern four-tile node's branches about
  2 ps more than the western ones. The annotation cannot see this, and no trim or fixed route was
  tried. If every pin came in at the earliest pin's 175.8 ps, the mean would drop by about 4 ps.

What this leaves for the target: the top's registers are balanced to the tiles' registers, which
arrive at the tile pins plus the tile's 160.3 ps. With the earliest routed pin at 175.8 ps, a
balanced top is not below about 336 ps at SS, and this attempt's estimate of 343.1 ps points to
about 339 to 340 ps after routing. The estimate of 318 ps aimed at is not reached, and 330 ps is
not reachable by the annotation, the register trees or the port stage. It needs a tile tree
shorter than 160.3 ps, a faster trunk than four ``INVx13`` over 363 um, or top registers set about
10 ps before the tiles' at SS, which would cost hold on the paths from the spine into the tiles.

``global_route`` on the last run's ``4_cts.odb`` with the route stage's settings left no overflow
on any layer (M6 30.0% used, M7 1.1%, 488,195 um of wire against 490,972 um for the first
attempt), and kept the trunk on M6 and M7 as before:

.. code-block:: text

   line_clk                  23.94 um  M6:10.83 M7:13.11
   clk_trunk_d0_0_out       215.46 um  M6:210.33 M7:5.13
   clk_trunk_r0_1_out       110.58 um  M6:106.02 M7:4.56
   clk_trunk_d1_6_out       228.00 um  M6:213.75 M7:14.25
   clk_trunk_d2_4_out       153.90 um  M5:3.42 M6:124.26 M7:26.22
   clk_trunk_d2_8_out       156.75 um  M4:1.71 M5:1.14 M6:125.97 M7:27.93

Not shown: detailed routing, extraction and sign-off of this attempt. The hold buffers after the
tree rest on the FF estimate, which still reads 8.5 ps early, so the route stage will add some.
The first attempt's ``4_cts_tree.odb``, timed with the corrected annotation, reads the mean at
345.1, 270.3 and 228.0 ps at SS, TT and FF (routed 341.1, 272.2 and 236.2) and its farthest port
register at 26.8 ps, where its routed top had 31.2 ps of port skew. This attempt's 27.5 ps
therefore points to about 32 ps after routing, above the specification's 30 ps until the ECO
stage moves those registers (design review, row K1).

Third attempt
-------------

Sign-off's mean clock arrival of the top, which the release's 330 ps target reads, counts the top's
own registers only: its procedure leaves the blocks' clock pins out, so the tiles' registers are
not in it, and the port budgets count from the same mean. The second attempt's balance added one
``BUFx4`` stage ahead of every tap to bring the top's registers to the tiles' (round 1 of
``reports/cts.trunk.txt``); before that stage, the top's registers arrived 32.4 ps before the
tiles' at SS and 33.3 ps at FF. This attempt lets the top's registers lead the tiles' by up to
35 ps at every corner (``trunk_register_lead``), so that the balance adds no stage.

The lead costs margin only on the paths across the tiles' edge. On the first routed top, timed from
its ``5_routed.odb`` with its extraction and the functional constraints, one corner a session, the
worst hold into a tile's input was +28.2 ps at FF (128 of the 2,064 tile input pins under 40 ps,
8 under 30 ps, none under 25 ps) and the worst setup from a tile's output +199.3 ps at SS; that
top's registers were 3.6 ps ahead of the tiles' at SS and 15.8 ps at FF at its tree stage. Leading
by 33 ps takes about 17 ps of that hold at FF and 29 ps of that setup at SS.

``make cts-top`` at commit ``35483f3``, on the same placement as the second attempt:

.. code-block:: text

   round 0 SS: tile pins 186.1 ps, top registers 314.0 ps, tile registers 346.4 ps, offset -32.4 ps
   round 0 FF: tile pins 135.9 ps, top registers 210.0 ps, tile registers 243.3 ps, offset -33.3 ps
   early registers SS: 1312, mean -10.3 ps from the top's mean, from -21.1 to -1.9 ps
   early registers FF: 1312, mean -5.2 ps from the top's mean, from -14.3 to +2.7 ps

with 1,426 ``HB4xp67`` cells in ``4_cts.odb`` against 1,468 in the second attempt's, counted in
the database (the table above took 744 from the second attempt's ``RSZ-0032`` line, which is not a
census), and setup +33.7 ps after the tree against +29.0 ps.
The figures after routing, repair, ECO and sign-off are in runs/release-1.1.rst.
