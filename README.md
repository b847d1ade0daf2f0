# Coquimbo-LTSSM

Coquimbo-LTSSM is the link training and power-state tracker of a PCIe 5.0/CXL protocol analyzer.
It watches the 32 lanes of a tapped x16 link in both directions at up to 32 GT/s, aligns and
classifies every ordered set on every lane, reconstructs the link state of each direction, and
writes a 128-bit record for every change to the trace buffer controller, one record per cycle.
It is built in ASAP7 at 1.0 GHz as eight hardened four-lane tiles (`ltssm_tile`) under one top
(`ltssm_top`), with an AHB-Lite register port on a 400 MHz fabric clock.

![The routed top of release 1.4 (top rebuilt at 95d9a03), M1 to M7: eight tiles in a row under the spine, the register block and output queue at the east end](runs/figures/top_routed.png)

**Status: release 1.4 is signed off at commit `1e15578`, on the top rebuilt from synthesis at
`95d9a03` (RTL frozen there) over the tile of the build of `87f017d`; release 1.3 is signed off at
`c325494` and release 1.2 at `9b9bc55`.** Release 1.4 repairs two faults of the link trackers:
the link rate, and with it a pending equalization, taken from a lane outside the link, and a
status snapshot that paired a new lane mask with the old width for one cycle
(runs/repairs-1.4.rst). On that build `signoff run --record` and then `signoff run --release` said
SIGNOFF PASS at the tile and at the top with the record compared (runs/release-1.4.rst; runs/runs.csv
rows record-1.4-tile, release-1.4-tile, record-1.4-top and release-1.4-top). Open against the
release's own targets: the top's 28,104 synthesized cells against the 28,000 ceiling, power at
the peak window at both levels above release 1.2's, and the tiles' registers 41.0 ps after the
spine's against 30 ps (Open items). Release 1.2 classifies modified training sets as the
base specification lays them out, reports their fields in `LANE_ALT` and the new `LANE_ALT_INFO`,
and keeps the link width open after a line reset until every lane is numbered (review rows X1 to
X3); one `make signoff SIGNOFF_JOBS=12` from an empty `build/` at `9b9bc55` said SIGNOFF PASS at
both levels with the record compared (runs/release-1.2.rst, Closing run). Release 1.3 takes the
tile from 66.3% to 60.5% after placement in its frozen outline, builds a shorter tile tree, moves
the top's tap trimming ahead of routing and lowers the grid's halo over the tiles
(runs/release-1.3.rst), and repairs nine faults: a false lock at 32 GT/s on the tail of an EIEOS,
the fold count of a set record with a pin record, the link trackers after a link down and after a
line reset in mid-training, the bound of the configuration crossing, and four faults of the link
trackers' states (an EIOS in the word of a rising `lane_eidle`, a lane outside the link, EC 00b
outside equalization, two L0s periods at once; runs/repairs-1.3.rst). On the build of `87f017d`
(runs/release-1.3.rst, sections Third top, Sign-off of the third top and Tile sign-off of the
rebuilt tile), `signoff run --record` said SIGNOFF PASS at the tile (27 passed) and at the top
(29 passed) and wrote both rows of `runs/signoff.csv`, and `signoff run --release` then said SIGNOFF
PASS at both levels with the record compared (runs/runs.csv, rows record-1.3-tile-rebuilt,
record-1.3-top, release-1.3-tile-rebuilt and release-1.3-top).

## Releases

