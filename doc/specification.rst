Baradero-QDEC specification
===========================

Baradero-QDEC decodes one logical patch of a rotated surface code of distance
up to 31. Every 1,000 cycles of a 1.0 GHz clock it takes one round of detection
events, marks the edges of erased or leaked qubits as free, grows clusters by
union-find and peels them into Pauli corrections, which it sends out as a Pauli
frame. It is built in ASAP7 as a top level, ``qdec``, that holds eight copies of
one hardened tile, ``qdec_tile``, with four SRAM macros each. Ports and
registers are in *Baradero-QDEC interface*. This document defines the decoding
result exactly, so that the reference model (``model/``) and the RTL give the
same correction words for the same inputs.

Lattice
-------

Data qubit ``(r, c)``, with ``r`` and ``c`` from 0 to ``d - 1``, touches the
plaquettes ``(r, c)``, ``(r, c+1)``, ``(r+1, c)`` and ``(r+1, c+1)``. Plaquette
``(i, j)`` is of type X when ``i + j`` is even and of type Z otherwise. For the
distance ``d`` (odd, 3 to 31, register ``CTRL``) a plaquette is present when

* ``1 <= i <= d-1`` and ``1 <= j <= d-1`` (weight four), or
* ``i`` is 0 or ``d``, ``1 <= j <= d-1``, and it is of type X, or
* ``j`` is 0 or ``d``, ``1 <= i <= d-1``, and it is of type Z.

At ``d = 31`` this gives 960 plaquettes. The X edge of a qubit joins its two X
plaquettes and its Z edge its two Z plaquettes. When ``r + c`` is even the X
edge joins ``(r, c)`` and ``(r+1, c+1)`` and the Z edge ``(r, c+1)`` and
``(r+1, c)``; when it is odd the two pairs swap. An end at an absent plaquette
is the boundary node of that graph. Every qubit of the patch has at least one
present end on each edge. A flipped X edge is a Z correction on its qubit and a
flipped Z edge an X correction.

Tiles, slots and nodes
~~~~~~~~~~~~~~~~~~~~~~

Tile ``t`` owns qubit rows and plaquette rows ``4t`` to ``4t+3``. The slot of
qubit ``(r, c)`` or plaquette ``(i, j)`` in its tile is ``32 (r mod 4) + c``
(``32 (i mod 4) + j``), so a tile has 128 qubit slots and 128 plaquette slots.
Qubit column 31 and qubit row 31 are never in the patch.

A node is a plaquette in one round of a block, so a block of eight rounds has
1,024 nodes per tile. Its 13-bit ID is ``{tile[2:0], layer[2:0], slot[6:0]}``,
where the layer is the round's position in the block. The boundary nodes are ID
0 (X graph) and ID 1 (Z graph). Both are plaquettes that are never present, and
each is lower than every real node of its graph.

Edges
~~~~~

Each layer ``l`` of a tile has 384 edges, numbered by the index ``e``:

.. list-table::
   :header-rows: 1

   * - index
     - edge
   * - 0 to 127
     - X edge of qubit slot ``e``, in round ``l``
   * - 128 to 255
     - Z edge of qubit slot ``e - 128``, in round ``l``
   * - 256 to 383
     - time-like edge of plaquette slot ``e - 256``, from layer ``l`` to ``l + 1``

The tile that owns the qubit or plaquette owns the edge. Spatial edges of qubit
row ``4t+3`` end in the first plaquette row of tile ``t+1``, so these are the
only edges that cross tiles. The time-like edge of the last real layer of a
block ends at the boundary node of the plaquette's type.

An edge is masked, and never taken, when it belongs to a qubit outside the
patch, when it is the time-like edge of an absent plaquette, or when its layer
is not a real layer of the block.

At a node the six incident edges have fixed directions, which index the tree
bits of its record:

.. list-table::
   :header-rows: 1

   * - direction
     - edge at node ``(i, j)`` in layer ``l``
   * - 0
     - of qubit ``(i-1, j-1)``
   * - 1
     - of qubit ``(i-1, j)``
   * - 2
     - of qubit ``(i, j-1)``
   * - 3
     - of qubit ``(i, j)``
   * - 4
     - time-like, from layer ``l - 1``
   * - 5
     - time-like, to layer ``l + 1``

Edge IDs
~~~~~~~~

Every edge of a block has a 15-bit ID, which orders the edges for linking. The
weight unit takes ``LANES`` edges a cycle, and all tiles run the same stream
step in the same cycle. With ``LANES = 8`` step ``s = 48 l + e / 8`` takes word
``e / 8`` of layer ``l``, and the ID is the concatenation
``{l[2:0], e[8:3], t[2:0], e[2:0]}``. With ``LANES = 16`` a step takes the same
word in two layers at once, and the ID is ``{l[2:1], e[8:3], t[2:0], l[0], e[2:0]}``.
Either way the IDs rise in stream order across the whole decoder. Only
``LANES = 8`` is implemented. The RTL's ``LANES`` parameter at 16 serves the
sizing synthesis alone and does not decode.

