Protocol models
===============

The union protocol and the node-table port were model-checked with Murphi
before their RTL was written, and the models were extended later to the four
operations in flight per tile, to the rule that nothing is offered to a
boundary node, and to link rounds that run beside the stream with a join that
checks the candidates itself. Three models cover them. ``murphi/crossbar.m`` carries every
node-table operation of the linking and peeling passes as a request and a
response through the crossbar, one message at a time. ``murphi/node_port.m``
follows one tile's node-table port cycle by cycle, with four operations of
the tile in flight. ``murphi/peel.m`` runs the peeling pass with four nodes
in flight per tile. All three are checked by rumur, and ``make model`` builds
and runs them outside CI. Each model is also run with faults switched on, one
at a time, and each such run must end in its own counterexample. The
protocol itself is defined in *Baradero-QDEC specification*, sections
*Linking*, *Union protocol* and *Remote access*.

Running the models
------------------

``make model`` at the top calls ``make -C murphi model``, which writes into
``build/murphi/``. For each model, rumur generates a C verifier that is
compiled with ``cc -O2 -mcx16`` and run with a time limit of 600 s. The three
models run on two threads. The eight fault runs use one thread, so that the
search is breadth-first and each trace is a shortest one. A fault run passes
only when the verifier stops with the expected message. ``make clean`` removes
the build folder.

The figures below come from one ``make model`` run (``model-thru-1``, ``make -C
murphi model BUILD=... THREADS=2``) on the shared 15-core machine under a load
of about 8, after the union model was changed for the link rounds beside the
stream. Most of the time goes to the liveness proof, which rumur runs after
the search. The whole target took about 10 minutes from a clean build folder,
compilation included, and the longest model (``crossbar``) took 168 s.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 10 32

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``crossbar``
     - 4,924,216
     - 11,115,194
     - 168 s
     - no error
   * - ``node_port``
     - 2,036,905
     - 4,703,546
     - 131 s
     - no error
   * - ``peel``
     - 1,405,852
     - 3,760,128
     - 81 s
     - no error
   * - ``crossbar-dr8``
     - 2,011,962
     - 4,600,008
     - 26 s
     - cluster parity differs from the XOR of its defects
   * - ``crossbar-dr2``
     - 1,794,639
     - 4,075,725
     - 23 s
     - edge peeled twice
   * - ``crossbar-boundary-offered``
     - 166,387
     - 314,325
     - 1 s
     - offer at a boundary node
   * - ``crossbar-boundary-skipped``
     - 291,811
     - 601,941
     - 3 s
     - kept edges left but none joined
   * - ``node_port-dr3``
     - 404,220
     - 578,754
     - 5 s
     - read misses the last write to its word
   * - ``node_port-dr3-write-first``
     - 2,087,078
     - 4,274,007
     - 49 s
     - served latency is not 7 cycles
   * - ``node_port-tag``
     - 51,777
     - 57,063
     - 0 s
     - local response returned to another slot
   * - ``peel-unblocked``
     - 262,985
     - 581,969
     - 6 s
     - edge peeled twice

The ``node_port`` and ``peel`` models and their fault runs were not changed,
and gave the state counts recorded before. The union model with the three
passes of the earlier plan gave 1,943,376 states (51 s).

Before the extension, the earlier models were run again on the same machine
with rumur installed from its Debian package (2025.02.02). They gave the
recorded state counts exactly: 2,706,084 for ``crossbar`` (82 s), 1,008,570
for ``node_port`` (64 s), and 896,021, 664,851, 284,025 and 1,386,950 for
the four fault runs of that time. Only the times differed from the first
record, by up to 7 s.

Union protocol model
--------------------

The model holds two tiles and five nodes. The boundary node (ID 0) and nodes 1
and 2 belong to tile 0, and nodes 3 and 4 to tile 1, so node IDs rise with the
tile as they do in the decoder. Six edges can be taken. Their index is the rank
of their edge ID, so owners alternate in ID order as they do in the stream.

