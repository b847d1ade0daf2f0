Specification
=============

Coquimbo-LTSSM watches the 32 lanes of a tapped x16 PCIe 5.0/CXL link, both directions, and
turns link training and power-state activity into a stream of 128-bit records for the trace
buffer controller. Lanes 0 to 15 carry the downstream direction and lanes 16 to 31 the upstream
direction. Every lane is examined every cycle at the full line rate, whether or not its records
are enabled.

The block has two levels. The tile, ``ltssm_tile``, handles four lanes and is hardened once and
placed eight times (``u_tile0`` to ``u_tile7``, tile k holding lanes 4k to 4k+3). The top,
``ltssm_top``, holds the lane input registers, the timestamp counter, the two link trackers
(``u_link_down`` and ``u_link_up``), the record arbiter, the output queue and the AHB-Lite
register block. The ports and registers are in :doc:`interface`. The physical plan (floorplan,
clock tree, power grid and the budgets derived from them) is in :doc:`implementation`.

The RTL was frozen at commit ``2aa26ae``, which added transmitter precoding to the frozen design
of ``f4f53ab`` for review case C3, with the tile's pin order, which is the spine's pin order and
has not changed since ``f4f53ab``, in ``flow/ltssm_tile.pins``; the floorplan script places the tile's pins from that file
and the top's lane pins over them. Release 1.2 changed the classifier, the lane field tracker,
the record builder, the merge queue and the link trackers for review rows X1 and X2 (the layout
of modified training sets, and the link width after a line reset), and froze the RTL again on
that change. The pin order did not change. ``rtl/frozen.sha256`` holds the hash of each RTL file and of
the pin order (``scripts/freeze_manifest.sh`` writes it), and ``make check-freeze``, which
continuous integration runs, fails on any change. A later change to the RTL or to the pin order
needs a reason from a report, a review finding or a failing test, and the run record that gives
it, and then a new manifest.

Ordered sets are those of the PCI Express Base Specification, Revision 5.0, chapter 4 (Physical
Layer Logical Block). Modified training sets follow the PCI Express Base Specification, Revision
6.3, sections 4.2.5.1 (Training Sequences) and 4.2.5.2 (Alternate Protocol Negotiation), and the
Compute Express Link Specification, Revision 3.2, section 6.4.1.1 (Hardware Autonomous Mode
Negotiation). The values below are the ones that this block relies on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Logic
   * - ``line_clk``
     - 1.000 ns
     - 10 ns
     - tiles, lane input registers, timestamp, link trackers, arbiter, output queue, line side of
       the crossings
   * - ``fabric_clk``
     - 2.500 ns
     - 10 ns
     - AHB-Lite slave, configuration and status registers, fabric side of the crossings

The two clocks are asynchronous. Configuration crosses from the fabric domain to the line domain
and status crosses back, each through a four-phase handshake with held data. The handshake runs
continuously: as soon as one transfer is acknowledged, the next one starts with the current
register values. Request and acknowledge each pass through a two-flop synchroniser. The held
data is loaded only while the request is low and its acknowledge has been seen low, so it never
changes while the other side may capture it. Configuration data is loaded at the fabric edge that
raises its request and captured two line cycles after the first line edge that samples the
request, so its wires are bounded to one line period.

``line_rst_n`` is asserted asynchronously and released through a reset synchroniser at the spine
centre. The synchronised reset is distributed by registers to every tile and spine unit, so
every ``line_clk`` register leaves reset at the same edge. The kit has no scan flip-flop with an
asynchronous reset, so every register except the synchroniser's uses a synchronous reset. In test
mode the synchroniser is bypassed and ``line_rst_n`` drives the distribution directly.

``fabric_rst_n`` is the AHB reset. Its release is synchronous to ``fabric_clk``, but its
assertion may come at any time. The fabric registers are therefore reset while both
``fabric_rst_n`` and a two-flop synchronised copy of it are low. Assertion takes effect from the
synchronised copy, two edges late, and release takes effect from the port at once. An access in
the first cycle after release completes normally.

After a line reset alone, the line domain ignores lane data until the first configuration
transfer after the reset has reached every tile (the ``config_valid`` tile input). The user's
lane enables and filters therefore apply from the first accepted word. The window in which this
happens is given in :doc:`interface`.

Timestamp
---------

The timestamp counter is 64 bits wide and advances by one every ``line_clk`` cycle. It is
delivered to all eight tiles through the same number of register stages. Let e\ :sub:`r` be the
first rising edge at which ``line_rst_n`` is sampled high. A lane word sampled at the top-level
lane pins at edge e has the arrival time

    T(e) = e - e\ :sub:`r` - 16

counted in edges. Every record's stamp is such an arrival time:

- a record raised by an ordered set carries T of the word that holds the set's first bit (the
  sync header bit H0 at 128b/130b, the COM symbol at 8b/10b);
- a record raised by a pin (``lane_eidle`` or ``lane_rate`` changing) carries T of the edge at
  which the new value is first sampled;
- a ``LINK_STATE`` record carries T of the word that holds the last bit of the set that caused
  the transition, or of the edge of the pin change that caused it (see Link trackers);
- a merged record keeps the stamp of the first record folded into it.

