Tile clock tree: gates and ungated registers on one upper tree
==============================================================

Release 1.2's tile clock arrived at its registers 172.6 ps after the clock pin at SS in the
views, over the release's 170 ps. The release record (section Tile) traces most of the rise to
the tree builder's delay buffers. This run changes the structure of the tile's tree and judges it
at the tree stage, on release 1.2's own placement, against release 1.2's own tree.

Cause
-----

The builder splits the loads of ``line_clk`` into two trees: one for the 90 clock gates, which it
treats as macros, and one for the 1,735 ungated registers. It then adds delay buffers until both
reach the latency of the slowest gated branch. Read at the tree on release 1.2's database, the
gates' clock pins arrived anywhere from 61 to 141 ps, so the builder had delayed most gates as well
as the ungated registers. Its delay stages are coarse, and most branches ended later than the
branches that set the target:

.. code-block:: text

   gate (registers)                     gate pin   registers' mean (SS, ps)
   g_lane[1] u_window_gate  (264)           61.3     157.9
   u_merge_queue u_skid_gate (123)          79.9     170.7
   u_merge_queue g_slot[2] body (51)       126.0     192.7
   g_lane[1] u_fields_2_gate (32)          141.0     199.0
   ungated registers (1,735)                  -      178.8

The aligners' window gates have three buffers below the gate, and their branches are the latest
in a tree built without any balancing (section Fix). After the builder's balancing their
registers arrived earliest.

Fix
---

The tile's tree is now built from one upper tree whose sinks are the clock gates and one root
buffer for each group of ungated registers (``flow/clock_groups.tcl``, sourced by the tree stage
when ``clock_group_minimum`` is set, so only in the tile):

- The ungated registers of each lane hang on one ``BUFx12f`` root at their centre, and so do
  those of the merge queue and those of the tile's own level: six roots. A unit with 200 or more
  ungated registers would get a root of its own (``clock_group_minimum``).
- The builder is given ``line_clk``, every gate's output and every group's net as clock nets
  (``-clk_nets``). It builds one tree over the 96 sinks and one below each gate and group, and
  has no register tree to balance, so it adds no delay buffers.
- After the tree, each branch whose registers arrive more than 15 ps from the mean at SS is
  corrected, in up to three rounds: a late branch's sink moves to the net ahead of its driver in
  the upper tree, at most two sinks onto one net a round, and an early branch gets one ``BUFx4``
  ahead of its sink (``clk_gate_delay<N>`` or ``clk_tree_delay<N>``, which the clock census counts
  as delay chains). ``reports/cts.branches.txt`` lists each move.

On this placement the correction moved the sinks of three window gates and two lane groups one
level up and put 47 buffers ahead of early gates. A gated and an ungated register now both see
six or seven cells from the pin.

.. code-block:: text

   Clock groups: clk_group_root2 drives 396 registers of g_lane\[3\].u_lane
   Clock groups: 90 clock gates and 6 groups on one upper tree
   [INFO CTS-0098] Clock net "line_clk"
   [INFO CTS-0099]  Sinks 96
   [INFO CTS-0102]  Path depth 3 - 3
   Clock branches: round 1, mean 176.5 ps, 44 early, 4 late
   Clock branches: round 2, mean 174.0 ps, 2 early, 1 late
   Clock branches: round 3, mean 174.4 ps, 1 early, 0 late
   Clock branches: mean 174.5 ps, 47 delay buffers, 5 sinks moved
   [INFO RSZ-0046] Found 1371 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1260 hold buffers.

The stage's own reading above includes the driving cell on the clock port.

Results at the tree
-------------------