Rounds and blocks
-----------------

Rounds of a shot are numbered from 0. The first shot starts after reset, and a
new shot starts after every flush. The rings hold 64 rounds: round ``r`` uses
row ``r mod 64`` of the erasure map and words ``2 (r mod 64) + k`` of the
detection history.

Rounds are decoded in blocks of eight. A herald may describe a round up to
eight rounds before the current one, so round ``r`` is final once the first
beat of round ``r + 9`` has been accepted. Block ``b`` (rounds ``8b`` to
``8b+7``) starts when the first beat of round ``8b+16`` has been accepted and
block ``b - 1`` has finished. A block has finished when its last correction
word has left ``cor_data``. Blocks are decoded one at a time, in order.

At the start of round ``r`` each tile clears erasure row ``(r + 1) mod 64``,
so that heralds for round ``r + 1`` land in a clean row. Row 0 is cleared when a
shot starts. The first beat of round ``r`` is held until every block with a
round up to ``r - 63`` has finished, because that row is then cleared. This
comparison is made between the new round and the oldest round not yet decoded,
and so are those of the block start and of the flush's last blocks, each
modulo 2^16, so that they hold across the wrap of the round count and a shot
may run for any number of rounds.

Flush
~~~~~

A write to ``FLUSH`` ends the shot. The round in progress takes its remaining
beats, and further beats are held. The rounds not yet decoded become final at
the flush horizon: 9,000 cycles after the first beat of the last round was
accepted, or at the flush if that is later. The 9,000 cycles count from the
edge at which that beat was accepted. Heralds are judged against the last
round until the horizon and are dropped as late from then on. The remaining
rounds are then decoded as blocks of eight, the last of which may be short and
has only its real layers. The last block of a flush sends no carry, and the
carry register is cleared. When its corrections are out the frame and carry are
cleared, ``cur`` returns to 0xFFFF, row 0 is cleared and the next shot may
start. A flush with no round in the shot ends at once. A write to ``FLUSH``
during a flush has no effect.

Decoding a block
----------------

The decode sequencer in the top runs every tile through the same steps. The
result below is defined as a sequential procedure. The hardware reaches the
same result in parallel, as *Linking* shows.

Init
~~~~

Every node record is written. A node is a defect when its detection event is
set and its plaquette is present. In layer 0 the carry from the previous block
is XORed into the defects and the carry register is cleared. Every node is its
own root, with parity equal to its defect bit and no tree edges.

Weights and classes
~~~~~~~~~~~~~~~~~~~

The weight of edge ``e`` is byte ``e mod 8`` of word ``64p + e/8`` of the edge-weight
table, where ``p`` is the page sampled at block start. Every layer of a block uses
the same page. The effective weight is 0 for a spatial edge whose qubit is
flagged erased or leaked in the erasure map row of that layer's round, and the
table weight otherwise. The class of an edge is 0 for an effective weight of 0
and ``1 + w / 32`` otherwise, so classes run from 0 to 8. The class mask of the
block is the set of classes of its unmasked edges, over all tiles.

Sweeps
~~~~~~

A cluster is a set of nodes joined by taken edges. Its parity is the XOR of the
defect bits of its nodes. A cluster is active when it is odd and does not hold a
boundary node. The sweeps of a block run with these classes, in order:

1. class 0;
2. each class from 1 to 7 that is in the class mask, in increasing order;
3. class 8, repeated, whether or not class 8 is in the mask.

The class-0 sweep always runs, so a block without defects has one sweep.
Masked edges never enter the class mask.

Before each sweep after the first, the decoder counts the active clusters, and
when there are none the block goes on to peeling. The class-0 sweep takes every
unmasked edge of class 0. The sweep of class ``c`` takes every unmasked edge of
class ``c`` or lower that has an end in a cluster that was active when the sweep
began. Because the active set is fixed for the whole sweep, the set of edges
that a sweep takes does not depend on the order of the stream.

Linking
~~~~~~~

The edges that a sweep takes are linked in increasing edge ID. An edge whose
ends are in different clusters joins them and becomes a tree edge, and an edge
whose ends are already in one cluster is dropped. A joined cluster is rooted at
its lowest node ID, so a cluster with a boundary node is rooted there.

The hardware does not link in ID order. Each tile queues the edges it takes,
and the queued edges are linked in rounds. In each round every cluster picks its
lowest-ID queued edge to another cluster, and every picked edge is then linked.
Edges inside one cluster are dropped, and the rounds repeat until the queues
are empty. The picked edges of a round are those of the minimum spanning forest
of the clusters, taking the edge ID as the weight, so they never form a cycle,
every one of them joins two clusters when it is linked, and the tree edges are
those of linking in ID order. A round may also link only some of its picked
edges. Each linked edge is still an edge of that forest, so the edges left
over are picked again in a later round and the result does not change.

