Verification
============

The top-level testbench ``tb/pdcch_decoder_tb.v`` drives ``pdcch_decoder`` at its ports only and judges
it against the interface specification and the cases that ``model/gen_cases.py`` writes into
``tests/cases/`` and ``tests/extra/``. It was written from the specification, without reference to the
RTL's internals. It runs in Verilator (``--binary --timing``) from the repository root, once for each
plusargs entry of ``design.json``. A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL``
and the first failed check, and every run has a watchdog of 150,000 core cycles.

Testbench
---------

The bench contains the models of the block's neighbours and a set of port checks that run in every
test:

* The core clock takes its period from ``+period_ns``. ``axi_aclken`` is high in every other core
  cycle, and ``+axi_phase=1`` moves it by one cycle. The AXI4-Lite master samples and drives only at
  enabled edges, presents address and data together or one AXI cycle apart, and holds ``axi_bready``
  and ``axi_rready`` low at random.
* The upstream demodulator answers each request with the 16 LLRs of the case's CORESET image, in
  order, between 1 and 40 cycles after the request. It also holds returns and then releases them back
  to back, always within 40 cycles of each request. It fails the run when more than eight requests
  are outstanding, and it can send returns with nothing outstanding. Such a return is sent only when
  no request was sampled before the edge that samples the return.
* The DCI receiver drives ``dci_ready`` high, at random, in long stretches, or low. It checks that a
  waiting beat stays unchanged, drops a packet in progress on a beat with bit 63 set, and requires the
  reset marker as the first beat after every core reset. It compares the DCI packets of a slot as a
  set with the case's ``expect.hex``, with bits 31:18 of each header (engine and decode cycles)
  masked, and requires the slot-done beat to match exactly and to come last. The decode cycles of
  every DCI header must equal those that the model's node schedule gives for its aggregation level
  and A (``tests/schedule/decode_cycles.hex``, written by ``model/schedule.py``).
* The port checks fail a run when ``llr_req_valid`` or ``dci_valid`` is high during a core reset or
  in the first two cycles after it, when the register port is ready during either reset, when an
  AXI output changes at a core edge without ``axi_aclken``, when a response comes with no transfer
  outstanding, and when ``scan_out`` is not 0.

After each slot the bench reads ``STATUS``, ``ERROR`` and ``DROP_COUNT`` (all clear in a normal slot),
and ``ENGINE_MAX`` and ``ENGINE_LAST`` of every engine. ``ENGINE_MAX`` must be at least the decode
cycles of every DCI header of that engine, no longer than the slot, and 0 on a second read. In a
slot where every decoding gives a DCI, ``ENGINE_MAX`` must equal the longest of the engine's headers,
and ``ENGINE_LAST`` must equal one of them (the output order is free, so the bench does not know
which one was last).

Noisy DCIs
----------

Most DCIs of the cases are sent at high SNR, where path 0 of the list wins at every bit and the other
paths could be wrong without any effect on the output. The cases ``dense`` and ``dense_repetition``
therefore also carry DCIs at an amplitude of 3.5 to 10 against a noise sigma of 8. The generator draws
the noise of each one again until the model shows one of two properties, and keeps only DCIs that
the model still detects:

* list size 2 loses the DCI that list size 4 finds, so paths 2 and 3 carry the result at some bit;
* a path that failed a distributed CRC bit ends with a smaller metric than the reported path, so the
  fail flags decide the result.

Both cases give a DCI on every decoding and about ten DCIs to each engine, so each of the eight
engines sees noisy DCIs, back-to-back decodings with other code lengths and frozen sets, and RNTI
masks and RNTI indices that change from one decoding to the next.

Added cases
-----------

The cases in ``tests/extra/`` come from the same generator and are kept apart from the committed set,
which stays as it is. Each one reaches logic that no earlier case could show at the ports:

