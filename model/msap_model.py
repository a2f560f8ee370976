# =============================================================================
# msap_model.py: bit-exact reference model of Gunningite-MSAP
# =============================================================================

import math

# =============================================================================
# Packet and register constants
# =============================================================================

SAMPLE        = 0x01
REG_WRITE     = 0x02
DELAY_RECORD  = 0x03
CONTROL       = 0x04

PACKET_LENGTH = {SAMPLE: 109, REG_WRITE: 3, DELAY_RECORD: 33, CONTROL: 2}

EVENT_TYPE    = 0x81
STATUS_TYPE   = 0x82

CHANNELS      = 24
LEVELS        = 12
RING_DEPTH    = 1024
NODES         = 2048

THRESHOLD0    = 0x18
THRESHOLD1    = 0x19
THRESHOLD2    = 0x1A
HOLDOFF       = 0x1B
NODES0        = 0x1C
NODES1        = 0x1D
STA_SHIFT     = 0x1E
LTA_SHIFT     = 0x1F

REGISTER_MASK    = [0xFF] * 24 + [0xFF, 0xFF, 0x1F, 0xFF, 0xFF, 0x07, 0x0F, 0x0F]
REGISTER_DEFAULT = [0x01] * 24 + [0xFF, 0xFF, 0x1F, 0x00, 0xFF, 0x07, 0x03, 0x07]

MANTISSA_TABLE = [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]

AVERAGE_MAX   = (1 << 40) - 1

# =============================================================================
# Expected-output entry kinds, as the testbench reads them
# =============================================================================

KIND_REQUIRED = 0x00
KIND_OPTIONAL = 0x01
KIND_MEASURED = 0x02
KIND_GROUP    = 0x10
KIND_MEMBER   = 0x20
KIND_SEGMENT  = 0xE0
KIND_END      = 0xF0

# =============================================================================
# Timing bounds in CLK cycles
# =============================================================================
# The chip's own latencies are bounded by the specification's step latency
# table and by the lane count (4 to 6). Every bound is widened by a factor and
# an offset, and the generator refuses a stimulus whose outcome depends on
# where inside a widened bound the chip lands.

RX_LATENCY     = 8      # last byte at the pins to the packet taking effect
CF_LATENCY     = 100    # last byte to CF values computed
START_LATENCY  = 20     # CF computed, or previous sweep ended, to first read
QUEUE_LATENCY  = 10     # tracker decision to packet queued
RELEASE_TIME   = 4      # rst_n rise to CLK_BRD out of reset, two edges
CLEAR_DROPS    = 2048   # rst_n rise to the earliest received byte, 1,024 edges
CLEAR_RECEIVES = 2080   # rst_n rise to the latest dropped byte, 1,040 edges
STATUS_MIN     = 2      # control packet's last byte to status packet queued
STATUS_MAX     = 40
OUTPUT_NEED    = 80     # ready-high time that surely moves one packet out
LANES_MIN      = 4
LANES_MAX      = 6
SWEEP_PIPELINE = 68     # 8,260 less 8,192 cycles of lane slots at six lanes
SLOW_FACTOR    = 1.25
FAST_FACTOR    = 0.80
SLACK          = 50


def sweep_bounds(nodes):
    """Shortest and longest sweep of a step over the given node count."""
    shortest = max(24, 24 * nodes / LANES_MAX)
    longest = 24 * math.ceil(nodes / LANES_MIN) + 4 * (LANES_MIN - 1) + SWEEP_PIPELINE
    return FAST_FACTOR * shortest, SLOW_FACTOR * longest + SLACK


class AmbiguousTiming(Exception):
    """The stimulus leaves an outcome to the chip's own latencies."""


class ProtocolError(Exception):
    """The stimulus breaks a rule that the bench must keep."""

# =============================================================================
# Arithmetic of the characteristic function and the stack
# =============================================================================


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def energies(z, n, e):
    energy_p = (z * z) >> 15
    energy_s = (n * n + e * e) >> 16
    return energy_p, energy_s


