Implementation
==============

The block is built in two levels in ASAP7. The tile, ``ltssm_tile``, is hardened once and placed
eight times in a row along the south edge of the top, ``ltssm_top``, under a spine that carries
the lane input registers, the timestamp, the link trackers and the record arbiter. This guide
describes the floorplan, the pin order, the clock structure, the power grid and the port budgets
of both levels, and how the flow builds them. The figures of each run are in the run records.

Building
--------

The flow is Yosys and OpenROAD, one Tcl script per stage, driven by ``make`` from the root of the
checkout. Each stage reads the database of the stage before it and writes its own under
``build/<level>/``. The settings of a level are in ``flow/ltssm_tile.tcl`` and
``flow/ltssm_top.tcl``, grouped by stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Writes
   * - ``synth-tile``, ``synth-top``
     - synthesis (``flow/synth.tcl``)
     - ``1_synth.v``, cells per unit in ``synth_stat.txt``
   * - ``floorplan-tile``, ``floorplan-top``
     - die, rows, taps, pins, power grid (``flow/floorplan.tcl``)
     - ``2_floorplan.odb``
   * - ``globalplace-tile``, ``globalplace-top``
     - scan flops, port buffers, global placement, chains (``flow/globalplace.tcl``)
     - ``3_globalplace.odb``
   * - ``place-tile``, ``place-top``
     - repair and detailed placement (``flow/place.tcl``)
     - ``3_placed.odb``, reports in ``reports/``
   * - ``cts-tile``, ``cts-top``
     - clock tree, at the top with the tiles' clock trunk (``flow/cts.tcl``, ``flow/trunk.tcl``),
       then setup and hold repair at SS and FF
     - ``4_cts.odb``; at the top also ``4_cts_tree.odb`` before repair
   * - ``route-tile``, ``route-top``
     - global and detailed routing (``flow/route.tcl``)
     - ``5_routed.odb``
   * - ``repair-top``
     - slew, setup and hold repair on the routed top at SS, TT and FF with extracted parasitics,
       then the changed nets routed again, in rounds until nothing misses (``flow/repair.tcl``,
       ``flow/patch.tcl``)
     - ``5_repaired.odb``, misses before and after each round in ``repair/``
   * - ``eco-top``
     - the port registers' clock leaves and hold at the tiles' inputs on the repaired top, then
       repair and routing again as in a repair round (``flow/extract.tcl``, ``flow/eco_top.tcl``,
       ``flow/patch.tcl``)
     - ``5_eco.odb``, the moves, misses and port-register spread in ``eco/``
   * - ``finish-tile``, ``finish-top``
     - final database, DEF and netlist (``flow/finish.tcl``, from ``5_routed.odb`` for the tile
       and ``5_eco.odb`` for the top), then GDS with KLayout (``flow/gds.sh``); the top's GDS
       takes the tile's
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.gds``
   * - ``eco-tile``
     - hold repair on the routed tile with extracted parasitics, patch routing and GDS
       (``flow/extract.tcl``, ``flow/eco.tcl``, ``flow/gds.sh``); the patch routing has not yet
       completed a run
     - ``7_eco.odb``, ``7_eco.def``, ``7_eco.v``, ``7_eco.gds``
   * - ``views-tile``
     - abstract, one Liberty view per corner and the mean clock latency per corner
       (``flow/views.tcl``)
     - ``views/ltssm_tile.lef``, ``views/ltssm_tile_<corner>.lib``,
       ``views/ltssm_tile_<corner>.latency``
   * - ``ci-flow``
     - the tile through global placement, then ``flow/checks.tcl`` in both modes
     - ``reports/checks.<mode>.txt``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` on both placed levels
     -

A stage runs again when the content of one of its inputs changes, not its date. Each stage keeps
a stamp (``<stage>.stamp``) with the hash of its scripts, settings, constraints and the database
it reads, and the stamp is rewritten only when that hash changes. A fresh checkout of unchanged
files therefore rebuilds nothing that is already in ``build/``. Every OpenROAD run uses 4 threads, and
the routing and repair stages 12, pinned so that runs repeat (``OPENROAD`` and ``OPENROAD_ROUTE``
in the Makefile pass the count to ``flow/open.tcl``). A stage that fails leaves no database
behind, so that ``make`` runs it again.
The run time of each stage is appended to ``build/<level>/runtime.txt``.

The top reads the tile through its abstract and its Liberty views, so the top's stages build the
tile views first. They come from the tile's final database (``TILE_VIEWS_SOURCE=6_final``), one
corner to an OpenROAD session, with extracted parasitics and the clock propagated, so that every
arc carries the tile's clock latency, and without a driving cell on the tile's inputs. Continuous
integration, which does not route the tile, reads views of the placed tile
(``TILE_VIEWS_SOURCE=3_placed``), whose clock is ideal; timing at the top is then an estimate.
Top synthesis reads the view only for the tile's ports, so it follows the tile's port list and not
its timing.

``ci-flow`` fails on an endpoint that no constraint reaches, on a constraint that matches no
object, and on a supply pin that is on no net or a grid that does not reach its pins. In shift
mode the check frees ``test_mode`` again, because OpenSTA passes no rising clock edge through a
clock gate whose test enable is held at 1 and would report the gated registers as unclocked.

A change to the tile's RTL that is meant to keep its function, such as an area change, is
checked with ``make check-tile-lockstep``. Each of the 12 bench runs of the top is simulated with
a copy of release 1.2's tile beside each of the eight tiles. The copy's modules and package carry
the prefix ``release_1_2_``, and a checker bound into ``ltssm_tile`` gives it the same inputs.
At every falling edge of ``line_clk``, from the first rising edge that samples ``line_rst_n``
released, it compares all 11 output ports, ``scan_out`` included. Verilator starts every variable
at 0, so both tiles leave reset with the same register values. A run passes when the bench prints
BENCH PASS and no port of any tile differed. The first difference of each port and tile is printed
with its time and both values, and ``build/checks/tile_lockstep/logs/`` holds each run's log.

Release 1.2's RTL is this checkout's RTL with ``tests/cases/release-1.2-rtl.patch`` applied. You
must run ``make release-1.2-patch`` after each commit that changes ``rtl/``, since a patch that
does not apply fails the check. Before that, you can set ``LOCKSTEP_REFERENCE`` to a folder whose
``rtl/`` holds release 1.2's RTL (``git archive 9b9bc55 rtl`` unpacked there). The check also fails
when the tile's port list differs from release 1.2's in name, width or order. To see it fail, run it
with ``LOCKSTEP_MUTATION=1``, which inverts bit 0 of the merge queue's record stamp in the
simulated tile.

The repairs of the aligner and the merge queue change the tile's outputs, so the check carries
them into the reference. ``tests/cases/tile-repairs-rtl.patch``, written by ``make
tile-repairs-patch``, is applied to release 1.2's RTL after the release patch, and
``LOCKSTEP_REPAIRS`` names another patch, or none when set empty. Without the repairs the
reference differs from the tile in 9 of the 12 runs, most of them on the tracker outputs that
follow the aligner's first marker word, which now comes a word later.

Synthesis
---------

Synthesis keeps the boundaries of the main units, so that ``synth_stat.txt`` and the placement
reports give cells per unit. At the top it also keeps every ``pipeline_delay``, because a flat
synthesis merges the equal register stages that deliver the timestamp, reset and configuration
to each tile, and one register would then drive all eight tiles across the die. Small wrappers
(clock gates, synchronisers) are flattened into their parents. Flops are mapped to ``DFFHQNx1``, whose scan twin ``SDFHx1`` has the same footprint
height and the same inverted output. ``DFFHQx4``, the kit's default, has no scan twin and is
never used. Logic is mapped by ABC against the slow corner for the 1000 ps period, with the
Kogge-Stone carry map for adders and without the kit's full-adder cells.

Clock gates are instantiated by the RTL through the ``clock_gate`` wrapper, so synthesis adds
none. The reset synchroniser keeps its two asynchronous-reset flops, which have no scan twin and
stay out of the chains.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to LVT only, so every flop is LVT. The tile's clock buffers are SLVT and the top's
are LVT. Timing repair may swap a cell to SLVT on a critical path, and hold repair inserts the LVT
hold cell ``HB4xp67`` (see Clock structure). RVT is not used. The specification allows at most 35%
SLVT cells, and ``check-floorplan`` holds each placed level to that. The tile's 668 SLVT clock
buffers are 2% of its cells. They leak about 25 uW more at TT than LVT ones would (a ``BUFx12f``
leaks 40.8 nW in SLVT and 4.0 nW in LVT), which is small against the clock power that the shorter
tree saves.

Scan
----

Each ``DFFHQNx1`` is replaced by ``SDFHx1`` of the same flavour in the database before global
placement, with its scan enable on ``scan_en``. After global placement the flops of one clock
are split into chains from west to east. Within a chain, the flops behind one clock gate stay
together, so that neighbours share a branch of the tree and need little hold repair. The groups
follow each other in rows of 5 um by their centres, alternating direction, and so do the flops in
each group. The chain is then stitched ``scan_in`` to ``scan_out`` through the ``SI`` pins. The tie cell that the RTL uses for each ``scan_out`` is replaced by a
buffer from the last flop of the chain. Because ``SDFHx1`` has only an inverted output, a chain
inverts data at every flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Contents
   * - tile
     - 0
     - the western half of the flops by position
   * - tile
     - 1
     - the eastern half of the flops by position
   * - top
     - 0 and 1
     - tile k chain c for k = 0 to 7, in series as the RTL connects them
   * - top
     - 2
     - the top's own ``line_clk`` flops
   * - top
     - 3
     - the top's own ``fabric_clk`` flops

No chain ends on the first stage of a synchroniser. The flow leaves ``scan_en`` and
``test_mode`` free during repair, so that the chain paths get hold repair at the fast corner, and
it drops the paths that start at those two ports, which sign-off holds constant in every mode.

Tile floorplan
--------------

The core was sized from the synthesis of the RTL of ``f4f53ab``: the cell area, plus the growth
of every flop to its scan twin, at 58% utilization and a width of 1.2 times the height, rounded to
the site (0.054 um) and the row (0.27 um). That outline was frozen with the RTL
(``frozen_core`` in ``flow/ltssm_tile.tcl``), and later changes must fit in it. A margin of
1.08 um separates the core from the die on every side.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``f4f53ab`` (sized the core)
     - ``2aa26ae`` (with precoding)
   * - cells after synthesis
     - 31,484
     - 33,053
   * - cell area after synthesis
     - 3,978 um2
     - 4,130 um2
   * - growth to scan flops
     - 450 um2
     - 452 um2
   * - core
     - 95.85 x 79.65 um
     - the same
   * - die
     - 98.01 x 81.81 um
     - the same
   * - utilization after placement
     - 58.4%
     - 60.3%

Taps, port buffers and tie cells add about 1% to the utilization, and timing-driven placement
removes about as much in buffers, so no allowance above the scan growth was needed. The four lanes run as vertical slices from the north
edge southward, lane 0 at the west, and the merge queue sits below the middle of the pin edge
where the record pins are.

Tile pins
~~~~~~~~~

Every signal pin of the tile is on M5 on the north edge, two tracks apart, and clear of the M5
power straps. The order is kept in ``flow/ltssm_tile.pins``, which the floorplan reads. Each line
of that file is a group, placed centred over its anchor and pushed aside where groups would meet.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Anchor
     - Pins
   * - lane 0
     - over slice 0
     - ``lane_data[31:0]``, ``lane_k[3:0]``, ``lane_valid[0]``, ``lane_eidle[0]``, ``lane_rate[2:0]``
   * - lane 1
     - over slice 1
     - the same bits of lane 1
   * - middle
     - middle of the edge
     - ``tracker_*``, ``config_*``, ``tile_index``, ``timestamp``, ``line_rst_n``, ``line_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``record_ready``, ``record_valid``,
       ``record_data``
   * - lane 2
     - over slice 2
     - the same bits of lane 2
   * - lane 3
     - over slice 3
     - the same bits of lane 3

Within a group, bits run from the least significant at the west. The order was frozen with the
RTL at commit ``f4f53ab``, since the top places its lane pins over these.

Top floorplan
-------------

The eight tiles stand R0 in one row along the south edge of the core, ``u_tile0`` at the west.
Their pitch is the whole number of top M7 strap pitches (5.184 um) nearest to the tile width plus
a 5 um channel, so every tile sees the same grid. The channels are plain routing channels: the
rows in them are removed and no cell is placed there. Above the tiles runs the spine, 20 um tall,
and east of the last tile a head of 30 um holds the register block and the output queue.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - tile (from its abstract)
     - 98.01 x 81.81 um
   * - tile pitch
     - 103.68 um (20 strap pitches)
   * - channel
     - 5.67 um (at most 12)
   * - spine
     - 20 um
   * - head
     - 30 um
   * - core
     - 859.46 x 102.06 um
   * - die
     - 861.62 x 104.22 um

The strap pitch of 5.184 um is a whole number of M5 and M6 tracks and of sites, so a tile placed
at a whole pitch keeps its pins on the top's tracks.

The rows of the spine start 1.08 um above the tiles, and the grid's halo around the tiles is
0.9 um, so that every M5 strap reaches down to the spine's lowest rail. With the same 1.08 um for
both, that rail lay on the grid's edge, got no via over any tile and was fed only from the
channels, which cost 3.2% of drop on VDD above tile 0 (runs/top-ir-rows.rst). With 1.0 um, 66 of
the 160 VDD straps over the tiles still stopped one rail up, in a span of about 50 um over each
tile, and a clock buffer in that span dropped 1.95% of VDD (runs/release-1.3.rst, Top's lowest
rail).

Top pins
~~~~~~~~

The order is kept in ``flow/ltssm_top.pins``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Place
   * - north (M5, four tracks apart)
     - lane k: ``lane_data[32k+31:32k]``, ``lane_k[4k+3:4k]``, ``lane_valid[k]``,
       ``lane_eidle[k]``, ``lane_rate[3k+2:3k]``
     - centred over the tile's own lane k pins, lanes 0 to 31 west to east
   * - north
     - ``line_rst_n``, ``line_clk``
     - middle of the edge, between lanes 15 and 16
   * - north
     - ``record_ready``, ``record_valid``, ``record_data[127:0]``
     - over the head at the east end
   * - east (M4, eight tracks apart)
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``fabric_rst_n``, ``fabric_clk``,
       AHB-Lite inputs, then ``hreadyout``, ``hresp``, ``hrdata``
     - middle of the edge, south to north

Clock structure
---------------

``line_clk`` enters at the middle of the north edge of each level, and OpenROAD's clock tree
synthesis builds the tree of each level. Clock wires are estimated with the resistance of the
layer that carries them (``clock_wire_layer``: M5 in the tile, M6 at the top), since the kit's
default for clock wires (51 ohm/um) is about three times that of M5. The tile routes them on M4
and above, the top on M6 and M7. Clock gates are the kit's ``ICGx2`` behind the ``clock_gate``
wrapper. The top's register trees have ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers in LVT, with
``BUFx12f`` leaves of at most 20 registers within 25 um and no dummy loads, and its trunk has SLVT
``INVx13`` inverters.

The tile's clock reaches 6,997 flops: 1,735 directly and 5,262 behind 90 clock gates. A gate
holds 16 to 264 flops (the aligners' window gates 264 each, a merge queue slot 32 to 64, the merge
queue's skid and output registers 123 each). Left to itself, the builder makes one tree for the
gates' clock pins and one for the ungated flops, and then balances them with delay buffers until
both reach the slowest gated branch. Its delay stages are coarse, and in release 1.2 most branches
ended later than the window gates that set the target.

The tile's tree therefore has one upper tree, whose sinks are the clock gates and a root buffer
for each group of ungated flops (``flow/clock_groups.tcl``, with its settings in
``flow/ltssm_tile.tcl``):

- The ungated flops of each lane hang on one ``BUFx12f`` root at their centre, and so do those of
  the merge queue and those of the tile's own level. A unit with ``clock_group_minimum`` (200) or
  more ungated flops would get a root of its own. Smaller groups (a root for every unit of 60 or
  more) gave the same mean but about 130 more clock buffers.
- The builder is given ``line_clk``, every gate's output and every group's net as clock nets. It
  builds the upper tree over the 96 sinks and one tree below each gate and group, and adds no delay
  buffers, since no register tree is left to balance.
- After the tree, a branch whose flops arrive more than ``clock_branch_tolerance`` (15 ps) from the
  mean at SS is corrected, in up to three rounds: a late branch's sink moves to the net ahead of
  its driver in the upper tree, at most two sinks onto one net a round, and an early branch gets
  one ``BUFx4`` ahead of its sink. A stage is 20 to 30 ps at SS, so a narrower window makes
  branches swing across it. ``reports/cts.branches.txt`` lists each move.

Every clock buffer is an SLVT ``BUFx12f``, the root included, and the branch delays are SLVT
``BUFx4``. On the same placement, SLVT took the mean arrival at the tree from 232 to 201 ps at SS
(the flow's reading, with the port's driving cell; runs/tile-clock-tree.rst). Flops are clustered
at most 20 within 25 um under a ``BUFx12f`` leaf, which took about 9 ps off the builder's default
``BUFx8`` leaf, and the gates at most 8 within 40 um. The builder adds no dummy loads
(``-dont_use_dummy_load``); in release 1.0 it had added 612 cells that only even out the load of
its branches.

On release 1.2's placement the tree has 829 buffers, 47 of them branch delays, against 790 with 27
delay buffers from the builder, and the mean arrival at the tree fell from 176.6 to 157.9 ps at
SS (run record *Tile clock tree: gates and ungated registers on one upper tree*). ``ICGx2``, the cell that the RTL instantiates, drives one
buffer well, and each window gate needs three buffers below it for its 264 flops, so the window
gates' branches remain the latest.

The figures above are release 1.2's. Since then each aligner's window gate holds only the words and
their K flags, and the times of the two older words have a gate of their own with 128 flops, so
the largest gate is smaller. The tree has not been rebuilt for this yet.

.. list-table:: Tile clock arrival at the registers in the views (extracted, no port driver)
   :header-rows: 1

   * - Corner
     - Release 1.0: earliest, mean, latest
     - Release 1.1: earliest, mean, latest
   * - SS
     - 174.7, 199.6, 218.1 ps
     - 140.8, 160.3, 177.3 ps
   * - TT
     - 131.5, 150.6, 164.3 ps
     - 110.0, 125.7, 138.4 ps
   * - FF
     - 106.8, 122.9, 134.9 ps
     - 93.4, 107.4, 117.6 ps

Sign-off times the tile with the constraints' driving cell on ``line_clk``, and its mean arrival,
from which it counts the port budgets, is about 20 ps later at SS: 180.3 ps for release 1.1 and
221.6 ps for release 1.0. The driving cell sees the 42 um wire from the pin to the gates' root in
the middle of the core.

Hold is repaired at the fast corner after the tree and again after global routing with the
kit's hold cell ``HB4xp67`` alone. ``repair_hold`` in ``flow/open.tcl`` bars every other buffer
for the repair and restores the repair set after it, because the cell falls under the ``*xp*``
pattern of that set and the resizer would otherwise pick its own buffer. The tree and route
stages of both levels and the tile's hold ECO call ``repair_hold`` with the arguments of
``repair_timing -hold``. The top's repair and ECO stages (``flow/repair.tcl``,
``flow/eco_top.tcl``) still call ``repair_timing -hold`` and so repair with ``BUFx2``. The cell was
chosen by delay per area and per leakage at FF, from the kit's Liberty at an input slew of 20 ps
and a load of 1.5 fF:

.. list-table:: Hold cells at FF
   :header-rows: 1

   * - Cell (LVT)
     - Area
     - Delay
     - Leakage
     - Delay per area
     - Delay per leakage
   * - ``BUFx2`` (release 1.0)
     - 0.073 um2
     - 14.0 ps
     - 366 pW
     - 192 ps/um2
     - 38 ps/nW
   * - ``HB1xp67``
     - 0.058 um2
     - 16.9 ps
     - 137 pW
     - 290 ps/um2
     - 123 ps/nW
   * - ``HB2xp67``
     - 0.073 um2
     - 24.0 ps
     - 106 pW
     - 329 ps/um2
     - 226 ps/nW
   * - ``HB3xp67``
     - 0.087 um2
     - 30.7 ps
     - 101 pW
     - 351 ps/um2
     - 303 ps/nW
   * - ``HB4xp67``
     - 0.102 um2
     - 37.9 ps
     - 99 pW
     - 371 ps/um2
     - 381 ps/nW

``HB4xp67`` gives twice the delay of ``BUFx2`` for its area and ten times for its leakage. Its RVT
flavour gives 20% more delay per area, but would bring a third Vt into the rows for a leakage
saving of under 0.1 uW, so the hold cell stays LVT. Its pins had access points in the routed tile
and it routed without violations (runs/tile-clock-tree.rst). At SS it adds 67 to 83 ps, which
the repair weighs against setup slack.

At the top, one trunk of placed cells (``flow/trunk.tcl``) carries ``line_clk`` from the port to
the eight tile clock pins and to one tap for the top's registers above each tile. The tree builder
then builds the registers' trees from those taps, so the tiles and the top's registers share the
trunk and differ only below it. The stage runs in this order:

1. Every load of ``line_clk`` is taken off the port's net: the tile clock pins, the clock gates
   and the registers.
2. The trunk is built along the spine, 8 um above the tiles' north edge, from a root in the middle
   of the tile row. Each level halves the row: the root drives a repeater in the middle of each
   half, each repeater the node in the middle of its four tiles, and each of those the two nodes in
   the middle of its pairs. A last-level node drives its two tile clock pins, and beside each pin a
   ``BUFx12f`` tap for the column's registers and a ``BUFx4`` tap for the column's lane input
   registers. Every tile pin and every tap is therefore four ``INVx13`` inverters and 363 um along
   the trunk's row from the port. The stage stops if a pin would see an odd number of inverters.
3. Each register hangs on the tap of the column nearest to it, and the tree builder builds a tree
   below every tap and below every clock gate's output (``clock_tree_synthesis -clk_nets``). The
   trunk's nets are kept from the builder, whose repair of long clock nets had buffered one half of
   the root's net.
4. The clock gates hang on the tap of their column, and a gate whose registers arrive earlier than
   the mean of the registers behind no gate gets a chain of ``BUFx4`` ahead of its clock pin, one
   for each 24 ps.
5. The tile's mean clock latency at each corner, written with its views
   (``views/ltssm_tile_<corner>.latency``), is added to the arrival at the tile pins and compared
   with the mean arrival at the top's registers. A ``BUFx4`` delay stage goes ahead of every tap, or
   ahead of every tile pin, while the stage brings the corner farther from balance nearer to it by
   more than 2 ps. Each stage's delay at each corner is measured after it is added.
6. Single taps are trimmed for their port registers (``trunk::trim_taps``). A tap whose port
   registers lie more than 20 ps from the mean arrival at some corner (``trunk_port_window``) tries
   its delay stage as an SLVT ``BUFx6f`` or ``BUFx12f`` and without it when it is late, and a
   second stage (``BUFx2`` or ``BUFx4``) when it is early. The trial kept is the one that most
   lowers the squared distances beyond 15 ps, as in the ECO stage, without moving the farthest port
   register further out. The window is the ECO stage's 25 ps less the 5 ps by which the extraction
   of release 1.2's routed top moved those taps against this estimate, so that the routed top
   needs no retiming of taps (runs/top-closing-loop.rst).

Then the leaves that reach more than 50 um are split as before timing repair (``trunk::split_leaves``),
and the tree is written as ``4_cts_tree.odb``. ``reports/cts.trunk.txt`` gives each balance round
the trim's trials and the lane input registers' place against the mean, ``reports/cts.gates.txt``
the gate chains.

Trunk layer and cells
~~~~~~~~~~~~~~~~~~~~~

The trunk runs east and west, so it is routed on M6, the kit's upper horizontal layer, with its
short north and south runs on M7. M7 is vertical in the technology LEF, with right-way routing on
the grid only, so it cannot carry the east-west run. The top's M6
straps are pairs of 0.288 um lines every 5.4 um (``strap_m6``), which leave 4.7 um between pairs.
The trunk's row lies in the gap between the pairs at 87.9 and 93.3 um. At 1.5 um above the tiles,
the global router ran the root's net in steps up the spine, 290 um of wire for 207 um.

The extraction rules (``rcx_patterns.rules``) hold one width for each layer. Test wires extracted
in the routed top gave the same resistance for every width:

.. list-table:: Extracted wire in the top, straps around it and no signal neighbour (runs/top-trunk.rst)
   :header-rows: 1

   * - Layer
     - Direction
     - Resistance at 0.032 / 0.288 / 0.544 um
     - Capacitance
   * - M4
     - horizontal
     - 18.1 ohm/um (0.024 um)
     - 0.076 fF/um
   * - M5
     - vertical
     - 19.0 ohm/um (0.024 um)
     - 0.079 fF/um
   * - M6
     - horizontal
     - 11.9 / 12.1 / 12.2 ohm/um
     - 0.096 fF/um
   * - M7
     - vertical
     - 12.5 / 12.7 / 12.9 ohm/um
     - 0.113 fF/um

A wider trunk therefore gains nothing at sign-off, while it would make the global router's
estimate, which divides the resistance by the rule's width, optimistic. The trunk's rule
(``trunk_ndr``) keeps the kit's widths and triples the spacing on M6 and M7 (0.096 um), where the
rules give a neighbour about a third of the coupling at the minimum spacing. A wider spacing stops
the global router (GRT-0228, edge usage over its limit, at 0.16 um). The clock nets between
buffers, the trunk's among them, are routed on M6 and M7 (``clock_route_layers``). The global
router counts a tile's clock pin as a register clock pin and routes a net that reaches one in the
signal layers, where the last-level nets went over 112 to 127 um of M2. With the router weighing
each net's resistance (``global_route_args``, ``-resistance_aware``) they run on M6 too, about
125 um of it for each. A buffer ahead of each tile pin, the other cure, cost 13 ps at SS.

The cells were chosen from the slow corner's Liberty at the loads of the trunk's stages (20 to
45 fF):

.. list-table:: Delay at SS for an input slew of 20 to 30 ps
   :header-rows: 1

   * - Cell
     - Input capacitance
     - 20 fF
     - 40 fF
     - 80 fF
   * - ``INVx13``
     - 7.2 fF
     - 18.0 ps
     - 26.3 ps
     - 41.0 ps
   * - ``BUFx12f``
     - 2.3 fF
     - 28.5 ps
     - 36.7 ps
     - 52.6 ps
   * - ``BUFx16f``
     - 2.3 fF
     - 29.8 ps
     - 36.6 ps
     - 49.2 ps
   * - ``BUFx24``
     - 2.3 fF
     - 33.2 ps
     - 38.7 ps
     - 48.7 ps

The larger buffers pay off only above 80 fF, and a buffer is two inverters, so the trunk uses
``INVx13`` at every level and a repeater on the root's 207 um halves, the one segment longer than
150 um (``trunk_repeat_distance``), which also makes the count of inverters even. The nine
inverters are SLVT, which at SS is about 15% faster than LVT (21.1 ps against 24.9 ps at 40 fF).

The placement estimate gives every clock wire M6's resistance and capacitance from the kit's
``setRC.tcl`` (11.9 ohm/um, 0.176 fF/um), which is M6 among neighbours at the minimum spacing. The
trunk's nets are annotated instead (``trunk::annotate``) after every estimate: their wire is laid
along the trunk's row to each load's column, and reduced to a pi model and an Elmore delay to each
load, as the timer reduces an extracted net. The wire's figures (``trunk_wire_rc``) were fitted
stage by stage to the extraction of the first routed top of release 1.1: 13.5 ohm/um and
0.15 fF/um, with 80 ohm of via stack at every pin. They lie above the test wires' figures below,
because the routed wire changes layer near its pins and has signal neighbours on part of its
length. Note that the timer takes the pi model's capacitance at the driver first and the far one
last. The annotation of the first routed top gave them in the other order, which put most of each
net's capacitance at its driver, so that every trunk cell read 2 to 8 ps slow and every wire,
with 11.9 ohm/um and 0.13 fF/um, 5 to 7 ps fast.

.. list-table:: Arrival along the trunk, SS / FF: the annotation at the tree stage against the extraction of the routed top (runs/top-trunk.rst, Second attempt)
   :header-rows: 1

   * - Stage
     - Annotation
     - Extraction, west to east
   * - port's driver and net, at the root's input
     - 17.9 / 10.6 ps
     - 16.6 / 10.1 ps
   * - root ``INVx13``
     - 17.7 / 8.8 ps
     - 16.9 / 8.5 ps
   * - 104 um to the repeater
     - 21.8 / 20.7 ps
     - 20.9 to 21.7 / 21.6 to 22.4 ps
   * - repeater ``INVx13``
     - 17.3 / 10.5 ps
     - 16.4 to 17.1 / 10.7 to 11.1 ps
   * - 104 um to the four-tile node
     - 20.0 / 19.1 ps
     - 20.5 to 21.1 / 21.3 to 22.0 ps
   * - four-tile node ``INVx13``
     - 22.5 / 11.4 ps
     - 22.8 to 23.3 / 12.1 to 12.4 ps
   * - 104 um to the pair node
     - 22.2 / 21.0 ps
     - 19.7 to 22.2 / 20.4 to 23.0 ps
   * - pair node ``INVx13``
     - 27.1 to 27.8 / 16.1 to 16.4 ps
     - 24.7 to 26.9 / 15.7 to 16.9 ps
   * - 52 um and 8 um down to the tile pin
     - 16.4 to 17.5 / 15.6 to 16.5 ps
     - 15.3 to 24.3 / 15.5 to 24.3 ps
   * - tile pin
     - 182.7 to 184.9 / 133.6 to 135.2 ps
     - 175.8 to 185.1 / 137.0 to 146.7 ps

The annotation reads the mean of the tile pins 3.8 ps late at SS and 6.8 ps early at FF. The
extraction's spread of 9.3 ps comes from the router: the pin wire of ``u_tile3`` took 24.3 ps
where the others took 15 to 18 ps, and the eastern four-tile node's branches about 2 ps more than
the western one's. No annotation of the placement can foresee that.

Register trees and balance
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tap drives the tree that the builder builds for its column's registers, 156 to 880
registers depending on the column, two or three buffers deep. Without delay stages, the top's
registers arrive about 33 ps before the tiles' at every corner. The balance may add ``BUFx4``
stages ahead of every tap, or ahead of every tile pin, and adds one only while the worse corner's
offset lies outside a window: the top's registers may lead the tiles' by up to
``trunk_register_lead`` (35 ps), and may not lag them. With the 33 ps lead inside that window the
balance adds no stage.

The lead is paid at the tiles' boundary. On the first routed top, whose balance had left the
top's registers 4 ps ahead of the tiles' at SS and 16 ps at FF, the worst hold into a tile's input
was +28.2 ps at FF and the worst setup from a tile's output +199.3 ps at SS (the routed database
with its extraction, one corner a session, runs/release-1.1.rst). Leading by 33 ps at both corners
takes 17 ps more of that hold at FF and 29 ps more of that setup at SS, which leaves about 11 ps
of hold before the flow's repair. The top's own paths and its ports do not see the lead, since
the port budgets count from the top's registers.

Sign-off's mean clock arrival of the top counts the top's own registers only, since it leaves the
blocks' clock pins out, and the port budgets count from that mean. The second attempt at the
release's 330 ps (runs/top-trunk.rst, Second attempt) added one tap stage, which moves SS 30 ps
and FF 18 ps, 1.68 times as far at SS, and brought the top's registers to the tiles' within 1 ps
at SS and 15 ps at FF, at 343.1 ps. The third leaves the stage out: 314.0 ps at SS and 210.0 ps at
FF at the tree stage, with 1,426 hold cells after the tree against 1,468.

.. list-table:: Mean clock arrival at the tree stage (runs/top-trunk.rst, Second attempt)
   :header-rows: 1

   * - Corner
     - Tile pins
     - Tile's registers (pins and view latency)
     - Top's registers
     - Farthest port register from the mean
   * - SS
     - 183.9 ps
     - 344.2 ps
     - 343.5 ps
     - -27.5 ps
   * - TT
     - 152.2 ps
     - 277.9 ps
     - 269.1 ps
     - -21.2 ps
   * - FF
     - 134.5 ps
     - 241.9 ps
     - 227.2 ps
     - -18.0 ps

The 1,312 lane input registers hang on taps of their own (``trunk_early_registers``,
``trunk_early_buffer``). Their columns' trees hold 164 registers each, against 156 to 880 on the
other taps, and are shallower, so the lane registers arrive 17.6 ps before the mean at SS
(9.4 to 28.3 ps in ``reports/cts.trunk.txt``) and 9.5 ps at FF. The lane inputs' hold budget counts from the mean arrival with
no credit for the common part of the tree, so every picosecond that they gain at FF is a
picosecond of hold delay less on each of them, while their setup keeps about 450 ps (a register
27 ps early at SS, with the input's driving cell). On the
same placement with the tiles of release 1.0, the tree stage's hold repair inserted 4,965 buffers
with the lane registers on the common taps, 4,031 with them on ``BUFx4`` taps of their own, and
2,294 with them a whole delay stage earlier, which put them 45 ps before the mean at SS, outside
the specification's 30 ps. The lane registers are port registers, and the ECO stage moves any port
register more than 25 ps from the mean, so the own taps are as far as this goes. The earliest
lane registers already sit past 25 ps at SS at the tree stage, and the trunk's halves come apart
by about 10 ps after routing (runs/top-trunk.rst), so the routed top's port spread decides whether
the ECO stage moves them (design review, row K1).

The register trees keep the builder's settings of release 1.0: buffers 60 um apart on long branches
and its repair of long clock nets (``cts_args``), and leaves split at 50 um. With the gates hung
on the taps, 4 of the 29 gates need a chain, of one ``BUFx4`` each, where release 1.0 needed 29
stages on 17 gates (``reports/cts.gates.txt``).

Port budgets count from the mean clock arrival of every register of the clock in the level, port
registers or not, and the tiles' registers are not among them at the top. The constraints name
``at_mean_arrival`` from the sign-off package, and the flow reads them again after the tree is
built, so that the budgets count from the built tree. ``fabric_clk`` enters on the east edge
and clocks only the register block in the head.

Routing
-------

The tile routes on M2 to M6 and the top on M2 to M7. The tile's clock nets go from M4 up, and the
top's clock nets between buffers on M6 and M7, with the global router weighing each net's
resistance (Clock structure). Global routing
reduces every layer's capacity by 25%, and the fast-corner hold repair after global routing keeps
the same margin as after the tree. At the top the lane input registers get 10 ps more
(``hold_class_margins``), as hold uncertainty at their clock pins during that repair, because
their hold read up to 14.5 ps worse on release 1.2's extraction than on its global route, where
the top's other registers near a miss read 3.0 ps worse on 95% of them (runs/top-closing-loop.rst). Filler and decap cells of each Vt in use fill the rows before
detailed routing, because the detailed placer needs fillers of the same implant next to each
cell. The first routed tile had no global overflow and no router violation after seven
iterations. Almost every wire is on M2 to M4, which leaves M5 and M6 to the straps and the pin
escape.

After global routing both levels repair slew and capacitance (``repair_design`` with a 10%
margin), then setup, then hold. At the top the routed database then goes through one more stage,
``flow/repair.tcl`` (``make repair-top``). It reads the route stage's extraction into SS, TT and
FF and repairs slew, setup and hold once more with the extracted wires, in up to three rounds
until nothing misses. ``build/ltssm_top/repair/`` holds the misses before and after each round,
timed on the patched database's own extraction. Before this stage, the top's hold repair used
global-route estimates with a 5 ps margin, and the extracted wires took that margin and more
(hold -17.9 ps at FF on 189 endpoints at sign-off).

The tile's Liberty views carry one delay a timing arc, that of the latest path through the tile
without derates (``write_timing_model`` takes no derate). Timed through them, a hold check at the
top that starts in a tile reads the tile's clock-to-output about 10 ps later at FF than flat
timing of both netlists does (runs/top-flat-views.rst). The repair stage therefore counts the
tiles' arcs with an early derate of 0.89 in place of 0.95, which leaves hold through the views
about 1 ps more pessimistic than flat timing on the worst boundary paths. The flow's own fanout
limit of 32 (``flow_max_fanout``, read by the top's constraints only in the flow's sessions)
splits the arbiter's wide select nets into buffer trees during placement. Before it, one
``BUFx10`` drove 112 of them and its slew moved across the limit from one reroute to the next.

Patch rounds
~~~~~~~~~~~~

A round of the repair stage, and of the ECO stage below, patches the routed database in place
(``flow/patch.tcl``). Only the nets that the round changes are routed again, and every other wire
stays as it was:

#. The fillers are removed and global routing is opened with ``global_route -start_incremental``.
#. ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` run on the extracted
   parasitics. Setup repair neither removes buffers, swaps pins nor clones gates, since those
   moves change nets whose cells stay the same.
