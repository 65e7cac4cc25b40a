Baradero-QDEC interface
=======================

This document gives what is seen at the ports and registers of the two
levels, ``qdec`` and ``qdec_tile``. The decoding scheme behind them is in the
specification (*Baradero-QDEC specification*). Bit 0 is the least significant
bit everywhere. Every output of both levels comes from a flip-flop, and every
input is registered at the port, except the clocks, the resets, ``scan_en`` and
the tile's ``wake``. ``det_valid`` and ``her_valid`` also enable the clock gates
of their port data registers, so their input budgets end at a gate enable as
well. The clock gates add no cycle at any port.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - ``core_clk`` (1.0 ns) in ``func``, ``shift_clk`` (10 ns) in ``shift``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - ``apb_clk``, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``det_valid``, ``det_ready``
     - in, out
     - ``clk``
     - detection-event handshake; a beat moves when both are high at a rising edge
   * - ``det_data[63:0]``
     - in
     - ``clk``
     - 64 detection events of one tile and one type (see *Detection beats*)
   * - ``det_last``
     - in
     - ``clk``
     - high on the 16th and last beat of a round
   * - ``her_valid``, ``her_ready``
     - in, out
     - ``clk``
     - herald handshake
   * - ``her_data[31:0]``
     - in
     - ``clk``
     - herald: ``[15:0]`` round, ``[25:16]`` qubit, ``[26]`` erased, ``[27]`` leaked, ``[31:28]`` ignored
   * - ``cor_valid``, ``cor_ready``
     - out, in
     - ``clk``
     - correction handshake
   * - ``cor_data[63:0]``
     - out
     - ``clk``
     - Pauli frame of one qubit row after one round (see *Correction words*)
   * - ``cor_last``
     - out
     - ``clk``
     - high on the 32nd and last word of a round
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - APB address (byte address, bits 1:0 ignored) and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB read data, ready and error
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in ``func``
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - ``clk``, ``pclk``
     - scan chains; chain 8 holds the ``pclk`` domain (see *Scan*)

Detection beats
~~~~~~~~~~~~~~~

A round is 16 beats. Beat ``2t+k`` carries the events of tile ``t`` and type
``k`` (0 for X, 1 for Z). Bit ``b`` of the beat is the plaquette in qubit-row
offset ``a = b / 16`` of the tile, that is global plaquette row ``i = 4t + a``,
and column ``j = 2 (b mod 16) + ((i + k) mod 2)``. Bits of absent plaquettes are
ignored. ``det_last`` must be high on beat 15 and low on the others. A beat
whose ``det_last`` disagrees with its position increments ``FRAMING``. The beat
count wraps from 15 to 0, and the beat after one with ``det_last`` high is beat
0 in any case. Misframed beats are still written where their count places
them. For example, a round whose beat 7 carries ``det_last`` counts one framing
error, and its next beat is taken as beat 0 of the next round.

The first beat of a round is held (``det_ready`` low) while any of these holds:

* a herald is waiting that must be taken first (``her_valid`` high and the
  head herald is not held, see *Heralds*);
* the round would overwrite a round that is not decoded yet: the first beat of
  round ``r`` (``r`` at least 63) waits until every block holding a round up to
  ``r - 63`` has finished, including its correction output;
* a flush is in progress;
* the erasure rows of the new shot are being cleared (two cycles after reset
  or flush);
* the erasure-row clear of the round before is still going out to the tiles,
  which ends in time for a first beat six cycles after the previous one, so
  rounds of one beat have their first beats six cycles apart.

The other 15 beats of a round are never held, except by reset.

Heralds
~~~~~~~

The decoder's current round ``cur`` is the round of the latest accepted first
beat, and is ``0xFFFF`` before the first round of a shot. For the head herald
the difference ``diff = round - cur`` is taken modulo 2^16 as a signed number.

