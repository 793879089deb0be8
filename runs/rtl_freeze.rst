RTL freeze
==========

The RTL is frozen at commit d3de2e0, the last change to ``rtl/``: in test mode the partitions take
the reset pin's level, because the top's scan shift simulation failed on all sixteen partition
chains while the registers holding the partition resets were shifted. Later RTL changes need a
reason from a report, a review or a failing test, and are listed here.

Size at freeze
--------------

Cells and areas are from synthesis at the slow corner (the partition at medium effort, the top at
high effort) and from the floorplan check after placement, at commit 17d6972.

.. list-table::
   :header-rows: 1

   * - Figure
     - detect_partition
     - bullace_mrx (own logic)
   * - Cells after synthesis
     - 25,525
     - 30,483
   * - Registers
     - 3,717 scan registers
     - 8,480, of which 4,132 plain registers in shift segments
   * - Cell area after synthesis
     - 383,874 um2
     - 622,524 um2
   * - SRAMs
     - 5 of 70,850 um2 (1P 256x48)
     - 6 of 96,267 um2 (2P 256x32)
   * - Cell area after placement, over the rows outside the SRAMs and their halos
     - 455,247 of 772,052 um2 (59.0%)
     - 769,162 of 1,090,486 um2 (70.5%)

Outline
-------

The four partitions stand in one column, so the die's height is four partitions of 507.5 um, the
three channels (10, 30 and 10 um) and the two 40 um margins of the power ring, 2,160 um. A 3:2 die
is then 3,240 um wide, 7.0 mm2, the specification's ceiling. At 62% a partition would need
734,270 um2 of rows, 37,800 um2 less than it has, which is 74 um of its width. That width goes to
the top's logic region, which holds its cells at 70.5% rather than the plan's 62%, so the outline
stays at 3,240 x 2,160 um with partitions of 2,340 x 507.5 um.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - e374ad2
     - With two or three pipes the factor store places the words of a detect engine's first eight
       read steps in one SRAM of the bank and the rest in the other, and data starts are at least
       8 cycles apart. One pipe is unchanged, and its synthesized netlist is the same.
     - The partition's own workload failed at ``PIPES`` = 3 (and 2), where the detect engines'
       reads met on one SRAM, and the sizing parameter's range is 1 to 3 (run record Pipes per
       partition).
   * - f52f2be
     - The factor engine is a systolic array of four column units and six CORDIC pipelines that
       starts a tone every 60 cycles, and the factor store writes each factor word to the oldest
       tone in the engine that lacks it. The partition takes 92.2% of its rows after placement.
     - A pipe factored a tone in 308 cycles where the statement of work (Function) asks for 64, so
       a refresh took about 9,900 cycles and detection used factors up to six pilot symbols old
       (run records Factor engine, Partition area and Factor engine rate).