The stamp is fixed at stage 2 of the tile pipeline, three cycles after the tile's input pin, on
every lane, rate and bit offset (limit: 6 cycles). It is selected from the arrival times of the
words in the aligner's window, so it is exact for any pattern of valid cycles. With
``ALIGN_OFFSETS`` = 32 the newest word's time comes from a tile register one stage after stage 0,
which all four lanes share, and each aligner holds the times of the two older words. With 16
offsets each aligner holds all three. Two sets whose first bits arrive in the same
cycle on different lanes therefore carry equal stamps.

Tile pipeline
-------------

Each lane runs through its own pipeline every cycle. Stage numbers count from the tile's input
register (stage 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - ``lane_input_stage``
     - lane word, K flags, valid, electrical idle, rate, and whether words are accepted yet
   * - 1
     - ``block_aligner``
     - word window with the arrival time of each word, pin state, exit-pattern match at every
       bit offset
   * - 2
     - ``block_aligner``
     - lock state, block phase, aligned 32-bit payload word, stamp of the current set
   * - 3
     - ``os_classifier``, ``lane_field_tracker``
     - set assembly and classification, descrambling, field groups, repeat count, seed search
   * - 4
     - ``record_builder``
     - the lane's records and its tracker report, from registers
   * -
     - ``merge_queue``
     - holds and folds records, drains them to the tile's record port

A set is classified when its last payload word reaches stage 3, so its records are built at stage
4, four cycles after stage 0 holds the word with the set's last bit. Pin changes are built at the
same stage, four cycles after stage 0 holds them. The tracker reports leave at the same stage.

Block alignment at 128b/130b (8, 16 and 32 GT/s)
------------------------------------------------

A block is a 2-bit sync header (H0 first, then H1) followed by 16 symbols, each sent bit 0 first.
H0 = 1, H1 = 0 marks an ordered-set block. H0 = 0, H1 = 1 marks a data block. The other two
headers are invalid.

While unlocked, the aligner searches every valid word for the electrical-idle-exit ordered set
(EIEOS) at every bit offset. The pattern is 35 bits long: H0 = 1, H1 = 0 and the first 33 bits of
the EIEOS body at the lane's current rate. The body is 8 zeros and 8 ones repeated at 8 GT/s, 16
zeros and 16 ones at 16 GT/s, and 32 zeros and 32 ones at 32 GT/s. The same 35 bits complemented
mark a lane whose P and N wires are swapped. Two matches are always at least 33 bits apart, so a
word holds at most one.

A match is a candidate until the next valid word arrives. That word must continue it with body
bits 33 to 64 at the same offset and polarity, and the search of that word must find no new match.
Otherwise the candidate is dropped, and a new match in that word becomes the candidate. The
confirmation is needed at 32 GT/s, where the tail of every EIEOS followed by an ordered-set header
contains the complemented pattern (a 0, 33 ones and a 0). The bits after that tail are the first
symbols of the next ordered set, which do not continue the pattern, while the bits after a true
EIEOS header always do.

A confirmed candidate locks the lane. The lane's polarity becomes inverted for a complemented
match and normal otherwise, and the aligner complements every later bit of an inverted lane. The
EIEOS that made the match is the first block of the aligned stream, and its ``LOCK`` record
carries the stamp of the word that holds its H0 bit. The lane therefore locks on the first EIEOS
that begins after it starts searching. Matches are ignored while the lane is locked.

With ``ALIGN_OFFSETS`` = 32 all 32 offsets are tested on every valid word. With
``ALIGN_OFFSETS`` = 16 the two groups of 16 offsets are tested in alternate cycles on the held
window, and a match locks the lane without confirmation. At 8 and 16 GT/s, where a word stays in
the window for two cycles or more, every offset is still tested and lock comes on the first EIEOS.
At 32 GT/s a group can miss an EIEOS, and the worst relock is the third exit set (272 cycles),
still within the limit. The design uses ``ALIGN_OFFSETS`` = 32 (see Sizes below).

The search only covers words received since the last electrical-idle period or rate change, so
bits from before the idle period cannot form a false match with new ones.

Once locked, the aligner checks the sync header of every block. A block with an invalid header is
passed on as a data block. The fourth invalid header in a row drops the lock once the 32 bits
after it have arrived (``LOCK_LOST``, with the stamp of that block), and the rest of that block is
not passed on.

Block length. A block holds 16 symbols (130 bits), except a SKP ordered set, which holds 8 to 24
symbols. A SKP block starts with symbol AAh. It ends with the 4-symbol group whose first symbol is
SKP_END (E1h) or SKP_END_CTL (78h), which is always the last group, because SKP sets grow and
shrink by four symbols. A SKP block with no end symbol in its first six groups ends after the
sixth.

Lock is dropped, with ``LOCK_LOST``, at the end of an EIOS block, after the word of the cycle in
which ``lane_eidle`` is sampled high, and before the word of the cycle in which ``lane_rate``
changes, so that word is already searched at the new rate. Rate codes 5 to 7 are treated as
32 GT/s. A change between any two codes, 4 to 7 included, is a rate change, and records carry the
code as sampled. A lane that is not locked searches again on every valid word, so it relocks on the first
EIEOS after an idle exit, at the same rate or a new one.

The search after a drop starts in the aligner's held window, with the word in which the lock ends.
After four invalid headers it covers every match that begins after the fourth invalid header, so
the lane relocks on an EIEOS that begins inside that block. An EIEOS that begins before that header
can be found only if it begins in the same lane word, and otherwise the lane relocks on the next
EIEOS. After an EIOS the search covers at least the last 33 bits of the EIOS and everything after them,
so an EIEOS that follows the EIOS directly is found.

Symbol alignment at 8b/10b (2.5 and 5 GT/s)
-------------------------------------------

The hub delivers decoded symbols, so the aligner only finds the byte position of COM (K28.5, BCh
with the K flag). A word that arrives in the cycle in which ``lane_rate`` changes is decoded at the
new rate. An ordered set starts at a COM. The aligned stream restarts at every COM, so
the byte position can change after a SKP set of any length. The first COM after the aligner starts
looking locks the lane (symbol lock). Lock is dropped at the end of an EIOS, on electrical idle and
on a rate change, as at 128b/130b. The search then starts with the next valid word. There is no
sync header and no bad-header count.

Ordered-set classification
--------------------------

128b/130b ordered-set blocks are classified by symbol 0:

.. list-table::
   :header-rows: 1

   * - Symbol 0
     - Set
   * - 1Eh
     - TS1
   * - 2Dh
     - TS2
   * - AAh
     - SKP
   * - 66h
     - EIOS
   * - 00h
     - EIEOS
   * - E1h
     - SDS
   * - 55h
     - FTS

Any other value is an unknown set and is ignored. Data blocks are not classified.

8b/10b sets are classified by the symbols after COM:

.. list-table::
   :header-rows: 1

   * - Symbols
     - Set
   * - symbol 1 is SKP (K28.0, 1Ch, K)
     - SKP
   * - symbol 1 is IDL (K28.3, 7Ch, K)
     - EIOS
   * - symbol 1 is FTS (K28.1, 3Ch, K)
     - FTS
   * - symbol 1 is EIE (K28.7, FCh, K)
     - EIEOS (5 GT/s)
   * - symbols 10 to 15 all 4Ah (D10.2)
     - TS1
   * - symbols 10 to 15 all 45h (D5.2)
     - TS2
   * - symbols 10 to 15 all B5h (D21.5)
     - TS1, inverted polarity
   * - symbols 10 to 15 all BAh (D26.5)
     - TS2, inverted polarity
   * - otherwise: symbol 5 bits 7:6 are 11b, symbols 6 and 7 both 4Ah, and symbol 15 is the parity
       of symbols 4 to 14
     - modified TS1
   * - as above with symbols 6 and 7 both 45h
     - modified TS2
   * - as above with symbols 6 and 7 both B5h or both BAh
     - modified TS1 or modified TS2, inverted polarity

A TS set at 8b/10b is 16 symbols with no COM among symbols 1 to 15, and is classified when its
16th symbol arrives. A standard set has no K flag among symbols 10 to 15, and a modified set none
among symbols 6 to 15. A COM that comes earlier ends the set, which is then ignored. SKP, EIOS and
FTS sets are classified from the four symbols that start at COM. A COM among the next three
symbols ends the set, which is then ignored. When a word holds more than one
COM, the last one sets the alignment. A lock gained on a set that is cut short is reported with
the next set that completes, and carries that set's stamp. At 8b/10b the polarity of the lane
follows the TS identifiers (symbols 10 to 15 of a standard set, symbols 6 and 7 of a modified
one): inverted identifiers set it, normal ones clear it. The other symbols are taken as
delivered, because the hub corrects the polarity of decoded data.

Standard and modified sets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Modified TS1 and TS2 sets carry alternate-protocol negotiation (CXL's Flex Bus mode negotiation
among them) in Configuration while the link is not up. They exist at 8b/10b only. Symbols 0 to 5
are laid out as in a standard set, and the rest as follows:

.. list-table::
   :header-rows: 1

   * - Symbols
     - Modified TS1 and TS2
   * - 6, 7
     - TS identifier, 4Ah (modified TS1) or 45h (modified TS2)
   * - 8, 9
     - one 16-bit field, symbol 8 in bits 7:0: bits 2:0 Modified TS Usage (000b PCIe only,
       001b vendor-defined training set messages, 010b alternate-protocol negotiation, other
       values reserved) and bits 15:3 Modified TS Information 1
   * - 10, 11
     - vendor ID, symbol 10 in bits 7:0 (CXL: 1E98h)
   * - 12 to 14
     - Modified TS Information 2
   * - 15
     - even parity: symbol 4 XOR symbol 5 XOR ... XOR symbol 14

In a standard TS1 or TS2, bits 7:6 of symbol 5 set to 11b only advertise that the port supports
modified sets (ports of 32 GT/s do this in Polling and Configuration), so these bits never make
a set modified by themselves. The rule is applied in this order:

#. A set whose symbols 10 to 15 all hold one TS identifier (4Ah, 45h, B5h or BAh) is a standard
   TS1 or TS2, whatever symbol 5 says.
#. Otherwise a set with 11b in bits 7:6 of symbol 5, one TS identifier in both symbols 6 and 7,
   no K flag among symbols 6 to 15 and correct parity in symbol 15 is a modified TS1 or TS2.
#. Any other 16-symbol set is ignored as a training set: it raises no field record, leaves the
   lane's fields and repeat count as they are, is not reported to the link trackers and does not
   count as a TS2 for ``DATA``. Like every set that completes, it carries a lock gained on it.

The parity is checked on the symbols as delivered. Inverted identifiers in symbols 6 and 7 do not
change it, because the two cancel. A set that could be read both ways (a modified set whose
vendor ID, information and parity happen to equal the identifier) is standard by rule 1. Every
usage value, reserved ones included, and every vendor ID is classified the same way and reported
as received. The block does not interpret the negotiation.

Every TS1 and TS2 at 128b/130b is standard, since modified sets are not defined there. Bits 7:6 of
symbol 5 are reported in the link group as received at every rate.

At 8b/10b, ``DATA`` (for the link trackers) is the first aligned word after a TS2 or modified TS2
that holds no K symbol and no symbol of an ordered set. A TS1 in between does not cancel it, and a
loss of lock does. The TS kind is 0 for TS1, 1 for TS2, 2 for
modified TS1 and 3 for modified TS2.

Descrambling and seed search
----------------------------

At 8, 16 and 32 GT/s, symbols 1 to 13 of TS1 and TS2 sets are scrambled, and so are symbols 14
and 15 unless the transmitter uses them as DC-balance symbols (PCI Express Base Specification,
Revision 5.0, the scrambling rules of 128b/130b encoding). Symbol 0 and every other ordered set are not
scrambled. The block reads no field from symbols 14 and 15 at these rates and checks only symbols
10 to 13 against the identifier, so it never needs to know which case applies. The LFSR advances
over both symbols either way. The descrambler is the 23-bit LFSR of G(X) = X\ :sup:`23` +
X\ :sup:`21` + X\ :sup:`16` + X\ :sup:`8` + X\ :sup:`5` + X\ :sup:`2` + 1. For every bit, taken bit
0 of each symbol first::

    key   = s[22]
    out   = in ^ key
    s     = {s[21:0], 1'b0} ^ (key ? 23'h210125 : 23'h0)

The LFSR is loaded with the lane's seed after the last symbol of every EIEOS, so the first symbol
of the next block sees the seed. It advances by eight bits for every symbol of every later block,
scrambled or not, except the symbols of SKP sets. The seed depends on the lane number that the
link negotiated, modulo 8:

.. list-table::
   :header-rows: 1

   * - Lane number mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 1DBFBCh
     - 0607BBh
     - 1EC760h
     - 18C0DBh
     - 010F12h
     - 19CFC9h
     - 0277CEh
     - 1BB807h

The negotiated number is not the lane's physical position on a reversed or narrowed link, and it
cannot be read before descrambling. Each lane therefore searches for its seed. It keeps a seed
index (0 to 7) and a found flag, both cleared only by a line reset. After each EIEOS the LFSR is
loaded with the seed of the current index. Every TS1 or TS2 is checked: its descrambled symbols
10 to 13 must all equal the TS identifier (4Ah for TS1, 45h for TS2). At 32 GT/s each set is
checked twice, decoded as the lane's precoding flag says and decoded the other way (see
Transmitter precoding at 32 GT/s below). At 8 and 16 GT/s only the plain check is made, and it
counts as the flag's way. Only a set that matches the flag's way, as the flag stood before that
set, has valid fields. The first TS1 or TS2 after each EIEOS also updates the search, in this
order:

- a match the flag's way sets the found flag;
- a match only the other way, at 32 GT/s, sets the found flag and toggles the precoding flag;
- a mismatch both ways while the found flag is set clears it;
- a mismatch both ways while the found flag is clear steps the index by one, modulo 8.

Later sets in the same interval change neither the flags nor the index, and are decoded as the
flag then says. A TS set before the first EIEOS after lock is not checked and has no valid fields.
A TS set whose fields are not valid raises no field record and leaves the lane's field registers
and repeat count unchanged. The search needs at most nine EIEOS intervals, because a set
descrambled with the right seed matches one of the two ways. The index is kept across rate
changes, so a lane searches once after each line reset, and a change of the partner's precoding
costs one TS set, not a new search. At 2.5 and 5 GT/s the fields are always valid. Rate codes 5 to
7 are treated as 32 GT/s here as everywhere else.

Transmitter precoding at 32 GT/s
--------------------------------

At 32 GT/s a receiver can ask its link partner to precode (PCI Express Base Specification,
Revision 5.0, section Precoding). The request travels in the training sets of the other
direction, which a lane does not see, and the partner's own Transmitter Precoding On bit sits in
a precoded symbol. Each lane therefore finds the partner's precoding from the identifier check.

A precoding transmitter sends every scrambled bit s[n] as p[n] = s[n] ^ p[n-1]. Only scrambled
bits update p, and p is 1 at the start of every block, so bit 0 of symbol 1 of a TS set is sent as
s ^ 1. Bits that are not scrambled (symbol 0 of a TS set, symbols 14 and 15 when they are
DC-balance symbols, every other ordered set and the sync header) are sent as they are. The lane
reads no field from symbols 14 and 15, so it does not matter how it decodes them. The lane decodes a scrambled bit as r[n] ^ r[n-1], where r
is the received stream after polarity correction and r[n-1] is 1 for bit 0 of symbol 1, and then
descrambles it. The lane's precoding flag, cleared only by a line reset, selects the decoded or
the plain stream at 32 GT/s. At 8 and 16 GT/s no bit is decoded and the flag is kept as it is. The
search rules above set and toggle it.

The partner's Transmitter Precoding On bit (symbol 7, bit 6, of a TS1 in Recovery) is reported in
the equalization group decoded and descrambled, like every other field. The flag itself is not
reported.

A lane whose partner starts or stops precoding, at its first entry to 32 GT/s or at a later
return, reports no fields from the first TS set after the next EIEOS and decodes every later set.
During a seed search a lane raises lock records but no field records, and after a line reset at
8 GT/s or above the first field record of a lane can take up to nine EIEOS intervals. Lanes find
their seeds at different times, and nothing in the records tells a lane that is still searching
from one that sees no training sets.

Decoding stays in stage 3, where the descrambler is, so no record latency changes.

Training-set fields
-------------------

Each valid training set is split into field groups, and each group has its own event code, so a
change of any group fits in one record. A standard set carries the link and equalization groups,
and a modified set the link group and the two alternate-protocol groups. Symbols 8 to 14 of a
modified set hold 56 bits, more than one record's payload, so they are split at the vendor ID.

.. list-table::
   :header-rows: 1

   * - Group
     - Code
     - Compared
     - Used for
   * - link
     - ``LANE_LINK`` (2)
     - TS kind, symbol 1 (link number), symbol 2 (lane number), symbol 4 (data rate identifier),
       symbol 5 (training control)
     - every TS
   * - equalization
     - ``LANE_EQ`` (3)
     - symbols 6 to 9
     - standard TS sets
   * - alternate protocol
     - ``LANE_ALT`` (4)
     - symbols 8 and 9 (usage and Modified TS Information 1), symbols 10 and 11 (vendor ID)
     - modified TS sets
   * - alternate-protocol information
     - ``LANE_ALT_INFO`` (5)
     - symbols 12 to 14 (Modified TS Information 2)
     - modified TS sets

A record of a group is written when the group's value differs from the value in the lane's last
valid TS that carried that group, and for the first valid TS after a line reset that carries it.
A modified set whose two alternate-protocol groups both change therefore writes a ``LANE_ALT`` and
a ``LANE_ALT_INFO`` record with the same stamp, and the trace buffer can join them by lane and
stamp while neither has folded. A folded record keeps the stamp of the first change of its own
group, so after a fold (``merge_count`` above 0) the two records of one set can carry different
stamps, and a record of another code with the same stamp need not come from the same set.
Symbol 3 (N_FTS) is not tracked, and the identifiers and the parity symbol of a modified set are
not reported, since a set is classified only when they are correct.

The repeat count (``match_count``) counts identical training sets in a row. A valid TS is
identical to the lane's previous valid TS when its link group is equal and its equalization group
(standard) or both alternate-protocol groups (modified) are equal. Since the link group holds the
kind, a standard set and a modified set are never identical. An identical set adds one to the
count, saturating at 255. Any other valid TS sets the count to 1, and an ignored set (a modified
set with a wrong parity symbol, for example) leaves it as it is. Every lane record carries the
count as it stands when the record is built, after the update by the set that builds it, so a
repeated set only advances the count, which goes out with the lane's next record. The base
specification counts modified sets as consecutive only when every symbol matches. The count here
leaves out N_FTS, which a port keeps constant through Configuration, and the identifiers, so a set
repeated with inverted identifiers counts as identical (its ``POLARITY`` event shows the change).
The two agree in a normal training.

Change detection runs whether or not the lane's records are enabled, so enabling a lane later does
not produce stale changes.

Lane events
-----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Raised by
   * - 0
     - ``LOCK``
     - the lane gaining block lock (128b/130b) or symbol lock (8b/10b)
   * - 1
     - ``LOCK_LOST``
     - the lane losing lock for any reason
   * - 2
     - ``RATE``
     - ``lane_rate`` changing
   * - 3
     - ``IDLE_ENTER``
     - ``lane_eidle`` rising
   * - 4
     - ``IDLE_EXIT``
     - ``lane_eidle`` falling
   * - 5
     - ``EIOS``
     - an EIOS
   * - 6
     - ``EIEOS_AFTER_IDLE``
     - the first EIEOS after an idle exit
   * - 7
     - ``SDS``
     - an SDS
   * - 8
     - ``POLARITY``
     - the lane's polarity changing (the first lock or TS after reset counts as a change when
       the polarity found is inverted)
   * - 9
     - ``FTS``
     - the first FTS after an idle exit. An FTS that ends in the word of the cycle in which
       ``lane_eidle`` falls does not count, and the next one does.