#. The new and resized cells are legalised with every other cell locked.
#. Global routing of the changed nets is closed with ``global_route -end_incremental``, the
   fillers go back, and the wires of every net on a changed cell are destroyed.
#. ``detailed_route`` routes the destroyed nets beside the wires that were kept.
#. The router must end with no violation, and ``check_antennas`` must find none.

A pin can stop the router when one of its shapes crosses a gcell line. Every gcell line is the
edge of a router worker in some pass, and a worker finds the pins of a routed net through the ends
of the net's wires on its edge. If the wire crosses the line on the pin's shape while every access
point of the pin lies on the other side, the worker finds the pin but no access point for it, and
the router stops with DRT-1231. A full reroute finds pins through their access points and does
not meet this. The round therefore also destroys the wires of every untouched net within 10 um of a
changed cell that has such a pin (``straddling_nets``). If the router still stops with DRT-1231,
the round reads the pins from the router's log, destroys their nets' wires and runs the router
again in the same session, at most three times, after which the stage stops with the pins' names.
Each such attempt starts the router again from its pin access and costs as much as the first.

The router runs at most ``patch_route_passes`` (10) passes on a patch; a patch that converged
took at most 8. If it leaves a violation, the round destroys every signal wire and routes the whole
die along the guides, as the route stage does, and stops if that leaves a violation too. The
supply pins are tied as the route stage ties them: ``global_connect`` skips the trunk's cells,
which are kept from repair, so their supply pins stay open until the finish stage ties them.

