#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path


STALE = 10
ROOT = Path(__file__).absolute().parents[2]


def fail(message):
    print(f"stamp: {message}", file=sys.stderr)
    sys.exit(2)


def config_sections(config, wanted):
    # Lines above the first capitals comment belong to every stage. Other comments are left
    # out, so that a note changes no stage.
    sections = {"": []}
    current = ""
    for line in config.read_text().splitlines():
        match = re.fullmatch(r"# ([A-Z][A-Z ]+)", line.strip())
        if match:
            current = match.group(1)
            sections.setdefault(current, [])
        elif line.strip() and not line.strip().startswith("#"):
            sections[current].append(line)
    missing = [name for name in wanted if name not in sections]
    if missing:
        fail(f"{config} has no section {', '.join(missing)}")
    return "\n".join("\n".join(sections[name]) for name in [""] + wanted)


def orfs_variables(args, names):
    if not names:
        return []
    command = ["make", "-s", "--no-print-directory", "-C", args.flow_home, f"DESIGN_CONFIG={args.config}",
               f"WORK_HOME={args.work}", *args.options, *[f"print-{name}" for name in names]]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            values[name] = value.split()
    unprinted = [name for name in names if name not in values]
    if unprinted:
        fail(f"ORFS did not print {', '.join(unprinted)}")
    return [Path(word) for name in names for word in values[name]]


def portable(text):
    # Paths inside the checkout are hashed relative to it, so that a clone at another
    # path gives the same stamps.
    return text.replace(f"{ROOT}/", "")


def digest(args, stamps):
    hash = hashlib.sha256()
    if args.after:
        previous = stamps / f"{args.after}.sha256"
        if not previous.is_file():
            fail(f"{args.stage} follows {args.after}, which has no stamp")
        hash.update(previous.read_bytes())
    hash.update("\0".join(portable(option) for option in args.options).encode())
    sections = [name.replace("_", " ") for name in args.sections]
    hash.update(config_sections(Path(args.config), sections).encode())
    files = orfs_variables(args, args.variables) + [Path(name) for name in args.files]
    for file in sorted(set(file.absolute() for file in files), key=lambda file: portable(str(file))):
        if not file.is_file():
            fail(f"{args.stage} input {file} is missing")
        hash.update(portable(str(file)).encode() + b"\0" + file.read_bytes())
    return hash.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--stage", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--sections", nargs="*", default=[], help="config.mk sections, _ for a space")
    parser.add_argument("--variables", nargs="*", default=[], help="ORFS variables that name input files")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--results", nargs="*", default=[])
    # variables for ORFS's make command line follow a --
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    args.options = argv[split + 1:]

    stamps = Path(args.work) / "stamps"
    stamp = stamps / f"{args.stage}.sha256"
    pending = stamps / f"{args.stage}.pending"

    # The digest is taken before the stage runs and kept until it has succeeded.
    if args.action == "write":
        if not pending.is_file():
            fail(f"{args.stage} was not checked before it ran")
        missing = [name for name in args.results if not Path(name).is_file()]
        if missing:
            fail(f"{args.stage} left no {' '.join(missing)}")
        pending.replace(stamp)
        return

    value = digest(args, stamps)
    results = all(Path(name).is_file() for name in args.results)
    if stamp.is_file() and stamp.read_text().strip() == value and results:
        print(f"stamp: {args.stage} is up to date")
        return
    stamps.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    pending.write_text(value + "\n")
    print(f"stamp: {args.stage} inputs changed, rebuilding")
    sys.exit(STALE)


if __name__ == "__main__":
    main()
