#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from a synthetic sky and the model."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cacode, packets  # noqa: E402
from model.capture import PORT_PER_BLOCK, decimate, port_values  # noqa: E402
from model.hexfiles import write_hex  # noqa: E402
from model.vdfll_model import print_epochs, run_case  # noqa: E402

SPEED_OF_LIGHT = 299792458.0
CHIP_RATE = 1.023e6
L1 = 1575.42e6
CHIP_LENGTH = SPEED_OF_LIGHT / CHIP_RATE
WAVELENGTH = SPEED_OF_LIGHT / L1
PORT_RATE = 16.384e6
SAMPLE_RATE = 4.096e6

CHANNELS = 12
SEED = 20240611
LONG_CHANNELS = (3, 7, 10)
EDGE_CHANNELS = {1: 18, 4: 17, 8: 19}


def sky(rng):
    """Satellites, assisted rates, hand-over states and the receiver truth."""
    prns = rng.choice(np.arange(1, 32), CHANNELS, replace=False)
    cn0 = rng.permutation(np.linspace(35.0, 50.0, CHANNELS))
    azimuth = np.radians(np.sort(rng.uniform(0, 360, CHANNELS)))
    elevation = np.radians(rng.uniform(10, 80, CHANNELS))
    los = np.stack([np.cos(elevation) * np.sin(azimuth),
                    np.cos(elevation) * np.cos(azimuth),
                    np.sin(elevation)], axis=1)
    los_words = np.round(los * (1 << 22)).astype(np.int64)

    satellites = []
    for k in range(CHANNELS):
        doppler = rng.uniform(-4000, 4000)
        carr_base = int(round(doppler / SAMPLE_RATE * 2 ** 32))
        code_base = int(round((CHIP_RATE + doppler / 1540) / SAMPLE_RATE * 2 ** 32))
        chip = int(rng.integers(300, 700)) if k in EDGE_CHANNELS else int(rng.integers(0, 1023))
        epoch = EDGE_CHANNELS.get(k, int(rng.integers(0, 17)))
        satellites.append({
            "prn": int(prns[k]),
            "cn0": float(cn0[k]),
            "los": [int(v) for v in los_words[k]],
            "carr_base": carr_base,
            "code_base": code_base,
            "chip": chip,
            "code_frac": int(rng.integers(0, 1 << 32)),
            "epoch": epoch,
            "bit_index": int(rng.integers(0, 256)),
            "carrier_phase": rng.uniform(0, 1),
            "data": rng.integers(0, 2, 32),
        })
        if k in EDGE_CHANNELS:
            satellites[-1]["data"][2] = 1 - satellites[-1]["data"][1]

    truth = {
        "position": rng.normal(0, 25, 3),
        "velocity": rng.normal(0, 2, 3),
        "bias": 30.0,
        "drift": 1.5,
    }
    return satellites, truth


def range_error(truth, los, t):
    """Truth pseudorange less the assisted one in metres, at times t."""
    u = np.asarray(los, dtype=float) / (1 << 22)
    position = truth["position"][None, :] + truth["velocity"][None, :] * t[:, None]
    return -(position @ u) + truth["bias"] + truth["drift"] * t


def front_end(satellites, truth, milliseconds, rng):
    """Port samples as {fe_i, fe_q} digits, 2-bit sign and magnitude."""
    count = milliseconds * PORT_PER_BLOCK
    # t = 0 is the centre of the first decimated sample
    t = (np.arange(count) - 1.5) / PORT_RATE
    i = rng.normal(0, 1, count)
    q = rng.normal(0, 1, count)
    power = 1.0
    for satellite in satellites:
        amplitude = np.sqrt(10 ** (satellite["cn0"] / 10) * 2 / PORT_RATE)
        power += amplitude ** 2 / 2
        error = range_error(truth, satellite["los"], t)
        code_rate = satellite["code_base"] * SAMPLE_RATE / 2 ** 32
        doppler = satellite["carr_base"] * SAMPLE_RATE / 2 ** 32
        periods = satellite["bit_index"] * 20 + satellite["epoch"]
        phase = (periods * 1023 + satellite["chip"] + satellite["code_frac"] / 2 ** 32
                 + code_rate * t - error / CHIP_LENGTH)
        chip_bits = cacode.sequence(satellite["prn"])[np.floor(phase).astype(np.int64) % 1023]
        bit_number = np.floor(phase / (1023 * 20)).astype(np.int64) - (satellite["bit_index"] - 1)
        data_bits = satellite["data"][bit_number]
        carrier = satellite["carrier_phase"] + doppler * t - error / WAVELENGTH
        sign = (1 - 2 * chip_bits) * (1 - 2 * data_bits)
        i += amplitude * sign * np.cos(2 * np.pi * carrier)
        q += amplitude * sign * np.sin(2 * np.pi * carrier)

    threshold = np.sqrt(power)
    digits = ((i < 0).astype(np.int64) << 3) | ((np.abs(i) >= threshold).astype(np.int64) << 2) \
        | ((q < 0).astype(np.int64) << 1) | (np.abs(q) >= threshold).astype(np.int64)
    return digits