| Release | Commit | What changed, and why |
|---|---|---|
| 1.0 | `f7ddcd7` (databases of `e81bb74`) | signed off at both levels (runs/top-eco.rst, runs/signoff-clean.rst) |
| 1.1 | `8eceb11` (databases of `e7e1d28`) | shorter clock trees at both levels and a hold cell that needs fewer buffers, because the 5% derates on 481 ps of latency cost the top 10,473 hold buffers (runs/clock-census-1.0.rst); the top's registers clocked up to 35 ps ahead of the tiles' instead of delayed to them, to meet 330 ps at the top; one whole-die route per repair and ECO round instead of three and two rounds, because whole-die rerouting took 4 of the 6.6 hours of `make signoff`; flat timing that counts port budgets from sign-off's registers (runs/release-1.1.rst) |
| 1.2 | `9b9bc55` (RTL of `60ecacc`, ECO stage of `e178644`) | modified TS1 and TS2 classified by the base specification's layout (identifiers in symbols 6 and 7, parity in symbol 15), since release 1.1 took standard sets of 32 GT/s ports for modified ones and never classified real ones (review row X1); `LANE_ALT` from symbols 8 to 11 and the new `LANE_ALT_INFO` (code 5) from symbols 12 to 14, with a fifth merge slot per lane, since the 56 bits of a modified set do not fit one record; the link width decided only when every TS2 lane has a lane number, since after a line reset the trackers took the lanes that had found their seeds first as the link (X2); the ECO stage's hold allowance at the tiles' pins from 10 to 15 ps, from release 1.1's measured view optimism; the ECO stage retimes whole clock taps and bounds a leaf's load, since its moves of single registers overloaded three leaves of the first 1.2 top (runs/release-1.2.rst) |
| 1.3 | `c325494` (databases of `87f017d`) | repairs of the aligner (a match confirmed by the next word, since the tail of an EIEOS locked lanes at 32 GT/s with the wrong polarity), the merge queue (a fold adds the records it holds), the link trackers (a new training after a link down, and the width decided from the lanes out of electrical idle, review rows Y1 to Y3; an EIOS in the word of a rising `lane_eidle` read as Detect; a lane outside the link, a TS1 with EC 00b outside equalization and two L0s periods at once, review rows Z5 to Z7) and the configuration crossing (bounded to one line period, since the held data is captured two line cycles after its request is sampled) (runs/repairs-1.3.rst); the tile back inside its 58% outline (59.5% against 66.3%) with its function otherwise unchanged, since release 1.2's growth left no room for an ECO; one upper clock tree over the tile's clock gates and ungated registers, since the tree builder's delay buffers set the tile's latency; the top's single taps trimmed and the lane inputs' hold repaired with more margin before routing, since five whole-die repair and ECO rounds took 4 h 8 min; the power grid's halo over the tiles 0.9 um, since with 1.0 um 66 of 160 VDD straps stopped one rail short of the spine's lowest row and the top dropped 1.95% on VDD against its 1.8% share; the top's ECO rounds end once the routed port registers lie within 28 ps of their mean, since sign-off read the stage's own figure within 0.1 ps and each further round routes the whole die again (runs/release-1.3.rst) |
| 1.4 | `1e15578` (top of `95d9a03`, tile of `87f017d`) | the link rate and a pending equalization taken from the reports that count in the state, since a lane outside the link at another rate set the rate of a link that equalized; width and reversal taken from the lane mask register itself, since a status snapshot paired a new mask with the old width for one cycle (runs/repairs-1.4.rst); the top rebuilt once from synthesis with both repairs, the tile unchanged (runs/release-1.4.rst) |

To rebuild a release, check out its commit into a folder of its own beside the specification's
lock, with `build/` empty (or a link to an empty cache folder), and run `make signoff`. Release
1.4's top was built at `95d9a03` in the build folder of `87f017d`, whose tile stages did not run
again because none of their inputs changed; between `95d9a03` and `1e15578` only the bench, the
changed-logic list, the documents and the records changed, and `make signoff` has not been run at
`1e15578` itself. No file
that the flow or sign-off reads changed between `87f017d`, whose build was signed off, and release
1.3's commit `c325494`, except the recorded figures in `runs/signoff.csv` and the rows of
`signoff/pending`; `make signoff` has not yet been run at `c325494` itself.

```
git worktree add ../coquimbo-1.4 1e15578
cd ../coquimbo-1.4 && make signoff SIGNOFF_JOBS=12
git worktree add ../coquimbo-1.3 c325494
cd ../coquimbo-1.3 && make signoff SIGNOFF_JOBS=12
git worktree add ../coquimbo-1.2 9b9bc55
cd ../coquimbo-1.2 && make signoff SIGNOFF_JOBS=12
git worktree add ../coquimbo-1.1 8eceb11
cd ../coquimbo-1.1 && make signoff SIGNOFF_JOBS=12
git worktree add ../coquimbo-1.0 f7ddcd7
cd ../coquimbo-1.0 && make signoff SIGNOFF_JOBS=12
```

Each command ends with status 2 while rows of its `signoff/pending` are open. Release 1.1's command
gave SIGNOFF PASS at the tile and, before its record was written, FAIL on `record` alone at the top
(runs/release-1.1.rst). No file that the flow or sign-off reads changed between `e81bb74` and
`f7ddcd7` except the recorded figures, and the same flow files in a clone of `8813bd1` rebuilt
release 1.0 to the same figures in 6 h 36 min (runs/signoff-clean.rst). Release 1.2's command
at `9b9bc55` gave SIGNOFF PASS at both levels, with the same figures as the record build, in
5 h 45 min (runs/release-1.2.rst, Closing run). The specification's lock holds the limits of both levels; from release 1.2 it no longer holds the
testbench and model, which release 1.2 changed. The RTL is frozen on release 1.4's repairs at `95d9a03`
(`make check-freeze`).

### Release 1.4, changes from release 1.3

