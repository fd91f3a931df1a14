import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import crc, decoder, enumerator, packets, polar, ratematch, registers, schedule, scrambling, tables
from model.coreset import candidate_addresses
from model.demapper import fill, recover, signed6

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def bits_of_bytes(data):
    return [(byte >> (7 - k)) & 1 for byte in data for k in range(8)]


# TABLES

def test_tables():
    q = tables.RELIABILITY
    check(sorted(q.tolist()) == list(range(1024)), "Q is not a permutation of 0..1023")
    check(q[:10].tolist() == [0, 1, 2, 4, 8, 16, 32, 3, 5, 64], "Q first entries")
    check(q[-6:].tolist() == [1007, 1015, 1019, 1021, 1022, 1023], "Q last entries")
    check([v for v in q if v < 32] == [0, 1, 2, 4, 8, 16, 3, 5, 9, 6, 17, 10, 18, 12, 20, 24,
                                       7, 11, 19, 13, 14, 21, 26, 25, 22, 28, 15, 23, 27, 29, 30, 31],
          "Q restricted to N = 32")

    pi = tables.INTERLEAVER_MAX
    check(len(pi) == 164 and sorted(pi.tolist()) == list(range(164)), "Pi_max is not a permutation of 0..163")
    check(pi[:8].tolist() == [0, 2, 4, 7, 9, 14, 19, 20], "Pi_max first entries")
    check(pi[-23:].tolist() == [144, 39, 145, 40, 146, 41] + list(range(147, 164)), "Pi_max last entries")

    p = tables.SUBBLOCK_PATTERN
    check(sorted(p.tolist()) == list(range(32)), "P is not a permutation of 0..31")
    check(set(p[:5].tolist()) == set(range(5)) and set(p[-5:].tolist()) == set(range(27, 32)),
          "P does not keep the first and last five sub-blocks")

    check(tables.CRC24C_POLY == (1 << 24) | 0xB2B117, "CRC-24C polynomial")
    check(tables.HASH_MULTIPLIERS == (39827, 39829, 39839) and tables.HASH_MODULUS == 65537, "hashing constants")


# CRC

