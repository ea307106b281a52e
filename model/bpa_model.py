#!/usr/bin/env python3
import argparse
import json
import math
import sys
from dataclasses import dataclass

LANES = 4
COLUMNS = 64
ROWS = 128
PARTITIONS = 4
SLOTS = COLUMNS // PARTITIONS
BANKS = 4
WORDS = 512
BINS = 512
SAMPLE_BEATS = BINS // 2
PENDING_MAX = 15

# register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
SCROLL = 0x05
BASE = 0x06
LEAD = 0x07
CHIRPS = 0x08
LAST_TAG = 0x09
RETIRES = 0x0A
R0 = 0x10
Y0 = 0x11
PITCH = 0x12
DCOL = 0x13
WINDOW = 0x14
PHI0 = 0x15
DPHI = 0x16
COMMIT = 0x17

REGISTER_NAMES = {
    "ID": ID, "CTRL": CTRL, "STATUS": STATUS, "IRQ_STATUS": IRQ_STATUS,
    "IRQ_ENABLE": IRQ_ENABLE, "SCROLL": SCROLL, "BASE": BASE, "LEAD": LEAD,
    "CHIRPS": CHIRPS, "LAST_TAG": LAST_TAG, "RETIRES": RETIRES, "R0": R0,
    "Y0": Y0, "PITCH": PITCH, "DCOL": DCOL, "WINDOW": WINDOW, "PHI0": PHI0,
    "DPHI": DPHI, "COMMIT": COMMIT,
}

SNAP_RESET = {R0: 64, Y0: 0, PITCH: 0, DCOL: 0x100, WINDOW: 0x0080_0000, PHI0: 0, DPHI: 0}
SNAP_MASK = {R0: 0xFFF, Y0: 0xFFF, PITCH: 0x3, DCOL: 0xFFF, WINDOW: 0x03FF_01FF,
             PHI0: 0xFFFF, DPHI: 0xFFFF}

CTRL_ENABLE = 1 << 0
CTRL_AUTO = 1 << 1
STATUS_READY = 1 << 0
IRQ_CHIRP_DONE = 1 << 0
IRQ_DROP = 1 << 1
IRQ_RETIRED = 1 << 2
IRQ_SCROLL_LOST = 1 << 3

SIN_TABLE = [math.floor(32767 * math.sin(2 * math.pi * m / 1024) + 0.5) for m in range(257)]


class StimulusError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return min(max(value, -32768), 32767)


def pack_pixel(i_sum, q_sum):
    return ((q_sum & 0xFFFF) << 16) | (i_sum & 0xFFFF)


def unpack_pixel(word):
    return signed(word, 16), signed(word >> 16, 16)


def rotate(i, q, theta):
    k = (theta & 0xFFFF) >> 6
    quadrant = k >> 8
    m = k & 0xFF
    low = SIN_TABLE[m]
    high = SIN_TABLE[256 - m]
    s, c = [(low, high), (high, -low), (-low, -high), (-high, low)][quadrant]
    i_rot = sat16((i * c - q * s + 16384) >> 15)
    q_rot = sat16((i * s + q * c + 16384) >> 15)
    return i_rot, q_rot


def magnitude(word):
    i_sum, q_sum = unpack_pixel(word)
    return math.isqrt(i_sum * i_sum + q_sum * q_sum)


@dataclass(frozen=True)
class Geometry:
    r0: int = 64
    y0: int = 0
    pitch: int = 0
    dcol: int = 0x100
    b0: int = 0
    ns: int = 128
    phi0: int = 0
    dphi: int = 0

    @classmethod
    def from_registers(cls, registers):
        window = registers[WINDOW]
        return cls(r0=registers[R0], y0=registers[Y0], pitch=min(registers[PITCH], 2),
                   dcol=registers[DCOL], b0=window & 0x1FF, ns=(window >> 16) & 0x3FF,
                   phi0=registers[PHI0], dphi=registers[DPHI])

    def sample_count(self):
        return min(self.ns & ~3, BINS - self.b0)

    def bins(self):
        return range(self.b0, self.b0 + self.sample_count())


def column_offset(column, position):
    return signed((column << 8) - position, 24)


def along_track(geometry, column, position):
    dcol = column_offset(column, position)
    if dcol < -32768 or dcol > 32767:
        return None
    return abs((dcol * geometry.dcol + 2048) >> 12)


def row_of(geometry, ax, b):
    if ax is None:
        return None
    r16 = 16 * (geometry.r0 + b)
    if r16 < ax:
        return None
    root = math.isqrt(r16 * r16 - ax * ax)
    num = root - 16 * geometry.y0
    row = (num + (8 << geometry.pitch)) >> (4 + geometry.pitch)
    return row if 0 <= row < ROWS else None


def pixel_row(geometry, column, position, b):
    return row_of(geometry, along_track(geometry, column, position), b)


def slot_column(base, partition, local_slot):
    return (base + ((4 * local_slot + partition - base) % COLUMNS)) & 0xFFFF


