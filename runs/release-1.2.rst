Release 1.2 build: modified training sets, LANE_ALT_INFO and the open link width
================================================================================

Release 1.2 changes the RTL for review rows X1 and X2 (specification, Standard and modified sets,
Training-set fields, Merge queue and Link trackers) and rebuilds both levels with release 1.1's
flow, floorplan, outlines, pin orders, power grid and constraints. The one flow setting that
changed is the ECO stage's hold allowance at the tiles' clock pins, 15 ps in place of 10 ps, from
release 1.1's measured view optimism (implementation guide, Patch rounds).

A clone of commit ``60ecacc`` in a folder beside the specification's lock, with ``build/`` a link
to an empty cache folder, ran ``make signoff SIGNOFF_JOBS=12`` on this machine (15 cores,
47 GiB) from 16:44:27 UTC. While it ran, the clone was brought forward (``git pull``) to
``8a0e2cb`` at 16:56, ``6f0187a`` at 17:04, ``2ebc5dc`` at 17:58 and ``6642188`` at 19:02. Those
commits change the testbench, the reference model, the documents, ``signoff/pending``, the CI
script and scripts that the flow does not read (``views_optimism.tcl``, ``check_targets.py``); no
RTL, flow, constraint or Makefile rule of a stage changed, so the databases are those of
``60ecacc``. The tile's sign-off run started at about 17:45, with the bench of ``6f0187a``,
before the four tests that kill the last changed-logic mutants (runs/bench-1.2.rst); the top's
sign-off run and the checks after it read ``6642188``. The command also ran beside other work
(bench and review simulations, a CI run), so its stage times are longer than on an idle machine.

Stage times
-----------

From each level's ``runtime.txt`` (seconds):

.. code-block:: text

   ltssm_tile  synth 35.4, floorplan 7.4, globalplace 109.6, place 21.3, cts 65.5, route 2800.7,
               finish 54.5, gds 5.8, views 36.4 + 34.3 + 38.4          (3,209 s, 53.5 min)
   ltssm_top   synth 21.0, floorplan 7.7, globalplace 62.8, place 19.0, cts 92.6, route 2428.0,
               repair 4775.5 (2 rounds), eco-extract 25.6, eco-1 2407.8, eco-2 2480.3, then
               finish, gds and views (about 12,400 s to the ECO stage's end, 20:58 UTC)

Release 1.1's command took 2 h 43 min, with one repair and one ECO round. This one needed two
rounds at both stages, because the first ECO round made timing worse (section Top), and the
top's ECO stage ended at 20:58, 4 h 14 min after the start.

Tile
----

The tile grew by 1,986 synthesized cells (35,039 against 33,053): per lane the classifier went
from 657 to about 970 cells and the field tracker from 1,613 to about 1,740, and the merge queue
holds a fifth slot per lane (code 5 stores 34 payload bits). It stands at 70.4% utilization after
its clock tree in the outline frozen at 58% (66.3% after placement in continuous integration,
release 1.1 about 60%), so the floorplan check's utilization item fails (``signoff/pending``).
Global routing had no overflow, and detailed routing ended with 0 violations after 2,801 s
(release 1.1: 1,455 s on an idle machine).

The tile's sign-off run (3 jobs, beside the top's flow) passed every check but ``record``, which
compares with release 1.1's row of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL ltssm_tile (not signed off): 27 passed; failed: record; not applicable: frozen,
     macros, antenna, rebuilt, levels, faults
   FAIL  record  18 of 23 items passed
     fail cell_area_um2: 5352.3, recorded as 4851.6 (within 97)
     fail power_mw: 12.891, recorded as 12.092 (within 0.242)
     fail synth_cells: 35039, recorded as 33053 (within 661)
     fail timed_endpoints: 28556, recorded as 25316 (within 506)
     fail wire_length_um: 1.9249e+05, recorded as 1.6124e+05 (within 3.22e+03)

The tile's clock tree is longer: the views give a mean arrival of 172.6 ps at SS from the clock
pin (135.2 ps TT, 115.5 ps FF), against 160.3 ps in release 1.1 and the release target of 170 ps.
The census splits the difference (``make clock-census``, means at SS with the port's driving
cell):

