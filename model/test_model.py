# ############################################################################
# test_model.py
# Self-checks of the reference model against floating point
# ############################################################################

import math
import os
import sys
import tempfile
import traceback
from dataclasses import replace

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddc_model as model
import gen_cases

RNG_SEED = 7

# ############################################################################
# Helpers
# ############################################################################

def float_rotation(x, y, angle):
    theta = np.asarray(angle, dtype=np.float64) / (1 << 32) * 2 * math.pi
    return (model.CORDIC_GAIN * (x * np.cos(theta) - y * np.sin(theta)),
            model.CORDIC_GAIN * (x * np.sin(theta) + y * np.cos(theta)))


def response(taps, frequency):
    n = np.arange(len(taps))
    return abs(np.sum(np.asarray(taps, dtype=np.float64) * np.exp(-2j * math.pi * frequency * n)))


def steady_amplitude(filter_function, frequency, amplitude, length=4096):
    """Output amplitude of filter_function for a complex tone at the input rate."""
    n = np.arange(length)
    tone = amplitude * np.exp(2j * math.pi * frequency * n)
    out_i = filter_function(np.round(tone.real).astype(np.int64))
    out_q = filter_function(np.round(tone.imag).astype(np.int64))
    settled = slice(len(out_i) // 4, None)
    return float(np.median(np.hypot(out_i[settled], out_q[settled])))


def small_schedule(channel_settings, apply_issue, coefficients=gen_cases.FIR_COEF, mask=None):
    schedule = gen_cases.Schedule()
    schedule.coefficients(coefficients)
    for channel, settings in enumerate(channel_settings):
        schedule.channel(channel, settings)
    schedule.at(apply_issue)
    mask = (1 << len(channel_settings)) - 1 if mask is None else mask
    apply_time = schedule.apply(mask, coef=True)
    return schedule, apply_time

# ############################################################################
# CORDIC
# ############################################################################

def test_atan_table():
    expected = [round((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
    assert list(model.ATAN) == expected, f"ATAN {list(model.ATAN)} against {expected}"


def test_cordic_accuracy():
    rng = np.random.default_rng(RNG_SEED)
    x = rng.integers(-32768, 32768, 200000)
    y = rng.integers(-32768, 32768, 200000)
    angle = rng.integers(0, 1 << 32, 200000)
    x_out, y_out = model.cordic(x, y, angle)
    x_ref, y_ref = float_rotation(x, y, angle)
    error = np.hypot(x_out - x_ref, y_out - y_ref)
    assert error.max() < 4.0, f"CORDIC error {error.max():.2f} LSB"
    assert abs(error.mean()) < 1.5, f"CORDIC mean error {error.mean():.2f} LSB"


def test_cordic_gain_and_angle():
    amplitude = 19897
    angle = np.arange(0, 1 << 32, (1 << 32) // 4096, dtype=np.int64)
    x_out, y_out = model.cordic(amplitude, 0, angle)
    magnitude = np.hypot(x_out, y_out)
    gain = magnitude / amplitude
    assert np.all(np.abs(gain - model.CORDIC_GAIN) < 2e-4), "CORDIC gain off"
    phase = np.angle(x_out + 1j * y_out)
    expected = angle / (1 << 32) * 2 * math.pi
    phase_error = np.angle(np.exp(1j * (phase - expected)))
    assert np.abs(phase_error).max() < 1e-4, f"CORDIC angle error {np.abs(phase_error).max():.2e} rad"


def test_cordic_quadrants():
    x, y = 12000, -7000
    for quarter, (x_expect, y_expect) in enumerate(((x, y), (-y, x), (-x, -y), (y, -x))):
        for offset in (-(1 << 29) + (1 << 12), 0, (1 << 29) - (1 << 12)):
            angle = (quarter << 30) + offset
            x_out, y_out = model.cordic(x, y, angle)
            x_ref, y_ref = float_rotation(x, y, angle & model.MASK32)
            assert abs(x_out - x_ref) < 4 and abs(y_out - y_ref) < 4, f"quadrant {quarter}"
        x_out, y_out = model.cordic(x, y, quarter << 30)
        assert abs(x_out - model.CORDIC_GAIN * x_expect) < 3, f"quarter turn {quarter}"
        assert abs(y_out - model.CORDIC_GAIN * y_expect) < 3, f"quarter turn {quarter}"


def test_cordic_extremes():
    corners = np.array([-32768, 32767])
    x, y = np.meshgrid(corners, corners)
    x = x.ravel()
    y = y.ravel()
    for angle in range(0, 1 << 32, 1 << 26):
        x_out, y_out = model.cordic(x, y, angle)
        model.check_range(x_out, 18, "x_out")
        model.check_range(y_out, 18, "y_out")


def test_cordic_low_angle_bits_ignored():
    angle = np.array([0x12345000, 0x12345FFF], dtype=np.int64)
    x_out, y_out = model.cordic(20000, 3000, angle)
    assert x_out[0] == x_out[1] and y_out[0] == y_out[1], "angle[11:0] changes the result"

# ############################################################################
# CIC
# ############################################################################

def cic_structure(r):
    """Four 30-bit integrators, decimation by 8, four 30-bit combs."""
    integrators = [0, 0, 0, 0]
    decimated = []
    for n, value in enumerate(r):
        carry = int(value)
        for stage in range(4):
            integrators[stage] = (integrators[stage] + carry) % (1 << 30)
            carry = integrators[stage]
        if n % 8 == 7:
            decimated.append(carry)
    combs = [0, 0, 0, 0]
    out = []
    for value in decimated:
        for stage in range(4):
            previous = combs[stage]
            combs[stage] = value
            value = (value - previous) % (1 << 30)
        out.append(model.signed(value, 30))
    v = np.array(out, dtype=np.int64)
    return model.wrap((v + 32) >> 6, 24)


def test_cic_equals_integrator_comb():
    rng = np.random.default_rng(RNG_SEED)
    r = rng.integers(-(1 << 17), 1 << 17, 8 * 600)
    r[1000:1400] = (1 << 17) - 1
    r[2000:2400] = -(1 << 17)
    assert np.array_equal(model.cic(r), cic_structure(r)), "CIC convolution differs from the integrator-comb chain"


def test_cic_taps():
    polynomial = np.array([1])
    for _ in range(4):
        polynomial = np.convolve(polynomial, np.ones(8, dtype=np.int64))
    assert list(polynomial) == list(model.CIC_TAPS)
    assert sum(model.CIC_TAPS) == 4096

# ############################################################################
# Half-bands and FIR
# ############################################################################

def test_halfband_structure():
    for taps in (model.HB1_TAPS, model.HB2_TAPS):
        centre = len(taps) // 2
        assert sum(taps) == 1 << 17, "half-band DC gain is not 2^17"
        assert taps[centre] == 1 << 16, "half-band centre tap is not 1/2"
        assert list(taps) == list(taps[::-1]), "half-band not symmetric"
        for j, tap in enumerate(taps):
            if j != centre and (j - centre) % 2 == 0:
                assert tap == 0, "half-band even tap not zero"


def test_halfband1_response():
    amplitude = 1 << 20
    for frequency in (0.0, 0.02, 0.05, 0.08):
        measured = steady_amplitude(model.halfband1, frequency, amplitude)
        expected = amplitude * response(model.HB1_TAPS, frequency) / (1 << 17)
        assert abs(measured - expected) < 2 + 1e-4 * expected, f"HB1 at {frequency}: {measured} against {expected}"
    for frequency in (0.45, 0.48):
        measured = steady_amplitude(model.halfband1, frequency, amplitude)
        expected = amplitude * response(model.HB1_TAPS, frequency) / (1 << 17)
        assert measured < 0.01 * amplitude, f"HB1 stopband at {frequency}: {measured}"
        assert abs(measured - expected) < 3, f"HB1 alias at {frequency}: {measured} against {expected}"


def test_halfband2_response():
    amplitude = 1 << 20
    for frequency in (0.0, 0.03, 0.06):
        measured = steady_amplitude(model.halfband2, frequency, amplitude)
        expected = amplitude * response(model.HB2_TAPS, frequency) / (1 << 9)
        assert abs(measured - expected) < 4 + 1e-4 * expected, f"HB2 at {frequency}: {measured} against {expected}"
    for frequency in (0.46, 0.49):
        measured = steady_amplitude(model.halfband2, frequency, amplitude)
        expected = amplitude * response(model.HB2_TAPS, frequency) / (1 << 9)
        assert measured < 2e-3 * amplitude * (1 << 8), f"HB2 stopband at {frequency}: {measured}"
        assert abs(measured - expected) < 4 + 1e-4 * expected, f"HB2 alias at {frequency}: {measured} against {expected}"


def test_fir_response():
    coefficients = gen_cases.FIR_COEF
    taps = model.fir_taps(coefficients)
    assert sum(taps) == 1 << 17, "FIR DC gain is not 2^17"
    assert all(-(1 << 17) <= c < (1 << 17) for c in coefficients), "coefficient beyond 18 bits"
    amplitude = 1 << 28

    def run(samples):
        return model.fir(samples, coefficients)

    for frequency in (0.0, 0.05, 0.1, 0.15):
        measured = steady_amplitude(run, frequency, amplitude)
        expected = amplitude * response(taps, frequency) / (1 << 32)
        assert abs(measured - expected) < 1.5, f"FIR at {frequency}: {measured} against {expected}"
    for frequency in (0.3, 0.4):
        measured = steady_amplitude(run, frequency, amplitude)
        expected = amplitude * response(taps, frequency) / (1 << 32)
        assert measured < 0.01 * amplitude / (1 << 15), f"FIR stopband at {frequency}: {measured}"
        assert abs(measured - expected) < 1.5, f"FIR stopband at {frequency}: {measured} against {expected}"


def test_fir_pairing():
    coefficients = tuple(range(1, 17))
    a = np.zeros(200, dtype=np.int64)
    for j in range(16):
        a[:] = 0
        newest = 2 * 40 + 1 - j
        oldest = 2 * 40 - 30 + j
        a[newest] = 1 << 31
        y = model.fir(a, coefficients)
        expected = (coefficients[j] * (1 << 31) + (1 << 31)) >> 32
        assert y[40] == expected, f"COEF[{j}] does not weigh a(2k+1-j)"
        a[newest] = 0
        a[oldest] = 1 << 31
        y = model.fir(a, coefficients)
        assert y[40] == expected, f"COEF[{j}] does not weigh a(2k-30+j)"


def test_end_to_end_gain():
    cycles = 64 * 160
    settings = [model.ChannelSettings(freq=0, phase=0, ampl=0, delay=0, enable=True, reload=True)]
    schedule, apply_time = small_schedule(settings, 0)
    schedule.finish(cycles)
    applies = model.applies_from_writes(schedule.writes, 1)
    adc_i = np.full(cycles, 10000, dtype=np.int64)
    adc_q = np.full(cycles, -4000, dtype=np.int64)
    result = model.run_engine(adc_i, adc_q, applies, 1)[0]
    first = applies[0].holdoff_end
    y = result.y_i[first:] + 1j * result.y_q[first:]
    expected = model.CORDIC_GAIN / 2 * (10000 - 4000j)
    assert np.all(np.abs(y - expected) < 3), f"ADC to output gain {np.abs(y).mean() / abs(10000 - 4000j):.4f}"

# ############################################################################
# Saturation
# ############################################################################

def test_saturation_edges():
    coefficients = gen_cases.FIR_COEF
    high = np.full(100, (1 << 31) - 1, dtype=np.int64)
    assert model.fir(high, coefficients)[-1] == 32767, "FIR not saturated high"
    assert model.fir(-high - 1, coefficients)[-1] == -32768, "FIR not saturated low"

    step = np.where(np.arange(400) < 200, -(1 << 23), (1 << 23) - 1)
    b = model.halfband1(step)
    assert b.max() == (1 << 23) - 1 and b.min() == -(1 << 23), "HB1 not clamped to 24 bits"
    a = model.halfband2(b)
    assert a.max() == (1 << 31) - 1 and a.min() == -(1 << 31), "HB2 not clamped to 32 bits"

    assert model.distance(32767, 32767, -32768, -32768) == model.DISTANCE_MAX
    assert model.distance(32767, -32768, -32768, -32768) == 65535 ** 2
    assert model.distance(-32768, -32768, 32767, 32767) == model.DISTANCE_MAX
    settings = model.ChannelSettings(base_i=-32768, base_q=-32768, thresh=model.DISTANCE_MAX)
    assert not model.hits(np.array([32767]), np.array([32767]), settings)[0], "hit above 2^32 - 1"
    settings.thresh = model.DISTANCE_MAX - 1
    assert model.hits(np.array([32767]), np.array([32767]), settings)[0], "saturated distance misses"

    tones = np.full((4, 3), 53960)
    tones[:, 1] = -53961
    tones[:, 2] = [53960, -53961, 10, 0]
    dac_i, dac_q = model.dac_output(tones, tones, np.ones((4, 3), dtype=bool))
    assert list(dac_i) == [32767, -32768, 9], f"DAC sum {list(dac_i)}"


def test_four_tone_sum():
    # four channels in phase at AMPL 19,897 and at -32,768, then one of them
    # masked, and four tones that cancel exactly
    tone_i, tone_q = model.cordic(np.full((4, 1), 19897), 0, 0)
    assert tone_i.sum() == 4 * 32766 and tone_q.sum() == 0, f"tone sum {tone_i.sum()}"
    low_i, _ = model.cordic(np.full((4, 1), -32768), 0, 0)
    assert low_i.sum() == 4 * -53961, f"tone sum {low_i.sum()}"
    tones_i = np.hstack([tone_i, low_i, tone_i, [[53960], [-53961], [1], [0]]])
    tones_q = np.zeros_like(tones_i)
    live = np.ones((4, 4), dtype=bool)
    live[3, 2] = False
    dac_i, dac_q = model.dac_output(tones_i, tones_q, live)
    assert list(dac_i) == [32767, -32768, 32767, 0], f"DAC sum {list(dac_i)}"
    assert not dac_q.any()
    live[:3, 2] = False
    dac_i, _ = model.dac_output(tones_i, tones_q, live)
    assert dac_i[2] == 0, "masked tones reach the sum"

    # worst cases of four tones in phase at acc = 0, from the specification
    for ampl, tone, dac in ((32767, (53959, -1), (32767, -4)),
                            (-32768, (-53961, 1), (-32768, 4)),
                            (4974, (8191, 0), (32764, 0))):
        tone_i, tone_q = model.cordic(np.full((4, 1), ampl), 0, 0)
        assert (tone_i[0, 0], tone_q[0, 0]) == tone, f"AMPL {ampl}: tone {tone_i[0, 0]}, {tone_q[0, 0]}"
        dac_i, dac_q = model.dac_output(tone_i, tone_q, np.ones((4, 1), dtype=bool))
        assert (dac_i[0], dac_q[0]) == dac, f"AMPL {ampl}: DAC {dac_i[0]}, {dac_q[0]}"

# ############################################################################
# Phase accumulator and applies
# ############################################################################

def test_apply_edge():
    assert model.apply_edge(640) == 704
    assert model.apply_edge(655) == 704
    try:
        model.apply_edge(656)
    except ValueError:
        return
    raise AssertionError("APPLY outside the window accepted")


def test_phase_accumulator():
    cycles = 2000
    first = model.ChannelSettings(freq=1000, phase=77, ampl=100, delay=5, enable=True, reload=False)
    second = model.ChannelSettings(freq=3, phase=0xFFFF_FFF0, ampl=200, delay=9, enable=True, reload=True)
    third = model.ChannelSettings(freq=7, phase=1, ampl=300, delay=11, enable=False, reload=False)
    applies = [model.Apply(time=640, mask=1, coef=False, settings=[first], coefficients=(0,) * 16),
               model.Apply(time=1024, mask=1, coef=False, settings=[second], coefficients=(0,) * 16),
               model.Apply(time=1536, mask=1, coef=False, settings=[third], coefficients=(0,) * 16)]
    timeline = model.channel_timeline(applies, 0, cycles)
    acc = timeline.acc
    assert np.all(acc[:641] == 0), "accumulator moves before the first apply"
    assert acc[641] == 1000 and acc[700] == 60 * 1000, "no-reload apply"
    assert acc[1025] == 0xFFFF_FFF0 and acc[1030] == (0xFFFF_FFF0 + 15) & model.MASK32, "reload apply"
    assert acc[1537] == (acc[1536] + 7) & model.MASK32, "no-reload apply after reload"
    assert timeline.ampl[640] == 0 and timeline.ampl[641] == 100, "AMPL pairs with acc(T_a + 1)"
    assert timeline.delay[1024] == 5 and timeline.delay[1025] == 9, "DELAY pairs with acc(T_a + 1)"
    assert timeline.enable[1536] and not timeline.enable[1537], "ENABLE pairs with acc(T_a + 1)"
    angle = model.mixer_angle(timeline)
    assert angle[1025] == (-(0xFFFF_FFF0 + 9)) & model.MASK32, "mixer angle"


def test_four_channel_applies():
    # channel 3 exists at four channels only, and bit 4 of APPLY selects none
    for channels, mask in ((3, 0x0), (4, 0x8)):
        staging = model.Staging(channels)
        staging.write(model.channel_address(3, model.CH_FREQ), 0x1234_5678)
        staging.write(model.channel_address(3, model.CH_CTRL), 0x1)
        apply = staging.snapshot(128, 0x1F8)
        assert apply.mask == mask, f"{channels} channels: mask {apply.mask:x}"
        assert len(apply.settings) == channels
        if channels == 4:
            assert apply.settings[3].freq == 0x1234_5678 and apply.settings[3].enable
    writes = [model.Write(0, model.WRITE_REGISTER, model.channel_address(3, model.CH_CTRL), 1),
              model.Write(640, model.WRITE_APPLY, model.REG_APPLY, 0x10),
              model.Write(704, model.WRITE_APPLY, model.REG_APPLY, 0x08),
              model.Write(800, model.WRITE_END)]
    applies = model.applies_from_writes(writes, 4)
    assert [a.time for a in applies] == [768] and applies[0].loads_channel(3), "APPLY bit 4 at four channels"
    timeline = model.channel_timeline(applies, 3, 1000)
    assert not timeline.enable[768] and timeline.enable[769], "channel 3 enable at acc(T_a + 1)"


def test_staging_decode():
    staging = model.Staging(4)
    staging.write(model.channel_address(2, model.CH_AMPL), 0xFFFF8000)
    staging.write(model.channel_address(2, model.CH_BASELINE), 0x8000_7FFF)
    staging.write(model.channel_address(2, model.CH_RECORD), 0x01FF_01FF)
    staging.write(model.channel_address(2, model.CH_CTRL), 0x2)
    staging.write(model.REG_COEF + 4 * 15, 0x20000)
    apply = staging.snapshot(64, 0x104)
    settings = apply.settings[2]
    assert settings.ampl == -32768 and settings.base_i == 32767 and settings.base_q == -32768
    assert settings.pre_pairs == 511 and settings.post_pairs == 511 and settings.words == 1023
    assert settings.reload and not settings.enable
    assert apply.coefficients[15] == -(1 << 17) and apply.coef and apply.mask == 0x4

# ############################################################################
# Records and frames
# ############################################################################

def test_frame_layout():
    header = model.pack_header(channel=3, timestamp=0x89ABCDEF, pre_pairs=0x155, words=0x2AA, changed=True)
    fields = model.unpack_header(header)
    assert header >> 60 == 0xA and fields["changed"] and fields["channel"] == 3
    assert fields["words"] == 0x2AA and fields["pre_pairs"] == 0x155 and fields["timestamp"] == 0x89ABCDEF
    assert fields["zero"] == 0
    y_i = np.array([1, -2, 3, -4])
    y_q = np.array([-32768, 32767, 0, -1])
    words = model.data_words(y_i, y_q, 0, 2)
    assert words[0] == 0xFFFE_7FFF_0001_8000, f"{words[0]:016x}"
    assert words[1] == 0xFFFC_FFFF_0003_0000, f"{words[1]:016x}"
    assert model.unpack_sample(words[0] >> 32) == (-2, 32767)
    record = model.Record(channel=1, timestamp=2, pre_pairs=1, post_pairs=0)
    frame = [record.header()] + record.data_words(y_i, y_q)
    assert model.check_frame(frame, y_i, y_q) == []
    frame[2] ^= 1
    assert model.check_frame(frame, y_i, y_q), "corrupted frame passes"


class FakeResult:
    def __init__(self, y_i, y_q):
        self.y_i = y_i
        self.y_q = y_q


def test_record_sequence():
    samples = 400
    y_i = np.zeros(samples, dtype=np.int64)
    y_q = np.zeros(samples, dtype=np.int64)
    pulses = (40, 60, 75, 150, 200, 230, 300)
    for k in pulses:
        y_i[k] = 1000
    settings = model.ChannelSettings(enable=True, thresh=1000, pre_pairs=5, post_pairs=9)
    other = replace(settings, thresh=0, base_i=1)
    applies = [model.Apply(time=0, mask=1, coef=False, settings=[settings], coefficients=(0,) * 16),
               model.Apply(time=64 * 205, mask=1, coef=False, settings=[other], coefficients=(0,) * 16)]
    port = model.FramePort(1, word_cycles=4.0, gap_cycles=32)
    records = model.simulate_records([FakeResult(y_i, y_q)], applies, 1, port, write_delay=128)

    # holdoff ends at 32, armed from 42: pulse 40 is too early, 60 triggers,
    # 75 falls in the post-trigger capture, 150 triggers again
    times = [r.timestamp for r in records]
    assert times[:2] == [60, 150], f"trigger samples {times}"
    assert records[0].last_sample == 79 and records[0].first_sample == 50
    assert not records[0].changed

    # the apply at sample 205 lands in the capture of 200, sets CHANGED, and
    # the holdoff with every sample hitting then triggers at the first armed one
    assert times[2] == 200 and records[2].changed, "apply during capture"
    holdoff_end = 205 + 32
    assert times[3] == max(holdoff_end, records[2].last_sample + 1) + 10, f"trigger after holdoff {times}"


def test_four_channel_round_robin():
    # records of all four channels frozen at one time after channel 1 was
    # served go out as 2, 3, 0, 1, each whole
    port = model.FramePort(4, word_cycles=4.0, gap_cycles=32, last_served=1)
    records = [model.Record(channel=c, timestamp=100, pre_pairs=2, post_pairs=3, frozen_at=1000)
               for c in range(4)]
    for record in records:
        port.request(record)
    port.advance(float("inf"))
    order = sorted(records, key=lambda r: r.sent_at)
    assert [r.channel for r in order] == [2, 3, 0, 1], f"order {[r.channel for r in order]}"
    length = 32 + 4.0 * (records[0].words + 1)
    assert all(b.sent_at - a.sent_at == length for a, b in zip(order, order[1:])), "records overlap"


def test_case_sets():
    assert gen_cases.case_root(3) == gen_cases.CASE_ROOT
    assert os.path.relpath(gen_cases.case_root(4), gen_cases.CASE_ROOT) == "c4"
    for channels, names in gen_cases.CASE_SETS.items():
        assert set(names) <= set(gen_cases.CASES), f"{channels} channels: {names}"
        assert "workload" in names


def read_case(folder):
    writes = model.read_writes(os.path.join(folder, "writes.mem"))
    adc = np.array([int(v, 16) for v in model.read_mem(os.path.join(folder, "adc.mem"))], dtype=np.int64)
    params = [int(v, 16) for v in model.read_mem(os.path.join(folder, "params.mem"))]
    return writes, model.wrap(adc >> 16, 16), model.wrap(adc, 16), params


def test_saturation_case():
    # four tones clipped at the DAC, and one record, of channel 3
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.emit(gen_cases.CASES["saturation"](4), folder)
        writes, adc_i, adc_q, params = read_case(folder)
        assert params[2] == 4 and params[4] == 1, f"params {params[:5]}"
        header = model.unpack_header(params[5])
        assert header["channel"] == 3 and header["marker"] == model.FRAME_MARKER, f"header {params[5]:x}"
        applies = model.applies_from_writes(writes, 4)
        results = model.run_engine(adc_i, adc_q, applies, 4)
        tones_i = np.array([r.tone_i for r in results])
        live = np.array([r.timeline.enable for r in results])
        total = (tones_i * live).sum(axis=0)
        assert total.max() > 3 * 32767 and total.min() < -3 * 32768, "tone sum does not clip at both rails"
        record = results[3]
        first = header["timestamp"] - 2 * header["pre_pairs"]
        samples = record.y_i[first:first + 2 * header["words"]]
        assert (samples == 32767).any(), "no saturated output in the record"
        settings = applies[-1].settings[3]
        assert model.hits(record.y_i, record.y_q, settings)[header["timestamp"]], "trigger sample misses"


def test_case_readback():
    for channels in (3, 4):
        check_case_readback(channels)


def check_case_readback(channels):
    with tempfile.TemporaryDirectory() as folder:
        case = gen_cases.CASES["fullscale"](channels)
        gen_cases.emit(case, folder)
        writes, adc_i, adc_q, params = read_case(folder)
        assert params[2] == channels, f"CHANNELS {params[2]} in params.mem"
        applies = model.applies_from_writes(writes, channels)
        results = model.run_engine(adc_i, adc_q, applies, channels)
        assert params[0] == len(adc_i) and params[1] == len(adc_i) // 64
        with open(os.path.join(folder, "adc.mem")) as handle:
            assert handle.readline().startswith("// generated by model/gen_cases.py")
        for channel, result in enumerate(results):
            tone = [int(v, 16) for v in model.read_mem(os.path.join(folder, f"tone{channel}.mem"))]
            tone = np.array(tone, dtype=np.int64)
            assert np.array_equal(model.wrap(tone >> 18, 18), result.tone_i), "tone I read back"
            assert np.array_equal(model.wrap(tone, 18), result.tone_q), "tone Q read back"
            out = np.array([int(v, 16) for v in model.read_mem(os.path.join(folder, f"out{channel}.mem"))])
            assert np.array_equal(model.wrap(out >> 16, 16), result.y_i[:params[1]]), "output read back"
        assert model.apply_edge(writes[[w.kind for w in writes].index(model.WRITE_APPLY)].time) == applies[0].time

# ############################################################################
# Runner
# ############################################################################

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