The events that one ordered set raises are folded into one ``LANE_EVENT`` record with their bits
set: the locking EIEOS gives ``LOCK``, ``EIEOS_AFTER_IDLE`` and perhaps ``POLARITY``; an EIOS gives
``EIOS`` and ``LOCK_LOST``. The events that the pins raise in one cycle are also folded:
``IDLE_ENTER`` with ``LOCK_LOST`` when the lane was locked, and ``RATE`` with the idle events of
the same cycle. Locked here includes an 8b/10b symbol lock whose set has not completed, so such a
``LOCK_LOST`` has no ``LOCK`` before it. At 8b/10b the locking COM and the set that it starts are
one set, so the first EIEOS at 5 GT/s gives ``LOCK`` and ``EIEOS_AFTER_IDLE`` together.

Records
-------

A lane writes a record only while ``RECORD_ENABLE``, its bit of ``LANE_ENABLE`` and the code's bit
of ``EVENT_FILTER`` are set, and only from accepted lane words. Records built from one ordered set
carry the same stamp.

A lane builds the records of an ordered set at a fixed latency after the word that holds the set's
last bit arrives, and the records of a pin change at the same latency after the change arrives.
A set's records therefore follow the pin records of any change that arrived before its last word,
even when their stamps are later, because a set is stamped at its first bit. When a set and a pin
change build ``LANE_EVENT`` records in the same cycle, the set's record is built first and the pin
record is folded into it (see below), so it leaves as one record with the set's stamp, both masks
and a ``merge_count`` of 1. Records of one lane leave in the order in which they were built, and
records built in the same cycle in ascending event code.