The rounds run while the stream is still running. A round works on the edges
that were queued when it began. Every tile streams the same step in the same
cycle and every round begins in the same cycle in all tiles, so these are all
the taken edges up to one step of the stream, and every edge still to come has
a higher ID than each of them. The lowest queued edge at a cluster is then its
lowest edge of the whole sweep, and a round on these edges links only edges of
the forest. For example, if the stream has reached step 100 when a round
begins, the round sees the edges of steps 0 to 99 in every tile, and an edge of
step 120 that would close a cycle with them is dropped in a later round. When
a queue fills, every tile stops its stream after the same step, the rounds go
on, and the stream resumes in all tiles together.

Peeling
~~~~~~~

After the last sweep every cluster is even or holds a boundary node. In each
tree, the edge from node ``x`` towards the root is flipped when the subtree
below ``x`` (``x`` and every node whose path to the root passes through ``x``)
holds an odd number of defects. The hardware reaches this by peeling leaves,
which are nodes of tree degree 1 other than a root, so no boundary node and no
root is ever a leaf.

A flipped spatial edge toggles the correction of its qubit in the round of its
layer. A flipped time-like edge from the last real layer toggles the carry of
its plaquette, which becomes a defect toggle in layer 0 of the next block. Other
flipped time-like edges are measurement errors and change nothing at the
ports.

Output
~~~~~~

For each real layer of the block in order, each tile XORs the layer's
corrections into its frame and sends the four words of the frame after that
round. The correction merge sends the 32 words of a round in tile order.

Union protocol
--------------

Node records
~~~~~~~~~~~~

The node table holds four 32-bit records per 128-bit word. Node ``(l, slot)`` is
record ``slot mod 4`` of word ``32 l + slot / 4``. The table has one port and no
write mask, so every operation that writes reads the word in one cycle and
writes it in the next.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 30
     - root
   * - 29
     - odd (parity of the cluster, at a root)
   * - 28
     - defect
   * - 27:22
     - tree bits, one per direction
   * - 21
     - X correction of qubit slot ``slot`` in this layer's round
   * - 20
     - Z correction of qubit slot ``slot`` in this layer's round
   * - 15:0
     - at a root, the candidate: valid (bit 15) and edge ID; otherwise the parent ID in bits 12:0

Bits 31 and 19:16 are 0. The correction bits belong to the qubit with the same
slot as the plaquette, so corrections are stored where the frame tracker reads
them layer by layer.

Operations
~~~~~~~~~~

Every access to another tile's node is one of these operations, carried by the
crossbar. A tile reaches its own nodes through its node port with the same
operations. The response is the record as it was before the operation, with bit
31 set when the operation succeeded.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 70

   * - op
     - name
     - argument
     - action at the owner
   * - 0
     - read
     -
     - none; always succeeds
   * - 1
     - compress
     - parent
     - at a non-root, set the parent; fails at a root
   * - 2
     - link
     - parent
     - at a root, clear root and set the parent; fails at a non-root
   * - 3
     - add
     - edge ID, parity (bit 15)
     - at a root, XOR the parity into odd, and clear the candidate when it holds this edge ID; fails at a non-root
   * - 4
     - offer
     - edge ID
     - at a root, keep the lower of the candidate and the argument; fails at a non-root
   * - 5
     - mark
     - direction
     - set the tree bit of that direction
   * - 6
     - peel
     - direction, flip (bit 3)
     - clear the tree bit of that direction and XOR flip into defect; a node left with one tree bit that is not a root becomes a leaf of its owner
   * - 7
     - correct
     - graph (bit 0)
     - toggle the Z correction (X graph) or the X correction (Z graph) of the addressed record

Operation 0 reads, and operations 1 to 7 read and write the addressed word. The
boundary nodes take no mark and no peel. The operation code is three bits wide
in every port and register, because the eight operations fill it exactly.

A link round runs in two passes, each ended by a barrier at which every tile's
engine is idle and no request is in flight. Both passes walk the same queue
records, those that were held when the offer pass began.

* Offer: for each queued edge, find both roots; drop the edge when they are
  equal, else offer its ID to both roots.
* Join: for each edge kept by the offer, find both roots and read their
  candidates. The edge is picked when it is the candidate of either root it
  found. A picked edge links the higher root under the lower, adds the parity
  returned by the link, with its own ID, into the lower root, marks the edge at
  both ends and leaves the queue. An edge whose roots are now equal leaves the
  queue unlinked. Any other edge stays queued for the next round. A failed link
  or add means that the root has been linked meanwhile, and the requester finds
  again from the parent it returned.

