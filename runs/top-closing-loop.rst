Top: the closing loop fixed before routing
==========================================

In release 1.2's closing run the top's route stage, two repair rounds and three ECO rounds took
4 h 8 min of the 5 h 45 min ``make signoff``, because each round routes the whole die again. This
run finds what those rounds mended and moves the mending ahead of routing.

Cause
-----

Release 1.2's routed top (``5_routed.odb`` of the closing run) was timed three ways with
``scripts/tap_offsets.tcl``: on the tree stage's estimate with the trunk annotated, on a global
route as the route stage times it, and on the route stage's extraction (``5_routed.spef``). The
same netlist in all three, so the differences are those of the parasitics alone.

.. code-block:: text

   LEVEL=ltssm_top SOURCE=5_routed PARASITICS=placement|global|build/ltssm_top/5_routed.spef \
     TAPS_OUT=build/measure/rel12-<parasitics> openroad -threads 2 -exit -no_init scripts/tap_offsets.tcl

Two causes came out.

The port registers were outside the ECO stage's window before routing. Every tap gets the same
delay stage from the trunk's balance, and nothing trimmed a single tap, so on the tree stage's
own estimate the output queue's tap (``clk_trunk_tap7``) held registers up to 37.5 ps after the
mean at SS and the early tap of tile 5 up to 28.2 ps before it. The extraction moved them only a
few picoseconds more (34.0 and 32.4 ps). The ECO stage then retimed those taps one round at a time.

Hold into the lane input registers changed most from the global route to the extraction. The
route stage repairs hold on the global route with a 5 ps margin:

.. code-block:: text

   endpoints within 20 ps of a miss    count   change in FF hold, global route to extraction
                                               worst     1st percentile   5th percentile
   lane input registers, data          1,184   -14.5     -13.6            -11.3 ps
   lane input registers, scan            794   -22.6      -3.7             -2.0 ps
   top's other registers, data           396   -11.4      -7.1             -3.0 ps
   top's other registers, scan         5,323    -8.0      -3.9             -1.9 ps
   tiles' inputs, scan                    53    -1.9      -1.9             -1.5 ps

The lane input registers of tiles 0 and 1 lost 8.2 and 8.7 ps on average, those of tiles 4 to 7
gained 2 to 4 ps. The cause is in the trunk. At FF the extraction put the middle taps' inputs
about 10 ps earlier than the global route did, and the taps of the western pair (``clk_trunk_d2_3``)
only 2 ps earlier: the 104 um branch from ``clk_trunk_d1_2`` to ``clk_trunk_d2_3`` took 26.3 ps
extracted against 21.9 ps on the global route, where its eastern twin took 22.4 ps and 22.7 ps.
The western early taps therefore moved 6.6 and 7.9 ps later against the mean. Of the 214 hold misses
at FF that the repair stage faced, 180 were lane inputs of tiles 0 and 1 (worst -12.3 ps).

Fix
---

The tree stage trims single taps after the balance (``trunk::trim_taps``; implementation guide,
Clock structure). A tap whose port registers lie more than 20 ps from the mean tries faster cells
for its stage and no stage when late, and a second stage when early. The window is the ECO's
25 ps less the 5 ps that the extraction moved these taps. On this run's tree stage:

.. code-block:: text

   trim: 1566 port registers, farthest 37.9 ps from the mean, squares beyond the aim 58517
   trim clk_trunk_tap7: kept remove, farthest 22.8 ps, squares 2535
   trim clk_trunk_early5: kept add BUFx2_ASAP7_75t_L, farthest 19.6 ps, squares 589
   trim clk_trunk_early3: kept add BUFx2_ASAP7_75t_L, farthest 17.9 ps, squares 117
   trim clk_trunk_early4: kept add BUFx2_ASAP7_75t_L, farthest 17.2 ps, squares 57
   trim clk_trunk_early2: kept add BUFx2_ASAP7_75t_L, farthest 15.8 ps, squares 4
   trim clk_trunk_early7: kept as it is
   trim clk_trunk_early6: kept as it is

The route stage gives the lane input registers 10 ps more hold margin, as hold uncertainty at
their 1,312 clock pins during its repair (``hold_class_margins``), which covers the worst change
measured above. The other classes keep 5 ps: their changes beyond it are single endpoints, which
one repair round mends.

The ECO stage's hold allowance at the tiles' clock pins goes from 15 to 20 ps, since
``make views-optimism`` measured 17.5 ps on release 1.2's final databases.

Results
-------

The tree and route stages ran again on release 1.2's placed top (``3_placed.odb``) with the
tile's views of release 1.2, at 6 threads beside four other jobs. Figures from ``cts.log``,
``route.log`` and ``reports/cts.summary.txt``:

.. list-table:: Tree and route stages, release 1.2 against this run
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - Farthest port register from the mean, tree stage estimate
     - 37.9 ps (``clk_trunk_tap7``, SS)
     - 15.8 ps
   * - Lane input registers against the mean at SS, tree stage
     - -16.7 ps (-28.5 to -6.1)
     - -3.5 ps (-15.9 to +8.5)
   * - Worst hold at FF before the tree stage's repair
     - -65.7 ps
     - -41.5 ps
   * - Hold cells of the tree stage and the route stage
     - 1,565 and 200
     - 159 and 1,568
   * - Setup at SS and hold at FF after the tree stage
     - +54.8 and +5.0 ps
     - +54.8 and +4.5 ps
   * - Cells after the tree stage
     - 32,044
     - 32,117
   * - Tree stage time
     - 95 s (12 threads)
     - 358 s (6 threads, 13 trials of the trim)

The route stage's repair read -22.4 ps at FF on the global route before it, with the lane inputs'
10 ps counted, and +5.0 ps after it. Most hold cells moved from the tree stage to the route stage,
and their sum is about the same (1,727 against 1,765).

What was not run
----------------

Detailed routing at 6 threads took 20 minutes for its first iteration against 10 minutes at 12
threads in the closing run, and had not ended when this record was written. Therefore this record
has no routed figures: the per-tap offsets at SS and FF on the extraction, the worst hold at FF,
setup at SS and the hold misses that the repair stage would face. Run ``scripts/tap_offsets.tcl``
on the new ``5_routed.odb`` with ``PARASITICS=build/ltssm_top/5_routed.spef`` to get them, and
compare them with the release 1.2 figures above. ``make repair-top``, the ECO stage with its 20 ps
allowance, ``make views-optimism`` and a whole ``make signoff`` were not run, so nothing here shows
yet that one repair round and one ECO round are enough, or that the run fits in five hours.

``flow/route.tcl`` is shared with the tile. Its change is guarded by ``hold_class_margins``, which
only the top sets, so the tile routes as before, but the tile's route stage runs again once after
this commit because its stamp reads the file.
