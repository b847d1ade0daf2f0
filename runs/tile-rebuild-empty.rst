Tile: rebuilt from an empty build folder
========================================

A clone of commit ``e81bb74`` with an empty ``build/`` ran ``make finish-tile views-tile`` as one
command, on 4 threads a stage and 12 for routing, while another tile build and continuous
integration shared the machine for part of the time. Every file that the tile's stages read is the
same at that commit as at the tile's signed-off rebuild (runs/tile-precoding-signoff.rst).

.. code-block:: text

   synth 60.2 s, floorplan 12.1 s, globalplace 149.2 s, place 24.5 s, cts 110.7 s,
   route 2374.6 s, finish 61.4 s, gds 5.8 s, views 41.1 + 48.7 + 58.5 s
   tile-from-empty 2947.22 s

The results against the signed-off tile's (sha256 of each file, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Rebuilt
     - Signed off
   * - ``1_synth.v``
     - 26462faec3516618
     - same
   * - ``6_final.v``
     - 117a00fbd4b0558a
     - same
   * - ``6_final.def``
     - 7a7e814d66b1c19a
     - same
   * - ``views/ltssm_tile_SS.lib``, ``views/ltssm_tile.lef``, ``views/ltssm_tile_FF.latency``
     - 1873fa5607d6a661, 53802e6758ef8694, c556b944b7fc6eb6
     - same
   * - ``6_final.gds``
     - 1a0367435ff8b9bc
     - 22aba6bee8771cee; KLayout's ``LayoutDiff`` finds the same cells and geometry (the files
       differ in their header's dates)

The tile therefore rebuilds from the committed files alone, with the thread counts pinned, to the
databases that sign-off passed; its sign-off run was not repeated on the copy. The top was not
rebuilt from an empty folder.
