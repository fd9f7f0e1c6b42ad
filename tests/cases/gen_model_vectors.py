#!/usr/bin/env python3
# Reference-model vectors for the testbench

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import pseq_model as model

OUTPUT = os.path.join(HERE, "model_vectors.hex")
PLAN_SEED = 20261219
SAMPLE_SEED = 0x5EED_CA5E_0000_0001
CYCLES = 2400
MASK64 = (1 << 64) - 1

# Record kinds, one 256-bit record a line: kind [255:248], a [247:192], b [191:128], c [127:0]
KIND_WRITE = 1
KIND_PUSH = 2
KIND_SYNC = 3
KIND_OUTPUT = 4
KIND_RESULTS = 5
KIND_REGISTER = 6
KIND_END = 7

# Channel sources: a local lane, or the looped-back result of a lane
SOURCES = [0, 8 + 1, 1, 8 + 0, 4, 8 + 5, 5, 8 + 4]
SPACING = 40
QUEUE_WORDS = 60


def record(kind, a=0, b=0, c=0):
    value = (kind << 248) | ((a & ((1 << 56) - 1)) << 192) | ((b & MASK64) << 128) | (c & ((1 << 128) - 1))
    return f"{value:064x}"


# Same generator as the testbench's sample stream
def next_random(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def fits(times, at):
    return all(abs(at - other) >= SPACING for other in times)


def build_plan(rng):
    writes = []
    preset = rng.randrange(1 << 47) * 2
    writes.append((model.ADDR_TIMER_PRESET, preset))
    for store in range(4):
        for word in range(16):
            writes.append((model.ADDR_ENV_STORE + 256 * store + word, rng.getrandbits(128)))
    for feedline in range(2):
        for word in range(48):
            writes.append((model.ADDR_WGT_STORE + 256 * feedline + word, rng.getrandbits(128)))
    for lane in (0, 1, 4, 5):
        writes.append((model.ADDR_LANE_THRESHOLD + lane, rng.randrange(-(1 << 28), 1 << 28) & ((1 << 40) - 1)))
    for frame in range(16):
        writes.append((model.ADDR_FRAME + frame, rng.getrandbits(48)))
    for channel in range(8):
        writes.append((model.ADDR_CH_SELECT + channel, SOURCES[channel]))

    # Commands by channel, as (time offset, words)
    plan = [[] for _ in range(8)]
    times = [[] for _ in range(8)]

    def add(channel, at, words):
        plan[channel].append((at, words))
        times[channel].append(at)

    def room(channel, words):
        return sum(len(entry[1]) for entry in plan[channel]) + words <= QUEUE_WORDS

    # Windows on each feedline with gaps, and pairs on their results, some early and some late
    for feedline in range(2):
        accept = 120 + feedline
        while accept < CYCLES - 200:
            channel = rng.randrange(8)
            if not fits(times[channel], accept) or not room(channel, 1):
                accept += 3
                continue
            samples = rng.randrange(4, 25)
            mask = rng.choice((1, 2, 3))
            base = rng.randrange(48 - samples + 1)
            add(channel, accept, [model.acquire_word(0, feedline, mask, samples, base)])
            first = accept + 1
            if first % 2 != feedline:
                first += 1
            last = first + 2 * (samples - 1)
            lanes = [4 * feedline + bit for bit in range(2) if (mask >> bit) & 1]
            for target in range(8):
                source = SOURCES[target] % 8
                if source in lanes and rng.random() < 0.6:
                    at = last + 7 + rng.randrange(-3, 8)
                    if fits(times[target], at) and room(target, 2):
                        first_word = model.pulse_word(0, target, rng.randrange(4096), rng.randrange(12), rng.randrange(1, 5))
                        second_word = model.pulse_word(0, 8 + target, rng.randrange(4096), rng.randrange(12), rng.randrange(1, 5))
                        second_word = (second_word & ~(7 << 61)) | (model.OP_PAIR_SECOND << 61)
                        first_word = (first_word & ~(7 << 61)) | (model.OP_PAIR_FIRST << 61)
                        add(target, at, [first_word, second_word])
            accept = last + 20 + rng.randrange(30)

    # Pulses and updates in the gaps; conditional updates only where the source is always fresh
    for channel in range(8):
        at = 100 + rng.randrange(40)
        while at < CYCLES - 150:
            if fits(times[channel], at) and room(channel, 1):
                pick = rng.randrange(10)
                frame = channel if rng.random() < 0.5 else 8 + channel
                if pick < 6:
                    words = rng.randrange(1, 9)
                    add(channel, at, [model.pulse_word(0, frame, rng.randrange(4096), rng.randrange(16 - words + 1), words)])
                elif pick < 8 or SOURCES[channel] < 8:
                    add(channel, at, [model.update_word(0, frame, rng.getrandbits(24))])
                else:
                    add(channel, at, [model.update_word(0, frame, rng.getrandbits(24), conditional=True)])
            at += SPACING + rng.randrange(50)

    # Time fields: T(k) = preset + k - 1 after the sync in cycle 0
    pushes = []
    for channel in range(8):
        for at, words in sorted(plan[channel], key=lambda entry: entry[0]):
            time = (preset + at - 1) % model.TIME_MOD
            for word in words:
                pushes.append((channel, (word & ~(((1 << 28) - 1) << 33)) | (time << 33)))
    return writes, pushes, preset


def main():
    rng = random.Random(PLAN_SEED)
    writes, pushes, preset = build_plan(rng)
    block = model.Pseq()
    lines = []
    for address, value in writes:
        if not block.write(address, value):
            raise SystemExit(f"model refused a write to 0x{address:04x}")
        lines.append(record(KIND_WRITE, address, 0, value))
    for channel, word in pushes:
        if not block.push(channel, word):
            raise SystemExit(f"model refused a push to channel {channel}")
        lines.append(record(KIND_PUSH, channel, 0, word))
    lines.append(record(KIND_SYNC, CYCLES, 0, preset))

    # Run from the sync cycle, with the results looped back to nbr_result_in
    print(f"running the model for {CYCLES} cycles, {len(pushes)} command words")
    state = SAMPLE_SEED
    previous_results = None
    outputs = 0
    for cycle in range(CYCLES):
        ddc = 0
        for lane in range(8):
            state = next_random(state)
            ddc |= (state & 0xFFFFFF) << (24 * lane)
        strobe = 0x0F if cycle % 2 == 0 else 0xF0
        result_in = block.result_out()
        seen = block.step(ddc_sample=ddc, ddc_strobe=strobe, nbr_result_in=result_in,
                          nbr_timer_sync=1 if cycle == 0 else 0)
        for channel in range(8):
            if seen["valid"][channel]:
                value = (seen["amplitudes"][channel] << 88) | (seen["phases"][channel] << 64) | seen["samples"][channel]
                lines.append(record(KIND_OUTPUT, cycle, channel, value))
                outputs += 1
        if seen["nbr_result_out"] != previous_results:
            lines.append(record(KIND_RESULTS, cycle, seen["nbr_result_out"], 0))
            previous_results = seen["nbr_result_out"]

    # Registers at the end of the run
    addresses = [model.ADDR_LANE_SUM + lane for lane in range(8)]
    addresses += [model.ADDR_CH_STATUS + channel for channel in range(8)]
    addresses += [model.ADDR_FRAME + frame for frame in range(16)]
    for address in addresses:
        readable, value = block.read(address)
        lines.append(record(KIND_REGISTER, address, 0, value))
    lines.append(record(KIND_END, CYCLES))

    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    releases = len(block.releases)
    print(f"wrote {len(lines)} records to {os.path.relpath(OUTPUT)}: {outputs} output cycles, {releases} releases")


if __name__ == "__main__":
    main()