def noise_ref(fe):
    """Variance of one component of a 1 ms sum, from the decimated sample power."""
    values_i, values_q = port_values(decimate(fe))
    mean_square = (np.mean(values_i.astype(float) ** 2) + np.mean(values_q.astype(float) ** 2)) / 2
    return int(round(4096 * 5 * mean_square))


def data_word(satellite):
    return sum(int(b) << n for n, b in enumerate(satellite["data"]))


def assistance(satellites, skip_handover=()):
    beats = [(1, packets.sync_beats()[0])]

    def add(words):
        beats.extend((int(n == len(words) - 1), w) for n, w in enumerate(words))

    for k, satellite in enumerate(satellites):
        if k in skip_handover:
            add(packets.los_beats(k, 0, *satellite["los"]))
            add(packets.databits_beats(k, 0, data_word(satellite), (satellite["bit_index"] - 1) & 0xFF))
            if k % 4 == 0:
                add(packets.rates_beats(k, 0, satellite["carr_base"], satellite["code_base"]))
            continue
        g1, g2 = cacode.registers_at(satellite["chip"])
        chip_prev = int(cacode.sequence(satellite["prn"])[(satellite["chip"] - 1) % 1023])
        add(packets.handover_beats(k, 0, satellite["carr_base"], satellite["code_base"], 0,
                                   satellite["code_frac"], 0, g1, g2, satellite["chip"], chip_prev,
                                   satellite["prn"], satellite["epoch"], satellite["bit_index"]))
        add(packets.los_beats(k, 0, *satellite["los"]))
        add(packets.databits_beats(k, 0, data_word(satellite), (satellite["bit_index"] - 1) & 0xFF))
        if k % 4 == 0:
            add(packets.rates_beats(k, 0, satellite["carr_base"], satellite["code_base"]))
    return [(tlast << 64) | tdata for tlast, tdata in beats]


