#!/usr/bin/env python3
"""Print the known vectors of ref_selftest.sv from an independent model of parakou_rru."""

import mpmath

mpmath.mp.dps = 40
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hexword(value, bits):
    return "%d'h%0*x" % (bits, (bits + 3) // 4, value & ((1 << bits) - 1))


class Lcg:
    def __init__(self, seed):
        self.state = seed & MASK32

    def next(self):
        self.state = (self.state * 1664525 + 1013904223) & MASK32
        return self.state


# nco, rounded in 40 digits so that the host libm plays no part
def nco_round(value):
    magnitude = mpmath.floor(abs(value) + mpmath.mpf("0.5"))
    return int(magnitude) if value >= 0 else -int(magnitude)


def nco_values(k):
    angle = 2 * mpmath.pi * k / 1024
    return nco_round(32767 * mpmath.cos(angle)), nco_round(32767 * mpmath.sin(angle))


NCO = [nco_values(k) for k in range(1024)]


def rounding_margin():
    margin = mpmath.mpf(1)
    for k in range(1024):
        angle = 2 * mpmath.pi * k / 1024
        for value in (32767 * mpmath.cos(angle), 32767 * mpmath.sin(angle)):
            fraction = abs(value) - mpmath.floor(abs(value))
            margin = min(margin, abs(fraction - mpmath.mpf("0.5")))
    return margin


# datapath
def mix(xi, xq, phase):
    cos_value, sin_value = NCO[(phase >> 22) & 0x3FF]
    mi = (xi * cos_value + xq * sin_value) >> 13
    mq = (xq * cos_value - xi * sin_value) >> 13
    assert -32768 <= mi < 32768 and -32768 <= mq < 32768
    return mi, mq


def kernel(mi, mq, weight):
    wi = signed(weight, 16)
    wq = signed(weight >> 16, 16)
    return mi * wi - mq * wq, mi * wq + mq * wi


def integrate(samples, freq, kernel_image, length):
    sum_i = 0
    sum_q = 0
    for n in range(length):
        phase = (n * freq) & MASK32
        mi, mq = mix(samples[n][0], samples[n][1], phase)
        zi, zq = kernel(mi, mq, kernel_image[n])
        sum_i += zi
        sum_q += zq
    assert -(1 << 39) <= sum_i < (1 << 39) and -(1 << 39) <= sum_q < (1 << 39)
    return sum_i, sum_q, sum_i >> 16, sum_q >> 16


def classify(point_i, point_q, w0, w1, w2):
    a0, b0 = signed(w0, 16), signed(w0 >> 16, 16)
    c0, a1 = signed(w1, 16), signed(w1 >> 16, 16)
    b1, c1 = signed(w2, 16), signed(w2 >> 16, 16)
    d0 = a0 * point_i + b0 * point_q + c0 * 65536
    d1 = a1 * point_i + b1 * point_q + c1 * 65536
    if d1 >= 0:
        return 2
    return 1 if d0 >= 0 else 0


def boundary_words(a0, b0, c0, a1, b1, c1):
    def half(value):
        return value & 0xFFFF
    return ((half(b0) << 16) | half(a0), (half(a1) << 16) | half(c0), (half(c1) << 16) | half(b1))


def label_field(labels, tones):
    field = 0
    for qubit in range(10):
        field |= (labels[qubit] if qubit < tones else 3) << (2 * qubit)
    return field


def result_record(tag, calibration_set, labels, tones):
    return (calibration_set << 28) | (tag << 20) | label_field(labels, tones)


def abort_record(tag, calibration_set):
    return (1 << 30) | (calibration_set << 28) | (tag << 20) | 0xFFFFF


# stimulus shared with the testbench through the generator only
def make_samples(seed, count, extreme):
    if extreme:
        return [(-2048, -2048)] * count
    generator = Lcg(seed)
    samples = []
    for _ in range(count):
        xi = signed(generator.next() >> 20, 12)
        xq = signed(generator.next() >> 20, 12)
        samples.append((xi, xq))
    return samples


def make_image(seed, words, extreme):
    if extreme:
        return [0x80008000] * words
    generator = Lcg(seed)
    return [generator.next() for _ in range(words)]


# reset sequencer
IDLE, PULSING, MEASURING = 0, 1, 2
PULSE_NONE, PULSE_PI, PULSE_LEAK = 0, 1, 2


class Sequencer:
    def __init__(self, tones):
        self.tones = tones
        self.state = [IDLE] * tones
        self.count = [0] * tones
        self.failed = [0] * tones
        self.in_flight = [0] * tones
        self.stale = [0] * tones
        self.open = []
        self.next_id = 0
        self.records = []

    def status(self):
        word = 0
        for qubit in range(self.tones):
            word |= (self.state[qubit] != IDLE) << qubit
            word |= self.failed[qubit] << (16 + qubit)
        return word

    def accept(self, tag, calibration_set, reset):
        mark = 0
        for qubit in range(self.tones):
            if self.state[qubit] == MEASURING:
                mark |= 1 << qubit
        readout = {"id": self.next_id, "tag": tag, "set": calibration_set, "reset": reset, "mark": mark}
        self.open.append(readout)
        self.next_id += 1
        return readout["id"]

    def mark(self, readout_id):
        return [r for r in self.open if r["id"] == readout_id][0]["mark"]

    def request(self, qubit):
        self.state[qubit] = PULSING
        self.in_flight[qubit] = 1
        for readout in self.open:
            readout["mark"] &= ~(1 << qubit)

    def decide(self, readout_id, labels, enable, limit):
        readout = self.open.pop(0)
        assert readout["id"] == readout_id
        limit = max(limit & 0xF, 1)
        pulses = 0
        for qubit in range(self.tones):
            label = labels[qubit]
            kind = PULSE_PI if label == 1 else PULSE_LEAK
            if readout["mark"] >> qubit & 1 and self.state[qubit] == MEASURING:
                if label == 0:
                    self.state[qubit] = IDLE
                elif self.count[qubit] < limit:
                    self.count[qubit] += 1
                    self.request(qubit)
                    pulses |= kind << (2 * qubit)
                else:
                    self.state[qubit] = IDLE
                    self.failed[qubit] = 1
            elif readout["reset"] and enable >> qubit & 1 and self.state[qubit] == IDLE and label != 0:
                self.count[qubit] = 1
                self.request(qubit)
                pulses |= kind << (2 * qubit)
        self.records.append(result_record(readout["tag"], readout["set"], labels, self.tones))
        return pulses

    def pulse_done(self, qubit):
        assert self.in_flight[qubit]
        self.in_flight[qubit] = 0
        if self.stale[qubit]:
            self.stale[qubit] = 0
            self.state[qubit] = IDLE
            return 0
        self.state[qubit] = MEASURING
        return 1 << qubit

    def rx_reset(self):
        for readout in self.open:
            self.records.append(abort_record(readout["tag"], readout["set"]))
        aborted = len(self.open)
        self.open = []
        for qubit in range(self.tones):
            self.count[qubit] = 0
            self.state[qubit] = PULSING if self.in_flight[qubit] else IDLE
            self.stale[qubit] = self.in_flight[qubit]
        return aborted

    def tx_reset(self):
        meas = 0
        for qubit in range(self.tones):
            if self.in_flight[qubit]:
                meas |= self.pulse_done(qubit)
        return meas

    def clear_failed(self, wdata):
        for qubit in range(self.tones):
            if wdata >> (16 + qubit) & 1:
                self.failed[qubit] = 0


def labels_of(values):
    return list(values) + [0] * (10 - len(values))


def sequencer_steps(out):
    model = Sequencer(8)
    enable = 0x7F

    def accept(tag, calibration_set, reset):
        readout_id = model.accept(tag, calibration_set, reset)
        out.append("    step_accept(%s, %s, 1'b%d, %d, %s, %s);" % (
            hexword(tag, 8), hexword(calibration_set, 2), reset, readout_id,
            hexword(model.mark(readout_id), 10), hexword(model.status(), 32)))
        return readout_id

    def decide(readout_id, labels, enable_mask, limit):
        labels = labels_of(labels)
        pulses = model.decide(readout_id, labels, enable_mask, limit)
        out.append("    step_decide(%d, %s, %s, %s, %s, %s);" % (
            readout_id, hexword(label_field(labels, 10), 20), hexword(enable_mask, 10), hexword(limit, 4),
            hexword(pulses, 20), hexword(model.status(), 32)))

    def done(qubit, aborted):
        meas = model.pulse_done(qubit)
        out.append("    step_done(%d, 1'b%d, %s, %s);" % (qubit, aborted, hexword(meas, 10), hexword(model.status(), 32)))

    def check_mark(readout_id):
        out.append("    step_mark(%d, %s);" % (readout_id, hexword(model.mark(readout_id), 10)))

    a0 = accept(0x10, 0, 1)
    decide(a0, [1, 2, 0, 1, 0, 0, 0, 1], enable, 2)
    a1 = accept(0x11, 1, 0)
    done(0, 0)
    a2 = accept(0x12, 2, 0)
    decide(a1, [1, 1, 1, 1, 1, 1, 1, 1], enable, 2)
    done(1, 0)
    a3 = accept(0x13, 0, 0)
    decide(a2, [1, 0, 0, 0, 0, 0, 0, 0], enable, 2)
    check_mark(a3)

    # accept and decide on one edge: accept first
    a4 = accept(0x14, 0, 1)
    decide(a3, [0, 2, 0, 0, 0, 0, 0, 0], enable, 2)
    check_mark(a4)

    done(3, 1)
    decide(a4, [0, 0, 1, 1, 2, 0, 0, 1], enable, 2)
    done(0, 0)
    a5 = accept(0x15, 3, 0)
    decide(a5, [1, 0, 0, 0, 0, 0, 0, 0], enable, 2)
    a6 = accept(0x16, 0, 1)

    aborted = model.rx_reset()
    out.append("    step_rx_reset(%d, %s);" % (aborted, hexword(model.status(), 32)))

    done(2, 0)
    a7 = accept(0x17, 1, 1)
    decide(a7, [1, 1, 1, 1, 1, 1, 1, 1], enable, 2)

    meas = model.tx_reset()
    out.append("    step_tx_reset(%s, %s);" % (hexword(meas, 10), hexword(model.status(), 32)))

    a8 = accept(0x18, 2, 0)
    decide(a8, [1, 0, 0, 2, 0, 1, 0, 0], 0x000, 0)

    model.clear_failed(0x00090000)
    out.append("    step_clear_failed(32'h00090000, %s);" % hexword(model.status(), 32))

    for index, record in enumerate(model.records):
        out.append("    step_record(%d, %s);" % (index, hexword(record, 32)))
    out.append("    step_record_count(%d);" % len(model.records))


# drive lines
def pulse_pairs(start, length, image):
    pairs = []
    for j in range(length):
        pair = (start + j) % 256
        pairs.append((image[2 * pair + 1] << 32) | image[2 * pair])
    return pairs


def pair_checksum(pairs):
    total = 0
    for index, pair in enumerate(pairs):
        total = (total + (index + 1) * pair) & MASK64
    return total


def main():
    out = []

    out.append("    // nco, rounding margin %s" % mpmath.nstr(rounding_margin(), 6))
    for k in (0, 1, 37, 128, 170, 255, 256, 341, 512, 683, 700, 768, 1023):
        cos_value, sin_value = NCO[k]
        out.append("    check_nco(%d, %s, %s);" % (k, hexword(cos_value, 16), hexword(sin_value, 16)))
    cos_sum = sum((k + 1) * NCO[k][0] for k in range(1024)) & MASK64
    sin_sum = sum((k + 1) * NCO[k][1] for k in range(1024)) & MASK64
    out.append("    check_nco_sums(%s, %s);" % (hexword(cos_sum, 64), hexword(sin_sum, 64)))

    out.append("")
    out.append("    // mixer")
    generator = Lcg(7)
    mix_cases = [(-2048, -2048, 0x20000000), (2047, -2048, 0x60000000), (-2048, 2047, 0xE0000000),
                 (2047, 2047, 0x00000000), (-1, 0, 0x00400000), (100, -37, 0xFFC00000)]
    for _ in range(6):
        mix_cases.append((signed(generator.next() >> 20, 12), signed(generator.next() >> 20, 12), generator.next()))
    for xi, xq, phase in mix_cases:
        mi, mq = mix(xi, xq, phase)
        out.append("    check_mix(%s, %s, %s, %s, %s);" % (
            hexword(xi, 12), hexword(xq, 12), hexword(phase, 32), hexword(mi, 16), hexword(mq, 16)))

    out.append("")
    out.append("    // kernel")
    kernel_cases = [(-11586, -11586, 0x80008000), (11585, -11586, 0x7FFF8000), (-1, 1, 0xFFFF0001),
                    (0, 0, 0x12345678)]
    for _ in range(4):
        kernel_cases.append((signed(generator.next(), 16), signed(generator.next(), 16), generator.next()))
    for mi, mq, weight in kernel_cases:
        zi, zq = kernel(mi, mq, weight)
        out.append("    check_kernel(%s, %s, %s, %s, %s);" % (
            hexword(mi, 16), hexword(mq, 16), hexword(weight, 32), hexword(zi, 32), hexword(zq, 32)))

    out.append("")
    out.append("    // one tone")
    readouts = [(11, 12, 0x12345679, 256, 0), (0, 0, 0x20000000, 32, 1), (21, 22, 0xFFFFFFFF, 100, 0),
                (31, 32, 0x0A3D70A4, 256, 0), (0, 0, 0x00000000, 256, 1)]
    for sample_seed, kernel_seed, freq, length, extreme in readouts:
        samples = make_samples(sample_seed, 256, extreme)
        image = make_image(kernel_seed, 256, extreme)
        sum_i, sum_q, point_i, point_q = integrate(samples, freq, image, length)
        out.append("    check_integrate(%d, %d, %d, %s, %d, %s, %s, %s, %s);" % (
            sample_seed, kernel_seed, extreme, hexword(freq, 32), length,
            hexword(sum_i, 40), hexword(sum_q, 40), hexword(point_i, 24), hexword(point_q, 24)))

    out.append("")
    out.append("    // classifier")
    classify_cases = [
        (0, 0, (0, 0, 0, 0, 0, 0)),
        (0, 0, (1, 0, 0, 0, 0, -1)),
        (-1, 0, (1, 0, 0, 0, 0, -1)),
        (0, -1, (0, -1, 0, 0, 0, -1)),
        (65536, 0, (-1, 0, 1, 0, 0, -1)),
        (65535, 0, (-1, 0, 1, 0, 0, -1)),
        (-(1 << 23), -(1 << 23), (-32768, -32768, -32768, -32768, -32768, -32768)),
        ((1 << 23) - 1, -(1 << 23), (32767, 32767, 32767, 1, 1, 0)),
        (1000, -2000, (3, 2, -100, -3, 5, 32767)),
        (1000, -2000, (3, 2, -100, -3, 5, -32768)),
    ]
    for _ in range(4):
        point_i = signed(generator.next(), 24)
        point_q = signed(generator.next(), 24)
        coefficients = tuple(signed(generator.next(), 16) for _ in range(6))
        classify_cases.append((point_i, point_q, coefficients))
    for point_i, point_q, coefficients in classify_cases:
        w0, w1, w2 = boundary_words(*coefficients)
        out.append("    check_classify(%s, %s, %s, %s, %s, %d);" % (
            hexword(point_i, 24), hexword(point_q, 24), hexword(w0, 32), hexword(w1, 32), hexword(w2, 32),
            classify(point_i, point_q, w0, w1, w2)))

    out.append("")
    out.append("    // whole readouts")
    samples = make_samples(41, 256, 0)
    freq_generator = Lcg(43)
    freqs = [freq_generator.next() for _ in range(10)]
    kernels = [make_image(100 + tone, 256, 0) for tone in range(10)]
    boundary = make_image(44, 256, 0)
    for tones, calibration_set, length, tag in ((8, 1, 64, 0xA5), (10, 3, 48, 0x3C), (4, 0, 32, 0x00)):
        labels = []
        for tone in range(tones):
            _, _, point_i, point_q = integrate(samples, freqs[tone], kernels[tone], length)
            base = 32 * calibration_set + 3 * tone
            labels.append(classify(point_i, point_q, boundary[base], boundary[base + 1], boundary[base + 2]))
        labels = labels_of(labels)
        out.append("    check_readout(%d, %s, %d, %s, %s);" % (
            tones, hexword(calibration_set, 2), length, hexword(tag, 8),
            hexword(result_record(tag, calibration_set, labels, tones), 32)))
    out.append("    check_abort(8'hc3, 2'h2, %s);" % hexword(abort_record(0xC3, 2), 32))

    out.append("")
    out.append("    // reset sequencer")
    sequencer_steps(out)

    out.append("")
    out.append("    // drive lines")
    image = make_image(51, 512, 0)
    for start, length in ((250, 10), (0, 1), (255, 1), (17, 256)):
        pairs = pulse_pairs(start, length, image)
        out.append("    check_pulse(%d, %d, %s, %s, %s);" % (
            start, length, hexword(pairs[0], 64), hexword(pairs[-1], 64), hexword(pair_checksum(pairs), 64)))
    pi_entry, ef_entry = 0x0003FE, 0x000205
    pairs = pulse_pairs(5, 3, image) + pulse_pairs(254, 4, image)
    out.append("    check_leak(%s, %s, %d, %s, %s);" % (
        hexword(pi_entry, 32), hexword(ef_entry, 32), len(pairs), hexword(pairs[3], 64), hexword(pair_checksum(pairs), 64)))

    print("\n".join(out))


if __name__ == "__main__":
    main()