* ``third``: the odd bit of a size-2 node takes an LLR that its parent entry worked out before the even
  decision. In ``dense`` the reported path wins by too much for an error of 2 in such an LLR to matter,
  so the generator draws the noise of each of 16 AL 1 DCIs until the model's result moves when bit 1
  of the magnitude of those LLRs is cleared for the third list entry. The first eight decodings of the
  slot go to engines 0 to 7 in order, so every engine gets at least one.
* ``bundle_rows``: with interleaver size 6 a candidate's first bundle can lie in rows 3 to 5 of its
  column, where the demapper skips three to five bundles before it marks the first one. The committed
  cases reach rows 0, 2 and 4 only, and their one candidate at row 4 carries no DCI.
* ``copy_three``: repetition copy 3 of an AL 16 candidate always came with copies 0 to 2 at high SNR,
  so an error in its descrambling was outvoted. Here ``y(0)`` to ``y(191)`` are sent on copy 3 alone
  and the rest on copy 2 at low SNR, and the generator keeps only DCIs that the model loses when copy 3
  is set to 0. The fourth decoding of the slot goes to engine 3.

Runs
----

Cycles and times are for the whole run on the RTL, one thread. They come from a bench run of the
sign-off tool on the working tree, which is not yet in the run records. With other jobs on the machine
the twelve runs took 23.8 s together before ``regs`` and ``core_reset`` took in the runs of the register
port's order and the LLR link's outstanding requests; the figures of those two come from run S20
(twelfth pass). ``+test=port_order`` and ``+test=stray_return`` run those parts alone. The rows of
``interleaved`` and ``extremes`` come from the bench run that added the cases of ``tests/extra/``, in
which the twelve runs took 19.1 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 9 7

   * - run
     - content
     - findings
     - cycles
     - s
   * - ``+test=basic``
     - case ``basic``
     - DR-17
     - 3,494
     - 0.2
   * - ``+test=interleaved``
     - cases ``interleaved``, ``overlap``, ``dense`` and ``fourth``, then ``third`` and ``bundle_rows``
       from ``tests/extra/``. In ``fourth`` every decoding is a noisy N = 512 DCI whose reported path
       was the fourth list entry at the end of a left 64-bit half whose partial sums are used again
       higher up
     - DR-2, DR-17; mutants 6 and 98 of S20
     - 34,754
     - 1.8
   * - ``+test=workload``
     - case ``workload`` with returns in 1 to 4 cycles and ``dci_ready`` high, prints the figures,
       then case ``dense_repetition`` with the same returns, so fills run ahead of the decodings
     - DR-1, DR-11, DR-16
     - 28,188
     - 1.5
   * - ``+test=extremes``
     - cases ``extremes``, ``copies``, ``copy_three`` (from ``tests/extra/``) and ``overflow``, then the
       hashing sweep below. In ``copies`` each AL 16 DCI is sent on one repetition copy alone (2, 1 or
       0), with all other LLRs of the candidate 0
     - DR-1, DR-3, DR-4, DR-21; mutant 7 of S20
     - 65,164
     - 3.5
   * - ``+test=early_reject``
     - case ``early_reject``
     - DR-18
     - 3,086
     - 0.3
   * - ``+test=rnti``
     - cases ``rnti`` and ``overlap``
     - DR-2
     - 9,288
     - 0.5
   * - ``+test=stall``
     - cases ``workload``, ``dense_repetition`` and ``extremes`` with ``dci_ready`` low for 400 to
       3,000 cycles at a time and bursty returns, with every ``ENGINE_MAX`` read throughout the first
       two slots
     - DR-6, DR-16
     - 45,690
     - 3.4
   * - ``+test=core_reset``
     - core reset of 48 cycles with eight requests outstanding and their returns landing during the
       reset, a register write held through it, three returns with nothing outstanding after it, a
       clean slot, then a core reset that cuts a DCI packet after its header, and a clean slot. Then
       two core resets in the middle of decoding, each followed by the same case in full: ``dense``
       after its fourth DCI (the AL 1 codes decoding) and ``dense_repetition`` after its 40th (the
       N = 512 decodings in every engine), with a random delay of up to 400 cycles. Then the LLR
       link's rule for outstanding requests (``stray_return``): in case ``overlap``, whose first
       decoding carries a DCI, with every request answered after 4 cycles, a first slot gives the edge
       R at which the first request is sampled, then one slot each has a single return with nothing
       outstanding at R-3, R-2, R-1 and R, then two slots each of ``overlap`` and ``basic`` have such
       returns at one in six idle edges
     - DR-5, DR-7, DR-9, DR-19; LLR return matching (RTL mended at ae989e5)
     - 79,846
     - 4.1
   * - ``+test=axi_reset +axi_phase=1``
     - AXI reset of 8 AXI cycles in each core cycle of a read and of a write while a slot runs, with
       a register access right after each, then the slot ends normally
     - DR-7
     - 3,503
     - 0.3
   * - ``+test=resets +seed=1``
     - 72 resets (core, AXI, both) with their edge in each of 12 core cycles of a register write and
       read, from a random state, each followed by an access in the first enabled AXI cycle
     - DR-7, DR-10
     - 45,532
     - 3.0
   * - ``+test=resets +seed=2 +axi_phase=1``
     - as above, other seed and AXI phase
     - DR-7, DR-10
     - 45,869
     - 3.5
   * - ``+test=regs``
     - register map at both AXI phases relative to the reset release: reset values, field
       read-back, byte strobes, unmapped addresses, a read and a write presented together, busy
       rules, one slot per ``SLOT_START``, write-one-to-clear, ``DROP_COUNT`` read while drops arrive,
       then case ``basic``. Then the port's order (``port_order``), at both AXI phases: a write of
       ``RNTI01`` accepted at the same enabled edge as a read of ``ID``, then six reads of
       ``RNTI01``, each presented as soon as the response before it is taken, and the same with a
       ``SLOT_START`` write beside a ``STATUS`` read in an empty slot. Then 21 core resets that fall up
       to three core cycles after the edge that accepts a ``THRESHOLD`` write beside an ``ID`` read
       whose ``axi_rready`` is held low for 20, 30 or 40 AXI cycles, and 8 that fall 2 to 9 core cycles
       ahead of that edge while a slot runs, where a write accepted before the readys drop must meet
       ``BUSY`` (SLVERR)
     - DR-10, DR-20; register port order (RTL mended at ae989e5)
     - 17,596
     - 1.0

