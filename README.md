# Coquimbo-LTSSM

Coquimbo-LTSSM is the link training and power-state tracker of a PCIe 5.0/CXL protocol analyzer.
It watches the 32 lanes of a tapped x16 link in both directions at up to 32 GT/s, aligns and
classifies every ordered set on every lane, reconstructs the link state of each direction, and
writes a 128-bit record for every change to the trace buffer controller, one record per cycle.
It is built in ASAP7 at 1.0 GHz as eight hardened four-lane tiles (`ltssm_tile`) under one top
(`ltssm_top`), with an AHB-Lite register port on a 400 MHz fabric clock.

![The routed top, M1 to M7: eight tiles in a row under the spine, the register block and output queue at the east end](runs/figures/top_routed.png)

**Status: release 1.0. Both levels pass sign-off (SIGNOFF PASS, whole runs recorded in
`runs/signoff.csv`, and `signoff run --release` on both), and the project's own checks pass, every
target of the target table included; `signoff/pending` is empty. `make signoff` from an empty
`build/` rebuilt both levels and passed all of it as one command (runs/signoff-clean.rst).** Release 1.0 is
the commit that brought this paragraph, with the databases that commit `e81bb74` builds; no file
that the flow or sign-off reads changed between the two except `runs/signoff.csv` (the top's
recorded figures) and the emptied `signoff/pending`. The RTL is frozen at
commit `2aa26ae`, which added transmitter precoding at 32 GT/s (review case C3) to the design of
`f4f53ab`. The tile passes a whole `signoff run` in its frozen outline
(runs/tile-precoding-signoff.rst). The top passes a whole `signoff run` with setup +16.3 ps at SS,
hold +4.0 ps at FF and static IR drop 1.14% on VDD and 1.03% on VSS at the peak window, after an
ECO stage that moved the port registers of the latest and earliest clock leaves to leaves near the
mean (port registers now within 26.5 ps of their mean arrival, against 30 ps) and repaired hold at
the tiles' inputs with a margin for the views' optimism (flat timing of both netlists: hold +0.7 ps,
setup +0.5 ps) (runs/top-eco.rst). The figures come from the databases that commit `e81bb74`
builds; the tile's are those of its signed-off rebuild. `make signoff` from an empty `build/` in a
clone of commit `8813bd1` (flow and sign-off inputs unchanged from `e81bb74`) gave the same
figures and the same tile files, byte for byte, in 6 h 36 min (runs/signoff-clean.rst).

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Line clock, tile | 1.0 GHz at SS 0.63 V 100 C, hold also at FF | setup +44.7 ps at SS, hold +11.6 ps at FF, both modes, extracted | runs/tile-precoding-signoff.rst |
| Line clock, top | as above | setup +16.3 ps at SS, hold +4.0 ps at FF, both modes, extracted (sign-off, through the tile's views); flat timing of both netlists: setup +0.5 ps at SS, hold +4.0 ps at FF in the functional mode and +0.7 ps in shift mode | runs/top-eco.rst |
| Record stream | at least 0.98 records per cycle in the peak workload | 1.000 over the 3,014-cycle peak window | bench run `workload`, runs/top-eco.rst |
| Records lost | 0 | 0 | bench run `workload`, runs/top-eco.rst |
| Relock | within 1 us of the first exit set at a new rate | 243 ns worst over every start phase | bench run `relock`, runs/top-eco.rst |
| Stamping | at most 6 cycles from the tile pin, equal on every lane | 3 cycles by construction; every record's stamp checked exactly | bench, all runs (bench check of runs/top-eco.rst, 16 of 16) |
| Timestamp to the tiles | equal latency | 3 register stages to every bit of all 8 tiles | `make check-timestamp`, runs/top-eco.rst |
| Transmitter precoding at 32 GT/s | fields of precoded lanes reported | both directions, with lane reversal and line resets; typed-in precoded sets | bench runs `line_reset`, `fields`, `polarity`, runs/precoding.rst |
| Tile size | about 25,000 cells | 33,053 synthesized, 38,295 placed and routed | runs/tile-precoding-signoff.rst |
| Top size | about 14,000 cells of its own (ceiling 28,000 synthesized) | 26,934 synthesized, 41,606 placed and routed (10,473 of them hold buffers) | runs/top-eco.rst |
| Tile utilization and aspect | 58%, about 1:1.2 | 60.3% placed (67.8% routed) in the outline frozen at 58%, 1.20 | runs/tile-precoding-signoff.rst |
| Channels between tiles | at most 12 um | 5.67 um | runs/top-eco.rst |
| SLVT share | at most 35% | tile 0.4%, top 0.5% of the routed cells (fill, decap and taps left out) | runs/tile-precoding-signoff.rst, runs/top-eco.rst |
| Coverage | 90% of lines and branches | tile 99.3% of lines and 98.5% of branches; top 98.97% and 98.14% | runs/tile-precoding-signoff.rst, runs/top-eco.rst |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | runs/tile-precoding-signoff.rst, runs/top-eco.rst |
| Static IR drop | 3% per rail at 1.25 times peak power (tile 0.6%, top 1.8% at peak) | at the peak window (132 mW): tile 0.394% VDD, 0.377% VSS; top 1.14% VDD, 1.03% VSS; both levels at 1.25 times, 1.91% VDD and 1.76% VSS | runs/ir-peak.rst, runs/top-eco.rst |
| Port-register skew | 30 ps around the mean | tile 16.7 ps; top 26.5 ps at SS (21.9 at TT, 20.1 at FF) | runs/tile-precoding-signoff.rst, runs/top-eco.rst |

## Using the repository

You need the tools of an ASAP7 chip machine: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off tool. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at the top; the tile through global placement with its constraint checks; the top through global placement on the placed tile's views; early sign-off of both levels; the floorplan, timestamp, scan-exception, four-state, RTL-freeze and bump checks |
| `make finish-tile` | the tile from synthesis to GDS: floorplan, power grid, scan, placement, clock tree, routing, fill |
| `make finish-top` | the tile's views, then the top from synthesis to GDS, with the tiles' clock trunk, the repair stage on the routed top (`make repair-top`) and the ECO stage on the repaired top (`make eco-top`) |
| `make signoff` | both levels to GDS, `signoff run` on the tile (alongside the top's flow) and on the top (alongside the checks that read no sign-off result), and the project's own checks: floorplan, bump feed points, flat timing, scan shift through every chain, four-state simulation, timestamp, scan exceptions, RTL freeze, the hand-off views, the pin tables and the target table |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty per corner with the clock latency, netlists, SPEF per corner and SDC per mode (`doc/integration.rst`); `make check-views` checks them |
| `signoff run signoff/ltssm_top.toml --only design,bench --out build/bench` | the bench runs |

`make signoff SIGNOFF_JOBS=12` from an empty `build/` took 6 h 36 min on this machine (15 cores;
runs/signoff-clean.rst): the tile 51 minutes (42 of them in detailed routing on 12 threads), the
top 5 minutes to its clock tree, 48 in detailed routing, 150 in three rounds of the repair stage
and 97 in two rounds of the ECO stage, then its views and hand-off files; the tile's sign-off run
(31 minutes on 3 jobs) went beside the top's flow, the top's (about 35 minutes on 12) beside the
checks that read no sign-off result, and flat timing (about 8 minutes) and scan shift came last.
A clean clone of commit `df6ae76` passed `.ci/run` (13 of 13
checks) with an empty HOME in 17 minutes (1031 s) on an idle machine; one of `8813bd1` took 1022 s
with the tile's detailed routing on 12 threads running beside it.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the physical plan in
`doc/implementation.rst`, the review of the plan in `doc/design_review.rst` and the integration
notes in `doc/integration.rst`. Every decisive run has a record in `runs/`, and `runs/runs.csv`
lists them.

## Open items

`signoff/pending` is empty: nothing that sign-off or the project's own checks judge fails on the
databases of this release.

- In the run of `make signoff` from an empty `build/`, sign-off's `lock` check was not applicable
  (the clone lay where the locked limits are not found); the same limit files passed `--only lock`
  on both levels in the working checkout. The top's rebuilt files were compared with the
  release's by their figures, not byte for byte (runs/signoff-clean.rst).
- Flat timing passes with little to spare: setup +0.5 ps at SS on `record_ready` into the output
  queue, where a flat session counts the port budget from the mean arrival of the spine's and the
  tiles' registers together (16 ps later than the spine's alone at SS; sign-off reads +16.3 ps),
  and hold +0.7 ps at FF in shift mode on the AHB write data into the register block.
- The tile's Liberty views give the latest path of each arc without derates, so hold through them
  is about 10 ps optimistic at FF and 20 ps at SS; the top's repair and ECO stages allow for it
  (doc/integration.rst, How close the views are).
- The repair stage routes the whole die again in each of its rounds (about 40 minutes each), and
  setup moved by up to 10 ps between rounds; it needed all three, and the ECO stage two more.
- The clock latency of the top is 481 ps at SS, and the top holds about 10,500 hold buffers, most
  of them on the lane inputs (implementation guide, Clock structure).
- The precoding logic costs about 590 cells a lane under least-delay mapping; a structure with
  the other-way compare behind the classifier measured about 195 and is the first change for the
  next tile rebuild (runs/precoding.rst). Review findings X1 (modified TS layout) and X2 (width
  after a line reset) are open (doc/design_review.rst).
- DRC runs on the windows that sign-off draws, not on the whole die. Current density is not
  judged (runs/ir-peak.rst).
- The arbiter leaves about 2% idle cycles when its sources offer one record at a time
  (specification, Arbiter and output queue). The peak workload is not affected.
