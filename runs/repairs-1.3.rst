Repairs of release 1.3: false lock, fold count, link trackers and the configuration crossing
============================================================================================

Five faults were found in the RTL and constraints of `9a7921a`. Each RTL repair came with a
bench run that fails on the RTL before it and passes after it. The runs below were built with
Verilator 5.046 as `scripts/check_changed_logic.sh` builds the bench, and run as
`bench +test=NAME +period_ns=1.0`.

False lock at 32 GT/s
---------------------

At 32 GT/s the tail of an EIEOS that is followed by an ordered-set header holds the complemented
exit pattern (a 0, 33 ones and a 0, bits 97 to 131 of the block). A lane that starts inside the
EIEOS took that tail as its first match and locked with the wrong polarity. Once locked it only
counted invalid headers. In the false frame the header falls on bits 97 and 98 of every block,
which are a valid header in an EIEOS and scrambled bits that repeat every interval in a TS1, so
four bad headers in a row never came on most lanes.

Run `false_lock` drives 15 rounds: the stimulus as found (start bits 38 to 97, two EIEOS and 32
TS1 per interval at 32 GT/s), then every start bit of the block in both interval shapes at
32 GT/s, and both shapes at 16 and 8 GT/s, with swapped lanes. On the RTL of `9a7921a`:

.. code-block:: text

   [2202] false_lock round 0: 0 of 32 lanes locked on their first whole EIEOS
   [3055] false_lock round 1: 3 of 32 lanes locked on their first whole EIEOS
   [8420] false_lock round 7: 0 of 32 lanes locked on their first whole EIEOS
   [12364] false_lock round 11: 32 of 32 lanes locked on their first whole EIEOS

The repair makes a match a candidate that the next valid word must confirm with body bits 33 to
64 at the same offset and polarity, and drops the lock at the fourth invalid header itself, so
the search covers the rest of that block. On the repaired RTL every round locks 32 of 32 lanes on
their first whole EIEOS, and the run passes. The relock figure over `relock` and `false_lock`
together is 273.0 ns (243.0 ns over `relock` alone), from the 8 GT/s round in which valid follows
the word rate and up to 15 TS1 come before the first whole EIEOS. The aligner grows by about
8.7 um2 a lane in a synthesis of the unit alone.

Fold count of a set and a pin record
------------------------------------

A set record and a pin record built in the same cycle fill an empty slot with a `merge_count` of
1, but a fold into a waiting record added one whatever it held. Run `fold_count` blocks the
stream, folds the pair into waiting records 1 to 12 cycles after an idle entry, with and without
two folds before, into empty slots, and at counts 254 and 255. On the RTL of `9a7921a`:

.. code-block:: text

   ERROR fold_count lane 0, pair 1 cycles after idle entry: merge_count 3 loss 0, expected merge_count 4 loss 0
   ERROR fold_count lane 16, pair 1 cycles after idle entry, two folds before: merge_count 5 loss 0, expected merge_count 6 loss 0
   ERROR fold_count lane 0, pair at merge_count 254: merge_count 255 loss 0, expected merge_count 255 loss 1

The repaired slot adds one plus the arriving record's own count, saturating at 255, and sets
`loss` when the sum passes 255. The run passes on the repaired RTL.

Link trackers after a link down
-------------------------------

The trackers left L0, L0s, L1 and Recovery only towards L0 or Recovery, and cleared the width
only on entering Configuration. Run `retrain` trains x16, takes the link down by EIOS and idle,
trains x8 and x16 again, takes it down by all lanes going idle, trains x8 reversed, and sends PAD
sets from L0 and from Recovery equalization. On the RTL of `9a7921a`:

.. code-block:: text

   ERROR retrain: x8 after EIOS and idle: downstream link went through states 643, expected 6123
   ERROR read 024 = ffff0010, expected 00ff0008 (mask ffff003f)

The repaired table goes to Polling on a TS with a PAD link number in L0, L0s and L1, to
Configuration on a TS with a PAD link or lane number in Recovery and Recovery equalization, and
to Detect when all 16 lanes go idle in L0. Entering Detect, Polling or Configuration clears the
width. The run passes on the repaired RTL.

Link width after a line reset (review rows Y1 to Y3)
----------------------------------------------------

Run `width_line_reset` resets the line domain in mid-training five times: in
Configuration.Complete with lane 0's TS2 a word ahead, with all TS2 in one word, with no TS2, and
in Recovery at 8 GT/s with one lane locked (Y1) and with the link narrowing afterwards (Y2). On
the RTL of `9a7921a`:

