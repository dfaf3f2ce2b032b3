#!/usr/bin/env python3
"""Bit-exact reference model of the Bhiwandi-PUW pileup-weighting engine."""

import sys

EVENT_CYCLES = 150
ETA_BINS = 8
PHI_BINS = 16
BIN_DEPTH = 4
PHI_TURN = 1440
PHI_HALF_TURN = 720
PHI_FOLD = 1280
PHI_SHIFT_LIMIT = 6
NEIGHBOURS = 8
FEATURES = 5
INPUTS = NEIGHBOURS * FEATURES
HIDDEN1 = 16
HIDDEN2 = 8
SET_WORDS = 32
MEMORY_WORDS = 64
WORD_BYTES = 32
COUNTER_MAX = 0xFFFF
ID_TAG = 0x5057

# Register map
ID = 0x000
CTRL = 0x001
STATUS = 0x002
BIST = 0x003
ETA_ORIGIN = 0x004
PHI_ORIGIN = 0x005
BIN_SHIFT = 0x006
CONE = 0x007
FEATURE_SHIFT = 0x008
CNT_BIN_FULL = 0x010
CNT_OUTSIDE = 0x011
CNT_OVER_CAP = 0x012
CNT_UNPAIRED = 0x013
CNT_WEIGHTS = 0x014
STAGE = 0x020
COMMIT = 0x028
FETCH = 0x029
SET_BASE = 0x100
SET_STRIDE = 0x40
B1_OFFSET = 0x00
B2_OFFSET = 0x10
W3_OFFSET = 0x18
B3_OFFSET = 0x20
SHIFT_OFFSET = 0x21

COUNTERS = (CNT_BIN_FULL, CNT_OUTSIDE, CNT_OVER_CAP, CNT_UNPAIRED, CNT_WEIGHTS)

# STATUS bits
SET0_BUSY = 1 << 0
SET1_BUSY = 1 << 1
SET0_LOADED = 1 << 2
SET1_LOADED = 1 << 3
ERR_SET_BUSY = 1 << 4
ERR_CONE = 1 << 5
BIST_REFUSED = 1 << 6
BIST_DONE = 1 << 7
BIST_FAIL = 1 << 8
IDLE = 1 << 9
ERR_UNSTAGED = 1 << 10
STICKY = ERR_SET_BUSY | ERR_CONE | BIST_REFUSED | BIST_DONE | BIST_FAIL | ERR_UNSTAGED


def b1_address(weight_set, unit):
    return SET_BASE + SET_STRIDE * weight_set + B1_OFFSET + unit


def b2_address(weight_set, unit):
    return SET_BASE + SET_STRIDE * weight_set + B2_OFFSET + unit


def w3_address(weight_set, unit):
    return SET_BASE + SET_STRIDE * weight_set + W3_OFFSET + unit


def b3_address(weight_set):
    return SET_BASE + SET_STRIDE * weight_set + B3_OFFSET


def shift_address(weight_set):
    return SET_BASE + SET_STRIDE * weight_set + SHIFT_OFFSET