The join reads each candidate while other edges of the same pass are being
linked. A root ``x`` that still holds candidate ``e`` when it is read received
``e`` as the lowest edge of its cluster in the offer pass, so ``e`` is an edge
of the forest however ``x``'s cluster has grown since, and linking it never
closes a cycle. A candidate changes in a join pass only by a link of its root,
which removes it with the root bit, or by an add that carries the same edge ID.
So the candidate ``e`` of a root that stays a root is still there when the edge
``e`` reads it, that edge is joined, and its add clears it. Every candidate is
therefore gone when the round ends. An edge is left over only when every root
that picked it has been linked under another before the edge read it. For
example, take clusters rooted at ``a < d < c`` and a fourth at ``x``, where
``a`` picks edge ``h`` to ``x``, ``d`` picks ``g`` to ``c``, and ``c`` picks
``e`` to ``a`` (so ``h < e < g``). If the join of ``g`` comes first, it links
``c`` under ``d`` and clears ``g`` at ``d``. The edge ``e`` then finds ``d``
and ``a``, neither of which holds ``e``, so it stays queued and is picked in the
next round, where it is the lowest edge of the cluster of ``d``.

Finds may compress paths at any time, because compression only writes parents
of non-roots with an ancestor. The implementation compresses the start node of
a local find that took two hops or more, in every pass of the growth engine
including the rebuild.

No root changes during an offer pass or a rebuild. In those passes each tile
keeps the last four roots that its finds have read, with their parity, and a
find that reaches one of them ends without reading it again. The roots are
dropped at the start of every pass. The join keeps none, because its roots
change.

Nothing is offered to a boundary node, so a boundary cluster never picks.
Every other cluster still picks its lowest edge, and an edge into a boundary
cluster is picked by the cluster at its other end, so every picked edge is
still an edge of the minimum spanning forest.

Each tile keeps six edges in flight in the link passes, six nodes in the
rebuild and four in the peel. The node port executes one operation at a time
in issue order, and each read-modify-write takes two consecutive port cycles,
so every operation is atomic on its word. The edge queue holds 64 records of one stream step each
(the step and a live bit for each lane). ``seq_full`` rises when more than 48
records are held, which leaves 16 records for the stop, which arrives within 13
cycles.

After the last sweep each tile pushes its leaves and peels them. For a leaf
``x`` with its one tree edge towards ``y``, the tile clears the tree bit at
``x``, sends ``peel`` to ``y`` with flip equal to ``x``'s defect, and for a
flipped spatial edge sends ``correct`` to the record of the edge's qubit. The
owner of ``y`` pushes ``y`` when it becomes a leaf. A tile's own leaf scan can
overlap the peeling of other tiles, so a node can be pushed twice. A popped
node is therefore read again and dropped unless it is still a non-root with
exactly one tree bit, and the leaf stack has room for the duplicates.

With four nodes in flight, the two copies of a node can sit in two slots at
once, and the re-read alone does not help. For example, a boundary node, node
``b`` and node ``c`` form a chain in one tile, and both ``b`` and ``c`` are
handed to slots by the scan. The peel from ``c`` leaves ``b`` with one tree
bit, so ``b`` is handed out a second time, and if both slots read ``b`` before
either peels it, the edge from ``b`` to the boundary is peeled twice. A slot
therefore reads its node only while no other slot holds the same node between
its read and the local peel that clears the node's tree bit. Local operations
run in issue order, so the held read comes after that peel, finds no tree bit
and drops the node.

The node port gives a served request the port in cycle 3, and in cycle 4 when
it writes. A local read-modify-write starts only in a cycle in which the port is
free and the tile's served-request input register is empty, so that it never
meets a served read in its write cycle. No bypass is needed.

Remote access
~~~~~~~~~~~~~

A remote operation is one node-table operation, so its latency does not depend
on the data. It takes exactly seven cycles from the crossbar issue register to
the crossbar response register for every tile:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - crossbar issue register, at the spine centre
   * - 1
     - spine station, request side
   * - 2
     - tile port input register
   * - 3
     - node-table read (the macro registers the address)
   * - 4
     - read data registered, operation computed, write issued
   * - 5
     - tile port output register
   * - 6
     - spine station, response side
   * - 7
     - crossbar response register

The served request takes the node-table port in cycle 3 ahead of local work,
and an operation that writes also takes it in cycle 4. The crossbar therefore
issues nothing to a tile in the cycle after it has issued a writing operation
to that tile. The crossbar picks among the requests for one tile round-robin,
and the order in which two requests for one node are served is free, because
the result above does not depend on it.

Each source tile has at most four requests outstanding, counted from its
request register until the response arrives at its input register. At the
crossbar a request waits in the source's holding register, and up to three more
wait behind it in arrival order. A source's requests are issued in that order,
at most one a cycle, and each takes exactly seven cycles, so the responses come
back in request order and never two in one cycle. Two requests of one source to
one tile are therefore served in the order they were sent. The latency monitor
stamps every request in cycle 0 and records, for each serving tile, the minimum
and maximum of its age in cycle 7.

