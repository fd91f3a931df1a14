Interface specification
=======================

Gamboge-PDCCH decodes the PDCCH candidates of up to four carriers in each slot. Firmware programs the
carriers over the register port, starts the slot, and the block fetches each candidate's LLRs from the
demodulator's CORESET buffer, decodes every candidate at every configured DCI size, and sends each DCI
that passes its CRC to the control processor as a short packet. This document gives everything that is
seen at the ports of the top (``pdcch_decoder``) and of the hardened engine (``polar_engine``), fully
enough to verify the block from. The decoding algorithm that defines the results bit for bit is in the
design plan, section "Decoding algorithm".

All signals are active high unless the name ends in ``_n``. Every port except the two resets is
synchronous to ``clk``. One core cycle is 1017.25 ps.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 983.04 MHz; also the scan clock in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, synchronized inside
   * - ``llr_req_valid``
     - out
     - 1
     - LLR request
   * - ``llr_req_addr``
     - out
     - 16
     - LLR address of the first of the 16 LLRs requested
   * - ``llr_rsp_valid``
     - in
     - 1
     - LLR return beat
   * - ``llr_rsp_data``
     - in
     - 96
     - sixteen 6-bit LLRs; LLR ``j`` in bits ``6j+5:6j``
   * - ``dci_valid``
     - out
     - 1
     - DCI output beat valid
   * - ``dci_ready``
     - in
     - 1
     - DCI output beat accepted when high with ``dci_valid``
   * - ``dci_data``
     - out
     - 64
     - DCI output beat
   * - ``dci_last``
     - out
     - 1
     - last beat of a packet
   * - ``axi_aclken``
     - in
     - 1
     - AXI clock enable: high in the core cycle that ends on a rising edge of the AXI clock
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, asynchronous assertion, synchronized inside
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 16
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - byte enables
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``axi_araddr``
     - in
     - 16
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, qualified by ``scan_mode``; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode: the reset synchronizers pass ``rst_n`` and ``axi_aresetn`` straight through
   * - ``scan_in``
     - in
     - 18
     - scan chain inputs: bits ``2e+1:2e`` for engine ``e``, bits 17:16 for the top
   * - ``scan_out``
     - out
     - 18
     - scan chain outputs, numbered as ``scan_in``; low in functional mode

``scan_en`` and ``scan_mode`` must be low in functional operation. ``scan_en`` takes effect only while
``scan_mode`` is high, and every ``scan_out`` bit is held low while ``scan_mode`` is low, so a toggling
``scan_en`` or chain has no effect at the ports in functional operation. The chains are stitched after
synthesis, so in the RTL the engines' chain ends are tied low and the top's two chains pass
``scan_in[17:16]`` to ``scan_out[17:16]``. In scan shift both inputs are high and each chain
shifts one bit a ``clk`` cycle, without a pipeline stage on ``scan_en`` or ``scan_out``.

Clocks and the AXI phase
------------------------

The register port runs on the AXI clock, which is ``clk`` divided by two inside the block by one clock
gate whose enable is ``axi_aclken``. The system asserts ``axi_aclken`` in the core cycle that ends on a
rising edge of its own AXI clock, so the block's AXI clock has the system's phase. The gate passes at
most one pulse in two core cycles: the gate passes an edge when ``axi_aclken`` is high and it did not
pass the previous edge.
All ``axi_*`` inputs are sampled, and all ``axi_*`` outputs change, only at the core edges at which the
gate passes a pulse (enabled edges). An input therefore has two core cycles to arrive.

There is no asynchronous functional crossing. The two resets are the only asynchronous inputs.

Port timing and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outside of the block takes a share of the clock period at each port, and the block the rest:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - outside share
     - of
   * - ``llr_rsp_*`` in, ``llr_req_*`` out
     - 45%
     - the core period
   * - ``dci_ready`` in, ``dci_valid``, ``dci_last``, ``dci_data`` out
     - 55%
     - the core period
   * - ``axi_*``
     - 50%
     - the AXI period (two core periods)
   * - ``axi_aclken`` in, ``scan_*`` in and out
     - 50%
     - the core period
   * - every port in scan shift
     - 50%
     - the scan period

