Tile against release 1.2's tile, cycle by cycle
================================================

Release 1.3 changes the tile's RTL for area and must keep every output of ``ltssm_tile`` in every
cycle as it is in release 1.2. ``make check-tile-lockstep`` checks that on the stimulus of all 12
bench runs of the top (section Building of the implementation guide). Beside each of the eight
tiles it simulates a copy of release 1.2's tile, renamed with the prefix ``release_1_2_``, on the
same inputs, and compares the 11 output ports (``record_data``, ``record_valid``, the eight
``tracker_*`` buses and ``scan_out``) at every falling edge of ``line_clk`` after the first rising
edge that samples ``line_rst_n`` released. ``scan_en`` and ``test_mode`` are 0 in every run.

The build uses ``--x-initial 0``, so both copies start with every register at 0. With a random
start each copy would hold other values in its registers that have no reset, and an output that
shows such a register before its first load (``record_data`` while ``record_valid`` is 0) would
differ with no change of function.

Failing once
------------

``LOCKSTEP_MUTATION=1 scripts/check_tile_lockstep.sh`` inverts bit 0 of the record stamp in the
simulated tile's merge queue (``popped_record[RECORD_STAMP_LSB +: 64] |= slot_stamp[lane][code] ^
64'd1;``). The check failed in 11 of 12 runs, in each with the bench failing too. The ``status``
run passed, because no tile record leaves a tile in that run. Lines from the log:

.. code-block:: text

   check_tile_lockstep: run +test=skp FAIL (no BENCH PASS, 8 of 8 tiles compared over 23696 tile cycles, 8 tile ports mismatching, 1 s)
     LOCKSTEP MISMATCH at 134000 ps, cycle 98: tile 0 port record_data is 0000000081000040000000000000004e, release 1.2 gives 0000000081000040000000000000004f
     LOCKSTEP MISMATCH at 134000 ps, cycle 98: tile 1 port record_data is 0000000081000044000000000000004e, release 1.2 gives 0000000081000044000000000000004f
   check_tile_lockstep: run +test=polarity FAIL (no BENCH PASS, 8 of 8 tiles compared over 41480 tile cycles, 7 tile ports mismatching, 2 s)
     LOCKSTEP MISMATCH at 259000 ps, cycle 223: tile 5 port record_data is 000000008100005400000000000000cd, release 1.2 gives 000000008100005400000000000000cc
   check_tile_lockstep: run +test=status PASS (BENCH PASS, 8 of 8 tiles compared over 12760 tile cycles, 0 tile ports mismatching, 1 s)
   check_tile_lockstep: FAIL (1 of 12 bench runs pass with every tile equal to release 1.2's in every cycle)

The check also failed, before any build, on a patch that does not apply, on a missing patch, with
no ``verilator`` on the path, and on a reference tile whose ``scan_out`` was 3 bits wide:

.. code-block:: text

   check_tile_lockstep: FAIL (/tmp/bad.patch does not apply to this RTL, see .../reference.patch.log)
   check_tile_lockstep: FAIL (verilator is not on PATH)
   port 26: reference ('output', '[2:0]', 'scan_out'), this tile ('output', '[1:0]', 'scan_out')

Passing run
-----------

On release 1.2's RTL the patch is empty and the reference is the checkout's RTL. The same result
came with ``LOCKSTEP_REFERENCE`` set to ``git archive 9b9bc55 rtl``, and with a patch that
changes only a comment and an equal expression of the merge queue.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Build
     - Bench runs
   * - ``make check-tile-lockstep``, release 1.2's RTL
     - PASS, 12 of 12
     - 298 s
     - 9 s (308 s in all)
   * - ``LOCKSTEP_REFERENCE``, 9b9bc55
     - PASS, 12 of 12
     - 280 s
     - 9 s
   * - ``LOCKSTEP_MUTATION=1``
     - FAIL, 1 of 12 pass
     - 278 s
     - 12 s

Times are for Verilator 5.046 with 3 build threads and 3 runs at a time, on a machine shared with
other jobs. The runs compare 759,272 tile cycles in all. Nearly all the time is the C++ build.

Not checked
-----------

The comparison is only as wide as the bench's stimulus. Scan shift and ``test_mode`` are not
exercised, and neither are inputs that no run drives. The check is not yet part of ``make ci``
or ``make signoff``.
