import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

USAGE = ("openroad -exit -no_init -python scripts/tile_budgets.py --out DIR --run LABEL --views DIR --ports TOML "
         "[--build DIR] [--held PATTERN ...] [--modes MODE ...] [--corners CORNER ...] MODE.CORNER.tsv ...")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
# The tile SDC's late and early derate on cells and nets, which its clock tree takes too.
DERATE = 0.05


class BudgetError(Exception):
    pass


def read_session(path):
    """The header and the delays of one session, as {(port, direction): [(copy, orientation, side, ps or None)]}."""
    if not os.path.exists(path):
        raise BudgetError(f"missing {path}")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("#\t"):
        raise BudgetError(f"{path} has no header line")
    fields = lines[0].split("\t")[1:]
    header = dict(zip(fields[0::2], fields[1::2]))
    for key in ("corner", "mode", "period_ps", "parasitics", "database"):
        if key not in header:
            raise BudgetError(f"{path}: the header lacks {key}")
    delays = {}
    for number, text in enumerate(lines[1:], 2):
        row = text.split("\t")
        if len(row) != 6 or row[4] not in ("max", "min") or row[1] not in ("input", "output"):
            raise BudgetError(f"{path}:{number}: unreadable line '{text}'")
        port, direction, copy, orientation, side, value = row
        try:
            picoseconds = None if value == "none" else float(value)
        except ValueError:
            raise BudgetError(f"{path}:{number}: unreadable delay '{value}'") from None
        delays.setdefault((port, direction), []).append((copy, orientation, side, picoseconds))
    if not delays:
        raise BudgetError(f"{path} holds no delay")
    return header, delays


def read_latency(views, corner):
    """The tile view's mean register clock latency at a corner, in ps, without derate."""
    path = os.path.join(views, f"ulsc_tile_{corner}.clock")
    if not os.path.exists(path):
        raise BudgetError(f"missing {path}")
    with open(path) as file:
        found = re.fullmatch(r"mean_register_latency_ps (-?[0-9.]+)", file.read().strip())
    if not found:
        raise BudgetError(f"{path}: unreadable latency")
    return float(found.group(1))


def own_budget(path, modes):
    """The tile's own port budget in these modes, from its sign-off configuration, in ps:
    {direction: (largest -min, least -max)}."""
    with open(path, "rb") as file:
        ports = tomllib.load(file).get("timing", {}).get("port", [])
    for entry in ports:
        if "*" in entry.get("name", []) and set(modes) <= set(entry.get("modes", modes)):
            try:
                return {direction: tuple(1000.0 * value for value in entry[f"{direction}_ns"]) for direction in ("input", "output")}
            except KeyError as missing:
                raise BudgetError(f"{path}: the '*' port entry for {', '.join(modes)} lacks {missing}") from None
    raise BudgetError(f"{path}: no '*' port entry covers {', '.join(modes)}")


def from_mean(direction, side, picoseconds, latency):
    """A delay from the tile's clk pin, counted instead from its reference register, whose
    arrival is the mean latency with the derate: late as an input's launch and an output's hold
    capture, early as an output's setup capture and an input's hold launch."""
    late = (1 + DERATE) * latency
    early = (1 - DERATE) * latency
    if direction == "input":
        return picoseconds - (late if side == "max" else early)
    return picoseconds + (early if side == "max" else late)


def bit_order(port):
    found = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (found.group(1), -int(found.group(2))) if found else (port, 0)


