Tile area in the classifier and field tracker
=============================================

Release 1.2 left the tile at 66.3% utilization after placement in the outline frozen at 58%, and
the floorplan check accepts 58% +-3. Per lane the field tracker and the classifier took 340 um2 of
the 4,528 um2 that the tile synthesized to. Six changes take 48 um2 a lane out of the two units
(lane 0), and 210 um2 out of the synthesized tile, with the tile's function kept exactly. The
tile now stands at 63.4% after placement.

Changes
-------

The tracker built the word decoded the other way beside the word it decodes, and synthesis then
restructured the descrambler's key logic for both. In symbols 10 to 13 the two words differ
only by the bit received before each bit, with or without precoding. The classifier now compares
its own input word XORed with those bits, and registers the result with the set as
``set_other_match``. This is the change that the run record Transmitter precoding at 32 GT/s,
section Cost, named for the next rebuild of the tile.

Symbols 12 to 14 were captured from every word 3 and copied into the tracker's information group
at the update. A modified set always has valid fields, so the classifier now loads word 3 of a
modified set into the group itself and registers the comparison with the old value in the same
cycle. The capture register and the tracker's copy go. The group is loaded one cycle ahead of
the other groups, and the merge queue reads it only after the update.

The LFSR was held in its Galois form, so every key bit and next-state bit was a sum of up to
eleven state bits. It is now held as the next 23 key bits, which are the key of bits 0 to 22 as
they stand. Key bits 23 to 31 and the next state are sums of state bits at the recurrence of the
taps, and the lane seeds are converted by a constant function. Written as a chain of earlier key
bits, the next state first mapped to a path of about 30 gates, the tile's worst after placement
at +20.4 ps, so each bit is now summed from the state directly.

Word 2 already tells a TS1 from a TS2, so the classifier keeps one bit of symbols 10 and 11 for
each way instead of one for each identifier.

The tracker masked the key and the decode by word index, so that symbol 0, symbols 14 and 15 and
words 4 and 5 of SKP sets came out as received. Nothing reads them at 128b/130b: the classifier
compares symbols 10 to 13, captures symbols 1, 2 and 4 to 11, and takes word 3 only from modified
sets, which are 8b/10b. The tracker now keys and decodes every bit, and only bit 8 of word 0 keeps
its decode against 1.

Modified sets come only at 8b/10b, where the tracker's word is the delivered one, so the
classifier takes the information group and its comparison from the delivered word.

Results
-------

Lane 0 from ``build/ltssm_tile/synth_stat.txt`` after ``make synth-tile``:

.. code-block:: text

   release 1.2   lane_field_tracker  1772  218.233 cells   os_classifier   937  121.801 cells
   54ae904       lane_field_tracker  1210  158.499 cells   os_classifier  1027  134.049 cells
   Chip area for top module '\ltssm_tile': 4528.052280   (release 1.2)
   Chip area for top module '\ltssm_tile': 4317.925320   (54ae904)

.. list-table::
   :header-rows: 1

   * - Commit
     - Tracker cells, um2, flip-flops
     - Classifier cells, um2, flip-flops
     - Tile cells, um2
   * - release 1.2
     - 1,772, 218.2, 198
     - 937, 121.8, 215
     - 35,039, 4,528.1
   * - other-way check in the classifier (``d82adb5``)
     - 1,421, 183.8, 194
     - 1,003, 131.1, 218
     - 33,936, 4,435.3
   * - information group in the classifier (``e21fa87``)
     - 1,291, 166.3, 170
     - 1,040, 136.3, 219
     - 33,688, 4,393.3
   * - LFSR held as key bits (``0414c2c``)
     - 1,235, 157.0, 172
     - 1,040, 136.3, 219
     - 33,587, 4,367.8
   * - one identifier bit per way (``053d42d``)
     - 1,235, 157.0, 172
     - 1,048, 135.3, 217
     - 33,486, 4,355.3
   * - key bits summed from the state (``673de07``)
     - 1,269, 161.0, 172
     - 1,048, 135.3, 217
     - 33,555, 4,358.2
   * - no masks by word index (``5584fbe``)
     - 1,210, 158.5, 172
     - 1,048, 135.3, 217
     - 32,991, 4,323.1
   * - information group from the delivered word (``54ae904``)
     - 1,210, 158.5, 172
     - 1,027, 134.0, 217
     - 32,907, 4,317.9