On the top of release 1.1 the patch route did not converge, and the rounds now route the whole
die again unless the level sets ``patch_incremental`` (runs/release-1.1.rst). Two causes were
seen:

- The routed database, loaded again, already breaks the router's own rules. ``drt::check_drc``
  on the route stage's ``5_routed.odb`` of release 1.1, before any change, reported 277
  violations: 166 end-of-line keep-outs, 44 metal spacings, 32 corner spacings, 28 end-of-line
  spacings and 7 minimum widths, on M1 to M5, each within one net, on nets of the register trees
  and on signal nets alike. The route stage had ended with none. A patch's router counts them
  among its own; they are the violations, about 270, that stood through 65 patch passes in three
  runs, and no pass removed them. A route of every net starts from no wire and does not meet them.
- The router stopped with DRT-1231 in its third pass, on a pin of an untouched net, in each of
  five patch runs: four times on the first routed top, on the scan-enable pin of one lane input
  register (a pin with a single access point), and once on the third attempt's routed top, on the
  scan input of an arbiter register. Each retry costs the first two passes again, about 20
  minutes on 12 threads.

The kit's LEFs carry no antenna rules, so ``check_antennas`` (which sign-off runs on the final
database too) has nothing to find, and the kit has no diode cell to repair with. The round checks
all the same and stops on a violation. The route stage does not check antennas.

