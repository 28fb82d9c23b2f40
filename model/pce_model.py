# Kushtia-PCE reference model

import math
from collections import defaultdict, deque

PORTS = 4
RECEIVERS = 8
TABLE_WORDS = 256
STATE_WORDS = 512
RECORD_BEATS = 9
RECORD_BUFFERS = 2
SAMPLE_BITS = 14
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

LO_LEAD_BEATS = 4
ARMING_DELAY = 12
STATE_READ_DELAY = 1
LOCK_DELAY = 7
FREQUENCY_DELAY = 8
PHASE_DELAY = 8
DRIFT_DELAY = 3
HEADER_DELAY = 7
WRITE_BACK_DELAY = 9
START_FRAME_ISSUES = 2
LOCK_FRAMES = 8

TABLE_AMPLITUDE = (1 << 15) - 1
SLOPE_STEP = 201
# D counts the offset from the word's centre angle in units of 2^-23 rad
# (201 = 2^23 x (pi/2) / 256 / 256), so the slope product is shifted by 23.
INTERPOLATION_SHIFT = 23
TRACKER_SHIFT = 12
NORMALIZED_POSITION = 29
DRIFT_FRACTION_BITS = 12
INTEGRATOR_BITS = 48

ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
ADDRESS_STATUS = 0x0002
ADDRESS_PARTIAL_BEATS = 0x0003
ADDRESS_ALIGN_ERRORS = 0x0004
ADDRESS_DWELL = 0x0008
ADDRESS_LOOP_GAINS = 0x0009
ADDRESS_DRIFT_SOURCE = 0x000A
ADDRESS_LOCK_THRESHOLD = 0x000B
ADDRESS_RESULT_SHIFT = 0x000C
ADDRESS_BASE = 0x0010
ADDRESS_STEP = 0x0014
ADDRESS_DRIFT_GAIN = 0x0018
ADDRESS_TABLE = 0x0100
ADDRESS_STATE = 0x1000
BLOCK_ID = 0x50434501


# Arithmetic

