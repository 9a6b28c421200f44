import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# The specification's scan targets.
CHAINS = {"ulsc_tile": 16, "ulsc_top": 8}
BALANCE = 0.10
TILES = 8
TILE_CHAINS = 16
TILE_CELL = "ulsc_tile"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.latches = 0
        self.end = None
        self.tile = None


def scan_endpoints(design, net):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in design.loads.get(current, []):
            if load == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            name, cell, _ = design.cells[load]
            if netlist.SCAN_FLOP.match(cell) and pin == "SI":
                found.append((load, pin))
            elif netlist.LATCH.match(cell) and pin == "D":
                found.append((load, pin))
            elif cell == TILE_CELL and pin.startswith("scan_in["):
                found.append((load, pin))
            elif netlist.BUFFER.match(cell):
                stack.extend(design.outputs(load))
    return found


def trace(design, index, failures):
    chain = Chain(index)
    nets = design.port_nets("scan_in")
    net = nets[len(nets) - 1 - index]
    visited = set()
    while True:
        found = scan_endpoints(design, net)
        if len(found) != 1:
            where = "scan_in[%d]" % index if not visited else design.cells[last][0]
            text = "nothing" if not found else ", ".join(describe(design, item) for item in found[:4])
            failures.append(f"chain {index}: {where} reaches {text}, expected one scan input")
            return chain
        load, pin = found[0]
        if load == "port":
            chain.end = pin
            return chain
        if load in visited:
            failures.append(f"chain {index}: loops at {design.cells[load][0]}")
            return chain
        visited.add(load)
        last = load
        name, cell, _ = design.cells[load]
        if cell == TILE_CELL:
            chain.tile = (name, pin, load)
            return chain
        if netlist.SCAN_FLOP.match(cell):
            chain.flops += 1
        else:
            chain.latches += 1
        outputs = design.outputs(load)
        if len(outputs) != 1:
            failures.append(f"chain {index}: {name} ({cell}) has {len(outputs)} connected outputs")
            return chain
        net = outputs[0]


def describe(design, item):
    load, pin = item
    if load == "port":
        return pin
    return f"{design.cells[load][0]}/{pin}"


def tile_outputs(design, chains, failures):
    """Each tile's scan_out pin must reach the top port of the chain that enters it."""
    for chain in chains:
        if chain.tile is None:
            continue
        name, pin, index = chain.tile
        out_pin = pin.replace("scan_in", "scan_out")
        net = design.cells[index][2].get(out_pin)
        found = scan_endpoints(design, net) if net is not None else []
        wanted = f"scan_out[{chain.index}]"
        if [item for item in found if item == ("port", wanted)] != found or not found:
            text = ", ".join(describe(design, item) for item in found) or "nothing"
            failures.append(f"chain {chain.index}: {name}/{out_pin} reaches {text}, expected {wanted}")


def main(argv):
    parser = argparse.ArgumentParser(description="Scan chain count and balance, traced through a netlist.")
    parser.add_argument("design", choices=sorted(CHAINS))
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the netlist")
    args = parser.parse_args(argv[1:])

    failures = []
    try:
        cell_pins = netlist.read_lef_pins()
        for path in args.lef:
            cell_pins.update(netlist.read_lef_pins([path]))
        modules = netlist.parse_files([args.netlist])
        design = netlist.Design(modules, args.design, cell_pins)
        width = len(design.port_nets("scan_in"))
        if len(design.port_nets("scan_out")) != width:
            raise netlist.NetlistError("scan_in and scan_out differ in width")
    except (netlist.NetlistError, OSError) as error:
        print(f"scan_balance {args.design}: {error}")
        print("SCAN BALANCE FAIL")
        return 1

    own = CHAINS[args.design]
    expected_width = own + (TILES * TILE_CHAINS if args.design == "ulsc_top" else 0)
    if width != expected_width:
        failures.append(f"scan_in has {width} bits, expected {expected_width}")

    # CHAINS OF THIS LEVEL
    chains = [trace(design, index, failures) for index in range(min(own, width))]
    for chain in chains:
        if chain.tile is not None:
            failures.append(f"chain {chain.index} enters {chain.tile[0]} instead of staying in the level")
        elif chain.end is not None and chain.end != f"scan_out[{chain.index}]":
            failures.append(f"chain {chain.index} ends at {chain.end}")
        if chain.flops == 0:
            failures.append(f"chain {chain.index} holds no scan flop")

    # TILE CHAINS AT THE TOP
    if args.design == "ulsc_top":
        tile_chains = [trace(design, index, failures) for index in range(own, width)]
        entered = {}
        for chain in tile_chains:
            if chain.tile is None:
                failures.append(f"chain {chain.index} reaches no tile scan input")
                continue
            if chain.flops or chain.latches:
                failures.append(f"chain {chain.index} passes {chain.flops} flops of the top before {chain.tile[0]}")
            entered.setdefault(chain.tile[:2], []).append(chain.index)
        for pin, indices in entered.items():
            if len(indices) > 1:
                failures.append(f"{pin[0]}/{pin[1]} is entered by chains {indices}")
        tile_outputs(design, tile_chains, failures)
        print(f"     {len(entered)} tile scan inputs reached from scan_in[{own}] to scan_in[{width - 1}]")

    # EVERY SCAN FLOP ON A CHAIN
    scan_flops = sum(1 for _, cell, _ in design.cells if netlist.SCAN_FLOP.match(cell))
    plain_flops = sum(1 for _, cell, _ in design.cells if netlist.FLOP.match(cell) and not netlist.SCAN_FLOP.match(cell))
    chained = sum(chain.flops for chain in chains)
    if chained != scan_flops:
        failures.append(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")

    for chain in chains:
        latches = f", {chain.latches} lockup latches" if chain.latches else ""
        print(f"     chain {chain.index}: {chain.flops} scan flops{latches}")
    print(f"     {scan_flops} scan flops, {plain_flops} other flops in the netlist")
    for failure in failures:
        print(f"FAIL {failure}")

    lengths = [chain.flops for chain in chains]
    shortest, longest = (min(lengths), max(lengths)) if lengths else (0, 0)
    spread = (longest - shortest) / shortest if shortest else None
    good = not failures and len(chains) == own and spread is not None and spread <= BALANCE + 1e-12
    figure = f"{spread:.1%}" if spread is not None else "not measured"
    print(f"scan chains {args.design}: {len(chains)} chains (target {own}), {shortest} to {longest} scan flops,"
          f" longest over shortest {figure} (limit {BALANCE:.0%}) {'PASS' if good else 'FAIL'}")
    print("SCAN BALANCE PASS" if good else "SCAN BALANCE FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