Merge queue
~~~~~~~~~~~

The tile's merge queue holds one slot for each lane and lane event code (four lanes by five codes).

- A new record whose slot is empty fills it.
- A new record whose slot is full is folded into it: the slot keeps its stamp, takes the new
  payload (a ``LANE_EVENT`` mask is ORed instead), and adds to ``merge_count`` the number of records
  that it holds, one plus its own ``merge_count`` (two for a set record with a pin record of the
  same cycle). A fold whose sum passes 255 leaves the count at 255 and sets the ``loss`` bit.
- A slot that leaves in the same cycle as a new record of its code arrives leaves with its old
  contents, and the new record fills the slot.

Each lane drains its full slots oldest first (by the order in which they were filled, and by
ascending code among slots filled in the same cycle). A folded record therefore leaves in the place
of the record that filled its slot. The four lanes take turns for the tile's
record port. A record is never dropped in the tile, since every record that a lane can raise has
its own slot. The worst burst per tile, all four lanes leaving idle at a new rate together, raises
at most three waiting records per lane (a ``LANE_EVENT`` with ``RATE``, ``IDLE_EXIT`` and ``LOCK``
folded as needed, a ``LANE_LINK`` and a ``LANE_EQ``). A modified set can raise four at once (a
``LANE_EVENT`` with ``POLARITY``, a ``LANE_LINK``, a ``LANE_ALT`` and a ``LANE_ALT_INFO``). Later changes of a group fold into the waiting record of
that group, so the lane's order by first stamp holds under any backpressure.

