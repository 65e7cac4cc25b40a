Reference model and case files
==============================

The reference model (``model/qdec_model.py``) computes, from the inputs of a
bench run, everything that the specification makes a function of those
inputs: every correction word in order, the time-like edges that the decoder
flips, and the final values of the counters. The case generator
(``model/gen_cases.py``) builds the stimulus of each model-driven run, runs the
model on it and writes both into ``tests/cases/``. The files are generated and
are never edited by hand. ``python3 model/gen_cases.py --check`` regenerates
every case into a temporary folder and fails when a committed file differs.

What the model computes
-----------------------

The model follows the stimulus item by item in file order, under the driving
discipline below, so it needs no notion of cycles. It keeps the current round
``cur`` (counted on past 0xFFFF within a shot, with a flag for the shot's
first round, and taken modulo 2^16 wherever the specification compares
rounds), the herald queue, the 64-row erasure ring, the detection history, the
weight table with both pages, ``CTRL``, the carry and the frame.

* A detection beat is written into the history. The first beat of round ``r``
  sets ``cur``, clears erasure row ``(r + 1) mod 64``, lets the head herald be
  judged again, and starts block ``b`` when ``r = 8b + 16``.
* A herald joins the queue. The head of the queue is judged against ``cur``
  (*Heralds* in the interface) and is accepted, dropped as late or early, or
  held. A held head blocks the heralds behind it until a later first beat.
* A block is decoded when it starts, from the erasure rows and the page as
  they are at that point. Decoding is the sequential procedure of the
  specification: init with the carry, weights and classes, the class-0 sweep,
  the sweeps of the class mask and the repeated class-8 sweep, Kruskal linking
  in edge-ID order within each sweep, and peeling by subtree parity. Edges,
  their ends and their masks are those of ``edge_ends`` in the shared package.
* A write to ``FLUSH`` ends the shot. Heralds before the flush horizon are
  judged against the last round, a held head is dropped as late at the
  horizon, and the remaining rounds are decoded as blocks of eight, the last
  one short. Then the frame, the carry and ``cur`` are reset.

The model also checks itself. Every flipped edge must be a tree edge of a
grown cluster, the flipped edges of a block must clear all its defects, and no
correction may fall on a qubit outside the patch. For every decoded round the
detection events must equal the syndrome of the frame change together with the
flipped time-like edges, where the syndrome is taken from the plaquette
geometry and not from ``edge_ends``. The model further links every sweep a
second time by the hardware's minimum-edge rounds (offer, pick, join) and
requires the same tree edges as Kruskal. After writing a case, the generator
decodes its own words and runs the clearing check below on them. A failed check
stops the generator. The Python ``edge_ends`` and ``edge_id`` were compared
with those of the shared package, run in Verilator, for every distance, layer
count, tile, layer and edge index.

File format
-----------

