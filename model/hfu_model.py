#!/usr/bin/env python3
import sys
from collections import deque

# GEOMETRY

OWNED = 16
EXTENT = 19
SHELL_POINTS = 4662
OUTSIDE_POINTS = 2763
INSIDE_POINTS = 1899
BANKS = 4
WORDS_PER_SRAM = 128
SRAMS_PER_BANK = 5

PHASE_X = 0
PHASE_Y = 1
PHASE_Z = 2
PHASE_NAMES = ("x", "y", "z")

VALUE_MIN = -(1 << 31)
VALUE_MAX = (1 << 31) - 1
MASK32 = (1 << 32) - 1


def shell_index(x, y, z):
    if x > 18 or y > 18 or z > 18:
        return None

    # plane prefix
    if x < 3:
        plane = 361 * x
    elif x <= 15:
        plane = 1083 + 192 * (x - 3)
    else:
        plane = 3579 + 361 * (x - 16)
    if x < 3 or x >= 16:
        return plane + 19 * y + z

    # row prefix in a partial plane
    if y < 3:
        row = 19 * y
    elif y <= 15:
        row = 57 + 6 * (y - 3)
    else:
        row = 135 + 19 * (y - 16)
    if y < 3 or y >= 16:
        return plane + row + z

    # partial row
    if z < 3:
        return plane + row + z
    if z >= 16:
        return plane + row + 3 + (z - 16)
    return None


def in_shell(x, y, z):
    return shell_index(x, y, z) is not None


def is_inside(x, y, z):
    owned = x < OWNED and y < OWNED and z < OWNED
    return owned and min(x, y, z) < 3


def is_outside(x, y, z):
    return max(x, y, z) >= OWNED and max(x, y, z) < EXTENT


def word_location(index):
    word = index >> 1
    address = word >> 2
    return {
        "word": word,
        "half": index & 1,
        "bank": word % BANKS,
        "address": address,
        "sram": address >> 7,
        "row": address & (WORDS_PER_SRAM - 1),
    }


def shell_coordinates():
    coordinates = [None] * SHELL_POINTS
    for x in range(EXTENT):
        for y in range(EXTENT):
            for z in range(EXTENT):
                index = shell_index(x, y, z)
                if index is not None:
                    coordinates[index] = (x, y, z)
    return coordinates


def final_phase(x, y, z):
    if not is_inside(x, y, z):
        return None
    if z < 3:
        return PHASE_Z
    if y < 3:
        return PHASE_Y
    return PHASE_X


# ARITHMETIC

def saturating_add(a, b):
    total = a + b
    if total > VALUE_MAX:
        return VALUE_MAX, True
    if total < VALUE_MIN:
        return VALUE_MIN, True
    return total, False


def to_unsigned(value):
    return value & MASK32


def to_signed(field):
    field &= MASK32
    if field & (1 << 31):
        return field - (1 << 32)
    return field


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(field, bits):
    field &= (1 << bits) - 1
    if field & (1 << (bits - 1)):
        return field - (1 << bits)
    return field


# DESCRIPTORS

class Loop:
    def __init__(self, count_minus_one, step, skip):
        self.count_minus_one = count_minus_one
        self.step = step
        self.skip = skip

    def __eq__(self, other):
        return (self.count_minus_one, self.step, self.skip) == (other.count_minus_one, other.step, other.skip)

    def __repr__(self):
        return f"Loop({self.count_minus_one}, {self.step}, {self.skip})"


class Descriptor:
    # loops are ordered z, y, x
    def __init__(self, base, loop_z, loop_y, loop_x):
        self.base = tuple(base)
        self.loops = (loop_z, loop_y, loop_x)

    def __eq__(self, other):
        return self.base == other.base and self.loops == other.loops

    def __repr__(self):
        return f"Descriptor({self.base}, {self.loops})"


FULL = Loop(18, 1, -19)
THREE = Loop(2, 1, -3)
OWNED_ROW = Loop(15, 1, -16)