.. list-table::
   :header-rows: 1

   * - ``diff``
     - outcome
   * - -8 to 1
     - accepted: the flags are ORed into the erasure map of that round, ``HER_ACCEPTED`` counts
   * - 2 to 63
     - held: ``her_ready`` stays low until ``cur`` has advanced far enough
   * - 64 and more
     - dropped, ``HER_EARLY`` counts
   * - -9 and less
     - dropped, ``HER_LATE`` counts

A herald for a qubit outside the patch (row or column at least the distance,
or column 31), or with neither flag set, is accepted and counted, and has no
effect. The qubit field is ``32 r + c``. A herald and a first beat presented in
the same cycle are ordered herald first, so the herald is judged against the
old ``cur``. The port is in order, so a held herald also holds those behind
it, and each is judged when it reaches the head. The front end should
therefore send heralds in round order. A head herald still held at the flush
horizon is dropped as late, and from the horizon until the flush has finished
every herald is dropped and counted late. The front end sends heralds of a new
shot only after its first beat has been accepted.

Two orderings hold inside. The clear of row ``r + 1`` at the start of round
``r`` comes before a held herald for round ``r + 1`` that this first beat makes
acceptable. Every herald accepted before the first beat of round ``8b + 16`` is
in the erasure map before block ``b`` reads it.

Correction words
~~~~~~~~~~~~~~~~

For every decoded round the decoder sends 32 words in order: tile 0 to 7, and
within a tile qubit-row offsets 0 to 3. Word bit ``2c`` is the X part and bit
``2c+1`` the Z part of the frame of qubit ``(4t + g, c)`` after that round.
The frame is the XOR of all corrections of the shot up to and including that
round, and is cleared at the start of every shot. Bits of qubits outside the
patch are 0, so bits 62 and 63 are always 0. Rounds come out in increasing
order. ``cor_valid`` stays high with stable data while ``cor_ready`` is low.

APB
~~~

Transfers follow AMBA APB with wait states. Block ``b`` starts at the fourth
``clk`` edge after the one at which the first beat of round ``8b + 16`` is
accepted, or at the fifth after the one at which the last correction word of
block ``b - 1`` is taken, whichever is later. A register write takes effect at
a ``clk`` edge 31 to 41 cycles before the ``pclk`` edge at which
``apb_pready`` completes it, with ``pclk`` at 10 ns (51 when the first stage
of the acknowledge synchronizer goes metastable). A ``CTRL`` page that takes
effect before the edge at which a block starts applies to that block. Every transfer to the core domain
waits for a handshake across the clocks, so ``apb_pready`` is low for at least
four ``pclk`` cycles. A transfer to an address that is not in the table
completes with ``apb_pslverr`` and reads 0. Counted from the first ``pclk`` edge
at which the slave takes ``apb_psel`` and ``apb_penable`` high, which after an
APB reset is the fourth edge after ``presetn`` rises or later, a transfer that
starts while
``rst_n`` is low, or up to 36 ``clk`` cycles after it rises, completes with
``apb_pslverr``, reads 0 and writes nothing. One that starts 64 cycles or more
after ``rst_n`` rises is served, and so is one that starts 44 cycles or more
after it if no transfer was in progress while ``rst_n`` was low (cycle counts
for ``pclk`` at 10 ns). A transfer in progress when
``presetn`` falls is ended, and the first transfer after the APB reset is
served as usual.

Registers
---------

