import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from efpga_model import (  # noqa: E402
    Config,
    Fabric,
    NETWORK_INPUT_NETS,
    RING_BYTES,
    element_index,
    from_bitstream,
    resolve,
    ring_image,
    run,
    to_bitstream,
)
from routing import CONSTANT_ONE, INVERTER, Router, port_word  # noqa: E402


def bit(value, index):
    return (value >> index) & 1


def only_bit(data):
    """The (byte index, bit) of the single set bit of a bitstream."""
    found = [(k, b) for k, byte in enumerate(data) for b in range(8) if bit(byte, b)]
    assert len(found) == 1, found
    return found[0]


def first_rise(values, index):
    return next(k for k, value in enumerate(values) if bit(value, index))


# BITSTREAM

def test_round_trip_from_config():
    generator = random.Random(11)
    config = Config()
    for tile in config.tiles:
        for cluster in tile.clusters:
            for element in cluster:
                element.lut = generator.randrange(1 << 16)
                element.inputs = [generator.randrange(32) for _ in range(4)]
                element.status = generator.randrange(2)
        tile.switches = [[generator.randrange(4) for _ in range(4)] for _ in range(128)]
    spine = config.spine
    spine.down_link = [[generator.randrange(8) for _ in range(64)] for _ in range(8)]
    spine.soc_out = [generator.randrange(8) for _ in range(128)]
    spine.bram = [[generator.randrange(8) for _ in range(6)] for _ in range(8)]

    data = to_bitstream(config)
    assert len(data) == RING_BYTES == 6018
    assert from_bitstream(data) == config


def test_round_trip_from_bytes():
    generator = random.Random(12)
    data = bytes(generator.randrange(256) for _ in range(RING_BYTES))
    assert to_bitstream(from_bitstream(data)) == data


def test_bit_positions():
    # Tile 0, cluster 0, element 0, lut[0]: segment bit 0, position 0, lane 0, byte 6017
    config = Config()
    config.element(0, 0, 0).lut = 1
    assert only_bit(to_bitstream(config)) == (6017, 0)

    # Tile 0, cluster 0, element 3, lut[1]: bit 8 + 3 = 11, position 1, lane 3
    config = Config()
    config.element(0, 0, 3).lut = 2
    assert only_bit(to_bitstream(config)) == (6016, 3)

    # Tile 0, cluster 0, element 2, input 1 select bit 0: f = 16 + 5 = 21, bit 170, position 21, lane 2
    config = Config()
    config.element(0, 0, 2).inputs[1] = 1
    assert only_bit(to_bitstream(config)) == (5996, 2)

    # Tile 3, cluster 5, element 6, input 3 select bit 4: f = 16 + 15 + 4 = 35,
    # bit 5 * 296 + 8 * 35 + 6 = 1766, position 2160 + 220 = 2380, lane 6
    config = Config()
    config.element(3, 5, 6).inputs[3] = 16
    assert only_bit(to_bitstream(config)) == (6017 - 2380, 6)

    # Tile 1, down level 2 element 7 (switch 55), output 3 bit 1:
    # bit 4736 + 8 * 55 + 7 = 5183, position 720 + 647 = 1367, lane 7
    config = Config()
    config.tiles[1].switches[55][3] = 2
    assert only_bit(to_bitstream(config)) == (4650, 7)

    # Spine A, tile (3, 0) down_link[0] select bit 0: position 2880, lane 0
    config = Config()
    config.spine.down_link[3][0] = 1
    assert only_bit(to_bitstream(config)) == (3137, 0)

    # Spine A, tile (0, 0) down_link[63] select bit 2: bit 3 * 210 + 189 + 2 = 821, position 2982, lane 5
    config = Config()
    config.spine.down_link[0][63] = 4
    assert only_bit(to_bitstream(config)) == (3035, 5)

    # Spine A, block RAM 2 read enable select bit 1: bit 2 * 210 + 192 + 15 + 1 = 628, position 2958, lane 4
    config = Config()
    config.spine.bram[2][5] = 2
    assert only_bit(to_bitstream(config)) == (3059, 4)

    # Spine B, tile (2, 1) down_link[10] select bit 0: bit 210 + 30 = 240, position 5889 + 30, lane 0
    config = Config()
    config.spine.down_link[6][10] = 1
    assert only_bit(to_bitstream(config)) == (6017 - 5919, 0)

    # Spine B, soc_out[64] select bit 0: bit 840, position 5994, lane 0
    config = Config()
    config.spine.soc_out[64] = 1
    assert only_bit(to_bitstream(config)) == (23, 0)

    # Spine B, soc_out[127] select bit 2: bit 1031, position 6017, lane 7, the first byte sent
    config = Config()
    config.spine.soc_out[127] = 4
    assert only_bit(to_bitstream(config)) == (0, 7)

    # Tile 7, cluster 15, element 7 status: bit 15 * 296 + 288 + 7 = 4735, position 5169 + 591 = 5760, lane 7
    config = Config()
    config.element(7, 15, 7).status = 1
    assert only_bit(to_bitstream(config)) == (257, 7)