RESET_DESCRIPTORS = (
    Descriptor((16, 0, 0), FULL, FULL, THREE),           # send x
    Descriptor((0, 0, 0), FULL, FULL, THREE),            # receive x
    Descriptor((0, 16, 0), FULL, THREE, OWNED_ROW),      # send y
    Descriptor((0, 0, 0), FULL, THREE, OWNED_ROW),       # receive y
    Descriptor((0, 0, 16), THREE, OWNED_ROW, OWNED_ROW),  # send z
    Descriptor((0, 0, 0), THREE, OWNED_ROW, OWNED_ROW),  # receive z
)


def walk(descriptor):
    x, y, z = descriptor.base
    loop_z, loop_y, loop_x = descriptor.loops
    points = []
    for i_x in range(loop_x.count_minus_one + 1):
        for i_y in range(loop_y.count_minus_one + 1):
            for i_z in range(loop_z.count_minus_one + 1):
                points.append((x, y, z))
                z = (z + loop_z.step) % 32
                if i_z == loop_z.count_minus_one:
                    z = (z + loop_z.skip) % 32
            y = (y + loop_y.step) % 32
            if i_y == loop_y.count_minus_one:
                y = (y + loop_y.skip) % 32
        x = (x + loop_x.step) % 32
        if i_x == loop_x.count_minus_one:
            x = (x + loop_x.skip) % 32
    return points


def pack_base(base):
    x, y, z = base
    return (x << 10) | (y << 5) | z


def unpack_base(field):
    return ((field >> 10) & 31, (field >> 5) & 31, field & 31)


def pack_loop(loop):
    return (to_field(loop.skip, 6) << 10) | (to_field(loop.step, 5) << 5) | loop.count_minus_one


def unpack_loop(field):
    return Loop(field & 31, from_field(field >> 5, 5), from_field(field >> 10, 6))


def pack_descriptor(descriptor):
    bits = pack_base(descriptor.base)
    for level, loop in enumerate(descriptor.loops):
        bits |= pack_loop(loop) << (15 + 16 * level)
    return bits


def unpack_descriptor(bits):
    loops = [unpack_loop(bits >> (15 + 16 * level)) for level in range(3)]
    return Descriptor(unpack_base(bits & 0x7FFF), *loops)


def pack_descriptor_bus(descriptors):
    bus = 0
    for n, descriptor in enumerate(descriptors):
        bus |= pack_descriptor(descriptor) << (63 * n)
    return bus


# APB register images
def loop_register(loop):
    return (to_field(loop.skip, 6) << 16) | (to_field(loop.step, 5) << 8) | loop.count_minus_one


def descriptor_registers(n, descriptor):
    address = 0x100 + 16 * n
    loop_z, loop_y, loop_x = descriptor.loops
    return {
        address: pack_base(descriptor.base),
        address + 4: loop_register(loop_z),
        address + 8: loop_register(loop_y),
        address + 12: loop_register(loop_x),
    }


def descriptor_from_registers(n, registers):
    address = 0x100 + 16 * n
    loops = []
    for offset in (4, 8, 12):
        value = registers[address + offset]
        loops.append(Loop(value & 31, from_field(value >> 8, 5), from_field(value >> 16, 6)))
    return Descriptor(unpack_base(registers[address] & 0x7FFF), *loops)


# REQUESTS

class Request:
    def __init__(self, position, indices):
        self.position = position       # walk position of the first point
        self.indices = indices

    @property
    def count(self):
        return len(self.indices)

    def words(self):
        return sorted(set(index >> 1 for index in self.indices))

    def operations(self):
        # one word operation per word part: (bank, address, half mask)
        result = []
        for word in self.words():
            mask = 0
            for index in self.indices:
                if index >> 1 == word:
                    mask |= 1 << (index & 1)
            result.append((word % BANKS, word >> 2, mask))
        return result


def cut_requests(points):
    indices = [shell_index(*point) for point in points]
    requests = []
    position = 0
    while position < len(indices):
        first = indices[position]

        # walk points outside the shell make no bank operation
        if first is None:
            position += 1
            continue

        limit = 4 if first % 2 == 0 else 3
        length = 1
        while length < limit and position + length < len(indices) and indices[position + length] == first + length:
            length += 1
        requests.append(Request(position, indices[position:position + length]))
        position += length
    return requests


