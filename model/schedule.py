"""Decode cycles of one decoding that runs to its final search (no early rejection).

A cycle model of the engine's node schedule (the plan, "Decode schedule and cycle budget" and
"Rate-0 nodes"): the frozen-set walk and the CRC set-up, the tree walk in which a node of size 8 or
more whose bits are all frozen is not descended, the leaves of 8 bits with one step a frozen bit and
two an information bit, the information-bit queue that a leaf waits for, the drain and the final search.
Each step below is one core cycle, and the value returned is the one that the result header and the
DCI header carry (bits 43:33 and 28:18 in the interface specification).

The model knows nothing of LLRs: a decoding that is not rejected early takes the same number of cycles
whatever its data.
"""
import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import polar, tables  # noqa: E402

LIST_SIZE = 4

PHASE_IDLE, PHASE_SETUP, PHASE_RUN, PHASE_DRAIN, PHASE_FINAL, PHASE_RESULT = range(6)

# Leaf steps that decide a bit, and the bit of the leaf they decide
DECISION_STEPS = {3: 0, 4: 1, 7: 2, 8: 3, 13: 4, 14: 5, 17: 6, 18: 7}

CRC_INIT_CYCLES = 24
QUEUE_FETCH_LIMIT = 12          # the queue fetches a row while it holds at most this many entries
LEAF_LAST_STEP = 18


def reliability_rows():
    # indices below 512, most reliable first, two a row
    order = [int(q) for q in reversed(tables.RELIABILITY) if q < 512]
    return [(order[2 * r], order[2 * r + 1]) for r in range(256)]


