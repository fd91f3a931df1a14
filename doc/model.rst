Reference model
===============

The reference model in ``model/`` is a bit-accurate Python description of the whole block. It reads
the same register writes and CORESET buffer image as the testbench, walks the slot as the enumerator
does, gathers each candidate's LLRs in the demapper's beats, runs the engine's rate recovery and list
decoder, and builds the DCI output packets. It uses Python 3 and numpy only. It does not model the
dispatch or time, so the engine number and decode cycles in a DCI header of the cases are written as 0.

The decode cycles come from ``model/schedule.py`` instead, a cycle model of the engine's node schedule:
the frozen-set walk (two indices of the reliability order a cycle until K are found) and the 24-cycle
CRC set-up, the tree walk with the plan's rate-0 rule (a node of size 8 or more whose bits are all
frozen is not descended), leaves of 8 bits with one step a frozen bit and two an information bit, the
information-bit queue that a leaf waits for, a drain of 7 cycles and a final search of one path a cycle.
A decoding that is not rejected early takes the same number of cycles whatever its LLRs, so the count
depends on N, K, E and the rate matching alone. ``python3 model/schedule.py`` writes the table that
the testbench reads, ``tests/schedule/decode_cycles.hex`` (one line per aggregation level code and A),
and ``--check`` compares the committed table with the model. The cycle model follows the timing of
the engine's RTL (engine control, frozen set, information-bit queue, CRC set-up and final search), so
it is a second description of that timing and not an independent derivation: a fault that both share
is not found, and a deliberate change of the schedule changes both.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - content
   * - ``tables``
     - reliability sequence (TS 38.212 Table 5.3.1.2-1), DCI interleaver (Table 5.3.1.1-1),
       sub-block interleaver (Table 5.4.1.1-1), CRC-24C polynomial, hashing constants
   * - ``crc``
     - CRC-24C register, ``row(d)``, the 24-ones start state and the RNTI mask
   * - ``polar``
     - code length, rate-matching mode, interleaver ``Pi``, pre-frozen and information sets, encoder
   * - ``ratematch``
     - sub-block interleaving and bit selection, and the plain rate recovery used as a cross-check
   * - ``scrambling``
     - Gold sequence and ``c_init``
   * - ``coreset``
     - CCE-to-REG mapping and the buffer addresses of a candidate in e-order
   * - ``registers``
     - register addresses, reset values and field decoding
   * - ``enumerator``
     - slot enumeration, hashing, skip rules, the 255-decoding limit and the tag
   * - ``demapper``
     - fill beats by group, copy and lane, and rate recovery from the returned beats
   * - ``decoder``
     - the list decoder of the design plan, with an optional trace of the path metrics
   * - ``schedule``
     - decode cycles of a decoding that ends after its final search, from the engine's node schedule,
       and the testbench's table of them
   * - ``packets``
     - result and DCI headers, payload beats, slot-done beat and reset marker
   * - ``slot``
     - one slot from registers and buffer image to DCI beats
   * - ``stimulus``
     - DCI encoding, scrambling and quantized QPSK LLRs with Gaussian noise
   * - ``gen_cases``
     - the test cases in ``tests/cases/`` (format and list in ``tests/cases/README.rst``) and the
       cases that the testbench adds in ``tests/extra/``
   * - ``selftest``
     - the model's own checks

The decoder takes ``list_size`` from 2 to 8. The cases are generated with 4, the default of
``LIST_SIZE``.

Readings of the specification
-----------------------------

Several points are not spelled out in the interface specification or the design plan. The model reads
them as follows, and the RTL must do the same to match it:

* A non-interleaved CORESET uses bundles of 6 REGs with ``f(x) = x`` (TS 38.211 clause 7.3.2.2), so
  its bundle size, interleaver size and shift fields are ignored. The ``workload`` case programs a
  nonzero shift on two non-interleaved CORESETs to check this.
* A DCI size of 0 in ``SS_SIZES`` disables that size, for ``A0`` as well as ``A1``.
* Decodings skipped because K > E or because the aggregation level exceeds ``N_CCE`` do not count
  toward the limit of 255. ``LIST_OVERFLOW`` is set only when a 256th decoding exists.
* The slot-done count of ended decodings equals the number of decodings taken (at most 255).
* Every copy of a group ends the current beat, and a beat may cross from address 0xFFFF to 0x0000
  because addresses are taken modulo 65,536. The split of a group into beats does not change any
  LLR, so the bench does not depend on it.
* The threshold test is strict: a decoding ends on the threshold only when the smallest metric is
  greater than ``THRESHOLD``.
* Once ``F`` is set it stays set. The RNTI vector ``R`` is still updated afterwards, which has no
  visible effect.

Two consequences of the decoding rules are worth knowing when reading results:

* Outcome 3 (CRC failed at the end) cannot occur. ``F`` can only change at an information bit, and
  the all-paths-failed check after the last information bit already ends such a decoding with
  outcome 1, so a decoding that reaches the end always has a path with ``F`` = 0.
* Two RNTIs that differ only in their last bits can be confused. A path that flips the last CRC
  bit costs only the magnitude of that bit's LLR (at most 127) and often survives in the list, so a
  DCI masked with P-RNTI (0xFFFE) is also reported as SI-RNTI (0xFFFF) in a search space whose mask
  holds SI-RNTI only. The ``rnti`` case contains this, and the RTL must reproduce it.
* Neither saturation limit is reached at these sizes. Four copies of 31 sum to at most 124, and a
  path metric at N = 512 is at most 512 x 127 = 65,024.

Checks
------

``python3 model/selftest.py`` runs the checks below and exits nonzero when any fails.

* Tables: the reliability sequence, ``Pi_max`` and ``P`` are permutations with the known first and
  last entries, ``P`` keeps the first and last five sub-blocks as sets, and the polynomial and hashing
  constants are as published.
* CRC: the shift register agrees with polynomial long division, a payload followed by its parity
  leaves no remainder, the parity accumulator of the plan reproduces the CRC, and the mask touches
  only the last 16 bits. We found no published check value for CRC-24C, so the value for the ASCII
  string ``123456789`` (0xF48279) is pinned from the two implementations above.
* Interleaver order: for every K from 36 to 164, each CRC bit comes after every payload bit it
  depends on, so the plan's accumulator is complete when the bit is decoded.
* Rate matching: N for every aggregation level, and punctured and shortened code bits at the ends of
  ``d`` as the plan states.
* Gold sequence against a second implementation, hashing against the slot-by-slot recurrence.
* Encoder to decoder at every aggregation level, K from 36 to 164 and list sizes 2, 4 and 8, and
  no detection from 60 noise-only candidates.
* Fill beats against the ordering rules, and rate recovery from beats against rate recovery from the
  plain e-sequence, on interleaved and non-interleaved CORESETs.
* Packet layout, and the 255-decoding limit with K > E skips.

On every detected path the decoder recomputes the full CRC-24C with the 24 leading ones and the
reported RNTI, and stops with an error if it does not match.

The model has not been compared with an independent implementation of TS 38.212. Encoder and
decoder come from the same reading of the specification, so an error common to both would not be
caught by the round trip. The tables, the interleaver property and the CRC are checked on their own,
which leaves the encoder's index conventions as the main unchecked risk.