def bank_operations(descriptors=RESET_DESCRIPTORS):
    # word operations per phase and bank, send reads plus accumulates
    table = []
    for phase in range(3):
        counts = [0] * BANKS
        for descriptor in descriptors[2 * phase:2 * phase + 2]:
            for request in cut_requests(walk(descriptor)):
                for bank, _, _ in request.operations():
                    counts[bank] += 1
        table.append(counts)
    return table


# FLITS

def pack_flit(values, phase, epoch, last):
    assert 1 <= len(values) <= 4
    payload = 0
    for k, value in enumerate(values):
        payload |= to_unsigned(value) << (32 * k)
    parity = bin(payload).count("1") & 1
    header = phase | (epoch << 2) | ((len(values) - 1) << 3) | (int(last) << 5) | (parity << 6)
    return (header << 128) | payload


def unpack_flit(flit):
    payload = flit & ((1 << 128) - 1)
    header = flit >> 128
    count = ((header >> 3) & 3) + 1
    return {
        "phase": header & 3,
        "epoch": (header >> 2) & 1,
        "count": count,
        "last": (header >> 5) & 1,
        "parity_ok": ((header >> 6) & 1) == (bin(payload).count("1") & 1),
        "values": [to_signed(payload >> (32 * k)) for k in range(count)],
    }


def make_flits(values, phase, epoch):
    flits = []
    for start in range(0, len(values), 4):
        chunk = values[start:start + 4]
        flits.append(pack_flit(chunk, phase, epoch, start + 4 >= len(values)))
    return flits


def flit_values(flits):
    values = []
    for flit in flits:
        values.extend(unpack_flit(flit)["values"])
    return values


# DRAIN BEATS

def drain_address(x, y, z0):
    return ((x & 15) << 8) | ((y & 15) << 4) | (z0 & 15)


def pack_beat(points):
    data = 0
    for k, value in enumerate(points):
        data |= to_unsigned(value) << (32 * k)
    return data


def unpack_beat(data):
    return [to_signed(data >> (32 * k)) for k in range(8)]


# SHELL STATE

class Shell:
    def __init__(self):
        self.values = [0] * SHELL_POINTS
        self.saturated = [False] * BANKS
        self.coordinate_errors = 0

    def add(self, index, value):
        bank = (index >> 1) % BANKS
        total, clipped = saturating_add(self.values[index], value)
        self.values[index] = total
        if clipped:
            self.saturated[bank] = True

    def spread(self, x, y, z, value):
        index = shell_index(x, y, z)
        if index is None:
            self.coordinate_errors += 1
            return False
        self.add(index, value)
        return True

    def send(self, descriptor):
        # read and clear in walk order
        values = []
        for point in walk(descriptor):
            index = shell_index(*point)
            if index is None:
                values.append(0)
                continue
            values.append(self.values[index])
            self.values[index] = 0
        return values

    def receive(self, descriptor, phase, values):
        points = walk(descriptor)
        assert len(values) == len(points)
        beats = {}
        for point, value in zip(points, values):
            index = shell_index(*point)
            if index is None:
                continue
            self.add(index, value)
            if final_phase(*point) != phase:
                continue

            # final accumulate returns the sum and clears the half
            total = self.values[index]
            self.values[index] = 0
            x, y, z = point
            key = (x, y, z & 8)
            if key not in beats:
                beats[key] = [0] * 8
            beats[key][z & 7] = total

        # beats leave in walk order of their first final point
        return [(drain_address(*key), pack_beat(points)) for key, points in beats.items()]

    def is_clear(self):
        return not any(self.values)


def fold(shell, inbound, epoch=0, descriptors=RESET_DESCRIPTORS):
    # inbound[phase] lists the neighbour's values in walk order
    outbound = []
    beats = []
    for phase in range(3):
        sent = shell.send(descriptors[2 * phase])
        outbound.append(make_flits(sent, phase, epoch))
        beats.append(shell.receive(descriptors[2 * phase + 1], phase, inbound[phase]))
    return outbound, beats


# CYCLE MODEL

