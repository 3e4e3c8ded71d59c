# ############################################################################
# ddc_model.py
# Bit-exact reference model of the DDC engine
# ############################################################################

from dataclasses import dataclass, field, replace

import numpy as np

# ############################################################################
# Constants
# ############################################################################

CYCLES_PER_OUTPUT = 64
TONE_LATENCY      = 20
HISTORY_SAMPLES   = 2048
HOLDOFF_SAMPLES   = 32
COEFFICIENTS      = 16
CORDIC_GAIN       = 1.646760258
MASK32            = (1 << 32) - 1
DISTANCE_MAX      = (1 << 32) - 1

ATAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652,    326,   163,   81,    41,    20,   10,   5)

HB1_TAPS = (307, 0, -5779, 0, 38240, 65536, 38240, 0, -5779, 0, 307)

HB2_TAPS = (-219, 0, 2257, 0, -9055, 0, 39785, 65536, 39785, 0, -9055, 0,
            2257, 0, -219)

CIC_TAPS = (1,   4,   10,  20,  35,  56,  84,  120, 161, 204, 246, 284, 315,
            336, 344, 336, 315, 284, 246, 204, 161, 120, 84,  56,  35,  20,
            10,  4,   1)

# ############################################################################
# Model choices
# ############################################################################

# A coefficient load puts every channel into holdoff. It is also taken to
# set CHANGED in a header when it lands during post-trigger capture.
COEF_APPLY_INCLUDES_EVERY_CHANNEL = True

# Output sample k takes the coefficients loaded at the last apply edge at or
# before 64k. The RTL mixes old and new taps in the samples between that edge
# and the holdoff end, so out<c>.mem holds no exact value for them.
def coefficient_sample(apply_time):
    return apply_time // CYCLES_PER_OUTPUT

# Cycles from r(64k + 63) to the history write of sample k. The RTL sets the
# real figure. The model uses it only to order writes against apply edges and
# readouts, and the case generator repeats every case at 128 and 512.
SAMPLE_WRITE_DELAY = 256

def sample_write_time(k, delay=SAMPLE_WRITE_DELAY):
    return CYCLES_PER_OUTPUT * k + CYCLES_PER_OUTPUT - 1 + delay

# ############################################################################
# Register map
# ############################################################################

REG_ID         = 0x000
REG_STATUS     = 0x004
REG_APPLY      = 0x008
REG_APPLY_TIME = 0x00C
REG_COEF       = 0x040
REG_CHANNEL    = 0x100
CHANNEL_STRIDE = 0x020

CH_FREQ     = 0x00
CH_PHASE    = 0x04
CH_AMPL     = 0x08
CH_DELAY    = 0x0C
CH_CTRL     = 0x10
CH_BASELINE = 0x14
CH_THRESH   = 0x18
CH_RECORD   = 0x1C

APPLY_COEF_BIT = 8

WRITE_REGISTER = 0x0
WRITE_APPLY    = 0x1
WRITE_WAIT     = 0x2
WRITE_END      = 0xF

# ############################################################################
# Integer helpers
# ############################################################################

def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = np.int64(1) << (bits - 1)
    return ((value + half) & ((np.int64(1) << bits) - 1)) - half


def saturate(value, bits):
    value = np.asarray(value, dtype=np.int64)
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(value, bits, name):
    value = np.asarray(value)
    if value.size == 0:
        return
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value.min() < low or value.max() > high:
        raise OverflowError(f"{name} leaves its {bits}-bit range")


def fir_direct(samples, taps):
    """out[n] = sum over j of taps[j] * samples[n - j], zero before n = 0."""
    samples = np.asarray(samples, dtype=np.int64)
    out = np.zeros_like(samples)
    length = samples.size
    for j, tap in enumerate(taps):
        if tap == 0 or j >= length:
            continue
        out[j:] += np.int64(tap) * samples[:length - j]
    return out

# ############################################################################
# CORDIC
# ############################################################################

