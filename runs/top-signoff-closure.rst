Top: signed off whole
=====================

``make views-top finish-top`` on the tile of runs/tile-precoding-signoff.rst, with the flow of
commit ``e830213``: the spine's lowest rail fed from M5 (runs/top-ir-rows.rst), the flow's fanout
limit of 32, and a repair stage that counts the tile views' arcs 6% earlier for hold
(runs/top-flat-views.rst). Then ``signoff run signoff/ltssm_top.toml -j 12 --record``, whole, with
no pending row of the top. The figures below are from that run and from the project's own checks
on its results. Every later commit up to ``1d72f19`` changes no file that the top's stages read.

Build
-----

.. code-block:: text

   globalplace: Found 2 fanout violations (the arbiter's select nets; largest fanout after placement 33)
   cts: split 21 leaves farther than 50 um; round 3 SS offset +12.1 ps, FF -2.9 ps   (reports/cts.trunk.txt)
   route: 0 violations, 51 min on 12 threads; after route setup -6.3 ps SS, hold -16.0 ps FF

   before SS: worst setup -6.3 ps, worst hold 5.9 ps            (repair.log, tile arcs derated)
   before FF: worst setup 193.2 ps, worst hold -17.2 ps
   before: 9 slew and 0 capacitance violations
   Round 1: changed cells 1243   after1 SS setup +4.1, FF hold -2.3; 0 slew violations
   Round 2: changed cells 54     after2 SS setup -8.4, FF hold +1.2; 0 slew violations
   Round 3: changed cells 49     after3 SS setup +16.8, FF hold +3.6; 0 slew violations
   Repair: 3 rounds, 0 corners or limits still missed           (132 min on 12 threads)

With the select nets split into trees at placement, no round left a slew miss, where the last
build's rounds moved one from net to net. Setup still moves by up to 10 ps from one full reroute
to the next (round 2 left -8.4 ps on ``u_link_down/change_stamp_q``, round 3 +16.8 ps), so the
stage needed all three of its rounds.

Sign-off
--------

.. code-block:: text

   PASS  placement, size, structure, grid, design, macros, equiv, crossings, parasitics,
         electrical, slack, corners, rtl, bench, coverage, gatesim, power, routing, ir, lvs,
         exceptions, clocks, constrained, sdc, mutants, drc (3 of 3), levels, goals
   ir    drop/VDD 1.1396 % (at most 1.8), 7.98 mV at u_tile3 (361.149, 40.857)
         drop/VSS 1.0316 % (at most 1.8), 7.22 mV at u_tile0 (50.109, 40.473)
   electrical slew/func/SS 0 pins over; worst place5329/Y 0.2896 ns (at most 0.32)
   clocks port_skew/func/SS/line_clk 0.036517 ns (at most 0.05), g_tile[4].u_lane_input/tile_data[32]_reg/CLK
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ltssm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Last top (runs/top-signoff.rst)
     - This top
   * - cells, synthesized and routed
     - 26,934 and 40,974
     - 26,934 and 41,180
   * - cells named as hold buffers
     - 10,058
     - 10,046
   * - worst setup, SS (sign-off)
     - +7.2 ps
     - +16.4 ps
   * - worst hold, FF and TT (sign-off)
     - +3.9 ps, +11.6 ps
     - +3.6 ps, +10.6 ps
   * - slew
     - 336.5 ps on 23 pins at FF
     - 289.6 ps worst (limit 320 ps)
   * - clock latency at SS, mean, and clock-pin slew at TT
     - 495 ps, 45.0 ps
     - 482 ps, 42.0 ps
   * - port-register skew around the mean
     - 39.4 ps
     - 36.5 ps
   * - IR drop, VDD and VSS, at the peak window (132 mW)
     - 3.20%, 1.06%
     - 1.14%, 1.03%
   * - flat timing, worst hold FF and SS, worst setup SS
     - -36.6, -25.7 and +20.3 ps (tile halves of the crossing nets unannotated)
     - -4.2, +13.5 and +4.3 ps (one joined SPEF)

Targets
-------

``make check-targets`` on these databases and both levels' sign-off runs (``build/checks/targets.txt``):

.. code-block:: text

   relock after the first exit set at a new rate                  at most 1000 ns      243 ns   PASS
   sustained record rate of the peak workload                     at least 0.98        1        PASS
   records lost while record_ready is high                        at most 0            0        PASS
   tile utilization                                               58% +-3              60.3%    PASS
   tile core aspect, width to height                              1.2                  1.20     PASS
   top channels between tiles                                     at most 12           5.67 um  PASS
   timestamp register stages to every tile                        equal for all tiles  3        PASS
   static IR drop on VDD of both levels at 1.25 times peak power  at most 3%           1.912%   PASS
   static IR drop on VSS of both levels at 1.25 times peak power  at most 3%           1.763%   PASS
   ltssm_tile port registers around their mean clock arrival      at most 30 ps        16.7 ps  PASS
   ltssm_top port registers around their mean clock arrival       at most 30 ps        36.5 ps  FAIL
   flat setup slack, every mode and corner                        at least 0 ps        4.3 ps   PASS
   flat hold slack, every mode and corner                         at least 0 ps        -4.2 ps  FAIL
   tile registers' mean clock arrival against the spine's         at most 30 ps        20.8 ps  PASS

The top's sign-off run also gave coverage of 98.97% of lines (1,151 of 1,163) and 98.14% of
branches (422 of 430), and 30 of 30 mutants and 20 of 20 control mutants caught. Of the routed
cells, fill, decap and taps left out, 222 of 41,180 at the top (0.5%) and 155 of 38,295 in the
tile (0.4%) are SLVT, counted from each level's ``6_final.def``.

Own checks
----------

.. code-block:: text

   check-floorplan-tile, check-floorplan-top, check-bumps, check-timestamp, check-freeze,
   check-scan-exceptions, fourstate, check-views-tile (26 of 26), check-views-top (25 of 25),
   check-pin-tables: PASS
   scan-shift: tile chains 3,097 and 3,096 flops, top chains 24,776, 24,768, 8,049 and 360 flops, 0 wrong
   flat-timing: FAIL func FF: worst hold slack -4.2 ps (20 endpoints)
   check-targets: FAIL (16 targets, 2 failed, 0 not run)
     static IR drop on VDD of both levels at 1.25 times peak power   1.912%   PASS
     static IR drop on VSS of both levels at 1.25 times peak power   1.763%   PASS
     ltssm_top port registers around their mean clock arrival       36.5 ps  FAIL (at most 30 ps)
     flat hold slack, every mode and corner                          -4.2 ps  FAIL

Flat timing now misses hold only on paths from the spine into the tiles: the 20 endpoints are
lane input, timestamp and configuration registers of tiles 4, 5 and 7, and the worst
(``u_tile5/time_stage0[10]_reg`` from ``g_tile[5].u_tile_time/data_out[10]_reg``) reads +6.0 ps in
sign-off's timing through the tile's view. The views' hold checks at the tile's inputs are about
10 ps easier than flat timing, as their clock-to-output arcs are, and the repair stage derates only
the arcs. A hold margin of 10 ps at the tile's input pins in the repair stage is the next change;
it was not made, because it needs the repair stage and sign-off again.

The port registers' spread is set by the clock tree's leaves: the latest, the lane input registers
of tile 4 on one leaf, arrive 36.5 ps after the mean, and no balancing of the port registers'
leaves against the mean was tried.

Release bars
------------

``signoff run signoff/<level>.toml --release`` on the same databases, each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS ltssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ltssm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (top) PASS  record       25 of 25 items passed

Release 1.0 is not made, because flat timing and the port-register target above fail.

Not run: ``make signoff`` as one command from an empty ``build/``. The stages were run by make
one level at a time: the tile's databases are those of runs/tile-precoding-signoff.rst.
