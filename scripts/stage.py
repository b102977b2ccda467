#!/usr/bin/env python3
"""Content stamps for the flow's stages.

The flow's make rules compare dates, so a fresh checkout beside a kept build folder would redo every stage, and an
edited hook script that make does not list would redo none. Each stage here has a key: the hash of the previous
stage's key, the stage's command line and the content of its input files. A stage whose key matches its stamp is
kept, and its outputs get one new date (later stages later still), so that make sees them current; otherwise its
outputs and those of every later stage are removed, and make builds them again.

    stage.py WORK VARIANT begin STAGE COMMAND [INPUT ...]   before the stage's make call
    stage.py WORK VARIANT end STAGE                         after it has succeeded
    stage.py WORK VARIANT adopt STAGE COMMAND [INPUT ...]   stamps outputs built before stamps existed, by hand,
                                                            where the inputs are known to be those they were built from
    stage.py WORK VARIANT pending STAGE                     exits 0 while begin has found the stage's inputs changed
                                                            and end has not yet run, 1 while the stage is kept: a make
                                                            rule runs its scripts only then, since the flow's run
                                                            target and GDS merge repeat whatever the dates say

The leakage stage is the last one of a variant of its own (leakage), and its key follows the final stage of the
variant that it starts from, named by STAGE_START_VARIANT (default base).

An INPUT written FILE@A|B stands for the lines of FILE's sections A and B (a section starts at '# CAPITALS') and
those ahead of its first section.
"""
import hashlib
import os
import re
import sys
import time

# Each stage's outputs, by the start of their names in the results, logs and reports folders.
OUTPUTS = {
    "synth": ["1_", "clock_period.txt", "mem.json"],
    "floorplan": ["2_"],
    "place": ["3_"],
    "cts": ["4_"],
    "route": ["5_1_", "5_2_", "5_3_", "5_route_drc", "route.guide"],
    "eco": ["5_4_", "5_route."],
    "final": ["6_"],
    "leakage": ["6_", "7_"],
}
STAGES = list(OUTPUTS)


def folders(work, variant):
    return [os.path.join(work, kind, "asap7", "mud", variant) for kind in ("results", "logs", "reports")]


def outputs(work, variant, stage):
    found = []
    for folder in folders(work, variant):
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if name.startswith(tuple(OUTPUTS[stage])):
                found.append(os.path.join(folder, name))
    return found


def stamp_path(work, variant, stage, pending=False):
    return os.path.join(folders(work, variant)[0], ".stage-" + stage + (".pending" if pending else ""))


def read(path):
    with open(path) as handle:
        return handle.read().strip()


def key(work, variant, stage, command, inputs):
    digest = hashlib.sha256()
    index = STAGES.index(stage)
    if index > 0:
        start = os.environ.get("STAGE_START_VARIANT", "base") if stage == "leakage" else variant
        previous = stamp_path(work, start, STAGES[index - 1])
        if not os.path.exists(previous):
            sys.exit(f"stage.py: {STAGES[index - 1]} has no stamp, so {stage} can't be keyed")
        digest.update(read(previous).encode())
    digest.update(command.encode())
    for entry in sorted(set(inputs)):
        path, _, sections = entry.partition("@")
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} of {stage} is missing")
        with open(path, "rb") as handle:
            content = handle.read()
        if sections:
            content = section_text(path, content.decode(), sections.split("|")).encode()
        digest.update(entry.encode() + b"\0" + hashlib.sha256(content).digest())
    return digest.hexdigest()


def section_text(path, text, wanted):
    """The lines ahead of the first section and those of the wanted sections; a section starts at '# CAPITALS'."""
    kept = []
    found = set()
    current = None
    for line in text.splitlines():
        header = re.fullmatch(r"# ([A-Z][A-Z ,-]*)", line.strip())
        if header:
            current = header.group(1)
            found.add(current)
        if current is None or current in wanted:
            kept.append(line)
    missing = set(wanted) - found
    if missing:
        sys.exit(f"stage.py: {path} has no section {', '.join(sorted(missing))}")
    return "\n".join(kept)


def begin(work, variant, stage, command, inputs):
    wanted = key(work, variant, stage, command, inputs)
    stamp = stamp_path(work, variant, stage)
    kept = outputs(work, variant, stage)
    if os.path.exists(stamp) and read(stamp) == wanted and kept:
        now = time.time_ns()
        for path in kept:
            os.utime(path, ns=(now, now))
        print(f"stage {stage}: inputs unchanged, {len(kept)} outputs kept")
        return
    reason = "no stamp" if not os.path.exists(stamp) else "inputs changed"
    for later in STAGES[STAGES.index(stage):]:
        for path in outputs(work, variant, later):
            os.remove(path)
        for path in (stamp_path(work, variant, later), stamp_path(work, variant, later, True)):
            if os.path.exists(path):
                os.remove(path)
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp_path(work, variant, stage, True), "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {stage}: {reason}, built again with every later stage")


def adopt(work, variant, stage, command, inputs):
    if not outputs(work, variant, stage):
        sys.exit(f"stage.py: {stage} has no outputs to adopt")
    with open(stamp_path(work, variant, stage), "w") as handle:
        handle.write(key(work, variant, stage, command, inputs) + "\n")
    print(f"stage {stage}: {len(outputs(work, variant, stage))} outputs adopted")


def end(work, variant, stage):
    pending = stamp_path(work, variant, stage, True)
    if os.path.exists(pending):
        os.replace(pending, stamp_path(work, variant, stage))


def main(argv):
    if len(argv) >= 6 and argv[3] == "begin" and argv[4] in STAGES:
        begin(argv[1], argv[2], argv[4], argv[5], argv[6:])
    elif len(argv) >= 6 and argv[3] == "adopt" and argv[4] in STAGES:
        adopt(argv[1], argv[2], argv[4], argv[5], argv[6:])
    elif len(argv) == 5 and argv[3] == "end" and argv[4] in STAGES:
        end(argv[1], argv[2], argv[4])
    elif len(argv) == 5 and argv[3] == "pending" and argv[4] in STAGES:
        sys.exit(0 if os.path.exists(stamp_path(argv[1], argv[2], argv[4], True)) else 1)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
