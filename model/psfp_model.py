"""PSFP reference model"""

MISS_HANDLE = 511
NUM_PORTS = 28
LATENCY = 10

PASS, BLOCKED, SDU, GATE_CLOSED, GATE_OCTETS, RED, YELLOW, PORT_INVALID = range(8)
GREEN_COLOUR, YELLOW_COLOUR, RED_COLOUR = range(3)

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# A change time lies at least this far after the time that the schedule unit samples when it takes up an arm
SCHEDULE_LEAD_NS = 2048

# Revisions of the block. Revision B charges on-wire meters for preamble and inter-frame gap, up to a 16-bit charge.
REVISIONS = ("base", "b")
ON_WIRE_BYTES = 20
MAX_CHARGE = 0xFFFF


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def crc8(key, poly, width=66):
    crc = 0
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((key >> position) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def hash0(key):
    return crc8(key, 0x07)


def hash1(key):
    return crc8(key, 0x9B)


def make_key(port, mode, mac, vid):
    return ((port & 0x1F) << 61) | ((mode & 1) << 60) | ((mac & ((1 << 48) - 1)) << 12) | (vid & 0xFFF)


def time_at(cycle, time0, offset=0):
    """Synchronized time presented at edge `cycle`: 6.25 ns a cycle, in whole ns."""
    return (time0 + (cycle * 25) // 4 + offset) & MASK64


class Descriptor:
    def __init__(self, length=64, vid=0, dei=0, pcp=0, smac=0, dmac=0, port=0):
        self.length = length
        self.vid = vid
        self.dei = dei
        self.pcp = pcp
        self.smac = smac
        self.dmac = dmac
        self.port = port

    def pack(self):
        return (self.length & 0xFFFF) | ((self.vid & 0xFFF) << 16) | ((self.dei & 1) << 28) \
            | ((self.pcp & 7) << 29) | ((self.smac & ((1 << 48) - 1)) << 32) \
            | ((self.dmac & ((1 << 48) - 1)) << 80) | ((self.port & 0xFF) << 128)

    @staticmethod
    def unpack(word):
        return Descriptor(bits(word, 0, 16), bits(word, 16, 12), bits(word, 28, 1), bits(word, 29, 3),
                          bits(word, 32, 48), bits(word, 80, 48), bits(word, 128, 8))


class Verdict:
    def __init__(self, reason, ipv, dei, handle):
        self.reason = reason
        self.ipv = ipv
        self.dei = dei
        self.handle = handle

    def pack(self):
        return self.reason | (self.ipv << 3) | (self.dei << 6) | (self.handle << 7)

    def __eq__(self, other):
        return self.pack() == other.pack()

    def __repr__(self):
        return "Verdict(reason=%d, ipv=%d, dei=%d, handle=%d)" % (self.reason, self.ipv, self.dei, self.handle)


class MeterConfig:
    def __init__(self, word):
        self.cir_mant = bits(word, 0, 12)
        self.cir_exp = bits(word, 12, 3)
        self.eir_mant = bits(word, 15, 12)
        self.eir_exp = bits(word, 27, 3)
        self.cbs = bits(word, 30, 8) << bits(word, 38, 4)
        self.ebs = bits(word, 42, 8) << bits(word, 50, 4)
        self.unit = bits(word, 54, 4)
        self.colour_aware = bits(word, 58, 1)
        self.coupling = bits(word, 59, 1)
        self.drop_yellow = bits(word, 60, 1)
        self.mark_red_en = bits(word, 61, 1)
        self.on_wire = bits(word, 62, 1)


def meter_config_word(cir_mant=0, cir_exp=0, eir_mant=0, eir_exp=0, cbs_mant=0, cbs_exp=0, ebs_mant=0,
                      ebs_exp=0, unit=0, colour_aware=0, coupling=0, drop_yellow=0, mark_red_en=0, reserved=0,
                      on_wire=0):
    return cir_mant | (cir_exp << 12) | (eir_mant << 15) | (eir_exp << 27) | (cbs_mant << 30) \
        | (cbs_exp << 38) | (ebs_mant << 42) | (ebs_exp << 50) | (unit << 54) | (colour_aware << 58) \
        | (coupling << 59) | (drop_yellow << 60) | (mark_red_en << 61) | (reserved << 62) | (on_wire << 62)


def filter_word(gate=0, gate_en=0, meter=0, meter_en=0, max_sdu=0, block=0, reserved=0):
    return gate | (gate_en << 7) | (meter << 8) | (meter_en << 17) | (max_sdu << 18) | (block << 34) \
        | (reserved << 35)


def list_word(interval, state, ipv_valid=0, ipv=0, octet_limit=0):
    return interval | (state << 26) | (ipv_valid << 27) | (ipv << 28) | (octet_limit << 31)


def schedule_word(base, cycle, start, length, arm=1):
    return base | (cycle << 64) | (start << 96) | (length << 105) | (arm << 127)


def next_cycle_start(now, base, cycle):
    if base >= now:
        return base
    return now + ((cycle - ((now - base) % cycle)) % cycle)


def change_time(now, base, cycle):
    """The first pending cycle start, the base included, that lies at least the lead after `now`. A base that is
    still ahead but nearer than the lead is not the change time: the unit's result would reach the gate after it."""
    return next_cycle_start(now + SCHEDULE_LEAD_NS, base, cycle)


class Schedule:
    def __init__(self, base=0, cycle=0, start=0, length=0):
        self.base = base
        self.cycle = cycle
        self.start = start
        self.length = length

    @staticmethod
    def from_word(word):
        return Schedule(bits(word, 0, 64), bits(word, 64, 32), bits(word, 96, 9), bits(word, 105, 10))

    def word(self, flag):
        return schedule_word(self.base, self.cycle, self.start, self.length, flag)


class Gate:
    def __init__(self):
        self.history = []
        self.pending = Schedule()
        self.armed = False
        self.change_time = 0
        self.epoch = 0
        self.instance = None
        self.budget = 0
        self.held = None


class Psfp:
    def __init__(self, num_gates=64, revision="base"):
        assert revision in REVISIONS, "unknown revision %r" % revision
        self.num_gates = num_gates
        self.revision = revision
        self.reset()

    def reset(self):
        self.ways = [[0] * 256 for _ in range(2)]
        self.cam = [0] * 16
        self.filters = [0] * 512
        self.meter_config = [0] * 512
        self.meter_state = [[0, 0, 0, 0] for _ in range(512)]
        self.age = [(3, 0, 0)] * 512
        self.counters = [[0, 0, 0, 0] for _ in range(512)]
        self.gate_list = [0] * 512
        self.gates = [Gate() for _ in range(self.num_gates)]
        self.key_mode = 0
        self.step_count = 0
        self.passing = (0, 0)

    # identification
    def lookup(self, desc):
        if desc.port >= NUM_PORTS:
            return MISS_HANDLE, True
        mode = (self.key_mode >> desc.port) & 1
        key = make_key(desc.port, mode, desc.smac if mode else desc.dmac, desc.vid)
        for way, index in ((0, hash0(key)), (1, hash1(key))):
            entry = self.ways[way][index]
            if bits(entry, 75, 1) and bits(entry, 0, 66) == key:
                return bits(entry, 66, 9), False
        for entry in self.cam:
            if bits(entry, 75, 1) and bits(entry, 0, 66) == key:
                return bits(entry, 66, 9), False
        return MISS_HANDLE, False

    # Gates. Each gate keeps the schedules it has run with their change times, so that it can be asked about any
    # time. Events that change a gate must still come in time order.
    def gate_update(self, gate, now):
        if gate.armed and now >= gate.change_time:
            gate.history.append((gate.change_time, gate.pending))
            gate.armed = False

    def operating(self, gate, now):
        """The schedule that runs at `now` and its place in the history, or None."""
        self.gate_update(gate, now)
        for number in range(len(gate.history) - 1, -1, -1):
            start, schedule = gate.history[number]
            if start <= now:
                return number, schedule
        return None, None

    def gate_entry(self, gate, now):
        """Current list entry and its instance, or None for a gate that does not run."""
        if gate.held is not None:
            return gate.held
        number, schedule = self.operating(gate, now)
        if schedule is None:
            return None, None
        cycle_number, phase = divmod(now - schedule.base, schedule.cycle)
        elapsed = 0
        for index in range(schedule.length):
            entry = self.gate_list[(schedule.start + index) % 512]
            interval = bits(entry, 0, 26)
            if index == schedule.length - 1 or phase < elapsed + interval:
                return entry, (number, gate.epoch, cycle_number, index)
            elapsed += interval
        raise AssertionError("empty gate list")

    def arm(self, gate, now):
        assert all(start <= now for start, _ in gate.history), "gate armed before a change already made"
        gate.armed = True
        gate.change_time = change_time(now, gate.pending.base, gate.pending.cycle)

    def time_step(self, before, now):
        """A step from time `before` to `now`. Running gates hold their entry until release()."""
        self.step_count = (self.step_count + 1) & 0xFFFF
        for gate in self.gates:
            self.gate_update(gate, before)
            if gate.held is None and gate.history:
                gate.held = self.gate_entry(gate, before)
            if gate.history:
                # The operating schedule goes on against the new time, whatever its change time was
                gate.history = [(-1, gate.history[-1][1])]
                gate.epoch += 1
            if gate.armed:
                gate.change_time = change_time(now, gate.pending.base, gate.pending.cycle)

    def release(self):
        """Every gate has restarted in phase with the new time."""
        for gate in self.gates:
            gate.held = None

    # meters
    def age_of(self, meter, meter_time):
        age, since, unit = self.age[meter]
        bit = unit + 14
        return min(3, age + (meter_time >> bit) - (since >> bit))

    def set_unit(self, meter, unit, meter_time):
        age = self.age_of(meter, meter_time)
        if unit != self.age[meter][2]:
            age = 3
        self.age[meter] = (age, meter_time, unit)

    def charge(self, config, length):
        """Bytes that a descriptor of `length` bytes takes from a bucket of this meter"""
        if self.revision == "b" and config.on_wire:
            return min(length + ON_WIRE_BYTES, MAX_CHARGE)
        return length

    def run_meter(self, meter, length, dei, meter_time):
        config = MeterConfig(self.meter_config[meter])
        committed, excess, red_state, last = self.meter_state[meter]
        now_unit = (meter_time >> config.unit) & 0x7FFF

        if self.age_of(meter, meter_time) >= 2:
            if config.cir_mant:
                committed = config.cbs
            if config.eir_mant or (config.coupling and config.cir_mant):
                excess = config.ebs
        else:
            elapsed = (now_unit - last) & 0x7FFF
            committed_credit = (config.cir_mant * elapsed << config.cir_exp) >> 12
            excess_credit = (config.eir_mant * elapsed << config.eir_exp) >> 12
            total = committed + committed_credit
            overflow = max(0, total - config.cbs)
            committed = min(total, config.cbs)
            excess = min(config.ebs, excess + excess_credit + (overflow if config.coupling else 0))

        charge = self.charge(config, length)
        input_yellow = config.colour_aware and dei
        if config.mark_red_en and red_state:
            colour = RED_COLOUR
        elif not input_yellow and charge <= committed:
            colour = GREEN_COLOUR
            committed -= charge
        elif charge <= excess:
            colour = YELLOW_COLOUR
            excess -= charge
        else:
            colour = RED_COLOUR
        if colour == RED_COLOUR and config.mark_red_en:
            red_state = 1

        self.meter_state[meter] = [committed, excess, red_state, now_unit]
        self.age[meter] = (0, meter_time, config.unit)
        return colour, config.drop_yellow

    # descriptors
    def descriptor(self, desc, meter_time, now):
        handle, port_invalid = self.lookup(desc)
        entry = self.filters[handle]
        gate_id = bits(entry, 0, 7)
        gate_en = bits(entry, 7, 1) and gate_id < self.num_gates
        meter_id = bits(entry, 8, 9)
        meter_en = bits(entry, 17, 1)
        max_sdu = bits(entry, 18, 16)
        block = bits(entry, 34, 1)

        reason = None
        if port_invalid:
            reason = PORT_INVALID
        elif block:
            reason = BLOCKED
        elif max_sdu and desc.length > max_sdu:
            reason = SDU

        ipv = desc.pcp
        if gate_en:
            gate = self.gates[gate_id]
            list_entry, instance = self.gate_entry(gate, now)
            if list_entry is not None:
                if bits(list_entry, 27, 1):
                    ipv = bits(list_entry, 28, 3)
                if gate.instance != instance:
                    gate.instance = instance
                    gate.budget = bits(list_entry, 31, 17)
                if reason is None:
                    limit = bits(list_entry, 31, 17)
                    if not bits(list_entry, 26, 1):
                        reason = GATE_CLOSED
                    elif limit and gate.budget < desc.length:
                        reason = GATE_OCTETS
                    elif limit:
                        gate.budget -= desc.length

        dei = desc.dei
        if meter_en and reason is None:
            colour, drop_yellow = self.run_meter(meter_id, desc.length, desc.dei, meter_time)
            if colour == RED_COLOUR:
                reason = RED
            elif colour == YELLOW_COLOUR:
                dei = 1
                if drop_yellow:
                    reason = YELLOW
        if reason is None:
            reason = PASS

        count = self.counters[handle]
        count[0] += 1
        if reason in (PORT_INVALID, BLOCKED, SDU):
            count[1] += 1
        elif reason in (GATE_CLOSED, GATE_OCTETS):
            count[2] += 1
        elif reason in (RED, YELLOW):
            count[3] += 1
        for k in range(4):
            count[k] &= MASK32
        return Verdict(reason, ipv, dei, handle)

    # configuration
    def table(self, table, index, write, data, meter_time=0, now=0):
        """Table operation. Returns the 128-bit read data, or None for an operation that completes with PSLVERR."""
        limits = {0: 256, 1: 256, 2: 16, 3: 512, 4: 512, 5: 512, 6: 512, 7: 512, 8: self.num_gates,
                  9: self.num_gates}
        if table not in limits or index >= limits[table] or (table == 9 and write):
            return None
        if table in (0, 1):
            if write:
                self.ways[table][index] = data & ((1 << 80) - 1)
            return self.ways[table][index]
        if table == 2:
            if write:
                self.cam[index] = data & ((1 << 76) - 1)
            return self.cam[index]
        if table == 3:
            if write:
                self.filters[index] = data & ((1 << 48) - 1)
            return self.filters[index]
        if table == 4:
            if write:
                self.meter_config[index] = data & MASK64
                self.set_unit(index, MeterConfig(data).unit, meter_time)
            # Bit 63 reads zero, and so does bit 62 in the base
            shown = 63 if self.revision == "b" else 62
            return self.meter_config[index] & ((1 << shown) - 1)
        if table == 5:
            if write:
                unit = MeterConfig(self.meter_config[index]).unit
                self.meter_state[index] = [bits(data, 0, 24), bits(data, 24, 24), bits(data, 48, 1),
                                           (meter_time >> unit) & 0x7FFF]
                self.age[index] = (0, meter_time, unit)
            committed, excess, red_state, last = self.meter_state[index]
            return committed | (excess << 24) | (red_state << 48) | (last << 49)
        if table == 6:
            if write:
                self.counters[index] = [bits(data, 32 * k, 32) for k in range(4)]
                return 0
            count = self.counters[index]
            self.passing = ((count[0] - count[1]) & MASK32, (count[0] - count[1] - count[2]) & MASK32)
            return sum(count[k] << (32 * k) for k in range(4))
        if table == 7:
            if write:
                self.gate_list[index] = data & ((1 << 48) - 1)
            return self.gate_list[index]
        gate = self.gates[index]
        self.gate_update(gate, now)
        if table == 8:
            if write:
                gate.pending = Schedule.from_word(data)
                gate.armed = False
                if bits(data, 127, 1):
                    self.arm(gate, now)
            return gate.pending.word(1 if gate.armed else 0)
        number, schedule = self.operating(gate, now)
        return schedule.word(1) if schedule else 0
