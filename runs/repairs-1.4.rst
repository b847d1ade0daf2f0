Repairs of release 1.4: the link trackers' rate and width snapshot
=================================================================

Two faults were found in `link_tracker` of release 1.3 (RTL frozen at `92308da`). Both repairs
change only the top's RTL. Each came with a bench run that fails on the RTL before it and passes
after it. The runs below were built with Verilator 5.046 as `scripts/check_changed_logic.sh`
builds the bench, and run as `bench +test=NAME +period_ns=1.0`. The repaired RTL is frozen at
`95d9a03`.

Link rate from a lane outside the link
--------------------------------------

The decode of one cycle's reports took the rate from the lowest-numbered lane with a TS1 or TS2,
whatever the state. Release 1.3 limited the TS1 and TS2 reports that move the tracker after
Configuration to the link's lanes (review row Z5), but the rate, and the pending equalization
that a rate change in Recovery makes, still came from every lane. A lane still training on its
own at 2.5 GT/s beside a link that changes to 8 GT/s therefore set the link rate whenever it was
the lowest lane that reported a set in a cycle.

The repair decodes two rates in each cycle, from every lane and from the link's lanes (the same
`in_link` term as the table's rows), and takes the first in Detect, Polling and Configuration
and the second in L0, L0s, L1, Recovery and Recovery equalization. The model takes the rate from
the lanes whose reports count in the state, and the Link trackers section of the specification
says so.

Run `rate_outside_link` sends 400 TS1 sets with PAD link and lane numbers on lane 8 at 2.5 GT/s
while lanes 0 to 7 train as x8, go through Recovery to 8 GT/s with phases 1 to 3, and carry 300
data blocks. It checks the walk of the downstream `LINK_STATE` records with their rate codes, that
no record comes with the data, and `STATUS` in L0 at 8 GT/s while lane 8 still sends. On the
tracker of `bef1276` (release 1.3's RTL) with the repaired model, in the group
`burst,rate_outside_link`:

.. code-block:: text

   [1878] rate_outside_link, downstream: states 1@0 2@0 3@0 4@0 5.1@2 . 5.1@2 . 5.1@2 . 5.1@2 5.1@0 5.1@2 ...
          ... 5.3@2 5.3@0 . 4@0 . 4@0 . . 4@2 4@0 4@2 4@0 4@2 4@0 4@2 3@0
   ERROR read 020 = 00003031, expected 00020031 (mask 003f0ff1)
   [3309] run rate_outside_link ends with 53 errors

On the repaired RTL the walk is `1@0 2@0 3@0 4@0 5.1@2 5.2@2 5.3@2 4@2 3@2` (a dot is a folded
record) and the run passes. The check for no record during the data does not fail on the old
RTL, since there the faulty L0 record is written at rate 0 before the data. The walk, `STATUS`
and the scoreboard catch the fault.

Width snapshot a cycle apart
----------------------------

`width` and `reversed` were registered from the count of `lane_mask`, so they followed the mask
one cycle later, while the mask went to the status snapshot directly. A snapshot taken in the
cycle after a width decision read the new mask with width 0, and one taken after a clear read
mask 0 with the old width. The repair drives `width` and `reversed` from the mask register and
the lane-zero register themselves, so the three fields change in the same cycle. The
`LINK_STATE` records were right before and are unchanged, because their payload already took
the width from the mask of the same cycle.

Status snapshots are taken by the four-phase handshake to the fabric domain, which with the
bench's clocks loads a snapshot every 20 line cycles, so one training meets the bad cycle only by
chance. Run `width_snapshot` trains x8 in both directions 40 times, with normal and reversed lane
numbers in turn, leaving each L0 with PAD-link TS1 sets (Polling clears the mask). A round lasts
61 cycles, so the mask changes move one cycle further in the handshake each round and every phase
is met twice. `LINK_DOWN` and `LINK_UP` are read in turn all the time, with `STATUS` after every
fourth pair, and every read must be 0, 0x00FF0008 or 0x00FF0028. On the tracker of `bef1276`, in
the group `status,width_snapshot`:

.. code-block:: text

   ERROR edge 1891: LINK_DOWN read 00000028, not a width, reversal and lane mask held together
   ERROR edge 2439: LINK_UP read 00ff0000, not a width, reversal and lane mask held together
   ERROR edge 2694: LINK_UP read 00000008, not a width, reversal and lane mask held together
   [4299] width_snapshot: 304 reads of LINK_DOWN and LINK_UP, 12 inconsistent
   [4521] run width_snapshot ends with 12 errors

On the repaired RTL the same 304 reads hold 0 inconsistent values and the run passes. The sweep
rests on the 61-cycle rounds running back to back at the bench's clock ratio; a change of either
would need the round length chosen again. The `STATUS` read leaves one gap per rotation a fabric
cycle longer than a snapshot lasts, so a bad `STATUS` snapshot could be missed at one phase in 27.

Both runs with the rest of the bench: `signoff run signoff/ltssm_top.toml --only design,bench`
gave design 14 of 14 and bench 16 of 16 on the repaired RTL. The groups that took the runs
(`burst,rate_outside_link` with 3,348 cycles and `status,width_snapshot` with 4,561) stay below
the longest group (29,586 cycles).
