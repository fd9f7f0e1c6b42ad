#!/usr/bin/env python3
# PSEQ reference model

import argparse
import sys

NUM_CHANNELS = 8
NUM_FRAMES = 16
NUM_FEEDLINES = 2
LANES_PER_FEEDLINE = 4
NUM_LANE_SLOTS = NUM_FEEDLINES * LANES_PER_FEEDLINE
NUM_LANES = 4
ALLOWED_LANE_COUNTS = (4, 6, 8)
QUEUE_DEPTH = 64
STORE_WORDS = 256

TIMER_MASK = (1 << 48) - 1
TIME_MOD = 1 << 28
HORIZON = 1 << 27
PHASE_MASK = (1 << 24) - 1
SUM_BITS = 40

RELEASE_TO_OUTPUT = 5
LAST_SAMPLE_TO_RESULT = 6

OP_WAIT = 0
OP_PULSE = 1
OP_PAIR_FIRST = 2
OP_PAIR_SECOND = 3
OP_UPDATE = 4
OP_ACQUIRE = 5

ID_VALUE = 0x5053_4551

ADDR_ID = 0x0000
ADDR_TIMER = 0x0001
ADDR_TIMER_PRESET = 0x0002
ADDR_STATUS = 0x0003
ADDR_STORE_REFUSED = 0x0004
ADDR_LANE_THRESHOLD = 0x0010
ADDR_LANE_SUM = 0x0018
ADDR_CH_SELECT = 0x0020
ADDR_CH_PUSH = 0x0028
ADDR_CH_STATUS = 0x0030
ADDR_FRAME = 0x0040
ADDR_ENV_STORE = 0x1000
ADDR_WGT_STORE = 0x1400
ADDR_CMD_TABLE = 0x1600

RING_READ = 0
RING_WRITE = 1
RING_READ_RESPONSE = 2
RING_WRITE_RESPONSE = 3


# Field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Lane arithmetic

def lane_sample(ddc_sample, lane):
    slice_bits = field(ddc_sample, 24 * lane, 24)
    return signed(slice_bits, 12), signed(slice_bits >> 12, 12)


def lane_weight(weight_word, lane):
    slice_bits = field(weight_word, 32 * (lane % LANES_PER_FEEDLINE), 32)
    return signed(slice_bits, 16), signed(slice_bits >> 16, 16)


def sample_term(sample_i, sample_q, weight_i, weight_q):
    return sample_i * weight_i - sample_q * weight_q


def accumulate(total, term):
    return signed(total + term, SUM_BITS)


def threshold_result(total, threshold):
    return 1 if signed(total, SUM_BITS) > signed(threshold, SUM_BITS) else 0


def window_sum(samples, weights):
    total = 0
    for (sample_i, sample_q), (weight_i, weight_q) in zip(samples, weights):
        total = accumulate(total, sample_term(sample_i, sample_q, weight_i, weight_q))
    return total


# Release and phase rules

def is_due(timer, time):
    return ((timer - time) % TIME_MOD) < HORIZON


def pulse_phase(offset, frequency, output_time):
    return (offset + frequency * output_time) & PHASE_MASK


# Packing helpers

def pack_sample(sample_i, sample_q):
    return (sample_i & 0xFFFF) | ((sample_q & 0xFFFF) << 16)


def pack_envelope_word(samples):
    word = 0
    for index, (sample_i, sample_q) in enumerate(samples):
        word |= pack_sample(sample_i, sample_q) << (32 * index)
    return word


def pack_ddc(samples):
    word = 0
    for lane, (sample_i, sample_q) in enumerate(samples):
        word |= ((sample_i & 0xFFF) | ((sample_q & 0xFFF) << 12)) << (24 * lane)
    return word


def pack_weight_word(weights):
    word = 0
    for lane, (weight_i, weight_q) in enumerate(weights):
        word |= ((weight_i & 0xFFFF) | ((weight_q & 0xFFFF) << 16)) << (32 * lane)
    return word


