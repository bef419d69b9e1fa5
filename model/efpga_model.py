import copy
from dataclasses import dataclass, field

# SIZES
TILES = 8
CLUSTERS = 16
ELEMENTS_PER_CLUSTER = 8
ELEMENT_INPUTS = 4
NETWORK_INPUTS = 12
SWITCHES = 128
LINKS = 64
SOC_BITS = 128
BRAMS = 8
BRAM_WORDS = 128
WORD_MASK = (1 << 64) - 1

ELEMENTS_PER_TILE = CLUSTERS * ELEMENTS_PER_CLUSTER
ELEMENTS = TILES * ELEMENTS_PER_TILE

TILE_POSITIONS = 720
SPINE_POSITIONS = 129
RING_BYTES = 8 * TILE_POSITIONS + 2 * SPINE_POSITIONS

# INPUT SELECTS
ELEMENT_SELECT = 12
ZERO_SELECT = 20

# SWITCH NUMBERING
UP1 = 0
UP2 = 32
DOWN2 = 48
DOWN1 = 80

# BRAM FIELDS
FIELDS = ("write_data", "byte_mask", "write_address", "read_address", "write_enable", "read_enable")
FIELD_WIDTH = {"write_data": 64, "byte_mask": 8, "write_address": 7, "read_address": 7, "write_enable": 1, "read_enable": 1}
FIELD_LOW = {"write_data": 0, "byte_mask": 24, "write_address": 0, "read_address": 8, "write_enable": 16, "read_enable": 17}
ALL_ONES = 6
ALL_ZEROS = 7


def tile_at(column, row):
    return 4 * row + column


def tile_column(tile):
    return tile % 4


def tile_row(tile):
    return tile // 4


def element_index(tile, cluster, element):
    return ELEMENTS_PER_TILE * tile + ELEMENTS_PER_CLUSTER * cluster + element


# TILE NETWORK WIRING
# Nets are ("element", cluster, element), ("down", j) or ("switch", index, output).

