# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.d2dx_model import (  # noqa: E402
    ACK, ACK_NONE, BEATS_PER_FLIT, CRC_POLY, FLIT_DATA, FLIT_NOP, LANES, MARKER, NAK,
    SCRIPT_CORRUPT, SCRIPT_SHIFT, SCRIPT_WITHHOLD_ACK, TAG_CRC_ERROR, TAG_NAK_SCHEDULED, TRAINING_BEATS,
    Capture, Header, LaneLink, Link, Port, Prbs, Receiver, ScriptEngine, Transmitter,
    build_flit, check_flit, choose_taps, corrupt_flit, crc16, decode_entry, decode_status,
    destripe, encode_entry, flit_crc, main, pack_header, payload_of, received_crc, stripe,
    training_block, unpack_header,
)


def random_flit(rng):
    return [rng.getrandbits(256) for _ in range(BEATS_PER_FLIT)]


def xor_flits(first, second):
    return [a ^ b for a, b in zip(first, second)]


def crc_bitwise(beats, init=0xFFFF):
    # Shift the flit through a plain 16-bit register, beat 0 and bit 255 first.
    register = init
    for index, beat in enumerate(beats):
        if index == 7:
            beat &= (1 << 240) - 1
        for bit in range(255, -1, -1):
            feedback = (register >> 15) ^ (beat >> bit & 1)
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= CRC_POLY
    return register


def prbs_reference(seed, count, order=31, tap=28):
    # Build s[-order] to s[-1] from the seed, then run s[n] = s[n-tap] xor s[n-order].
    seed &= (1 << order) - 1
    seed = seed or (1 << order) - 1
    bits = [seed >> (order - 1 - index) & 1 for index in range(order)]
    for _ in range(count):
        bits.append(bits[-tap] ^ bits[-order])
    return bits[order:]


def corrupt_at(*indices):
    chosen = set(indices)
    return lambda index, beats: corrupt_flit(beats, 3, 2, 0x0001) if index in chosen else None


def crc_errors(link, direction):
    return link.ports[1 - direction].receiver.counters["crc_error"]


def recovery_faults(link, tail=50, check_naks=True):
    faults = list(link.delivery_faults())
    for direction in (0, 1):
        errors = crc_errors(link, direction)
        naks = link.ports[1 - direction].receiver.counters["nak_sent"]
        counters = link.ports[direction].transmitter.counters
        replays = counters["replay"] - counters["timeout"]
        if check_naks and naks > errors:
            faults.append(f"direction {direction}: {naks} naks for {errors} errors")
        if replays > errors:
            faults.append(f"direction {direction}: {replays} nak replays for {errors} errors")
        if link.data_rate(direction, tail) < 1.0:
            faults.append(f"direction {direction}: data rate {link.data_rate(direction, tail):.2f} at the end")
    return faults


def assert_bounded_recovery(link, check_naks=True):
    faults = recovery_faults(link, check_naks=check_naks)
    assert not faults, "; ".join(faults)


def assert_credits_home(link):
    link.set_data_enable(False)
    link.run(40)
    for port in link.ports:
        transmitter = port.transmitter
        assert transmitter.unacknowledged() == 0
        assert [transmitter.available(queue) for queue in range(4)] == transmitter.pool


class ChattyReceiver(Receiver):
    # Nak every flit that is out of order, as a far side without a gap flag would.
    def nak_allowed(self):
        return True


class EveryNakTransmitter(Transmitter):
    # Restart on every nak in the window, dropping the later-than-R rule.
    def nak_starts_replay(self, seq):
        return self.in_window(seq)


# CRC

def test_crc_table_matches_register():
    rng = random.Random(1)
    for _ in range(4):
        beats = random_flit(rng)
        assert flit_crc(beats) == crc_bitwise(beats)


def test_crc_catalog_check_value():
    assert crc16(b"123456789", init=0) == 0xD0DB


def test_crc_single_bit_flits():
    zero = [0] * 8
    assert flit_crc([0] * 7 + [1]) ^ flit_crc(zero) == CRC_POLY
    assert flit_crc([0] * 7 + [2]) ^ flit_crc(zero) == 0x9CD9