Both columns are read the same way: each database in its own session for each corner,
placement parasitics with clock wires on M5, and no driving cell on the clock port, as the views
are written. Release 1.2's column is its ``4_cts.odb``. The new tree was built by the tree stage's
command (``flow/cts.tcl`` on 3 threads) from release 1.2's ``3_placed.odb``, twice with the same
result. Power is OpenROAD's estimate with an input activity of 0.1, so only its clock share
compares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This flow
   * - mean clock arrival, SS, TT and FF
     - 176.6, 137.9, 117.3 ps
     - 157.9, 122.5, 103.8 ps
   * - earliest and latest register, SS
     - 149.8 and 199.7 ps
     - 135.4 and 176.0 ps
   * - earliest and latest register, FF
     - 99.4 and 131.8 ps
     - 87.9 and 116.8 ps
   * - mean of ungated and of gated registers, SS
     - 178.8 and 175.8 ps
     - 160.3 and 157.1 ps
   * - port registers farthest from the mean, SS, TT and FF (450 registers)
     - 8.8, 7.5, 8.6 ps
     - 15.9, 12.4, 12.2 ps
   * - clock buffers (of them delay buffers)
     - 790 (27)
     - 829 (47)
   * - clock network power, SS, TT and FF (share of the total)
     - 4.52 mW (19.1%), 4.96 mW (17.7%), 6.77 mW (18.2%)
     - 4.68 mW (19.6%), 5.14 mW (18.2%), 7.06 mW (18.8%)
   * - worst clock slew at a register, SS and TT (limit 60 ps at TT)
     - 31.9, 26.9 ps
     - 31.9, 26.9 ps
   * - hold buffers after the tree
     - 1,001
     - 1,260
   * - setup slack at SS, hold slack (stage report)
     - +14.9, +7.6 ps
     - +12.7, +6.2 ps
   * - cells, cell area, utilization
     - 36,524, 5,341.3 um2, 70.4%
     - 36,822, 5,370.4 um2, 70.7%
   * - SLVT share
     - 2.2%
     - 2.3%
   * - tree stage run time
     - 66 s
     - 83 s

Release 1.2's routed views read 172.6, 135.2 and 115.5 ps at SS, TT and FF, 0.977, 0.980 and
0.985 times its tree-stage figures above. At the same ratios this tree would give about 154, 120
and 102 ps in the views, 16 ps under the release target of 170 ps at SS. A second reading
agrees: both databases routed globally in a scratch session (the route stage's layers and
adjustment, no repair) and timed on the global routes gave 182.9 and 122.3 ps for release 1.2 and 163.9 and 108.7 ps for
this tree, which at release 1.2's ratio of 0.944 is 154.7 and 102.6 ps. Both are estimates, since
this tree has not been routed in detail.

Tried and dropped
-----------------

- One root for all 1,735 ungated registers: the builder gave it a four-level tree, and those
  registers arrived 47 ps after the gated ones (mean 185.1 ps with the port's driving cell).
- A root for every unit of 60 or more ungated registers (14 roots), without the correction: the
  same mean, but 910 clock buffers and 5.57 mW of clock power at SS, because each small group gets
  a tree of its own. With one root per lane the builder made 782.
- A window of 10 ps in place of 15: branches swung across it, 61 delay buffers and 19 moves for
  the same mean and 1,255 hold buffers.
- Two calls of the tree builder in one session (the branches first, then the upper tree): the
  second call stops in its characterization (``CTS-0065``). One call over all the nets serves.

Not run
-------

- The tile was not routed, finished or signed off, so the views' latency, the census, the IR
  drop and sign-off's port budgets are not measured on this tree. The figures above are at the
  tree with placement parasitics.
- The stage was run by its command on release 1.2's placement, not through ``make cts-tile``:
  the new settings in the tile's settings file change the stamps of every tile stage, so make
  would also have run synthesis and placement again.
- The hold buffers rose by 259. By the input that each drives, 374 drive a scan input (260 in
  release 1.2), 637 an inverter ahead of a data input (489), 254 another buffer (254) and 24 a
  data input directly (27). The scan chains keep the ungated registers of all lanes together, as
  they were one clock net at placement, and now cross from one lane's branch to another's. They
  were not reordered by the new groups.
- Without the ports' driving cells, hold at SS reads +0.9 ps at the tree against +31.3 ps for
  release 1.2, on the path from ``scan_in[0]`` to the first register of its chain, which sits
  19 ps after the register that the input delays count from. The flow and sign-off time the tile
  with the driving cells, and the flow repaired hold to +6.2 ps.
- The top was not rebuilt on this tree.