.. code-block:: text

                                      1.1      1.2
   port driver and wire               18.6     20.8
   tree buffers above the gates       67.1     68.1
   clock gates                        15.9     16.4
   tree buffers below the gates       32.5     33.3
   builder's delay buffers            31.9     40.4
   wires, leaf wire                   14.2     15.2
   mean                              180.3    194.2

Most of the 13.9 ps is the tree builder's delay buffers, which balance the 1,735 ungated
registers against the 5,262 behind clock gates (61.5 ps of delay buffers on the ungated ones).
The 40 gated slot banks of the merge queue, ten more than in release 1.1, set the depth that the
rest is balanced to. No change of the tree was tried in this release, so the target stays open
in ``signoff/pending``.

Top
---

The top synthesized to 27,138 cells (26,934 in release 1.1), both link trackers about 100 cells
larger. Its route stage read setup +60.9 ps and hold -9.4 ps before repair, as in release 1.1.

The repair stage needed two whole-die rounds (FF hold -12.3 ps before, -2.9 ps after the first
round, +4.5 ps after the second; 468 and 84 hold buffers). Each round routed every net again in
about 36 minutes.

The ECO stage then failed. The tiles' longer tree moved the top's clock: the port registers'
mean arrival was 339.2 ps at SS before the stage (309.2 ps in release 1.1), with the farthest
register at +32.7 ps from the mean (23.4 ps in release 1.1). With the stage's 25 ps window, 165
port registers were moved to other leaves (none in release 1.1), and the stage chose leaves by
their registers' arrival before the move, with no limit on how many registers a leaf takes: 63
went to ``clknet_4_15__leaf_clk_trunk_early7_out``, 41 to ``clknet_leaf_1_clk_trunk_tap5_out``
and 30 to ``clknet_leaf_22_clk_trunk_tap3_out``. Those leaves' arrival rose with the load:

.. code-block:: text

   before  SS: worst setup +66.6 ps, worst hold +19.3; FF: hold +4.5; port registers at most 32.7 ps
   after1  SS: worst setup +63.6 ps, worst hold -32.2; FF: hold -55.7; at most 56.5 ps
           (u_output_queue/record_data[56]_reg at +49.2 ps SS, +56.5 ps FF)
   after2  SS: worst setup  -2.1 ps, worst hold +19.5; FF: hold  -9.6; at most 54.0 ps

The second round repairs but does not move registers again, so the spread stays. The top leaves
the ECO stage with setup -2.1 ps at SS, hold -9.6 ps at FF and port registers 54.0 ps from the
mean, so it is not signed off by this build. The fault is in the ECO stage's choice of leaves,
which release 1.1's top never exercised. The fix and the builds that tried it are in section
Second build of the top.

The top's sign-off run in the command (12 jobs) read, by the time this record was written
(21:17 UTC):

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, crossings, parasitics,
         electrical, corners, macros, rtl, bench (16 of 16), coverage, gatesim (24 of 24), power,
         routing, ir, lvs, exceptions, constrained, sdc
   FAIL  slack   33 of 36 items passed
         fail setup/func/SS: -0.001628 ns, record_ready to u_output_queue/record_data[32]_reg/D;
              2 of 19004 endpoints miss
         fail hold/func/FF: -0.009856 ns, record_ready to u_output_queue/record_data[57]_reg/D;
              5 of 18999 endpoints miss (the same in shift mode)
   FAIL  clocks  12 of 16 items passed
         fail slew/func/TT: 191.46 ps (at most 60), u_output_queue/record_data[80]_reg/CLK;
              72 of 8477 pins over (the same in shift mode)
         fail port_skew/func/TT/line_clk: 0.050097 ns (at most 0.05); 3 of 1449 over
         fail port_skew/func/FF/line_clk: 0.054046 ns (at most 0.05); 22 of 1449 over

