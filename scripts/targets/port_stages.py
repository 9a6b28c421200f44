import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# The specification's bound: port register, pair station and the tile's own register.
LIMIT = 3

# Tile pins and the top ports whose beats they carry.
INGRESS = {"din_valid": "in_valid", "din_data": "in_data", "din_axc": "in_axc", "din_sym": "in_sym",
           "din_sf": "in_sf", "din_last": "in_last"}
EGRESS = {"dout_valid": "eg_valid", "dout_data": "eg_data", "dout_first": "eg_first", "dout_last": "eg_last"}


def registers_from(design, nets):
    """Fewest registers crossed from the given nets to every net, through logic and flop data inputs."""
    distance = {net: 0 for net in nets}
    queue = collections.deque(nets)
    while queue:
        net = queue.popleft()
        here = distance[net]
        for load, pin in design.loads.get(net, []):
            if load == "port":
                continue
            cell = design.cells[load][1]
            sort = netlist.kind(cell)
            if sort == "logic":
                step = 0
            elif sort in ("flop", "latch") and pin == "D":
                step = 1
            else:
                continue
            for output in design.outputs(load):
                if distance.get(output, here + step + 1) > here + step:
                    distance[output] = here + step
                    if step:
                        queue.append(output)
                    else:
                        queue.appendleft(output)
    return distance


def tile_bits(design, index, prefix):
    return sorted(((pin, net) for pin, net in design.cells[index][2].items()
                   if re.fullmatch(re.escape(prefix) + r"(\[\d+\])?", pin)), key=lambda item: item[0])


def check_tile(tile, notes, failures):
    """The tile's input pins must reach a register, and its output pins come from one, through logic only."""
    for pin in INGRESS:
        nets = tile.port_nets(pin)
        read = 0
        for net in nets:
            _, ends = netlist.forward(tile, [net])
            if any(load != "port" and (netlist.kind(tile.cells[load][1]) == "macro"
                                       or netlist.kind(tile.cells[load][1]) == "flop" and pin == "D")
                   for load, pin, _ in ends):
                read += 1
        notes.append(f"tile {pin}: {read} of {len(nets)} bits reach a register through logic only")
        if read == 0:
            failures.append(f"tile {pin} reaches no register")
    for pin in EGRESS:
        nets = tile.port_nets(pin)
        registered = 0
        for net in nets:
            cone = netlist.backward(tile, [net])
            drivers = [tile.driver.get(n) for n in cone]
            if any(d and d[0] != "port" and netlist.kind(tile.cells[d[0]][1]) == "flop" for d in drivers):
                registered += 1
        notes.append(f"tile {pin}: {registered} of {len(nets)} bits come from a register through logic only")
        if registered == 0:
            failures.append(f"tile {pin} comes from no register")


def main(argv):
    parser = argparse.ArgumentParser(description="Register stages between the ports and the tiles' registers.")
    parser.add_argument("top_netlist")
    parser.add_argument("tile_netlist")
    args = parser.parse_args(argv[1:])

    notes = []
    failures = []
    try:
        cell_pins = netlist.read_lef_pins()
        tile_modules = netlist.parse_files([args.tile_netlist])
        tile = netlist.Design(tile_modules, "ulsc_tile", cell_pins)
        cell_pins["ulsc_tile"] = netlist.module_pins(tile_modules["ulsc_tile"])
        top_modules = netlist.parse_files([args.top_netlist])
        top_modules.pop("ulsc_tile", None)
        top = netlist.Design(top_modules, "ulsc_top", cell_pins)
        for port in list(INGRESS.values()) + list(EGRESS.values()):
            top.port_nets(port)
        for pin in list(INGRESS) + list(EGRESS):
            tile.port_nets(pin)
    except (netlist.NetlistError, OSError) as error:
        print(f"port_stages: {error}")
        print("PORT STAGES FAIL")
        return 1

    check_tile(tile, notes, failures)
    tiles = sorted((index for index, (_, cell, _) in enumerate(top.cells) if cell == "ulsc_tile"),
                   key=lambda index: top.cells[index][0])
    if len(tiles) != 8:
        failures.append(f"{len(tiles)} tile instances in the top, expected 8")

    # INGRESS
    # A group's stages are those of its shortest bit, the route that a beat takes. A bit that is
    # reached only through a side register (the held tag of a burst) is listed, not judged.
    worst_in = 0
    sources = {port: registers_from(top, top.port_nets(port)) for port in set(INGRESS.values())}
    for index in tiles:
        name = top.cells[index][0]
        stages = []
        for pin, port in INGRESS.items():
            distance = sources[port]
            reached = [(distance[net], bit) for bit, net in tile_bits(top, index, pin) if net in distance]
            if not reached:
                failures.append(f"{name}/{pin} is not reached from {port}")
                continue
            stages.append(min(reached)[0] + 1)
            longest = max(reached)
            if longest[0] > min(reached)[0]:
                notes.append(f"{name}/{longest[1]}: reached from {port} only through {longest[0]} registers")
        if stages:
            worst_in = max(worst_in, max(stages))
            notes.append(f"{name}: {max(stages)} stages from the ingress port to its input register")

    # EGRESS
    worst_out = 0
    for index in tiles:
        name = top.cells[index][0]
        stages = []
        for pin, port in EGRESS.items():
            distance = registers_from(top, [net for _, net in tile_bits(top, index, pin)])
            reached = [(distance[net], bit) for bit, net in zip(netlist.port_bit_names(port, len(top.port_nets(port))),
                                                              top.port_nets(port)) if net in distance]
            if not reached:
                failures.append(f"{port} is not reached from {name}/{pin}")
                continue
            stages.append(min(reached)[0] + 1)
            longest = max(reached)
            if longest[0] > min(reached)[0]:
                notes.append(f"{longest[1]}: reached from {name}/{pin} only through {longest[0]} registers")
        if stages:
            worst_out = max(worst_out, max(stages))
            notes.append(f"{name}: {max(stages)} stages from its output register to the egress port")

    for note in notes:
        print(f"     {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    good_in = not failures and 0 < worst_in <= LIMIT
    good_out = not failures and 0 < worst_out <= LIMIT
    print(f"ingress stages: port to the farthest tile's input register {worst_in} (limit {LIMIT}) {'PASS' if good_in else 'FAIL'}")
    print(f"egress stages: tile output register to the port {worst_out} (limit {LIMIT}) {'PASS' if good_out else 'FAIL'}")
    good = good_in and good_out
    print("PORT STAGES PASS" if good else "PORT STAGES FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