def test_crc_linearity_with_init():
    rng = random.Random(2)
    zero = [0] * 8
    for _ in range(4):
        first = random_flit(rng)
        second = random_flit(rng)
        assert flit_crc(xor_flits(first, second)) == flit_crc(first) ^ flit_crc(second) ^ flit_crc(zero)


def test_crc_init_cancelled_by_leading_ones():
    assert flit_crc([0xFFFF << 240] + [0] * 7) == 0
    assert flit_crc([0] * 8) != 0
    assert not check_flit([0] * 8)[0]


def test_crc_field_placement():
    beats = build_flit(Header(type=FLIT_DATA), random_flit(random.Random(3)))
    crc = flit_crc(beats)
    assert received_crc(beats) == crc
    assert beats[7] >> 255 == crc >> 15
    assert flit_crc(corrupt_flit(beats, 15, 7, 0xFFFF)) == crc
    assert not check_flit(corrupt_flit(beats, 15, 7, 0x0001))[0]


# PRBS

def test_prbs_first_bits_default_seed():
    beat = Prbs().next_beat()
    assert beat >> 192 == 0x0000000E000000FC
    assert Prbs(0).next_beat() == beat


def test_prbs_matches_recurrence():
    seed = 0x2468ACE1 & 0x7FFFFFFF
    expected = prbs_reference(seed, 512)
    generator = Prbs(seed)
    for beat_index in range(2):
        beat = generator.next_beat()
        bits = [beat >> (255 - index) & 1 for index in range(256)]
        assert bits == expected[256 * beat_index:256 * (beat_index + 1)]


@pytest.mark.parametrize("order, tap, period", [(7, 6, 127), (15, 14, 32767)])
def test_prbs_short_lfsr_period(order, tap, period):
    generator = Prbs(1, order=order, tap=tap)
    start = generator.state
    for step in range(1, period + 1):
        generator.next_bits(1)
        if generator.state == start:
            break
    assert step == period
    assert generator.next_bits(40) == Prbs(1, order=order, tap=tap).next_bits(40)


def test_prbs_advances_only_on_new_data():
    transmitter = Transmitter(data_enable=False)
    assert transmitter.next_flit().kind == "nop"
    transmitter.data_enable = True
    sent = transmitter.next_flit()
    assert sent.kind == "data"
    assert payload_of(sent.beats)[1:7] == tuple(Prbs().next_payload()[1:7])


# header and flit

def test_header_round_trip():
    rng = random.Random(4)
    for _ in range(50):
        header = Header(rng.randrange(4), rng.randrange(4), rng.randrange(256), rng.randrange(4),
                        rng.randrange(256), tuple(rng.randrange(256) for _ in range(4)))
        assert unpack_header(pack_header(header)) == header


def test_header_field_positions():
    assert pack_header(Header(type=FLIT_DATA, queue=2, seq=0xAB)) == 0x0AB9
    assert pack_header(Header(ack_type=NAK, ack_seq=0xFF)) == 0x3FE000
    assert pack_header(Header(credit_total=(0, 0, 0, 0xFF))) == 0xFF << 46


def test_nop_flit():
    beats = build_flit(Header(ack_type=ACK, ack_seq=5))
    passed, header = check_flit(beats)
    assert passed and header.type == FLIT_NOP and header.ack_seq == 5
    assert payload_of(beats) == (0,) * 8


# striping, training and deskew

def test_stripe_round_trip():
    beat = random.Random(5).getrandbits(256)
    words = stripe(beat)
    assert words[0] == beat & 0xFFFF and words[15] == beat >> 240
    assert destripe(words) == beat


def test_training_block_words():
    block = training_block(fresh=True, aligned=False)
    assert len(block) == 32
    assert stripe(block[0]) == [MARKER] * LANES
    assert stripe(block[1]) == [0xA502] * LANES
    assert decode_status(0xA501) == (False, True)
    assert decode_status(0xA601) is None
    assert all(beat == 0 for beat in block[2:])