Reset values are those after ``rst_n``, because the registers live in the core
domain. ``presetn`` changes no register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DEC0001
   * - 0x004
     - ``CTRL``
     - RW
     - ``[4:0]`` distance, reset 31; ``[8]`` weight page for the next block, reset 0; other bits are ignored and read 0
   * - 0x008
     - ``FLUSH``
     - WO
     - any write starts a flush
   * - 0x00C
     - ``STATUS``
     - RO
     - ``[0]`` shot in progress; ``[1]`` flush in progress; ``[2]`` block in progress; ``[3]`` a weight page is in use
   * - 0x010
     - ``ROUND``
     - RO
     - ``[15:0]`` current round ``cur``
   * - 0x014
     - ``HER_ACCEPTED``
     - RO
     - heralds accepted since reset
   * - 0x018
     - ``HER_LATE``
     - RO
     - heralds dropped as late
   * - 0x01C
     - ``HER_EARLY``
     - RO
     - heralds dropped as early
   * - 0x020
     - ``BLOCKS``
     - RO
     - blocks decoded since reset
   * - 0x024
     - ``SWEEPS``
     - RO
     - growth sweeps run since reset
   * - 0x028
     - ``BUSY_CYCLES``
     - RO
     - core cycles with a block in progress
   * - 0x02C
     - ``FRAMING``
     - RO
     - detection beats with a misplaced ``det_last``
   * - 0x030
     - ``LAT_CLEAR``
     - WO
     - any write clears the latency monitor
   * - 0x040 + 4t
     - ``LAT[t]``
     - RO
     - remote accesses served by tile ``t``: ``[7:0]`` minimum, ``[15:8]`` maximum, ``[16]`` set once the tile has served a crossbar request; the minimum reads 0xFF and the maximum 0 before the first. Which requests a block makes, beyond the finds of edges that reach the tile from another tile, is free
   * - 0x080
     - ``WADDR``
     - RW
     - ``[6:0]`` word, ``[10:8]`` tile, reset 0
   * - 0x084
     - ``WDATA_LO``
     - RW
     - weight word ``[31:0]``, reset 0
   * - 0x088
     - ``WDATA_HI``
     - RW
     - weight word ``[63:32]``, reset 0
   * - 0x08C
     - ``WCMD``
     - WO
     - ``[0]`` write ``WDATA`` to the addressed word; ``[1]`` read the addressed word into ``WDATA``. With neither bit set a write does nothing. With both set it completes with ``apb_pslverr`` and changes neither the word nor ``WDATA``
   * - 0x090
     - ``FADDR``
     - RW
     - ``[1:0]`` qubit-row offset, ``[4:2]`` tile, reset 0
   * - 0x094
     - ``FDATA_LO``
     - RO
     - reading it fetches the addressed frame word and returns ``[31:0]``
   * - 0x098
     - ``FDATA_HI``
     - RO
     - ``[63:32]`` of the word fetched by the last ``FDATA_LO`` read; reads 0 until the first ``FDATA_LO`` read after reset

A write to a read-only register completes without ``apb_pslverr`` and changes
nothing. A read of a write-only register (``FLUSH``, ``LAT_CLEAR``, ``WCMD``)
returns 0 without ``apb_pslverr``.

A shot is in progress from its first accepted beat until its flush has
finished. ``CTRL.distance`` accepts the odd values 3 to 31. A write of another
value, or of a new distance while a shot is in progress, completes with
``apb_pslverr`` and changes no field. A write that keeps the distance and
changes only the page is accepted at any time. The page field is sampled at
each block start, and a page is in use while a block is in progress
(``STATUS[3]``). A weight write (``WCMD[0]``) to words 64p to 64p+63 while page
``p`` is in use completes with ``apb_pslverr`` and changes nothing. Other weight
accesses wait until the tile's weight port is free, which is at most one sweep,
and then succeed. ``ROUND`` reads 0xFFFF after reset and after a flush.
``BLOCKS`` counts a block when it finishes and ``SWEEPS`` every sweep that runs,
the class-0 sweep included. The counters are 32 bits and wrap.

Tile ports
----------

