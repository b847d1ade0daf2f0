Release 1.3 build: the tile back in its outline, a shorter tile tree, the top's loop before routing
===================================================================================================

Release 1.2 (``9b9bc55``) placed the tile at 66.3% in the outline frozen at 58%, its clock
arrived 172.6 ps after the tile's clock pin at SS, and ``make signoff`` took 5 h 45 min, 4 h 8 min
of it in the top's route stage and five whole-die repair and ECO rounds. Release 1.3 takes area
out of the tile with every tile output unchanged in every cycle, builds the tile's tree on one
upper tree over the clock gates and the ungated registers, and moves the top's tap trimming and
the lane inputs' hold margin ahead of routing. This record covers the work up to commit
``90bf323`` (RTL frozen) and the flow merged after it. The tile was built to GDS and run through sign-off once on this
RTL; the top was not built, and neither level is signed off (section What was not run).

The tile by unit
----------------

``make unit-table`` reads the synthesis statistics and the placed database. Per lane for the lane
units, the merge queue and the tile's own level whole; placed area includes the scan twins' extra
area and the clock gates:

.. code-block:: text

   release 1.2 (9b9bc55, make unit-table on the closing run's build)
   unit         lanes     cells   area um2   flops     placed  placed um2  of it ICG of it scan
   aligner          4      2883      340.1     427       2741       360.7        0.6     31.1
   classifier       4       937      121.8     215        925       136.4        1.4     15.7
   tracker          4      1754      216.3     198       1710       227.1        1.1     14.4
   builder          4       791      110.3     220        778       125.5        0.3     16.0
   lane             4       169       20.5      42        170        22.6        0.0      3.1
   merge_queue      1      8703     1260.0    2502       8537      1432.7       11.6    182.4
   tile             1       201       31.5      87        903       109.9        0.0      6.3
   tile total             35039     4527.7    6997                 5031.8       24.9    510.1
   Core 7634.5 um2, cells 5031.8 um2 and taps 30.2 um2: 66.3% utilization

   release 1.3 (36c7ca7, RTL equal to 90bf323)
   aligner          4      2752      318.0     364       2626       335.2        0.8     26.5
   classifier       4      1013      134.7     217        991       147.3        1.4     15.8
   tracker          4      1205      158.3     172       1165       167.2        1.1     12.5
   builder          4       222       34.4      93        219        40.8        0.0      6.8
   lane             4       169       20.5      42        167        22.4        0.0      3.1
   merge_queue      1      9231     1300.0    2502       9075      1478.9       11.6    182.4
   tile             1       688      100.8     215       1343       182.9        0.0     15.7
   tile total             31366     4064.2    6269                 4513.5       24.9    457.0
   Core 7634.5 um2, cells 4513.5 um2 and taps 30.2 um2: 59.5% utilization

``make unit-picture`` draws the placed tile with each unit in its own colour
(``runs/figures/tile_units.png``, placement of ``36c7ca7``): lane data enters at the north edge
into the aligners in the corners, the classifiers and trackers lie inward of them, and the merge
queue fills the centre and the south, where some aligner cells are spread around it.

The placed tile fell by 518 um2, from 66.3% to 59.5% in the frozen outline, and ``make
check-floorplan-tile`` passes every item on it. About 3,400 of release 1.2's 6,997 flops held
64-bit times, and the field tracker carried the precoding check that the run record Transmitter
precoding at 32 GT/s (section Cost) named for the next rebuild.

Changes, estimated before and measured after
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Measured (synthesized tile)
     - Record
   * - One pin-stamp register at tile level for the four builders
     - 192 flops, about 100 um2
     - 122.4 um2, 191 flops
     - runs/tile-stamp-pipeline.rst
   * - Event slot's stamp selected from the builder's set stamp or the pin stamp
     - 188 flops and a gate a lane, about 63 um2
     - 97.4 um2, 187 flops
     - runs/tile-stamp-pipeline.rst
   * - Aligner's newest word time from a shared register, older times a cycle late
     - 252 flops, about 83 um2
     - 84.1 um2, 254 flops
     - runs/tile-stamp-pipeline.rst
   * - Other way of precoding checked in the classifier
     - about 390 cells and 35 um2 a lane
     - 285 cells and 25.1 um2 a lane
     - runs/tile-area-1.3.rst
   * - Symbols 12 to 14 held only in the classifier
     - 7.7 um2 a lane
     - 12.4 um2 a lane
     - runs/tile-area-1.3.rst
   * - LFSR held as its next 23 key bits, key and decode without masks by word index, one bit a
       way for symbols 10 and 11, information group from the delivered word
     - up to 20 um2 a lane
     - 5.3, 0.9, 8.8 (mean) and 1.3 um2 a lane
     - runs/tile-area-1.3.rst

The parts were measured on their own branches, and their sum (514 um2) is more than the merged
RTL's 464 um2, since ABC's mapping of untouched units moves by several um2 from run to run.

Not built, and why:

- Stamps as offsets from the counter would save the most, since half the flops hold times, but
  they are exact only while ``timestamp`` counts every cycle, and the tile's ports do not
  promise that.
- The four set-code slots of a lane cannot share one stamp: a later set can change another group
  while a slot keeps its first stamp with ``record_ready`` low. A slot's payload is no copy of the
  tracker's group registers, since the lane enable or the event filter can block an arrival while
  the group and the match count move on. The skid register cannot go, since slots would then free
  in other cycles.
- ``start_stamp``, ``set_stamp`` and ``build_set_stamp`` are all needed at 8b/10b, where a TS1 can
  end a cycle before a one-word EIOS while a COM starts the next set.
- Storing flops that drive a unit's outputs inverted would save about 109 um2 of inverters (2,484
  in the tile), but it is a change of the synthesis flow for every unit, and the tile met the
  floorplan band without it.