def cordic(x, y, angle, atan=ATAN):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    angle = np.asarray(angle, dtype=np.int64) & MASK32
    x, y, angle = np.broadcast_arrays(x, y, angle)
    check_range(x, 16, "CORDIC x input")
    check_range(y, 16, "CORDIC y input")

    # quadrant fold
    a = angle >> 12
    quadrant = ((a + (1 << 17)) & 0xFFFFF) >> 18
    z = wrap(a - (quadrant << 18), 20)

    # pre-rotation
    x16 = x * 16
    y16 = y * 16
    x_rot = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                      [x16, -y16, -x16], y16)
    y_rot = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                      [y16, x16, -y16], -x16)

    # iterations
    for i in range(16):
        direction = np.where(z >= 0, 1, -1)
        x_next = x_rot - direction * (y_rot >> i)
        y_next = y_rot + direction * (x_rot >> i)
        z = z - direction * atan[i]
        x_rot = x_next
        y_rot = y_next
        check_range(x_rot, 22, "CORDIC X")
        check_range(y_rot, 22, "CORDIC Y")
        check_range(z, 20, "CORDIC z")

    # output rounding
    return (x_rot + 8) >> 4, (y_rot + 8) >> 4

# ############################################################################
# Configuration and schedule
# ############################################################################

@dataclass
class ChannelSettings:
    freq:       int  = 0
    phase:      int  = 0
    ampl:       int  = 0
    delay:      int  = 0
    enable:     bool = False
    reload:     bool = False
    base_i:     int  = 0
    base_q:     int  = 0
    thresh:     int  = 0
    pre_pairs:  int  = 0
    post_pairs: int  = 0

    @property
    def pre(self):
        return 2 * self.pre_pairs

    @property
    def post(self):
        return 2 * (self.post_pairs + 1)

    @property
    def words(self):
        return self.pre_pairs + self.post_pairs + 1


@dataclass
class Apply:
    time:         int
    mask:         int
    coef:         bool
    settings:     list
    coefficients: tuple

    @property
    def holdoff_end(self):
        return self.time // CYCLES_PER_OUTPUT + HOLDOFF_SAMPLES

    def loads_channel(self, channel):
        return bool(self.mask >> channel & 1)

    def includes(self, channel):
        if self.loads_channel(channel):
            return True
        return self.coef and COEF_APPLY_INCLUDES_EVERY_CHANNEL

    def holds_off(self, channel):
        return self.loads_channel(channel) or self.coef


@dataclass
class Write:
    time:    int
    kind:    int
    address: int = 0
    data:    int = 0

    def encode(self):
        return (f"{self.time & MASK32:08x}{self.kind & 0xF:01x}"
                f"{self.address & 0xFFF:03x}{self.data & MASK32:08x}")

    @staticmethod
    def decode(text):
        value = int(text, 16)
        return Write(time=value >> 48 & MASK32,
                     kind=value >> 44 & 0xF,
                     address=value >> 32 & 0xFFF,
                     data=value & MASK32)


def apply_edge(issue_time):
    offset = issue_time % CYCLES_PER_OUTPUT
    if offset >= 16:
        raise ValueError(f"APPLY issued at T = {issue_time}, {offset} cycles past a boundary")
    return issue_time - offset + CYCLES_PER_OUTPUT


def channel_address(channel, register):
    return REG_CHANNEL + CHANNEL_STRIDE * channel + register