.. code-block:: text

   ERROR Y3 staggered TS2, L0 record 1, mask, reversal and width: source 32 code 8 stamp 61 bits 114:93 = 3fffaf, expected 3fffd0
   ERROR Y3 TS2 together, L0 record 1, mask, reversal and width: source 32 code 8 stamp 60 bits 114:93 = 0, expected 3fffd0

The repaired tracker collects the reports of the cycle that enters Configuration, and decides the
width only when at least one lane is out of electrical idle and every such lane is numbered. Lanes
in electrical idle are left out. The run passes on the repaired RTL.

Configuration crossing
----------------------

The held configuration is loaded with its request and captured two line cycles after the first
line edge that samples the request, but every wire from `fabric_clk` to `line_clk` was bounded to
2,500 ps. A 50 ps request wire beside a 2.3 ns held-data wire met that bound and let the line
domain capture a mix of two transfers. The bound from `fabric_clk` to `line_clk` is now one line
period (1,000 ps), and the line-to-fabric direction keeps 2,500 ps. No bench run covers this
item, since an RTL simulation has no wire delay. Sign-off's timing of the routed top against the
new bound shows whether the layout meets it.

Bench and checks on the repaired RTL
------------------------------------

On the merged RTL every bench group passes: `workload`, `training,cxl,retrain`, `skp`,
`relock,false_lock`, `burst`, `power`, `registers`, `line_reset,width_reset,width_line_reset`,
`backpressure,fold_count`, `polarity`, `fields,modified` and `status`. The longest,
`relock,false_lock`, takes 2.6 s.

`fields` changed outcome with the trackers' repair without a change to the run: a spare lane
outside an x1 link sends a TS1 with a PAD link number in Recovery, which now enters Configuration
and clears the width. A single lane outside the link can so restart the link's state and width.

Four faults of the link trackers (second set)
----------------------------------------------

Four more faults of ``link_tracker`` and of the specification's table were repaired on the frozen
RTL of `f7b91de` before its top was laid out again (RTL `ebac4f9`, frozen again at `92308da`).
The tile did not change. Each has a run that fails on the trackers of `9db1b8b` by its own
expectation and passes on the repaired ones. The model was brought to the same rule, and now sees
the other direction's state and L0s stamp three cycles late, as the specification says (it saw
them one cycle late). The lines below are from `-O0` builds of the same sources.

An L0s entry in the idle word. With ``lane_eidle`` sampled high at the edge of the EIOS word, the
row "all 16 lanes in electrical idle" came before the EIOS row in L0, so the tracker wrote Detect
with width 0 and stayed there through the FTS exit. Run `l0s_idle_word`:

.. code-block:: text

   ERROR l0s_idle_word: downstream link went through states 1230, expected 12363

A set of the cycle now comes first: in L0 a TS1 and an EIOS are tested before all lanes idle, and
in Configuration an SDS or ``DATA`` before it.

A lane outside the link (review row Z5). A lane sending TS1 sets with PAD link and lane numbers
took the tracker from L0 to Polling and, in Recovery, to Configuration. Run `lane_outside_link`:

.. code-block:: text

   ERROR lane_outside_link, L0: downstream link went through states 123123, expected 12343
   ERROR lane_outside_link, Recovery: downstream link went through states 423, expected 43

In L0, L0s, L1, Recovery and Recovery equalization the TS1 and TS2 reports now count only from the
link's lanes, those that have reported a TS with a link number since the tracker last entered
Detect, Polling or Configuration. Two older runs changed outcome with this rule and were not changed: in `width_reset` and
in case Y1 of `width_line_reset` lanes still searching for their seed after a line reset send TS1
sets without valid fields. They are not lanes of the link yet, so the Recovery record now comes
with the first TS1 of a lane of the link (stamps 817 and 201 against 805 and 200).

EC 00b outside equalization (review row Z6). A TS1 with EC 00b after phase 3, or after a rate
change back to an equalized rate, opened phase 0. Run `eq_exit`:

.. code-block:: text

   ERROR eq_exit, downstream: link 32 went through states 1 2 3 4 5.1 5.2 5.3 5.0 4 3 4 5.1 5.2 5.3 5.0 4 3 4 5.0 4 3, expected 1 2 3 4 5.1 5.2 5.3 4 3 4 5.1 5.2 5.3 4 3 4 3
   ERROR eq_exit, upstream phase 0: link 33 went through states 4 5.0 5.1 5.2 5.3 5.0 4 3, expected 4 4 5.0 5.1 5.2 5.3 4 3