Each share counts from the clock's mean arrival at the top's registers, not from the ``clk`` pin, so the
system balances its clock to that mean. The block's sign-off times the ports from the register nearest that
mean at each corner. The arrivals below are the midpoints of early and late arrival with the 5% derates,
from the flat timing check on run T11 (variant ``final``) with the outputs of its sign-off S11, which
reads the sign-off's constraints and both levels' extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - clock
     - corner
     - reference register of the port budgets
     - mean over the registers of both levels
     - reference register
   * - ``core_clk`` (functional)
     - SS
     - 438.9 ps
     - 449.5 ps
     - a control-register byte of the register port
   * - ``core_clk`` (functional)
     - FF
     - 275.8 ps
     - 287.1 ps
     - a divider register of the CCE demapper
   * - AXI clock
     - SS
     - 426.5 ps
     - 426.5 ps
     - an address register of the AXI slave
   * - AXI clock
     - FF
     - 268.4 ps
     - 268.4 ps
     - a write-data register of the AXI slave
   * - ``scan_clk`` (scan shift)
     - SS
     - 438.6 ps
     - 449.5 ps
     - a control-register byte of the register port
   * - ``scan_clk`` (scan shift)
     - FF
     - 275.6 ps
     - 287.1 ps
     - a pointer register of the result FIFO

The engines' flops are about 11 ps later on average than the top's registers (the plan allows 20 ps
between the two means), so a system that balanced to the mean of both levels would give the ports about
11 ps less than their share.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 48 core cycles
     - clears the enumerator, the CCE demapper (8 credits, empty descriptor queue), the LLR return
       queue, the dispatcher, all engines, the result chain and the DCI collector, and the
       configuration registers and every other register of the register map, to its reset value. A
       slot in progress is abandoned: no slot-done beat is sent for it.
   * - ``axi_aresetn`` alone
     - 8 AXI cycles (16 core cycles with ``axi_aclken`` toggling)
     - clears the AXI4-Lite slave state machine and its holding registers. A transfer in flight is
       dropped without a response. The configuration registers keep their values and a running slot
       goes on.
   * - both
     - the longer of the two
     - both of the above

The 48 cycles of the core reset cover the upstream's worst return time ``T`` = 40 cycles for eight
queued requests plus 4 cycles of margin, at least 16 cycles for the internal pipelines, and at least two
enabled AXI edges when ``axi_aclken`` toggles every other cycle. Every LLR return that answers a request
issued before the reset therefore lands while the link is still in reset and is dropped.

No port accepts a transfer while the logic behind it is in reset:

* During core reset and for the whole synchronizer delay after it, ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` are low, ``dci_valid`` and ``llr_req_valid`` are low, and LLR returns are dropped
  without a credit.
* The register port samples the synchronized core reset at an enabled AXI edge. A write or read whose
  address and data it accepted at that edge or earlier is completed with its response. From that edge
  the readys stay low. The configuration registers are reset one AXI period after that edge, or one
  AXI period after the edge that serves the last of those transfers if that is later, so an accepted
  write is never lost and never answered OKAY without taking effect.
* During AXI reset the register port accepts nothing and drives ``axi_bvalid`` and ``axi_rvalid`` low.

After the core reset ends, the first beat on the DCI output is the reset marker (see DCI output), and
the first LLR request can follow in the fourth cycle after the synchronized reset ends. An access
presented in the first enabled AXI cycle after either reset ends waits with its valid high until the
readys rise, within 6 core cycles of the release while ``axi_aclken`` toggles (at the fifth or sixth
core edge that samples the reset high), and then completes normally.

Both resets are synchronized by two-flop synchronizers in their own domain; all other flops use
synchronous reset. The delay from the release of ``rst_n`` to the release of the logic is 2 to 3 core
cycles, plus the registered distribution to the engines (2 cycles) and the engine's own port flop (1 cycle).

LLR fetch link
--------------

The demodulator's CORESET buffer holds 6-bit LLRs. The block requests sixteen LLRs at a time and the
upstream returns them in order.

CORESET buffer addressing
~~~~~~~~~~~~~~~~~~~~~~~~~

A CORESET of ``N_RB`` resource blocks and ``D`` symbols starts at the LLR address ``CORESET_BASE``
that firmware programs. Its LLRs are stored symbol by symbol, resource block by resource block in
increasing frequency, 18 LLRs a resource block (the 9 data resource elements of one REG in increasing
subcarrier, two QPSK bits each, in bit order):

``address = CORESET_BASE + (l * N_RB + rb) * 18 + j`` for symbol ``l`` (0 to ``D``-1), resource block
``rb`` (0 to ``N_RB``-1) and LLR ``j`` (0 to 17), modulo 65,536.

Firmware places the CORESETs of all carriers so that they do not overlap. An LLR is a two's complement
number in -31 to +31, positive when the bit is more likely 0; the code -32 is read as -31.

Requests and returns
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - request
     - ``llr_req_valid`` high for one cycle with ``llr_req_addr``; at most one a cycle
   * - return
     - one beat with ``llr_rsp_valid`` high; LLR ``j`` of the beat is the one at ``llr_req_addr + j``
   * - order
     - returns come in request order; there is no identifier
   * - credits
     - 8 after reset; a request spends one; a credit comes back when its beat leaves the return queue
   * - backpressure
     - none on returns; the block always takes a beat
   * - worst return time ``T``
     - 40 core cycles from a request to its return, with up to eight requests queued upstream
   * - outstanding request
     - from the edge after the one at which the upstream samples ``llr_req_valid`` high until its
       return; a return sampled at that edge or earlier finds nothing outstanding
   * - return with nothing outstanding
     - dropped without a credit and counted in ``DROP_COUNT``
   * - return during core reset
     - dropped without a credit and counted in ``DROP_COUNT`` once the reset ends (the count
       starts from zero, so such drops are not seen)

Returns enter an eight-beat queue at the north edge, which is bypassed when it is empty. A beat leaves
the queue toward its engine only when that engine received no beat in the previous cycle, because an
engine writes two channel-buffer words for each beat. The credit of a beat returns when it leaves the
queue, so the queue can never overflow. With no contention a beat needs at most 8 cycles from
``llr_rsp_valid`` at the port to the last channel-buffer write in the farthest engine.

Order of LLRs within a candidate
--------------------------------

A candidate's rate-matched sequence ``e(0)`` to ``e(E-1)``, ``E = 108 L`` for aggregation level ``L``,
is mapped to resource elements frequency first, then time (TS 38.211 clause 7.3.2.5). The sequence
therefore takes all of the candidate's resource blocks in symbol 0 in increasing frequency, 18 LLRs
each, then those of symbol 1, and so on. The candidate's resource blocks follow from its CCEs through
the REG bundles of TS 38.211 clause 7.3.2.2: REG ``r`` of the CORESET lies in symbol ``r mod D`` and
resource block ``floor(r / D)``, and a bundle of size ``B_REG`` holds REGs ``b B_REG`` to
``b B_REG + B_REG - 1``. Bundle index order is frequency order, so the demapper marks the candidate's
bundles in a bitmap and reads it in increasing index once for each symbol.

Engine ports
------------

The engine is placed eight times. Its ports face the spine (east edge at R0) except the result chain,
which enters on the north edge and leaves on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, pin at the midpoint of the east edge
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top's distribution
   * - ``engine_id``
     - in
     - 3
     - the engine's index, tied in the top; copied into its result headers
   * - ``dispatch_valid``
     - in
     - 1
     - a decoding is sent to this engine in this cycle
   * - ``dispatch_half``
     - in
     - 1
     - the channel-buffer half that the decoding will use
   * - ``dispatch_desc_n``
     - in
     - 2
     - code length: 0 for N = 128, 1 for 256, 2 for 512
   * - ``dispatch_desc_k``
     - in
     - 8
     - K = A + 24, 36 to 164
   * - ``dispatch_desc_e``
     - in
     - 11
     - E = 108 L, 108 to 1,728
   * - ``dispatch_desc_rm``
     - in
     - 2
     - rate matching: 0 repetition, 1 puncturing, 2 shortening
   * - ``dispatch_desc_cinit``
     - in
     - 31
     - scrambling initialization ``c_init``
   * - ``dispatch_desc_rnti``
     - in
     - 64
     - the four RNTIs for the CRC mask, RNTI ``r`` in bits ``16r+15:16r``
   * - ``dispatch_desc_rnti_mask``
     - in
     - 4
     - which of the four RNTIs this decoding may match
   * - ``dispatch_desc_threshold``
     - in
     - 16
     - path-metric threshold for early rejection
   * - ``dispatch_desc_tag``
     - in
     - 24
     - returned unchanged in the result header
   * - ``dispatch_free``
     - out
     - 2
     - bit ``h``: half ``h`` can take a decoding now
   * - ``llr_valid``
     - in
     - 1
     - an LLR beat for this engine
   * - ``llr_data``
     - in
     - 96
     - the beat as returned by the link
   * - ``llr_desc_half``
     - in
     - 1
     - channel-buffer half of the beat
   * - ``llr_desc_group``
     - in
     - 5
     - group index ``g``
   * - ``llr_desc_lane``
     - in
     - 4
     - group lane of the beat's LLR 0
   * - ``llr_desc_count``
     - in
     - 5
     - number of LLRs used from the beat, 1 to 16 (1 to 8 at N = 128)
   * - ``llr_desc_copy``
     - in
     - 2
     - repetition copy index ``m``, 0 without repetition
   * - ``llr_desc_last``
     - in
     - 1
     - last beat of the group
   * - ``llr_desc_end``
     - in
     - 1
     - last beat of the decoding's fill
   * - ``chain_in_valid``, ``chain_in_last``
     - in
     - 1
     - result chain from the previous engine
   * - ``chain_in_data``
     - in
     - 64
     - result beat from the previous engine
   * - ``chain_in_stop``
     - out
     - 1
     - registered stop toward the previous engine
   * - ``chain_out_valid``, ``chain_out_last``
     - out
     - 1
     - result chain toward the next engine or the collector
   * - ``chain_out_data``
     - out
     - 64
     - result beat
   * - ``chain_out_stop``
     - in
     - 1
     - registered stop from the next engine or the collector
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - not read (the top's test gates hold ``scan_en`` low outside test mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the engine's two scan chains; ``scan_out`` is tied low in the RTL

Dispatch
~~~~~~~~

``dispatch_free[h]`` is high when half ``h`` holds no decoding and no fill of the engine is in progress.
The dispatcher sends a decoding only to a half whose bit is high, and then no other decoding to that
engine until the fill of this one has ended (``llr_desc_end``). Inputs other than ``dispatch_valid`` are
read only in the cycle of ``dispatch_valid``. The first beat for a dispatched half may arrive no earlier
than 32 cycles after ``dispatch_valid``, which gives the engine time to set up its descrambler. An engine
decodes its halves in the order in which they were dispatched. A half is free again when the result
header of its decoding has entered the engine's chain stage.

LLR groups and copies
~~~~~~~~~~~~~~~~~~~~~

The sub-block interleaver of TS 38.212 clause 5.4.1.1 moves blocks of ``N/32`` LLRs. The fill is written
in groups of ``G`` positions of the interleaved sequence ``y``: ``G`` = 16 for N = 256 and 512 and
``G`` = 8 for N = 128, so every group fills exactly two words of 8 LLRs (at N = 128, two half-words).
Group ``g``, lane ``q`` is position ``y(G g + q)``. The rate-matched positions that feed it are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - rate matching
     - e-position of group ``g``, lane ``q``, copy ``m``
   * - repetition (E > N)
     - ``G g + q + m N``, for every ``m`` with a position below E
   * - puncturing
     - ``G g + q - (N - E)``; lanes with a negative position are punctured (LLR 0)
   * - shortening
     - ``G g + q``; lanes at E or above are shortened (LLR +127)

The demapper sends the groups of a decoding in increasing ``g``, from the first group that holds any
position in 0 to E-1 to the last such group, with no group left out between. Within a group it sends the
copies in increasing ``m``, and within a copy the lanes in increasing order, in as many beats as the
LLRs' buffer addresses need (a beat holds LLRs from consecutive addresses only). ``llr_desc_last`` marks
the group's final beat and ``llr_desc_end`` the decoding's final beat. The descrambling sequence index of
an LLR is its e-position, so each copy has its own sequence offset.

Result chain
~~~~~~~~~~~~

Each engine sends one packet for every decoding it ends: a header beat and, for a detected DCI,
``ceil(A / 63)`` payload beats. ``*_last`` is high on the packet's final beat. A hop forwards whole
packets, and when a packet from the previous engine and one of its own are both waiting at a packet
boundary it takes them in turn, so neither side starves. Each hop drives ``*_stop`` from a register and
buffers enough beats to absorb everything already in flight when its stop rises, so no beat is lost
however long the collector is held. A hop's ``chain_out_valid`` is high for at most one cycle after
the edge at which its port flop samples ``chain_out_stop`` high, and each hop absorbs every beat that
such a sender launches after its own stop rises.

Engine result header (chain):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 63
     - 0
   * - 62:60
     - 1 (result)
   * - 59
     - detected
   * - 58:57
     - matching RNTI index (0 when not detected)
   * - 56:55
     - outcome: 0 detected, 1 early rejection on a CRC bit, 2 early rejection on the metric threshold,
       3 reserved (never produced)
   * - 54:47
     - A
   * - 46:44
     - ``engine_id``
   * - 43:33
     - decode cycles of this decoding
   * - 32:24
     - 0
   * - 23:0
     - tag

Payload beat ``b`` carries ``a(63 b + j)`` in bit ``62 - j``; bit 63 and the bits beyond ``a(A-1)`` are 0.

DCI output
----------

The collector turns result packets into DCI output packets of 64-bit beats on a valid/ready handshake. A
beat is taken when ``dci_valid`` and ``dci_ready`` are both high. ``dci_valid`` stays high and
``dci_data`` and ``dci_last`` stay unchanged until the beat is taken. Bit 63 of every beat is the reset
marker flag: it is 1 only in the reset marker beat.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - packet
     - beats
     - content
   * - DCI
     - 2 to 4
     - a header beat and ``ceil(A / 63)`` payload beats (as on the chain); ``dci_last`` on the final
       payload beat
   * - slot done
     - 1
     - after every decoding of the slot has ended; ``dci_last`` high
   * - reset marker
     - 1
     - bit 63 set, all other bits 0, ``dci_last`` high; the first beat after every core reset

DCI header beat:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 63
     - 0
   * - 62:60
     - 1 (DCI)
   * - 59:58
     - carrier
   * - 57:56
     - search space
   * - 55:53
     - aggregation level code: 0 to 4 for 1, 2, 4, 8, 16
   * - 52:50
     - candidate index ``m``
   * - 49
     - DCI size index (0 for ``SS_SIZES.A0``, 1 for ``A1``)
   * - 48:42
     - first CCE of the candidate
   * - 41:40
     - matching RNTI index
   * - 39:32
     - A
   * - 31:29
     - engine
   * - 28:18
     - decode cycles
   * - 17:11
     - slot number of the carrier
   * - 10:0
     - 0

Slot-done beat: bit 63 = 0, bits 62:60 = 2, bits 59:51 the number of decodings ended in the slot,
bits 50:42 the number of DCIs sent, bit 41 the list overflow flag of the slot, bits 40:0 = 0.

A receiver drops a packet in progress when it sees a beat with bit 63 set. Because bit 63 is 0 in every
other beat, the marker can never be taken for a payload beat.

Order on the DCI output: packets of different decodings may come in any order, and the slot-done beat
comes after every packet of its slot. Two candidates that carry the same DCI are both reported.

Register map
------------

The register port is an AXI4-Lite slave with 32-bit data and a 16-bit byte address. Addresses are word
aligned; bits 1:0 of an address are ignored. Write strobes select bytes. A read of an unmapped address
returns 0 with SLVERR, and a write to one changes nothing and returns SLVERR. A write to a read-only or
clear-on-read register returns OKAY and changes nothing. Bits that no field names read 0 and ignore
writes.

The port serves one transfer at a time and raises its readys again only once every response has been
taken. It can accept a read and a write's address and data at the same enabled edge. The read is then
served first and the write at the next enabled edge, before the port accepts any other transfer, and
the two responses come in that order. A write that the port has accepted is served before it accepts
any other transfer, and before the register reset of a core reset that it sees afterwards (see
Resets). A write's address and data may also come at different edges. The write is then served at the
edge that completes it, or right after a read accepted at that edge.

Global registers:

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50444343
     - constant
   * - 0x0004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``SLOT_START``: writing 1 starts a slot; reads 0
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (a slot is running), bit 1 ``LIST_OVERFLOW`` (of the last slot whose slot-done
       beat was taken)
   * - 0x000C
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 write to a configuration register while busy, bit 1 slot start while busy, bit 2 an LLR
       return was dropped
   * - 0x0010
     - ``THRESHOLD``
     - RW
     - 0xFFFF
     - bits 15:0 path-metric threshold; 0xFFFF disables the threshold rejection
   * - 0x0014
     - ``CARRIER_ENABLE``
     - RW
     - 0
     - bits 3:0, one a carrier
   * - 0x0018
     - ``DROP_COUNT``
     - RC
     - 0
     - bits 15:0 LLR returns dropped, saturating; cleared by a read
   * - 0x0040 + 8e
     - ``ENGINE_LAST``
     - RO
     - 0
     - bits 10:0 decode cycles of engine ``e``'s last decoding
   * - 0x0044 + 8e
     - ``ENGINE_MAX``
     - RC
     - 0
     - bits 10:0 largest decode cycles of engine ``e`` since the last read; cleared by a read

Per carrier ``c`` (0 to 3) at ``0x0100 (c + 1)``:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - offset
     - name
     - fields (all RW, reset 0)
   * - +0x00
     - ``SLOT_NUMBER``
     - bits 6:0 slot number ``n`` in the frame, 0 to 79
   * - +0x04
     - ``RNTI01``
     - bits 15:0 RNTI 0 (the C-RNTI used for hashing and scrambling), bits 31:16 RNTI 1
   * - +0x08
     - ``RNTI23``
     - bits 15:0 RNTI 2, bits 31:16 RNTI 3
   * - +0x10 + 0x10 p
     - ``CORESET_CFG`` (p = 0 to 2)
     - bits 4:0 ``N_RB / 6`` (1 to 16), bits 9:8 duration ``D`` (1 to 3), bit 12 interleaved, bits 15:14
       REG bundle size code (0: 2, 1: 3, 2: 6), bits 17:16 interleaver size code (0: 2, 1: 3, 2: 6)
   * - +0x14 + 0x10 p
     - ``CORESET_SHIFT``
     - bits 8:0 shift index ``n_shift``, bits 31:16 scrambling identity ``n_ID``
   * - +0x18 + 0x10 p
     - ``CORESET_BASE``
     - bits 15:0 LLR address of the CORESET's first LLR
   * - +0x40 + 0x10 s
     - ``SS_CFG`` (s = 0 to 3)
     - bit 0 enable, bit 1 UE-specific, bits 3:2 CORESET index (0 to 2), bits 7:4 RNTI mask, bits
       11:8 to 27:24 candidate counts ``M`` for aggregation levels 1, 2, 4, 8 and 16 (0 to 8 each)
   * - +0x44 + 0x10 s
     - ``SS_SIZES``
     - bits 7:0 DCI size A0, bits 15:8 DCI size A1 (0 when unused); each 12 to 140

Field values outside the ranges given, and interleaved CORESETs whose bundle and interleaver sizes TS
38.211 clause 7.3.2.2 does not allow for their duration and size, are not supported.

Side effects act in the core domain as a single-cycle pulse in the core cycle after the enabled AXI edge
at which the port serves the transfer, ahead of its response, so an AXI cycle that spans two core
cycles never acts twice: ``SLOT_START``, the write-one-to-clear of ``ERROR``, and the clear-on-read of
``DROP_COUNT`` and ``ENGINE_MAX``. A clear-on-read register returns its value before the clear; an
event in the same cycle as the clear is counted after it.

Configuration during a slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``STATUS.BUSY`` is high, a write to ``THRESHOLD``, ``CARRIER_ENABLE`` or any per-carrier register
returns SLVERR, changes nothing and sets ``ERROR`` bit 0, and a slot start returns SLVERR, is ignored and
sets ``ERROR`` bit 1. Reads are always allowed. So the whole slot uses the configuration that was in
place at its start, and firmware programs the next slot after the slot-done beat (at 120 kHz more than
100,000 cycles of a slot remain for that).

Slot processing
---------------

A slot start sets ``BUSY``. The enumerator walks the aggregation levels in increasing order (1, 2, 4, 8,
16); within a level, the enabled carriers in increasing index, their enabled search spaces in
increasing index, the candidates ``m`` in increasing order and the configured DCI sizes (A0, then A1).
Each such candidate and size is one decoding, so the first decodings dispatched are those with the
smallest E. A decoding whose K = A + 24 exceeds E is skipped and not counted. At most 255 decodings are
taken in one slot; the rest are skipped and ``LIST_OVERFLOW`` is set.

A non-interleaved CORESET uses bundles of 6 REGs with ``f(x) = x``, so its bundle size, interleaver size
and shift fields are ignored. A DCI size of 0 disables that size. Skipped decodings do not count toward
the limit of 255.

For a UE-specific search space, ``Y = (RNTI0 * A_p^(n+1)) mod 65537`` with ``A_p`` = 39827, 39829 or
39839 for CORESET index ``p`` mod 3 = 0, 1, 2 and slot number ``n``; for a common search space ``Y = 0``
(TS 38.213 clause 10.1). The candidate's first CCE is
``L ((Y + floor(m N_CCE / (L M))) mod floor(N_CCE / L))`` with ``n_CI`` = 0, ``N_CCE = N_RB D / 6``. A
candidate whose aggregation level exceeds ``N_CCE`` is skipped.

Scrambling uses ``c_init = (n_RNTI 2^16 + n_ID) mod 2^31`` (TS 38.211 clause 7.3.2.3), with ``n_ID``
from ``CORESET_SHIFT`` and ``n_RNTI`` = RNTI0 for a UE-specific search space and 0 for a common one. This assumes that a UE-specific search space's
CORESET has a PDCCH DMRS scrambling identity configured, which firmware must ensure.
The code length N and the rate matching follow TS 38.212 clauses 5.3.1 and 5.4.1 with ``n_max`` = 9:
for E = 108 L this gives N = 128, 256 and 512 for L = 1, 2 and 4, and N = 512 with repetition for
L = 8 and 16. Puncturing is used when ``K / E <= 7/16`` and shortening otherwise.

``BUSY`` falls when the slot-done beat is taken by the receiver.