Link trackers
-------------

Each tracker watches the 16 lanes of one direction through the tiles' tracker outputs, whatever
``LANE_ENABLE`` says. Its records obey ``RECORD_ENABLE`` and bit 8 of ``EVENT_FILTER`` only. Each lane
reports every classified set (kind, whether its fields are valid, whether its link number is PAD
(F7h), its lane number (bits 4:0, with PAD sent as 1Fh, so any number whose bits 4:0 are all ones
counts as PAD), the equalization control field EC from symbol 6 bits 1:0 of a TS1, and the lane's
rate), plus its electrical-idle level. The ``LANE_LINK`` records keep all eight bits of the lane
number. A lane reports a set when the word that holds its
last bit has passed the pipeline, at a fixed latency after that word's arrival. At 8b/10b a lane
also reports ``DATA`` for the first word with no K symbol after a TS2. The idle level is reported
in every cycle at the same latency, as ``lane_eidle`` was sampled with the word whose sets are
reported in that cycle. A lane reports electrical idle from a line reset until its first accepted
word.

The tracker evaluates the reports of one cycle together and makes at most one transition in that
cycle. "A TS" below means a TS1 or TS2 with valid fields. "A TS1" or "a TS2" alone means any set
of that kind, with or without valid fields. A modified TS1 counts as a TS1 and a modified TS2 as a
TS2 throughout. Modified sets occur only at 8b/10b, where EC is not used.