Block sequence
--------------

The decode sequencer sends each command to all tiles in the same cycle, and
they see it in the same cycle. After a pass command (``SEQ_INIT``,
``SEQ_SWEEP``, ``SEQ_OFFER``, ``SEQ_JOIN``, ``SEQ_REBUILD``, ``SEQ_PEEL``) it
waits at least six cycles and then for a barrier: every tile shows
``seq_idle`` and no request is in the crossbar. ``seq_idle`` covers the
cluster engine, the window manager, the frame tracker and the output register,
but not the weight stream, so link passes can run and end while the stream
runs. Two kinds of command are exceptions: ``SEQ_SWEEP`` of class 0 follows
``SEQ_INIT`` in the next cycle, and ``SEQ_STOP`` and ``SEQ_RESUME`` go out
between the pass commands with no wait and no barrier of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - commands and condition to go on
   * - start
     - ``SEQ_INIT``, and in the next cycle ``SEQ_SWEEP`` of class 0, then a
       barrier, which waits for init
   * - link round
     - ``SEQ_OFFER``, barrier; when any tile shows ``seq_queued``,
       ``SEQ_JOIN``, barrier, and the next round
   * - end of a sweep
     - a round whose offer was sent while every tile showed ``seq_ended``,
       and after whose offer or join no tile shows ``seq_queued``; then
       ``SEQ_REBUILD``, barrier
   * - next sweep
     - ``SEQ_SWEEP`` of the next class when any tile owns an odd root, and the
       first link round follows after the barrier, without waiting for the
       stream
   * - end of the block
     - ``SEQ_PEEL``, barrier, then ``SEQ_OUTPUT`` until the last correction
       word has left ``cor_data``

Init overlaps the class-0 stream because the stream reads only the weight
table, the erasure map and the active and mirror maps, and the class-0 sweep
ignores the two maps that init clears. Its edges wait in the queue until the
first offer, which comes after init.

``seq_queued`` shows whether the tile's last offer or join pass left an edge
queued among the records it walked: an edge that the offer kept, or one that
the join neither linked nor dropped. An offer that keeps no edge while the
stream still runs is followed by another offer, so the rounds keep up with
the stream. A join that leaves no edge, in a round whose offer saw the whole
stream, ends the sweep without a further offer, because the queue is then
empty.

``seq_ended`` rises when the tile's stream has issued its last step and that
step's record, if it took an edge, has been written into the queue. The
weight unit raises its end two cycles after that write and the tile's status
register one cycle later, so the record is in the snapshot of every offer
that the sequencer sends after seeing it. A stopped stream has not issued its last
step and never shows it. A ``SEQ_STOP`` that arrives with the last step leaves
the stream ended, and ``seq_ended`` rises as usual. The stream's end is taken only from status that left
the tiles after the sweep command reached them, which the six-cycle wait
covers, so an end left over from the sweep before is never read. For
example, if every stream stops after step 382 and a join then empties the
queue, ``seq_ended`` is still low, so the next offer is sent after
``SEQ_RESUME`` and does not end the sweep. Step 383 is issued, and only the
offer after its record has reached the queue can end the sweep.

The eight streams stay in step because none of them ever waits. A stream
issues one step a cycle through a fixed pipeline from ``SEQ_SWEEP`` until its
last step, and only ``SEQ_STOP`` halts it. Its erasure-row reads take the
erasure map ahead of ring words, which wait in the window manager's queue,
and weight-table accesses from APB wait while the stream runs, and are served
while it is stopped or has ended.

The stream is stopped and resumed beside the passes. ``SEQ_STOP`` goes out in
the first cycle after any tile shows ``seq_full``. A pass command due in that
cycle follows one cycle later. While the stream is stopped and no tile shows
``seq_full``, ``SEQ_RESUME`` goes out in the cycle before the next
``SEQ_OFFER``. Both reach only the weight units, so a pass in progress is not
disturbed, and both arrive at every tile in the same cycle, so all streams
stop after the same step and go on together. The last record of a stopped
stream is written 12 cycles after ``queue_high`` rises, so at most 49 + 12 =
61 of the 64 records are held.

A record is free once the head of the queue has passed it. The head moves
over a record with no live edge, one record a cycle, except that it stops at
the record under a running pass's cursor, and it moves to the tail at once
when no edge in the queue is live. ``seq_full`` counts the records from the
head to the tail. A record whose edges the offer dropped is therefore freed
without a join, so a stopped stream whose queue holds only internal edges
resumes after one offer. At the end of a sweep no edge is live, so no record
reaches the next sweep.

For example, in a class-5 sweep the stream starts in cycle 0 and ends near
cycle 390. The first offer goes out after the six-cycle wait and finds the
records of the first few steps. Its join links those edges while the stream
goes on, and the next offer finds the records pushed meanwhile. The round
whose offer was sent after the tiles showed the end of the stream walks the
remaining records, and when its join leaves nothing the rebuild follows.