def _build_switch_inputs():
    inputs = [None] * SWITCHES

    up1_links = [[None] * 16 for _ in range(4)]
    turned1 = [[None] * 16 for _ in range(4)]
    for quad in range(4):
        for s in range(8):
            index = UP1 + 8 * quad + s
            inputs[index] = [("element", 4 * quad + i, s) for i in range(4)]
            for output in range(4):
                if output < 2:
                    up1_links[quad][2 * s + output] = ("switch", index, output)
                else:
                    turned1[quad][2 * s + output - 2] = ("switch", index, output)

    turned2 = [None] * 64
    for n in range(16):
        index = UP2 + n
        inputs[index] = [up1_links[i][n] for i in range(4)]
        for output in range(4):
            turned2[4 * n + output] = ("switch", index, output)

    down2_links = [[None] * 32 for _ in range(4)]
    for p in range(32):
        index = DOWN2 + p
        inputs[index] = [turned2[p], turned2[p + 32], ("down", p), ("down", p + 32)]
        for output in range(4):
            if output < 2:
                down2_links[p % 4][2 * (p // 4) + output] = ("switch", index, output)
            else:
                down2_links[(p + 1) % 4][16 + 2 * (p // 4) + output - 2] = ("switch", index, output)

    network_inputs = [[None] * NETWORK_INPUTS for _ in range(CLUSTERS)]
    for quad in range(4):
        level_links = down2_links[quad] + turned1[quad]
        assert None not in level_links
        for s in range(12):
            index = DOWN1 + 12 * quad + s
            inputs[index] = [level_links[12 * i + s] for i in range(4)]
            for output in range(4):
                network_inputs[4 * quad + output][s] = ("switch", index, output)

    up_links = [None] * LINKS
    for n in range(16):
        for output in range(3):
            up_links[3 * n + output] = turned2[4 * n + output]
    for quad in range(4):
        for k in range(4):
            up_links[48 + 4 * quad + k] = up1_links[quad][4 * k + 1]

    return inputs, network_inputs, up_links


SWITCH_INPUTS, NETWORK_INPUT_NETS, UP_LINK_NETS = _build_switch_inputs()


def element_input_net(cluster, select):
    if select < ELEMENT_SELECT:
        return NETWORK_INPUT_NETS[cluster][select]
    if select < ZERO_SELECT:
        return ("element", cluster, select - ELEMENT_SELECT)
    return ("zero",)


# SPINE WIRING
# Sources are ("up", tile, j), ("rd", bram, j) or ("si", bit).

def down_link_source(tile, j, select):
    column = tile_column(tile)
    row = tile_row(tile)
    if select == 0:
        return ("up", tile_at(column, 1 - row), j)
    if select == 1:
        return ("up", tile_at(column ^ 1, row), j)
    if select == 2:
        return ("up", tile_at(column ^ 1, 1 - row), j)
    if select == 3:
        return ("rd", 2 * column, j)
    if select == 4:
        return ("rd", 2 * column + 1, j)
    if select == 5:
        return ("si", 64 * row + j)
    far_column = column ^ (2 if select == 6 else 3)
    if j < 32:
        return ("up", tile_at(far_column, row), j)
    return ("up", tile_at(far_column, 1 - row), j - 32)


def soc_out_source(bit, select):
    half = bit // 64
    j = bit % 64
    if select == 0:
        return ("up", tile_at(0, half), j)
    if select == 1:
        return ("up", tile_at(0, 1 - half), j)
    if select == 2:
        return ("up", tile_at(1, half), j)
    if select == 3:
        return ("up", tile_at(1, 1 - half), j)
    if select == 4:
        return ("rd", 0, j)
    if select == 5:
        return ("rd", 1, j)
    if select == 6:
        if j < 32:
            return ("up", tile_at(2, half), j)
        return ("up", tile_at(3, half), j - 32)
    return ("rd", 2 + half, j)


def bram_group(bram, select):
    column = bram // 2
    if select == 0:
        return ("up", tile_at(column, 0))
    if select == 1:
        return ("up", tile_at(column, 1))
    if select == 2:
        return ("up", tile_at(column ^ 1, 0))
    if select == 3:
        return ("up", tile_at(column ^ 1, 1))
    if select == 4:
        return ("si", 0)
    if select == 5:
        return ("si", 64)
    if select == ALL_ONES:
        return ("ones",)
    return ("zeros",)


# CONFIGURATION

@dataclass
class Element:
    lut: int = 0
    inputs: list = field(default_factory=lambda: [0] * ELEMENT_INPUTS)
    status: int = 0


@dataclass
class Tile:
    clusters: list = field(default_factory=lambda: [[Element() for _ in range(ELEMENTS_PER_CLUSTER)] for _ in range(CLUSTERS)])
    switches: list = field(default_factory=lambda: [[0] * 4 for _ in range(SWITCHES)])


@dataclass
class Spine:
    down_link: list = field(default_factory=lambda: [[0] * LINKS for _ in range(TILES)])
    soc_out: list = field(default_factory=lambda: [0] * SOC_BITS)
    bram: list = field(default_factory=lambda: [[0] * len(FIELDS) for _ in range(BRAMS)])


@dataclass
class Config:
    tiles: list = field(default_factory=lambda: [Tile() for _ in range(TILES)])
    spine: Spine = field(default_factory=Spine)

    def element(self, tile, cluster, element):
        return self.tiles[tile].clusters[cluster][element]


# BITSTREAM

def _select_bits(value, width):
    return [(value >> b) & 1 for b in range(width)]


def _select_value(bits):
    return sum(bit << b for b, bit in enumerate(bits))


def _tile_bits(tile):
    bits = []
    for cluster in tile.clusters:
        cluster_bits = [0] * (37 * ELEMENTS_PER_CLUSTER)
        for e, element in enumerate(cluster):
            fields = _select_bits(element.lut, 16)
            for select in element.inputs:
                fields += _select_bits(select, 5)
            fields.append(element.status)
            for f, bit in enumerate(fields):
                cluster_bits[8 * f + e] = bit
        bits += cluster_bits
    for outputs in tile.switches:
        for select in outputs:
            bits += _select_bits(select, 2)
    return bits


def _parse_tile(bits):
    tile = Tile()
    for c in range(CLUSTERS):
        cluster_bits = bits[296 * c:296 * (c + 1)]
        for e in range(ELEMENTS_PER_CLUSTER):
            fields = [cluster_bits[8 * f + e] for f in range(37)]
            element = tile.clusters[c][e]
            element.lut = _select_value(fields[0:16])
            element.inputs = [_select_value(fields[16 + 5 * k:21 + 5 * k]) for k in range(ELEMENT_INPUTS)]
            element.status = fields[36]
    switch_bits = bits[296 * CLUSTERS:]
    for s in range(SWITCHES):
        tile.switches[s] = [_select_value(switch_bits[8 * s + 2 * o:8 * s + 2 * o + 2]) for o in range(4)]
    return tile


def _spine_bits(spine, row):
    bits = []
    for column in (3, 2, 1, 0):
        for select in spine.down_link[tile_at(column, row)]:
            bits += _select_bits(select, 3)
        for select in spine.bram[2 * column + row]:
            bits += _select_bits(select, 3)
    for select in spine.soc_out[64 * row:64 * (row + 1)]:
        bits += _select_bits(select, 3)
    return bits


def _parse_spine(bits, row, spine):
    position = 0
    for column in (3, 2, 1, 0):
        for j in range(LINKS):
            spine.down_link[tile_at(column, row)][j] = _select_value(bits[position:position + 3])
            position += 3
        for f in range(len(FIELDS)):
            spine.bram[2 * column + row][f] = _select_value(bits[position:position + 3])
            position += 3
    for j in range(64):
        spine.soc_out[64 * row + j] = _select_value(bits[position:position + 3])
        position += 3


# Segments in ring order from the controller, as (kind, index, positions)
SEGMENTS = (
    [("tile", t, TILE_POSITIONS) for t in range(4)]
    + [("spine", 0, SPINE_POSITIONS)]
    + [("tile", t, TILE_POSITIONS) for t in range(4, 8)]
    + [("spine", 1, SPINE_POSITIONS)]
)


def to_bitstream(config):
    ring = [0] * RING_BYTES
    position = 0
    for kind, index, positions in SEGMENTS:
        if kind == "tile":
            bits = _tile_bits(config.tiles[index])
        else:
            bits = _spine_bits(config.spine, index)
        assert len(bits) == 8 * positions
        for n, bit in enumerate(bits):
            ring[position + n // 8] |= bit << (n % 8)
        position += positions
    return bytes(reversed(ring))


def from_bitstream(data):
    if len(data) != RING_BYTES:
        raise ValueError(f"bitstream has {len(data)} bytes, expected {RING_BYTES}")
    ring = list(reversed(data))
    config = Config()
    position = 0
    for kind, index, positions in SEGMENTS:
        bits = [(ring[position + n // 8] >> (n % 8)) & 1 for n in range(8 * positions)]
        if kind == "tile":
            config.tiles[index] = _parse_tile(bits)
        else:
            _parse_spine(bits, index, config.spine)
        position += positions
    return config


def ring_image(config, status_bits):
    captured = copy.deepcopy(config)
    for t in range(TILES):
        for c in range(CLUSTERS):
            for e in range(ELEMENTS_PER_CLUSTER):
                captured.element(t, c, e).status = (status_bits >> element_index(t, c, e)) & 1
    return to_bitstream(captured)


# CYCLE MODEL

def resolve(config, tile, net):
    while net[0] == "switch":
        _, index, output = net
        net = SWITCH_INPUTS[index][config.tiles[tile].switches[index][output]]
    return net


def _byte_mask(mask):
    return sum(0xFF << (8 * k) for k in range(8) if (mask >> k) & 1)


class Fabric:
    """Advancing-edge model of a configured macro, starting from the state after reset."""

    def __init__(self, config):
        self.config = copy.deepcopy(config)

        # Element inputs index the vector of element flops, tile down-link registers and a zero
        zero = ELEMENTS + TILES * LINKS
        self.luts = []
        self.input_sources = []
        for t in range(TILES):
            for c in range(CLUSTERS):
                for e in range(ELEMENTS_PER_CLUSTER):
                    element = self.config.element(t, c, e)
                    self.luts.append(element.lut)
                    sources = []
                    for select in element.inputs:
                        net = resolve(self.config, t, element_input_net(c, select))
                        if net[0] == "element":
                            sources.append(element_index(t, net[1], net[2]))
                        elif net[0] == "down":
                            sources.append(ELEMENTS + LINKS * t + net[1])
                        else:
                            sources.append(zero)
                    self.input_sources.append(tuple(sources))

        self.up_sources = []
        for t in range(TILES):
            for j in range(LINKS):
                net = resolve(self.config, t, UP_LINK_NETS[j])
                self.up_sources.append(element_index(t, net[1], net[2]))

        # Spine muxes index the vector of up-link registers, read data and soc_in registers
        def spine_index(source):
            if source[0] == "up":
                return LINKS * source[1] + source[2]
            if source[0] == "rd":
                return TILES * LINKS + 64 * source[1] + source[2]
            return TILES * LINKS + BRAMS * 64 + source[1]

        spine = self.config.spine
        self.spine_down_sources = [
            spine_index(down_link_source(t, j, spine.down_link[t][j])) for t in range(TILES) for j in range(LINKS)
        ]
        self.soc_out_sources = [spine_index(soc_out_source(bit, spine.soc_out[bit])) for bit in range(SOC_BITS)]
        self.bram_groups = [[bram_group(b, select) for select in spine.bram[b]] for b in range(BRAMS)]

        # REGISTERS
        self.elements = [0] * ELEMENTS
        self.up = [0] * (TILES * LINKS)
        self.spine_down = [0] * (TILES * LINKS)
        self.tile_down = [0] * (TILES * LINKS)
        self.soc_in_register = 0
        self.soc_out_register = [0] * SOC_BITS
        self.memory = [[0] * BRAM_WORDS for _ in range(BRAMS)]
        self.read_data = [0] * BRAMS

    def _group_value(self, group):
        if group[0] == "up":
            base = LINKS * group[1]
            return sum(bit << j for j, bit in enumerate(self.up[base:base + LINKS]))
        if group[0] == "si":
            return (self.soc_in_register >> group[1]) & WORD_MASK
        if group[0] == "ones":
            return WORD_MASK
        return 0

    def bram_ports(self, bram):
        """Field values that block RAM b takes at the next edge."""
        ports = {}
        for name, group in zip(FIELDS, self.bram_groups[bram]):
            value = self._group_value(group)
            ports[name] = (value >> FIELD_LOW[name]) & ((1 << FIELD_WIDTH[name]) - 1)
        return ports

    def step(self, soc_in):
        values = self.elements + self.tile_down + [0]
        new_elements = [
            (lut >> (values[a] | values[b] << 1 | values[c] << 2 | values[d] << 3)) & 1
            for lut, (a, b, c, d) in zip(self.luts, self.input_sources)
        ]
        new_up = [self.elements[source] for source in self.up_sources]

        read_bits = [(word >> j) & 1 for word in self.read_data for j in range(64)]
        soc_in_bits = [(self.soc_in_register >> j) & 1 for j in range(SOC_BITS)]
        spine_inputs = self.up + read_bits + soc_in_bits
        new_spine_down = [spine_inputs[source] for source in self.spine_down_sources]
        new_soc_out = [spine_inputs[source] for source in self.soc_out_sources]

        # Block RAM ports sample the registers as they are before this edge
        for b in range(BRAMS):
            ports = self.bram_ports(b)
            if ports["read_enable"]:
                if ports["write_enable"] and ports["read_address"] == ports["write_address"]:
                    self.read_data[b] = 0
                else:
                    self.read_data[b] = self.memory[b][ports["read_address"]]
            if ports["write_enable"]:
                written = _byte_mask(ports["byte_mask"])
                word = self.memory[b][ports["write_address"]]
                self.memory[b][ports["write_address"]] = (word & ~written) | (ports["write_data"] & written)

        self.tile_down = self.spine_down
        self.spine_down = new_spine_down
        self.up = new_up
        self.elements = new_elements
        self.soc_out_register = new_soc_out
        self.soc_in_register = soc_in & ((1 << SOC_BITS) - 1)

    def soc_out(self):
        return sum(bit << j for j, bit in enumerate(self.soc_out_register))

    def element_state(self):
        return sum(bit << i for i, bit in enumerate(self.elements))


def run(config, soc_in_words):
    """Simulate the words in order and return the (soc_out, element state) after each edge."""
    fabric = Fabric(config)
    trace = []
    for word in soc_in_words:
        fabric.step(word)
        trace.append((fabric.soc_out(), fabric.element_state()))
    return trace
