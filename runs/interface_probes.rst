Port timing of the block start and the seam words
=================================================

The interface gives the block start as a port event and says when a tile's
mirror words arrive. Neither shows at a top-level port, so we measured both
(``probe-1``) in a copy of the RTL of 838873a outside the repository, with
``$display`` lines added at five places: the acceptance of a first beat in the
syndrome distribution, the edge at which the merge takes the last correction
word of a block, the sequencer's block start (the edge at which it samples the
page), the register block's ``CTRL`` write, and the APB slave's completing
edge. The top also printed every seam and mirror word at the tiles' pins and
the commands at tiles 0 and 7. The copy was built as sign-off builds the bench
(Verilator 5.046) and ran the bench's ``pages``, ``clusters`` and ``distance``
cases. The copy is not kept, so the run cannot be repeated from the
repository.

Block start
-----------

Every block started at the fourth edge after the acceptance of the first beat
of round ``8b + 16``, or at the fifth after the last word of block ``b - 1``
when that came later:

.. list-table::
   :header-rows: 1

   * - case
     - block
     - start (ns)
     - after the first beat of round 8b + 16 (cycles)
     - after the last word of block b - 1 (cycles)
   * - ``pages``
     - 0
     - 132,497
     - 4
     -
   * - ``pages``
     - 1
     - 135,483
     - 4
     - 224
   * - ``pages``
     - 3
     - 146,653
     - flush
     - 5
   * - ``clusters``
     - 1
     - 83,112
     - 5,810
     - 5
   * - ``clusters``
     - 2, 3
     - 88,010, 91,161
     - flush
     - 5

The two ``CTRL`` writes of ``pages`` took effect 36 cycles before the ``pclk``
edge at which ``apb_pready`` completed them::

    PROBE 135440000 ctrl_write 0000011f refused 0
    PROBE 135476000 apb_done write 1 addr 004
    PROBE 136634000 ctrl_write 0000001f refused 0
    PROBE 136670000 apb_done write 1 addr 004

This lies inside the 31 to 41 cycles that follow from the RTL at a 10 ns
``pclk``: the acknowledge rises one edge after the write, and the slave then
takes one to ten cycles to its first synchronizer edge, two more ``pclk``
edges to ``apb_pready`` and one to the completing edge.

Seam and mirror words
---------------------

At the end of every ``SEQ_REBUILD`` pass each tile sent eight seam words,
layers 0 to 7 one a cycle, and each reached the tile above as mirror words two
cycles later at the tiles' pins, three for tile 3 (192 words each over the 24
rebuilds of ``clusters``). In ``distance`` (distance 7) tiles 2 to 7 have no
present plaquettes and sent words of 0. In all 24 rebuilds of ``clusters``
and 10 of ``distance`` the last mirror word reached its tile five cycles
before the next command (``SEQ_SWEEP`` or ``SEQ_PEEL``) reached tile 0, since a tile shows ``seq_idle`` only after its last seam
word and the barrier waits for it.
