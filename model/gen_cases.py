import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import registers as reg
from model.coreset import candidate_addresses, coreset_addresses
from model.decoder import (CRC_FAILED, DETECTED, METRIC_LIMIT, REJECT_CRC, REJECT_THRESHOLD, ListDecoder, decode,
                           f_function, g_function)
from model.demapper import fill, recover
from model.enumerator import enumerate_slot
from model.polar import PUNCTURING, REPETITION, SHORTENING
from model.slot import run_slot
from model.stimulus import constant_fill, modulate, noise_fill, transmit_bits

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
EXTRA_DIR = Path(__file__).resolve().parent.parent / "tests" / "extra"
BUFFER_SIZE = 65536
MODE_NAMES = {REPETITION: "rep", PUNCTURING: "punct", SHORTENING: "short"}
OUTCOME_NAMES = {DETECTED: "detected", REJECT_CRC: "early_crc", REJECT_THRESHOLD: "threshold", CRC_FAILED: "crc_failed"}
BUNDLE_CODES = {2: 0, 3: 1, 6: 2}
HIGH_SNR = (20.0, 4.0)
SEARCH_ATTEMPTS = 1000


def bits_hex(bits):
    if not bits:
        return "-"
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return "%0*x" % ((len(bits) + 3) // 4, value)


class Case:
    def __init__(self, name, seed, threshold=0xFFFF):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.threshold = threshold
        self.carriers = {}
        self.transmissions = []
        self.fills = []
        self.expectations = []

    # CONFIGURATION

    def carrier(self, index, slot, rnti):
        self.carriers[index] = {"slot": slot, "rnti": list(rnti), "coresets": {}, "spaces": {}}

    def coreset(self, carrier, p, n_rb, duration, base, n_id, interleaved=False, bundle=6, rows=2, shift=0):
        self.carriers[carrier]["coresets"][p] = dict(n_rb=n_rb, duration=duration, base=base, n_id=n_id,
                                                     interleaved=interleaved, bundle=bundle, rows=rows, shift=shift)

    def space(self, carrier, s, coreset, ue_specific, rnti_mask, counts, sizes):
        self.carriers[carrier]["spaces"][s] = dict(coreset=coreset, ue_specific=ue_specific, rnti_mask=rnti_mask,
                                                   counts=list(counts), sizes=list(sizes))

    def writes(self):
        writes = [(reg.THRESHOLD, self.threshold)]
        enable = 0
        for c in range(reg.CARRIERS):
            config = self.carriers.get(c, {"slot": 0, "rnti": [0] * 4, "coresets": {}, "spaces": {}})
            if c in self.carriers:
                enable |= 1 << c
            rnti = config["rnti"]
            writes.append((reg.slot_number(c), config["slot"]))
            writes.append((reg.rnti01(c), rnti[0] | rnti[1] << 16))
            writes.append((reg.rnti23(c), rnti[2] | rnti[3] << 16))
            for p in range(reg.CORESETS):
                cs = config["coresets"].get(p)
                if cs is None:
                    writes += [(reg.coreset_cfg(c, p), 0), (reg.coreset_shift(c, p), 0), (reg.coreset_base(c, p), 0)]
                    continue
                cfg = (cs["n_rb"] // 6) | cs["duration"] << 8 | int(cs["interleaved"]) << 12 \
                    | BUNDLE_CODES[cs["bundle"]] << 14 | BUNDLE_CODES[cs["rows"]] << 16
                writes.append((reg.coreset_cfg(c, p), cfg))
                writes.append((reg.coreset_shift(c, p), cs["shift"] | cs["n_id"] << 16))
                writes.append((reg.coreset_base(c, p), cs["base"]))
            for s in range(reg.SEARCH_SPACES):
                ss = config["spaces"].get(s)
                if ss is None:
                    writes += [(reg.ss_cfg(c, s), 0), (reg.ss_sizes(c, s), 0)]
                    continue
                cfg = 1 | int(ss["ue_specific"]) << 1 | ss["coreset"] << 2 | ss["rnti_mask"] << 4
                for i, count in enumerate(ss["counts"]):
                    cfg |= count << (8 + 4 * i)
                writes.append((reg.ss_cfg(c, s), cfg))
                writes.append((reg.ss_sizes(c, s), ss["sizes"][0] | ss["sizes"][1] << 8))
        writes.append((reg.CARRIER_ENABLE, enable))
        return writes

    # STIMULUS

    # want: None, "list" (list size 2 misses the DCI that list size 4 finds), "failed" (a path that
    # failed a distributed CRC bit ends with a smaller metric than the reported one), "fourth" (see
    # holds_fourth), "third" (see OddBitDecoder) or "copy3" (the DCI is lost when repetition copy 3 is
    # set to 0); the noise is drawn again until the model shows that property. span keeps the DCI on
    # e-positions first to end - 1 and sets every other LLR of the candidate to 0. faded (first, end,
    # snr) sends e-positions first to end - 1 at another SNR.
    def send(self, carrier, space, level, m, size_index, rnti_index, snr=HIGH_SNR, payload=None, note="", want=None,
             span=None, faded=None):
        self.transmissions.append(dict(carrier=carrier, space=space, level=level, m=m, size_index=size_index,
                                       rnti_index=rnti_index, snr=snr, payload=payload, note=note, want=want,
                                       span=span, faded=faded))

    def expect(self, carrier, space, level, m, size_index, outcome, final_metric=None):
        self.expectations.append((carrier, space, level, m, size_index, outcome, final_metric))

    def constant(self, carrier, space, level, m, value, note=""):
        self.fills.append(dict(carrier=carrier, space=space, level=level, m=m, value=value, note=note))

    def find(self, decodings, carrier, space, level, m, size_index=None):
        for decoding in decodings:
            if (decoding.carrier, decoding.space, decoding.level, decoding.m) == (carrier, space, level, m) \
                    and (size_index is None or decoding.size_index == size_index):
                return decoding
        raise ValueError("%s: no decoding for carrier %d, space %d, AL %d, m %d" % (self.name, carrier, space, level, m))

    def build(self):
        self.register_image = reg.apply_writes(self.writes())
        decodings, _ = enumerate_slot(self.register_image, limit=None)
        image = np.zeros(BUFFER_SIZE, dtype=np.uint8)
        occupied = set()
        for c, config in self.carriers.items():
            for p in config["coresets"]:
                coreset = reg.carrier_config(self.register_image, c)["coresets"][p]
                addresses = coreset_addresses(coreset)
                assert not occupied & set(addresses), "%s: CORESETs overlap in the buffer" % self.name
                occupied.update(addresses)
                noise_fill(image, addresses, self.rng, 10.0)
        for entry in self.fills:
            decoding = self.find(decodings, entry["carrier"], entry["space"], entry["level"], entry["m"])
            constant_fill(image, candidate_addresses(decoding.coreset, decoding.first_cce, decoding.level), entry["value"])
        self.sent = []
        used = []
        for entry in self.transmissions:
            decoding = self.find(decodings, entry["carrier"], entry["space"], entry["level"], entry["m"],
                                 entry["size_index"])
            addresses = candidate_addresses(decoding.coreset, decoding.first_cce, decoding.level)
            for earlier, earlier_addresses in used:
                if earlier_addresses & set(addresses):
                    earlier["overwritten"] = True
            used.append((entry, set(addresses)))
            for attempt in range(SEARCH_ATTEMPTS):
                payload = entry["payload"]
                if payload is None:
                    payload = self.rng.integers(0, 2, decoding.a).tolist()
                bits = transmit_bits(payload, decoding.rnti[entry["rnti_index"]], decoding)
                modulate(image, addresses, bits, self.rng, *entry["snr"])
                if entry["faded"] is not None:
                    first, end, snr = entry["faded"]
                    modulate(image, addresses[first:end], bits[first:end], self.rng, *snr)
                if entry["span"] is not None:
                    first, end = entry["span"]
                    constant_fill(image, addresses[:first] + addresses[end:], 0)
                if entry["want"] is None or shows(entry["want"], decoding, addresses, image, payload):
                    break
            else:
                raise ValueError("%s: no noise draw with property %s for carrier %d, space %d, AL %d, m %d"
                                 % (self.name, entry["want"], entry["carrier"], entry["space"], entry["level"], entry["m"]))
            self.sent.append((decoding, entry, payload))
        self.image = image
        self.outcomes, self.beats, self.overflow = run_slot(image, self.register_image, trace=True)
        for carrier, space, level, m, size_index, outcome, final_metric in self.expectations:
            result = next(o.result for o in self.outcomes if key(o.decoding) == (carrier, space, level, m, size_index))
            assert result.outcome == outcome, "%s: outcome of carrier %d ss %d AL %d m %d" % (self.name, carrier, space, level, m)
            if final_metric is not None:
                assert min(result.trace[-1][1]) == final_metric, "%s: final metric moved" % self.name

    # OUTPUT FILES

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "llr.hex", "w") as out:
            out.write("".join("%02x\n" % value for value in self.image))
        with open(folder / "regs.hex", "w") as out:
            out.write("".join("%04x%08x\n" % (address, data) for address, data in self.writes()))
        with open(folder / "expect.hex", "w") as out:
            out.write("".join("%x%016x\n" % (int(last), data) for last, data in self.beats))
        with open(folder / "decodings.txt", "w") as out:
            out.write(decodings_table(self.outcomes))
        with open(folder / "fills.txt", "w") as out:
            out.write(fills_table(self.outcomes))
        with open(folder / "config.txt", "w") as out:
            out.write(self.summary())

    def summary(self):
        lines = ["case %s" % self.name, ""]
        lines.append("THRESHOLD %04x, CARRIER_ENABLE %x" % (self.threshold, sum(1 << c for c in self.carriers)))
        for c, config in sorted(self.carriers.items()):
            lines.append("carrier %d: slot %d, RNTI %s" % (c, config["slot"], " ".join("%04x" % r for r in config["rnti"])))
            for p, cs in sorted(config["coresets"].items()):
                kind = "interleaved, bundle %d, R %d, shift %d" % (cs["bundle"], cs["rows"], cs["shift"]) \
                    if cs["interleaved"] else "non-interleaved"
                lines.append("  CORESET %d: %d RB, %d symbols, %s, n_ID %d, base %04x"
                             % (p, cs["n_rb"], cs["duration"], kind, cs["n_id"], cs["base"]))
            for s, ss in sorted(config["spaces"].items()):
                lines.append("  search space %d: %s, CORESET %d, RNTI mask %x, M %s, sizes %s"
                             % (s, "USS" if ss["ue_specific"] else "CSS", ss["coreset"], ss["rnti_mask"],
                                "/".join(str(v) for v in ss["counts"]), "/".join(str(v) for v in ss["sizes"])))
        lines.append("")
        lines.append("transmitted DCIs (later ones overwrite earlier ones on overlapping REGs):")
        for decoding, entry, payload in self.sent:
            result = next((o.result for o in self.outcomes if key(o.decoding) == key(decoding)), None)
            if result is None:
                got = "not decoded"
            elif result.detected:
                got = "detected" if result.payload == payload else "detected with another payload"
            else:
                got = OUTCOME_NAMES[result.outcome]
            lines.append("  carrier %d ss %d AL %2d m %d size %d CCE %2d RNTI %d amplitude %.0f sigma %.0f: %s%s"
                         % (decoding.carrier, decoding.space, decoding.level, decoding.m, decoding.size_index,
                            decoding.first_cce, entry["rnti_index"], entry["snr"][0], entry["snr"][1], got,
                            (", " + entry["note"]) if entry["note"] else "")
                         + (", partly overwritten by a later DCI" if entry.get("overwritten") else ""))
        for entry in self.fills:
            lines.append("  carrier %d ss %d AL %d m %d: every LLR %d%s" % (entry["carrier"], entry["space"], entry["level"],
                                                                        entry["m"], entry["value"],
                                                                        (", " + entry["note"]) if entry["note"] else ""))
        lines.append("")
        lines.append(outcome_totals(self.outcomes, self.overflow))
        return "\n".join(lines) + "\n"


def shows(want, decoding, addresses, image, payload):
    d = recover(decoding, fill(decoding, addresses), image)
    arguments = (decoding.n, decoding.k, decoding.e, decoding.mode, decoding.rnti, decoding.rnti_mask, decoding.threshold)
    decoder = ListDecoder(*arguments)
    result = decoder.run(d)
    if not result.detected or result.payload != payload:
        return False
    if want == "list":
        short = decode(d, *arguments, list_size=2)
        return not short.detected or short.payload != payload
    if want == "fourth":
        return holds_fourth(decoder)
    if want == "copy3":
        cleared = image.copy()
        constant_fill(cleared, addresses[3 * decoding.n:], 0)
        other = decode(recover(decoding, fill(decoding, addresses), cleared), *arguments)
        return not other.detected or other.payload != payload
    if want == "third":
        other = OddBitDecoder(*arguments, entry=2).run(d)
        return (other.detected, other.rnti_index, other.payload) != (result.detected, result.rnti_index, payload)
    reported = min(path.metric for path in decoder.paths if not path.fail)
    return any(path.fail and path.metric < reported for path in decoder.paths)


def holds_fourth(decoder):
    # The partial sums of the left 64-bit half of a 128-bit node are used again when the decoder moves
    # right at the 256-bit or 512-bit node above, unless the 128-bit node is the last one of the code. The
    # reported path must have been the last list entry after the final information bit of such a half.
    reported = min((path for path in decoder.paths if not path.fail), key=lambda path: path.metric)
    for start in range(0, decoder.n - 128, 128):
        count = sum(1 for position in decoder.info if position < start + 64)
        if count and reported.ranks[count - 1] == decoder.list_size - 1:
            return True
    return False


# The odd bit of a size-2 node takes g(a, b, 0) or g(a, b, 1), both worked out by the parent entry before
# the even decision. This decoder clears bit 1 of the magnitude of g(a, b, 0) for the children of one
# list entry, so a DCI whose result moves under it depends on those LLRs of that entry exactly.
class OddBitDecoder(ListDecoder):
    def __init__(self, *arguments, entry):
        super().__init__(*arguments)
        self.entry = entry
        self.parents = None

    def information_leaf(self, position):
        candidates = sorted((min(METRIC_LIMIT, path.metric + self.penalty(path.alpha[1][0], value)), 2 * p + value)
                            for p, path in enumerate(self.paths) for value in (0, 1))
        self.parents = [index // 2 for _, index in candidates[:self.list_size]]
        super().information_leaf(position)

    def node(self, size, start):
        if size != 2:
            super().node(size, start)
            return
        for path in self.paths:
            alpha = path.alpha[2]
            path.alpha[1] = f_function(alpha[:1], alpha[1:])
        self.parents = None
        self.node(1, start)

        parents = self.parents if self.parents is not None else range(len(self.paths))
        for path, parent in zip(self.paths, parents):
            alpha = path.alpha[2]
            path.left[2] = path.beta[1].copy()
            path.alpha[1] = g_function(alpha[:1], alpha[1:], path.left[2])
            if parent == self.entry and path.left[2][0] == 0:
                llr = int(path.alpha[1][0])
                magnitude = abs(llr) & ~2
                path.alpha[1] = np.array([magnitude if llr >= 0 else -magnitude], dtype=np.int32)
        self.node(1, start + 1)

        for path in self.paths:
            right = path.beta[1]
            path.beta[2] = np.concatenate([path.left[2] ^ right, right])


def key(decoding):
    return decoding.carrier, decoding.space, decoding.level, decoding.m, decoding.size_index


def decodings_table(outcomes):
    lines = ["# carrier ss AL m size first_cce N E K rm outcome rnti payload"]
    for outcome in outcomes:
        d = outcome.decoding
        r = outcome.result
        lines.append("%d %d %2d %d %d %2d %3d %4d %3d %-5s %-10s %d %s"
                     % (d.carrier, d.space, d.level, d.m, d.size_index, d.first_cce, d.n, d.e, d.k, MODE_NAMES[d.mode],
                        OUTCOME_NAMES[r.outcome], r.rnti_index, bits_hex(r.payload)))
    return "\n".join(lines) + "\n"


def fills_table(outcomes):
    lines = ["# decoding address group lane count copy last end"]
    for index, outcome in enumerate(outcomes):
        for beat in outcome.beats:
            lines.append("%d %04x %2d %2d %2d %d %d %d" % (index, beat.address, beat.group, beat.lane, beat.count,
                                                          beat.copy, int(beat.last), int(beat.end)))
    return "\n".join(lines) + "\n"


def outcome_totals(outcomes, overflow):
    counts = {name: 0 for name in OUTCOME_NAMES.values()}
    for outcome in outcomes:
        counts[OUTCOME_NAMES[outcome.result.outcome]] += 1
    return "%d decodings: %s; list overflow %d" % (len(outcomes), ", ".join("%s %d" % item for item in counts.items()),
                                                   int(overflow))


# CASES

def case_basic():
    case = Case("basic", seed=101)
    case.carrier(0, slot=5, rnti=[0x4601, 0x1F2E, 0x3C4B, 0x5A69])
    case.coreset(0, 0, n_rb=96, duration=1, base=0x0100, n_id=500)
    case.space(0, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[4, 2, 2, 0, 0], sizes=[40, 60])
    case.send(0, 0, 1, 1, 0, 0)
    case.send(0, 0, 2, 1, 1, 0)
    case.send(0, 0, 4, 0, 0, 0)
    case.send(0, 0, 1, 3, 1, 0, snr=(5.0, 10.0), note="low SNR")
    return case


def case_interleaved():
    case = Case("interleaved", seed=202)
    case.carrier(0, slot=17, rnti=[0x7A31, 0xFFFF, 0x0000, 0x0000])
    case.coreset(0, 0, n_rb=48, duration=1, base=0x0400, n_id=1, interleaved=True, bundle=2, rows=2, shift=5)
    case.coreset(0, 1, n_rb=24, duration=2, base=0x1000, n_id=2, interleaved=True, bundle=2, rows=3, shift=7)
    case.space(0, 0, coreset=0, ue_specific=False, rnti_mask=0x2, counts=[0, 0, 2, 1, 0], sizes=[40, 0])
    case.space(0, 1, coreset=1, ue_specific=True, rnti_mask=0x1, counts=[2, 2, 0, 0, 0], sizes=[40, 50])
    case.carrier(1, slot=33, rnti=[0x2C0D, 0xFFFF, 0xFFFE, 0x0000])
    case.coreset(1, 0, n_rb=36, duration=3, base=0x2000, n_id=77, interleaved=True, bundle=3, rows=6, shift=100)
    case.coreset(1, 2, n_rb=18, duration=3, base=0x3000, n_id=1000, interleaved=True, bundle=6, rows=3, shift=201)
    case.space(1, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[0, 2, 2, 0, 0], sizes=[30, 0])
    case.space(1, 2, coreset=2, ue_specific=False, rnti_mask=0x6, counts=[0, 0, 2, 1, 0], sizes=[40, 0])
    case.send(0, 0, 8, 0, 0, 1)
    case.send(0, 1, 2, 1, 1, 0)
    case.send(0, 1, 1, 1, 0, 0)
    case.send(1, 0, 4, 0, 0, 0)
    case.send(1, 2, 4, 1, 0, 2)
    return case


def case_workload():
    case = Case("workload", seed=303)
    for c in range(4):
        case.carrier(c, slot=10 + 20 * c, rnti=[0x1000 + 0x1111 * c, 0xFFFF, 0xFFFE, 0x0000])
        case.coreset(c, 0, n_rb=96, duration=2, base=0x1000 * c, n_id=10 * c + 3,
                     interleaved=bool(c % 2), bundle=6, rows=2, shift=c)
        case.space(c, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[0, 0, 8, 4, 2], sizes=[140, 0])
        case.space(c, 1, coreset=0, ue_specific=False, rnti_mask=0x2, counts=[0, 0, 4, 2, 0], sizes=[140, 0])
    case.send(0, 0, 4, 0, 0, 0)
    case.send(0, 1, 8, 1, 0, 1)
    case.send(1, 0, 16, 0, 0, 0)
    case.send(1, 1, 4, 0, 0, 1)
    case.send(2, 0, 8, 2, 0, 0)
    case.send(2, 0, 4, 5, 0, 0, snr=(6.0, 9.0), note="low SNR")
    case.send(3, 0, 16, 1, 0, 0)
    case.send(3, 1, 4, 0, 0, 1)
    return case


def case_extremes():
    case = Case("extremes", seed=404)
    case.carrier(0, slot=0, rnti=[0x00F6, 0x0001, 0xFFF0, 0x8000])
    case.coreset(0, 0, n_rb=96, duration=3, base=0x0200, n_id=0)
    case.coreset(0, 2, n_rb=96, duration=3, base=0x1800, n_id=65535)
    case.space(0, 0, coreset=0, ue_specific=True, rnti_mask=0xF, counts=[2, 0, 0, 0, 1], sizes=[12, 84])
    case.space(0, 1, coreset=2, ue_specific=True, rnti_mask=0x1, counts=[1, 2, 0, 0, 1], sizes=[85, 140])
    case.carrier(1, slot=1, rnti=[0xFFEF, 0x0000, 0x0000, 0x0000])
    case.coreset(1, 0, n_rb=96, duration=2, base=0x3000, n_id=123, interleaved=True, bundle=6, rows=2, shift=0)
    case.space(1, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[2, 2, 0, 0, 1], sizes=[23, 24])
    case.space(1, 3, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[0, 2, 0, 0, 0], sizes=[70, 71])
    case.carrier(2, slot=79, rnti=[0xFFF2, 0x0000, 0x0000, 0x0000])
    case.coreset(2, 1, n_rb=6, duration=3, base=0xFFD0, n_id=999)
    case.space(2, 2, coreset=1, ue_specific=True, rnti_mask=0x1, counts=[3, 1, 2, 0, 0], sizes=[12, 0])
    case.send(0, 0, 1, 0, 0, 3, note="N 128 puncturing, K 36")
    case.send(0, 0, 1, 1, 1, 2, note="N 128 shortening, K = E")
    case.send(0, 0, 16, 0, 1, 0, note="repetition 3.375 copies, A 84")
    case.send(0, 1, 2, 0, 1, 0, note="N 256 shortening, A 140")
    case.send(0, 1, 16, 0, 1, 0, note="repetition, A 140")
    case.send(1, 0, 1, 0, 0, 0, note="K 47 puncturing")
    case.send(1, 0, 1, 1, 1, 0, note="K 48 shortening")
    case.send(1, 3, 2, 0, 0, 0, note="K 94 puncturing at N 256")
    case.send(1, 3, 2, 1, 1, 0, note="K 95 shortening at N 256")
    case.send(2, 2, 1, 2, 0, 0, note="slot 79, buffer address wraps")
    return case


def case_early_reject():
    # The AL 4 m 1 DCI ends with a smallest metric of exactly 250, so it must pass this threshold
    case = Case("early_reject", seed=505, threshold=250)
    case.carrier(0, slot=42, rnti=[0x3A3A, 0x0000, 0x0000, 0x0000])
    case.coreset(0, 0, n_rb=48, duration=2, base=0x0800, n_id=300)
    case.space(0, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[4, 4, 2, 1, 1], sizes=[40, 0])
    case.send(0, 0, 4, 0, 0, 0, snr=(8.0, 8.0), note="medium SNR")
    case.send(0, 0, 4, 1, 0, 0, snr=(8.0, 8.0), note="medium SNR")
    case.send(0, 0, 2, 3, 0, 0)
    case.constant(0, 0, 1, 1, 0, note="all-zero LLRs, every sort is a tie")
    case.expect(0, 0, 4, 1, 0, DETECTED, final_metric=250)
    case.expect(0, 0, 4, 0, 0, REJECT_THRESHOLD)
    case.expect(0, 0, 1, 1, 0, REJECT_CRC)
    return case


def case_rnti():
    case = Case("rnti", seed=606)
    case.carrier(0, slot=9, rnti=[0x4601, 0xFFFF, 0xFFFE, 0x0123])
    case.coreset(0, 0, n_rb=96, duration=2, base=0x0000, n_id=7)
    case.space(0, 0, coreset=0, ue_specific=False, rnti_mask=0xE, counts=[0, 0, 2, 1, 0], sizes=[40, 0])
    case.space(0, 1, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[0, 4, 2, 0, 0], sizes=[44, 0])
    case.space(0, 2, coreset=0, ue_specific=False, rnti_mask=0x2, counts=[0, 0, 4, 0, 0], sizes=[40, 0])
    case.carrier(1, slot=9, rnti=[0x5000, 0x0001, 0x0002, 0x5000])
    case.coreset(1, 0, n_rb=24, duration=1, base=0x4000, n_id=8)
    case.space(1, 0, coreset=0, ue_specific=True, rnti_mask=0x9, counts=[0, 2, 0, 0, 0], sizes=[36, 0])
    case.space(1, 1, coreset=0, ue_specific=True, rnti_mask=0x8, counts=[0, 2, 0, 0, 0], sizes=[37, 0])
    # Search space 2 allows SI-RNTI only, which differs from P-RNTI in the last bit. A list path
    # that flips that CRC bit survives at a metric of 127, so the DCI is also reported as SI-RNTI.
    case.send(0, 0, 4, 1, 0, 2, note="P-RNTI in CSS, n_RNTI 0, also seen as SI-RNTI in search space 2")
    case.send(0, 0, 8, 0, 0, 1, note="SI-RNTI in CSS")
    case.send(0, 1, 2, 3, 0, 0, note="C-RNTI in USS")
    case.send(0, 1, 4, 1, 0, 3, note="RNTI 3 outside the USS mask")
    case.send(0, 2, 4, 3, 0, 3, note="RNTI 3 outside the CSS mask")
    case.send(1, 0, 2, 0, 0, 3, note="RNTI 0 and 3 equal")
    case.send(1, 1, 2, 1, 0, 3, note="mask holds RNTI 3 only")
    case.expect(0, 0, 4, 1, 0, DETECTED)
    case.expect(0, 2, 4, 2, 0, DETECTED)
    case.expect(0, 1, 4, 1, 0, REJECT_CRC)
    case.expect(0, 2, 4, 3, 0, REJECT_CRC)
    return case


def case_overlap():
    case = Case("overlap", seed=707)
    case.carrier(0, slot=3, rnti=[0x6B2D, 0xFFFF, 0x0000, 0x0000])
    case.coreset(0, 0, n_rb=48, duration=2, base=0x0200, n_id=41)
    case.space(0, 0, coreset=0, ue_specific=False, rnti_mask=0x3, counts=[0, 4, 2, 2, 1], sizes=[40, 0])
    case.space(0, 1, coreset=0, ue_specific=True, rnti_mask=0x3, counts=[0, 4, 2, 2, 0], sizes=[40, 0])
    case.carrier(1, slot=61, rnti=[0x0B0B, 0xFFFF, 0x0000, 0x0000])
    case.coreset(1, 1, n_rb=96, duration=1, base=0x2000, n_id=902)
    case.space(1, 0, coreset=1, ue_specific=False, rnti_mask=0x2, counts=[0, 0, 0, 2, 1], sizes=[40, 0])
    case.space(1, 1, coreset=1, ue_specific=True, rnti_mask=0x3, counts=[0, 0, 0, 2, 0], sizes=[40, 0])
    case.send(0, 1, 4, 0, 0, 0, note="USS")
    case.send(0, 0, 2, 0, 0, 1, note="CSS")
    case.send(1, 0, 16, 0, 0, 1, note="AL 16, its first half is a whole codeword for the AL 8 candidate on CCE 0")
    case.expect(1, 0, 8, 0, 0, DETECTED)
    case.expect(1, 1, 8, 0, 0, REJECT_CRC)
    return case


def case_overflow():
    case = Case("overflow", seed=808)
    for c in range(4):
        case.carrier(c, slot=2 * c + 1, rnti=[0x2200 + c, 0xFFFF, 0x0000, 0x0000])
        case.coreset(c, 0, n_rb=96, duration=1, base=0x0800 * c, n_id=c)
        for s in range(4):
            counts = [8, 5, 0, 0, 0] if (c, s) == (0, 0) else [8, 0, 0, 0, 0]
            sizes = [20, 100] if (c, s) == (0, 0) else [20, 30]
            case.space(c, s, coreset=0, ue_specific=bool(s % 2), rnti_mask=0x3, counts=counts, sizes=sizes)
    case.send(0, 0, 2, 3, 0, 0, note="the 255th decoding")
    case.send(0, 0, 2, 4, 1, 0, note="past the 255th decoding")
    case.expect(0, 0, 2, 3, 0, DETECTED)
    return case


def dense_case(name, seed, repetition):
    # Every decoding carries a DCI: each search space has one aggregation level and one size on a CORESET
    # of its own, and its candidates never share a CCE
    case = Case(name, seed=seed)
    rntis = [[0x4B3D, 0x0A51, 0x7E02, 0xC3C3], [0xB00F, 0x3141, 0x5926, 0x0001],
             [0x7FFF, 0x8000, 0x2468, 0xE4E4], [0x96A5, 0x1F1F, 0x0C0C, 0xF00D]]
    coresets = [
        [dict(n_rb=96, duration=2, base=0x0000, n_id=17),
         dict(n_rb=48, duration=3, base=0x0E00, n_id=40000, interleaved=True, bundle=3, rows=2, shift=5),
         dict(n_rb=96, duration=1, base=0x1900, n_id=2, interleaved=True, bundle=6, rows=2, shift=1)],
        [dict(n_rb=96, duration=2, base=0x4000, n_id=1023, interleaved=True, bundle=6, rows=2, shift=7),
         dict(n_rb=72, duration=1, base=0x4E00, n_id=555, interleaved=True, bundle=2, rows=3, shift=40),
         dict(n_rb=48, duration=2, base=0x5400, n_id=32768, interleaved=True, bundle=2, rows=6, shift=9)],
        [dict(n_rb=96, duration=2, base=0x8000, n_id=65535, interleaved=True, bundle=2, rows=6, shift=3),
         dict(n_rb=90, duration=3, base=0x8E00, n_id=12345, interleaved=True, bundle=6, rows=3, shift=100),
         dict(n_rb=48, duration=2, base=0xA200, n_id=4660)],
        [dict(n_rb=96, duration=3, base=0xC000, n_id=21845, interleaved=True, bundle=3, rows=6, shift=200),
         dict(n_rb=36, duration=2, base=0xD500, n_id=43690),
         dict(n_rb=96, duration=2, base=0xDB00, n_id=7, interleaved=True, bundle=6, rows=2, shift=0)]]
    # (CORESET, UE-specific, RNTI mask, level, M, A, amplitude of the noisy DCIs at sigma 8)
    spaces = [
        [(0, True, 0x1, 4, 8, 140, 4.5), (1, False, 0x6, 1, 8, 20, 8.0), (2, True, 0xF, 8, 2, 90, 4.0)],
        [(0, True, 0x9, 4, 8, 100, 6.0), (1, True, 0x7, 1, 8, 47, 10.0), (2, False, 0x2, 16, 1, 140, 3.5)],
        [(0, False, 0x3, 4, 8, 64, 4.5), (1, False, 0xE, 1, 8, 33, 9.0), (2, True, 0x5, 2, 4, 60, 7.0)],
        [(0, True, 0xB, 4, 8, 121, 4.5), (1, True, 0xF, 1, 8, 12, 7.0), (2, True, 0x8, 2, 8, 72, 7.0)]]
    if repetition:
        spaces[2][2] = (2, True, 0x5, 8, 2, 60, 3.5)
        spaces[3][2] = (2, True, 0x8, 8, 4, 72, 3.5)
    for c in range(4):
        case.carrier(c, slot=[13, 27, 54, 71][c], rnti=rntis[c])
        for p, settings in enumerate(coresets[c]):
            case.coreset(c, p, **settings)
        for s, (p, ue_specific, mask, level, count, size, amplitude) in enumerate(spaces[c]):
            counts = [0] * 5
            counts[(1, 2, 4, 8, 16).index(level)] = count
            case.space(c, s, coreset=p, ue_specific=ue_specific, rnti_mask=mask, counts=counts, sizes=[size, 0])
            members = [r for r in range(4) if (mask >> r) & 1]
            for m in range(count):
                rnti_index = members[(m + c) % len(members)]
                want = None
                noisy = (m + s + c) % 3 != 0 if repetition else (m + s + c) % 3 == 1
                if noisy and size <= 100:
                    want = "list" if (m + c) % 2 else "failed"
                snr = (amplitude, 8.0) if want else HIGH_SNR
                note = {None: "", "list": "lost at list size 2", "failed": "a failed path ends ahead"}[want]
                case.send(c, s, level, m, 0, rnti_index, snr=snr, want=want, note=note)
    return case


def case_dense():
    return dense_case("dense", 909, repetition=False)


def case_dense_repetition():
    return dense_case("dense_repetition", 909, repetition=True)


def case_copies():
    # Each AL 16 DCI is sent on one repetition copy only, so its decoding rests on that copy's descrambling
    case = Case("copies", seed=1010)
    case.carrier(0, slot=38, rnti=[0x51C7, 0x0000, 0x0000, 0x0000])
    case.coreset(0, 0, n_rb=96, duration=3, base=0x0600, n_id=2021)
    case.space(0, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[0, 0, 0, 0, 3], sizes=[52, 0])
    for m, copy in enumerate((2, 1, 0)):
        case.send(0, 0, 16, m, 0, 0, span=(512 * copy, 512 * copy + 512), note="copy %d alone" % copy)
    return case


def case_fourth():
    case = Case("fourth", seed=1111)
    for c in range(2):
        case.carrier(c, slot=21 + c, rnti=[0x2E5B + 0x0101 * c, 0x0000, 0x0000, 0x0000])
        case.coreset(c, 0, n_rb=96, duration=2, base=0x2000 + 0x1000 * c, n_id=60 + c)
        case.space(c, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[0, 0, 8, 0, 0], sizes=[140, 0])
        for m in range(8):
            case.send(c, 0, 4, m, 0, 0, snr=(7.0, 8.0), want="fourth", note="reported path was the fourth entry")
    return case


def case_bundle_rows():
    # Interleaver size 6, with first bundles in every row of their column
    case = Case("bundle_rows", seed=1212)
    case.carrier(0, slot=17, rnti=[0x3D21, 0x0000, 0x0000, 0x0000])
    case.coreset(0, 0, n_rb=36, duration=1, base=0x0400, n_id=311, interleaved=True, bundle=6, rows=6, shift=2)
    case.coreset(0, 1, n_rb=24, duration=2, base=0x0A00, n_id=312, interleaved=True, bundle=2, rows=6, shift=5)
    case.coreset(0, 2, n_rb=36, duration=3, base=0x1000, n_id=313, interleaved=True, bundle=3, rows=6, shift=7)
    for s, (count, size) in enumerate(((6, 20), (8, 24), (8, 28))):
        case.space(0, s, coreset=s, ue_specific=False, rnti_mask=0x1, counts=[count, 0, 0, 0, 0], sizes=[size, 0])
        for m in range(count):
            case.send(0, s, 1, m, 0, 0)
    return case


def case_copy_three():
    # Positions y(0) to y(191) come from repetition copy 3 alone at high SNR and the rest from copy 2 at
    # low SNR, so the decoding rests on copy 3
    case = Case("copy_three", seed=1313)
    for c in range(2):
        case.carrier(c, slot=44 + c, rnti=[0x62A9 + 0x1111 * c, 0x0000, 0x0000, 0x0000])
        case.coreset(c, 0, n_rb=96, duration=3, base=0x2000 * c, n_id=1500 + c)
        case.space(c, 0, coreset=0, ue_specific=bool(c), rnti_mask=0x1, counts=[0, 0, 0, 0, 3], sizes=[100 + 20 * c, 0])
        for m in range(3):
            case.send(c, 0, 16, m, 0, 0, span=(1216, 1728), faded=(1216, 1536, (3.0, 8.0)), want="copy3",
                      note="copy 3 at high SNR, the end of copy 2 at low SNR")
    return case


def case_third():
    case = Case("third", seed=1414)
    for c in range(2):
        case.carrier(c, slot=30 + c, rnti=[0x1C3B + 0x2222 * c, 0x0000, 0x0000, 0x0000])
        case.coreset(c, 0, n_rb=48, duration=1, base=0x0800 * c, n_id=70 + c)
        case.space(c, 0, coreset=0, ue_specific=True, rnti_mask=0x1, counts=[8, 0, 0, 0, 0], sizes=[20, 0])
        for m in range(8):
            case.send(c, 0, 1, m, 0, 0, snr=(6.0, 8.0), want="third", note="rests on the third entry's odd-bit LLRs")
    return case


CASES = [case_basic, case_interleaved, case_workload, case_extremes, case_early_reject, case_rnti, case_overlap,
         case_overflow, case_dense, case_dense_repetition, case_copies, case_fourth]
EXTRA_CASES = [case_bundle_rows, case_copy_three, case_third]


# COMMANDS

def read_case(folder):
    image = np.array([int(line, 16) for line in open(folder / "llr.hex")], dtype=np.uint8)
    writes = [(int(line[:4], 16), int(line[4:12], 16)) for line in open(folder / "regs.hex")]
    return image, reg.apply_writes(writes)


def summarize(folder, trace, list_size):
    image, registers = read_case(folder)
    outcomes, beats, overflow = run_slot(image, registers, list_size=list_size, trace=trace)
    print(decodings_table(outcomes), end="")
    print(outcome_totals(outcomes, overflow))
    expected = ["%x%016x" % (int(last), data) for last, data in beats]
    committed = [line.strip() for line in open(folder / "expect.hex")]
    print("expect.hex %s" % ("matches" if expected == committed else "DIFFERS"))
    if trace:
        for index, outcome in enumerate(outcomes):
            for position, metrics in outcome.result.trace:
                print("trace %d u%d %s" % (index, position, " ".join(str(m) for m in metrics)))
    return 0 if expected == committed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", metavar="CASE", help="decode a committed case and print its outcomes")
    parser.add_argument("--trace", action="store_true", help="with --summary, print path metrics after each information bit")
    parser.add_argument("--list-size", type=int, default=4, help="with --summary, decode with this list size")
    parser.add_argument("--check", action="store_true", help="regenerate in a scratch folder and compare")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--extra-out", type=Path, default=EXTRA_DIR, help="folder of the cases that the bench adds")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    arguments = parser.parse_args()

    if arguments.summary:
        return summarize(arguments.out / arguments.summary, arguments.trace, arguments.list_size)

    scratch = Path(tempfile.mkdtemp()) if arguments.check else None
    status = 0
    for makers, folder, label in ((CASES, arguments.out, "cases"), (EXTRA_CASES, arguments.extra_out, "extra")):
        target = scratch / label if scratch else folder
        for make in makers:
            case = make()
            if arguments.case and case.name not in arguments.case:
                continue
            case.build()
            case.write(target / case.name)
            print(outcome_totals(case.outcomes, case.overflow).replace("decodings", "decodings in " + case.name, 1))
            if arguments.check:
                for name in ("llr.hex", "regs.hex", "expect.hex", "decodings.txt", "fills.txt", "config.txt"):
                    if not filecmp.cmp(target / case.name / name, folder / case.name / name, shallow=False):
                        print("  %s differs from the committed file" % name)
                        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