NETWORK_CYCLES = 24           # flits and credits, each way
BANK_ARRIVAL = 3              # request register to arbitration
RETURN_AFTER_ARBITRATION = 4  # arbitration to the fold return register
WRITE_AFTER_ARBITRATION = 2   # arbitration to the end of the add stage
INBOUND_DELAY = 2             # inbound FIFO write, then read
PACK_DELAY = 1                # return register to outbound FIFO
BARRIER_DELAY = 2             # bank quiet flag, then the top register
DRAIN_DELAY = 2               # drain packer and output register
FIFO_FLITS = 64
OUTSTANDING_REQUESTS = 16
QUEUE_DEPTH = 8
APB_START_CYCLES = 26

CYCLE_ASSUMPTIONS = (
    "every node starts in the same cycle and has the same timing, so inbound traffic mirrors outbound",
    f"network {NETWORK_CYCLES} cycles each way for flits and credits, one flit and one credit a cycle",
    "fold read and accumulate sources issue at most one request a cycle each",
    f"read: {BANK_ARRIVAL} cycles to arbitration, {RETURN_AFTER_ARBITRATION} more to the fold return register (7 in all)",
    f"accumulate written back {WRITE_AFTER_ARBITRATION} cycles after arbitration",
    "each bank serves one operation a cycle, round robin between the two fold sources",
    f"queue depth {QUEUE_DEPTH}, {OUTSTANDING_REQUESTS} requests outstanding per source, {FIFO_FLITS}-flit FIFOs",
    f"inbound FIFO {INBOUND_DELAY} cycles, packer {PACK_DELAY}, barrier {BARRIER_DELAY}, drain {DRAIN_DELAY}",
    "spread sources quiet, drain_ready always high, no parity or epoch errors",
    f"start overhead: APB write {APB_START_CYCLES} cycles, overlapped with the quiet wait of 4 x QUEUE_DEPTH + 8",
)


class PhasePlan:
    def __init__(self, phase, descriptors, offset):
        send = walk(descriptors[2 * phase])
        receive = walk(descriptors[2 * phase + 1])
        assert len(send) == len(receive), "the cycle model mirrors the node, so both walks must match"
        self.offset = offset
        self.flits = (len(send) + 3) // 4
        self.reads = cut_requests(send)
        self.accumulates = cut_requests(receive)
        self.read_operations = [request.operations() for request in self.reads]
        self.accumulate_operations = [request.operations() for request in self.accumulates]

        # final accumulates return their sums to the drain packer
        self.final = []
        for request in self.accumulates:
            coordinates = receive[request.position:request.position + request.count]
            self.final.append(any(final_phase(*c) == phase for c in coordinates))

        # send points not in any request are ready at once
        self.returned = [0] * len(send)
        for request in self.reads:
            for k in range(request.count):
                self.returned[request.position + k] = None

        # an inbound slot is free once every request that starts in its flit has issued
        self.requests_before_flit = []
        for flit in range(self.flits):
            end = 4 * (flit + 1)
            self.requests_before_flit.append(sum(1 for request in self.accumulates if request.position < end))