def test_choose_taps_and_spread():
    assert choose_taps([3, 5, 4, 5]) == [2, 0, 1, 0]
    assert choose_taps([0] * 15 + [10], deskew_depth=8) is not None
    assert choose_taps([0] * 15 + [11], deskew_depth=8) is None
    assert choose_taps([0] * 15 + [14], deskew_depth=12) is not None


def make_flits(count):
    return [build_flit(Header(type=FLIT_DATA, seq=index), Prbs(index + 1).next_payload()) for index in range(count)]


SKEW = [0, 1, 2, 3, 0, 1, 2, 3, 4, 0, 1, 2, 0, 1, 2, 3]


def test_deskew_and_framing():
    link = LaneLink(SKEW)
    link.send_training(4)
    link.send_flits(make_flits(6))
    link.drain()
    assert link.aligner.taps == [max(SKEW) - delay for delay in SKEW]
    assert link.passed == 6 and link.failed == 0
    assert link.aligner.state == "aligned"


def test_skew_beyond_range_refused():
    link = LaneLink([0] * 15 + [11], deskew_depth=8)
    link.send_training(4)
    link.drain()
    assert any(event[0] == "skew_range" for event in link.aligner.events)
    assert link.aligner.state == "search"


def test_lane_shift_retrains():
    link = LaneLink(SKEW)
    link.send_training(4)
    link.send_flits(make_flits(4))
    link.send_shift(5, 2)
    link.send_flits(make_flits(4))
    link.drain()
    assert "alignment_error" in [event[0] for event in link.aligner.events]
    assert link.passed == 4

    link.send_training(4)
    link.send_flits(make_flits(6))
    link.drain()
    expected = [max(SKEW) - delay for delay in SKEW]
    expected[5] -= 2
    assert link.aligner.taps == expected
    assert link.passed == 10 and link.failed == 0


def test_lane_shift_limit():
    link = LaneLink(SKEW, deskew_depth=8)
    assert link.fifos.shift_lane(2, 8)
    assert not link.fifos.shift_lane(2, 1)
    assert not link.fifos.shift_lane(3, 9)
    assert link.fifos.shift == [0, 0, 8] + [0] * 13


# link protocol

def test_one_corrupted_flit():
    link = Link(near_to_far=corrupt_at(40))
    link.run(300)
    near, far = link.ports
    assert far.receiver.counters["crc_error"] == 1
    assert far.receiver.counters["nak_sent"] == 1
    assert near.transmitter.counters["nak_received"] == 1
    assert near.transmitter.counters["replay"] == 1
    assert near.transmitter.counters["timeout"] == 0
    assert far.receiver.counters["duplicate"] == 0
    assert len(link.delivered[0]) > 250
    assert_bounded_recovery(link)
    assert_credits_home(link)


def test_periodic_corruption_1000_flits():
    forward = lambda index, beats: corrupt_flit(beats, index % 16, index % 8, 0x8001) if index % 37 == 5 and index < 1000 else None
    reverse = lambda index, beats: corrupt_flit(beats, 0, 0, 0x0100) if index % 53 == 11 and index < 1000 else None
    link = Link(near_to_far=forward, far_to_near=reverse)
    link.run(1200)
    assert crc_errors(link, 0) == 27 and crc_errors(link, 1) == 19
    assert len(link.delivered[0]) > 900 and len(link.delivered[1]) > 900
    assert_bounded_recovery(link)
    assert_credits_home(link)


def test_withheld_acks():
    script = ScriptEngine([encode_entry(20, SCRIPT_WITHHOLD_ACK, flits=300)])
    far = Port(transmitter=Transmitter(seed=0x1234567, script=script))
    link = Link(far=far)
    far.transmitter.start_script()
    link.run(700)
    near = link.ports[0]
    assert far.receiver.counters["nak_sent"] == 0
    assert 1 <= near.transmitter.counters["timeout"] <= 300 * 8 // 1024
    assert far.receiver.counters["duplicate"] > 0
    assert_bounded_recovery(link)
    assert_credits_home(link)