Lanes 1 to 3 come out alike and differ from lane 0 in the tracker, which takes 149.1 um2 there at
``5584fbe`` (160.1 um2 at ``673de07``).

A first form of the information change kept the group in the tracker and loaded it from the
tracker's own decoded word. The tracker grew to 202.6 um2, because synthesis again restructured
the key logic for the new use of the word, so the group moved to the classifier.

Placement
---------

``make place-tile`` of ``54ae904`` in the frozen outline, against release 1.2's placement in
continuous integration, both with ideal clocks:

.. code-block:: text

   cells 32599
   cell_area_um2 4810.6
   core_area_um2 7634.5
   utilization_pct 63.4
   setup_slack_ps 124.6
   hold_slack_ps 19.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ``673de07``
     - ``5584fbe``
     - ``54ae904``
   * - utilization after placement
     - 66.3%
     - 64.0%
     - 63.5%
     - 63.4%
   * - cell area after placement
     - 5,031.8 um2
     - 4,852.7 um2
     - 4,815.1 um2
     - 4,810.6 um2
   * - setup slack, tile, and the unit of the worst path
     - +100.3 ps, merge queue
     - +114.3 ps, aligner
     - +138.2 ps, merge queue
     - +124.6 ps, aligner
   * - setup slack into lane 0's classifier registers and clock gates
     - +151.9 ps
     - +224.1 ps
     - +180.9 ps
     - +232.9 ps
   * - setup slack into lane 0's tracker registers and clock gates
     - +341.5 ps
     - +326.7 ps
     - +434.7 ps
     - +380.2 ps
   * - hold slack, tile
     - +19.0 ps
     - +19.1 ps
     - +19.1 ps
     - +19.1 ps

``make check-floorplan-tile`` passes every item but the utilization (63.4% against 58% +-3). The
tile misses 61% by 2.4 points, about 185 um2 of cells.

Not tried
---------

.. list-table::
   :header-rows: 1

   * - Idea
     - Why not
   * - Store flip-flops that drive a unit's output inverted
     - The only flip-flop that synthesis may use has an inverted output, so each register that
       drives a port directly gets an inverter that the unit boundary keeps. The tile has 2,484 of
       them (about 109 um2), 1,256 in the classifiers and trackers. This is a change of the
       synthesis flow for every unit, not of these two.
   * - Drive ``tracker_rate`` from the record builder's ``build_event_rate``, which holds the same
       value in every cycle
     - 3 flip-flops a lane, and it ties a tile output to a payload register of another unit.
   * - Derive ``set_training`` and ``set_second`` from ``set_feed``
     - 2 flip-flops a lane against the decoding gates, about 0.3 um2.
   * - Encode the one-hot identifier registers of 8b/10b
     - 1 flip-flop each against the encoding and decoding gates.
   * - Parity of symbols 4 to 11 from the captured symbols
     - About 56 XOR gates to save 8 flip-flops.
   * - Compare the groups word by word, or hold two banks of each group
     - The same XOR count with more flip-flops, or 240 flip-flops against 226.

Checks
------

``signoff run signoff/ltssm_top.toml --only lock,design,bench`` passed (bench 16 of 16) at
``d82adb5``, ``0414c2c``, ``053d42d``, ``673de07``, ``5584fbe`` and ``54ae904``, and
``make fourstate``
passed at ``3665f1f``. The tile's outputs were compared cycle by cycle with release 1.2's tile, built from its RTL
beside this one in the same bench, in all twelve bench runs at ``d82adb5``, ``053d42d``,
``673de07``, ``5584fbe`` and ``54ae904``: every run passed with no mismatching cycle on any of the eleven output ports.
``make check-changed-logic`` passed with 19 of 19 mutants killed and the three new runs failing on
release 1.1's RTL. The mutant of the information symbols now picks symbols 13 to 15 of the
delivered word 3 in the classifier, and the patch back to release 1.1's RTL was regenerated by
``make release-1.1-patch``, because the old one no longer applied.

The LFSR has no reset, in this RTL as in release 1.2, and its state maps to release 1.2's only
from the first seed load after power-up. Before that load the key is unknown in both, as are the
symbols that the classifier captures. The comparison starts every register of both tiles at 0,
where the two states agree, so it cannot show this case.

The clock tree, routing, sign-off and the gate-level checks were not run on this RTL.
``make check-freeze`` fails until the freeze manifest is renewed.