.. list-table::
   :header-rows: 1

   * - edge
     - ends
     - owner
     - kind
     - correction record
   * - 0
     - 1, 2
     - tile 0
     - time-like
     - none
   * - 1
     - 3, 4
     - tile 1
     - spatial
     - node 3
   * - 2
     - 2, 3
     - tile 0
     - spatial, across the seam
     - node 2
   * - 3
     - 4, boundary
     - tile 1
     - spatial, to the boundary in tile 0
     - node 4
   * - 4
     - 1, 3
     - tile 0
     - spatial, across the seam
     - node 1
   * - 5
     - 1, boundary
     - tile 0
     - spatial, to the boundary
     - node 0

Every start state picks a set of taken edges (64 choices) and the defects of
nodes 1 to 4 (16 choices). The stream then pushes the edges in index order,
one step at a time, at any point between or during the passes, which also
covers every stop and resume of a full queue. An edge pushed after a round's
offer pass began waits for the next round, as the records behind the
offer's snapshot do. Edges 2 and 4 with edge 0 form a cycle, and edges 3 and 5 join both
tiles to the boundary, so dropped edges, clusters rooted at the boundary and
joins from both tiles on one root all occur.

Each node record holds the fields of *Node records*: root, parent, odd,
defect, candidate (an edge index, or none), one tree bit per edge and a
correction bit. Each tile has a growth engine that walks its queue in ID
order through the offer and join passes of a link round, and then scans
its own nodes for leaves and peels them. An edge with a boundary root at one
end is offered only to the root at its other end, so the boundary cluster
never picks. A tile has at most one operation in flight, whether to its own
node or to another tile's. The crossbar serves the pending requests in any
order, and each operation is done at its owner as one atomic read-modify-write
that returns the record as it was. This is where the models meet.
``node_port.m`` shows that the port keeps a local or served operation atomic,
so the union and peeling models may treat it as one step. The
decode sequencer moves to the next pass only when every tile is idle and no
request or response is in flight. It ends the sweep and starts the peel after
an offer that kept nothing or a join that left nothing, in a round whose offer
began after the stream's last push, and otherwise starts another round.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - how it is checked
   * - ownership
     - A root bit is cleared only by a link that finds a root (invariant
       against a count of links per node), no node is linked twice, and each
       picked edge makes exactly one successful link. Every non-root points
       at a lower node, so the parents never form a cycle.
   * - data
     - At every barrier of a link round the parity of each root equals the
       XOR of the initial defects of the nodes below it. After each join pass
       no root has a candidate. At every barrier each linked edge is an edge
       of Kruskal's forest over all taken edges. Before the peel the linked
       edges and the tree bits at both ends equal that forest, and every
       node's root is the lowest node of its Kruskal component.
   * - peel
     - Each tree edge is peeled exactly once and no other edge is peeled. The
       flip of each tree edge equals the parity of the initial defects on its
       side away from the root, each correction bit equals the flip of its
       spatial edge, and no tree bit is left.
   * - order
     - Every response names the operation and node of the request outstanding
       at its tile. A response with no request outstanding is an error, and
       so is a second request.
   * - unexpected messages
     - An owner rejects an operation outside its passes (offer only in the
       offer pass, link, add and mark only in the join pass, peel and correct
       only in the peel pass), and an offer, mark or peel at the boundary
       node. A failed offer or compression is an error, because neither can
       happen while the passes are kept apart.
   * - deadlock
     - A state with no enabled rule is an error (``--deadlock-detection
       stuck``), and the liveness property requires that the block can still
       end from every reachable state, so every pass ends. A join pass must
       link or drop at least one of the edges that the offer kept, so no link
       round passes without progress.

Because a link or add outside the join pass is rejected, no root and no
parity changes during the offer pass, and a tile may reuse a root that it has
read earlier in the same pass.