The frame tracker starts on ``SEQ_OUTPUT`` with the reads of layer 0. It
reads the node words of qubit row ``g`` of the next real layer as soon as it
has sent row ``g`` of the current one, one word a cycle, and sends row ``g``
when its eight words have been folded in. No read follows the last real layer.
The reads of a round thus run while the words of the other rows and tiles are
sent, and with ``cor_ready`` high the merge sends the words of a block nearly
back to back. A frame read over APB (``FDATA_LO``) during a block returns the
frame register as it stands, which may already hold part of the next round's
corrections; it gives the frame after the last decoded round once
``STATUS[2]`` is clear.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - ``func``
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - ``func``, ``shift``
   * - ``shift_clk``
     - ``clk``
     - 10 ns
     - ``shift``

The modes are ``func`` and ``shift`` (``scan_en`` high, both clocks at 10 ns).

Resets
~~~~~~

``rst_n`` and ``presetn`` are sampled by a two-stage synchronizer in their own
domain, for assertion as well as release, so that no output changes between
clock edges. Inside, resets are synchronous. In the core domain the
synchronizer output first drives ``det_ready`` and ``her_ready`` low through
their own flip-flops. One cycle later it reaches the reset registers of the
top's logic and of the eight tiles. While the core is in reset, and for eight
cycles after, the activity control holds every tile's wake and the top's own
clock gate open, so that every gated flip-flop sees the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 16 cycles of ``clk``
     - every core-domain register: rings, round count, blocks, frame, carry, configuration, counters, latency monitor
     - SRAM contents (weights)
   * - ``presetn``
     - 4 cycles of ``pclk``
     - the APB slave and its side of the handshake
     - all decoder state and configuration

The two resets are independent, and either can be asserted alone. At power-up
they are asserted together, or ``presetn`` first, with both clocks running.

The 16 cycles of ``rst_n`` count two synchronizer stages, the ready stage,
three stages of reset registers down to the tiles' flip-flops and two cycles of
wake lead, with margin. The 4 cycles of ``presetn`` allow one ``pclk`` edge to
be lost to metastability in the synchronizer and still keep the slave's
registers in reset for three edges. By then the core has seen the request level
low and dropped any acknowledge of the transfer that the reset ended, and the
slave's acknowledge synchronizer shows it low again before the slave can raise
its next request.

``det_ready`` and ``her_ready`` are low from the third ``clk`` edge after
``rst_n`` falls (the fourth when the first synchronizer stage is metastable)
until ten cycles after it rises, because erasure row 0 is cleared in every tile
once the tiles' reset stages have released. ``cor_valid`` is low from the
fourth edge (the fifth) while ``rst_n`` is low.
``apb_pready`` is low from the third ``pclk`` edge after ``presetn`` falls for
as long as it stays low. A reset of the APB domain alone ends the APB transfer
in progress. A write whose request had already crossed to the core domain may
or may not take effect. The APB reset changes no register, and the first
transfer after it is served as usual. After ``rst_n`` the decoder starts a new
shot at round 0.

A herald is judged on its registered copy before ``her_ready`` rises, so at
most one herald moves every four cycles. A herald presented in the same cycle
as a first beat, or earlier, is ordered before that beat and judged against the
round before it. If it is held against that round, it is judged again against
the new one.

APB handshake
~~~~~~~~~~~~~

The APB slave holds the address and write data in ``pclk`` registers and raises
a request level. It raises the request only while the transfer is still on the
bus, because a master that is reset by ``presetn`` drops its transfer before
the reset has reached the slave. The core domain synchronizes the request,
performs the access, holds the read data in a register and raises an
acknowledge level, which the APB side synchronizes before it completes the
transfer and drops the request. A new
request is raised only after the acknowledge has fallen. The core drops the
acknowledge as soon as it sees the request low, and an access whose request
falls before it is done gets none, so an acknowledge left over from a transfer
that an APB reset ended never completes the next one.

The core reports its reset with the core-reset flag, which the slave
synchronizes like the acknowledge. While the slave sees the flag it ends every
transfer with ``apb_pslverr`` and drops its request. The flag rises with the
core reset and falls once the core has seen the request level low. For 48
``clk`` cycles after the core leaves reset (the quiet time) the core serves no
request, and a request that arrives then raises the flag again until it has
been dropped. Counted from the first edge at which the slave takes
``apb_psel`` and ``apb_penable`` high, transfers are handled as follows, with
``pclk`` at 10 ns. After
an APB reset the slave takes the bus from the fourth ``pclk`` edge after
``presetn`` rises, or the fifth after a metastable first stage.

