Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it. A second review later added the cases C1 to C5, the review of the
precoding change the cases P1 to P7 and X1 to X3, and the review of the clock structure of
release 1.1 (shorter tile tree, inverter trunk, early lane input registers) the cases K1 to K6,
the review of release 1.2's change (modified sets, the open link width) the cases Y1 to Y6, and
the review of release 1.3's change (the shared pin stamp and newest word time, the other way of
precoding and the information group in the classifier, the LFSR held as key bits) the cases Z1 to
Z4, and the review of the repairs of the aligner, the merge queue and the link trackers the cases
Z5 to Z8. Each row gives the failing case, its severity, the change that was made (or why none was), and
the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument (see ``designs/ltssm_top.json``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A 20-symbol SKP set at 8 GT/s or above (162 bits) with a fixed 130-bit block phase makes the
       aligner check payload bits as the next header, and the lane misframes for good in L0.
     - high
     - The aligner ends a SKP block with the group that starts with SKP_END or SKP_END_CTL. The
       classifier accepts 8 to 24 symbols and the descrambler does not advance over SKP symbols.
     - ``skp``
   * - R2
     - With 16 offsets tested on alternate words, exit sets 134 words and 2 bits apart fall in the
       untested group up to 16 times, far beyond the 1 us relock limit.
     - high
     - 32 offsets are tested on every valid word. With 16, the second group is tested on the window
       of the word before, so every offset of every word is tested once.
     - ``relock``
   * - R3
     - All 32 lanes leaving idle at a new rate raise about 12 records per tile within a few cycles
       against 8 shared entries, so records are dropped while ``record_ready`` is high.
     - high
     - Events of one set or one pin cycle fold into one record, and the merge queue has a slot per
       lane and event code (see C1).
     - ``burst``, ``workload``
   * - R4
     - After L1 or L0s exit at the same rate the transmitter restarts at a new bit offset, but lock
       was kept, so the first EIEOS is misframed and no later set is classified.
     - high
     - Lock is dropped on EIOS and on electrical idle and regained on the first EIEOS after exit.
     - ``power``
   * - R5
     - A set whose header lies at bits 1 to 31 is found one word later than one at bit 0, so two
       lanes whose sets arrive together are stamped up to 4 ns apart at 8 GT/s.
     - high
     - Every valid word carries its arrival time, and a set is stamped with the time of the word
       that holds its first bit.
     - ``burst``
   * - R6
     - With a synchronised release of the fabric reset, a write in the first cycles after release
       is answered OKAY and discarded.
     - high
     - ``fabric_rst_n`` is released synchronously by the system and releases the registers at once.
     - ``registers``
   * - R7
     - A fabric reset in the middle of a configuration transfer clears the held data, so the line
       side can capture a mix of old and new bits.
     - medium
     - Held data and request are never cleared mid-transfer. The defaults cross as one complete
       transfer, and after a line reset the registers are sent again.
     - ``registers`` (fabric reset), ``line_reset`` (line reset)
   * - R8
     - Under backpressure a lane's later field record merged into an older one overtakes an event
       record between them.
     - medium
     - A record folds only into the waiting record of its own code, which keeps its first stamp and
       its place in the lane's order.
     - ``backpressure``
   * - R9
     - A lane with P and N swapped never locks at 128b/130b, because only the true pattern is
       searched.
     - medium
     - The aligner also matches the complemented pattern and reports the polarity at every rate.
     - ``polarity``
   * - R10
     - A modified TS1 carries more fields than one 44-bit payload holds next to the link fields.
     - medium
     - Link, equalization and alternate-protocol groups each have their own event code and layout.
     - ``fields``
   * - R11
     - The record outputs have 420 ps after the output delay, and the port registers are spread
       along the whole north edge.
     - medium, accepted in part
     - The ``line_clk`` trunk balances every port register within 30 ps of the mean arrival at every
       corner, and port budgets count from that mean.
     - early sign-off on the placed top, and the full run's port and clock checks
   * - C1
     - All 32 lanes leave idle at 32 GT/s together. Each lane raises an event record and, with its
       first TS1, a link and an equalization record: three per lane and twelve per tile against 8
       entries and a limit of two per lane, so at least one record is dropped.
     - high
     - The 8-entry queue is replaced by one slot per lane and event code. A change that finds its
       slot full is folded into it, so no record is dropped and order by first stamp holds.
     - ``burst``, ``workload``
   * - C2
     - On a reversed link physical lane 0 carries lane 15 and uses seed 7, but the only lane identity
       in a tile is its position, so every field would be descrambled wrongly. A line reset at
       32 GT/s loses any number learned during training.
     - high
     - Each lane searches for its seed after lock, one candidate per EIEOS interval, until the
       descrambled TS identifiers match.
     - ``fields`` (reversed link), ``line_reset`` (line reset at 32 GT/s)
   * - C3
     - With transmitter precoding at 32 GT/s the scrambled TS symbols are precoded and would be
       decoded wrongly.
     - medium
     - Each lane keeps a precoding flag, checks every TS set at 32 GT/s both ways and decodes
       r[n] ^ r[n-1] before descrambling while the flag is set (specification, Transmitter
       precoding at 32 GT/s). The change stays inside the lane field tracker.
     - ``line_reset`` (one direction precoded and the other not, reversed links, a line reset in
       the middle, the partner starting and stopping precoding at returns to 32 GT/s)
   * - C4
     - ``fabric_rst_n`` falling close to a ``fabric_clk`` edge reaches many synchronous-reset
       registers at once, so some bits reset a cycle later or go metastable, and the crossing can
       load a mix.
     - medium
     - The fabric registers are reset only while both the port and a two-flop synchronised copy of
       it are low, so assertion is synchronous and release immediate. Minimum pulse 3 cycles.
     - ``registers`` (the assertion delay and the first access after release; metastability
       itself is not simulated)
   * - C5
     - After a line reset alone the lanes run on reset-default enables until the configuration comes
       back, which takes a variable time, so disabled lanes write records and enabled lanes lose
       their first events.
     - medium
     - Lane data is ignored after a line reset until the first configuration transfer has reached
       every tile. The window is given in the interface document.
     - ``line_reset``
   * - P1
     - The first text let the bit before bit 0 of symbol 1 count as 0, where a precoding
       transmitter starts each block from 1. Bit 0 of the link number would then flip (00h read as
       01h, PAD as F6h) while the identifier check still passed, and the bench, written from the
       same text, could not see it.
     - high
     - The specification takes the block-start value 1, and the lane decodes bit 0 of symbol 1
       against 1. Two blocks typed in from outside the bench's own precoder are checked.
     - ``fields`` (typed-in blocks for link numbers 00h and F7h), ``line_reset``
   * - P2
     - The specification described precoding while the RTL, this table and the README still said
       it was not built.
     - high
     - The RTL, model, bench, this row and the README change together, with a new freeze
       manifest.
     - ``make check-freeze``, ``line_reset``
   * - P3
     - The seed search and the precoding section gave different rules for the first set at
       32 GT/s after a change of the partner's precoding.
     - medium
     - One rule list in Descrambling and seed search covers every rate. A set's validity uses the
       flag as it stood before that set.
     - ``line_reset`` (the partner starts and stops precoding at returns to 32 GT/s)
   * - P4
     - The reason given for finding precoding by the identifier check was wrong (the request
       travels in the other direction's sets), and "as received" was ambiguous.
     - low
     - Reworded. The Transmitter Precoding On bit is reported decoded and descrambled.
     - not covered by its own check; the field records of ``line_reset`` carry symbol 7
   * - P5
     - The text did not say whether decoding acts before or after polarity correction. Before it,
       bit 0 of the link number of an inverted lane flips.
     - low
     - The specification decodes the stream after polarity correction.
     - ``polarity`` where the bench holds an inverted precoded lane (see the run record of the
       precoding change); otherwise not covered
   * - P6
     - Cell cost, timing and record latency of the change were not worked out for the frozen tile
       outline.
     - medium
     - Decoding stays in stage 3, so no latency changes. The cell count and the tile's timing are
       in the run record of the rebuilt tile.
     - tile sign-off run
   * - P7
     - What you see during a seed search or a change of precoding was not described.
     - low
     - Described in the specification. No status field was added, so a searching lane and a lane
       without training sets still look the same in the records.
     - ``line_reset``; the missing status field is a known limit
   * - X1
     - A modified TS1 laid out as in later revisions of the base specification (vendor ID in
       symbols 10 and 11) is never classified at 8b/10b, and the vendor ID is read from symbols 7
       and 8. A standard set with 11b in bits 7:6 of symbol 5 (a 32 GT/s port in Polling) is taken
       for a modified one.
     - high
     - Closed in release 1.2. The layout was confirmed against the PCI Express Base
       Specification, Revision 6.3, sections 4.2.5.1 and 4.2.5.2, and the Compute Express Link
       Specification, Revision 3.2, section 6.4.1.1. A set is standard when symbols 10 to 15 hold
       its identifier, and modified when symbol 5, the identifiers in symbols 6 and 7 and the
       parity in symbol 15 say so. ``LANE_ALT`` holds symbols 8 to 11 and the new
       ``LANE_ALT_INFO`` symbols 12 to 14.
     - ``modified``, ``cxl``, ``training``, ``polarity``; ``make check-changed-logic``
   * - X2
     - After a line reset in traffic at 8 GT/s or above, the tracker can take a width of 2 or 4
       from the lanes that found their seeds first, and keeps it until the next Detect.
     - medium
     - Closed in release 1.2 for the case of this row. The width is decided only when every lane
       that reported a TS2 also reported one with valid fields and a lane number. Until then it
       reads 0, and a later exit from Recovery to L0 decides it. Rows Y1 to Y3 were further cases of
       the same rule, fixed since.
     - ``width_reset``; ``make check-changed-logic``
   * - X3
     - Symbols 14 and 15 are described as never scrambled, where the base specification scrambles
       them unless they are DC-balance symbols.
     - low
     - Closed in release 1.2 by a correction of the text. The tile reads no field from these
       symbols at 128b/130b, and its LFSR advances over them either way, so no behaviour changed.
     - none needed
   * - K1
     - A lane input register 27.6 ps before the mean at SS at the tree stage lands about 33 ps
       before it once the trunk's west half routes about 5 ps earlier than its east half, outside
       the 30 ps window, and about half of the 656 west lane registers pass the ECO stage's 25 ps
       trigger. Each move to a leaf near the mean costs about 17 ps of hold at FF on that input.
     - medium
     - Open. The routed top's port spread decides it. If it misses, the early taps aim at about
       15 ps before the mean at SS with a narrower spread, and the halves are evened (K2).
     - the ECO stage's ``eco/before.port_spread.txt`` and ``rehang.txt``, sign-off's port skew
       at SS, TT and FF
   * - K2
     - The trunk is balanced on its annotation, where the tile pins lie within 2 ps. Routed alone,
       the west pins read 143 to 148 ps and the east 155 to 157 ps at SS (1,396 against 1,866 ohm on
       the root's branches). No stage measures or trims this, so west-to-east paths lose about
       10 ps of hold at FF and east-to-west paths about 12 ps of setup at SS before the repair stage.
     - medium
     - Open. Route the trunk's nets first with mirrored geometry, or trim the early half after
       routing, and check the eight pin arrivals on the extraction against a stated spread.
     - runs/top-trunk.rst (trunk routed alone); not covered on the routed top
   * - K3
     - A clock gate more than 50 um from its tap, on a side where not all of that tap's gates are
       far, moves to a copy of the tap fed from the pin's net before the balance, and the copy gets
       no delay stage: its registers arrive one ``BUFx4`` stage (30 ps at SS) early.
     - low
     - Open. Not triggered on this placement (one split, on a ``fabric_clk`` leaf). Split the
       leaves after the balance, or give the copies the tap's stage.
     - ``cts.log`` of the top's clock-tree stage
   * - K4
     - The implementation guide said that port budgets count from the mean of the port registers,
       while sign-off counts every register of the clock in the top. Read the first way, the
       1,312 early lane registers would move the mean 16.6 ps and fail the record registers'
       window.
     - low
     - The guide now states sign-off's rule. The early taps move the mean of all registers by 3.0,
       2.2 and 1.6 ps at SS, TT and FF.
     - ``make flat-timing`` (runs/flat-timing-budgets.rst)
   * - K5
     - Three figures of Clock structure did not add up: the lane registers' spread (10.5 to 27.6 ps,
       not 13.0 to 26.8), their setup (about 456 ps for a register 27 ps early, not over 500), and
       why one delay stage cannot meet both corners (the ``BUFx4`` stage's own 1.68 ratio, since
       the offset it corrects is the same at both).
     - low
     - Corrected in the guide. A stage whose delay is mostly wire was not tried.
     - runs/top-trunk.rst
   * - K6
     - The tile's 12 ps hold margin counts 6 ps for flat timing reading hold inside a block worse
       than the block alone, a figure with no run of this project behind it. The top's clock
       buffers were called all LVT and its clock wires estimated as M5, and the tile's run record
       said the top's repair stages used the hold cell when they still used ``BUFx2``.
     - low
     - The guide and the flow now agree (SLVT trunk inverters, M6 at the top, ``repair_hold`` in the
       repair and ECO rounds). The inside-tile figure is open until flat timing runs on the
       release 1.1 databases.
     - ``make flat-timing`` on the release 1.1 databases
   * - Y1
     - The width rule counts only lanes that report a TS2. After a line reset at 8 GT/s in
       traffic, a lane whose EIEOS arrives one word before the first accepted word locks alone,
       finds its seed on its first TS1 and is the only TS2 lane and numbered lane until the next
       EIEOS. The tracker enters L0 on the SDS with width 1 and mask 0001h, decided, and keeps it
       when the next Recovery numbers all 16 lanes. At 32 GT/s a lane that locks at the wrong
       offset inside an EIEOS body does the same (the aligner now confirms a match on the next
       word, run ``false_lock``).
     - medium
     - Fixed. The width is decided only when at least one lane is out of electrical idle and every
       lane out of electrical idle in the deciding cycle is a numbered lane. Lanes that have not
       locked keep the width open after the first L0, and the next Recovery decides width 16 and
       mask FFFFh.
     - ``width_line_reset``
   * - Y2
     - An open width never closes once a lane leaves the link. With the width open after a line
       reset, the link narrows to x8 and lanes 8 to 15 go to electrical idle. They stay TS2 lanes
       without a number, so every later L0 reads width 0 until a line reset, because the
       tracker's table has no path back to Configuration from L0, Recovery, L0s or L1.
     - medium
     - Fixed. Lanes in electrical idle in the deciding cycle are left out, whatever they reported
       before. A TS with a PAD link or lane number in Recovery or Recovery equalization now enters
       Configuration, and a TS with a PAD link number in L0, L0s or L1 enters Polling. Entering
       Detect, Polling or Configuration clears the numbered lanes and closes an open width. The
       narrowed link decides width 8 and mask 00FFh.
     - ``width_line_reset``, ``retrain``
   * - Y3
     - The reports of the cycle that enters Configuration are not collected, and an empty set of
       TS2 lanes counts as every TS2 lane numbered. A line reset at 2.5 GT/s accepted inside
       Configuration.Complete, with lane 0 one word ahead, lets lane 0's last TS2 enter
       Configuration uncollected: L0 then reads width 15, mask FFFEh and reversed. If every lane's
       one TS2 falls in the entering cycle, the width is decided as 0 and stays 0.
     - medium
     - Fixed. The reports of the cycle that enters Configuration are collected after the clear.
       The width stays open unless at least one lane is out of electrical idle and all such lanes
       are numbered, so an empty set decides nothing. Both cases now decide width 16, mask FFFFh
       and no reversal.
     - ``width_line_reset``
   * - Y4
     - The precoding section still named symbols 14 and 15 as never scrambled, against the X3
       correction.
     - low
     - Corrected. No behaviour changes, because precoding restarts every block and the tile reads
       neither symbol.
     - none needed
   * - Y5
     - Joining ``LANE_ALT`` and ``LANE_ALT_INFO`` by lane and stamp fails after a fold. With the
       stream held, three modified sets and a standard set leave a ``LANE_LINK`` of kind 0 and a
       ``LANE_ALT`` of kind 2 with the same first stamp, and a set that changes both groups after
       one that changed only ``LANE_ALT`` leaves its two records with different stamps.
     - low
     - The specification and the integration notes now say that records join by stamp only while
       ``merge_count`` is 0, and that a controller keeps the last record of each group otherwise.
     - ``modified`` (folds of both groups under backpressure)
   * - Y6
     - The cost of the change against the frozen tile outline was not stated: a generic synthesis
       grows from 25,540 to 28,542 cells and by 809 flip-flops, about 67% utilization after
       placement in the outline frozen at 58%.
     - medium
     - Measured in the flow: 35,039 cells synthesized (33,053 in release 1.1), 70.4% after the
       clock tree, routed without violations in the same outline. The specification's Sizes
       section gives the figures.
     - runs/release-1.2.rst
   * - Z1
     - Every landing of release 1.3 fails continuous integration. ``make check-freeze`` finds 7 of
       the 27 hashes changed (aligner, field tracker, lane pipeline, tile, merge queue, classifier
       and builder). The specification still names release 1.2 as the last freeze, and
       ``signoff/pending`` has no row for the miss.
     - medium
     - Fixed. The RTL is frozen again on release 1.3's change, whose reason was the floorplan
       check's utilization item, with a manifest written by ``scripts/freeze_manifest.sh``.
     - ``make check-freeze``
   * - Z2
     - The specification gives release 1.3's saving as 2,132 cells and 210 um2 of the synthesized
       tile. That figure, like the 63.4% in the area run record, comes from the classifier and
       tracker changes alone (``54ae904``), and the 61.7% in the stamp run record from the stamp
       changes alone. The shared pin stamp and newest word time are not in the Sizes section, and
       the merged RTL was neither synthesized nor placed. At ``36c7ca7`` the tile synthesizes to
       31,366 cells and 4,069.2 um2 with 6,269 flip-flops, which is 458.9 um2 below release 1.2
       where the two records add up to 514.1 um2. It places at 59.5% (4,513.5 um2 in 7,634.5,
       setup +106.3 ps at SS and hold +19.2 ps with ideal clocks), and ``make
       check-floorplan-tile`` then passes every item.
     - medium
     - Fixed. The Sizes section gives the merged tile's figures and both parts of the change, and
       runs/release-1.3.rst the merged tile by unit before and after placement, its clock tree and
       routing.
     - ``make unit-table``, ``make check-floorplan-tile``
   * - Z3
     - ``make check-tile-lockstep`` starts every register of both tiles at 0, so it shows the two
       tiles equal from that one start only. The change adds registers without reset
       (``time_stage1``, ``pin_stamp``, ``window_shifted``, the two held word times,
       ``information_equal`` and the classifier's information group) and holds the LFSR in
       another form. The check cannot simply start from random values either, because it compares
       outputs that carry no meaning in that cycle. ``record_data`` has no reset in either
       release, and from random starts the lane numbers of EIEOS reports, which have no valid
       fields, differ from the first lock on.
     - low
     - Open. Compare ``record_data`` only with ``record_valid`` and the lane number, PAD flag and
       EC only with ``tracker_valid`` and ``tracker_fields_valid``, start after the line reset has
       been seen low, and add runs from random starts. Built that way, the 12 bench runs from
       three random starts (seeds 11, 23 and 37) show no difference after the first line reset.
     - ``make check-tile-lockstep`` once changed
   * - Z4
     - The Timestamp section keeps the three word times in each aligner with ``ALIGN_OFFSETS`` = 16,
       and the Sizes section says the parameter may be 16, but ``ltssm_tile`` passes no value and
       no run builds it. With the lane pipeline's value set to 16 in both releases, 11 of the 12
       bench runs fail, with the two tiles equal in every cycle. Every first error is at 32 GT/s,
       where a lane that misses the exit set's header in the untested group locks later with
       inverted polarity, as on the complemented pattern in the set's tail. In the 32 GT/s round of
       ``burst`` the lanes report ``LOCK`` with ``POLARITY`` three cycles after the expected stamp,
       and in ``registers`` sixteen cycles after it. The specification describes such a lock only
       for a lane that starts searching inside an EIEOS body.
     - low
     - The Sizes section now says that only 32 offsets are supported. The 16-offset code stays in
       the aligner unbuilt and unfixed, since no configuration selects it; open in
       ``signoff/pending``.
     - not covered (both tiles built with 16 offsets beside each other in the bench)
   * - Z5
     - A lane out of electrical idle that is not part of the link, such as the Link trackers
       section's own example of a lane that sends TS1 sets with PAD link and lane numbers, does not
       hold the width open but moves the tracker out of L0. At 2.5 GT/s lanes 0 to 7 send TS2 sets
       with link 0 and lanes 0 to 7, lane 8 sends TS1 sets with PAD link and lane numbers, and
       lanes 9 to 15 are idle. The first idle data word enters L0 with the width open, as stated.
       Lane 8's next TS1, at most 64 cycles later, meets the row from L0 on a TS with PAD link
       number, so the tracker writes Polling, clears the numbered lanes and stays in Polling while
       lanes 0 to 7 carry traffic. The next Recovery of the link then reads as Configuration
       without equalization phases, and its exit to L0 leaves the width open again. In Recovery the
       same lane takes the tracker to Configuration.
     - medium
     - Fixed. In L0, L0s, L1, Recovery and Recovery equalization the TS1 and TS2 reports count
       only from the link's lanes, those that have reported a TS with a link number since the
       tracker last entered Detect, Polling or Configuration, and the link rate and a pending
       equalization come from the same reports. A lane outside the link only holds the width open.
     - ``lane_outside_link``, ``rate_outside_link``
   * - Z6
     - A TS1 with EC 00b is read as phase 0 at 8 GT/s and above, but the base specification sets EC
       to 00b in every state other than Recovery.Equalization and Loopback. In the downstream
       direction of a change from 2.5 to 8 GT/s, EC 01b, 10b and 11b give phases 1, 2 and 3. The
       port then returns to Recovery.RcvrLock and sends TS1 sets with EC 00b before its TS2 sets,
       and the tracker writes Recovery equalization with phase 0, then Recovery on the first TS2.
       Recovery is expected on the first TS1 with EC 00b, with no phase 0 record. In a second case
       a link at 16 GT/s, already equalized at 8 and 16 GT/s, is directed down to 8 GT/s and runs no
       equalization. The rate change in Recovery still makes one pending, and the first TS1 at
       8 GT/s enters Recovery equalization with phase 0. Every later return to an equalized rate
       does the same.
     - medium
     - Fixed. A TS1 with EC 00b opens or keeps phase 0 only in the upstream tracker while the
       downstream tracker is in Recovery equalization. Elsewhere it opens no phase and returns
       Recovery equalization to Recovery. A TS1 whose EC is below the phase and not 00b changes
       nothing, because the phases of one equalization only advance.
     - ``eq_exit``
   * - Z7
     - Both directions in L0s at the same time read as L1. With ASPM L0s enabled at both ends, the
       downstream transmitter sends an EIOS and goes idle, and the upstream transmitter does the
       same a little later, with no L1 handshake. The upstream tracker enters L0s and then L1 in the
       next cycle, because it already sees the downstream tracker in L0s, and the downstream
       tracker follows into L1 three cycles later. When the downstream port leaves with FTS sets,
       its tracker writes L1 to L0, an exit that L1 does not have, since L1 is always left through
       Recovery. L0s is expected in both directions.
     - medium
     - Fixed. Both trackers stay in L0s. A direction that leaves an idle period shared with the
       other direction with a TS1 writes L1, with the later of the two L0s stamps, and Recovery on
       its next TS1 or TS2. An exit with FTS sets writes L0.
     - ``shared_l0s``
   * - Z8
     - The Merge queue section says that only a record that finds ``merge_count`` at 255 sets the
       ``loss`` bit. A set record with a pin record of the same cycle that folds into a slot at 254
       adds two, so by the text the slot reads 255 without ``loss``. The queue reads 255 with
       ``loss``, which is right because 256 records cannot be counted, and ``fold_count`` expects
       that. A controller written from the text would take the record for exactly 255 folds.
     - low
     - Fixed in the text. A fold whose sum passes 255 leaves the count at 255 and sets ``loss``.
       The RTL and the bench are unchanged.
     - ``fold_count`` (a pair at ``merge_count`` 254)