def test_script_corrupt_replays_clean_flit():
    script = ScriptEngine([encode_entry(30, SCRIPT_CORRUPT, lane=7, beat=4, mask=0x00F0)])
    near = Port(transmitter=Transmitter(script=script))
    link = Link(near=near)
    near.transmitter.start_script()
    link.run(200)
    assert link.ports[1].receiver.counters["crc_error"] == 1
    assert near.transmitter.counters["replay"] == 1
    assert_bounded_recovery(link)


def test_retrain_replays_unacknowledged():
    link = Link(latency=6)
    link.run(100)
    link.retrain()
    link.run(200)
    assert all(port.transmitter.counters["replay"] == 1 for port in link.ports)
    assert not link.delivery_faults()
    assert link.data_rate(0, 50) == 1.0


def test_credits_limit_rate():
    near = Port(transmitter=Transmitter(credit_pool=(2, 0, 0, 0), queue_enable=0x1))
    link = Link(near=near, latency=10)
    link.run(200)
    assert 0 < link.data_rate(0, 100) < 0.2
    assert all(near.transmitter.available(queue) < 3 for queue in range(4))
    assert Transmitter(credit_pool=(200, 16, 16, 16)).pool[0] == 128
    assert_credits_home(link)


def test_receiver_rules():
    receiver = Receiver()
    flit = lambda seq: build_flit(Header(type=FLIT_DATA, seq=seq))
    assert receiver.header_fields()[0] == ACK_NONE
    assert receiver.receive(flit(0)).verdict == "accept"
    assert receiver.receive(flit(2)).verdict == "out_of_order"
    assert receiver.receive(flit(3)).verdict == "out_of_order"
    assert receiver.header_fields()[:2] == (NAK, 1)
    assert receiver.header_fields()[:2] == (ACK, 0)
    assert receiver.receive(flit(0)).verdict == "duplicate"
    assert receiver.receive(flit(1)).verdict == "accept"
    assert receiver.header_fields(withhold=True)[0] == ACK_NONE
    assert receiver.receive(build_flit(Header(type=3))).verdict == "protocol_error"
    assert receiver.protocol_error and receiver.counters["nak_sent"] == 1

    edge = Receiver()
    assert edge.receive(flit(127)).verdict == "out_of_order"
    assert edge.receive(flit(128)).verdict == "duplicate"


def test_transmitter_nak_rules():
    transmitter = Transmitter()
    for _ in range(10):
        transmitter.next_flit()
    transmitter.take_header(Header(ack_type=NAK, ack_seq=4))
    assert transmitter.oseq == 4 and transmitter.replay.start == 4
    transmitter.take_header(Header(ack_type=NAK, ack_seq=4))
    assert transmitter.counters["replay"] == 1
    transmitter.take_header(Header(ack_type=NAK, ack_seq=6))
    assert transmitter.replay.start == 6 and transmitter.counters["replay"] == 2
    transmitter.take_header(Header(ack_type=ACK, ack_seq=2))
    assert transmitter.oseq == 6
    assert [transmitter.next_flit().header.seq for _ in range(5)] == [6, 7, 8, 9, 10]


# script engine and capture

def test_script_entries():
    entry = decode_entry(encode_entry(77, SCRIPT_CORRUPT, lane=9, beat=6, mask=0xBEEF))
    assert (entry.flit, entry.lane, entry.beat, entry.mask) == (77, 9, 6, 0xBEEF)
    assert decode_entry(encode_entry(5, SCRIPT_SHIFT, lane=3, beats=8)).beats == 8

    engine = ScriptEngine([encode_entry(2, SCRIPT_SHIFT, lane=1, beats=6), encode_entry(2, SCRIPT_SHIFT, lane=1, beats=1),
                           encode_entry(4, SCRIPT_SHIFT, lane=1, beats=3), (5 << 32) | 9])
    transmitter = Transmitter(script=engine)
    transmitter.start_script()
    fired = [transmitter.next_flit().script for _ in range(12)]
    assert [index for index, entry in enumerate(fired) if entry] == [2, 4]
    assert engine.missed == 1 and engine.error and not engine.running
    assert transmitter.lane_shift[1] == 6 and transmitter.script_error


