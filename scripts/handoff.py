import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

LEVELS = ("ulsc_tile", "ulsc_top")
MODES = ("func", "mbist", "shift")
# Sign-off's corner names, and the names of the hand-off's views.
CORNERS = (("SS", "slow"), ("TT", "typ"), ("FF", "fast"))


class HandoffError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    """The checkout's commit, and the folders that differ from it."""
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise HandoffError("not a git checkout: " + head.stderr.strip())
    changed = [path for path in ("rtl", "constraints", "flow", "scripts", "designs")
               if subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode != 0]
    return head.stdout.strip() + (f" with uncommitted changes in {', '.join(changed)}" if changed else "")


def sources(arguments):
    """{level: [(hand-off name, source path)]} of the files copied as they are."""
    found = {}
    for level, final, signoff in ((LEVELS[0], arguments.tile_final, arguments.tile_signoff),
                                  (LEVELS[1], arguments.top_final, arguments.top_signoff)):
        files = [(f"{level}.gds", os.path.join(final, "6_final.gds")),
                 (f"{level}.v", os.path.join(signoff, "layout", "final.v"))]
        files += [(f"{level}_{name}.spef", os.path.join(signoff, "parasitics", f"{corner}.spef")) for corner, name in CORNERS]
        files += [(f"constraints/{level}.sdc", os.path.join("constraints", f"{level}.sdc"))]
        files += [(f"constraints/{level}.{mode}.sdc", os.path.join("constraints", f"{level}.{mode}.sdc")) for mode in MODES]
        found[level] = files
    return found


def check(arguments):
    """Every input exists, and each level's sign-off run read that level's final database."""
    faults = []
    for level, run in zip(LEVELS, (arguments.tile_run, arguments.top_run)):
        if not run:
            faults.append(f"{level}: no run named (HANDOFF_{level[5:].upper()}_RUN)")
    for level, files in sources(arguments).items():
        for _, path in files:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                faults.append(f"{level}: missing {path}")
    for level, final, signoff in ((LEVELS[0], arguments.tile_final, arguments.tile_signoff),
                                  (LEVELS[1], arguments.top_final, arguments.top_signoff)):
        database = os.path.join(final, "6_final.odb")
        report = os.path.join(signoff, "report.json")
        exported = os.path.join(signoff, "layout", "final.odb")
        for path in (database, report, exported):
            if not os.path.isfile(path):
                faults.append(f"{level}: missing {path}")
        if faults:
            continue
        with open(report) as file:
            inputs = json.load(file).get("inputs") or {}
        if digest(database) not in inputs.values():
            faults.append(f"{level}: {report} was not run on {database} (no input with its SHA-256)")
    return faults


def assemble(arguments):
    """Copy the files, check that the generated views are there, and write the manifest."""
    runs = dict(zip(LEVELS, (arguments.tile_run, arguments.top_run)))
    exported = os.path.join(arguments.tile_signoff, "layout", "final.odb")
    top = os.path.join(arguments.top_signoff, "layout", "final.odb")
    generated = [("ulsc_tile.lef", LEVELS[0], os.path.join(arguments.tile_final, "6_final.odb"))]
    generated += [(f"ulsc_tile_{name}.lib", LEVELS[0],
                   f"{exported} with {os.path.join(arguments.tile_signoff, 'parasitics', corner + '.spef')}")
                  for corner, name in CORNERS]
    generated += [("ulsc_top.lef", LEVELS[1], os.path.join(arguments.top_final, "6_final.odb"))]
    generated += [(f"ulsc_top_{name}.lib", LEVELS[1],
                   f"{top} with {os.path.join(arguments.top_signoff, 'parasitics', corner + '.spef')} and ulsc_tile_{name}.lib")
                  for corner, name in CORNERS]
    generated += [(name, LEVELS[1], f"{top} with {os.path.join(arguments.top_signoff, 'parasitics')} (SS, FF)")
                  for name in ("ulsc_tile.budgets.sdc", "tile_budgets.rst")]
    rows = []
    faults = []
    for level, files in sources(arguments).items():
        for name, path in files:
            target = os.path.join(arguments.out, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
            rows.append((name, level, path))
    for name, level, source in generated:
        if not os.path.isfile(os.path.join(arguments.out, name)):
            faults.append(f"{level}: {name} was not written")
        rows.append((name, level, f"written from {source}"))
    if faults:
        return faults

    verdicts = {}
    for level, signoff in zip(LEVELS, (arguments.tile_signoff, arguments.top_signoff)):
        with open(os.path.join(signoff, "report.json")) as file:
            verdicts[level] = json.load(file).get("verdict", "unknown")
    revision = commit()
    with open(os.path.join(arguments.out, "MANIFEST.tsv"), "w") as file:
        file.write("# file\tlevel\trun\tcommit\tsign-off verdict\tsource\tsha256\n")
        for name, level, path in sorted(rows):
            file.write("\t".join([name, level, runs[level], revision, verdicts[level], path,
                                  digest(os.path.join(arguments.out, name))]) + "\n")
    print(f"HANDOFF {len(rows)} files in {arguments.out}, commit {revision}")
    for level in LEVELS:
        print(f"HANDOFF {level}: {runs[level]}, sign-off verdict {verdicts[level]}")
    return []


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("check", "assemble"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-final", required=True)
    parser.add_argument("--top-final", required=True)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-run", default="")
    parser.add_argument("--top-run", default="")
    arguments = parser.parse_args(argv[1:])
    try:
        faults = check(arguments) if arguments.step == "check" else assemble(arguments)
    except (HandoffError, OSError, ValueError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"HANDOFF FAULT {fault}")
    print("HANDOFF FAIL" if faults else f"HANDOFF {arguments.step} PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