def rne(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def leading_one(value):
    if value <= 0:
        return 0
    return value.bit_length() - 1


# NCO table and phase to cosine and sine

def table_word(index, amplitude=TABLE_AMPLITUDE):
    angle = (index + 0.5) * (math.pi / 2) / TABLE_WORDS
    sine = math.floor(amplitude * math.sin(angle) + 0.5)
    cosine = math.floor(amplitude * math.cos(angle) + 0.5)
    return ((sine & MASK16) << 16) | (cosine & MASK16)


def nominal_table():
    return [table_word(index) for index in range(TABLE_WORDS)]


def split_word(word):
    sine = to_signed(word >> 16, 16)
    cosine = to_signed(word, 16)
    return sine, cosine


def interpolate(word, fraction):
    sine, cosine = split_word(word)
    slope = (fraction - 128) * SLOPE_STEP
    c = sat(cosine - rne(sine * slope, INTERPOLATION_SHIFT), 16)
    s = sat(sine + rne(cosine * slope, INTERPOLATION_SHIFT), 16)
    return c, s


def fold(quadrant, c, s):
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def phase_to_lo(table, phase):
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    fraction = (phase >> 14) & 0xFF
    c, s = interpolate(table[index], fraction)
    return fold(quadrant, c, s)


# Mixer and phase detector

def mix(sample, cosine, sine):
    return sample * cosine, -(sample * sine)


def tracker_sample(in_phase, quadrature):
    return rne(in_phase, TRACKER_SHIFT), rne(quadrature, TRACKER_SHIFT)


def phase_error(z, w):
    return z[1] * w[0] - z[0] * w[1]


def normalize_error(error, leading):
    shift = NORMALIZED_POSITION - leading
    if shift >= 0:
        scaled = error << shift
    else:
        scaled = rne(error, -shift)
    return sat(scaled, 32)


def drift_term(gain, drift):
    return rne(to_signed(gain, 16) * to_signed(drift, 32), DRIFT_FRACTION_BITS) & MASK32


class Registers:

    def __init__(self):
        self.enable = False
        self.dwell = 16
        self.kp = 4
        self.ki = 10
        self.drift_source = 0
        self.lock_threshold = 0x01000000
        self.result_shift = 0
        self.base = [0x40000000] * PORTS
        self.step = [0] * PORTS
        self.drift_gain = [0x1000] * PORTS
        self.table = [0] * TABLE_WORDS


class PortLoop:

    def __init__(self, frequency, v, locked):
        self.frequency = frequency
        self.v = v
        self.lock_count = LOCK_FRAMES if locked else 0
        self.final_lock_count = self.lock_count
        self.previous_y = None
        self.w = (0, 0)
        self.power = 0
        self.leading = 0

    @property
    def locked(self):
        return self.lock_count >= LOCK_FRAMES

    @property
    def final_locked(self):
        return self.final_lock_count >= LOCK_FRAMES

    def reference(self, frame, y, registers):
        previous = self.previous_y
        self.previous_y = y
        if frame == 0:
            return None
        z = (y[0] + previous[0], y[1] + previous[1])
        if frame == 1:
            self.w = z
            self.power = z[0] * z[0] + z[1] * z[1]
            self.leading = leading_one(self.power)
            return None

        # Run the loop filter
        normalized = normalize_error(phase_error(z, self.w), self.leading)
        frequency_step = rne(normalized, registers.ki)
        phase_step = rne(normalized, registers.kp)

        # Count frames under the lock threshold
        if abs(normalized) < registers.lock_threshold:
            self.final_lock_count = min(self.final_lock_count + 1, LOCK_FRAMES)
        else:
            self.final_lock_count = 0
        return normalized, frequency_step, phase_step, self.final_lock_count

    def state_word(self):
        magnitude = (self.power >> 7) & 0x7FFFFFFF
        return (self.v << 32) | (magnitude << 1) | int(self.final_locked)


class Point:

    def __init__(self, number, index, dwell, frequency, accept_edge):
        self.number = number
        self.index = index
        self.dwell = dwell
        self.frequency = frequency
        self.accept_edge = accept_edge
        self.stored_words = None
        self.loops = None
        self.status = "queued"
        self.arm_edge = None
        self.frame_issues_after_arm = 0
        self.start_edge = None
        self.frames_issued = 0
        self.last_frame_edge = None
        self.last_sample_edge = None
        self.write_back_edge = None
        self.last_transfer_edge = None
        self.sum_i = [0] * RECEIVERS
        self.sum_q = [0] * RECEIVERS
        self.clip = 0
        self.errors = [[] for _ in range(PORTS)]

    def lock_flags(self):
        flags = 0
        for port in range(PORTS):
            if self.loops[port].final_locked:
                flags |= 1 << port
        return flags

    def header(self):
        beat = (self.number & MASK16) << 48
        beat |= (self.index & 0x1FF) << 32
        beat |= (self.dwell & MASK16) << 16
        beat |= (self.clip & 0xFF) << 8
        beat |= self.lock_flags()
        return beat

    def receiver_beat(self, receiver, shift):
        in_phase = sat(rne(self.sum_i[receiver], shift), 32) & MASK32
        quadrature = sat(rne(self.sum_q[receiver], shift), 32) & MASK32
        return (in_phase << 32) | quadrature

    def record(self, shift):
        beats = [self.header()]
        for receiver in range(RECEIVERS):
            beats.append(self.receiver_beat(receiver, shift))
        return beats


class IssuedBeat:

    def __init__(self, point, frame, beat, phases):
        self.point = point
        self.frame = frame
        self.beat = beat
        self.phases = phases


class Engine:

    def __init__(self, lanes=4):
        assert lanes in (2, 4)
        self.lanes = lanes
        self.beats_per_frame = RECEIVERS // lanes
        self.full_mask = (1 << lanes) - 1
        self.registers = Registers()
        self.state_memory = [[0] * STATE_WORDS for _ in range(PORTS)]
        self.edge = 0

        # Alignment and LO issue
        self.aligned = False
        self.position = 0
        self.issued = {}
        self.frame_issues = {}
        self.input_beat = None
        self.partial_beats = 0
        self.align_errors = 0

        # Points
        self.point_count = 0
        self.queued = None
        self.armed = None
        self.running = None
        self.awaiting = []
        self.previous_point = None
        self.current = None
        self.started = None
        self.write_back_pending = []
        self.points = []

        # Tracker
        self.events = defaultdict(list)
        self.phase = [0] * PORTS
        self.drift = [0] * PORTS
        self.drift_history = deque([0] * DRIFT_DELAY, maxlen=DRIFT_DELAY)

        # Records
        self.records = deque()
        self.reserved = 0
        self.beat_index = 0

        # Outputs as held after the latest edge
        self.seq_ready = False
        self.seq_locked = 0
        self.east_valid = False
        self.east_last = False
        self.east_data = 0

    # Register port

    def register_write(self, address, data):
        registers = self.registers
        data &= MASK32
        if address == ADDRESS_CONTROL:
            self.set_enable(bool(data & 1))
            if data & 2:
                self.lose_alignment()
            return False
        if address in (ADDRESS_PARTIAL_BEATS, ADDRESS_ALIGN_ERRORS):
            if address == ADDRESS_PARTIAL_BEATS:
                self.partial_beats = 0
            else:
                self.align_errors = 0
            return False
        if address == ADDRESS_DWELL:
            if data & 1 or data < 16 or data > 65534:
                return True
            registers.dwell = data
            return False
        if address == ADDRESS_LOOP_GAINS:
            registers.kp = data & 0x1F
            registers.ki = (data >> 8) & 0x1F
            return False
        if address == ADDRESS_DRIFT_SOURCE:
            registers.drift_source = data & 3
            return False
        if address == ADDRESS_LOCK_THRESHOLD:
            registers.lock_threshold = data
            return False
        if address == ADDRESS_RESULT_SHIFT:
            if (data & 0x1F) > 16 or data > 0x1F:
                return True
            registers.result_shift = data & 0x1F
            return False
        if ADDRESS_BASE <= address < ADDRESS_BASE + PORTS:
            registers.base[address - ADDRESS_BASE] = data
            return False
        if ADDRESS_STEP <= address < ADDRESS_STEP + PORTS:
            registers.step[address - ADDRESS_STEP] = data
            return False
        if ADDRESS_DRIFT_GAIN <= address < ADDRESS_DRIFT_GAIN + PORTS:
            registers.drift_gain[address - ADDRESS_DRIFT_GAIN] = data & MASK16
            return False
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + TABLE_WORDS:
            if registers.enable:
                return True
            registers.table[address - ADDRESS_TABLE] = data
            return False
        if self.is_state_address(address):
            if registers.enable or self.state_busy():
                return True
            port, index, high = self.decode_state_address(address)
            word = self.state_memory[port][index]
            if high:
                word = (word & MASK32) | (data << 32)
            else:
                word = (word & ~MASK32 & MASK64) | data
            self.state_memory[port][index] = word
            return False
        return True

    def register_read(self, address):
        registers = self.registers
        if address == ADDRESS_ID:
            return BLOCK_ID, False
        if address == ADDRESS_CONTROL:
            return int(registers.enable), False
        if address == ADDRESS_STATUS:
            status = int(self.state_busy())
            status |= int(self.aligned) << 1
            status |= int(self.running is not None or self.armed is not None) << 2
            status |= int(self.queued is not None) << 3
            return status, False
        if address == ADDRESS_PARTIAL_BEATS:
            return self.partial_beats, False
        if address == ADDRESS_ALIGN_ERRORS:
            return self.align_errors, False
        if address == ADDRESS_DWELL:
            return registers.dwell, False
        if address == ADDRESS_LOOP_GAINS:
            return registers.kp | (registers.ki << 8), False
        if address == ADDRESS_DRIFT_SOURCE:
            return registers.drift_source, False
        if address == ADDRESS_LOCK_THRESHOLD:
            return registers.lock_threshold, False
        if address == ADDRESS_RESULT_SHIFT:
            return registers.result_shift, False
        if ADDRESS_BASE <= address < ADDRESS_BASE + PORTS:
            return registers.base[address - ADDRESS_BASE], False
        if ADDRESS_STEP <= address < ADDRESS_STEP + PORTS:
            return registers.step[address - ADDRESS_STEP], False
        if ADDRESS_DRIFT_GAIN <= address < ADDRESS_DRIFT_GAIN + PORTS:
            return registers.drift_gain[address - ADDRESS_DRIFT_GAIN], False
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + TABLE_WORDS:
            if registers.enable:
                return 0, True
            return registers.table[address - ADDRESS_TABLE], False
        if self.is_state_address(address):
            if registers.enable or self.state_busy():
                return 0, True
            port, index, high = self.decode_state_address(address)
            word = self.state_memory[port][index]
            if high:
                return word >> 32, False
            return word & MASK32, False
        return 0, True

    @staticmethod
    def is_state_address(address):
        return ADDRESS_STATE <= address < ADDRESS_STATE + 0x400 * PORTS and (address & 0x3FF) < 2 * STATE_WORDS

    @staticmethod
    def decode_state_address(address):
        offset = address - ADDRESS_STATE
        return offset >> 10, (offset & 0x3FF) >> 1, offset & 1

    def state_busy(self):
        return len(self.write_back_pending) > 0

    def set_enable(self, enable):
        was_enabled = self.registers.enable
        self.registers.enable = enable
        if was_enabled and not enable:
            self.lose_alignment()
            if self.queued is not None:
                self.queued.status = "dropped"
                self.queued = None
            if self.armed is not None:
                self.drop(self.armed)
                self.armed = None
            # software may write the state words while the engine is disabled
            self.previous_point = None
        if not was_enabled and enable:
            self.aligned = False
        self.seq_ready = self.ready_condition()

    # Alignment, issue and arming

    def lose_alignment(self):
        self.aligned = False
        self.issued.clear()
        self.frame_issues.clear()
        if self.running is not None:
            self.drop(self.running)
            self.running = None
        for point in self.awaiting:
            self.drop(point)
        self.awaiting = []

    def drop(self, point):
        point.status = "dropped"
        self.reserved -= 1
        if point in self.write_back_pending:
            self.write_back_pending.remove(point)

    def decide_beat(self, edge, free_buffers):
        beat = self.input_beat
        if beat is None or not self.registers.enable:
            return None
        valid, frame_mark, samples = beat
        if valid == 0:
            return None

        # Drop a partial beat
        if valid != self.full_mask:
            self.partial_beats = min(self.partial_beats + 1, MASK16)
            if self.aligned:
                self.lose_alignment()
            return None

        # Align on a frame mark
        if not self.aligned:
            if frame_mark:
                self.aligned = True
                self.position = 0
            return None

        # Realign on a frame mark out of place
        beat_in_frame = (self.position + 1) % self.beats_per_frame
        if frame_mark and beat_in_frame != 0:
            self.align_errors = min(self.align_errors + 1, MASK16)
            self.lose_alignment()
            self.aligned = True
            self.position = 0
            return None

        self.position += 1
        frame_issue = self.issue(edge, self.position + LO_LEAD_BEATS, free_buffers)
        self.consume(edge, self.position, samples)
        return frame_issue

    def issue(self, edge, target, free_buffers):
        beat = target % self.beats_per_frame
        frame_key = target // self.beats_per_frame
        if beat != 0:
            frame = self.frame_issues.get(frame_key)
            if frame is None:
                self.issued[target] = IssuedBeat(None, None, beat, None)
            else:
                self.issued[target] = IssuedBeat(frame[0], frame[1], beat, frame[2])
            return None

        # Assign the frame
        kind = "idle"
        point = None
        frame = None
        armed = self.armed
        if armed is not None:
            armed.frame_issues_after_arm += 1
        if armed is not None and armed.frame_issues_after_arm == START_FRAME_ISSUES:
            point = armed
            self.armed = None
            self.running = point
            self.started = point
            point.status = "running"
            point.start_edge = edge
            point.frames_issued = 1
            frame = 0
            kind = "start"
        elif self.running is not None:
            point = self.running
            frame = point.frames_issued
            point.frames_issued += 1
            kind = "advance"
            if frame == point.dwell - 1:
                point.status = "issued"
                point.last_frame_edge = edge
                self.running = None
                self.awaiting.append(point)
                self.write_back_pending.append(point)

        # Fix the frame's phases
        if kind == "start":
            phases = [0] * PORTS
        else:
            phases = list(self.phase)
        self.frame_issues[frame_key] = (point, frame, phases)
        self.issued[target] = IssuedBeat(point, frame, 0, phases)

        # Arm the queued point when the running one has one frame left
        queued = self.queued
        if queued is not None and self.armed is None and edge >= queued.accept_edge + ARMING_DELAY:
            running = self.running
            one_left = running is not None and running.frames_issued == running.dwell - 1
            if (running is None or one_left) and free_buffers > 0:
                self.arm(queued, edge)
        return kind

    def arm(self, point, edge):
        self.queued = None
        self.armed = point
        point.status = "armed"
        point.arm_edge = edge
        point.frame_issues_after_arm = 0
        self.reserved += 1

        # Take v and lock from the live state on a repeated index
        previous = self.previous_point
        if previous is not None and previous.status != "dropped" and previous.index == point.index:
            sources = [(loop.v, loop.locked) for loop in previous.loops]
        else:
            sources = [(word >> 32, bool(word & 1)) for word in point.stored_words]
        point.loops = []
        for port in range(PORTS):
            v, locked = sources[port]
            point.loops.append(PortLoop(point.frequency[port], v, locked))
        self.previous_point = point
        self.current = point

    # Samples

    def consume(self, edge, position, samples):
        entry = self.issued.pop(position, None)
        if entry is None or entry.point is None:
            return
        point = entry.point
        registers = self.registers
        sample_edge = edge - 1

        # Mix and integrate each lane
        for lane in range(self.lanes):
            receiver = entry.beat * self.lanes + lane
            port = receiver // 2
            sample = samples[lane]
            cosine, sine = phase_to_lo(registers.table, entry.phases[port])
            in_phase, quadrature = mix(sample, cosine, sine)
            point.sum_i[receiver] += in_phase
            point.sum_q[receiver] += quadrature
            if sample in (SAMPLE_MIN, SAMPLE_MAX):
                point.clip |= 1 << receiver

            # Track the reference receiver
            if receiver % 2 == 0:
                y = tracker_sample(in_phase, quadrature)
                result = point.loops[port].reference(entry.frame, y, registers)
                if result is not None:
                    normalized, frequency_step, phase_step, lock_count = result
                    point.errors[port].append(normalized)
                    loop = point.loops[port]
                    self.events[sample_edge + LOCK_DELAY].append(("lock", loop, lock_count))
                    self.events[sample_edge + FREQUENCY_DELAY].append(("frequency", loop, frequency_step))
                    self.events[sample_edge + PHASE_DELAY].append(("phase", point, port, phase_step))

        # Close the point on its last sample
        if entry.beat == self.beats_per_frame - 1 and entry.frame == point.dwell - 1:
            for receiver in range(RECEIVERS):
                assert abs(point.sum_i[receiver]) < 1 << (INTEGRATOR_BITS - 1)
                assert abs(point.sum_q[receiver]) < 1 << (INTEGRATOR_BITS - 1)
            point.last_sample_edge = sample_edge
            point.status = "sampled"
            self.awaiting.remove(point)
            self.records.append(point)
            self.events[sample_edge + WRITE_BACK_DELAY].append(("write_back", point))

    # One clock edge

    def step(self, valid, frame_mark, samples, start, index, east_ready):
        edge = self.edge
        registers = self.registers

        # Hold the values from before the edge
        ready_before = self.seq_ready
        valid_before = self.east_valid
        free_buffers = RECORD_BUFFERS - self.reserved
        current_before = self.current
        started_before = self.started
        phase_before = list(self.phase)
        drift_before = list(self.drift)
        if current_before is not None:
            v_before = [loop.v for loop in current_before.loops]
            frequency_before = list(current_before.frequency)

        # Accept a point
        if start and ready_before and registers.enable:
            frequency = []
            for port in range(PORTS):
                frequency.append((registers.base[port] + index * registers.step[port]) & MASK32)
            point = Point(self.point_count, index, registers.dwell, frequency, edge)
            self.point_count = (self.point_count + 1) & MASK16
            self.queued = point
            self.points.append(point)

        # Read the queued point's state words
        queued = self.queued
        if queued is not None and queued.accept_edge + STATE_READ_DELAY == edge:
            queued.stored_words = [self.state_memory[port][queued.index] for port in range(PORTS)]

        # Decide the beat sampled at the previous edge
        frame_issue = self.decide_beat(edge, free_buffers)

        # Apply tracker results due at this edge
        phase_terms = [0] * PORTS
        for event in self.events.pop(edge, []):
            if event[0] == "lock":
                event[1].lock_count = event[2]
            elif event[0] == "frequency":
                loop = event[1]
                loop.v = (loop.v + event[2]) & MASK32
            elif event[0] == "phase":
                if event[1] is started_before:
                    phase_terms[event[2]] += event[3]
            else:
                point = event[1]
                assert queued is None or queued.accept_edge + STATE_READ_DELAY != edge
                for port in range(PORTS):
                    self.state_memory[port][point.index] = point.loops[port].state_word()
                point.write_back_edge = edge
                self.write_back_pending.remove(point)

        # Update the phase accumulators
        if frame_issue == "start":
            assert current_before is self.started
            for port in range(PORTS):
                self.phase[port] = (frequency_before[port] + v_before[port] + drift_before[port]) & MASK32
        elif current_before is not None:
            for port in range(PORTS):
                increment = phase_terms[port]
                if frame_issue is not None:
                    increment += frequency_before[port] + v_before[port] + drift_before[port]
                self.phase[port] = (phase_before[port] + increment) & MASK32

        # Follow the drift source
        source = registers.drift_source
        delayed = self.drift_history[0]
        for port in range(PORTS):
            if port == source:
                self.drift[port] = 0
            else:
                self.drift[port] = drift_term(registers.drift_gain[port], delayed)
        if self.current is not None:
            self.drift_history.append(self.current.loops[source].v)
        else:
            self.drift_history.append(0)

        # Move the east link
        if valid_before and east_ready:
            self.beat_index += 1
            if self.beat_index == RECORD_BEATS:
                point = self.records.popleft()
                point.status = "done"
                point.last_transfer_edge = edge
                self.reserved -= 1
                self.beat_index = 0
        self.east_valid = False
        self.east_last = False
        self.east_data = 0
        if self.records:
            point = self.records[0]
            if self.beat_index > 0 or edge >= point.last_sample_edge + HEADER_DELAY:
                self.east_valid = True
                self.east_last = self.beat_index == RECORD_BEATS - 1
                self.east_data = point.record(registers.result_shift)[self.beat_index]

        # Drive the sequencer outputs
        self.seq_ready = self.ready_condition()
        locked = 0
        if self.current is not None:
            for port in range(PORTS):
                if self.current.loops[port].locked:
                    locked |= 1 << port
        self.seq_locked = locked

        self.input_beat = (valid, frame_mark, list(samples))
        self.edge += 1

    def ready_condition(self):
        if not self.registers.enable:
            return False
        return self.queued is None and self.armed is None and not self.write_back_pending

    def quiescent(self):
        idle = self.queued is None and self.armed is None and self.running is None
        return idle and not self.awaiting and not self.records and not self.write_back_pending and not self.events