def test_capture_trigger_and_post_count():
    capture = Capture(trigger_mask=1 << TAG_CRC_ERROR, post_count=100)
    capture.arm()
    for cycle in range(600):
        if cycle == 304:
            capture.event(TAG_NAK_SCHEDULED)
        if cycle == 350:
            capture.event(TAG_CRC_ERROR)
        capture.record(cycle, cycle, flit_start=cycle % 8 == 0)
    assert capture.done and not capture.armed
    assert capture.trigger_entry == 350 and capture.next_entry == 451
    assert capture.words[304] >> 24 == 0x5 and capture.words[350] >> 24 == 0x2
    assert capture.words[450] & 0xFFFFFF == 450


def test_capture_ring_wrap():
    capture = Capture(trigger_mask=1 << TAG_CRC_ERROR, post_count=20)
    capture.arm()
    for cycle in range(700):
        if cycle == 550:
            capture.event(TAG_CRC_ERROR)
        capture.record(cycle, cycle)
    assert capture.trigger_entry == 550 - 512 and capture.next_entry == 59
    assert capture.beats[38] == 550 and capture.beats[39] == 39 + 512 and capture.beats[59] == 59


def test_capture_on_lanes():
    capture = Capture(trigger_mask=1, post_count=20)
    capture.arm()
    link = LaneLink(SKEW, capture=capture)
    link.send_training(4)
    link.send_flits(make_flits(4))
    link.drain()
    first = make_flits(1)[0]
    assert capture.done
    assert capture.beats[capture.trigger_entry:capture.trigger_entry + 8] == first
    assert capture.words[capture.trigger_entry + 8] >> 24 & 1


# deliberately broken rules

def test_correct_transmitter_bounds_replays_against_chatty_far_side():
    link = Link(far=Port(receiver=ChattyReceiver()), near_to_far=corrupt_at(40))
    link.run(300)
    assert link.ports[1].receiver.counters["nak_sent"] > 1
    assert_bounded_recovery(link, check_naks=False)


def test_broken_receiver_fails_nak_bound():
    link = Link(far=Port(receiver=ChattyReceiver()), near_to_far=corrupt_at(40))
    link.run(300)
    with pytest.raises(AssertionError, match="naks for 1 errors"):
        assert_bounded_recovery(link)


def test_broken_transmitter_fails_replay_bound():
    near = Port(transmitter=EveryNakTransmitter())
    link = Link(near=near, far=Port(receiver=ChattyReceiver()), near_to_far=corrupt_at(40))
    link.run(300)
    with pytest.raises(AssertionError, match="nak replays for 1 errors"):
        assert_bounded_recovery(link, check_naks=False)


def test_vectors_entry(capsys):
    assert main(["--vectors"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert "localparam logic [15:0] CRC_INIT_CANCEL_FLIT = 16'h0000;" in lines
    assert any(line.startswith("localparam logic [255:0] PRBS_BEAT_0 = 256'h0000000e_000000fc") for line in lines)


def test_search_never_pairs_markers_of_two_blocks():
    skew = [0] * 8 + [10] * 8
    flits = [build_flit(Header(type=FLIT_DATA, seq=i), Prbs(i + 1).next_payload()) for i in range(8)]
    for restart in range(TRAINING_BEATS):
        link = LaneLink(skew, retrain_limit=0)
        link.send_training(12)
        link.run(40 + restart)
        link.aligner.restart()
        link.send_flits(flits)
        link.drain()
        taps = [event for event in link.aligner.events if event[0] == "taps"][-1][2]
        assert (taps[0], taps[8]) == (10, 0), f"search restarted at slot {restart} chose taps {taps}"
        assert link.failed == 0


def test_unsent_nak_is_dropped_when_the_gap_closes():
    receiver = Receiver()
    first = build_flit(Header(type=FLIT_DATA, seq=0), Prbs(1).next_payload())
    receiver.receive(corrupt_flit(first, lane=0, beat=3, mask=1))
    assert receiver.nak_pending == 0
    receiver.receive(first)
    assert receiver.nak_pending is None
    assert receiver.header_fields()[0] == ACK
