Release 1.4: the top rebuilt on the tracker repairs
===================================================

Release 1.4 carries the two repairs of the link trackers in runs/repairs-1.4.rst (the link rate
from the reports that count, and the width snapshot). Only the top's RTL changed, so the top was
rebuilt once from synthesis and the tile was signed off again as it stood.

Build
-----

The RTL frozen at `95d9a03` was built with `make finish-top views-top` in the build folder of
`87f017d`. The tile's stamps did not change (its RTL, flow and constraints are the same), so the
tile's databases, layout and views are those of the build of `87f017d`, and the top was rebuilt
from synthesis on them. The route, repair and ECO stages ran on 12 threads.

The top's stage times: synthesis 25 s (28,112 cells against 27,918 in release 1.3), floorplan
8 s, global placement 70 s, placement 22 s, tree 103 s, route 2,817 s, repair 4,760 s in two
rounds, extraction 25 s, ECO 2,511 s in one round, finish 64 s, GDS 13 s and the three views
59 to 62 s each: 2 h 57 min in all, of which the route, repair and ECO stages took 2 h 48 min.

.. code-block:: text

   trim: 1566 port registers, farthest 24.4 ps from the mean, squares beyond the aim 3040
   trim clk_trunk_tap7: kept as it is
   [INFO RSZ-0032] Inserted 209 hold buffers.                   (tree stage)
   [INFO RSZ-0032] Inserted 405 hold buffers.                   (route stage)
   setup_slack_ps 18.3
   hold_slack_ps -6.7                                           (route stage)
   after1 FF: worst setup 198.1 ps, worst hold -0.1 ps          (repair round 1, 31 hold buffers)
   after2 SS: worst setup 21.8 ps, worst hold 19.6 ps           (repair round 2, 45 hold buffers)
   after2 FF: worst setup 198.1 ps, worst hold 4.2 ps
   before FF: worst setup 198.1 ps, worst hold -9.2 ps          (ECO stage, 20 ps at the tiles' pins)
   before: port registers at most 24.2 ps from the mean
   [INFO RSZ-0032] Inserted 93 hold buffers.
   ECO round 1: changed cells 93, clock nets changed 0
   after1 SS: 1447 port registers, mean arrival 302.7 ps, farthest g_tile\[0\].u_lane_input/tile_rate\[5\]_reg/CLK at -23.3 ps
   after1: port registers at most 23.3 ps from the mean
   ECO round 1: 0 corners or limits still missed
   finish: cells 34854, utilization_pct 79.5, setup_slack_ps 18.1, hold_slack_ps 3.9

The first repair round left the fast corner 0.1 ps short of hold, so the stage routed the whole
die a second time (release 1.3's build needed one round). The setup slack of the top's own paths
is lower than in release 1.3 (18.1 ps against 35.9 ps at finish); the worst paths are read in the
sign-off section below.

The layout picture `runs/figures/top_routed.png` is drawn from this build's GDS by
`scripts/layout_picture.py`.

Sign-off of the top
-------------------

``signoff run signoff/ltssm_top.toml -j 12 --record`` on that build (1,460 s, beside the top's
view, pin-table, scan-shift and census checks):

.. code-block:: text

   SIGNOFF PASS ltssm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.01991 ns (at least 0), record_ready to u_output_queue/entry_count[1]_reg/D
   slack hold/func/FF 0.003865 ns (at least 0), u_line_control/received[61]_reg/QN to u_line_control/trigger1[0]_reg/D
   clocks port_skew/func/SS/line_clk 0.023349 ns (at most 0.05), g_tile[0].u_lane_input/tile_rate[5]_reg/CLK at 0.2793, mean 0.3027
   clocks slew/func/TT 32.664 ps (at most 60), u_record_arbiter/g_node[5].u_node.second_valid_reg/CLK
   ir drop/VDD 1.1099 % (at most 1.8), 7.77 mV at u_tile2 (257.469, 40.857)
   ir drop/VSS 1 % (at most 1.8), 7 mV at u_tile0 (50.109, 40.473)
   power total 125.6 mW on the run test=workload, mode func, corner TT (clock 6.46 mW)
   coverage lines 99.355 %, branches 98.925 %
   mutants all 100 % (30 of 30), control 80 % (16 of 20, at least 70)

``signoff run signoff/ltssm_top.toml --release -j 12 --out build/signoff/release-top`` on the
same build then said ``SIGNOFF PASS ltssm_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` with the record 25 of 25 (1,385 s, beside the flat-timing and views' optimism
checks), and the same four control survivors.

Sign-off's port skew (23.3 ps) equals the ECO stage's figure after its round. The 23 figures went
to ``runs/signoff.csv`` (28,104 synthesized cells, 5,485.7 um2, 448,151 um of wire, power
125.557 mW against 125.573 mW in release 1.3). The worst setup path is the `record_ready` input's
budget into the output queue, as in release 1.3, now with 19.9 ps to spare against 36.2 ps; the
trackers' paths are not among the worst.

The control set left the same four survivors as release 1.3. Survivor 93 inverts
``linked[lane] || link_ts_lanes[lane]`` in the cone of the upstream tracker's ``ts1_fields``. Run
`rate_outside_link` puts a lane outside the link in the downstream direction only, so the upstream
instance of that term is still reached by no run. Survivors 96, 102 and 107 lie in tile logic
that the top's draw reaches. No run was added for them in this release.

Tile sign-off
-------------

The tile's databases are those of the build of `87f017d`. With the bench of `2fd25db` (the two
new runs), ``signoff run signoff/ltssm_tile.toml -j 3 --record`` said ``SIGNOFF PASS
ltssm_tile: 27 passed`` in 2,411 s and left the tile's rows of ``runs/signoff.csv`` as they were
(power 13.227 mW, setup +54.8 ps, hold +8.8 ps). ``signoff run signoff/ltssm_tile.toml -j 3
--release`` then said ``SIGNOFF PASS ltssm_tile: 28 passed`` with the record 23 of 23 (1,890 s):
coverage 99.58% of lines and 99.29% of branches, mutants 29 of 30 (survivor 27, the index of the
aligner's marker word at lock, as in release 1.3) and 100% in control.

Project checks
--------------

The checks that read the build, each on this build's final databases and sign-off's files:

.. code-block:: text

   make check-floorplan-tile check-floorplan-top check-bumps   all passed
   make fourstate check-scan-exceptions check-freeze            PASS (26 files equal the freeze manifest)
   make check-timestamp                                         PASS: 3 register stages to every bit of all 8 tiles
   make check-tile-lockstep                                     PASS: 12 of 12 bench runs, every tile equal to release 1.2's with the repairs
   make check-changed-logic                                     PASS: 27 of 27 mutants killed, 3 of 3 new runs fail on release 1.1
   make check-views                                             26 of 26 and 25 of 25 items pass
   make check-pin-tables                                        doc/pins.rst matches the pin orders and views
   make scan-shift                                              PASS
   make clock-census-tile clock-census-top                      PASS: tile 1,835 hold buffers, top 3,300
   make flat-timing                                             PASS: func SS setup +19.2 ps, FF hold +3.9 ps;
                                                                tiles' registers 41.0 ps after the spine's at SS
   make views-optimism                                          PASS: into the tiles up to 14.5 ps against 20 ps
   make check-targets                                           FAIL: 51 targets, 4 failed, 1 not run

The configuration crossing's worst path from ``fabric_clk`` to ``line_clk``,
``u_register_block/config_held[21]_reg`` to ``u_line_control/received[21]_reg``, arrives at
177.4 ps and meets the one-line-period bound with 803.0 ps to spare at SS (flat timing's
``func.SS.fabric_to_line.txt``).

The target table check (``make check-targets``) passed on these targets, as printed:

.. code-block:: text

   check_targets: PASS    relock after the first exit set at a new rate: 273 ns
   check_targets: PASS    sustained record rate of the peak workload: 1
   check_targets: PASS    records lost while record_ready is high: 0
   check_targets: PASS    tile utilization: 60.5%
   check_targets: PASS    tile core aspect, width to height: 1.20
   check_targets: PASS    tile SLVT share of cells: 0.0%
   check_targets: PASS    top channels between tiles: 5.67 um
   check_targets: PASS    top SLVT share of cells: 0.0%
   check_targets: PASS    timestamp register stages to every tile: 3
   check_targets: PASS    static IR drop on VDD of both levels at 1.25 times peak power: 1.888%
   check_targets: PASS    static IR drop on VSS of both levels at 1.25 times peak power: 1.725%
   check_targets: PASS    ltssm_tile port registers around their mean clock arrival: 19.7 ps
   check_targets: PASS    ltssm_top port registers around their mean clock arrival: 23.5 ps
   check_targets: PASS    flat setup slack, every mode and corner: 19.2 ps
   check_targets: PASS    flat hold slack, every mode and corner: 3.9 ps
   check_targets: PASS    ltssm_top mean clock arrival at SS: 302.7 ps
   check_targets: PASS    ltssm_tile mean clock arrival at SS, from its clock pin: 157.74 ps
   check_targets: PASS    ltssm_tile hold buffers (cells named hold<N>): 1835
   check_targets: PASS    ltssm_top hold buffers (cells named hold<N>): 3300
   check_targets: PASS    ltssm_tile bench coverage of lines: 99.58%
   check_targets: PASS    ltssm_tile bench coverage of branches: 99.29%
   check_targets: PASS    ltssm_tile synthesized cells: 32184
   check_targets: PASS    ltssm_top bench coverage of lines: 99.36%
   check_targets: PASS    ltssm_top bench coverage of branches: 98.92%
   check_targets: PASS    mutants of the changed logic killed, new bench runs failing on release 1.1: 27 of 27 mutants killed, 3 of 3 new runs fail on release 1.1
   check_targets: PASS    views' hold optimism within the ECO allowance and the repair derate: into tiles up to 14.5 ps against the allowance 20.0 ps; out of tiles at 0.89 at least 3.9 ps more pessimistic than flat

It failed on four targets, as printed:

.. code-block:: text

   check_targets: FAIL    tile registers' mean clock arrival against the spine's: 41 ps
   check_targets: FAIL    ltssm_tile power at the peak window: 13.2266 mW, saving -0.3356 mW (-2.6%)
   check_targets: FAIL    ltssm_top power at the peak window: 125.5573 mW, saving -2.4895 mW (-2.0%)
   check_targets: FAIL    ltssm_top synthesized cells: 28104
   check_targets: NOT RUN make signoff from an empty build/: -
   check_targets: FAIL (51 targets, 4 failed, 1 not run)

Three of them are release 1.3's open items. The fourth is new: the top synthesizes to 28,104
cells against the target table's ceiling of 28,000 (twice the planned 14,000 of its own), where
release 1.3 had 27,910. A synthesis of the top at `bef1276` with the same flow gives 27,918 cells
with 3,402 and 3,484 in the two trackers, and the repaired RTL 28,112 with 3,468 and 3,612: the
second rate decode of each tracker and its registers add 194 cells. Sign-off's own size check
counts 26,937 cells without buffers and ties against its bar of 42,000 and passes. No change was
made for this target, since the RTL is frozen on the repairs; it stands in ``signoff/pending``.

What was not run
----------------

- ``make signoff`` from an empty ``build/`` as one command, at this release's commit or any
  other of release 1.3 or 1.4. The top's stages ran by hand as described above, on the tile of
  the build of `87f017d`, whose files are unchanged.
- No run was added for the top's control survivors 93, 96, 102 and 107, and the upstream
  tracker's term of survivor 93 is still reached by no run.
- The review rows Z3 and Z4 were not worked on.

