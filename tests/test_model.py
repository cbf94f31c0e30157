import os
import random
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import hfu_model as model

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def slab(axis, low, high, owned_axes):
    points = set()
    for x in range(19):
        for y in range(19):
            for z in range(19):
                point = (x, y, z)
                if not low <= point[axis] <= high:
                    continue
                if any(point[a] > 15 for a in owned_axes):
                    continue
                points.add(point)
    return points


# GEOMETRY

@test
def shell_counts():
    coordinates = model.shell_coordinates()
    assert None not in coordinates
    assert len(coordinates) == 4662
    assert sum(1 for c in coordinates if model.is_outside(*c)) == 2763
    assert sum(1 for c in coordinates if model.is_inside(*c)) == 1899
    assert model.shell_index(16, 16, 16) == 3899


@test
def shell_order_and_membership():
    previous = -1
    for x in range(32):
        for y in range(32):
            for z in range(32):
                index = model.shell_index(x, y, z)
                expected = max(x, y, z) <= 18 and (max(x, y, z) >= 16 or min(x, y, z) < 3)
                assert (index is not None) == expected, (x, y, z)
                if index is None:
                    continue
                assert index == previous + 1, (x, y, z, index)
                previous = index


@test
def word_mapping():
    assert model.word_location(3579) == {"word": 1789, "half": 1, "bank": 1, "address": 447, "sram": 3, "row": 63}
    last = model.word_location(4661)
    assert last["word"] == 2330
    assert last["address"] == 582
    assert last["sram"] == 4
    words = set(model.word_location(i)["word"] for i in range(4662))
    assert len(words) == 2331


# ARITHMETIC

@test
def saturation():
    assert model.saturating_add(5, -7) == (-2, False)
    assert model.saturating_add(0x7FFFFFFF, 1) == (0x7FFFFFFF, True)
    assert model.saturating_add(-0x80000000, -1) == (-0x80000000, True)
    assert model.saturating_add(0x7FFFFFFF, -0x80000000) == (-1, False)

    # contributions of one sign clip at the rail and flag only their bank
    shell = model.Shell()
    for _ in range(3):
        shell.spread(16, 0, 0, 0x40000000)
    assert shell.values[3579] == 0x7FFFFFFF
    assert shell.saturated == [False, True, False, False]


# DESCRIPTORS

@test
def reset_walks():
    walks = [model.walk(d) for d in model.RESET_DESCRIPTORS]
    assert [len(w) for w in walks] == [1083, 1083, 912, 912, 768, 768]
    assert set(walks[0]) == slab(0, 16, 18, ())
    assert set(walks[1]) == slab(0, 0, 2, ())
    assert set(walks[2]) == slab(1, 16, 18, (0,))
    assert set(walks[3]) == slab(1, 0, 2, (0,))
    assert set(walks[4]) == slab(2, 16, 18, (0, 1))
    assert set(walks[5]) == slab(2, 0, 2, (0, 1))

    # sender and receiver walk the same shape, one block apart
    for phase in range(3):
        for sent, received in zip(walks[2 * phase], walks[2 * phase + 1]):
            difference = [s - r for s, r in zip(sent, received)]
            expected = [0, 0, 0]
            expected[phase] = 16
            assert difference == expected


@test
def descriptor_wrap():
    descriptor = model.Descriptor((30, 0, 31), model.Loop(2, 1, -3), model.Loop(0, 0, 0), model.Loop(1, 1, -2))
    assert model.walk(descriptor) == [(30, 0, 31), (30, 0, 0), (30, 0, 1), (31, 0, 31), (31, 0, 0), (31, 0, 1)]


@test
def descriptor_packing():
    descriptor = model.RESET_DESCRIPTORS[0]
    assert model.pack_loop(model.Loop(18, 1, -19)) == 0xB432
    assert model.pack_descriptor(descriptor) == 0x7A115A195A194000
    registers = model.descriptor_registers(0, descriptor)
    assert registers == {0x100: 0x4000, 0x104: 0x2D0112, 0x108: 0x2D0112, 0x10C: 0x3D0102}

    bus = model.pack_descriptor_bus(model.RESET_DESCRIPTORS)
    assert bus < 1 << 378
    all_registers = {}
    for n, descriptor in enumerate(model.RESET_DESCRIPTORS):
        field = (bus >> (63 * n)) & ((1 << 63) - 1)
        assert model.unpack_descriptor(field) == descriptor
        all_registers.update(model.descriptor_registers(n, descriptor))
        assert model.descriptor_from_registers(n, all_registers) == descriptor


# REQUESTS

@test
def request_cutting():
    counts = []
    for phase in range(3):
        for descriptor in model.RESET_DESCRIPTORS[2 * phase:2 * phase + 2]:
            points = model.walk(descriptor)
            requests = model.cut_requests(points)
            counts.append(len(requests))
            assert sum(r.count for r in requests) == len(points)
            for request in requests:
                words = request.words()
                assert 1 <= request.count <= (4 if request.indices[0] % 2 == 0 else 3)
                assert request.indices == list(range(request.indices[0], request.indices[0] + request.count))
                assert len(words) <= 2 and words[-1] - words[0] <= 1
                banks = [bank for bank, _, _ in request.operations()]
                assert len(set(banks)) == len(banks)
    assert counts == [271, 271, 240, 240, 256, 256]

    # the first phase z receive flit spans three words, so it is cut
    first = model.cut_requests(model.walk(model.RESET_DESCRIPTORS[5]))[:2]
    assert [r.indices for r in first] == [[0, 1, 2], [19, 20, 21]]