The router's time follows the die more than the patch. On a database that keeps its wires,
``detailed_route`` runs its first two passes over every region of the die, and only from the
third pass on does it work where violations are. On 6 threads the first repair round (1,243
changed cells, 2,872 nets routed again) took 34 minutes in the router, 24.5 of them in those two
passes, against 38 minutes on 12 threads when the round routed the whole die; the router's
processor time halved (3.1 against 6.2 hours). The measured rounds are in
runs/incremental-repair.rst.

The database of each round is written before its extraction, which drops the router's patches
(minimum-area fixes) from the session. The next round's router puts back what it needs.

ECO of the top
~~~~~~~~~~~~~~

The top's last stage before the final database is an ECO on the repaired top
(``flow/eco_top.tcl``, ``make eco-top``). It makes three changes that only the extracted top
shows:

- Whole taps first. Every register of the top hangs from one tap of the clock trunk, and most
  taps have the delay stage that the trunk's balance put ahead of them (``clk_tap_delay*``,
  ``clk_early_delay*``). Each tap whose port registers reach more than 25 ps from the mean arrival
  at some corner tries edits of its stage, timing the clock anew after each: in the first round
  the stage in four sizes and Vts (``BUFx2`` and ``BUFx4`` in L, ``BUFx6f`` and ``BUFx12f`` in SL),
  a second stage ahead of the tap, and no stage; in later rounds only the second stage. The edit
  kept is the one that most lowers the sum of squares of every port register's distance beyond
  15 ps, by a tenth at least, without moving the farthest one further out. The taps are visited
  in order of their farthest port register, in two passes. Retiming a tap moves every register
  under it alike, so no leaf's load changes, and the mean moves with it, which each trial's timing
  includes.

  Two things limit what a trial can read from the round's extraction. A tap whose stage is taken
  out joins the trunk's net where the stage's input sat, so the trial reads the extraction again
  with the stage's name given to the tap in its name map (``eco/taps.spef``); without that the
  timer read the tap's input with no wire and the trunk's slew at its driver, and put the output
  queue's tap 57 ps earlier where the routed round read 23 ps. Resizing or taking out a stage
  also routes the trunk's net ahead of it again, and on release 1.2's first top that routing
  made the net's other loads 5 to 10 ps later than the extraction before the round had them.
  Later rounds therefore only add stages, whose input joins the short net behind an existing
  stage, which the extraction reads as it stands. A port-register spread beyond 25 ps counts as a
  miss of the round, so that the next round retimes again. The trials and their results are in
  ``eco/taps.txt``.