- Link trackers: the link rate, and with it a pending equalization, comes from the lowest-numbered
  lane whose TS1 or TS2 report counts in the state, that is from every lane in Detect, Polling and
  Configuration and from the link's lanes after it (the same lanes as the table's rows). A lane
  outside the link at another rate no longer sets the rate of a link that equalizes (run
  `rate_outside_link`; review row Z5).
- Link trackers: `width` and `reversed` are taken from the lane mask register itself, so a status
  snapshot holds a width, reversal and lane mask of one cycle; `LINK_DOWN` and `LINK_UP` read
  0x00FF0000 or the old width with mask 0 for a cycle after each decision or clear before (run
  `width_snapshot`). The `LINK_STATE` records are unchanged.
- Both runs fail on release 1.3's tracker and pass on the repaired one (runs/repairs-1.4.rst).
  `make check-changed-logic` names the rate repair in a mutant (`rate_from_every_lane`, killed by
  `rate_outside_link`). The RTL is frozen again on these repairs at `95d9a03`.
- Build: only the top's RTL changed, so the top was rebuilt once from synthesis on the tile of the
  build of `87f017d`, whose RTL and layout are unchanged; no ECO script or patch belongs to this
  release. The tile's hold ECO (`make eco-tile`, `flow/eco.tcl`) stays in the tree outside the
  build and CI, with its only record at commit `35b90f3` (runs/tile-hold-eco.rst).

### Release 1.3, changes from release 1.2

- Aligner: an exit-pattern match is a candidate until the next valid word continues it with body
  bits 33 to 64, so the complemented pattern in the tail of a 32 GT/s EIEOS no longer locks a
  lane; the fourth invalid header drops the lock once the 32 bits after it have arrived, so the
  search covers the rest of that block. Run `false_lock` covers every start bit at 8, 16 and 32 GT/s in both polarities.
- Merge queue: a fold adds one plus the arriving record's count, so a set record with a pin
  record of one cycle adds two (run `fold_count`).
- Link trackers: a TS with a PAD link number in L0, L0s or L1 enters Polling, a TS with a PAD link
  or lane number in Recovery enters Configuration, and all lanes idle in L0 enter Detect; entering
  Detect, Polling or Configuration clears the width. The width is decided when every lane out of
  electrical idle is numbered, with the reports of the cycle that enters Configuration (runs
  `retrain`, `width_line_reset`).
- Link trackers, second set: a set reported in the cycle comes before all lanes idle (an EIOS in
  the word of a rising `lane_eidle` enters L0s, not Detect); after Configuration the TS1 and TS2
  reports count only from the link's lanes, so a lane outside the link only holds the width open
  (review row Z5); EC 00b opens phase 0 only in the upstream tracker while the downstream one
  equalizes, and otherwise ends the phases (Z6); two L0s periods at once stay L0s, and L1 is
  written when a shared idle period is left with a TS1 (Z7). Runs `l0s_idle_word`,
  `lane_outside_link`, `eq_exit` and `shared_l0s`, each seen to fail on the trackers before the
  repair (runs/repairs-1.3.rst). The RTL is frozen again on these repairs at `92308da`.
- Constraints: wires from `fabric_clk` to `line_clk` are bounded to one line period, since the held
  configuration is captured two line cycles after the request is sampled.
- Top floorplan: the power grid's halo over the tiles is 0.9 um, so that every VDD strap over a
  tile reaches the spine's lowest rail; with 1.0 um 66 of 160 stopped one rail short and the first
  top of `f7b91de` dropped 1.95% on VDD against its 1.8% share (runs/release-1.3.rst).
- Build: the repairs went into a rebuild of the top from synthesis (the tile's RTL and layout are
  unchanged by them), not into an ECO, so release 1.3 has no ECO script or patch of its own. The
  tile's hold ECO on a routed database (`make eco-tile`, `flow/eco.tcl`) stays in the tree outside
  the build and CI; its only record is from before release 1.0 (runs/tile-hold-eco.rst,
  commit `35b90f3`), where the stage did not complete, and it has not run since.
- Top flow, ECO stage: a round whose routed and extracted result leaves the port registers within
  28 ps of their mean (`eco_port_accept`) ends the rounds; the 25 ps window still decides which
  taps and registers move. On the first top of `f7b91de` sign-off read 26.0 ps where the stage
  read 25.9 ps, and on the build of `87f017d` both read 27.0 ps after one round, where the 25 ps
  window had asked for further whole-die rounds of about 35 minutes each (runs/release-1.3.rst).
- `make check-tile-lockstep` compares the tile with release 1.2's tile carrying the aligner and
  merge queue repairs (`make tile-repairs-patch`); `make check-changed-logic` names the repaired
  tracker's width logic in its four width mutants.