def fold_cycles(descriptors=RESET_DESCRIPTORS):
    plans = []
    offset = 0
    for phase in range(3):
        plans.append(PhasePlan(phase, descriptors, offset))
        offset += plans[-1].flits
    total_flits = offset

    # bank queues, one per fold source, of [arrival cycle, phase, request]
    queues = [[deque(), deque()] for _ in range(BANKS)]
    priority = [0] * BANKS
    operations_left = [{}, {}]
    read_return = {}

    # credits and slots
    grant_cycle = []
    slot_busy = [False] * FIFO_FLITS
    freed = 0
    arrival = []

    send_phase = 0
    read_next = 0
    receive_phase = 0
    accumulate_next = 0
    phase_start = [1, None, None]
    last_write = [0, 0, 0]
    barrier = [None, None, None]
    last_drain = 0

    cycle = 0
    while barrier[2] is None:
        cycle += 1

        # credit grant, one a cycle, in one sequence over the phases
        if len(grant_cycle) < total_flits:
            slot = len(grant_cycle) % FIFO_FLITS
            if not slot_busy[slot]:
                slot_busy[slot] = True
                grant_cycle.append(cycle)

        # bank arbitration
        for bank in range(BANKS):
            source = priority[bank]
            if not (queues[bank][source] and queues[bank][source][0][0] <= cycle):
                source = 1 - source
            if not (queues[bank][source] and queues[bank][source][0][0] <= cycle):
                continue
            priority[bank] = 1 - source
            _, phase, number = queues[bank][source].popleft()
            operations_left[source][(phase, number)] -= 1
            finished = operations_left[source][(phase, number)] == 0
            if source == 0 and finished:
                returned = cycle + RETURN_AFTER_ARBITRATION
                read_return[(phase, number)] = returned
                request = plans[phase].reads[number]
                for k in range(request.count):
                    plans[phase].returned[request.position + k] = returned
            if source == 1:
                last_write[phase] = max(last_write[phase], cycle + WRITE_AFTER_ARBITRATION)
            if source == 1 and finished and plans[phase].final[number]:
                last_drain = max(last_drain, cycle + RETURN_AFTER_ARBITRATION + DRAIN_DELAY)

        # send read issue, with a place reserved in the outbound FIFO
        if send_phase < 3 and phase_start[send_phase] is not None and cycle >= phase_start[send_phase]:
            plan = plans[send_phase]
            request = plan.reads[read_next]
            operations = plan.read_operations[read_next]
            last_flit = plan.offset + (request.position + request.count - 1) // 4
            room = last_flit < len(arrival) + FIFO_FLITS
            outstanding = sum(1 for key in operations_left[0] if key not in read_return or read_return[key] > cycle)
            space = all(len(queues[bank][0]) < QUEUE_DEPTH for bank, _, _ in operations)
            if room and space and outstanding < OUTSTANDING_REQUESTS:
                operations_left[0][(send_phase, read_next)] = len(operations)
                for bank, _, _ in operations:
                    queues[bank][0].append([cycle + BANK_ARRIVAL, send_phase, read_next])
                read_next += 1
                if read_next == len(plan.reads):
                    send_phase += 1
                    read_next = 0

        # flit departure, which the mirrored neighbour sends us too
        sequence = len(arrival)
        if sequence < total_flits:
            phase = max(p for p in range(3) if plans[p].offset <= sequence)
            plan = plans[phase]
            flit = sequence - plan.offset
            positions = range(4 * flit, min(4 * flit + 4, len(plan.returned)))
            ready = all(plan.returned[p] is not None and plan.returned[p] + PACK_DELAY <= cycle for p in positions)
            credit = sequence < len(grant_cycle) and grant_cycle[sequence] + NETWORK_CYCLES <= cycle
            if ready and credit:
                arrival.append(cycle + NETWORK_CYCLES + INBOUND_DELAY)

        if receive_phase == 3 or phase_start[receive_phase] is None or cycle < phase_start[receive_phase]:
            continue
        plan = plans[receive_phase]

        # accumulate issue, strictly in phase order
        if accumulate_next < len(plan.accumulates):
            request = plan.accumulates[accumulate_next]
            operations = plan.accumulate_operations[accumulate_next]
            last_flit = plan.offset + (request.position + request.count - 1) // 4
            arrived = last_flit < len(arrival) and arrival[last_flit] <= cycle
            space = all(len(queues[bank][1]) < QUEUE_DEPTH for bank, _, _ in operations)
            if arrived and space:
                operations_left[1][(receive_phase, accumulate_next)] = len(operations)
                for bank, _, _ in operations:
                    queues[bank][1].append([cycle + BANK_ARRIVAL, receive_phase, accumulate_next])
                accumulate_next += 1

        # inbound slots are freed in credit order
        while freed - plan.offset < plan.flits:
            flit = freed - plan.offset
            arrived = freed < len(arrival) and arrival[freed] <= cycle
            if not arrived or plan.requests_before_flit[flit] > accumulate_next:
                break
            slot_busy[freed % FIFO_FLITS] = False
            freed += 1

        # barrier once every accumulate of the phase is written back
        issued = accumulate_next == len(plan.accumulates)
        pending = any(count for (phase, _), count in operations_left[1].items() if phase == receive_phase)
        if issued and not pending and cycle >= last_write[receive_phase] + BARRIER_DELAY:
            barrier[receive_phase] = cycle
            if receive_phase < 2:
                phase_start[receive_phase + 1] = cycle + 1
            receive_phase += 1
            accumulate_next = 0

    start_overhead = max(APB_START_CYCLES, 4 * QUEUE_DEPTH + 8)
    return {
        "first_departure": arrival[0] - INBOUND_DELAY - NETWORK_CYCLES,
        "last_departure": arrival[-1] - INBOUND_DELAY - NETWORK_CYCLES,
        "barriers": barrier,
        "last_accumulate": last_write[2],
        "last_drain": last_drain,
        "start_overhead": start_overhead,
        "from_last_spread": start_overhead + last_drain,
    }