When the command was stopped at 21:19 UTC, to measure continuous integration on an idle machine
before the session ended, ``drc`` had written 57 of its 192 windows and given no verdict, and
``record`` had not run. The checks after the sign-off runs had reached ``check-changed-logic``,
whose two Verilator builds were compiling; the own checks that had run passed (four-state,
timestamp, scan exceptions, freeze, bumps, views, pin tables, the top's floorplan), except the
tile's floorplan check on its utilization item (66.3%). Flat timing, ``views-optimism``, scan
shift, the clock census and the target table of this build did not run.

Every failure is at the output queue's record registers, the registers that the ECO stage hung
on the overloaded leaves: their clock slew of 191 ps is the load of 63 and more registers on one
leaf buffer. ``record`` will fail as well, since the top's row of ``runs/signoff.csv`` holds
release 1.1's figures. These rows stand in ``signoff/pending``.

Second build of the top: retimed clock taps
-------------------------------------------

The far port registers sat under whole taps of the clock trunk, not on single leaves. On the
repaired top above (``5_repaired.odb`` and its extraction), at SS, the output queue's tap
(``clk_trunk_tap7``) held its 135 port registers 22.5 to 32.7 ps after the mean, and the early
taps of tiles 5 and 3 (164 lane input registers each) held theirs 20.7 to 31.0 and 9.3 to
29.5 ps before it. Every leaf buffer under those taps was within a few picoseconds of its
neighbours, so moving registers between leaves could only overload the few leaves near the mean.
The ECO stage now retimes whole taps first, by editing the delay stage that the trunk's balance
put ahead of each, and bounds the registers that a leaf takes from others at 4 (implementation
guide, ECO of the top). Each version below started from the same repaired top, in a copy of this
build's folder, with the RTL and every earlier stage unchanged; make ran only the ECO stage and
the stages after it.

.. code-block:: text

   fb3d9c8  round 1: took out the output queue's stage (trials read 24.1 ps, with no wire on the
              tap's new input); routed: that tap +0.8 to +11.6 ps, tile 5's early tap -30.4 to
              -20.4 ps, FF hold -5.1 ps; round 2 repaired: SS setup +56.0, FF hold +1.6 ps,
              port registers at most 30.3 ps from the mean (SS), mean 338.9 ps
   8494fc3  round 1: took out the output queue's stage and added one at tile 5's early tap
              (trials with the extraction renamed: 24.2 ps); routed: SS setup +51.2, FF hold
              -9.4 ps, at most 28.8 ps (tile 3's early tap), mean 339.9 ps
            round 2: added stages at the early taps of tiles 3 and 4 (trials: 22.4 ps); routed:
              SS setup +49.9, FF hold -0.7 ps, at most 21.6 ps, mean 340.5 ps
   e178644  round 3 on round 2's database, as make runs it with three rounds: no tap beyond the
              window, repairs only; results in section Sign-off of the second build

The first version's trials read a tap whose stage was taken out with no wire on its new input,
since a pin that joins a net has no place in the net's extraction: they put the output queue's
tap 57 ps earlier, and the routed round read 23 ps (the trunk's net from ``clk_trunk_d2_8``
reached the tap's input 32.1 ps after its driver at SS, where it had reached the stage's input
20.4 ps after it). With the stage's name given to the tap in the extraction's name map, the trials
read 21.8 ps on that wire; the rest of the gap is the trunk's net routed again in the round,
after which its other loads (``clk_early_delay0_0``) also arrived 5 to 6 ps later. That is why
later rounds only add stages, whose inputs join the short net behind an existing stage: their
trials read 25.8 and 22.4 ps in round 2, and the routed round read 21.6 ps.

The sign-off run (12 jobs, ``--record``) on the second version failed ``slack``; the 20 other
checks that had finished passed, and it was stopped before ``drc``, ``clocks``, the mutants and
``record`` ended, so it wrote no figures:

.. code-block:: text

   FAIL  slack  34 of 36 items passed
         fail hold/func/FF: -0.000705 ns, u_timestamp/link_time[54]_reg/QN to
              g_tile[3].u_lane_input/tile_rate[11]_reg/SI; 1 of 18999 endpoints miss
         fail hold/shift/FF: the same path

That is the one miss that the ECO's own timing had reported after its second round, on the
scan input of a register under the stage added in that round, so the stage now runs up to three
rounds (``ECO_ROUNDS``, commit ``e178644``). The first version's sign-off run (3 jobs, without
``--record``) read no miss in ``slack`` or ``clocks`` (port skew 30.3 ps against sign-off's 50 ps,
above the specification's 30 ps; both checks failed only because ``signoff/pending`` still listed
their rows), passed 23 other checks, and was stopped with ``drc`` at 164 of 192 windows and the
mutants running.

Sign-off of the second build
----------------------------

In the folder of the third version (``e178644``; ``make finish-top`` ran finish and GDS on round
3's database, 59.5 + 10.1 s), each run with its own ``--out``:

.. code-block:: text

   02:21 ltssm_top --record (12 jobs)   SIGNOFF FAIL: 28 passed; failed: levels ("ltssm_tile: no
         run of its own has judged this GDS"), since the tile's run folder had been removed from
         this copy of the build folder; with no tile run, its power counted only the top's own
         cells (19.94 mW). Its figures were not kept.
   02:48 ltssm_tile (10 jobs)            SIGNOFF PASS ltssm_tile: 28 passed, record compared with
         the tile's row recorded from the 60ecacc build
   02:59 ltssm_top --record (10 jobs)    SIGNOFF PASS ltssm_top: 29 passed; 23 figures written
         to runs/signoff.csv, which this commit holds

The top's sign-off figures (``report.json``): setup +51.7 / +159.7 / +213.9 ps at SS / TT / FF,
hold +22.7 / +11.5 / +4.9 ps, the same in shift mode; port skew 24.5 ps; clock slew 30.1 ps;
mean clock arrival 340.9 ps at SS; power 123.07 mW at the peak window (6.49 mW in the top's
clock, 103.13 mW in the eight tiles), 5.6% above release 1.1's 116.53 mW; static IR 1.08% at
peak; 0 DRC violations on the 192 windows drawn; 33,482 placed cells, 5,355.6 um2; mutants 100%
and 100% in control; coverage 99.00% of lines and 98.45% of branches.

The checks after it, on the same folder (beside the top's second run, which wrote its own
``--out``): ``make flat-timing`` PASS (setup +24.5 ps at SS, hold +3.5 ps at FF, in both modes;
the tiles' registers 27.6 ps after the top's at SS and 29.1 ps at FF); ``make scan-shift`` PASS;
``make clock-census`` of both levels (top: 2,992 hold buffers, mean 340.9 ps at SS);
``make views-optimism`` FAIL: hold into tile 7 at FF reads up to 17.5 ps easier through the
tile's view than flat, over the ECO stage's 15 ps allowance on 20 of 40 paths into the tiles,
while out of the tiles the repair stage's 0.89 derate reads at least 5.0 ps more pessimistic than
flat. The allowance measured on release 1.2's final databases is therefore 17.5 ps; the build
meets hold in flat timing (+3.5 ps), so the shortfall is margin, and it is listed in
``signoff/pending``. The target table (``scripts/check_targets.py`` with ``--reports`` on a folder
that links the two passing runs) read:

.. code-block:: text

   top port registers around their mean       at most 30 ps     24.5 ps
   tiles' registers against the spine's       at most 30 ps     29.1 ps (release 1.1: 42.0)
   top mean clock arrival at SS               at most 330 ps    340.9 ps   (miss)
   tile mean clock arrival at SS              at most 170 ps    172.58 ps  (miss)
   top hold buffers                           at most 5200      2992
   IR, both levels at 1.25 times peak         at most 3%        VDD 1.838%, VSS 1.688%
   top power at the peak window               below 131.93 mW   123.07 mW
   tile utilization                           58% +-3           66.3%      (miss)
   views' hold optimism                       every path        17.5 ps against 15 (miss)
   changed-logic mutants                      every one         no verdict (not run in this
                                                                folder; CI: 19 of 19)
   make signoff from an empty build/          at most 5 h       not measured: this build ran
                                                                in parts (the table read 10.75 h
                                                                from the first command's start)

The ECO stage of this build took 2,859 s (round 1), 2,442 s (round 2) and 3,083 s (round 3),
each beside other runs; each round routes the whole die again in about 37 minutes.

Release 1.1 against release 1.2
-------------------------------

Sign-off's figures (``report.json``) of release 1.1's build (runs/release-1.1.rst) and of this
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.1
     - Tile 1.2
   * - synthesized cells, placed cells, cell area
     - 33,053, 34,414, 4,851.6 um2
     - 35,039, 36,632, 5,352.3 um2
   * - utilization (sign-off)
     - 63.9%
     - 70.5%
   * - mean clock arrival, SS / TT / FF (sign-off's, with the port's driving cell)
     - 180.3 / 138.4 / 116.1 ps
     - 194.2 / 148.9 / 124.8 ps
   * - mean from the clock pin in the views, SS / TT / FF
     - 160.3 / 125.7 / 107.4 ps
     - 172.6 / 135.2 / 115.5 ps
   * - port registers around their mean (port skew), SS; clock skew, clock slew
     - 13.8 ps; 36.4 ps, 32.0 ps
     - 15.7 ps; 52.6 ps, 28.6 ps
   * - setup, functional mode, SS / TT / FF
     - +39.2 / +322.1 / +380.7 ps
     - +30.1 / +294.8 / +355.2 ps
   * - hold, both modes, SS / TT / FF
     - +28.1 / +17.4 / +9.2 ps
     - +30.0 / +18.1 / +8.7 ps
   * - power at the peak window (TT), of it in the clock network
     - 12.09 mW, 3.72 mW
     - 12.89 mW (+0.80 mW, +6.6%), 4.04 mW
   * - internal, switching, leakage
     - 8.01, 4.00, 0.083 mW
     - 8.51, 4.29, 0.095 mW
   * - static IR drop at peak, VDD
     - 0.383%
     - 0.386%
   * - hold buffers (census)
     - 998
     - 1,101
   * - wire
     - 161,240 um
     - 192,489 um
   * - coverage, lines and branches
     - 99.3%, 98.5%
     - 99.31%, 98.97%

The top's figures of release 1.2 are those of the flow's own reports above; sign-off's are in
section Top.

Bench runs, mutants and coverage
--------------------------------

Three runs are new and four of release 1.1's changed (runs/bench-1.2.rst). Sign-off allows twelve
bench entries, so each new run follows a release 1.1 run in the same simulation:
``training,cxl``, ``fields,modified`` and ``line_reset,width_reset``.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1's RTL
     - Release 1.2's RTL
   * - ``modified`` (new)
     - fails: ``ERROR edge 195: source 15 code 2 stamp 79 payload 006c03ef7f7, expected
       004c03ef7f7`` (the Polling set read as a modified TS1)
     - passes
   * - ``cxl`` (new)
     - fails: ``ERROR edge 190: source 29 code 2 stamp 84 payload 006c03ef7f7, expected
       004c03ef7f7``
     - passes
   * - ``width_reset`` (new)
     - fails: ``ERROR edge 1169: source 33 code 8 stamp 447 payload 00000400283, expected
       00000000083`` (width 2 from the lanes that found their seeds first)
     - passes
   * - ``training``, ``polarity``
     - fail, by design: their alternate-protocol sets are now modified sets in the new layout
     - pass
   * - ``backpressure``, ``fields``
     - fail, by design: sets with 11b in symbol 5 at 8 GT/s and above are standard
     - pass
   * - the other six of release 1.1
     - pass
     - pass

``make check-changed-logic`` (in continuous integration and in ``make signoff``) builds the RTL
once with 19 mutants of the changed logic, selected at run time, and once as release 1.1's RTL
(``tests/cases/release-1.1-rtl.patch``). A clean clone of ``7e01ec2`` gave:

.. code-block:: text

   check_changed_logic: PASS (19 of 19 mutants killed, 3 of 3 new runs fail on release 1.1)

Before the four tests of runs/bench-1.2.rst (Survivors) it read ``FAIL (15 of 19 mutants killed,
3 of 3 new runs fail on release 1.1)``; the survivors were ``standard_first``,
``information_filter``, ``information_slot_order`` and ``width_collect_recovery_only``. The check
was also seen to fail on a mutant that changes nothing (``SURVIVED``) and on a patch that does not
apply.

Sign-off's own mutant draw: the tile 28 of 30 (93.3%) and 100% in control; the top in continuous
integration passed both bars (``PASS mutants 2 of 2 items``). Coverage: the tile 99.31% of lines
and 98.97% of branches (its sign-off run), the top 99.00% and 98.46% (bench with the four new
tests). RTL simulation of the twelve entries: 9.3 s (the tile's sign-off run).

Review
------

An independent review of the changed specification and RTL reported six faults (doc/design_review.rst,
rows Y1 to Y6). Y4 and Y5 were text, corrected; Y6 is measured above. Y1 to Y3 are faults of the
width rule that still fail on this RTL, shown in harnesses outside the bench; they are listed in
``signoff/pending`` and not covered by a bench run.

Record and release runs of the tile
-----------------------------------

On the same build folder, each run with its own ``--out`` and 3 jobs, beside the top's flow:

.. code-block:: text

   ltssm_tile --record   SIGNOFF PASS ltssm_tile: 27 passed; not applicable: ..., record
                         (21 figures were written to runs/signoff.csv)
   ltssm_tile --release  SIGNOFF PASS ltssm_tile: 28 passed; record 23 of 23

The tile's row of ``runs/signoff.csv`` changed in cell area (4,851.63 to 5,352.26 um2), power
(12.092 to 12.891 mW), synthesized cells (33,053 to 35,039), timed endpoints (25,316 to 28,556),
wire (161,236 to 192,489 um), setup (+39.2 to +30.1 ps) and hold (+9.2 to +8.7 ps). The top's row
was not recorded, since the top fails sign-off; it still holds release 1.1's figures.

Continuous integration
----------------------

A clean clone of ``edf079b`` passed ``.ci/run`` with an empty HOME and the default 8 jobs on an
otherwise idle machine in 1,309 s (21 min 49 s): 13 passed, 0 failed and the floorplan check
open, since it failed only on its utilization item, which ``signoff/pending`` lists. The longest
steps were the top's function checks (565 s) and the changed-logic check (349 s), which is new in
release 1.2 and takes the run about 2 minutes past the 20 minutes aimed at. A clean clone of
``6e22050`` on 3 jobs, niced beside the build, took about 1,870 s with the same result.

A clean clone of ``e178644``, where the changed-logic check runs beside the top's function checks,
passed ``.ci/run`` with an empty HOME on 3 jobs (``CI_JOBS=3``, ``CHANGED_LOGIC_JOBS=3``), niced
beside the top's third ECO round and its sign-off runs, in 1,849 s: 13 passed, the floorplan check
open as above. The top's function checks took 1,320 s there. A clean clone of ``e979c9c`` on an otherwise idle
machine with the default 8 jobs passed in 1,261 s (13 passed, 1 open), about a minute past the
20 minutes aimed at (1,309 s before the change).

Closing run
-----------

A clone of commit ``9b9bc55`` in a folder beside the specification's lock, with ``build/`` a link
to an empty cache folder, ran ``make signoff SIGNOFF_JOBS=12`` on this machine (15 cores,
47 GiB) from 04:13:32 to 09:58:29 UTC: 344 min 57 s (5.75 h in the target table). At that commit
``runs/signoff.csv`` holds both rows recorded from the record build above (the tile of
``60ecacc``, the top with the ECO stage of ``e178644``); no RTL, flow, constraint or Makefile rule
changed between those commits and ``9b9bc55``. Beside the command ran only the two release runs
below, each with 3 jobs: the tile's from 05:32 to 06:04 (beside the top's route stage) and the
top's from 09:19 (beside the top's sign-off run and the checks after it).

Stage times, from each level's ``runtime.txt`` (seconds):

.. code-block:: text

   ltssm_tile  synth 57.7, floorplan 11.1, globalplace 126.6, place 23.9, cts 65.8, route 2688.9,
               finish 58.4, gds 7.5, views 39.5 + 36.7 + 41.2                (3,157 s, 52.6 min)
   ltssm_top   synth 25.0, floorplan 10.9, globalplace 62.7, place 19.4, cts 95.2, route 2729.8,
               repair 5122.5 (2 rounds), eco-extract 19.4, eco-1 2524.6, eco-2 2135.2,
               eco-3 2358.3, finish 57.8, gds 9.5                          (15,170 s, 4 h 13 min)
   ltssm_tile sign-off run (3 jobs), beside the top's flow                05:06 to 05:32
   ltssm_top sign-off run (12 jobs), beside the checks that read no
     sign-off result                                                     09:19 to 09:43 (drc 1,398 s)
   checks after it (flat timing, views' optimism, scan shift, census,
     target table)                                                       09:43 to 09:58

The command missed the 5 hours aimed at by 45 minutes. The top's route stage and its two repair
and three ECO rounds, each of which routes the whole die, took 14,870 s (4 h 8 min) of it, and the tile's detailed route took 2,689 s against release 1.1's 1,455 s for 1,986 more
cells in the same outline (70.5% routed against 63.9%).

Every database came out as in the record build: the repair stage changed 478 and then 84 cells
(FF hold -12.3, -2.9 and +4.5 ps after each round), and the ECO rounds read, as in the record
build, port registers at most 28.8, 21.6 and 21.9 ps from the mean and FF hold -9.4, -0.7 and
+5.0 ps after rounds 1, 2 and 3. The command's verdicts:

.. code-block:: text

   SIGNOFF PASS ltssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults (record 23 of 23)
   SIGNOFF PASS ltssm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     (record 25 of 25; levels 1 of 1)
   figures (top): synth_cells=27138 cell_area_um2=5355.6 wire_length_um=4.3912e+05
     power_mw=123.07 setup_slack_ns=0.051662 hold_slack_ns=0.004853 timed_endpoints=38343
   own checks that pass: check-floorplan-top, check-bumps, fourstate, check-timestamp,
     check-scan-exceptions, check-freeze (26 files), check-views (26 and 25 items),
     check-pin-tables, check-changed-logic (19 of 19 mutants killed, 3 of 3 new runs fail on
     release 1.1), flat-timing (setup +24.5 ps SS, hold +3.5 ps FF, both modes; the tiles'
     registers 27.6 ps after the spine's at SS, 29.1 ps at FF), scan-shift, clock-census of
     both levels
   own checks that fail, each only on items of signoff/pending:
     check-floorplan-tile   FAIL utilization 66.3% (target 58% +-3)
                            (check_floorplan_utilization)
     views-optimism         FAIL (20 failures in 40 paths into the tiles and 40 out of them);
                            into tile 7 up to 17.5 ps against 15.0 (check_views_optimism)
     check-targets          FAIL (49 targets, 5 failed, 0 not run): tile utilization 66.3%,
                            top mean arrival 340.9 ps, tile mean 172.58 ps, views' optimism
                            17.5 ps, make signoff 5.75 h (check_targets)

The command ends with make's status 2, since those three checks fail; sign-off itself said SIGNOFF
PASS at both levels, the record compared.

On the same build, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/ltssm_tile.toml --release -j 3 --out build/signoff/release-tile
     SIGNOFF PASS ltssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
     levels, faults (record 23 of 23; 31 min)
   signoff run signoff/ltssm_top.toml --release -j 3 --out build/signoff/release-top
     SIGNOFF PASS ltssm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     (record 25 of 25; 09:19 to 11:38, mutants 4,637 s and drc 4,701 s on 3 jobs)

``runs/figures/top_routed.png`` is drawn from this run's top GDS by ``scripts/layout_picture.py``
(1600 pixels wide, GDS layers up to 70, M7).

What was not run
----------------

- In the first build's command, flat timing, the views' hold optimism, scan shift, the clock
  census and the target table did not run (the command was stopped); they ran on the second build
  of the top (section Sign-off of the second build).
- The closing run's own checks that fail are listed above, each with its row of
  ``signoff/pending``; they were not waived.