- Specification and interface: the repaired behaviour, and twelve sentences where the text was
  silent or wrong (lane numbers as bits 4:0, FTS after an idle exit, `locked` in `LANE_EVENT`,
  `LOCK_LOST` on an uncompleted symbol lock, a COM inside a short set, the search restart at
  8b/10b, the other direction's state three cycles late, `DATA` after a TS1 and its stamp, rate
  codes 4 to 7, words while `lane_eidle` stays high, and the status snapshot after `fabric_clk`
  stops).
- Tile RTL, unfrozen for the floorplan check's utilization item and frozen again at `90bf323`:
  one pin-stamp and one arrival-time register at tile level serve the four lanes; the event
  slot takes its stamp from the builder's set-stamp register or the pin stamp; the aligner's older
  word times follow its window a cycle late; the classifier checks the other way of precoding and
  holds the information group; the descrambler's LFSR is held as its next 23 key bits. The tile
  synthesizes to 31,366 cells, 4,064 um2 and 6,269 flops (35,039, 4,528 um2 and 6,997 in 1.2) and
  places at 59.5% (`make unit-table`). Ports, pin order and every output in every cycle were
  unchanged at `90bf323`: `make check-tile-lockstep` runs release 1.2's tile beside every tile
  of the top on all bench runs and compares each output each cycle.
- Tile clock tree: the clock gates and one root per group of ungated registers are the sinks of
  one upper tree (`flow/clock_groups.tcl`), with single branches corrected to 15 ps of the mean,
  so the builder adds no balancing delay buffers (runs/tile-clock-structure.rst).
- Top flow: the tree stage trims single trunk taps whose port registers lie more than 20 ps from
  the mean, the route stage repairs the lane input registers' hold with 10 ps more margin, and
  the ECO stage's hold allowance at the tiles' clock pins is 20 ps, from release 1.2's measured
  17.5 ps (runs/top-closing-loop.rst). On the build of `87f017d` the tree stage kept its one tap
  beyond 20 ps, the repair stage and the ECO stage each took one round, and the views' optimism
  into the tiles measured 14.7 ps against the 20 ps allowed (runs/release-1.3.rst).
- Target table: power below release 1.2's, changes reported against release 1.2 with the routed
  utilization. `make unit-table` and `make unit-picture` give the tile by unit.

### Release 1.2, changes from release 1.1

- Classifier (`os_classifier`): a 16-symbol set at 8b/10b is standard when symbols 10 to 15 hold
  one identifier, otherwise modified when symbol 5 holds 11b, symbols 6 and 7 one identifier,
  symbols 6 to 15 no K flag and symbol 15 the parity of symbols 4 to 14, and otherwise ignored.
  Every set at 128b/130b is standard. The parity is accumulated word by word, so the decision
  stays in stage 3 and no latency changes.
- Field tracker, record builder and merge queue: `LANE_ALT` holds symbols 8 to 11, `LANE_ALT_INFO`
  (code 5) symbols 12 to 14; each lane has five merge slots. The tile grows from 33,053 to 35,039
  synthesized cells in the outline frozen in release 1.0.
- Link trackers: TS2 lanes and numbered lanes are collected, the width stays open (reads 0) while
  a TS2 lane has no lane number, and a later exit from Recovery to L0 decides it.
- Bench: runs `modified`, `cxl` and `width_reset`, each seen to fail on release 1.1's RTL;
  `training`, `polarity`, `backpressure` and `fields` changed where they encoded the old layout
  (runs/bench-1.2.rst). `make check-changed-logic` runs 19 mutants of the changed logic and the
  new runs on release 1.1's RTL, in CI and in `make signoff`.
- Flow, ECO stage of the top: whole taps of the clock trunk are retimed before any port register
  moves, by trials on the delay stage ahead of each tap that lies beyond the 25 ps window
  (resized, taken out or doubled in the first round, doubled in later ones), timed anew each
  time; a leaf takes at most 4 registers from others; up to three rounds. Release 1.2's first
  top had its far port registers under whole taps (the output queue's 22.5 to 32.7 ps late, the
  early taps of tiles 3 and 5 up to 31.0 ps early), and moving 165 of them between leaves with no
  bound overloaded three leaves (runs/release-1.2.rst, Second build of the top).
- Flow: the ECO stage's hold allowance at the tiles' clock pins is 15 ps. `make views-optimism`
  measures, on the final databases at FF, hold through the tile's view against flat timing both
  ways across the tiles' edge, against that allowance and the repair stage's 0.89 derate.
- CI counts an own check that fails only on items listed in `signoff/pending` as open, as the
  sign-off command does with its rows.

### Release 1.1, changes from release 1.0

- Tile clock tree: SLVT `BUFx12f` buffers throughout, leaf clusters of at most 20 flops within
  25 um, no dummy loads. Mean arrival in the views 160.3 ps at SS (199.6 ps in 1.0).