- Synthesis mapping and the scan and hold cells were left as they are, since no report pointed at
  them.

Function
--------

On the merged RTL (``36c7ca7``, equal to the frozen ``90bf323``):

.. code-block:: text

   make check-tile-lockstep
   check_tile_lockstep: PASS (12 of 12 bench runs pass with every tile equal to release 1.2's in every cycle)
   make check-changed-logic
   check_changed_logic: PASS (19 of 19 mutants killed, 3 of 3 new runs fail on release 1.1)
   signoff run signoff/ltssm_top.toml --only lock,design,bench
   PASS  bench        16 of 16 items passed, 87 s
   report.json: bench_records_per_cycle 1.0, bench_max_records_lost 0.0, bench_max_relock_ns 243.0
   make check-floorplan-tile (placement of 36c7ca7)
   ok   SLVT share 0.0% of 31090 cells (at most 35%)
   ok   utilization 59.5% (target 58% +-3)

``make check-tile-lockstep`` is new in this release (runs/tile-lockstep.rst). It binds a checker
into every ``ltssm_tile`` of the top that runs release 1.2's tile, renamed, on the same inputs and
compares every output port at every cycle on all twelve bench runs. It was seen to fail with one
bit of the merge queue's stamp inverted (11 of 12 runs). It runs in ``make signoff`` and in
continuous integration beside the changed-logic mutants. Its weakness is review row Z3: it starts
both tiles from all-zero registers. The review of this change (doc/design_review.rst, rows Z1 to
Z4) found no fault in the RTL; a single-tile comparison from random starts with qualified outputs,
built for the review and not kept, showed no difference over five runs of a million cycles.

Tile clock tree
---------------

The tree builder had balanced 1,735 ungated registers against 5,262 behind 90 clock gates with
delay buffers (40.4 ps of the 1.2 census mean). The tile's tree is now one upper tree over the
clock gates and six roots of ungated registers, one per lane, the merge queue and the tile's own
level, with a correction of single branches after it (runs/tile-clock-structure.rst). On release
1.2's placement the tree stage's mean at SS fell from 176.6 to 157.9 ps, about 154 ps in the views
at release 1.2's ratio, with 1,260 hold buffers against 1,001.

Tile built to GDS on release 1.3's RTL
--------------------------------------

The tile of ``90bf323`` was built from synthesis to its views in a folder of its own (``make
finish-tile views-tile``, route on 9 threads beside other runs), and the clock census read its
final database:

.. code-block:: text

   route 5067.07 s   (0 violations after the 6th iteration; 72, 9 and 5 after the 3rd to 5th)
   ltssm_tile_SS.latency  line_clk 158.61      (release 1.2: 172.58)
   ltssm_tile_TT.latency  line_clk 124.59      (135.2)
   ltssm_tile_FF.latency  line_clk 106.87      (115.5)
   clock_census: mean arrival of line_clk: SS 173.4 ps, TT 134.2 ps, FF 113.4 ps   (194.2 at SS)
   clock_census: 1715 hold buffers in 1692 chains                                   (1,101)
   finish: cells 33679, cell_area_um2 4909.4, utilization_pct 64.7, slvt_pct 2.6,
           setup_slack_ps 33.2, hold_slack_ps 7.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 tile
   * - mean clock arrival at SS in the views (target at most 170 ps)
     - 172.6 ps
     - 158.6 ps
   * - census mean at SS, with the port's driving cell
     - 194.2 ps
     - 173.4 ps
   * - census: builder's delay buffers, delay chains ahead of gates (SS)
     - 40.4 ps, none
     - 0, 8.6 ps
   * - utilization after placement, routed
     - 66.3%, 70.5%
     - 59.5%, 64.7%
   * - hold buffers (target at most 2,000)
     - 1,101
     - 1,715
   * - detailed route
     - 2,689 s on 12 threads
     - 5,067 s on 9 threads, beside other runs

The tree is 14 ps shorter in the views, within the 170 ps target. The hold buffers rose by 614,
most of them after routing: the tree-stage estimate was 1,260, and the added buffers drive scan
inputs whose chains were ordered when all ungated registers shared one clock net
(runs/tile-clock-structure.rst). The route took longer than release 1.2's, but it shared the
machine with other runs and used fewer threads, so the two times do not compare. The tile's
sign-off run on this build is in section Tile sign-off.

Tile sign-off
-------------

``signoff run signoff/ltssm_tile.toml -j 10`` on that build, with its own ``--out``:

.. code-block:: text

   SIGNOFF FAIL ltssm_tile (not signed off): 26 passed; failed: clocks, record
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 113.42 ps (at most 60), g_lane[1].u_lane/u_tracker/tracker_idle_reg/CLK; 1 of 6269 pins over
   FAIL  record       18 of 23 items passed
         fail cell_area_um2: 4909.4, recorded as 5352.3 (within 107)
         fail power_mw: 13.164, recorded as 12.891 (within 0.258)
         fail synth_cells: 31366, recorded as 35039 (within 701)

``record`` compares with release 1.2's row and fails as expected for a figure-moving change. Slack
passed in every mode and corner (setup +33.2 ps at SS, hold +7.2 ps at FF), port skew 26.3 ps,
IR 0.372%, coverage 99.30% of lines and 98.91% of branches, mutants 96.7% and 100% in control,
DRC 0.

The clock slew miss is one register that the tree builder hung on a net that drives fourteen leaf
buffers (``clknet_1_1__leaf_clk_group4``), 24 um from its driver. The tree stage now moves every
register found on a net of tree buffers onto the nearest of those buffers' outputs
(``hang_registers_on_leaves`` in ``flow/clock_groups.tcl``). Run on this build's placement, the
tree stage moved three registers (this one, ``match_count[5]_reg`` of lane 1 and
``time_stage1[45]_reg``) and built the same tree otherwise. It has not been routed.

Power rose: 13.164 mW at the peak window against release 1.2's 12.891 mW, against the release's
target of less. The clock network takes 5.11 mW (4.04 mW in release 1.2), while the rest fell by
0.8 mW with 728 fewer flops. The census counts 874 clock buffers against 790: 155 in the
upper tree and 53 delay buffers ahead of gates and roots, which switch every cycle, against 118
and 27 builder's delay buffers in release 1.2, and 666 below the gates against 645. The hold
buffers, which are not in the clock's share, rose from 1,101 to 1,715 (634 of them on scan inputs,
325 before). The ungated buffers explain part of the rise at most; power per clock cell was not
read, so the cause is not yet found, and the target is open in ``signoff/pending``.