Cover statements show that the interesting races were reached. In the run
above a link found its root already linked 4,224 times and an add 29,952
times, a link went under a root that had just been linked 25,728 times, a
path was compressed 43,240 times and a popped node had stopped being a leaf
6,592 times. An edge into the boundary cluster was picked by the cluster at
its other end 45,336 times. A kept edge was left for a later round 126,724
times, a kept edge was closed by the joins of its own pass and dropped 19,896
times, and an add met a root that had picked another edge, whose candidate it
kept, 10,752 times. Edges arrived while a round ran 18,944 times, and a join
ended the sweep 1,488 times.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model does not cover growth across sweeps, the active map and its
rebuild, classes and weights, the seam map or the odd-root count. Edges that
arrive during the rounds meet clusters with trees and compressed paths, as a
later sweep would. The stream is one sequence shared by both tiles, so the
model assumes the lock-step of the tiles' streams that the specification
states; a tile whose stream slipped is not modelled. It has two tiles, so three requesters never compete
for one tile, and one graph, so the X and Z correction bits are one bit. Tree
bits are indexed by edge rather than by direction, and there is no stack
limit. A find still reads the boundary node when it gets there, and every
root it reaches, where the RTL knows the boundary node for a root without a
read and answers a root that its tile has read earlier in an offer or
rebuild pass from its root cache. The cache only leaves out reads of records
that cannot change in those passes (see above).

The engine of the model works on one edge at a time and has one request
outstanding, while the RTL keeps four edges in flight per tile and up to four
remote requests outstanding. Every operation is atomic at its owner (as the
node-port model shows with four operations in flight), so the slots of one
tile are further requesters of the same kind as the engines of other tiles,
and two tiles already give two links and adds racing on one root. Requests of
one source come back in the order they were sent, and those of different
slots need no order among them. Four edges and four remote requests in flight
in the link passes therefore rest on the argument in the specification
(*Union protocol*, *Remote access*) and on the bench, not on this model. The
peel, where slots of one tile can hold the same node, has a model of its own
(below), which also runs with four remote requests outstanding. A third tile
with one more node and two more edges would multiply the start states by
eight and add the interleavings of a third engine, so we kept two tiles. A
second engine per tile was not tried.

Node-port model
---------------

The model holds one tile's node table with three records. Records 0 and 1
share word 0 and record 2 is alone in word 1. A write always puts back the
whole word that its operation read, as a port without a write mask must.
Record values count the writes to that record. The crossbar issues two
served requests, each a read or a writing operation on any record, in any
cycle that its rules allow. The engine has four slots, and in any cycle the
lowest free slot may take a new local operation (a read of record 0, or a
writing operation on record 0 or record 2) until four have been taken. One
rule is one clock cycle.

A served request moves through the eight stages of *Remote access*. It reads
its word in stage 3, holds the data in stage 4 and, if it writes, writes the
modified word in the same cycle. The crossbar issues nothing in the cycle
after a writing operation. Local operations go through the port's three
registers as in the RTL. The lowest slot with an operation fills the issue
register whenever it is empty or its operation leaves in that cycle. The
operation leaves the issue register and reads its word when no served read
(stage 3), served write (stage 4) or local write uses the port in that cycle
and, for a writing operation, when the tile port input register (stage 2) is
empty, so that the next cycle is free too. In the execute stage a writing
operation writes its word, and in the cycle after that the response register
hands the record back to the slot named by the tag that came with the
operation. Each slot waits for its response before it is free again. There is
no bypass, and local work is the only thing that waits.

The checks use a reference copy of the records, which each writing operation
updates when it reads, that is at its point in the order of operations.

* Every read, served or local, returns exactly the reference value of every
  record in its word.
* No write is lost. When all work is done the table equals the reference.
* The port takes at most one access per cycle.
* Each local response reaches the slot that issued the operation, and that
  slot is waiting for it.
* Each request counts its cycles from the issue register, and the count is 7
  in the crossbar response register.
* The run can always end with every operation done (liveness), and no state
  is stuck.

Covers show that a served read two cycles after a served write to its word
(17,810 hits), a local read-modify-write between two served accesses (28,944
hits), an issue register refilled in the cycle that its operation takes the
port (675,684 hits) and all four slots busy at once (163,215 hits) were
reached.

Two served requests and four local operations are enough for a served write,
a served access at the minimum spacing after it and local read-modify-writes
in between, on one word or on two, with every local register and all four
slots in use. Local operations touch records 0 and 2 only, so local work
still meets served work on its own record, on the other record of its word
(record 1) and in the other word, and local reads check word 0 only. A local
read of record 2 as well gave 4.08 million states and 267 s to 276 s at a
load of about 14, too close to the five-minute limit. With local operations
on all three records the search took 15 million states and 226 s, and the run
did not end within five minutes. With three served requests as well, the
search passed 67 million states in 15 minutes without ending. The model leaves out the
operations' meaning (only read or write matters to the port), local operations
that do not wait for their response (their slot is free earlier, which only
adds issue times), the crossbar's choice among source tiles, which only sets
the issue times that the model already takes freely, and the tile's other
memories.

