Top: second mutant run (M2)
===========================

M2 ran the mutant check again with the same draw as M1 and a stronger testbench
(``signoff run signoff/pdcch_decoder.toml --only mutants -j 4``, 700 s on 4 threads)::

    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    fail pending/*: nothing fails under the pending row pdcch_decoder:mutants: remove the row

Both bars are met. The pending row for the top's mutants has to go for the check to pass.

Cause and fix
-------------

In M1 most survivors sat in one engine, and the cases gave that engine few DCIs, all at high SNR. At
high SNR path 0 of the list wins at every bit, so a fault in the other paths, in the fail flags or in
the RNTI vector changes no output. We added two generated cases in which every decoding carries a
DCI (``dense`` with 79 decodings, ``dense_repetition`` with 73), about ten DCIs to each engine. Part
of their DCIs are noisy, and the generator keeps a noise draw only when the model shows that list
size 2 loses the DCI or that a path which failed a distributed CRC bit ends ahead of the reported
one. The RNTI masks hold one to four RNTIs and the RNTI index changes between candidates.

The cases are played in four runs with no new run added, because the bench already has the twelve
allowed. ``interleaved`` plays ``dense``. ``workload`` plays ``dense_repetition`` after its figures
with fast returns. ``stall`` plays it with ``dci_ready`` held low for long stretches. ``core_reset``
resets the core in the middle of decoding in each case and then plays the case in full. In a slot
where every decoding gives a DCI, the bench also requires ``ENGINE_MAX`` to equal the longest header
of the engine and ``ENGINE_LAST`` to equal one of its headers.

All twelve runs pass on the RTL (bench 15 of 15 items, 58 s with the build, 18.7 s of simulation).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure
     - M1
     - M2
   * - all mutants caught
     - 25 of 30
     - 27 of 30
   * - control mutants caught
     - 12 of 20
     - 17 of 20
   * - bench simulation time
     - 16 s
     - 18.7 s

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - place
     - what the testbench lacks
   * - 7
     - ``leaf_update.v:182``, one leaf LLR bit of path 2 stuck in ``u_engine_1``
     - a DCI where a change of 2 in one path's leaf LLR changes the winner; the noisy DCIs make paths
       2 and 3 matter, but not at that precision
   * - 9
     - ``gold_sequence.v:48``, one bit of the x2 jump stuck in ``u_engine_3``
     - more repetition DCIs on that engine, whose copies jump the descrambler, with ``c_init`` values
       that set the bit
   * - 22
     - ``frozen_set.v:61``, walk enable stuck in ``u_engine_5``
     - a decoding whose frozen set is computed while the other half still decodes and which differs
       from it; the cases may not reach that timing on that engine
   * - 91
     - ``partial_sum.v:83``, word match of the partial sums in ``u_engine_5``
     - not found; the DCIs at N = 512 in that engine do not show it
   * - 98
     - ``fill_sequencer.v:415``, bundle-skip step of sequencer 0
     - not found; every allowed bundle size, duration and interleaver size is played, so the step may
       only change the fill's timing, which the ports do not show
   * - 103
     - ``crc_check.v:131``, lost reset of the CRC start state in ``u_engine_3``
     - a core reset in the cycles in which that engine builds its start state; the two mid-decoding
       resets do not hit them

Not checked: the engine's own bench (``signoff/polar_engine.toml``) does not build at this point,
because ``rtl/test_gate.v`` instantiates a library cell that has no model at the engine level. The
failure does not come from the testbench.