def pack_lanes(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


# Command words

def command_word(opcode, time, payload):
    return ((opcode & 7) << 61) | ((time % TIME_MOD) << 33) | (payload & ((1 << 33) - 1))


def pulse_payload(frame, amplitude, start, words):
    return (frame & 0xF) | ((amplitude & 0xFFF) << 4) | ((start & 0xFF) << 16) | (((words - 1) & 0xFF) << 24)


def wait_word(time):
    return command_word(OP_WAIT, time, 0)


def pulse_word(time, frame, amplitude, start, words):
    return command_word(OP_PULSE, time, pulse_payload(frame, amplitude, start, words))


def pair_words(time, first, second):
    return [command_word(OP_PAIR_FIRST, time, pulse_payload(*first)),
            command_word(OP_PAIR_SECOND, 0, pulse_payload(*second))]


def update_word(time, frame, step, conditional=False):
    payload = (frame & 0xF) | ((step & PHASE_MASK) << 4) | ((1 if conditional else 0) << 28)
    return command_word(OP_UPDATE, time, payload)


def acquire_word(time, feedline, mask, samples, base):
    payload = (feedline & 1) | ((mask & 0xF) << 1) | (((samples - 1) & 0xFF) << 5) | ((base & 0xFF) << 13)
    return command_word(OP_ACQUIRE, time, payload)


def decode_command(word):
    opcode = field(word, 61, 3)
    command = {"opcode": opcode, "time": field(word, 33, 28), "word": word}
    if opcode in (OP_PULSE, OP_PAIR_FIRST, OP_PAIR_SECOND):
        command["frame"] = field(word, 0, 4)
        command["amplitude"] = field(word, 4, 12)
        command["start"] = field(word, 16, 8)
        command["words"] = field(word, 24, 8) + 1
    elif opcode == OP_UPDATE:
        command["frame"] = field(word, 0, 4)
        command["step"] = field(word, 4, 24)
        command["conditional"] = field(word, 28, 1)
    elif opcode == OP_ACQUIRE:
        command["feedline"] = field(word, 0, 1)
        command["mask"] = field(word, 1, 4)
        command["samples"] = field(word, 5, 8) + 1
        command["base"] = field(word, 13, 8)
    return command


# Ring packets

def data_flits(address):
    if ADDR_ENV_STORE <= address < ADDR_CMD_TABLE:
        return 8
    return 4


def header_flit(hop, kind, tag, error=0):
    return ((hop & 0xF) << 12) | ((kind & 3) << 10) | ((error & 1) << 9) | (tag & 0x1FF)


def value_flits(value, count):
    return [(value >> (16 * index)) & 0xFFFF for index in range(count)]


def request_packet(hop, write, tag, address, value=0):
    kind = RING_WRITE if write else RING_READ
    flits = [header_flit(hop, kind, tag), address & 0xFFFF]
    if write:
        flits += value_flits(value, data_flits(address))
    return flits


def response_packet(request_kind, tag, address, error, value=0):
    flits = [header_flit(0, request_kind + 2, tag, error), address & 0xFFFF]
    if request_kind == RING_READ and not error:
        flits += value_flits(value, data_flits(address))
    return flits


def parse_packet(flits):
    header = flits[0]
    packet = {
        "hop": field(header, 12, 4),
        "kind": field(header, 10, 2),
        "error": field(header, 9, 1),
        "tag": field(header, 0, 9),
        "address": flits[1],
        "value": 0,
    }
    for index, flit in enumerate(flits[2:]):
        packet["value"] |= flit << (16 * index)
    return packet


def forward_packet(flits):
    packet = parse_packet(flits)
    if packet["kind"] in (RING_READ, RING_WRITE):
        if packet["hop"] == 0:
            return None
        return [flits[0] - (1 << 12)] + list(flits[1:])
    return list(flits)


# Block model

class Queue:
    def __init__(self, channel):
        self.channel = channel
        self.words = []
        self.tail = 0

    def table_index(self):
        return QUEUE_DEPTH * (self.channel % 4) + self.tail


def built_lanes(num_lanes):
    if num_lanes not in ALLOWED_LANE_COUNTS:
        raise ValueError(f"NUM_LANES must be one of {ALLOWED_LANE_COUNTS}, not {num_lanes}")
    per_feedline = num_lanes // NUM_FEEDLINES
    return [LANES_PER_FEEDLINE * feedline + index
            for feedline in range(NUM_FEEDLINES)
            for index in range(per_feedline)]


class Pseq:
    def __init__(self, num_lanes=NUM_LANES):
        self.num_lanes = num_lanes
        self.built = built_lanes(num_lanes)
        self.env_store = [[0] * STORE_WORDS for _ in range(4)]
        self.wgt_store = [[0] * STORE_WORDS for _ in range(NUM_FEEDLINES)]
        self.cmd_table = [[0] * STORE_WORDS for _ in range(2)]
        self.reset_core()

    # Reset of the core domain
    def reset_core(self):
        self.cycle = 0
        self.timer = 0
        self.preset = 0
        self.run = 0
        self.sync_ignored = 0
        self.sync_refused = 0
        self.sync_release_cycle = None
        self.strobe_phase = [0] * NUM_FEEDLINES
        self.store_refused = 0
        self.env_hold = [None] * 4

        self.threshold = [0] * NUM_LANE_SLOTS
        self.lane_sum = [0] * NUM_LANE_SLOTS
        self.lane_result = [0] * NUM_LANE_SLOTS
        self.lane_fresh = [0] * NUM_LANE_SLOTS
        self.lane_missed = [0] * NUM_LANE_SLOTS
        self.lane_tag = [0] * NUM_LANE_SLOTS
        self.lane_events = []
        self.fresh_clears = []

        self.windows = [None] * NUM_FEEDLINES

        self.select = [0] * NUM_CHANNELS
        self.routed_result = [0] * NUM_CHANNELS
        self.routed_fresh = [0] * NUM_CHANNELS

        self.frame_offset = [0] * NUM_FRAMES
        self.frame_frequency = [0] * NUM_FRAMES
        self.pending_updates = []

        self.queues = [Queue(channel) for channel in range(NUM_CHANNELS)]
        self.late = [0] * NUM_CHANNELS
        self.overflow = [0] * NUM_CHANNELS
        self.bad = [0] * NUM_CHANNELS
        self.pulses = [[] for _ in range(NUM_CHANNELS)]
        self.next_pulse_cycle = [0] * NUM_CHANNELS
        self.releases = []

    # Lanes and sources
    def lane_built(self, lane):
        return lane in self.built

    def result_out(self):
        return pack_lanes([self.lane_result[lane] if self.lane_built(lane) else 0 for lane in range(NUM_LANE_SLOTS)], 1)

    def source(self, channel, nbr_result_in):
        select = self.select[channel]
        if select < NUM_LANE_SLOTS:
            return self.lane_result[select], self.lane_fresh[select]
        return (nbr_result_in >> (select - NUM_LANE_SLOTS)) & 1, 1

    def waits_for_fresh(self, channel):
        return self.select[channel] < NUM_LANE_SLOTS and not self.routed_fresh[channel]

    # Playing and windows
    def playing(self, channel, cycle):
        for pulse in self.pulses[channel]:
            if pulse["release"] <= cycle <= pulse["last"]:
                return True
        return False

    def window_open(self, feedline, cycle):
        window = self.windows[feedline]
        if window is None:
            return False
        if window["last"] is None:
            return True
        return cycle <= window["last"] + 1

    def feedline_free(self, feedline, cycle):
        window = self.windows[feedline]
        if window is None:
            return True
        return window["last"] is not None and cycle >= window["last"] + 1

    def update_places_held(self, channel, cycle):
        held = 0
        next_cycle = cycle
        for update in self.pending_updates:
            execute = max(next_cycle, update["release"] + 1)
            next_cycle = execute + 1
            if update["channel"] == channel and execute > cycle + 1:
                held += 1
        return held

    def frame_pending(self, frame, cycle):
        for update in self.pending_updates:
            if update["frame"] == frame and update["release"] < cycle:
                return True
        return False

    # One core cycle
    def step(self, ddc_sample=0, ddc_strobe=0, nbr_result_in=0, nbr_timer_sync=0):
        cycle = self.cycle

        outputs = self.outputs(cycle)

        accepted = [False] * NUM_FEEDLINES
        for channel in range(NUM_CHANNELS):
            self.release(channel, cycle, accepted)

        self.count_samples(cycle, ddc_sample, ddc_strobe)

        self.execute_update(cycle)

        # show the previous cycle's refused sync
        if self.sync_refused:
            self.sync_ignored = 1
        self.sync_refused = 0

        next_timer = (self.timer + 1) & TIMER_MASK
        if nbr_timer_sync:
            busy = any(self.playing(channel, cycle) for channel in range(NUM_CHANNELS))
            busy = busy or any(self.window_open(feedline, cycle) for feedline in range(NUM_FEEDLINES))
            if busy:
                self.sync_refused = 1
            else:
                next_timer = self.preset
                self.run = 1
                self.sync_release_cycle = cycle + 1

        for channel in range(NUM_CHANNELS):
            result, fresh = self.source(channel, nbr_result_in)
            self.routed_result[channel] = result
            self.routed_fresh[channel] = fresh

        self.drain_env_holds(cycle)

        self.timer = next_timer
        self.cycle = cycle + 1

        self.apply_lane_events(self.cycle)
        return outputs

    def apply_lane_events(self, cycle):
        remaining = []
        for event in self.lane_events:
            if event["cycle"] != cycle:
                remaining.append(event)
                continue
            lane = event["lane"]
            self.lane_sum[lane] = event["sum"]
            self.lane_result[lane] = threshold_result(event["sum"], self.threshold[lane])
            if event["tag"] == self.lane_tag[lane]:
                self.lane_fresh[lane] = 1
        self.lane_events = remaining

        remaining = []
        for clear in self.fresh_clears:
            if clear["cycle"] != cycle:
                remaining.append(clear)
                continue
            for lane in clear["lanes"]:
                self.lane_fresh[lane] = 0
        self.fresh_clears = remaining

    def outputs(self, cycle):
        samples = [0] * NUM_CHANNELS
        phases = [0] * NUM_CHANNELS
        amplitudes = [0] * NUM_CHANNELS
        valid = [0] * NUM_CHANNELS
        for channel in range(NUM_CHANNELS):
            for pulse in self.pulses[channel]:
                index = cycle - pulse["first"]
                if 0 <= index < 2 * pulse["words"]:
                    address = (pulse["start"] + index // 2) % STORE_WORDS
                    word = self.env_store[channel // 2][address]
                    samples[channel] = (word >> (64 * (index % 2))) & ((1 << 64) - 1)
                    phases[channel] = pulse["phase"]
                    amplitudes[channel] = pulse["amplitude"]
                    valid[channel] = 1
            self.pulses[channel] = [pulse for pulse in self.pulses[channel] if pulse["last"] >= cycle]
        return {
            "cycle": cycle,
            "timer": self.timer,
            "samples": samples,
            "phases": phases,
            "amplitudes": amplitudes,
            "valid": valid,
            "duc_sample": pack_lanes(samples, 64),
            "duc_phase": pack_lanes(phases, 24),
            "duc_amp": pack_lanes(amplitudes, 12),
            "duc_valid": pack_lanes(valid, 1),
            "nbr_result_out": self.result_out(),
        }

    # Release of one channel
    def release(self, channel, cycle, accepted):
        queue = self.queues[channel]

        while queue.words and decode_command(queue.words[0])["opcode"] == OP_PAIR_SECOND:
            queue.words.pop(0)
            self.bad[channel] = 1

        if not queue.words or not self.run:
            return
        command = decode_command(queue.words[0])
        if not is_due(self.timer, command["time"]):
            return

        opcode = command["opcode"]
        taken = 1
        if opcode == OP_PULSE:
            if cycle < self.next_pulse_cycle[channel] or cycle == self.sync_release_cycle:
                return
            if self.frame_pending(command["frame"], cycle):
                return
            self.start_pulse(channel, cycle, command)
        elif opcode == OP_PAIR_FIRST:
            if len(queue.words) < 2:
                return
            second = decode_command(queue.words[1])
            if second["opcode"] != OP_PAIR_SECOND:
                second = None
            if cycle < self.next_pulse_cycle[channel] or cycle == self.sync_release_cycle:
                return
            if self.waits_for_fresh(channel):
                return
            if self.frame_pending(command["frame"], cycle):
                return
            if second is not None and self.frame_pending(second["frame"], cycle):
                return
            chosen = command if self.routed_result[channel] == 0 else second
            if chosen is None:
                self.bad[channel] = 1
            else:
                self.start_pulse(channel, cycle, chosen)
            if second is not None:
                taken = 2
        elif opcode == OP_UPDATE:
            if command["conditional"] and self.waits_for_fresh(channel):
                return
            if not command["conditional"] or self.routed_result[channel]:
                if self.update_places_held(channel, cycle) >= 2:
                    return
                self.pending_updates.append({
                    "release": cycle,
                    "channel": channel,
                    "frame": command["frame"],
                    "step": command["step"],
                })
        elif opcode == OP_ACQUIRE:
            feedline = command["feedline"]
            if accepted[feedline] or not self.feedline_free(feedline, cycle):
                return
            accepted[feedline] = True
            lanes = self.acquire_lanes(command)
            if lanes:
                self.accept_acquire(cycle, command, lanes)
            if not lanes or self.names_absent_lane(command):
                self.bad[channel] = 1
        elif opcode != OP_WAIT:
            self.bad[channel] = 1

        if (self.timer % TIME_MOD) != command["time"]:
            self.late[channel] = 1
        del queue.words[:taken]
        self.releases.append({"cycle": cycle, "channel": channel, "opcode": opcode, "time": command["time"]})

    def start_pulse(self, channel, cycle, command):
        frame = command["frame"]
        output_time = self.timer + RELEASE_TO_OUTPUT
        phase = pulse_phase(self.frame_offset[frame], self.frame_frequency[frame], output_time)
        first = cycle + RELEASE_TO_OUTPUT
        self.pulses[channel].append({
            "release": cycle,
            "first": first,
            "last": first + 2 * command["words"] - 1,
            "start": command["start"],
            "words": command["words"],
            "phase": phase,
            "amplitude": command["amplitude"],
        })
        self.next_pulse_cycle[channel] = cycle + 2 * command["words"]

    # Windows and samples
    def acquire_lanes(self, command):
        lanes = []
        for bit in range(LANES_PER_FEEDLINE):
            lane = LANES_PER_FEEDLINE * command["feedline"] + bit
            if (command["mask"] >> bit) & 1 and self.lane_built(lane):
                lanes.append(lane)
        return lanes

    def names_absent_lane(self, command):
        for bit in range(LANES_PER_FEEDLINE):
            lane = LANES_PER_FEEDLINE * command["feedline"] + bit
            if (command["mask"] >> bit) & 1 and not self.lane_built(lane):
                return True
        return False

    def accept_acquire(self, cycle, command, lanes):
        tags = {}
        for lane in lanes:
            self.lane_tag[lane] ^= 1
            tags[lane] = self.lane_tag[lane]
        self.fresh_clears.append({"cycle": cycle + 1, "lanes": lanes})
        self.windows[command["feedline"]] = {
            "accepted": cycle,
            "lanes": lanes,
            "samples": command["samples"],
            "base": command["base"],
            "count": 0,
            "sums": {lane: 0 for lane in lanes},
            "tags": tags,
            "last": None,
            "previous": None,
        }

    def count_samples(self, cycle, ddc_sample, ddc_strobe):
        for feedline in range(NUM_FEEDLINES):
            window = self.windows[feedline]
            if window is None or window["last"] is not None or cycle < window["accepted"] + 1:
                continue
            counted = window["lanes"][0]
            if not (ddc_strobe >> counted) & 1:
                continue

            # skip a strobe right after a sample, one multiplier serves two cycles
            if window["previous"] == cycle - 1:
                continue
            window["previous"] = cycle
            self.strobe_phase[feedline] = self.timer & 1
            weight_word = self.wgt_store[feedline][(window["base"] + window["count"]) % STORE_WORDS]
            for lane in window["lanes"]:
                sample_i, sample_q = lane_sample(ddc_sample, lane)
                weight_i, weight_q = lane_weight(weight_word, lane)
                term = sample_term(sample_i, sample_q, weight_i, weight_q)
                window["sums"][lane] = accumulate(window["sums"][lane], term)
                if not (ddc_strobe >> lane) & 1:
                    self.lane_missed[lane] = 1
            window["count"] += 1
            if window["count"] == window["samples"]:
                window["last"] = cycle
                for lane in window["lanes"]:
                    self.lane_events.append({
                        "cycle": cycle + LAST_SAMPLE_TO_RESULT,
                        "lane": lane,
                        "sum": window["sums"][lane],
                        "tag": window["tags"][lane],
                    })

    # Phase update unit
    def execute_update(self, cycle):
        if not self.pending_updates or self.pending_updates[0]["release"] >= cycle:
            return
        update = self.pending_updates.pop(0)
        frame = update["frame"]
        self.frame_offset[frame] = (self.frame_offset[frame] + update["step"]) & PHASE_MASK

    # Posted envelope writes
    def drain_env_holds(self, cycle):
        for store in range(4):
            hold = self.env_hold[store]
            if hold is None:
                continue
            if self.playing(2 * store, cycle) and self.playing(2 * store + 1, cycle):
                continue
            address, value = hold
            self.env_store[store][address] = value
            self.env_hold[store] = None

    # Register access, one whole register per access
    def status(self):
        value = self.run | (self.sync_ignored << 1)
        value |= (self.strobe_phase[0] << 2) | (self.strobe_phase[1] << 3)
        value |= (int(self.window_open(0, self.cycle)) << 4) | (int(self.window_open(1, self.cycle)) << 5)
        return value

    def channel_status(self, channel):
        value = len(self.queues[channel].words)
        value |= self.late[channel] << 8
        value |= self.overflow[channel] << 9
        value |= self.bad[channel] << 10
        value |= int(self.playing(channel, self.cycle)) << 11
        return value

    def read(self, address):
        if address == ADDR_ID:
            return True, ID_VALUE | (self.num_lanes << 32)
        if address == ADDR_TIMER:
            return True, self.timer
        if address == ADDR_TIMER_PRESET:
            return True, self.preset
        if address == ADDR_STATUS:
            return True, self.status()
        if address == ADDR_STORE_REFUSED:
            return True, self.store_refused
        if ADDR_LANE_THRESHOLD <= address < ADDR_LANE_THRESHOLD + NUM_LANE_SLOTS:
            lane = address - ADDR_LANE_THRESHOLD
            return True, self.threshold[lane] & ((1 << SUM_BITS) - 1) if self.lane_built(lane) else 0
        if ADDR_LANE_SUM <= address < ADDR_LANE_SUM + NUM_LANE_SLOTS:
            lane = address - ADDR_LANE_SUM
            if not self.lane_built(lane):
                return True, 0
            value = self.lane_sum[lane] & ((1 << SUM_BITS) - 1)
            value |= self.lane_result[lane] << 40
            value |= self.lane_fresh[lane] << 41
            value |= self.lane_missed[lane] << 42
            return True, value
        if ADDR_CH_SELECT <= address < ADDR_CH_SELECT + 8:
            return True, self.select[address - ADDR_CH_SELECT]
        if ADDR_CH_PUSH <= address < ADDR_CH_PUSH + 8:
            return False, 0
        if ADDR_CH_STATUS <= address < ADDR_CH_STATUS + 8:
            return True, self.channel_status(address - ADDR_CH_STATUS)
        if ADDR_FRAME <= address < ADDR_FRAME + NUM_FRAMES:
            frame = address - ADDR_FRAME
            return True, self.frame_offset[frame] | (self.frame_frequency[frame] << 24)
        if ADDR_ENV_STORE <= address < ADDR_WGT_STORE:
            store = (address - ADDR_ENV_STORE) // STORE_WORDS
            word = (address - ADDR_ENV_STORE) % STORE_WORDS
            hold = self.env_hold[store]
            if hold is not None and hold[0] == word:
                return True, hold[1]
            return True, self.env_store[store][word]
        if ADDR_WGT_STORE <= address < ADDR_CMD_TABLE:
            feedline = (address - ADDR_WGT_STORE) // STORE_WORDS
            return True, self.wgt_store[feedline][(address - ADDR_WGT_STORE) % STORE_WORDS]
        if ADDR_CMD_TABLE <= address < ADDR_CMD_TABLE + 2 * STORE_WORDS:
            table = (address - ADDR_CMD_TABLE) // STORE_WORDS
            return True, self.cmd_table[table][(address - ADDR_CMD_TABLE) % STORE_WORDS]
        return False, 0

    def write(self, address, value):
        if address == ADDR_TIMER_PRESET:
            self.preset = value & TIMER_MASK
            return True
        if address == ADDR_STATUS:
            if (value >> 1) & 1:
                self.sync_ignored = 0
            return True
        if ADDR_LANE_THRESHOLD <= address < ADDR_LANE_THRESHOLD + NUM_LANE_SLOTS:
            lane = address - ADDR_LANE_THRESHOLD
            if not self.lane_built(lane):
                return False
            self.threshold[lane] = signed(value, SUM_BITS)
            return True
        if ADDR_LANE_SUM <= address < ADDR_LANE_SUM + NUM_LANE_SLOTS:
            lane = address - ADDR_LANE_SUM
            if self.lane_built(lane) and (value >> 42) & 1:
                self.lane_missed[lane] = 0
            return True
        if ADDR_CH_SELECT <= address < ADDR_CH_SELECT + 8:
            select = value & 0xF
            if select < NUM_LANE_SLOTS and not self.lane_built(select):
                return False
            self.select[address - ADDR_CH_SELECT] = select
            return True
        if ADDR_CH_PUSH <= address < ADDR_CH_PUSH + 8:
            return self.push(address - ADDR_CH_PUSH, value & ((1 << 64) - 1))
        if ADDR_CH_STATUS <= address < ADDR_CH_STATUS + 8:
            channel = address - ADDR_CH_STATUS
            if (value >> 8) & 1:
                self.late[channel] = 0
            if (value >> 9) & 1:
                self.overflow[channel] = 0
            if (value >> 10) & 1:
                self.bad[channel] = 0
            return True
        if ADDR_FRAME <= address < ADDR_FRAME + NUM_FRAMES:
            frame = address - ADDR_FRAME
            self.frame_offset[frame] = value & PHASE_MASK
            self.frame_frequency[frame] = (value >> 24) & PHASE_MASK
            return True
        if ADDR_ENV_STORE <= address < ADDR_WGT_STORE:
            store = (address - ADDR_ENV_STORE) // STORE_WORDS
            word = (address - ADDR_ENV_STORE) % STORE_WORDS
            return self.write_env(store, word, value & ((1 << 128) - 1))
        if ADDR_WGT_STORE <= address < ADDR_CMD_TABLE:
            feedline = (address - ADDR_WGT_STORE) // STORE_WORDS
            self.wgt_store[feedline][(address - ADDR_WGT_STORE) % STORE_WORDS] = value & ((1 << 128) - 1)
            return True
        return False

    def write_env(self, store, word, value):
        if self.env_hold[store] is not None:
            self.store_refused = min(self.store_refused + 1, 0xFFFF)
            return False
        cycle = self.cycle
        if self.playing(2 * store, cycle) and self.playing(2 * store + 1, cycle):
            self.env_hold[store] = (word, value)
        else:
            self.env_store[store][word] = value
        return True

    def push(self, channel, word):
        queue = self.queues[channel]
        if len(queue.words) >= QUEUE_DEPTH:
            self.overflow[channel] = 1
            return False
        self.cmd_table[channel // 4][queue.table_index()] = word
        queue.tail = (queue.tail + 1) % QUEUE_DEPTH
        queue.words.append(word)
        return True


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, actual, expected):
        if actual == expected:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}: got {actual!r}, expected {expected!r}")


def synced_block(preset=0):
    block = Pseq()
    block.write(ADDR_TIMER_PRESET, preset)
    block.step(nbr_timer_sync=1)
    return block


def run_cycles(block, count, strobe_even=False, samples=None, loopback=False, strobe_lanes=0xFF):
    trace = {}
    for _ in range(count):
        cycle = block.cycle
        strobe = strobe_lanes if (strobe_even and cycle % 2 == 0) else 0
        ddc = samples.get(cycle, 0) if samples else 0
        nbr = block.result_out() if loopback else 0
        trace[cycle] = block.step(ddc_sample=ddc, ddc_strobe=strobe, nbr_result_in=nbr)
    return trace


def first_valid(trace, channel):
    for cycle in sorted(trace):
        if trace[cycle]["valid"][channel]:
            return cycle
    return None


def test_arithmetic(test):
    print("lane arithmetic")
    test.check("term 3-2j times 5+7j", sample_term(3, -2, 5, 7), 29)
    sample = pack_ddc([(3, -2)])
    test.check("sample unpack", lane_sample(sample, 0), (3, -2))
    weight = pack_weight_word([(0, 0), (-4, 9)])
    test.check("weight unpack lane 5", lane_weight(weight, 5), (-4, 9))
    extreme = [(-2048, 2047)] * 256
    weights = [(-32768, -32768)] * 256
    test.check("256 extreme samples exact", window_sum(extreme, weights), 34351349760)
    test.check("40-bit wrap", accumulate((1 << 39) - 1, 1), -(1 << 39))
    test.check("sum equal to threshold", threshold_result(100, 100), 0)
    test.check("sum above threshold", threshold_result(101, 100), 1)
    test.check("negative compare", threshold_result(-5, -6), 1)


def test_release_rule(test):
    print("release rule")
    test.check("due at its time", is_due(1000, 1000), True)
    test.check("not due one early", is_due(999, 1000), False)
    test.check("due across 2^28 wrap", is_due(5, TIME_MOD - 3), True)
    test.check("sync to 0 with 200,000,900 waiting", is_due(0, 200_000_900), True)
    test.check("2^27 ahead is not due", is_due(100, 100 + HORIZON), False)
    test.check("2^27 - 1 behind is due", is_due(HORIZON - 1, 0), True)


def test_ring_packets(test):
    print("ring packets")
    flits = request_packet(3, True, 5, ADDR_FRAME, 0x0123_4567_89AB)
    test.check("write request header", flits[0], 0x3405)
    test.check("write request length", len(flits), 6)
    test.check("store write length", len(request_packet(0, True, 1, ADDR_ENV_STORE, 0)), 10)
    test.check("forward lowers hop count", forward_packet(flits)[0], 0x2405)
    test.check("hop 0 request is taken", forward_packet(request_packet(0, False, 1, 0)), None)
    response = response_packet(RING_READ, 0x1FF, ADDR_TIMER, 0, 0xABCD_0000_1234)
    test.check("read response header", response[0], 0x09FF)
    test.check("read response value", parse_packet(response)["value"], 0xABCD_0000_1234)
    test.check("error response length", len(response_packet(RING_WRITE, 2, 0x7777, 1)), 2)


def test_registers(test):
    print("registers")
    block = Pseq()
    test.check("ID", block.read(ADDR_ID), (True, 0x4_5053_4551))
    test.check("unmapped read", block.read(0x0100)[0], False)
    test.check("write to TIMER refused", block.write(ADDR_TIMER, 5), False)
    test.check("read of CH_PUSH refused", block.read(ADDR_CH_PUSH)[0], False)
    test.check("write to command table refused", block.write(ADDR_CMD_TABLE, 5), False)
    for index in range(QUEUE_DEPTH):
        block.write(ADDR_CH_PUSH + 3, wait_word(index))
    test.check("push to full queue refused", block.write(ADDR_CH_PUSH + 3, wait_word(99)), False)
    test.check("count and overflow", block.read(ADDR_CH_STATUS + 3)[1], 64 | (1 << 9))
    test.check("command table holds push 63", block.read(ADDR_CMD_TABLE + 64 * 3 + 63)[1], wait_word(63))


def test_pulse_timing(test):
    print("pulse timing and phase")
    block = Pseq()
    word10 = pack_envelope_word([(1, 2), (3, 4), (5, 6), (7, 8)])
    word11 = pack_envelope_word([(-1, -2), (-3, -4), (-5, -6), (-7, -8)])
    block.write(ADDR_ENV_STORE + 10, word10)
    block.write(ADDR_ENV_STORE + 11, word11)
    block.write(ADDR_FRAME + 2, 0x100000 | (0x010000 << 24))
    block.write(ADDR_CH_PUSH + 0, pulse_word(1010, 2, 0x7FF, 10, 2))
    block.write(ADDR_CH_PUSH + 1, pulse_word(1010, 2, 0x123, 10, 2))
    block.write(ADDR_CH_PUSH + 1, pulse_word(1011, 2, 0x456, 11, 1))
    block.write(ADDR_TIMER_PRESET, 1000)
    block.step(nbr_timer_sync=1)
    trace = run_cycles(block, 30)
    test.check("timer after sync", trace[1]["timer"], 1000)
    test.check("first valid cycle", first_valid(trace, 0), 16)
    test.check("valid cycles", [trace[cycle]["valid"][0] for cycle in range(15, 21)], [0, 1, 1, 1, 1, 0])
    test.check("phase at t = 1015", trace[16]["phases"][0], 0x070000)
    test.check("amplitude", trace[17]["amplitudes"][0], 0x7FF)
    test.check("samples 0 and 1", trace[16]["samples"][0], word10 & ((1 << 64) - 1))
    test.check("samples 2 and 3", trace[17]["samples"][0], word10 >> 64)
    test.check("second word, later half", trace[19]["samples"][0], word11 >> 64)
    test.check("zero after the pulse", (trace[20]["samples"][0], trace[20]["phases"][0]), (0, 0))
    test.check("on time, late clear", (block.read(ADDR_CH_STATUS)[1] >> 8) & 1, 0)
    test.check("waiting pulse starts without a gap", first_valid({c: trace[c] for c in range(20, 30)}, 1), 20)
    test.check("waiting pulse phase at t = 1019", trace[20]["phases"][1], 0x0B0000)
    test.check("waiting pulse sets late", (block.read(ADDR_CH_STATUS + 1)[1] >> 8) & 1, 1)


def test_sync_rules(test):
    print("timer sync")
    block = Pseq()
    block.write(ADDR_CH_PUSH, wait_word(3))
    run_cycles(block, 10)
    test.check("nothing released before run", len(block.releases), 0)
    block.write(ADDR_TIMER_PRESET, 0)
    block.step(nbr_timer_sync=1)
    run_cycles(block, 10)
    test.check("wait released at T = 3", block.releases[0]["cycle"], 14)
    block.write(ADDR_CH_PUSH, pulse_word(20, 0, 1, 0, 4))
    run_cycles(block, 12)
    test.check("pulse released at T = 20", block.releases[1]["cycle"], 31)
    block.write(ADDR_TIMER_PRESET, 5000)
    timer_before = block.timer
    block.step(nbr_timer_sync=1)
    test.check("sync during a pulse ignored", block.timer, timer_before + 1)
    test.check("sync ignored bit clear in s + 1", (block.read(ADDR_STATUS)[1] >> 1) & 1, 0)
    block.write(ADDR_STATUS, 1 << 1)
    block.step()
    test.check("sync ignored bit set from s + 2 over a clear", (block.read(ADDR_STATUS)[1] >> 1) & 1, 1)

    block = Pseq()
    block.write(ADDR_CH_PUSH + 0, pulse_word(500, 0, 1, 0, 1))
    block.write(ADDR_CH_PUSH + 1, wait_word(500))
    block.write(ADDR_TIMER_PRESET, 500)
    block.step(nbr_timer_sync=1)
    run_cycles(block, 10)
    released = {release["channel"]: release["cycle"] for release in block.releases}
    test.check("wait due in s + 1 released in s + 1", released[1], 1)
    test.check("pulse due in s + 1 released in s + 2", released[0], 2)
    late = [(block.read(ADDR_CH_STATUS + channel)[1] >> 8) & 1 for channel in (0, 1)]
    test.check("late on the pulse alone", late, [1, 0])


def test_playing_status(test):
    print("playing status")
    block = synced_block(0)
    block.write(ADDR_CH_PUSH + 0, pulse_word(10, 0, 1, 0, 2))
    playing = {}
    for _ in range(25):
        playing[block.cycle] = (block.read(ADDR_CH_STATUS)[1] >> 11) & 1
        block.step()
    test.check("released in cycle 11", block.releases[0]["cycle"], 11)
    test.check("playing from R + 1 through R + 4 + 2L", [playing[cycle] for cycle in (11, 12, 19, 20)], [0, 1, 1, 0])


def test_feedback(test):
    print("readout and feedback")
    block = synced_block(0)
    for word in range(4):
        block.write(ADDR_WGT_STORE + word, pack_weight_word([(1, 0)] * 4))
    block.write(ADDR_LANE_THRESHOLD + 0, 10)
    block.write(ADDR_ENV_STORE + 256 + 0, pack_envelope_word([(10, 0)] * 4))
    block.write(ADDR_ENV_STORE + 256 + 1, pack_envelope_word([(20, 0)] * 4))
    block.write(ADDR_ENV_STORE + 512 + 0, pack_envelope_word([(10, 0)] * 4))
    block.write(ADDR_ENV_STORE + 512 + 1, pack_envelope_word([(20, 0)] * 4))
    block.write(ADDR_CH_SELECT + 2, 0)
    block.write(ADDR_CH_SELECT + 3, 0)
    block.write(ADDR_CH_SELECT + 4, 8)
    block.write(ADDR_CH_PUSH + 0, acquire_word(20, 0, 0b0001, 4, 0))
    for word in pair_words(34, (0, 100, 0, 1), (0, 200, 1, 1)):
        block.write(ADDR_CH_PUSH + 2, word)
    for word in pair_words(33, (0, 100, 0, 1), (0, 200, 1, 1)):
        block.write(ADDR_CH_PUSH + 3, word)
    for word in pair_words(34, (0, 100, 0, 1), (0, 200, 1, 1)):
        block.write(ADDR_CH_PUSH + 4, word)
    samples = {22: pack_ddc([(1, 0)]), 24: pack_ddc([(2, 0)]), 26: pack_ddc([(3, 0)]), 28: pack_ddc([(5, 0)])}
    trace = run_cycles(block, 50, strobe_even=True, samples=samples, loopback=True)
    test.check("strobe phase", (block.read(ADDR_STATUS)[1] >> 2) & 1, 1)
    test.check("result arrives at c + 6", [trace[cycle]["nbr_result_out"] & 1 for cycle in (33, 34)], [0, 1])
    test.check("sum", block.read(ADDR_LANE_SUM)[1] & ((1 << 40) - 1), 11)
    test.check("local pair latency 12", first_valid(trace, 2) - 28, 12)
    test.check("local pair plays the second word", trace[40]["amplitudes"][2], 200)
    test.check("early pair waits to the same cycle", first_valid(trace, 3), 40)
    test.check("early pair sets late", (block.read(ADDR_CH_STATUS + 3)[1] >> 8) & 1, 1)
    test.check("on-time pair late clear", (block.read(ADDR_CH_STATUS + 2)[1] >> 8) & 1, 0)
    test.check("remote pair latency 12", first_valid(trace, 4) - 28, 12)
    test.check("remote pair plays the second word", trace[40]["samples"][4] & 0xFFFF, 20)
    test.check("mask of built lanes is no bad command", (block.read(ADDR_CH_STATUS + 0)[1] >> 10) & 1, 0)


def test_back_to_back(test):
    print("back-to-back windows")
    block = synced_block(0)
    block.write(ADDR_WGT_STORE + 0, pack_weight_word([(1, 0)] * 4))
    block.write(ADDR_WGT_STORE + 1, pack_weight_word([(1, 0)] * 4))
    block.write(ADDR_LANE_THRESHOLD + 0, 0)
    block.write(ADDR_CH_PUSH + 0, acquire_word(20, 0, 0b0001, 2, 0))
    block.write(ADDR_CH_PUSH + 0, acquire_word(24, 0, 0b0001, 2, 0))
    for word in pair_words(30, (0, 100, 0, 1), (0, 200, 0, 1)):
        block.write(ADDR_CH_PUSH + 2, word)
    samples = {22: pack_ddc([(4, 0)]), 24: pack_ddc([(4, 0)]), 26: pack_ddc([(-4, 0)]), 28: pack_ddc([(-4, 0)])}
    trace = run_cycles(block, 50, strobe_even=True, samples=samples)
    accepted = [release["cycle"] for release in block.releases if release["opcode"] == OP_ACQUIRE]
    test.check("second acquire accepted at c + 1", accepted, [21, 25])
    test.check("window N result arrives", [trace[cycle]["nbr_result_out"] & 1 for cycle in (29, 30)], [0, 1])
    test.check("window N + 1 result arrives", [trace[cycle]["nbr_result_out"] & 1 for cycle in (33, 34)], [1, 0])
    test.check("pair waits for window N + 1", first_valid(trace, 2), 40)
    test.check("pair selects on window N + 1", trace[40]["amplitudes"][2], 100)
    test.check("sustained 2 cycles a sample", block.windows[0]["last"] - 22, 2 * 3)


def test_busy_feedline(test):
    print("acquire on a busy feedline")
    block = synced_block(0)
    block.write(ADDR_CH_PUSH + 0, acquire_word(20, 0, 0b0001, 4, 0))
    block.write(ADDR_CH_PUSH + 1, acquire_word(20, 0, 0b0010, 2, 0))
    block.write(ADDR_CH_PUSH + 5, acquire_word(20, 1, 0b0001, 2, 0))
    run_cycles(block, 40, strobe_even=True)
    accepted = {release["channel"]: release["cycle"] for release in block.releases}
    test.check("lower channel first", accepted[0], 21)
    test.check("second waits for c + 1", accepted[1], 29)
    test.check("other feedline not delayed", accepted[5], 21)
    test.check("late on the waiting channel", (block.read(ADDR_CH_STATUS + 1)[1] >> 8) & 1, 1)


def test_built_lanes(test):
    print("lanes built")
    test.check("lanes of NUM_LANES 4", built_lanes(4), [0, 1, 4, 5])
    test.check("lanes of NUM_LANES 6", built_lanes(6), [0, 1, 2, 4, 5, 6])
    test.check("lanes of NUM_LANES 8", built_lanes(8), list(range(8)))
    try:
        built_lanes(5)
        refused = False
    except ValueError:
        refused = True
    test.check("odd NUM_LANES refused", refused, True)
    test.check("ID of NUM_LANES 6", Pseq(6).read(ADDR_ID)[1], 0x6_5053_4551)
    full = Pseq(8)
    full.write(ADDR_LANE_THRESHOLD + 2, 77)
    test.check("lane 2 threshold kept at 8 lanes", full.read(ADDR_LANE_THRESHOLD + 2)[1], 77)
    test.check("select of lane 2 at 8 lanes", full.write(ADDR_CH_SELECT, 2), True)

    block = synced_block(0)
    for word in range(2):
        block.write(ADDR_WGT_STORE + word, pack_weight_word([(1, 0)] * 4))
    test.check("threshold write of lane 1", block.write(ADDR_LANE_THRESHOLD + 1, 5), True)
    test.check("threshold write of absent lane 2 refused", block.write(ADDR_LANE_THRESHOLD + 2, -100), False)
    test.check("threshold of lane 1", block.read(ADDR_LANE_THRESHOLD + 1)[1], 5)
    test.check("threshold of absent lane 2 reads 0", block.read(ADDR_LANE_THRESHOLD + 2), (True, 0))
    test.check("select of lane 1", block.write(ADDR_CH_SELECT + 2, 1), True)
    test.check("select of nbr_result_in[1]", block.write(ADDR_CH_SELECT + 3, 9), True)
    test.check("select of absent lane 2 refused", block.write(ADDR_CH_SELECT + 3, 2), False)
    test.check("select of absent lane 7 refused", block.write(ADDR_CH_SELECT + 3, 7), False)
    test.check("refused select keeps the old source", block.read(ADDR_CH_SELECT + 3)[1], 9)
    block.write(ADDR_CH_PUSH + 0, acquire_word(20, 0, 0b0110, 2, 0))
    block.write(ADDR_CH_PUSH + 1, acquire_word(20, 1, 0b1100, 2, 0))
    for channel in (2, 3):
        for word in pair_words(40, (0, 100, 0, 1), (0, 200, 0, 1)):
            block.write(ADDR_CH_PUSH + channel, word)
    samples = {22: pack_ddc([(0, 0), (3, 0), (100, 0)]), 24: pack_ddc([(0, 0), (3, 0), (100, 0)])}
    trace = run_cycles(block, 60, strobe_even=True, samples=samples, strobe_lanes=0b0000_0010)
    lane_one = block.read(ADDR_LANE_SUM + 1)[1]
    test.check("counted strobe of lowest built lane", lane_one & ((1 << 40) - 1), 6)
    test.check("lane 1 result, fresh, no miss", lane_one >> 40, 0b011)
    test.check("absent lane 2 sum reads 0", block.read(ADDR_LANE_SUM + 2)[1], 0)
    test.check("absent lane result bit 0", trace[59]["nbr_result_out"], 0b0000_0010)
    test.check("mask naming an absent lane is a bad command", (block.read(ADDR_CH_STATUS + 0)[1] >> 10) & 1, 1)
    test.check("mask of absent lanes is a bad command", (block.read(ADDR_CH_STATUS + 1)[1] >> 10) & 1, 1)
    released = {release["channel"]: release["cycle"] for release in block.releases}
    test.check("mask of absent lanes accepted on time", released.get(1), 21)
    test.check("no window on feedline 1", block.windows[1], None)
    test.check("pair on lane 1 released", released.get(2), 41)
    test.check("pair on the kept source released on time", released.get(3), 41)
    test.check("pair on the kept source plays the first word", trace[46]["amplitudes"][3], 100)


def test_update_layer(test):
    print("layer of eight updates")
    block = synced_block(0)
    for channel in range(NUM_CHANNELS):
        block.write(ADDR_FRAME + channel, (channel << 16) << 24)
        block.write(ADDR_CH_PUSH + channel, update_word(100, channel, 0x001000))
        block.write(ADDR_CH_PUSH + channel, pulse_word(101, channel, 1, 0, 1))
    trace = run_cycles(block, 130)
    expected_phases = [0x001000, 0x6C1000, 0xDA1000, 0x4A1000, 0xBC1000, 0x301000, 0xA61000, 0x1E1000]
    starts = [first_valid(trace, channel) for channel in range(NUM_CHANNELS)]
    test.check("pulses start in channel order", starts, [108 + channel for channel in range(NUM_CHANNELS)])
    phases = [trace[starts[channel]]["phases"][channel] for channel in range(NUM_CHANNELS)]
    test.check("phases see their updates", phases, expected_phases)


def test_update_places(test):
    print("two update places a channel")
    block = synced_block(0)
    for channel in range(NUM_CHANNELS):
        block.write(ADDR_CH_PUSH + channel, update_word(100, channel, 1))
    block.write(ADDR_CH_PUSH + 7, update_word(101, 8, 1))
    block.write(ADDR_CH_PUSH + 7, update_word(102, 9, 1))
    run_cycles(block, 130)
    released = [release["cycle"] for release in block.releases if release["channel"] == 7]
    test.check("third update waits for a place", released, [101, 102, 108])
    test.check("waiting update sets late", (block.read(ADDR_CH_STATUS + 7)[1] >> 8) & 1, 1)
    test.check("every step added", [block.frame_offset[frame] for frame in (7, 8, 9)], [1, 1, 1])


def test_frame_retune(test):
    print("ring retune with a pulse waiting")
    block = synced_block(0)
    block.write(ADDR_FRAME + 3, 0x100000 << 24)
    block.write(ADDR_CH_PUSH + 6, pulse_word(999, 3, 1, 0, 1))
    run_cycles(block, 500)
    block.write(ADDR_FRAME + 3, 0x800000 | (0x200000 << 24))
    trace = run_cycles(block, 510)
    test.check("pulse starts at t = 1004", trace[first_valid(trace, 6)]["timer"], 1004)
    test.check("phase from the whole new entry", trace[1005]["phases"][6], 0)


def test_store_holding(test):
    print("posted store writes")
    block = synced_block(0)
    block.write(ADDR_CH_PUSH + 0, pulse_word(10, 0, 1, 0, 8))
    block.write(ADDR_CH_PUSH + 1, pulse_word(10, 0, 1, 0, 8))
    run_cycles(block, 13)
    test.check("first write posted", block.write(ADDR_ENV_STORE + 50, 7), True)
    test.check("second write refused", block.write(ADDR_ENV_STORE + 51, 8), False)
    test.check("refusal counted", block.read(ADDR_STORE_REFUSED)[1], 1)
    test.check("read returns the posted word", block.read(ADDR_ENV_STORE + 50)[1], 7)
    run_cycles(block, 30)
    test.check("posted word written", block.env_store[0][50], 7)


def selftest():
    test = SelfTest()
    test_arithmetic(test)
    test_release_rule(test)
    test_ring_packets(test)
    test_registers(test)
    test_pulse_timing(test)
    test_sync_rules(test)
    test_feedback(test)
    test_back_to_back(test)
    test_busy_feedline(test)
    test_playing_status(test)
    test_built_lanes(test)
    test_update_layer(test)
    test_update_places(test)
    test_frame_retune(test)
    test_store_holding(test)
    print(f"{test.passed} passed, {test.failed} failed")
    return 0 if test.failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="PSEQ reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed cases")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
