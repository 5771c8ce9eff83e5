# ============================================================================
# test_refmodel.py : tests of the message reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from refmodel import (  # noqa: E402
    M2S_REQ, M2S_RWD, S2M_DRS, S2M_NDR, BEATS, Header, Line, M2SMessage,
    ModelMismatch, S2MMessage, Scoreboard, beat, predict_m2s, predict_s2m,
)


def req(tag, **fields):
    return M2SMessage(Header(M2S_REQ, tag=tag, address=0x1000 + tag, **fields))


def rwd(tag, line, poison=False, viral=False):
    return M2SMessage(Header(M2S_RWD, poison=poison, tag=tag, address=0x2000 + tag), line, viral)


def ndr(tag):
    return S2MMessage(Header(S2M_NDR, tag=tag))


def drs(tag, data, poison=(False,) * BEATS, header_poison=False):
    return S2MMessage(Header(S2M_DRS, poison=header_poison, tag=tag), Line(data, tuple(poison)))


LINE_A = int.from_bytes(bytes(range(64)), "little")
LINE_B = (1 << 511) | 0xDEADBEEF


def take_line(board, line, poison=False):
    for b in range(BEATS):
        board.emulator_takes_beat(beat(line, b), poison)


# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

def test_header_fields_round_trip():
    header = Header(M2S_RWD, True, 0xA, 0xBEEF, (1 << 52) - 3, 0xFFFFE)
    value = header.pack()
    assert value < 1 << 96
    assert value & 0x7 == M2S_RWD
    assert value >> 3 & 1 == 1
    assert value >> 8 & 0xFFFF == 0xBEEF
    assert Header.unpack(value) == header


def test_beat_zero_is_low_bits():
    assert beat(LINE_A, 0) == int.from_bytes(bytes(range(16)), "little")
    assert beat(LINE_B, 3) >> 127 == 1


# ---------------------------------------------------------------------------
# Host to emulator
# ---------------------------------------------------------------------------

def test_m2s_classes_in_order_with_lines():
    messages = [req(1), rwd(2, LINE_A), req(3), rwd(4, LINE_B, poison=True),
                M2SMessage(Header(S2M_NDR, tag=9))]
    port = predict_m2s(messages)
    assert [h.tag for h in port.req] == [1, 3]
    assert [h.tag for h in port.rwd] == [2, 4]
    assert port.lines[0] == Line(LINE_A)
    assert port.lines[1].poison == (True,) * BEATS
    assert not port.viral


def test_m2s_viral_from_any_flit():
    assert predict_m2s([req(1), rwd(2, LINE_A, viral=True)]).viral


def test_scoreboard_accepts_classes_in_either_order():
    board = Scoreboard()
    for message in (req(1), rwd(2, LINE_A), req(3)):
        board.host_sends(message)
    board.emulator_takes_header(rwd(2, LINE_A).header.pack(), False)
    board.emulator_takes_header(req(1).header.pack(), False)
    take_line(board, LINE_A)
    board.emulator_takes_header(req(3).header.pack(), False)
    board.finish()


def test_scoreboard_rejects_order_within_class():
    board = Scoreboard()
    board.host_sends(req(1))
    board.host_sends(req(2))
    with pytest.raises(ModelMismatch):
        board.emulator_takes_header(req(2).header.pack(), False)


def test_scoreboard_rejects_line_before_header():
    board = Scoreboard()
    board.host_sends(rwd(1, LINE_A))
    with pytest.raises(ModelMismatch):
        board.emulator_takes_beat(beat(LINE_A, 0), False)


def test_scoreboard_rejects_lost_poison():
    board = Scoreboard()
    board.host_sends(rwd(1, LINE_A, poison=True))
    board.emulator_takes_header(rwd(1, LINE_A, poison=True).header.pack(), True)
    with pytest.raises(ModelMismatch):
        board.emulator_takes_beat(beat(LINE_A, 0), False)


def test_scoreboard_rejects_header_poison_pin_mismatch():
    board = Scoreboard()
    board.host_sends(rwd(1, LINE_A, poison=True))
    with pytest.raises(ModelMismatch):
        board.emulator_takes_header(rwd(1, LINE_A, poison=True).header.pack(), False)


def test_finish_reports_undelivered():
    board = Scoreboard()
    board.host_sends(req(1))
    with pytest.raises(ModelMismatch):
        board.finish()


# ---------------------------------------------------------------------------
# Emulator to host
# ---------------------------------------------------------------------------

def test_s2m_order_and_drs_poison():
    messages = [ndr(1), drs(2, LINE_A, poison=(False, False, True, False)), ndr(3), drs(4, LINE_B),
                S2MMessage(Header(M2S_REQ, tag=7))]
    host = predict_s2m(messages)
    assert [r.header.tag for r in host] == [1, 2, 3, 4]
    assert host[1].header.poison and host[1].line == LINE_A
    assert not host[3].header.poison


def test_scoreboard_line_may_come_before_its_header():
    board = Scoreboard()
    board.emulator_sends_line(Line(LINE_A))
    board.emulator_sends_header(ndr(1).header.pack())
    board.emulator_sends_header(drs(2, LINE_A).header.pack())
    board.host_receives(ndr(1).header.pack())
    board.host_receives(drs(2, LINE_A).header.pack(), LINE_A)
    board.finish()