EC 00b now opens or keeps phase 0 only in the upstream tracker while the downstream tracker is in
Recovery equalization. Elsewhere it opens no phase and ends the phases. An EC below the phase and
not 00b changes nothing. Every existing run with a speed change (`workload`, `training`, `cxl`,
`skp`, `line_reset`, `polarity`) sent EC 00b after phase 3 and expected phase 0 through the model.
They now expect Recovery and pass unchanged against the repaired model.

Two L0s periods at once (review row Z7). The tracker entered L1 as soon as it saw the other
direction in L0s and then left L1 to L0 on FTS sets. Run `shared_l0s`:

.. code-block:: text

   ERROR shared_l0s, downstream: link 32 went through states 1 2 3 6 7 3, expected 1 2 3 6 3
   ERROR shared_l0s, upstream: link 33 went through states 1 2 3 . 7 3, expected 1 2 3 6 3

Both trackers now stay in L0s. A direction that leaves an idle period shared with the other
direction with a TS1 writes L1, with the later of the two L0s stamps, and Recovery on its next
TS1 or TS2. The second part of the run, a true L1 left through Recovery, reads ``6 7 4 3`` in both
directions with the L1 record at the later L0s stamp.

On the repaired RTL every run passes alone and in its group. The new runs take 0.1 to 0.7 s and
the longest group, `line_reset,width_reset,width_line_reset,eq_exit`, 4.7 s.

`make check-changed-logic` gained seven mutants of the repaired rows. Its first run killed 25 of
26:

.. code-block:: text

   check_changed_logic: mutant 25 shared_at_exit_only SURVIVED (shared_l0s power)
   check_changed_logic: FAIL (25 of 26 mutants killed, 3 of 3 new runs fail on release 1.1)

The mutant takes the overlap only from the other direction's present state. In both L1 exits of
`shared_l0s` and `power` the second direction's first TS1 still saw the other in L1. `shared_l0s`
gained a fourth part, in which the downstream direction leaves L1 with TS1 sets and stays in
Recovery while the upstream direction leaves 60 cycles later. With the mutant the upstream walk
reads ``6 4 3`` where ``6 7 4 3`` is expected:

.. code-block:: text

   ERROR shared_l0s, upstream L1 left later: link 33 went through states 6 4 3, expected 6 7 4 3

Two weaknesses stay. The link rate and a pending equalization still come from every lane, and no
run puts a lane outside the link at another rate. The shared idle period stays marked while the
other direction goes from L0s to Recovery, so a TS1 in that window writes L1 although the other
direction may be active again. No run covers it.

Changed-logic mutants
---------------------

The four width mutants of `make check-changed-logic` named expressions that the tracker's repair
removed. They now name the repaired width logic: the decision forced (`width_always_decided`), no
decision from Recovery equalization (`width_decide_recovery_only`), the numbered lanes not kept
(`width_forgets_ts2_lanes`) and only numbered lanes counted as active (`width_ts2_numbered`). The
first run of the check killed 18 of 19:

.. code-block:: text

   check_changed_logic: mutant 17 width_decide_recovery_only SURVIVED (width_reset width_line_reset)

`width_line_reset` then gained a step in which the width is open at the first L0 after a line
reset, every lane is numbered in a later Recovery, and a rate change to 16 GT/s takes the tracker
from Recovery equalization straight to L0 on an SDS, where the width must be decided. With the
mutant the L0 record carries width 0 where 16 is expected, and the check gives:

.. code-block:: text

   check_changed_logic: mutant 17 width_decide_recovery_only killed by width_line_reset
   check_changed_logic: PASS (19 of 19 mutants killed, 3 of 3 new runs fail on release 1.1)

Tile against release 1.2's
--------------------------

`make check-tile-lockstep` now applies `tests/cases/tile-repairs-rtl.patch` (the aligner and
merge queue changes since `9a7921a`) to release 1.2's RTL. On the repaired RTL it passes, 12 of
12 runs with every tile equal to the reference in every cycle. Run with `LOCKSTEP_REPAIRS=` set
empty, so that the reference is release 1.2's tile alone, it fails:

.. code-block:: text

   check_tile_lockstep: run +test=relock,false_lock FAIL (BENCH PASS, 8 of 8 tiles compared over 147448 tile cycles, 64 tile ports mismatching, 8 s)
   check_tile_lockstep: run +test=backpressure,fold_count FAIL (BENCH PASS, 8 of 8 tiles compared over 105656 tile cycles, 8 tile ports mismatching, 4 s)
   check_tile_lockstep: FAIL (3 of 12 bench runs pass with every tile equal to release 1.2's in every cycle)

Most differences in the older runs are on the tracker's lane number and PAD outputs, which follow
the data of the aligner's first marker word; the repaired aligner takes that word one valid word
later. Those outputs are not qualified by a valid, and the bench passes on both tiles.