The tile's ports are registered at both ends and grouped by prefix. All are on
``clk`` behind the tile's root clock gate, which ``wake`` opens.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - clock; synchronous reset from the top's reset pipeline, active low
   * - ``wake``
     - in
     - enable of the tile's root clock gate
   * - ``tile_id[2:0]``
     - in
     - tied at the top
   * - ``syn_valid``, ``syn_kind[1:0]``, ``syn_row[5:0]``, ``syn_data[63:0]``
     - in
     - ring words: kind 0 and 1 detection word of type X and Z, 2 herald (``[6:0]`` qubit slot, ``[7]`` erased, ``[8]`` leaked), 3 clear erasure row
   * - ``xrq_valid``, ``xrq_op[2:0]``, ``xrq_node[12:0]``, ``xrq_arg[15:0]``
     - out
     - own remote request; at most four are outstanding, and their responses return in request order
   * - ``xrs_valid``, ``xrs_data[31:0]``
     - in
     - response to the own request
   * - ``xsq_valid``, ``xsq_op[2:0]``, ``xsq_node[9:0]``, ``xsq_arg[15:0]``
     - in
     - request served by this tile; bits outside an operation's argument fields are 0
   * - ``xss_valid``, ``xss_data[31:0]``
     - out
     - response of the served request, four cycles after ``xsq_valid`` at the tile's pins (cycle 1 to cycle 5 of *Remote access*)
   * - ``seq_cmd_valid``, ``seq_cmd[3:0]``, ``seq_arg[15:0]``
     - in
     - decode sequencer command
   * - ``seq_idle``, ``seq_full``, ``seq_ended``, ``seq_queued``, ``seq_odd[9:0]``, ``seq_classes[8:0]``
     - out
     - tile state for the sequencer: idle apart from the weight stream, edge queue nearly full, stream at its last step, the last offer or join pass left an edge queued, odd roots owned other than the boundary nodes, classes held
   * - ``seq_seam_valid``, ``seq_seam_layer[2:0]``, ``seq_seam_data[31:0]``
     - out
     - active bits of this tile's first plaquette row, for the tile above, eight words (layers 0 to 7) one a cycle at the end of every ``SEQ_REBUILD`` pass; a tile with no present plaquettes sends eight words of 0
   * - ``seq_mirror_valid``, ``seq_mirror_layer[2:0]``, ``seq_mirror_data[31:0]``
     - in
     - the seam words of the tile below, two cycles after they leave its pins (three for tile 3, whose path crosses the spine centre, and none for tile 7); they must have arrived before the next ``SEQ_SWEEP`` reaches the tile, which the barrier after the rebuild ensures, because a tile shows ``seq_idle`` only after its last seam word
   * - ``cor_valid``, ``cor_data[63:0]``, ``cor_ready``
     - out, out, in
     - frame words of this tile; ``cor_ready`` comes from a top register and drives the load enable of the tile's output register directly, the one input that is not registered at the tile
   * - ``cfg_distance[4:0]``, ``cfg_req_valid``, ``cfg_req_op[1:0]``, ``cfg_req_addr[6:0]``, ``cfg_req_wdata[63:0]``
     - in
     - distance; requests, with ``cfg_req_op`` 0 weight write, 1 weight read, 2 frame read, and 3 completing without effect
   * - ``cfg_rsp_valid``, ``cfg_rsp_data[63:0]``
     - out
     - read data, and completion of every request
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - scan

Sequencer commands
~~~~~~~~~~~~~~~~~~

A tile takes a command in every cycle in which ``seq_cmd_valid`` is high, in
consecutive cycles as well. The order of the commands and the barriers between
them are given in the specification's *Block sequence*.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - command
     - ``seq_arg``
   * - 1
     - ``SEQ_INIT``
     - ``[5:0]`` first ring row of the block, ``[9:6]`` real layers, ``[10]`` last block of a flush, ``[11]`` weight page
   * - 2
     - ``SEQ_SWEEP``
     - ``[3:0]`` class, ``[4]`` set for the class-0 sweep
   * - 3
     - ``SEQ_STOP``
     -
   * - 4
     - ``SEQ_RESUME``
     -
   * - 5
     - ``SEQ_OFFER``
     -
   * - 7
     - ``SEQ_JOIN``
     -
   * - 8
     - ``SEQ_REBUILD``
     -
   * - 9
     - ``SEQ_PEEL``
     -
   * - 10
     - ``SEQ_OUTPUT``
     -
   * - 11
     - ``SEQ_NEW_SHOT``
     -

``SEQ_NEW_SHOT`` clears the tile's frame and carry. Codes 0, 6 and 12 to 15 are
not sent. A tile ignores them.