def test_scoreboard_rejects_response_overtaking():
    board = Scoreboard()
    board.emulator_sends_header(drs(1, LINE_A).header.pack())
    board.emulator_sends_header(ndr(2).header.pack())
    with pytest.raises(ModelMismatch):
        board.host_receives(ndr(2).header.pack())


def test_scoreboard_rejects_unpoisoned_drs_header():
    board = Scoreboard()
    board.emulator_sends_header(drs(1, LINE_A).header.pack())
    board.emulator_sends_line(Line(LINE_A, (False, False, False, True)))
    with pytest.raises(ModelMismatch):
        board.host_receives(drs(1, LINE_A).header.pack(), LINE_A)


def test_scoreboard_drops_bad_s2m_class():
    board = Scoreboard()
    board.emulator_sends_header(Header(5, tag=1).pack())
    board.emulator_sends_header(ndr(2).header.pack())
    board.host_receives(ndr(2).header.pack())
    board.finish()


# ---------------------------------------------------------------------------
# Viral
# ---------------------------------------------------------------------------

def test_viral_both_ways_and_link_reset_clears():
    board = Scoreboard()
    board.host_sends(rwd(1, LINE_A, viral=True))
    board.emulator_viral()
    assert board.expect_emu_m2s_viral and board.expect_host_viral
    board.link_reset()
    assert not board.expect_emu_m2s_viral and not board.expect_host_viral


# ---------------------------------------------------------------------------
# Resets, each alone
# ---------------------------------------------------------------------------

def test_link_reset_finishes_taken_line_with_poison():
    board = Scoreboard()
    board.host_sends(rwd(1, LINE_A))
    board.host_sends(rwd(2, LINE_B))
    board.host_sends(req(3))
    board.emulator_takes_header(rwd(1, LINE_A).header.pack(), False)
    board.emulator_takes_beat(beat(LINE_A, 0), False)
    board.emulator_takes_beat(beat(LINE_A, 1), False)
    board.link_reset()
    board.emulator_takes_beat(0, True)
    board.emulator_takes_beat(0, True)
    with pytest.raises(ModelMismatch):
        board.emulator_takes_header(req(3).header.pack(), False)
    board.finish()


def test_link_reset_drops_stale_responses_and_holds_headers():
    board = Scoreboard()
    board.host_sends(req(1))
    board.host_sends(rwd(2, LINE_A))
    board.emulator_takes_header(req(1).header.pack(), False)
    board.emulator_takes_header(rwd(2, LINE_A).header.pack(), False)
    take_line(board, LINE_A)
    board.link_reset()

    board.host_sends(req(5))
    with pytest.raises(ModelMismatch):
        board.emulator_takes_header(req(5).header.pack(), False)

    # both owed responses arrive late and are dropped whole
    board.emulator_sends_header(ndr(1).header.pack())
    board.emulator_sends_header(drs(2, LINE_A).header.pack())
    board.emulator_sends_line(Line(LINE_A))
    board.emulator_takes_header(req(5).header.pack(), False)
    board.emulator_sends_header(ndr(5).header.pack())
    board.host_receives(ndr(5).header.pack())
    board.finish()


def test_link_reset_drops_half_given_drs():
    board = Scoreboard()
    board.emulator_sends_header(drs(1, LINE_A).header.pack())
    board.emulator_sends_beat(beat(LINE_A, 0), False)
    board.link_reset()
    for b in range(1, BEATS):
        board.emulator_sends_beat(beat(LINE_A, b), False)
    board.emulator_sends_header(drs(2, LINE_B).header.pack())
    board.emulator_sends_line(Line(LINE_B))
    with pytest.raises(ModelMismatch):
        board.host_receives(drs(1, LINE_A).header.pack(), LINE_A)


def test_link_reset_pairs_next_line_with_next_header():
    board = Scoreboard()
    board.emulator_sends_header(drs(1, LINE_A).header.pack())
    board.link_reset()
    board.emulator_sends_line(Line(LINE_A))
    board.emulator_sends_header(drs(2, LINE_B).header.pack())
    board.emulator_sends_line(Line(LINE_B))
    board.host_receives(drs(2, LINE_B).header.pack(), LINE_B)
    board.finish()


def test_emulator_reset_drops_whole_messages_and_sets_viral():
    board = Scoreboard()
    board.host_sends(req(1))
    board.emulator_sends_header(ndr(7).header.pack())
    board.emulator_sends_header(drs(8, LINE_A).header.pack())
    board.emulator_reset_start()
    assert board.expect_host_viral
    board.host_sends(req(2))
    board.emulator_reset_end()
    board.host_sends(req(3))
    board.emulator_takes_header(req(3).header.pack(), False)
    board.emulator_sends_header(ndr(3).header.pack())

    # the NDR in flight may arrive, the DRS without its line never does
    board.host_receives(ndr(3).header.pack())
    board.finish()


def test_emulator_reset_in_flight_response_may_arrive():
    board = Scoreboard()
    board.emulator_sends_header(ndr(7).header.pack())
    board.emulator_reset_start()
    board.emulator_reset_end()
    board.host_receives(ndr(7).header.pack())
    board.finish()


def test_config_reset_leaves_traffic():
    board = Scoreboard()
    board.host_sends(req(1))
    board.config_reset()
    board.emulator_takes_header(req(1).header.pack(), False)
    board.finish()