class Staging:
    def __init__(self, channels):
        self.channels = channels
        self.settings = [ChannelSettings() for _ in range(channels)]
        self.coefficients = [0] * COEFFICIENTS

    def write(self, address, data):
        data &= MASK32
        if REG_COEF <= address < REG_COEF + 4 * COEFFICIENTS:
            self.coefficients[(address - REG_COEF) // 4] = signed(data, 18)
            return
        channel = (address - REG_CHANNEL) // CHANNEL_STRIDE
        if address < REG_CHANNEL or channel >= self.channels:
            return
        settings = self.settings[channel]
        register = (address - REG_CHANNEL) % CHANNEL_STRIDE
        if register == CH_FREQ:
            settings.freq = data
        elif register == CH_PHASE:
            settings.phase = data
        elif register == CH_AMPL:
            settings.ampl = signed(data, 16)
        elif register == CH_DELAY:
            settings.delay = data
        elif register == CH_CTRL:
            settings.enable = bool(data & 1)
            settings.reload = bool(data >> 1 & 1)
        elif register == CH_BASELINE:
            settings.base_i = signed(data, 16)
            settings.base_q = signed(data >> 16, 16)
        elif register == CH_THRESH:
            settings.thresh = data
        elif register == CH_RECORD:
            settings.pre_pairs = data & 0x1FF
            settings.post_pairs = data >> 16 & 0x1FF

    def snapshot(self, time, apply_word):
        mask = apply_word & ((1 << self.channels) - 1)
        return Apply(time=time,
                     mask=mask,
                     coef=bool(apply_word >> APPLY_COEF_BIT & 1),
                     settings=[replace(s) for s in self.settings],
                     coefficients=tuple(self.coefficients))


def applies_from_writes(writes, channels):
    staging = Staging(channels)
    applies = []
    for entry in writes:
        if entry.kind == WRITE_END:
            break
        if entry.kind == WRITE_REGISTER:
            staging.write(entry.address, entry.data)
        elif entry.kind == WRITE_APPLY:
            if entry.data & ((1 << channels) - 1 | 1 << APPLY_COEF_BIT):
                applies.append(staging.snapshot(apply_edge(entry.time), entry.data))
    times = [a.time for a in applies]
    if times != sorted(set(times)):
        raise ValueError("two applies share an apply edge or run backwards")
    return applies


def read_mem(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(text)
    return values


def read_writes(path):
    return [Write.decode(text) for text in read_mem(path)]

# ############################################################################
# Tone path
# ############################################################################

@dataclass
class ChannelTimeline:
    acc:    np.ndarray
    ampl:   np.ndarray
    delay:  np.ndarray
    enable: np.ndarray


def channel_timeline(applies, channel, cycles):
    """Per-T arrays of acc(T) and the settings that apply to it."""
    acc = np.zeros(cycles, dtype=np.int64)
    ampl = np.zeros(cycles, dtype=np.int64)
    delay = np.zeros(cycles, dtype=np.int64)
    enable = np.zeros(cycles, dtype=bool)

    # segments of constant settings, each starting at acc(T_a + 1)
    start = 0
    start_value = 0
    settings = ChannelSettings()
    segments = []
    for apply in applies:
        if not apply.loads_channel(channel):
            continue
        new = apply.settings[channel]
        first = apply.time + 1
        acc_at_apply = (start_value + (apply.time - start) * settings.freq) & MASK32
        segments.append((start, first, start_value, settings))
        start_value = new.phase if new.reload else (acc_at_apply + new.freq) & MASK32
        start = first
        settings = new
    segments.append((start, cycles, start_value, settings))

    for first, last, value, settings in segments:
        if first >= cycles or last <= first:
            continue
        last = min(last, cycles)
        steps = np.arange(last - first, dtype=np.int64)
        acc[first:last] = (value + steps * settings.freq) & MASK32
        ampl[first:last] = settings.ampl
        delay[first:last] = settings.delay
        enable[first:last] = settings.enable
    return ChannelTimeline(acc=acc, ampl=ampl, delay=delay, enable=enable)


def mixer_angle(timeline):
    return (-(timeline.acc + timeline.delay)) & MASK32


def tone(timeline):
    """tone_c(T) for every T, without the live mask."""
    return cordic(timeline.ampl, 0, timeline.acc)


def dac_output(tones_i, tones_q, live):
    """dac(T + TONE_LATENCY), at index T, from the tones and E_c(T); row c of each array is channel c."""
    live = np.asarray(live, dtype=np.int64)
    sum_i = (np.asarray(tones_i, dtype=np.int64) * live).sum(axis=0)
    sum_q = (np.asarray(tones_q, dtype=np.int64) * live).sum(axis=0)
    check_range(sum_i, 21, "tone sum I")
    check_range(sum_q, 21, "tone sum Q")
    return saturate(sum_i, 16), saturate(sum_q, 16)

# ############################################################################
# Receive path
# ############################################################################

def mixer(adc_i, adc_q, timeline):
    return cordic(adc_i, adc_q, mixer_angle(timeline))


def cic(r):
    """c(m) = (v(8m + 7) + 32) >>> 6 with v the 29-tap convolution mod 2^30."""
    v = wrap(fir_direct(r, CIC_TAPS), 30)
    return wrap((v[7::8] + 32) >> 6, 24)


def halfband1(c):
    total = fir_direct(c, HB1_TAPS)[1::2]
    return saturate((total + (1 << 16)) >> 17, 24)


def halfband2(b):
    total = fir_direct(b, HB2_TAPS)[1::2]
    return saturate((total + (1 << 8)) >> 9, 32)


def fir_taps(coefficients):
    coefficients = tuple(int(c) for c in coefficients)
    return coefficients + coefficients[::-1]


def fir(a, coefficients):
    total = fir_direct(a, fir_taps(coefficients))[1::2]
    check_range(total, 56, "FIR accumulator")
    return saturate((total + (1 << 31)) >> 32, 16)


def fir_schedule(a, applies):
    """FIR output with the coefficient set that each sample uses."""
    outputs = a.size // 2
    y = np.zeros(outputs, dtype=np.int64)
    changes = [(0, (0,) * COEFFICIENTS)]
    for apply in applies:
        if apply.coef:
            changes.append((coefficient_sample(apply.time), apply.coefficients))
    for index, (first, coefficients) in enumerate(changes):
        last = changes[index + 1][0] if index + 1 < len(changes) else outputs
        if last <= first:
            continue
        y[first:last] = fir(a, coefficients)[first:last]
    return y


def receive(r_i, r_q, applies):
    """Output samples y(k) of one channel from its mixer output r(T)."""
    result = []
    for r in (r_i, r_q):
        c = cic(r)
        b = halfband1(c)
        a = halfband2(b)
        result.append(fir_schedule(a, applies))
    return result[0], result[1]

# ############################################################################
# Whole engine
# ############################################################################

@dataclass
class ChannelResult:
    timeline: ChannelTimeline
    tone_i:   np.ndarray
    tone_q:   np.ndarray
    y_i:      np.ndarray
    y_q:      np.ndarray


def run_engine(adc_i, adc_q, applies, channels):
    cycles = len(adc_i)
    results = []
    for channel in range(channels):
        timeline = channel_timeline(applies, channel, cycles)
        tone_i, tone_q = tone(timeline)
        r_i, r_q = mixer(adc_i, adc_q, timeline)
        y_i, y_q = receive(r_i, r_q, applies)
        results.append(ChannelResult(timeline=timeline,
                                     tone_i=tone_i,
                                     tone_q=tone_q,
                                     y_i=y_i,
                                     y_q=y_q))
    return results

# ############################################################################
# Trigger
# ############################################################################

def distance(y_i, y_q, base_i, base_q):
    diff_i = np.asarray(y_i, dtype=np.int64) - base_i
    diff_q = np.asarray(y_q, dtype=np.int64) - base_q
    check_range(diff_i, 17, "trigger difference I")
    check_range(diff_q, 17, "trigger difference Q")
    return np.minimum(diff_i * diff_i + diff_q * diff_q, DISTANCE_MAX)


def hits(y_i, y_q, settings):
    return distance(y_i, y_q, settings.base_i, settings.base_q) > settings.thresh

# ############################################################################
# Records and frames
# ############################################################################

FRAME_MARKER = 0xA


@dataclass
class Record:
    channel:    int
    timestamp:  int
    pre_pairs:  int
    post_pairs: int
    changed:    bool = False
    frozen_at:  int  = 0
    sent_at:    int  = 0

    @property
    def pre(self):
        return 2 * self.pre_pairs

    @property
    def post(self):
        return 2 * (self.post_pairs + 1)

    @property
    def words(self):
        return self.pre_pairs + self.post_pairs + 1

    @property
    def first_sample(self):
        return self.timestamp - self.pre

    @property
    def last_sample(self):
        return self.timestamp + self.post - 1

    def header(self):
        return pack_header(self.channel, self.timestamp, self.pre_pairs,
                           self.words, self.changed)

    def data_words(self, y_i, y_q):
        return data_words(y_i, y_q, self.first_sample, self.words)


def pack_sample(y_i, y_q):
    return (int(y_i) & 0xFFFF) << 16 | (int(y_q) & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_header(channel, timestamp, pre_pairs, words, changed):
    return (FRAME_MARKER << 60
            | int(bool(changed)) << 59
            | (channel & 0x7) << 56
            | (words & 0x3FF) << 41
            | (pre_pairs & 0x1FF) << 32
            | (timestamp & MASK32))


def unpack_header(word):
    return {"marker":    word >> 60 & 0xF,
            "changed":   bool(word >> 59 & 1),
            "channel":   word >> 56 & 0x7,
            "zero":      word >> 51 & 0x1F,
            "words":     word >> 41 & 0x3FF,
            "pre_pairs": word >> 32 & 0x1FF,
            "timestamp": word & MASK32}


def data_words(y_i, y_q, first_sample, words):
    result = []
    for i in range(words):
        s = first_sample + 2 * i
        result.append(pack_sample(y_i[s + 1], y_q[s + 1]) << 32 | pack_sample(y_i[s], y_q[s]))
    return result


def check_frame(words, y_i, y_q):
    """Errors found in one received record: header word, then data words."""
    errors = []
    header = unpack_header(words[0])
    if header["marker"] != FRAME_MARKER:
        errors.append(f"marker {header['marker']:x}")
    if header["zero"]:
        errors.append("reserved header bits set")
    if len(words) - 1 != header["words"]:
        errors.append(f"{len(words) - 1} data words, header says {header['words']}")
    first = header["timestamp"] - 2 * header["pre_pairs"]
    if first < 0 or first + 2 * header["words"] > len(y_i):
        errors.append("record outside the model's samples")
        return errors
    expected = data_words(y_i, y_q, first, header["words"])
    for i, (got, want) in enumerate(zip(words[1:], expected)):
        if got != want:
            errors.append(f"word {i}: {got:016x}, model {want:016x}")
    return errors

# ############################################################################
# Record sequence
# ############################################################################

@dataclass
class FramePort:
    """Round-robin readout at one word per word_cycles clk_core cycles."""
    channels:    int
    word_cycles: float = 4.0
    gap_cycles:  int   = 32
    last_served: int   = -1
    busy:        object = None
    busy_until:  float = 0.0
    waiting:     list  = field(default_factory=list)

    def request(self, record):
        self.waiting.append(record)

    def advance(self, time):
        while True:
            if self.busy is not None:
                if self.busy_until > time:
                    return
                self.busy.sent_at = int(np.ceil(self.busy_until))
                self.busy = None
            ready = [r for r in self.waiting if r.frozen_at <= time]
            if not ready:
                return
            start = max(self.busy_until, min(r.frozen_at for r in ready))
            ready = [r for r in ready if r.frozen_at <= start]
            order = sorted(ready, key=lambda r: (r.channel - self.last_served - 1) % self.channels)
            record = order[0]
            self.waiting.remove(record)
            self.last_served = record.channel
            self.busy = record
            self.busy_until = start + self.gap_cycles + self.word_cycles * (record.words + 1)


@dataclass
class ChannelSequence:
    settings:  ChannelSettings = field(default_factory=ChannelSettings)
    state:     str    = "idle"
    start:     int    = 0
    record:    object = None
    pending:   object = None
    hit_flags: object = None


def simulate_records(results, applies, channels, port, write_delay=SAMPLE_WRITE_DELAY):
    """Records of every channel, sequenced against one frame port model."""
    sequences = [ChannelSequence() for _ in range(channels)]
    records = []
    events = sorted(applies, key=lambda a: a.time)
    event = 0
    samples = len(results[0].y_i)

    for k in range(samples):
        written_at = sample_write_time(k, write_delay)
        port.advance(written_at)

        # applies that land before this sample is written
        while event < len(events) and events[event].time < written_at:
            apply = events[event]
            event += 1
            for channel, sequence in enumerate(sequences):
                if not apply.holds_off(channel):
                    continue
                result = results[channel]
                new = apply.settings[channel] if apply.loads_channel(channel) else sequence.settings
                if sequence.state in ("post", "frozen"):
                    if sequence.state == "post" and apply.includes(channel):
                        sequence.record.changed = True
                    sequence.pending = (new, apply.holdoff_end)
                    continue
                sequence.settings = new
                sequence.start = apply.holdoff_end
                sequence.state = "counting" if new.enable else "idle"
                sequence.hit_flags = hits(result.y_i, result.y_q, new)

        for channel, sequence in enumerate(sequences):
            result = results[channel]

            # readout ends
            if sequence.state == "frozen":
                if not sequence.record.sent_at or sequence.record.sent_at >= written_at:
                    continue
                sequence.start = k
                if sequence.pending is not None:
                    new, holdoff_end = sequence.pending
                    sequence.settings = new
                    sequence.start = max(k, holdoff_end)
                    sequence.hit_flags = hits(result.y_i, result.y_q, new)
                    sequence.pending = None
                sequence.state = "counting" if sequence.settings.enable else "idle"

            if sequence.state == "idle":
                continue

            # arming and trigger
            settings = sequence.settings
            if (sequence.state == "counting"
                    and k >= sequence.start + settings.pre
                    and sequence.hit_flags[k]):
                sequence.record = Record(channel=channel,
                                         timestamp=k,
                                         pre_pairs=settings.pre_pairs,
                                         post_pairs=settings.post_pairs)
                sequence.state = "post"

            # post-trigger capture
            if sequence.state == "post" and k == sequence.record.last_sample:
                sequence.record.frozen_at = written_at
                port.request(sequence.record)
                records.append(sequence.record)
                sequence.state = "frozen"

    port.advance(float("inf"))
    records.sort(key=lambda r: (r.timestamp, r.channel))
    return records


def records_sent_by(records, cycles):
    return [r for r in records if r.sent_at and r.sent_at < cycles]