.. list-table::
   :header-rows: 1

   * - first access edge
     - outcome
   * - while ``rst_n`` is low, or up to 36 ``clk`` cycles after it rises
     - ``apb_pslverr``, reads 0, no effect
   * - 44 or more cycles after ``rst_n`` rises, no transfer in progress while it was low
     - served
   * - 64 or more cycles after ``rst_n`` rises
     - served
   * - any other time up to 64 cycles after ``rst_n`` rises
     - either of the two
   * - before ``rst_n`` falls, still pending when it falls
     - served with the data read before the reset, or ``apb_pslverr``; a weight write may or may not take effect

The slave raises the request one ``pclk`` cycle after that edge, the core's
synchronizer adds up to three cycles, and the quiet time ends 50 cycles after
``rst_n`` rises at the earliest, which gives the 36 cycles. It ends 52 cycles
after at the latest, which gives the 44. Without a transfer in progress during
the reset the flag falls four cycles after ``rst_n`` rises, long before that.
A flag that stayed up for a transfer in progress falls 31 cycles after a reset
of minimum length at the latest, and the slave sees the fall three ``pclk``
edges later, which gives the 64.

The quiet time is needed for two reasons, and each needs about 35 cycles.
A short core reset can end before the slave has seen the flag, and the slave
can still raise a request up to three ``pclk`` edges after the flag has fallen
and only then see it and report the transfer as failed. Such a request reaches
the core by the 37th cycle after ``rst_n`` rises, inside the quiet time, so it
is not served. At power-up, until ``presetn`` has reached the slave, its request
register holds an arbitrary value, and the core must not act on it. The quiet
time therefore counts from the reset, not from the fall of the flag, which
follows that arbitrary level. With both resets falling together, the steps run
as follows.

.. list-table::
   :header-rows: 1

   * - step
     - time after both resets fall
   * - ``presetn`` taken by the first synchronizer stage, one edge lost to metastability
     - second ``pclk`` edge, 20 ns
   * - second stage, reset stage, request register cleared
     - fifth ``pclk`` edge, 50 ns
   * - ``rst_n`` released after its minimum length
     - 16 ``clk`` cycles
   * - core ready after two synchronizer stages, quiet time starts
     - cycle 18
   * - first request sample that the core can serve, taken by its first synchronizer stage
     - cycle 65

The request level is known 15 ns before the core can act on it. We use 48
cycles, which cover a ``pclk`` period of up to 12.8 ns at power-up. A longer
``rst_n`` only moves the core's steps later. For example, a slave whose
request register came up high at power-up may hold the flag up until
``presetn`` has cleared it, and one whose register came up low, or that raises
a request from its unreset state, gets nothing served before ``presetn`` has
cleared the request.

Activity control
~~~~~~~~~~~~~~~~

Each tile gates its whole clock tree at one root clock gate behind its ``clk``
pin, enabled by ``wake``. The top raises a tile's wake two cycles before any
transfer to it (ring words, crossbar requests, sequencer commands, weight and
frame accesses) and holds it while a block is in progress, so the port
registers and the core share one balanced tree. The top gates its core logic
(crossbar, spine stations, sequencer and spine pipelines) in the same way, so
the stations keep one tree with the crossbar.

The units at the west and east ends gate their own clocks. Each enable is
taken from the unit's own registers and from registered inputs, so it opens
the gate for the first edge that needs it and no beat, herald, word or APB
access waits for a wake. The two port data registers are the exception: their
gates open for a transfer at the port itself.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - ``u_syndrome_dist/u_beat_gate``
     - detection port data register
     - ``det_valid`` and ``det_ready`` are high
   * - ``u_herald_ingest/u_port_gate``
     - herald port data register
     - ``her_valid`` is high
   * - ``u_syndrome_dist``
     - detection word register, round count, ``round_start``, framing count
     - a beat is in the port register, a word is valid, a new shot, or a pulse is to end
   * - ``u_herald_ingest``
     - alignment queue, outcome counts, round of the first beat
     - a herald moves, a round starts, a herald leaves the queue, or an outcome pulse is to end
   * - ``u_front``
     - ring word registers, row clears, new-shot clear
     - a new shot or its clearing, a round start, a detection word, a row clear or a queued herald waits, or a ring word is valid
   * - ``u_merge``
     - the whole correction merge
     - from ``output_start`` until the last word has left and ``block_done`` has ended
   * - ``u_regs``
     - core side of the register block except the request synchronizer and reset flag
     - a synchronized request can be taken, an access is in progress, a block is in progress, or a counter input is high
   * - ``u_activity``
     - the activity control
     - a wake request, a busy tile, a wake, a trail count, a core request or the core enable is active
   * - ``u_round_guard``
     - flush horizon
     - a round starts, the age counts, or the horizon flag is to change
   * - ``u_centre_to_west``, ``u_west_to_centre``, ``u_centre_to_east``
     - status pipelines between the centre and the ends
     - some stage differs from its input