Peeling slot model
------------------

The model runs the peeling pass of *Union protocol* on the same two tiles,
five nodes and six edges as the union protocol model. Every start state takes
a set of taken edges (64 choices) and the defects of nodes 1 to 4 (16
choices), and starts from their Kruskal forest, rooted at the lowest node of
each tree, with tree bits at both ends of each tree edge except at the
boundary node.

Each tile has a touched map of the nodes still to visit, a scanner, four
slots, one issue register for local operations and a crossbar client with up
to four requests outstanding, served in the order of issue (*Remote access*). The scanner takes the whole map into its
word when the word is empty and hands the lowest node of the word to the
lowest free slot. A slot reads its node, but only while no other slot holds
the same node between its read and its own peel. A leaf (a non-root with one
tree bit) clears its own tree bit with a local peel, sends the peel to the far
end unless that is the boundary node, and sends the correct operation for a
flipped spatial edge. Only the read waits for its response. A peel that
leaves a non-root with one tree bit puts the node back into its owner's map.
Local operations run in the order they entered the issue register, served
operations at any time, and each is atomic at its owner. As in the RTL, the
leaf's own peel carries the same flip as the one to the far end, so it also
clears the leaf's defect.

The checks are those of the peel in the union protocol model: each tree edge
is peeled exactly once, no other edge is peeled, each flip equals the parity
of the initial defects below the edge, each correction bit equals the flip of
its edge and no tree bit is left. A read response must reach a slot that is
waiting for that node, and the boundary node never has a tree bit. The pass
must be able to end from every reachable state (liveness), and no state is
stuck.

Covers show that a node was handed out while another slot held it (155,632
hits), put back into the map while a slot held it (38,672 hits) and held back
behind the other slot's read (36,152 hits).

The model leaves out the leaf decode and the far-end arithmetic of the RTL,
the carry of a time-like edge out of the last layer, the scanner's candidate
register, which only delays a hand-out, and the sequencer's wait for served
peels, which the barrier rule replaces by waiting until every map, slot,
issue register and client is empty. With ``OUTSTANDING`` set to 1 in
``peel.m``, one request outstanding per tile as the specification had it
before, the model passes as well (1,374,588 states, 78 s). That run is not
part of ``make model``.

Counterexamples
---------------

Each of these is to become a bench case. The first eight are kept as
switches in the models and rerun by ``make model``.

DR8, parity taken from the find (``crossbar-dr8``)
  Nodes 2, 3 and 4 are separate clusters and only node 4 is a defect. Edge 2
  (2 to 3, across the seam, tile 0) and edge 1 (3 to 4, tile 1) are queued,
  and edge 1 has the lower ID. In the offer pass node 2 takes edge 2 as its
  candidate and nodes 3 and 4 take edge 1. In the join pass tile 0 finds
  roots 2 and 3, reads node 3 as even and edge 2 as the candidate of root 2. Tile 1 then links 4 under 3 and adds its parity, so node 3
  becomes odd. Tile 0 links 3 under 2, and the compare-and-swap returns odd,
  but tile 0 adds the even parity of its find. The cluster {2, 3, 4} holds
  one defect and reads even at the barrier. The bench case is a chain of
  three nodes across the tile 0 and 1 seam with a defect at the far end,
  both edges in the same class, so that they are picked in one round.

DR2, a root peeled as a leaf (``crossbar-dr2``)
  Only edge 2 is taken, so nodes 2 and 3 form a two-node tree across the
  seam rooted at node 2. With roots allowed as leaves, both tiles push their
  node. Both pop and read their record before either peel arrives, so both
  see tree degree 1 and both peel edge 2. The bench case is a single data
  error on a seam qubit.

DR3, no spacing, the read keeps its cycle (``node_port-dr3``)
  The crossbar issues a writing operation on record 0 and, in the next cycle,
  a read of record 0. Four cycles later the write of the first and the read of
  the second meet at the port. The read keeps its cycle and the write waits
  in a buffer, so the read returns record 0 without the first write. A
  writing operation in place of the read, on record 0 or 1, would also put
  back an old value and lose one of the two writes. The bench case is a burst of
  back-to-back operations on the boundary records of tile 0, checked against
  the reference model.