- Hold repair with the kit's `HB4xp67` alone at both levels (`repair_hold` in `flow/open.tcl`),
  chosen by delay per area and per leakage at FF (371 ps/um2 and 381 ps/nW against `BUFx2`'s 192
  and 38). The tile's hold margin is 12 ps, derived from the measured difference between the route
  stage's timing and sign-off's (implementation guide, Clock structure).
- Top clock: a trunk of four SLVT `INVx13` stages on M6 from the port to the eight tile pins and
  to one register tap per tile column, equal in stages and length to every tap, with the tree
  builder building only from the taps (runs/top-trunk.rst). The top's registers may lead the
  tiles' registers by up to 35 ps (`trunk_register_lead` in `flow/ltssm_top.tcl`), so the balance
  adds no tap stage; release 1.0 delayed them by a 94 ps chain (implementation guide, Register
  trees and balance).
- Repair and ECO rounds (`flow/patch.tcl`) route every net again by default. Patch rounds, which
  route only changed nets and their neighbours, are kept for a level that sets
  `patch_incremental`; on release 1.1's top they did not converge (Open items).
- Flat timing counts the top's port budgets from every register of the top, as sign-off does
  (runs/flat-timing-budgets.rst).
- `make clock-census` splits hold buffers by path class and insertion delay by segment; the
  target table holds the release's targets (runs/clock-census-1.0.rst, runs/release-1.1.rst).

## Targets and measured results

Release 1.1's figures are those of the build in runs/release-1.1.rst (commit `e7e1d28`), signed
off at both levels. Release 1.2's are those of its closing run at `9b9bc55` (runs/release-1.2.rst,
Closing run), which rebuilt the record build's figures exactly (the tile of `60ecacc` and the top
with the ECO stage of `e178644`, section Sign-off of the second build); release 1.0's are in the
records that the release 1.1 column names. The release 1.3 column gives the build of `87f017d` from an empty `build/`, on the RTL frozen at `92308da`: sign-off of both levels with `--record`, and the project's checks on the same databases (runs/release-1.3.rst, sections Third top to Tile sign-off of the rebuilt tile, with the target table check; runs/runs.csv rows record-1.3-tile-rebuilt to targets-1.3-87f017d), unless a row says otherwise. The release 1.4 column gives the top rebuilt at `95d9a03` over that build's tile, signed off at both levels with `--record`, and the project's checks on the same databases (runs/release-1.4.rst; runs/runs.csv rows record-1.4-tile to release-1.4-top).