``+test=case +case=NAME`` plays any single case and is meant for debugging. ``+show`` prints every DCI
header as it is taken, with its engine and decode cycles.

The hashing sweep plays 20 slots with an all-zero CORESET image. Each of the four carriers has a
UE-specific search space with one AL 1 candidate on each of CORESETs 0, 1 and 2 (durations 1, 2 and
3), and the carriers' slot numbers cover 0 to 79, so every ``A_p^(n+1)`` of TS 38.213 clause 10.1 is
used once. The bench computes ``Y`` and the first CCE itself and fails the run on an LLR request outside
that CCE, or on a DCI header with another CCE.

Results
-------

All twelve runs pass on the current RTL, with these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - measured
     - goal
   * - ``bench_slot_cycles``
     - 14,491
     - at most 18,500
   * - ``bench_decode_cycles``
     - 1,624
     - at most 1,800

The slot figure counts from the enabled edge that accepts the ``SLOT_START`` write to the edge that
takes the slot-done beat. The workload run uses an adjacent demodulator that returns within 4 cycles.
With the same case we measured 14,584 cycles for returns within 8 cycles, 14,734 within 16 and 17,822
within the worst-case 40 (``+latency_max=N``).

Line and branch coverage over all runs pass the 90% bars. The branches that remain are:

* The default arms of the state machines in ``candidate_enumerator`` and ``engine_control``.
* The end of the walk in ``candidate_enumerator`` right after a decoding of the last search space of
  carrier 3 at AL 16, which no case configures.
* Saturation that the inputs cannot reach. The repetition sum in ``rate_recovery`` is at most four
  copies of 31 (124), and the path metric in ``path_sorter`` stays below 65,535 because 512 penalties
  of at most 127 make 65,024.
* The saturation of the decode-cycle counter at 2,047 in ``list_decoder``, which no run reaches.
* The test-mode bypass in ``reset_synchronizer``, which the scan-shift simulation covers.
* Outcome 3 (CRC failed after the last bit) in ``list_decoder``, which is never produced because the
  last information bit is always a CRC bit (plan, Decoding algorithm), and both channel-buffer halves
  full in ``engine_halves``, which no case reaches yet.
* The interleaved CORESET with 6-REG bundles and duration 2 in ``fill_sequencer``.

Open points
-----------

* The top's mutant check in run S22 (twelfth pass), with the added cases, drew the same mutants as run
  S20 and catches 29 of 30 (97%, bar 85%) and 19 of 20 in control logic (95%, bar 70%).
  ``third``, ``bundle_rows`` and ``copy_three`` catch three of S20's five survivors (the odd-bit LLR
  of list entry 2 in engine 1, the row skip of fill sequencer 0 and a Gold sequence step of copy 3 in
  engine 3). The other two have no effect at the ports:

  - ``frozen_set`` with ``walking`` stuck at 1 keeps reading the reliability ROM after the information
    set is complete. Every mark waits for the done flag to be clear, a start clears the mask, the count
    and the done flag, and the engine control reads the done flag only after a start.
  - ``crc_check`` loses the reset of ``init_parity``. The register is loaded with 0 at every start and
    read only while the CRC state initializes, which begins with a start.
* The engine's mutant check in run S25 (fifteenth pass, with the decode cycle comparison) catches 26
  of 30 mutants (87%, bar 85%; 3 of them hang the bench) and 18 of 20 in control logic (90%, bar 70%).
  Its four survivors:

  - ``list_decoder`` reports outcome 3 as 2. Outcome 3 is never produced, and the DCI output does not
    carry the outcome field of the engine header.
  - ``engine_control`` enters the drain phase in the cycle in which the last leaf closes, one cycle
    early, without clearing the drain counter, which no reset clears either. After any drain the
    counter stands at 7 and wraps, so the drain lasts one cycle longer and the decoding ends in the
    same cycle as without the mutant; the leaf's last steps and the termination check of its last
    information bit fall in the drain, where neither can act later than it would have. Only an
    engine's first decoding after power-up differs, by 1 to 7 cycles, unless the counter happens to
    start at 7: sign-off's runs start from a random state (seed 1) in which the bench passes, and a
    run of the same bench from a start of zeros fails on the decode cycles ("reports 871 decode
    cycles; the node schedule gives 872"). No bench can fix the power-up state.
  - ``pointer_table`` inverts the set enable of the level-6 pointer of path 3, so that pointer takes its
    own value in the cycles around a level-6 write other than the one of its first word. No list clone
    and no read of that pointer falls into those cycles.
  - ``partial_sum``: the clock gate of level 7, word 12 compares the word index with bit 2 inverted,
    so that word's register takes the sums of word 8 and never its own. Why no run shows it has not
    been analysed; it is a survivor to answer with a better test.
* The stall run holds 73 DCI packets of case ``dense_repetition`` in one slot, 39 of them with three
  or four beats, so the stop reaches every hop (DR-6). The bench cannot see from the ports how deep the
  stop went.
* The LLR latency of DR-1 is inside the block and is measured by its own script, not at the ports.
  DR-8 and DR-12 to DR-15 are physical findings and have no bench run.
* Writes to read-only registers are not checked. The interface specification now gives their response
  (OKAY, with nothing changed), so this is a gap of the bench.