DR3, no spacing, the write goes first (``node_port-dr3-write-first``)
  Same issue pattern. The write takes the port, the read waits one cycle and
  every stage behind it is held, so the response reaches the crossbar
  response register after 8 cycles. The latency monitor would read a maximum
  of 8 in the same burst.

Offer to a boundary root (``crossbar-boundary-offered``)
  Only edge 3 (4 to the boundary, tile 1) is taken. Tile 1 finds roots 4 and
  0 and offers the edge to both, and the offer to node 0 is rejected as an
  unexpected message. This switch shows that the check of the rule works.
  The RTL has no such offer to test.

Edge with a boundary root not offered (``crossbar-boundary-skipped``)
  Same start. Tile 1 finds roots 4 and 0 and, taking the edge for one that
  the boundary cluster would pick, offers it to neither root. The join finds
  no candidate, the edge stays queued and the round has made no progress, so
  the link rounds would repeat for ever. The bench case is a
  single data error on a qubit at the patch edge.

Local response named after the issue register (``node_port-tag``)
  Two slots take a read of record 0 and a read of record 2 in consecutive
  cycles. The first read leaves the issue register in cycle 3, and the second
  refills it and leaves in cycle 4. When the first response is registered, the
  issue register names the second slot, so the record 0 response goes to the
  slot that waits for record 2. This switch shows that the tag check works.
  In the bench, any two local finds back to back would show it.

M3, peel read not held behind another slot (``peel-unblocked``)
  Edges 1 and 3 are taken, so tile 1 holds the chain 3 to 4 to the boundary,
  rooted at the boundary, and nothing is a defect. The scanner hands node 3
  to slot 0 and node 4 to slot 1. Slot 0 reads node 3 as a leaf, clears its
  tree bit and peels edge 1 at node 4, which leaves node 4 with one tree bit,
  so node 4 goes back into the map. Slot 1 reads node 4 as a leaf, and before
  its peel is issued the scanner hands node 4 to the free slot 0. Slot 0 has
  priority and reads node 4 too, so both peel edge 3. With the rule, slot 0
  waits until the peel of slot 1 has entered the issue register, and its read
  then finds no tree bit. The bench case is a chain of two spatial edges
  from the patch edge inside one tile, for example two erased qubits in a row
  with a data error each, so that the class-0 sweep builds exactly this chain.
  Whether the second hand-out meets the first slot in the RTL depends on the
  scan order and the timing, so the case needs several placements of the
  chain.

Pop without a leaf check (a point the specification leaves open)
  Edges 4 and 5 are taken, so the tree is 0 to 1 to 3 with node 1 under the
  boundary. Tile 1 scans node 3, pops it and peels edge 4, and the peel
  leaves node 1 with one tree bit, so tile 0 pushes node 1. Tile 0 has not
  scanned yet. Its scan now reads node 1 as a leaf and pushes it a second
  time. The first pop peels edge 5, and the second finds node 1 with no tree
  bit. The model drops such a pop (see below). A pop that trusts its stack
  would peel along a missing edge. The bench case is a cluster that reaches
  the boundary from tile 1 through a tile-0 node, with tile 0's scan started
  late.

Local write without the look-ahead (a point the specification leaves open)
  A served read of record 0 is issued. Two cycles later, while it sits in the
  tile port input register, the tile starts a local read-modify-write of
  record 0. In the next cycle the served read takes the port ahead of the
  local write and returns record 0 without it. If the served operation
  wrote, it would also put back the old record and lose the local write. The
  bench case is a remote find to a tile while that tile compresses a path in
  the same word.