def pixel_address(column, row):
    slot = column % COLUMNS
    return slot % PARTITIONS, row % BANKS, 32 * (slot // PARTITIONS) + row // BANKS


def pack_chirp(position, tag, samples):
    beats = [((position & 0xFFFFFF) | ((tag & 0xFFFF) << 32), 1, 0)]
    for n in range(SAMPLE_BEATS):
        lower = pack_pixel(*samples[2 * n])
        upper = pack_pixel(*samples[2 * n + 1])
        beats.append((lower | (upper << 32), 0, int(n == SAMPLE_BEATS - 1)))
    return beats


class BpaModel:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.banks = [[[0] * WORDS for _ in range(BANKS)] for _ in range(PARTITIONS)]
        self.staged = dict(SNAP_RESET)
        self.active = Geometry.from_registers(SNAP_RESET)
        self.ctrl = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.lead = 32
        self.base = 0
        self.pending = 0
        self.chirps = 0
        self.drops = 0
        self.last_tag = 0
        self.retires = 0
        self.output = []
        self.parse_state = "header"
        self.header = 0
        self.samples = []

    # pixel access
    def pixel(self, column, row):
        partition, bank, address = pixel_address(column, row)
        return unpack_pixel(self.banks[partition][bank][address])

    def set_pixel(self, column, row, i_sum, q_sum):
        partition, bank, address = pixel_address(column, row)
        self.banks[partition][bank][address] = pack_pixel(i_sum, q_sum)

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # register file
    def write_register(self, address, value):
        value &= 0xFFFF_FFFF
        if address == CTRL:
            self.ctrl = value & 0x3
        elif address == IRQ_STATUS:
            self.irq_status &= ~value & 0xF
        elif address == IRQ_ENABLE:
            self.irq_enable = value & 0xF
        elif address == SCROLL:
            self.request_scroll()
        elif address == LEAD:
            self.lead = value & 0xFFFF
        elif address in SNAP_MASK:
            self.staged[address] = value & SNAP_MASK[address]
        elif address == COMMIT:
            self.active = Geometry.from_registers(self.staged)

    def read_register(self, address):
        if address == ID:
            return 0x4250_4100 + self.lanes
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return STATUS_READY
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == SCROLL:
            return self.pending
        if address == BASE:
            return self.base
        if address == LEAD:
            return self.lead
        if address == CHIRPS:
            return (self.drops << 16) | self.chirps
        if address == LAST_TAG:
            return self.last_tag
        if address == RETIRES:
            return self.retires
        if address in SNAP_MASK:
            return self.staged[address]
        return 0

    def commit(self):
        self.write_register(COMMIT, 0)

    def scroll(self):
        self.write_register(SCROLL, 1)

    def request_scroll(self):
        if self.pending == PENDING_MAX:
            self.irq_status |= IRQ_SCROLL_LOST
        else:
            self.pending += 1

    # chirp input
    def stream(self, beats):
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)

    def beat(self, tdata, tuser, tlast):
        if not self.ctrl & CTRL_ENABLE:
            raise StimulusError("beat sent while CTRL.ENABLE is low, the input would stall")

        if self.parse_state == "discard":
            if tlast:
                self.parse_state = "header"
            return

        if self.parse_state == "header":
            if not tuser or tlast:
                self.drop(tlast)
                return
            self.header = tdata
            self.samples = []
            self.parse_state = "samples"
            return

        if tuser:
            self.drop(tlast)
            return
        for half in (tdata & 0xFFFF_FFFF, tdata >> 32):
            self.samples.append(unpack_pixel(half))
        if len(self.samples) < BINS:
            if tlast:
                self.drop(tlast)
            return
        if not tlast:
            self.drop(tlast)
            return
        self.parse_state = "header"
        self.chirp(self.header & 0xFFFFFF, (self.header >> 32) & 0xFFFF, self.samples)

    def drop(self, tlast):
        self.drops = (self.drops + 1) & 0xFFFF
        self.irq_status |= IRQ_DROP
        self.parse_state = "header" if tlast else "discard"

    # chirp sequence
    def chirp(self, position, tag, samples):
        if self.ctrl & CTRL_AUTO:
            difference = signed((position >> 8) - (self.base + self.pending + self.lead), 16)
            if difference >= 0:
                self.request_scroll()

        geometry = self.active
        leaving = None
        if self.pending:
            self.pending -= 1
            leaving = self.base
            self.base = (self.base + 1) & 0xFFFF
            self.retire(leaving)

        columns = [slot_column(self.base, partition, local_slot)
                   for partition in range(PARTITIONS) for local_slot in range(SLOTS)]
        columns = [column for column in columns if column != leaving]
        self.scatter(geometry, position, samples, columns)

        self.chirps = (self.chirps + 1) & 0xFFFF
        self.last_tag = tag
        self.irq_status |= IRQ_CHIRP_DONE

    def scatter(self, geometry, position, samples, columns):
        offsets = {column: along_track(geometry, column, position) for column in columns}
        for b in geometry.bins():
            theta = (geometry.phi0 + b * geometry.dphi) & 0xFFFF
            i_rot, q_rot = rotate(*samples[b], theta)
            for column in columns:
                row = row_of(geometry, offsets[column], b)
                if row is None:
                    continue
                i_sum, q_sum = self.pixel(column, row)
                self.set_pixel(column, row, sat16(i_sum + i_rot), sat16(q_sum + q_rot))

    def retire(self, column):
        magnitudes = []
        for row in range(ROWS):
            partition, bank, address = pixel_address(column, row)
            magnitudes.append(magnitude(self.banks[partition][bank][address]))
            self.banks[partition][bank][address] = 0
        for n in range(ROWS // 2):
            word = magnitudes[2 * n] | (magnitudes[2 * n + 1] << 16)
            self.output.append((word, int(n == ROWS // 2 - 1)))
        self.retires = (self.retires + 1) & 0xFFFF
        self.irq_status |= IRQ_RETIRED


# stimulus description
def make_samples(description):
    samples = [(0, 0)] * BINS
    if "constant" in description:
        samples = [tuple(description["constant"])] * BINS
    if "random" in description:
        state = description["random"] & 0x7FFF_FFFF
        amplitude = description.get("amplitude", 32767)
        values = []
        for _ in range(2 * BINS):
            state = (state * 1103515245 + 12345) & 0x7FFF_FFFF
            values.append((state >> 8) % (2 * amplitude + 1) - amplitude)
        samples = list(zip(values[0::2], values[1::2]))
    if "pattern" in description:
        pattern = [tuple(pair) for pair in description["pattern"]]
        samples = [pattern[b % len(pattern)] for b in range(BINS)]
    for b, pair in description.get("bins", {}).items():
        samples[int(b)] = tuple(pair)
    return samples


def apply_fault(beats, fault):
    kind = fault["kind"]
    if kind == "early_tlast":
        cut = fault["beat"]
        tdata, tuser, _ = beats[cut - 1]
        return beats[:cut - 1] + [(tdata, tuser, 1)]
    if kind == "missing_tlast":
        tdata, tuser, _ = beats[-1]
        return beats[:-1] + [(tdata, tuser, 0), (0, 0, 1)]
    if kind == "sample_tuser":
        index = fault["beat"] - 1
        tdata, _, tlast = beats[index]
        return beats[:index] + [(tdata, 1, tlast)] + beats[index + 1:]
    if kind == "headerless":
        return beats[1:]
    raise StimulusError(f"unknown fault {kind}")


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def register_address(value):
    return REGISTER_NAMES[value] if value in REGISTER_NAMES else number(value)


def run_case(case, lanes=LANES):
    model = BpaModel(lanes)
    lines = []
    for operation in case["ops"]:
        kind = operation["op"]
        if kind == "reset":
            model.reset()
            lines.append("T")
        elif kind in ("write", "commit", "scroll"):
            address = {"commit": COMMIT, "scroll": SCROLL}.get(kind)
            if address is None:
                address = register_address(operation["addr"])
            data = number(operation.get("data", 1))
            model.write_register(address, data)
            lines.append(f"W {address:02x} {data & 0xFFFF_FFFF:08x}")
        elif kind == "read":
            address = register_address(operation["addr"])
            lines.append(f"R {address:02x} {model.read_register(address):08x}")
        elif kind == "chirp":
            samples = make_samples(operation.get("samples", {}))
            beats = pack_chirp(number(operation["position"]), number(operation.get("tag", 0)), samples)
            if "fault" in operation:
                beats = apply_fault(beats, operation["fault"])
            model.stream(beats)
            lines.extend(f"B {tuser} {tlast} {tdata:016x}" for tdata, tuser, tlast in beats)
        else:
            raise StimulusError(f"unknown op {kind}")
    return model, lines


def read_expected(path):
    words = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("//"):
                data, last = line.split()
                words.append((int(data, 16), int(last)))
    return words


def mismatches(actual, expected):
    found = [f"word {n}: {a[0]:08x} {a[1]} expected {e[0]:08x} {e[1]}"
             for n, (a, e) in enumerate(zip(actual, expected)) if a != e]
    if len(actual) != len(expected):
        found.append(f"{len(actual)} words, expected {len(expected)}")
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Baeza-BPA reference model",
        epilog="Expected output lines are 'data last' in hex. Stimulus lines are 'T' (reset), "
               "'W addr data', 'R addr expected' and 'B tuser tlast tdata', all in hex.")
    parser.add_argument("case", help="stimulus description (JSON)")
    parser.add_argument("-o", "--output", help="expected output words, default stdout")
    parser.add_argument("-s", "--stimulus", help="expanded stimulus for a testbench")
    parser.add_argument("--lanes", type=int, default=LANES)
    arguments = parser.parse_args(argv)

    with open(arguments.case) as handle:
        case = json.load(handle)
    model, lines = run_case(case, arguments.lanes)

    command = f"python3 model/bpa_model.py {arguments.case}"
    if arguments.output:
        command += f" -o {arguments.output}"
    header = f"// generated by {command}\n"
    text = header + "".join(f"{word:08x} {last}\n" for word, last in model.output)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if arguments.stimulus:
        with open(arguments.stimulus, "w") as handle:
            handle.write(f"// generated by python3 model/bpa_model.py {arguments.case} -s {arguments.stimulus}\n")
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
