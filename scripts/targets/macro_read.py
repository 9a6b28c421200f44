import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

DATA_MACRO = "fakeram_256x64"
DATA_MACROS = 12
READ_PIN = "rd_out"


def mode_nets(design, port):
    """Nets that follow the MBIST mode pin: its logic cone, and that of its registered copies."""
    first, ends = netlist.forward(design, design.port_nets(port))
    copies = [load for load, pin, _ in ends if load != "port" and pin == "D"
              and netlist.kind(design.cells[load][1]) == "flop"]
    second, _ = netlist.forward(design, [net for load in copies for net in design.outputs(load)])
    return first | second, copies


def main(argv):
    parser = argparse.ArgumentParser(description="Data macro read data to the engine input register.")
    parser.add_argument("tile_netlist")
    parser.add_argument("--engine", default="u_engine", help="instance of the transform engine")
    parser.add_argument("--bist", default="u_mbist", help="instance of the MBIST sequencer and comparators")
    parser.add_argument("--mode", default="mbist_mode", help="the MBIST mode port")
    parser.add_argument("--macros", type=int, default=DATA_MACROS, help="data macros expected")
    args = parser.parse_args(argv[1:])

    try:
        design = netlist.Design(netlist.parse_files([args.tile_netlist]), "ulsc_tile", netlist.read_lef_pins())
        mode, copies = mode_nets(design, args.mode)
    except (netlist.NetlistError, OSError) as error:
        print(f"macro_read: {error}")
        print("MACRO READ FAIL")
        return 1

    failures = []
    macros = sorted((index for index, (_, cell, _) in enumerate(design.cells) if cell == DATA_MACRO),
                    key=lambda index: design.cells[index][0])
    print(f"     {len(macros)} {DATA_MACRO} macros, {len(copies)} registered copies of {args.mode}")
    if len(macros) != args.macros:
        failures.append(f"{len(macros)} {DATA_MACRO} macros, expected {args.macros}")
    if not any(netlist.in_scope(name, args.engine) for name, _, _ in design.cells):
        failures.append(f"no cell inside {args.engine}")

    good_macros = 0
    for index in macros:
        name, _, pins = design.cells[index]
        read_nets = [net for pin, net in pins.items() if pin.startswith(READ_PIN + "[")]
        if len(read_nets) != 64:
            failures.append(f"{name}: {len(read_nets)} read data pins connected, expected 64")
            continue

        # ENGINE INPUT REGISTER
        # Every read bit must reach a flop of the engine through logic alone.
        missing = 0
        for net in read_nets:
            _, ends = netlist.forward(design, [net])
            if not any(load != "port" and pin == "D" and netlist.kind(design.cells[load][1]) == "flop"
                       and netlist.in_scope(design.cells[load][0], args.engine) for load, pin, _ in ends):
                missing += 1

        # FIRST FUNCTIONAL FLOPS
        # The logic between the read data and every flop outside the BIST comparators must not
        # take an input that follows the mode pin.
        cone, ends = netlist.forward(design, read_nets)
        functional = [net for load, pin, net in ends if load != "port" and pin == "D"
                      and netlist.kind(design.cells[load][1]) == "flop"
                      and not netlist.in_scope(design.cells[load][0], args.bist)]
        bist_ends = sum(1 for load, _, _ in ends if load != "port" and netlist.in_scope(design.cells[load][0], args.bist))
        other_ends = sorted({design.cells[load][1] for load, pin, _ in ends
                             if load == "port" or netlist.kind(design.cells[load][1]) not in ("flop",)})
        path = netlist.backward(design, functional, within=cone)
        selected = []
        for cell_index, (cell_name, cell, cell_pins) in enumerate(design.cells):
            if netlist.kind(cell) != "logic":
                continue
            outputs = design.outputs(cell_index)
            if not any(net in path for net in outputs):
                continue
            inputs = [net for pin, net in cell_pins.items() if design.direction(cell_index, pin) != "output"]
            if any(net in path for net in inputs) and any(net in mode for net in inputs):
                selected.append(cell_name)

        flops = len(set(functional))
        print(f"     {name}: {64 - missing} of 64 read bits reach {args.engine} registers, {flops} functional"
              f" and {bist_ends} BIST endpoints, {len(selected)} cells on the way take {args.mode}")
        if missing:
            failures.append(f"{name}: {missing} read bits reach no {args.engine} register through logic alone")
        for cell_name in selected[:3]:
            failures.append(f"{name}: {cell_name} between the read data and a functional flop follows {args.mode}")
        if other_ends:
            failures.append(f"{name}: read data reach {', '.join(other_ends[:3])} before any flop")
        if not missing and not selected and not other_ends:
            good_macros += 1

    for failure in failures:
        print(f"FAIL {failure}")
    good = not failures and good_macros == args.macros
    print(f"macro read: {good_macros} of {len(macros)} data macros reach the {args.engine} input register through"
          f" logic only, with no {args.mode} select (limit all {args.macros}) {'PASS' if good else 'FAIL'}")
    print("MACRO READ PASS" if good else "MACRO READ FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
