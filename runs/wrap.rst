Wrap of the round count
=======================

The bench's ``wrap`` run drives one shot of 65,736 rounds at distance 3,
with every beat of a round back to back, so that the ring hold decides when
rounds come in long before the round count wraps at round 65,536. Page 0 holds
0x60 in every spatial-edge byte and 0xF0 in every time-like-edge byte, and
``cor_ready`` is high throughout. Rounds 65,417 to 65,685 carry random events
(30% of the present plaquettes, random bits in the absent ones) and one
erasure herald each for a random qubit, sent one to eight rounds late. Every
other round is empty, and a flush ends the shot. The case is
``tests/cases/wrap.*``, written by ``model/gen_cases.py`` (seed 1011), and the
model gives 8,217 blocks, 8,251 sweeps and 269 accepted heralds. Besides the
correction words and the final registers, the bench checks at every first
beat that the blocks holding rounds up to ``r - 63`` have sent their last
word.

Both runs used ``make wrap-run`` (``scripts/wrap_run.mk``), which builds the
bench with Verilator 5.046 as sign-off does and runs ``+test=wrap``. The
first run, ``wrap-1``, took the top's RTL from the RTL at commit 73c8a9d
(``WRAP_TOP_RTL=build/wrap/unmended/rtl/top WRAP_WORK=build/wrap/unmended``),
and ``wrap-2`` the RTL at 838873a.

Before the fix
--------------

On the RTL at commit 73c8a9d the hold stops applying once ``cur`` has
wrapped. The first beat of round 65,543 is the first taken too early, and from
there every first beat up to the last round is, 193 in all::

    ERROR at 6300425.500 ns in wrap: first beat of round 65543 (cur 0x0007) accepted while block 8185 (rounds 65480 to 65487) has not finished: 0 of its 256 words sent
    ERROR at 6300477.500 ns in wrap: first beat of round 65544 (cur 0x0008) accepted while block 8185 (rounds 65480 to 65487) has not finished: 0 of its 256 words sent
    ...
    ERROR at 6307513.500 ns in wrap: first beat of round 65735 (cur 0x00c7) accepted while block 8209 (rounds 65672 to 65679) has not finished: 0 of its 256 words sent

Block 8,185 still finished with the model's words, but no later block
finished, and the flush ended without them::

    ERROR at 6416602.500 ns in wrap: 7936 of 2103552 correction words missing after the stimulus
    ERROR at 6419169.511 ns in wrap: at the end, 0x020 reads 0x00001ffa, expected 0x00002019 under mask 0xffffffff
    ERROR at 6419239.749 ns in wrap: at the end, 0x024 reads 0x00002003, expected 0x0000203b under mask 0xffffffff
    BENCH FAIL 196 errors in wrap

The 196 errors are the 193 early first beats, the 31 missing blocks (7,936
words) and ``BLOCKS`` and ``SWEEPS`` (8,186 and 8,195 against 8,217 and
8,251). The run printed only its first 40 errors, so it was repeated with
``+error_limit=1000`` (``wrap-1b``, same result) to list them all. With this
case's events no word of the blocks that did finish differed from the model,
so the wrong correction word that a ring overwrite can cause was not seen
here.

After the fix
-------------

On the RTL at 838873a, where every round comparison is a signed 16-bit
difference and a flag says whether the shot has a round, ``wrap-2`` passes.
All 2,103,552 correction words and every final register equal the model's,
and no first beat comes before its blocks have finished::

    FIGURE ring_hold_beats 65673
    FIGURE ring_hold_released 8210
    FIGURE ring_hold_wait_min 7
    FIGURE run_cycles 6364775
    BENCH PASS

Each block up to block 8,209, the last one that a first beat waits for,
releases one first beat within 16 cycles of its last word, the earliest 7
cycles after it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
     - first beats taken early
     - blocks
     - cycles
     - run time
   * - ``wrap-1``
     - the RTL at commit 73c8a9d
     - ``BENCH FAIL``, 196 errors
     - 193 (rounds 65,543 to 65,735)
     - 8,186 of 8,217
     - 6,419,942
     - 1,364 s
   * - ``wrap-2``
     - the RTL at 838873a
     - ``BENCH PASS``
     - 0
     - 8,217
     - 6,364,775
     - 1,270 s

The run times are Verilator wall times on one thread, with the physical flow
and other jobs running beside them, about 5,000 cycles a second. Each build
took about 8 minutes with three or four compile jobs.

The bench's twelve sign-off runs pass on the RTL at 838873a with the new
bench (``bench-wrap``,
``signoff run signoff/qdec.toml -j 4 --only design,bench``, ``SIGNOFF
PARTIAL`` with design and bench passed). They took 47 s together, over the
40 s that sign-off asks for, and sign-off notes it.
The machine was busy: the twelve runs one after the other took 54.2 s of CPU
time with the committed bench and 54.5 s with the new one.

Not run: the ``wrap`` run on the netlists, with other seeds, and on an RTL
with only the hold mended.
