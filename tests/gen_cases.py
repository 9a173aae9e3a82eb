#!/usr/bin/env python3
"""Writes the committed header streams and expected records under tests/cases/."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gbn_model as gm  # noqa: E402

# A window of beats in which one slice may open at most this many gaps. With resp_ready high a NAK
# leaves the tracker within about 15 cycles, so this keeps every tracker far from full and the
# expected records free of deferred NAKs, whose timing the record-level model does not know.
NAK_WINDOW_BEATS = 48
NAK_WINDOW_LIMIT = 8

CASES = {
    "mixed": dict(seed=11, connections=48, headers=5200, loss=0.05, reorder=0.05, duplicate=0.05,
                  rewind=0.3, closed=0.02, ack_req=0.05, nak_total=None),
    "stall": dict(seed=23, connections=32, headers=2400, loss=0.02, reorder=0.02, duplicate=0.06,
                  rewind=0.3, closed=0.02, ack_req=0.05, nak_total=12),
}


class Sender:
    """Go-back-N sender of one connection, at header level."""

    def __init__(self, conn, start_psn, rng):
        self.conn = conn
        self.start = start_psn
        self.next = 0
        self.rng = rng
        self.positions = []

    def position(self, offset):
        while len(self.positions) <= offset:
            length = self.rng.choice([1, 1, 2, 3, 4])
            if length == 1:
                self.positions.append(gm.POS_ONLY)
            else:
                self.positions += [gm.POS_FIRST] + [gm.POS_MIDDLE] * (length - 2) + [gm.POS_LAST]
        return self.positions[offset]

    def psn(self, offset):
        return (self.start + offset) % gm.PSN_MOD


def pick_connections(rng, count):
    per_slice = count // gm.SLICES
    chosen = []
    for slice_index in range(gm.SLICES):
        local = rng.sample(range(512), per_slice)
        chosen += [index << 2 | slice_index for index in local]
    rng.shuffle(chosen)
    return chosen


def start_psn(rng):
    roll = rng.random()
    if roll < 0.25:
        return gm.PSN_MOD - rng.randint(1, 60)
    if roll < 0.35:
        return gm.HALF_WINDOW - rng.randint(1, 60)
    return rng.randrange(gm.PSN_MOD)


def generate(name, seed, connections, headers, loss, reorder, duplicate, rewind, closed, ack_req, nak_total):
    rng = random.Random(seed)
    model = gm.GbnModel()
    opened = pick_connections(rng, connections)
    opened_set = set(opened)
    senders = {}
    config_lines = []

    for conn in opened:
        count = rng.choice([0, 1] + list(range(2, 16)) * 2)
        config = gm.Config(rng.randrange(1 << 24), rng.randrange(8), count, 0, 1)
        psn = start_psn(rng)
        msn = gm.PSN_MOD - rng.randint(1, 4) if rng.random() < 0.3 else rng.randrange(gm.PSN_MOD)
        model.write_config(conn, config.word())
        model.open(conn, psn, msn)
        senders[conn] = Sender(conn, psn, rng)
        config_lines.append(1 << 127 | conn << 88 | config.word() << 48 | msn << 24 | psn)

    stream = []
    records = []
    nak_beats = {index: [] for index in range(gm.SLICES)}
    nak_counts = [0] * gm.SLICES

    def expected_offset(sender):
        return (model.connections[sender.conn].expected - sender.start) % gm.PSN_MOD

    def gap_allowed(conn):
        slice_index = conn & 3
        beat = len(stream) // 2
        recent = [b for b in nak_beats[slice_index] if beat - b < NAK_WINDOW_BEATS]
        if len(recent) >= NAK_WINDOW_LIMIT:
            return False
        return nak_total is None or nak_counts[slice_index] < nak_total

    def emit(conn, psn, opcode):
        reserved = rng.getrandbits(96)
        opcode |= (reserved >> 26) & 0x7C
        stream.append(gm.encode_header(conn, psn, opcode, 0, reserved))
        _, made = model.header(conn, psn, opcode)
        for record in made:
            if record.kind == gm.KIND_NAK:
                model.nak_sent(conn)
                nak_beats[conn & 3].append(len(stream) // 2)
                nak_counts[conn & 3] += 1
            records.append(record)

    def opcode_of(sender, offset):
        flag = gm.OPCODE_ACK_REQ if rng.random() < ack_req else 0
        return sender.position(offset) | flag

    while len(stream) < headers:
        if rng.random() < closed:
            conn = rng.choice([c for c in rng.sample(range(gm.CONNECTIONS), 8) if c not in opened_set])
            emit(conn, rng.randrange(gm.PSN_MOD), gm.POS_ONLY)
            continue

        # Bursts on one connection give same-cycle pairs on both lanes
        sender = senders[rng.choice(opened)]
        burst = rng.choice([1, 1, 2, 2, 3, 4])
        for _ in range(burst):
            base = expected_offset(sender)
            behind = sender.next - base
            if behind > 0 and (rng.random() < rewind or behind >= 48):
                sender.next = base

            roll = rng.random()
            offset = sender.next
            if roll < loss and gap_allowed(sender.conn):
                sender.next += 1
                continue
            if roll < loss + reorder and gap_allowed(sender.conn):
                emit(sender.conn, sender.psn(offset + 1), opcode_of(sender, offset + 1))
                emit(sender.conn, sender.psn(offset), opcode_of(sender, offset))
                sender.next += 2
                continue
            if roll < loss + reorder + duplicate and offset > 0:
                older = max(0, offset - rng.randint(1, 12))
                emit(sender.conn, sender.psn(older), opcode_of(sender, older))
                continue
            if offset > base and not gap_allowed(sender.conn):
                sender.next = base
                offset = base
            emit(sender.conn, sender.psn(offset), opcode_of(sender, offset))
            sender.next += 1

    # Close every connection with a request for an ACK of its final state
    for conn in opened:
        sender = senders[conn]
        offset = expected_offset(sender)
        emit(conn, sender.psn(offset), sender.position(offset) | gm.OPCODE_ACK_REQ)

    beats = []
    index = 0
    while index < len(stream):
        roll = rng.random()
        if roll < 0.08:
            beats.append((stream[index], None))
            index += 1
        elif roll < 0.16:
            beats.append((None, stream[index]))
            index += 1
        else:
            second = stream[index + 1] if index + 1 < len(stream) else None
            beats.append((stream[index], second))
            index += 2

    return config_lines, beats, records, model.counters


def write_hex(path, seed, width, words, how):
    with open(path, "w") as out:
        out.write(f"// generated by tests/gen_cases.py (make cases) with seed {seed}: {how}\n")
        for word in words:
            out.write(f"{word:0{width}x}\n")


def beat_word(beat):
    lane0, lane1 = beat
    word = 0
    if lane0 is not None:
        word |= 1 << 96 | lane0
    if lane1 is not None:
        word |= (1 << 96 | lane1) << 100
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    gm.self_test()

    for name, settings in CASES.items():
        seed = settings["seed"]
        configs, beats, records, counters = generate(name, **settings)
        write_hex(out / f"{name}.config.hex", seed, 32, configs,
                  "connections to open, {valid, conn, config, MSN, PSN}")
        write_hex(out / f"{name}.beats.hex", seed, 50, [beat_word(beat) for beat in beats],
                  "lane beats, {lane1 valid, lane1 data, lane0 valid, lane0 data}")
        write_hex(out / f"{name}.records.hex", seed, 24, [record.word() for record in records],
                  "expected records in loop order")
        write_hex(out / f"{name}.counters.hex", seed, 8, [value for row in counters for value in row],
                  "STATUS counter increments, slice-major")
        naks = sum(1 for record in records if record.kind == gm.KIND_NAK)
        print(f"{name}: {len(configs)} connections, {len(beats)} beats, {len(records)} records ({naks} NAK)")


if __name__ == "__main__":
    main()
