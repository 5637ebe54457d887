"""The running case: two code periods in one block, and assistance in block order."""

import numpy as np

from model import cacode, packets
from model.correlator import Context, State, correlate_block
from tests import gen_cases

PRN = 12
BIT = 57


def two_period_context():
    # A code rate a little above 1023 chips a block, and a period that starts at
    # sample 0, so the next one starts at sample 4,095 of the same block.
    rate = (1023 << 20) + 2383
    g1, g2 = cacode.registers_at(0)
    state = State(carr_phase=0, code_frac=rate - (1 << 22), chip=0, g1=g1, g2=g2,
                  chip_prev=int(cacode.sequence(PRN)[1022]), epoch=19, bit_index=BIT, code_offset=0)
    return Context(state, PRN, 0, rate, 0)


def test_two_periods_in_one_block():
    rng = np.random.default_rng(3)
    si = 2 * rng.integers(0, 2, 4096) - 1
    sq = 2 * rng.integers(0, 2, 4096) - 1
    sums, end = correlate_block(two_period_context(), si, sq)

    # part A is empty, and part B keeps part A's bit index: the period that
    # starts at sample 0 began with the wrap in the block before
    assert sums.part_a == (0,) * 6
    assert not sums.b_empty
    assert (sums.bit_a, sums.bit_b) == (BIT, BIT)

    # the second period starts a new data bit within the block
    assert (end.chip, end.epoch, end.bit_index) == (0, 0, BIT + 1)
    assert end.code_frac >= two_period_context().code_rate


def test_running_sky_gives_the_two_period_state():
    rng = np.random.default_rng(gen_cases.SEED)
    satellites, truth = gen_cases.sky(rng)
    running, handover = gen_cases.running_sky(satellites, truth)
    packet = packets.AssistReceiver()
    for n, beat in enumerate(handover):
        result = packet.push(int(n == len(handover) - 1), beat)
    fields = packets.handover_fields(result)
    assert result.block == gen_cases.RUNNING_BLOCK and result.channel == gen_cases.RUNNING_CHANNEL
    assert fields["chip"] == 0 and fields["epoch"] == 19 and fields["bit_index"] == gen_cases.RUNNING_BIT
    assert fields["code_frac"] < fields["code_base"]
    assert 4096 * fields["code_base"] - (1023 << 32) > fields["code_base"] - fields["code_frac"]

    # the satellite's data bits differ across the edge inside the block
    satellite = running[gen_cases.RUNNING_CHANNEL]
    first = gen_cases.RUNNING_BIT - (satellite["bit_index"] - 1)
    assert satellite["data"][first] != satellite["data"][first + 1]


def test_running_assistance_in_block_order():
    rng = np.random.default_rng(gen_cases.SEED)
    satellites, truth = gen_cases.sky(rng)
    running, handover = gen_cases.running_sky(satellites, truth)
    beats = gen_cases.running_assistance(running, truth, handover)

    blocks = []
    header = True
    for beat in beats:
        if header and (beat >> 56) & 0xFF != packets.SYNC:
            blocks.append((beat >> 28) & 0xFFFF)
        header = bool(beat >> 64)
    later = [b for b in blocks if b != 0]
    assert blocks == sorted(blocks)
    assert later == sorted([gen_cases.RUNNING_BLOCK, gen_cases.RUNNING_BITS[1], gen_cases.RUNNING_RATES[1],
                            gen_cases.RUNNING_LATE[1]])