Each check was also seen to fail once, on a copy of the model broken on
purpose. These runs are not part of ``make model``. The union protocol rows
were run on that model before the boundary rule was added, whose two checks
fail in the fault runs above, and were not run again on the union model of
the link rounds beside the stream. The node-port rows were run again on the
model with four slots, one thread each.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - model
     - change
     - failure reported
   * - union
     - add keeps the candidate
     - candidate left at the end of a round
   * - union
     - pick looks only at the root of the edge's second end
     - candidate left at the end of a round
   * - union
     - offer keeps the higher edge ID
     - tree edges differ from Kruskal in edge-ID order
   * - union
     - crossbar swaps the responses of two tiles
     - response does not match the outstanding request
   * - union
     - barrier waits for tile 0 only
     - operation not expected in this pass
   * - union
     - link without the compare (blind write)
     - root linked twice
   * - union
     - failed add retried at the same node
     - liveness property violated
   * - union
     - correct operation never answered
     - deadlock
   * - union
     - flip taken from the initial defect
     - flip differs from the subtree parity
   * - union
     - pop without the leaf check
     - leaf without a tree bit
   * - node port
     - local write without the look-ahead
     - read misses the last write to its word
   * - node port
     - local writes dropped once every local operation has started
     - read misses the last write to its word
   * - node port
     - slot 3 never granted the issue register
     - liveness property violated
   * - node port
     - local operations never leave the issue register
     - covers not hit (rumur then skips the liveness proof)
   * - peel
     - a peel that leaves a leaf does not put it back into the map
     - tree edge not peeled
   * - peel
     - far-end peel sent with flip 0
     - flip differs from the subtree parity
   * - peel
     - correct operation changes nothing
     - correction differs from the flip
   * - peel
     - a root with one tree bit read as a leaf
     - edge peeled twice

Decisions where the specification is silent
-------------------------------------------

The first two models found no fault of the specified protocol. The peeling
slot model found one (M3 in *Design review*): with four nodes in flight the
re-read at a pop is not enough, and a slot must hold its read while another
slot holds the same node. With the rules of the specification and the choices
below, every check holds at these sizes. The choices below must go into the
specification, and three of them (the leaf check at a pop, the held read of
a peel slot and the look-ahead of local writes) are needed for the protocol
to work.

Union protocol:

* A pop reads the record again and drops the node unless it is still a
  non-root with exactly one tree bit. The leaf scan of one tile may overlap
  the peeling of others, so a node can be pushed once by a peel and once by
  its own scan, and the stack must have room for that. A barrier between the
  scans and the first peel would avoid the duplicate, at the cost of one more
  sequencer barrier.
* A peel slot reads its node only while no other slot of the tile holds the
  same node between its read and its own peel. Its local peel enters the
  issue register before the held read does, so the held read finds no tree
  bit.
* The growth engine of the union protocol model takes one queued edge at a
  time, in ID order, and has one operation in flight, local or remote. Local
  operations use the same operations through the tile's own port.
* A find reads from the start node up the parents. When the root is not the
  start node's parent, it compresses the start node to the root, so each find
  writes at most one parent.
* After a failed link, the requester finds again from the returned parent on
  that side, compares the two roots again and links the higher under the
  lower. The other root may have been linked meanwhile too. Then either the
  next link fails, or the link goes under a former root and the add that
  follows fails and is forwarded to the current root. Both are safe, and the
  model reaches both.
* The marks go out after the add has succeeded, first at the edge's first end
  and then at its second, and a boundary end is skipped. Nothing is offered
  to a boundary node, and an edge with a boundary root is still offered to
  the root at its other end.
* To clear its own tree bit, a popped leaf sends a peel with flip 0 to itself.
  The leaf keeps its defect bit, which nothing reads after that. No peel goes
  to a boundary node, but a flipped spatial edge to the boundary still sends
  its correct operation.
* A failed offer in the offer pass, a failed compression, a second mark of
  one edge or a picked edge inside one cluster would each show a broken
  barrier or join. The RTL may flag them as errors.

Node port:

* A local operation that writes starts only when the port is free in its read
  cycle and the tile port input register is empty, so no served read comes
  in the next cycle. A local read needs one free cycle. Local work never
  delays the served slot, and no bypass is needed.
* The port serves the stage-3 read first, then the stage-4 write, then the
  local write, then a new local read. Under the specification's rules these
  never meet. The model checks that no two meet.
* A read in the cycle after a write to the same word sees the new word,
  because the macro takes address and data at the clock edge that ends each
  cycle.
* Local operations leave the issue register in the order in which they
  entered it, and each carries its slot's tag through the execute stage to
  the response register.
