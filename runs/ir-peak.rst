Static IR drop at the peak workload
===================================

Sign-off's IR check (``ir``) of each level's whole run: the tile's of runs/tile-precoding-signoff.rst
and the top's of runs/top-signoff-closure.rst. Power comes from the workload bench run on the
final netlist at TT, over the peak window that the bench prints (``peak_start_ns`` 508 to
``peak_end_ns`` 3,522: every lane at 32 GT/s in equalization with the record stream full). The
drop is static, with the supplies ideal at the bump feed points of ``signoff/ltssm_top.bumps.toml``
for the top and at the tile's M6 supply pins for the tile.

The released top, after the ECO stage (runs/top-eco.rst), gave the same drops in its own whole
run (VDD 1.1397%, 7.98 mV at ``u_tile3``; VSS 1.0316%, 7.22 mV at ``u_tile0``) at 131.9 mW in
the window; the figures below are those of the first signed-off top.

.. list-table::
   :header-rows: 1

   * - Level
     - Power, peak window
     - VDD drop
     - Worst on VDD
     - VSS rise
     - Worst on VSS
     - Limit per level
   * - ``ltssm_tile``
     - 13.57 mW
     - 0.394% (2.76 mV)
     - ``clkload429`` at (96.2, 63.5) um
     - 0.377% (2.64 mV)
     - a clock buffer of lane 3's aligner at (96.2, 63.2) um
     - 0.6%
   * - ``ltssm_top``
     - 131.8 mW (the eight tiles included)
     - 1.140% (7.98 mV)
     - the supply pins of ``u_tile3``, at (361.1, 40.9) um
     - 1.032% (7.22 mV)
     - the supply pins of ``u_tile0``, at (50.1, 40.5) um
     - 1.8%

The two levels' drops add, and the target holds them at 1.25 times the peak power
(``make check-targets``, which scales each level's drop linearly with power):

.. code-block:: text

   static IR drop on VDD of both levels at 1.25 times peak power  at most 3%  1.912%  PASS
   static IR drop on VSS of both levels at 1.25 times peak power  at most 3%  1.763%  PASS

.. image:: figures/top_ir.png
   :alt: VDD drop and VSS rise of every top-level instance, the tiles drawn as boxes with their pins' figure

The picture is drawn by ``scripts/ir_map.py`` from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``. Each tile is one instance at the top, so its box carries one figure, the
drop at its supply pins, and its own drop adds to that.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each supply
     - Where
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - both levels
   * - M5
     - 0.12 um
     - 5.4 um
     - both levels, vertical
   * - M6
     - 0.288 um
     - 5.4 um
     - both levels, horizontal (the tile's supply pins)
   * - M7
     - 0.288 um
     - 5.184 um
     - top, vertical
   * - M8
     - 1.6 um
     - 5.4 um
     - top, horizontal
   * - M9
     - 1.6 um
     - 6.912 um
     - top, vertical (its supply pins)

Over the whole workload run, start and drain included, the tile draws 12.80 mW against 13.57 mW
in the peak window (``signoff run --only power`` on a copy of the configuration without
``[power]``'s window). The same run of the top reads 130.61 mW against 131.84 mW. The top's figure
counts each tile with the 13.57 mW of the tile's own sign-off run, so the top's own cells draw
22.05 mW over the whole run and 23.28 mW in the peak window.

Not judged: current density and electromigration, which the sign-off command does not check and
the kit does not specify (its technology LEF has no current limits). The per-segment current
files (``ir/VDD.current.csv``) are written but were not compared with any limit. Dynamic drop was
not analysed.