def running_sky(satellites, truth):
    """The sky with RUNNING_CHANNEL replaced, and the state S it is handed over with.

    At the start of block RUNNING_BLOCK the replica sits on chip 0 with a code
    fraction just below the code rate, so a code period starts at sample 0.
    The code rate is above the nominal chip rate, so the next period starts at
    sample 4,095 of the same block. That period is the first of data bit
    RUNNING_BIT + 1, whose bit differs from the one before. The satellite's
    signal follows the same replica, so the channel is strong.
    """
    satellites = [dict(s) for s in satellites]
    satellite = satellites[RUNNING_CHANNEL]
    carr_base = int(round(RUNNING_DOPPLER / SAMPLE_RATE * 2 ** 32))
    code_base = int(round((CHIP_RATE + RUNNING_DOPPLER / 1540) / SAMPLE_RATE * 2 ** 32))
    block_samples = 4096 * RUNNING_BLOCK
    # A fraction of 1/1024 chip below the rate; a second period in the block
    # needs less than the code rate's excess over 1023 chips a block.
    code_frac = code_base - (1 << 22)
    assert 0 < (1 << 22) < 4096 * code_base - (1023 << 32)
    replica = (RUNNING_BIT * 20 + 19) * 1023 + code_frac / 2 ** 32
    t_block = np.array([block_samples / SAMPLE_RATE])
    start = (replica - block_samples * code_base / 2 ** 32
             + range_error(truth, satellite["los"], t_block)[0] / CHIP_LENGTH)
    periods = int(start // 1023)
    chip = int(start - periods * 1023)
    data = np.array(satellite["data"])
    first = RUNNING_BIT - (periods // 20 - 1)
    assert 0 <= first < len(data) - 1
    data[first], data[first + 1] = 0, 1
    satellite.update({
        "cn0": 48.0,
        "carr_base": carr_base,
        "code_base": code_base,
        "chip": chip,
        "code_frac": int((start - periods * 1023 - chip) * 2 ** 32),
        "epoch": periods % 20,
        "bit_index": periods // 20,
        "data": data,
    })
    g1, g2 = cacode.registers_at(0)
    chip_prev = int(cacode.sequence(satellite["prn"])[1022])
    handover = packets.handover_beats(RUNNING_CHANNEL, RUNNING_BLOCK, carr_base, code_base, 0, code_frac, 0,
                                      g1, g2, 0, chip_prev, satellite["prn"], 19, RUNNING_BIT)
    return satellites, handover


def signal_handover(satellite, truth, channel, block):
    """A hand-over at the start of a block with the replica on the satellite's signal."""
    t_block = np.array([4096 * block / SAMPLE_RATE])
    phase = (satellite["bit_index"] * 20 + satellite["epoch"]) * 1023 + satellite["chip"] \
        + satellite["code_frac"] / 2 ** 32 + satellite["code_base"] / 2 ** 32 * 4096 * block \
        - range_error(truth, satellite["los"], t_block)[0] / CHIP_LENGTH
    periods = int(phase // 1023)
    chip = int(phase - periods * 1023)
    code_frac = int((phase - periods * 1023 - chip) * 2 ** 32)
    g1, g2 = cacode.registers_at(chip)
    chip_prev = int(cacode.sequence(satellite["prn"])[(chip - 1) % 1023])
    return packets.handover_beats(channel, block, satellite["carr_base"], satellite["code_base"], 0, code_frac, 0,
                                  g1, g2, chip, chip_prev, satellite["prn"], periods % 20, (periods // 20) & 0xFF)


def running_assistance(satellites, truth, handover):
    """Block 0 packets as for the workload, less the hand-over of RUNNING_CHANNEL, then
    the packets for later blocks in block order, which the bench sends after RUN.
    RUNNING_CHANNEL is handed over for the first time while running, and the
    channel of RUNNING_LATE a second time, in the middle of its coherent sums."""
    late_channel, late_block = RUNNING_LATE
    beats = [((beat >> 64) & 1, beat & ((1 << 64) - 1))
             for beat in assistance(satellites, skip_handover=(RUNNING_CHANNEL,))]

    def add(words):
        beats.extend((int(n == len(words) - 1), w) for n, w in enumerate(words))

    later = [(RUNNING_BLOCK, handover)]
    channel, block = RUNNING_BITS
    satellite = satellites[channel]
    later.append((block, packets.databits_beats(channel, block, ~data_word(satellite) & 0xFFFFFFFF,
                                                (satellite["bit_index"] - 1) & 0xFF)))
    channel, block, carr_step, code_step = RUNNING_RATES
    satellite = satellites[channel]
    later.append((block, packets.rates_beats(channel, block, satellite["carr_base"] + carr_step,
                                             satellite["code_base"] + code_step)))
    later.append((late_block, signal_handover(satellites[late_channel], truth, late_channel, late_block)))
    for _, words in sorted(later, key=lambda item: item[0]):
        add(words)
    return [(tlast << 64) | tdata for tlast, tdata in beats]


def apb_writes(replays, reference):
    lengths = [2 if k in LONG_CHANNELS else 1 for k in range(CHANNELS)]
    low_word = sum(lengths[c] << (5 * c) for c in range(6))
    high_word = sum(lengths[6 + c] << (5 * c) for c in range(6))
    # The 16-bit variance scales sit below the discriminators' own noise, so we
    # use the largest value for both.
    writes = [
        (0x008, 0xFFF), (0x00C, low_word), (0x010, high_word), (0x014, reference),
        (0x018, 0x3A980), (0x01C, 0x30000), (0x020, 16), (0x024, 64), (0x028, 16), (0x02C, 64),
        (0x030, 0xFE7F00), (0x034, 0x40000), (0x038, 0x10000), (0x03C, 0x40000), (0x040, 0x10000),
        (0x004, 1 | (replays << 4)),
    ]
    return [(address << 32) | data for address, data in writes]


CASES = [
    # name, ms of samples, last block K, replays, purpose
    ("workload", 6, 4, 3, "12 channels at 35 to 50 dB-Hz with data-bit edges and L of 1 and 2"),
    ("replays_r1", 4, 2, 1, "the workload signals with one replay"),
    ("replays_r0", 4, 2, 0, "the workload signals with no replay"),
]

# The running case: the workload sky with channel 5 replaced by a satellite
# that is handed over while the engine runs, and assistance for later blocks.
RUNNING = ("running", 9, 8, 0,
           "hand-overs, data bits and rates applied while running; two code epochs "
           "in one block at a data-bit edge; block numbers above 7")
RUNNING_CHANNEL = 5
RUNNING_BLOCK = 3
# A channel of L = 2 handed over again while running, in the middle of an
# interval, on the state of its signal
RUNNING_LATE = (10, 7)
RUNNING_BIT = 57
RUNNING_DOPPLER = 3500.0
RUNNING_SEED = SEED + 1
# Later packets: data bits of channel 8 inverted from block 5, and channel 2's
# rates moved from block 6.
RUNNING_BITS = (8, 5)
RUNNING_RATES = (2, 6, 0x1000, 0x10)


def write_readme(folder, rows):
    lines = [
        "Generated cases",
        "===============",
        "",
        "Every file in this folder is generated by tests/gen_cases.py and must not be edited.",
        "Each case folder holds fe.hex, apb.hex, assist.hex and expect.hex for $readmemh. Element 0",
        "of each file is the number of entries that follow, so the testbench memory for fe.hex",
        "must be at least 17 bits wide. The expected beats are those of the chains of blocks 0 to K.",
        "",
        "assist.hex holds the packets for block 0 first and then those for later blocks in",
        "block order. The packets for block 0 are sent before RUN, and the rest from the first",
        "packet for a later block on are sent after RUN, where staging holds each until its block.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - ms",
        "     - K",
        "     - R",
        "     - channels",
        "     - purpose",
    ]
    for name, milliseconds, last, replays, channels, purpose in rows:
        lines += [f"   * - {name}", f"     - {milliseconds}", f"     - {last}", f"     - {replays}",
                  f"     - {channels}", f"     - {purpose}"]
    (folder / "README.rst").write_text("\n".join(lines) + "\n")


def write_case(folder, fe, apb, assist, last, show_epochs):
    beats, engine = run_case(fe, apb, assist, last)
    expect = [(tlast << 64) | tdata for tlast, tdata in beats]
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "fe.hex", list(fe), 1)
    write_hex(folder / "apb.hex", apb, 11)
    write_hex(folder / "assist.hex", assist, 17)
    write_hex(folder / "expect.hex", expect, 17)
    print(f"{folder.name}: {len(fe)} port samples, {len(assist)} assistance beats, "
          f"{len(expect) // 33} packets, NOISE_REF {apb[3] & 0xFFFFF}")
    if show_epochs:
        print_epochs(engine)
    return engine


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--epochs", action="store_true", help="print the epochs of every case")
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)
    satellites, truth = sky(rng)
    longest = max(ms for _, ms, _, _, _ in CASES)
    fe_all = front_end(satellites, truth, longest, rng)
    reference = noise_ref(fe_all)
    assist = assistance(satellites)

    for name, milliseconds, last, replays, _ in CASES:
        fe = fe_all[:milliseconds * PORT_PER_BLOCK]
        write_case(args.out / name, fe, apb_writes(replays, reference), assist, last, args.epochs)

    # The running case draws its own noise, so the cases above stay as they were.
    name, milliseconds, last, replays, _ = RUNNING
    running, handover = running_sky(satellites, truth)
    fe = front_end(running, truth, milliseconds, np.random.default_rng(RUNNING_SEED))
    write_case(args.out / name, fe, apb_writes(replays, noise_ref(fe)),
               running_assistance(running, truth, handover), last, args.epochs)

    rows = [(n, ms, k, r, "0 to 11", p) for n, ms, k, r, p in CASES]
    rows.append((name, milliseconds, last, replays,
                 f"0 to 11, {RUNNING_CHANNEL} from block {RUNNING_BLOCK}", RUNNING[4]))
    write_readme(args.out, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