class TimingDependent(Exception):
    """The outcome depends on cycle timing the event-level model does not know."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# Lane-count dependent sizes

def layer_cycles(lanes):
    return ceil_div(HIDDEN1 * INPUTS, lanes), ceil_div(HIDDEN2 * HIDDEN1, lanes)


def frame_cycles(lanes):
    layer1, layer2 = layer_cycles(lanes)
    return layer1 + 1 + layer2


def neutral_cap(lanes):
    return EVENT_CYCLES // frame_cycles(lanes)


def id_value(lanes):
    return ID_TAG << 16 | neutral_cap(lanes) << 8 | lanes


# Stream words

class StreamWord:
    def __init__(self, pt=0, eta=0, phi=0, pid=0, event=0, empty=False, last=False, reserved=0):
        self.pt = pt
        self.eta = eta
        self.phi = phi
        self.pid = pid
        self.event = event & 15
        self.empty = bool(empty)
        self.last = bool(last)
        self.reserved = reserved

    def pack(self):
        assert 0 <= self.pt < 1 << 14
        assert -2048 <= self.eta < 2048
        assert -PHI_HALF_TURN <= self.phi < PHI_HALF_TURN
        return (self.pt
                | (self.eta & 0xFFF) << 14
                | (self.phi & 0x7FF) << 26
                | (self.pid & 0x7) << 37
                | (self.reserved & 0x3FFFF) << 40
                | self.event << 58
                | int(self.empty) << 62
                | int(self.last) << 63)

    @classmethod
    def unpack(cls, word):
        return cls(pt=word & 0x3FFF,
                   eta=signed(word >> 14, 12),
                   phi=signed(word >> 26, 11),
                   pid=(word >> 37) & 0x7,
                   reserved=(word >> 40) & 0x3FFFF,
                   event=(word >> 58) & 0xF,
                   empty=(word >> 62) & 1,
                   last=(word >> 63) & 1)


def output_word(weight, index, event):
    return (weight & 0xFF) | (index & 0x3F) << 8 | (event & 0xF) << 14


# Configuration snapshot

class Config:
    """ring_window selects release 1.3's window rule, which folds a neutral's dp across PHI_ORIGIN."""

    def __init__(self, set_select=0, eta_origin=0, phi_origin=0, eta_shift=0, phi_shift=0, cut=0, fshift=0,
                 ring_window=False):
        self.set_select = set_select
        self.eta_origin = eta_origin
        self.phi_origin = phi_origin
        self.eta_shift = eta_shift
        self.phi_shift = phi_shift
        self.cut = cut
        self.fshift = fshift
        self.ring_window = ring_window


def cone_allowed(eta_shift, phi_shift, cut):
    narrow = min(eta_shift, phi_shift)
    if narrow == 0:
        return cut == 0
    return cut <= 4 ** (narrow - 1)


def phi_shift_allowed(phi_shift, ring_window):
    """Release 1.3 refuses PHI_SHIFT 7, whose 16 bins are longer than the ring."""
    return not ring_window or phi_shift <= PHI_SHIFT_LIMIT


# Binning

def eta_offset(eta, config):
    return eta - config.eta_origin


def phi_offset(phi, config):
    offset = phi - config.phi_origin
    if offset < 0:
        offset += PHI_TURN
    return offset


def charged_bin(candidate, config):
    """Bin (e, p) of a charged candidate, or None when it lies outside the grid."""
    de = eta_offset(candidate.eta, config)
    dp = phi_offset(candidate.phi, config)
    e = de >> config.eta_shift
    p = dp >> config.phi_shift
    if de < 0 or e > ETA_BINS - 1:
        return None

    # A phi origin outside -720..719 can leave dp negative, which we count as outside
    if dp < 0 or p > PHI_BINS - 1:
        return None
    return e, p


def bank_location(e, p, n, half):
    bank = 4 * (e & 1) + 2 * (p & 1) + (n & 1)
    address = half << 6 | (e >> 1 & 3) << 4 | (p >> 1 & 7) << 1 | (n >> 1 & 1)
    return bank, address


class ChargedEvent:
    def __init__(self, number, config):
        self.number = number
        self.config = config
        self.bins = {}

    def add(self, candidate):
        location = charged_bin(candidate, self.config)
        if location is None:
            return "outside"
        kept = self.bins.setdefault(location, [])
        if len(kept) == BIN_DEPTH:
            return "full"
        kept.append(candidate)
        return "kept"


# Window and gather

def window_start(offset, shift):
    index = offset >> shift
    if shift > 0 and not (offset >> (shift - 1)) & 1:
        return index - 1
    return index


def window_phi_offset(neutral, config):
    """Release 1.3 puts a neutral in the top 160 LSB of the ring below bin 0, next to its neighbours."""
    offset = phi_offset(neutral.phi, config)
    if config.ring_window and offset >= PHI_FOLD:
        offset -= PHI_TURN
    return offset


def window(neutral, config):
    e0 = window_start(eta_offset(neutral.eta, config), config.eta_shift)
    p0 = window_start(window_phi_offset(neutral, config), config.phi_shift)
    return e0, p0


def gather(event, neutral):
    """Candidates of the 2 x 2 window with their gather index j = 8 s + b."""
    e0, p0 = window(neutral, event.config)
    found = []
    for s in range(2):
        for bank in range(8):
            e = e0 if (e0 & 1) == (bank >> 2 & 1) else e0 + 1
            p = p0 if (p0 & 1) == (bank >> 1 & 1) else p0 + 1
            n = 2 * s + (bank & 1)
            if not (0 <= e < ETA_BINS and 0 <= p < PHI_BINS):
                continue
            kept = event.bins.get((e, p), [])
            if n < len(kept):
                found.append((8 * s + bank, kept[n]))
    return found


# Distance and features

def delta_phi(phi_charged, phi_neutral):
    difference = phi_charged - phi_neutral
    if difference >= PHI_HALF_TURN:
        difference -= PHI_TURN
    elif difference < -PHI_HALF_TURN:
        difference += PHI_TURN
    return difference


def distance(charged, neutral):
    ceta = clamp(charged.eta - neutral.eta, -127, 127)
    cphi = clamp(delta_phi(charged.phi, neutral.phi), -127, 127)
    return ceta, cphi, ceta * ceta + cphi * cphi


def neighbour_features(charged, ceta, cphi, dr2, fshift):
    return [min(charged.pt >> 2, 127),
            ceta >> fshift,
            cphi >> fshift,
            min(dr2 >> (2 * fshift), 127),
            64]


# Sorter

def leading_neighbours(event, neutral):
    """In-cone candidates, highest pT first, equal pT by smaller gather index."""
    config = event.config
    in_cone = []
    for j, charged in gather(event, neutral):
        ceta, cphi, dr2 = distance(charged, neutral)
        if dr2 <= config.cut:
            in_cone.append((charged.pt, j, neighbour_features(charged, ceta, cphi, dr2, config.fshift)))
    in_cone.sort(key=lambda entry: (-entry[0], entry[1]))
    return in_cone[:NEIGHBOURS]


def network_input(neighbours):
    x = []
    for rank in range(NEIGHBOURS):
        if rank < len(neighbours):
            x.extend(neighbours[rank][2])
        else:
            x.extend([0] * FEATURES)
    return x


# Network

def requant(acc, shift, top):
    if acc <= 0:
        return 0
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return min((acc + rounding) >> shift, top)


class WeightSet:
    def __init__(self, w1, w2, b1, b2, w3, b3, s1, s2, s3):
        self.w1 = w1
        self.w2 = w2
        self.b1 = b1
        self.b2 = b2
        self.w3 = w3
        self.b3 = b3
        self.s1 = s1
        self.s2 = s2
        self.s3 = s3

    def layers(self, x):
        a1 = [requant(self.b1[u] + sum(self.w1[u][i] * x[i] for i in range(INPUTS)), self.s1, 127)
              for u in range(HIDDEN1)]
        a2 = [requant(self.b2[v] + sum(self.w2[v][u] * a1[u] for u in range(HIDDEN1)), self.s2, 127)
              for v in range(HIDDEN2)]
        weight = requant(self.b3 + sum(self.w3[v] * a2[v] for v in range(HIDDEN2)), self.s3, 255)
        return a1, a2, weight

    def weight(self, x):
        return self.layers(x)[2]


# Weight-memory image

def product_weight(w1, w2, word, byte, lanes):
    """Weight held in byte l of word c of a set, or None for an ignored byte."""
    layer1, layer2 = layer_cycles(lanes)
    if byte >= lanes:
        return None
    if word < layer1:
        p = word * lanes + byte
        if p < HIDDEN1 * INPUTS:
            return w1[p // INPUTS][p % INPUTS]
        return None
    if word < layer1 + layer2:
        p = (word - layer1) * lanes + byte
        if p < HIDDEN2 * HIDDEN1:
            return w2[p % HIDDEN2][p // HIDDEN2]
    return None


def memory_image(w1, w2, lanes, filler=lambda word, byte: 0):
    """The n1 + n2 words of a set. Ignored bytes get filler(word, byte)."""
    layer1, layer2 = layer_cycles(lanes)
    words = []
    for c in range(layer1 + layer2):
        value = 0
        for l in range(WORD_BYTES):
            weight = product_weight(w1, w2, c, l, lanes)
            if weight is None:
                weight = filler(c, l)
            value |= (weight & 0xFF) << (8 * l)
        words.append(value)
    return words


def matrices_from_image(words, lanes):
    layer1, layer2 = layer_cycles(lanes)
    w1 = [[0] * INPUTS for _ in range(HIDDEN1)]
    w2 = [[0] * HIDDEN1 for _ in range(HIDDEN2)]
    for c in range(layer1):
        for l in range(lanes):
            p = c * lanes + l
            if p < HIDDEN1 * INPUTS:
                w1[p // INPUTS][p % INPUTS] = signed(words[c] >> (8 * l), 8)
    for c in range(layer2):
        for l in range(lanes):
            p = c * lanes + l
            if p < HIDDEN2 * HIDDEN1:
                w2[p % HIDDEN2][p // HIDDEN2] = signed(words[layer1 + c] >> (8 * l), 8)
    return w1, w2


def stage_chunks(word):
    return [(word >> (32 * k)) & 0xFFFFFFFF for k in range(8)]


# Multiplier operands, a power proxy

def lane_operands(x, a1, words, lanes):
    """Per array cycle of one frame, each lane's (feature, weight) operands; the gap cycle is left out."""
    layer1, layer2 = layer_cycles(lanes)
    cycles = []
    for c in range(layer1):
        cycles.append([(x[(c * lanes + l) % INPUTS], signed(words[c] >> (8 * l), 8)) for l in range(lanes)])
    for c in range(layer2):
        cycles.append([(a1[((c * lanes + l) // HIDDEN2) % HIDDEN1], signed(words[layer1 + c] >> (8 * l), 8))
                       for l in range(lanes)])
    return cycles


def operand_toggles(cycles):
    """Mean bits toggled per lane and cycle on both operands and the 16-bit product."""
    toggled = 0
    pairs = 0
    for previous, current in zip(cycles, cycles[1:]):
        for (x0, w0), (x1, w1) in zip(previous, current):
            toggled += bin((x0 ^ x1) & 0xFF).count("1")
            toggled += bin((w0 ^ w1) & 0xFF).count("1")
            toggled += bin(((x0 * w0) ^ (x1 * w1)) & 0xFFFF).count("1")
            pairs += 1
    return toggled / pairs if pairs else 0.0


def lane_toggles(cycles):
    """The same figure for each lane alone."""
    return [operand_toggles([[cycle[lane]] for cycle in cycles]) for lane in range(len(cycles[0]))]


# Engine

class NeutralEvent:
    """A closed charged event waiting for, or taking, its neutrals."""

    def __init__(self, charged):
        self.charged = charged
        self.index = 0
        self.outputs = []


class Engine:
    def __init__(self, lanes, ring_window=False):
        self.lanes = lanes
        self.ring_window = ring_window
        self.cap = neutral_cap(lanes)
        self.memory = [None] * MEMORY_WORDS
        self.outputs = []
        self.core_reset()

    # State

    def reset_registers(self):
        self.ctrl = 0
        self.eta_origin = 0
        self.phi_origin = 0
        self.bin_shift = 0
        self.cone = 0
        self.fshift = 0
        self.sticky = 0
        self.loaded = [False, False]
        self.bist_failures = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.stage = 0
        self.staged = set()
        self.b1 = [[0] * HIDDEN1 for _ in range(2)]
        self.b2 = [[0] * HIDDEN2 for _ in range(2)]
        self.w3 = [[0] * HIDDEN2 for _ in range(2)]
        self.b3 = [0, 0]
        self.shift = [0, 0]

    def clear_tracking(self):
        self.current = None
        self.closed = []
        self.held = []
        self.settling = set()

    def config(self):
        return Config(set_select=self.ctrl & 1,
                      eta_origin=signed(self.eta_origin, 12),
                      phi_origin=signed(self.phi_origin, 11),
                      eta_shift=self.bin_shift & 7,
                      phi_shift=self.bin_shift >> 4 & 7,
                      cut=self.cone,
                      fshift=self.fshift,
                      ring_window=self.ring_window)

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, COUNTER_MAX)

    def busy_sets(self):
        """Sets certainly in use, and sets whose last weights may still be leaving."""
        certain = set(event.charged.config.set_select for event in self.closed)
        if self.current is not None:
            certain.add(self.current.config.set_select)
        return certain, self.settling - certain

    def set_is_busy(self, weight_set):
        certain, maybe = self.busy_sets()
        if weight_set in maybe:
            raise TimingDependent("set %d may or may not be busy; drain first" % weight_set)
        return weight_set in certain

    def idle(self):
        certain, maybe = self.busy_sets()
        if certain or self.held:
            return False
        if maybe:
            raise TimingDependent("engine may or may not be idle; drain first")
        return True

    def drained(self):
        """All weights have left the engine."""
        self.settling = set()

    # Registers

    def read(self, address):
        if address == ID:
            return id_value(self.lanes)
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return self.status()
        if address == BIST:
            return self.bist_failures
        if address == ETA_ORIGIN:
            return self.eta_origin
        if address == PHI_ORIGIN:
            return self.phi_origin
        if address == BIN_SHIFT:
            return self.bin_shift
        if address == CONE:
            return self.cone
        if address == FEATURE_SHIFT:
            return self.fshift
        if address in self.counters:
            return self.counters[address]
        if STAGE <= address < STAGE + 8:
            if self.stage is None:
                raise TimingDependent("staging word holds a word never loaded")
            return stage_chunks(self.stage)[address - STAGE]
        location = self.parameter(address)
        if location is not None:
            name, weight_set, unit = location
            if name == "b1":
                return self.b1[weight_set][unit] & 0xFFFF
            if name == "b2":
                return self.b2[weight_set][unit] & 0xFFFF
            if name == "w3":
                return self.w3[weight_set][unit] & 0xFF
            if name == "b3":
                return self.b3[weight_set] & 0xFFFF
            return self.shift[weight_set]
        return 0

    def status(self):
        certain, maybe = self.busy_sets()
        value = self.sticky
        for weight_set in certain:
            value |= SET0_BUSY << weight_set
        if self.loaded[0]:
            value |= SET0_LOADED
        if self.loaded[1]:
            value |= SET1_LOADED
        if not certain and not maybe and not self.held:
            value |= IDLE
        return value

    @staticmethod
    def parameter(address):
        if not SET_BASE <= address < SET_BASE + 2 * SET_STRIDE:
            return None
        weight_set, offset = divmod(address - SET_BASE, SET_STRIDE)
        if offset < B2_OFFSET:
            return "b1", weight_set, offset - B1_OFFSET
        if offset < W3_OFFSET:
            return "b2", weight_set, offset - B2_OFFSET
        if offset < B3_OFFSET:
            return "w3", weight_set, offset - W3_OFFSET
        if offset == B3_OFFSET:
            return "b3", weight_set, 0
        if offset == SHIFT_OFFSET:
            return "shift", weight_set, 0
        return None

    def write(self, address, data):
        """Register write; returns False when the engine refuses it."""
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl = data & 3
        elif address == STATUS:
            self.sticky &= ~(data & STICKY)
        elif address == BIST:
            if data & 1:
                return self.start_bist()
        elif address == ETA_ORIGIN:
            self.eta_origin = data & 0xFFF
        elif address == PHI_ORIGIN:
            self.phi_origin = data & 0x7FF
        elif address == BIN_SHIFT:
            value = data & 0x77
            if not (cone_allowed(value & 7, value >> 4, self.cone)
                    and phi_shift_allowed(value >> 4, self.ring_window)):
                self.sticky |= ERR_CONE
                return False
            self.bin_shift = value
        elif address == CONE:
            value = data & 0x7FFF
            if not cone_allowed(self.bin_shift & 7, self.bin_shift >> 4, value):
                self.sticky |= ERR_CONE
                return False
            self.cone = value
        elif address == FEATURE_SHIFT:
            self.fshift = data & 7
        elif address in self.counters:
            self.counters[address] = 0
        elif STAGE <= address < STAGE + 8:
            if self.stage is None:
                raise TimingDependent("partial write to a staging word never loaded")
            k = address - STAGE
            self.stage = self.stage & ~(0xFFFFFFFF << (32 * k)) | data << (32 * k)
            self.staged.add(k)
        elif address == COMMIT:
            word = data & 0x3F
            refused = False
            if self.set_is_busy(word >> 5):
                self.sticky |= ERR_SET_BUSY
                refused = True
            if len(self.staged) < 8:
                self.sticky |= ERR_UNSTAGED
                refused = True
            if refused:
                return False
            self.memory[word] = self.stage
            self.loaded[word >> 5] = True
        elif address == FETCH:
            self.stage = self.memory[data & 0x3F]
            self.staged = set(range(8))
        else:
            location = self.parameter(address)
            if location is None:
                return True
            name, weight_set, unit = location
            if self.set_is_busy(weight_set):
                self.sticky |= ERR_SET_BUSY
                return False
            if name == "b1":
                self.b1[weight_set][unit] = signed(data, 16)
            elif name == "b2":
                self.b2[weight_set][unit] = signed(data, 16)
            elif name == "w3":
                self.w3[weight_set][unit] = signed(data, 8)
            elif name == "b3":
                self.b3[weight_set] = signed(data, 16)
            else:
                self.shift[weight_set] = data & 0xFFF
        return True

    def weight_set(self, weight_set):
        layer1, layer2 = layer_cycles(self.lanes)
        words = self.memory[SET_WORDS * weight_set:SET_WORDS * weight_set + layer1 + layer2]
        if None in words:
            raise ValueError("weight set %d is used before all of its words were committed" % weight_set)
        w1, w2 = matrices_from_image(words, self.lanes)
        shifts = self.shift[weight_set]
        return WeightSet(w1, w2, self.b1[weight_set], self.b2[weight_set], self.w3[weight_set],
                         self.b3[weight_set], shifts & 15, shifts >> 4 & 15, shifts >> 8 & 15)

    # BIST and resets

    def start_bist(self):
        if not self.idle():
            self.sticky |= BIST_REFUSED
            return False
        self.memory = [0] * MEMORY_WORDS
        self.clear_tracking()
        self.counters = {address: 0 for address in COUNTERS}
        self.loaded = [False, False]
        self.bist_failures = 0
        self.sticky |= BIST_DONE
        return True

    def core_reset(self):
        """Everything in flight is lost; the weight memory keeps its contents."""
        self.reset_registers()
        self.clear_tracking()
        self.drop_charged = True
        self.drop_neutral = True

    # Streams

    def charged(self, word):
        candidate = StreamWord.unpack(word)
        if self.drop_charged:
            self.drop_charged = not candidate.last
            return
        if candidate.empty and not candidate.last:
            return
        if self.current is None:
            self.current = ChargedEvent(candidate.event, self.config())
        if not candidate.empty:
            outcome = self.current.add(candidate)
            if outcome == "outside":
                self.count(CNT_OUTSIDE)
            elif outcome == "full":
                self.count(CNT_BIN_FULL)
        if candidate.last:
            self.closed.append(NeutralEvent(self.current))
            self.current = None
            self.judge()

    def neutral(self, word):
        candidate = StreamWord.unpack(word)
        if self.drop_neutral:
            self.drop_neutral = not candidate.last
            return
        self.held.append(candidate)
        self.judge()

    def judge(self):
        while self.held:
            candidate = self.held[0]
            if candidate.empty and not candidate.last:
                self.held.pop(0)
                continue
            if not self.closed:
                return
            expected = self.closed[0]
            d = (candidate.event - expected.charged.number) % 16
            if d == 0:
                self.held.pop(0)
                if not candidate.empty:
                    self.take_neutral(expected, candidate)
                if candidate.last:
                    self.end_event()
            elif d >= 8:
                self.held.pop(0)
                if not candidate.empty:
                    self.count(CNT_UNPAIRED)
            else:
                self.end_event()

    def take_neutral(self, expected, candidate):
        index = expected.index
        expected.index += 1
        if index >= self.cap:
            self.count(CNT_OVER_CAP)
            return
        event = expected.charged
        x = network_input(leading_neighbours(event, candidate))
        weight = self.weight_set(event.config.set_select).weight(x)
        expected.outputs.append(output_word(weight, index, candidate.event))
        self.count(CNT_WEIGHTS)

    def end_event(self):
        expected = self.closed.pop(0)
        self.settling.add(expected.charged.config.set_select)
        for position, word in enumerate(expected.outputs):
            self.outputs.append((word, position == len(expected.outputs) - 1))

    def pending_outputs(self):
        return [word for event in self.closed for word in event.outputs]

    def take_outputs(self):
        outputs = self.outputs
        self.outputs = []
        return outputs


# Self-test

def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: got %r, expected %r" % (name, got, expected))

    # Requantizer rounding
    check("requant negative", requant(-5, 3, 127), 0)
    check("requant zero", requant(0, 0, 127), 0)
    check("requant half up", requant(4, 3, 127), 1)
    check("requant below half", requant(3, 3, 127), 0)
    check("requant 11 >> 3", requant(11, 3, 127), 1)
    check("requant 12 >> 3", requant(12, 3, 127), 2)
    check("requant shift 0", requant(200, 0, 255), 200)
    check("requant saturate", requant(100000, 4, 255), 255)
    check("requant hidden top", requant(129, 0, 127), 127)

    # Phi wrap
    check("dphi -720 to 719", delta_phi(-720, 719), 1)
    check("dphi 719 to -720", delta_phi(719, -720), -1)
    check("dphi +720 wraps", delta_phi(0, -720), -720)
    check("dphi -720 stays", delta_phi(-720, 0), -720)
    origin = Config(phi_origin=600, phi_shift=5)
    check("dp across wrap", phi_offset(-720, origin), 120)

    # Window choice, 64-LSB bins
    config = Config(eta_origin=0, phi_origin=0, eta_shift=6, phi_shift=6)
    check("window lower half", window(StreamWord(eta=3 * 64 + 10, phi=64 + 40), config), (2, 1))
    check("window half bin", window(StreamWord(eta=3 * 64 + 32, phi=64 + 31), config), (3, 0))
    check("window below grid", window_start(-5, 5), -1)
    check("window shift 0", window_start(9, 0), 9)

    # Release 1.3 window across PHI_ORIGIN
    ring = Config(eta_shift=6, phi_shift=6, cut=1024, ring_window=True)
    flat = Config(eta_shift=6, phi_shift=6, cut=1024)
    check("fold below threshold", window_phi_offset(StreamWord(phi=1279 - PHI_TURN), ring), 1279)
    check("fold at threshold", window_phi_offset(StreamWord(phi=1280 - PHI_TURN), ring), -160)
    check("no fold before release 1.3", window_phi_offset(StreamWord(phi=1280 - PHI_TURN), flat), 1280)
    check("window at phi -5", window(StreamWord(eta=100, phi=-5), ring), (1, -1))
    check("window at phi -5 before release 1.3", window(StreamWord(eta=100, phi=-5), flat), (1, 21))
    check("window at phi -33", window(StreamWord(eta=100, phi=-33), ring), (1, -2))
    check("window past the grid's end", window(StreamWord(eta=100, phi=1024 - PHI_TURN), ring), (1, 15))
    origin = Config(phi_origin=-720, eta_shift=6, phi_shift=6, ring_window=True)
    check("window at phi 719, origin -720", window(StreamWord(eta=32, phi=719), origin), (0, -1))

    # Case B: the charged candidate at phi 5 across PHI_ORIGIN
    for config, expected in ((ring, [127, 0, 10, 100, 64]), (flat, [])):
        event = ChargedEvent(0, config)
        event.add(StreamWord(pt=3000, eta=100, phi=5))
        found = [entry[2] for entry in leading_neighbours(event, StreamWord(eta=100, phi=-5))]
        check("case B, ring window %s" % config.ring_window, found[0] if found else [], expected)

    # Across ETA_ORIGIN both rules find it
    for config in (ring, flat):
        event = ChargedEvent(0, config)
        event.add(StreamWord(pt=3000, eta=5, phi=100))
        found = [entry[2] for entry in leading_neighbours(event, StreamWord(eta=-5, phi=100))]
        check("across ETA_ORIGIN, ring window %s" % config.ring_window, found, [[127, 10, 0, 100, 64]])

    # Every in-cone charged bin lies in the window, for each accepted PHI_SHIFT
    for ring_window in (True, False):
        missed = 0
        for phi_shift in range(1, PHI_SHIFT_LIMIT + 1):
            radius = 1 << (phi_shift - 1)
            config = Config(phi_origin=-300, eta_shift=phi_shift, phi_shift=phi_shift, cut=radius * radius,
                            ring_window=ring_window)
            for phi in range(-PHI_HALF_TURN, PHI_HALF_TURN):
                e0, p0 = window(StreamWord(eta=radius, phi=phi), config)
                for dphi in range(-radius, radius + 1):
                    location = charged_bin(StreamWord(eta=radius, phi=(phi + dphi + PHI_HALF_TURN) % PHI_TURN
                                                      - PHI_HALF_TURN), config)
                    if location is not None and location[1] not in (p0, p0 + 1):
                        missed += 1
        check("in-cone bins missed, ring window %s" % ring_window, missed > 0, not ring_window)

    # PHI_SHIFT 7 refused from release 1.3 on
    for ring_window, accepted in ((True, False), (False, True)):
        engine = Engine(32, ring_window=ring_window)
        engine.write(BIN_SHIFT, 0x66)
        check("BIN_SHIFT 0x70, ring window %s" % ring_window, engine.write(BIN_SHIFT, 0x70), accepted)
        check("ERR_CONE after 0x70, ring window %s" % ring_window, engine.read(STATUS) & ERR_CONE,
              0 if accepted else ERR_CONE)
        check("BIN_SHIFT read back, ring window %s" % ring_window, engine.read(BIN_SHIFT),
              0x70 if accepted else 0x66)
    engine = Engine(32, ring_window=True)
    check("BIN_SHIFT 0x67 accepted", engine.write(BIN_SHIFT, 0x67), True)
    check("BIN_SHIFT 0xF7 refused", engine.write(BIN_SHIFT, 0xF7), False)
    check("config carries the rule", engine.config().ring_window, True)

    # Cone rule
    check("cone at limit", cone_allowed(5, 6, 256), True)
    check("cone over limit", cone_allowed(5, 6, 257), False)
    check("cone with 1-LSB bins", cone_allowed(0, 4, 1), False)

    # Bank placement
    check("bank of bin (3, 5) n 2", bank_location(3, 5, 2, 0), (6, 0x15))
    check("bank of bin (6, 14) n 1 upper half", bank_location(6, 14, 1, 1), (1, 0x40 | 0x30 | 0x0E))

    # Weight-memory byte placement
    w1 = [[(u * INPUTS + i) % 251 - 125 for i in range(INPUTS)] for u in range(HIDDEN1)]
    w2 = [[(v * 37 + u * 5) % 255 - 127 for u in range(HIDDEN1)] for v in range(HIDDEN2)]
    image32 = memory_image(w1, w2, 32)
    image28 = memory_image(w1, w2, 28, filler=lambda word, byte: 0x7F)
    check("L32 words", len(image32), 24)
    check("L28 words", len(image28), 28)
    check("L32 W1[1][0]", signed(image32[1] >> 64, 8), w1[1][0])
    check("L32 W1[15][39]", signed(image32[19] >> 248, 8), w1[15][39])
    check("L32 W2[2][3]", signed(image32[20] >> 208, 8), w2[2][3])
    check("L32 W2[7][15]", signed(image32[23] >> 248, 8), w2[7][15])
    check("L28 W1[15][39]", signed(image28[22] >> 184, 8), w1[15][39])
    check("L28 W1[0][28]", signed(image28[1], 8), w1[0][28])
    check("L28 W2[7][15]", signed(image28[27] >> 120, 8), w2[7][15])
    check("L28 ignored byte", image28[0] >> 224, 0x7F7F7F7F)
    check("L28 round trip", matrices_from_image(image28, 28), (w1, w2))

    # One neighbour through the whole engine
    for lanes in (28, 32):
        engine = Engine(lanes)
        one_w1 = [[0] * INPUTS for _ in range(HIDDEN1)]
        one_w2 = [[0] * HIDDEN1 for _ in range(HIDDEN2)]
        one_w1[0][0] = 1
        one_w2[0][0] = 2
        for address, word in enumerate(memory_image(one_w1, one_w2, lanes)):
            for k, chunk in enumerate(stage_chunks(word)):
                engine.write(STAGE + k, chunk)
            engine.write(COMMIT, address)
        engine.write(w3_address(0, 0), 3)
        engine.write(b3_address(0), 10)
        engine.write(shift_address(0), 0x210)
        engine.write(BIN_SHIFT, 0x55)
        engine.write(CONE, 256)
        engine.charged(StreamWord(event=8, empty=True, last=True).pack())
        engine.neutral(StreamWord(event=8, empty=True, last=True).pack())
        engine.charged(StreamWord(pt=100, eta=40, phi=50, event=9).pack())
        engine.charged(StreamWord(event=9, empty=True, last=True).pack())
        engine.neutral(StreamWord(pt=20, eta=45, phi=47, event=9, last=True).pack())

        # pT feature 25, a1 = 25, a2 = (50 + 1) >> 1 = 25, (75 + 10 + 2) >> 2 = 21
        check("L%d one neighbour" % lanes, engine.take_outputs(), [(output_word(21, 0, 9), True)])
        check("L%d weights counted" % lanes, engine.read(CNT_WEIGHTS), 1)
        engine.drained()
        check("L%d status loaded and idle" % lanes, engine.read(STATUS), SET0_LOADED | IDLE)
        check("L%d id" % lanes, engine.read(ID), 0x50570000 | neutral_cap(lanes) << 8 | lanes)

    # Commit after a core reset without staging
    engine = Engine(32)
    for k in range(8):
        engine.write(STAGE + k, 0x1234 if k == 0 else 0)
    engine.write(COMMIT, 5)
    engine.core_reset()
    check("unstaged commit refused", engine.write(COMMIT, 5), False)
    check("unstaged commit status", engine.read(STATUS) & ERR_UNSTAGED, ERR_UNSTAGED)
    check("unstaged commit keeps word", engine.memory[5], 0x1234)
    for k in range(4):
        engine.write(STAGE + k, 0x55)
    check("half-staged commit refused", engine.write(COMMIT, 5), False)
    engine.write(STATUS, ERR_UNSTAGED)
    engine.write(FETCH, 5)
    check("commit after fetch", engine.write(COMMIT, 6), True)
    check("status after fetch and commit", engine.read(STATUS) & (ERR_UNSTAGED | SET0_LOADED), SET0_LOADED)

    if failures:
        for failure in failures:
            print("SELF-TEST FAIL " + failure)
        return 1
    print("SELF-TEST PASS")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: puw_model.py --self-test")
    sys.exit(2)