In Detect, Polling and Configuration the TS1 and TS2 reports of every lane count. In L0, L0s, L1,
Recovery and Recovery equalization only those of the link's lanes count. A lane belongs to the
link once it has reported a TS with a link number (not PAD) since the tracker last entered Detect,
Polling or Configuration, counting the reports of the cycle that entered that state and of the
cycle being evaluated. EIOS, FTS, SDS and ``DATA`` reports and idle levels count from every lane
in every state.

.. list-table::
   :header-rows: 1

   * - From
     - Condition (first that holds)
     - To
   * - Detect
     - a TS with PAD link number
     - Polling
   * - Detect
     - a TS with a link number
     - Configuration
   * - Polling
     - a TS with a link number
     - Configuration
   * - Polling
     - all 16 lanes in electrical idle
     - Detect
   * - Configuration
     - an SDS, or ``DATA``
     - L0
   * - Configuration
     - all 16 lanes in electrical idle
     - Detect
   * - L0, L0s, L1
     - a TS with PAD link number
     - Polling
   * - L0
     - a TS1
     - Recovery
   * - L0
     - an EIOS
     - L0s
   * - L0
     - all 16 lanes in electrical idle
     - Detect
   * - Recovery, Recovery equalization
     - a TS with PAD link number or PAD lane number
     - Configuration
   * - Recovery
     - a TS1 with valid fields at 8 GT/s or above that can open a phase, while an equalization is
       pending
     - Recovery equalization, phase = EC
   * - Recovery
     - an SDS, or ``DATA``
     - L0
   * - Recovery equalization
     - a TS1 with valid fields and EC above the phase
     - Recovery equalization, phase = EC
   * - Recovery equalization
     - a TS1 with valid fields and EC 00b that cannot open phase 0
     - Recovery
   * - Recovery equalization
     - a TS2
     - Recovery
   * - Recovery equalization
     - an SDS
     - L0
   * - L0s
     - an FTS or an SDS
     - L0
   * - L0s
     - a TS1 while the two directions' idle periods overlap
     - L1
   * - L0s, L1
     - a TS1
     - Recovery
   * - L1
     - a TS2
     - Recovery

