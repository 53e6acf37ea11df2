#!/usr/bin/env python3
"""Write runs/signoff_excerpts.rst from the logs of make signoff's whole runs.

Keeps every line that starts with a verdict word (PASS, FAIL, N/A), a note,
the figures or the final verdict; cuts lines at 160 characters and writes
build paths relative to the build folder."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="build folder of the make signoff run")
parser.add_argument("--commit", required=True)
parser.add_argument("--record", required=True, help="title of the run record, e.g. 'Release 1.0.1'")
parser.add_argument("--release-logs", nargs=2, metavar=("WEDGE", "SPITFIRE"),
                    help="logs of the release runs on the same build")
parser.add_argument("--title", default="Sign-off report excerpts")
parser.add_argument("--release-log", nargs=2, action="append", default=[],
                    metavar=("CONFIGURATION", "LOG"),
                    help="log of a release run on the same build, by configuration, in run order")
parser.add_argument("--release-build",
                    help="build folder of the release runs, where it is not the make signoff run's")
parser.add_argument("--release-out", help="folder that the release runs' --out named")
parser.add_argument("--out", default="runs/signoff_excerpts.rst")
args = parser.parse_args()
build = Path(args.build).resolve()
release_build = Path(args.release_build).resolve() if args.release_build else None


def excerpt(path):
    if not path.exists():
        sys.exit(f"signoff_excerpts: no log {path}")
    kept = []
    verdict = False
    for line in path.read_text().splitlines():
        stripped = line.lstrip()
        if re.match(r"^(PASS|FAIL|N/A)\s", line) or stripped.startswith("note:") \
                or line.startswith("figures:") or line.startswith("SIGNOFF"):
            verdict = verdict or line.startswith("SIGNOFF")
            line = line.replace(str(build) + "/", "build/")
            line = line.replace("../" + build.name + "/", "build/")
            if release_build:
                line = line.replace(str(release_build) + "/", "build/")
            if args.release_out:
                line = line.replace(str(Path(args.release_out).resolve()) + "/", "release/")
            if len(line) > 160:
                line = line[:157] + "..."
            kept.append("   " + line)
    if not verdict:
        sys.exit(f"signoff_excerpts: {path} has no verdict line")
    return "\n".join(kept)


text = f"""{args.title}
{"=" * len(args.title)}

Written by ``scripts/signoff_excerpts.py`` from the logs of the whole sign-off
runs that ``make signoff`` made from a clean checkout of commit
``{args.commit}``, with an empty build folder, at eight threads (see
*{args.record}*). The partition ran first, since the top's levels check reads
its report.
Every line of the logs that starts with a verdict word, a note, the figures or
the final verdict is kept; lines are cut at 160 characters, and build paths
point into that run's build folder.

Partition
---------

.. code-block:: text

{excerpt(build / "signoff_wedge.log")}

Top
---

.. code-block:: text

{excerpt(build / "signoff_spitfire.log")}
"""

if args.release_log:
    text += """
Release runs
------------

``signoff run signoff/<configuration>.toml --release`` on {where}, in
this order{out}.
""".format(where="the main build of the same sources, whose layouts equal this run's byte for byte"
           if release_build else "the same build",
           out=", each with its own --out folder (release/ below)" if args.release_out else "")
    for configuration, log in args.release_log:
        text += f"""
``{configuration}``:

.. code-block:: text

{excerpt(Path(log))}
"""

if args.release_logs:
    wedge_log, spitfire_log = (Path(name) for name in args.release_logs)
    text += f"""
Release runs
------------

``signoff run signoff/<level>.toml --release`` on the same build, the
partition first.

.. code-block:: text

{excerpt(wedge_log)}

.. code-block:: text

{excerpt(spitfire_log)}
"""
Path(args.out).write_text(text)
print(f"wrote {args.out}")