def interleaver_rows():
    pattern = [int(v) for v in tables.INTERLEAVER_MAX]
    return [(pattern[2 * r], pattern[2 * r + 1]) for r in range(len(pattern) // 2)]


def has_info(mask, level, pos):
    size = 1 << level
    start = (pos >> level) << level
    return any(mask[start:start + size])


def decode_cycles(n, k, e, mode, list_size=LIST_SIZE, trace=False):
    """Decode cycles of a decoding of a code (N, K, E, rate matching) that ends after its final search."""
    log_n = n.bit_length() - 1
    root_level = log_n
    excluded = polar.prefrozen(n, e, mode)
    rel_rows = reliability_rows()
    il_rows = interleaver_rows()
    skip = tables.INTERLEAVER_MAX_LENGTH - k

    # FROZEN-SET WALK: two indices a cycle in reliability order until K are found
    fs = dict(walking=True, row=0, valid=False, last=False, data=(0, 0), found=0, done=False)
    mask = [0] * 512

    def eligible(index):
        return index < n and index not in excluded

    # INFORMATION QUEUE: two interleaver entries a cycle while it holds few enough
    iq = dict(count=0, walking=True, row=0, valid=False, data=(0, 0))

    # CRC SET-UP
    crc = dict(count=0, init=True, ready=False)

    # FINAL SEARCH: one path a cycle
    ps = dict(searching=False, index=0, done=False)

    # NODE SCHEDULE, from the cycle after the start
    ec = dict(phase=PHASE_SETUP, level=root_level, pos=0, root=True, rate0=False, since=0,
              cycles=2, leaf=False, step=0, sub=False, flags=0, pending=False, drain=0,
              decision=False, bit=0, final_start=False, finish=False)

    for _ in range(20000):
        # combinational view of this cycle
        words = 1 << (ec["level"] - 3) if ec["level"] >= 3 else 0
        up_found, up_level = False, 0
        for level in range(8, 2, -1):
            if level >= ec["level"] and level < root_level and not (ec["pos"] >> level) & 1:
                up_found, up_level = True, level
        up_pos = ((ec["pos"] >> up_level) | 1) << up_level
        run_next = ec["phase"] == PHASE_RUN and not ec["leaf"]
        want_f = ec["root"] or (not ec["rate0"] and ec["level"] > 3)
        want_leaf = not ec["root"] and not ec["rate0"] and ec["level"] == 3
        want_up = not ec["root"] and ec["rate0"]
        f_delay = 2 * words - 1 if words > 4 else words + 3
        up_delay = 2 * words - 1
        leaf_word = ec["pos"] >> 3
        leaf_bits = mask[8 * leaf_word:8 * leaf_word + 8]
        step_info = ec["decision"] and leaf_bits_flag(ec["flags"], ec["bit"])
        step_advance = not step_info or ec["sub"]
        leaf_last = ec["leaf"] and ec["step"] == LEAF_LAST_STEP and step_advance
        leaf_closing = ec["leaf"] and ((ec["step"] == LEAF_LAST_STEP and step_info and not ec["sub"]) or
                                       (ec["step"] == LEAF_LAST_STEP - 1 and step_advance and
                                        not leaf_bits_flag(ec["flags"], 7)))
        issue_f = run_next and want_f and (ec["root"] or ec["since"] >= f_delay)
        up_ready = (run_next and want_up and ec["since"] >= up_delay) or leaf_closing
        issue_up = up_ready and up_found
        finish_up = up_ready and not up_found
        enter_leaf = run_next and want_leaf and ec["since"] >= 3 and iq["count"] >= sum(leaf_bits)
        leaf_next = enter_leaf or (ec["leaf"] and not leaf_last)
        if enter_leaf:
            step_next = 0
        elif ec["leaf"] and step_advance:
            step_next = ec["step"] + 1
        else:
            step_next = ec["step"]
        if want_f and not ec["leaf"]:
            query = has_info(mask, ec["level"] - 1, ec["pos"])
        else:
            query = has_info(mask, up_level, up_pos)
        pop = ec["leaf"] and step_info and ec["sub"]

        if trace:
            print(ec["cycles"], ec["phase"], ec["level"], ec["pos"], ec["rate0"], ec["since"], ec["leaf"],
                  ec["step"], iq["count"])

        # FINISH: the cycle count of the header is the count after the finishing edge, plus one
        if ec["finish"]:
            return ec["cycles"] + 1

        # next state
        nfs = dict(fs)
        nfs["valid"] = fs["walking"]
        nfs["last"] = fs["walking"] and fs["row"] == 255
        nfs["data"] = rel_rows[fs["row"]] if fs["row"] < 256 else (0, 0)
        if fs["walking"]:
            nfs["row"] = fs["row"] + 1
            if fs["row"] == 255:
                nfs["walking"] = False
        if fs["valid"] and not fs["done"]:
            index_a, index_b = fs["data"]
            take_a = eligible(index_a) and fs["found"] < k
            take_b = eligible(index_b) and fs["found"] + int(eligible(index_a)) < k
            found = fs["found"] + int(take_a) + int(take_b)
            nfs["found"] = found
            if take_a:
                mask[index_a] = 1
            if take_b:
                mask[index_b] = 1
            if found == k or fs["last"]:
                nfs["done"] = True
                nfs["walking"] = False

        niq = dict(iq)
        fetch = iq["walking"] and iq["count"] <= QUEUE_FETCH_LIMIT
        niq["valid"] = fetch
        niq["data"] = il_rows[iq["row"]] if iq["row"] < len(il_rows) else (0, 0)
        if fetch:
            niq["row"] = iq["row"] + 1
            if iq["row"] == len(il_rows) - 1:
                niq["walking"] = False
        pushes = 0
        if iq["valid"]:
            pushes = int(iq["data"][0] >= skip) + int(iq["data"][1] >= skip)
        niq["count"] = iq["count"] + pushes - int(pop)

        ncrc = dict(crc)
        if crc["init"]:
            ncrc["count"] = crc["count"] + 1
            if crc["count"] == CRC_INIT_CYCLES - 1:
                ncrc["init"] = False
                ncrc["ready"] = True

        nps = dict(ps)
        nps["done"] = False
        if ec["final_start"]:
            nps["searching"], nps["index"] = True, 0
        elif ps["searching"]:
            nps["index"] = ps["index"] + 1
            if ps["index"] == list_size - 1:
                nps["searching"] = False
                nps["done"] = True

        nec = dict(ec)
        nec["final_start"] = False
        nec["finish"] = False
        nec["leaf"] = leaf_next
        nec["step"] = step_next
        if ec["phase"] not in (PHASE_IDLE, PHASE_RESULT) and ec["cycles"] != 0x7FF:
            nec["cycles"] = ec["cycles"] + 1
        if ec["since"] != 0x7F:
            nec["since"] = ec["since"] + 1
        if ec["phase"] == PHASE_SETUP:
            if fs["done"] and crc["ready"]:
                nec["phase"] = PHASE_RUN
        elif ec["phase"] == PHASE_RUN:
            if issue_f:
                nec["level"] = ec["level"] - 1
                nec["root"] = False
                nec["rate0"] = not query
                nec["since"] = 0
            if issue_up:
                nec["level"] = up_level
                nec["pos"] = up_pos
                nec["rate0"] = not query
                nec["since"] = 0
            if finish_up:
                if ec["leaf"]:
                    nec["pending"] = True
                else:
                    nec["phase"], nec["drain"] = PHASE_DRAIN, 0
            if enter_leaf:
                nec["sub"] = False
                nec["flags"] = sum(bit << i for i, bit in enumerate(leaf_bits))
            if ec["leaf"]:
                nec["sub"] = step_info and not ec["sub"]
                if leaf_last and ec["pending"]:
                    nec["phase"], nec["drain"] = PHASE_DRAIN, 0
        elif ec["phase"] == PHASE_DRAIN:
            nec["drain"] = ec["drain"] + 1
            if ec["drain"] == 6:
                nec["phase"] = PHASE_FINAL
                nec["final_start"] = True
        elif ec["phase"] == PHASE_FINAL:
            if ps["done"]:
                nec["phase"] = PHASE_RESULT
                nec["finish"] = True
        nec["decision"] = step_next in DECISION_STEPS and leaf_next
        nec["bit"] = DECISION_STEPS.get(step_next, 0)

        fs, iq, crc, ps, ec = nfs, niq, ncrc, nps, nec
    raise RuntimeError("decoding did not end in the cycle model")


def leaf_bits_flag(flags, bit):
    return bool((flags >> bit) & 1)


def code_cycles(a, aggregation_level):
    """Decode cycles for a payload of A bits at an aggregation level (E = 108 AL, K = A + 24)."""
    k = a + tables.CRC_LENGTH
    e = 108 * aggregation_level
    n = polar.code_length(k, e)
    return decode_cycles(n, k, e, polar.rate_matching_mode(n, k, e))


# TABLE FOR THE TESTBENCH
# One line per aggregation level code (0 to 4 for AL 1 to 16) and A (0 to 255), at 256 * code + A: the
# decode cycles in hex, or 000 where no decoding exists (A outside 12 to 140, or K = A + 24 above E).
TABLE = Path(__file__).resolve().parent.parent / "tests" / "schedule" / "decode_cycles.hex"
A_MIN, A_MAX = 12, 140


def table_lines():
    lines = ["// Decode cycles of a decoding that ends after its final search, at line 256 * (AL code) + A.",
             "// Generated by model/schedule.py, do not edit."]
    for code in range(5):
        level = 1 << code
        for a in range(256):
            valid = A_MIN <= a <= A_MAX and a + tables.CRC_LENGTH <= 108 * level
            lines.append("%03x" % (code_cycles(a, level) if valid else 0))
    return lines


def main():
    parser = argparse.ArgumentParser(description="write or check the testbench's table of decode cycles")
    parser.add_argument("--check", action="store_true", help="compare with the committed table instead of writing it")
    parser.add_argument("--out", type=Path, default=TABLE)
    arguments = parser.parse_args()
    lines = table_lines()
    if arguments.check:
        committed = arguments.out.read_text().splitlines() if arguments.out.exists() else None
        same = committed == lines
        print("%s %s" % (arguments.out, "matches" if same else "DIFFERS from the model"))
        return 0 if same else 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