@test
def busiest_bank():
    table = model.bank_operations()
    assert [max(counts) for counts in table] == [272, 252, 269]
    assert [sum(counts) for counts in table] == [2 * 542, 2 * 16 * 29, 2 * 256 * 2]


# FLITS

@test
def flit_format():
    flit = model.pack_flit([1, -1, 0x12345679], 2, 1, True)
    assert flit & 0xFFFFFFFF == 1
    assert (flit >> 32) & 0xFFFFFFFF == 0xFFFFFFFF
    assert (flit >> 96) & 0xFFFFFFFF == 0
    assert (flit >> 128) & 3 == 2
    assert (flit >> 130) & 1 == 1
    assert (flit >> 131) & 3 == 2
    assert (flit >> 133) & 1 == 1
    assert bin(flit & ((1 << 128) - 1)).count("1") == 47
    assert (flit >> 134) & 1 == 1
    assert flit >> 135 == 0
    fields = model.unpack_flit(flit)
    assert fields["values"] == [1, -1, 0x12345679]
    assert fields["parity_ok"]
    assert not model.unpack_flit(flit ^ (1 << 77))["parity_ok"]


@test
def flit_counts():
    counts = []
    for phase in range(3):
        points = len(model.walk(model.RESET_DESCRIPTORS[2 * phase]))
        flits = model.make_flits(list(range(points)), phase, 0)
        counts.append(len(flits))
        assert [model.unpack_flit(f)["last"] for f in flits].count(1) == 1
        assert model.unpack_flit(flits[-1])["last"] == 1
        assert model.flit_values(flits) == list(range(points))
    assert counts == [271, 228, 192]
    assert model.unpack_flit(model.make_flits([0] * 1083, 0, 0)[-1])["count"] == 3


# FOLD

def random_shell(generator, scale):
    shell = model.Shell()
    contributions = []
    for _ in range(20000):
        point = tuple(generator.randrange(20) for _ in range(3))
        value = generator.randrange(-scale, scale)
        if shell.spread(*point, value):
            contributions.append((point, value))
    return shell, contributions


@test
def torus_fold():
    # 16 nodes as a 4 x 2 x 2 torus; grid memory adds the drain beats
    generator = random.Random(7)
    shape = (4, 2, 2)
    nodes = {}
    expected = {}
    for a in range(shape[0]):
        for b in range(shape[1]):
            for c in range(shape[2]):
                shell, contributions = random_shell(generator, 1 << 20)
                nodes[(a, b, c)] = shell
                for (x, y, z), value in contributions:
                    key = ((16 * a + x) % 64, (16 * b + y) % 32, (16 * c + z) % 32)
                    expected[key] = expected.get(key, 0) + value

    grid = {}
    beat_counts = [0, 0, 0]
    for phase in range(3):
        sent = {}
        for key, shell in nodes.items():
            values = shell.send(model.RESET_DESCRIPTORS[2 * phase])
            sent[key] = model.make_flits(values, phase, 1)
        for key, shell in nodes.items():
            source = list(key)
            source[phase] = (source[phase] - 1) % shape[phase]
            inbound = model.flit_values(sent[tuple(source)])
            beats = shell.receive(model.RESET_DESCRIPTORS[2 * phase + 1], phase, inbound)
            beat_counts[phase] += len(beats)
            for address, data in beats:
                x = 16 * key[0] + (address >> 8)
                y = 16 * key[1] + ((address >> 4) & 15)
                z0 = 16 * key[2] + (address & 15)
                for k, value in enumerate(model.unpack_beat(data)):
                    grid[(x, y, z0 + k)] = grid.get((x, y, z0 + k), 0) + value

    assert beat_counts == [16 * 78, 16 * 96, 16 * 256]
    for key in set(grid) | set(expected):
        assert grid.get(key, 0) == expected.get(key, 0), key
    for shell in nodes.values():
        assert shell.is_clear()
        assert not any(shell.saturated)


@test
def single_node_fold():
    generator = random.Random(11)
    shell, _ = random_shell(generator, 1 << 16)
    inbound = [[generator.randrange(-1000, 1000) for _ in model.walk(model.RESET_DESCRIPTORS[2 * p + 1])] for p in range(3)]
    before = list(shell.values)
    outbound, beats = model.fold(shell, inbound, epoch=1)
    assert [len(f) for f in outbound] == [271, 228, 192]
    assert [len(b) for b in beats] == [78, 96, 256]
    assert shell.is_clear()

    # phase x sends the outside x slab as it stood after spreading
    sent_x = model.flit_values(outbound[0])
    assert sent_x == before[3579:4662]
    assert all(model.unpack_flit(f)["epoch"] == 1 for f in outbound[2])

    # phase y carries what phase x added: (0, 16, 0) is index 304
    assert model.flit_values(outbound[1])[0] == before[304] + inbound[0][304]

    # first beats are in walk order with their addresses
    assert [address for address, _ in beats[0][:3]] == [0x030, 0x038, 0x040]
    first = model.unpack_beat(beats[0][0][1])
    assert first[:3] == [0, 0, 0]
    index = model.shell_index(0, 3, 3)
    assert first[3] == before[index] + inbound[0][index]
    assert [address for address, _ in beats[2][:2]] == [0x000, 0x010]
    last = model.unpack_beat(beats[2][0][1])
    assert last[3:] == [0] * 5


@test
def cycle_model_within_budget():
    timing = model.fold_cycles()
    assert timing["barriers"][0] < timing["barriers"][1] < timing["barriers"][2]
    assert timing["from_last_spread"] <= 1200


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
