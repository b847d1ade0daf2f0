make signoff from an empty build folder
=======================================

A clone of commit ``8813bd1`` on a new machine (15 cores, 47 GiB), with ``build/`` a link to an
empty folder, ran ``make signoff SIGNOFF_JOBS=12`` as one command: both levels from the RTL to
GDS, ``signoff run`` on both levels and the project's own checks. Nothing else ran on the machine
but a clean-clone ``.ci/run`` in the first 17 minutes (row ``ci-clean-clone-8813bd1`` of
``runs/runs.csv``). Stages run on 4 threads, detailed routing on 12; the tile's sign-off run went
on 3 jobs beside the top's flow, the top's on 12 beside the checks that read no sign-off result.

Stage times
-----------

From each level's ``runtime.txt``:

.. code-block:: text

   ltssm_tile  synth 47.5 s, floorplan 9.5 s, globalplace 134.0 s, place 28.4 s, cts 100.0 s,
               route 2508.7 s, finish 64.7 s, gds 6.8 s, views 46.7 + 53.7 + 53.3 s
   ltssm_top   synth 26.6 s, floorplan 10.1 s, globalplace 88.4 s, place 23.0 s, cts 177.3 s,
               route 2874.3 s, repair 9004.5 s (3 rounds), eco-extract 37.2 s,
               eco-1 2978.4 s, eco-2 2835.4 s, finish 80.2 s, gds 13.2 s
   make signoff  23782.6 s (6 h 36 min), exit status 0

The tile's detailed routing ran beside the clean-clone CI run for its first 17 minutes.

The same databases as the released ones
---------------------------------------

The tile's results are byte-identical to the signed-off tile's (sha256, first 16 digits, as in
runs/tile-rebuild-empty.rst):

.. code-block:: text

   1_synth.v 26462faec3516618   6_final.v 117a00fbd4b0558a   6_final.def 7a7e814d66b1c19a
   views/ltssm_tile_SS.lib 1873fa5607d6a661   views/ltssm_tile.lef 53802e6758ef8694

The top's stages gave the same figures, step for step, as the runs that built the released top
(runs/top-signoff-closure.rst, runs/top-eco.rst):

.. code-block:: text

   repair  Round 1: changed cells 1243   after1 SS setup +4.1,  FF hold -2.3; 0 slew violations
           Round 2: changed cells 54     after2 SS setup -8.4,  FF hold +1.2; 0 slew violations
           Round 3: changed cells 49     after3 SS setup +16.8, FF hold +3.6; 0 slew violations
           cells 41180
   eco     round 1: 11 port registers moved, clkbuf_leaf_44_line_clk_regs_west removed, 336 changed cells
           after1 SS setup +11.8, FF hold -2.3; port registers at most 26.9 ps from the mean
           round 2: 91 hold buffers
           after2 SS setup +17.0, TT hold +11.3, FF hold +4.0; 0 slew and 0 capacitance violations
           after2 port registers at most 26.5 ps (SS), 21.9 (TT), 20.1 (FF) from the mean
           cells 41606

The ECO stage's router took 7 iterations in round 1 and 5 in round 2, as before, and ended with 0
violations. Its logged counts after each iteration (round 1: 14,148, 1,524, 947, 41, 3, 3, 0;
round 2: 14,158, 1,605, 916, 44, 0) differ from the ones that runs/top-eco.rst gives for the repeat
of round 1 (9,465, 1,090, 667, 22, 3, 3, 0); the cause was not looked into, and the figures after
each round are the same.

Sign-off
--------

``make signoff`` ran ``signoff run`` whole on each level, without ``--record`` (its ``record``
check compares every recorded figure with ``runs/signoff.csv``):

.. code-block:: text

   ltssm_tile  (3 jobs, 1880 s, beside the top's flow)
   PASS  placement, size, structure, design, lvs, crossings, parasitics, electrical, slack, corners,
         equiv, grid, routing, power, exceptions, clocks, constrained, sdc, bench, coverage, ir,
         gatesim, drc (36 of 90 windows), rtl, mutants, goals, record (23 of 23)
   figures setup_slack_ns=0.044673 hold_slack_ns=0.011599 power_mw=13.574 synth_cells=33053
   SIGNOFF PASS ltssm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   ltssm_top   (12 jobs, about 35 min, beside the checks that read no sign-off result)
   PASS  placement, size, design, structure, grid, equiv, macros, crossings, parasitics, electrical,
         slack, corners, rtl, bench (16 of 16), coverage, gatesim, power, routing, ir, lvs,
         exceptions, clocks, constrained, sdc, mutants, drc (192 of 957 windows), levels,
         goals (3 of 3), record (25 of 25)
   figures setup +16.3 ps func SS, hold +4.0 ps func FF, port skew 26.5 ps, clock slew 47.4 ps,
         IR 1.14 % VDD and 1.03 % VSS at 131.93 mW, 41,606 placed cells, 26,934 synthesized
   SIGNOFF PASS ltssm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check was not applicable in this run: the clone lay in a folder where the
specification's locked limits are not found, so it compared nothing. The same limit files,
unchanged since, passed ``signoff run ... --only lock`` on both levels in the working checkout at
commit ``6fa371f`` (2 of 2 items each). Both levels' ``goals`` checks (the frozen outlines on
``die_area_um2``) passed.

Own checks
----------

From the same command's output, in the order it ran them:

.. code-block:: text

   check-floorplan-tile, check-floorplan-top: All floorplan checks passed
   check-bumps: signoff/ltssm_top.bumps.toml matches the floorplan
   fourstate: PASS
   check_timestamp: PASS (every timestamp bit of the 8 tiles is 3 register stages from the counter)
   check_scan_exceptions: PASS (the scan ports meet only scan inputs held by scan_en at 0 and chain ends)
   check_freeze: PASS (26 files equal the freeze manifest)
   check_views ltssm_tile: PASS, 26 of 26 items pass;  check_views ltssm_top: PASS, 25 of 25 items pass
   check-pin-tables: doc/pins.rst matches the pin orders and views
   flat_timing: func SS setup +0.5 ps, func FF hold +4.0 ps, shift FF hold +0.7 ps,
                tile registers' mean clock arrival 22.7 ps from the spine's;
                PASS (setup and hold met in every mode at every corner)
   scan_shift ltssm_tile: chains of 3,097 and 3,096 flops, 0 wrong bits; PASS
   scan_shift ltssm_top: chains of 24,776, 24,768, 8,049 and 360 flops, 0 wrong bits; PASS
   check_targets: PASS (16 targets, 0 failed, 0 not run)
     IR at 1.25 times peak power, both levels: 1.912 % VDD, 1.763 % VSS (at most 3 %)
     port registers around their mean arrival: tile 16.7 ps, top 26.5 ps (at most 30 ps)
     relock 243 ns, records per cycle 1, records lost 0, channels 5.67 um, tile utilization 60.3 %

No step printed ``signoff: ... failed``, and the command ended with status 0. Every figure above
equals the one of the released databases (runs/top-eco.rst, runs/tile-precoding-signoff.rst), so
the release rebuilds from the committed files alone with the thread counts pinned.

Not covered by this run: ``signoff run --release`` (it ran on the released databases before,
runs/top-eco.rst) and the ``--record`` form, which rewrites ``runs/signoff.csv``; the ``record``
checks of this run found every recorded figure unchanged (23 of 23 and 25 of 25). The top's files
were not compared byte for byte with the released top's, whose databases were not kept on this
machine; the comparison is by the figures above.