def main(argv):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="the run that made the top database, for the table")
    parser.add_argument("--views", required=True, help="the tile views that the top was timed with, for their mean register latency")
    parser.add_argument("--ports", required=True, help="the tile's sign-off configuration, for its own port budget")
    parser.add_argument("--build", default="", help="paths under this folder are written relative to it")
    parser.add_argument("--held", nargs="*", default=[], help="ports held static in these modes, with no budget")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args(argv[1:])

    # SESSIONS
    # Every mode at every corner, once.
    sessions = {}
    for path in arguments.sessions:
        header, delays = read_session(path)
        key = (header["mode"], header["corner"])
        if key in sessions:
            raise BudgetError(f"mode {key[0]} at corner {key[1]} is given twice")
        sessions[key] = (header, delays, path)
    missing = [f"{mode} at {corner}" for mode in arguments.modes for corner in arguments.corners if (mode, corner) not in sessions]
    if missing:
        raise BudgetError("no delays for " + ", ".join(missing))
    extra = [f"{mode} at {corner}" for mode, corner in sessions if mode not in arguments.modes or corner not in arguments.corners]
    if extra:
        raise BudgetError("unexpected session " + ", ".join(extra))
    periods = {header["period_ps"] for header, _, _ in sessions.values()}
    databases = {header["database"] for header, _, _ in sessions.values()}
    if len(periods) != 1 or len(databases) != 1:
        raise BudgetError(f"the sessions differ in period {sorted(periods)} or database {sorted(databases)}")
    period = float(periods.pop())
    database = databases.pop()
    ports = set()
    for _, delays, _ in sessions.values():
        ports |= delays.keys()

    latencies = {corner: read_latency(arguments.views, corner) for corner in arguments.corners}
    own = own_budget(arguments.ports, arguments.modes)

    def shown(path):
        if arguments.build and os.path.commonpath([os.path.abspath(path), os.path.abspath(arguments.build)]) == os.path.abspath(arguments.build):
            return os.path.relpath(path, arguments.build)
        return path

    # ENVELOPE
    # The latest -max and the earliest -min over the copies, modes and corners, from the clk
    # pin for the table and from the reference register for the tile's SDC. A corner's own
    # latency converts its delays, so the worst from the pin and from the register may come
    # from different corners.
    def held(port):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.held)

    def later(side, value, known):
        return known is None or (value > known[0] if side == "max" else value < known[0])

    faults = []
    budgets = {}
    corner_figures = {}
    for port, direction in sorted(ports, key=lambda key: bit_order(key[0])):
        if held(port):
            continue
        worst = {"max": None, "min": None}
        for (mode, corner), (_, delays, path) in sorted(sessions.items()):
            entries = delays.get((port, direction), [])
            copies = {copy for copy, _, _, _ in entries}
            if len(copies) != 8:
                faults.append(f"{port}: {len(copies)} of 8 copies in {path}")
                continue
            for copy, orientation, side, value in entries:
                if value is None:
                    faults.append(f"{port}: no timed path at {copy} ({orientation}), {side}, {mode} at {corner}")
                    continue
                figures = corner_figures.setdefault((port, direction, corner), {"max": [], "min": []})
                figures[side].append((value, copy, orientation, mode))
                converted = from_mean(direction, side, value, latencies[corner])
                if later(side, converted, worst[side]):
                    worst[side] = (converted, copy, orientation, mode, corner)
        latest, earliest = worst["max"], worst["min"]
        if latest is None or earliest is None:
            continue
        budgets[port, direction] = (latest, earliest)

        # From the reference register, a -max delay must leave the tile part of the period and
        # cannot lie before the clock edge, and -min must not exceed -max.
        if not 0 <= latest[0] < period:
            faults.append(f"{port} {direction} -max {latest[0]:.1f} ps at {latest[1]} ({latest[2]}), "
                          f"{latest[3]} at {latest[4]}: outside 0 to {period:g} ps from the reference register")
        if not -period < earliest[0] <= latest[0]:
            faults.append(f"{port} {direction} -min {earliest[0]:.1f} ps at {earliest[1]} ({earliest[2]}), "
                          f"{earliest[3]} at {earliest[4]}: not within one period below -max {latest[0]:.1f} ps")
    if not budgets:
        faults.append("no port has a budget")

    # GROUPS
    # One constraint and one table row a port or bus, from its worst bit and copy. The tile's
    # SDC takes the top's delay only where it is tighter than the tile's own budget.
    groups = {}
    for (port, direction), (latest, earliest) in budgets.items():
        group = groups.setdefault((bit_order(port)[0], direction), {"bits": set(), "max": None, "min": None})
        group["bits"].add(port)
        for side, figure in (("max", latest), ("min", earliest)):
            if later(side, figure[0], group[side]):
                group[side] = figure
    for (port, direction, corner), figures in corner_figures.items():
        group = groups.get((bit_order(port)[0], direction))
        if group is None:
            continue
        for side in ("max", "min"):
            for figure in figures[side]:
                if later(side, figure[0], group.get((corner, side))):
                    group[corner, side] = figure
    own_min = {direction: limits[0] for direction, limits in own.items()}
    own_max = {direction: limits[1] for direction, limits in own.items()}
    constraints = {}
    for (name, direction), group in groups.items():
        top_max = math.ceil(group["max"][0] * 10) / 10
        top_min = math.floor(group["min"][0] * 10) / 10
        constraints[name, direction] = (top_max if top_max > own_max[direction] else None,
                                        top_min if top_min < own_min[direction] else None)

    # SDC FRAGMENT
    # Written only when every delay holds, so that no flow reads a broken one. It is read after
    # the tile's own budgets, with the same reference ($outside).
    os.makedirs(arguments.out, exist_ok=True)
    fragment = os.path.join(arguments.out, "ulsc_tile.budgets.sdc")
    if os.path.exists(fragment):
        os.remove(fragment)
    sorted_groups = sorted(constraints.items(), key=lambda item: (item[0][1], item[0][0]))
    with open(fragment + ".new", "w") as file:
        file.write(f"# Generated by scripts/tile_budgets.py (make tile-budgets) from {shown(database)}; do not edit.\n")
        file.write(f"# {arguments.run}, modes {' and '.join(arguments.modes)}, corners {' and '.join(arguments.corners)}, "
                   "the worst bit over the eight copies.\n")
        file.write("# Delays in ps from the tile's reference register ($outside), only where tighter than the tile's own "
                   f"budget ({own_min['input']:g} to {own_max['input']:g} ps in, {own_min['output']:g} to "
                   f"{own_max['output']:g} ps out).\n")
        file.write("# From the clk pin with the views' mean register latency of "
                   + " and ".join(f"{latencies[corner]:.2f} ps at {CORNER_NAMES[corner]}" for corner in arguments.corners)
                   + f" ({shown(arguments.views)}), {DERATE * 100:g}% late or early.\n")
        for (name, direction), (top_max, top_min) in sorted_groups:
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            bus = len(groups[name, direction]["bits"]) > 1 or name not in groups[name, direction]["bits"]
            pattern = f"{name}[*]" if bus else name
            for side, value in (("max", top_max), ("min", top_min)):
                if value is not None:
                    file.write(f"{command} {{*}}$outside -{side} {value:.1f} [get_ports {{{pattern}}}]\n")
    if faults:
        os.remove(fragment + ".new")
    else:
        os.replace(fragment + ".new", fragment)

    # TABLE FOR THE INTEGRATION NOTES
    table = os.path.join(arguments.out, "tile_budgets.rst")
    with open(table, "w") as file:
        file.write(f".. list-table:: Tile port delays from {arguments.run} (ps)\n   :header-rows: 1\n\n")
        heading = ["Port", "Direction"]
        for corner in arguments.corners:
            heading += [f"{CORNER_NAMES[corner]} max", f"{CORNER_NAMES[corner]} min"]
        heading += ["Latest copy at SS", "Register max", "Register min", "Tile SDC"]
        file.write("   * - " + "\n     - ".join(heading) + "\n")
        for (name, direction), (top_max, top_min) in sorted_groups:
            group = groups[name, direction]
            bits = len(group["bits"])
            label = f"``{name}``" + (f" ({bits} bits)" if bits > 1 or name not in group["bits"] else "")
            cells = [label, direction]
            for corner in arguments.corners:
                cells += [f"{group[corner, 'max'][0]:.1f}", f"{group[corner, 'min'][0]:.1f}"]
            slow = group.get(("slow", "max"))
            cells.append(f"{slow[1]} ({slow[2]})" if slow else "")
            cells += [f"{group['max'][0]:.1f}", f"{group['min'][0]:.1f}"]
            setting = []
            if top_max is not None:
                setting.append(f"-max {top_max:.1f}")
            if top_min is not None:
                setting.append(f"-min {top_min:.1f}")
            cells.append(", ".join(setting) or "own")
            file.write("   * - " + "\n     - ".join(cells) + "\n")

    # VERDICT
    held_ports = sorted({port for port, _ in ports if held(port)}, key=bit_order)
    print(f"BUDGET {len(budgets)} ports with delays, {len(held_ports)} held ({', '.join(arguments.held) or 'none'}); "
          f"period {period:g} ps")
    tightened = sum(1 for top_max, top_min in constraints.values() if top_max is not None or top_min is not None)
    print(f"BUDGET {tightened} of {len(constraints)} ports or buses tighter than the tile's own budget")
    print(f"BUDGET table {table}" + ("" if faults else f", fragment {fragment}"))
    for fault in faults:
        print(f"BUDGET FAULT {fault}")
    print("BUDGET FAIL" if faults else "BUDGET PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except BudgetError as error:
        print(f"BUDGET ERROR {error}")
        print("BUDGET FAIL")
        sys.exit(1)
