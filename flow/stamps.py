"""Content stamps of the flow's stages, so that a stage is redone when the content of its
inputs changes, not their dates.

Each stage's stamp is a hash of the previous stage's stamp, the stage's own section of the
level's config.mk and the content of its input files. '--action prepare' runs before a stage: it
finds the first stage whose stamp differs or whose database is missing, gives every file
that the flow wrote a new date in its old order, so that a fresh checkout does not look
newer than a build that it matches, and prints the stage to restart from (nothing when all
match). '--action record' runs after a stage and writes its stamp.

The new dates are given to the files of every level's folder under the flow's build folder at
once, in the order of their old dates, and under a lock: the top's stages read the lane's views,
so a level whose files alone were given new dates would look newer than the other level's
databases. When each level dated only its own files, a second 'make signoff' on a finished build
(run C11) saw the lane's views newer than the top's databases and began to rebuild the top from
its synthesis.
"""

import argparse
import fcntl
import hashlib
import os
import re
import sys
import time

STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]
DATABASES = ["1_2_yosys.v", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb"]
SECTIONS = {"design": "synth", "synthesis": "synth", "macro views": "floorplan", "floorplan": "floorplan",
            "placement": "place",
            "clock tree": "cts", "routing": "route"}


def config_sections(path):
    """The lines of config.mk under each stage's heading; lines before the first go to synth."""
    found = {stage: [] for stage in STAGES}
    stage = "synth"
    with open(path) as config:
        for line in config:
            heading = re.fullmatch(r"# (.+)\n?", line)
            if heading and heading.group(1) in SECTIONS:
                stage = SECTIONS[heading.group(1)]
            found[stage].append(line)
    return found


def stamps(args):
    sections = config_sections(args.config)
    previous = b""
    result = []
    for stage in STAGES:
        digest = hashlib.sha1(previous)
        digest.update("".join(sections[stage]).encode())
        for name in sorted(set(getattr(args, stage) or [])):
            digest.update(name.encode())
            with open(name, "rb") as source:
                digest.update(source.read())
        previous = digest.hexdigest().encode()
        result.append(previous.decode())
    return result


def stamp_path(results, stage):
    return os.path.join(results, f".stamp_{stage}")


def redate(folders):
    """New dates for every file in the folders, in the order of their old dates."""
    files = []
    for folder in folders:
        for root, _, names in os.walk(folder):
            for name in names:
                path = os.path.join(root, name)
                try:
                    files.append((os.stat(path).st_mtime_ns, path))
                except FileNotFoundError:
                    pass
    files.sort()
    now = max([mtime for mtime, _ in files] + [time.time_ns()])
    for offset, (_, path) in enumerate(files, 1):
        try:
            os.utime(path, ns=(now + offset * 1000, now + offset * 1000))
        except FileNotFoundError:
            pass


def redate_build(work):
    """redate for the folders of every level beside work, under a lock in their parent."""
    build = os.path.dirname(os.path.abspath(work))
    with open(os.path.join(build, ".redate.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        redate([os.path.join(build, level, name) for level in sorted(os.listdir(build))
                if os.path.isdir(os.path.join(build, level))
                for name in ("objects", "results", "logs", "reports")])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--action", required=True, choices=["prepare", "record"])
    parser.add_argument("--work", required=True, help="the level's flow folder")
    parser.add_argument("--results", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    for stage in STAGES:
        parser.add_argument(f"--{stage}", nargs="*", help=f"input files of {stage}")
    args = parser.parse_args()

    current = stamps(args)
    last = STAGES.index(args.stage)
    if args.action == "record":
        with open(stamp_path(args.results, args.stage), "w") as out:
            out.write(current[last] + "\n")
        return

    restart = None
    for index in range(last + 1):
        path = stamp_path(args.results, STAGES[index])
        stored = open(path).read().strip() if os.path.exists(path) else ""
        database = os.path.join(args.results, DATABASES[index])
        if stored != current[index] or not os.path.exists(database):
            restart = STAGES[index]
            break
    if os.path.isdir(args.results):
        redate_build(args.work)
    if restart:
        print(restart)


if __name__ == "__main__":
    sys.exit(main())
