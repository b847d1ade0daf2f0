Top: flat timing against the tile's views
=========================================

Flat timing (``scripts/flat_timing.tcl``) times the whole block in ``sta`` from both final
netlists and sign-off's extractions. On the databases that commit ``37a1231`` builds it missed
hold by 36.6 ps at FF and 25.7 ps at SS across the tile boundary, while sign-off, which times the
top through the tile's Liberty views, passed hold by 3.9 ps. This record gives the two causes, one
in the flat check and one in the views, and what was changed for each.

Unannotated nets across the tile's edge
---------------------------------------

The check read the tile's SPEF once for each copy (``read_spef -path u_tileN``) and then the
top's. ``report_parasitic_annotation`` listed 6,744 drivers without parasitics and 3,641 only
partly annotated. The partly annotated ones are every net that crosses the tile's edge: the top's
half ends at the tile pin, the tile's half at its port, and the timer joins neither, so the wire
from ``u_tile0/output431`` to the arbiter's register had no delay at all, and the clock entry of
each tile lost its wire too:

.. code-block:: text

   12.5  203.1 ^ u_tile0/clkbuf_1_1__f_line_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
   14.2  323.1 v u_tile0/output431/Y (BUFx4_ASAP7_75t_L)
    0.0  323.1 v u_record_arbiter/g_node[0].u_node.second_data[120]_reg/D (SDFHx1_ASAP7_75t_L)

``scripts/merge_spef.py`` now joins the two extractions into one flat SPEF for each corner: every
copy of the tile is renamed under its instance, and each tile net that reaches a port is merged
into the top net on that pin, the pin and the port becoming one internal node. Coupling between
the tile's wires and the top's is in neither extraction and is not added. The check counts as
unannotated only outputs that drive a load, and fails on any. With the merged file every driven
net has parasitics (6,754 outputs drive nothing: the clock tree's dummy loads and unused outputs).
The same path then reads 28.5 ps of wire from the tile's output buffer to the register.

The count was seen to fail once: with every tenth net that reaches no port left out of the tile's
extraction (3,733 nets), the check reported ``FAIL func SS: 29864 cell outputs have no parasitics``
in each of its four sessions, eight copies of each missing net.

Late arcs in the views
----------------------

Timed flat, the worst boundary paths still missed hold at FF, by 3.8 ps, where sign-off read
+6.4 ps on the same endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_record_arbiter/g_node[0].u_node``)
     - Sign-off, tile views
     - Flat, before the merge
     - Flat, merged SPEF
   * - ``second_data[46]_reg/D``
     - +6.4 ps
     - (not in the worst 20)
     - -3.8 ps
   * - ``second_data[104]_reg/D``
     - +7.3 ps
     -
     - -2.8 ps
   * - ``second_data[33]_reg/D``
     - +8.5 ps
     -
     - -1.7 ps
   * - worst hold, FF / SS
     - +3.9 / +18.6 ps
     - -36.6 / -25.7 ps
     - -3.8 / +7.5 ps
   * - worst setup, SS
     - +7.2 ps
     - +20.3 ps
     - +15.9 ps

The tile alone, timed at FF on its own extraction as ``flow/views.tcl`` does, reaches
``record_data[120]`` 158.4 ps after its clock pin on the early path and 185.9 ps on the late path,
each with the 5% derates. The FF view's arc for that pin reads 177.8 ps at its smallest load, which
is the late path without derates: ``write_timing_model`` writes one table an arc and takes no
derate, so the top's early derate of 0.95 turns it into 169 ps, 10 ps later than the tile's own
early path. Hold at the top through the views is therefore about 10 ps optimistic on paths that
start in a tile, which is the gap in the table. Setup through the views is pessimistic by a
similar amount, and flat setup has more slack than sign-off's.

The views stay as written, because sign-off and integration read them, and the gap is stated in
the integration guide. The top's repair stage (``flow/repair.tcl``) counts the tiles' arcs with
an early derate of 0.89 in place of 0.95, which turns the same endpoint's +6.4 ps into -4.8 ps,
1 ps beyond flat timing, so that it repairs what flat timing sees.

Results on the rebuilt top
--------------------------

On the top rebuilt with this repair stage (runs/top-signoff-closure.rst) no path out of a tile
misses hold flat. Flat timing still misses by 4.2 ps at FF on 20 paths into the tiles, where
sign-off reads +6.0 ps on the worst. The views' hold checks at the tile's inputs are as much
easier as their output arcs are later, and the repair stage does not yet allow for them.

.. list-table::
   :header-rows: 1

   * - Hold endpoint (databases of 1d72f19)
     - Direction
     - FF, views
     - FF, flat
     - SS, views
     - SS, flat
   * - ``u_tile5`` ``timestamp[10]`` (``time_stage0[10]_reg``)
     - into a tile
     - +6.0 ps
     - -4.2 ps
     - +95.4 ps
     - +75.6 ps
   * - ``u_tile5`` ``timestamp[33]`` (``time_stage0[33]_reg``)
     - into a tile
     - +7.1 ps
     - -2.6 ps
     - +99.9 ps
     - +81.8 ps
   * - ``u_tile7`` ``lane_data[66]`` (lane 2 ``word_data[2]``)
     - into a tile
     - +6.7 ps
     - -2.5 ps
     - +90.1 ps
     - +72.5 ps
   * - ``g_node[0].u_node.second_data[46]_reg`` from ``u_tile0``
     - out of a tile
     - +31.5 ps
     - +21.2 ps
     - +83.6 ps
     - +63.1 ps
   * - ``g_node[0].u_node.second_data[104]_reg`` from ``u_tile0``
     - out of a tile
     - +32.7 ps
     - +22.5 ps
     - +90.6 ps
     - +70.4 ps

The sign-off figures are from sign-off's ``timing/func/*/sta.tsv``, the flat ones from ``sta``
on the joined SPEF with the same constraints. The gap is 9 to 10 ps at FF and 18 to 20 ps at SS
in both directions. At SS both sides have 50 ps and more to spare.