def update_average(average, energy, shift):
    scaled = energy << 8
    average = average + ((scaled - average) >> shift)
    assert 0 <= average <= AVERAGE_MAX
    return average


def log10bit(value):
    if value == 0:
        return 0
    position = value.bit_length() - 1
    mantissa = ((value << 4) >> position) & 15
    return 16 * position + MANTISSA_TABLE[mantissa]


def ratio(sta, lta):
    if sta <= lta:
        return 0
    return min(log10bit(sta) - log10bit(lta), 255)


def record_from_bytes(data):
    value = int.from_bytes(bytes(data), "big")
    return tuple((value >> (10 * channel)) & 1023 for channel in range(CHANNELS))


def record_to_bytes(delays):
    value = 0
    for channel, delay in enumerate(delays):
        assert 0 <= delay <= 1023
        value |= delay << (10 * channel)
    return list(value.to_bytes(30, "big"))


def sample_bytes(levels):
    """levels: 12 tuples (z, n, e) of 24-bit two's complement samples."""
    data = [SAMPLE]
    for z, n, e in levels:
        for value in (z, n, e):
            assert -(1 << 23) <= value < (1 << 23)
            data += list((value & 0xFFFFFF).to_bytes(3, "big"))
    return data


def reg_write_bytes(address, value):
    return [REG_WRITE, address, value]


def delay_record_bytes(node, delays):
    return [DELAY_RECORD, node >> 8, node & 0xFF] + record_to_bytes(delays)


def control_bytes(command):
    return [CONTROL, command]


def event_bytes(step, node, peak):
    return ([EVENT_TYPE] + list((step & 0xFFFFFFFF).to_bytes(4, "big"))
            + list(node.to_bytes(2, "big")) + list(peak.to_bytes(3, "big")))


def status_bytes(steps, dropped, malformed, lost):
    return ([STATUS_TYPE] + list((steps & 0xFFFFFFFF).to_bytes(4, "big"))
            + list(dropped.to_bytes(2, "big")) + list(malformed.to_bytes(2, "big"))
            + [lost])


class Registers:
    """A register file as taken by a sample packet at its completion."""

    def __init__(self, values):
        self.values = list(values)

    @property
    def weights(self):
        return self.values[0:24]

    @property
    def threshold(self):
        return (self.values[THRESHOLD0] | self.values[THRESHOLD1] << 8
                | self.values[THRESHOLD2] << 16)

    @property
    def holdoff(self):
        return self.values[HOLDOFF]

    @property
    def nodes(self):
        return (self.values[NODES1] << 8 | self.values[NODES0]) + 1

    @property
    def sta_shift(self):
        return self.values[STA_SHIFT]

    @property
    def lta_shift(self):
        return self.values[LTA_SHIFT]

# =============================================================================
# Chip model
# =============================================================================


class Step:
    def __init__(self, number, complete, registers, cf, measured):
        self.number = number
        self.complete = complete
        self.registers = registers
        self.cf = cf
        self.measured = measured
        self.end_lo = None
        self.end_hi = None


class Packet:
    def __init__(self, candidates, create_lo, create_hi, source, measured=False):
        self.candidates = candidates
        self.create_lo = create_lo
        self.create_hi = create_hi
        self.source = source
        self.measured = measured
        self.depart_lo = None
        self.depart_hi = None