def test_ring_image_carries_state():
    generator = random.Random(13)
    config = from_bitstream(bytes(generator.randrange(256) for _ in range(RING_BYTES)))
    fabric = Fabric(config)
    for _ in range(7):
        fabric.step(generator.getrandbits(128))
    state = fabric.element_state()

    captured = from_bitstream(ring_image(config, state))
    for t in range(8):
        for c in range(16):
            for e in range(8):
                assert captured.element(t, c, e).status == bit(state, element_index(t, c, e))
                captured.element(t, c, e).status = config.element(t, c, e).status
    assert captured == config


# REACHABILITY

def test_turned_links_match_plan():
    router = Router()
    for quad in range(4):
        for source_cluster in range(4 * quad, 4 * quad + 4):
            for e in range(8):
                first = 2 * ((e + 4) % 6)
                for cluster in range(4 * quad, 4 * quad + 4):
                    for s in range(12):
                        paths = router.net_paths(0, NETWORK_INPUT_NETS[cluster][s], ("element", source_cluster, e))
                        short = any(len(path) == 2 for path in paths)
                        assert short == (s in (first, first + 1)), (source_cluster, e, cluster, s)


def test_up_links_match_plan():
    router = Router()
    for quad in range(4):
        for e in range(8):
            expected = set(range(6 * e, 6 * e + 6))
            if e % 2 == 0:
                expected.add(48 + 4 * quad + e // 2)
            for cluster in range(4 * quad, 4 * quad + 4):
                reached = {j for j in range(64) if router.up_link_route(0, cluster, e, j) is not None}
                assert reached == expected, (cluster, e)


def test_down_links_match_plan():
    router = Router()
    for j in range(64):
        for cluster in range(16):
            reached = router.tile_route(0, ("down", j), cluster, 0, 0) is not None
            assert reached == (cluster // 4 in (j % 4, (j + 1) % 4)), (j, cluster)


def test_every_element_reaches_every_cluster():
    router = Router()
    for source_cluster in range(16):
        for e in range(8):
            for cluster in range(16):
                assert router.tile_route(0, ("element", source_cluster, e), cluster, 0, 0) is not None


def test_permuted_switches_reach_every_source_once():
    # Every switch passing its four inputs to its four outputs in some order gives each element
    # output and each down-link exactly one of the tile's 192 network inputs.
    generator = random.Random(15)
    config = Config()
    for s in range(128):
        order = list(range(4))
        generator.shuffle(order)
        config.tiles[0].switches[s] = order
    reached = [resolve(config, 0, net) for nets in NETWORK_INPUT_NETS for net in nets]
    sources = [("element", c, e) for c in range(16) for e in range(8)] + [("down", j) for j in range(64)]
    assert sorted(reached) == sorted(sources)


# SPINE SELECTS

def test_down_link_selects_match_plan():
    # (tile, j, select, source tile, up-link) read off the plan's down-link table
    cases = [
        (0, 5, 0, 4, 5),
        (6, 20, 1, 7, 20),
        (6, 21, 2, 3, 21),
        (1, 10, 6, 3, 10),
        (1, 40, 6, 7, 8),
        (1, 41, 7, 6, 9),
        (5, 11, 7, 6, 11),
    ]
    for tile, j, select, source_tile, up_link in cases:
        router = Router()
        router.set_lut(source_tile, 0, up_link // 6, CONSTANT_ONE)
        router.element_to_up_link(source_tile, 0, up_link // 6, up_link)
        router.set_down_link(tile, j, select)
        cluster = 4 * (j % 4)
        router.buffer(tile, cluster, 0)
        router.down_link_to_element(tile, j, cluster, 0)
        router.park()
        states = [state for _, state in run(router.config, [0] * 6)]
        assert first_rise(states, element_index(tile, cluster, 0)) == 4, (tile, j, select)

    router = Router()
    router.set_down_link(7, 2, 5)
    router.buffer(7, 8, 0)
    router.down_link_to_element(7, 2, 8, 0)
    router.park()
    states = [state for _, state in run(router.config, [1 << 66] * 5)]
    assert first_rise(states, element_index(7, 8, 0)) == 3


def test_soc_out_selects_match_plan():
    # (soc_out bit, select, source tile, up-link) read off the plan's soc_out table
    cases = [
        (10, 0, 0, 10),
        (70, 1, 0, 6),
        (75, 2, 5, 11),
        (12, 3, 5, 12),
        (20, 6, 2, 20),
        (100, 6, 7, 4),
    ]
    for out_bit, select, source_tile, up_link in cases:
        router = Router()
        router.set_lut(source_tile, 1, up_link // 6, CONSTANT_ONE)
        router.element_to_up_link(source_tile, 1, up_link // 6, up_link)
        router.set_soc_out(out_bit, select)
        router.park()
        outputs = [out for out, _ in run(router.config, [0] * 4)]
        assert outputs[2] == 1 << out_bit, (out_bit, select)

    # (soc_out bit, select, block RAM)
    read_cases = [(30, 4, 0), (95, 5, 1), (5, 7, 2), (96, 7, 3)]
    for bram in range(4):
        router = Router()
        si_driven_bram(router, bram)
        for out_bit, select, _ in read_cases:
            router.set_soc_out(out_bit, select)
        router.park()
        words = [port_word(write_enable=1, mask=0xFF, data=(1 << 64) - 1), port_word(read_enable=1), 0, 0]
        outputs = [out for out, _ in run(router.config, words)]
        expected = sum(1 << out_bit for out_bit, _, source in read_cases if source == bram)
        assert outputs[3] == expected, bram


def test_bram_groups_match_plan():
    # Block RAM 5 stands under column 2: groups up(2, 0), up(2, 1), up(3, 0), up(3, 1)
    for select, tile in [(0, 2), (1, 6), (2, 3), (3, 7)]:
        router = Router()
        router.set_lut(tile, 0, 2, CONSTANT_ONE)
        router.element_to_up_link(tile, 0, 2, 16)
        router.set_field(5, "write_enable", select)
        router.set_field(5, "write_data", 6)
        router.set_field(5, "byte_mask", 6)
        router.set_field(5, "write_address", 7)
        router.park()
        fabric = Fabric(router.config)
        fabric.step(0)
        fabric.step(0)
        assert fabric.memory[5][0] == 0
        fabric.step(0)
        assert fabric.memory[5][0] == (1 << 64) - 1
        assert all(fabric.memory[b][0] == 0 for b in range(8) if b != 5)

    for select, word in [(4, 1 << 16), (5, 1 << 80)]:
        router = Router()
        router.set_field(5, "write_enable", select)
        router.set_field(5, "write_data", 6)
        router.set_field(5, "byte_mask", 6)
        router.set_field(5, "write_address", 7)
        router.park()
        fabric = Fabric(router.config)
        fabric.step(word)
        fabric.step(0)
        assert fabric.memory[5][0] == (1 << 64) - 1


# FABRIC TIMING

def test_in_tile_hop_is_one_edge():
    router = Router()
    router.set_lut(3, 2, 5, INVERTER)
    router.connect(3, 2, 5, 2, 5)
    destinations = [(2, 1), (3, 7), (13, 0), (9, 4)]
    for cluster, element in destinations:
        router.buffer(3, cluster, element)
        router.connect(3, 2, 5, cluster, element)
    router.park()

    states = [state for _, state in run(router.config, [0] * 8)]
    source = element_index(3, 2, 5)
    for k in range(8):
        assert bit(states[k], source) == (k + 1) % 2
        for cluster, element in destinations:
            expected = bit(states[k - 1], source) if k else 0
            assert bit(states[k], element_index(3, cluster, element)) == expected


def test_cross_tile_hop_is_four_edges():
    router = Router()
    for source in range(8):
        router.set_lut(source, 0, 0, CONSTANT_ONE)
        for tile in range(8):
            if tile != source:
                router.buffer(tile, source, 3)
                router.element_to_element(source, 0, 0, tile, source, 3)
    router.park()

    states = [state for _, state in run(router.config, [0] * 6)]
    for source in range(8):
        assert first_rise(states, element_index(source, 0, 0)) == 0
        for tile in range(8):
            if tile != source:
                assert first_rise(states, element_index(tile, source, 3)) == 4, (source, tile)


def test_soc_port_latencies():
    router = Router()
    router.buffer(5, 9, 2)
    router.soc_in_to_element(70, 5, 9, 2)
    router.element_to_soc_out(5, 9, 2, 12)
    router.park()

    words = [0] * 4 + [1 << 70] * 8
    trace = run(router.config, words)
    element_rise = first_rise([state for _, state in trace], element_index(5, 9, 2))
    output_rise = first_rise([out for out, _ in trace], 12)
    assert element_rise == 4 + 3
    assert output_rise == element_rise + 2
    assert all(out & ~(1 << 12) == 0 for out, _ in trace)


# BLOCK RAM

def si_driven_bram(router, bram):
    router.set_field(bram, "write_data", 5)
    for name in ("write_address", "read_address", "write_enable", "read_enable", "byte_mask"):
        router.set_field(bram, name, 4)


def test_bram_read_is_five_edges_element_to_element():
    router = Router()
    router.set_field(2, "write_data", 4)
    router.set_field(2, "write_address", 4)
    router.set_field(2, "write_enable", 4)
    router.set_field(2, "byte_mask", 6)
    router.set_field(2, "read_enable", 6)
    router.buffer(1, 2, 1)
    router.soc_in_to_element(40, 1, 2, 1)
    assert router.element_to_bram(1, 2, 1, 2, "read_address", 0) == 8
    router.buffer(1, 4, 0)
    router.bram_to_element(2, 16, 1, 4, 0)
    router.bram_to_soc_out(2, 16)
    router.park()

    # Word 1 gets bits 0 and 16 from the soc_in registers, then the element selects address 1
    words = [1 | 1 << 16] + [0] * 4 + [1 << 40] * 12
    trace = run(router.config, words)
    states = [state for _, state in trace]
    outputs = [out for out, _ in trace]
    reader = first_rise(states, element_index(1, 2, 1))
    receiver = first_rise(states, element_index(1, 4, 0))
    assert reader == 5 + 3
    assert receiver - reader == 5
    assert first_rise(outputs, 16) - reader == 3


def test_bram_write_to_read_is_six_edges():
    router = Router()
    router.set_field(3, "write_address", 7)
    router.set_field(3, "read_address", 7)
    router.set_field(3, "write_enable", 4)
    router.set_field(3, "read_enable", 6)
    router.set_field(3, "byte_mask", 6)
    router.buffer(5, 8, 0)
    router.soc_in_to_element(70, 5, 8, 0)
    assert router.element_to_bram(5, 8, 0, 3, "write_data", 3) == 3
    router.buffer(5, 15, 1)
    router.bram_to_element(3, 3, 5, 15, 1)
    router.park()

    # The element rises after edge 5 and its up-link after edge 6, so the write comes at edge 7
    words = [0, 0] + [1 << 70] * 4 + [1 << 70 | 1 << 16] + [1 << 70] * 8
    states = [state for _, state in run(router.config, words)]
    writer = first_rise(states, element_index(5, 8, 0))
    receiver = first_rise(states, element_index(5, 15, 1))
    assert writer == 5
    assert receiver - writer == 6


def test_same_address_read_and_write_returns_zeros():
    router = Router()
    si_driven_bram(router, 0)
    for j in range(64):
        router.bram_to_soc_out(0, j)
    router.park()

    first = 0x0123456789ABCDEF
    second = 0xFEDCBA9876543210
    words = [
        port_word(write_address=5, write_enable=1, mask=0xFF, data=first),
        port_word(read_address=5, read_enable=1),
        port_word(write_address=5, read_address=5, write_enable=1, read_enable=1, mask=0xFF, data=second),
        port_word(read_address=5, read_enable=1),
        port_word(write_address=6, read_address=5, write_enable=1, read_enable=1, mask=0xFF, data=first),
        0,
        0,
    ]
    fabric = Fabric(router.config)
    outputs = []
    for word in words:
        fabric.step(word)
        outputs.append(fabric.soc_out())
    assert outputs[:3] == [0, 0, 0]
    assert outputs[3] == first
    assert outputs[4] == 0
    assert outputs[5] == second
    assert outputs[6] == second
    assert fabric.memory[0][5] == second
    assert fabric.memory[0][6] == first


def test_byte_mask():
    router = Router()
    si_driven_bram(router, 1)
    for j in range(64):
        router.bram_to_soc_out(1, 64 + j)
    router.park()

    words = [
        port_word(write_address=9, write_enable=1, mask=0x0F, data=(1 << 64) - 1),
        port_word(write_address=9, write_enable=1, mask=0xA0, data=0x1122334455667788),
        port_word(read_address=9, read_enable=1),
        0,
        0,
    ]
    outputs = [out for out, _ in run(router.config, words)]
    assert outputs[4] >> 64 == 0x11003300FFFFFFFF


def test_read_data_holds_without_read_enable():
    router = Router()
    si_driven_bram(router, 0)
    for j in range(64):
        router.bram_to_soc_out(0, j)
    router.park()

    words = [
        port_word(write_address=3, write_enable=1, mask=0xFF, data=0xAB),
        port_word(read_address=3, read_enable=1),
        port_word(write_address=3, write_enable=1, mask=0xFF, data=0xCD),
        port_word(read_address=4),
        0,
        0,
    ]
    outputs = [out for out, _ in run(router.config, words)]
    assert outputs[3:] == [0xAB, 0xAB, 0xAB]


def test_unrouted_macro_stays_quiet():
    router = Router()
    router.park()
    generator = random.Random(14)
    trace = run(router.config, [generator.getrandbits(128) for _ in range(10)])
    assert all(out == 0 and state == 0 for out, state in trace)


if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name} {type(error).__name__} {error}")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)