def polynomial_remainder(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    value <<= 24
    for shift in range(value.bit_length() - 25, -1, -1):
        if value & (1 << (shift + 24)):
            value ^= tables.CRC24C_POLY << shift
    return value


def test_crc():
    vector = bits_of_bytes(b"123456789")
    check(crc.remainder(vector) == polynomial_remainder(vector), "CRC register against long division")
    # Value computed by both implementations above, pinned against regressions
    check(crc.remainder(vector) == 0xF48279, "CRC-24C of '123456789'")

    rng = np.random.default_rng(7)
    for length in (12, 40, 63, 140):
        payload = rng.integers(0, 2, length).tolist()
        parity = crc.dci_crc(payload, 0)
        check(crc.remainder([1] * 24 + payload + parity) == 0, "systematic CRC, A = %d" % length)
        state = crc.leading_ones_state(length)
        for i, bit in enumerate(payload):
            if bit:
                state ^= crc.row(length - 1 - i)
        check(crc.remainder_bits(state) == parity, "parity accumulator, A = %d" % length)
        masked = crc.dci_crc(payload, 0xA5C3)
        check(masked[:8] == parity[:8] and
              [x ^ y for x, y in zip(masked[8:], parity[8:])] == crc.rnti_bits(0xA5C3), "RNTI mask")


# INTERLEAVER ORDER
# Every CRC bit must come after each payload bit it depends on, or the parity accumulator is incomplete.

def test_interleaver_order():
    for k in range(36, 165):
        a = k - 24
        pattern = polar.interleaver(k).tolist()
        check(sorted(pattern) == list(range(k)), "Pi is not a permutation, K = %d" % k)
        seen = set()
        for index in pattern:
            if index >= a:
                j = index - a
                needed = {i for i in range(a) if (crc.row(a - 1 - i) >> (23 - j)) & 1}
                if not needed <= seen:
                    check(False, "CRC bit %d ahead of its payload bits, K = %d" % (j, k))
                    break
            else:
                seen.add(index)


# RATE MATCHING

def test_rate_matching():
    for level in (1, 2, 4, 8, 16):
        e = 108 * level
        for k in (36, 47, 48, 94, 95, 108, 164):
            if k > e:
                continue
            n = polar.code_length(k, e)
            check(n == {1: 128, 2: 256}.get(level, 512), "N for L = %d, K = %d" % (level, k))
            mode = polar.rate_matching_mode(n, k, e)
            pattern = ratematch.subblock_pattern(n)
            check(sorted(pattern.tolist()) == list(range(n)), "J is not a permutation, N = %d" % n)
            if mode == polar.PUNCTURING:
                check(set(pattern[:n - e].tolist()) == set(range(n - e)), "punctured set, N = %d" % n)
                check(set(range(n - e)) <= polar.prefrozen(n, e, mode), "punctured bits not pre-frozen")
            if mode == polar.SHORTENING:
                check(set(pattern[e:].tolist()) == set(range(e, n)), "shortened set, N = %d" % n)


# GOLD SEQUENCE

def gold_reference(c_init, length):
    x1 = 1
    x2 = c_init
    out = []
    for n in range(1600 + length):
        if n >= 1600:
            out.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return out


def test_gold():
    for c_init in (0, 1, 0x12345678 & 0x7FFFFFFF, scrambling.pdcch_c_init(0xFFFF, 1007)):
        check(scrambling.gold(c_init, 200).tolist() == gold_reference(c_init, 200), "Gold sequence, c_init %x" % c_init)
    check(scrambling.pdcch_c_init(0xFFFF, 1007) == (0xFFFF * 65536 + 1007) % (1 << 31), "c_init")


# ROUND TRIP

def test_round_trip():
    rng = np.random.default_rng(11)
    rnti = [0x4601, 0xFFFF, 0x1234, 0xBEEF]
    for level in (1, 2, 4, 8, 16):
        e = 108 * level
        for a in (12, 23, 24, 40, 70, 84, 100, 140):
            k = a + 24
            if k > e:
                continue
            n = polar.code_length(k, e)
            mode = polar.rate_matching_mode(n, k, e)
            payload = rng.integers(0, 2, a).tolist()
            index = int(rng.integers(0, 4))
            code = polar.encode(payload + crc.dci_crc(payload, rnti[index]), n, e, mode)
            sequence = ratematch.select(code, e, mode)
            llr = np.where(sequence == 0, 24, -24)
            for list_size in (2, 4, 8):
                result = decoder.decode(ratematch.recover(llr, n, e, mode), n, k, e, mode, rnti, 0xF, 0xFFFF, list_size)
                check(result.detected and result.payload == payload and result.rnti_index == index,
                      "round trip L = %d, A = %d, list %d" % (level, a, list_size))
            result = decoder.decode(ratematch.recover(llr, n, e, mode), n, k, e, mode, rnti, 0xF & ~(1 << index), 0xFFFF)
            check(not result.detected or rnti[result.rnti_index] == rnti[index], "masked RNTI detected")


def test_noise():
    rng = np.random.default_rng(13)
    rnti = [0x4601, 0xFFFF, 0x1234, 0xBEEF]
    detected = 0
    for trial in range(60):
        level = (1, 2, 4, 8, 16)[trial % 5]
        e = 108 * level
        k = 36 + (trial * 7) % 60
        n = polar.code_length(k, e)
        mode = polar.rate_matching_mode(n, k, e)
        llr = np.clip(np.round(rng.normal(0, 12, e)), -31, 31).astype(np.int32)
        detected += decoder.decode(ratematch.recover(llr, n, e, mode), n, k, e, mode, rnti, 0xF, 0xFFFF).detected
    check(detected == 0, "noise-only candidates detected: %d" % detected)


# BLOCK SIDE

def test_hashing():
    for rnti in (1, 0x4601, 0xFFEF):
        for p in range(3):
            y = rnti
            for slot in range(80):
                y = tables.HASH_MULTIPLIERS[p % 3] * y % tables.HASH_MODULUS
                if enumerator.hash_offset(rnti, p, slot) != y:
                    check(False, "Y for RNTI %04x, CORESET %d, slot %d" % (rnti, p, slot))
                    break


def test_packets():
    payload = [(i * 7 + 3) % 5 % 2 for i in range(140)]
    beats = packets.payload_beats(payload)
    check(len(beats) == 3 and all(beat >> 63 == 0 for beat in beats), "payload beat count and bit 63")
    check(all((beats[i // 63] >> (62 - i % 63)) & 1 == payload[i] for i in range(140)), "payload bit placement")
    check(beats[2] & ((1 << (63 - 14)) - 1) == 0, "bits beyond a(A-1) are 0")
    check(packets.reset_marker() == [(True, 1 << 63)], "reset marker")


def fill_rules(decoding, beats, addresses):
    seen = []
    groups = []
    for index, beat in enumerate(beats):
        if not groups or groups[-1] != beat.group:
            groups.append(beat.group)
        if beat.count > (8 if decoding.n == 128 else 16):
            return "beat too long"
        for j in range(beat.count):
            if addresses[beat.positions[j]] != (beat.address + j) & 0xFFFF:
                return "beat addresses not consecutive"
        seen.extend(beat.positions)
        final = index == len(beats) - 1 or beats[index + 1].group != beat.group
        if beat.last != final or beat.end != (index == len(beats) - 1):
            return "last or end flag"
        if index and beats[index - 1].group == beat.group and (beats[index - 1].copy, beats[index - 1].lane) >= (beat.copy, beat.lane):
            return "copies or lanes out of order"
    if groups != list(range(groups[0], groups[-1] + 1)):
        return "groups not consecutive"
    if sorted(seen) != list(range(decoding.e)):
        return "e-positions not covered exactly once"
    return None


def test_fill_and_recovery():
    rng = np.random.default_rng(17)
    image = rng.integers(0, 256, 65536).astype(np.uint8)
    writes = [(registers.CARRIER_ENABLE, 0x3), (registers.rnti01(0), 0x4601), (registers.rnti01(1), 0x0B0B),
              (registers.slot_number(1), 79),
              (registers.coreset_cfg(0, 0), 16 | 1 << 8), (registers.coreset_base(0, 0), 0xF000),
              (registers.coreset_shift(0, 0), 3 << 16),
              (registers.coreset_cfg(1, 1), 6 | 3 << 8 | 1 << 12 | 1 << 14 | 1 << 16),
              (registers.coreset_shift(1, 1), 17 | 200 << 16), (registers.coreset_base(1, 1), 0x2000),
              (registers.ss_cfg(0, 0), 0x3 | 0x10 | 0x22222 << 8), (registers.ss_sizes(0, 0), 12 | 140 << 8),
              (registers.ss_cfg(1, 2), 0x1 | 1 << 2 | 0x20 | 0x02424 << 8), (registers.ss_sizes(1, 2), 40 | 84 << 8)]
    decodings, overflow = enumerator.enumerate_slot(registers.apply_writes(writes))
    check(len(decodings) == 42 and not overflow, "decodings in the fill test: %d" % len(decodings))
    check([d.level for d in decodings] == sorted(d.level for d in decodings), "levels not ascending")
    for decoding in decodings:
        addresses = candidate_addresses(decoding.coreset, decoding.first_cce, decoding.level)
        beats = fill(decoding, addresses)
        problem = fill_rules(decoding, beats, addresses)
        check(problem is None, "fill of N %d E %d: %s" % (decoding.n, decoding.e, problem))
        sequence = scrambling.gold(decoding.c_init, decoding.e)
        direct = [signed6(image[a]) * (-1 if c else 1) for a, c in zip(addresses, sequence)]
        expected = ratematch.recover(np.array(direct), decoding.n, decoding.e, decoding.mode)
        check(np.array_equal(recover(decoding, beats, image), expected), "recovery from beats, E %d" % decoding.e)


def test_overflow():
    writes = [(registers.CARRIER_ENABLE, 0xF)]
    for c in range(4):
        writes.append((registers.coreset_cfg(c, 0), 16 | 1 << 8))
        for s in range(4):
            writes.append((registers.ss_cfg(c, s), 0x1 | 0x10 | 0x00088 << 8))
            writes.append((registers.ss_sizes(c, s), 20 | 100 << 8))
    decodings, overflow = enumerator.enumerate_slot(registers.apply_writes(writes))
    check(len(decodings) == 255 and overflow, "decoding limit")
    check(sum(d.level == 1 for d in decodings) == 128, "K > E skips must not count")


def test_schedule():
    # The plan designs for at most 1,700 decode cycles at N = 512 and K = 164; the specification allows 1,800
    for level in (8, 16):
        cycles = schedule.code_cycles(140, level)
        check(cycles <= 1700, "decode cycles %d at N = 512, K = 164, AL %d" % (cycles, level))
    # Every N = 512 code of a DCI size up to 140 bits ends within the specification's 1,800 cycles
    for a in range(12, 141, 8):
        cycles = schedule.code_cycles(a, 16)
        check(cycles <= 1800, "decode cycles %d at N = 512, A %d" % (cycles, a))
    # Fewer information bits take fewer cycles on the same code (A = 40 against 140 at N = 512)
    check(schedule.code_cycles(40, 8) < schedule.code_cycles(140, 8), "decode cycles grow with K")


def main():
    tests = [test_tables, test_crc, test_interleaver_order, test_rate_matching, test_gold, test_round_trip, test_noise,
             test_hashing, test_packets, test_fill_and_recovery, test_overflow, test_schedule]
    for test in tests:
        before = len(failures)
        test()
        print("%-24s %s" % (test.__name__[5:], "pass" if len(failures) == before else "FAIL"))
    for message in failures:
        print("  " + message)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
