Tile: shorter stamp pipeline
============================

Release 1.2's tile placed at 66.3% in an outline sized for 58% (5,031.8 um2 of cells in a core of
7,634.5 um2), and about half of its 6,997 flops held 64-bit times. Three of those registers held,
in every cycle in which they are read, a value that another register already had. Each was
removed without changing any tile output in any cycle, whatever the inputs.

Cause and fix
-------------

Every record builder registered ``arrival_time - 2`` from the same ``time_stage0``, so four
registers held one value. One ``pin_stamp`` register in ``ltssm_tile`` now serves all four lanes.

The builder's ``build_event_stamp`` took either ``set_stamp`` or the pin stamp. The first is what
``build_set_stamp`` holds in the same cycle, and the event slot reads the register only after an
event was built. The builder now registers only which of the two it was (``build_event_from_set``),
and the merge queue's event slot selects between ``build_set_stamp`` and the tile's pin stamp,
which moved one stage later to match.

The aligner loads a stamp only in a cycle after a word was shifted into its window (every load
needs ``valid_1`` or ``found_1``, and with 32 offsets both need ``word_valid`` one cycle earlier).
In that cycle the newest word's time equals ``time_stage0`` one cycle earlier, which the new
``time_stage1`` register in ``ltssm_tile`` holds for all four lanes. The times of the two older
words now follow the window one cycle late, behind a clock gate enabled by ``word_valid`` one
cycle earlier, so they equal the old ``time_middle`` and ``time_oldest`` whenever a stamp is
loaded. With ``test_mode`` set every gate is open, and the new registers then equal the old ones
in every cycle. With 16 offsets a held window is also searched in cycles without a word, so that
configuration keeps the aligner's own three times.

.. code-block:: text

   === design hierarchy ===
       33027 4.22E+03 ltssm_tile
         169   20.485 lane_pipeline$ltssm_tile.g_lane[0].u_lane
        2823  319.827   block_aligner$ltssm_tile.g_lane[0].u_lane.u_aligner
        1712  212.518   lane_field_tracker$ltssm_tile.g_lane[0].u_lane.u_tracker
         903  119.483   os_classifier$ltssm_tile.g_lane[0].u_lane.u_classifier
         222    34.38   record_builder$ltssm_tile.g_lane[0].u_lane.u_builder
   Chip area for top module '\ltssm_tile': 4224.161340

Registers that stay
-------------------

Three stamps of a lane can be needed in one cycle, so ``start_stamp``, ``set_stamp`` and
``build_set_stamp`` all stay. At 8b/10b a TS1 whose fields changed can end one cycle before a
one-word EIOS ends, while a COM in the next word starts a new set: the link slot then still needs
the TS1's stamp from ``build_set_stamp``, the EIOS's event needs ``set_stamp`` and the new set holds
``start_stamp``.

A slot's stamp and payload are not copies of other registers. The slots of one lane are filled by
different sets when a later set changes only another group, and a slot keeps its first stamp while
``record_ready`` is low for any time. A slot also keeps the payload of its last arrival, while the
tracker's groups and ``match_count`` move on with sets whose records the lane enable or the event
filter blocked, and ``match_count`` also moves with sets that change nothing.

Results
-------

Each step was measured with ``make synth-tile`` and compared with release 1.2's synthesis. Areas
are in um2 after synthesis, lane 1 for the per-lane units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Shared pin stamp
     - Event stamp from the set stamp
     - Shared newest time
   * - ``block_aligner``
     - 341.7 (427 flops)
     - 341.7 (427)
     - 340.1 (428)
     - 317.9 (364)
   * - ``record_builder``
     - 110.4 (220 flops)
     - 69.2 (156)
     - 34.4 (93)
     - 34.4 (93)
   * - ``merge_queue``
     - 1,260.3 (2,502 flops)
     - 1,251.5
     - 1,304.9
     - 1,304.9
   * - ``ltssm_tile`` own registers
     - 31.5 (87 flops)
     - 78.8 (151)
     - 101.0 (215)
     - 101.2 (215)
   * - tile
     - 4,528.1 (6,997 flops)
     - 4,405.7 (6,806)
     - 4,308.3 (6,619)
     - 4,224.2 (6,365)

The merge queue grew by the four 64-bit selects of the event slots (about 13 um2 each) that left
the builders. The untouched units move by a few um2 from one synthesis to the next, because ABC
maps the whole tile at once: a trial with a different form of the pin stamp's subtraction left the
merge queue's RTL as it was and moved its area from 1,304.9 to 1,318.4 um2.

After the last step, ``make place-tile`` (run with two threads instead of the flow's four)
placed the tile at 61.7%, still above the floorplan check's 61%:

.. code-block:: text

   cell_area_um2 4678.3
   core_area_um2 7634.5
   utilization_pct 61.7
   setup_slack_ps 96.5
   hold_slack_ps 19.1

.. list-table:: After placement
   :header-rows: 1

   * - Quantity
     - Release 1.2
     - Shorter stamp pipeline
   * - cells
     - 34,733
     - 32,708
   * - cell area
     - 5,031.8 um2
     - 4,678.3 um2
   * - utilization
     - 66.3%
     - 61.7%
   * - worst setup slack at SS (ideal clock)
     - 100.3 ps
     - 96.5 ps

The worst path is still the exit-pattern search into ``lock_inverted``. On the placed tile the
paths that changed keep wide margins at SS: 450 ps from ``time_stage1`` (into ``pin_stamp``
through the subtraction), 460 ps into the event slots' stamps (from ``build_event_from_set``
through its buffered select), and 178 ps into ``start_stamp``, whose worst path is the stamp
source select rather than the shared time.

Checks
------

Every step passed ``signoff run signoff/ltssm_top.toml --only lock,design,bench`` (16 of 16 bench
items). The last step also ran beside release 1.2's tile on all 12 bench runs, with every output
port of all eight tiles compared in every cycle, and no port differed.

Six mutants of the new logic, each run through every bench run with the changed-logic check's
machinery, were all caught by the ``burst`` run: the newest time taken from ``time_stage0``, the
held times clocked every cycle or one cycle late, the event slot always taking the set's stamp,
the pin stamp one less, and the pin stamp taken one stage early. The four-state reset simulation
(``make fourstate``) passes.

Only the last step was placed. The clock tree, routing and sign-off timing were not run.