class Chip:
    """Transaction model of the chip, fed with the bus as the bench drives it.

    Times are in CLK cycles; a CLK_BRD edge k lies at time 2k.  Bytes are
    given at the edge that takes them, in order.  Each call may raise
    AmbiguousTiming when the outcome would depend on the chip's latencies.
    """

    def __init__(self):
        self.entries = []
        self.observer = None
        self.ready_changes = [(-math.inf, "low")]
        self.overrun_events = []
        self.power_up()
        self.reset_fall = None
        self.reset_rise = -math.inf

    # -------------------------------------------------------------------------
    # Reset state
    # -------------------------------------------------------------------------

    def power_up(self):
        self.registers = list(REGISTER_DEFAULT)
        self.sta = [0] * CHANNELS
        self.lta = [0] * CHANNELS
        self.rings = [[0] * RING_DEPTH for _ in range(CHANNELS)]
        self.records = [[(-math.inf, (0,) * CHANNELS)] for _ in range(NODES)]
        self.step_count = 0
        self.dropped = 0
        self.malformed = 0
        self.lost = 0
        self.overrun_events = []
        self.open_type = None
        self.open_bytes = []
        self.pending_steps = []
        self.last_step = None
        self.last_declared = None
        self.pending_packets = []
        self.queue = []
        self.confirmed = len(self.entries)

    def reset(self, fall, rise, known=True):
        """rst_n falls at fall and rises at rise.

        With known false the fall comes at a time that the bench picks from
        the pins, later than everything so far.  Packets not yet confirmed by
        a wait may be cut or lost by the reset, so they become optional.
        """
        horizon = fall if known else math.inf
        if known:
            self.settle(fall)
        for step in self.pending_steps:
            if step.end_lo < horizon:
                self.finish_step(step)
        self.pending_steps = []
        self.resolve_packets(optional=True, horizon=horizon)
        for index in range(self.confirmed, len(self.entries)):
            kind, data = self.entries[index]
            if kind in (KIND_REQUIRED, KIND_MEASURED):
                self.entries[index] = (KIND_OPTIONAL, data)
            elif kind != KIND_OPTIONAL:
                raise AmbiguousTiming("alternatives may be cut by a reset")
        self.entries.append((KIND_SEGMENT, [0] * 10))
        mode = self.ready_changes[-1][1]
        self.power_up()
        self.reset_fall = fall
        self.reset_rise = rise
        self.ready_changes = [(-math.inf, mode)]

    # -------------------------------------------------------------------------
    # Input bus
    # -------------------------------------------------------------------------

    def byte(self, time, data, sop, measured=False):
        since = time - self.reset_rise
        if self.reset_fall is not None and time > self.reset_fall and since <= 0:
            return
        if 0 < since <= RELEASE_TIME:
            raise ProtocolError(f"byte at {time} while a domain may be in reset")
        if CLEAR_DROPS <= since < CLEAR_RECEIVES:
            raise AmbiguousTiming(f"byte at {time} near the end of the clear")
        self.settle(time)
        if since < CLEAR_DROPS:
            self.count_dropped()
            return
        if sop:
            if self.open_type is not None:
                self.count_malformed()
            self.open_type = data
            self.open_bytes = [data]
            if data not in PACKET_LENGTH:
                self.count_malformed()
                self.open_type = None
                return
        elif self.open_type is None:
            self.count_dropped()
            return
        else:
            self.open_bytes.append(data)
        if len(self.open_bytes) == PACKET_LENGTH[self.open_type]:
            packet = self.open_bytes
            self.open_type = None
            self.open_bytes = []
            self.complete(time, packet, measured)
        elif measured:
            raise ProtocolError("measure mark on a byte that completes no sample")

    def count_dropped(self):
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def count_malformed(self):
        self.malformed = min(self.malformed + 1, 0xFFFF)

    def complete(self, time, packet, measured):
        kind = packet[0]
        if measured and kind != SAMPLE:
            raise ProtocolError("measure mark on a packet that is not a sample")
        if kind == SAMPLE:
            self.complete_sample(time, packet, measured)
        elif kind == REG_WRITE:
            address, value = packet[1], packet[2]
            if address >= 0x20:
                self.count_malformed()
                return
            self.registers[address] = value & REGISTER_MASK[address]
        elif kind == DELAY_RECORD:
            node = packet[1] << 8 | packet[2]
            if node >= NODES:
                self.count_malformed()
                return
            self.records[node].append((time, record_from_bytes(packet[3:])))
        elif kind == CONTROL:
            command = packet[1]
            if command & 0xF8:
                self.count_malformed()
                return
            if command & 0x06 == 0x06:
                raise ProtocolError("status and counter clear in one command")
            if command & 0x01:
                self.overrun_events.append((time, time + RX_LATENCY, "clear"))
            if command & 0x02:
                data = status_bytes(self.step_count, self.dropped, self.malformed,
                                    self.lost)
                self.pending_packets.append(Packet([data], time + STATUS_MIN,
                                                   time + STATUS_MAX, "status"))
            if command & 0x04:
                self.dropped = 0
                self.malformed = 0
                self.lost = 0

    def preview_cf(self, levels):
        """CF values that the next accepted sample packet would give."""
        registers = Registers(self.registers)
        cf = []
        for level, (z, n, e) in enumerate(levels):
            for channel, energy in zip((2 * level, 2 * level + 1), energies(z, n, e)):
                sta = update_average(self.sta[channel], energy, registers.sta_shift)
                lta = update_average(self.lta[channel], energy, registers.lta_shift)
                cf.append(ratio(sta, lta))
        return cf

    def complete_sample(self, time, packet, measured):
        possible = [s for s in self.pending_steps if s.end_hi >= time]
        sure = [s for s in self.pending_steps if s.end_lo > time + RX_LATENCY]
        if len(possible) >= 2 and len(sure) < 2:
            raise AmbiguousTiming(f"sample at {time} may or may not be lost")
        if len(sure) >= 2:
            if measured:
                raise ProtocolError("a measured sample packet is lost")
            self.lost = min(self.lost + 1, 0xFF)
            self.overrun_events.append((time, time + RX_LATENCY, "set"))
            return
        registers = Registers(self.registers)
        cf = []
        for level in range(LEVELS):
            offset = 1 + 9 * level
            z, n, e = (signed24(int.from_bytes(bytes(packet[offset + 3 * k:offset + 3 * k + 3]), "big"))
                       for k in range(3))
            for channel, energy in zip((2 * level, 2 * level + 1), energies(z, n, e)):
                self.sta[channel] = update_average(self.sta[channel], energy,
                                                   registers.sta_shift)
                self.lta[channel] = update_average(self.lta[channel], energy,
                                                   registers.lta_shift)
                cf.append(ratio(self.sta[channel], self.lta[channel]))
        step = Step(self.step_count, time, registers, cf, measured)
        self.step_count = (self.step_count + 1) & 0xFFFFFFFF
        start_lo = time
        start_hi = time + RX_LATENCY + CF_LATENCY + START_LATENCY
        if self.last_step is not None:
            start_lo = max(start_lo, self.last_step.end_lo)
            start_hi = max(start_hi, self.last_step.end_hi + START_LATENCY)
        shortest, longest = sweep_bounds(registers.nodes)
        step.end_lo = start_lo + shortest
        step.end_hi = start_hi + longest
        self.pending_steps.append(step)
        self.last_step = step

    # -------------------------------------------------------------------------
    # Output side
    # -------------------------------------------------------------------------

    def ready(self, time, mode):
        """out_ready mode (low, high or random) from edge time onwards."""
        assert mode in ("low", "high", "random")
        self.ready_changes.append((time, mode))

    def ready_high_until(self, start, need):
        """Earliest end of a ready-high window of length need after start."""
        changes = self.ready_changes
        for index, (time, mode) in enumerate(changes):
            end = changes[index + 1][0] if index + 1 < len(changes) else math.inf
            if mode != "high" or end <= start:
                continue
            begin = max(time, start)
            if end - begin >= need:
                return begin + need
        return math.inf

    def ready_possible_after(self, start, need):
        """Earliest time by which out_ready may have been high for `need`."""
        changes = self.ready_changes
        total = 0
        for index, (time, mode) in enumerate(changes):
            end = changes[index + 1][0] if index + 1 < len(changes) else math.inf
            if mode == "low" or end <= start:
                continue
            begin = max(time, start)
            if total + (end - begin) >= need:
                return begin + need - total
            total += end - begin
        return math.inf

    def settle(self, now):
        """Decide every step and packet whose outcome is fixed before now."""
        for step in list(self.pending_steps):
            if step.end_hi < now:
                self.finish_step(step)
                self.pending_steps.remove(step)
        self.resolve_packets(optional=False, horizon=now)

    def finish_step(self, step):
        registers = step.registers
        for channel in range(CHANNELS):
            self.rings[channel][step.number % RING_DEPTH] = step.cf[channel]
        weights = registers.weights
        base = step.number + 1
        zero_stack = self.stack(base, (0,) * CHANNELS, weights)
        fixed_peak, fixed_node = -1, None
        choices = {}
        for node in range(registers.nodes):
            history = self.records[node]
            if len(history) == 1:
                value = zero_stack
            else:
                older = [record for time, record in history if time <= step.complete]
                newer = [record for time, record in history
                         if step.complete < time <= step.end_hi]
                if newer:
                    choices[node] = [older[-1]] + newer
                    continue
                value = self.stack(base, older[-1], weights)
            if value > fixed_peak:
                fixed_peak, fixed_node = value, node
        if len(choices) > 3:
            raise AmbiguousTiming(f"step {step.number}: too many records in doubt")

        # A record written after the step's sample packet but inside the
        # sweep's window may be read old or new, so every version counts.
        outcomes = set()
        combinations = [[]]
        for node in sorted(choices):
            combinations = [done + [(self.stack(base, delays, weights), node)]
                            for done in combinations for delays in choices[node]]
        for extra in combinations:
            candidates = extra + ([(fixed_peak, fixed_node)] if fixed_node is not None else [])
            peak = max(value for value, _ in candidates)
            node = min(node for value, node in candidates if value == peak)
            outcomes.add((peak, node))
        holdoff_clear = (self.last_declared is None
                         or self.last_declared < step.number - registers.holdoff)
        declared = {peak >= registers.threshold and holdoff_clear for peak, _ in outcomes}
        if len(declared) > 1:
            raise AmbiguousTiming(f"step {step.number}: event depends on a record write")
        step.outcomes = outcomes
        if self.observer is not None:
            self.observer(self, step, choices)
        if declared.pop():
            self.last_declared = step.number
            candidates = [event_bytes(step.number, node, peak)
                          for peak, node in sorted(outcomes)]
            packet = Packet(candidates, step.end_lo, step.end_hi + QUEUE_LATENCY,
                            "event", step.measured)
            self.pending_packets.append(packet)
        elif step.measured:
            raise ProtocolError(f"measured step {step.number} declares no event")

    def stack(self, base, delays, weights):
        rings = self.rings
        total = 0
        for channel in range(CHANNELS):
            weight = weights[channel]
            if weight:
                total += weight * rings[channel][(base + delays[channel]) % RING_DEPTH]
        return total

    def resolve_packets(self, optional, horizon):
        """Queue the packets whose order and admission are fixed before horizon.

        With optional set, a reset at horizon ends the segment, and every
        packet that may have been made before it is queued as optional.
        """
        if optional:
            ready = [p for p in self.pending_packets if p.create_lo < horizon]
            self.pending_packets = []
        else:
            limit = min([s.end_lo for s in self.pending_steps] + [horizon])
            ready = [p for p in self.pending_packets if p.create_hi < limit]
            self.pending_packets = [p for p in self.pending_packets if p not in ready]
        ready.sort(key=lambda p: p.create_lo)
        for packet in ready:
            for other in ready + self.pending_packets:
                if other.source == packet.source:
                    continue
                if other.create_lo <= packet.create_hi and packet.create_lo <= other.create_hi:
                    raise AmbiguousTiming("an event and a status packet may swap")
            self.admit(packet, optional)

    def admit(self, packet, optional):
        self.update_departures()
        possible = [q for q in self.queue if q.depart_hi >= packet.create_lo]
        sure = [q for q in self.queue if q.depart_lo > packet.create_hi]
        if len(possible) >= 4 and len(sure) < 4 and not optional:
            raise AmbiguousTiming("a packet may or may not find the queue full")
        if len(sure) >= 4:
            self.overrun_events.append((packet.create_lo, packet.create_hi, "set"))
            return
        previous = self.queue[-1] if self.queue else None
        begin = packet.create_lo if previous is None else max(packet.create_lo,
                                                              previous.depart_lo)
        packet.depart_lo = self.ready_possible_after(begin, 16)
        self.queue.append(packet)
        self.update_departures()
        if len(packet.candidates) == 1:
            kind = KIND_MEASURED if packet.measured else KIND_REQUIRED
            if optional:
                kind = KIND_OPTIONAL
            self.entries.append((kind, packet.candidates[0]))
        else:
            if optional or packet.measured:
                raise AmbiguousTiming("alternatives on an optional or measured packet")
            count = len(packet.candidates)
            assert count <= 8
            for index, data in enumerate(packet.candidates):
                kind = KIND_GROUP + count if index == 0 else KIND_MEMBER
                self.entries.append((kind, data))

    def update_departures(self):
        previous_hi = -math.inf
        for packet in self.queue:
            start = max(packet.create_hi, previous_hi)
            packet.depart_hi = self.ready_high_until(start, OUTPUT_NEED)
            previous_hi = packet.depart_hi

    # -------------------------------------------------------------------------
    # Points where the bench waits or checks
    # -------------------------------------------------------------------------

    def expect_all(self, now):
        """Decide every step and packet on the way, as a wait for all of them.

        The wait ends once the last packet has been taken.  An event proves
        that its own sweep and every earlier one have ended, so only the steps
        after the last event must surely have ended by now.
        """
        self.settle(now)
        steps = self.pending_steps
        self.pending_steps = []
        for step in steps:
            self.finish_step(step)
        self.resolve_packets(optional=False, horizon=math.inf)
        proven = -1
        for packet in self.queue:
            if packet.source == "event":
                proven = max(proven, int.from_bytes(bytes(packet.candidates[0][1:5]), "big"))
        for step in steps:
            if step.number > proven and step.end_hi >= now:
                raise AmbiguousTiming(f"wait at {now} while step {step.number} may run")
        if self.queue and self.ready_changes[-1][1] == "low":
            raise ProtocolError("wait for packets while out_ready is held low")
        return len(self.entries)

    def wait_received(self, now):
        """The bench waits for every packet made so far; returns the entry count."""
        count = self.expect_all(now)
        self.queue = []
        self.confirmed = count
        return count

    def overrun(self, now):
        """The overrun flag at time now, or an error if it is not yet fixed."""
        self.settle(now)
        events = sorted(self.overrun_events, key=lambda e: e[0])
        for first, second in zip(events, events[1:]):
            if first[2] != second[2] and second[0] <= first[1]:
                raise AmbiguousTiming("a set and a clear of the overrun flag may swap")
        if events and events[-1][1] >= now:
            raise AmbiguousTiming(f"overrun check at {now} too close to a change")
        flag = bool(events) and events[-1][2] == "set"
        later = ([p.create_lo for p in self.pending_packets]
                 + [s.end_lo for s in self.pending_steps])
        if not flag and later and min(later) <= now:
            raise AmbiguousTiming(f"overrun check at {now} while a packet may be dropped")
        return flag

    def finish(self, now):
        self.wait_received(now)
        self.entries.append((KIND_END, [0] * 10))
        return self.entries