Each tracker sees the other direction's state three cycles after it changes.

A port sends PAD link numbers only in Polling and Configuration, and it reaches them from L0, L0s
or L1 only through Detect. A TS with a PAD link number from a lane of the link in these states
therefore starts a new training at Polling. From Recovery a port can enter Configuration directly,
and the tracker follows it on a TS with a PAD link or lane number. A lane that is not part of the
link, such as one that still sends TS1 sets with PAD link and lane numbers on its own, moves the
tracker in none of these states.

Detect is entered from L0, as from Polling and Configuration, when every lane goes to electrical
idle, but not from L0s, L1 or Recovery, where idle lanes are normal. A set reported in the same
cycle comes first, so an EIOS in the word of the cycle in which ``lane_eidle`` rises enters L0s,
and the idle period that follows it is L0s. A link that goes down after an EIOS, or in L0s, L1 or
Recovery, therefore shows no Detect. The records of its next training begin with Polling, or with
Configuration when the tracker was in Recovery.

EC 00b is sent in every state other than Recovery equalization and Loopback, and within
equalization only by the upstream port in its phase 0. In the upstream tracker (``u_link_up``) a
TS1 with EC 00b therefore opens or keeps phase 0 while the downstream tracker is in Recovery
equalization. Everywhere else a TS1 with EC 00b opens no phase and, in Recovery equalization,
returns to Recovery, as a port does when it leaves its last phase for Recovery.RcvrLock. Any other
EC opens a phase. The phases of one equalization only advance, so a TS1 whose EC is below the
phase and not 00b changes nothing (a lane may still send the previous phase while skewed).

In L0s each transmitter sends an EIOS and goes idle on its own and leaves with FTS sets, while L1
is entered by both directions and always left through Recovery. The physical layer cannot tell L1
from two L0s periods at the same time until the exit. The idle periods of the two directions
overlap when the other direction's tracker has been seen in L0s or L1 during this direction's L0s
period and has not been seen back in L0 since. A direction that leaves such an overlap with a TS1
writes L1 on that TS1 and Recovery on its next TS1 or TS2. A direction that leaves it with FTS
sets writes L0, so two L0s periods at the same time read as L0s in both directions.

Where several lanes report in one cycle, the lowest-numbered lane whose report satisfies a
condition supplies EC and the rate. The link rate is the rate of the lowest-numbered lane whose
TS1 or TS2 report counts in the cycle. When it changes while the tracker is in Recovery and the new
rate is 8 GT/s or above, an equalization becomes pending, and the set that shows the new rate can
itself enter Recovery equalization in the same cycle. Entering Recovery equalization or L0 clears
the pending equalization.

Width, lane mask and reversal come from the numbered lanes. A numbered lane is a physical lane
that has reported a TS2 with valid fields and a lane number (not PAD), and the tracker keeps the
last such lane number of each. Entering Detect, Polling or Configuration clears the numbered
lanes, sets width, lane mask and reversal to 0 and closes an open width. The numbered lanes are
collected from the reports of the cycle that enters Configuration (after the clear), of every
cycle in Configuration and of the cycle that leaves it.

The width is decided on the transition from Configuration to L0, by the idle levels reported in
the cycle that makes the transition. It is decided when at least one lane is out of electrical
idle and every lane out of electrical idle is a numbered lane. The width is then the number of
these lanes and the lane mask the set of them, and reversal is inferred when the lowest of them
last reported a lane number other than 0. A lane in electrical idle in that cycle is left out,
whatever it reported before, because the unused lanes of a narrowed link are idle in L0.

Otherwise the width is open, and width, lane mask and reversal read 0. A lane out of electrical
idle without a number may not have locked yet, or may still be searching for its seed (at 8 GT/s
and above, after a line reset), so the link may be wider than the lanes numbered so far. While the
width is open, the numbered lanes are also collected, without a clear, from the reports of the
cycle that enters Recovery, of every cycle in Recovery and Recovery equalization and of the cycle
that leaves them. Every transition from Recovery or Recovery equalization to L0 then decides in the
same way. The ``LINK_STATE`` record of the transition that decides carries the width. A transition
from L0s or L1 to L0 decides nothing. A decided width holds until Detect, Polling or Configuration
is entered again.

