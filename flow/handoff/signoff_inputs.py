#!/usr/bin/env python3
"""Writes, as Tcl, what one of sign-off's timing sessions read: its Liberty, layout, parasitics
and variables, taken from the session's own script (LEVEL/timing/MODE/CORNER/sta.tcl).

A file that sign-off read from inside the project's tree must still hash as sign-off recorded it
in the level's report.json. Where it has moved, since sign-off ran in another working tree, a
--candidate with the recorded hash stands in for it. With --sdc, the given SDC must be the one
that the session read.

usage: signoff_inputs.py SESSION_FOLDER --out FILE [--candidate PATH ...] [--sdc FILE]
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from script_io import sha256  # noqa: E402


def fail(message):
    print(f"signoff_inputs: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    if not text or re.search(r'[\s{}\[\]$"\\;]', text):
        if re.search(r"[{}\\]", text):
            fail(f"cannot quote {text!r} for Tcl")
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--candidate", action="append", default=[])
    parser.add_argument("--sdc")
    args = parser.parse_args()

    # SESSION SCRIPT
    script = os.path.join(args.session, "sta.tcl")
    if not os.path.isfile(script):
        fail(f"no sign-off timing script at {script}")
    settings = {}
    with open(script) as channel:
        for line in channel:
            match = re.match(r"set ::so::(\w+) (.*)$", line.rstrip("\n"))
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("[list"):
                settings[name] = re.findall(r'"([^"]*)"', value)
            elif value.startswith('"') and value.endswith('"'):
                settings[name] = value[1:-1]
    for name in ("here", "root", "odb", "libs", "spef", "vars"):
        if name not in settings:
            fail(f"{script} sets no ::so::{name}")

    # The session's folder may have been moved with the rest of the level's sign-off outputs.
    level = os.path.abspath(os.path.join(args.session, "..", "..", ".."))
    recorded_level = os.path.normpath(os.path.join(settings["here"], "..", "..", ".."))

    def relocated(path):
        if not os.path.exists(path) and path.startswith(recorded_level + "/"):
            return os.path.join(level, os.path.relpath(path, recorded_level))
        return path

    report = os.path.join(level, "report.json")
    try:
        with open(report) as channel:
            inputs = json.load(channel).get("inputs", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {report}: {error}")

    candidates = {}
    for path in args.candidate:
        if os.path.isfile(path):
            candidates.setdefault(sha256(path), path)

    # LIBERTY
    libs = []
    root = settings["root"].rstrip("/")
    for path in settings["libs"]:
        path = relocated(path)
        if path.startswith(root + "/"):
            rel = os.path.relpath(path, root)
            recorded = inputs.get(rel)
            if recorded is None:
                fail(f"sign-off read {path} but recorded no hash of {rel}")
            if os.path.isfile(path) and sha256(path) == recorded:
                libs.append(path)
            elif recorded in candidates:
                libs.append(candidates[recorded])
            else:
                fail(f"sign-off read {rel} (sha256 {recorded[:12]}), which is neither at {path} nor among the candidates")
        elif os.path.isfile(path):
            libs.append(path)
        else:
            fail(f"sign-off read {path}, which is gone")

    # CONSTRAINTS
    if args.sdc:
        read = [os.path.relpath(path, root) for path in settings.get("sdc", [])]
        if read != [os.path.normpath(args.sdc)]:
            fail(f"sign-off's session read {read}, not {args.sdc}")
        if inputs.get(read[0]) != sha256(args.sdc):
            fail(f"{args.sdc} differs from the file that sign-off read")

    odb = relocated(settings["odb"])
    spef = relocated(settings["spef"])
    for path in (odb, spef):
        if not os.path.isfile(path):
            fail(f"sign-off's {path} is gone")

    lines = [
        f"set signoff_session {tcl_word(os.path.abspath(args.session))}",
        "set signoff_libs [list " + " ".join(tcl_word(path) for path in libs) + "]",
        f"set signoff_odb {tcl_word(odb)}",
        f"set signoff_spef {tcl_word(spef)}",
        "set signoff_vars [list " + " ".join(tcl_word(word) for word in settings["vars"]) + "]",
    ]
    with open(args.out + ".partial", "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(args.out + ".partial", args.out)


if __name__ == "__main__":
    main()