Top's closing loop
------------------

The top's extra rounds had two causes, measured on release 1.2's routed top by
``scripts/tap_offsets.tcl`` (runs/top-closing-loop.rst): single taps of the trunk lay outside the
ECO stage's window before routing (the output queue's tap 37.5 ps late at SS), and hold into the
western lane input registers lost up to 14.5 ps from the global route to the extraction. The tree
stage now trims single taps to 20 ps, the route stage repairs the lane input registers' hold with
10 ps more margin, and the ECO stage's hold allowance at the tiles' clock pins is 20 ps (17.5 ps
measured on release 1.2's final databases, and 2.5 ps). On release 1.2's top the trim took the
farthest port register from 37.9 to 15.8 ps at the tree stage. That top's route stage was
stopped before it ended, so no routed figure of this flow exists.

Tiles after the tree stage's register move, and after the repairs
------------------------------------------------------------------

Two tiles were built to GDS from an empty folder with the tree stage that moves registers off
the nets of tree buffers: the tile of ``bc148d0`` (the area RTL of ``90bf323`` with the merge
queue repair) and the tile of ``f7b91de`` (the RTL frozen on every repair, runs/repairs-1.3.rst).
Each took about an hour to GDS, 57 to 59 minutes of it in the route stage on 12 threads beside
bench and check runs. ``signoff run signoff/ltssm_tile.toml`` on each said SIGNOFF FAIL with 27
checks passed and ``record`` failed, because ``runs/signoff.csv`` still holds release 1.2's row
(synthesized cells, area, endpoints, wire length and setup slack differ by more than 2%). The
clocks check passed on both: the tree stage moved 3 and 5 registers to leaf nets, and the worst
clock slew was 27.6 and 28.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``90bf323``
     - ``bc148d0``
     - ``f7b91de``
   * - Synthesized cells
     - 31,366
     - 31,566
     - 32,184
   * - Cell area after routing
     - 4,909.4 um2
     - 4,914.8 um2
     - 4,995.8 um2
   * - Routed utilization
     - 64.7%
     - 64.8%
     - 65.8%
   * - Setup at SS, hold at FF (sign-off)
     - +33.2 ps, +7.2 ps
     - +61.9 ps, +4.2 ps
     - +54.8 ps, +8.8 ps
   * - Mean clock arrival at SS with the port driver (the census for 90bf323, sign-off for the others)
     - 173.4 ps
     - 172.5 ps
     - 172.6 ps
   * - Mean clock arrival at SS (views)
     - 158.6 ps
     - not written
     - 157.7 ps
   * - Hold buffers (tree and route stages)
     - 1,715
     - 1,449 and not counted
     - 1,615 and 220
   * - Power at the peak window (clock network)
     - 13.164 mW (5.11)
     - 13.025 mW (5.02)
     - 13.096 mW (5.05)
   * - Static IR drop at 1.25 times peak
     - 0.372%
     - 0.406%
     - 0.402%
   * - Coverage, lines and branches
     - 99.30%, 98.91%
     - 99.30%, 98.91%
     - 99.58%, 99.29%
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
     - 93.3%, 100%

The 90bf323 column is the first tile of this release (sections above). The repairs add 618
synthesized cells and 81 um2 to the tile. Power at the peak window stays above release 1.2's
12.891 mW, with the clock network at 5.05 mW against 4.04 mW. On the tile of ``f7b91de`` the
mutant check caught 28 of 30: survivors 21 (bit 6 of lane 1's modified-set parity register
inverted) and 27 (the index of the aligner's marker word at lock, stuck at that of offset 31).

Tile sign-off with the record
-----------------------------

On the same tile of ``f7b91de`` (no file that the tile's flow or sign-off reads changed after
that commit), each beside the top's ECO stage:

.. code-block:: text

   signoff run signoff/ltssm_tile.toml -j 3 --record
     SIGNOFF PASS ltssm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record (21 figures written to runs/signoff.csv; 1,697 s)
   signoff run signoff/ltssm_tile.toml --release -j 3 --out build/signoff/release-tile
     SIGNOFF PASS ltssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults (record 23 of 23; 1,339 s)

Both runs' mutant checks left only survivor 27 (section Survivors of the repaired tile's mutant
check), 29 of 30 caught.

Top of the repaired RTL
-----------------------

The top of ``f7b91de`` was built on the views of the tile above, with the tree stage's tap trim
and the route stage's extra hold margin at the lane inputs, both for the first time on a routed
top. Stage times: synthesis 33 s, floorplan 12 s, global placement 113 s, placement 23 s, tree
146 s, route 3,046 s on 12 threads.

.. code-block:: text

   trim: 1566 port registers, farthest 29.9 ps from the mean, squares beyond the aim 7370
   trim clk_trunk_tap7: kept as it is
   Hold margin 10.0 ps more at 1312 clock pins (*.u_lane_input/*/CLK)
   [INFO RSZ-0032] Inserted 1511 hold buffers.
   before SS: worst setup 15.7 ps, worst hold 13.7 ps
   before FF: worst setup 191.0 ps, worst hold 1.0 ps
   [INFO RSZ-0032] Inserted 38 hold buffers.

The tree stage left the one tap beyond its 20 ps aim as it was, because trimming it did not
lower the sum of squares. After detailed routing and extraction the repair stage found no setup
miss and no hold miss, against FF hold of -12.3 ps on release 1.2's routed top, and its one round
added 38 hold buffers to restore the 5 ps margin at 37 endpoints (2,669 s with its whole-die
reroute).

.. code-block:: text

   after1 SS: worst setup 20.6 ps, worst hold 14.8 ps
   after1 FF: worst setup 190.0 ps, worst hold 0.9 ps
   Repair: 1 rounds, 0 corners or limits still missed

The ECO stage's first round read the repaired top with the 20 ps allowance at the tiles' clock
pins (a hold uncertainty of 28 ps there):

.. code-block:: text

   before FF: worst setup 190.0 ps, worst hold -3.1 ps
   before: port registers at most 25.7 ps from the mean
   pass 1, clk_trunk_tap7: 135 port registers, farthest 25.7 ps; ... kept
   [INFO RSZ-0032] Inserted 75 hold buffers.
   ECO round 1: changed cells 76, clock nets changed 0

The port registers lie within 25.7 ps of their mean (the output queue's tap, the one the tree
stage kept), inside the 30 ps target, against 22 to 33 ps on release 1.2's routed top. That
round's whole-die reroute was still in its fourth detailed-routing pass when an earlier session's
runs ended. The ECO stage was then run again from the repaired top in the same folder (``make
finish-top``; the repair stage's database and stamps were kept), with three rounds:

.. code-block:: text

   round  time     added                          after the round (flow's timing)
   1      2,384 s  75 hold buffers, 1 slew buffer SS setup +18.2 ps, FF hold +4.6 ps, port registers 26.2 ps
   2      2,100 s  4 hold buffers                 SS setup +15.2 ps, FF hold +1.3 ps, port registers 28.9 ps
   3      1,972 s  8 hold buffers                 SS setup +11.7 ps, FF hold +4.5 ps, port registers 25.9 ps

   eco.1 detailed route of every net: 2213.9 s, 7 iterations, violations 11428 1473 885 17 1 1 0

Each round routes the whole die again, so rounds 2 and 3 ran because the port registers lay more
than the stage's 25 ps window from their mean, not for a timing miss, and the reroute itself
moved the output queue's tap (26.2, then 28.9, then 25.9 ps). Then finish 43 s, GDS 7 s and the
three views 37 to 40 s each.

Sign-off of the first top
-------------------------

``signoff run signoff/ltssm_top.toml -j 11 --record`` on that build (08:35 to 08:56, beside the
project's layout checks) said SIGNOFF FAIL, with 28 checks passed and one failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 434 s
           fail drop/VDD: 1.9469 % (at most 1.8), 13.6 mV at clkbuf_1_0__f_clk_trunk_tap3_out (357.804, 83.97)
   SIGNOFF FAIL ltssm_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures (``report.json``): setup +11.5 ps at SS (``record_ready`` to the output queue),
hold +4.5 ps at FF; port skew 26.0 ps at SS; mean clock arrival 305.1 ps at SS (release 1.2:
340.9 ps); clock slew 32.2 ps; power 124.63 mW at the peak window (6.39 mW in the top's clock,
104.77 mW in the eight tiles); VSS 0.99%; 33,901 placed cells, 5,388.8 um2; 27,422 synthesized
cells; mutants 100% and 85% in control (survivors 95, 101 and 106, in tile logic that the top's
draw reaches); coverage 99.17% of lines and 98.67% of branches; DRC 0 on the 192 windows drawn.
The fabric-to-line crossing's 1,000 ps bound is met with 814.6 ps to spare at SS: its worst path,
from ``u_register_block/config_request_reg`` to the request synchroniser's first stage in
``u_line_control``, arrives at 157.7 ps (OpenSTA on ``6_final.odb`` with the flow's own
extraction, ``report_checks -from [get_clocks fabric_clk] -to [get_clocks line_clk]``; the same
report is now part of ``make flat-timing``). The figures that this run wrote to ``runs/signoff.csv`` were not committed, since
the run failed.

Top's lowest rail
-----------------

Sign-off's voltage file (``ir/VDD.voltage.csv``) along the spine's lowest row, y = 83.97 um, and
the row above, worst drop in mV in each 25 um of x:

.. code-block:: text

   x (um)      300  325   350   375  400 ...  725  750  775  800  825
   y = 83.97   3.3  8.9  13.6   8.1  4.4      3.2  7.9  7.8  6.7  2.9
   y = 84.51   3.4  4.1   4.2   3.4  4.5      4.2  3.6  3.9  3.7  2.9

Along y = 83.97 um over tile 3 the drop rises from 3.6 mV at x = 340 um to 13.2 mV at 357 um and
falls again to 3.6 mV at 389 um, the shape of a rail fed only at its two ends, while the next
VDD rail up stays near 4 mV. In the floorplan database the VDD M5 straps at x = 347.1 to 384.9 um
start at y = 84.487 um, one rail up, and only those at 341.7 and 390.3 um come down to 83.947 um
with a via stack to the lowest rail. runs/top-ir-rows.rst set the grid's halo over the tiles to
1.0 um so that the straps reach that rail; pdngen on the committed floorplan, rerun in a scratch
session with only the halo changed, gives:

.. code-block:: text

   halo 1.0 um: VDD M5 straps over the spine reaching the lowest rail 94, not 66
   halo 0.9 um: VDD M5 straps over the spine reaching the lowest rail 160, not 0
   halo 0.5 um: VDD M5 straps over the spine reaching the lowest rail 160, not 0

At 1.0 um the straps that stop short come in a run of about 50 um over every tile, so every tile
has such a span; release 1.2's top read 1.08% because no cell of high current sat in one. In this
build the output queue's tap 3 leaf buffer (a BUFx12f at 25.6 uW) sits in the lowest row over
tile 3. ``flow/ltssm_top.tcl`` now sets the halo to 0.9 um. The rows still start at 83.97 um (the
row cut snaps to whole rows, and 308 rows start below 84 um in both floorplans), and in the new
floorplan all 160 VDD and all 160 VSS straps come down below the second rail.

A second top of ``f7b91de`` was built at ``7dc5087`` with the 0.9 um halo to GDS (tree stage
143 s, route 3,581 s, repair 3,218 s in one round, ECO 3,480 s in one round of 64 hold buffers;
after it setup +16.6 ps at SS and hold +4.0 ps at FF in the flow's timing). Sign-off's ``ir``
check alone on it (``signoff run --only ir``, no sign-off) gives:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 493 s
   drop/VDD  0.63714 % (at most 1.8), 4.46 mV at clkbuf_leaf_21_clk_trunk_tap4_out (435.402, 102.33)
   drop/VSS  0.55943 % (at most 1.8), 3.92 mV at clkbuf_0_u_record_arbiter/g_node[7].u_node.head_clock (678.78, 90.18)

That top was not signed off, since the link trackers were repaired again before it could be
(runs/repairs-1.3.rst), and no other check was run on it.

Third top: the repaired trackers, built from an empty folder
------------------------------------------------------------

The RTL frozen at ``92308da`` (the second set of tracker repairs, runs/repairs-1.3.rst) was built
at both levels from an empty ``build/`` at ``87f017d`` (``make finish-tile views-tile``, then
``make finish-top views-top``, route, repair and ECO stages on 12 threads). The tile took 3,532 s
to route and came out with the same cell area (4,995.8 um2), wire length (185,507 um) and sign-off
slack as the tile of ``f7b91de``; its sign-off is in section Tile sign-off of the rebuilt tile
below. The top's stage times: synthesis 32 s (27,918 cells, 27,422 on the first top), floorplan
9 s, global placement 100 s, placement 25 s, tree 128 s, route 3,486 s, repair 2,991 s in one
round, extraction 25 s, ECO 2,728 s in one round, finish 84 s, GDS 13 s and the three views 65
to 74 s each: 2 h 44 min in all, of which the route, repair and ECO stages took 2 h 33 min.

.. code-block:: text

   trim: 1566 port registers, farthest 26.4 ps from the mean, squares beyond the aim 9472
   trim clk_trunk_tap7: kept as it is
   [INFO RSZ-0032] Inserted 1193 hold buffers.                  (tree stage)
   [INFO RSZ-0032] Inserted 306 hold buffers.                   (route stage)
   after1 SS: worst setup 36.2 ps, worst hold 15.1 ps           (repair stage, 37 hold buffers)
   after1 FF: worst setup 208.4 ps, worst hold 1.1 ps
   before FF: worst setup 208.4 ps, worst hold -9.0 ps          (ECO stage, 20 ps at the tiles' pins)
   before: port registers at most 26.5 ps from the mean
   [INFO RSZ-0032] Inserted 114 hold buffers.
   ECO round 1: changed cells 115, clock nets changed 7
   after1 SS: 1447 port registers, mean arrival 309.0 ps, farthest g_tile\[1\].u_lane_input/tile_data\[63\]_reg/CLK at -27.0 ps
   after1: port registers at most 27.0 ps from the mean
   ECO round 1: 0 corners or limits still missed
   finish: cells 34526, utilization_pct 79.4, setup_slack_ps 35.9, hold_slack_ps 4.8

The ECO stage now ends its rounds once the routed and extracted result leaves the port registers
within 28 ps of their mean (``eco_port_accept`` in ``flow/eco_top.tcl``); its 25 ps window still
decides which taps and registers move. On the first top sign-off read 26.0 ps where the stage
read 25.9 ps after the same round. An earlier build of the same RTL and flow files but for this
setting read the same first round (115 changed cells, 27.0 ps), ran a second whole-die round of
2,115 s for a spread of 26.4 ps, and was stopped in its third; none of its results was kept.

Sign-off of the third top
-------------------------

``signoff run signoff/ltssm_top.toml -j 12 --record --out build/signoff/top`` on that build
(1,859 s, beside the top's view and pin-table checks and the checks that read its results):

.. code-block:: text

   SIGNOFF PASS ltssm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.036179 ns (at least 0), record_ready to u_output_queue/entry_count[1]_reg/D
   slack hold/func/FF 0.004824 ns (at least 0), u_up_status_relay/data_out[28]_reg/QN to u_line_control/status_held[60]_reg/D
   clocks port_skew/func/SS/line_clk 0.027 ns (at most 0.05), g_tile[1].u_lane_input/tile_data[63]_reg/CLK at 0.282, mean 0.309
   clocks slew/func/TT 30.036 ps (at most 60), g_tile[2].u_tile_time/data_out[63]_reg/CLK
   ir drop/VDD 1.1073 % (at most 1.8), 7.75 mV at u_tile2 (257.469, 40.857)
   ir drop/VSS 1.0001 % (at most 1.8), 7 mV at u_tile0 (50.109, 40.473)
   power total 125.6 mW on the run test=workload, mode func, corner TT (clock 6.50 mW)
   coverage lines 99.353 %, branches 98.915 %
   mutants all 100 % (30 of 30), control 80 % (16 of 20, at least 70)

``signoff run signoff/ltssm_top.toml --release -j 12 --out build/signoff/release-top`` on the
same build then said ``SIGNOFF PASS ltssm_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` with the record 25 of 25 (1,648 s, beside a clean-clone CI run and the
changed-logic check), and the same four control survivors.

Sign-off's port skew (27.0 ps) equals the ECO stage's figure after its round. The 23 figures went
to ``runs/signoff.csv`` (27,910 synthesized cells, 5,459.5 um2, 444,539 um of wire). The worst
drop now lies inside tiles 2 and 0, at 1.11% and 1.00% of the top's 1.8% share.

The control set left four survivors. Survivor 93 inverts ``linked[lane] || link_ts_lanes[lane]``
in the cone of the upstream tracker's ``ts1_fields``: it counts a TS1 from a lane outside the link
in the equalization phases, which only a lane outside the link sending TS1 sets while the link
equalizes at 8 GT/s or above would show; no run does that. Survivors 96 (``merge_queue.sv:178``,
bit 0 of the constant in the fold count of tile 0's lane 3, slot 4), 102 (``os_classifier.sv:254``,
``narrow_ts`` stuck at 1 in tile 5's lane 3) and 107 (``block_aligner.sv:217``, the zero-run test
of tile 5's lane 2 stuck at 0) lie in tile logic that the top's draw reaches. No run was added for
any of them in this build.

The checks that read the build, each on this build's final databases and sign-off's files:

.. code-block:: text

   make check-floorplan-tile check-floorplan-top check-bumps   all passed
   make check-views-tile check-views-top                        26 of 26 and 25 of 25 items pass
   make check-pin-tables                                        doc/pins.rst matches the pin orders and views
   make flat-timing                                             PASS: func SS setup +34.7 ps, FF hold +4.5 ps;
                                                                tiles' registers 39.8 ps after the spine's at SS
   make views-optimism                                          PASS: into the tiles up to 14.7 ps against 20 ps
   make scan-shift                                              PASS
   make clock-census-tile clock-census-top                      PASS: tile 1,835 hold buffers, top 3,306
   make check-timestamp                                         PASS: 3 register stages to every bit of all 8 tiles
   make check-changed-logic                                     PASS: 26 of 26 mutants killed, 3 of 3 new runs fail on release 1.1
   make check-targets                                           FAIL: 51 targets, 3 failed (tiles' registers 39.8 ps
                                                                after the spine's; tile and top power above release
                                                                1.2's), 1 not run (make signoff from an empty build/)

The configuration crossing's worst path from ``fabric_clk`` to ``line_clk``,
``u_register_block/config_held[30]_reg`` to ``u_line_control/received[30]_reg``, arrives at
131.3 ps and meets the one-line-period bound with 836.5 ps to spare at SS (flat timing's
``func.SS.fabric_to_line.txt``).

The target table check (``make check-targets``) on the same build's databases and sign-off
results, its verdicts as printed (the table's routed figures are in its INFO lines: tile routed
utilization 65.83%; the tile's clock network takes 5.09 mW of its 13.23 mW, sign-off's
``clock_power_mw``):

.. code-block:: text

   PASS    relock after the first exit set at a new rate: 273 ns
   PASS    sustained record rate of the peak workload: 1
   PASS    records lost while record_ready is high: 0
   PASS    tile utilization: 60.5%
   PASS    tile core aspect, width to height: 1.20
   PASS    tile SLVT share of cells: 0.0%
   PASS    top channels between tiles: 5.67 um
   PASS    top SLVT share of cells: 0.0%
   PASS    timestamp register stages to every tile: 3
   PASS    static IR drop on VDD of both levels at 1.25 times peak power: 1.888%
   PASS    static IR drop on VSS of both levels at 1.25 times peak power: 1.725%
   PASS    ltssm_tile port registers around their mean clock arrival: 19.7 ps
   PASS    ltssm_top port registers around their mean clock arrival: 27 ps
   PASS    flat setup slack, every mode and corner: 34.7 ps
   PASS    flat hold slack, every mode and corner: 4.5 ps
   FAIL    tile registers' mean clock arrival against the spine's: 39.8 ps
   PASS    ltssm_top mean clock arrival at SS: 309 ps
   PASS    ltssm_tile mean clock arrival at SS, from its clock pin: 157.74 ps
   PASS    ltssm_tile hold buffers (cells named hold<N>): 1835
   PASS    ltssm_top hold buffers (cells named hold<N>): 3306
   FAIL    ltssm_tile power at the peak window: 13.2266 mW, saving -0.3356 mW (-2.6%)
   FAIL    ltssm_top power at the peak window: 125.5726 mW, saving -2.5048 mW (-2.0%)
   PASS    ltssm_tile bench coverage of lines: 99.58%
   PASS    ltssm_tile bench coverage of branches: 99.29%
   PASS    ltssm_tile synthesized cells: 32184
   PASS    ltssm_top bench coverage of lines: 99.35%
   PASS    ltssm_top bench coverage of branches: 98.92%
   PASS    ltssm_top synthesized cells: 27910
   PASS    mutants of the changed logic killed, new bench runs failing on release 1.1: 26 of 26 mutants killed, 3 of 3 new runs fail on release 1.1
   PASS    views' hold optimism within the ECO allowance and the repair derate: into tiles up to 14.7 ps against the allowance 20.0 ps
   NOT RUN make signoff from an empty build/: -
   FAIL (51 targets, 3 failed, 1 not run)

Tile sign-off of the rebuilt tile
---------------------------------

The tile of the empty build above, from the same RTL and flow files as the recorded tile of
``f7b91de``, each run beside the top's stages:

.. code-block:: text

   signoff run signoff/ltssm_tile.toml -j 3 --record --out build/signoff/tile
     SIGNOFF PASS ltssm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record (21 figures written to runs/signoff.csv; 2,447 s)
   signoff run signoff/ltssm_tile.toml --release -j 3 --out build/signoff/release-tile
     SIGNOFF PASS ltssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults (record 23 of 23; 2,478 s)

Cell area, wire length, slack and endpoints are those of the recorded tile. Two figures moved:
the bench's cycle count from 3,971 to 3,966 and power at the peak window from 13.097 to
13.227 mW. The bench changed after that record (the tracker repairs' runs and model), and the
tile's activity is counted from the top's bench; which change moved the workload run by five
cycles was not traced.
The mutant check again left only survivor 27, 29 of 30 caught.

What was not run
----------------

- ``make signoff`` from an empty ``build/`` was not run on release 1.3's files, so the 5 hour
  target is not measured. The empty build above ran the same stages by hand: the flow's stages
  took 3 h 51 min one after another (tile 67 min, top 164 min), the tile's sign-off ran beside
  the top's flow, and the top's sign-off took 31 min after it, with the checks that read it about
  10 min more; ``make signoff`` would order them the same way, which puts it near 4 h 35 min, an
  estimate and not a run.
- No run was added for the top's four control survivors (section Sign-off of the third top).
- The 16-offset aligner (review row Z4) and random starts in the lockstep check (Z3) are open.

Survivors of the repaired tile's mutant check
---------------------------------------------

Survivor 21 inverts bit 6 of lane 1's modified-set parity register at its output. While the
register holds, the inverted bit flips every cycle, so the check of symbol 15 is wrong only when
an odd number of cycles without a word falls between words 1 and 3 of a set. The bench sent words
in every cycle or at the lane's fixed rate, which always gives an even number. The `modified` run
now sends 12 modified TS1 sets on lanes 0 to 3 with 45% of the cycles skipped at random, as the
interface allows, and checks a `LANE_ALT_INFO` change for every set. With the mutation applied
to every lane by hand, only `fields,modified` fails, on every lane of tile 0 (for example
"lane 1 carried 6 LANE_ALT_INFO changes for 12 sets ... expected 12"), and the other 11 groups
pass. ``signoff run signoff/ltssm_tile.toml --only lock,design,bench,mutants`` with the new step,
on the same draw of 30, then gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 486 s
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   21,all,caught,"test=fields,modified","rtl/tile/os_classifier.sv:293: g_lane[1].u_lane.u_classifier.parity_q[6] inverted (Yosys's $dff, pin Q, bit 6 of 8)"

Survivor 27 gives the aligner's marker word at lock the index of offset 31 (1 instead of 2).
The marker starts an EIEOS, whose completion reads no training field, and words 1 and 2 of the
next block reload every register that the index selects before a set reads them. In copies of
the bench that printed every port of the eight tiles on every edge, the mutation took effect
7,070 times over six bench groups without one differing line. No output that the specification
defines depends on it, so no check was added. It stands as a mutant that sign-off's proof does
not settle.
