First synthesis of the tile and the spine
=========================================

The tile RTL first elaborated once ``pair_map`` and ``twiddle_phase`` were in its file list. It
was synthesized with the flow's settings (slow corner, LVT then RVT then SLVT, no adder map,
``SYNTH_ARGS = -noabc``, hierarchical with no minimum module size). The spine was synthesized
against a tile view written from the bring-up floorplan, since only its ports mattered there.

.. list-table:: First synthesized counts
   :header-rows: 1

   * - Level
     - Cells
     - Standard-cell area (um2)
     - SLVT share
     - Plan
   * - Tile
     - 108,344
     - 12,533
     - 30.9%
     - 27,000 cells, about 3,700 um2
   * - Spine
     - 15,519
     - about 1,880
     - 38.9%
     - 16,000 cells

The tile is four times the plan's cell count and twice the 54,000 cells of its sign-off limit.
The largest parts are these (cells, including submodules):

.. list-table:: Largest tile modules
   :header-rows: 1

   * - Module
     - Cells
   * - ``butterfly``
     - 15,278
   * - ``descriptor_store``
     - 13,864
   * - ``complex_multiplier``, each of two lanes
     - 8,938
   * - ``pair_map``
     - 6,145
   * - ``fft_engine`` (own logic)
     - 6,050
   * - ``tile_buffers`` (own logic, the buffer and bank selects)
     - 6,129
   * - ``twiddle_gen``, each of two lanes
     - 5,549
   * - ``bfp_packer``
     - 5,557

``descriptor_store`` holds two tables in flops (32 x 41 and 32 x 13 bits), and the address
generator a 128 x 37 table that synthesis first refused (``Synthesized memory size 4096 exceeds
SYNTH_MEMORY_MAX_BITS``). The limit was raised to 8,192 bits for it.

A second synthesis with ``ABC_AREA = 1`` and the default ``SYNTH_ARGS`` gave 113,039 cells and
13,053 um2 on the same RTL, so the flow keeps ``-noabc``.

The outline follows the measured area: 12,533 um2 x 1.16 + 455 um2 of SRAM hold buffers gives
14,993 um2 of final cells, and with 11,938 um2 of macros the core at 52% is 51,791 um2. With the
macro columns fixing the height at 252.288 um, the tile becomes 205.44 um wide, against 127 um in
the plan, and the die 451 um wide instead of 292. The plan's aspect ratio of 2:1 and the die
width hold only if the tile logic shrinks to about the planned size.

SLVT is over the 28% limit already after synthesis, on both levels.

Lane count
----------

The lane count stays at 2. At one lane the engine synthesizes about 23% smaller (6,529 against
8,433 um2 for the engine alone, engine notes) but runs one sample a cycle, so a tile serves
three AxC and eight tiles serve 24 of the 48. At three lanes it is larger still and, because the
work buffer gives one word a cycle, no faster than two lanes. Two lanes is therefore the only
count that carries the function, and the tile stays about four times the planned 27,000 cells.
