#!/usr/bin/env python3
"""Fail when a stage script of the flow names a level or an instance of the design."""

import argparse
import glob
import json
import re
import sys
from pathlib import Path

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assert", "assign", "automatic", "begin",
    "bit", "byte", "case", "casez", "else", "end", "enum", "for", "foreach", "function", "genvar",
    "if", "initial", "input", "inout", "int", "integer", "localparam", "logic", "module", "output",
    "parameter", "property", "reg", "return", "signed", "struct", "task", "typedef", "unique",
    "unsigned", "void", "while", "wire",
}

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

# type, optional parameter list, instance name, optional array range, port list
INSTANCE = re.compile(
    r"(?:^|[;)]|\bbegin\b|\bend\b|\bendgenerate\b)\s*"
    r"([A-Za-z_]\w*)\b\s*"
    r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
    r"\b([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def level_names(design_files):
    names = {}
    for path in design_files:
        with open(path) as handle:
            top = json.load(handle).get("top")
        if not top:
            raise ValueError(f"{path} names no top module")
        names[top] = path
    return names


def instance_names(rtl_files):
    names = {}
    for path in rtl_files:
        text = strip_verilog_comments(Path(path).read_text())
        for body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module, source = body
            for match in INSTANCE.finditer(source):
                kind, name = match.groups()
                if kind in KEYWORDS or name in KEYWORDS:
                    continue
                names.setdefault(name, f"{kind} in {module}")
    return names


def stems(names):
    """Names without their trailing index (u_lane0 gives u_lane), which scripts use with a glob or an index."""
    found = {}
    for name, origin in names.items():
        stem = re.sub(r"\d+$", "", name)
        if stem != name and len(stem) > 2:
            found.setdefault(stem, f"stem of {name} ({origin})")
    return found


# Comments are scanned like code, because a comment that names an instance means the step was
# written for that level, and its reason belongs in the level's configuration.
def scan(path, levels, instances, instance_stems, min_glob_prefix):
    hits = []
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        for match in IDENTIFIER.finditer(line):
            token = match.group(0)
            following = line[match.end():match.end() + 1]
            reason = None
            if token in levels:
                reason = f"level {token} ({levels[token]})"
            elif token in instances:
                reason = f"instance {token} ({instances[token]})"
            elif token in instance_stems:
                reason = f"instance {instance_stems[token]}"
            elif following in ("*", "?") and len(token) >= min_glob_prefix:
                matched = sorted(name for name in instances if name.startswith(token))
                if matched:
                    reason = f"pattern {token}{following} matches instance {matched[0]} ({instances[matched[0]]})"
            if reason:
                hits.append((path, number, token, reason, line.strip()))
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scripts", nargs="*", help="files to scan, by default flow/scripts/*.tcl and *.py")
    parser.add_argument("--designs", nargs="*", help="design files whose top modules are the levels")
    parser.add_argument("--rtl", nargs="*", help="RTL files whose instance names are looked for")
    parser.add_argument("--min-glob-prefix", type=int, default=4,
                        help="shortest name prefix before * or ? that counts as naming an instance")
    parser.add_argument("--list-names", action="store_true", help="print every name looked for")
    args = parser.parse_args()

    scripts = args.scripts or sorted(glob.glob("flow/scripts/*.tcl") + glob.glob("flow/scripts/*.py"))
    designs = args.designs if args.designs is not None else sorted(glob.glob("designs/*.json") + ["design.json"])
    rtl = args.rtl if args.rtl is not None else sorted(glob.glob("rtl/**/*.sv", recursive=True))

    # a check that finds nothing to look for or nothing to look in must not pass
    try:
        levels = level_names(designs)
        instances = instance_names(rtl)
    except (OSError, ValueError) as error:
        print(f"flow-generic-check: FAIL, cannot read the design: {error}")
        return 1
    for what, found in (("script", scripts), ("level name", levels), ("RTL instance", instances)):
        if not found:
            print(f"flow-generic-check: FAIL, no {what} found")
            return 1
    instance_stems = {stem: origin for stem, origin in stems(instances).items() if stem not in instances}

    if args.list_names:
        for name, origin in sorted({**levels, **instances, **instance_stems}.items()):
            print(f"  {name}: {origin}")

    hits = []
    for path in scripts:
        try:
            hits.extend(scan(path, levels, instances, instance_stems, args.min_glob_prefix))
        except OSError as error:
            print(f"flow-generic-check: FAIL, cannot read {path}: {error}")
            return 1

    for path, number, token, reason, text in hits:
        print(f"{path}:{number}: {reason}: {text}")
    print(f"flow-generic-check: {len(scripts)} files against {len(levels)} levels and {len(instances)} instances"
          f" from {len(rtl)} RTL files, {len(hits)} names found")
    if hits:
        print("flow-generic-check: FAIL, a stage script names a level or an instance; move it to the configuration")
        return 1
    print("flow-generic-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
