# ============================================================================
# test_block.py   Update schedule, commit rule and configuration packets
# ============================================================================

import pytest

from model import packets
from model.corrector import correct
from model.gen_cases import general_converter, settings_writes
from model.ical_model import COMPUTE_RESET, HOST_COMMIT, SNAPSHOT_READ, Event, IcalBlock, package_engines, run, schedule
from model.stimulus import carrier_word

UPDATE = 2521


def test_schedule_lengths():
    assert schedule(3) == (2521, 198)
    assert schedule(2) == (3563, 216)
    assert schedule(4) == (2002, 191)
    assert package_engines() in (2, 3, 4)


def running_block():
    block = IcalBlock(3)
    block.execute(settings_writes(carrier_word(0.0771), 1))
    return block


def stimulus(cycles, invalid=()):
    converter = general_converter(5)
    lanes = [converter.samples(p, range(cycles), [32] * cycles).tolist() for p in range(8)]
    return [(t not in invalid, [lanes[p][t] for p in range(8)]) for t in range(cycles)]


@pytest.fixture(scope="module")
def one_update():
    block = running_block()
    lines = stimulus(UPDATE + 40)
    before = [list(row) for row in block.loop.coefs]
    output = run(block, lines)
    return block, lines, output, before


def test_commit_rule(one_update):
    block, lines, output, before = one_update
    commit = block.commits[0]
    assert commit.strobe_cycle == UPDATE + 3
    assert commit.coefs != before
    first = commit.strobe_cycle - 3
    for t in (first - 1, first):
        coefs = before if t < first else commit.coefs
        assert output[t][1] == [correct(lines[t][1][p], coefs[p]) for p in range(8)]


def test_capture_restart_and_hold():
    block = running_block()
    lines = stimulus(UPDATE + 60, invalid={7, 8, 300})
    output = run(block, lines)
    assert block.commits[0].capture_start == 9
    assert block.commits[0].strobe_cycle == 9 + UPDATE + 3
    assert output[7][1] == output[6][1] and output[8][1] == output[6][1]


def test_stall_moves_the_commit():
    block = running_block()
    output = run(block, stimulus(UPDATE + 60), [Event(600, SNAPSHOT_READ, 0x0305)])
    assert block.commits[0].strobe_cycle == UPDATE + 4


def test_stall_outside_a_replay_is_refused():
    block = running_block()
    with pytest.raises(ValueError):
        run(block, stimulus(400), [Event(100, SNAPSHOT_READ, 0)])


def test_host_commit_lands_on_the_loop_commit():
    block = running_block()
    staged = [[p, -p, 2 * p, -2 * p] for p in range(8)]
    beats = packets.write_packet(0x0010, [v & 0x3FFFF for row in staged for v in row])
    run(block, stimulus(UPDATE + 40), [Event(900, HOST_COMMIT, 0, beats)])
    assert block.commits[0].coefs == staged
    assert block.commits[0].report.host
    assert block.loop.update_count == 1


def test_compute_reset():
    block = running_block()
    lines = stimulus(1200)
    output = run(block, lines, [Event(600, COMPUTE_RESET, 16)])
    assert block.state == "stopped" and block.loop.coefs == [[0] * 4] * 8
    assert output[700][1] == [16 * x for x in lines[700][1]]
    assert block.read(0x0002) == 0


# Configuration packets
def test_write_read_and_unmapped():
    block = IcalBlock(3)
    beats = packets.write_packet(0x0006, [0x12345678])
    beats += packets.read_packet(0x0006, 2)
    beats += packets.read_packet(0x0100, 1)
    responses = block.execute(beats)
    assert responses == [(False, packets.header(packets.READ, 2, 0x0006)), (False, 0x12345678 & 0x3FFFF),
                         (True, 0), (False, packets.header(packets.READ, 1, 0x0100)), (True, 0)]


def test_early_tlast_and_extra_beats():
    block = IcalBlock(3)
    beats = [(False, packets.header(packets.WRITE, 3, 0x0004)), (True, 7)]
    beats += [(False, packets.header(packets.WRITE, 1, 0x0005)), (False, 9), (False, 10), (True, 11)]
    beats += [(False, 0xC0000006), (True, 0)]
    beats += [(False, packets.header(packets.READ, 3, 0x0004)), (True, 0x55)]
    responses = block.execute(beats)
    assert [word for _, word in responses[1:]] == [7, 9, 0]
    assert responses[-1][0]


def test_id_and_coefficient_sign_extension():
    block = IcalBlock(3)
    block.execute(packets.write_packet(0x0010, [0x3FFFF, 0x20000]) + packets.write_packet(0x0001, [4]))
    assert block.read(0x0000) == 0x1CA10003
    assert block.read(0x0010) == 0xFFFFFFFF
    assert block.read(0x0011) == 0xFFFE0000
    assert block.read(0x0002) >> 16 == 1