# SUMMARY

def summary():
    coordinates = shell_coordinates()
    outside = sum(1 for c in coordinates if is_outside(*c))
    inside = sum(1 for c in coordinates if is_inside(*c))
    words = (SHELL_POINTS + 1) // 2
    last = word_location(SHELL_POINTS - 1)

    print("SHELL")
    print(f"shell points            {SHELL_POINTS}")
    print(f"outside points          {outside}")
    print(f"inside points           {inside}")
    print(f"index of (16,16,16)     {shell_index(16, 16, 16)}")
    print(f"words used              {words} of {BANKS * SRAMS_PER_BANK * WORDS_PER_SRAM}")
    print(f"highest bank address    {last['address']} (SRAM {last['sram']}, row {last['row']})")

    print()
    print("FOLD PHASES")
    print("phase  send points  read requests  accumulate requests  flits each way  drain beats  final points")
    operations = bank_operations()
    shell = Shell()
    for phase in range(3):
        send = RESET_DESCRIPTORS[2 * phase]
        receive = RESET_DESCRIPTORS[2 * phase + 1]
        points = len(walk(send))
        reads = len(cut_requests(walk(send)))
        accumulates = len(cut_requests(walk(receive)))
        flits = len(make_flits([0] * points, phase, 0))
        finals = sum(1 for c in walk(receive) if final_phase(*c) == phase)
        beats = len(shell.receive(receive, phase, [0] * len(walk(receive))))
        print(f"{PHASE_NAMES[phase]:5}  {points:11}  {reads:13}  {accumulates:19}  {flits:14}  {beats:11}  {finals:12}")

    print()
    print("BANK OPERATIONS (send reads plus accumulates)")
    print("phase  bank 0  bank 1  bank 2  bank 3  busiest")
    for phase in range(3):
        counts = operations[phase]
        cells = "".join(f"{count:8}" for count in counts)
        print(f"{PHASE_NAMES[phase]:5}{cells}  {max(counts):7}")
    per_bank = [sum(operations[phase][bank] for phase in range(3)) for bank in range(BANKS)]
    cells = "".join(f"{count:8}" for count in per_bank)
    print(f"total{cells}  {max(per_bank):7}")
    print(f"sum of per-phase busiest banks  {sum(max(counts) for counts in operations)}")

    print()
    print("CYCLE MODEL")
    for assumption in CYCLE_ASSUMPTIONS:
        print(f"- {assumption}")
    timing = fold_cycles()
    print(f"first flit departs              {timing['first_departure']}")
    previous = 0
    for phase in range(3):
        barrier = timing["barriers"][phase]
        busiest = max(operations[phase])
        print(f"barrier {PHASE_NAMES[phase]}                       {barrier} (phase {barrier - previous} cycles, busiest bank {busiest})")
        previous = barrier
    print(f"last flit departs               {timing['last_departure']}")
    print(f"start to last accumulate        {timing['last_accumulate']}")
    print(f"start to last drain beat        {timing['last_drain']}")
    print(f"last spread point to last beat  {timing['from_last_spread']} (start overhead {timing['start_overhead']})")


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1] == "summary":
        summary()
    else:
        print("usage: python3 model/hfu_model.py summary", file=sys.stderr)
        sys.exit(2)