| Target | Specification | Release 1.1 | Release 1.2 | Release 1.3 (build of `87f017d`) | Release 1.4 (top of `95d9a03`) | Source |
|---|---|---|---|---|---|---|
| Line clock, tile | 1.0 GHz at SS 0.63 V 100 C, hold also at FF | setup +39.2 ps SS, hold +9.2 ps FF, both modes | setup +30.1 ps SS, hold +8.7 ps FF, both modes | setup +54.8 ps SS, hold +8.8 ps FF, both modes | setup +54.8 ps SS, hold +8.8 ps FF, both modes (tile of `87f017d`) | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Line clock, top | as above | setup +30.6 ps SS, hold +4.6 ps FF (sign-off); flat +29.7 ps and +3.5 ps | setup +51.7 ps SS, hold +4.9 ps FF (sign-off); flat +24.5 ps and +3.5 ps | setup +36.2 ps SS, hold +4.8 ps FF (sign-off); flat +34.7 ps and +4.5 ps | setup +19.9 ps SS, hold +3.9 ps FF (sign-off); flat +19.2 ps and +3.9 ps | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst, Sign-off of the second build |
| Record stream | at least 0.98 records per cycle in the peak workload | 1.000 over the 3,014-cycle peak window | 1.000 | 1.000 over the 3,014-cycle peak window | 1.000 over the 3,014-cycle peak window | bench run `workload` |
| Records lost | 0 | 0 | 0 | 0 | 0 | bench run `workload` |
| Relock | within 1 us of the first exit set at a new rate | 243 ns | 243 ns | 273 ns over `relock` and `false_lock`, every start bit of an EIEOS at 8, 16 and 32 GT/s | 273 ns (as 1.3) | bench runs `relock`, `false_lock` |
| Stamping | at most 6 cycles from the tile pin, equal on every lane | 3 cycles | 3 cycles | 3 cycles; every tile output equal to 1.2's with the aligner and merge queue repairs | 3 cycles; every tile output equal to 1.2's with the aligner and merge queue repairs | bench, all runs; `make check-tile-lockstep` |
| Timestamp to the tiles | equal latency | 3 register stages to every bit of all 8 tiles | 3 stages (RTL of the top unchanged there) | 3 register stages to every bit of all 8 tiles | 3 register stages to every bit of all 8 tiles | `make check-timestamp` |
| Modified training sets | classified and reported (requirements, ordered-set classifier) | not classified (review row X1) | every field of both kinds, 19 of 19 changed-logic mutants killed | as 1.2; `make check-changed-logic` kills 26 of 26 mutants of the changed logic, the repaired trackers' among them, and 3 of 3 new runs fail on release 1.1 | as 1.2; `make check-changed-logic` kills 27 of 27 mutants, the rate repair's among them, and 3 of 3 new runs fail on release 1.1 | bench runs `modified`, `cxl`; `make check-changed-logic` |
| Width after a line reset | the link's width, mask and reversal | the lanes that found their seeds first (X2) | open (0) until every TS2 lane is numbered; rows Y1 to Y3 open | decided when every lane out of electrical idle is numbered; rows Y1 to Y3 fixed, and a new training after a link down | as 1.3; width, reversal and mask of one snapshot from one cycle (run `width_snapshot`) | bench runs `width_reset`, `width_line_reset`, `retrain`, `width_snapshot`; doc/design_review.rst |
| Tile mean clock arrival at SS | at most 170 ps from the tile's clock pin (release target) | 160.3 ps | **172.6 ps: open** | 157.7 ps in the views | 157.7 ps in the views (tile of `87f017d`) | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst, Tile |
| Top mean clock arrival at SS | at most 330 ps (release target) | 309.2 ps | **340.9 ps: open** | 309.0 ps | 302.7 ps | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst, Sign-off of the second build |
| Tiles' registers against the spine's | at most 30 ps later at SS (the tiles' budgets) | **42.0 ps: open** | 29.1 ps at FF, 27.6 ps at SS (flat timing) | **39.8 ps at SS: open** (flat timing) | **41.0 ps at SS: open** (flat timing) | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Hold buffers | tile at most 2,000, top at most 5,200 (release target) | tile 998, top 2,697 | tile 1,101, top 2,992 | tile 1,835, top 3,306 | tile 1,835, top 3,300 | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Power at the peak window | below the release before (1.1 and 1.2: release 1.0's 13.57 and 131.93 mW; 1.3 and 1.4: release 1.2's 12.89 and 123.07 mW) | tile 12.09 mW (3.72 in the clock), top 116.53 mW | tile 12.89 mW (4.04 in the clock), 6.6% above release 1.1; top 123.07 mW (6.49 in its clock), 5.6% above | **tile 13.23 mW (5.09 in the clock), top 125.57 mW (6.50 in its clock): open**, 2.6% and 2.0% above release 1.2's | **tile 13.23 mW (5.09 in the clock), top 125.56 mW (6.46 in its clock): open**, 2.6% and 2.0% above release 1.2's | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| `make signoff` from an empty `build/` | within 5 hours at `SIGNOFF_JOBS=12` (release target) | 2 h 43 min | **5 h 45 min: open**; the top's route stage and five whole-die repair and ECO rounds take 4 h 8 min | not run; the same stages by hand took 3 h 51 min of flow and 31 min of the top's sign-off after it (estimate near 4 h 35 min) | not run; the top's stages by hand took 2 h 57 min (two repair rounds) and its sign-off 24 min, on the tile of `87f017d` | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst, Closing run |
| Tile size | about 25,000 cells (ceiling 50,000 synthesized) | 33,053 synthesized, 34,414 routed, 4,851.6 um2 | 35,039 synthesized, 36,632 placed, 5,352.3 um2 | 32,184 synthesized, 4,995.8 um2 routed | 32,184 synthesized, 4,995.8 um2 routed (tile of `87f017d`) | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Top size | about 14,000 cells of its own (ceiling 28,000 synthesized) | 26,934 synthesized, 33,008 routed, 5,294.1 um2 | 27,138 synthesized, 33,482 placed, 5,355.6 um2 | 27,910 synthesized, 34,526 cells after finish, 5,459.5 um2 | **28,104 synthesized: open** (the tracker repairs add 194), 34,854 cells after finish, 5,485.7 um2 | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Tile utilization and aspect | 58%, about 1:1.2 | 63.9% routed, same outline | **70.5% routed, 66.3% placed: open**, same outline (1.20) | 60.5% placed, 65.8% routed, same outline; `make check-floorplan-tile` passes | as 1.3 (tile of `87f017d`) | `signoff/pending` |
| Channels between tiles | at most 12 um | 5.67 um | 5.67 um (same floorplan) | same floorplan | same floorplan | `make check-floorplan-top` |
| SLVT share | at most 35% | tile 3.3%, top 0.2% | tile 2.2% after the clock tree | tile 0.0% and top 0.0% placed; tile 2.6% after the tree (tile of `90bf323`) | tile 0.0% and top 0.0% placed | the tile's clock-tree stage |
| Coverage | 90% of lines and branches at each level | tile 99.3% and 98.5%, top 98.97% and 98.14% | tile 99.31% and 98.97%, top 99.00% and 98.45% (record build) | tile 99.58% and 99.29%, top 99.35% and 98.92% | tile 99.58% and 99.29%, top 99.36% and 98.92% | sign-off's coverage check; runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 | tile 28 of 30 and 100% in control; top 100% and 100% in control (record build) | tile 29 of 30 (survivor 27 reaches no output) and 100% in control; top 30 of 30 and 16 of 20 in control (four survivors, Open items) | tile 29 of 30 (survivor 27) and 100% in control; top 30 of 30 and 16 of 20 in control (the same four survivors, Open items) | sign-off's mutant check; runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Static IR drop | 3% per rail at 1.25 times peak power | VDD 2.06%, VSS 1.59% at 1.25 times | VDD 1.84%, VSS 1.69% at 1.25 times (both levels) | VDD 1.89%, VSS 1.73% at 1.25 times (both levels; top VDD 1.11%, VSS 1.00% at peak power) | VDD 1.89%, VSS 1.73% at 1.25 times (both levels; top VDD 1.11%, VSS 1.00% at peak power) | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |
| Port-register skew | 30 ps around the mean | tile 13.8 ps; top 23.4 ps at SS | tile 15.7 ps; top 24.5 ps | tile 19.7 ps; top 27.0 ps at SS | tile 19.7 ps; top 23.5 ps at SS | runs/release-1.2.rst, runs/release-1.3.rst, runs/release-1.4.rst |

## Using the repository

You need the tools of an ASAP7 chip machine: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off tool. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at the top; the changed-logic mutants and release 1.1's RTL against the new runs (`make check-changed-logic`); every tile of the top against release 1.2's tile with the aligner and merge queue repairs, output by output and cycle by cycle on every bench run (`make check-tile-lockstep`); the tile through global placement with its constraint checks; the top through global placement on the placed tile's views; early sign-off of both levels; the floorplan, timestamp, scan-exception, four-state, RTL-freeze and bump checks |
| `make finish-tile` | the tile from synthesis to GDS: floorplan, power grid, scan, placement, clock tree, routing, fill |
| `make finish-top` | the tile's views, then the top from synthesis to GDS, with the tiles' clock trunk, the repair stage on the routed top (`make repair-top`) and the ECO stage on the repaired top (`make eco-top`) |
| `make signoff` | both levels to GDS, `signoff run` on the tile (alongside the top's flow) and on the top (alongside the checks that read no sign-off result), and the project's own checks: floorplan, bump feed points, changed-logic mutants, the tile against release 1.2's, flat timing, the views' hold optimism, scan shift through every chain, four-state simulation, timestamp, scan exceptions, RTL freeze, the hand-off views, the pin tables and the target table |
| `make unit-table`, `make unit-picture` | the placed tile by unit: cells, area and flops after synthesis, area after placement with clock gates and scan; and `runs/figures/tile_units.png` |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty per corner with the clock latency, netlists, SPEF per corner and SDC per mode (`doc/integration.rst`); `make check-views` checks them |
| `signoff run signoff/ltssm_top.toml --only design,bench --out build/bench` | the bench runs |

`make signoff` also writes its start time to `build/checks/signoff/started` and runs `make
clock-census` on both final databases, and the target table times the run from them. `make
clock-census LEVEL=ltssm_top SOURCE=5_routed` gives the census of any routed stage.

`make signoff SIGNOFF_JOBS=12` from an empty `build/` took 6 h 36 min with release 1.0's flow
(runs/signoff-clean.rst), 4 hours of it in the top's repair and ECO rounds, each of which routed
the whole die again, and 2 h 43 min with release 1.1's (runs/release-1.1.rst): the tile 30 min,
the top 108 min, of which 38 in its route stage and 32 each in one repair round and one ECO round,
the top's sign-off run about 20 min and the checks after it 9 min. Clean clones passed `.ci/run`
(13 of 13 checks) with an empty HOME on 4 jobs beside the top's repair stage: commit `49de21e` in
1,275 s and commit `8b7c520` in 1,168 s (runs/runs.csv), a clean clone of `e7e1d28` in 1,584 s beside the top's sign-off runs, and a clean clone of
`f1652c3` in 716 s on an otherwise idle machine. With release 1.2's changed-logic check (349 s), a clean clone of `edf079b` passed in 1,309 s on an idle machine (13 passed, the floorplan check open on its listed utilization item; runs/release-1.2.rst). With that check run beside the top's function checks, a clean clone of `e178644` passed in 1,849 s on 3 jobs, niced beside the top's third ECO round and sign-off runs (13 passed, 1 open); a clean clone of `e979c9c` passed in 1,261 s on an otherwise idle machine with the default jobs (13 passed, 1 open), about a minute past the 20 minutes aimed at. With release 1.3's tile comparison beside the changed-logic check, clean clones of `6631e60` and `7b553b0` passed in 1,181 s and 1,069 s on an otherwise idle machine (15 passed, 0 open). With the repairs' bench runs, clean clones of `caf9905` and `4320833` passed in 1,615 s and 1,589 s beside the top's route and repair stages (15 passed, 0 open), over the 20 minutes aimed at; an idle machine has not timed them. With the second set of tracker runs, clean clones of `87f017d` and `6d7105c` passed in 2,958 s and 3,166 s, niced beside the tile's route stage and beside the top's `--release` sign-off run (15 passed, 0 open), and a clean clone of `1c92640` passed in 1,805 s on an otherwise idle machine (15 passed, 0 open; the top's function checks 781 s, the changed-logic and lockstep checks beside them), ten minutes over the 20 minutes aimed at. With release 1.4's two runs, a clean clone of `1e15578` passed in 1,575 s on an otherwise idle machine (15 passed, 0 open). Release 1.2's `make signoff` took 5 h 45 min: the tile 53 min, the top's flow 4 h 13 min (route 46 min, two repair rounds 85 min, three ECO rounds 117 min), the top's sign-off run 24 min and the checks after it 15 min (runs/release-1.2.rst, Closing run).

The specification is in `doc/spec.rst` and `doc/interface.rst`, the physical plan in
`doc/implementation.rst`, the review of the plan in `doc/design_review.rst` and the integration
notes in `doc/integration.rst`. Every decisive run has a record in `runs/`, and `runs/runs.csv`
lists them.

## Open items

`signoff/pending` lists what fails. In short:

- The top synthesizes to 28,104 cells against the target table's ceiling of 28,000. The tracker
  repairs of release 1.4 add 194 cells (a second rate decode in each tracker) to release 1.3's
  27,910. Sign-off's size check (26,937 cells without buffers and ties, bar 42,000) passes
  (runs/release-1.4.rst).
- Power at the peak window is above release 1.2's at both levels: the tile 13.23 mW against
  12.89 mW, with the clock network at 5.09 mW against 4.04 mW, and the top 125.56 mW against
  123.07 mW. The cause in the tile's tree is not found (runs/release-1.3.rst).
- The tiles' registers are clocked 41.0 ps after the spine's at SS in flat timing, against the 30 ps
  of the tiles' budgets (release target); flat setup and hold are met (+19.2 ps, +3.9 ps).
- Sign-off's mutant check at the top caught 16 of 20 in control (at least 14). Survivor 93 (the
  upstream tracker's TS1 fields taken from lanes outside the link) would show only with a lane
  outside the link sending TS1 sets in the upstream direction while the link equalizes, which no
  run does (`rate_outside_link` puts that lane in the downstream direction); survivors 96, 102
  and 107 lie in tile logic (the fold count of one slot, a classifier's narrow-set test, an
  aligner's zero-run test) that the top's draw reaches. No run was added for them. At the tile,
  survivor 27 (the index of the aligner's marker word at lock) changed no tile output in any cycle
  of six bench groups, and no check was added (runs/release-1.3.rst).
- `make signoff` from an empty `build/` has not been run at release 1.3's or 1.4's commit, so the
  5 hour target is measured only at release 1.2 (5 h 45 min). The build of `87f017d`, run stage by
  stage, took 3 h 51 min of flow and 31 min of the top's sign-off after it; release 1.4's top took
  2 h 57 min from synthesis, with two repair rounds, and 24 min of sign-off.
- `.ci/run` on a clean clone takes 1,575 s on an idle machine (`1e15578`; 1,805 s at `1c92640`),
  over the 20 minutes aimed at.
- Review rows Z3 and Z4 (doc/design_review.rst): `make check-tile-lockstep` starts both tiles from
  all-zero registers, and the aligner's 16-offset option, which no configuration builds, fails
  the bench at 32 GT/s.
- A lane out of electrical idle that is never numbered keeps the width open, and a link that goes
  down in Recovery shows Configuration, not Polling, on its next training (specification, Link
  trackers). A shared idle period stays marked while the other direction goes from L0s to Recovery, so a TS1 in that window writes L1
  although the other direction may be active again; no run covers it (runs/repairs-1.3.rst).
- The patch rounds (route only changed nets) stay off; each repair and ECO round routes the whole
  die in about 36 minutes (runs/release-1.1.rst).
- Design review rows K1 to K6 stay open. DRC runs on the windows that sign-off draws, not on the
  whole die; current density is not judged.
- The arbiter leaves about 2% idle cycles when its sources offer one record at a time
  (specification, Arbiter and output queue). The peak workload is not affected.
