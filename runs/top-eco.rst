Top: ECO of the port registers' leaves and the tiles' input hold
=================================================================

The first signed-off top (runs/top-signoff-closure.rst) left two of the project's own targets
missed: flat timing of both netlists missed hold by 4.2 ps at FF on 20 paths from the spine into
tiles 4, 5 and 7, and the top's port registers lay up to 36.5 ps from their mean clock arrival at
SS against the specification's 30 ps. Both were fixed at their cause in a new stage on the
repaired top, ``make eco-top`` (``flow/eco_top.tcl``; implementation guide, Routing), which the
final database is now built from. The repaired database (``5_repaired.odb``) is the one of that
run; every stage before it is unchanged.

Causes
------

Port registers. The final database of that run timed at SS with sign-off's parasitics, port
registers grouped by their leaf buffer (offset from the mean arrival of all 8,051 line-clock
registers, 482.3 ps):

.. code-block:: text

   clkbuf_leaf_251_line_clk_regs     1 port register   +36.5 ps   (15 loads, 99 ps through the leaf)
   clkbuf_leaf_37_line_clk_regs      3 port registers  +31.9 to +34.1 ps
   clkbuf_leaf_44_line_clk_regs_west 1 port register   -29.8 ps   (the leaf's only load)
   clkbuf_leaf_54_line_clk_regs     14 port registers  -24.4 to -25.5 ps
   ... all other leaves within -24.7 and +18.8 ps

The spread comes from a few leaves at the ends of long branches, not from the tree as a whole:
the tree builder hangs a port register on whatever leaf lies near it. ``g_tile[4].u_lane_input/
tile_data[32]_reg`` sat on a ``BUFx8`` whose input wire from ``clkbuf_5_20_0`` was long (99.3 ps
from the branch's output to the leaf's output at SS), 2.8 um from a leaf at +5.4 ps.

Hold into the tiles. A clock uncertainty of 18 ps in place of 8 ps on the tiles' clock pins
(10 ps, the views' optimism at FF measured in runs/top-flat-views.rst) turned the view's +6.0 ps
on ``u_tile5`` ``timestamp[10]`` into -4.0 ps, where flat timing had read -4.2 ps.

The stage
---------

Round 1 (``eco-1.log``), from ``5_repaired.odb`` with its own extraction (``flow/extract.tcl``,
35 s):

.. code-block:: text

   Tiles' clock pins (8): hold uncertainty 18.0 ps, setup 30.0 ps
   before SS: worst setup 16.8 ps, worst hold 13.5 ps
   before TT: worst setup 130.7 ps, worst hold 8.7 ps
   before FF: worst setup 192.7 ps, worst hold -4.0 ps
   before SS: 1447 port registers, mean arrival 482.3 ps, farthest g_tile[4].u_lane_input/tile_data[32]_reg/CLK at +36.5 ps
   before TT: 1447 port registers, mean arrival 368.7 ps, farthest ... at +35.4 ps
   before FF: 1447 port registers, mean arrival 304.0 ps, farthest ... at +34.5 ps
   Moved 11 port registers to other leaves
     g_tile[4] tile_data[32]: leaf_251 (SS +36.5) to leaf_248 (SS +5.4), 2.8 um
     g_tile[3] tile_data[60], [53]: leaf_37 (SS +34.1) to leaf_65 (SS +9.5), 11.9 and 11.3 um
     g_tile[3] tile_data[29]: leaf_37 (SS +31.9) to leaf_78 (SS -3.2), 7.3 um
     g_tile[0] tile_data[82]: leaf_44_west (SS -29.8) to leaf_19 (SS -1.8), 8.2 um
     g_tile[1] tile_rate[8], tile_data[111], [106], [104], [98]: leaf_54 (SS -25.1 to -25.5) to leaf_27 (SS +2.4), 18 to 26 um
     g_tile[1] tile_eidle[2]: leaf_54 (SS -25.0) to leaf_52 (SS -8.0), 25.5 um
   removed clkbuf_leaf_44_line_clk_regs_west and its net, left without loads
   336 hold buffers (BUFx2), no resizing; detailed route 42 min, 7 iterations, 0 violations
   after1 SS: worst setup 11.8 ps, worst hold 12.2 ps
   after1 TT: worst setup 130.1 ps, worst hold 3.7 ps
   after1 FF: worst setup 192.2 ps, worst hold -2.3 ps
   after1: port registers at most 26.9 ps from the mean

The four FF misses after round 1 were on the data inputs of the registers moved from leaf_54 to
leaf_27 (-2.3 ps at ``tile_data[98]_reg/D``) and one tile input (``u_tile1/lane_k[15]``, -0.6 ps):
in the round that moves a register, its new clock wire has no extracted parasitics, so its
arrival reads early and hold at its inputs reads easier than it is. A second round in the same
session stopped in ``repair_design`` (RSZ-0074: a global route that reached 1 of a net's 30
pins), so the stage now runs each round in a session of its own, the second only if the first
left a miss. The second round ran as that session on round 1's database and extraction
(``eco-2.log``):

.. code-block:: text

   91 hold buffers; detailed route 35 min, 5 iterations, 0 violations
   after2 SS: worst setup 17.0 ps, worst hold 14.5 ps
   after2 TT: worst setup 132.9 ps, worst hold 11.3 ps
   after2 FF: worst setup 195.8 ps, worst hold 4.0 ps
   after2: 0 slew and 0 capacitance violations
   after2 SS: 1447 port registers, mean arrival 481.2 ps, farthest g_tile[1].u_lane_input/tile_data[122]_reg/CLK at -26.5 ps
   after2 TT: ... farthest g_tile[1].u_lane_input/tile_data[122]_reg/CLK at -21.9 ps
   after2 FF: ... farthest g_tile[4].u_lane_input/tile_data[96]_reg/CLK at -20.1 ps
   ECO round 2: 0 corners or limits still missed
   cells 41,606 (41,180 before), utilization 79.9%

Round times on 12 threads: 49 minutes for round 1 (with the two minutes of the stopped second
round) and 42 minutes for round 2. Round 1 ran under the stage's first form, which looped over
rounds in one session, and its database and extraction were kept as ``eco/round1.odb`` and
``eco/round1.spef``. The committed form's first session was then run alone on a copy of
``5_repaired.odb`` and its extraction, in a clone of commit ``f7ddcd7`` (the command of the
Makefile, ``ECO_ROUND=1``, 12 threads, 45 minutes beside other runs): the same 11 moves
(``rehang.txt`` equal), the same violations after each router iteration (9,465, 1,090, 667, 22,
3, 3, 0), the same ``after1`` figures, a byte-identical ``round1.odb``, and a ``round1.spef`` that
differs only in its ``*DATE`` line. Its first attempt stopped at the router because the copy had
no ``reports/`` folder, which the flow's earlier stages make.

Sign-off
--------

``make finish-top views-top handoff-top`` on the ECO database, then ``signoff run
signoff/ltssm_top.toml -j 12 --record``, whole, with an empty ``signoff/pending`` for the top:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, equiv, macros, crossings, parasitics,
         electrical, slack, corners, rtl, bench, gatesim, coverage, power, routing, ir, lvs,
         exceptions, clocks, constrained, sdc, mutants, drc (3 of 3), levels, goals
   slack hold/func/FF 0.004042 ns, g_tile[0].u_lane_input/tile_data[115]_reg/QN to g_tile[0].u_lane_input/tile_data[116]_reg/SI
         setup/func/SS 0.016282 ns, record_ready to u_output_queue/record_data[51]_reg/D
   clocks port_skew/func/SS/line_clk 0.026474 ns (at most 0.05), g_tile[1].u_lane_input/tile_data[122]_reg/CLK at 0.4548, mean 0.4812
          port_skew/func/TT/line_clk 0.021867 ns; port_skew/func/FF/line_clk 0.020135 ns
          slew/func/TT 47.393 ps (at most 60), u_link_down/link_pad_q[6]_reg/CLK
   ir    drop/VDD 1.1397 % (at most 1.8), drop/VSS 1.0316 % (at most 1.8), power 131.93 mW in the peak window
   electrical slew/func/SS worst place5329/Y 0.2828 ns (at most 0.32)
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ltssm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage (runs/top-signoff-closure.rst)
     - After it
   * - cells routed, and hold buffers among them
     - 41,180 and 10,046
     - 41,606 and 10,473
   * - worst setup at SS, worst hold at FF and TT (sign-off)
     - +16.4 ps, +3.6 ps, +10.6 ps
     - +16.3 ps, +4.0 ps, +11.3 ps
   * - port registers around their mean arrival, SS / TT / FF
     - 36.5 / 35.4 / 34.5 ps
     - 26.5 / 21.9 / 20.1 ps
   * - mean clock arrival at SS, clock-pin slew at TT
     - 482 ps, 42.0 ps
     - 481 ps, 47.4 ps
   * - IR drop, VDD and VSS, at the peak window
     - 1.14%, 1.03% at 131.8 mW
     - 1.14%, 1.03% at 131.9 mW
   * - flat timing: worst hold at FF (functional, shift), worst setup at SS
     - -4.2 ps, -4.2 ps, +4.3 ps
     - +4.0 ps, +0.7 ps, +0.5 ps

The clock-pin slew rose by 5.4 ps because five registers of tile 1 moved up to 26 um to their new
leaf; it stays under the 60 ps limit at TT.

Function, coverage and size, from the ``--release`` run on the same databases (its own output
folder; the folder of the ``--record`` run was later emptied by a stopped ``make signoff``), the
target table and ``6_final.def``:

.. code-block:: text

   bench     16 of 16 items passed (every run BENCH PASS; each record's stamp checked exactly)
   bench     peak window 508 to 3522 ns: 3014 records in 3014 cycles, 1 record a cycle, 0 lost
   relock    243 ns worst of 6 runs (target at most 1000 ns)        (build/checks/targets.txt)
   coverage  lines 98.968 % (1151 of 1163), branches 98.14 % (422 of 430)
   mutants   all 30 of 30 caught, control 20 of 20 caught
   timestamp 3 register stages to every bit of all 8 tiles           (make check-timestamp)
   cells     26,934 synthesized; 41,606 routed, fill, decap and taps left out, 222 of them SLVT (0.5%)
   floorplan channels between tiles 5.67 um                          (make check-floorplan-top)

Flat timing and targets
-----------------------

``make flat-timing`` on both levels' sign-off results (``build/checks/flat/final``):

.. code-block:: text

   merge_spef: 8 copies of ltssm_tile, 3656 block nets merged into top nets, 342643 nets written
   mode   corner  setup_ps   hold_ps    tns_ps  tile_setup_ps  tile_hold_ps  unannotated    tile_clock_ps
   func   SS           0.5      14.5       0.0          158.9          23.5            0             16.0
   func   FF         175.3       4.0       0.0          444.8           4.7            0             22.7
   shift  SS         904.9      14.5       0.0         7453.5          23.5            0             16.0
   shift  FF         948.8       0.7       0.0         7673.1           4.7            0             22.7
   flat_timing: PASS (setup and hold met in every mode at every corner)

The hold paths into the tiles that missed by up to 4.2 ps now pass; the worst hold at FF is inside
the spine (a scan shift between two lane input registers of tile 0, +4.0 ps), and in shift mode
the AHB write data into the register block (+0.7 ps). The worst flat setup, +0.5 ps at SS, is
``record_ready`` into ``u_output_queue/record_data[51]_reg``, the same path that sign-off reads at
+16.3 ps: a flat session counts the port's budget from the mean arrival of the spine's and the
tiles' registers together, which lies 16.0 ps later at SS than the spine's alone. It was +4.3 ps
before the stage; it passes with little to spare.

``make check-targets`` (``build/checks/targets.txt``), the four rows that this stage moved:

.. code-block:: text

   check_targets: PASS (16 targets, 0 failed, 0 not run)
   ltssm_top port registers around their mean clock arrival       at most 30 ps        26.5 ps  PASS
   flat setup slack, every mode and corner                        at least 0 ps        0.5 ps   PASS
   flat hold slack, every mode and corner                         at least 0 ps        0.7 ps   PASS
   tile registers' mean clock arrival against the spine's         at most 30 ps        22.7 ps  PASS

Own checks
----------

On the same databases (tile unchanged), each run by its make target:

.. code-block:: text

   check-floorplan-tile, check-floorplan-top: All floorplan checks passed
   check-bumps: signoff/ltssm_top.bumps.toml matches the floorplan
   check-timestamp: PASS (every timestamp bit of the 8 tiles is 3 register stages from the counter)
   check-scan-exceptions: PASS    check-freeze: PASS (26 files equal the freeze manifest)
   fourstate: PASS
   check-views-tile: PASS, 26 of 26 items    check-views-top: PASS, 25 of 25 items
   check-pin-tables: doc/pins.rst matches the pin orders and views
   scan-shift ltssm_top: chains of 24,776, 24,768, 8,049 and 360 flops, 0 wrong bits; PASS
   scan-shift ltssm_tile: chains of 3,097 and 3,096 flops, 0 wrong bits; PASS
   flat-timing: PASS    check-targets: PASS (16 targets, 0 failed, 0 not run)

``signoff/pending`` is empty.

Release bars
------------

``signoff run signoff/ltssm_top.toml -j 12 --release``, with an output folder of its own, on the
same databases, after the run with ``--record``:

.. code-block:: text

   PASS  record       25 of 25 items passed
   SIGNOFF PASS ltssm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's databases did not change; its ``--release`` run on them passed before this stage
(``SIGNOFF PASS ltssm_tile: 28 passed``, row ``release-bars`` of ``runs/runs.csv``).
