Design review
=============

The plan was read against the requirements before any design work, with
concrete cases worked through it step by step. Each row below is a fault that
was shown with a failing case, the fix that the specification now carries, and
the test or run that covers it. Where the covering test is not written or has
not passed yet, the row says so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Sweeps decided in stream order let a data error whose time-like edges
       have a lower class than its own edge grow up the time column to the
       future boundary, block after block, so the error never reaches the frame.
     - high
     - Each sweep decides on the active map at its start. Sweep ``c`` takes
       classes 0 to ``c``, and the class-8 sweep repeats until no odd root
       remains (*Sweeps*).
     - directed case in the ``clusters`` run
   * - DR2
     - A two-node tree across a tile seam has two ends of degree 1. Both tiles
       peel them within the remote window, the edge is flipped twice and both
       detection events stay.
     - high
     - A root and a boundary node are never leaves, so each edge is peeled
       once, from its end away from the root (*Peeling*).
     - seam pair in the ``clusters`` run; crossbar protocol model
   * - DR3
     - With one node-table port and no write mask, a served write in cycle 4
       collides with the next served read, so the latency becomes 8 or a write
       is lost under a burst to tile 0.
     - high
     - No issue to a tile in the cycle after a writing operation to it
       (*Remote access*).
     - node-port pipeline model; ``LAT[t]`` minimum equal to maximum in the workload
   * - DR4
     - Root clock gates close one edge into reset, so gated flip-flops never
       see the synchronous reset, and the ready outputs accept a beat on the
       first reset edge.
     - high
     - Wakes and the top's gate are held open during reset and eight cycles
       after. Ready outputs are forced low by flip-flops from the synchronized
       reset (*Resets*).
     - ``resets`` run; four-state Icarus run after reset
   * - DR5
     - The sweep was limited by node-table reads (about 1,300 cycles a sweep),
       not by ``LANES``.
     - high
     - Touched and active maps in registers, with a mirrored seam row, filter
       the stream without node-table reads; empty classes are skipped.
     - workload ``FIGURE cycles_per_round``
   * - DR6
     - ``LANES = 4`` misses the block budget in a nine-class block.
     - medium
     - ``LANES`` is 8 or 16 (*Sizing*).
     - first synthesis count in ``runs/``
   * - DR7
     - Unused qubit slots and absent plaquettes gave edges that the code does
       not have, so corrections could land on qubits that do not exist.
     - medium
     - Edges of qubits outside the patch and time-like edges of absent
       plaquettes are masked (*Edges*).
     - errors on the right and bottom edges at distance 31 and 7 in the ``clusters`` and ``distance`` runs
   * - DR8
     - Parity taken from a separate find lets a concurrent link's add land in
       between, so three defects read as an even cluster.
     - medium
     - The link returns the old root's parity in the same read-modify-write
       (*Operations*).
     - crossbar protocol model; concurrent links on one root in the ``clusters`` run
   * - DR9
     - A flush started the last blocks before their heralds' horizon, and pad
       layers carried a spurious defect into the next shot.
     - medium
     - The flush horizon is 9,000 cycles after the last round's first beat, a
       short block has only its real layers, and a flush clears the carry
       (*Flush*).
     - ``flush`` run
   * - DR10
     - With ``cor_ready`` held low until the rings fill, heralds more than one
       round ahead were dropped as early.
     - medium
     - ``her_ready`` stays low while the head herald is 2 to 63 rounds ahead
       (*Heralds*).
     - ``backpressure`` run
   * - DR11
     - Two links on one root from different tiles race through the crossbar,
       so the spanning tree, the peeled corrections and the carries depend on
       arbitration timing. The correction words are then no function of the
       inputs, and no model can predict them word by word.
     - high
     - Linking is defined as Kruskal in edge-ID order per sweep. The hardware
       reaches that tree by per-cluster minimum-edge rounds (offer, pick,
       join), and a queue that fills stops every stream after the same step,
       which keeps the result (*Linking*).
     - every model-driven run compares each correction word; crossbar protocol model

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The round number after a flush or a core reset was not defined, so the
       heralds of a second shot could mark the wrong rounds or be held for a
       whole shot.
     - high
     - Every shot starts at round 0, after reset and after each flush, and its
       beats wait until the flush has finished (*Rounds and blocks*, *Flush*).
     - ``flush`` run with a second shot; ``resets`` run
   * - R2
     - An asynchronous reset assertion drove ``det_ready`` and ``her_ready``
       low between clock edges, which the front end samples synchronously.
     - high
     - Assertion is synchronized too, and the ready outputs fall from
       flip-flops one cycle before the logic behind them is reset (*Resets*).
     - ``resets`` run
   * - R3
     - With the rings full at round 79, a herald for round 80 cleared and then
       marked row 16, which block 2 was still decoding.
     - high
     - The first beat of round ``r`` waits until every block with a round up
       to ``r - 63`` has finished (*Rounds and blocks*).
     - ``backpressure`` run
   * - R4
     - While the decoder caught up after back-pressure at one round per 16
       cycles, on-time heralds queued behind a waiting one were dropped as late.
     - medium
     - The first beat of a round waits while the head herald would be taken
       or dropped (*Heralds*).
     - ``horizon`` and ``backpressure`` runs