Both files of a case hold one 128-bit word per line as 32 hex digits, read
with ``$readmemh`` into arrays of ``logic [127:0]``. A few comment lines
(``//``) at the top name the case and the generator. Bits 127:120 hold the
kind of every word, and bits that a kind does not use are 0. The stimulus of
case ``NAME`` is ``NAME.stim.hex`` and its expected output ``NAME.expect.hex``.
Each ends with an ``END`` word, and neither holds more than 16,384 words, so
arrays of 16,384 words hold every case (Icarus warns that the file is shorter
than the array, which is harmless).

Stimulus
~~~~~~~~

Every stimulus word carries two counts. ``det_wait`` (bits 119:104) is the
number of detection beats and ``her_wait`` (bits 103:88) the number of heralds
of the run whose handshakes must have completed before the item may start.
``DET`` and ``EMPTY`` items never wait for beats. Any other item holds its
``det_wait`` modulo 2^16, and the bench takes the largest count with that
residue up to the number of beats in the file before the item.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - kind
     - name
     - payload
   * - 0x01
     - ``DET``
     - detection beat: ``[87:72]`` round, ``[71:68]`` beat 0 to 15, ``[65]`` together, ``[64]`` ``det_last``, ``[63:0]`` ``det_data``
   * - 0x02
     - ``HER``
     - herald: ``[87:72]`` its round, ``[71:68]`` outcome (below), ``[65]`` together, ``[31:0]`` ``her_data``
   * - 0x03
     - ``EMPTY``
     - ``[63:32]`` rounds of 16 zero beats from round ``[87:72]`` on, each first beat waiting for ``her_wait`` heralds
   * - 0x10
     - ``WRITE``
     - APB write: ``[76]`` expected ``apb_pslverr``, ``[75:64]`` address, ``[63:32]`` data
   * - 0x11
     - ``READ``
     - APB read: ``[76]`` expected ``apb_pslverr``, ``[75:64]`` address, ``[63:32]`` expected data, ``[31:0]`` compare mask
   * - 0x12
     - ``POLL``
     - read ``[75:64]`` repeatedly until the data ANDed with ``[31:0]`` equals ``[63:32]``
   * - 0x20
     - ``WAIT``
     - wait ``[63:32]`` core cycles; with ``[64]`` set, until that many cycles after the handshake of beat ``det_wait - 1``
   * - 0x21
     - ``HOLD``
     - hold ``cor_ready`` low for ``[63:32]`` core cycles from now
   * - 0x30
     - ``WEIGHT``
     - weight-table word: ``[74:72]`` tile, ``[70:64]`` word, ``[63:0]`` data
   * - 0xFF
     - ``END``
     - end of the stimulus

The outcome field of a herald is information for debugging: 0 accepted, 1 held
and then accepted, 2 dropped as early, 3 dropped as late, 4 held and then
dropped as late at the flush horizon.

Driving discipline
~~~~~~~~~~~~~~~~~~

The bench reads the stimulus in order and runs three drivers. ``DET`` items go
to the detection driver and ``HER`` items to the herald driver as they are
read, and each driver works through its own items in order. Every other item
is carried out by the control driver, and the bench reads past it only when it
has finished. ``HOLD`` finishes at once and raises ``cor_ready`` again by
itself.

1. An item starts only when at least ``det_wait`` beats and ``her_wait``
   heralds of the run have completed their handshakes, and no earlier than 16
   core cycles after the handshakes of beat ``det_wait - 1`` and herald
   ``her_wait - 1`` (counting from 0).
2. A ``HER`` item with the together bit and the next ``DET`` item, which also
   has it, are presented with ``her_valid`` and ``det_valid`` rising in the
   same cycle, once both may start and in a cycle in which ``her_ready`` and
   ``det_ready`` are both high, so that both handshakes complete at one edge.
3. ``cor_ready`` is high except during a ``HOLD``. ``WEIGHT`` items before the
   first item of another kind may be loaded into the weight macros directly
   before reset is released, and the bench writes any other ``WEIGHT`` item
   through ``WADDR``, ``WDATA_LO``, ``WDATA_HI`` and ``WCMD`` without an error.
4. The bench may add up to four idle cycles before any ``DET`` or ``HER`` item.

The generator sets the counts so that every herald waits for the first beat of
the round it is sent in, and every first beat waits for the heralds before it
in the file, except a held head herald and those behind it. The 16-cycle gap
then keeps the judgement of each herald away from the update of ``cur``, so
the outcome follows from the file order alone. Two cases depend on time as
well. A herald that follows a ``FLUSH`` write comes after an anchored ``WAIT``
of at most 8,980 or at least 9,020 cycles after the first beat of the last
round, so it falls clearly before or after the flush horizon. A herald with the
together bit meets its beat at one clock edge, and the model orders the herald
first, as the interface requires when a herald waits.

Expected output
~~~~~~~~~~~~~~~

Expected words carry the shot in bits 119:112, the round in bits 111:96 (bits
23:16 of the round in bits 87:80) and an index in bits 95:88. Shots are
counted from 0, and a new shot starts with the first beat after a ``FLUSH``
write, so an empty flush starts no shot.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - kind
     - name
     - payload
   * - 0x01
     - ``COR``
     - correction word: index 0 to 31 within the round, ``[64]`` ``cor_last``, ``[63:0]`` ``cor_data``
   * - 0x02
     - ``REG``
     - final register value: ``[75:64]`` address, ``[63:32]`` value, ``[31:0]`` compare mask
   * - 0x03
     - ``DATAERR``
     - injected data errors of the round, index ``4t + g``, ``[63:0]`` in the layout of a correction word
   * - 0x04
     - ``MEASERR``
     - injected measurement errors of the round, index = beat ``2t + k``, ``[63:0]`` in the layout of a detection beat
   * - 0x05
     - ``TIMEFLIP``
     - time-like edges that the decoder flips from the round to the next, index = beat, ``[63:0]`` in the layout of a detection beat
   * - 0x06
     - ``REPEAT``
     - the 32 ``COR`` words of the round before, again for each of ``[31:0]`` rounds from the word's round on
   * - 0xFF
     - ``END``
     - ``[31:0]`` number of ``COR`` words

``COR`` words come in the order in which they must leave ``cor_data``. The
others may be read in any order, and a round with no error or flip has no word.
After ``END`` of the stimulus the bench waits for every ``COR`` word, checks
that no further word follows, and then reads every register of a ``REG`` word.
The model gives ``HER_ACCEPTED``, ``HER_LATE``, ``HER_EARLY``, ``BLOCKS``,
``SWEEPS``, ``FRAMING``, ``ROUND``, ``STATUS`` and ``CTRL``. It gives no
figure for ``BUSY_CYCLES`` or ``LAT[t]``, because those depend on timing.

Clearing check
~~~~~~~~~~~~~~

The correction words and the ``TIMEFLIP`` words let the bench check that the
corrections clear every detection event without the model. The distance of a
shot is that of the last ``CTRL`` write without an error before its first beat. Let ``D(r, p)`` be
the event of present plaquette ``p`` in round ``r`` as sent, ``F(r)`` the frame
after round ``r`` as received (0 before round 0), ``T(r, p)`` the flipped
time-like edge from round ``r`` (0 before round 0), and ``S(x, p)`` the parity
of the parts of ``x`` seen by ``p`` on the up to four qubits ``(i-1, j-1)``,
``(i-1, j)``, ``(i, j-1)`` and ``(i, j)`` of the patch. An X plaquette sees the
Z parts (bit ``2c + 1``) and a Z plaquette the X parts (bit ``2c``). Then for
every shot, round and present plaquette

``D(r, p) = S(F(r) xor F(r-1), p) xor T(r, p) xor T(r-1, p)``.

With ``E(r)`` the ``DATAERR`` and ``M(r, p)`` the ``MEASERR`` words, the same
holds for the injected errors,
``D(r, p) = S(E(r), p) xor M(r, p) xor M(r-1, p)``, which checks the stimulus.
``T`` of the last round of a shot goes to the future boundary and appears in
no later round.

Cases
-----

The rounds, the words of each file and the notes that a bench must follow are
below. Every case but ``idle``, ``workload``, ``stops`` and ``frame_read``
ends with a flush, and each flush waits for its horizon, so each costs at least
9,000 cycles beyond its last round.

The ``workload`` case sends one round every 1,000 cycles, the rate that the
decoder must sustain, by an anchored ``WAIT`` after the items of each round.
It has no flush, so blocks 0 and 1 are decoded while rounds are still coming
in, and the last 16 rounds are never decoded. The model then gives correction
words for the decoded rounds only, and the clearing check covers those.

For the ``stops`` case the generator also checks, on the edges that the model
takes in each sweep, the queue records that the case relies on. Every edge of
block 0's class-2 sweep lies inside one cluster and tile 3 has 64 records. In
block 1's class-0 sweep tile 1's 49th record is that of step 369, no other
tile has more than 48, and tile 5 takes an edge in step 383. Block 1 has one
sweep. A failed check stops the generator, and the model takes the edges
through an observer that changes nothing in the decoding.

Where the weights themselves are not under test, a page repeats one random
word of eight weights, apart from the directed edges. The bench then writes
only ``WADDR`` and ``WCMD`` for most words, which halves the time a page takes
to load.

.. list-table::
   :header-rows: 1
   :widths: 13 7 8 8 64

   * - case
     - rounds
     - stimulus
     - expected
     - content
   * - ``workload``
     - 32
     - 1,592
     - 987
     - distance 31, page 0 with random weights 96 to 200; per qubit and round an erasure with probability 2% (a random Pauli, I, X, Y or Z alike, heralded 0 to 8 rounds later) and a Pauli error with probability 0.1% (X, Y or Z alike); per present plaquette and round a measurement error with probability 0.1%; one round every 1,000 cycles, no flush
   * - ``idle``
     - 0
     - 12
     - 11
     - no traffic, register reads before and after 5,000 quiet cycles, one read of an unmapped address
   * - ``horizon``
     - 14
     - 678
     - 530
     - heralds at ``diff`` -9, -8, 1, 2, 63 and 64, one presented with a first beat in one cycle, the held ``diff`` 63 herald dropped as late at the flush horizon
   * - ``flush``
     - 14 + 9
     - 815
     - 829
     - heralds 20 cycles before and after the flush horizon, a second flush write during the flush, a last-layer flip that must not pass into the second shot, short blocks of 6 and 1 layers, an empty flush
   * - ``backpressure``
     - 66
     - 1,460
     - 2,146
     - ``cor_ready`` held low for the first 10,000 cycles so that round 63 waits for block 0, heralds for rounds 63 to 65 sent ahead of the held round, one directed erasure in each of those rounds whose herald changes the corrections, otherwise sparse errors at a weight of 100
   * - ``pages``
     - 25
     - 1,269
     - 917
     - page 1 for block 1 only, a refused write to page 1 while block 1 runs (``cor_ready`` held low for 3,000 cycles), an accepted write to page 0 that block 2 uses
   * - ``distance``
     - 16
     - 706
     - 568
     - distance 7, errors on its right and bottom edges, heralds for qubits outside the patch, events on absent plaquettes, masked edges of class 0 and 1, refused ``CTRL`` writes
   * - ``clusters``
     - 32
     - 991
     - 1,089
     - seam pairs at all seven seams, one cluster across all eight tiles, a cluster reaching the boundary from two sides, four concurrent joins on one root, errors whose time-like edges have a lower class than their own edge (one of them carried into the next block), a block with all nine classes, errors on the right and bottom edges, lone defects that grow only from their own active bit, pairs joined at class 0 in tile 7, a defect that reaches the boundary over the last time-like edge of a pair in tile 1
   * - ``stops``
     - 32
     - 1,164
     - 533
     - weights of 255 apart from the directed edges, no flush; tile 3 erased in rounds 2 and 3 with a defect in each erased cluster, so that the class-2 sweep of block 0 takes 64 records of edges inside one cluster in tile 3; tile 1 erased in round 8 beside five time-like columns of weight 0, so that the 49th record of block 1's class-0 sweep is that of step 369; a defect that reaches the boundary at class 0 only over the edge of step 383; ``SWEEPS`` read after block 0
   * - ``frame_read``
     - 32
     - 897
     - 701
     - distance 31, repeated weights 96 to 200, 0.4% Pauli and 0.1% measurement errors, no flush; the bench reads frame words while both blocks decode
   * - ``wrap``
     - 65,736
     - 5,045
     - 8,458
     - distance 3, one shot across the wrap of the round count at full input rate (16 cycles a round), random events and one herald a round in rounds 65,417 to 65,685, flush at the end; the bench checks the ring hold at every first beat (``make wrap-run``, outside the bench's twelve runs)