The last three gates close only when every register behind them would load
its own value again, so those units behave exactly as on a free clock. Every
enable is also high during the core reset, so every gated flip-flop sees it.
Left on ``clk`` are the valid and ready flip-flops of the two input ports, the
detection beat count, the herald's window and judgement flags, the front's
wake registers, the reset synchronizers, the APB request synchronizer with the
core-reset flag and the short pipelines of the ring wakes and the merge
status. Every clock gate is an instance of the clock gate wrapper, and
synthesis adds none. With clocks running and no traffic every tile, the top's
core logic and the gated units are off.

Scan
~~~~

Every functional flip-flop is an ASAP7 scan flip-flop (SDFH) in scan shift.
The tile has two chains (``scan_in[1:0]``). At the top, chain ``k`` of 0 to 7
runs from ``scan_in[k]`` through the top's own core flip-flops of that chain,
then tile ``k``'s chains 0 and 1, to ``scan_out[k]``. Chain 8 holds the ``pclk``
domain. Reset synchronizers are on no chain, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` as test enable. In the
RTL the scan outputs are tied low and the chains are stitched in the layout.

Sizing
------

``LANES`` is the number of edges that the weight unit evaluates per cycle. It
is 8, so a layer streams in 48 cycles and a sweep in 384. The first synthesis
counts are in ``runs/``.

The specification's size estimates were about 24,000 cells per tile and 16,000
for the top's own logic. The first synthesis at ``LANES`` = 8 gave about 48,000
per tile (46,958 in the synthesis of ``tile-final-4``, the frozen RTL) and about 44,000 for the
top's own logic (44,219 in ``top-synth-2``), so those are now the planned sizes,
and each level's locked ``cells`` setting is twice its planned size (96,000 for
the tile, 88,000 for the top). Routed, the whole die holds 445,584 logic cells
(``slvt-top-13``: eight tiles of about 48,500 and 57,392 of the top's own,
the ECO rounds' buffers included) and 32 SRAM macros, against the
specification's estimate of about 208,000. The outline does not grow with the
counts. The die stays at 663.12 x 331.56 um, which is a sign-off goal, so a
change that adds cells must still fit the tile at 52% utilization.

The bench workload draws, per qubit and round, an erasure with probability 2%,
which applies a random Pauli (I, X, Y or Z alike) and is heralded 0 to 8 rounds
later, and a Pauli error with probability 0.1%, X, Y or Z alike. Per present
plaquette and round it draws a measurement error with probability 0.1%. Its
weights are 96 to 200, so classes 0 and 4 to 7 occur. At this workload a tile
holds about 120 touched nodes and about 6 odd clusters after class 0.

To sustain one round per 1,000 cycles, the blocks of a shot must take 8,000
cycles each on average. A single slower block is absorbed by the rings: block
``b`` starts with the first beat of round ``8b + 16`` at the earliest, and the
first beat of round ``8b + 63`` is the first one held for it, so a run of
blocks may fall behind by 47 rounds less a block's own 8, about 39,000 cycles
of excess in all, before the input is held. A block with one more sweep than
usual costs about 700 cycles more, so the mean must leave room for such
blocks.

The table gives the cycles per block of each command on the bench workload,
before the block sequence above (``bench-12``, where every command ran alone
between barriers) and with it (``bench-14``). Rounds that run beside a stream
are charged to the offer and join rows, and the sweep row holds only the wait
for init in class 0 and the wait before each first offer.

.. list-table:: Cycles per block at the bench workload
   :header-rows: 1
   :widths: 16 12 12 60

   * - command
     - ``bench-12``
     - ``bench-14``
     - where the cycles went
   * - init
     - 291
     - 1
     - runs beside the class-0 stream
   * - sweep
     - 1,563
     - 313
     - link rounds run beside the stream
   * - stop, resume, lead
     - 48
     - 5
     - stops and resumes go out beside the passes
   * - offer
     - 1,919
     - 2,169
     - more rounds, on partial snapshots, and the large rounds after a
       stream's end
   * - pick
     - 1,117
     - 0
     - the join checks the candidates with its own finds
   * - join
     - 2,188
     - 2,840
     - finds of every kept edge, and edges left over for a later round
   * - rebuild
     - 1,802
     - 1,169
     - six growth slots that retire and take in one cycle and end a find at
       a kept root in the cycle of the read
   * - peel
     - 793
     - 793
     - unchanged
   * - output
     - 354
     - 316
     - reads of the next round overlap the words of the current one
   * - block, mean
     - 10,073
     - 7,604
     - 5% below 8,000
   * - block, slowest
     - 11,307
     - 8,311
     - absorbed by the rings as above

The edge queue loses its picked bits (512 flip-flops), which pays for most of
the two added growth slots. The tile's cell count and its utilization inside
the 140.832 x 133.38 um outline are in ``runs/``. The sequencer's stream
control is part of the top's own logic and is counted there.
