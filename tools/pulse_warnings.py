#!/usr/bin/env python3
# Full list of SV-265 warnings

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

WARNING = re.compile(r"^Warning: \[SV-265\] (?:\./)?(\S+?):(\d+): (.*)$")
MORE = re.compile(r"^Note: \[SV-265\] (\d+) more like these")
LATER = 1_000_000
SEEN = 2_000_000
SHOWN = 20


def kind(text):
    return "a" if "act against each other" in text else "b"


def run(root, script, design, lanes, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["gatesyn", str(script), f"design={design}", f"lanes={lanes}",
               f"out={folder}", f"threads={threads}"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (folder / "synth.log").write_text(log)
    if result.returncode != 0:
        sys.exit(f"sv265: synthesis failed in {folder}, see synth.log")
    shown = []
    more = 0
    for line in log.splitlines():
        match = WARNING.match(line)
        if match:
            shown.append((pathlib.Path(match.group(1)).name, int(match.group(2)), match.group(3)))
        match = MORE.match(line)
        if match:
            more = int(match.group(1))
    return shown, len(shown) + more


def real_line(number):
    if number > SEEN:
        return number - SEEN
    if number > LATER:
        return number - LATER
    return number


# gatesyn shows 20 warnings of one code a run, sorted by kind and line, and only counts the
# rest. A page runs the synthesis script unchanged on copies of the sources whose `line
# directives number the target's lines past `after` lowest, so that they are shown.
def write_copy(source, files, folder, target, after):
    for name in files:
        text = (source / name).read_text().splitlines(keepends=True)
        base = pathlib.Path(name).name
        if base == target:
            lines = [f'`line {SEEN + 1} "{name}" 0\n'] + text[:after]
            lines += [f'`line {after + 1} "{name}" 0\n'] + text[after:]
        else:
            lines = [f'`line {LATER + 1} "{name}" 0\n'] + text
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--script", default="tools/synth.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    out = pathlib.Path(arguments.out).resolve()
    design_file = (root / arguments.design).resolve()
    source = design_file.parent
    script = (root / arguments.script).resolve()
    design = json.loads(design_file.read_text())
    files = design["files"]

    # plain run for the total
    shown, total = run(root, script, design_file, arguments.lanes, out / "plain",
                       arguments.threads)
    print(f"sv265: plain run shows {len(shown)} of {total}")
    if len(shown) == SHOWN and all(kind(text) == "a" for file, number, text in shown):
        sys.exit("sv265: the first kind fills the page, which this listing does not page")
    names = {pathlib.Path(name).name: name for name in files}

    found = collections.Counter()
    first_kind = [entry for entry in shown if kind(entry[2]) == "a"]
    for entry in first_kind:
        found[entry] += 1
    page = 0

    # pages per file, each starting past the last line seen
    for name in files if total > len(shown) else []:
        base = pathlib.Path(name).name
        after = 0
        while True:
            page += 1
            folder = out / f"page{page:03d}"
            copy = folder / "src"
            write_copy(source, files, copy, base, after)
            (copy / "design.json").write_text(json.dumps(design))
            shown, count = run(root, script, copy / "design.json", arguments.lanes, folder,
                               arguments.threads)
            if count != total:
                sys.exit(f"sv265: page {page} counts {count}, the plain run {total}")
            lines = collections.Counter()
            for file, number, text in shown:
                if kind(text) == "b" and file == base and after < number < LATER:
                    lines[(file, number, text)] += 1
            for file, number, text in shown:
                if kind(text) == "a" and (file, real_line(number), text) not in found:
                    sys.exit(f"sv265: page {page} shows a new warning of the first kind")

            # A full page that ends in the target may hold only part of its last line.
            last_file, last_number, _ = shown[-1]
            if len(shown) == SHOWN and last_file == base and after < last_number < LATER:
                if last_number - 1 <= after:
                    sys.exit(f"sv265: {base}:{last_number} holds more than one page")
                for entry, times in lines.items():
                    if entry[1] < last_number:
                        found[entry] = times
                after = last_number - 1
            else:
                for entry, times in lines.items():
                    found[entry] = times
                break
        print(f"sv265: {base}: {sum(t for e, t in found.items() if e[0] == base and kind(e[2]) == 'b')}"
              f" of the second kind after {page} pages")

    listed = sum(found.values())
    ordered = sorted(found.items(), key=lambda item: (kind(item[0][2]), item[0][0], item[0][1]))
    with open(out / "sv265.txt", "w") as handle:
        for (file, number, text), times in ordered:
            for _ in range(times):
                handle.write(f"Warning: [SV-265] {names[file]}:{number}: {text}\n")
    print(f"sv265: listed {listed} of {total} in {out / 'sv265.txt'}")
    if listed != total:
        print("sv265: FAIL, the list and the count differ")
        return 1
    print("sv265: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
