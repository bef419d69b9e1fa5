from efpga_model import (
    ALL_ZEROS,
    CLUSTERS,
    Config,
    DOWN2,
    ELEMENTS_PER_CLUSTER,
    FIELD_LOW,
    FIELDS,
    LINKS,
    SOC_BITS,
    SWITCHES,
    SWITCH_INPUTS,
    TILES,
    UP_LINK_NETS,
    ZERO_SELECT,
    bram_group,
    down_link_source,
    element_input_net,
    resolve,
    soc_out_source,
    tile_column,
    tile_row,
)

BUFFER = 0xAAAA
INVERTER = 0x5555
CONSTANT_ONE = 0xFFFF
PARITY = 0x6996


class RoutingError(Exception):
    pass


class Router:
    """Builds test configurations from point-to-point paths, sharing muxes only between paths of one source."""

    def __init__(self, config=None):
        self.config = config if config is not None else Config()
        self.claimed = {}

    # MUX ACCESS

    def _mux(self, key):
        kind = key[0]
        if kind == "switch":
            _, t, s, o = key
            return self.config.tiles[t].switches[s], o
        if kind == "input":
            _, t, c, e, k = key
            return self.config.element(t, c, e).inputs, k
        if kind == "down":
            _, t, j = key
            return self.config.spine.down_link[t], j
        if kind == "soc_out":
            return self.config.spine.soc_out, key[1]
        _, b, f = key
        return self.config.spine.bram[b], f

    def _free(self, key, select):
        return self.claimed.get(key, select) == select

    def _commit(self, claims):
        for key, select in claims:
            if not self._free(key, select):
                raise RoutingError(f"{key} already selects {self.claimed[key]}")
        for key, select in claims:
            self.claimed[key] = select
            values, index = self._mux(key)
            values[index] = select

    # TILE PATHS

    def net_paths(self, tile, net, source):
        if net == source:
            yield []
            return
        if net[0] != "switch":
            return
        _, s, o = net
        key = ("switch", tile, s, o)
        if key in self.claimed:
            yield from self.net_paths(tile, SWITCH_INPUTS[s][self.claimed[key]], source)
            return
        for select in range(4):
            for rest in self.net_paths(tile, SWITCH_INPUTS[s][select], source):
                yield [(key, select)] + rest

    def input_paths(self, tile, cluster, element, k, source):
        key = ("input", tile, cluster, element, k)
        selects = [self.claimed[key]] if key in self.claimed else range(ZERO_SELECT)
        for select in selects:
            new = [] if key in self.claimed else [(key, select)]
            for rest in self.net_paths(tile, element_input_net(cluster, select), source):
                yield new + rest

    def _best(self, paths):
        best = None
        for claims in paths:
            if best is None or len(claims) < len(best):
                best = claims
        return best

    def tile_route(self, tile, source, cluster, element, k):
        return self._best(self.input_paths(tile, cluster, element, k, source))

    def up_link_route(self, tile, cluster, element, j):
        return self._best(self.net_paths(tile, UP_LINK_NETS[j], ("element", cluster, element)))

    # FUNCTIONS

    def set_lut(self, tile, cluster, element, lut):
        self.config.element(tile, cluster, element).lut = lut

    def buffer(self, tile, cluster, element):
        self.set_lut(tile, cluster, element, BUFFER)

    def set_field(self, bram, name, select):
        self._commit([(("field", bram, FIELDS.index(name)), select)])

    def set_down_link(self, tile, j, select):
        self._commit([(("down", tile, j), select)])

    def set_soc_out(self, bit, select):
        self._commit([(("soc_out", bit), select)])

    # PATHS

    def connect(self, tile, source_cluster, source_element, cluster, element, k=0):
        """Element to an input of an element of the same tile, one edge."""
        claims = self.tile_route(tile, ("element", source_cluster, source_element), cluster, element, k)
        if claims is None:
            raise RoutingError(f"tile {tile}: no free path from {source_cluster}.{source_element} to {cluster}.{element}")
        self._commit(claims)
        return claims

    def down_link_to_element(self, tile, j, cluster, element, k=0):
        claims = self.tile_route(tile, ("down", j), cluster, element, k)
        if claims is None:
            raise RoutingError(f"tile {tile}: no free path from down_link[{j}] to {cluster}.{element}")
        self._commit(claims)
        return claims

    def element_to_up_link(self, tile, cluster, element, j):
        claims = self.up_link_route(tile, cluster, element, j)
        if claims is None:
            raise RoutingError(f"tile {tile}: {cluster}.{element} cannot reach up_link[{j}]")
        self._commit(claims)
        return claims

    def soc_in_to_element(self, bit, tile, cluster, element, k=0):
        if bit // 64 != tile_row(tile):
            raise RoutingError(f"soc_in[{bit}] does not reach row {tile_row(tile)}")
        j = bit % 64
        key = ("down", tile, j)
        if not self._free(key, 5):
            raise RoutingError(f"{key} is taken")
        claims = self.tile_route(tile, ("down", j), cluster, element, k)
        if claims is None:
            raise RoutingError(f"tile {tile}: down_link[{j}] cannot reach {cluster}.{element}")
        self._commit([(key, 5)] + claims)

    def _up_link_candidates(self, tile, cluster, element):
        for j in range(LINKS):
            claims = self.up_link_route(tile, cluster, element, j)
            if claims is not None:
                yield j, claims

    def element_to_soc_out(self, tile, cluster, element, bit):
        key = ("soc_out", bit)
        for select in range(8):
            source = soc_out_source(bit, select)
            if source[0] != "up" or source[1] != tile or not self._free(key, select):
                continue
            claims = self.up_link_route(tile, cluster, element, source[2])
            if claims is not None:
                self._commit([(key, select)] + claims)
                return source[2]
        raise RoutingError(f"{tile}.{cluster}.{element} cannot reach soc_out[{bit}]")

    def element_to_element(self, source_tile, source_cluster, source_element, tile, cluster, element, k=0):
        """Element to an element of another tile through one spine down-link, four edges."""
        if source_tile == tile:
            raise RoutingError("use connect within a tile")
        for j in range(LINKS):
            for select in range(8):
                key = ("down", tile, j)
                source = down_link_source(tile, j, select)
                if source[0] != "up" or source[1] != source_tile or not self._free(key, select):
                    continue
                up_claims = self.up_link_route(source_tile, source_cluster, source_element, source[2])
                if up_claims is None:
                    continue
                down_claims = self.tile_route(tile, ("down", j), cluster, element, k)
                if down_claims is None:
                    continue
                self._commit([(key, select)] + up_claims + down_claims)
                return source[2], j
        raise RoutingError(f"no spine path from tile {source_tile} to {tile}.{cluster}.{element}")

    def element_to_bram(self, tile, cluster, element, bram, name, bit):
        """Element to one bit of a block RAM field, which then takes its whole group from that tile."""
        key = ("field", bram, FIELDS.index(name))
        for select in range(4):
            if bram_group(bram, select) != ("up", tile) or not self._free(key, select):
                continue
            j = FIELD_LOW[name] + bit
            claims = self.up_link_route(tile, cluster, element, j)
            if claims is not None:
                self._commit([(key, select)] + claims)
                return j
        raise RoutingError(f"{tile}.{cluster}.{element} cannot drive {name}[{bit}] of block RAM {bram}")

    def bram_to_element(self, bram, bit, tile, cluster, element, k=0):
        if bram // 2 != tile_column(tile):
            raise RoutingError(f"block RAM {bram} does not reach tile {tile}")
        select = 3 + bram % 2
        key = ("down", tile, bit)
        if not self._free(key, select):
            raise RoutingError(f"{key} is taken")
        claims = self.tile_route(tile, ("down", bit), cluster, element, k)
        if claims is None:
            raise RoutingError(f"tile {tile}: down_link[{bit}] cannot reach {cluster}.{element}")
        self._commit([(key, select)] + claims)

    def bram_to_soc_out(self, bram, bit):
        key = ("soc_out", bit)
        for select in range(8):
            if soc_out_source(bit, select) == ("rd", bram, bit % 64) and self._free(key, select):
                self._commit([(key, select)])
                return
        raise RoutingError(f"block RAM {bram} cannot reach soc_out[{bit}]")

    # PARKING

    def park(self):
        """Point every unclaimed mux at a constant source, so that only routed paths move."""
        config = self.config
        for b in range(len(config.spine.bram)):
            for f in range(len(FIELDS)):
                key = ("field", b, f)
                if key not in self.claimed:
                    config.spine.bram[b][f] = ALL_ZEROS

        def quiet_element(tile, cluster, element):
            return config.element(tile, cluster, element).lut == 0

        def quiet_net(tile, net):
            net = resolve(config, tile, net)
            if net[0] == "element":
                return quiet_element(tile, net[1], net[2])
            if net[0] == "down":
                return quiet_source(down_link_source(tile, net[1], config.spine.down_link[tile][net[1]]))
            return True

        def quiet_source(source):
            if source[0] == "up":
                return quiet_net(source[1], UP_LINK_NETS[source[2]])
            if source[0] == "rd":
                return config.spine.bram[source[1]][FIELDS.index("read_enable")] == ALL_ZEROS
            return False

        def park_switches(first, last):
            for t in range(TILES):
                for s in range(first, last):
                    for o in range(4):
                        if ("switch", t, s, o) in self.claimed:
                            continue
                        for select in range(4):
                            if quiet_net(t, SWITCH_INPUTS[s][select]):
                                config.tiles[t].switches[s][o] = select
                                break

        park_switches(0, DOWN2)

        for t in range(TILES):
            for j in range(LINKS):
                if ("down", t, j) in self.claimed:
                    continue
                for select in range(8):
                    if quiet_source(down_link_source(t, j, select)):
                        config.spine.down_link[t][j] = select
                        break
        for bit in range(SOC_BITS):
            if ("soc_out", bit) in self.claimed:
                continue
            for select in range(8):
                if quiet_source(soc_out_source(bit, select)):
                    config.spine.soc_out[bit] = select
                    break

        park_switches(DOWN2, SWITCHES)

        for t in range(TILES):
            for c in range(CLUSTERS):
                for e in range(ELEMENTS_PER_CLUSTER):
                    inputs = config.element(t, c, e).inputs
                    for k in range(len(inputs)):
                        if ("input", t, c, e, k) not in self.claimed:
                            inputs[k] = ZERO_SELECT


def port_word(write_address=0, read_address=0, write_enable=0, read_enable=0, mask=0, data=0):
    """soc_in word for a block RAM whose fields come from the soc_in registers, data on select 5, the rest on 4."""
    low = write_address | read_address << 8 | write_enable << 16 | read_enable << 17 | mask << 24
    return low | data << 64
