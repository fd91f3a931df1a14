from dataclasses import dataclass, field

import numpy as np

from . import crc
from .polar import PUNCTURING, SHORTENING, information_set, interleaver

LLR_LIMIT = 127
METRIC_LIMIT = 65535
RATE0_MIN_SIZE = 8

DETECTED = 0
REJECT_CRC = 1
REJECT_THRESHOLD = 2
CRC_FAILED = 3


@dataclass
class Result:
    outcome: int
    detected: bool
    rnti_index: int
    payload: list
    trace: list = field(default_factory=list)


class Path:
    __slots__ = ("alpha", "left", "beta", "metric", "parity", "fail", "match", "bits", "ranks")

    def clone(self):
        other = Path()
        other.alpha = {size: array.copy() for size, array in self.alpha.items()}
        other.left = {size: array.copy() for size, array in self.left.items()}
        other.beta = {size: array.copy() for size, array in self.beta.items()}
        other.metric = self.metric
        other.parity = self.parity
        other.fail = self.fail
        other.match = self.match
        other.bits = list(self.bits)
        other.ranks = list(self.ranks)
        return other


class Stop(Exception):
    def __init__(self, outcome):
        self.outcome = outcome


def f_function(a, b):
    sign = np.where((a < 0) ^ (b < 0), -1, 1)
    return sign * np.minimum(np.abs(a), np.abs(b))


def g_function(a, b, u):
    return np.clip(np.where(u == 0, b + a, b - a), -LLR_LIMIT, LLR_LIMIT)


def root_llrs(d, n, e, mode):
    """Channel-buffer contents as the decoder reads them at the root."""
    root = np.clip(np.asarray(d, dtype=np.int32), -LLR_LIMIT, LLR_LIMIT).copy()
    if mode == PUNCTURING:
        root[:n - e] = 0
    elif mode == SHORTENING:
        root[e:] = LLR_LIMIT
    return root


class ListDecoder:
    def __init__(self, n, k, e, mode, rnti, rnti_mask, threshold, list_size=4, trace=False):
        assert 2 <= list_size <= 8
        self.n = n
        self.k = k
        self.a = k - 24
        self.e = e
        self.mode = mode
        self.rnti = list(rnti)
        self.rnti_mask = rnti_mask
        self.threshold = threshold
        self.list_size = list_size
        self.tracing = trace
        self.trace = []
        self.info = information_set(n, k, e, mode)
        self.frozen = np.ones(n, dtype=bool)
        self.frozen[self.info] = False
        self.info_rank = {position: rank for rank, position in enumerate(self.info)}
        self.pattern = interleaver(k)
        self.rows = [crc.row(degree) for degree in range(self.a)]

    # LEAF UPDATES

    def penalty(self, llr, value):
        hard = 1 if llr < 0 else 0
        return abs(int(llr)) if value != hard else 0

    def add_metric(self, path, amount):
        path.metric = min(METRIC_LIMIT, path.metric + amount)

    def crc_step(self, path, rank, value):
        index = int(self.pattern[rank])
        if index < self.a:
            if value:
                path.parity ^= self.rows[self.a - 1 - index]
            return
        j = index - self.a
        expected = (path.parity >> (23 - j)) & 1
        if j < 8:
            if value != expected:
                path.fail = True
            return
        keep = 0
        for r in range(4):
            if (path.match >> r) & 1:
                rnti_bit = (self.rnti[r] >> (15 - (j - 8))) & 1
                if value ^ rnti_bit == expected:
                    keep |= 1 << r
        path.match = keep
        if keep == 0:
            path.fail = True

    def frozen_leaf(self, position):
        for path in self.paths:
            self.add_metric(path, self.penalty(path.alpha[1][0], 0))
            path.beta[1] = np.zeros(1, dtype=np.int32)

    def information_leaf(self, position):
        candidates = []
        for p, path in enumerate(self.paths):
            llr = path.alpha[1][0]
            for value in (0, 1):
                metric = min(METRIC_LIMIT, path.metric + self.penalty(llr, value))
                candidates.append((metric, 2 * p + value))
        candidates.sort()
        survivors = []
        for metric, index in candidates[:min(self.list_size, len(candidates))]:
            child = self.paths[index // 2].clone()
            value = index & 1
            child.metric = metric
            child.bits.append(value)
            child.ranks.append(len(survivors))
            child.beta[1] = np.array([value], dtype=np.int32)
            self.crc_step(child, self.info_rank[position], value)
            survivors.append(child)
        self.paths = survivors
        if self.tracing:
            self.trace.append((position, [path.metric for path in self.paths]))
        if all(path.fail for path in self.paths):
            raise Stop(REJECT_CRC)
        if min(path.metric for path in self.paths) > self.threshold:
            raise Stop(REJECT_THRESHOLD)

    # TREE WALK

    def node(self, size, start):
        if size == 1:
            if self.frozen[start]:
                self.frozen_leaf(start)
            else:
                self.information_leaf(start)
            return

        if size >= RATE0_MIN_SIZE and self.frozen[start:start + size].all():
            for path in self.paths:
                alpha = path.alpha[size]
                self.add_metric(path, int(-alpha[alpha < 0].sum()))
                path.beta[size] = np.zeros(size, dtype=np.int32)
            return

        half = size // 2
        for path in self.paths:
            alpha = path.alpha[size]
            path.alpha[half] = f_function(alpha[:half], alpha[half:])
        self.node(half, start)

        for path in self.paths:
            alpha = path.alpha[size]
            path.left[size] = path.beta[half].copy()
            path.alpha[half] = g_function(alpha[:half], alpha[half:], path.left[size])
        self.node(half, start + half)

        for path in self.paths:
            right = path.beta[half]
            path.beta[size] = np.concatenate([path.left[size] ^ right, right])

    # DECODING

    def run(self, d):
        start = Path()
        start.alpha = {self.n: root_llrs(d, self.n, self.e, self.mode)}
        start.left = {}
        start.beta = {}
        start.metric = 0
        start.parity = crc.leading_ones_state(self.a)
        start.fail = False
        start.match = self.rnti_mask
        start.bits = []
        start.ranks = []
        self.paths = [start]
        try:
            self.node(self.n, 0)
        except Stop as stop:
            return Result(stop.outcome, False, 0, [], self.trace)

        best = None
        for p, path in enumerate(self.paths):
            if path.fail:
                continue
            if best is None or path.metric < self.paths[best].metric:
                best = p
        if best is None:
            return Result(CRC_FAILED, False, 0, [], self.trace)

        path = self.paths[best]
        c = [0] * self.k
        for rank, value in enumerate(path.bits):
            c[int(self.pattern[rank])] = value
        payload = c[:self.a]
        rnti_index = min(r for r in range(4) if (path.match >> r) & 1)
        self.check(payload, c[self.a:], rnti_index)
        return Result(DETECTED, True, rnti_index, payload, self.trace)

    def check(self, payload, received_crc, rnti_index):
        expected = crc.dci_crc(payload, self.rnti[rnti_index])
        assert expected == list(received_crc), "accepted path fails the full CRC-24C"
        assert (self.rnti_mask >> rnti_index) & 1


def decode(d, n, k, e, mode, rnti, rnti_mask, threshold, list_size=4, trace=False):
    return ListDecoder(n, k, e, mode, rnti, rnti_mask, threshold, list_size, trace).run(d)