A lane that is out of electrical idle but not part of the link (for example one that sends TS1
sets with PAD link and lane numbers) keeps the width open until it goes to electrical idle. The
width is then decided on the next transition from Recovery or Recovery equalization to L0.

"At 8 GT/s or above" is judged by the rate of the lane that reports the set. ``eq_phase`` is
meaningful only in Recovery equalization.

A ``LINK_STATE`` record is written on every transition, on every phase change and on every change
of the link rate. The stamp is T of the word that holds the last bit of the set that caused it.
For ``DATA`` it is T of the word that holds the aligned word's last symbol. For a transition to
Detect it is T of the edge at which the last lane's idle level was sampled.
For L1 it is the later of the two directions' L0s stamps. A tracker holds one waiting record and
folds later ones into it as the merge queue does.

The tracker cannot tell a speed change from a link that fails in Recovery. It stays in Recovery
until a set moves it on.

A CXL link trains as follows in the trackers' records. Polling uses standard TS1 and TS2 sets with
11b in bits 7:6 of symbol 5 and PAD link numbers, so the tracker enters Polling, and the lanes
report kinds 0 and 1. The first standard TS1 with a link number enters Configuration. The
modified TS1 sets of lane number negotiation (usage 010b, vendor ID 1E98h, the request, then the
answer) and the modified TS2 sets of Configuration.Complete keep the tracker in Configuration,
and the lanes write ``LANE_LINK`` records of kinds 2 and 3 with ``LANE_ALT`` and ``LANE_ALT_INFO``
records whenever the negotiation fields change. The modified TS2 sets decide the width, lane mask
and reversal, and the first idle data word after them enters L0 at 2.5 GT/s. The speed change and
equalization to 32 GT/s then run through Recovery and Recovery equalization with standard sets,
as for any PCIe link.

Arbiter and output queue
------------------------

The arbiter is a chain of pipelined merge nodes from west to east. The ten sources join in this
order: tile 0, tile 1, ``u_link_down``, tiles 2 to 5, ``u_link_up``, tiles 6 and 7. The node of
the k-th source (k = 0 to 9) grants the passing stream k times and then its own source once when
both are waiting, so every source has an equal share of one tenth at saturation. Each node holds
two records and registers its ready outputs. The chain passes one record per cycle while its
sources keep records waiting, as the tiles do under load. A node with one free place must choose
one input a cycle ahead, so a source that offers one record at a time (a link tracker) can leave
the output idle for a cycle while another source waits: about 2% of the cycles in a unit test of
the arbiter with such sources.

The output queue at the east end holds four records and drives ``record_data`` and
``record_valid`` from registers. It matches each record against the triggers as it enters and
counts records, lost records and trigger hits as they are transferred.

Records from different sources are not ordered by time in the stream. The stamp lets the trace
buffer sort them.

Throughput. With ``record_ready`` high the stream carries one record per cycle for as long as
records are waiting. No record is dropped anywhere. Under backpressure, waiting records fold,
and only a fold past a ``merge_count`` of 255 loses information, which the ``loss`` bit flags.

Sizes
-----

``ALIGN_OFFSETS`` is the number of bit offsets that the aligner tests per valid word. It may be
16 or 32. One lane synthesizes to 5,194 cells with 32 offsets and 5,241 with 16: the two offset
groups need a fourth window word and a group schedule, which cost as much as the 16 comparators
they save. Both therefore come equally near 25,000 tile cells, and the design uses 32, which locks
on the first EIEOS at every rate and phase. In the flow the tile synthesizes to about 33,000
cells, 32% over the plan. Precoding took the lane field tracker from 1,025 to 1,616 cells when
mapped for the least delay (2,490 more in the tile), and the flow now maps for 600 ps of logic,
which gives the tile 33,053 cells and 4,130 um2 with precoding. Release 1.2's modified sets and
fifth merge slot per lane take it to 35,039 cells (809 more flip-flops in a generic synthesis),
and the tile then stands at 70.4% utilization after its clock tree in the outline frozen at 58%
(63.9% routed in release 1.1). Release 1.3 keeps the function and takes the tile to 31,366 cells,
4,064 um2 and 6,269 flip-flops (59.5% after placement in the frozen outline). One pin-stamp and
one arrival-time register at tile level serve the four lanes, the event slot takes its stamp from
the builder's set-stamp register or the pin stamp, and the aligner's older word times follow its
window a cycle late. The classifier checks the other way of precoding and keeps the
alternate-protocol information group, and the descrambler's LFSR is held as its next 23 key bits
without masks by word index. The runs record the count of each unit. The confirmation of
exit-pattern matches takes one aligner from 2,758 to 2,880 cells, and its logic from 160 to
170 um2, when the aligner alone is mapped with the flow's ABC script. That is about 35 um2 in the
tile, which has not been synthesized or placed with it. The 16-offset aligner is
not built by any configuration of the tile, and with 16 offsets the bench fails at 32 GT/s in
release 1.2 as in 1.3 (design review, row Z4), so only 32 offsets are supported.