- A port register still more than 25 ps from the mean at some corner moves to the nearest leaf,
  within 40 um, of the same branch (behind the same clock gate, with the same polarity) whose
  registers arrive within 12 ps of the mean at every corner and which has taken fewer than 4
  registers from other leaves; a leaf left without loads goes with its buffer. The tree builder
  hangs a port register on whatever leaf lies near it, and on the first signed-off top a leaf at
  the end of a long branch put a lane input register of tile 4 36.5 ps after the mean at SS
  against the specification's 30 ps, while another held one register of tile 0 29.8 ps before
  it. Without the bound, release 1.2's first top moved 165 registers, 63 of them onto one
  ``BUFx12f`` leaf, whose clock slew then read 191 ps at TT against sign-off's 60 ps.
- The tiles' clock pins get 20 ps more hold uncertainty than the constraints give (28 ps for 8),
  and their setup uncertainty as it stands, since a pin's uncertainty replaces its clock's. Hold
  at a tile's input reads easier through the views than in flat timing at FF: about 10 ps on
  release 1.0's first top (runs/top-flat-views.rst), where 10 ps of extra uncertainty read -4.0 ps
  on the path where flat timing had read -4.2 ps, and 12.4 to 14.7 ps with release 1.1's shorter
  tile tree (runs/release-1.1.rst, The views' optimism). Release 1.2 used 15 ps, and
  ``make views-optimism`` then measured 17.5 ps on its final databases. The allowance is now
  20 ps, that measurement with 2.5 ps kept for the ECO's own repairs, and the same check measures
  it again on every final database.

``make views-optimism`` measures both allowances on the final databases at FF. It runs after
``make flat-timing`` and reads its merged extraction. The 40 worst hold paths into the tiles and
the 40 worst out of them are taken from flat timing of both netlists, one per endpoint, and each
is timed again on the top's final netlist and extraction with the tile's FF view. A path into a
tile is timed at the tile pin that it crosses. A path out of a tile is timed at its own endpoint
through that pin, once at sign-off's derates and once with the tiles' arcs at the repair stage's
early derate. The check passes when no path into a tile reads more than the ECO stage's allowance
easier through the views than flat, and no path out of a tile reads easier at the repair stage's
derate than flat. A failure means that the top's repair or ECO stage sees more hold slack across
the tiles' edge than flat timing of both netlists does. The derate is read from ``flow/repair.tcl`` and the allowance from
``flow/eco_top.tcl``, and the table is written to ``build/checks/views_optimism/FF.txt``. After
``make flat-timing-estimate`` you can run the same check on the placed databases with
``make views-optimism-estimate``. Its figures are an estimate with ideal clocks, and the top's half
of every net on a tile pin is left out of both sessions, because flat timing's estimate keeps only
the tile's half of such a net.

The windows, the reach, the leaf's bound, the stage's sizes and the margin are set at the top of
``flow/eco_top.tcl``. Then the stage repairs and patches the routing as a repair round does. The
retimed taps' input nets, the moved registers' old and new clock nets are routed again with the
nets on changed cells, and so is the net that fed a removed leaf buffer.

Each round runs in an OpenROAD session of its own (``ECO_ROUND``, set by make), because a second
round in the same session stopped in ``repair_design`` on a net whose global route reached one of
its 30 pins (RSZ-0074). Round 1 reads ``5_repaired.odb`` with the parasitics that
``flow/extract.tcl`` writes in a session of its own (``eco/5_repaired.spef``), and a later round
reads the database and extraction of the round before. Up to three rounds run (``ECO_ROUNDS``),
each only if the one before left a miss: a moved register's or retimed tap's new clock wire is not
extracted until the patch is routed, so its arrival reads a few picoseconds early in the round
that moves it, and hold on its inputs can need the next round. On release 1.2's top the second
round added stages at two early taps and left one hold miss of 0.7 ps at FF behind one of them,
which the third round repaired (runs/release-1.2.rst). Each round writes ``eco/round<N>.odb`` before its extraction, then
``eco/round<N>.spef`` and ``eco/round<N>.misses``, the number of corners and limits still missed.
``build/ltssm_top/eco/`` also holds the taps' trials (``taps.txt``), the moves (``rehang.txt``)
and the port registers' spread
before and after each round. With ``ECO_DRY=1`` a round stops after its repairs and reports the
timing that it estimates, without writing anything.

Flat timing (``make flat-timing``) joins sign-off's extractions of both levels into one SPEF
(``scripts/merge_spef.py``): each tile net that reaches a port is merged into the top net on the
tile's pin. Read separately, the two files leave every net across the tile's edge, clock entries
included, with only one of its halves, and the check fails on any driven net without parasitics.

The top's port budgets count from the same register as in sign-off: the one nearest the mean
clock arrival of every register of the clock in the top (8,051 on ``line_clk``, 360 on
``fabric_clk``, port registers or not). Sign-off sees each tile as a macro, so the tiles'
registers are not in that mean. In the flat session they are clocked too, so flat timing disables
each tile's clock entry while it reads the constraints and enables it again before it times any
path. It also reads the kit's clock gates with the falling output arc of an open gate
unconditional, as sign-off does, because otherwise no rising edge passes a gate whose test enable
is held at 1 and the gated registers drop out of the mean in shift mode. Each session prints the
reference register with the top's mean and the mean of all registers, tiles' included.

The tile's hold is repaired with a margin of 12 ps after the tree and after global routing
(``hold_margin`` in ``flow/ltssm_tile.tcl``). The margin covers the two ways in which a later
timing reads hold worse than the route stage's repair does, both measured on release 1.0's
routed tile (runs/tile-clock-tree.rst). On that database, timed once with global-route
estimates as the route stage times it and once with its extraction as sign-off times it, the
4,729 endpoints within 20 ps of a hold miss read at most 5.3 ps worse extracted, and 95% of them
at most 2.0 ps worse. Flat timing of both levels reads hold inside a block 4 to 6 ps worse than
the block alone. The flow's final timing of that tile equalled sign-off's (hold +11.6 ps at FF),
so nothing more is kept between the two. 5.3 ps and 6 ps give 11.3 ps, rounded up to 12 ps.

Time a routed database the way ``flow/finish.tcl`` does: extract, write the SPEF and read it into
each corner, then read the constraints, because the port delays count from the extracted clock
arrival. Parasitics that are only extracted into the database are not seen by the timer, which
then reports every net without wires.

Power grid
----------

Both levels share one pattern of rails and straps in the standard-cell area. The top adds M7 to
M9 over everything, and drops onto the tiles' M6 straps through M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Where
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (rails)
     - every row
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - tile core, top spine and head
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - tile core (its supply pins), top spine and head
   * - M7
     - vertical
     - 0.288 um
     - 5.184 um
     - top, whole die
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - top, whole die
   * - M9
     - vertical
     - 1.6 um
     - 6.912 um
     - top, whole die (its supply pins)

Each pitch holds one VDD and one VSS strap. The vias between M6 and M7 and between M8 and M9 are
spaced by ``-cut_pitch``, because the default via arrays break the rule deck's cut spacing. The
tile pitch (103.68 um) is 20 M7 pitches and 15 M9 pitches, so every tile sees the same pattern of
M7 and M9, and M8 runs along the row of tiles.

Sizing M8 and M9 from the bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bumps sit at 50 um over the block, alternating VDD and VSS: 17 columns and 2 rows, centred
on the die, so each supply has 17 bumps, one for every 5,280 um2 of die. Each bump lands on a
pad 16 um across in the package's pad layer above M9, whose vias reach every M9 strap of its own
supply under the pad. ``scripts/bump_sources.py`` writes these feed points for sign-off
(``signoff/ltssm_top.bumps.toml``), one every 1.6 um along each such strap.

The top's share of the drop is 1.8% of 0.7 V, 12.6 mV, at the peak workload's power, and the two
levels together must stay under 3% at 1.25 times that power. At the workload's 124 mW each supply
carries 177 mA, 10.4 mA a bump, and at 1.25 times a peak of up to 30% more, about 17 mA a bump.
M8 and M9 have 0.401 ohm per square. A set of straps of width w at a pitch p of its own supply
spreads current like a sheet of 0.401 p / w ohm per square in its direction, and the drop from
the edge of a pad of radius a to the edge of the area of radius b that the bump feeds is about
I R (ln(b / a) - 1/2) / (2 pi), where b = 41 um gives a bump's own 5,280 um2:

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 sheet
     - M9 sheet
     - Feed
     - Drop, estimate at 10.4 mA
   * - M8 1.6 um at 24 um, M9 1.6 um at 50 um (first routed top)
     - 6.0 ohm
     - 12.5 ohm (4.6 with M7)
     - one 1.6 um point a bump
     - about 30 mV
   * - M8 1.6 um at 5.4 um, M9 1.6 um at 6.912 um
     - 1.35 ohm
     - 1.73 ohm (1.4 with M7)
     - every strap under a 16 um pad
     - about 3 mV

The widths stay at 1.6 um, under the rule deck's 2 um maximum for M8 and M9, with at least the
1 um spacing that wide M8 and M9 straps need. M8 and M9 carry no signal, so their density costs
no routing. At the first routed top the drop was 7.90% on VDD and 2.57% on VSS. The estimate
above explains VSS. VDD was three times worse because its M8 straps ran 10.8 um from both bump
rows (y = 16.3, 40.3, 64.3 and 88.3 um against bumps at 27.1 and 77.1 um), so every VDD bump fed
its current through 10 um of one 1.6 um M9 strap (2.5 ohm) before it reached M8, while the VSS
straps (y = 4.3, 28.3, 52.3, 76.3 and 100.3 um) passed within 0.4 um of their bumps. The current
files of that run show it: VDD had 3,842 vias between M7 and M8 and 1,884 between M8 and M9,
against 5,005 and 2,269 on VSS, and a sum of segment currents on M9 of 3.14 A against 0.47 A. A
scratch analysis of the floorplan with the tiles at their own power read 6.9% and 2.4% for the
old grid and 0.94% and 1.01% for the new one, so the rest of the top's drop lies in M7, the vias
to the tiles' M6 and the tiles' M6 pins. Sign-off's figures are in the run records.

Port budgets
------------

The top's budgets are the specification's. Every port has a driving cell (``BUFx4``) and a load,
and every input and output has a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``lane_*``
     - ``line_clk``
     - 400 ps
     -
   * - ``record_ready``, ``record_data``, ``record_valid``
     - ``line_clk``
     - 550 ps
     - 550 ps
   * - AHB-Lite ports and ``fabric_rst_n``
     - ``fabric_clk``
     - 1100 ps
     - 1100 ps
   * - ``scan_in``, ``scan_out`` of chains 0 to 2, ``scan_en``, ``test_mode``
     - ``line_clk``
     - 400 ps
     - 400 ps
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``fabric_clk``
     - 1100 ps
     - 1100 ps

``line_rst_n`` is asynchronous and only enters the reset synchroniser and its test bypass. It is
bounded to one line period and has no hold check. The crossings between the two clocks have
no hold check, because every crossing passes a two-flop synchroniser or is held data that stays
still while it is captured. Wires from ``fabric_clk`` to ``line_clk`` are bounded to one line
period (1000 ps): the held configuration is captured two line cycles after the first line edge
that samples its request, so with this bound it settles at least one line period before capture,
whatever the request's own delay. Wires from ``line_clk`` to ``fabric_clk`` are bounded to one
fabric period (2500 ps), since the held status is captured at least two fabric periods after the
first fabric edge that samples its request.

Tile budgets
~~~~~~~~~~~~

Every tile input comes from a register in the spine above it, and every tile output goes to a
register in the spine, so the tile's budgets are the share of one 1000 ps period that the spine
does not use. Both sides count from the same mean clock arrival, which the top's tree balances.

.. list-table::
   :header-rows: 1

   * - Path part
     - Tile inputs
     - Tile outputs
   * - spine register clock-to-output at SS
     - 75 ps
     -
   * - spine wire and repeaters, spine register to tile pin (up to 40 um)
     - 120 ps
     - 120 ps
   * - arbiter merge logic ahead of the spine register
     -
     - 250 ps
   * - spine register setup
     -
     - 40 ps
   * - skew between spine and tile registers around the mean
     - 30 ps
     - 30 ps
   * - margin
     - 175 ps
     - 60 ps
   * - budget given to the top (the tile's port delay)
     - 400 ps
     - 500 ps
   * - left inside the tile, after 30 ps of uncertainty
     - 570 ps
     - 470 ps

The tile's inputs go to registers through little logic and its outputs come straight from
registers, so both shares leave the tile most of its period.
